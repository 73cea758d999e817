Design review
=============

The plan was reviewed against the requirements before design work, by readers
who worked concrete cases through it. A second reading of the plan found R16
and R17, and the placed timing of the first trial runs showed R18. A reading
of the corrected outline at RTL freeze, with the figures of the first full
pass, found R19 to R22. A reading of the clock plan change of release 1.2
against the requirements, with the flow run on release 1.1's placement up to
timing repair, found R23 to R29. That change balanced the ungated registers
against the gated ones, clocked each macro ahead of its launching registers,
and gave hold repair the fast corner's clock-path derate; the last two were
dropped. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three DELETEs on one path through levels 4 to 6 in one cycle: the third
       takes the second's old child value, so one tag leaves twice and one
       never.
     - serious
     - The steps at levels 4 to 8 are a chain of up to five operations; each
       step compares all of at most 11 registered candidates in parallel.
     - heap model, R1 cases; heap unit bench; bench runs ``random``, ``dense``
   * - R2
     - Two INSERTs through one level-6 node: the second takes the least of the
       entry and the children as the first one's node, and loses the node's
       own value.
     - serious
     - After an INSERT the node is the lesser of its own value and the entry,
       which ends the chain.
     - heap model, R2 pairs; heap unit bench
   * - R3
     - One macro of the session table flooded with maximal increments: V passes
       2^31 and an idle session's stale F compares as ahead.
     - serious
     - F and V are 56 bits; the sweep rewrites every entry at least once in
       2^27 cycles and takes a slot of its own after 65,536 blocked slots.
     - tag model; bench run ``flood``
   * - R4
     - A weight write while its session streams: messages read before the
       write multiply by the old weight and write it back.
     - serious
     - The bypass forwards the whole word, W into T3 and F into T4; a weight
       write carries its W from T0.
     - bench run ``weight``
   * - R5
     - A core reset with a full heap leaves old entries in the heap macros; a
       later delete promotes a dropped handle.
     - serious
     - The 256-cycle initialization clears all eight heap macros as well as the
       session table.
     - bench run ``core_reset``; core-reset run (``make check-reset``) on the
       routed netlists of runs r18, r25 and r28, from random words in all 12
       macros, which fails with the heap clear skipped
   * - R6
     - ``rst_n`` falls just after an edge; the registered ``in_ready`` stays
       high one more edge and a descriptor is taken while the FIFO clears.
     - serious
     - The reset synchronizer's output closes ``in_ready`` and ``out_valid`` in
       the cycle it asserts, one edge before the flops reset.
     - bench run ``core_reset``
   * - R7
     - The first AHB-Lite write after ``hresetn`` rises completes with OKAY
       while the slave is still in reset, and is lost.
     - serious
     - The address phase is captured in flops without reset and
       ``hreadyout`` stays low until the synchronizer releases.
     - bench runs ``core_reset``, ``fabric_reset``
   * - R8
     - ``hresetn`` falls just before the edge at which the slave loads a weight
       write; the request rises with cleared data and the core writes W = 0.
     - serious
     - Each reset synchronizer asserts and releases on its clock edge, so the
       reset is a timed path; the payload has no reset (R17).
     - bench run ``fabric_reset``; reset paths timed in both modes (at placement only)
   * - R9
     - A REPLACE whose entry is earlier than the root pops the root first, and
       V steps back.
     - minor
     - The entry goes straight to the egress and the heap is unchanged.
     - heap model, R9 case; tag order check of every bench run
   * - R10
     - The throughput goal has 0.04% margin; a window from the first ingress
       transfer fails it.
     - minor
     - The workload measures from the first to the last pop of a steady window
       of at least 10,000 cycles.
     - bench run ``workload``
   * - R11
     - The size ceiling was set against the placed target.
     - minor
     - The locked ceiling is 76,000 synthesized cells; the placed count is
       held by the project's own count.
     - size check at synthesis; run table
   * - R12
     - The clock-layer check could never read zero, since every pin is on M1.
     - minor
     - The via stack and landing pad at each pin are allowed.
     - clock-layer check on the routed database, and once on a bad one
   * - R13
     - The outline was given as a die at 53% core utilization.
     - minor
     - The core is sized at 56% from the synthesized area; the die adds its
       margin.
     - floorplan check in CI
   * - R14
     - Direct weight registers do not fit a 4 KB window.
     - minor
     - Weights are written and read through ``SESSION`` and ``WEIGHT``.
     - bench run ``weight``
   * - R15
     - The level-4 flop step is the tightest path, 1,100 to 1,190 ps against
       1,126 ps.
     - minor
     - Children of both candidates are fetched a cycle early in the flop
       levels; parallel compares; SLVT within the 32% cap.
     - placed timing at SS, run records
   * - R16
     - Session A (L = 4,095, W = 255) and B (L = 1, W = 1) alternate with an
       empty heap. B is tagged from a V that A's pop has not yet reached, pops
       after A, and V falls back to B's tag. F of A gains 1,044,225 a round and
       V only 1, so after 2,057 rounds A is over 2^31 ahead and the 32-bit
       order breaks.
     - serious
     - V moves only forward: a popped tag earlier than V leaves V unchanged.
     - tag model, V-order case; bench run ``vtime``
   * - R17
     - A fabric reset clears the request data while the core samples it, and
       the core writes a mixture of old and cleared bits as a weight.
     - serious
     - The payload flops have no reset and are loaded only when a request
       starts; after a fabric reset no request starts until the acknowledge
       of the old one is seen low.
     - bench run ``fabric_reset``; control unit bench; crossing check on the netlist (not run yet)
   * - R18
     - Placed timing at SS (run r4) starts its worst path at the read data of a
       level-9 macro and ends, 22 cells later, in a registered compare of the
       heap chain. The write stage that met the level-step timing moved the
       chain compares into the read cycle, so the macro read data is no
       longer registered before the step, as the requirements fix it.
     - serious
     - The read data register holds the words as read, behind the
       pending-write and link multiplexers only. The 62 chain pairs with a
       child of levels 5 to 8 are compared in the step from that register,
       the count of a linked child is corrected there, and the side that
       addresses the next read uses only the compares with the removal's own
       entry and unlinked child. No cycle moves, so the model is unchanged.
       Placed setup at SS still misses by 3.5 ps after legalization (run
       r6), and the worst paths are now the step's own selects.
     - heap unit bench and model replay; bench runs; placed timing in runs
       r5 and r6
   * - R19
     - The outline was sized from the synthesized cells alone. The frozen RTL's
       6,953 um2 gave a core of 185.1 by 123.4 um at 55.8%, but the netlist
       that enters placement, with the scan flops swapped in, the taps and the
       macros, is 13,577 um2 and fills that core to 59.4%.
     - serious
     - Starting utilization is counted on the netlist that enters placement.
       The core is near 190.7 by 127.1 um, and the die is held between 24,720
       and 25,150 um2 (56.5% to 55.5%).
     - sign-off goal on ``die_area_um2``; utilization in the floorplan check
       and the targets check; run r20, which passes it
   * - R20
     - At a core width of 190.7 um the south edge needs 200.9 um for the west
       strip (16.1 um), the eight heap macros (112.5 um) and four level
       channels of 18.1 um. The level-6 channel shrinks to 7.8 um, which
       leaves no rows and no room for the hold buffers of its 54 inputs.
     - serious
     - Either the left level-9 macro stands against the west core edge below
       the ingress pins, or level 6 keeps a channel for pin access with its
       step logic at the channel mouth. The choice is made from the timing of
       the level 4 to 8 chain and the congestion at placement.
     - keep-out items of the floorplan check; placed timing of levels 4 to 8;
       run r20, which passes it
   * - R21
     - The first flop of a chain is a port register too, because a
       ``scan_in`` port drives its SI pin. The first flop of chain 8 has its
       clock 62.0 ps from the mean arrival of the core-clock port registers,
       against the 58.8 ps that sign-off allows.
     - serious
     - Every chain starts, as it ends, on a flop whose clock arrives near the
       mean of its domain's port registers.
     - sign-off port-register skew in both modes; run r20, which passes it
   * - R22
     - The die-area bounds and their stated utilization disagreed. A die of
       24,660 um2 is 56.6%, inside the first bounds of 24,650 to 25,250 um2
       but outside the stated 55.5% to 56.5%.
     - minor
     - The bounds are 24,720 and 25,150 um2.
     - the sign-off goal on ``die_area_um2``; run r20, which passes it
   * - R23
     - Macro clocks moved up the tree by up to four levels: the heap macros'
       worst input setup at SS falls to -120.6 to -205.2 ps before repair,
       against +7.1 to +25.7 ps after repair in run r28. Their address and
       write enable come from about 20 gate levels of step logic, so the
       budget row "register to macro pins: routing and buffers only" does
       not hold for them.
     - serious
     - No macro clock is moved. The budget table gives the heap macros' input
       paths as the level step's logic.
     - sign-off setup at SS in both modes; run r34
   * - R24
     - With the macro clocks moved, 64 of 1,159 core-clock port registers
       clock more than 58.8 ps from their mean at SS (worst
       ``u_ingress.g_port[3].u_fifo.write_index[1]``, +72.4 ps), since the
       ungated port registers moved from 493.9 to 540.4 ps.
     - serious
     - No macro clock is moved (R25).
     - sign-off port-register skew in both modes; run r34
   * - R25
     - The macro buffers moved to the root net of the register tree raise its
       load from 14.4 to 54.3 fF, and the ungated registers clock 28.6 ps after
       the gated ones at FF, against about 7 ps after the balance. Setup
       before repair falls to -146.2 ps, and the hold misses do not fall.
     - serious
     - No macro clock is moved; the balance is the last change to the tree's
       latencies before repair.
     - the balance lines of the clock-tree log and ``make hold-table``; run r34
   * - R26
     - The same root net reaches 125.7 to 126.8 ps of clock transition at SS
       at the moved macro buffers' inputs, over the 90 ps limit. The flow's
       repair holds these pins to the 160 ps data limit, so it does not see
       them.
     - serious
     - No macro clock is moved.
     - own clock transition check at SS; in run r34 one pin is over 90 ps,
       a leaf buffer's input on another trunk net, and no macro buffer's
   * - R27
     - OpenSTA's derates have no corner, so a hold repair run at the fast
       corner's 1.08 takes 2% off the SS hold check as well. The 200 worst SS
       hold endpoints of run r28's tree read a median 6.2 ps better, more than
       the 5 ps repair margin.
     - serious
     - Hold repair keeps the session's derates, 1.10 at both corners.
     - sign-off hold at SS; run r34
   * - R28
     - In the same repair, the setup guard reads the SS launch clocks 2% short:
       ``out_tag[28]`` reads 8.79 ps of setup for 2.30 ps, and no setup repair
       follows the last hold repair of a stage.
     - serious
     - As R27.
     - sign-off setup at SS; run r34
   * - R29
     - The macro lead counts from the mean of all launching registers, and
       the session table's address registers are gated and clock earlier, so
       three of its macros still miss hold by 35 to 64 ps while the fourth
       leads by 94 ps.
     - minor
     - No macro clock is moved.
     - none needed

The scan chain limit of 600 flops is withdrawn. It was set from a low flop
count, and the frozen RTL has 10,000 flops. The 16 chains are balanced within
each clock domain to one flop, so a core-clock chain holds up to 661 flops, a
shift of about 6.6 us at 100 MHz. The requirements set no limit on shift time.
