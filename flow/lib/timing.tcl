# Constraints and parasitic estimates

# Keep the messages of the constraint read, so that a name matching nothing shows
set sdc_log [file join $::env(FLOW_BUILD) [file rootname [file tail $design_sdc]].sdc.log]
tee -file $sdc_log [list read_sdc $design_sdc]
source [file join $kit_dir setRC.tcl]

# Estimate clock wires on the lowest trunk layer, where the long-life grade
# puts them, instead of the kit's lumped clock figure
set_wire_rc -clock -layer [lindex $longlife_clock_trunk_layers 0]

set_dont_use $place_dont_use
