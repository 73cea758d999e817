# wfq repair settings on the routed database

# Margins of the repair, since new nets are estimated until they are routed
set eco_setup_margin 5
set eco_hold_margin 5

# Vt swaps: passes, paths a pass, and the setup slack that a cell must keep
# to go to RVT for hold
set eco_vt_passes 4
set eco_vt_paths 2000
set eco_vt_setup_room 30

# Delay cells at each endpoint under the hold margin after the Vt swaps, up
# to this many an endpoint, where its setup slack keeps eco_vt_setup_room;
# only when the fast corner misses hold. 0 leaves them out.
set eco_hold_top_up_cells 3

# Detailed routing tries, each after a pin without an access point
set eco_route_tries 4

# Resizing and buffering after the Vt swaps, with incremental routing. Off:
# on the routed database of the r12 flow, detailed routing left 230
# violations (131 shorts) on the nets of the 49 new cells after 64 passes.
# On run r20's routed database it added 46 buffers and 22 hold buffers,
# stopped twice on a pin without an access point (DRT-1231) on nets that it
# had not changed, and left 504 violations (245 shorts) after 64 passes.
# Transitions are repaired after global routing instead.
set eco_reroute 0
