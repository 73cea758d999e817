wfq specification
=================

wfq is the weighted fair-queue scheduler of the order gateway. It sits between
the client-side session logic and the 100 GbE link to the matching engine. It
takes message descriptors from eight 25 GbE client ports, gives each message a
finish tag from the weight of its session, and hands the messages to the
egress in tag order. It is one flat block on ASAP7, closed for the long-life
grade at 850 MHz, with about 47,000 placed standard cells and 12 SRAM macros.

What you see at the ports and registers is given in the interface document,
which is the reference for verification. This document gives the structure
behind it, the sizes and margins, the floorplan and the clocking.

Targets
-------

======================================= =========================================================
Item                                    Target
======================================= =========================================================
Core clock ``core_clk``                 1.176 ns (850 MHz) at SS, 0.63 V, 100 C, aged
Fabric clock ``fabric_clk``             2.5 ns (400 MHz), asynchronous to the core clock
Scan shift                              10 ns (100 MHz) on both clocks
Setup uncertainty                       35 ps core, 75 ps fabric
Hold uncertainty                        10 ps, checked at SS and FF
Ingress port budget                     470 ps outside the block, in and out
Egress port budget                      530 ps for the outputs, 640 ps for ``out_ready``
AHB-Lite port budget                    1.0 ns in, 1.1 ns out
Maximum transition at SS                160 ps on data, 90 ps on clocks
Throughput                              one insert and one delete-min every two cycles
                                        (425.17 M messages per second each way)
Arrival to eligible                     at most 12 cycles without contention
Outline                                 3:2 core at 56% starting utilization
Pins                                    ingress west, egress east, AHB-Lite north
Layers                                  M1 to M7 for signals, M8 and M9 for power only
Vt mix                                  SLVT at most 32% of cells
Static IR drop                          2% of the supply on each rail
Size                                    about 47,000 placed cells and 12 macros
======================================= =========================================================

Data flow
---------

::

   west                                                                  east
   in_* x8 -> skid FIFOs -> round-robin -> tag unit -> heap root .. level 9
                                           |  ^  session         |
                                           |  |  table (4 RAMs)  v
                                           |  +------ V ------ egress -> out_*
   north: AHB-Lite -> CSR (hclk) <-> handshake <-> core registers and counters

========= ========================================== ========================================
Unit      Modules                                    Storage
========= ========================================== ========================================
Ingress   ``wfq_ingress``, ``wfq_skid_fifo``,        8 FIFOs of ``SKID_DEPTH`` x 32 flops
          ``wfq_rr_arbiter``
Tag       ``wfq_tag``                                session table in 4 x fakeram_256x64
Heap      ``wfq_heap``, ``wfq_heap_flop_level``,     levels 0 to 5 in flops, levels 6 to 9
          ``wfq_heap_ram_level``                     in 8 macros
Egress    ``wfq_egress``                             2-entry buffer, virtual time V
Control   ``wfq_csr``, ``wfq_cdc``,                  registers, handshake, counters
          ``wfq_counters``
Wrappers  ``wfq_sram_256x64``, ``wfq_sram_128x64``,
          ``wfq_sram_32x46``, ``wfq_clock_gate``,
          ``wfq_sync``, ``wfq_reset_sync``
========= ========================================== ========================================

Ingress
~~~~~~~

Each port has a skid FIFO of ``SKID_DEPTH`` entries with a registered
``in_ready``. The round-robin arbiter serves the non-empty FIFOs, one grant
every two cycles at most, in cycles in which the tag unit opens a slot. The tag
unit keeps the slot closed while a weight access, a sweep slot of its own or a
full heap needs it. The grant register is stage T0 of the tag pipeline.

``SKID_DEPTH`` is 4. The requirements accept 4 to 12, and the depth was set
to come nearest 47,000 placed cells. At 8, the planned value, the design
synthesized to 53,486 cells and placed 51,490, because the heap's write stage
and early fetches, which its level step needed for timing, added about 9,000
cells to the plan's estimate. Each entry of depth costs about 650 placed cells
over the eight FIFOs, so 4 comes nearest. The run records give the counts.

Tag unit
~~~~~~~~

A session table word holds the last finish tag F in bits 55 to 0 and the
inverse weight W in bits 63 to 56. Bits 1 to 0 of the session select one of
the four macros and bits 9 to 2 the row.

===== ===== ===========================================================
Stage Edge  Work
===== ===== ===========================================================
T0    1     grant registered
T1    2     table address registered; the macro reads at edge 3
T2    4     read data registered, V sampled
T3    5     increment max(L, 1) x W in carry-save form, compare of F
            with V, low 20 bits of the start and the upper 36 bits of F
            and V with their increments, registered
T4    6     F' = start + increment, a 20-bit three-operand add and a
            select of the upper bits, registered, tag sent to the heap
===== ===== ===========================================================

The address goes to the macro straight from a register, because the macro's
pins are on one far edge, so the read takes two edges from T1 to T2. Edges
count from the ingress transfer at edge 0.

Each macro reads in one cycle of a two-cycle slot and writes in the other.
F' is written back with its W in the next write slot of its macro, two slots
after the read. An operation of the same session that read the table before
that write takes the whole word from the bypass, which covers the two
operations ahead of it. Operations are two cycles apart, so W and F are both
forwarded into T3. T3 precomputes the compare of F with V and the carries of
the upper bits, so T4 holds only a 20-bit add and a select.

