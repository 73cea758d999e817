# Long-life grade that loosens one kit value

# Sign-off on-chip variation, early and late, on cells and nets
ocv 0.05

# Aging, late, on every cell at the slow corner
aging_slow_cells 0.05

# Unequal aging of gated clock branches, late, on clock-path cells at the fast corner
aging_fast_clock_cells 0.03

# Views that exist only at the typical corner
typical_only_ocv 0.10
typical_only_slow_late 0.05

# Transition limits
data_transition_ps 160
clock_transition_ps 90

# Clock nets above the leaf buffers
clock_trunk_layers {M5 M8}
