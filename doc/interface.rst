wfq interface
=============

wfq takes message descriptors from eight client ports, gives each message a
finish tag from the weight of its session, and hands the messages to one
egress port in tag order. This page gives what you see at the ports and in the
registers, and is complete enough to verify the block from. The internal
pipeline is described in the specification.

Clocks and resets
-----------------

============ ========= ======================================================
Port         Period    Use
============ ========= ======================================================
``clk``      1.176 ns  core clock (``core_clk``), every port except AHB-Lite
``hclk``     2.5 ns    fabric clock (``fabric_clk``), AHB-Lite slave
``rst_n``              core reset, active low, asynchronous to both clocks
``hresetn``            fabric reset, active low, asynchronous to both clocks
============ ========= ======================================================

The two clocks are asynchronous to each other. All transfers happen on the
rising edge of their clock. You may stop ``hclk`` while no access is in flight
and ``rst_n`` is high. Edges are counted from the edge of a transfer,
which is edge 0.

Message ports
-------------

Ingress
~~~~~~~

================= ===== ====== =========================================================
Port              Dir   Width  Meaning
================= ===== ====== =========================================================
``in_valid``      in    8      port p offers a descriptor
``in_ready``      out   8      port p takes a descriptor at this edge if it is offered
``in_desc``       in    256    descriptor of port p in bits 32p+31 to 32p
================= ===== ====== =========================================================

A descriptor transfers on port p at a rising ``clk`` edge with ``in_valid[p]``
and ``in_ready[p]`` both high. ``in_ready`` is a register output and does not
depend on ``in_valid`` in the same cycle. Only descriptors that transfer are
taken, so ``in_valid`` may fall and ``in_desc`` may change before a transfer.

============ ======= ======================================================
Bits         Field   Meaning
============ ======= ======================================================
31 to 22     session session number, 0 to 1,023
21 to 12     handle  buffer handle, returned unchanged at the egress
11 to 0      length  message length in bytes; 0 is taken as 1
============ ======= ======================================================

Each port has its own FIFO of ``SKID_DEPTH`` entries (4 in this build).
``in_ready[p]`` is high while FIFO p has room. One port alone can transfer a
burst of ``SKID_DEPTH`` descriptors on consecutive edges, and one descriptor
every two cycles when sustained. An arbiter takes one descriptor every two
cycles at most from the non-empty FIFOs in round-robin order, so every
non-empty FIFO is served at least once in every eight grants. The arbiter
stops while the messages held in the heap and in the tag pipeline reach
1,023, so a full heap backs up into the FIFOs and then into ``in_ready``.

Egress
~~~~~~

================= ===== ====== =========================================================
Port              Dir   Width  Meaning
================= ===== ====== =========================================================
``out_valid``     out   1      a message is presented
``out_ready``     in    1      the receiver takes it at this edge
``out_handle``    out   10     buffer handle of the message
``out_tag``       out   32     low 32 bits of the finish tag of the message
================= ===== ====== =========================================================

A message transfers at a rising ``clk`` edge with ``out_valid`` and
``out_ready`` both high. While ``out_valid`` is high and ``out_ready`` is low,
``out_handle`` and ``out_tag`` stay unchanged. ``out_valid`` does not depend
on ``out_ready``. The egress holds at most two messages taken from the heap.
With ``out_ready`` held high it transfers one message every two cycles at the
most, which is 425.17 M messages per second, except at the first two edges at
which ``out_ready`` is high after it was low, when two messages can transfer
back to back.

Scan
~~~~

================= ===== ====== =========================================================
Port              Dir   Width  Meaning
================= ===== ====== =========================================================
``scan_en``       in    1      shift enable; must be 0 in functional operation
``test_mode``     in    1      test mode; must be 0 in functional operation
``scan_in``       in    16     scan chain inputs
``scan_out``      out   16     scan chain outputs; 0 in the RTL, chains are added in layout
================= ===== ====== =========================================================

Scheduling
----------

Finish tags
~~~~~~~~~~~

Every session has a last finish tag F and an inverse weight W (1 to 255). Both
are kept to 56 bits of tag. The block also keeps a virtual time V of 56 bits.
For a message of length L on session s, taken from its FIFO by the arbiter:

* the increment is max(L, 1) x W(s), which is at least 1 and below 2^20;
* the start is the larger of F(s) and V, where V is sampled as given below;
* the finish tag is start + increment. It becomes the new F(s), and its low
  32 bits are the message's tag in the heap and on ``out_tag``.

