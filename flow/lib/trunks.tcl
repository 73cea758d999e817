# Clock trunk routing: shared procedures and settings of the trunk stage
# (flow/lib/drt_trunks.tcl) and its repair rounds (flow/lib/drt_trunks_round.tcl)

# Last repair round, since a held trunk routed again beside a stray net can
# stray in its turn
set cts_trunk_round_limit 12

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

# Pin boxes and pin shapes of a net
proc pin_bboxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc pin_shapes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      set rect [lindex $geometry 1]
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# A net's wire and via shapes on every layer, as lists of x0, y0, x1 and y1
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# A net's wire and via shapes on the closed layers, as lists of level, x0, y0,
# x1 and y1. A via counts on its bottom and top layers with its whole box.
proc closed_shapes {net} {
  global closed_levels
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
      } else {
        set levels [list [[$shape cget -layer] getRoutingLevel]]
      }
      foreach level $levels {
        if {[dict exists $closed_levels $level]} {
          lappend shapes [list $level {*}$corners]
        }
      }
    }
  }
  return $shapes
}

# Find the trunk nets with wire or vias on the closed layers farther than the
# clock-layer rule's window from each of the net's own pin shapes. The rule
# allows eight M5 pitches (0.384 um) round a pin (Specification, "Power and
# routing"), and a shape counts here with its whole box, so the stage judges
# no shape more leniently than the rule.
proc stray_nets {nets} {
  global rule_window
  set strays {}
  foreach net $nets {
    set pins [pin_shapes $net]
    foreach shape [closed_shapes $net] {
      lassign $shape level x0 y0 x1 y1
      set near 0
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$x0 >= $px0 - $rule_window && $y0 >= $py0 - $rule_window
            && $x1 <= $px1 + $rule_window && $y1 <= $py1 + $rule_window} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend strays $net
        break
      }
    }
  }
  return $strays
}

# Whether any of the boxes comes closer than the reach to any of the others
proc boxes_near {boxes others reach} {
  foreach box $boxes {
    lassign $box px0 py0 px1 py1
    foreach other $others {
      lassign $other ox0 oy0 ox1 oy1
      if {$ox0 - $reach < $px1 && $ox1 + $reach > $px0 && $oy0 - $reach < $py1 && $oy1 + $reach > $py0} {
        return 1
      }
    }
  }
  return 0
}

