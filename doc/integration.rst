Integration notes
=================

wfq is the weighted fair-queue scheduler of the order gateway. You place it as
one hard block with 12 SRAM macros inside, connect its ports on all four edges,
feed its M9 supply straps from your bumps, and time it with its own timing
model or with its netlist, parasitics and constraints. The ports and registers
are given in *wfq interface*, and the structure in *wfq specification*. The
design is signed off as release 1.4, and the open items stand in the
README.

Pins
----

Signal pins sit on the core edge of the block, on M4 on the west and east
edges and on M5 on the north and south edges. The abstract of run r46's
final database (release 1.3) reads as follows.

============ ===== ====== =====================================================
Edge         Layer Pins   Ports
============ ===== ====== =====================================================
West         M4    272    ``in_valid[7:0]``, ``in_ready[7:0]``, ``in_desc[255:0]``
East         M4    44     ``out_valid``, ``out_ready``, ``out_handle[9:0]``,
                          ``out_tag[31:0]``
North        M5    95     ``hclk``, ``hresetn`` and the AHB-Lite slave
South        M5    36     ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
                          ``scan_in[15:0]``, ``scan_out[15:0]``
============ ===== ====== =====================================================

Every port has a buffer of its own next to its pin. The abstract obstructs
M1 to M9 and the Vt implant layers over the whole outline, so you must not
route over the block. Note that ``hburst``, ``hprot``, ``htrans[0]`` and
``hwdata[31:10]`` are read by no logic, because every access is a single word
and the widest register has 10 bits.

Supplies
--------

The block's supply pins are its M9 straps, 1.6 um wide, which run north to
south over the core. VSS and VDD run in pairs 3.2 um apart, and each rail
repeats on a 10.8 um pitch. In run r46's abstract there are 17 VDD straps,
centred from x = 9.68 um, and 18 VSS straps, from x = 6.48 um. Below them the grid has
M8 straps on a 5.4 um pitch, M7 on 2.7 um, M5 and M6 on 5.4 um and the M1
and M2 rails.

The static drop was analyzed with the block fed at your bumps: 16 um pads in
three rows 42 um apart, at y = 21, 63 and 105 um from the die's south edge.
In each row a VDD pad sits over every fourth VDD strap (x = 9.68, 52.88,
96.08, 139.28 and 182.48 um) and a VSS pad over every fourth VSS strap
(x = 28.08, 71.28, 114.48 and 157.68 um), so each rail has a pad every 43.2 um
along a row. Each pad feeds its strap at three points 6 um apart (y = 15, 21
and 27 um in the first row). If your bumps are sparser, you must add your own
distribution above the block.

The macros were taken at 4 mW for each fakeram_256x64, 2 mW for each
fakeram7_128x64 and 1 mW for each fakeram_32x46. The block's limit is 2% of
the supply on each rail, and your own drop adds to it, so the share you keep
for the top must leave the block its 2%. Run r46's sign-off, as the README
gives it, found 1.35% on VDD and 1.31% on VSS, both at the level-6 macros,
and release 1.4's run r66 VDD 1.35%, VSS 1.31%, both at the level-6 macrosTEXT.

Clocks and resets
-----------------

============ ============== ================= ===========================================
Port         Clock          Period            Notes
============ ============== ================= ===========================================
``clk``      ``core_clk``   1.176 ns (func),  every port except AHB-Lite
                            10 ns (shift)
``hclk``     ``fabric_clk`` 2.5 ns (func),    AHB-Lite slave
                            10 ns (shift)
============ ============== ================= ===========================================

The two clocks are asynchronous. Do not define clock groups between them at
the top. The block's constraints bound every crossing with
``set_max_delay -ignore_clock_latency`` of one core period and
``set_false_path -hold``, and a clock group would remove that bound.

============ ============================== ==========================================
Reset        Minimum low time               Notes
============ ============================== ==========================================
``rst_n``    4 ``hclk`` cycles (10 ns)      asynchronous; the core then clears the
                                            session table and the heap in 256 cycles,
                                            and ``in_ready`` rises no later than 264
                                            ``clk`` edges after ``rst_n`` rises
``hresetn``  16 ``hclk`` cycles (40 ns)     asynchronous; the weights and the counters
                                            survive it
============ ============================== ==========================================

Both clocks must run while their reset is asserted, because each reset is
taken through a two-flop synchronizer that acts on clock edges. From the
second ``hclk`` edge at which ``hresetn`` is low until two ``hclk`` edges after
it rises, the slave drives ``hreadyout`` low. This differs from the usual practice of a high
``hreadyout`` in reset, and it holds a transfer presented in the first cycle
after reset until the slave can act on it. An interconnect that reads
``hreadyout`` while the slave is not selected must ignore it, as AHB-Lite
requires. The exact behaviour of each reset is in *wfq interface*, section
Resets.

