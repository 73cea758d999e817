# Leaf reach of the clock tree

# Give the registers far from their leaf buffer a leaf buffer of their own,
# fed from the same trunk net and placed among them. A leaf net is routed on
# M2 to M4, and a branch of it longer than the reach slows the clock edge at
# its registers past the clock transition limit at TT. Where every register
# of a net is far, the largest group keeps the net's own leaf buffer, moved
# among them, and the other groups get buffers of their own.
# Returns the leaf buffers moved and added. The buffers added are numbered
# on from the highest already in the block.
proc split_far_registers {leaf_nets} {
  global cts_leaf_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($cts_leaf_reach * $dbu)}]
  set split_index 0
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_split_(\d+)$} [$inst getName] -> number]} {
      set split_index [expr {max($split_index, $number + 1)}]
    }
  }
  set split 0
  set moved 0
  foreach net $leaf_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set leaf_buffer [$driver getInst]
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $reach} {
        lappend far [list $iterm $x $y $distance]
      }
    }
    if {![llength $far]} continue

    # Group the far registers round the farthest one left, within half the reach
    set groups {}
    while {[llength $far]} {
      set far [lsort -integer -decreasing -index 3 $far]
      lassign [lindex $far 0] - seed_x seed_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach / 2} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      lappend groups $group
    }

    # With every register far, the largest group keeps the leaf buffer
    set keep -1
    if {[llength [concat {*}$groups]] == $loads} {
      set keep 0
      for {set index 1} {$index < [llength $groups]} {incr index} {
        if {[llength [lindex $groups $index]] > [llength [lindex $groups $keep]]} {
          set keep $index
        }
      }
    }

    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry iterm x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {$index == $keep} {
        $leaf_buffer setLocation $x $y
        $leaf_buffer setPlacementStatus PLACED
        incr moved
      } else {
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_split_$split_index]
        set split_net [odb::dbNet_create $block clknet_split_$split_index]
        $split_net setSigType CLOCK
        [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        [$buffer findITerm Y] connect $split_net
        foreach entry $group {
          set iterm [lindex $entry 0]
          $iterm disconnect
          $iterm connect $split_net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr split
        incr split_index
      }
      incr index
    }
  }
  return [list $moved $split]
}

# Check the reach on the legalized tree, since legalization and the trunk
# spacing move the leaf buffers: in run r64 legalization moved the BUFx8 of
# clknet_leaf_218_clk_regs 2.1 um away from a register that the split had
# found 19.9 um from it, which then read 82.1 ps of clock transition at TT
# on the routed wires against 60 ps. A register now beyond the reach gets a
# leaf buffer of its own, and the new buffers are legalized and spaced in
# their turn, up to three times.
proc check_leaf_reach {ports stage} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [clock_nets $ports] trunk_nets leaf_nets
    lassign [split_far_registers $leaf_nets] moved split
    puts "$stage: reach check $pass on the legalized tree, $moved leaf buffers moved, $split added"
    if {$moved + $split == 0} return
    detailed_placement
    space_trunk_cells $ports
  }
}
