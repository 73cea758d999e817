# Routed timing

# Extract the routed wires and report timing at each corner. The repair runs
# in a session of its own, since in this one, after report_checks and the
# timer's total negative slack, the first Vt swap aborted the session.

source flow/lib/eco_open.tcl
extract_routed [file join $out route.spef]
eco_reports route
puts "eco: routed timing"
puts [read [open [file join $reports route_summary.txt]]]
