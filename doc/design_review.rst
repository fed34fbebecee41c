=================
wcb Design Review
=================

The plan of the block was reviewed against the requirements before any design
work, by working concrete cases through it, and then read a second time. Each
row below is a case in which the plan failed, its severity,
the fix that the wcb Specification and the wcb Interface now contain, or the
reason why none is needed, and the testbench run (``+test=NAME``) or the
implementation run that covers it. Serious means that data or ordering would
be lost or a sign-off limit missed, and minor that the plan's reasoning or a
margin was wrong.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - The drain chooses line s while a write to s has beats in stages 5 and
       6. The stage-6 beat writes word ``{s,0}`` on port A in the cycle in
       which the drain reads it on port B, and the stage-5 beat still finds s
       open and sets map bits after the drain has read them, so its bytes
       leave without strobes or are erased by the clear.
     - serious
     - Stage 5 treats a line chosen in the same cycle as closed, and the drain
       waits one stage before its first read. The macro wrapper asserts that
       no word is written on one port while the other port uses it.
     - ``collide`` (drain racing merges into one line), the wrapper's
       assertion in every run, the pipeline model and its counterexamples M1
       and M2
   * - R2
     - With ``axi_wready`` taken into a flop first, the block cannot tell in
       the same cycle whether W advanced, so beat 0 is sent twice or
       withdrawn. ``axi_awready``, ``axi_arready`` and ``tlp_cpl_ready`` have
       the same fault.
     - serious
     - Each ready input drives the load enable of a two-entry output register
       through one logic level, and each valid input enters a skid buffer
       or, for B, a plain register.
       These paths are budgeted at the ECO's 3.4 and 3.75 ns.
     - ``backpressure``, with the testbench's stability checks, and ECO
       timing at the raised budgets
   * - R3
     - A one-beat write to 0x1000 and, one cycle later, a read of 0x9000. The
       read waits for the write to pass stage 6 and reaches AR after 6 cycles
       (37 behind a 256-byte write) with nothing overlapping, against a limit
       of 4.
     - serious
     - The overlap check also compares earlier writes still in the write
       header queue, by sequence number, so a read waits only for earlier
       writes that overlap it. Later writes are held only while they overlap
       a waiting read, and earlier ones never, which avoids a deadlock.
     - ``latency`` (every uncontended read reaches AR by edge 4, with
       unrelated writes in flight), both models and their counterexamples M4
       and M5
   * - R4
     - Every slot is full and a write waits for one. Map word 7 is cleared at
       c+29, the slot freed at c+30, and a new write to offset 0xF8 writes
       bank 3 word ``{s,7}`` at c+31 while the drain still has to read beat
       31 from it. With ``axi_wready`` low the new line's data leaves as beats
       29 to 31 of the old burst.
     - serious
     - A slot is freed only after the bank read of beat 31 is captured and the
       last map clear is written. Map clears stall with bank reads while W is
       back-pressured.
     - ``full`` (buffer full with W held low across the last beats), the
       pipeline model and its counterexample M3
   * - R5
     - ``tlp_np_ok`` fell only when the read queue was full, so up to four
       reads already past the pins stalled the header channel and posted
       writes waited behind them.
     - serious
     - ``tlp_np_ok`` is low while the queue has four or fewer free entries.
     - ``full`` (read queue full with AR held off, reads back to back), with
       the assertion that a read never lowers ``tlp_hdr_ready``
   * - R6
     - The map macro has no reset. After power-up, a core reset in mid-traffic
       or scan shift, a new 8-byte write leaves stale valid bits in the other
       words of its line, and the drain writes old bank data under them.
     - serious
     - After every core reset all 256 map words are cleared before the TLP
       ready outputs rise.
     - ``reset`` (core reset in mid-traffic and a write at the first
       permitted edge), and the gate-level runs from random and all-ones
       start states
   * - R7
     - With ``HREADYOUT`` from a boundary flop the slave cannot give a
       zero-wait OKAY to an IDLE transfer and still insert the wait state
       that a read needs.
     - serious
     - The slave decodes ``HREADYOUT``, ``HRESP`` and ``HRDATA`` in the data
       phase from the address-phase flops. The 8 ns budget leaves 12 ns.
     - ``ahb`` (IDLE, BUSY, back-to-back NONSEQ, ERROR and another slave's
       wait states)
   * - R8
     - A 32-byte write whose beat 2 has enables 0x0F. With that beat dropped
       from data-only staging, the later beats and the next write move by one
       beat and merge at wrong addresses, and a write can hang.
     - serious
     - A write is merged only once its last beat is in staging, and a write
       with a partly enabled middle beat is discarded whole as malformed.
     - ``errors`` (that exact write, and malformed writes followed by
       ordinary writes and a read-back)
   * - R9
     - A core reset of three fabric cycles (60 ns) in mid-handshake. The
       fabric lowers its request only at up to 80 ns, and the core, out of
       reset at about 75 ns, completes a transfer that the fabric abandoned.
     - serious
     - Each reset lasts at least five periods of the other domain's clock,
       100 ns for either reset.
     - ``crossing`` (each reset at 100 ns in every cycle of a register write
       and a status transfer, and both together), ``reset``, and the
       gate-level runs from random start states
   * - R10
     - With taps along the trunk the west strip was reached at 1.33 ns and the
       northeast at 2.5 ns, a skew near 1.0 ns against the cap of 0.6 ns.
     - serious
     - The trunk carries no loads and ends at one distribution point near the
       centre, followed by an H-tree of matched branches. The budget is 0.8 +
       0.8 + 0.9 ns.
     - the clock report script at every corner on the first routed layout
   * - R11
     - The moved AXI outputs were taken to need an insertion delay under
       2.57 ns. Port budgets count from the mean clock arrival, so the delay
       cancels, but the route from the AXI registers to the far east pins
       still binds at 3.75 ns.
     - minor
     - The AXI registers are fenced within about 200 um of the northeast
       corner, and both AXI pin ranges start at that corner.
     - ECO timing at 3.75 ns on the moved pins
   * - R12
     - A ``DIN`` and ``BM`` hold of about 1.0 ns at the slow corner against a
       0.26 ns clock-to-output needs about 1,000 delay cells, and a lead of the
       macro clocks uses part of the skew cap.
     - minor
     - The macro clock pins lead the mean flop arrival by 0.25 ns, the flops
       spread over at most 0.35 ns, and the channels are sized for about
       1,000 hold cells.
     - hold at every corner after the clock tree, and the clock report script
   * - R13
     - A read across a 4-KB boundary would miss buffered writes in the next
       page, since the check compares bits 39 to 12 for equality, and would
       break the AXI 4-KB rule.
     - minor
     - Such a read is found at decode and completed as an unsupported
       request.
     - ``errors`` (a read across a 4-KB boundary, then a read of the next
       page)
   * - C1
     - A core reset in mid-burst resets the block but not the interconnect or
       the transaction layer, which stay out of step. A late B or R, or the
       rest of a payload, would be taken as new.
     - serious
     - ``rst_core_n`` also resets the transaction layer's interface and the
       AXI port, as a rule of integration. The block takes and drops a B or
       R response that arrives while no burst or read of its channel is owed
       one. A late response that arrives once a new AW or AR has been
       issued, and the rest of an earlier payload, cannot be told from new
       ones, so those cases rest on integration.
     - ``errors`` with ``+unrequested`` (unrequested B and R responses, OKAY
       and error, after a core reset, in idle and in mid-traffic), ``reset``
       and ``crossing`` with ``+unrequested`` (an SLVERR B and R in the first
       cycle after every core reset), run 007. These runs pass from
       commit 2b861de on and fail on the read unit before it.
   * - C2
     - After a reset of one domain the control registers and the values used
       in ``clk_core`` differ, and the core runs with stale or undefined
       controls until the next register write.
     - serious
     - The four-phase control transfer repeats continuously, and the TLP ready
       outputs stay low after a core reset until the first complete transfer.
     - ``crossing`` (register writes across each reset), ``reset``
   * - C3
     - An AHB access in the first cycle after the fabric reset's release is
       lost, because the slave's reset synchronizer may still hold it.
     - serious
     - The master keeps the slave unselected for the first three
       ``clk_fabric`` edges, and in reset ``HREADYOUT`` is 1 and ``HRESP``
       OKAY.
     - ``reset`` and ``crossing`` (access at edge 4 after each fabric reset),
       ``ahb`` (``ahb_hready`` driven apart from ``ahb_hreadyout``)
   * - C4
     - The ordering rule did not say what a read returns when a later write
       covers the same bytes.
     - minor
     - Each byte holds the last earlier write's value or a later write's, and
       a later write may be seen in part (wcb Interface, section Ordering). The
       reference model and the testbench check that rule.
     - ``collide``, ``random``, ``backpressure``
   * - C5
     - The 40 um gap between the macro columns carries every vertical wire
       from the west column's capture registers to the drain, since Metal4 over
       the macros is nearly closed. Global routing of the complete design left
       6,431 tracks of overflow there.
     - serious
     - The gap is 80 um, and the global router's Metal2 and Metal3 capacity is
       reduced by 30% and 20% only. The last 67 tracks, in one patch of
       channel B, are cleared by the detailed router.
     - layout run 003

