# Scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {$scan_band_rows * $row_height}]

source flow/lib/clocks.tcl
if {![info exists scan_order]} {
  set scan_order location
}

# Sort the scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match "[lindex $scan_twin 1]*" [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_port_of [[$inst findITerm CLK] getNet]] $inst
}

# Share the chains among the domains by flop count, at least one each, and
# give the largest domain the rest
set order [lsort -command {apply {{a b} {
  expr {[llength [dict get $::domains $a]] - [llength [dict get $::domains $b]]}
}}} [dict keys $domains]]
set total_flops 0
dict for {domain flops} $domains {
  incr total_flops [llength $flops]
}
set chain_counts [dict create]
set left $scan_ports
foreach domain [lrange $order 0 end-1] {
  set count [expr {max(1, round(double($scan_ports) * [llength [dict get $domains $domain]] / $total_flops))}]
  dict set chain_counts $domain $count
  incr left -$count
}
dict set chain_counts [lindex $order end] $left
if {$left < 1} {
  error "scan: no chains left for the domain of [lindex $order end]"
}

# Order each domain's flops along bands of rows, alternating direction, and
# cut the order into chains of equal length. Once the clock tree is built,
# keep each leaf's flops together and take the leaves in the order of the
# tree, so that neighbours on a chain share their last clock buffer and the
# shift path from one to the next needs no hold buffer.
proc band_key {location} {
  global core band_height
  lassign $location x y
  set band [expr {($y - [$core yMin]) / $band_height}]
  if {$band % 2} {
    set x [expr {[$core xMax] - $x}]
  }
  return [expr {wide($band) * 100000000 + $x}]
}
proc leaf_key {inst} {
  global leaf_order
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaf_order [$net getName]]} {
    return [dict get $leaf_order [$net getName]]
  }
  return [dict size $leaf_order]
}