A weight access from the AHB-Lite side enters the lane as an operation of its
own, ahead of waiting messages. A weight write carries its new W from T0, so
the messages of that session after it use the new weight.

The sweep lane rewrites one entry with max(F, V) in each slot, on a macro that
the message lane leaves free. It drops its write if an operation of the same
session entered T1 in the two slots before the sweep's read, because that
operation writes back after the sweep has read the old word. An operation that
enters later writes after the sweep and needs no check. One pointer walks the
1,024 entries. If traffic keeps the pointer's macro busy for 65,535 slots, the
sweep takes one slot of its own, which costs one slot in 65,535 and only under
a flood on one macro. A weight write stores the new W with max(F, V), so it
also refreshes F.

After each core reset the unit writes F = 0 and W = 1 to all 1,024 entries,
256 cycles with the four macros in parallel, and V starts at 0.

Heap
~~~~

The heap is a pipelined binary min-heap of 1,023 entries. An entry is a 32-bit
tag and a 10-bit handle. Each node also stores the number of free places in
its own subtree, so that an insert can find room. An empty node has an empty
subtree.

======= =========================== ========== ===========
Levels  Storage                     Rows used  Count bits
======= =========================== ========== ===========
0 to 5  flops, 63 nodes                        10 to 5
6       2 x fakeram_32x46           32 of 32   4
7       2 x fakeram7_128x64         64 of 128  3
8       2 x fakeram7_128x64         128 of 128 2
9       2 x fakeram_256x64          256 of 256 1
======= =========================== ========== ===========

The left macro of a level holds left children and the right macro right
children, at the row of their parent, so one read gives both children of a
node. The root accepts one operation every two cycles: INSERT, DELETE, or
REPLACE, which removes the minimum and inserts in the same slot. A REPLACE
whose entry is earlier than the root sends the entry straight to the egress
and leaves the heap as it is.

The pipeline, its port schedule and the forwarding between levels are given
in `Heap pipeline`_.

Egress
~~~~~~

The egress pops the root into a two-entry buffer whenever the buffer has room
at a root slot, so ``out_ready``, which arrives late, drives only the buffer.
The egress registers the popped entry, and at the next edge moves V to its tag
if the tag is later than V. V never moves backwards: a message that was tagged
from an older V and pops after a later tag leaves V where it is. V reaches the
tag unit through two register stages, because the egress sits on the east edge
and the tag unit near the west.

Control
~~~~~~~

The AHB-Lite slave runs on ``hclk`` and decodes the registers of the interface
document. ``ID``, ``STATUS`` and ``SESSION`` live in the fabric domain. Every
other register is in the core. A request crosses to the core with a
four-phase request and acknowledge through two-flop synchronizers.

* The request payload is held in fabric flops without reset, loaded only when
  a request starts. A fabric reset clears the request flop but never the
  payload, so the core never samples a payload that changes under it.
* The payload is loaded from the bus at the edge that starts the access, and
  the request rises two ``hclk`` edges later. By then the fabric reset
  synchronizer shows whether ``hresetn`` was high at that edge. A start that
  the fabric reset has caught is dropped, so the core never takes ``hwdata``
  that a master in reset drove. A core access therefore takes two more wait
  states than the handshake alone.
* The fabric's synchronizer of the acknowledge resets to 1. After a fabric
  reset the slave starts no request until it has seen the acknowledge low,
  that is, until the core has finished the request it had.
* The core acts on a rising edge of the synchronized request. Its
  previous-value flop resets to 1, so a request that is already high when the
  core leaves reset is ignored.
* The core answers within 16 core cycles, holds the response while the
  acknowledge is high, and drops the acknowledge when the request falls.
* If CORE_READY falls while a request waits, the slave ends the access with
  ERROR, drops the request and waits for the acknowledge to fall.

The minimum fabric reset of 16 ``hclk`` cycles (40 ns) covers the longest
core answer (16 core cycles) and the acknowledge's return (three core cycles
and two ``hclk`` cycles), 28 ns in all.

Resets and test
~~~~~~~~~~~~~~~

Each domain has its own reset synchronizer, two flops that both assert and
release in step with the domain's clock, so the reset is a timed path into
synchronous-reset flops. No ASAP7 scan flop has an asynchronous reset. The
synchronizer's output closes the domain's ports in the same cycle, one edge
before the flops act, so that no port accepts a transfer while the logic
behind it is in reset.

============= ================== ==========================================================
Reset         Minimum length     What it must clear
============= ================== ==========================================================
``rst_n``     4 ``hclk`` cycles  its own synchronizer (2 core edges) and CORE_READY seen
              (10 ns)            low by the fabric; the 256-cycle initialization follows
``hresetn``   16 ``hclk`` cycles its own synchronizer and the core's answer to a request
              (40 ns)            in flight
============= ================== ==========================================================

The design has full scan. The 16 chains are shared among the clock domains by
flop count, at least one each, and the chains of a domain are balanced to
within one flop. Clock gates are the kit's ICG with its test
enable on ``scan_en``. ``test_mode`` bypasses the reset synchronizers and
holds the macros' chip enable low.