Test
----

``scan_en`` and ``test_mode`` must be 0 in function. ``test_mode`` bypasses
both reset synchronizers, so that the tester drives the resets directly, and
holds every macro's chip enable low. The macros' contents are not scanned.

For shift, hold ``test_mode`` and ``scan_en`` at 1, ``rst_n`` and ``hresetn``
high, and run both clocks at up to 100 MHz. Chain i runs from ``scan_in[i]``
to ``scan_out[i]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``hclk``. Every scan flop inverts, so a chain of odd length returns its
pattern inverted. The chain order of a layout is in the flow's chain report,
which your pattern generator must read.

Constraints
-----------

Each mode has its own constraint file, ``wfq_func.sdc`` and ``wfq_shift.sdc``.
Both are written flat by the tool from the block's own constraints, so they
read in a plain OpenSTA or OpenROAD session with the kit's Liberty files, the
netlist and the parasitics, without this repository or the sign-off
installation.

==================== ============================== ==============================
Item                 ``func``                       ``shift``
==================== ============================== ==============================
``core_clk``         1,176 ps                       10,000 ps
``fabric_clk``       2,500 ps                       10,000 ps
Case analysis        ``scan_en`` 0, ``test_mode`` 0 ``scan_en`` 1, ``test_mode`` 1
Crossing bound       1,176 ps                       10,000 ps
==================== ============================== ==============================

Setup uncertainty is 35 ps on ``core_clk`` and 75 ps on ``fabric_clk``, and
hold uncertainty is 10 ps, in both modes. Both clocks are propagated. Every
input is driven by a BUFx2_ASAP7_75t_R and every port loads 10 fF. The
maximum transition is 160 ps on data and 90 ps on clock paths.

Each port budget is the time left outside the block, counted from the clock
arrival at the block's registers. The constraints give it as an input or
output delay with ``-reference_pin`` on the register whose clock arrives
nearest the mean of its domain, so the files fit only the netlist they were
written with.

==================================== ========= ============================== ==============
Ports                                Direction Budget                         Clock
==================================== ========= ============================== ==============
``in_valid``, ``in_desc``            in        470 ps                         ``core_clk``
``in_ready``                         out       470 ps                         ``core_clk``
``out_valid``, ``out_handle``,       out       530 ps                         ``core_clk``
``out_tag``
``out_ready``                        in        640 ps                         ``core_clk``
AHB-Lite inputs                      in        1.0 ns                         ``fabric_clk``
AHB-Lite outputs                     out       1.1 ns                         ``fabric_clk``
``scan_in``, ``scan_out``            in, out   a quarter of both clocks'
                                               period (294 ps in func)
``rst_n``, ``hresetn``               in        0 at their own clock, then at  their own
                                               most one core period to the
                                               synchronizer
==================================== ========= ============================== ==============

The long-life grade is in both files as derates on top of the 5% sign-off
derates. The files carry one set of derates for every corner, the worst over
SS and FF: 1.10 late on every cell, 1.05 late on nets, 0.95 early, and 1.15
late and 0.90 early on the macros. At FF the grade asks for only 1.05 late on
data cells and 1.08 on clock-path cells, so the files are pessimistic there.
To time FF exactly, run the long-life setup script in your own session
instead of the derates in the file.

OpenSTA crashes some time after an input delay that has a reference pin is
removed, and also when the design is linked again after such a constraint
was read. Read these files once, into a session of their own.

Views
-----

``make views`` writes the views into ``build/views``. The corners are SS
(0.63 V, 100 C) and FF.

======================= ==============================================================
File                    Contents
======================= ==============================================================
``wfq.gds``             the layout, streamed by KLayout with the kit's layer map
                        (``KLayout/asap7.lyt``) and the kit's cell layouts merged
``wfq.lef``             abstract: outline, pins, M9 supply pins, obstructions
``wfq.v``               netlist without supply pins, taps and filler, for timing
``wfq_power.v``         netlist with supply pins and every physical cell, for LVS
``wfq_SS.lib``          timing model at SS, with the long-life grade
``wfq_FF.lib``          timing model at FF, with the long-life grade
``wfq_SS.spef``         parasitics of the routed block
``wfq_FF.spef``         the same parasitics, since the kit's extraction rules hold one
                        process corner
``wfq_func.sdc``        constraints of the functional mode
``wfq_shift.sdc``       constraints of the scan shift mode
======================= ==============================================================

The kit has no layout for the fakeram macros. In ``wfq.gds`` each of the 12
macros is an empty cell of the macro's name (fakeram_256x64, fakeram7_128x64
and fakeram_32x46), placed where the LEF places it. When you have the macro
layouts, read them into the same layout after ``wfq.gds``, and KLayout fills
each empty cell of the same name. Until then your DRC and LVS must take the
macros as black boxes by their LEF pins, as the block's own sign-off does.

