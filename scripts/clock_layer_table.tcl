# Clock-layer violation table

source flow/lib/clocks.tcl
set out build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set out $::env(FLOW_BUILD)
}
# Read the database that the clock-layer check reads
set routed_db [file join $out route.odb]
if {[info exists ::env(CHECK_DB)]} {
  set routed_db $::env(CHECK_DB)
}
if {![file readable $routed_db]} {
  puts "clock_layer_table: FAIL, no routed database at $routed_db"
  exit 1
}
read_db $routed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set window [expr {8 * [$m5 getPitch]}]
set trunk_bottom 5
set trunk_top 7

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Trunk pins: every pin of a trunk net, with its box
lassign [clock_nets {clk hclk}] trunk_nets leaf_nets
set pins {}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set inst [$iterm getInst]
    lappend pins [list [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]" \
      [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$net getName] "port [$bterm getName]" port \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# M5 supply straps, as boxes
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m5} continue
      lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}

proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1), max($by0 - $ay1, $ay0 - $by1))}]
}

# Find a net's stray shapes with the clock-layer check's window, so that the
# table lists the check's nets
proc strays {net boxes} {
  global window trunk_bottom trunk_top
  set found {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set start 1
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    set shape {}
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set start 1
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
        } else {
          lassign [$decoder getPoint_ext] x y
        }
        if {!$start} {
          set level [$layer getRoutingLevel]
          set shape [list [$layer getName] $level $level [expr {min($x, $x_last)}] [expr {min($y, $y_last)}] \
            [expr {max($x, $x_last)}] [expr {max($y, $y_last)}]]
        }
        set start 0
        set x_last $x
        set y_last $y
      } $odb::dbWireDecoder_TECH_VIA - $odb::dbWireDecoder_VIA {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        set shape [list [$via getName] [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel] \
          $x_last $y_last $x_last $y_last]
      }
    if {$shape eq {}} continue
    lassign $shape name bottom top x0 y0 x1 y1
    if {$top > $trunk_top} {
      lappend found $shape
      continue
    }
    if {$bottom >= $trunk_bottom} continue
    set near 0
    foreach box $boxes {
      lassign $box left low right high
      if {$x0 >= $left - $window && $y0 >= $low - $window && $x1 <= $right + $window && $y1 <= $high + $window} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend found $shape
    }
  }
  return $found
}

# List each failing trunk net with the pin its stray shapes stand nearest,
# the nearest trunk pin of another net or of the same cell, the gap between
# them and what stands over the pin on M5. The table is a diagnosis aid and
# passes or fails nothing.
puts [join {net layers pin master other_pin other_master other_net gap_um strap_gap_um via45_from_pin_um window_um close_pins} "\t"]
set rows 0
foreach net $trunk_nets {
  set name [$net getName]
  # The check counts a net that also feeds a register or a port as a leaf
  set sinks [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![clock_passes $iterm]} {
      incr sinks
    }
  }
  if {$sinks} continue
  set boxes {}
  set own {}
  foreach pin $pins {
    if {[lindex $pin 0] eq $name} {
      lappend boxes [lrange $pin 3 6]
      lappend own $pin
    }
  }
  set found [strays $net $boxes]
  if {![llength $found]} continue
  incr rows
  set layers [lsort -unique [lmap shape $found {lindex $shape 0}]]

  # The pin that the stray shapes stand nearest
  set best {}
  set best_gap 0
  foreach pin $own {
    foreach shape $found {
      set g [gap [lrange $pin 3 6] [lrange $shape 3 6]]
      if {$best eq {} || $g < $best_gap} {
        set best $pin
        set best_gap $g
      }
    }
  }
  set via45 -
  foreach shape $found {
    if {[lindex $shape 0] eq "VIA45"} {
      set g [gap [lrange $best 3 6] [lrange $shape 3 6]]
      if {$via45 eq "-" || $g < $via45} {
        set via45 $g
      }
    }
  }
  if {$via45 ne "-"} {
    set via45 [um $via45]
  }

  # The nearest trunk pin that is not this one: of another net, or of the
  # same cell
  set cell [lindex [split [lindex $best 1] /] 0]
  set other {}
  set other_gap 0
  foreach pin $pins {
    if {[lindex $pin 1] eq [lindex $best 1]} continue
    set same_cell [expr {[lindex [split [lindex $pin 1] /] 0] eq $cell}]
    if {[lindex $pin 0] eq $name && !$same_cell} continue
    set g [gap [lrange $best 3 6] [lrange $pin 3 6]]
    if {$other eq {} || $g < $other_gap} {
      set other $pin
      set other_gap $g
    }
  }

  # The nearest M5 strap beside the pin, across M5's direction
  lassign [lrange $best 3 6] px0 py0 px1 py1
  set strap_gap -
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sy0 > $py1 || $sy1 < $py0} continue
    set g [expr {max(0, max($sx0 - $px1, $px0 - $sx1))}]
    if {$strap_gap eq "-" || $g < $strap_gap} {
      set strap_gap $g
    }
  }
  if {$strap_gap ne "-"} {
    set strap_gap [um $strap_gap]
  }

  # The window that the trunk stage opens at the pin, as flow/lib/drt_trunks.tcl
  # cuts it, and the trunk pins of other nets or of the same cell within two
  # windows
  set margin [expr {round(0.36 * $dbu)}]
  set wall [expr {round(0.05 * $dbu)}]
  set clear [expr {2 * $wall}]
  set wx0 [expr {$px0 - $margin}]
  set wy0 [expr {$py0 - $margin}]
  set wx1 [expr {$px1 + $margin}]
  set wy1 [expr {$py1 + $margin}]
  set close 0
  foreach pin $pins {
    if {[lindex $pin 1] eq [lindex $best 1]} continue
    lassign [lrange $pin 3 6] ox0 oy0 ox1 oy1
    if {$ox0 - $margin >= $wx1 || $ox1 + $margin <= $wx0 || $oy0 - $margin >= $wy1 || $oy1 + $margin <= $wy0} continue
    if {[lindex $pin 0] ne $name || [lindex [split [lindex $pin 1] /] 0] eq $cell} {
      incr close
    }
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
  puts [join [list $name [join $layers ,] [lindex $best 1] [lindex $best 2] [lindex $other 1] [lindex $other 2] \
    [lindex $other 0] [um $other_gap] $strap_gap $via45 "[um [expr {$wx1 - $wx0}]]x[um [expr {$wy1 - $wy0}]]" $close] "\t"]
}
puts "clock_layer_table: $rows nets of [llength $trunk_nets] trunk nets"
