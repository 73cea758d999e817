# Detailed routing of the clock trunks, one repair round
#
# Routes again the trunks that leave the trunk layers beyond the clock-layer
# rule's window of their own pins. In runs r28 to r39 most of them had
# dropped to M4 or M2 inside the window of another net's pin: a pin of the
# same buffer or clock gate 0.12 um away, whose window overlaps theirs by the
# wall rule, or a pin that the trunk passes over. A round routes a batch of
# those nets with only their own pins' windows open. The other trunks keep
# their wires as routed, since they have no guides, and their shapes on the
# closed layers stand in holes of the obstructions, too narrow for another
# wire. Nets of one batch have no pins within the batch gap of each other.
#
# Each round is a session of its own: a second detailed_route in one session
# kept the first one's obstructions. In the trial on run r39's trunks, three
# rounds in one session routed the batch again with the obstructions of the
# first routing (its log read the first routing's 41,016 blockages, not the
# round's 56,973) and left the same wires.
#
# TRUNK_ROUND is the round's number, 2 for the first repair. A round reads
# trunks_N.odb of the round before it, where the first routing's is
# trunks_1.odb, and writes its own. A round with no stray trunk, or past the
# last routing that cts_trunk_rounds allows, logs the count, prints
# "drt_trunks: done" and writes nothing. flow/lib/trunk_rounds.sh runs the
# rounds.

source flow/wfq/setup.tcl
source flow/wfq/backend.tcl
source flow/wfq/clock.tcl
source flow/lib/kit.tcl
source flow/lib/clocks.tcl
source flow/lib/trunks.tcl
set_thread_count $flow_threads
set out $::env(FLOW_BUILD)
set reports [file join $out reports]
set round $::env(TRUNK_ROUND)
if {![string is integer -strict $round] || $round < 2} {
  error "drt_trunks: TRUNK_ROUND is $round, not a round from 2 on"
}

read_db [file join $out trunks_[expr {$round - 1}].odb]
trunk_setup
set strays [stray_nets $trunk_nets]
log_strays $strays "after [expr {$round - 1}] routings"
if {[llength $strays] == 0 || $round > $cts_trunk_rounds} {
  puts "drt_trunks: done, [llength $strays] stray trunk nets after [expr {$round - 1}] routings"
  exit
}

# Take a batch of the stray nets, in name order, whose pins stand no closer
# than the batch gap to the pins of a net already taken
set batch {}
set taken {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $strays] {
  set pins [pin_bboxes $net]
  set free 1
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    foreach other $taken {
      lassign $other ox0 oy0 ox1 oy1
      if {$ox0 - $batch_gap < $px1 && $ox1 + $batch_gap > $px0 && $oy0 - $batch_gap < $py1 && $oy1 + $batch_gap > $py0} {
        set free 0
        break
      }
    }
    if {!$free} break
  }
  if {$free} {
    lappend batch $net
    lappend taken {*}$pins
  }
}

# Take the batch's wires off, keeping their guides. Keep the other trunks'
# wires without guides, and leave holes round their shapes on the closed
# layers.
set in_batch [dict create]
foreach net $batch {
  dict set in_batch [$net getName] 1
}
set hidden [hide_other_nets]

# A hole reaches the clearance past a held shape, and along the layer's
# preferred direction also the length of a minimum-area patch, since the
# Tcl binding gives no patch shapes and the router patches short M4 stubs to
# the 0.002 um2 minimum area (0.083 um at 0.024 um width)
set reach [dict create]
foreach layer $closed_layers {
  set patch [expr {round([$layer getArea] / ([$layer getWidth] / double($dbu)) * $dbu)}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    dict set reach [$layer getRoutingLevel] [list [expr {$hole_clearance + $patch}] $hole_clearance]
  } else {
    dict set reach [$layer getRoutingLevel] [list $hole_clearance [expr {$hole_clearance + $patch}]]
  }
}
set held_guides [dict create]
set holes [dict create]
foreach net $trunk_nets {
  if {[dict exists $in_batch [$net getName]]} {
    if {[llength [$net getGuides]] == 0} {
      error "drt_trunks: [$net getName] has no guides to route along"
    }
    odb::dbWire_destroy [$net getWire]
    continue
  }
  dict set held_guides [$net getName] [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]
  }]
  $net clearGuides
  foreach shape [closed_shapes $net] {
    lassign $shape level x0 y0 x1 y1
    lassign [dict get $reach $level] dx dy
    dict lappend holes $level [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
  }
}
set windows [pin_windows $batch $all_pins]
set obstructions [close_layers $windows $holes]
puts "drt_trunks: round $round routes [llength $batch] trunk nets again, [llength $windows] pin windows,\
  [llength $obstructions] obstructions[join [linsert [lmap net $batch {$net getName}] 0 {}] {, }]"
set_routing_layers -signal [join $route_signal_layers -]
detailed_route -output_drc [file join $reports drt_trunks_violations_$round.rpt] -verbose 1

# Open the layers again, give the held trunks their guides back and show the
# other nets
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net $trunk_nets {
  if {![dict exists $held_guides [$net getName]]} continue
  foreach guide [dict get $held_guides [$net getName]] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested to_term
    set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $copy setIsConnectedToTerm $to_term
  }
}
foreach net $hidden {
  $net clearSpecial
}

# Log the batch's routed lengths against their guides
foreach net $batch {
  set routed [tcl::mathop::+ 0 {*}[dict values [wire_lengths $net]]]
  puts [format "drt_trunks: round %d, %s routed %.1f um along %.1f um of guides" $round [$net getName] \
    [expr {double($routed) / $dbu}] [expr {double([guide_length $net]) / $dbu}]]
}

write_db [file join $out trunks_$round.odb.tmp]
file rename -force [file join $out trunks_$round.odb.tmp] [file join $out trunks_$round.odb]
