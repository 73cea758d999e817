# Placed cells by origin

set routed_db build/flow/final.odb
if {[info exists ::env(CHECK_DB)]} {
  set routed_db $::env(CHECK_DB)
}
set synth_netlist [file join [file dirname $routed_db] synth.v]
if {[info exists ::env(CHECK_SYNTH)]} {
  set synth_netlist $::env(CHECK_SYNTH)
}
set rtl_dir rtl
if {[info exists ::env(CHECK_RTL)]} {
  set rtl_dir $::env(CHECK_RTL)
}
foreach file [list $routed_db $synth_netlist [file join $rtl_dir wfq.sv]] {
  if {![file readable $file]} {
    puts "count_cells: FAIL, cannot read $file"
    exit 1
  }
}
puts "count_cells: database $routed_db, synthesized netlist $synth_netlist"

# Take the scan twin from the flow settings
foreach name {FLOW_RTL_FILES FLOW_SDC} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
source flow/wfq/setup.tcl
lassign $scan_twin plain_flop scan_flop

# Map each instance of the top to its unit
set instance_units {
  u_ingress ingress
  u_tag tag
  u_heap heap
  u_egress egress
  u_counters control
  u_cdc control
  u_csr control
  u_core_reset reset
  u_fabric_reset reset
}

# Find the instance that drives each net of the top. The RTL has one port
# connection a line, so each ".port (net)" line and the module's "output"
# declarations are enough. Registers that drive such a net take its name
# in flat synthesis, with no instance prefix.
set net_units [dict create]
set channel [open [file join $rtl_dir wfq.sv]]
set instance ""
foreach line [split [read $channel] "\n"] {
  regexp {^\s*(wfq_\w+)\M} $line -> module

  # Read the output ports of each instance's module
  if {[regexp {(u_\w+)\s*\($} $line -> instance]} {
    if {![dict exists $instance_units $instance]} {
      puts "count_cells: FAIL, instance $instance of the top has no unit"
      exit 1
    }
    set outputs {}
    set module_file [open [file join $rtl_dir $module.sv]]
    foreach declaration [split [read $module_file] "\n"] {
      if {[regexp {^\s*output\s+logic\s*(\[[^]]*\])?\s*(\w+)} $declaration -> width port]} {
        lappend outputs $port
      }
    }
    close $module_file
    continue
  }
  if {[regexp {^\s*\);} $line]} {
    set instance ""
  }
  if {$instance ne "" && [regexp {^\s*\.(\w+)\s*\((\w+)\)} $line -> port net]
      && [lsearch -exact $outputs $port] >= 0} {
    dict set net_units $net [dict get $instance_units $instance]
  }
}
close $channel
puts "count_cells: [dict size $net_units] nets of the top mapped to their driving unit"

proc name_unit {name} {
  global instance_units net_units
  if {[regexp {^(u_\w+)\.} $name -> instance] && [dict exists $instance_units $instance]} {
    return [dict get $instance_units $instance]
  }
  if {[regexp {^(\w+)(\\\[\d+\\\])?\$} $name -> net] && [dict exists $net_units $net]} {
    return [dict get $net_units $net]
  }
  return ""
}

# Collect the instance names of the synthesized netlist
set synthesized [dict create]
set channel [open $synth_netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+\w+_ASAP7_75t_\w+\s+\\?(\S+)\s+\($} $line -> name]} {
    dict set synthesized [string map {[ \\[ ] \\]} $name] 1
  }
}
close $channel
puts "count_cells: [dict size $synthesized] standard cells in the synthesized netlist"

read_db $routed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"}]
}
proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Output ports by unit
set port_units [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  regexp {^(\w+)} [$bterm getName] -> base
  if {$base eq "scan_out"} {
    dict set port_units [$bterm getName] scan_link
  } elseif {[dict exists $net_units $base]} {
    dict set port_units [$bterm getName] [dict get $net_units $base]
  } else {
    puts "count_cells: FAIL, output port [$bterm getName] is driven by no unit of the top"
    exit 1
  }
}

