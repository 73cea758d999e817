# Clocks

# Take the periods of the mode
set core_period [dict get {func 1176 shift 10000} $sdc_mode]
set fabric_period [dict get {func 2500 shift 10000} $sdc_mode]

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name fabric_clk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fabric_clk}]
