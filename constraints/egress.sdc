# Egress ports

set core_outside [at_mean_arrival core_clk]

set egress_outputs [get_ports {out_valid out_handle[*] out_tag[*]}]
set_output_delay {*}$core_outside -max 530 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# The ready arrives late because the MAC is far away
set_input_delay {*}$core_outside -max 640 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
