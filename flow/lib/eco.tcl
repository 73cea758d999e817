# Timing repair on the routed database

# Extract the routed wires, report timing at each corner, and repair what
# misses. Vt swaps come first, since they change no wire. Transitions, setup
# and hold are then repaired by resizing and buffering: only the cells that
# this adds, resizes or moves leave their place, and only the nets whose pins
# changed are routed again. A database that meets timing passes through
# unchanged.

source flow/wfq/setup.tcl
source flow/wfq/backend.tcl
source flow/wfq/eco.tcl
source flow/lib/kit.tcl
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
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports ${prefix}_electrical.rpt]
  eco_summary [file join $reports ${prefix}_summary.txt]
}

extract_routed [file join $out route.spef]
eco_reports route
puts "eco: routed timing"
puts [read [open [file join $reports route_summary.txt]]]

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

if {[eco_misses] == 0} {
  puts "eco: timing and transitions met on the routed database, nothing to repair"
  eco_write route_summary.txt
  exit
}

# Swap Vt on the paths that miss setup. The Vt flavours of a cell share
# footprint and pins, so every wire stays as routed.
repair_timing -setup -sequence vt_swap -skip_last_gasp -repair_tns 100 -setup_margin $eco_setup_margin
eco_reports vt_swap
puts "eco: timing after the Vt swaps"
puts [read [open [file join $reports vt_swap_summary.txt]]]
if {[eco_misses] == 0} {
  puts "eco: timing and transitions met after the Vt swaps"
  eco_write vt_swap_summary.txt
  exit
}

# Record each cell's master and place and each net's pins, to find what the
# repair changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# Repair with the extracted parasitics. The resizer estimates the nets that
# it changes from the global routes, so the session routes them globally
# first; the detailed wires stay as they are. New nets are estimated until
# they are routed, so the repair keeps the flow's margins.
set_routing_layers -signal [join $route_signal_layers -] -clock [join $longlife_clock_trunk_layers -]
set_global_routing_layer_adjustment [join $route_signal_layers -] $grt_adjustment
tee -file [file join $reports eco_grt_full.rpt] [list global_route -allow_congestion -verbose]
global_route -start_incremental
repair_design_all_modes
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_buffer_percent $cts_hold_buffer_percent

# Legalize only the new and resized cells: the rest stay locked in place
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] in {PLACED}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_insts $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again every net whose pins changed, or that reaches a cell that was
# added, resized or moved
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set reroute [$net getName] $net
  }
}
# Remove the wires of every net to route again. The global router routes
# again the nets whose pins moved and keeps the guides of the rest, which
# detailed routing then follows.
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed_insts] cells added or resized, [dict size $reroute] nets to route again"
global_connect
tee -file [file join $reports eco_grt.rpt] [list global_route -end_incremental -verbose]

# Stop on a net to route that has no guides, since detailed routing would
# leave it open
proc routed_pins {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}
set unguided {}
dict for {name net} $reroute {
  if {[routed_pins $net] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  error "eco: [llength $unguided] nets to route again have no guides, such as [lrange $unguided 0 4]"
}
set_routing_layers -signal [join $route_signal_layers -]
detailed_route -output_drc [file join $reports eco_drt_violations.rpt] -verbose 1

# Stop on any signal net left without wires
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [routed_pins $net] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "eco: [llength $open_nets] signal nets have no wires after detailed routing, such as [lrange $open_nets 0 4]"
}

# Report the repaired timing from a fresh extraction
extract_routed [file join $out eco.spef]
eco_reports eco
puts "eco: repaired timing"
puts [read [open [file join $reports eco_summary.txt]]]
eco_write eco_summary.txt
