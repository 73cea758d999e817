# wfq

wfq is the weighted fair-queue scheduler of an exchange order-gateway ASIC. It
takes message descriptors from eight 25 GbE client ports, gives each message a
finish tag from the weight of its session, and hands the messages to the
100 GbE egress in tag order, one every two cycles at 850 MHz. It is one flat
block on ASAP7 with a session table in four SRAM macros and a pipelined binary
min-heap of 1,023 entries, whose lower four levels sit in eight more macros.

![Routed layout of wfq, run r28, filler hidden](doc/images/route.png)

![Placement of wfq, runs r28, r30 and r34, whose placement databases are the same](doc/images/place.png)

**Release 1.1 stays the release.** The release is commit a529870, tagged
`v1.1`, run r28, and it is signed off. This commit is not a new release and
carries no tag. Its flow is that of commit 58e8790, on which run r34 ran,
and differs from release 1.1's in the clock-tree stage: the kit's delay cells
serve as hold buffers, delay buffers above the ungated register trees are
taken out to balance them against the gated ones, and the scan chains take
the leaves in the order of the clock tree. The commits after 58e8790 add
records and documents, and a change to the routed-database stage that run
r35 showed to abort and that is reverted. The RTL is frozen at commit c9f7852. Release 1.0
(tag `v1.0`, run r25) differs from release 1.1 in the detailed routing and
in the Vt swaps that follow it.

**Run r34, of this commit's flow, is signed off but not released.** r34 is
`SIGNOFF_ARGS=--record make signoff` on a clean checkout of commit 58e8790
with an empty build folder, and the checkout was not moved during the run.
`signoff run signoff/wfq.toml` reads **SIGNOFF PASS** in both modes at
every corner, with the aged derates and the die-area goal, and `signoff run
signoff/wfq.toml --release` on its checkout and build reads SIGNOFF PASS as
well. It places 55,303 cells with 3,400 hold cells (release 1.1: 58,704 and
6,767), at 79.04 mW (79.09). Its margins are smaller: setup +5.5 ps (+10.2)
and hold +1.97 ps (+5.0). A release had to keep release 1.1's margins, or
trace each loss and stay above +5 ps of setup and +2 ps of hold, and every
own check that passes in release 1.1 had to pass. Hold misses that bar by
0.03 ps, and one clock pin misses the 90 ps transition target that release
1.1 meets, so release 1.1 stays. The losses are traced in
[runs/runs.rst](runs/runs.rst), "r32 to r35". The hold miss is one
ungated-to-ungated path of the heap across two branches of the register
tree, with no hold cell, which the routed-database stage read at +0.1 ps
with the flow's derates and left, since that stage repairs hold only below
0 ps.

Two items of the requirements stay open, both judged by the project's own
checks and listed in [signoff/pending](signoff/pending):

- the clock-layer check reads 70 violations on 30 of 230 trunk nets in
  release 1.1, not 0 (r34: 57 on 28 of 228); the best figure so far is 44 on 17,
  from run r30, which is not released;
- release 1.1 places 58,704 standard cells, against about 47,000; r34
  places 55,303, with 3,400 hold cells.

The release bars cover sign-off's checks only; the two items above are the
project's own checks and stay open. r34 also misses the clock transition
target at one pin (94.8 ps at SS against 90 ps, on a trunk net that the
trunk stage routed with a detour on M5).

The fourth clock-layer attempt, on branch `trunk-cells` (commit 1d6fa76,
run r30), reads 44 violations on 17 nets but was not released for its
smaller setup and hold margins and 16 clock pins over 90 ps.