Messages of one session are tagged in the order in which the arbiter takes
them, each from the F that the message before it left, so the tags of one
session rise strictly. Messages of one session on one port therefore leave in
the order in which they arrived. Messages of one session on two ports leave
in the order in which the arbiter took them.

Virtual time
~~~~~~~~~~~~

V is 0 after a core reset. A pop is the ``clk`` edge at which the heap moves a
message into the egress. Into an empty egress, ``out_valid`` rises at that
edge. At each pop, V moves to that message's tag if the tag is later than V,
and otherwise stays as it is. V never moves backwards. Tags compare by the
sign of their 32-bit difference: a is earlier than b when (a - b) mod 2^32,
read as a signed 32-bit number, is negative. V is extended to 56 bits by that
difference.

V is updated in the cycle after a pop and reaches the tag computation through
two more register stages. The V that a message uses is therefore at least the
V after every pop up to the edge of the message's ingress transfer, and at
most the V before the message's own pop. Without contention (no other
descriptor transferred at the same edge or in the two edges before, none
waiting for the arbiter, and no weight access waiting), a message that
transfers at edge 0 uses exactly the V after the pops up to edge 0.

Weights
~~~~~~~

Every weight is 1 after a core reset. A weight written through the register
``WEIGHT`` applies to every message of that session that transfers at the
ingress after the write has completed on AHB-Lite. A message that transferred
before that point and had not yet been taken by the arbiter uses either the
old or the new weight.

Tag order at the egress
~~~~~~~~~~~~~~~~~~~~~~~

The heap behaves as a priority queue. Each pop takes the earliest tag of all
messages that are eligible at that moment. A message becomes eligible when it
reaches the root of the heap: in an otherwise idle block that is at most 12
edges after its ingress transfer (7 or 8 edges nominally). Messages with equal
tags leave in either order. A message that is eligible when the egress has
room and the heap would pop a later tag is popped first, even in the same slot
in which it reaches the root.

The live tags of the block lie within 2^30 of V, so the 32-bit comparison is
exact. V and F are compared on 56 bits, which is exact while every session
table entry is rewritten at least once for every 2^35 pops. The block keeps
this by itself: every entry is rewritten at least once in every 2^27 cycles,
far inside the 2^36 cycles that 2^35 pops take at the highest rate.

Latency
~~~~~~~

A lone descriptor that transfers at edge 0 into an idle block with an empty
heap and ``out_ready`` high is presented with ``out_valid`` high after edge 7
or 8, and never later than after edge 12.

Registers
---------

The AHB-Lite slave decodes a 4 KB window on ``haddr[11:0]``. Every register is
32 bits and is accessed only by 32-bit transfers.

========= =========== ====== =========== ==================================================
Offset    Name        Access Reset       Meaning
========= =========== ====== =========== ==================================================
0x000     ID          R      0x57465101  block identifier and version
0x004     STATUS      R      0           bit 0 CORE_READY: the core is out of reset and
                                         initialized; other bits read 0
0x008     SESSION     RW     0           bits 9 to 0: session number for ``WEIGHT``;
                                         other bits read 0 and are ignored on write
0x00C     WEIGHT      RW     1           bits 7 to 0: inverse weight of session ``SESSION``,
                                         1 to 255; other bits read 0 and are ignored on
                                         write
0x010     POPPED      R      0           messages transferred at the egress, modulo 2^32
0x014     OCCUPANCY   R      0           bits 9 to 0: messages in the heap now;
                                         bits 25 to 16: the largest occupancy since reset
0x020     ACCEPTED0   R      0           descriptors transferred on ingress port 0, modulo 2^32
0x024     ACCEPTED1   R      0           port 1
...       ...                            ...
0x03C     ACCEPTED7   R      0           port 7
========= =========== ====== =========== ==================================================

``SESSION`` is in the fabric domain and is cleared by a fabric reset. The
weights and the counters are in the core domain and are cleared by a core
reset only. ``ID``, ``STATUS`` and ``SESSION`` answer with no wait state.
``WEIGHT``, ``POPPED``, ``OCCUPANCY`` and ``ACCEPTEDn`` cross to the core
clock, so the slave inserts wait states until the core has answered, at most
40 ``hclk`` cycles.

