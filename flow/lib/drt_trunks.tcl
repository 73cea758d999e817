# Detailed routing of the clock trunks

source flow/wfq/setup.tcl
source flow/wfq/backend.tcl
source flow/wfq/clock.tcl
source flow/lib/kit.tcl
source flow/lib/clocks.tcl
set_thread_count $flow_threads
set out $::env(FLOW_BUILD)
set reports [file join $out reports]
file mkdir $reports
set channel [open flow/wfq/longlife_grade.tcl]
set grade [regsub -all -line {^\s*#.*$} [read $channel] ""]
close $channel

# Measure a net's global route from its guides. A guide spans whole gcells,
# so its length less its width is the length of wire along it.
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {abs([$box dx] - [$box dy])}]
  }
  return $length
}

# Measure a net's routed wires, by layer
proc wire_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      dict incr lengths [[$shape cget -layer] getName] [expr {abs([$box getDX] - [$box getDY])}]
    }
  }
  return $lengths
}

# Write each trunk net's routed length against the shorter of its two global
# routes, the worst ratio first. A short net differs from its global route by
# a gcell or two, so the nets within the detour length of theirs follow the
# others.
proc report_trunk_lengths {trunk_nets routed_lengths chip_lengths alone_lengths file} {
  global dbu cts_trunk_detour_length
  set rows {}
  foreach net $trunk_nets {
    set name [$net getName]
    set layers [dict get $routed_lengths $name]
    set routed [tcl::mathop::+ 0 {*}[dict values $layers]]
    set chip [dict get $chip_lengths $name]
    set alone [dict get $alone_lengths $name]
    set reference [expr {max(1, min($chip, $alone))}]
    set by_layer [join [lmap {layer length} $layers {format "%s %.1f" $layer [expr {double($length) / $dbu}]}] ", "]
    set detour [expr {$routed - $reference > $cts_trunk_detour_length * $dbu}]
    lappend rows [list [expr {double($routed) / $reference}] $name $routed $chip $alone $by_layer $detour]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set rows [lsort -integer -decreasing -index 6 $rows]
  set channel [open $file w]
  puts $channel [format "%-40s %6s %9s %9s %9s  %s" net ratio routed chip alone "routed by layer"]
  puts $channel [format "%-40s %6s %9s %9s %9s" "" "" um um um]
  foreach row $rows {
    lassign $row ratio name routed chip alone by_layer
    puts $channel [format "%-40s %6.2f %9.1f %9.1f %9.1f  %s" $name $ratio \
      [expr {double($routed) / $dbu}] [expr {double($chip) / $dbu}] [expr {double($alone) / $dbu}] $by_layer]
  }
  close $channel
  lassign [lindex $rows 0] ratio name routed chip alone
  puts [format "drt_trunks: worst routed length %.2f times the global route, %s (routed %.1f um, global route %.1f um with the other nets, %.1f um alone)" \
    $ratio $name [expr {double($routed) / $dbu}] [expr {double($chip) / $dbu}] [expr {double($alone) / $dbu}]]
}

# Read the global routes, or only report on the trunk database that
# TRUNK_LENGTHS_DB names
set report_only [expr {[info exists ::env(TRUNK_LENGTHS_DB)] && $::env(TRUNK_LENGTHS_DB) ne ""}]
if {$report_only} {
  read_db $::env(TRUNK_LENGTHS_DB)
} else {
  read_db [file join $out grt.odb]
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set trunk_layers [dict get $grade clock_trunk_layers]

# Keep every net's guides for the routing of the other nets
if {!$report_only} {
  write_guides [file join $out grt.guide]
}

# Find the trunk nets, and the signal layers below the grade's trunk layers
lassign [clock_nets $cts_clock_ports] trunk_nets leaf_nets
set trunk_bottom_level [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set signal_bottom_level [[$tech findLayer [lindex $route_signal_layers 0]] getRoutingLevel]
set closed_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $signal_bottom_level && $level < $trunk_bottom_level} {
    lappend closed_layers $layer
  }
}
if {[llength $trunk_nets] == 0 || [llength $closed_layers] == 0} {
  error "drt_trunks: [llength $trunk_nets] trunk nets, [llength $closed_layers] layers to close"
}

# Hide the other signal nets from the router. A special net without wires
# and guides is neither routed nor an obstacle.
set trunk_names [dict create]
foreach net $trunk_nets {
  dict set trunk_names [$net getName] 1
}
set hidden {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunk_names [$net getName]]} continue
  $net setSpecial
  $net clearGuides
  lappend hidden $net
}

# Measure the trunks' global routes, made with the other nets
set chip_lengths [dict create]
set chip_guides [dict create]
foreach net $trunk_nets {
  dict set chip_lengths [$net getName] [guide_length $net]
  dict set chip_guides [$net getName] [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]
  }]
}

