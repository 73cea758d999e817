# Clock tree and timing repair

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

read_db [file join $out place.odb]
source flow/lib/open.tcl
source flow/lib/timing.tcl
set block [ord::get_db_block]

# Free the kit's delay cells, which the resizer takes as hold buffers only if
# they are usable when it first reads the library. The fakeram inputs need
# 50 ps of hold, which one delay cell gives in place of several buffers.
unset_dont_use $cts_hold_cells

# Take the macros' clock pins off their nets, because the tree builder gives
# macros a tree of their own that arrives well before the registers. They go
# back on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $cts_macro_clock_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts: macro [$inst getName] has no clock"
  }
  lappend macro_clocks $iterm [$net getName]
  $iterm disconnect
}

# Give every clock gate a stronger drive. The tree builder sizes its own
# buffers but leaves each gate at the size synthesis chose, and in run r10 an
# ICGx1 driving 17 fF gave its registers 177 ps clock transitions at TT.
set gate_master [[ord::get_db] findMaster $cts_clock_gate]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates given [$gate_master getName]"

# Build the tree from LVT buffers, with the wire estimate of the trunk layers
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Take out the buffer that the tree builder puts between each clock gate and
# the tree below it, so that the gate drives that tree's buffers itself. The
# gate and that buffer stand side by side, and in run r20 the detailed router
# joined 91 of these 127 two-pin nets on M2 to M4, outside the trunk layers.
# The gate's ICGx3 drive carries the two or three leaf buffers below it.
if {!$cts_gate_root_buffer} {
  set unbuffered 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match clkbuf_* [$buffer getName]] || ![regexp {^BUF} [[$buffer getMaster] getName]]} continue
    set tree [[$buffer findITerm Y] getNet]
    foreach iterm [$tree getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $gated
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $tree
    incr unbuffered
  }
  puts "cts: $unbuffered clock gates drive their trees without a root buffer"
}

# Read the clock arrival at a pin, early, at the fast corner
proc clock_arrival_ps {inst pin} {
  set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
  if {$sta_pin eq ""} {
    error "cts: no timing pin [$inst getName]/$pin"
  }
  set path [sta::vertex_worst_arrival_path [lindex [$sta_pin vertices] 0] min]
  if {$path eq "NULL"} {
    error "cts: no clock arrival at [$inst getName]/$pin"
  }
  return [expr {[$path arrival] / 1e-12}]
}
proc time_clock_tree {} {
  estimate_parasitics -placement
  find_timing_paths -path_delay min -group_path_count 1
}

# List the registers below a clock net, each with whether a gate comes between
proc tree_registers {net gated} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master] && $pin eq "CLK"} {
      lappend registers {*}[tree_registers [[$inst findITerm GCLK] getNet] 1]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master] && $pin eq "A"} {
      lappend registers {*}[tree_registers [[$inst findITerm Y] getNet] $gated]
    } elseif {$pin eq "CLK"} {
      lappend registers [list $inst $gated]
    }
  }
  return $registers
}