# Number the leaf nets in the order of a walk down each clock tree, branches
# in band order, so that the last flop of one leaf and the first of the next
# share as much of their clock path as the tree allows. In run r28 the leaves
# were taken in band order, and the 219 scan links that missed hold parted
# near the clock root, where the derates cost them 31 ps (make hold-table).
proc number_leaves {net} {
  global leaf_order
  set branches {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[clock_passes $iterm]} {
      lappend branches [list [band_key [[$iterm getInst] getLocation]] [$iterm getInst]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set leaf 1
    }
  }
  if {$leaf} {
    dict set leaf_order [$net getName] [dict size $leaf_order]
  }
  foreach branch [lsort -integer -index 0 $branches] {
    foreach output [[lindex $branch 1] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        number_leaves [$output getNet]
      }
    }
  }
}
set leaf_order [dict create]
if {$scan_order eq "clock"} {
  foreach port $cts_clock_ports {
    number_leaves [[$block findBTerm $port] getNet]
  }
  puts "scan: [dict size $leaf_order] leaf nets numbered down the clock trees"
}
# Find each domain's mean clock arrival at its port registers. A chain's last
# flop drives a scan_out port and so counts as a port register, and in run r13
# one whose clock arrived 77 ps after that mean broke the port skew limit.
set arrivals [dict create]
set port_means [dict create]
if {$scan_order eq "clock"} {
  estimate_parasitics -placement
  set port_registers [dict create]
  set visited [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [regexp {^(scan_|test_mode)} [$bterm getName]]
        || [lsearch -exact $cts_clock_ports [$bterm getName]] >= 0} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }

  # Trace through the logic from each input to the registers it reaches
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $visited f[$inst getName]]} continue
      dict set visited f[$inst getName] 1
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[$master findMTerm CLK] ne "NULL"} {
        dict set port_registers [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }

  # Trace back from each output to the registers that reach it
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $visited b[$inst getName]]} continue
      dict set visited b[$inst getName] 1
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[$master findMTerm CLK] ne "NULL"} {
        dict set port_registers [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  dict for {domain flops} $domains {
    set sum 0.0
    set count 0
    foreach inst $flops {
      set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      dict set arrivals [$inst getName] $arrival
      if {[dict exists $port_registers [$inst getName]]} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {$count} {
      dict set port_means $domain [expr {$sum / $count}]
      puts [format "scan: %s port registers %d, mean clock arrival %.1f ps" $domain $count [expr {$sum / $count}]]
    }
  }
}

set chains {}
foreach domain [lreverse $order] {
  set keyed {}
  foreach inst [dict get $domains $domain] {
    set leaf 0
    if {$scan_order eq "clock"} {
      set leaf [leaf_key $inst]
    }
    lappend keyed [list $leaf [band_key [$inst getLocation]] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set flops [lmap entry $keyed {lindex $entry 2}]
  set count [dict get $chain_counts $domain]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]

    # Keep a synchronizer's first stage off the chain's end, because its
    # output would reach the scan port unsynchronized. Once the tree is
    # built, end the chain on the flop whose clock arrives nearest the mean of
    # the domain's port registers.
    set end -1
    set best_distance {}
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      set name [[lindex $members $index] getName]
      set first_stage 0
      foreach pattern $scan_first_stages {
        if {[string match $pattern $name]} {
          set first_stage 1
        }
      }
      if {$first_stage} continue
      if {![dict exists $port_means $domain]} {
        set end $index
        break
      }
      set distance [expr {abs([dict get $arrivals $name] - [dict get $port_means $domain])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set end $index
        set best_distance $distance
      }
    }
    if {$end < 0} {
      error "scan: every flop of chain [llength $chains] is a synchronizer's first stage"
    }
    if {$best_distance ne ""} {
      puts [format "scan: chain %2d ends on %s, %.1f ps from the mean" [llength $chains] \
        [[lindex $members $end] getName] $best_distance]
    }
    set members [concat [lrange $members 0 $end-1] [lrange $members $end+1 end] [list [lindex $members $end]]]

    # Start the chain on the flop nearest the mean as well, since its scan_in
    # port makes it a port register too. In run r18 the first flop of chain 8
    # arrived 62 ps after the mean.
    if {[dict exists $port_means $domain] && [llength $members] > 2} {
      set start 0
      set best_distance {}
      for {set index 0} {$index < [llength $members] - 1} {incr index} {
        set name [[lindex $members $index] getName]
        set distance [expr {abs([dict get $arrivals $name] - [dict get $port_means $domain])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set start $index
          set best_distance $distance
        }
      }
      puts [format "scan: chain %2d starts on %s, %.1f ps from the mean" [llength $chains] \
        [[lindex $members $start] getName] $best_distance]
      set members [concat [list [lindex $members $start]] [lrange $members 0 $start-1] [lrange $members $start+1 end]]
    }
    lappend chains [list $domain $members]
  }
}

# Find a port's net, making one if the port has none
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find a flop's output net, making one if the output is open
proc output_net {inst} {
  global block
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
  }
  return [$output getNet]
}

# Stitch each chain from its scan_in port to the buffer of its scan_out port
set enable [port_net scan_en]
set report [open [file join $::env(FLOW_BUILD) reports scan_chains.txt] w]
set port 0
foreach chain $chains {
  lassign $chain domain members
  set previous [port_net "scan_in\[$port\]"]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      [$inst findITerm SE] connect $enable
    }
    set previous [output_net $inst]
  }
  set out_net [port_net "scan_out\[$port\]"]
  set out_buffer [$out_net getFirstOutput]
  if {$out_buffer eq "NULL" || [[$out_buffer getInst] findITerm A] eq "NULL"} {
    error "scan: scan_out\[$port\] has no buffer"
  }
  set out_input [[$out_buffer getInst] findITerm A]
  $out_input disconnect
  $out_input connect $previous
  puts $report "chain $port domain $domain length [llength $members]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  puts [format "scan: chain %2d on %-5s %4d flops" $port $domain [llength $members]]
  incr port
}
close $report

# Connect the clock gates' test enables, which synthesis tied low
if {$scan_order eq "location"} {
  set gates 0
  foreach inst [$block getInsts] {
    set gate_enable [$inst findITerm $scan_gate_enable]
    if {![string match ICG* [[$inst getMaster] getName]] || $gate_enable eq "NULL"} continue
    $gate_enable disconnect
    $gate_enable connect $enable
    incr gates
  }
  puts "scan: $gates clock gates take scan_en"
}

# Remove the buffers that the old links left without loads, and the buffers
# that fed only them
set removed 1
set buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    incr buffers
  }
}
puts "scan: removed $buffers buffers left without loads"

# Remove the nets made for open flop outputs that a new order left unloaded
foreach net [$block getNets] {
  if {[string match *_scan_out [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
  }
}

# Remove tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      break
    }
  }
}
puts "scan: removed $removed tie cells left without loads"
