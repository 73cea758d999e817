# Timing repair on the routed database

# Repair what misses on the extracted routed wires. Vt swaps come first,
# since they change no wire. Transitions, setup and hold are then repaired by
# resizing and buffering: only the cells that this adds, resizes or moves
# leave their place, and only the nets whose pins changed are routed again.
# A database that meets timing passes through unchanged.

source flow/lib/eco_open.tcl
foreach corner [dict keys $kit_corners] {
  read_spef -corner $corner [file join $out route.spef]
}

# Swap Vt along the paths under the repair margins: to SLVT on setup paths
# at the slow corner, to RVT on hold paths at the fast corner where setup has
# room. The Vt flavours of a cell share footprint and pins, so every wire
# stays as routed. The resizer's own Vt move is not used, since on the routed
# database it crashed in the global router's callback on its first swap.
proc vt_twin {cell vt} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [get_name $cell] -> stem from] || $from eq $vt} {
    return ""
  }
  lindex [get_lib_cells */$stem$vt] 0
}

proc swap_vt_on_paths {delay scene slack vt setup_room} {
  global eco_vt_paths

  # Take the pins of every path before the first slack query of a pin. That
  # query runs a search of required times, after which the paths that
  # find_timing_paths returned are stale, and reading the next one aborts the
  # session.
  set paths {}
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $eco_vt_paths \
                 -slack_max $slack -sort_by_slack] {
    lappend paths [[$end path] pins]
  }

  # Collect the cells first, since a swap changes the timing graph under the
  # paths
  set names [dict create]
  set swaps {}
  foreach path_pins $paths {
    # Leave the capturing register, whose pin comes first
    foreach pin [lrange $path_pins 1 end] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [get_property $inst liberty_cell] eq "NULL"} break
      set name [get_full_name $inst]
      if {![dict exists $names $name] && ($setup_room eq "" || [get_property $pin slack_max] > $setup_room)} {
        set twin [vt_twin [get_property $inst liberty_cell] $vt]
        if {$twin ne ""} {
          dict set names $name 1
          lappend swaps $inst $twin
        }
      }
      if {[get_property $pin is_register_clock]} break
    }
  }
  foreach {inst twin} $swaps {
    replace_cell $inst $twin
  }

  # Update the timing before any query of a pin, which until then reaches
  # stale vertices of the swapped cells and aborts the session
  sta::worst_slack -corner $scene -max
  dict size $names
}

for {set pass 1} {$pass <= $eco_vt_passes} {incr pass} {
  set setup_swaps [swap_vt_on_paths max slow $eco_setup_margin SL ""]
  set hold_swaps [swap_vt_on_paths min fast $eco_hold_margin R $eco_vt_setup_room]
  puts "eco: Vt pass $pass, $setup_swaps cells to SLVT on setup paths, $hold_swaps to RVT on hold paths"
  if {$setup_swaps + $hold_swaps == 0} break
}

# Swap the driver of each pin over its transition limit to the next faster
# Vt, which keeps every wire as routed. In run r24 two pins read 160.06 and
# 160.36 ps after the setup swaps.
proc faster_vt {cell} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [get_name $cell] -> from]} {
    return ""
  }
  set faster [dict get {R L L SL SL ""} $from]
  if {$faster eq ""} {
    return ""
  }
  vt_twin $cell $faster
}

proc slew_violators {} {
  global reports
  set file [file join $reports vt_slew_check.rpt]
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $channel
  return $pins
}

for {set pass 1} {$pass <= $eco_vt_passes} {incr pass} {
  set swaps {}
  set names [dict create]
  foreach name [slew_violators] {
    # The report prints names as the netlist has them, and a bracket is a
    # pattern character to get_pins
    set pattern $name
    if {[string first "\\\[" $name] < 0} {
      set pattern [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
    }
    set pin [get_pins -quiet $pattern]
    if {$pin eq ""} {
      error "eco: the transition report names $name, which matches no pin"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$driver instance]
      set cell [get_property $inst liberty_cell]
      if {$cell eq "NULL" || [dict exists $names [get_full_name $inst]]} continue
      set twin [faster_vt $cell]
      if {$twin ne ""} {
        dict set names [get_full_name $inst] 1
        lappend swaps $inst $twin
      }
    }
  }
  foreach {inst twin} $swaps {
    replace_cell $inst $twin
  }
  sta::worst_slack -corner slow -max
  puts "eco: transition pass $pass, [dict size $names] drivers to a faster Vt"
  if {[dict size $names] == 0} break
}
eco_reports vt_swap
puts "eco: timing after the Vt swaps"
puts [read [open [file join $reports vt_swap_summary.txt]]]
if {[eco_misses] == 0} {
  puts "eco: timing and transitions met after the Vt swaps"
  eco_write vt_swap_summary.txt
  exit
}

