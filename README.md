# wfq

wfq is the weighted fair-queue scheduler of an exchange order-gateway ASIC. It
takes message descriptors from eight 25 GbE client ports, gives each message a
finish tag from the weight of its session, and hands the messages to the
100 GbE egress in tag order, one every two cycles at 850 MHz. It is one flat
block on ASAP7 with a session table in four SRAM macros and a pipelined binary
min-heap of 1,023 entries, whose lower four levels sit in eight more macros.

![Routed layout of wfq, release 1.4 (run r66), filler hidden](doc/images/route.png)

## Release

**Release 1.4 is the release, and the requirements' completion criterion
is met for the repaired RTL:** sign-off passes in both modes with the aged
derates, and the clock-layer check reads 0 violations. Its RTL is that of
commit 82b02ab, and its flow and constraints are those of commit 18c4d0b,
which run r66 built with `SIGNOFF_ARGS=--record make signoff`.
`signoff run signoff/wfq.toml` reads **SIGNOFF PASS** in both modes at
every corner, with the aged derates and the die-area goal, and so does
`signoff run signoff/wfq.toml --release`. r66's clone started with a copy
of run r65's build folder, which had started empty (commit 5c643a7):
synthesis, floorplan and placement kept r65's databases, whose inputs'
contents are the same, and every stage from the clock tree on ran in r66.
The figures below are r66's unless a row says otherwise. The placed-cell
count stays above the requirements' size of about 47,000 (see below).

The repaired RTL mends a fault of release 1.3: when the fabric reset falls
in the first data cycle of a `WEIGHT` write, release 1.3's RTL passes to the
core, as a weight, what a master in reset drives on `hwdata`. Commit
82b02ab loads the register crossing's payload at the start edge, raises
the core request two `hclk` edges later, and drops a start that the fabric
reset has caught by then, so that a cut weight write completes in whole or
not at all (*wfq interface*, Fabric reset). The top-level bench's fabric
reset test fails on release 1.3's RTL and passes on the repaired one, on
the RTL and in the gate-level runs of r66's synthesized and final netlists.

The flow of release 1.4 differs from release 1.3's in the clock tree, the
global-route stage, the trunk stage, the routed-database stage and the
stream:

- Registers more than 20 um from their leaf buffer get one of their own;
  where every register of a leaf net is far, the largest group keeps the
  net's buffer, moved among them. The reach is checked again after the
  clock-tree stage's last legalization and after each of the global-route
  stage's four (commits d3775cc, 8c3295e, d6edff4 and 760708f). The worst
  register clock pin reads 39.8 ps at TT against 60 ps (release 1.3:
  42.4 ps; run r64, with one check only: 82.1 ps).
- Every clock cell keeps its trunk pins 0.5 um from other nets' trunk pins
  and 0.15 um from the M5 straps (commit 9b3fa0b). The clock-tree and
  global-route stages size up the driver of every clock net over 70 ps at
  SS on the placement estimate, and the global-route stage repairs setup
  and hold again after its last legalization and reroute, then repairs
  transitions on its final routes until a repair finds nothing; from the
  clock tree on, the transition repairs keep every net within 32 loads
  (commits e4c9ea5 to df1cbbf and f8eccb3).
- The trunk repair rounds hold every trunk outside the batch as fixed
  metal and take into one batch no two nets whose wires cross each other's
  windows (commits 8cb4a2a to e89c4a1): in r66 they took 39 stray trunks
  to 0 in ten rounds of 1 to 135 s.
- Where hold at FF still misses after the Vt swaps, the routed-database
  stage puts delay cells before the endpoints under the 5 ps hold margin,
  legalizes only them and routes only their nets, and writes its database
  before the extraction that reports the repaired timing, whose wire
  ordering drops the routing patches (commits 760708f, b71d13a and
  18c4d0b). In r66 two endpoints got one HB1xp67 each; one is the
  tag-table write-data input that run r64 missed by 3.55 ps and run r65
  by 1.76 ps.
- The stream writes again as boxes the short wire ends that KLayout's DEF
  reader joins away, and counts stacked vias (commits 3c54903 and
  3ac5620).
- Placement rebuilds the `scan_en` tree after global placement (commit
  bc0399f), and the trunks' route alone is made without the trunk rule
  (commit be5554b). The split of nets that still miss their transition
  after routing is kept in scripts/unused/eco_split.tcl, outside the flow
  and CI, and runs in the routed-database stage of commit da52f87.

The runs are in [runs/runs.rst](runs/runs.rst), "r54 and r55" to "r65 and
r66". The layout before r66, run r65 (flow of commit 5c643a7), missed hold
at FF by 1.76 ps on one endpoint; run r64 (flow of commit e89c4a1) missed
it by 3.55 ps and the clock transition at TT at one pin (82.1 ps).

