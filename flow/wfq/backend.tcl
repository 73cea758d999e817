# wfq routing and finishing settings

# Case analysis after placement
set backend_case_analysis {test_mode 0}

# Global routing
set grt_adjustment 0.25

# Repair transitions from the global routes to 20% below the limits. In run
# r13 the extracted routes left 95 pins at SS up to 32 ps (20%) over the
# 160 ps limit that the global-route estimate had met.
set grt_slew_margin 20
set grt_cap_margin 20

# Fanout limit of the transition repairs from the clock tree on. Run r58's
# placement left 129 nets other than clock nets with more than 32 loads, 41 of
# them in the scan_en tree with up to 77 scan enable pins.
set route_max_fanout 32

# Transition repairs on the global-route stage's final routes, each followed
# by legalization and a reroute of what it changed
set grt_final_repair_rounds 3

# Filler
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
