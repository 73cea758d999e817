# wfq repair settings on the routed database

# Margins of the repair, since new nets are estimated until they are routed
set eco_setup_margin 5
set eco_hold_margin 5
