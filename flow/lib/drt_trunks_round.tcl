# Detailed routing of the clock trunks, one repair round

source flow/wfq/setup.tcl
source flow/wfq/backend.tcl
source flow/wfq/clock.tcl
source flow/wfq/trunks.tcl
source flow/lib/kit.tcl
source flow/lib/clocks.tcl
source flow/lib/trunks.tcl
set_thread_count $flow_threads
set out $::env(FLOW_BUILD)
set reports [file join $out reports]
file mkdir $reports

# Read the database of the round before, trunks_1.odb after the first
# routing. Each round runs in a session of its own (flow/lib/trunk_rounds.sh),
# because a second detailed_route in one session keeps the first one's
# obstructions. In the trial on run r39's trunks, three rounds in one session
# read the first routing's 41,016 blockages, not the round's 56,973, and left
# the same wires.
set round $::env(TRUNK_ROUND)
if {![string is integer -strict $round] || $round < 2} {
  error "drt_trunks: TRUNK_ROUND is $round, not a round from 2 on"
}
read_db [file join $out trunks_[expr {$round - 1}].odb]
trunk_setup
set strays [stray_nets $trunk_nets]
log_strays $strays "after [expr {$round - 1}] routings"
if {[llength $strays] == 0} {
  puts "drt_trunks: done, no stray trunk nets after [expr {$round - 1}] routings"
  exit
}

# Stop after the round limit, since a net routed again beside a stray one
# can stray in its turn
if {$round > $cts_trunk_round_limit} {
  puts "drt_trunks: done, round limit $cts_trunk_round_limit reached, [llength $strays] stray trunk nets left"
  exit
}

# Read what the round before took and brought back
set stray_names [dict create]
foreach net $strays {
  dict set stray_names [$net getName] 1
}
set names {}
set last_companions {}
set back -1
if {$round > 2} {
  set channel [open [file join $out trunks_[expr {$round - 1}].batch]]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set channel [open [file join $out trunks_[expr {$round - 1}].companions]]
  set last_companions [string trim [read $channel]]
  close $channel
  set back [llength [lmap name $names {expr {[dict exists $stray_names $name] ? [continue] : $name}}]]
}

# Take a batch of the stray nets whose pins stand no closer than the batch
# gap to the pins of a net already taken, and whose wires of the routing
# before cross no window of a net already taken, nor its wires their own
# windows: first those that the round before did not take, then the others,
# each in name order. In trial r54a a net that stayed stray kept its
# neighbour 0.59 um away out of every batch. A batch net's windows are
# open to every batch net, and in run r63's second round g_node[14] of the
# heap's level-4 gates left the trunk layers in the window of another net of
# its batch.
set last_names [dict create]
foreach name $names {
  dict set last_names $name 1
}
set fresh {}
set again {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $strays] {
  if {[dict exists $last_names [$net getName]]} {
    lappend again $net
  } else {
    lappend fresh $net
  }
}
set batch {}
set taken {}
set taken_wires {}
foreach net [concat $fresh $again] {
  set pins [pin_bboxes $net]
  set wires [wire_boxes $net]
  if {![boxes_near $pins $taken $batch_gap] && ![boxes_near $wires $taken $margin]
      && ![boxes_near $pins $taken_wires $margin]} {
    lappend batch $net
    lappend taken {*}$pins
    lappend taken_wires {*}$wires
  }
}
set channel [open [file join $out trunks_$round.batch] w]
puts $channel [join [lmap net $batch {$net getName}] \n]
close $channel

# Route again, beside each batch net that the round before took and could
# not bring back, the held trunks whose pins stand within the batch gap of
# its pins, or whose wires pass within it, so that the router can move their
# via stacks and wires too. In run r51 the same six nets stayed stray from
# round 4 on, each beside a held trunk's pin, and in trial r54a a net whose
# pin had no other trunk pin within 0.86 um climbed to M5 1.94 um away.
# A companion too keeps the batch gap to the pins of the nets taken before
# it. In run r55, round 6 took 25 companions, 17 of them heap level 5's
# gate trunks, and 9 nets then left the trunk layers on M4 jogs of 0.1 to
# 1.3 um in the band of those gates, where the companions' pin windows had
# opened M4 (the jogs were not traced one by one).
# Only the stray nets count for the stop above.
set companions {}
if {$round > 2} {
  set chosen [dict create]
  foreach net $batch {
    dict set chosen [$net getName] 1
  }
  foreach net $batch {
    if {![dict exists $last_names [$net getName]]} continue
    set pins [pin_bboxes $net]
    foreach other $trunk_nets {
      if {[dict exists $chosen [$other getName]] || [dict exists $stray_names [$other getName]]} continue
      set close [boxes_near [concat [pin_bboxes $other] [wire_boxes $other]] $pins $batch_gap]
      if {!$close} continue
      # Keep the batch gap between the pins of every net routed in the
      # round, companions too
      set other_pins [pin_bboxes $other]
      set free [expr {![boxes_near $other_pins $taken $batch_gap]}]
      if {$free} {
        lappend companions $other
        lappend taken {*}$other_pins
        dict set chosen [$other getName] 1
      }
    }
  }
}

