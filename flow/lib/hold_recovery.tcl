# Hold cell recovery

# List the hold cells that the resizer has placed so far
proc hold_cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# List the hold cells placed since an earlier list
proc new_hold_cells {before} {
  set old [dict create]
  foreach name $before {
    dict set old $name 1
  }
  return [lmap name [hold_cell_names] {
    if {[dict exists $old $name]} continue
    set name
  }]
}

# Estimate the wires of a cell's input and output nets again. A session that
# reads its parasitics from a file sets hold_estimate to 0, since the
# estimator aborts the session where no estimate was made first; the changed
# nets then have no parasitics until they are extracted again.
set hold_estimate 1
proc estimate_net {net} {
  if {$::hold_estimate} {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

proc estimate_cell_nets {inst} {
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      estimate_net $net
    }
  }
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc cell_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Read the worst hold and setup slack at each pin, over both corners
proc pin_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    lappend slacks [list [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  return $slacks
}

# Judge a change: the pins behind the cell keep the hold margin, the other
# pins lose no hold below it, and no setup slack falls below the setup
# margin or below where it was
proc change_holds {load_pins side_pins before hold_margin setup_margin} {
  set tolerance 0.05
  set after [pin_slacks [concat $load_pins $side_pins]]
  set index 0
  foreach old $before new $after {
    lassign $old old_hold old_setup
    lassign $new new_hold new_setup
    if {[incr index] <= [llength $load_pins]} {
      if {$new_hold < $hold_margin} {
        return 0
      }
    } elseif {$new_hold < min($hold_margin, $old_hold) - $tolerance} {
      return 0
    }
    if {$new_setup < min($setup_margin, $old_setup) - $tolerance} {
      return 0
    }
  }
  return 1
}

# Take a hold cell out, joining its loads to its input net, and return what
# puts it back
proc take_out_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [cell_loads $inst]
  set record [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] $input \
    [$output getName] $loads]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  estimate_net $input
  return $record
}

proc put_back_cell {record} {
  lassign $record name master location orient input output_name loads
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $output_name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  estimate_cell_nets $inst
  return $inst
}

# Take out or shrink each hold cell that the last hold repair placed, largest
# slack first, where every path through it keeps the hold margin and setup
# stays at or above the setup margin or where it was. The resizer fills each
# insertion point with its one best hold cell, and on run r34's routed
# database 1,828 of 2,972 delayed endpoints would still pass with one cell
# fewer. Each change is made in the database and its nets estimated again
# before any slack is read, and a change that fails is undone the same way.
# The ladder lists the delay cells smallest first.
proc recover_hold_cells {cells hold_margin setup_margin ladder} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ranked {}
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set slack [get_property [sta::find_pin $name/Y] slack_min]
    if {$slack < $hold_margin} continue
    lappend ranked [list $slack $name]
  }

  set removed 0
  set resized 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    set name [lindex $entry 1]
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set input [[$inst findITerm A] getNet]
    if {[get_property [sta::find_pin $name/Y] slack_min] < $hold_margin} continue
    set load_pins [lmap iterm [cell_loads $inst] {sta_pin $iterm}]
    set side_pins {}
    set driver [$input getFirstOutput]
    if {$driver ne "NULL"} {
      lappend side_pins [sta_pin $driver]
    }
    set before [pin_slacks [concat $load_pins $side_pins]]

    set options {}
    if {$driver ne "NULL" && [llength [[[$inst findITerm Y] getNet] getBTerms]] == 0 && [llength [$input getBTerms]] == 0} {
      lappend options remove
    }
    set position [lsearch -exact $ladder [$master getName]]
    if {$position > 0} {
      lappend options {*}[lrange $ladder 0 [expr {$position - 1}]]
    }
    foreach option $options {
      if {$option eq "remove"} {
        set record [take_out_cell $inst]
        if {[change_holds $load_pins $side_pins $before $hold_margin $setup_margin]} {
          incr removed
          break
        }
        set inst [put_back_cell $record]
      } else {
        $inst swapMaster [$db findMaster $option]
        estimate_cell_nets $inst
        if {[change_holds $load_pins $side_pins $before $hold_margin $setup_margin]} {
          incr resized
          break
        }
        $inst swapMaster $master
        estimate_cell_nets $inst
      }
    }
  }

  # Connect the power pins of any cell put back
  global_connect
  puts "hold recovery: [llength $cells] hold cells, $removed taken out, $resized made smaller"
}

# Put delay cells in front of each endpoint whose hold slack stays under the
# margin after the resizer's hold repair, which can end with endpoints left
# under it (RSZ-0064). Each endpoint whose setup slack has room gets a delay
# cell of the ladder at its pin: the smallest that brings it to the margin,
# or the largest that setup allows and then another, up to a number of cells
# an endpoint. The cells stand at their pins and are legalized later; their
# nets are estimated as hold_estimate says. Returns the new cells' names.
proc top_up_pin_slacks {pin} {
  list [get_property $pin slack_min] [get_property $pin slack_max]
}

proc top_up_hold {scene hold_margin setup_room ladder max_cells prefix} {
  global top_up_index
  if {![info exists top_up_index]} {
    set top_up_index 0
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set names {}
  set added {}
  set skipped {}
  foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $hold_margin -sort_by_slack] {
    set pin [lindex [[$end path] pins] 0]
    set load [lindex [sta::sta_to_db_pin $pin] 0]
    if {$load eq "" || $load eq "NULL"} {
      lappend skipped "[get_full_name $pin] (a port)"
      continue
    }
    lappend names "[[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  foreach name $names {
    regexp {^(.*)/([^/]+)$} $name -> inst_name mterm_name
    set load [[$block findInst $inst_name] findITerm $mterm_name]
    set pin [sta::find_pin $name]
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set cells 0} {$cells < $max_cells} {incr cells} {
      lassign [top_up_pin_slacks $pin] hold setup
      if {$hold >= $hold_margin} break
      if {$setup < $setup_room} {
        lappend skipped [format "%s (hold %.1f ps, setup %.1f ps)" $name $hold $setup]
        break
      }
      set input [$load getNet]
      set inst [odb::dbInst_create $block [$db findMaster [lindex $ladder 0]] "${prefix}_$top_up_index"]
      set output [odb::dbNet_create $block "${prefix}_net_$top_up_index"]
      incr top_up_index
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $output
      $load disconnect
      $load connect $output
      estimate_cell_nets $inst
      set kept ""
      foreach size $ladder {
        if {[[$inst getMaster] getName] ne $size} {
          $inst swapMaster [$db findMaster $size]
          estimate_cell_nets $inst
        }
        lassign [top_up_pin_slacks $pin] new_hold new_setup
        if {$new_setup < $setup_room} break
        set kept $size
        if {$new_hold >= $hold_margin} break
      }
      if {$kept eq ""} {
        take_out_cell $inst
        lappend skipped [format "%s (hold %.1f ps, setup %.1f ps with the smallest cell)" $name $new_hold $new_setup]
        break
      }
      if {[[$inst getMaster] getName] ne $kept} {
        $inst swapMaster [$db findMaster $kept]
        estimate_cell_nets $inst
      }
      lappend added [$inst getName]
    }
  }
  global_connect
  puts "hold top-up: [llength $names] endpoints under $hold_margin ps, [llength $added] delay cells added"
  foreach line $skipped {
    puts "hold top-up: left $line"
  }
  return $added
}