# Take delay buffers out above the ungated registers. The tree builder
# balanced the gated branches with the root buffers that were just taken
# out, so their registers now arrive early. In run r28 the ungated registers
# of core_clk came 10 ps after the gated ones, and 1,029 hold paths from a
# gated to an ungated register missed (make hold-table). One delay buffer at
# a time goes, the one nearest the tree, while the ungated mean stays more
# than half its delay after the gated mean.
set balance_removed 0
foreach port $cts_clock_ports {
  set root [[$block findBTerm $port] getNet]
  for {set round 0} {$round < 4} {incr round} {
    time_clock_tree
    set sums {0 0}
    set counts {0 0}
    foreach entry [tree_registers $root 0] {
      lassign $entry inst gated
      lset sums $gated [expr {[lindex $sums $gated] + [clock_arrival_ps $inst CLK]}]
      lset counts $gated [expr {[lindex $counts $gated] + 1}]
    }
    if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} break
    set ungated_mean [expr {[lindex $sums 0] / [lindex $counts 0]}]
    set gated_mean [expr {[lindex $sums 1] / [lindex $counts 1]}]

    # Find the delay buffer nearest the ungated tree, with no gate below it
    set candidate ""
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} continue
      if {[clock_port_of [[$inst findITerm A] getNet]] ne $port} continue
      set output [[$inst findITerm Y] getNet]
      set below [tree_registers $output 0]
      if {![llength $below] || [lsearch -index 1 $below 1] >= 0} continue
      set loads {}
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads [[$iterm getInst] getName]
        }
      }
      if {[llength $loads] == 1 && [string match delaybuf_* [lindex $loads 0]]} continue
      set candidate $inst
      break
    }
    if {$candidate eq ""} break
    set delay [expr {[clock_arrival_ps $candidate Y] - [clock_arrival_ps $candidate A]}]
    puts [format "cts: %s gated registers %.1f ps, ungated %.1f ps, %s %.1f ps" $port $gated_mean \
      $ungated_mean [$candidate getName] $delay]
    if {$ungated_mean - $gated_mean <= $delay / 2} break

    set input [[$candidate findITerm A] getNet]
    set output [[$candidate findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $candidate} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $candidate
    odb::dbNet_destroy $output
    incr balance_removed
  }
}
puts "cts: $balance_removed delay buffers taken out above ungated registers"