Each timing model is written in a session of its own with one corner loaded,
from the functional constraints without ``set_driving_cell``, so that the
fast model keeps its own clock-to-output delays and your driver is not
counted twice. ``write_timing_model`` sets every ``set_timing_derate`` aside
while it times the ports, so the flow first writes the corner's delays to an
SDF file, scales them by the grade's factors (cells, clock-path cells,
typical-only macros and nets, early and late), annotates them and only then
writes the model. The reader matches few of the conditional delays that the
writer gives, so each cell arc takes the least of its conditional delays for
early and the greatest for late, which makes the hold arcs a little
pessimistic. The model contains setup and hold arcs at each input,
clock-to-output arcs at each output, and the clock tree delay of ``clk`` and
``hclk`` as minimum and maximum clock tree paths. Time it with propagated
clocks. With an ideal clock, OpenSTA takes the block's clock tree delay off
every arc.

Estimates
---------

The macros have only a typical view. Their timing at SS and FF is the typical
timing with 10% each way and 5% more late at SS, so every path through a macro
in the timing models and in sign-off is an estimate. The power figure and the
static IR drop rest on the macro powers above, so they are estimates too.

Long-life setup script
----------------------

``flow/lib/longlife.tcl`` derives the long-life grade from the installed kit
and applies it in the session that sources it. The grade itself is in
``flow/wfq/longlife_grade.tcl``, or in the file that ``LONGLIFE_GRADE`` names.
To use it on your own session and kit, set ``FLOW_HOME`` so that
``$FLOW_HOME/platforms/asap7`` is your kit, read your Liberty files, create
your clocks and then source the script.

The script reads the grade, the corner voltages and the clock routing layers
from the kit's ``config.mk``, and the header of every Liberty file in the
kit's ``lib/NLDM``. It sorts the libraries of your session into corners by
voltage, and takes a library family that exists only at the typical voltage
as a typical-only view. It then sets the following:

* ``set_timing_derate`` early and late on cells and nets, with a late factor
  for clock-path cells of its own, each the worst over the corners of your
  session,
* early and late derates on the cells of the typical-only libraries,
* ``set_max_transition`` on the design for data and with ``-clock_path`` on
  every clock,
* the variable ``longlife_clock_trunk_layers``, M5 and M7, which the flow
  reads for the clock tree.

With several corners in one session, OpenSTA applies one set of derates to
all of them, so the fast corner then gets the slow corner's late factors.
Load one corner a session where you want figures that equal sign-off's.

The script stops with an error when any value of the grade is looser than the
kit: an on-chip variation below 5%, a typical-only derate below 10%, a
negative aging term, a transition limit above the kit's, or trunk layers
outside the kit's clock layers. It also stops when a loaded library is none
of the kit's. ``make test-longlife`` runs it once on the grade, which must
pass, and once on each looser grade in ``tests/cases/longlife_loose_*.tcl``,
each of which must stop with "looser than the kit".

Clock-layer check
-----------------

``scripts/check_clock_layers.tcl`` checks that every clock net above the leaf
buffers is routed on M5 to M7. ``make check-clock-layers`` runs it on the
flow's final database. To run it on your own routed database:

::

   env CHECK_DB=your.odb openroad -no_init -exit scripts/check_clock_layers.tcl

It traces the clock nets from ``clk`` and ``hclk`` through buffers,
inverters and the clock pins of clock gates. A net that feeds at least one
such cell is a trunk net, whether or not it also feeds registers, macros or
ports. In each trunk net it counts the wire and vias above M7, and those
below M5 that lie farther than 0.384 um (eight M5 pitches) from every pin of
the net, register and macro pins included, because every ASAP7 pin is on M1
and needs a via stack. A
trunk net without wire or without a non-default rule counts too. The check
prints one line for each net and layer in violation and ends with
``clock layers: N violations``. It fails when N is not 0.
``make test-check-clock-layers`` moves two trunk nets onto M3, one of which
also feeds registers, macros or ports, and the check must name both.

On wfq's final database of release 1.3, as run r47 built it again, the
check reads 0 violations on its 229 trunk nets, so the requirement is met. The flow routes
the trunks first, alone, with M2 to M4 closed outside a window at each trunk
pin, and then routes again, in rounds with only their own pins' windows
open, the trunks that still leave M5 to M7, until none is left. In r46 and r47
that took five routings.

Known weaknesses
----------------

*Known weaknesses* lists them all. Those that concern you are these:

* Release 1.3's views are built from the RTL before commit 82b02ab. In it a
  fabric reset that falls before the edge that ends the first data cycle of
  a ``WEIGHT`` write lets the core store bits 7 to 0 of what ``hwdata``
  carries at that edge, against *wfq interface*, Fabric reset. Take
  release 1.4's views, whose RTL is repaired.