Every flop is swapped for the kit's SDFH scan flop at the floorplan. SDFH has
only an inverted output, so each flop on a chain inverts the shifted data,
and a pattern leaves ``scan_out[i]`` inverted once for each flop of chain i.
Chains are stitched by location after the first placement, and again after
the clock tree, leaf by leaf in the order of a walk down the tree, so that
neighbours on a chain share their last clock buffer, and the two flops of a
link between leaves share as much of their clock path as the tree allows. No chain ends on a synchronizer's
first stage. A chain's last flop drives its ``scan_out`` port and so counts
as a port register, and so does its first flop, whose SI pin the
``scan_in`` port drives. After the clock tree each chain therefore starts and
ends on the flops whose clocks arrive nearest the mean of its domain's port
registers. The fabric domain's 88 flops (86 in release 1.3) take one
chain and the core domain's 9,914 the other 15, of 660 or 661 flops each, a
shift of about 6.6 us at 100 MHz. The stitch writes the chain order to
``reports/scan_chains.txt`` in the flow's build folder.

Heap pipeline
-------------

The heap is a binary tree of 1,023 nodes in ten levels. Level L holds nodes 0
to 2^L - 1, and node n has the children 2n and 2n + 1. Each node holds an entry
(a 32-bit tag and a 10-bit handle) and the number of free places in its own
subtree. A node whose count equals the size of its subtree is empty, and so is
every node below it. Levels 0 to 5 are flops. Levels 6 to 9 are macro pairs,
the left macro holding left children and the right macro right children, both
at the row of the parent.

An operation enters at the root and walks down one level a step. At each step
it writes the node that it stands on and picks one child to move to.

========= ============================================= ===================== ==============
Operation Value written into the node                   Next node             Count change
========= ============================================= ===================== ==============
INSERT    the earlier of its entry and the node's       left child while the  -1
          entry, the later one moves on                 left child has room,
                                                        else the right child
DELETE    the earlier child, or empty if both are empty that child            +1
REPLACE   the earliest of its entry and both children   that child            0
========= ============================================= ===================== ==============

An INSERT stops at the node that was empty. A DELETE stops where both children
are empty, and a REPLACE where its entry is not later than either child. A
DELETE is a REPLACE whose entry is an empty place, which sorts after every
entry.

Tags compare by the sign of their 32-bit difference. Where two candidates have
equal tags, the step keeps the one that comes first in this order: the entry,
the left child, the right child, then the candidates of the chain below, level
by level. Every step and the model use the same order, so an operation that
reads a value forwarded from the level below sees exactly the entry that the
level below writes.

Root slot
~~~~~~~~~

The root takes one operation every two cycles, in the slot cycles. An insert
that arrives in a slot cycle is taken in that cycle. One that arrives between
slots waits in the input register and is taken at the next slot, one cycle
later.

================================ ===================== ==================================
At a slot                        Operation             Pop
================================ ===================== ==================================
insert waiting, ``pop_room``     REPLACE               the root, or the insert itself if
                                                       the heap is empty or the insert is
                                                       earlier than the root
insert waiting, no ``pop_room``  INSERT                none
``pop_room``, heap not empty     DELETE                the root
otherwise                        none                  none
================================ ===================== ==================================

A REPLACE that pops its own entry leaves the heap unchanged. On equal tags the
root pops. ``pop_valid``, ``pop_tag`` and ``pop_handle`` come from the input
register or port, the root and one compare, in the slot cycle. ``occupancy``
counts the entries held, the waiting insert included, and is updated at the
edge that ends the cycle of the insert or pop.

Pipeline timing
~~~~~~~~~~~~~~~

Levels 0 to 4 step one cycle apart. Below level 4 a level takes two cycles,
because the children of the chosen node are read from the macros and the read
data is registered before the step. The step of level L issues the read of
level L + 2 for the child that it picks, so that the children of that child
are registered when the operation steps there two cycles later. For an
operation whose root slot is cycle s:

===== ================================================================================
Cycle Work
===== ================================================================================
s     step of level 0, the pop
s+1   step of level 1
s+2   step of level 2
s+3   step of level 3, the level-5 children of both candidate level-4 nodes are
      fetched and the chosen pair is registered
s+4   step of level 4, read of level 6 issued
s+5   level-6 read data registered, an INSERT orders its entry and node
s+6   step of level 5, read of level 7 issued
s+7   level-7 read data registered
s+8   step of level 6 into its write register, read of level 8 issued
s+9   level-6 macro written, level-8 read data registered
s+10  step of level 7, read of level 9 issued
s+11  level-7 macro written, level-9 read data registered
s+12  step of level 8
s+13  level-8 macro written
s+14  step of level 9
s+15  level-9 macro written
===== ================================================================================

Operations in the flop levels are therefore two levels apart, and those at
levels 4 to 9 are one level apart and step in the same cycle.

Write stage
~~~~~~~~~~~

