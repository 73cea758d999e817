# wfq clock tree, routing and finishing settings

# Case analysis after placement
set backend_case_analysis {test_mode 0}

# Clock tree
set cts_clock_ports {clk hclk}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_clock_gate ICGx3_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_macro_clock_pin clk
set cts_macro_buffer BUFx8_ASAP7_75t_L
set cts_trunk_rule clock_trunk
set cts_setup_margin 0
set cts_hold_margin 5
set cts_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set cts_hold_buffer_percent 30

# Global routing
set grt_adjustment 0.25

# Repair transitions from the global routes to 20% below the limits. In run
# r13 the extracted routes left 95 pins at SS up to 32 ps (20%) over the
# 160 ps limit that the global-route estimate had met.
set grt_slew_margin 20
set grt_cap_margin 20

# Filler
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
