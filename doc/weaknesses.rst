Known weaknesses
================

These are the limits of wfq that its benches, checks and runs leave. The
open items of the requirements stand in the README and in signoff/pending,
and the attempts at them in *Runs*, section "Attempts at the open items".

Bench and verification
----------------------

- Mutants that the bench does not catch: an inverted middle bit of the egress's
  V difference, whose sign alone is used (equivalent, but the prover does not
  always decide it in time); the macro enable in test mode; equality and order
  bits of a few compares in the heap chain and the level-0 step, which act
  only between near-equal tags; and ``hresp`` during a fabric reset that meets
  the second cycle of an ERROR response.
- Three crossing rules (the acknowledge synchronizer resetting to 1, the
  request edge detector resetting to 1, the payload loaded only at a request's
  start) hold by design and by the crossing check's structure, but no bench
  run can tell them apart from the alternative, because the minimum reset
  lengths already cover those cases.
- The bench's exact check of V has one edge of slack, since pop edges are not
  visible at the ports, and a REPLACE that pops one slot late would still pass
  the 12-edge bound.
- The heap's unit bench reads internal signals of the heap to align its
  operations.
- The fabric reset test's older sweep (hresetn in each cycle of a crossing
  handshake) finds the address-phase edge through a race with the master's
  own process, so its first fall lands about 4.2 ns after the address phase
  and never in the first data cycle. The sweeps of a cut ``WEIGHT`` write
  time the fall from the recorded edge instead, but they judge that a write
  waited for the crossing from its wait states, since no port shows when the
  core request starts, and they move a fall that lies within 20 ps of a clock
  edge off it.

Layout and flow
---------------

- The grid was chosen with a drop analysis in OpenROAD that was run by hand
  and is not committed. Only sign-off's figures of runs r18, r20, r25 and
  r28 stand for the grid. Where the fine M5 straps over a macro only partly
  overlap one of its M4 supply pins, the grid builder places no via there
  (311 warnings PDN-0110 in the floorplan stage), and sign-off's grid check
  passes.
- The trunk stage's repair rounds route again only the trunks that stray
  below M5 beyond the rule's window, in batches whose pins stand 0.77 um
  apart and whose wires of the routing before cross no window of another
  batch net, until none strays or a round brings none of its batch back.
  A batch net can still leave its old path and stray in the window of
  another batch net, and a later round then takes it again. If a round
  brings none of its batch back, the stage logs the nets left and the flow
  goes on, and the clock-layer check fails. Each round is a session of its
  own, since a second ``detailed_route`` in one session kept the first
  one's obstructions. The detailed router has no per-net layer limit, so
  the flow holds the trunks to M5 to M7 only through obstructions in
  routing stages of their own.
- The trunk stage hides every other signal net by making it a special net
  for that session, a repair round holds the other trunks as special nets
  with their regular wires set aside, and the detailed routing of the other
  nets then keeps the trunk wires only because the trunks have no guides
  there. All three rest on how this OpenROAD version's detailed router
  treats special nets and nets with wires, and a newer router may route the
  trunks again.
- Hold is met by 5.62 ps at FF in release 1.3, as in release 1.2. Flat
  timing at a top can read hold a few ps worse than the block alone, and
  the margin does not cover it. The routed-database stage reads the pins of all its paths
  before any slack query, because a slack query after ``find_timing_paths``
  leaves the other paths stale and aborts OpenSTA (run r35,
  runs/r35/repro.tcl). Where inside OpenSTA the paths are freed was not
  traced.
- Setup is met by 6.11 ps in release 1.3 (5.70 ps in release 1.2, 5.36 ps
  in run r39) against 10.2 ps in release 1.1. The loss was traced in r39:
  the delay buffer that the balance takes out above the ungated register
  tree clocks the heap registers on that tree about 19 ps earlier. The
  worst paths of r43 and r46 were not traced again.