Counterexamples M1 to M7 are those of the protocol models, each kept as a
directed case with its expected results. The models have been run and pass
(wcb Specification, section Protocol models). The runs with unrequested
responses (C1) failed on the RTL frozen at 899ea1c, where an R beat that no read
asked for was taken as the next read's first beat, and pass since the read
unit's beat count of commit 2b861de (run 007). Every other testbench run named
above passed on both. The implementation rows (C5, R10, R12) passed in the whole
sign-off of the routed database and the project's clock report (run records,
runs 004 to 006, and run 009 for the rebuilt base).

Release 1.1 clock gates
=======================

The clock gates that release 1.1 adds to registers that hold in most cycles
(wcb Specification, section Clocks and modes) were read against the
requirements before the RTL change was committed, apart from its writing, by
working concrete cases through the changed sections and the RTL: reset in
either domain and a start with the reset low, scan shift and capture, each
enable against every way its register can change, crossings, the power claim,
the equality with release 1.0 and the clock tree. Every enable held in those
cases. The findings below are all minor.

.. list-table:: Findings on the release 1.1 clock gates
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - N1
     - The figure of at most 6% of cycles comes from the workload, which
       completes no read. While reads are queued, the scan range steps through
       every queue entry and loads in most cycles, and the flush requests and
       the owed beat count load far more often.
     - minor
     - The specification limits the figure to the workload and says that the
       scan range's gate saves power only while the read queue is empty.
     - run 016 (workload); not measured with reads
   * - N2
     - The gate of ``timed_out`` stayed open in every cycle in which an expired
       line waited to drain, although the register loads only once.
     - minor
     - The enable is a line allocation or an expiry of a line not yet marked
       (``expired_q`` with a bit of ``expired_onehot_q`` outside
       ``timed_out``), from registers only.
     - ``timeout``, ``random``; equality with release 1.0
   * - N3
     - The enable of ``beats_owed`` takes the ``axi_arready`` and
       ``axi_rvalid`` inputs, so the text's claim that enables come from
       registered events was wrong, and the gate's enable pin is a new
       endpoint of those ports' budgets.
     - minor
     - The specification names the inputs and the endpoint.
     - sign-off slack and port budgets on both revisions
   * - N4
     - The claim that each gated register equals the release's named no
       proof.
     - minor
     - The equivalence checks of the new netlist against the present RTL and
       against the RTL of release 1.0 are named with their results.
     - ``make equiv``, ``make equiv-release``
   * - N5
     - Removing ``scan_valid`` from the flush gate's enable, or ``expired_q``
       from the timeout gate's enable, is caught by no run of the locked
       testbench: both change only when a line drains after a scanned flush or
       a timeout.
     - minor
     - Closed in release 1.2, whose testbench takes directed cases. The
       latency run reads a line behind a waiting read and two unsupported
       reads at eight scan positions, and without ``scan_valid`` its AW comes
       at edge 15, past the bound of 14. The timeout run lets a line expire
       under ``TIMEOUT`` 65535 in a cycle in which the drain is held by two
       flushed bursts on a held AW channel, and without ``expired_q`` the line
       is not drained within 24 cycles of AW being free again.
     - ``latency``, ``timeout`` (each fault seen to fail them)
   * - N6
     - The count of about 220 tracker flops left ungated could not be derived,
       and those registers are the endpoints of the critical paths, not
       computed from them.
     - minor
     - The specification names them (150 flops) and gives the reason.
     - text
   * - N7
     - 4.8 mW is the flop cells' whole power in release 1.0, data pins
       included, and read as the saving.
     - minor
     - Reworded, and the release's measured power is given with its run.
     - sign-off power of release 1.1
   * - N8
     - The reason for opening the gates in reset did not say that it serves
       simulation only. Without it, ``slot_is_free`` starts at zero in a
       two-state run and the workload fails.
     - minor
     - The specification says that the reset pins clear the flops in silicon
       and why the gates open in reset.
     - every testbench run
   * - N9
     - The scoreboard row gave 48 flops, but ``SB_DEPTH`` may be 16 to 48.
     - minor
     - The row gives ``SB_DEPTH``.
     - text
   * - N10
     - The specification still gave commit 899ea1c as the frozen RTL and
       proved the ECO against it, without naming the RTL of release 1.1.
     - minor
     - The Floorplan and ECO sections name the new RTL and its reason.
     - both revisions' sign-off and ``make equiv-eco``

