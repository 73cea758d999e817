# Clock trunk net forced onto M3

set out build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set out $::env(FLOW_BUILD)
}
set routed_db [file join $out route.odb]
if {[info exists ::env(CHECK_DB)]} {
  set routed_db $::env(CHECK_DB)
}
set bad_db [file join $out clock_trunk_on_m3.odb]
read_db $routed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Pick a trunk net below the root that spans at least 2 um between its
# cells, and a trunk net that also feeds a register, macro or port
proc clock_buffer {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[regexp {^(BUF|HB\d|INV|CKINVDC)x} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getSigType] eq "CLOCK")}]
}
proc driver_xy {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [lrange [$driver getAvgXY] 1 2]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc span {net} {
  lassign [driver_xy $net] x0 y0
  set span 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x1 y1
    set span [expr {max($span, abs($x1 - $x0) + abs($y1 - $y0))}]
  }
  return $span
}
set min_span [expr {2 * [$block getDbUnitsPerMicron]}]
set pending {}
foreach port {clk hclk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set victim NULL
set mixed NULL
set seen [dict create]
while {[llength $pending] && ($victim eq "NULL" || $mixed eq "NULL")} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set loads 0
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    incr loads
    if {[clock_buffer $iterm]} {
      lappend buffers $iterm
    }
  }
  set sinks [expr {$loads - [llength $buffers]}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
    }
  }
  if {$victim eq "NULL" && $loads >= 2 && $sinks == 0 && [$net getBTermCount] == 0
      && [regexp {^\w+$} [$net getName]] && [span $net] >= $min_span} {
    set victim $net
  } elseif {$mixed eq "NULL" && [llength $buffers] > 0 && $sinks > 0} {
    set mixed $net
  }
  foreach iterm $buffers {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
if {$victim eq "NULL"} {
  error "clock_trunk_on_m3: no trunk net below clk or hclk with two buffer loads 2 um apart"
}
if {$mixed eq "NULL"} {
  error "clock_trunk_on_m3: no clock net that feeds both a buffer and a register, macro or port"
}

# Replace a net's wire by M3 runs from the driver to each load, with via
# stacks at the pins
proc move_to_m3 {net} {
  global tech block
  puts "clock_trunk_on_m3: moving [$net getName] ([$net getITermCount] pins) onto M3"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  lassign [driver_xy $net] x0 y0
  set driver [$net getFirstOutput]
  set length 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found x1 y1
    $encoder newPath [$tech findLayer M1] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addTechVia [$tech findVia VIA12]
    $encoder addTechVia [$tech findVia VIA23]
    $encoder addPoint $x0 $y1
    $encoder addPoint $x1 $y1
    $encoder addTechVia [$tech findVia VIA23]
    $encoder addTechVia [$tech findVia VIA12]
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  $encoder end
  puts "clock_trunk_on_m3: [format %.3f [expr {double($length) / [$block getDbUnitsPerMicron]}]] um of M3 on [$net getName]"
}
move_to_m3 $victim
move_to_m3 $mixed

# Write the bad copy and the net names for the test
write_db $bad_db
set channel [open [file join $out clock_trunk_on_m3.net] w]
puts $channel [$victim getName]
puts $channel [$mixed getName]
close $channel
puts "clock_trunk_on_m3: wrote $bad_db"