* The block places 55,949 cells against about 47,000.
* Hold is met by +4.29ABS ps at FF. Flat timing at your level can read
  hold a few ps worse than the block alone.
* The grid was chosen with a drop analysis that was run by hand and is not
  committed. Where the fine M5 straps over a macro only partly overlap one of
  its M4 supply pins, no via is placed.
* A few mutants survive the bench, three crossing rules hold by design but no
  bench run can tell them from the alternative, and the bench's check of V
  has one edge of slack.

Read-back of the views
----------------------

``make read-back-views`` reads every view once in the tool that you will
use, and stops when a view is missing or can't be read. It runs three
OpenROAD sessions and one KLayout session. The first two read the kit's
Liberty files at SS, ``wfq.v``, one mode's constraints and ``wfq_SS.spef``,
and report the crossing bounds. The third reads the kit's LEF, ``wfq.lef`` and
both timing models, places the SS model in a top of its own and times its
ports. The KLayout session reads ``wfq.gds``. ``make test-read-back-views``
cuts ``wfq_SS.lib`` short, where the read-back must stop.

The views of release 1.3 were built from run r46's final database with
``make views`` and read back with ``make read-back-views``, in run r46's
checkout. Release 1.4's views were built from run r66's final database with ``make views``, and ``make read-back-views`` read them in r66's checkout; their figures were not entered here. The figures
below come from release 1.3's read-back, apart from the FF and SS clock-to-output,
which were read from the two Liberty files' tables (rising output, smallest
load).

============================== ==============================================
Item                           Read back
============================== ==============================================
Abstract                       192.942 x 129.330 um, class BLOCK; pins 272
                               west (M4), 44 east (M4), 95 north (M5), 36
                               south (M5); 17 VDD and 18 VSS straps on M9,
                               10.80 um pitch; obstructions on M1 to M9 and
                               the Vt implant layers
GDS                            one top cell ``wfq``, 180 cells, 192.942 x
                               129.330 um as in the LEF; the 12 macros empty
Timing models                  every one of the 447 signal pins of the
                               abstract, at SS and FF
``func`` on the netlist        54,586 cells, 2 clocks, worst setup slack at SS
                               +6.1 ps, as in sign-off
Crossings                      ``set_max_delay`` in both directions in both
                               modes (func: required 1,153.4 ps and 1,151.5 ps
                               at the worst register pair)
Derates in ``func``            ``out_valid`` clock to output 842.6 ps with the
                               derates of the file and 770.3 ps without them
FF against SS model            ``out_valid`` clock to output at the smallest
                               load: 430.6 ps in ``wfq_FF.lib``, 784.2 ps in
                               ``wfq_SS.lib``, so the fast model carries its
                               own delays
============================== ==============================================

The port timing of the SS model was compared with the block's own timing of
the same ports, from ``wfq.v``, ``wfq_func.sdc`` and ``wfq_SS.spef``. For an
input the figure is the setup margin (data delay less capture clock delay,
plus setup), and for an output the clock-to-output delay at 10 fF.

============== ================ ======== ======== ==========
Port           Arc              Model    Block    Difference
============== ================ ======== ======== ==========
in_valid[0]    setup            12.5     29.9     -17.4
in_desc[0]     setup            -144.4   -135.8   -8.6
in_desc[255]   setup            -161.1   -141.7   -19.3
out_ready      setup            43.6     42.2     1.5
hsel           setup            -2.8     -0.2     -2.6
haddr[0]       setup            103.2    103.7    -0.5
hwdata[0]      setup            139.5    139.9    -0.3
in_ready[0]    clock to output  921.4    967.9    -46.5
in_ready[7]    clock to output  945.1    991.5    -46.4
out_valid      clock to output  798.0    842.6    -44.6
out_tag[0]     clock to output  609.2    653.8    -44.5
out_handle[9]  clock to output  599.5    644.2    -44.7
hreadyout      clock to output  629.4    675.4    -46.0
hrdata[0]      clock to output  594.6    638.8    -44.2
============== ================ ======== ======== ==========

All figures are in ps. The block's own timing counts a BUFx2 driver and
10 fF on every input, and the model leaves them to you. On ``clk`` and
``hclk`` that driver adds about 40 ps at the port and slows the port
buffer, which accounts for the 44 to 46 ps on every output. On the ingress
and egress inputs the driver's slower edge also changes the data delay, so
there the model differs by up to 19 ps. On run r18's database, before the
delays were aged by annotation, the same model was 94 to 125 ps faster than
the block at the outputs and up to 59 ps faster at the inputs. Hold arcs were
read but not compared, and the FF model only by the one arc above.