# Measure any routed trunks and take their wires off, since the global router
# leaves a net with wires as it is
set routed_lengths [dict create]
foreach net $trunk_nets {
  dict set routed_lengths [$net getName] [wire_lengths $net]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route the trunks again alone, on the trunk layers
set_routing_layers -signal [join $trunk_layers -]
global_route -allow_congestion
set alone_lengths [dict create]
foreach net $trunk_nets {
  dict set alone_lengths [$net getName] [guide_length $net]
}

# Report on a routed trunk database and stop
if {$report_only} {
  report_trunk_lengths $trunk_nets $routed_lengths $chip_lengths $alone_lengths [file join $reports trunk_lengths.txt]
  exit
}

# Keep the global route made with the other nets, unless it detours. In run
# r34 the global route of clknet_2_1__leaf_clk went 43 um south around the
# tag table's macros, whose obstructions stop at M4, although M5 and M6 were
# 8% and 22% used. The detailed router kept to that guide with the other nets
# hidden.
set rerouted {}
foreach net $trunk_nets {
  set name [$net getName]
  set chip [dict get $chip_lengths $name]
  set alone [dict get $alone_lengths $name]
  if {$chip > $cts_trunk_detour_ratio * $alone && $chip - $alone > $cts_trunk_detour_length * $dbu} {
    lappend rerouted [format "%s %.1f/%.1f um" $name [expr {double($chip) / $dbu}] [expr {double($alone) / $dbu}]]
    continue
  }
  $net clearGuides
  foreach guide [dict get $chip_guides $name] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested to_term
    set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $copy setIsConnectedToTerm $to_term
  }
}
puts "drt_trunks: [llength $rerouted] trunk nets take their route alone, over $cts_trunk_detour_ratio times\
  and $cts_trunk_detour_length um longer with the other nets[join [linsert $rerouted 0 {}] {, }]"

# Open a window around each trunk pin. Where two trunk pins stand closer
# than two windows, each window ends short of the middle between them, so
# that the router can neither join them below the trunk layers nor climb
# through the window of the other pin. A window still reaches twice the
# wall's width past its pin on every side, since a stack walled in at the
# pin's edge found no legal landing.
set margin [expr {round($cts_trunk_pin_window * $dbu)}]
set wall [expr {round($cts_trunk_pin_wall * $dbu)}]
set clear [expr {2 * $wall}]
set pins {}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set pins [lsort -integer -index 0 $pins]
set windows {}
set count [llength $pins]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $pins $i] px0 py0 px1 py1
  set wx0 [expr {$px0 - $margin}]
  set wy0 [expr {$py0 - $margin}]
  set wx1 [expr {$px1 + $margin}]
  set wy1 [expr {$py1 + $margin}]
  for {set j 0} {$j < $count} {incr j} {
    if {$j == $i} continue
    lassign [lindex $pins $j] ox0 oy0 ox1 oy1
    if {$ox0 - $margin >= $wx1 || $ox1 + $margin <= $wx0 || $oy0 - $margin >= $wy1 || $oy1 + $margin <= $wy0} continue
    set gap_x [expr {max($ox0 - $px1, $px0 - $ox1)}]
    set gap_y [expr {max($oy0 - $py1, $py0 - $oy1)}]
    if {$gap_x >= $gap_y && $ox0 >= $px1} {
      set wx1 [expr {min($wx1, max($px1 + $clear, ($px1 + $ox0 - $wall) / 2))}]
    } elseif {$gap_x >= $gap_y} {
      set wx0 [expr {max($wx0, min($px0 - $clear, ($ox1 + $px0 + $wall) / 2))}]
    } elseif {$oy0 >= $py1} {
      set wy1 [expr {min($wy1, max($py1 + $clear, ($py1 + $oy0 - $wall) / 2))}]
    } else {
      set wy0 [expr {max($wy0, min($py0 - $clear, ($oy1 + $py0 + $wall) / 2))}]
    }
  }
  lappend windows [list $wx0 $wy0 $wx1 $wy1]
}

# Close the lower layers outside the windows, in bands between window edges
set die [$block getDieArea]
set edges [list [$die yMin] [$die yMax]]
foreach window $windows {
  lappend edges [lindex $window 1] [lindex $window 3]
}
set edges [lsort -integer -unique $edges]
set blockages {}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  if {$low < [$die yMin] || $high > [$die yMax]} continue
  set spans {}
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {$y0 <= $low && $y1 >= $high} {
      lappend spans [list $x0 $x1]
    }
  }
  set x [$die xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 > $x} {
      lappend blockages [list $x $low $x0 $high]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$die xMax]} {
    lappend blockages [list $x $low [$die xMax] $high]
  }
}
set obstructions {}
foreach layer $closed_layers {
  foreach blockage $blockages {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$blockage]
  }
}
puts "drt_trunks: [llength $trunk_nets] trunk nets, [llength $windows] pin windows,\
  [llength $obstructions] obstructions on [join [lmap layer $closed_layers {$layer getName}] {, }], [llength $hidden] nets hidden"

# Route the trunks
set_routing_layers -signal [join $route_signal_layers -]
set violations_file [file join $reports drt_trunks_violations.rpt]
detailed_route -output_drc $violations_file -verbose 1

# Open the layers again and show the other nets
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net $hidden {
  $net clearSpecial
}

# Report the routed lengths
foreach net $trunk_nets {
  dict set routed_lengths [$net getName] [wire_lengths $net]
}
report_trunk_lengths $trunk_nets $routed_lengths $chip_lengths $alone_lengths [file join $reports trunk_lengths.txt]

write_db [file join $out trunks.odb.tmp]
file rename -force [file join $out trunks.odb.tmp] [file join $out trunks.odb]