In levels 0 to 5 the step only compares and registers a one-hot select. The
node is written in the next cycle from the candidates that the step held: the
entry, the node and both children. An operation that reads a child while that
child is being written compares against each of the writer's candidates, and
the writer's registered select picks the result. The children that a step
will compare are selected a cycle early by registered one-hot lines, and
levels 2 and 3 take their children from the grandchildren fetched in the step
above. The level-5 nodes under both candidate level-3 nodes are fetched in the
level-2 step. An INSERT carries both its entry and its node with an order bit,
so that its wide select settles early in the next cycle. The chain
membership, the links and the compares of the chain's candidates that are
already in registers a cycle before the chain step (the entries and the
level-4 children) are computed in that cycle and registered. These 23 pairs
take 49 compares, since the level-4 node and an INSERT's entry or node each
need two versions. None of this moves the cycle of a pop, of ``occupancy`` or
of ``init_done``.

Macro ports
~~~~~~~~~~~

Each macro pair has one port, used in three ways:

======================== ============ ===========================================
Use                      Cycle        Address and data
======================== ============ ===========================================
read                     slot         both macros, row of the node picked by the
                                      step two levels up
write                    between      the macro of the node's side, from the
                                      write register loaded by the step
clearing after reset     every cycle  both macros, the row counter, empty words
======================== ============ ===========================================

A read in cycle c returns its data in cycle c + 1, when the write register holds
the write of the operation two ahead, which the macro takes only at the end of
that cycle. The read data register takes the write register's word instead of
the macro's for the same row and side, and puts the unlinked child first (see
`Same-cycle chain`_). These two multiplexers are the only logic between a
macro and its register. Every compare, count and select of the step reads the
register.

Same-cycle chain
~~~~~~~~~~~~~~~~

Because the steps of levels 4 to 9 run in the same cycle, an operation at
level L can compare a child that the operation at level L + 1 rewrites in that
cycle. The operation is then linked to the one below. The link and the side of
the linked child are found in the cycle before the step, from the node
registers of both operations, and registered with the read data. The count of
the linked child is corrected in the step by the count change of the operation
below.

=================================== ========================================================
Operation at level L + 1            Value that the linked child takes
=================================== ========================================================
INSERT                              the earlier of its entry and its node, both registered
                                    a cycle earlier, so the chain ends
DELETE or REPLACE, not linked       the earliest of its entry and its two children
DELETE or REPLACE, linked           the earliest of its entry, its unlinked child and the
                                    value that its own linked child takes
leaf (level 9)                      its entry, or empty for a DELETE
=================================== ========================================================

A chain holds at most five operations, at levels 4 to 8, and its values are
all in registers at the start of the cycle: the entry and the first child of
each level, the second child of the level where the chain ends, and the leaf
entry. The step compares every pair of them that can meet in one chain (85
pairs) and selects, for each level, the least of its own chain. The 62 pairs
that hold a child of levels 5 to 8 are compared in the step, from the read data
registers. The other 23 are compared a cycle early, as given in `Write
stage`_. The side that a removal takes addresses the next read, so it is found
from the compares with the removal's own entry and unlinked child alone: the
chain below wins when one of its members is earlier than both. An INSERT that
moves into a linked child takes the value that the step below writes there as
its node.

Reset and clearing
~~~~~~~~~~~~~~~~~~

``rst`` empties every flop node, clears the operation valid bits, the input
register and ``occupancy``, and starts the row counter. For the next 256 cycles
every row of all eight macros is written with the empty word: the free count at
the size of the subtree and zero elsewhere. ``init_done`` rises at the end of
the 256th cycle and stays high until the next reset. No slot is open during
reset or clearing, so nothing pops.

Checks
~~~~~~

The cycle-accurate reference model of this pipeline is ``model/heap_model.py``
and its checks are run with ``python3 model/heap_check.py``. They compare every
pop with a plain priority queue in random traffic, at full rate, with the heap
full and empty, with equal tags and across the 32-bit wrap, and in these
directed cases:

* five operations on one path through levels 4 to 8, for all 243 mixes of
  INSERT, DELETE and REPLACE
* INSERT-INSERT, INSERT-DELETE, DELETE-INSERT and two REPLACE pairs through a
  level-6 node of 10 with children 20 and 30
* a REPLACE earlier than the root, equal to it, and into an empty heap
* an insert popped in the cycle it arrives and in the next one
* a reset with a full heap, then 64 or more inserts

``--fault`` runs the same checks on a model with one rule broken (the INSERT
chain rule, the chain, the forwarding of the pending write, the count link, or
the tie at the root), and each must fail. The unit testbench of the RTL runs
with ``tests/heap/run.sh``. It runs the same cases against a plain priority
queue, replays its trace through the model and requires every pop, tag, handle
and ``occupancy`` to match in every cycle, and checks that eight mutants of the
RTL fail. The model describes the pipeline at the level of the steps above and
leaves out the write stage, which no port can see.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

The root takes one operation every two cycles, so the heap takes one insert and
one delete-min every 2 x 1.176 ns, which is 425.17 M messages per second each
way.

==================================== ============== ===========
Stream                               Rate (M/s)     Margin
==================================== ============== ===========
8 x 25 GbE, minimum-size messages    297.6          1.43
100 GbE egress link                  148.8          2.86
Heap                                 425.17
==================================== ============== ===========

A minimum-size message occupies 84 bytes on the line (64 bytes and 20 of
preamble and gap), so one 25 GbE port carries 25e9 / 672 = 37.2 M messages
per second.

