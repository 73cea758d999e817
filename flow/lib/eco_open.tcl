# Routed database session of the repair stage

source flow/wfq/setup.tcl
source flow/wfq/backend.tcl
source flow/wfq/clock.tcl
source flow/wfq/eco.tcl
source flow/lib/kit.tcl
source flow/lib/clocks.tcl
source flow/lib/hold_recovery.tcl
set_thread_count $flow_threads
set out $::env(FLOW_BUILD)
set reports [file join $out reports]
file mkdir $reports

read_db [file join $out route.odb]
source flow/lib/open.tcl
source flow/lib/timing.tcl
set block [ord::get_db_block]
unset_dont_use $cts_hold_cells
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]
source flow/lib/post_place.tcl

# Extract the routed wires. ASAP7 has one set of extraction rules, so both
# corners read the same parasitics.
proc extract_routed {spef} {
  global kit_dir kit_corners
  extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
  write_spef $spef
  foreach corner [dict keys $kit_corners] {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X

proc eco_summary {file} {
  global kit_corners
  set summary [open $file w]
  foreach corner [dict keys $kit_corners] {
    puts $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  close $summary
}

proc eco_reports {prefix} {
  global kit_corners reports
  foreach corner [dict keys $kit_corners] {
    report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap input_pins net fanout} -digits 1 > [file join $reports ${prefix}_setup_$corner.rpt]
    report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap input_pins net fanout} -digits 1 > [file join $reports ${prefix}_hold_$corner.rpt]
  }
  set electrical [file join $reports ${prefix}_electrical.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical

  # Add each corner's worst transition, since no repair after routing works
  # with a margin and a near miss shows nowhere else
  foreach corner [dict keys $kit_corners] {
    report_check_types -max_slew -corner $corner -digits 1 >> $electrical
  }
  eco_summary [file join $reports ${prefix}_summary.txt]
}

# Count the corners that miss setup or hold, and the electrical violations
proc eco_misses {} {
  global kit_corners
  set misses 0
  foreach corner [dict keys $kit_corners] {
    if {[sta::worst_slack -corner $corner -max] < 0 || [sta::worst_slack -corner $corner -min] < 0} {
      incr misses
    }
  }
  expr {$misses + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc eco_write {summary} {
  global out reports
  if {$summary ne "eco_summary.txt"} {
    file copy -force [file join $reports $summary] [file join $reports eco_summary.txt]
  }
  write_db [file join $out eco.odb.tmp]
  file rename -force [file join $out eco.odb.tmp] [file join $out eco.odb]
}

