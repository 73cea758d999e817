# Abort of the routed-database stage, reduced
source flow/lib/eco_open.tcl
foreach corner [dict keys $kit_corners] {
  read_spef -corner $corner [file join $out route.spef]
}

# Find two hold paths at FF, query one pin's setup slack, then read the second path
set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 2 -slack_max 5 -sort_by_slack]
puts "repro: [llength $ends] hold paths under 5 ps"
set pin [lindex [[[lindex $ends 0] path] pins] 1]
if {[info exists ::env(REPRO_DEBUG)]} {
  sta::set_debug search 1
}
puts "repro: slack_max of [get_full_name $pin] is [get_property $pin slack_max]"
sta::set_debug search 0
puts "repro: pins of the second path"
flush stdout
puts "repro: [llength [[[lindex $ends 1] path] pins]] pins"