# Give each macro a leaf buffer of its own beside its clock pin, driven from
# the net that feeds the nearest leaf buffer of the branch built from the
# macro's own clock net, so that no clock gate comes between. A macro clock
# pin loads 25 fF, and in run r12 the registers that shared a leaf net with
# one saw clock transitions of up to 143 ps at TT.
lassign [clock_nets $cts_clock_ports] trunk_nets leaf_nets
set leaf_drivers [dict create]
foreach net $leaf_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  dict lappend leaf_drivers [[clock_source_net $net] getName] $driver
}
set macro_buffer [[ord::get_db] findMaster $cts_macro_buffer]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach {iterm source} $macro_clocks {
  if {![dict exists $leaf_drivers $source]} {
    error "cts: no leaf buffer on the tree of $source for [[$iterm getInst] getName]"
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach driver [dict get $leaf_drivers $source] {
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [[[$best getInst] findITerm A] getNet]

  # Place the buffer beside that leaf buffer, so that the trunk net keeps its
  # shape and the buffer's own net runs to the macro. With the buffer at the
  # macro, the global router's repair in run r17 stopped on an edge usage of
  # 65535 (GRT-0228) beside a macro's halo.
  set macro [$iterm getInst]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [[$best getInst] getLocation] leaf_x leaf_y
  $buffer setLocation [expr {$leaf_x + [[[$best getInst] getMaster] getWidth]}] $leaf_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on clkbuf_macro_%d beside %s, %.1f um away" [$macro getName] $index \
    [[$best getInst] getName] [expr {double($best_distance) / $dbu}]]
  incr index
}

lassign [clock_nets $cts_clock_ports] trunk_nets leaf_nets
lassign [split_far_registers $leaf_nets] moved split
puts "cts: $moved leaf buffers moved among their registers, all over $cts_leaf_reach um from them"
puts "cts: $split leaf buffers added for registers over $cts_leaf_reach um from theirs"

# Size up the drivers of the clock nets whose loads see too slow a clock. A
# far-register leaf buffer hangs on its leaf buffer's input net, far from the
# net's driver, and in run r56 84 such inputs read up to 100.2 ps at SS on the
# routed wires, against the 90 ps target.
repair_clock_slews $cts_clock_ports $cts_clock_slew_target $cts_clock_sizes $cts_clock_slew_passes
global_connect

# Stitch the chains again in the order of the leaf clock buffers
set scan_order clock
source flow/lib/scan_stitch.tcl

# Give the trunk nets double spacing on the trunk layers. Their width stays
# the layers' own, because every ASAP7 routing layer allows only rectangles,
# and a double-width wire meeting a via's narrower landing pad is not one.
lassign [clock_nets $cts_clock_ports] trunk_nets leaf_nets
create_ndr -name $cts_trunk_rule -width [list [join $longlife_clock_trunk_layers :] *1] \
  -spacing [list [join $longlife_clock_trunk_layers :] *2]
set rule [$block findNonDefaultRule $cts_trunk_rule]
foreach net $trunk_nets {
  $net setNonDefaultRule $rule
}
puts "cts: [llength $trunk_nets] trunk nets on $cts_trunk_rule, [llength $leaf_nets] leaf nets"

# Buffer the wire from each clock port to the root of its tree
estimate_parasitics -placement
repair_clock_nets

# Read the constraints again, so that the port budgets follow the built tree
set ::clock_tree_built 1
tee -file [file join $out cts_sdc.log] [list read_sdc $design_sdc]
set_propagated_clock [all_clocks]

source flow/lib/post_place.tcl

# Limit the fanout that the transition repairs leave, since the global-route
# estimate leaves out each load's own pin wiring: in run r56 a BUFx12f driving
# 70 scan enable pins passed the 20% margin on the global routes and read up
# to 168.6 ps at SS routed.
set_max_fanout $route_max_fanout [current_design]
estimate_parasitics -placement
report_clock_skew > [file join $reports cts_skew.rpt]

# Repair transitions, then setup, then hold at both corners
repair_design_all_modes
repair_timing -setup -repair_tns 100 -setup_margin $cts_setup_margin

# The hold table's database: the tree built and repaired for transitions and
# setup, with hold repair held back (make hold-table)
if {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "prehold"} {
  write_db [file join $out cts_prehold.odb.tmp]
  file rename -force [file join $out cts_prehold.odb.tmp] [file join $out cts_prehold.odb]
  exit
}
# Repair hold, then take back the delay that no path needs
source flow/lib/hold_recovery.tcl
set hold_before [hold_cell_names]
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin \
  -max_buffer_percent $cts_hold_buffer_percent
recover_hold_cells [new_hold_cells $hold_before] $cts_hold_margin $cts_setup_margin $cts_hold_cells

# Legalize, then repair once more what legalization moved, since the hold
# buffers land on top of each other and spread into their neighbours
global_connect
detailed_placement
estimate_parasitics -placement
repair_design_all_modes
repair_timing -setup -repair_tns 100 -setup_margin $cts_setup_margin
set hold_before [hold_cell_names]
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin \
  -max_buffer_percent $cts_hold_buffer_percent
recover_hold_cells [new_hold_cells $hold_before] $cts_hold_margin $cts_setup_margin $cts_hold_cells
detailed_placement
optimize_mirroring
space_trunk_cells $cts_clock_ports

# Check the reach again on the legalized and spaced tree
check_leaf_reach $cts_clock_ports cts
check_placement -verbose
estimate_parasitics -placement

# Report timing at each corner
foreach corner [dict keys $kit_corners] {
  report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins net fanout} -digits 1 > [file join $reports cts_setup_$corner.rpt]
  report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins net fanout} -digits 1 > [file join $reports cts_hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports cts_electrical.rpt]
report_clock_skew >> [file join $reports cts_skew.rpt]

# Summarize
set placed 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr placed
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  dict incr counts $vt
}
set summary [open [file join $reports cts_summary.txt] w]
foreach corner [dict keys $kit_corners] {
  puts $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
puts $summary "standard cells $placed: [join [lmap {vt count} $counts {format "%s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $placed}]}] {, }]"
puts $summary [format "design area %.0f um2, utilization %.1f%%" [expr {[rsz::design_area] * 1e12}] [expr {100 * [rsz::utilization]}]]
close $summary

write_db [file join $out cts.odb.tmp]
file rename -force [file join $out cts.odb.tmp] [file join $out cts.odb]