The locked goal is 425.0, which leaves 0.04%. The sustained workload therefore
measures from the first to the last pop of a steady window of at least 10,000
cycles, as (pops - 1) over the time between them.

Latency
~~~~~~~

======= =====================================================
Edge    Event
======= =====================================================
0       ingress transfer, FIFO written
1       grant registered (T0)
2 to 6  T1 to T4
7 or 8  root slot, at most one cycle of wait: the message is
        eligible, and popped into the egress if it is the
        earliest
======= =====================================================

Arrival to eligible is 7 or 8 edges at most without contention, within the
limit of 12. The bench measures it at the egress port.

Tag window and sweep deadline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest increment is 4,095 x 255 = 1,044,225, below 2^20. The heap holds
at most 1,023 messages, so a session's F runs at most 1,023 x 2^20, below
2^30, ahead of V, and V never passes a live tag by more than that. Every live
tag therefore lies within 2^30 of V, and the 32-bit comparison by the sign of
the difference is exact.

F and V are compared on 56 bits. That comparison stays exact while an idle
entry's F is within 2^55 of V. V moves by less than 2^20 a pop, so an entry
must be rewritten at least once in every 2^35 pops, which is 2^36 cycles or
80.8 s at the highest pop rate. The sweep rewrites each entry at least once in
1,024 entries x 65,536 slots x 2 cycles = 2^27 cycles (0.16 s), even with one
macro flooded.

Timing budget
~~~~~~~~~~~~~

At SS with the aged derate, a cycle of 1,176 ps less 35 ps of uncertainty
leaves 1,141 ps. The late cell derate of 1.10 leaves 1,037 ps of nominal SS
delay for clock-to-output, logic and setup, about 16 gate levels of LVT.

================================== ==================================================
Path                               Budget
================================== ==================================================
Macro read to register             218 ps clock-to-output (230 to 250 ps with the
                                   macro derate), routing and two multiplexers
Register to session table pins     routing and buffers only; 50 ps setup
Heap step logic to heap macro pins the level step's read address and write
                                   enable, about 20 gate levels; 50 ps setup
Heap level step                    parallel compare of at most 11 registered
                                   candidates, then a one-hot select of 42 bits
Tag T4                             56-bit compare and 56-bit add behind a mux
Ingress ports                      470 ps outside, so 660 ps inside the block
Egress ``out_ready``               640 ps outside; it drives only the buffer
================================== ==================================================

Clocks and constraints
----------------------

================ ================ =============== ============ =============
Mode             ``core_clk``     ``fabric_clk``  ``scan_en``  ``test_mode``
================ ================ =============== ============ =============
``func``         1.176 ns         2.5 ns          0            0
``shift``        10 ns            10 ns           1            1
================ ================ =============== ============ =============

The long-life grade adds to the 5% sign-off derates, in every mode:

====== ========== ==================== ======== =======
Corner Cell late  Clock-path cell late Net late Early
====== ========== ==================== ======== =======
SS     1.10       1.10                 1.05     0.95
TT     1.05       1.05                 1.05     0.95
FF     1.05       1.08                 1.05     0.95
====== ========== ==================== ======== =======

The macros have only a typical view, so they carry 10% each way, and 15% late
at SS. Port budgets count from the mean clock arrival at the registers, with a
BUFx2 driver and 10 fF on every port. The crossing between the two clocks has
``set_max_delay -ignore_clock_latency`` of one core period and
``set_false_path -hold``, and no clock groups. The asynchronous resets are
bounded the same way into their synchronizers.

The clock tree is built from LVT buffers, with its root at the centre of its
sinks, and the nets above the leaf buffers carry double spacing on M5 to M7.
Each clock port gets a BUFx12 beside its pin, and the wire from that buffer
into the tree is split by BUFx12 repeaters at most 60 um apart, with the same
count on every branch. The ``clk`` pin sits on the south edge, about 160 um
of wire from the root, where one buffer gave 95.9 ps at the root's input at
SS. Each macro clock pin loads 25 fF, so it gets a BUFx8 of its own, placed
beside the nearest leaf buffer of its clock and fed from that buffer's net,
and the macros are clocked at the registers' level of the tree. A macro
clocked from higher in the tree would need less hold repair at its inputs,
but the heap macros' inputs have only 7 to 26 ps of setup at SS, and a macro
buffer on an upper net slows that net's whole branch and its clock
transition (design review R23 to R26), so no macro clock is moved.

Each clock gate is an ICGx3 and drives the leaf buffers of its own group
directly. The tree builder puts a root buffer beside each gate, and the
detailed router joined most of these two-pin nets, whose pins stand about
1 um apart, on M2 to M4, so the flow takes that buffer out after the tree is
built. The gated registers would then clock about one buffer earlier than
the ungated ones, whose tree the tree builder had balanced against the gated
branches with a chain of delay buffers. The flow therefore takes those delay
buffers out again, one at a time from the tree's end of the chain, while the
mean clock arrival of a clock's ungated registers stays more than half a
buffer's delay after that of its gated registers (fast corner, early, with
placement parasitics). On release 1.1's placement that removes one buffer on
each clock, and the core clock's ungated registers move from 227.6 to
216.3 ps against 219.0 ps for the gated ones. No gate drives its registers itself:
in run r28, 120 of the 125 gates have 16 to 64 registers below them, on two
to eight leaf buffers, and an ICGx3 reaches 93 ps at SS on 23 fF, so with
their wire they would break the 90 ps clock transition. The other five have
6 to 8 registers, and none of their pins failed the clock-layer check in
run r28.

