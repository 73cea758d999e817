# Functional constraints with a name that matches nothing

source constraints/func.sdc
set_input_delay 100 -clock core_clk [get_ports in_descriptor*]