# Open a window around each pin of the given nets. Where two trunk pins stand
# closer than two windows, each window ends short of the middle between them,
# so that the router can neither join them below the trunk layers nor climb
# through the window of the other pin. A window still reaches twice the
# wall's width past its pin on every side, since a stack walled in at the
# pin's edge found no legal landing. The clipping depends on the order of the
# other pins, which come sorted by their left edge.
proc pin_windows {nets all_pins} {
  global margin wall clear
  set windows {}
  foreach net $nets {
    foreach pin [pin_bboxes $net] {
      lassign $pin px0 py0 px1 py1
      set wx0 [expr {$px0 - $margin}]
      set wy0 [expr {$py0 - $margin}]
      set wx1 [expr {$px1 + $margin}]
      set wy1 [expr {$py1 + $margin}]
      foreach other $all_pins {
        if {$other eq $pin} continue
        lassign $other ox0 oy0 ox1 oy1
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
  }
  return $windows
}

# Cover an area, the die by default, outside the given openings, in bands
# between opening edges
proc blockages_outside {openings {area {}}} {
  global block
  if {$area eq {}} {
    set die [$block getDieArea]
    set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  }
  lassign $area ax0 ay0 ax1 ay1
  set inside {}
  foreach opening $openings {
    lassign $opening x0 y0 x1 y1
    if {$x1 <= $ax0 || $x0 >= $ax1 || $y1 <= $ay0 || $y0 >= $ay1} continue
    lappend inside [list [expr {max($x0, $ax0)}] [expr {max($y0, $ay0)}] [expr {min($x1, $ax1)}] [expr {min($y1, $ay1)}]]
  }
  set openings $inside
  set edges [list $ay0 $ay1]
  foreach opening $openings {
    lappend edges [lindex $opening 1] [lindex $opening 3]
  }
  set edges [lsort -integer -unique $edges]
  set openings [lsort -integer -index 1 $openings]
  set next 0
  set count [llength $openings]
  set active {}
  set blockages {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    if {$low < $ay0 || $high > $ay1} continue
    while {$next < $count && [lindex $openings $next 1] <= $low} {
      lappend active [lindex $openings $next]
      incr next
    }
    set kept {}
    set spans {}
    foreach opening $active {
      lassign $opening x0 y0 x1 y1
      if {$y1 <= $low} continue
      lappend kept $opening
      if {$y1 >= $high} {
        lappend spans [list $x0 $x1]
      }
    }
    set active $kept
    set x $ax0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend blockages [list $x $low $x0 $high]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $ax1} {
      lappend blockages [list $x $low $ax1 $high]
    }
  }
  return $blockages
}

# Find the gcells within the given number of gcells of the nets' guides, as
# rectangles that don't overlap: runs of gcells along each gcell row, with
# equal runs of the rows above joined to them
proc guide_areas {nets reach} {
  global block
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set columns [llength $xs]
  set rows [llength $ys]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set marked [dict create]
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set ix0 [expr {max(0, [lsearch -bisect -integer $xs [$box xMin]] - $reach)}]
      set iy0 [expr {max(0, [lsearch -bisect -integer $ys [$box yMin]] - $reach)}]
      set ix1 [expr {min($columns - 1, [lsearch -bisect -integer $xs [expr {[$box xMax] - 1}]] + $reach)}]
      set iy1 [expr {min($rows - 1, [lsearch -bisect -integer $ys [expr {[$box yMax] - 1}]] + $reach)}]
      for {set iy $iy0} {$iy <= $iy1} {incr iy} {
        for {set ix $ix0} {$ix <= $ix1} {incr ix} {
          dict set marked $ix,$iy 1
        }
      }
    }
  }
  set areas {}
  set open [dict create]
  for {set iy 0} {$iy < $rows} {incr iy} {
    set runs [dict create]
    set ix 0
    while {$ix < $columns} {
      if {![dict exists $marked $ix,$iy]} {
        incr ix
        continue
      }
      set start $ix
      while {$ix < $columns && [dict exists $marked $ix,$iy]} {
        incr ix
      }
      dict set runs $start,$ix 1
    }
    set still [dict create]
    dict for {run area} $open {
      if {[dict exists $runs $run]} {
        dict set still $run $area
        dict unset runs $run
      } else {
        lappend areas $area
      }
    }
    foreach run [dict keys $runs] {
      lassign [split $run ,] start end
      dict set still $run [list [lindex $xs $start] [lindex $ys $iy] [lindex $xs $end] 0]
    }
    set open [dict create]
    dict for {run area} $still {
      dict set open $run [lreplace $area 3 3 [lindex $ys [expr {$iy + 1}]]]
    }
  }
  lappend areas {*}[dict values $open]
  return $areas
}

# Close the lower layers inside the given areas, the whole die by default,
# outside the windows
proc close_layers {windows {areas {{}}}} {
  global block closed_layers
  set obstructions {}
  foreach layer $closed_layers {
    foreach area $areas {
      foreach blockage [blockages_outside $windows $area] {
        lappend obstructions [odb::dbObstruction_create $block $layer {*}$blockage]
      }
    }
  }
  return $obstructions
}

