# Long-life timing grade

# Read the grade
set longlife_grade_file [file join [file dirname [file normalize [info script]]] .. wfq longlife_grade.tcl]
if {[info exists ::env(LONGLIFE_GRADE)]} {
  set longlife_grade_file $::env(LONGLIFE_GRADE)
}
set grade_channel [open $longlife_grade_file]
set grade [regsub -all -line {^\s*#.*$} [read $grade_channel] ""]
close $grade_channel
foreach key {ocv aging_slow_cells aging_fast_clock_cells typical_only_ocv typical_only_slow_late
             data_transition_ps clock_transition_ps clock_trunk_layers} {
  if {![dict exists $grade $key]} {
    error "longlife: $longlife_grade_file has no $key"
  }
}
puts "longlife: grade from $longlife_grade_file"

# Read the platform's corner voltages and routing layers
if {![info exists ::env(FLOW_HOME)]} {
  error "longlife: FLOW_HOME is not set, so the kit can't be read"
}
set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set config_channel [open [file join $kit_dir config.mk]]
set kit_config [read $config_channel]
close $config_channel
foreach name {WC_VOLTAGE TC_VOLTAGE BC_VOLTAGE MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $kit_config -> value]} {
    error "longlife: the kit's config.mk sets no $name"
  }
  set kit($name) $value
}
set kit_corner([format %.3f $kit(WC_VOLTAGE)]) slow
set kit_corner([format %.3f $kit(TC_VOLTAGE)]) typical
set kit_corner([format %.3f $kit(BC_VOLTAGE)]) fast

# Read the header of every Liberty file in the kit
set kit_libraries [dict create]
foreach path [glob [file join $kit_dir lib NLDM *.lib*]] {
  set channel [open $path rb]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $channel
  }
  set header [read $channel 6000]
  close $channel
  if {![regexp {library\s*\(\s*([^)\s]+)\s*\)} $header -> name]} continue
  regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage
  regexp {time_unit\s*:\s*"1(ps|ns)"} $header -> unit
  regexp {default_max_transition\s*:\s*([0-9.]+)} $header -> transition
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  dict set kit_libraries $name [dict create voltage $voltage transition_ps [expr {$transition * $scale}]]
}

# Count the voltages of each library family, to find typical-only views
set family_voltages [dict create]
dict for {name info} $kit_libraries {
  set family [regsub {_(SS|TT|FF)_} $name {_*_}]
  dict lappend family_voltages $family [dict get $info voltage]
}

# Sort the session's libraries into corners and typical-only views
set session_corners {}
set typical_only {}
set kit_transition_ps 1e9
foreach library [get_libs *] {
  set name [get_name $library]
  if {![dict exists $kit_libraries $name]} {
    error "longlife: library $name is not one of the kit's"
  }
  set info [dict get $kit_libraries $name]
  set voltage [format %.3f [dict get $info voltage]]
  set kit_transition_ps [expr {min($kit_transition_ps, [dict get $info transition_ps])}]
  set voltages [lsort -unique [dict get $family_voltages [regsub {_(SS|TT|FF)_} $name {_*_}]]]
  if {[llength $voltages] == 1 && $voltage == $kit(TC_VOLTAGE)} {
    lappend typical_only $name
  } elseif {[info exists kit_corner($voltage)]} {
    lappend session_corners $kit_corner($voltage)
  } else {
    error "longlife: library $name is at $voltage V, which is no corner of the kit"
  }
}
set session_corners [lsort -unique $session_corners]
if {![llength $session_corners]} {
  error "longlife: no standard-cell library is loaded"
}

