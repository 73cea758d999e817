# Net split on the routed database, kept out of the flow and of CI
#
# The routed-database stage of commit da52f87 (flow/lib/eco.tcl, with
# eco_split 1 and eco_split_buffer BUFx4f_ASAP7_75t_R in flow/wfq/eco.tcl)
# ran these procedures after its Vt swaps: a buffer of the driver's kind took
# the loads that still read a transition over the limit on the extracted
# wires, and the stage then legalized the new cells with the others locked and
# routed the changed nets again. Trial r57s mended all 40 pins of run r57 so,
# but after the stage's detailed routing OpenDB wrote every net's wiring in
# another form ("( x y ) VIA12 VIA23"), and sign-off read that layout with 7
# M2 wires missing from the GDS, 198 M2 corner-spacing errors in its DRC, and
# 6,681 corner-spacing and 26,457 minimum-area errors in its routing rules,
# where r57's layout, the same wires but for 6 nets, had none. Why the
# wiring's form changes, and whether the database or only its reading is at
# fault, was not found. Commit 0b87270 set eco_split to 0; the flow now holds
# the global-route stage's fanout limit and its transition repair on the
# final routes instead, and no longer sources this file.

set eco_split_buffer BUFx4f_ASAP7_75t_R

# Plan a split of each net whose loads still read transitions over the limit
# on the extracted wires: a new buffer takes those loads. The global-route
# repairs work from estimates, and in run r57 the routed wires of three nets
# read far more: a scan enable buffer with 70 loads, 36 of them up to
# 190 ps, and a BUFx2 51 um from its one load, at 288 ps.
proc split_plan {} {
  set plan [dict create]
  foreach name [slew_violators] {
    set pattern $name
    if {[string first "\\\[" $name] < 0} {
      set pattern [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
    }
    set pin [get_pins -quiet $pattern]
    if {$pin eq ""} {
      error "eco: the transition report names $name, which matches no pin"
    }
    if {[get_property $pin direction] ne "input"} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "eco: the net of $name has [llength $driver] driving cell pins, so it can't be split"
    }
    dict lappend plan [get_full_name $driver] [sta::sta_to_db_pin $pin]
  }
  return $plan
}

# Split the planned nets. The buffer is the driver's own kind, or
# eco_split_buffer where the driver is no buffer. It stands at the middle of
# the loads that it takes, or halfway to a single load, and is legalized
# with the other new cells.
proc split_nets {plan} {
  global block eco_split_buffer
  set core [$block getCoreArea]
  set count 0
  dict for {driver_name loads} $plan {
    set driver [sta::sta_to_db_pin [get_pins $driver_name]]
    set net [$driver getNet]
    set master [[$driver getInst] getMaster]
    if {![regexp {^BUF} [$master getName]]} {
      set master [[ord::get_db] findMaster $eco_split_buffer]
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    if {[llength $loads] == 1} {
      lassign [$driver getAvgXY] ok driver_x driver_y
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    set buffer [odb::dbInst_create $block $master "eco_split_$count"]
    set output [odb::dbNet_create $block "eco_split_net_$count"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: [$net getName] split, [llength $loads] loads to [$buffer getName] ([$master getName])"
    incr count
  }
  return $count
}