# Delay cells for the hold misses that the Vt swaps leave, where the path
# is already at the slowest Vt
set hold_top_up [expr {$eco_hold_top_up_cells > 0 && [sta::worst_slack -corner fast -min] < 0}]
if {!$eco_reroute && !$hold_top_up} {
  puts "eco: [eco_misses] misses left after the Vt swaps, none of them hold; resizing and buffering are off (eco_reroute 0)"
  eco_write vt_swap_summary.txt
  exit
}

# Record each cell's master and place and each net's pins, to find what the
# repair changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# Repair with the extracted parasitics. The resizer estimates the nets that
# it changes from the global routes, so the session routes them globally
# first; the detailed wires stay as they are. New nets are estimated until
# they are routed, so the repair keeps the flow's margins.
set_routing_layers -signal [join $route_signal_layers -] -clock [join $longlife_clock_trunk_layers -]
set_global_routing_layer_adjustment [join $route_signal_layers -] $grt_adjustment
tee -file [file join $reports eco_grt_full.rpt] [list global_route -allow_congestion -verbose]
global_route -start_incremental
if {$eco_reroute} {
  repair_design_all_modes
  repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent $cts_hold_buffer_percent
}
if {$hold_top_up} {
  set hold_estimate 0
  top_up_hold fast $eco_hold_margin $eco_vt_setup_room $cts_hold_cells $eco_hold_top_up_cells eco_hold
}

# Legalize only the new and resized cells: the rest stay locked in place
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] in {PLACED}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_insts $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again every net whose pins changed, or that reaches a cell that was
# added, resized or moved
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set reroute [$net getName] $net
  }
}
# Remove the wires of every net to route again. The global router routes
# again the nets whose pins moved and keeps the guides of the rest, which
# detailed routing then follows.
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed_insts] cells added or resized, [dict size $reroute] nets to route again"
global_connect
tee -file [file join $reports eco_grt.rpt] [list global_route -end_incremental -verbose]

# Stop on a net to route that has no guides, since detailed routing would
# leave it open
proc routed_pins {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}
set unguided {}
dict for {name net} $reroute {
  if {[routed_pins $net] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  error "eco: [llength $unguided] nets to route again have no guides, such as [lrange $unguided 0 4]"
}
set_routing_layers -signal [join $route_signal_layers -]

# Take the trunks' guides off, as the detailed routing stage does, so that
# the router keeps their wires as routed
lassign [clock_nets $cts_clock_ports] trunk_nets leaf_nets
foreach net $trunk_nets {
  $net clearGuides
}

# Keep a copy of the wire of every net that is not to be routed again, in
# the net's global wire, and put it back after routing, so that the router
# changes only the nets that the repair changed. Whether the router alone
# rewrites other nets' wires was not measured; the patches that run r66
# lost went in the extraction below.
set kept_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $reroute [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[$net getGlobalWire] ne "NULL"} {
    error "eco: [$net getName] already has a global wire"
  }
  [odb::dbWire_create $net 1] append $wire
  lappend kept_wires $net
}
puts "eco: [llength $kept_wires] wires kept as they were routed"

# Route. Detailed routing can stop on a pin without an access point on a net
# that kept its wires (DRT-1231), so remove that net's wires and route again.
for {set try 1} {1} {incr try} {
  set drt_log [file join $reports eco_drt_$try.log]
  if {![catch {tee -file $drt_log [list detailed_route -output_drc [file join $reports eco_drt_violations.rpt] -verbose 1]}]} {
    break
  }
  set channel [open $drt_log]
  set text [read $channel]
  close $channel
  if {$try >= $eco_route_tries || ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text -> inst_name pin_name]} {
    error "eco: detailed routing failed on try $try, see $drt_log"
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  puts "eco: $inst_name/$pin_name has no access point, routing [$net getName] again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Put the kept wires back
foreach net $kept_wires {
  set copy [$net getGlobalWire]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [odb::dbWire_create $net] append $copy
  odb::dbWire_destroy $copy
}
puts "eco: [llength $kept_wires] wires put back as they were routed"

# Stop on any signal net left without wires
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [routed_pins $net] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "eco: [llength $open_nets] signal nets have no wires after detailed routing, such as [lrange $open_nets 0 4]"
}

# Write the database before the extraction: the extractor orders every
# net's wiring into joined paths first, and the database written after it
# in run r66 had 466 of the 101,718 minimum-area and enclosure patches of
# run r65's, which sign-off's DRC read as 15,226 V1 enclosures by M2 under
# 5 nm, and wire ends that the stream has to write again as boxes
eco_write eco_summary.txt

# Report the repaired timing from a fresh extraction
extract_routed [file join $out eco.spef]
eco_reports eco
puts "eco: repaired timing"
puts [read [open [file join $reports eco_summary.txt]]]