The hold work started from a table of the hold repair's work (`make
hold-table`, runs/r28/hold-table.txt). On release 1.1's clock tree 2,882
endpoints missed the repair margin at FF. Most pay about 31 ps of clock
derate, because their two clocks part near the root. The macro inputs, which
need 50 ps of hold and were clocked 28 ps after their launching registers,
carried 42% of the delay to add, and the paths from gated to ungated
registers 34%. Every one of release 1.1's hold cells was a BUFx2, because
the resizer takes hold buffers from the least leaky Vt only and the flow had
freed the delay cells in another. Five fixes were tried. Three are kept (the
delay cells in RVT, the balance, the scan order), and two were dropped after
a review of the change (a macro clock lead and the fast corner's derate in
hold repair; design review R23 to R29).

## Targets and results

Figures come from run r28, release 1.1 (RTL of commit c9f7852, `make
signoff` on a clean checkout, flow of commit fbb68dd): the sign-off report
where the row says sign-off, the project's own checks where it says own
check. Status is release 1.1's. The column r34 gives run r34 of this
commit's flow (commit 58e8790, signed off, not released), read the same
way. Power, IR drop and the macros' timing at
SS and FF rest on the macros' typical-only views and the specification's
macro powers, so they are estimates. The runs are in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Status | Source | r34 |
|---|---|---|---|---|---|
| Core clock at SS, aged | 1.176 ns | setup +10.2 ps, the worse of both modes, after Vt swaps on the routed database (before them -31.0 ps) | closed | r28 sign-off | +5.5 ps (before the Vt swaps -29.9 ps) |
| Hold at SS, TT and FF | no violation | +5.0 ps, at FF, the worst of all corners | closed | r28 sign-off | +1.97 ps, at FF |
| Throughput | at least 425.0 M messages/s | 425.17 | closed | sign-off bench, workload | 425.17 |
| Arrival to eligible | at most 12 cycles | 8 edges | closed | sign-off bench; own check of its figure | 8 edges |
| Synthesized cells | at most 76,000 | 50,325 | closed | r28 sign-off | 50,325 |
| Placed cells | about 47,000 | 58,704 without the 3,490 taps; hold buffers (6,767) and the placement's repair buffers (6,925) add most; the table by origin is in the specification | open | r28 own check | 55,303 (hold cells 3,400) |
| Outline | 3:2 at 56%, die 24,720 to 25,150 um2 | core 190.782 x 127.170 um, 55.97% counted with the scan flops and taps; die 24,953 um2 | closed | r28 sign-off goal, own check | same |
| SLVT share | at most 32% | 9.8% | closed | r28 own check | 10.5% |
| Global route overflow, routing | none | overflow 0; 0 violations after 14 passes; 0 opens, 0 shorts | closed | r28 flow, r28 sign-off | overflow 0; 0 violations after 9 passes |
| DRC, LVS | clean | pass | closed | r28 sign-off | pass |
| Scan | 16 chains, balanced within a domain to one flop | 15 core-clock chains of 660 and 661, one fabric-clock chain of 86; shift simulation of the routed netlist passes on every chain | closed | r28 own check | pass |
| Core reset from random macro contents | every stale handle cleared | the routed netlist clears all 12 macros and delivers only new handles; fails with the heap clear skipped | closed | r28 own check | pass |
| Data transition | 160 ps | worst 155.2 ps at SS, 134.4 ps at TT, 138.8 ps at FF | closed | r28 sign-off | 156.0 ps at SS, 148.4 ps at TT, 146.7 ps at FF |
| Clock transition | 90 ps at SS, 60 ps at TT | 88.8 ps at SS, at the input of the `clk` port buffer; 58.8 ps at the register and macro pins; TT 34.1 ps | closed | r28 own check, sign-off | 94.8 ps at SS at `clkbuf_leaf_13_clk/A`, one pin over 90 ps, a miss; 58.5 ps at the register and macro pins; TT not read |
| Port-register skew, core clock | 58.8 ps | 19.2 ps at SS | closed | r28 sign-off | 12.2 ps |
| Port buffers | a buffer at every port | pass | closed | r28 sign-off | pass |
| Clock trunks on M5 to M7 | 0 violations | 70 violations on 30 of 230 trunk nets: wire or vias on M2 to M4 beyond the 0.384 um window at their pins (r25: 350 on 134; r20: 511 on 224 of 355) | open | r28 own check | 57 violations on 28 of 228 trunk nets |
| Static IR drop | 2% per rail | VDD 1.35%, VSS 1.31%, both at the level-6 macros (estimate) | closed | r28 sign-off | VDD 1.35%, VSS 1.31% |
| Power | from the workload | 79.09 mW at TT (estimate) | for the record | r28 sign-off | 79.04 mW |
| Bench, coverage, mutants | pass | pass | closed | sign-off, run function | pass |

The clock-layer miss has had four attempts. In the first, the clock gates
drive their leaf buffers without the root buffer that the tree builder put
beside each gate, which removed 125 two-pin trunk nets (kept; 511 to 350
violations). In the second, run r26, M5 kept single spacing in the trunk
rule; that gave 331 violations and was not kept. The third found the cause
in the detailed router, which leaves the guides wherever a lower layer is
shorter: routed alone, with every other net hidden, the trunks still gave
374 violations. The flow now routes the trunks first and alone, with M2 to
M4 closed outside a window of 0.36 um at each trunk pin (kept; 350 to 70
violations). The fourth started from a table of r28's 70 violations
(`make clock-layer-table`, runs/r28/clock-layer-table.txt): 13 of the 30
nets failed at the same cell's output pin 0.10 to 0.12 um from the input,
16 at a trunk pin of another net nearby, and 3 had an M5 strap within
0.15 um. It gave the trunk buffers cells with their pins 0.24 um apart, and
padded, spread and moved the trunk cells off the straps (branch
`trunk-cells`, run r30: 44 violations on 17 nets, not released).
What limits r30's count: trunk pins that the last legalization moved back
beside a strap, a clock gate's input and output 0.114 um apart, and nets
that drop from M5 to M4 inside another net's pin window, which the trunk
stage must leave open to every net.

## RTL freeze

The RTL was frozen at commit c9f7852, after the read data register of the heap
(design review R18). The frozen RTL synthesizes to 50,337 cells of 6,953.2 um2
with 5,794.2 um2 of macros. With its flops swapped for their scan twins, it
has 7,682.2 um2 of cells, which gives a core of 190.782 x 127.170 um and a die
of 192.942 x 129.330 um at 55.97% starting utilization and 3:2. From here on,
an RTL change needs a reason from a report, a review or a failing test.

## Known weaknesses

- Mutants that the bench does not catch: an inverted middle bit of the egress's
  V difference, whose sign alone is used (equivalent, but the prover does not
  always decide it in time); the macro enable in test mode; equality and order
  bits of a few compares in the heap chain and the level-0 step, which act
  only between near-equal tags; and `hresp` during a fabric reset that meets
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
- The grid was chosen with a drop analysis in OpenROAD that was run by hand
  and is not committed; only sign-off's figures of runs r18, r20, r25 and
  r28 stand for the grid. Where the fine M5 straps over a macro only partly
  overlap one of its M4 supply pins, the grid builder places no via there (311 warnings
  PDN-0110 in the floorplan stage), and sign-off's grid check passes.
- In release 1.1 the clock-layer check fails on 30 trunk nets whose climb
  to M5 passes through the window of a neighbouring trunk pin and lands
  beside its own pin. The detailed router has no per-net layer limit, so the flow holds the
  trunks to M5 to M7 only through obstructions in a routing stage of their
  own.
- The trunk stage hides every other signal net by making it a special net
  for that session, and the detailed routing of the other nets then keeps the
  trunk wires only because the trunks have no guides there. Both rest on how
  this OpenROAD version's detailed router treats special nets and nets with
  wires, and a newer router may route the trunks again.
- Hold is met by 5.0 ps at FF in release 1.1 and by 1.97 ps in r34. Flat
  timing at a top can read hold a few ps worse than the block alone, and
  neither margin covers it. The routed-database stage swaps Vt only on hold
  paths under 0 ps in the flow's view; taking them under the 5 ps margin
  aborted the stage in OpenSTA (run r35).
- The flow times both corners in one session, and OpenSTA's derates have no
  corner, so its hold repair sees the slow corner's 1.10 clock derate at FF
  where sign-off uses 1.08. A session with a scene and a mode for each
  corner gives each its own derates, but it was only tried by hand: the
  port-budget procedures of the sign-off SDC would need their record of
  reference-pin input delays kept by mode.
- The macro inputs still take about 1,200 hold cells in r34, since the
  heap macros' inputs have too little setup to clock the macros earlier.
- The routed-database stage changes Vt only. With resizing and buffering on,
  its detailed routing left 504 violations after 64 passes (run r22), so
  transitions are repaired after global routing, and the stage moves a
  driver to a faster Vt where a pin still misses.
- In run r28 the clock-layer and targets checks failed before their failing
  cases ran. Both sets of failing cases were then run by hand on r28's
  database (`make test-check-clock-layers test-check-targets`), and each
  failed on its bad input as it must. `make signoff` now runs each check's
  failing cases as a step of its own, and in run r30 every set ran and
  failed on its bad input.
- This commit's flow is r34's (commit 58e8790). Release 1.1's flow is at
  tag `v1.1`; a rebuild of it from that tag was not made in this round.
- Run r28's checkout was moved from commit ad34dd8 to fbb68dd during global
  routing. Only `flow/lib/drt_trunks.tcl` differs between the two commits,
  and it is an input of trunk routing alone, so a clean build of fbb68dd
  would run the same stages; that build was not made.
- The floorplan check's scan failing cases take their flop names from the
  last chain report, which `make signoff` rewrites after the clock tree, so
  there they edit other flops than they name. In CI they edit the flops they
  name.

## What you need

- `signoff`, the sign-off command of this machine. Only its verdict SIGNOFF
  PASS counts as signed off.
- Yosys with `read_slang`, OpenROAD, KLayout's Python module (`$PYTHON_EXE`),
  Verilator, Icarus Verilog, Python 3 and the ASAP7 platform in
  `$FLOW_HOME/platforms/asap7`.

## Test command

```
make test
```

It runs the reference models, `signoff run signoff/wfq.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement
(which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply), `signoff run --early` on the
globally placed database, and the floorplan and scan-chain check with its
failing cases. It ends with a line
`test: N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the tag and heap reference models against a plain priority queue |
| `make bench` | the top-level bench on the RTL through `signoff` |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-trunks`, `flow-route`, `flow-eco`, `flow-final` | the flow in `build/flow`, each stage from the last one whose inputs changed; `flow-trunks` routes the clock trunks alone, `flow-eco` extracts the routed wires and swaps Vt along the paths that miss |
| `make gds`, `make views` | the GDS, and the hand-off views in `build/views` (LEF, Liberty and SPEF for SS and FF, netlists, SDC of each mode, GDS) |
| `make signoff` | the flow to GDS, `signoff run signoff/wfq.toml` and every own check below, each check and its failing cases as steps of their own |
| `make check-floorplan`, `test-check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, layers and scan chains, and its failing cases |
| `make check-scan`, `test-check-scan` | scan shift simulation of the final netlist through every chain, and a broken chain |
| `make check-reset`, `test-check-reset` | core reset of the final netlist in Icarus from random words in all 12 macros, with a full heap before the reset, and a run whose heap macros keep their contents |
| `make count-cells` | placed standard cells of the final database by origin: units, scan, clock tree, hold, ports and repair, with the hold buffers by what they delay |
| `make read-back-views`, `test-read-back-views` | every hand-off view read back in OpenROAD and KLayout, with the model's port timing against the block's, and a truncated model, where it must stop |
| `make check-clock-layers`, `test-check-clock-layers` | clock trunk wire outside M5 to M7 on the routed database, and a trunk forced onto M3 |
| `make clock-layer-table` | for each trunk net that the clock-layer check fails, the pin where it leaves the trunk layers, the nearest competing trunk pin and its gap, the M5 strap beside it and the trunk stage's window there (a diagnosis aid, which passes nothing) |
| `make hold-table` | the hold misses of the clock tree before hold repair, by class, with their slack taken apart into data path, hold time, skew after the common point, derates and uncertainty, and the sign-off slack of every routed path that a hold cell delays (a diagnosis aid, which passes nothing; it reads the sign-off parasitics of `make signoff`) |
| `make check-targets`, `test-check-targets` | placed cells, utilization, SLVT share, pin sides, clock transition, port-register skew and latency |
| `make test-longlife` | the long-life setup script, which must stop on each looser input |
| `tests/xprop/run.sh` | four-state reset check of the RTL in Icarus |
| `tests/heap/run.sh`, `tests/tag/run.sh`, `tests/ingress/run.sh`, `tests/control/run.sh` | unit benches |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | top-level bench and the macro models |
| `model/` | reference models of the tag arithmetic and the heap pipeline |
| `constraints/` | SDC by clock and interface, one top file a mode (`func`, `shift`) |
| `flow/` | the flow library (`flow/lib`) and the settings of wfq (`flow/wfq`), driven by `flow/flow.mk` |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and their records |
| `tests/` | unit benches, the four-state check and test inputs (`tests/cases`) |

Build results go to `build/`, which is not committed.
