# Detailed routing

source flow/wfq/setup.tcl
source flow/wfq/backend.tcl
source flow/wfq/clock.tcl
source flow/lib/kit.tcl
source flow/lib/clocks.tcl
set_thread_count $flow_threads
set out $::env(FLOW_BUILD)
set reports [file join $out reports]

# Start from the routed trunks, and give the other nets their guides back
read_db [file join $out trunks.odb]
read_guides [file join $out grt.guide]

# Take the trunks' guides off, so that the router keeps their wires as
# routed and reroutes them only where they meet a violation
lassign [clock_nets $cts_clock_ports] trunk_nets leaf_nets
foreach net $trunk_nets {
  $net clearGuides
}

set_routing_layers -signal [join $route_signal_layers -]
detailed_route -output_drc [file join $reports drt_violations.rpt] -verbose 1
write_db [file join $out route.odb.tmp]
file rename -force [file join $out route.odb.tmp] [file join $out route.odb]