Registers more than 20 um from their leaf buffer get a buffer of their own,
of their leaf buffer's size, fed from the same trunk net and placed at their
centre, one for each group of such registers within 10 um of the farthest.
Where every register of a net stands that far, the largest group keeps the
net's own leaf buffer, moved to the group's centre, and each other group
gets a buffer of its own, so no leaf buffer is left far from all its
registers. The split runs on the places that the tree builder gives the
buffers, and again, up to three times, after every later legalization: the
clock-tree stage's last one and each of the global-route stage's four, each
time on the buffers legalized and spaced anew, since legalization and the
trunk spacing move leaf buffers by 2 um and more. A leaf net routes on M2
to M4, and a long branch there can detour: in run r51 six registers 26 um
from their buffer hung on about 70 um of M3 and read 126.7 ps of clock
transition at TT, where sign-off allows 60 ps. On run r64's placement the
first split adds 51 leaf buffers and moves 2, and the checks after
legalization add 14 and then 1 (run r65's clock-tree stage).

These far-register buffers lengthen their trunk net, and on the heap's
level-5 gates two of them take an ICGx3's net to about 105 ps at SS (run
r58's tree, placement estimate; run r56's routed wires of a tree of the same
inputs read 100.2 ps at such a buffer's input). So every clock net whose
loads read more than 70 ps at SS on the placement estimate, with the clocks
propagated through the built tree, has its driver sized up one step at a
time: BUFx4, BUFx8, BUFx12, BUFx16f, BUFx24, or ICGx3, ICGx4, ICGx5, all
LVT. The 70 ps leave 20 ps to the limit for the routed wires. The clock-tree
stage runs this after the tree is built, and the global-route stage runs it
again on the legalized and spaced tree before its own repairs. In the
clock-tree stage the pass reads these nets low (run r59: 1 net over 70 ps),
while a query in the same session just after the pass, and a new session
on the database of that point, read the level-5 gate nets at up to
104.8 ps (trial r59e). Why the pass's readings there are low was not
found; the global-route stage's pass is the one that sizes them.

Every clock cell on a trunk net keeps its trunk pins at least 0.5 um from
the trunk pins of other nets on other cells, and 0.15 um from the M5
straps, because the trunk stage needs room beside each pin for its via
stack to M5 (see Power and routing). After the tree is built, and again
after global routing, a cell that breaks this moves to the nearest place
along its row, or two or four rows away, within 8 um where it does not, and
the other cells are then legalized round the clock cells.

Floorplan
---------

The outline is a 3:2 rectangle at 56% starting utilization. Starting
utilization counts the netlist that enters placement over the core area: the
cells with every flop swapped for its scan twin, the taps and endcaps, and the
macros. The floorplan step sizes the core from that netlist by query, and the
floorplan and targets checks count it the same way. Data flows west to east.

::

   +----------------------------------------------------------------------+
   |           ST0  ST1   ST2  ST3          AHB pins, CSR, handshake        |
   W ingress                                                              |
   W FIFOs,      tag unit           heap levels 0-5, root, egress buffer   E
   W arbiter                                                              |
   |L9L     L9R   L8L  L8R   L7L  L7R   L6L L6R                           |
   +----------------------------------------------------------------------+

Every macro stays at R0 or MY, because its M4 pins can't be reached from
above or below. The two macros of a level face each other across a channel
that holds that level's step logic, and the levels run in order, so each
level sits beside the one it writes. The session table sits along the north
edge beside the tag unit, past a west strip kept for the ingress FIFOs. The
heap's macro levels sit along the south edge, level 6 nearest the root.
Macros are flush with the core edge, rows under 14 um next to a macro are
blocked, and each pin edge keeps room for about five hold buffers an input.

The south edge is too short for a west strip, the eight macros and four full
channels (200.9 um against 190.8 um). The left level-9 macro therefore
stands against the west core edge, with its pins facing its channel, and the
272 ingress pins and the FIFOs sit above it. Every level then keeps a full
channel, and about 6 um of the edge is left. The other answer, level 6 on a
channel for pin access only with its logic at the channel mouth, was placed
on the same netlist and lost. At global placement the level 4 to 8 chain
missed setup by 23.8 ps (TNS -282.7 ps) with the narrow level-6 channel and
by 1.9 ps (TNS -4.1 ps) with the west macro, and the global-route usage was
16.66% against 16.25%, both without overflow. The south pins go to the
widest free stretch of the south edge, which is a channel mouth.

The macro area is 5,794 um2: 6 x 702.2 (256x64), 4 x 361.2 (128x64) and
2 x 68.1 (32x46).

The outline is fixed at RTL freeze, which is commit c9f7852. The frozen RTL
gives 7,682.2 um2 of cells with the scan flops swapped in, about 82 um2 of
taps and endcaps and 5,794.2 um2 of macros, so the core is 190.782 x
127.170 um and the die 192.942 x 129.330 um (24,953 um2), with a 1.08 um
margin, at 55.97% starting utilization. The die must stay between 24,720 and
25,150 um2, which is 56.5% to 55.5%. The first outline counted the
synthesized cells without scan and started placement at 59.4%. The clock
tree, hold buffers and repair add to the cells after placement, so the routed
block runs at a higher utilization.

Placed cells by origin
~~~~~~~~~~~~~~~~~~~~~~

The requirements' size of about 47,000 placed cells is not met: release
1.3's RTL synthesizes to 50,325 cells (the repaired RTL of commit 82b02ab to
50,248, run r49), and the routed block of run r46, release 1.3, holds 54,574 standard cells without its 3,490 taps. ``make
count-cells`` classes each placed cell of the final database by where it
came from. The table gives run r46 and, for comparison, run r28 of release
1.1. Run r46's table equals those of run r43 (release 1.2) and run r39 of
commit 1587bcb, whose flow it takes up to the trunk routing.

