# Trunk cell spacing

# Bucket boxes on a coarse grid for neighbour queries
proc spacing_bucket_keys {box reach} {
  global spacing_bucket
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set ix [expr {($x0 - $reach) / $spacing_bucket}]} {$ix <= ($x1 + $reach) / $spacing_bucket} {incr ix} {
    for {set iy [expr {($y0 - $reach) / $spacing_bucket}]} {$iy <= ($y1 + $reach) / $spacing_bucket} {incr iy} {
      lappend keys $ix,$iy
    }
  }
  return $keys
}

proc spacing_add {table_name key_box item} {
  upvar $table_name table
  foreach key [spacing_bucket_keys $key_box 0] {
    dict lappend table $key $item
  }
}

proc spacing_remove {table_name key_box item} {
  upvar $table_name table
  foreach key [spacing_bucket_keys $key_box 0] {
    if {![dict exists $table $key]} continue
    set items [dict get $table $key]
    set index [lsearch -exact $items $item]
    if {$index >= 0} {
      dict set table $key [lreplace $items $index $index]
    }
  }
}

# A cell's trunk pins as net and box, shifted to a location
proc spacing_pins_at {name x y} {
  global spacing_offsets
  lmap pin [dict get $spacing_offsets $name] {
    lassign $pin net x0 y0 x1 y1
    list $net [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
}

# Count a cell's trunk pins that stand too close to a trunk pin of another
# net on another cell, or to an M5 strap, with the cell at a location
proc spacing_conflicts {name x y} {
  global spacing_pins spacing_gap spacing_straps spacing_strap_gap
  set count 0
  foreach pin [spacing_pins_at $name $x $y] {
    lassign $pin net px0 py0 px1 py1
    set box [list $px0 $py0 $px1 $py1]
    set hit 0
    foreach key [spacing_bucket_keys $box $spacing_gap] {
      if {![dict exists $spacing_pins $key]} continue
      foreach other [dict get $spacing_pins $key] {
        lassign $other other_name other_net ox0 oy0 ox1 oy1
        if {$other_name eq $name || $other_net eq $net} continue
        if {max($ox0 - $px1, $px0 - $ox1, $oy0 - $py1, $py0 - $oy1) < $spacing_gap} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
    if {!$hit} {
      foreach strap $spacing_straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sy1 <= $py0 || $sy0 >= $py1} continue
        if {max($sx0 - $px1, $px0 - $sx1) < $spacing_strap_gap} {
          set hit 1
          break
        }
      }
    }
    incr count $hit
  }
  return $count
}

# The row orientation that a cell orientation fits. Mirroring about the
# vertical axis keeps a cell in its row.
proc spacing_row_orient {orient} {
  switch $orient {
    MY {return R0}
    R180 {return MX}
    default {return $orient}
  }
}

# Tell whether a cell fits at a location: inside a row of its orientation,
# clear of fixed cells, blockages and the other trunk cells
proc spacing_fits {name x y width height orient} {
  global spacing_rows spacing_obstacles
  set inside 0
  foreach row $spacing_rows {
    lassign $row row_y row_x0 row_x1 row_orient
    if {$row_y == $y && $row_orient eq [spacing_row_orient $orient] && $x >= $row_x0 && $x + $width <= $row_x1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  foreach key [spacing_bucket_keys $box 0] {
    if {![dict exists $spacing_obstacles $key]} continue
    foreach other [dict get $spacing_obstacles $key] {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$other_name eq $name} continue
      if {$ox0 < $x + $width && $ox1 > $x && $oy0 < $y + $height && $oy1 > $y} {
        return 0
      }
    }
  }
  return 1
}

# Move the clock cells whose trunk pins stand closer than the spacing to a
# trunk pin of another net, or beside an M5 strap, to the nearest place along
# their row, or two or four rows up or down, where none does. The trunk stage opens
# a window round each trunk pin for its via stack, and in run r51 the 13 nets
# that never reached the trunk layers left at pins 0.05 to 0.21 um from
# another net's trunk pin, or under an M5 strap. The trunk cells then stay
# where they are while the other cells are legalized round them.
proc space_trunk_cells {ports} {
  global cts_trunk_pin_spacing cts_trunk_strap_clearance cts_trunk_move_limit
  global spacing_bucket spacing_offsets spacing_pins spacing_gap spacing_straps spacing_strap_gap
  global spacing_rows spacing_obstacles
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spacing_bucket [expr {2 * $dbu}]
  set spacing_gap [expr {round($cts_trunk_pin_spacing * $dbu)}]
  set spacing_strap_gap [expr {round($cts_trunk_strap_clearance * $dbu)}]
  set limit [expr {round($cts_trunk_move_limit * $dbu)}]

  # Collect the trunk cells and their pins
  lassign [clock_nets $ports] trunk_nets
  set cells [dict create]
  set spacing_offsets [dict create]
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      set box [$iterm getBBox]
      dict set cells [$inst getName] $inst
      dict lappend spacing_offsets [$inst getName] [list [$net getName] [expr {[$box xMin] - $x}] \
        [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
    }
  }
  set spacing_pins [dict create]
  dict for {name inst} $cells {
    lassign [$inst getLocation] x y
    foreach pin [spacing_pins_at $name $x $y] {
      lassign $pin net x0 y0 x1 y1
      spacing_add spacing_pins [list $x0 $y0 $x1 $y1] [list $name $net $x0 $y0 $x1 $y1]
    }
  }

  # Collect the M5 straps of the core grid
  set spacing_straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} continue
        lappend spacing_straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }

  # Collect the rows, the fixed cells, the blockages and the trunk cells
  set spacing_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spacing_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spacing_obstacles [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![dict exists $cells [$inst getName]]} continue
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    spacing_add spacing_obstacles $corners [list [$inst getName] {*}$corners]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    spacing_add spacing_obstacles $corners [list "" {*}$corners]
  }

  # Try the places nearest first: along the row, then two or four rows away,
  # where the orientation and so the pins' offsets stay the same
  set steps {}
  for {set dx 0} {$dx <= $limit} {incr dx $site_width} {
    foreach dy [list 0 [expr {2 * $row_height}] [expr {-2 * $row_height}] [expr {4 * $row_height}] [expr {-4 * $row_height}]] {
      foreach sign {1 -1} {
        if {$dx == 0 && ($sign < 0 || $dy == 0)} continue
        lappend steps [list [expr {$dx + abs($dy)}] [expr {$sign * $dx}] $dy]
      }
    }
  }
  set steps [lsort -integer -index 0 $steps]

  # Move each cell in conflict
  set before 0
  set moved 0
  set stuck {}
  foreach name [lsort [dict keys $cells]] {
    set inst [dict get $cells $name]
    lassign [$inst getLocation] x y
    if {[spacing_conflicts $name $x $y] == 0} continue
    incr before
    if {[$inst getPlacementStatus] ne "PLACED"} {
      lappend stuck $name
      continue
    }
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set found ""
    foreach step $steps {
      lassign $step cost dx dy
      set nx [expr {$x + $dx}]
      set ny [expr {$y + $dy}]
      if {![spacing_fits $name $nx $ny $width $height $orient]} continue
      if {[spacing_conflicts $name $nx $ny] == 0} {
        set found [list $nx $ny]
        break
      }
    }
    if {$found eq ""} {
      lappend stuck $name
      continue
    }
    lassign $found nx ny
    foreach pin [spacing_pins_at $name $x $y] {
      lassign $pin net x0 y0 x1 y1
      spacing_remove spacing_pins [list $x0 $y0 $x1 $y1] [list $name $net $x0 $y0 $x1 $y1]
    }
    set old_box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    spacing_remove spacing_obstacles $old_box [list $name {*}$old_box]
    $inst setLocation $nx $ny
    foreach pin [spacing_pins_at $name $nx $ny] {
      lassign $pin net x0 y0 x1 y1
      spacing_add spacing_pins [list $x0 $y0 $x1 $y1] [list $name $net $x0 $y0 $x1 $y1]
    }
    set new_box [list $nx $ny [expr {$nx + $width}] [expr {$ny + $height}]]
    spacing_add spacing_obstacles $new_box [list $name {*}$new_box]
    incr moved
  }

  # Legalize the other cells round the trunk cells
  set held {}
  dict for {name inst} $cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set after 0
  dict for {name inst} $cells {
    lassign [$inst getLocation] x y
    if {[spacing_conflicts $name $x $y]} {
      incr after
    }
  }
  puts "trunk spacing: [dict size $cells] trunk cells, $before in conflict, $moved moved, $after still in conflict\
    [join [linsert [lrange $stuck 0 9] 0 {}] {, }]"
  return $after
}
