# Global routing

source flow/wfq/setup.tcl
source flow/wfq/backend.tcl
source flow/wfq/clock.tcl
source flow/lib/kit.tcl
source flow/lib/clocks.tcl
source flow/lib/clock_slews.tcl
source flow/lib/trunk_spacing.tcl
source flow/lib/leaf_reach.tcl
set_thread_count $flow_threads
set out $::env(FLOW_BUILD)
set reports [file join $out reports]
file mkdir $reports

read_db [file join $out cts.odb]
source flow/lib/open.tcl
source flow/lib/timing.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]

source flow/lib/post_place.tcl

# Limit the fanout that the transition repairs leave, since the global-route
# estimate leaves out each load's own pin wiring: in run r56 a BUFx12f driving
# 70 scan enable pins passed the 20% margin on the global routes and read up
# to 168.6 ps at SS routed.
set_max_fanout $route_max_fanout [current_design]

# Put a buffer beside each clock pin and move each output's own buffer beside
# its pin. The ports' BUFx2 drivers and 10 fF loads break the transition
# limits over the wire to the tree's root or to a buffer inside the core.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc beside_pin {bterm inst} {
  global core
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set port_buffer [[ord::get_db] findMaster $cts_port_buffer]
set trunk_rule [$block findNonDefaultRule $cts_trunk_rule]
proc clock_buffer {name output_name input} {
  global block port_buffer trunk_rule
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  $output setNonDefaultRule $trunk_rule
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}
set repeaters 0
foreach port $cts_clock_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  set buffer [clock_buffer "${port}_port_buffer" "${port}_port_buffered" $net]
  set buffered [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  beside_pin $bterm $buffer

  # Split the wires to the loads with repeaters, spaced evenly along the
  # path that leaves the pin's edge first. Every load gets as many as the
  # longest wire needs, so that the tree's branches stay balanced.
  lassign [$buffer getLocation] start_x start_y
  set count 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] end_x end_y
    set length [expr {abs($end_y - $start_y) + abs($end_x - $start_x)}]
    set count [expr {max($count, int($length / ($cts_port_repeat_distance * $dbu)))}]
  }
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] end_x end_y
    set across [expr {abs($end_y - $start_y)}]
    set along [expr {abs($end_x - $start_x)}]
    set input $buffered
    for {set step 1} {$step <= $count} {incr step} {
      set distance [expr {($across + $along) * $step / ($count + 1)}]
      set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * min($distance, $across)}]
      set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * max(0, $distance - $across)}]
      set repeater [clock_buffer "${port}_port_repeater_$repeaters" "${port}_port_repeated_$repeaters" $input]
      $repeater setLocation [expr {round($x)}] [expr {round($y)}]
      $repeater setPlacementStatus PLACED
      set input [[$repeater findITerm Y] getNet]
      incr repeaters
    }
    if {$count} {
      $iterm disconnect
      $iterm connect $input
    }
  }
}
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  beside_pin $bterm [$driver getInst]
  incr moved
}
puts "grt: buffered [llength $cts_clock_ports] clock ports with $repeaters repeaters, moved $moved output buffers to their pins"
global_connect

# Size up the drivers of the clock nets whose loads see too slow a clock, once
# more on the legalized and spaced tree
repair_clock_slews $cts_clock_ports $cts_clock_slew_target $cts_clock_sizes $cts_clock_slew_passes
estimate_parasitics -placement
repair_design_all_modes
repair_timing -setup -repair_tns 100 -setup_margin $cts_setup_margin
source flow/lib/hold_recovery.tcl
set hold_before [hold_cell_names]
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin \
  -max_buffer_percent $cts_hold_buffer_percent
recover_hold_cells [new_hold_cells $hold_before] $cts_hold_margin $cts_setup_margin {}
detailed_placement
check_leaf_reach $cts_clock_ports grt
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports grt_pre_electrical.rpt]

# Route the clock trunks on the trunk layers and everything else on the
# signal layers. The router keeps a -clock range for the nets above the leaf
# buffers, so the leaf nets reach their registers on the lower layers.
set_routing_layers -signal [join $route_signal_layers -] -clock [join $longlife_clock_trunk_layers -]
set_global_routing_layer_adjustment [join $route_signal_layers -] $grt_adjustment
tee -file [file join $reports grt.rpt] [list global_route -allow_congestion -verbose \
  -congestion_report_file [file join $reports grt_congestion.rpt]]

# Stop on any overflow, since detailed routing would not converge
set channel [open [file join $reports grt.rpt]]
set route_report [read $channel]
close $channel
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_report -> overflow]} {
  error "grt: no total line in the global route report"
}