=============================================== ======= ======== ======= ========
Origin                                          r46              r28
----------------------------------------------- ---------------- ----------------
\                                               Cells   Area um2 Cells   Area um2
=============================================== ======= ======== ======= ========
Synthesized logic, ingress                      2,945   510.0    2,945   510.0
Synthesized logic, tag unit                     4,524   725.9    4,524   725.9
Synthesized logic, heap                         31,623  4,722.4  31,623  4,722.2
Synthesized logic, egress                       652     94.9     652     94.9
Synthesized logic, control                      2,173   300.1    2,173   300.1
Synthesized logic, reset synchronizers          6       1.3      6       1.3
Synthesized logic feeding two or more units     304     23.0     304     23.0
Scan flop swap, area over the plain flops       0       729.0    0       729.0
Scan enable buffers                             468     60.1     468     60.3
Scan link buffers                               422     36.6     422     33.3
Clock tree buffers                              845     180.4    847     180.9
Macro clock buffers                             12      2.1      12      2.1
Hold buffers                                    2,671   197.1    6,767   493.3
Port buffers                                    394     40.5     394     40.5
Clock port repeaters                            2       0.5      2       0.5
Tie cells                                       120     5.2      120     5.2
Repair buffers of timing-driven placement       6,926   626.0    6,925   626.7
Repair, rebuffering                             100     8.6      98      8.2
Repair, long wires                              340     46.0     371     50.1
Repair, load slew                               46      5.3      49      5.2
Repair, cloned gates                            1       0.1      2       0.2
Total                                           54,574  8,315.0  58,704  8,613.0
=============================================== ======= ======== ======= ========

Of the 50,325 synthesized cells, 42,227 are still in the database; the flow
removed 8,098 in its repairs. In run r46 the hold cells delay 18 scan links,
one scan enable, 253 macro inputs, 2,398 other paths and one pin of both
kinds. The macro inputs need about 50 ps of hold at every corner. In release
1.1 every hold cell was a BUFx2 in RVT: the resizer takes its hold buffers
from the least leaky Vt only, and the kit's delay cells had been freed in
LVT. The flow now frees the delay cells in RVT, balances the ungated
registers against the gated ones and takes the scan leaves in the order of
the tree. The global-route stage keeps BUFx2 for its hold repair: with the
delay cells freed there too, setup after global routing fell from -6.0 to
-20.1 ps. That stage repairs setup and hold on the global routes, then
legalizes, spaces the trunk cells and reroutes the changed nets, and then
repairs setup and hold once more: in run r54, without the second repair,
setup fell from +0.04 ps after the first to -52.0 ps. Last, it repairs
transitions on its final routes, with the 20% margin, and legalizes, spaces
and reroutes what that changes, up to three times, until a repair finds
nothing: in run r56 the reroute after the second repair gave the net to a
tag-table write data register a route that read 316.9 ps, where the same
net routed again from scratch read 69.3 ps. From the clock tree on, the
transition repairs also keep every net other than a clock net within 32
loads, since the global-route estimate leaves out each load's own pin
wiring: in run r56 a BUFx12f driving 70 scan enable pins passed the margin
on the global routes and read 168.6 ps at SS routed.

The resizer fills each insertion point with its one best hold cell, an
HB4xp67, and on run r34's routed database 1,828 of the 2,972 delayed
endpoints would still pass with one cell fewer. After each hold repair of
the clock-tree stage, and after the first of the global-route stage, the
flow therefore takes out or shrinks each new hold cell, largest slack first,
to the smallest delay cell with which its loads keep the 5 ps hold margin at
both corners, its driver loses no hold below that margin and no setup slack
falls below the setup margin. The routed-database stage swaps cells to RVT
along every hold path under the same 5 ps margin, where setup has 30 ps of
room, as it swaps them to SLVT along setup paths under theirs. Where the
fast corner still misses hold after the swaps, it puts delay cells, up to
three, before each endpoint under the 5 ps margin whose setup slack keeps
30 ps, legalizes only those cells and routes only the nets that changed,
with the trunks' guides taken off as in the detailed-routing stage, and
writes its database before the extraction that reports the repaired
timing, since the extractor orders the wiring into joined paths without
the routing patches. It does not resize or buffer otherwise, since its incremental routing left
hundreds of violations in runs r12 and r20, and a split of the nets still
over their transition limit, which mended them in trial r57s, left a
layout that sign-off read with wires missing from the GDS and thousands of
routing-rule errors.

