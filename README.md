# wfq

wfq is the weighted fair-queue scheduler of an exchange order-gateway ASIC. It
takes message descriptors from eight 25 GbE client ports, gives each message a
finish tag from the weight of its session, and hands the messages to the
100 GbE egress in tag order, one every two cycles at 850 MHz. It is one flat
block on ASAP7 with a session table in four SRAM macros and a pipelined binary
min-heap of 1,023 entries, whose lower four levels sit in eight more macros.

![Routed layout of wfq, run r18, filler hidden](doc/images/route.png)

The design is not signed off. The RTL is frozen at commit c9f7852. Run r18
is `SIGNOFF_ARGS=--record make signoff` at commit 3d2fb80: the flow to a
routed database with no detailed-routing violation, Vt swaps along the
failing paths on the routed database, filler, DEF, netlist and GDS, then
`signoff run signoff/wfq.toml` in both modes at every corner and the
project's own checks. It ran in the checkout of run r17, a clean checkout of
commit 1bc625d, whose synthesis, floorplan and placement have the same inputs
at both commits. Sign-off reads SIGNOFF OPEN: setup and hold close
(+5.4 ps, +4.4 ps), and three sections stay open on small misses that stand
in [signoff/pending](signoff/pending): 3 pins at SS up to 162.1 ps against
160 ps, static drop on VSS 2.13% against 2%, and the core-clock skew at one
port register, 62.0 ps against 58.8 ps. Run r16, `make signoff` on a clean
checkout of commit e4039a3, the flow before these changes, reproduced the
figures of r13 exactly.

Run r19 tried to close the port-register miss as well, by starting each
chain on the flop nearest the port registers' mean clock arrival (the miss
of r18 is the first flop of chain 8, whose SI pin `scan_in[8]` drives). Its
clock tree was built, but the setup repair after global routing stopped on
the router's own error (GRT-0228), as run r17 had at another gcell, so that
change is reverted and the flow is again the one of r18. The figures below
are r18's.

## Targets and results

Figures come from run r18 (RTL of commit c9f7852, `make signoff` at commit
3d2fb80): the sign-off report where the row says sign-off, the project's own
checks where it says own check. The runs are in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Status | Source |
|---|---|---|---|---|
| Core clock at SS, aged | 1.176 ns | setup +5.4 ps, the worse of both modes, after Vt swaps on the routed database (before them -32.5 ps) | closed | r18 sign-off |
| Hold at SS, TT and FF | no violation | +4.4 ps, the worst of all corners (r16: +1.4 ps) | closed | r18 sign-off |
| Throughput | at least 425.0 M messages/s | 425.17 | closed | sign-off bench, workload |
| Arrival to eligible | at most 12 cycles | 8 edges | closed | sign-off bench; own check of its figure |
| Synthesized cells | at most 76,000 | 50,325 | closed | r18 sign-off |
| Placed cells | about 47,000 | 58,430 and 3,406 taps; the clock tree and hold buffers add most | open | r18 sign-off |
| Outline | 3:2 at 56% | core 185.112 x 123.390 um; 55.81% at the freeze figures, 59.44% once scan has swapped the flops | open | r18 own check |
| SLVT share | at most 32% | 10.8% | closed | r18 own check |
| Global route overflow, routing | none | overflow 0; 0 violations after 5 passes; 0 opens, 0 shorts | closed | r18 flow, sign-off |
| DRC, LVS | clean | pass | closed | r18 sign-off |
| Scan | 16 chains of at most 600 flops | 16 chains; 15 core-clock chains of 660 and 661; shift simulation of the routed netlist passes on every chain | open | r18 own check |
| Data transition | 160 ps | 3 pins over at SS, worst 162.1 ps; none at TT and FF (r16: 95 pins, 192 ps) | open | r18 sign-off |
| Clock transition | 90 ps at SS, 60 ps at TT | 61.9 ps at SS at the register and macro pins, 95.9 ps at one pin, the input of `clkbuf_0_clk` (r16: 170.5 ps); TT passes (r16: 143.2 ps on 38 pins) | open | r18 own check, sign-off |
| Port-register skew, core clock | 58.8 ps | 62.0 ps at SS at one of 1,159 registers, the first flop of scan chain 8 (r16: 76.7 ps, 2 registers); TT and FF pass | open | r18 sign-off |
| Port buffers | a buffer at every port | pass | closed | r18 sign-off |
| Clock trunks on M5 to M7 | 0 violations | 479 violations: wire or vias on M2 to M4 beyond the 0.384 um window at the pins of the trunk nets | open | r18 own check |
| Static IR drop | 2% per rail | VDD 1.46% at a level-6 macro; VSS 2.13% under a hold buffer south of the session table macros (r16: 8.74% and 7.51%) | open | r18 sign-off |
| Power | from the workload | 79.53 mW at TT, 63.11 mW of it in the macros | for the record | r18 sign-off |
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
- The grid was chosen with a drop analysis in OpenROAD that was run by hand
  and is not committed; only sign-off's figures of run r18 stand for the
  grid. Where the fine M5 straps over a macro only partly overlap one of its
  M4 supply pins, the grid builder places no via there (311 warnings
  PDN-0110 in the floorplan stage), and sign-off's grid check passes.
- With the fine M5 straps over the macros and a buffer on each macro clock
  pin, the setup repair after global routing can stop on an edge usage of
  65535 (GRT-0228), a fault inside the router that was not isolated. Run
  r17 met it with the buffers beside the macros and run r19 with the buffers
  beside their leaf buffers and a new chain order; the flow of r18 runs
  through. A small change before global routing can therefore stop the flow
  there.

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
