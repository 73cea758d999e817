# wfq

wfq is the weighted fair-queue scheduler of an exchange order-gateway ASIC. It
takes message descriptors from eight 25 GbE client ports, gives each message a
finish tag from the weight of its session, and hands the messages to the
100 GbE egress in tag order, one every two cycles at 850 MHz. It is one flat
block on ASAP7 with a session table in four SRAM macros and a pipelined binary
min-heap of 1,023 entries, whose lower four levels sit in eight more macros.

![Routed layout of wfq, run r13, filler hidden](doc/images/route.png)

The design is not signed off. The RTL is frozen at commit c9f7852. Run r13
is `SIGNOFF_ARGS=--record make signoff` at commit 6cf9672: the flow to a
routed database with no detailed-routing violation, the repair stage on the
routed database, filler, DEF, netlist and GDS, then `signoff run
signoff/wfq.toml` in both modes at every corner and the project's own
checks. Its build folder already held the stages through detailed routing,
built from commit 8bddf21 with the same inputs (the flow of run r12, itself
`make signoff` on a clean checkout of commit b762d31). The repair stage now
swaps Vt along the failing paths, which changes no wire, and closed setup
and hold at sign-off: setup +7.2 ps at SS, hold +1.4 ps. Its resizing and
buffering with incremental routing is off (`eco_reroute 0`), since detailed
routing left 230 violations on the new cells' nets. r13 ended SIGNOFF FAIL
only on the pending row of setup and hold, which no longer fails and is now
removed. Open after r13: data and clock transitions, core-clock skew at two
port registers and static IR drop; they stand in
[signoff/pending](signoff/pending) and in the table below. The commit after
r13's records removes the `eco_repair` setting, which nothing read any
more, from flow/wfq/backend.tcl; a rebuild therefore starts again from the
clock tree, with no other input changed, and was not run. A denser power
grid and a clock buffer for each macro are on the branch `grid` and not in
this flow: the first try overflowed global routing and the second lost
setup there (runs r14 and r15).

## Targets and results

Figures come from run r13 (RTL of commit c9f7852, `make signoff` at commit
6cf9672, with the stages through detailed routing of the r12 flow): the
sign-off report where the row says sign-off, the project's own checks where
it says own check. The
runs are in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Status | Source |
|---|---|---|---|---|
| Core clock at SS, aged | 1.176 ns | setup +7.2 ps, the worse of both modes, after Vt swaps on the routed database (r12: -36.8 ps, TNS -1,501 ps) | closed | r13 sign-off |
| Hold at SS, TT and FF | no violation | +1.4 ps, the worst of all corners (r12: -5.3 ps at FF) | closed | r13 sign-off |
| Throughput | at least 425.0 M messages/s | 425.17 | closed | sign-off bench, workload |
| Arrival to eligible | at most 12 cycles | 8 edges | closed | sign-off bench; own check of its figure |
| Synthesized cells | at most 76,000 | 50,325 | closed | r13 sign-off |
| Placed cells | about 47,000 | 58,609 and 3,406 taps; the clock tree and hold buffers add most | open | r13 sign-off |
| Outline | 3:2 at 56% | core 185.112 x 123.390 um; 55.81% at the freeze figures, 59.44% once scan has swapped the flops | open | r13 own check |
| SLVT share | at most 32% | 10.7% (r12: 8.8%, before the Vt swaps) | closed | r13 own check |
| Global route overflow, routing | none | overflow 0; 0 violations after 5 passes; 0 opens, 0 shorts | closed | r13 flow, sign-off |
| DRC, LVS | clean | pass | closed | r13 sign-off |
| Scan | 16 chains of at most 600 flops | 16 chains; 15 core-clock chains of 660 and 661; shift simulation of the routed netlist passes on every chain | open | r13 own check |
| Data transition | 160 ps | 95 pins over at SS, worst 192 ps (r11: 126, 759 ps) | open | r13 sign-off |
| Clock transition | 90 ps at SS, 60 ps at TT | 170.5 ps at SS on 26 register and macro pins (r11: 201.1 ps); 143.2 ps at TT on 38 pins (r11: 177.5 ps), on leaf nets that also drive macro clock pins | open | r13 own check, sign-off |
| Port-register skew, core clock | 58.8 ps | 76.7 ps at SS (2 of 1,162 registers), 60.8 ps at TT (1) | open | r13 sign-off |
| Port buffers | a buffer at every port | pass (r11: 36 ports without) | closed | r13 sign-off |
| Clock trunks on M5 to M7 | 0 violations | 476 violations: 212 of the 356 trunk nets have wire or vias on M2 to M4 beyond the 0.384 um window at their pins, 230 um of wire in all | open | r12 and r13 own check |
| Static IR drop | 2% per rail | 8.74% (61.2 mV) VDD, 7.51% VSS, at the south-east level-6 macro | open | r13 sign-off |
| Power | from the workload | 79.59 mW at TT (r12: 79.52 mW, 63.11 mW of it in the macros) | for the record | r13 sign-off |
| Bench, coverage, mutants | pass | pass; 99.4% of lines, 98.7% of branches; 26 of 30 and 16 of 20 mutants | closed | sign-off, run function |

## RTL freeze

The RTL was frozen at commit c9f7852, after the read data register of the heap
(design review R18). The frozen RTL synthesizes to 50,337 cells of 6,953.2 um2
with 5,794.2 um2 of macros, which gives a core of 185.112 x 123.390 um and a
die of 187.272 x 125.550 um at 55.81% starting utilization and 3:2. From here
on, an RTL change needs a reason from a report, a review or a failing test.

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
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final` | the flow in `build/flow`, each stage from the last one whose inputs changed; `flow-eco` extracts the routed wires and swaps Vt along the paths that miss |
| `make gds`, `make views` | the GDS, and the hand-off views in `build/views` (LEF, Liberty and SPEF for SS and FF, netlists, SDC of each mode, GDS) |
| `make signoff` | the flow to GDS, `signoff run signoff/wfq.toml` and every own check below |
| `make check-floorplan`, `test-check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, layers and scan chains, and its failing cases |
| `make check-scan`, `test-check-scan` | scan shift simulation of the final netlist through every chain, and a broken chain |
| `make check-clock-layers`, `test-check-clock-layers` | clock trunk wire outside M5 to M7 on the routed database, and a trunk forced onto M3 |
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