In the flow's sessions, which load both corners, the fast corner gets the
slow corner's clock-path derate (1.10 for 1.08), because OpenSTA's derates
have no corner; on run r28's clock tree that adds 3.6 ps to the median hold
miss. Setting 1.08 around the hold repair alone would also take 2% off the
SS hold check and the setup guard inside the repair (design review R27 and
R28), and a session with a mode for each corner needs the sign-off SDC's
port-budget record kept by mode, so the flow keeps both corners in one
session with 1.10. Neither padding nor a cut of function is used to move
the count.

Power and routing
-----------------

Signals and clocks route on M1 to M7. Clock nets above the leaf buffers route
on M5 to M7 only. Such a trunk net is one that feeds a buffer, inverter or
clock gate, whatever else it drives. Every ASAP7 cell pin is on M1, so the via
stack and landing pads at each pin of such a net are allowed, and the
clock-layer check counts any other wire on M1 to M4 or above M7. M8 and M9
carry only power.

The detailed router treats the global route's guides as a preference, and
where a lower layer is shorter it leaves them: it joins close trunk pins on
M2 to M4, and climbs to M5 a little beside a pin. The trunks are therefore
routed in a stage of their own before every other net. In that stage the
other signal nets are hidden, and M2 to M4 are closed by obstructions except
in a window of 0.36 um around each trunk pin, so each trunk pin must climb to
M5 inside its window. Where two trunk pins stand closer than two windows,
each window ends 0.025 um short of the middle between them, but reaches at
least 0.1 um past its pin, since a stack walled in closer found no legal
landing. A trunk can still drop below M5 inside the window of another net's
pin: the other pin of its own buffer or clock gate, 0.12 um away, whose
window overlaps its own, or a pin that it passes over. The first routing
runs at most 24 router passes, since in run r51 it ran all 64 and still
left 6 violations. After it the stage therefore finds each trunk with a wire or via on M2 to M4
farther than the clock-layer rule's 0.384 um from its own pins, and routes
those again in repair rounds, each in a session of its own. A round takes a
batch of them whose pins stand at least 0.77 um apart (two windows and the
wall), and opens only the windows of their own pins, which end short of
each other's pins but not of the held trunks' pins. It closes M2 to M4
only within 8 gcells of the batch's guides, one gcell more than a router
worker spans, since the router's passes over the rest of the die then
cost less. The other trunks keep their wires and stand as fixed metal for
the round: each turns special, with its segments and vias copied into a
special wire, and every via landing or segment below its layer's minimum
area grown to that area's length at both ends, for the patch that the
router may have added; its regular wire is set aside for the round and
given back after it. The router checks no spacing between two fixed
shapes, so the obstructions close M2 to M4 over the held trunks too, and
a batch net finds no opening on M2 to M4 but the windows of its batch.
The round clears the cells' pin access of the routing before, which the
router otherwise fails to write back with the held trunks special. A
round therefore takes a net only where its wires of the routing before
cross no window of a net already taken, nor their wires its own windows.
Stray nets that the round before did not take go
first. Beside a batch net that the round before took and could not bring
back, the round also routes again the held trunks whose pins or wires pass
within 0.77 um of its pins, so that their via stacks and wires can move,
as long as their own pins keep 0.77 um from the pins of every net taken
before them. The rounds go on until no trunk strays; they stop early when
a round brought none of its batch back, took no net that the round before
had left, and either had routed companions already or found none, and in
any case after round 12. A companion can stray in its turn, so a round can
add stray nets. The obstructions
are then removed, and the other nets are routed with their guides around the
trunks, which keep their wires unless the router must move them to clear a
violation.

The trunks keep the guides of the global route made with every net, except
where that route detours. Among the other nets, the global router can take a
trunk round the tag table's macros, whose obstructions stop at M4, though M5
and M6 over them are lightly used: in run r34 one trunk took 164.7 um where
it takes 71.2 um alone, and its far pin read 94.8 ps of clock transition at
SS. The trunk stage therefore routes the trunks again alone with the global
router, on M5 to M7 and without the trunk rule, and a trunk whose route among the other nets is more
than 1.2 times and 10 um longer than its route alone takes the route alone.
The stage writes each trunk's routed length after the first routing against
both global routes to ``reports/trunk_lengths.txt``, worst ratio first, and
logs the worst; each repair round logs the routed length of the nets that it
routes again against their guides. The grid
has M1 and M2 rails, M5 and M6 straps on a 5.4 um pitch, with M5 straps on a
1.08 um pitch over each macro's M4 pins, M7 straps on a 2.7 um pitch, M8 straps
on a 5.4 um pitch, and M9 straps on a 10.8 um pitch, which are the block's
power pins. The macros draw most of the power along the north and south edges,
so the layers above the signals' busiest ones are dense. Static IR drop is
at most 2% on each rail at the workload's power, with 4, 2 and 1 mW for each
256x64, 128x64 and 32x46 macro.
