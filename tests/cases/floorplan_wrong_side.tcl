# Flow settings with the egress on the north edge

source flow/wfq/setup.tcl
dict set pin_sides north [concat [dict get $pin_sides north] [dict get $pin_sides east]]
dict set pin_sides east {}
