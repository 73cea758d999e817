# Ingress ports

set core_outside [at_mean_arrival core_clk]

set ingress_inputs [get_ports {in_valid[*] in_desc[*]}]
set_input_delay {*}$core_outside -max 470 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs

set_output_delay {*}$core_outside -max 470 [get_ports {in_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {in_ready[*]}]
