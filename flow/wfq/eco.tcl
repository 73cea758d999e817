# wfq repair settings on the routed database

# Margins of the repair, since new nets are estimated until they are routed
set eco_setup_margin 5
set eco_hold_margin 5

# Vt swaps: passes, paths a pass, and the setup slack that a cell must keep
# to go to RVT for hold
set eco_vt_passes 4
set eco_vt_paths 2000
set eco_vt_setup_room 30

# Detailed routing tries, each after a pin without an access point
set eco_route_tries 4
