Unrequested AXI responses and the flush bound
=============================================

The read unit used to push every R beat that it took into its response buffer.
A beat that no read had asked for, such as a late response after a core reset,
was then taken as the first beat of the next read, whose completion came out
one beat out of step. Commit 2b861de counts the beats owed by reads whose AR
has been transferred and drops a beat that arrives while none is owed. The
scoreboard already dropped a B response with no burst counted. Until this run
the testbench's AXI slave never sent a response without a request, so neither
rule had been exercised.

The slave now has a mode, switched on by ``+unrequested``, in which it sends a
B and an R beat with SLVERR in the first ``clk_core`` cycle after every release
of ``rst_core_n`` and holds them until ``axi_bready`` and ``axi_rready`` take
them. The ``errors`` run in this mode also sends them after a core reset of its
own, in idle (one at a time, together, and six R beats in a row), as R beats
while 40 writes drain with no read in the block, and as B responses while 40
reads complete with no burst in the block, with OKAY, SLVERR and DECERR in
turn. The ``reset`` and ``crossing`` runs use the mode for the cycle after each
of their core resets. A completion with no read waiting now fails any run, and
the counters and ``STATUS`` are read over AHB right after the idle responses
and at every checkpoint.

The three runs were repeated on a copy of the sources with the read unit of
commit 68c8648, before the fix. The first SLVERR beat after the power-on reset
became beat 0 of the first read:

.. code-block:: text

   ERROR 2945.2 ns [errors] read tag 96 beat 0 status 100, expected SC
   ERROR 2982.8 ns [errors] read tag 96 byte 0af21bf008 returned bb, not allowed by the ordering rule (last earlier write gives 53)
   BENCH FAIL 200 errors in errors (stopped early)
   ERROR 1647.8 ns [reset] read tag 3f beat 0 status 100, expected SC
   BENCH FAIL 200 errors in reset (stopped early)

With the injection after reset left out of that copy, the idle part failed on
its own, and so did the part during write traffic when the idle part was left
out as well:

.. code-block:: text

   ERROR 1048212.8 ns [errors] axi_rready low although tlp_cpl_ready has been high for eight cycles (0 reads without completion, 0 unsupported)
   ERROR 1048556.2 ns [errors] in idle: an unrequested response was not taken within 40 cycles
   ERROR 1053012.8 ns [errors] axi_rready low although tlp_cpl_ready has been high for eight cycles (0 reads without completion, 0 unsupported)

With the fix the same runs pass:

.. code-block:: text

   NOTE 1062543.8 ns [errors] 230 unrequested R sends while 39 bursts were issued
   NOTE 1083596.2 ns [errors] 264 unrequested B sends while 40 reads completed
   NOTE errors: unrequested responses taken: 272 B (181 with an error response), 358 R (235 with an error response), a B and an R after each of 2 core reset releases
   BENCH PASS

The B checks were seen to fail once each on a copy with the scoreboard
changed: counting the error of a B that retires nothing gave ``CNT_BERR
00000001, expected 0`` at the first register check, and retiring without a
burst counted gave an AR issued before the B of its write.

.. list-table:: Runs with and without the fix (``make bench``)
   :header-rows: 1

   * - Run
     - Read unit of 68c8648
     - Read unit of 2b861de
   * - ``errors,seed=7`` without the mode
     - pass
     - pass
   * - ``errors,seed=7,unrequested``
     - FAIL, 200 errors (stopped early)
     - pass, 4.8 s, 272 B and 358 R dropped
   * - ``reset,seed=10,unrequested``
     - FAIL, 200 errors (stopped early)
     - pass, 13 releases
   * - ``crossing,seed=11,unrequested``
     - FAIL, 10 errors
     - pass, 55 releases
   * - all twelve runs, Verilator
     - 3 failed
     - pass, 16.0 s
   * - all twelve runs, four-state, and the reset runs from four start states
     - not run
     - pass

Flush of a line that a queued read overlaps
-------------------------------------------

The interface gave no bound on this flush, so a mutant that lets the read
queue's scan pointer step while the queue is empty survived. The bound follows
from the RTL, counting the acceptance on ``tlp_hdr`` as edge 0 and assuming no
contention:

.. list-table:: Stages of the flush, in edges after the acceptance
   :header-rows: 1

   * - Step
     - Read with no waiting read ahead
     - Read behind a waiting read
   * - pushed into the read queue
     - 1
     - 1
   * - range registered for the compare with the open lines
     - 1, as the oldest read
     - e, when the scan reaches the entry, 2 to 9
   * - flush request registered
     - 2
     - e + 1
   * - oldest flushed line registered
     - 3
     - e + 2
   * - drain choice registered
     - 4
     - e + 3
   * - line committed, AW register loaded
     - 5
     - e + 4
   * - ``axi_awvalid`` high
     - 6
     - e + 5, 7 to 14

The interface now states edge 14. The latency run checks it on 24 reads of
each kind, with the gap before the later read stepped over 24 values so that
every scan position is met, and fails past edge 14. It measured
``6 (24x) 7 (1x) 8 (2x) 9 (5x) 10 (3x) 11 (4x) 12 (2x) 13 (2x) 14 (5x)``. With
the bound lowered to 13 in a copy the run failed as expected:

.. code-block:: text

   ERROR 37818.8 ns [latency] read behind a waiting read: line 0a5467e300 has its AW at edge 14 after the read's acceptance, later than edge 13
   BENCH FAIL 5 errors in latency

The mutants check (``signoff run --only mutants``) then gave 28 of 30 caught
and 20 of 20 in control logic, as before, with the same two survivors. The
scan-pointer mutant stays, because stepping on an empty queue changes only
where the pointer stands when a read enters the empty queue. Such a read is the
oldest, and its line is flushed by the overlap check at edge 6 without the
scan. A read behind it can find the pointer at any of the eight entries in
either design, so its flush lies within edges 7 to 14 in both, which a copy
with the mutant applied by hand confirmed (7 to 14 measured, run passed). Only
after a reset does the correct design fix the pointer's position, and a rule on
that position would specify the queue's scan order rather than the ports. The
opposite mutant, which steps only on an empty queue, fails the new check at
edge 184. The ``queue_done`` survivor is unchanged. Sign-off passes with both,
so neither is listed as pending. ``signoff run --only bench,coverage`` passed,
with 100% of lines and 99.6% of branches (253 of 254).

Not run: the gate-level runs. The netlists of the routed database come from the
RTL of 899ea1c, whose read unit is the one before the fix, so the three runs
with ``+unrequested`` are expected to fail there until the layout is rebuilt. A
late response that arrives once a new AW or AR has been issued still cannot be
told from that request's own and rests on integration.
