# Trunk cell queries and placement aids

# List the cells with a pin on a trunk net
proc trunk_cells {trunk_nets} {
  set cells [dict create]
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  return [dict values $cells]
}

# Pad the cells with a trunk pin for legalization, so that trunk pins of
# abutting cells stand apart
proc pad_trunk_cells {ports padding} {
  lassign [clock_nets $ports] trunk_nets leaf_nets
  set cells [trunk_cells $trunk_nets]
  # The legalizer's own call, since get_cells takes the escaped brackets of
  # the flattened names as a pattern and finds no cell
  foreach inst $cells {
    dpl::set_padding_inst $inst $padding $padding
  }
  puts "clocks: [llength $cells] cells with a trunk pin padded by $padding sites on each side"
}

# List the M5 supply straps, each as its left and right edge and its span
proc supply_straps {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
        lappend straps [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  return $straps
}

# Move a cell sideways, the shorter way, until no vertical strap comes within
# the clearance of it
proc clear_of_straps {inst straps clearance} {
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  for {set step 0} {$step < 8} {incr step} {
    set moved 0
    foreach strap $straps {
      lassign $strap left right bottom top
      if {$bottom > $y + $height || $top < $y} continue
      if {$x + $width + $clearance <= $left || $x - $clearance >= $right} continue
      set to_left [expr {$left - $clearance - $width}]
      set to_right [expr {$right + $clearance}]
      set x [expr {$x - $to_left < $to_right - $x ? $to_left : $to_right}]
      set moved 1
    }
    if {!$moved} break
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Move cells with a trunk pin sideways, so that a trunk pin of one net stands
# at least the given distance across from every trunk pin of another net
# within the given distance above or below it. The legalizer parts cells in
# one row by their padding only; this parts them from the rows around. Cells
# move to the right, in the order of their pins from the left, and the
# legalization that follows must keep the gaps. Returns the number of cells
# moved.
proc spread_trunk_cells {ports distance} {
  set block [ord::get_db_block]
  lassign [clock_nets $ports] trunk_nets leaf_nets
  set pins {}
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$iterm getBBox]
      lassign [$inst getLocation] x y
      lappend pins [list [expr {[$box xMin] - $x}] [$box yMin] [expr {[$box xMax] - $x}] [$box yMax] \
        [$net getName] $inst]
    }
  }
  set moved [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    set placed [lsort -integer -index 0 [lmap pin $pins {
      lassign $pin x0 y0 x1 y1 net inst
      set x [lindex [$inst getLocation] 0]
      list [expr {$x0 + $x}] $y0 [expr {$x1 + $x}] $y1 $net $inst
    }]]
    set count [llength $placed]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $placed $i] ax0 ay0 ax1 ay1 anet ainst
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $placed $j] bx0 by0 bx1 by1 bnet binst
        if {$bx0 - $ax1 >= $distance} break
        if {$binst eq $ainst || $bnet eq $anet} continue
        # Same row: the padding parts them
        if {$by0 < $ay1 && $ay0 < $by1} continue
        if {max($by0 - $ay1, $ay0 - $by1) >= $distance} continue
        if {[$binst isFixed]} continue
        # Move the cell of the second pin right by what the gap lacks
        set need [expr {$ax1 + $distance - $bx0}]
        lassign [$binst getLocation] x y
        $binst setLocation [expr {$x + $need}] $y
        dict set moved [$binst getName] 1
        set changed 1
        set placed [lreplace $placed $j $j [list [expr {$bx0 + $need}] $by0 [expr {$bx1 + $need}] $by1 $bnet $binst]]
      }
    }
    if {!$changed} break
  }
  return [dict size $moved]
}

# Move cells sideways, the shorter way and by whole sites, until each of
# their trunk pins keeps a stretch outside every M5 supply strap and its
# clearance: the whole pin, or the given length of a longer pin. The core
# straps carry via stacks down to the M2 rails, so M3 to M5 are taken there.
# Returns the number of cells moved.
proc clear_trunk_pins_of_straps {ports straps clearance length} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  lassign [clock_nets $ports] trunk_nets leaf_nets
  set trunk_names [dict create]
  foreach net $trunk_nets {
    dict set trunk_names [$net getName] 1
  }
  set moved 0
  foreach inst [trunk_cells $trunk_nets] {
    if {[$inst isFixed]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $trunk_names [[$iterm getNet] getName]]} {
        lappend pins $iterm
      }
    }
    set shifted 0
    for {set pass 0} {$pass < 4} {incr pass} {
      set shift 0
      foreach iterm $pins {
        set box [$iterm getBBox]
        set a [$box xMin]
        set b [$box xMax]
        set need [expr {min($b - $a, $length)}]
        foreach strap $straps {
          lassign $strap left right bottom top
          if {$bottom > [$box yMax] || $top < [$box yMin]} continue
          set z0 [expr {$left - $clearance}]
          set z1 [expr {$right + $clearance}]
          if {$b <= $z0 || $a >= $z1} continue
          set free [expr {max(0, $z0 - $a) + max(0, $b - $z1)}]
          if {$free >= $need} continue
          set to_left [expr {$need - ($z0 - $a)}]
          set to_right [expr {$need - ($b - $z1)}]
          set shift [expr {$to_left <= $to_right ? -$to_left : $to_right}]
          break
        }
        if {$shift != 0} break
      }
      if {$shift == 0} break
      set sites [expr {($shift > 0 ? $shift + $step - 1 : $shift - $step + 1) / $step}]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $sites * $step}] $y
      set shifted 1
    }
    incr moved $shifted
  }
  return $moved
}

# Legalize with the trunk cells parted: pad them, then spread them, keep
# their trunk pins off the M5 supply straps, and legalize three times, since
# each legalization pulls some of them back. On trial r29a's clock tree,
# padded by 7 sites and parted by 0.72 um, trunk pin pairs of different nets
# in other rows within 0.72 um went from 648 to 238 after one round and 160
# after two, and those in one row from 34 to 0.
proc legalize_trunk_cells {ports padding distance straps clearance length} {
  pad_trunk_cells $ports $padding
  for {set round 0} {$round < 3} {incr round} {
    set moved [spread_trunk_cells $ports $distance]
    set cleared [clear_trunk_pins_of_straps $ports $straps $clearance $length]
    puts "clocks: $moved cells with a trunk pin moved away from trunk pins of other nets, $cleared off the M5 straps"
    detailed_placement
  }
}
