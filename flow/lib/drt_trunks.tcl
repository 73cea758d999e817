# Detailed routing of the clock trunks, first routing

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

# Read the global routes, or only report on the trunk database that
# TRUNK_LENGTHS_DB names
set report_only [expr {[info exists ::env(TRUNK_LENGTHS_DB)] && $::env(TRUNK_LENGTHS_DB) ne ""}]
if {$report_only} {
  read_db $::env(TRUNK_LENGTHS_DB)
} else {
  read_db [file join $out grt.odb]
}
# Keep every net's guides for the routing of the other nets
if {!$report_only} {
  write_guides [file join $out grt.guide]
}

trunk_setup
set hidden [hide_other_nets]

# Measure the trunks' global routes, made with the other nets
set chip_lengths [dict create]
set chip_guides [dict create]
foreach net $trunk_nets {
  dict set chip_lengths [$net getName] [guide_length $net]
  dict set chip_guides [$net getName] [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]
  }]
}

# Measure any routed trunks and take their wires off, since the global router
# leaves a net with wires as it is
set routed_lengths [dict create]
foreach net $trunk_nets {
  dict set routed_lengths [$net getName] [wire_lengths $net]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route the trunks again alone, on the trunk layers, without the trunk rule.
# With the rule, the global router's edge-usage check stopped this route in
# run r49 (GRT-0228, usage 1000 against a limit of 800 on one M6 edge that
# five level-5 heap trunks cross); any four of them route. The rule is put
# back before the detailed routing.
set trunk_rules [lmap net $trunk_nets {$net getNonDefaultRule}]
foreach net $trunk_nets {
  $net setNonDefaultRule NULL
}
set_routing_layers -signal [join $trunk_layers -]
global_route -allow_congestion
foreach net $trunk_nets rule $trunk_rules {
  $net setNonDefaultRule $rule
  if {[$net getNonDefaultRule] ne $rule} {
    error "drt_trunks: the trunk rule of [$net getName] was not put back"
  }
}
set alone_lengths [dict create]
foreach net $trunk_nets {
  dict set alone_lengths [$net getName] [guide_length $net]
}

# Report on a routed trunk database and stop
if {$report_only} {
  report_trunk_lengths $trunk_nets $routed_lengths $chip_lengths $alone_lengths [file join $reports trunk_lengths.txt]
  exit
}

# Keep the global route made with the other nets, unless it detours. In run
# r34 the global route of clknet_2_1__leaf_clk went 43 um south around the
# tag table's macros, whose obstructions stop at M4, although M5 and M6 were
# 8% and 22% used. The detailed router kept to that guide with the other nets
# hidden.
set rerouted {}
foreach net $trunk_nets {
  set name [$net getName]
  set chip [dict get $chip_lengths $name]
  set alone [dict get $alone_lengths $name]
  if {$chip > $cts_trunk_detour_ratio * $alone && $chip - $alone > $cts_trunk_detour_length * $dbu} {
    lappend rerouted [format "%s %.1f/%.1f um" $name [expr {double($chip) / $dbu}] [expr {double($alone) / $dbu}]]
    continue
  }
  $net clearGuides
  foreach guide [dict get $chip_guides $name] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested to_term
    set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $copy setIsConnectedToTerm $to_term
  }
}
puts "drt_trunks: [llength $rerouted] trunk nets take their route alone, over $cts_trunk_detour_ratio times\
  and $cts_trunk_detour_length um longer with the other nets[join [linsert $rerouted 0 {}] {, }]"

# Route the trunks
set windows [pin_windows $trunk_nets $all_pins]
set obstructions [close_layers $windows]
puts "drt_trunks: [llength $trunk_nets] trunk nets, [llength $windows] pin windows,\
  [llength $obstructions] obstructions on [join [lmap layer $closed_layers {$layer getName}] {, }], [llength $hidden] nets hidden"
set_routing_layers -signal [join $route_signal_layers -]
detailed_route -output_drc [file join $reports drt_trunks_violations.rpt] -verbose 1 \
  -droute_end_iter $cts_trunk_first_passes

# Open the layers again and show the other nets
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net $hidden {
  $net clearSpecial
}
log_strays [stray_nets $trunk_nets] "after the first routing"

# Report the routed lengths
foreach net $trunk_nets {
  dict set routed_lengths [$net getName] [wire_lengths $net]
}
report_trunk_lengths $trunk_nets $routed_lengths $chip_lengths $alone_lengths [file join $reports trunk_lengths.txt]

write_db [file join $out trunks_1.odb.tmp]
file rename -force [file join $out trunks_1.odb.tmp] [file join $out trunks_1.odb]
