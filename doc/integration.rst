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

The block's power pins are its M9 straps, which the top-level bump grid must
feed. The block's IR budget is 2% of the supply on each rail, and the top
level's own drop adds to it, so the top's share must leave room for the
block's. The static drop analysis of the block takes the feed points on its
M9 straps, at the pitch of the top's bumps. The macros are taken at 4 mW for
each fakeram_256x64, 2 mW for each fakeram7_128x64 and 1 mW for each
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
