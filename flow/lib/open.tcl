# Timing views

# Silence the kit's known Liberty complaints
source [file join $kit_dir liberty_suppressions.tcl]
suppress_message STA 1140

define_corners {*}[dict keys $kit_corners]
dict for {corner tag} $kit_corners {
  foreach path [kit_liberty $tag] {
    read_liberty -corner $corner $path
  }
}
