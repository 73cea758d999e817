# Port hold paths against the port budgets' reference pin
source flow/wfq/setup.tcl
source flow/wfq/backend.tcl
source flow/wfq/clock.tcl
source flow/lib/kit.tcl
set_thread_count 4
read_db $::env(TRACE_DB)
source flow/lib/open.tcl
source flow/lib/timing.tcl
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]
source flow/lib/post_place.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set ps 1e-12
set gate_memo [dict create]
proc clock_gate_of {iterm} {
  global gate_memo
  set net [$iterm getNet]
  set seen {}
  set gate ""
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set key [$net getName]
    if {[dict exists $gate_memo $key]} { set gate [dict get $gate_memo $key]; break }
    lappend seen $key
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { set gate [$inst getName]; break }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  foreach key $seen { dict set gate_memo $key $gate }
  return $gate
}
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
  if {$path eq "NULL"} {return nan}
  return [expr {[$path arrival] / 1e-12}]
}
report_worst_slack -min
report_worst_slack -max
# reference pins
foreach key [array names ::clock_arrival::chosen] {
  set pin $::clock_arrival::chosen($key)
  puts "reference $key: gate [clock_gate_of [sta::sta_to_db_pin $pin]] early [arrival $pin min]"
}
# means over all registers, and over the port registers
foreach clock {core_clk fabric_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  puts "mean $clock: [dict map {c v} $means {format %.1f [expr {$v/1e-12}]}] over [dict size $pins] registers"
}
set out [open $::env(TRACE_OUT) w]
puts $out "end start dir register gate clock slack launch capture data hold"
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 -slack_max [expr {5 * $ps / [sta::time_ui_sta 1]}]] {
  set end_pin [$path_end pin]
  set start [[$path_end path] start_path]
  set start_pin [$start pin]
  if {[$end_pin is_top_level_port]} {
    set dir out
    set reg [sta::sta_to_db_inst [$start_pin instance]]
    set pins [[$path_end path] pins]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]]
    set launch [arrival $clock_pin min]
    if {[[$reg getMaster] isBlock]} {set gate macro} else {set gate [clock_gate_of [$reg findITerm CLK]]}
  } elseif {[$start_pin is_top_level_port]} {
    set dir in
    set reg [sta::sta_to_db_inst [$end_pin instance]]
    set launch [expr {[$start arrival]/$ps}]
    if {[[$reg getMaster] isBlock]} {set gate macro} else {set gate [clock_gate_of [$reg findITerm CLK]]}
  } else continue
  if {$gate eq ""} {set gate -}
  set capture [expr {[$path_end target_clk_delay]/$ps}]
  puts $out [format "%s %s %s %s %s %s %.2f %.1f %.1f %.1f %.1f" [get_full_name $end_pin] [get_full_name $start_pin] $dir [$reg getName] $gate [get_name [$path_end target_clk]] \
    [expr {[$path_end slack]/$ps}] $launch $capture [expr {[$path_end data_arrival_time]/$ps - $launch}] [expr {[$path_end margin]/$ps}]]
}
close $out
puts "trace: done"