Responses
~~~~~~~~~

======================================================== =====================================
Transfer                                                 Response
======================================================== =====================================
IDLE or BUSY, or ``hsel`` low                            OKAY with no wait state, no effect
NONSEQ or SEQ, 32-bit, to a register above               OKAY, with wait states for core
                                                         registers
``hsize`` other than 32 bits, or ``haddr[1:0]`` not 0     ERROR, no effect
an offset that the table does not list                   ERROR, no effect
a write to a read-only register                          ERROR, no effect
a write to ``WEIGHT`` whose bits 7 to 0 are 0            ERROR, the weight is unchanged
a core register while CORE_READY is 0                    ERROR with no wait state, no effect
======================================================== =====================================

An ERROR takes two cycles, with ``hresp`` high in both, ``hreadyout`` low in
the first and high in the second. An ERROR has no wait state, except that a
``WEIGHT`` write whose bits 7 to 0 are 0 has one, and so can an access that
was already waiting for the core when the core reset arrived. ``hburst`` and
``hprot`` are ignored, so each beat of a burst is an access of its own.
``hrdata`` is 0 except in the last cycle of an OKAY read. A write takes
``hwdata`` in its data phase.

Where accesses meet
~~~~~~~~~~~~~~~~~~~

* A ``WEIGHT`` read returns the weight of the session as the last completed
  write left it, or 1 after a core reset.
* A counter read returns a value between the count at the end of the address
  phase and the count when ``hreadyout`` rises. The order between a read and
  a count in that window is free.
* A weight write against messages of its session is ordered as given in
  `Weights`_.
* An INSERT and a pop meet at the root of the heap as given in
  `Tag order at the egress`_.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` must stay low for at least 4 ``hclk`` cycles (10 ns, about 9
``clk`` edges). The core takes it through a two-stage synchronizer, so the
core is in reset from the second rising ``clk`` edge at which ``rst_n`` is
low. From that edge on, ``in_ready`` and ``out_valid`` are low, so the last
transfers that can happen are at that edge. Every descriptor that has not
transferred at the egress by that edge is discarded, with the FIFOs, the tag
pipeline, the heap and the egress buffer. The counters, the weights, every
session's F and V are cleared.

After ``rst_n`` rises, the core leaves reset at the second edge at which
``rst_n`` is high, and then clears the session table and the heap in 256
cycles, writing F = 0 and W = 1 to every session. ``in_ready`` rises at the
end of that, no later than 264 edges after ``rst_n`` rises. STATUS.CORE_READY
reads 1 at most three ``hclk`` cycles later. It reads 0 at most three ``hclk``
cycles after the core enters reset.

A core reset alone leaves the fabric domain running. An access to a core
register while the core is in reset or initializing ends with ERROR. One that
was already waiting for the core when the core reset arrived ends with ERROR,
or with OKAY if the core had answered first. A weight write in that position
may or may not have taken effect, and the initialization then sets the weight
to 1 in either case.

Fabric reset
~~~~~~~~~~~~

``hresetn`` must stay low for at least 16 ``hclk`` cycles (40 ns). The slave
takes it through a two-stage synchronizer. From the second ``hclk`` edge at
which ``hresetn`` is low until the synchronizer releases, two edges after
``hresetn`` rises, ``hreadyout`` is low and ``hresp`` and ``hrdata`` are 0.
Note that this differs from the usual AHB-Lite practice of a high
``hreadyout`` in reset: the slave holds the bus so that no transfer completes
before it can act on it.
No transfer completes in that time. A transfer whose address phase is
presented in the first cycle after ``hresetn`` rises is held with
``hreadyout`` low and then completes normally.

A fabric reset alone leaves the core running: message traffic, the weights
and the counters are unchanged, and ``SESSION`` is cleared. An access cut off
by the fabric reset gets no response. If it was a weight write that had already
been passed to the core, the core completes it in whole or not at all, never
in part. A write is passed to the core only with ``hwdata`` from an edge at
which ``hresetn`` was high. After the release the slave starts no new core access until the core
has finished the one it had.

Both resets
~~~~~~~~~~~

The two resets may be asserted together or apart in any order. With both low
for 16 ``hclk`` cycles from any state, the block comes out as after power-up.
After reset, no control output (``in_ready``, ``out_valid``, ``hreadyout``,
``hresp``, ``scan_out``) is unknown.