- The worst data transition at FF is 148.0 ps in release 1.3 (157.5 ps in
  release 1.2), at the far scan-enable pin of a net of 55 loads and 40 um
  of wire in ingress port 1's FIFO. It is worse at FF than at SS because
  the FF Liberty gives the SE pins about 14% more capacitance on the same
  wire. No repair after routing works with a margin, and the routed-database
  stage only moves a driver to a faster Vt, which does not help a slew that
  the wire sets, so a near miss there is only reported (the routed and ECO
  electrical reports list each corner's worst pin).
- The global router takes some trunks round the tag table's macros although
  M5 and M6 over them are lightly used. The trunk stage routes those trunks
  alone instead; why the global router detours was not found.
- The trunk stage routes the trunks alone without the trunk rule, since
  with it the global router's edge-usage check (GRT-0228) stopped that route
  on run r49's five level-5 heap trunks. Why five trunks of one rule give a
  usage of 1,000 on one M6 edge was not found; the guides of a trunk that
  takes its route alone no longer reserve the rule's spacing.
- The trunk stage's first routing leaves 39 stray trunks on run r66's
  global routes, each with M4 jogs in the pin window of another trunk net,
  since the windows are openings that every net may use. The repair rounds
  carry that work: in r66 ten rounds of 1 to 135 s took 39 to 0. A
  round holds the other trunks as special nets with copies of their wires;
  the copies read no minimum-area patch, so a held landing or stub below
  minimum area is grown at both ends instead, which may keep a batch net
  farther from it than needed. The round clears the pin access of every
  cell before it routes, since the router crashed writing it back with the
  held trunks special; why it crashes there was not found. The rounds stop
  after round 12 whatever is left.
- The spacing moves trunk cells after the clock-tree stage's last repair
  and after the global-route stage's first repairs. The global-route stage
  repairs setup and hold once more after its legalization, spacing and
  reroute (r54 ended at -52.0 ps without it, r56 at -9.1 ps with it), and
  then repairs transitions on its final routes, but no setup or hold
  repair follows those last buffers and their legalization: r59 ends the
  stage at -10.8 ps of setup at SS and +0.8 ps of hold at FF, and the
  routed-database stage's Vt swaps take up the rest.
- The global-route stage repairs transitions on its final routes at most
  three times, each followed by a legalization and reroute. If the third
  still changes the design, the routes after it are not repaired again; the
  stage's summary then counts the transition, capacitance and fanout
  violations left (r59: one repair, then none found, and 0 left).
- The clock nets are sized for their transition on the placement estimate
  with 20 ps of room to the 90 ps limit. In the clock-tree stage the pass
  reads the slow level-5 gate nets low, while a query in the same session
  just after it reads them at up to 104.8 ps (trial r59e); why was not
  found, so the global-route stage's pass is the one that sizes them, and
  the clock-tree stage's repairs time the tree before that sizing. The
  largest gate, ICGx5, leaves one level-5 net at 70.4 ps on the estimate
  in r59.
- The fanout limit of 32 stands for the pin wiring that the global-route
  estimate leaves out; how much that wiring adds on a net of 32 loads was
  not measured; run r60 tried 24 and was stopped in its trunk stage.
- The far-register split and its checks after each legalization move or
  add leaf buffers by distance alone, up to three passes a legalization;
  where the third pass still moves a buffer, the reach after the last
  legalization is not checked again. In run r66 the global-route stage's
  checks found nothing to move, and the worst register clock pin read
  39.8 ps at TT against 60 ps.
- The routed-database stage's delay cells are chosen with no parasitics on
  the nets that they change, since the session reads the routed
  extraction from a file and the estimator aborts there; the stage's
  extraction after routing is the first to time them. In run r66 two
  endpoints got one HB1xp67 each and the extracted hold at FF read
  +5.0 ps. Its detailed routing runs over the whole block (13 minutes in
  r66). The extractor orders every net's wiring into joined paths and
  drops the routing patches, so the stage writes its database before its
  last extraction; any later step that extracts and then writes the
  database would lose them again. Why the global-route stage's first hold
  repair stops with RSZ-0064 was not traced.
- The leaf buffers for far registers go only where a register is more than
  20 um from its leaf buffer. r51's slowest leaf branch was 26 um long, so
  a leaf net whose route detours within 20 um is not caught, and no check
  before sign-off reads the clock transition on the routed wires.
- The hold-cell recovery judges a change by the slacks at the cell's loads
  and its driver with placement parasitics, and the global-route stage can
  only take out BUFx2 there, since the delay cells are not freed in it.
- The flow times both corners in one session, and OpenSTA's derates have no
  corner, so its hold repair sees the slow corner's 1.10 clock derate at FF
  where sign-off uses 1.08. A session with a scene and a mode for each
  corner gives each its own derates, but it was only tried by hand. The
  port-budget procedures of the sign-off SDC would need their record of
  reference-pin input delays kept by mode.
- The macro inputs still had 1,172 hold cells on their worst paths in
  release 1.2, whose hold cells release 1.3 keeps, since the heap macros'
  inputs have too little setup to clock the macros earlier.
- Apart from the delay cells for hold, the routed-database stage changes
  Vt only. With resizing and buffering
  on, its detailed routing left 504 violations after 64 passes (run r22),
  so transitions are repaired after global routing, and a transition that
  the global-route estimates pass and the routed wires miss stays a miss.
  A split of such nets (scripts/unused/eco_split.tcl, the stage at commit
  da52f87) mended run r57's 40 pins in trial r57s (worst 154.8 ps at SS),
  but after the stage's detailed routing OpenDB wrote every net's wiring in
  another form, and sign-off read that layout with 7 M2 wires missing from
  the GDS, DRC errors and routing-rule errors that r57's layout did not
  have; the flow no longer holds the split. That stage wrote its database
  after extracting the routed wires, which in run r66 dropped the routing
  patches and left short path ends that the stream lost; the split was not
  run again to see whether that was the whole cause.

Runs and checks
---------------

- In run r28 the clock-layer and targets checks failed before their failing
  cases ran. Both sets of failing cases were then run by hand on r28's
  database (``make test-check-clock-layers test-check-targets``), and each
  failed on its bad input as it must. ``make signoff`` now runs each check's
  failing cases as a step of its own, and in run r30 every set ran and
  failed on its bad input.
- Release 1.4's run r66 did not start from an empty build folder: its
  clone started with a copy of run r65's, which had (commit 5c643a7), so
  synthesis, floorplan and placement are r65's, whose inputs' contents
  are the same; every stage from the clock tree on ran in r66, and its
  routed repair and every stage after it ran four times, as the flow was
  mended between the tries (see *Runs*, "r65 and r66"). A build of commit
  18c4d0b from an empty folder was not made. Release 1.3 is commit
  e73a77b, release 1.2 commit 3d95e64, and release 1.1 commit a529870,
  whose flow is that of commit fbb68dd; none of them was rebuilt during
  runs r47 to r66.
- Release 1.3's run r46 ran on CPUs 7 to 14, release 1.2's run r43 on CPUs
  0 to 7, and r39 and r40 side by side on CPUs 7 to 14 and 0 to 6. Each
  stage pins its own thread count, so the split changes only the run time;
  r46's placement, clock tree, global routes and first trunk routing equal
  r43's byte for byte.
- Run r28's checkout was moved from commit ad34dd8 to fbb68dd during global
  routing. Only ``flow/lib/drt_trunks.tcl`` differs between the two commits,
  and it is an input of trunk routing alone, so a clean build of fbb68dd
  would run the same stages. That build was not made.
- The floorplan check's scan failing cases take their flop names from the
  last chain report, which ``make signoff`` rewrites after the clock tree, so
  there they edit other flops than they name. In CI they edit the flops they
  name.
