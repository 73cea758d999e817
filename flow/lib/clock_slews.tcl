# Clock-net transition repair

# Read the worst transition at the loads of a clock net, in ps, over the
# corners that the session has loaded, from the parasitics last estimated
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      error "clocks: no timing pin for a load of [$net getName]"
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
      error "clocks: no transition at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Size up the cell that drives each clock net whose loads see more than the
# target transition, one step at a time along the list of sizes that holds
# its master, until no net over the target has a larger size left or the
# passes run out. A driver in none of the lists is reported and left. A
# port's own net is left to the port buffer that global routing puts beside
# the pin. Returns the nets still over the target.
proc next_clock_size {master families} {
  foreach sizes $families {
    set index [lsearch -exact $sizes $master]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      return [lindex $sizes $index+1]
    }
  }
  return ""
}
proc repair_clock_slews {ports target families passes} {
  set db [ord::get_db]
  set resized 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    lassign [clock_nets $ports] trunks leaves
    set over {}
    set changed 0
    foreach net [concat $trunks $leaves] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set slew [clock_net_slew $net]
      if {$slew <= $target} continue
      lappend over [list $net $slew]
      set inst [$driver getInst]
      set next [next_clock_size [[$inst getMaster] getName] $families]
      if {$next eq ""} continue
      set master [$db findMaster $next]
      if {$master eq "NULL"} {
        error "clocks: no master $next"
      }
      $inst swapMaster $master
      incr changed
    }
    puts [format "clocks: transition pass %d, %d clock nets over %.1f ps, %d drivers sized up" \
      $pass [llength $over] $target $changed]
    incr resized $changed
    if {!$changed} break
  }
  if {$changed} {
    estimate_parasitics -placement
    lassign [clock_nets $ports] trunks leaves
    set over {}
    foreach net [concat $trunks $leaves] {
      if {[$net getFirstOutput] eq "NULL"} continue
      set slew [clock_net_slew $net]
      if {$slew > $target} {
        lappend over [list $net $slew]
      }
    }
  }
  foreach entry [lsort -real -decreasing -index 1 $over] {
    lassign $entry net slew
    set driver [$net getFirstOutput]
    set master [expr {$driver eq "NULL" ? "no driver" : [[[$driver getInst] getMaster] getName]}]
    puts [format "clocks: %s still at %.1f ps, driven by %s" [$net getName] $slew $master]
  }
  puts "clocks: $resized clock drivers sized up, [llength $over] clock nets over [format %.1f $target] ps"
  return [lmap entry $over {lindex $entry 0}]
}