# Stop when the round before brought none of its batch back, no stray net
# is left that it did not take, and it had already routed the held trunks
# beside its nets again, or none stands beside them
set fresh_taken [llength [lmap net $batch {expr {[dict exists $last_names [$net getName]] ? [continue] : $net}}]]
if {$back == 0 && $fresh_taken == 0 && ($last_companions ne "" || [llength $companions] == 0)} {
  puts "drt_trunks: done, round [expr {$round - 1}] brought none of its [llength $names] trunk nets back to\
    the trunk layers, [llength $strays] stray trunk nets left"
  exit
}
puts "drt_trunks: round $round routes [llength $companions] held trunk nets again beside the batch nets that stayed stray[join [linsert [lmap net $companions {$net getName}] 0 {}] {, }]"
set channel [open [file join $out trunks_$round.companions] w]
puts $channel [join [lmap net $companions {$net getName}] \n]
close $channel
lappend batch {*}$companions

# Take the batch's wires off, keeping their guides. Hold the other trunks as
# fixed metal (hold_fixed): each turns special for the round, with its wire's
# shapes copied into a special wire, which the router neither moves nor
# checks against the obstructions, since both are fixed. The obstructions
# therefore close M2 to M4 over the held shapes too, and leave no opening
# beside them. A held trunk that stayed regular needed a hole in the
# obstructions round its shapes, and a batch net could drop into it: in run
# r63's second round 4 of the 22 batch nets left the trunk layers on M4 jogs
# in holes, three of them round another net's held stubs.
set in_batch [dict create]
foreach net $batch {
  dict set in_batch [$net getName] 1
}
set hidden [hide_other_nets]
set held_guides [dict create]
set held_wires {}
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
  lappend held_wires [hold_fixed $net]
}

# Open a window round each batch pin. A window ends short of the other
# batch nets' pins only, since a held trunk keeps its wire.
# Clipped at held pins too, the window of g_node[8] of heap level 4, 0.102 um
# from a pin of g_node[0], left its via stack no legal landing beside
# g_node[0]'s held M4 wire, and the round ended on a short after 46 passes.
set batch_pins {}
foreach net $batch {
  lappend batch_pins {*}[pin_bboxes $net]
}
set windows [pin_windows $batch [lsort -integer -index 0 $batch_pins]]

# Close the lower layers only within the round reach of the batch's guides.
# The router's search and repair passes over the whole die however few nets
# it routes, and with the whole die closed each of its first two passes took
# over 6 minutes in run r43's rounds.
set areas [guide_areas $batch $round_reach]
set obstructions [close_layers $windows $areas]
set closed 0
foreach area $areas {
  lassign $area x0 y0 x1 y1
  set closed [expr {$closed + double($x1 - $x0) * ($y1 - $y0)}]
}
set die [$block getDieArea]
puts [format "drt_trunks: round %d routes %d trunk nets again, %d pin windows, %d obstructions in %d areas over %.0f%% of the die%s" \
  $round [llength $batch] [llength $windows] [llength $obstructions] [llength $areas] \
  [expr {100.0 * $closed / ([$die dx] * double([$die dy]))}] [join [linsert [lmap net $batch {$net getName}] 0 {}] {, }]]

# Clear the pin access that the routing before wrote, every cell's and
# every master's, so that the router works out the pins of the batch's cells
# afresh. With the held trunks special and the old access kept, the router
# crashed writing its access back at the end of the round (Signal 11 in
# dbITerm::setAccessPoint, after routing with 0 violations), with or without
# the special wires, the obstructions or the held pins connected; with the
# access cleared it did not.
set last_access -1
set masters [dict create]
foreach inst [$block getInsts] {
  set access [$inst getPinAccessIdx]
  if {$access >= 0 && $access < 65536} {
    set last_access [expr {max($last_access, $access)}]
  }
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
  $inst setPinAccessIdx -1
}
dict for {name master} $masters {
  for {set index 0} {$index <= $last_access} {incr index} {
    $master clearPinAccess $index
  }
}
set_routing_layers -signal [join $route_signal_layers -]
detailed_route -output_drc [file join $reports drt_trunks_violations_$round.rpt] -verbose 1

# Open the layers again, give the held trunks their guides back, their
# special wires off and their regular wires to the router, and show the
# other nets
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach held $held_wires {
  release_fixed $held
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
