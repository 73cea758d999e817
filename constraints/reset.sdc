# Asynchronous resets

set reset_inputs [get_ports {rst_n hresetn}]

# Start each reset at its own clock's edge, so that the bound below has a
# timed path to act on
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival fabric_clk] 0 [get_ports hresetn]

# Bound rst_n and hresetn by one core period without clock latency, because
# they are asynchronous to every clock and enter two-flop reset synchronizers.
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
# Drop their hold checks, since the synchronizers absorb the metastability.
set_false_path -hold -from $reset_inputs