Release 1.1 clock budget
========================

The clock tree of release 1.1 leaves out the taps with few loads, and its budget
was derived again from the new tree (wcb Specification, sections Clock tree,
Macro timing, Hold repair and ECO revision). Those sections were read against
the requirements and against the clock report of run 019 in the same way.
Every sum in them was right, and run 019 meets the skew cap and the insertion
cap at every corner. The findings are all minor.

.. list-table:: Findings on the release 1.1 clock budget
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - The flops' spread about their mean is not symmetric. In run 019 the
       earliest flop is 0.262 ns below the mean and the latest 0.159 ns above
       it, so a half span of 0.225 ns each way did not hold.
     - minor
     - The budget gives the early and late offsets apart (0.3 and 0.225 ns)
       beside the measured ones.
     - clock report, run 019
   * - T2
     - An ECO input path loses the capture register's offset below the mean,
       not above it, so its time left was overstated.
     - minor
     - The input path takes up to 0.3 ns, which leaves 3.12 ns, still far
       above the 1.2 ns that the widest load needs.
     - sign-off slack of the ECO, run 019
   * - T3
     - The hold estimate before repair (-0.67 to -0.96 ns) needs one or two
       delay cells on every written pin, so the count of about 1,000 did not
       follow, and run 019 placed only 640 hold cells.
     - minor
     - The estimate is given as 1,000 to 1,660 cells beside the measured
       counts of both releases. Open: the gap to the measured count was not
       traced.
     - hold at every corner, run 019
   * - T4
     - The balancing adds delay in steps of 0.125 ns, so the macro lead lands
       within 0.0625 ns of its aim, and at the largest lead a macro pin is the
       earliest sink. The widest spread is then 0.49 ns, not the flop span.
     - minor
     - The budget carries the tolerance and gives 0.49 ns against the 0.5 ns
       aim.
     - clock report (a skew above the flop span shows it)
   * - T5
     - The 0.1 ns spread of the macro pins among themselves is used but not
       measured.
     - minor
     - The table says so. Open: the clock report has no column for it.
     - none
   * - T6
     - The history of release 1.0's lead was wrong: the plan's 0.25 ns had
       already been cut to 0.15 ns there.
     - minor
     - The history is cut to release 1.0's measured skew.
     - run 013
   * - T7
     - The text did not say which skew figure the 0.6 ns cap binds, and
       sign-off's own figure read 0.633 ns on release 1.0.
     - minor
     - The cap binds the project's clock report. Both figures of run 019 are
       in the table (0.421 and 0.433 ns).
     - clock report and sign-off clocks, run 019
   * - T8
     - Macro timing credited the lead only to a capture flop at the mean.
     - minor
     - The text gives the earliest flop's case, about 1.22 ns.
     - sign-off slack, run 019
   * - T9
     - Design review R12 and the integration notes still gave release 1.0's
       clock figures.
     - minor
     - R12 stands as the plan of release 1.0. The integration notes and the
       README give run 019.
     - run 019 record
   * - T10
     - Run 019 was cited before its record existed.
     - minor
     - The record lands with the release.
     - runs/019
   * - T11
     - The tap rule counts loads, and a clock gate counts as one load, so a
       tap feeding a few large gated groups could be left out although its
       tree is deep.
     - minor
     - Open: no tap of run 019 is such a case, and the rule is kept as it is.
     - cts log of run 019
   * - T12
     - No measured insertion stood beside the 2.5 ns budget.
     - minor
     - Run 019's 2.399 ns (2.519 ns latest) is given, 19 ps over the budget
       and within the cap.
     - clock report, run 019
   * - T13
     - The budget stood in one long paragraph of chained facts.
     - minor
     - A table of plan and measured figures, and shorter paragraphs.
     - text

