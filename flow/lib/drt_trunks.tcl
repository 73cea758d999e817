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

read_db [file join $out grt.odb]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Keep every net's guides for the routing of the other nets
write_guides [file join $out grt.guide]

# Find the trunk nets, and the signal layers below the grade's trunk layers
lassign [clock_nets $cts_clock_ports] trunk_nets leaf_nets
set channel [open flow/wfq/longlife_grade.tcl]
set grade [regsub -all -line {^\s*#.*$} [read $channel] ""]
close $channel
set trunk_bottom_level [[$tech findLayer [lindex [dict get $grade clock_trunk_layers] 0]] getRoutingLevel]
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
write_db [file join $out trunks.odb.tmp]
file rename -force [file join $out trunks.odb.tmp] [file join $out trunks.odb]
