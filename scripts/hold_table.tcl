# Hold repair table

# HOLD_PART flow: the clock-tree database with hold repair held back, both
# corners and the flow's derates, as the flow's hold repair sees it.
# HOLD_PART routed: the routed database at the fast corner alone, with the
# sign-off parasitics, one mode a session, as sign-off sees it.
foreach name {HOLD_PART HOLD_DB} {
  if {![info exists ::env($name)]} {
    puts "hold_table: FAIL, $name is not set"
    exit 1
  }
}
set part $::env(HOLD_PART)
set database $::env(HOLD_DB)
if {$part ni {flow routed}} {
  puts "hold_table: FAIL, HOLD_PART is $part, not flow or routed"
  exit 1
}
if {![file readable $database]} {
  puts "hold_table: FAIL, cannot read $database"
  exit 1
}

source flow/wfq/setup.tcl
source flow/wfq/backend.tcl
source flow/wfq/clock.tcl
source flow/lib/kit.tcl
source flow/lib/clocks.tcl
set hold_margin_ps $cts_hold_margin

# Open the session
if {$part eq "flow"} {
  read_db $database
  source flow/lib/open.tcl
  source flow/lib/timing.tcl
  set ::clock_tree_built 1
  read_sdc $design_sdc
  set_propagated_clock [all_clocks]
  source flow/lib/post_place.tcl
  estimate_parasitics -placement
  set mode flow
} else {
  foreach name {HOLD_SPEF HOLD_MODE} {
    if {![info exists ::env($name)]} {
      puts "hold_table: FAIL, $name is not set"
      exit 1
    }
  }
  set spef $::env(HOLD_SPEF)
  set mode $::env(HOLD_MODE)
  if {![file readable $spef]} {
    puts "hold_table: FAIL, cannot read $spef"
    exit 1
  }
  source [file join $kit_dir liberty_suppressions.tcl]
  suppress_message STA 1140
  define_corners fast
  foreach path [kit_liberty FF] {
    read_liberty -corner fast $path
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef -corner fast $spef
}
set corner fast
puts "hold_table: $part view of $database, mode $mode, corner $corner"
set block [ord::get_db_block]
set picosecond 1e-12

# Read the grade's derates
set channel [open flow/wfq/longlife_grade.tcl]
set grade [regsub -all -line {^\s*#.*$} [read $channel] ""]
close $channel
set ocv [dict get $grade ocv]
set typical_ocv [dict get $grade typical_only_ocv]
set fast_clock_late [expr {1 + $ocv + [dict get $grade aging_fast_clock_cells]}]
set slow_cell_late [expr {1 + $ocv + [dict get $grade aging_slow_cells]}]
set slow_typical_late [expr {1 + $typical_ocv + [dict get $grade typical_only_slow_late]}]
set typical_cells {}
foreach macro $kit_macros {
  lappend typical_cells {*}[get_lib_cells -quiet $macro/*]
}

# Set one view's derates. The flow times both corners in one session, so its
# clock-path late derate is the slow corner's cell derate at the fast corner
# too; sign-off loads the fast corner alone.
proc apply_derates {view} {
  global ocv typical_ocv fast_clock_late slow_cell_late slow_typical_late typical_cells
  unset_timing_derate
  if {$view eq "nominal"} return
  set clock_late [expr {$view eq "flow" ? max($fast_clock_late, $slow_cell_late) : $fast_clock_late}]
  set_timing_derate -early -cell_delay [expr {1 - $ocv}]
  set_timing_derate -early -net_delay [expr {1 - $ocv}]
  set_timing_derate -late -data -cell_delay [expr {1 + $ocv}]
  set_timing_derate -late -clock -cell_delay $clock_late
  set_timing_derate -late -net_delay [expr {1 + $ocv}]
  if {[llength $typical_cells]} {
    set_timing_derate -early -cell_delay [expr {1 - $typical_ocv}] $typical_cells
    set typical_late [expr {$view eq "flow" ? $slow_typical_late : 1 + $typical_ocv}]
    set_timing_derate -late -cell_delay $typical_late $typical_cells
  }
}

# Find the clock gate nearest above a clock pin, or none
set gate_memo [dict create]
proc clock_gate_of {iterm} {
  global gate_memo
  set net [$iterm getNet]
  set seen {}
  set gate ""
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set key [$net getName]
    if {[dict exists $gate_memo $key]} {
      set gate [dict get $gate_memo $key]
      break
    }
    lappend seen $key
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  foreach key $seen {
    dict set gate_memo $key $gate
  }
  return $gate
}

proc min_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
  return [$path arrival]
}

proc db_inst {pin} {
  return [sta::sta_to_db_inst [$pin instance]]
}

# Sort a path end into its class
proc path_class {path_end} {
  set end_pin [$path_end pin]
  set start_pin [[[$path_end path] start_path] pin]
  if {[$end_pin is_top_level_port] || [$start_pin is_top_level_port]} {
    return port
  }
  set capture [db_inst $end_pin]
  set launch [db_inst $start_pin]
  if {[[$capture getMaster] isBlock]} {
    return macro_input
  }
  if {[[$launch getMaster] isBlock]} {
    return macro_output
  }
  set pin_name [$end_pin port_name]
  if {$pin_name eq "SI"} {
    return scan_link
  }
  if {[string match ICG* [[$capture getMaster] getName]]} {
    return gate_enable
  }
  set capture_gate [clock_gate_of [$capture findITerm CLK]]
  set launch_gate [clock_gate_of [$launch findITerm CLK]]
  if {$capture_gate eq "" && $launch_gate eq ""} {
    return ungated
  }
  if {$capture_gate eq $launch_gate} {
    return one_gate
  }
  if {$capture_gate ne "" && $launch_gate ne ""} {
    return two_gates
  }
  return gated_ungated
}

# Split a hold path end's slack into its parts, in ps. The launch clock is the
# arrival at the launching register's clock pin, or at the input port. The path end gives no reconvergence
# credit of its own, so it is what the required time keeps of the
# uncertainty, which the clock definitions set.
set channel [open constraints/clocks.sdc]
if {![regexp -line {^set_clock_uncertainty -hold (\S+) } [read $channel] -> hold_uncertainty_ps]} {
  puts "hold_table: FAIL, constraints/clocks.sdc sets no hold uncertainty"
  exit 1
}
close $channel
proc path_parts {path_end} {
  global picosecond hold_uncertainty_ps
  set start [[$path_end path] start_path]
  if {[[$start pin] is_top_level_port]} {
    set launch [expr {[$start arrival] / $picosecond}]
  } else {
    set pins [[$path_end path] pins]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins [$start pin]] + 1}]]
    set launch [expr {[min_arrival $clock_pin] / $picosecond}]
  }
  set capture [expr {[$path_end target_clk_delay] / $picosecond}]
  set required [expr {[$path_end data_required_time] / $picosecond}]
  set data [expr {[$path_end data_arrival_time] / $picosecond - $launch}]
  set hold [expr {[$path_end margin] / $picosecond}]
  set slack [expr {[$path_end slack] / $picosecond}]
  set crpr [expr {$hold_uncertainty_ps - ($required - $capture - $hold)}]
  set skew [expr {$capture - $crpr - $launch}]
  return [dict create slack $slack data $data hold $hold skew $skew crpr $crpr]
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return 0
  }
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

set classes {
  scan_link     "Scan links (SI)"
  macro_input   "Macro inputs"
  one_gate      "Register to register, one clock gate"
  ungated       "Register to register, both ungated"
  two_gates     "Register to register, two clock gates"
  gated_ungated "Register to register, gated and ungated"
  gate_enable   "Clock gate enables"
  macro_output  "Macro outputs to registers"
  port          "Ports"
}

# Find one view's worst hold path end at each endpoint
proc worst_ends {slack_limit_ps} {
  global corner picosecond
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max [expr {$slack_limit_ps * $picosecond / [sta::time_ui_sta 1]}]] {
    set key [get_full_name [$path_end pin]]
    if {![dict exists $ends $key]} {
      dict set ends $key $path_end
    }
  }
  return $ends
}

if {$part eq "flow"} {
  # Count the hold misses of each view
  set views {nominal signoff flow}
  foreach view $views {
    apply_derates $view
    set started [clock seconds]
    set ends [worst_ends $hold_margin_ps]
    set end_sets($view) [dict keys $ends]
    puts "hold_table: $view view, [dict size $ends] endpoints under the $hold_margin_ps ps margin ([expr {[clock seconds] - $started}] s)"
    if {$view eq "flow"} {
      set flow_ends $ends
    }
  }

  # Take each flow miss apart in every view
  set rows [dict create]
  set least_crpr 0.0
  foreach view $views {
    apply_derates $view
    foreach key [dict keys $flow_ends] {
      set ends [find_timing_paths -path_delay min -corner $corner -to [get_pins -quiet $key] -endpoint_path_count 1]
      if {$ends eq ""} {
        set ends [find_timing_paths -path_delay min -corner $corner -to [get_ports -quiet $key] -endpoint_path_count 1]
      }
      if {[llength $ends] != 1} {
        puts "hold_table: FAIL, no hold path to $key in the $view view"
        exit 1
      }
      set parts [path_parts [lindex $ends 0]]
      set least_crpr [expr {min($least_crpr, [dict get $parts crpr])}]
      dict set rows $key $view $parts
      if {$view eq "flow"} {
        dict set rows $key class [path_class [lindex $ends 0]]
      }
    }
  }
  if {$least_crpr < -0.5} {
    puts [format "hold_table: FAIL, a path keeps %.1f ps more than the clock uncertainty" [expr {-$least_crpr}]]
    exit 1
  }

  # Print the table
  puts ""
  puts "Hold endpoints under the repair margin ($hold_margin_ps ps) at the fast corner, flow view, before hold repair"
  puts "Medians in ps. Skew is the capture clock after the common point less the launch clock."
  puts "Clock derate is the skew that the derates add, data derate what the early derate takes off the data path."
  puts ""
  puts [format "%-40s %6s %7s %7s %7s %7s %7s %7s %8s %8s %8s" Class Ends Worst Median Data Hold \
    Skew "Clk der" "of flow" "Dat der" "Need"]
  set total 0
  set total_need 0.0
  foreach {class label} $classes {
    set slacks {}; set data {}; set holds {}; set skews {}; set clock_derates {}; set flow_extra {}
    set data_derates {}; set needs {}
    dict for {key row} $rows {
      if {[dict get $row class] ne $class} continue
      set nominal [dict get $row nominal]
      set signoff [dict get $row signoff]
      set flow [dict get $row flow]
      lappend slacks [dict get $flow slack]
      lappend data [dict get $nominal data]
      lappend holds [dict get $nominal hold]
      lappend skews [dict get $nominal skew]
      lappend clock_derates [expr {[dict get $flow skew] - [dict get $nominal skew]}]
      lappend flow_extra [expr {[dict get $flow skew] - [dict get $signoff skew]}]
      lappend data_derates [expr {[dict get $nominal data] - [dict get $flow data]}]
      lappend needs [expr {$hold_margin_ps - [dict get $flow slack]}]
    }
    set count [llength $slacks]
    if {$count == 0} {
      puts [format "%-40s %6d" $label 0]
      continue
    }
    set need [tcl::mathop::+ {*}$needs]
    puts [format "%-40s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %8.1f %8.1f %8.0f" $label $count \
      [tcl::mathfunc::min {*}$slacks] [median $slacks] [median $data] [median $holds] [median $skews] \
      [median $clock_derates] [median $flow_extra] [median $data_derates] $need]
    incr total $count
    set total_need [expr {$total_need + $need}]
  }
  puts [format "%-40s %6d %63s %8.0f" "All" $total "" $total_need]
  puts ""
  puts "Data: clock to output and path, nominal. Clk der: clock derate in the flow view (1.10 late), of flow: the"
  puts "part of it above sign-off's fast-corner 1.08. Uncertainty is 10 ps on every path. Need: the sum over the"
  puts "class of the margin less the flow view's slack, in ps, which the hold repair must add as delay."
  puts ""
  foreach view {nominal signoff} {
    puts [format "Endpoints under the margin in the %s view: %d" $view [llength $end_sets($view)]]
  }
  exit 0
}

# Routed part: every endpoint whose worst hold path passes a hold cell, its
# slack, and the smallest hold cell's delay on that path
proc hold_cell {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}
set hold_cells 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  if {[hold_cell $inst]} {
    incr hold_cells
    dict incr hold_masters [[$inst getMaster] getName]
  }
}
puts "hold_table: hold cells by master: [join [lmap {master count} $hold_masters {format "%s %d" $master $count}] {, }]"
set started [clock seconds]
set rows [dict create]
set checked 0
foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max [expr {1000 * $picosecond / [sta::time_ui_sta 1]}]] {
  incr checked
  set pins [[$path_end path] pins]
  set cells 0
  set smallest ""
  for {set index 0} {$index < [llength $pins] - 1} {incr index} {
    set pin [lindex $pins $index]
    if {[$pin is_top_level_port] || [$pin port_name] ne "Y" || ![hold_cell [db_inst $pin]]} continue
    incr cells
    set delay [expr {([min_arrival $pin] - [min_arrival [lindex $pins [expr {$index + 1}]]]) / $picosecond}]
    if {$smallest eq "" || $delay < $smallest} {
      set smallest $delay
    }
  }
  if {!$cells} continue
  set key [get_full_name [$path_end pin]]
  dict set rows $key [dict create class [path_class $path_end] slack [expr {[$path_end slack] / $picosecond}] \
    cells $cells smallest $smallest]
}
puts "hold_table: $hold_cells hold cells; of $checked hold endpoints under 1 ns of slack, [dict size $rows] have hold cells on their worst path ([expr {[clock seconds] - $started}] s)"

# Print the table
puts ""
puts "Endpoints whose worst hold path passes a hold cell, mode $mode, fast corner, sign-off parasitics and derates"
puts "One fewer: the worst path still meets hold with its smallest hold cell's own delay taken off"
puts "(the wire and slew changes of taking the cell out are not counted)."
puts ""
puts [format "%-40s %6s %7s %7s %7s %9s" Class Ends Worst Median "On path" "One fewer"]
set total 0
set total_fewer 0
foreach {class label} $classes {
  set slacks {}
  set cells 0
  set on_path 0
  set fewer 0
  dict for {key row} $rows {
    if {[dict get $row class] ne $class} continue
    lappend slacks [dict get $row slack]
    incr on_path [dict get $row cells]
    if {[dict get $row cells] > 0 && [dict get $row slack] - [dict get $row smallest] >= 0} {
      incr fewer
    }
  }
  set count [llength $slacks]
  if {$count == 0} {
    puts [format "%-40s %6d" $label 0]
    continue
  }
  puts [format "%-40s %6d %7.1f %7.1f %7d %9d" $label $count [tcl::mathfunc::min {*}$slacks] \
    [median $slacks] $on_path $fewer]
  incr total $count
  incr total_fewer $fewer
}
puts [format "%-40s %6d %23s %9d" "All" $total "" $total_fewer]
puts ""
puts "On path: hold cells on the worst paths of the class's endpoints."
exit 0
