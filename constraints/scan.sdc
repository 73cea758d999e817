# Scan ports

# Time every scan port against both clocks, because each domain has its own
# chains and the stitch decides which port serves which. A quarter of the
# mode's period is left outside the block.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max [expr {$core_period / 4}] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {$core_period / 4}] $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -add_delay -max [expr {$fabric_period / 4}] $scan_inputs
set_input_delay {*}$fabric_outside -add_delay -min 0 $scan_inputs
set_output_delay {*}$fabric_outside -add_delay -max [expr {$fabric_period / 4}] $scan_outputs
set_output_delay {*}$fabric_outside -add_delay -min 0 $scan_outputs