Release 1.2 testbench and metal revision
========================================

Release 1.2 adds directed cases to the testbench and a metal revision that
rewires spare cells (wcb Specification, sections Spare cells and Metal
revision). Writing the cases found the rows below.

.. list-table:: Release 1.2 findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - V1
     - Only the oldest open line's age is computed, from 16-bit stamps. With
       ``TIMEOUT`` 65535 and writes to two lines accepted one cycle apart, the
       second line's age has wrapped when it becomes the oldest, and it waits
       another 65,536 cycles, against "the age never wraps" in the wcb
       Interface, section Timeout and enable.
     - minor
     - Fixed on every level by an epoch bit with each stamp (wcb
       Specification, section Line age), which the RTL of every level
       carries.
     - ``wrap``, ``wrap_three``, ``aw_hold``, ``aw_hold_long`` (``make
       bench-cases`` on every level's RTL), the five lines behind an AW held
       past 65,536 cycles in the timeout run, and the due-line checker in
       every run
   * - V2
     - The timeout case of N5 needs a bound for a line that expired while AW
       was held. The interface gives the idle bound of ``TIMEOUT`` + 24 only
       with AXI not back-pressured.
     - minor
     - The case allows 24 cycles after AW is free again, a reading of the
       idle bound. The faulty design holds the line about 65,000 cycles more,
       so the margin does not decide the result.
     - ``timeout``
   * - V3
     - The flush-gate case of N5 catches the fault by one edge (15 against
       14), in 2 of its 80 combinations.
     - minor
     - Open as a weakness. A change of the read unit's timing can move it.
     - ``latency``
   * - V4
     - Sign-off's surviving mutant ``u_ingress.queue_done`` without its reset
       cannot be seen. Every read of ``queue_done[i]`` is ANDed with
       ``queue_allocated[i]``, which is reset, and the push that sets
       ``queue_allocated[i]`` also clears ``queue_done[i]``.
     - minor
     - No test can catch it, whatever the start state.
     - reasoning on the RTL, mutant runs
   * - V5
     - Sign-off's surviving mutant that steps the scan pointer on an empty
       queue moves only where the scan stands when a read enters an empty
       queue. The flush's AW comes at edge 7 to 14 in both designs.
     - minor
     - No documented promise tells the two apart. A sharper case would need a
       scan order that the interface does not give.
     - ``latency`` (edges 6 to 14 on both)
   * - V6
     - In the metal revision a flag set only by B responses passes every run
       that sends unrequested responses, because each release of a core reset
       sends a B and an R together.
     - minor
     - The ahb run sends a stray R beat alone, in idle, in traffic and in the
       same cycle as an owed B, and fails on that fault.
     - ``ahb`` (metal revision)


Release 1.3 line-age fix
========================

The fix of V1 was read against the wcb Interface, section Timeout and enable,
before it landed: the specification's section Fix revisions and the RTL patch
were read by someone who had no part in the change, with a random testbench of
the patched tracker alone (441 drains over about 16 million cycles, none early,
none later than 5 cycles after the later of due, the end of a hold and the
previous drain) and two directed cases. Writing the fix's testbench from the
interface found the same first row. No row was a fault of the RTL when the
fix landed. The directed case ``timeout_raise`` of release 1.7 then found that
the RTL and the interface's text differ on W4, and release 1.8 corrected the
text.

.. list-table:: Release 1.3 findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - W1
     - The bound counted n as the AW transfers after the start. A line that
       becomes due just after three AWs waits for the W burst ahead of it:
       with ``TIMEOUT`` 0 a line due at cycle 232 behind a burst whose AW went
       at 230 issued AWVALID at 262, 30 cycles against 24 (9 of 19 runs failed
       a checker with that reading). A flush case gave 28 cycles.
     - minor
     - The interface now counts in n the bursts whose W beats are still being
       sent at the start, once, and the specification refers to it.
     - the fix bench's checker, active in every run where its conditions hold
   * - W2
     - The bound was given with AW not held, yet counted from the last cycle
       in which AW was held.
     - minor
     - Reworded: the start is the later of the due cycle and the last cycle
       with ``axi_awvalid`` high and ``axi_awready`` low, and AW is not held
       after it.
     - text
   * - W3
     - Allocation cannot be seen at the ports, so "due" could not be tested as
       written.
     - minor
     - The interface counts the age at the ports from the later of the
       write's acceptance and its last payload beat, as the idle bound does.
     - the fix bench's checker
   * - W4
     - Raising ``TIMEOUT`` while two lines wait behind a held AW: the oldest
       has already latched its timeout, the next is judged by the new value.
     - minor
     - Found in release 1.7 (run 030). The case ``timeout_raise`` opens four
       lines one cycle apart under ``TIMEOUT`` 64 behind a held AW, raises
       ``TIMEOUT`` to 1500 and releases AW once the new value has reached
       the core. The oldest line and the fourth issued their AWs within the
       bound. The second and third issued theirs right after the oldest,
       1,277 cycles before their age reached 1500 (1,271 at the 150 MHz
       period), on every level. While AW was held the drain had chosen two
       lines, whose AWs wait in the AW output register, and the tracker had
       marked the next one timed out, so three lines kept the old value where
       the interface named only the oldest.

       Fixed in release 1.8 by the text, with no change to the RTL. The
       interface now names the lines that keep the old value: those whose AW
       is presented or waits behind it (at most two, only while AW is held)
       and the oldest open line behind them once it has reached the old
       value, at most three. A presented AW cannot be withdrawn before
       AWREADY under AXI, and a line that leaves early changes neither data
       nor order. The case checks that exactly the three oldest lines leave
       on the old value, each within its bound, and that the fourth waits
       for the new one. The due-line checker applies the same rule to lines
       open across a ``TIMEOUT`` write.
     - ``timeout_raise`` (seed 19) and the end of the timeout run (seed 8)
       on every level, in sign-off's bench; the deliberate faults of ``make
       timeout-faults``: a raise not applied to the open lines fails the
       case on the fourth line, and a lowered value not applied stops the
       timeout run on the due-line checker
   * - W5
     - In the first form of the fix the specification said "more than 65,536
       cycles old" for a line marked at the second wrap; with stamp 0xFFFF it
       is exactly 65,536.
     - minor
     - "At least" in the present text; nothing is due early.
     - text
   * - W6
     - The first form clocked its 32 per-slot bits in every cycle, although
       they change only in the cycles that open the ``timed_out`` gate, whose
       four leaf nets hold 8 sinks each.
     - minor
     - Confirmed by sign-off: power at the workload rose to 51.28 mW, over
       the goal of 51.2. The fix now stores the epoch bit with each stamp
       under the slot's own gate, and only two new flops take the clock in
       every cycle (wcb Specification, section Fix revisions). The new form
       was read again against the interface (W11).
     - sign-off power
   * - W7
     - The synthesized cell count depends on the synthesis thread count
       (31,881 at one thread against 31,870 at four).
     - minor
     - The specification gives the release run's figure.
     - release run
   * - W8
     - The STRAY row and V1 did not name the fix revisions, which are built
       from the base's RTL and have no STRAY flag.
     - minor
     - Both updated.
     - text
   * - W9
     - "With ``TIMEOUT`` 0 a line drains in the cycle after it opens" is not
       what the RTL does: it is chosen 5 cycles after allocation (an earlier
       text, not changed by the fix).
     - minor
     - Reworded to "a few cycles after it opens", within the 24-cycle bound.
     - ``timeout_zero``
   * - W10
     - The back-pressure conditions of the bound give no interval. The
       checker asks for no W back-pressure and room in the scoreboard from
       1,600 cycles before a line opens until it drains, so it judges few
       lines in the random runs (1 to 3).
     - minor
     - Open as a weakness of the checker.
     - per-run counts in each log's NOTE line
   * - W11
     - The second form of the fix (epoch bit with each stamp, mark at the wrap
       for lines of the ending epoch) was read against the interface as the
       first was.
     - minor
     - No fault. Four documentation rows were taken into the texts: the
       wrap mark's wording, which had the epochs the wrong way round, the
       line stamped 0xFFFF (made due by the mark, a cycle after the first
       term), the reset value of ``ID``, and a clause on ``TIMEOUT`` that said
       nothing. A random testbench of the patched tracker alone ran about 20
       runs of 0.3 to 4 million cycles with AW held up to 220,000 cycles,
       ``TIMEOUT`` changes and resets in held drains: no early choice, no
       missed due line, every mark at an age of 65,537 to 131,072. It caught
       each of four mutants of the patch. Not covered by it: reads, flushes
       and ``ENABLE`` = 0.
     - the fix bench, 20 of 20 runs
   * - W12
     - Sign-off's mutant that inverts slot 30's bit of the wrap mark into
       ``timed_out`` survived the twelve sign-off runs: the mark is then set
       at any allocation of another slot, and slot 30's line drains at once
       when it becomes the oldest, before its timeout.
     - minor
     - The ``timeout`` run now ends with a walk over all 32 slots: 32 lines
       open with ``TIMEOUT`` 20000, ``LOW_WATER`` is raised one step at a
       time, and each step must drain exactly the oldest line and leave the
       next, young, line open. It fails on that mutant (slot 30's line
       leaves with slot 29's) and passes on the fix (8,734 cycles more).
     - ``timeout`` (fix bench)


Release 1.4 speed grade plan
============================

The plan of the 150 MHz speed grade ``wcb_150`` and its limits were read by one
reader against the requirements and the released design before the work
began. Its findings were taken into the grade's limits and plan; each row names
what covers it now.

.. list-table:: Release 1.4 plan findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - TLP and AXI budgets scaled with the period (2.4 and 2.67 ns) would
       let a TLP output closed at zero slack arrive 6.667 - 0.25 - 2.4 =
       4.02 ns after the mean clock, which leaves the transaction layer 2.4
       of the 2.7 ns that its own side takes. The top would then miss by
       0.30 ns on TLP and 0.33 ns on AXI paths while the block signs off.
     - serious
     - The budgets stay at 2.7 and 3.0 ns, which leaves 3.72 and 3.42 ns
       inside the block (wcb Specification, section Speed grade).
     - sign-off's slack and port budget checks of ``wcb_150``
       (``constraints/wcb_150_func.sdc`` sets 2.7 and 3.0 ns)
   * - G2
     - A failing locked test listed in a testbench list of open items beside a
       miss in the sign-off list: the command stops on two lists, so every
       sign-off and CI run would end in an error.
     - serious
     - The project keeps ``signoff/pending`` as its only list of open items;
       the locked testbench list admits any row there and is not copied.
     - sign-off's lock check, which passed (3 of 3) in the whole run of
       ``wcb_150`` in run 024; a checkout without the locked copies beside it
       has nothing to compare, and the check is not applicable there
   * - G3
     - After three missed attempts the grade would carry a listed setup miss,
       and ``make signoff`` runs every level with ``--release``, which allows
       nothing open, so the release run would fail.
     - serious
     - The plan: in that case ``make signoff`` runs ``wcb_150`` without
       ``--release`` and passes only on SIGNOFF OPEN with exactly the listed
       rows. The grade closed at its first layout with a second routed
       repair, so the fallback was not needed and ``make signoff`` runs
       ``wcb_150`` with ``--release`` like the other levels; the fallback is
       not built.
     - the release run
   * - G4
     - The power aim was scaled from the 51.2 mW goal, not from the 50.93 mW
       that ``wcb_fix`` measured in run 022.
     - minor
     - The aim is 57.3 mW (50.93 x 150 / 133.3).
     - the power goal of ``signoff/wcb_150.toml``


Release 1.5 derivative plan
===========================

The plan of the derivative ``wcb_m512`` (the fixed design with its line
buffer in four 512x32 macros, on a smaller die) and its limits were read by one
reader against the requirements, the plan and the released design before the
work began. One serious and two minor faults were found and fixed in the plan;
each row names what covers it now. A fourth fault, D4, was not found by that
reading but in run 026, and it stays open.

.. list-table:: Release 1.5 plan findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - D1
     - The drain issues a read only against one of six W-buffer credits, and
       a credit returns when its beat leaves the buffer. With the two-cycle
       read the loop from an issue to its credit's return is seven cycles, so
       six credits carry six beats in seven cycles, 133.33 MHz x 8 B x 6/7 =
       914 MB/s against the goal of 1,060 MB/s, and a due line's AW after six
       bursts comes at about 248 cycles against the bound of 24 + 32 x 6 =
       216. The plan also let W back-pressure hold the read pipeline, which
       would either hold a capture past its second edge or let it overwrite a
       beat still waiting.
     - serious
     - Seven credits and a seven-entry W buffer. The read pipeline is never
       held between a read and its capture (wcb Specification, section
       Derivative with 512-word macros).
     - the workload run's ``bench_ingress_mbps`` in ``make m512-bench``
       (1,066.7 MB/s); ``make m512-credit-fault``, which runs the workload
       with six credits and must see the testbench's due-line bound stop it;
       the fix bench's due-line cases ``aw_hold`` and ``aw_hold_long`` in
       ``make m512-bench``. With six credits the ingress figure stays at
       1,066.7 MB/s, because the 32-line buffer absorbs the drain's deficit
       over the measured window, so the figure alone does not catch the
       fault. The drain falls behind (9,004 cycles against 7,832) and 35
       due lines miss the bound.
   * - D2
     - The multicycle's condition was to be proved on the line buffer alone.
       Its drain inputs are then free, so a solver drives beat 0 and then beat
       2 in consecutive cycles and reads bank 0 twice in a row. The condition
       holds only because the drain steps the beat by one for each read and a
       line has an even number of beats.
     - minor
     - The drain and the line buffer are proved together, outside reset.
     - ``make m512-proof`` (``bank_read_spacing``, ``bank_capture_edge``);
       ``make m512-proof-faults``, which must see the proof fail on a drain
       that skips a beat and on a capture one edge early
   * - D3
     - The base's IR analysis is fed at TopMetal1 points up to x = 2,445 um
       and y = 1,600 um. On a die of about 2,367 x 1,578 um some of them lie
       outside the outline.
     - minor
     - Feed points derived from the derivative's own outline and TopMetal1
       strap pitch.
     - sign-off's ir check of ``wcb_m512``
   * - D4
     - The plan kept the base's power goal of 51.2 mW at the workload for
       the derivative without the memories' energy. A 512x32 macro takes
       about 27% more energy an access than a 256x32 one, and each bank macro
       is enabled in half the cycles on each port, so the line-buffer banks
       alone add 4.56 mW to sign-off's figure against ``wcb_fix``.
     - serious
     - None in this release. The goal is kept and the miss is listed in
       ``signoff/pending`` (54.29 mW, run 027), after three attempts that
       took 0.35 mW off. Found in run 026 by the power split by class, not
       by the reading of the plan.
     - sign-off's goals check of ``wcb_m512``, which stays open on exactly
       that row

The same reading found the rest of the plan sound. Two-cycle setup leaves
about 7.6 ns, and hold at the launch edge is about +2 ns at the fast corner,
where the clock-to-output is at least 2.35 ns (sign-off's timing of the
layout covers both). A macro holds its output while its read port is idle,
through port A writes and map clears. The banks alternate across back-to-back
bursts and across credit stalls. A reallocated slot is written no earlier than
two edges after the capture of its beat 31. The map strobes need one more
register and no more. The die goal of 3.60 to 3.85 mm2 spans 50.4% to 54.0%
utilization, and the TLP, AXI and AHB pins fit the shorter edges.

Of these, the alternation of the banks across bursts and stalls is proved by
``make m512-proof``. That a macro holds its output through port A writes, and
that a reallocated slot is written no earlier than two edges after the capture
of its beat 31, rest on that reading and on the testbench runs, whose wrapper
assertion ``read_hold_collision`` would stop a write to a word in the cycle
after its read. They were not proved.


Release 1.9 corrections
=======================

The rows below were faults of release 1.8 on every level, corrected in
release 1.9 with the line age of V1.

.. list-table:: Release 1.9 findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - X1
     - The read unit compared an earlier write still in the header queue by
       DW range, not by 256-byte line. A read of other DWs of the write's
       line issued its AR before the write's payload had arrived, and a read
       of the bytes that the write's first or last beat enables outside its
       range returned memory's old bytes.
     - serious
     - The compare uses address bits 11 to 8 of both, as the overlap rule
       gives (wcb Specification, section Reads and the overlap check).
     - the AR check by line in every run, the returned data against ordering
       rule 2, and 48 rounds of two directed cases in the collide run
   * - X2
     - A write that fails both the segment checks (row 3 of the header
       decode) and the address checks (row 4) was counted as unsupported.
     - minor
     - Such a write is counted when its segment is paired, as malformed if
       the segment fails. A count made at decode in the same cycle waits in a
       small counter, so neither is lost.
     - the errors run: three such writes from counters at 0, and sweeps in
       which the two counts meet in one cycle and in adjacent ones
   * - X3
     - Placement planned routes on Metal1 to Metal5, while every routing
       stage uses Metal2 to Metal5 for signals and Metal3 to Metal5 for
       clocks, so the placer and the channel check counted a third
       horizontal layer.
     - minor
     - Placement uses the routing layers of the settings (wcb Specification,
       section Power grid).
     - the floorplan check, which holds the settings to those layers