# Find the units at the end of a cell's fan-out cone. Flops, clock gates,
# macros and output ports end a cone, and scan pins count as scan.
set cone_units [dict create]
proc register_units {inst} {
  set units [name_unit [$inst getName]]
  if {$units eq ""} {
    set units [output_units $inst]
  }
  return $units
}
proc gate_units {inst} {
  global cone_units
  set key [$inst getName]
  if {[dict exists $cone_units $key]} {
    return [dict get $cone_units $key]
  }
  set units [name_unit $key]
  if {$units eq ""} {
    set units [output_units $inst]
  }
  dict set cone_units $key $units
  return $units
}
proc sink_units {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[is_gate $inst]} {
    if {$pin eq "SE"} {
      return scan_enable
    }
    return [gate_units $inst]
  }
  if {[is_register $inst]} {
    if {$pin eq "SI"} {
      return scan_link
    }
    if {$pin eq "SE"} {
      return scan_enable
    }
    return [register_units $inst]
  }
  if {[[$inst getMaster] isBlock]} {
    return [name_unit [$inst getName]]
  }
  return [output_units $inst]
}
proc output_units {inst} {
  global cone_units port_units
  set key [$inst getName]
  if {[dict exists $cone_units $key]} {
    return [dict get $cone_units $key]
  }
  dict set cone_units $key {}
  set units {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend units {*}[sink_units $iterm]
    }
    foreach bterm [$net getBTerms] {
      if {[dict exists $port_units [$bterm getName]]} {
        lappend units [dict get $port_units [$bterm getName]]
      }
    }
  }
  set units [lsort -unique $units]
  dict set cone_units $key $units
  return $units
}

# Rows of the table
set rows {
  ingress     "Synthesized logic, ingress"
  tag         "Synthesized logic, tag unit"
  heap        "Synthesized logic, heap"
  egress      "Synthesized logic, egress"
  control     "Synthesized logic, control"
  reset       "Synthesized logic, reset synchronizers"
  between     "Synthesized logic feeding two or more units"
  scan_swap   "Scan flop swap, area over the plain flops"
  scan_enable "Scan enable buffers"
  scan_link   "Scan link buffers"
  clock       "Clock tree buffers"
  macro_clock "Macro clock buffers"
  hold        "Hold buffers"
  port        "Port buffers"
  clock_port  "Clock port repeaters"
  tie         "Tie cells"
  place       "Repair buffers of timing-driven placement"
  rebuffer    "Repair, rebuffering"
  split       "Repair, split loads"
  fanout      "Repair, fanout"
  wire        "Repair, long wires"
  load_slew   "Repair, load slew"
  clone       "Repair, cloned gates"
  max_length  "Repair, maximum length"
}
set counts [dict create]
set areas [dict create]
foreach {row label} $rows {
  dict set counts $row 0
  dict set areas $row 0.0
}
proc add {row area} {
  global counts areas
  dict incr counts $row
  dict set areas $row [expr {[dict get $areas $row] + $area}]
}

# Added buffers that reach only scan pins belong to scan, not repair
proc added_row {name units} {
  if {[regexp {^clkbuf_macro_\d+$} $name]} {
    return macro_clock
  }
  if {[regexp {^(clkbuf|delaybuf)_} $name]} {
    return clock
  }
  if {[regexp {^(hold|eco_hold_)\d+$} $name]} {
    return hold
  }
  if {[regexp {^(input|output)\d+$|_port_buffer$} $name]} {
    return port
  }
  if {[regexp {_port_repeater_\d+$} $name]} {
    return clock_port
  }
  if {[regexp {^(place|rebuffer|split|fanout|wire|load_slew|clone|max_length)\d*$} $name -> prefix]} {
    if {$units eq "scan_enable" || $units eq "scan_link"} {
      return $units
    }
    return $prefix
  }
  return ""
}

