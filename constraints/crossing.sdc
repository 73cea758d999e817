# Clock crossing

set core_clock [get_clocks core_clk]
set fabric_clock [get_clocks fabric_clk]

# Bound the core to fabric crossing by one core period without clock latency.
# Every crossing is a two-flop synchronizer or data that a four-phase
# handshake holds stable until acknowledged, so only the delay needs a bound.
set_max_delay -ignore_clock_latency $core_period -from $core_clock -to $fabric_clock
# Bound the fabric to core crossing the same way.
set_max_delay -ignore_clock_latency $core_period -from $fabric_clock -to $core_clock
# Drop hold from core to fabric, which the synchronizers make meaningless.
set_false_path -hold -from $core_clock -to $fabric_clock
# Drop hold from fabric to core for the same reason.
set_false_path -hold -from $fabric_clock -to $core_clock
