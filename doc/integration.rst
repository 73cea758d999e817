Integration notes
=================

These notes are for the gateway top level that places wfq. The ports and
registers are given in the interface document, and the structure in the
specification.

Clocks
------

============ ============== ================================================
Port         Clock          Notes
============ ============== ================================================
``clk``      ``core_clk``   1.176 ns in function, 10 ns in scan shift
``hclk``     ``fabric_clk`` 2.5 ns in function, 10 ns in scan shift
============ ============== ================================================

The two clocks are asynchronous. Do not define clock groups between them at
the top: the block's constraints bound every crossing with
``set_max_delay -ignore_clock_latency`` of one core period and
``set_false_path -hold``, and a group would remove that bound.

Both clocks must run while their reset is asserted, since each reset is taken
through a synchronizer that acts on clock edges.

Resets
------

============ ================= =============================================
Reset        Minimum low time  Notes
============ ================= =============================================
``rst_n``    10 ns             asynchronous; the core then initializes for
                               256 core cycles with ``in_ready`` low
``hresetn``  40 ns             asynchronous; the weights and the counters
                               survive it
============ ================= =============================================

While ``hresetn`` is held, the AHB-Lite slave drives ``hreadyout`` low. This
differs from the usual practice of a high ``hreadyout`` in reset, and it keeps
a transfer presented in the first cycle after reset from completing before the
slave can act on it. An interconnect that reads ``hreadyout`` while the slave
is not selected must ignore it, as AHB-Lite requires.

Test
----

``scan_en`` and ``test_mode`` must be 0 in function. ``test_mode`` bypasses
both reset synchronizers, so that the tester drives the resets directly, and
holds every macro's chip enable low. The macros' contents are not scanned.

For shift, hold ``test_mode`` and ``scan_en`` at 1, ``rst_n`` and ``hresetn``
high, and run both clocks at up to 100 MHz. Chain i runs from ``scan_in[i]``
to ``scan_out[i]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``hclk``. Every scan flop inverts, so a chain of odd length returns its
pattern inverted. The chain lengths and order of the current layout are in
the flow's chain report, which the scan pattern generator must read.

Port timing
-----------

Each port is timed against the mean clock arrival at the block's registers,
with a BUFx2 driver and 10 fF of load. The top level must meet these budgets
outside the block.

=================================== ====================== ===================
Ports                               Budget outside         Edge
=================================== ====================== ===================
``in_valid``, ``in_desc``           470 ps                 west
``in_ready``                        470 ps                 west
``out_valid``, ``out_handle``,      530 ps                 east
``out_tag``
``out_ready``                       640 ps                 east
AHB-Lite inputs                     1.0 ns                 north
AHB-Lite outputs                    1.1 ns                 north
=================================== ====================== ===================

Power
-----

The block's power pins are its M9 straps, which run north to south on a
10.8 um pitch, VDD and VSS in pairs. The top-level bump grid must feed them.
The block's IR budget is 2% of the supply on each rail, and the top level's
own drop adds to it, so the top's share must leave room for the block's.

The static drop analysis of the block assumes 16 um bump pads in three rows,
42 um apart (at y = 21, 63 and 105 um from the die's south edge). In each row
a VDD pad sits over every fourth VDD strap (x = 9.68, 52.88, 96.08, 139.28 and
182.48 um) and a VSS pad over every fourth VSS strap (x = 28.08, 71.28, 114.48
and 157.68 um), so each rail has a pad every 43.2 um along a row. Each pad
feeds its strap at three points 6 um apart. A top level with sparser bumps
must add its own distribution above the block. The macros are taken at 4 mW
for each fakeram_256x64, 2 mW for each fakeram7_128x64 and 1 mW for each
fakeram_32x46.

Hand-off views
--------------

The hand-off is to consist of the GDS, the final netlist, the SDC of each mode, a
LEF abstract and a timing model for each corner, together with the long-life
setup script and the clock-layer check. Each timing model is written in a
session of its own with one corner loaded, from an SDC without
``set_driving_cell``, so that the fast view keeps its own clock-to-output
delays and no driver is counted twice at the top.

The README says which of these views the current build produces.
