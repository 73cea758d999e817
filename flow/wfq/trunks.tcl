# wfq trunk routing: settings of the trunk stage alone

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

# Router passes of the first trunk routing. The repair rounds take what it
# leaves. In run r51 it ran all 64 passes, 6,193 s, and left 6 violations.
set cts_trunk_first_passes 24

# Trunk repair rounds: after the first routing, the trunks that still leave
# the trunk layers beyond the clock-layer rule's window of their own pins
# are routed again in batches, with only their own pins' windows open, until
# none is left or a round brings none of its batch back. Nets of one batch
# have no pins within the batch gap of each other: two windows of 0.36 um
# and the 0.05 um wall, so that two batch nets' windows stand apart by at
# least the wall that the first routing puts between close pins, and no via
# stack can step from one window into the other below M5. In run r43's first
# routing, 57 of the 98 stray shapes stood in the window of a pin 0.054 to
# 0.641 um from a pin of their own net; the other 41 in windows 0.79 to
# 3.5 um away, which a net crosses along its guides, and which a later round
# takes again if a batch net strays there. On r43's 30 stray nets the gap
# needs four repair rounds, against five at the 1.0 um of release 1.2.
# The other trunks stand as fixed metal, under obstructions that close M2
# to M4 outside the batch's windows (drt_trunks_round.tcl). A round closes
# the lower layers only within the round reach of its batch's guides, in
# gcells: a search-and-repair worker spans 7 gcells and takes a net only
# where the net's guides or wires cross it, so one gcell more keeps every
# worker that holds a batch net inside the closed area.
set cts_trunk_batch_gap 0.77
set cts_trunk_round_reach 8

# Trunk detours: the trunk stage routes the trunks again alone with the
# global router, and a trunk whose global route among the other nets is
# longer than this ratio and length over its route alone takes the route
# alone instead
set cts_trunk_detour_ratio 1.2
set cts_trunk_detour_length 10.0