# Add a box to a special wire with its narrow side grown to an even number
# of database units, since the router takes the narrow side of a special
# wire's box as its width and the middle of it as its centre line. A box
# smaller than its layer's minimum area reaches that area's length along the
# layer's direction on both sides, to cover the patch that the router may
# have put at either end (the Tcl binding reads no patches).
proc add_special_box {swire layer x0 y0 x1 y1} {
  global dbu
  set min_area [expr {[$layer getArea] * $dbu * $dbu}]
  if {[$layer getType] eq "ROUTING" && $min_area > 0 && double($x1 - $x0) * ($y1 - $y0) < $min_area} {
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set grow [expr {int(ceil($min_area / ($y1 - $y0))) - ($x1 - $x0)}]
      set x0 [expr {$x0 - $grow}]
      set x1 [expr {$x1 + $grow}]
    } else {
      set grow [expr {int(ceil($min_area / ($x1 - $x0))) - ($y1 - $y0)}]
      set y0 [expr {$y0 - $grow}]
      set y1 [expr {$y1 + $grow}]
    }
  }
  if {$x1 - $x0 >= $y1 - $y0} {
    if {($y1 - $y0) % 2} {
      incr y1
    }
  } elseif {($x1 - $x0) % 2} {
    incr x1
  }
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
}

# Hold a routed trunk as fixed metal for a repair round: the net turns
# special, and a special wire copies its wire's segments and vias, and the
# via landings as boxes too, for their patches. The router reads a special
# net's special wires alone, as fixed shapes, and checks no spacing between
# two fixed shapes, so the held trunk may stand under the obstructions. Its
# regular wire is detached from it for the round and kept, since at its end
# the router destroys the regular wire of every net that it did not route
# unless the wire is fixed, and rewrites only the nets it routed.
proc hold_fixed {net} {
  if {[$net getWire] eq "NULL"} {
    error "drt_trunks: held trunk [$net getName] has no wire"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
        foreach landing [$via getBoxes] {
          set layer [$landing getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          add_special_box $swire $layer [expr {$x + [$landing xMin]}] [expr {$y + [$landing yMin]}] \
            [expr {$x + [$landing xMax]}] [expr {$y + [$landing yMax]}]
        }
      } else {
        add_special_box $swire [$shape cget -layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  return [list $swire $wire $net]
}

# Give a held trunk back to the router, with its regular wire
proc release_fixed {held} {
  lassign $held swire wire net
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

# Find the trunk nets, the layers below the grade's trunk layers that the
# stage closes, and the settings in database units
proc trunk_setup {} {
  global block tech dbu grade trunk_layers trunk_nets leaf_nets closed_layers closed_levels all_pins
  global margin wall clear rule_window batch_gap round_reach
  global route_signal_layers cts_clock_ports cts_trunk_pin_window cts_trunk_pin_wall
  global cts_trunk_batch_gap cts_trunk_round_reach
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open flow/wfq/longlife_grade.tcl]
  set grade [regsub -all -line {^\s*#.*$} [read $channel] ""]
  close $channel
  set trunk_layers [dict get $grade clock_trunk_layers]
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
  set margin [expr {round($cts_trunk_pin_window * $dbu)}]
  set wall [expr {round($cts_trunk_pin_wall * $dbu)}]
  set clear [expr {2 * $wall}]
  set rule_window [expr {8 * [[$tech findLayer M5] getPitch]}]
  set batch_gap [expr {round($cts_trunk_batch_gap * $dbu)}]
  set round_reach $cts_trunk_round_reach
  set closed_levels [dict create]
  foreach layer $closed_layers {
    dict set closed_levels [$layer getRoutingLevel] 1
  }
  set all_pins {}
  foreach net $trunk_nets {
    lappend all_pins {*}[pin_bboxes $net]
  }
  set all_pins [lsort -integer -index 0 $all_pins]
}

# Hide the other signal nets from the router. A special net without wires
# and guides is neither routed nor an obstacle.
proc hide_other_nets {} {
  global block trunk_nets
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
  return $hidden
}

# Log the trunk nets that leave the trunk layers beyond the rule's window
proc log_strays {strays when} {
  global rule_window dbu
  puts "drt_trunks: $when, [llength $strays] trunk nets leave the trunk layers beyond\
    [expr {double($rule_window) / $dbu}] um of their pins[join [linsert [lmap net $strays {$net getName}] 0 {}] {, }]"
}
