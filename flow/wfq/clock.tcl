# wfq clock plan

# Clock ports and their buffers. Each port gets a BUFx12 beside its pin, and
# a long wire from that buffer to the tree is split with repeaters. In run r18
# the 160 um from the clk pin in the south-west corner to the tree's root at
# the sinks' centre gave 95.9 ps at the root buffer's input at SS.
set cts_clock_ports {clk hclk}
set cts_port_buffer BUFx12_ASAP7_75t_L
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

# Leaf reach: registers farther than this from their leaf buffer get a leaf
# buffer of their own. On run r51's tree, 15 um would have added 187 leaf
# buffers, 20 um adds 50.
set cts_leaf_reach 20.0

# Clock-net transition: once the tree is built and its clocks propagated,
# the driver of every clock net whose loads read more than the target on the
# placement estimate is sized up one step along its list, pass by pass. The
# target leaves 20 ps to the 90 ps limit at SS: on run r58's clock tree the
# estimate at clkbuf_split_30/A read 101.3 ps, where the routed wires of run
# r56, whose tree run r54 built from the same stage inputs, read 100.2 ps. In
# a trial on a tree of the same placement, 32 drivers sized up, most of them
# the heap's level-5 gates to ICGx5, took the worst clock net from 104.8 ps
# to 70.4 ps.
set cts_clock_slew_target 70.0
set cts_clock_sizes {{BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}}
set cts_clock_slew_passes 6

# Trunks above the leaf buffers: the long-life grade's trunk layers, with
# double spacing there
set cts_trunk_rule clock_trunk

# Trunk cell spacing: after the tree and after global routing, a clock cell
# whose trunk pin stands within the spacing of another net's trunk pin on
# another cell, or within the clearance of an M5 strap, moves along its row
# or two or four rows, up to the move limit, where none does. Two windows
# and the wall would need 0.77 um, which left 31 of 995 trunk cells on run
# r51's global routes without a place within 5 um. At 0.5 um, five level-5
# heap gates on the clock-tree database of the current placement found none
# within 5 um, and all found one within 8 um.
set cts_trunk_pin_spacing 0.5
set cts_trunk_strap_clearance 0.15
set cts_trunk_move_limit 8.0

# Repair after the tree, and the kit's delay cells for hold. The resizer
# takes its hold buffers from the least leaky Vt alone, so the delay cells
# are freed in RVT. With the LVT ones freed, every one of run r28's 6,767 hold
# buffers was a BUFx2 in RVT.
set cts_setup_margin 0
set cts_hold_margin 5
set cts_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set cts_hold_buffer_percent 30