Release 1.3 (commit e73a77b, run r46) has the RTL before commit 82b02ab.
Release 1.2 stays buildable from commit 3d95e64, and release 1.1 from
commit a529870; none of them was rebuilt in this round. Commit 1587bcb
(run r39) was named release 1.2 at first, in the README from commit
dcb6b96 on; it missed the clock-layer bar of 57 with 64, and is not
released.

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
| 1.4 | 1adee2b | r66, 18c4d0b | SIGNOFF PASS, `--release` PASS | the repaired RTL of commit 82b02ab (fabric reset during a `WEIGHT` write); leaf reach checked after every legalization, delay cells for hold after routing: 0 clock-layer violations, setup +5.70 ps, hold +4.29 ps, TT clock transition 39.8 ps, 55,949 placed cells |

## Targets and results

Figures come from run r66, release 1.4 (RTL of commit 82b02ab, `make
signoff` on a clone of commit 18c4d0b): the sign-off report where the row
says sign-off, the project's own checks where it says own check. Power,
IR drop and the macros' timing at SS and FF rest on the macros'
typical-only views and the specification's macro powers, so they are
estimates. The runs are in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Status | Source |
|---|---|---|---|---|
| Core clock at SS, aged | 1.176 ns | setup +5.70 ps, the worse of both modes, after Vt swaps on the routed database (before them -25.9 ps) | closed | r66 sign-off |
| Hold at SS, TT and FF | no violation | +4.29 ps, at FF, the worst of all corners | closed | r66 sign-off |
| Throughput | at least 425.0 M messages/s | 425.17 | closed | sign-off bench, workload |
| Arrival to eligible | at most 12 cycles | 8 edges | closed | sign-off bench; own check of its figure |
| Synthesized cells | at most 76,000 | 50,236 | closed | r66 sign-off |
| Placed cells | about 47,000 | 55,949 without the 3,490 taps; the placement's repair buffers and the hold cells add most; the table by origin is in the specification (release 1.3's) | open | r66 own check |
| Outline | 3:2 at 56%, die 24,720 to 25,150 um2 | core 190.782 x 127.170 um, 55.95% counted with the scan flops and taps; die 24,953 um2 | closed | r66 sign-off goal, own check |
| SLVT share | at most 32% | 10.8% (6,020 of 55,949 cells) | closed | r66 own check |
| Global route overflow, routing | none | overflow 0; 0 violations after routing and after the routed repair's routing; 0 opens, 0 shorts | closed | r66 flow, r66 sign-off |
| DRC, LVS | clean | pass | closed | r66 sign-off |
| Scan | 16 chains, balanced within a domain to one flop | 15 core-clock chains of 660 and 661, one fabric-clock chain of 86; shift simulation of the routed netlist passes on every chain | closed | r66 own check |
| Core reset from random macro contents | every stale handle cleared | the routed netlist clears all 12 macros and delivers only new handles; fails with the heap clear skipped | closed | r66 own check |
| Data transition | 160 ps | worst 148.5 ps at SS, 137.2 ps at TT, 136.2 ps at FF | closed | r66 sign-off |
| Clock transition | 90 ps at SS, 60 ps at TT | 88.8 ps at SS, at the input of the `hclk` port buffer; 57.4 ps at the register and macro pins; TT 39.8 ps at the register pins | closed | r66 own check, sign-off |
| Port-register skew, core clock | 58.8 ps | 27.8 ps at SS | closed | r66 sign-off |
| Port buffers | a buffer at every port | pass | closed | r66 sign-off |
| Clock trunks on M5 to M7 | 0 violations | 0 violations on 238 trunk nets, every clock net that feeds a buffer, inverter or clock gate, after ten routings of the trunk stage | closed | r66 own check |
| Static IR drop | 2% per rail | VDD 1.35%, VSS 1.31%, both at the level-6 macros (estimate) | closed | r66 sign-off |
| Power | from the workload | 79.19 mW at TT (estimate) | for the record | r66 sign-off |
| Bench, coverage, mutants | pass | pass | closed | sign-off, run function |

## What is open

Each open item has a row in [signoff/pending](signoff/pending):

- The block places 55,949 standard cells on release 1.4's layout (run
  r66), against about 47,000, judged by the project's own check. It is a
  size target, not part of the completion criterion.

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
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-trunks`, `flow-route`, `flow-eco`, `flow-final` | the flow in `build/flow`, each stage from the last one whose inputs changed; `flow-trunks` routes the clock trunks alone, writes `reports/trunk_lengths.txt` and routes again, in rounds of their own, the trunks that stray below M5, `flow-eco` extracts the routed wires, swaps Vt along the paths that miss and, where hold still misses at FF, puts delay cells before the endpoints under the hold margin and routes them |
| `make gds`, `make views` | the GDS, and the hand-off views in `build/views` (LEF, Liberty and SPEF for SS and FF, netlists, SDC of each mode, GDS) |
| `make signoff` | the flow to GDS, `signoff run signoff/wfq.toml` and every own check below, each check and its failing cases as steps of their own; the sign-off step passes on SIGNOFF PASS, or on SIGNOFF OPEN, where every failed item has a row in `signoff/pending`; an own check that misses fails its step whether or not it has a row, so on run r66's layout the targets step fails on the size |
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