# wfq clock plan

# Clock ports and their buffers. Each port gets a buffer beside its pin, and
# a long wire from that buffer to the tree is split with repeaters. In run r18
# the 160 um from the clk pin in the south-west corner to the tree's root at
# the sinks' centre gave 95.9 ps at the root buffer's input at SS. Both pins
# of these buffers are trunk pins, so they take a cell whose output pin
# starts 0.25 um past its input pin (see the trunk buffers below), and they
# stand clear of the M5 supply straps, so that the via stacks at both pins
# land on free M5 tracks. In run r28 the clk port buffer stood under a strap.
set cts_clock_ports {clk hclk}
set cts_port_buffer BUFx16f_ASAP7_75t_L
set cts_strap_clearance 0.1
set cts_port_repeat_distance 60.0

# Tree: LVT buffers, the root at the centre of its sinks, sinks clustered
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40

# Clock gates, all sized up to one drive. Each gate drives the buffers of its
# tree itself, without the root buffer that the tree builder puts beside it.
set cts_clock_gate ICGx3_ASAP7_75t_L
set cts_gate_root_buffer 0

# Macros: each clock pin gets its own leaf buffer, hung on the register tree
set cts_macro_clock_pin clk
set cts_macro_buffer BUFx8_ASAP7_75t_L

# Trunks above the leaf buffers: the long-life grade's trunk layers, with
# double spacing there
set cts_trunk_rule clock_trunk

# Trunk routing: the trunks are routed first and alone, with M2 to M4 closed
# except in a window around each trunk pin, which the via stack must climb
# through. Routed with the other nets and their guides, the detailed router
# joined close pins on M2 to M4 and climbed to M5 beside the pins, and 350
# trunk wires and vias left the trunk layers in run r25. The window stays
# within the clock-layer check's 0.384 um. Where any two trunk pins stand
# closer than two windows, a 0.05 um wall halfway between them ends both
# windows, and each window still keeps twice the wall's width past its pin.
set cts_trunk_pin_window 0.36
set cts_trunk_pin_wall 0.05

# Trunk cells. A buffer whose input and output are both trunk pins takes a
# cell whose output pin starts 0.24 to 0.25 um past its input pin, and whose
# output pin runs on to the cell's far edge, so that the two pins' windows
# meet only at a wall and the output's via stack lands at the far end. The
# tree builder's BUFx4, BUFx8 and BUFx12 have their pins only 0.07 to
# 0.12 um apart, and 7 of the 30 trunk nets that left the trunk layers in
# run r28 failed at such a pair. Leaf buffers keep the builder's cells, since
# only their input is a trunk pin.
set cts_trunk_buffer_cells {
  BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}

# Every cell with a trunk pin is padded by 8 sites (0.432 um) on each side
# when it is legalized, so that two such cells in one row keep their trunk
# pins more than two windows (0.72 um) apart, with an obstruction of at
# least 0.1 um between the windows. In run r28, 7 of the 30 nets failed at a
# trunk pin of another net in the abutting cell, 0.036 to 0.101 um away.
# Padding does not part cells in rows above and below, so before each
# legalization the cells are also moved sideways until their trunk pins
# stand 0.84 um, two windows and a 0.12 um wall, across from those of other
# nets within that distance above or below. In run r28, 9 of the 30 nets
# failed at such a pin 0.156 to 0.594 um away, mostly two or three rows away.
# In trial r29e, on r29c's cells parted by two windows exactly, 5 trunk nets
# with no other trunk pin within two windows ran on M4 to a via 1.7 to
# 4.5 um from their pins, two of them where the nearest window stood less
# than 0.03 um away.
set cts_trunk_cell_padding 8
set cts_trunk_pin_spread 0.84

# Each trunk pin keeps at least 0.1 um of its length (or all of a shorter
# pin) outside every M5 supply strap and the strap clearance above. The core
# straps carry via stacks down to the M2 rails, and in trial r29e all 13
# violations left after five passes of trunk routing stood at such a strap:
# shorts and spacing to the strap on M5, and M4 wires pressed against the
# obstructions beside it.
set cts_strap_pin_length 0.1

# Repair after the tree, and the kit's delay cells for hold
set cts_setup_margin 0
set cts_hold_margin 5
set cts_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set cts_hold_buffer_percent 30
