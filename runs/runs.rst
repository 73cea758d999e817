Runs
====

Each row is one run of the flow on the full design at the target clock of
1.176 ns. Timing is placed timing at SS with the aged derates and 35 ps of
setup uncertainty, before the clock tree (ideal clocks). Hold is at FF, before
hold repair. Overflow is from global routing, where the run reached it. Runs
r1 to r3 were made from the working tree while the flow scripts were being
written, and before they were first committed.

==== ============ ============== =========== =========== ========== ========== ======= ========== ============
Run  RTL commit   Stage reached  Cells       WNS (ps)    TNS (ps)   Hold (ps)  Overfl. DRC        Area (um2)
==== ============ ============== =========== =========== ========== ========== ======= ========== ============
r1   079ef3a      placement      41,783      -246.1      -3,276.5   -22.1      not run not run    11,845
r2   d3ab5cb+     placement      42,697      -4.6        -21.9      -22.1      not run not run    not kept
r3   fbf2157      global route   51,490      -1.9        -4.2       -22.2      0       not run    13,372
r4   eb24a49      global route   48,656      -0.8        -0.8       -22.1      0       not run    12,889
==== ============ ============== =========== =========== ========== ========== ======= ========== ============

Cells are placed standard cells, taps included. Area is cells and macros.
r2 ran on the counters fix of commit d3ab5cb with the heap as it stood then,
between commits, so its figures are not tied to one commit.

Records
-------

* `r1: first placement`_ (the out_ready path into the POPPED counter)
* `r3: heap write stage and the FIFO depth`_
* `r4: SKID_DEPTH 4`_

r1: first placement
~~~~~~~~~~~~~~~~~~~

The first placement of the full design missed setup at SS by 246 ps. Every
failing endpoint was a bit of the 32-bit POPPED counter, from the port
``out_ready``::

   640.0  640.0 ^ input external delay
    44.9  684.9 ^ out_ready (in)
   ...   OR3x1 x 15, a ripple increment with the enable folded in
  1326.7        u_counters.popped_count[30]$_SDFFE_PP0P_/D
  -202.0        slack (VIOLATED)

``out_ready`` arrives 640 ps into the cycle, and synthesis folded the transfer
strobe into a ripple increment of 32 bits. The counters now take the ingress
and egress strobes through a register, so the increment starts at a flop. The
register windows of the interface allow the one-cycle lag, and the bench
passes unchanged.

====================== ============ ============
Figure                 r1           r2
====================== ============ ============
Setup WNS at SS        -246.1 ps    -4.6 ps
Setup TNS at SS        -3,276.5 ps  -21.9 ps
Failing group          counters     heap level 6 stage
====================== ============ ============

r3: heap write stage and the FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An estimate of the heap alone before placement (LVT, SS, the aged derate)
missed by 62 ps on 696 endpoints, all on level steps: level-4 node writes at
the head of the chain, level-2 writes, and a select of fanout 111. The step of
levels 0 to 5 now registers a one-hot select and writes the node a cycle
later, the chain compares are registered in the waiting cycle, and the
children of both candidates are fetched a cycle early. The same estimate then
read +186 ps. No port sees the change: the heap's unit bench replays its
trace through the model and matches every cycle, and the top-level bench
passes.

The write stage added about 9,000 cells. At ``SKID_DEPTH`` 8 the design
synthesized to 53,486 cells and placed 51,490 against the target of about
47,000, so the depth was set to 4, the accepted value that comes nearest.

====================== ============ ============
Figure                 r2           r3
====================== ============ ============
Synthesized cells      43,066       53,486
Placed cells           42,697       51,490
Setup WNS at SS        -4.6 ps      -1.9 ps
Setup TNS at SS        -21.9 ps     -4.2 ps
SLVT share             7.4%         8.3%
Global route overflow  not run      0
Utilization            55.9%        56.3%
====================== ============ ============

Not checked in these runs: the clock tree, hold repair, detailed routing and
every sign-off check after placement. The electrical report of r3 shows
transitions far over 160 ps on constant nets (a single tie cell drives the
unused write-data bits of the level-9 macros); this is open.

r4: SKID_DEPTH 4
~~~~~~~~~~~~~~~~

The same flow on the RTL of commit eb24a49, with ``SKID_DEPTH`` at 4, and
the flow scripts as committed next. Synthesis gave 50,492 cells, 7,026 um2 of
cells and 5,794 um2 of macros, so the core is 185.490 by 123.660 um (1.500 to
1) at 55.89%, and the die 187.650 by 125.820 um. From the summary of the run::

   slow  setup WNS     -0.8 ps  TNS       -0.8 ps  hold WNS      7.5 ps
   fast  setup WNS    269.7 ps  TNS        0.0 ps  hold WNS    -22.1 ps
   standard cells 48656: SL 4296 (8.8%), L 16274 (33.4%), R 28086 (57.7%)
   global route (resources, demand, usage, overflow): 3999951 592024 14.80% 0 / 0 / 0

The worst path at SS runs from the read data of a level-9 macro, about 250 ps
with the 1.15 macro derate, through about 22 cells into a registered compare
of the heap chain. The chain compares take the macro read data before its
register, which the requirements' fixed level step does not allow; this is
listed in the design review as R18 and is open.

Two more items are open from the electrical report: ``scan_en``, held by case
analysis, reaches 126 clock gates unbuffered (about 1,090 ps of transition),
and the unused write-data bits of the macros hang on one tie cell. Both
exceed the 160 ps limit and wait for the repair after the clock tree.

