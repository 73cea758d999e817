# wfq

wfq is the weighted fair-queue scheduler of an exchange order-gateway ASIC. It
takes message descriptors from eight 25 GbE client ports, gives each message a
finish tag from the weight of its session, and hands the messages to the
100 GbE egress in tag order, one every two cycles at 850 MHz. It is one flat
block on ASAP7 with a session table in four SRAM macros and a pipelined binary
min-heap of 1,023 entries, whose lower four levels sit in eight more macros.

![Placement of wfq, run r4](doc/images/place.png)

The design is not signed off. The RTL, its reference models and bench, the
constraints and the flow through placement are in place; the clock tree,
routing, GDS, the hand-off views and the whole sign-off run are the next work.

## Targets and results

Figures come from the RTL of commit eb24a49 and the run named in each row;
the runs are in [runs/runs.rst](runs/runs.rst). Placement figures are before
the clock tree, with ideal clocks.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, aged | 1.176 ns | setup WNS -0.8 ps, TNS -0.8 ps at placement | run r4 |
| Fabric clock | 2.5 ns | met at placement | run r4 |
| Hold at SS and FF | no violation | not judged: no clock tree yet (FF -22.1 ps with ideal clocks) | run r4 |
| Throughput | at least 425.0 M messages/s | 425.17 | bench run `workload` |
| Arrival to eligible | at most 12 cycles | 8 edges | bench, every run |
| Synthesized cells | at most 76,000 | 50,492 | run r4 |
| Placed cells | about 47,000 | 48,656 at `SKID_DEPTH` 4, the smallest accepted depth | run r4 |
| Outline | 3:2 at 56% | 185.490 x 123.660 um core, 55.89% | run r4 |
| SLVT share | at most 32% | 8.8% | run r4 |
| Global route overflow | none | 0 | run r4 |
| Transition | 160 ps data, 90 ps clock | not met: `scan_en` and tie nets at placement | run r4 |
| Static IR drop | 2% per rail | not run | |
| Clock trunks on M5 to M7 | 0 violations | not run: no clock tree yet | |
| Bench, coverage, mutants | pass | pass; 99% of lines; 26 of 30 and 16 of 20 mutants | `make mutants` |

The heap's chain compares take the macro read data before its register, which
the requirements' fixed level step does not allow (design review R18, open).
The open items stand in [signoff/pending](signoff/pending).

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
- Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and
  the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Test command

```
make test
```

It runs the reference models, `signoff run signoff/wfq.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement
(which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply), `signoff run --early` on the
globally placed database, and the floorplan check. It ends with a line
`test: N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the tag and heap reference models against a plain priority queue |
| `make bench` | the top-level bench on the RTL through `signoff` |
| `make flow-place` | synthesis, floorplan, power grid and placement in `build/flow` |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation and layers |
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
