# Checks after global placement

set failures {}

# Every endpoint is constrained and every register is clocked
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  lappend failures "check_setup reports problems"
}

# Every constraint matches something
set channel [open $sdc_log]
set sdc_messages [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} [read $channel]]
close $channel
foreach line $sdc_messages {
  puts "constraints: $line"
}
if {[llength $sdc_messages]} {
  lappend failures "[llength $sdc_messages] warnings or errors while reading the constraints"
}

# Every macro lies in the core, on the grid, fixed, at R0 or MY, and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni $floorplan_macro_orientations} {
    lappend failures "macro $name is at [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach inst $macros {
    set b [$inst getBBox]
    if {[$r xMin] < [$b xMax] && [$b xMin] < [$r xMax] && [$r yMin] < [$b yMax] && [$b yMin] < [$r yMax]} {
      lappend failures "row [$row getName] runs under macro [$inst getName]"
    }
  }
}

# Every supply pin is on a supply net, and each supply net reaches the grid
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr floating
      if {$floating <= 10} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind"
      }
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply net $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "global placement checks: [llength $failures] failures"
}
puts "global placement checks: constraints, macros and supplies pass"