# Stop on any value looser than the kit's. The kit carries no derate of its
# own, so sign-off's 5% on cells and nets and 10% on typical-only views are the
# floor.
set loose {}
if {[dict get $grade ocv] < 0.05} {
  lappend loose "ocv [dict get $grade ocv] is below sign-off's 0.05"
}
if {[dict get $grade typical_only_ocv] < 0.10} {
  lappend loose "typical_only_ocv [dict get $grade typical_only_ocv] is below sign-off's 0.10"
}
foreach key {aging_slow_cells aging_fast_clock_cells typical_only_slow_late} {
  if {[dict get $grade $key] < 0} {
    lappend loose "$key [dict get $grade $key] would speed cells up"
  }
}
if {[dict get $grade data_transition_ps] > $kit_transition_ps} {
  lappend loose "data_transition_ps [dict get $grade data_transition_ps] is above the kit's $kit_transition_ps"
}
if {[dict get $grade clock_transition_ps] > [dict get $grade data_transition_ps]} {
  lappend loose "clock_transition_ps [dict get $grade clock_transition_ps] is above the data limit"
}
lassign [dict get $grade clock_trunk_layers] trunk_bottom trunk_top
regexp {M(\d+)} $trunk_bottom -> trunk_bottom_level
regexp {M(\d+)} $trunk_top -> trunk_top_level
regexp {M(\d+)} $kit(MIN_CLK_ROUTING_LAYER) -> kit_bottom_level
regexp {M(\d+)} $kit(MAX_ROUTING_LAYER) -> kit_top_level
if {$trunk_bottom_level < $kit_bottom_level || $trunk_top_level > $kit_top_level || $trunk_bottom_level > $trunk_top_level} {
  lappend loose "clock_trunk_layers $trunk_bottom-$trunk_top leave the kit's clock layers $kit(MIN_CLK_ROUTING_LAYER)-$kit(MAX_ROUTING_LAYER)"
}
if {[llength $loose]} {
  foreach line $loose {
    puts "longlife: looser than the kit: $line"
  }
  error "longlife: [llength $loose] value(s) of $longlife_grade_file looser than the kit's"
}

# Derive the factors, taking the worst over the session's corners
set ocv [dict get $grade ocv]
set typical_ocv [dict get $grade typical_only_ocv]
set cell_late 0
set clock_late 0
set typical_late 0
foreach corner $session_corners {
  set slow [expr {$corner eq "slow"}]
  set fast [expr {$corner eq "fast"}]
  set corner_cell [expr {1 + $ocv + $slow * [dict get $grade aging_slow_cells]}]
  set corner_clock [expr {max($corner_cell, 1 + $ocv + $fast * [dict get $grade aging_fast_clock_cells])}]
  set corner_typical [expr {1 + $typical_ocv + $slow * [dict get $grade typical_only_slow_late]}]
  puts [format "longlife: %-7s cell late %.2f, clock-path cell late %.2f, net late %.2f, early %.2f, typical-only views %.2f/%.2f" \
    $corner $corner_cell $corner_clock [expr {1 + $ocv}] [expr {1 - $ocv}] $corner_typical [expr {1 - $typical_ocv}]]
  set cell_late [expr {max($cell_late, $corner_cell)}]
  set clock_late [expr {max($clock_late, $corner_clock)}]
  set typical_late [expr {max($typical_late, $corner_typical)}]
}

# Apply the derates
set_timing_derate -early -cell_delay [expr {1 - $ocv}]
set_timing_derate -early -net_delay [expr {1 - $ocv}]
set_timing_derate -late -data -cell_delay $cell_late
set_timing_derate -late -clock -cell_delay $clock_late
set_timing_derate -late -net_delay [expr {1 + $ocv}]
foreach name $typical_only {
  set cells [get_lib_cells $name/*]
  set_timing_derate -early -cell_delay [expr {1 - $typical_ocv}] $cells
  set_timing_derate -late -cell_delay $typical_late $cells
}

# Apply the transition limits
set picosecond [sta::time_sta_ui 1e-12]
set_max_transition [expr {[dict get $grade data_transition_ps] * $picosecond}] [current_design]
set_max_transition -clock_path [expr {[dict get $grade clock_transition_ps] * $picosecond}] [all_clocks]

# Keep the clock trunk layers for the flow
set longlife_clock_trunk_layers [list $trunk_bottom $trunk_top]
