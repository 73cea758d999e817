# Clock network queries

# Find the clock port behind a clock pin's net, through clock gates and buffers
proc clock_port_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clocks: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach pin {CLK A} {
      if {[set input [$inst findITerm $pin]] ne "NULL"} break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clocks: net [$net getName] starts at [$inst getName], which is no gate or buffer"
    }
    set net [$input getNet]
  }
  error "clocks: no clock port found within 32 cells"
}

# Tell whether a pin passes the clock on: a buffer, inverter or clock gate input
proc clock_passes {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match ICG* $name]} {
    return [expr {$pin eq "CLK"}]
  }
  return [expr {[regexp {^(BUF|INV|CKINV|HB)} $name] && $pin eq "A"}]
}

# List the nets of the clock trees: start at the clock ports and follow every
# buffer, inverter and clock gate. A trunk net feeds at least one such cell,
# a leaf net only register and macro pins.
proc clock_nets {ports} {
  set block [ord::get_db_block]
  set trunks {}
  set leaves {}
  set pending {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL"} {
      lappend pending $net
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set trunk 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![clock_passes $iterm]} continue
      set trunk 1
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$trunk} {
      lappend trunks $net
    } else {
      lappend leaves $net
    }
  }
  return [list $trunks $leaves]
}

# Find the net that a clock tree branch was built from: walk up through the
# tree's buffers and inverters, and stop at a port or a clock gate
proc clock_source_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "clocks: no source within 32 buffers of [$net getName]"
}
