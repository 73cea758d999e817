# Constraints and parasitic estimates

# Keep the messages of the constraint read, so that a name matching nothing shows
set sdc_log [file join $::env(FLOW_BUILD) [file rootname [file tail $design_sdc]].sdc.log]
tee -file $sdc_log [list read_sdc $design_sdc]
source [file join $kit_dir setRC.tcl]

# Estimate clock wires on the lowest trunk layer, where the long-life grade
# puts them, instead of the kit's lumped clock figure
set_wire_rc -clock -layer [lindex $longlife_clock_trunk_layers 0]

set_dont_use $place_dont_use

# Repair transitions, capacitance and fanout with test_mode free. The resizer
# passes over every net whose value case analysis fixes, and the functional
# case holds test_mode at 0 while the shift mode drives it to 1, so in run r10
# the nets that test_mode feeds kept transitions of up to 760 ps to the end.
proc repair_design_all_modes {args} {
  set port [get_ports test_mode]
  unset_case_analysis $port
  repair_design {*}$args
  set_case_analysis 0 $port
}
