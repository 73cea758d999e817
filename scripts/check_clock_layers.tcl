# Clock-layer check

# Trunk layers of the specification, by routing level
set trunk_bottom 5
set trunk_top 7
set clock_ports {clk hclk}

set out build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set out $::env(FLOW_BUILD)
}
set routed_db [file join $out route.odb]
if {[info exists ::env(CHECK_DB)]} {
  set routed_db $::env(CHECK_DB)
}
if {![file readable $routed_db]} {
  puts "check_clock_layers: FAIL, no routed database at $routed_db"
  exit 1
}
puts "check_clock_layers: database $routed_db"
set started [clock milliseconds]
read_db $routed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Pin window
# Wire below M5 counts as a pin's via stack while it stays within eight M5
# pitches (0.384 um) of one of the net's pin shapes. The longest stack climbs
# from an M1 pin under the middle of an M5 power strap pair (0.312 um across).
# Its M5 via lands beside the pair at the trunk rule's doubled width and
# spacing, 0.228 um out, after a track step on each of M3, M4 and M5 (36, 48
# and 48 nm), so 0.36 um in all. A run between two pins closer than the window,
# such as two delay buffers side by side, passes unseen.
set m5_pitch [[$tech findLayer M5] getPitch]
set window [expr {8 * $m5_pitch}]

# Trace clock nets from the ports
proc clock_input {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {[regexp {^(BUF|HB\d|INV|CKINVDC)x} $master]} {
    return 1
  }
  return [expr {[string match ICG* $master] && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "check_clock_layers: FAIL, no net on clock port $port"
    exit 1
  }
  lappend pending [$bterm getNet]
}
set seen [dict create]
set trunks {}
set leaves 0
set mixed {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lreplace $pending end end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set buffers 0
  set sinks 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {![clock_input $iterm]} {
      incr sinks
      continue
    }
    incr buffers
    foreach output [[$iterm getInst] getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  # Count a net as a trunk when it feeds any buffer, inverter or clock gate
  if {$buffers > 0} {
    lappend trunks $net
    if {$sinks > 0} {
      lappend mixed [$net getName]
    }
  } elseif {$sinks > 0} {
    incr leaves
  }
}
puts "check_clock_layers: [dict size $seen] clock nets from $clock_ports, [llength $trunks] trunk, $leaves leaf"
puts "check_clock_layers: [llength $mixed] trunk nets also feed registers, macros or ports: [join $mixed {, }]"
if {[llength $trunks] == 0} {
  puts "check_clock_layers: FAIL, no trunk net found"
  exit 1
}

# Collect the pin shapes of a net
proc pin_boxes {net} {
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

proc near_pin {x0 y0 x1 y1} {
  global window boxes
  foreach box $boxes {
    lassign $box left bottom right top
    if {min($x0, $x1) >= $left - $window && min($y0, $y1) >= $bottom - $window
        && max($x0, $x1) <= $right + $window && max($y0, $y1) <= $top + $window} {
      return 1
    }
  }
  return 0
}

# Note a shape outside the trunk layers, unless it belongs to a pin
proc stray {layer bottom top length x0 y0 x1 y1} {
  global trunk_bottom trunk_top stray_length stray_count
  if {$top > $trunk_top || ($bottom < $trunk_bottom && ![near_pin $x0 $y0 $x1 $y1])} {
    dict incr stray_length $layer $length
    dict incr stray_count $layer
  }
}

# Decode the wire of every trunk net
set decoder [odb::dbWireDecoder]
set violations 0
set checked 0
foreach net $trunks {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "  VIOLATION $name has no wire"
    incr violations
    continue
  }
  incr checked
  if {[$net getNonDefaultRule] eq "NULL"} {
    puts "  VIOLATION $name has no non-default rule"
    incr violations
  }
  set boxes [pin_boxes $net]
  set stray_length [dict create]
  set stray_count [dict create]
  $decoder begin $wire
  set start 1
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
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
          stray [$layer getName] $level $level [expr {abs($x - $x_last) + abs($y - $y_last)}] $x_last $y_last $x $y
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
        stray [$via getName] [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel] 0 \
          $x_last $y_last $x_last $y_last
      } $odb::dbWireDecoder_RECT {
        # Judge a patch by the point that it hangs on, because the Tcl
        # binding can't return its offsets. Patches are a few tens of nm.
        set level [$layer getRoutingLevel]
        stray [$layer getName] $level $level 0 $x_last $y_last $x_last $y_last
      }
  }
  dict for {layer length} $stray_length {
    puts [format "  VIOLATION %s %s %.3f um, %d shapes" $name $layer [expr {double($length) / $dbu}] \
      [dict get $stray_count $layer]]
    incr violations
  }
}

puts "check_clock_layers: [llength $trunks] trunk nets, $checked checked, window [expr {double($window) / $dbu}] um, [expr {([clock milliseconds] - $started) / 1000.0}] s"
puts "clock layers: $violations violations"
if {$violations} {
  exit 1
}