# Repair from the global routes, which see the long wires that placement
# underestimates. The resizer reroutes the nets that it changes on its own
# incremental session. Open the flow's session only for the legalization
# after it: inside an outer session each removed net gave its edges back
# twice, and the usage underflowed (GRT-0228, usage 65535, in runs r17 and r19).
estimate_parasitics -global_routing
repair_design_all_modes -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
repair_timing -setup -repair_tns 100 -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin \
  -max_buffer_percent $cts_hold_buffer_percent

# Repair transitions once more, since the timing repairs undo some of it: in
# run r20 the transition repair left no violation, and after the setup repair
# (39 buffers removed, 104 inserted) and the hold buffers 22 pins read up to
# 197 ps on the same global routes. The routed wires then gave 191 ps.
repair_design_all_modes -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
global_route -start_incremental
detailed_placement
space_trunk_cells $cts_clock_ports
check_leaf_reach $cts_clock_ports grt
check_placement -verbose
tee -file [file join $reports grt_incremental.rpt] [list global_route -end_incremental -verbose]
set channel [open [file join $reports grt_incremental.rpt]]
set route_report [read $channel]
close $channel
if {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_report -> incremental_overflow]} {
  set overflow [expr {max($overflow, $incremental_overflow)}]
}

# Repair setup and hold once more on the rerouted nets. The legalization of
# the hold buffers moves cells (up to 18.9 um in run r54), the trunk spacing
# moves clock cells, and the reroute gives other wires: in run r54 setup
# fell from +0.04 ps after the hold repair (trial r54g) to -52.0 ps here. On
# r54's database, global routes made again read -85.5 ps and -18.3 ps hold;
# this repair and legalization left -1.3 ps and +0.3 ps (trial r56t).
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin \
  -max_buffer_percent $cts_hold_buffer_percent
global_route -start_incremental
detailed_placement
space_trunk_cells $cts_clock_ports
check_leaf_reach $cts_clock_ports grt
check_placement -verbose
tee -file [file join $reports grt_incremental_2.rpt] [list global_route -end_incremental -verbose]
set channel [open [file join $reports grt_incremental_2.rpt]]
set route_report [read $channel]
close $channel
if {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_report -> incremental_overflow]} {
  set overflow [expr {max($overflow, $incremental_overflow)}]
}

# Repair transitions on the final routes, and route again what that repair
# changes, until a repair finds nothing. The reroute after the last repair
# can give a net a longer route than that repair saw: in run r56 the net to a
# tag-table write data register's D pin read 316.9 ps on the stage's final
# routes, 69.3 ps on the same net routed again from scratch, and 262.8 ps
# routed.
proc design_state {} {
  set block [ord::get_db_block]
  return [list [llength [$block getInsts]] [format %.6f [expr {[rsz::design_area] * 1e12}]]]
}
set final_repairs 0
for {set round 1} {$round <= $grt_final_repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  set before [design_state]
  repair_design_all_modes -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
  if {[design_state] eq $before} break
  incr final_repairs
  global_route -start_incremental
  detailed_placement
  space_trunk_cells $cts_clock_ports
  check_leaf_reach $cts_clock_ports grt
  check_placement -verbose
  set route_report_file [file join $reports grt_incremental_final_$round.rpt]
  tee -file $route_report_file [list global_route -end_incremental -verbose]
  set channel [open $route_report_file]
  set route_report [read $channel]
  close $channel
  if {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_report -> incremental_overflow]} {
    set overflow [expr {max($overflow, $incremental_overflow)}]
  }
}
puts "grt: $final_repairs transition repairs on the final routes, each routed again"

# Report timing at each corner from the global routes
estimate_parasitics -global_routing
foreach corner [dict keys $kit_corners] {
  report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins net fanout} -digits 1 > [file join $reports grt_setup_$corner.rpt]
  report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins net fanout} -digits 1 > [file join $reports grt_hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports grt_electrical.rpt]
set summary [open [file join $reports grt_summary.txt] w]
foreach corner [dict keys $kit_corners] {
  puts $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
puts $summary "global route overflow $overflow"
set channel [open [file join $reports grt_electrical.rpt]]
puts $summary "transition, capacitance and fanout violations on the final routes [regexp -all {VIOLATED} [read $channel]]"
close $channel
close $summary

# Save a picture of the routing congestion
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option [list {Heat Maps/Routing Congestion} true] \
  [file join $reports grt_congestion.png]

write_db [file join $out grt.odb.tmp]
file rename -force [file join $out grt.odb.tmp] [file join $out grt.odb]
if {$overflow > 0} {
  error "grt: $overflow overflow left after global routing"
}