# Classify every placed standard cell
set placed 0
set unclassified {}
set others [dict create]
set present 0
set twin_areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} continue
  if {$type eq "CORE_WELLTAP" || $type eq "CORE_SPACER" || ![string match CORE* $type]} {
    dict incr others $type
    continue
  }
  incr placed
  if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    lappend unclassified "[$inst getName] (not placed)"
    continue
  }
  set name [$inst getName]
  set area [master_area $master]

  # Synthesized cells by the units that their fan-out reaches
  if {[dict exists $synthesized $name]} {
    incr present
    if {[is_gate $inst]} {
      set units [gate_units $inst]
    } elseif {[is_register $inst]} {
      set units [register_units $inst]
    } else {
      set units [output_units $inst]
    }
    set units [lsearch -all -inline -not -regexp $units {^scan_}]
    if {[llength $units] == 0} {
      lappend unclassified "$name ([$master getName], fan-out reaches no unit)"
      continue
    }
    set row between
    if {[llength $units] == 1} {
      set row [lindex $units 0]
    }

    # Count a scan flop at its plain twin's area and the difference as scan
    if {[regsub "^$scan_flop" [$master getName] $plain_flop plain_name]} {
      if {![dict exists $twin_areas $plain_name]} {
        set plain [[ord::get_db] findMaster $plain_name]
        if {$plain eq "NULL"} {
          puts "count_cells: FAIL, no master $plain_name for the scan flop [$master getName]"
          exit 1
        }
        dict set twin_areas $plain_name [master_area $plain]
      }
      set plain_area [dict get $twin_areas $plain_name]
      add $row $plain_area
      add scan_swap [expr {$area - $plain_area}]
      dict incr counts scan_swap -1
      continue
    }
    add $row $area
    continue
  }

  # Cells added by the flow, by their name
  if {[string match TIE* [$master getName]]} {
    add tie $area
    continue
  }
  set row [added_row $name [output_units $inst]]
  if {$row eq ""} {
    lappend unclassified "$name ([$master getName], added by the flow under an unknown name)"
    continue
  }
  add $row $area
}
puts "count_cells: classified in [expr {[clock seconds] - $started}] s"
puts [format "count_cells: %d of %d synthesized cells are in the database, %d were removed by the flow" \
  $present [dict size $synthesized] [expr {[dict size $synthesized] - $present}]]

# Print the table
puts ""
puts [format "%-48s %7s %10s" "Origin" "Cells" "Area um2"]
set total_count 0
set total_area 0.0
foreach {row label} $rows {
  set count [dict get $counts $row]
  set area [dict get $areas $row]
  if {$row ne "scan_swap" && $count == 0} continue
  if {$row eq "scan_swap"} {
    set count 0
  }
  puts [format "%-48s %7d %10.1f" $label $count $area]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
}
puts [format "%-48s %7d %10.1f" "Total placed standard cells" $total_count $total_area]
foreach {type label} {CORE_WELLTAP "Taps and endcaps (not counted)" CORE_SPACER "Fill (not counted)"} {
  if {[dict exists $others $type]} {
    puts [format "%-48s %7d" $label [dict get $others $type]]
    dict unset others $type
  }
}
dict for {type count} $others {
  puts [format "%-48s %7d" "Other type $type (not counted)" $count]
}
puts ""
# Find what each hold buffer delays, through the buffers added after it
proc hold_sinks {inst} {
  global synthesized
  set kinds {}
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return other
  }
  set net [$output getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$sink getMaster] isBlock]} {
      lappend kinds macro
    } elseif {[is_register $sink] && ($pin eq "SI" || $pin eq "SE")} {
      lappend kinds $pin
    } elseif {[string match BUF* [[$sink getMaster] getName]] && ![dict exists $synthesized [$sink getName]]
              && ![regexp {^(clkbuf|delaybuf)_} [$sink getName]]} {
      lappend kinds {*}[hold_sinks $sink]
    } else {
      lappend kinds other
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend kinds other
  }
  return [lsort -unique $kinds]
}
set hold_kinds [dict create SI 0 SE 0 macro 0 other 0 mixed 0]
foreach inst [$block getInsts] {
  if {![regexp {^(hold|eco_hold_)\d+$} [$inst getName]]} continue
  set kinds [hold_sinks $inst]
  if {[llength $kinds] == 1} {
    dict incr hold_kinds [lindex $kinds 0]
  } else {
    dict incr hold_kinds mixed
  }
}
puts "Hold buffers by what they delay:"
foreach {kind label} {SI "scan links (SI pins)" SE "scan enable (SE pins)" macro "macro inputs" \
                      other "other paths" mixed "both a scan or macro pin and another path"} {
  puts [format "  %-44s %6d" $label [dict get $hold_kinds $kind]]
}
puts ""

# Verdict
foreach item [lrange $unclassified 0 19] {
  puts "count_cells: no class for $item"
}
if {[llength $unclassified]} {
  puts "count_cells: FAIL, [llength $unclassified] of $placed standard cells fall in no class"
  exit 1
}
if {$total_count != $placed} {
  puts "count_cells: FAIL, the rows add up to $total_count but $placed standard cells are placed"
  exit 1
}
puts "count_cells: PASS, $placed placed standard cells, every one classified"
