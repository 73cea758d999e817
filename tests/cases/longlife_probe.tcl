# Long-life grade probe

source flow/wfq/setup.tcl
source flow/lib/kit.tcl
foreach path [kit_lefs] {
  read_lef $path
}
source flow/lib/open.tcl
read_verilog tests/cases/longlife_probe.v
link_design longlife_probe
create_clock -name probe_clk -period 1176 [get_ports clk]
source flow/lib/longlife.tcl
report_checks -path_delay max -format end
