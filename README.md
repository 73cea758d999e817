# wfq

wfq is the weighted fair-queue scheduler of an exchange order-gateway ASIC. It
takes message descriptors from eight 25 GbE client ports, gives each message a
finish tag from the weight of its session, and hands the messages to the
100 GbE egress in tag order, one every two cycles at 850 MHz. It is one flat
block on ASAP7 with a session table in four SRAM macros and a pipelined binary
min-heap of 1,023 entries, whose lower four levels sit in eight more macros.

![Routed layout of wfq, release 1.3 (run r46), filler hidden](doc/images/route.png)

## Release

**Release 1.3 is the release, and the requirements' completion criterion
is met for its RTL:** sign-off passes in both modes with the aged derates,
and the clock-layer check reads 0 violations. Its flow, constraints and RTL
are those of commit e73a77b, which run r46 built with `SIGNOFF_ARGS=--record
make signoff` from a clean checkout and an empty build folder, not moved
during the run. `signoff run signoff/wfq.toml` reads **SIGNOFF PASS** in
both modes at every corner, with the aged derates and the die-area goal,
and so does `signoff run signoff/wfq.toml --release`. The figures below are
r46's unless a row says otherwise. The placed-cell count stays above the
requirements' size of about 47,000 (see below).

**The current commit is not signed off.** Release 1.3's RTL passes to the
core, as a weight, what a master in reset drives on `hwdata` when the fabric
reset falls in the first data cycle of a `WEIGHT` write (see What is open).
Commit 82b02ab repairs the RTL: the register crossing raises the core
request two `hclk` edges after a core access starts, and drops it if the
fabric reset has asserted by then. The top-level bench's fabric reset test
fails on release 1.3's RTL and passes on the repaired one, and `signoff run
signoff/wfq.toml --only lock,design,bench,coverage,mutants` passes on the
current commit. **The repaired RTL has no signed-off layout.**

The last finished layout is run r64, the flow of commit e89c4a1 with the
repaired RTL, built from an empty build folder to GDS with 0 routing
violations and signed off with `SIGNOFF_ARGS=--record make signoff`. The
current commit's flow differs from it in the clock-tree stage alone
(commit d6edff4, below), and no layout of that flow has been routed.
`signoff run signoff/wfq.toml` on r64 read **SIGNOFF FAIL** with 26
groups passed: setup +6.52 ps, every data pin within its transition limit,
DRC, LVS, the routing rules, IR drop and the gate-level bench runs, the
fabric reset test among them. Its figures are recorded in
[runs/signoff.csv](runs/signoff.csv). The misses, each with a row in
[signoff/pending](signoff/pending):

- Hold at FF: -3.55 ps on one of 20,825 endpoints in each mode, a tag-table
  write-data register to its macro's `wd_in[57]`. The path already holds
  hold cells in RVT, the slowest Vt, so the routed-database stage's Vt
  swaps cannot slow it, and that stage adds no hold cells.
- Clock transition at TT: 82.1 ps against 60 ps at one of 10,002 register
  clock pins (89.0 ps at SS against 90). Legalization moved its leaf
  buffer 2.1 um after the far-register split had found the register
  19.9 um from it, 0.1 um within the 20 um reach. Commit d6edff4 checks
  the reach again after the clock-tree stage's last legalization.
- Of the project's own checks, the targets check misses the size with
  57,515 placed cells. The clock-layer check reads 0 violations on 238
  trunk nets, and check-scan, check-reset, count-cells, check-floorplan,
  the four-state check and every set of failing cases pass.

The figures are run r64's ([runs/runs.rst](runs/runs.rst), "r64",
runs/r64 and the picture
[doc/images/route_r64.png](doc/images/route_r64.png)). No `--release` run
or views were made of it. The layout before it, run r59 (flow of commit
a4e1a5c), missed the clock transition at TT at four pins of one leaf net
(80.3 ps) and the clock-layer bar (4 violations on 2 trunk nets).

The flow of the current commit differs from release 1.3's in the clock
tree, the global-route stage, the trunk stage, the routed-database stage
and the stream. Registers more than 20 um from their leaf buffer get one
of their own, checked again after the stage's last legalization; where
every register of a leaf net is far, the largest group keeps the net's
buffer, moved among them (commits d3775cc, 8c3295e and d6edff4). Every
clock cell keeps its trunk pins 0.5 um from other nets' trunk pins and
0.15 um from the M5 straps (commit 9b3fa0b); these mend run r51's slow
clock pins. The global-route stage repairs setup and hold again after its
last legalization and reroute (commit f8eccb3: -9.1 ps at SS on r56's
global routes, where r54 ended at -52.0 ps), and then repairs transitions
on its final routes until a repair finds nothing; from the clock tree on,
the transition repairs keep every net within 32 loads; and the clock-tree
and global-route stages size up the driver of every clock net over 70 ps
at SS on the placement estimate (commits e4c9ea5 to df1cbbf). The trunk
repair rounds route again, beside a net that stays stray, the held trunks
near its pins whose own pins keep the batch gap (commits 8cb4a2a to
bb24652), and hold every other trunk as fixed metal, with no opening in
the obstructions beside it, taking into one batch no two nets whose wires
cross each other's windows (commits 7cabe9b to e89c4a1): in r64 they took
35 stray trunks to 0 in eight rounds of 21 to 116 s. The routed-database
stage no longer holds the split of nets that still miss their transition;
the split is kept in scripts/unused/eco_split.tcl, outside the flow and
CI, and runs in the routed-database stage of commit da52f87 (commit
a4e1a5c). The stream counts stacked vias (commit 3ac5620). Commits bc0399f (the
`scan_en` tree rebuilt after global placement) and be5554b (the trunks'
route alone made without the trunk rule) also change the flow against
release 1.3. The runs are in [runs/runs.rst](runs/runs.rst), "r54 and
r55", "r56 and r57", "r58 to r60" and "r64". The clock-layer check judges every clock net that
feeds a buffer, inverter or clock gate (commit 55c1e9c); on release 1.3's
layout, rebuilt as run r47, it reads 0 violations on all 229 trunk nets.

Against release 1.2, release 1.3 routes the stray trunks again in repair
rounds until none is left, with a batch gap of 0.77 um, windows clipped
only at the other batch nets' pins, and M2 to M4 closed only near the
batch's guides. The clock-layer count falls from 4 to 0 and the trunk
stage from 54 to 36 minutes, with setup +6.11 ps (release 1.2: +5.70),
hold +5.62 ps (+5.62), 54,574 placed cells and 2,671 hold cells (the same)
at 78.97 mW (the same). The rounds, their times and the trials are told in
[runs/runs.rst](runs/runs.rst), "r44 to r46".

Release 1.2 stays buildable from commit 3d95e64, and release 1.1 from
commit a529870; neither was rebuilt in this round. Commit 1587bcb (run r39)
was named release 1.2 at first, in the README from commit dcb6b96 on; it
missed the clock-layer bar of 57 with 64, and is not released.

Every release and every signed-off flow that was not released is named by
its commit on main. The run of a release built the flow commit given beside
it, and the commits between that and the release commit change no file of
the flow, the constraints or the RTL.

| Release | Commit | Run, flow of commit | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 7f0bb7e | r25, cc135d9 | SIGNOFF PASS, `--release` PASS | first release: setup +5.5 ps, hold +1.5 ps, 350 clock-layer violations |
| 1.1 | a529870 | r28, fbb68dd | SIGNOFF PASS, `--release` PASS | clock trunks routed first and alone, which changes the detailed routing and the Vt swaps after it: 70 clock-layer violations, setup +10.2 ps, hold +5.0 ps |
| not released | 1d6fa76 | r30, 1d6fa76 | SIGNOFF PASS, `--release` PASS; not released for setup +5.7 ps, hold +1.6 ps and 16 clock pins over 90 ps | trunk buffers with their pins 0.24 um apart, trunk cells padded, spread and kept off the M5 straps: 44 clock-layer violations |
| not released | 58e8790 | r34, 58e8790 | SIGNOFF PASS, `--release` PASS; not released for hold +1.97 ps and one clock pin at 94.8 ps | hold repair at its causes: 3,400 hold cells, 55,303 placed cells, 57 clock-layer violations |
| not released | 379907d | r40, 379907d | SIGNOFF PASS; not released, since release 1.2 has fewer cells | r34's flow with the routed-stage hold swaps and the trunk detour rule: hold +5.47 ps, clock transition 88.7 ps, 57 clock-layer violations |
| not released | 1587bcb | r39, 1587bcb | SIGNOFF PASS, `--release` PASS; named release 1.2 at first, not released for 64 clock-layer violations over the bar of 57 | r40's flow with the hold-cell recovery: 2,671 hold cells, 54,574 placed cells, setup +5.36 ps, hold +5.62 ps |
| 1.2 | 3d95e64 | r43, 3d95e64 | SIGNOFF PASS, `--release` PASS | r39's flow with the trunk repair rounds: 4 clock-layer violations on 2 nets, setup +5.70 ps, hold +5.62 ps, 54,574 placed cells, 2,671 hold cells |
| 1.3 | e73a77b | r46, e73a77b | SIGNOFF PASS, `--release` PASS | repair rounds until no trunk strays: 0 clock-layer violations, setup +6.11 ps, hold +5.62 ps, 54,574 placed cells, 2,671 hold cells, trunk stage 36 min |

## Targets and results

Figures come from run r46, release 1.3 (RTL of commit c9f7852, `make
signoff` on a clean checkout of commit e73a77b): the sign-off report where
the row says sign-off, the project's own checks where it says own check.
Power, IR drop and the macros' timing at SS and FF rest on the macros'
typical-only views and the specification's macro powers, so they are
estimates. The runs are in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Status | Source |
|---|---|---|---|---|
| Core clock at SS, aged | 1.176 ns | setup +6.11 ps, the worse of both modes, after Vt swaps on the routed database (before them -16.8 ps) | closed | r46 sign-off |
| Hold at SS, TT and FF | no violation | +5.62 ps, at FF, the worst of all corners | closed | r46 sign-off |
| Throughput | at least 425.0 M messages/s | 425.17 | closed | sign-off bench, workload |
| Arrival to eligible | at most 12 cycles | 8 edges | closed | sign-off bench; own check of its figure |
| Synthesized cells | at most 76,000 | 50,325; the repaired RTL of commit 82b02ab: 50,248 (run r49) | closed | r46 sign-off, r49 flow |
| Placed cells | about 47,000 | 54,574 without the 3,490 taps; the placement's repair buffers (6,926) and the hold cells (2,671) add most; the table by origin is in the specification | open | r46 own check |
| Outline | 3:2 at 56%, die 24,720 to 25,150 um2 | core 190.782 x 127.170 um, 55.97% counted with the scan flops and taps; die 24,953 um2 | closed | r46 sign-off goal, own check |
| SLVT share | at most 32% | 10.4% | closed | r46 own check |
| Global route overflow, routing | none | overflow 0; 0 violations after 8 passes; 0 opens, 0 shorts | closed | r46 flow, r46 sign-off |
| DRC, LVS | clean | pass | closed | r46 sign-off |
| Scan | 16 chains, balanced within a domain to one flop | 15 core-clock chains of 660 and 661, one fabric-clock chain of 86; shift simulation of the routed netlist passes on every chain | closed | r46 own check |
| Core reset from random macro contents | every stale handle cleared | the routed netlist clears all 12 macros and delivers only new handles; fails with the heap clear skipped | closed | r46 own check |
| Data transition | 160 ps | worst 144.2 ps at SS, 141.6 ps at TT, 148.0 ps at FF | closed | r46 sign-off |
| Clock transition | 90 ps at SS, 60 ps at TT | 88.8 ps at SS, at the input of the `clk` port buffer; 58.4 ps at the register and macro pins; TT 42.4 ps | closed | r46 own check, sign-off |
| Port-register skew, core clock | 58.8 ps | 9.8 ps at SS | closed | r46 sign-off |
| Port buffers | a buffer at every port | pass | closed | r46 sign-off |
| Clock trunks on M5 to M7 | 0 violations | 0 violations on 229 trunk nets, every clock net that feeds a buffer, inverter or clock gate, after five routings of the trunk stage (release 1.2: 4 on 2; release 1.1: 70 on 30) | closed | r47 own check (release 1.3 rebuilt) |
| Static IR drop | 2% per rail | VDD 1.35%, VSS 1.31%, both at the level-6 macros (estimate) | closed | r46 sign-off |
| Power | from the workload | 78.97 mW at TT (estimate) | for the record | r46 sign-off |
| Bench, coverage, mutants | pass | pass | closed | sign-off, run function |

## What is open

Each open item has a row in [signoff/pending](signoff/pending):

- The fabric reset repair of commit 82b02ab has no signed-off layout.
  Release 1.3's layout has the RTL before it, in which a fabric reset that
  falls between the address phase of a `WEIGHT` write and the edge that ends
  its first data cycle lets the core store bits 7 to 0 of whatever `hwdata`
  carries at that edge: with `SESSION` 37 at weight 95, a write of 106 cut
  25 ps after its address phase, while the master in reset drove 0xE7, left
  the weight at 231. The rule of *wfq interface*, Fabric reset, that a cut
  weight write completes in whole or not at all, therefore holds on the
  repaired RTL and not on release 1.3's layout.
- The last finished layout of the repaired RTL (run r64, flow of commit
  e89c4a1) misses hold at FF by 3.55 ps on one endpoint and the clock
  transition of 60 ps at TT at one register clock pin (82.1 ps). The
  current commit's clock-tree stage checks the leaf reach again after
  legalization; no layout of it has been routed, and nothing in the flow
  yet mends the hold miss.
- The block places 57,515 standard cells on run r64's layout and 54,574 on
  release 1.3's, against about 47,000, judged by the project's own check.
  It is a size target, not part of the completion criterion.

The attempts at the open items are told in [runs/runs.rst](runs/runs.rst),
"Attempts at the open items", and the known weaknesses of the bench, the
layout, the flow and the runs are listed in
[doc/weaknesses.rst](doc/weaknesses.rst).

## RTL freeze

The RTL was frozen at commit c9f7852, after the read data register of the heap
(design review R18). The frozen RTL synthesizes to 50,337 cells of 6,953.2 um2
with 5,794.2 um2 of macros. With its flops swapped for their scan twins, it
has 7,682.2 um2 of cells, which gives a core of 190.782 x 127.170 um and a die
of 192.942 x 129.330 um at 55.97% starting utilization and 3:2. From here on,
an RTL change needs a reason from a report, a review or a failing test.

One change followed, at commit 82b02ab, for the failing fabric reset test
of the top-level bench (a fabric reset in the first data cycle of a
`WEIGHT` write stored a weight that nobody wrote): the register crossing
raises the core request two `hclk` edges later. The repaired RTL
synthesizes to 50,248 cells, and with its flops swapped for their scan twins
it has 7,679.6 um2 of cells, so the outline stays as it is (run r49).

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
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-trunks`, `flow-route`, `flow-eco`, `flow-final` | the flow in `build/flow`, each stage from the last one whose inputs changed; `flow-trunks` routes the clock trunks alone, writes `reports/trunk_lengths.txt` and routes again, in rounds of their own, the trunks that stray below M5, `flow-eco` extracts the routed wires and swaps Vt along the paths that miss |
| `make gds`, `make views` | the GDS, and the hand-off views in `build/views` (LEF, Liberty and SPEF for SS and FF, netlists, SDC of each mode, GDS) |
| `make signoff` | the flow to GDS, `signoff run signoff/wfq.toml` and every own check below, each check and its failing cases as steps of their own; the sign-off step passes on SIGNOFF PASS, or on SIGNOFF OPEN, where every failed item has a row in `signoff/pending`; an own check that misses fails its step whether or not it has a row, so on run r64's layout the targets step fails on the size |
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
| `doc/` | specification, interface, design review, integration notes and known weaknesses |
| `runs/` | the table of runs and their records |
| `tests/` | unit benches, the four-state check and test inputs (`tests/cases`) |

Build results go to `build/`, which is not committed.