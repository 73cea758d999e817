# Kit views

# List the Liberty files of one corner, first Vt first, macros last
proc kit_liberty {corner_tag} {
  global kit_dir kit_vts kit_lib_dates kit_macros
  set files {}
  foreach vt $kit_vts {
    dict for {group date} $kit_lib_dates {
      set pattern [file join $kit_dir lib NLDM asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_${date}.lib*]
      set matches [glob -nocomplain $pattern]
      if {[llength $matches] != 1} {
        error "kit: expected one file for $pattern, found [llength $matches]"
      }
      lappend files {*}$matches
    }
  }
  foreach macro $kit_macros {
    lappend files [file join $kit_dir lib NLDM $macro.lib]
  }
  return $files
}

# List the LEF files, technology first
proc kit_lefs {} {
  global kit_dir kit_vts kit_tech_lef kit_macros
  set files [list $kit_tech_lef]
  foreach vt $kit_vts {
    lappend files [file join $kit_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $kit_macros {
    lappend files [file join $kit_dir lef $macro.lef]
  }
  return $files
}
