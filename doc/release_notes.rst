=================
wcb Release Notes
=================

The block ``wcb`` is delivered in numbered releases. A release is one commit. Its release run is
one ``make signoff`` on a clean checkout, which builds every level of the release to GDS and runs
the sign-off on each. The figures of a release come from its release run unless another run is
named.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - What it brought
   * - 1.10
     - 0935320
     - 035
     - one release run passing every own check; the grade's power miss traced, seven trials
       missing it; the extra DRC rules on every level's GDS
   * - 1.9
     - 2b83cb5
     - 033
     - three RTL faults corrected on every level, placement on the routing layers, every level laid
       out anew
   * - 1.8
     - 8f64a32
     - 031
     - the interface's rule for a raised ``TIMEOUT`` corrected, and tested exactly
   * - 1.7
     - 929669c
     - 030
     - the macro count standing alone, a picture for the top, the ``TIMEOUT`` case as a listed miss
   * - 1.6
     - 9565d7f
     - 028
     - power with the macros counted, a plain hand-off SDC, a short README
   * - 1.5
     - 2561c4e
     - 027
     - the derivative ``wcb_m512`` with 512x32 macros, open on its power goal
   * - 1.4
     - 8489650
     - 025
     - the 150 MHz speed grade ``wcb_150``
   * - 1.3
     - 3f01610
     - 022
     - the line-age fix as two fix revisions, the release 1.1 RTL proved equal to 1.0
   * - 1.2
     - b1c163e
     - 021
     - spare cells and the metal revision
   * - 1.1
     - ac0face
     - 019
     - clock gates on idle registers, the clock tree and macro timing reworked
   * - 1.0
     - c4352ad
     - 013
     - the block signed off, and the ECO revision

Each release builds from its own commit with ``make signoff``. The commits after 0935320 change
records, documents and tool excerpts, the wording of the grade's row in ``signoff/pending`` (with a
trial run after the release run began), the record of the GDS on which the extra DRC rules
passed, and comment lines of the grade's second repair (``flow/grade_eco.tcl``, which rerun on run
035's database wrote the same DEF and GDS), none of which changes a layout or a sign-off verdict.

Release 1.10
============

Release 1.10 is commit 0935320, and its release run is run 035. It changes no RTL, layout,
constraint or sign-off configuration, and the GDS of all seven levels equal release 1.9's. Its one
``make signoff`` passes every own check. ``wcb_150`` and ``wcb_m512`` stay open on their power
goals.

Changes from release 1.9
------------------------

* ``make equiv-release-units`` proves release 1.1's read unit, scoreboard and tracker, taken from
  their commit (ac0face), against their own netlists and against release 1.0's units, as its text
  says. In release 1.9 it took the present RTL, which release 1.9 changes on purpose, and failed.
* The make rule of the two deliberate ``TIMEOUT`` faults is one define.
* The grade's row in ``signoff/pending`` gives the cause of its miss and the attempts that missed
  (run 034).

Release run
-----------

Run 035 started from a clean checkout of 0935320, with the three locked limits files beside it, on
this machine with no swap. One ``make signoff`` built the seven levels to GDS and ran ``signoff
run`` on each, two at a time, and the own checks of each level, in 5,903 s.

.. code-block:: text

   SIGNOFF PASS wcb: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS wcb_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_metal: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_fix: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_eco_fix: 32 passed; not applicable: levels, faults
   SIGNOFF OPEN wcb_150 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults
   SIGNOFF OPEN wcb_m512 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults
   signoff: exit 0

The five 133 MHz levels ran with ``--release``. ``wcb_150`` and ``wcb_m512`` ran without it and
were held to exactly their pending rows. All seven GDS equal run 032's and run 033's by digest, so
every figure equals run 033's, and the hand-off (13 of 13 view checks and 102 of 102 SDC checks on
each level) and the macro count (64.56 to 72.78 mW) of run 033 stand for these layouts; they were
not run again. Beside the release run and after it the kit's extra DRC rules ran on the GDS of
``wcb_metal``, ``wcb_fix``, ``wcb_eco_fix``, ``wcb_150`` and ``wcb_m512``, equal by digest, with 0
markers, so every level's GDS has now passed them; ``make signoff`` holds each GDS to its run. The record is run 035, and run 034 records the
grade's attempts.

On a clean clone of 6e2c270 (0935320 with the run records) with an empty home folder, CI passed
its 9 steps in 892 s.

The grade's power
-----------------

The grade reads 57.35 mW at the workload against its aim of 57.3 mW, as in release 1.9, and is not
signed off. The cause is its netlist's placement: release 1.9's netlist of the grade places with 6%
more wire than release 1.8's, so its registers' outputs take 0.21 mW and the setup repair's buffers
0.37 mW more, and its hold cells 0.26 mW less. Seven trials missed the aim or timing (runs 032 and
034), and the grade keeps release 1.9's layout.

Levels
------

Seven levels are delivered. Every level carries the line-age epoch of design review V1.

.. list-table::
   :header-rows: 1

   * - Revision
     - Made from
     - Function
     - ``ID``
     - ``clk_core``
   * - ``wcb``
     - the RTL, placed and routed
     - the interface
     - 0x57CB0100
     - 133 MHz
   * - ``wcb_eco``
     - a script on the routed base, with the AXI pins on the east edge and raised budgets
     - as ``wcb``
     - 0x57CB0100
     - 133 MHz
   * - ``wcb_metal``
     - 18 spare cells rewired on the routed base, base layers unchanged
     - adds ``STATUS[4]``
     - 0x57CB0101
     - 133 MHz
   * - ``wcb_fix``
     - a functional ECO on the routed base, 9 cells added
     - as ``wcb``
     - 0x57CB0102
     - 133 MHz
   * - ``wcb_eco_fix``
     - the same ECO on the routed ``wcb_eco``
     - as ``wcb_eco``
     - 0x57CB0102
     - 133 MHz
   * - ``wcb_150``
     - the fix's RTL synthesized, placed and routed at 6.667 ns on the base's floorplan
     - as ``wcb_fix``
     - 0x57CB0102
     - 150 MHz
   * - ``wcb_m512``
     - the fix's RTL with ``eco/m512_rtl.patch``, synthesized, placed and routed on a die of its own
     - as ``wcb_fix``, with W one cycle later after AW
     - 0x57CB0102
     - 133 MHz

The fix revisions now differ from their start in ``ID`` alone. The patches with which release 1.8
made them, which carried the line-age mend as an ECO on the 1.8 base, stay in ``eco/release-1.8``
outside the build and CI, and apply at commit 8f64a32. A top that wants the smaller footprint takes
``wcb_m512`` (wcb Integration Notes, section Derivative with 512-word macros).

Open items
----------

The open sign-off items stand in ``signoff/pending``, which is the only list of them. Its two rows
are the first two items below. The others are known weaknesses and limits of release 1.10 and are
not sign-off misses.

* ``wcb_m512`` misses the power goal with 54.17 mW at the workload against 51.2 mW. Its four
  512x32 macros take 4.56 mW more than the fix's eight 256x32, and three attempts took 0.35 mW off
  (run 026). It is listed in ``signoff/pending``, and ``wcb_m512`` is not signed off.
* ``wcb_150`` misses its power aim with 57.35 mW at the workload against 57.3 mW. Its netlist places
  with 6% more wire than release 1.8's, and seven trials missed the aim or timing (section The
  grade's power; runs 032 and 034). It is listed in ``signoff/pending``, and ``wcb_150`` is not signed off.
* The derivative's proof models the clock gates as open and the macros without data. That is
  sound for its assertions only because their cone is on the ungated clock, which was found by
  reading. ``bank_capture_edge`` checks the shift of the enable, not the capture's gate itself.
  The window between a bank read and its capture is not in the pipeline model. ``wcb_regs`` is
  held to the fix's by its text, since the unit proof takes one clock.
* The shadow flops of ``bank_capture_edge`` have no reset, and ``bank_read_spacing`` is silent
  while its inputs are X. ``read_hold_collision``, the map alignment and the reuse of a freed
  slot are asserted in simulation only, not proved.
* With six credits the workload's ingress figure does not drop, because the buffer absorbs the
  drain's deficit. The due-line bound catches it instead (design review D1).
* Global routing of the base leaves 31 tracks of overflow at the mouth of channel B beside the
  column gap, and the derivative's 13, under a gate of 100 tracks. The grade's leaves 370 at the
  mouths of channels B and C, where its clock tree is twice as dense as the base's, under a gate
  of 500 tracks. The detailed router clears all three with no violation.
* Two sign-off mutants survive on every level (28 of 30, 20 of 20 in control), design review V4
  and V5.
* The bound's back-pressure conditions give no interval, so the checker judges few lines in the
  random runs (W10). In the workload and random runs no judged line is open across a ``TIMEOUT``
  change: the workload writes no ``TIMEOUT``, and the random runs judge 1 to 3 lines. The rule for
  such lines is exercised by the raise at the end of the timeout run and by the deliberate fault
  of ``make timeout-faults``.
* The due-line checker cannot see which of the three oldest open lines the block has chosen, so
  after a raise it lets each of them leave by either value. Only the directed raise case checks
  the set exactly.
* The directed case of X1 with the write's payload held back failed on the release 1.8 RTL in 10
  of its 16 rounds. With a gap of 3 or 4 edges between write and read, that RTL also made the read
  wait at three of the four offsets. The AR check by line in every run caught the fault in the
  random runs as well.
* The counter that holds unsupported counts waiting for ``CNT_UNSUPPORTED`` has 4 bits. That at
  most eight wait, one for each write in the header queue, rests on reading the RTL. The sweeps of
  the errors run brought two to wait at once, and a probe of the RTL's own directed test five.
* The base's flop span is 0.443 ns against the 0.35 ns that release 1.0 planned. The grade's
  macros lead its mean flop arrival by 0.070 ns at the slow corner, under the plan's 0.15 ns
  within 0.0625 ns (wcb Specification, section Clock tree); its macro reads meet setup with that
  lead. The spread of the macro clock pins is not measured (design review T3, T5).
* No level has metal or active fill. The kit's density rules find every metal and Activ below its
  minimum (run 019, not measured again).
* ``wcb_150`` has no spare cells, and like the fix revisions and ``wcb_m512`` it has no
  ``STATUS[4]``. Software cannot tell ``wcb_150`` or ``wcb_m512`` from ``wcb_fix`` by ``ID``.
* With its macros counted, every level takes 64.6 to 72.8 mW at the workload, above the 51.2 mW
  goal, which is judged on sign-off's figure (50.85 to 57.35 mW) and stands as it is. The count is an
  estimate from the Liberty's scalar energies in a zero-delay simulation, without glitches.
* No single register lies within 2 ps of the mean clock arrival at all three corners on every
  layout, so the hand-off SDC is one file for each mode and corner, not one for each mode.
* The ECO's, the metal revision's and the fix revisions' netlists are proved equal to their RTL
  by way of the synthesized netlists. The metal revision's three clocked spare flops have no scan
  input.

Release 1.9
===========

Release 1.9 is commit 2b83cb5, and its release run is run 033. It corrects three faults of
the RTL on every level and places on the layers that routing uses, so every level is laid out
anew: the base, the grade and the derivative from their netlists, and the ECO, metal and fix
revisions by their scripts on the new routed base and ECO revision. ``wcb_150`` and ``wcb_m512``
stay open on their power goals.

Changes from release 1.8
------------------------

* A read waits for an earlier write to its 256-byte line that is still in the header queue. The
  write compare was by DW range, so a read of other DWs of the write's line, or of the bytes that
  the write's first or last beat enables outside its range, issued its AR before the write had
  merged and could return old bytes (design review X1).
* A write that fails both the segment checks and the address checks of the header decode counts
  as malformed, as the interface says, where it counted as unsupported (X2).
* Every level carries the line-age epoch of design review V1, which the fix revisions carried
  alone. The fix revisions now differ from their start in ``ID`` alone, and the V1 miss targets are
  gone.
* Placement plans on the routing layers, signals on Metal2 to Metal5 and clocks on Metal3 to
  Metal5, where it counted Metal1 too (X3). The base's global route leaves 31 tracks of overflow
  (156 in release 1.8) and the derivative's 13, under a gate of 100 tracks. The grade's leaves 370,
  at the mouths of channels B and C beside the column gap, under a gate of its own of 500 tracks,
  and the detailed router clears all three with no violation.
* The delay buffers that bring the registers of an early clock gate up to the taps stand below
  the gate, where they take the clock only while it is open. On the new layouts they stood ahead
  of 88 gates, and the base read 51.43 mW at the workload against its goal of 51.2 mW, with the
  clock tree 0.54 mW above release 1.8's. With them below the gates the base reads 50.94 mW.
* The grade's second routed repair mends slew and load again after it takes out surplus hold
  cells, as the derivative's did, since four macro input pins were otherwise left on weak drivers
  above their slew limit.
* The grade reads 57.35 mW at the workload against its aim of 57.3 mW and is listed as open in
  ``signoff/pending``, so it is not signed off in this release.
* One testbench serves every level. The due-line checker and the eight line-age cases of the fix
  testbench are in it, an AR is checked by line against every earlier write's B, and directed cases
  cover the three faults. ``make bench-cases`` runs the line-age cases on every level's RTL and
  ``make grade-bench`` the runs at 6.667 ns. ``make due-lines``, ``make bench-misses`` and ``make
  metal-misses`` are gone.
* ``make signoff`` no longer runs the kit's extra DRC rules on a new GDS, which took one core for
  about 90 minutes a level in turn. It names each level whose GDS has not had them, and ``make
  drc-extra-all`` runs them apart.
* The interface, specification and integration notes are corrected where they were false
  (later writes held against a waiting read, the staging capacity, the read queue entry, the scan
  chain lengths, the routing layers) and completed where they were silent.

Release run
-----------

Run 033 started from a clean checkout of 2b83cb5, with the three locked limits files beside it, on
this machine with no swap. One ``make signoff`` built the seven levels to GDS and ran ``signoff
run`` on each, two at a time, and the own checks of each level.

.. code-block:: text

   SIGNOFF PASS wcb: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS wcb_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_metal: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_fix: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_eco_fix: 32 passed; not applicable: levels, faults
   SIGNOFF OPEN wcb_150 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults
   SIGNOFF OPEN wcb_m512 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults

The five 133 MHz levels ran with ``--release``. ``wcb_150`` and ``wcb_m512`` ran without it and
were held to exactly their pending rows. All seven GDS equal run 032's, whose record runs wrote
the figures of ``runs/signoff.csv``. The extra DRC rules passed on run 032's ``wcb`` and ``wcb_eco``
and were not run on the other five. Every own check passed but ``make equiv-release-units``, which
proved the present RTL's units against release 1.0's and so failed once release 1.9 changed the
read unit and the tracker. It now proves release 1.1's units from their commit, as its text says,
and passed (commit ddf65b8), so ``make signoff`` ended with ``signoff: exit 1`` on that target
alone. ``make handoff`` passed 13 of 13 view checks and 102 of 102 SDC checks on each level. The
record is run 033, and run 032 records how the layouts were reached.

On a clean clone of f0687e4 (2b83cb5 with the shared rule of the deliberate faults) with an empty
home folder, CI passed its 9 steps in 1,055 s.

Release 1.8
===========

Release 1.8 is commit 8f64a32, and its release run is run 031. It changes no RTL, layout,
constraint or sign-off configuration, and the GDS of all seven levels equal run 027's. It corrects
the wcb Interface, section Timeout and enable, on the lines that keep the old value when
``TIMEOUT`` is raised, and the testbench checks the corrected rule exactly on every level.
``wcb_m512`` stays open on its power goal.

Changes from release 1.7
------------------------

* The interface said that only the oldest line, once found due, keeps the old value when
  ``TIMEOUT`` is raised. It now says that the lines already chosen keep it: those whose AW is
  presented or waits behind it (at most two, only while AW is held) and the oldest open line behind
  them once due, at most three, the oldest first. The RTL, which release 1.7 found doing this on
  every level, is unchanged (design review W4).
* The directed case of release 1.7 now checks that exactly the three oldest of four due lines leave
  on the old value, each within its bound, and that the fourth waits for the new value. It passes
  on every level, runs at the end of the timeout run in the bench that sign-off and CI run, and
  left the miss targets. ``make timeout-faults`` holds two deliberate tracker faults to it and to the
  due-line checker.
* The fix testbench's due-line checker no longer leaves out lines open across a ``TIMEOUT`` write.
  It judges them by the same rule, within the window in which the value reaches the core, and
  leaves out a ``CTRL`` write only where ``ENABLE`` changes. ``make due-lines`` runs it on the
  workload and random runs of every level's RTL.
* ``make metal-misses`` runs the age wrap V1 on the metal revision, and ``make fix-misses``,
  ``grade-misses`` and ``m512-misses`` are gone.
* The testbench prints its first line after reading ``+period_ns``, so the grade's runs show
  6.667 ns.
* The caption of the README's picture names the placement blockages that the picture shows
  hatched.

Release run
-----------

Run 031 started from a clean checkout of 8f64a32, with the three locked limits files beside it, on
this machine with no swap. One ``make signoff`` built the seven levels to GDS and ran
``signoff run`` on each and the own checks of each level.

.. code-block:: text

   SIGNOFF PASS wcb: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS wcb_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_metal: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_fix: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_eco_fix: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN wcb_m512 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults

The six released levels ran with ``--release``. ``wcb_m512`` ran without it and was held to
exactly its one pending row. All seven GDS equal run 027's, so the kit's extra DRC rules were not
run again. Every own check of the seven passed in the same run, and every figure, the coverage and
the mutants included, equals run 030's. ``make signoff`` took 1 h 32 min with at most three
sign-off runs together (35.1 GB by their three largest peaks) and ended with ``signoff: exit 0``.
In the same checkout ``make handoff`` passed 13 of 13 view checks and 102 of 102 SDC checks for
each level, with check files equal to run 030's, ``make timeout-faults`` caught both faults, ``make
due-lines`` passed its 20 runs, ``make macro-power`` counted the same edges as run 029, and the
listed miss V1 failed in ``make bench-misses`` and ``make metal-misses``. The record is run 031.

On a clean clone of 8f64a32 with an empty home folder, after the checks that followed the release
run, CI passed its 9 steps in 1,148 s, against 700 s for release 1.7. Its fix step now also builds
and runs ``make due-lines`` and ``make timeout-faults``.

Release 1.7
===========

Release 1.7 is commit 929669c, and its release run is run 030. It changes no layout, constraint or
sign-off configuration, and the GDS of all seven levels equal run 027's. The macro count no longer
recomputes a figure of sign-off, the README's picture shows what a top reads from the layout, a
directed case raises ``TIMEOUT`` while due lines wait, and the old excerpts no longer quote the
lock check's line that named a folder outside the repository. ``wcb_m512`` stays open on its power goal.

Changes from release 1.6
------------------------

* ``scripts/macro_power.py`` counts the macros' power and reads sign-off's figure for the same
  instances from its instance table. The recomputation of sign-off's macro figure from its pin
  activity, which release 1.6 printed beside the count, is withdrawn, because the project does not
  recompute sign-off's figures. The summary gives both figures by group (staging, banks, map), and
  the integration notes give them with the reason for the difference (section Power at the
  workload).
* The README's picture is the routed base with the eleven macros named by group, the pin edges of
  the TLP, AXI, AHB and scan ports and the clock entry at the southwest corner (``make
  readme-image``, ``scripts/readme_image.py``). The spare-cluster map is among the layout pictures
  below.
* The testbench's directed case ``timeout_raise`` raises ``TIMEOUT`` while four lines wait behind a
  held AW. It fails on every level and is a listed miss (design review W4, and the open items
  below). ``make metal-misses``, ``fix-misses``, ``grade-misses`` and ``m512-misses`` run it on the
  patched levels.
* The sign-off excerpts of runs 013, 019, 021, 022 and 025 leave out the lock check's
  not-applicable line, and their records say that the lock was not compared in those runs.

Release run
-----------

Run 030 started from a clean checkout of 929669c, with the three locked limits files beside it, on
this machine with no swap. One ``make signoff`` built the seven levels to GDS and ran
``signoff run`` on each and the own checks of each level.

.. code-block:: text

   SIGNOFF PASS wcb: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS wcb_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_metal: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_fix: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_eco_fix: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN wcb_m512 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults

The six released levels ran with ``--release``. ``wcb_m512`` ran without it and was held to
exactly its one pending row. All seven DEFs and GDS equal run 027's, so the kit's extra DRC rules
were not run again. Every own check of the seven passed in the same run, and every figure equals
run 028's. ``make signoff`` took 1 h 22 min with at most three sign-off runs together (33.6 GB by
their three largest peaks) and ended with ``signoff: exit 0``. In the same checkout ``make
handoff`` passed 13 of 13 view checks and 102 of 102 SDC checks for each level, ``make
macro-power`` counted the same edges as run 029, so its figures equal run 029's, and the case
``timeout_raise`` failed on every level as a listed miss. The record is run 030.

On a clean clone of 929669c with an empty home folder, beside the checks that followed the release
run, CI passed its 9 steps in 700 s.

Release 1.6
===========

Release 1.6 is commit 9565d7f, and its release run is run 028. It changes no layout: the GDS of
all seven levels equal run 027's. It corrects what the top receives. The power of every level is
given twice, by sign-off and with the macros counted, the hand-off SDC is plain SDC that sources
nothing, and the README is short. ``wcb_m512`` stays open on its power goal.

Changes from release 1.5
------------------------

* ``make macro-power`` counts every SRAM port's clock edges by state, and the other pins' toggles,
  in the workload's simulation of each level's routed netlist, and prices them with the kit's
  typical Liberty (``scripts/macro_power.py``). Sign-off's power counts a port whose enable and
  write or read enable share one net at about the square of its duty, and the count finds every
  level 13 to 16 mW above sign-off's figure. The goals stay on sign-off's figure. The integration
  notes give both figures and the IR drop with the macros counted (section Power at the
  workload).
* The hand-off SDC of each revision is written for each mode and corner with the port budgets'
  reference register written in, and sources nothing. ``make handoff`` times each revision in a
  plain OpenSTA session on the hand-off views and holds each interface's worst slack to the
  project's constraints on the routed database within 2 ps. The Liberty views are written from the
  same references.
* ``make signoff`` holds all seven GDS by digest to run 027's, so the kit's extra DRC rules run
  again only on a GDS that differs, and the sign-off runs go three at a time.
* The README is short, and the release history, the open items and the pictures are in these
  notes. Design review D4 records the derivative plan's power goal.

Release run
-----------

Run 028 started from a clean checkout of 9565d7f, with the three locked limits files beside it, on
this machine with no swap. One ``make signoff`` built the seven levels to GDS and ran
``signoff run`` on each and the own checks of each level.

.. code-block:: text

   SIGNOFF PASS wcb: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS wcb_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_metal: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_fix: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_eco_fix: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN wcb_m512 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults

The six released levels ran with ``--release``. ``wcb_m512`` ran without it and was held to
exactly its one pending row. All seven DEFs and GDS equal run 027's, so the kit's extra DRC rules,
which passed on these GDS in runs 022 and 027, were not run again. Every own check of the seven
passed in the same run, and every figure equals run 027's. ``make signoff`` took 1 h 28 min with at
most three sign-off runs together (37.9 GB by their three largest peaks) and ended with
``signoff: exit 0``. ``make handoff`` in the same checkout passed 13 of 13 view checks and 102 of
102 SDC checks for each level (``runs/handoff/``), and ``make macro-power`` counted the macros'
power on the same databases (run 029). The record is run 028.

On a clean clone of 4dbe332, which records runs 028 and 029, with an empty home folder, CI passed
its 9 steps in 622 s.


Release 1.5
===========

Release 1.5 is commit 2561c4e, and its release run is run 027. It adds ``wcb_m512``, a derivative
of the fixed design with its line buffer in four 512x32 macros (two 64-bit banks read in two
cycles) on a die of 2,372.16 x 1,580.04 um, to the six levels of release 1.4. ``wcb_m512`` is laid
out and checked, and it is open on one item. Its power at the workload is 54.29 mW against the
base's goal of 51.2 mW, which is listed in ``signoff/pending``, so ``wcb_m512`` is not signed off.

Changes from release 1.4
------------------------

* The derivative's RTL (``eco/m512_rtl.patch`` on the fix) selects one of two 64-bit banks of
  512x32 macros by beat bit 0 and addresses the bank word as ``{slot, beat[4:1]}``. A bank read
  takes two cycles, and its capture loads on the second edge after the read. The map strobes are
  registered once more. The drain has one more stage, seven W credits and a seven-entry W buffer,
  and the macro wrapper takes the depth. The project's testbench and the fix's cases pass on it
  (20 of 20, 1,066.7 MB/s).
* The constraints give a multicycle of 2 for setup and 1 for hold from the bank macros' ``B_CLK``
  pins to their capture flops. Its condition is proved on the drain and the line buffer together
  by k-induction (``make m512-proof``), which was seen failing on a drain that skips a beat and on
  a capture one edge early. The condition is also asserted in simulation
  (``make m512-proof-faults``).
* The layout flow takes a list of SRAM masters, a macro plan by rows, a channel count and a
  settings overlay (``flow/wcb_m512.tcl``). The derivative's IR feed points are derived from its
  own TopMetal1 stripes (``scripts/power_sources.py``). The six released levels rebuild with the
  changed scripts to the same DEFs (run 026).
* Design review D1 to D3 (wcb Design Review, section Release 1.5 derivative plan), and the
  specification's section Derivative with 512-word macros.
* ``make signoff`` lays out the grade and the derivative side by side and runs the derivative's
  extra DRC rules beside the grade's. A level with pending rows is run without ``--release`` and
  passes only on SIGNOFF OPEN with exactly those rows (``scripts/open_items.py``). The log ends
  with make's exit status.
* CI also runs the derivative's testbench, its proof, and its synthesis and placement with
  ``signoff run --early``.

Release run
-----------

Run 027 started from a clean checkout of 2561c4e, with the three locked limits files beside it, on
this machine with no swap. One ``make signoff`` built the seven levels to GDS and ran
``signoff run`` on each, the kit's extra DRC rules on the grade's and the derivative's GDS, and the
own checks of each level.

.. code-block:: text

   SIGNOFF PASS wcb: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS wcb_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_metal: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_fix: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_eco_fix: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN wcb_m512 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults

The six released levels ran with ``--release``. ``wcb_m512`` ran without it and was held to
exactly its one pending row. The drc check with the kit's extra rules passed on ``wcb_150``'s and
``wcb_m512``'s GDS. The five 133 MHz levels rebuilt to the DEFs of run 025, and their GDS equal
run 022's by ``scripts/gds_digest.py``, so their extra rules, which passed in run 022, were not run
again. Every own check of the seven passed in the same run.

``make signoff`` took 1 h 52 min with at most two sign-off runs and two DRC runs together (41.8 GB
by their measured peaks) and ended with ``signoff: exit 0``. ``make handoff`` in the same checkout
passed 13 of 13 view checks for each level (``runs/handoff/``). The record is run 027, and the
derivative's layout and its power attempts are run 026.

On a clean clone of 1a2f6a0, which adds the free-space check, with an empty home folder, CI passed
its 9 steps in 760 s. On c5f461d it took 624 s.

Release 1.4
===========

Release 1.4 is commit 8489650, and its release run is run 025. It adds the speed grade
``wcb_150`` (runs 023 and 024, wcb Specification, section Speed grade) to the five levels of
release 1.3. The grade is the fix's RTL synthesized, placed and routed at 6.667 ns on the base's
floorplan, with the same outline and pins.

Run 025 gave SIGNOFF PASS with ``--release`` on all six levels and took 5,938 s. Its five 133 MHz
DEFs equal run 022's, and their GDS equal run 022's by digest, so their extra DRC rules were not
run again. The extra rules passed on ``wcb_150``'s GDS. The grade read setup +0.035 ns at
6.667 ns, hold +0.031 ns, 57.19 mW at the workload and 1,199.9 MB/s sustained ingress in run 025.

Release 1.3
===========

Release 1.3 is commit 3f01610, and its release run is run 022. It corrects the line-age fault of
design review V1 in two new revisions, ``wcb_fix`` on the routed base and ``wcb_eco_fix`` on the
routed ECO revision, by a functional ECO (wcb Specification, section Fix revisions). ``ID`` reads
0x57CB0102 on both. The base, ECO and metal revisions are rebuilt from the frozen RTL and still
carry the fault. ``make equiv-release-units`` proves the release 1.1 RTL equal to release 1.0's,
one changed unit at a time.

Run 022 gave SIGNOFF PASS with ``--release`` on all five revisions, and the kit's extra DRC rules
passed on all five GDS. The fix added 223 cells against either start (0.52%), and ``wcb_eco_fix``
changed 801 instances against the base (1.87%).

Release 1.2
===========

Release 1.2 is commit b1c163e, and its release run is run 021. It adds spare cells to the base and
a third revision, ``wcb_metal``, that rewires 18 of them to add ``STATUS[4]`` and raise ``ID`` to
0x57CB0101 (wcb Specification, sections Spare cells and Metal revision). The spares are placed
after detailed placement on free sites only, so no placed cell moves. The base read 50.89 mW at the
workload in run 021.

Run 021 built the three revisions from a clean clone of 219ed87 and gave SIGNOFF PASS with the
release bars on each. The own checks then failed on the scan shift check, which counted the tied
spare flops as flops off the chains. Commit b1c163e corrects the check, and the own checks of the
three revisions passed with it in the same checkout.

Release 1.1
===========

Release 1.1 is commit ac0face, and its release run is run 019. It keeps the function, the
outline, the pins and every target of release 1.0, and recovers power and the cells that served no
function. Clock gates were added on the registers that hold in most cycles. Tie cells are shared by
nearby loads, the scan enable tree is planned (run 017), and the clock tree is built without its
smallest taps (run 018). The power of the base at the workload fell from 57.6 mW (run 013) to
51.2 mW (run 019), and a sign-off goal holds both revisions at 51.2 mW from this release on.

Release 1.0
===========

Release 1.0 is commit c4352ad, and its release run is run 013. It signs off the base revision
``wcb`` and the ECO revision ``wcb_eco``, which moves the AXI ports to the east edge and raises
their budgets on the routed base. Run 013 gave SIGNOFF PASS with ``--release`` on both revisions,
and the ECO check found 0 of 5 items failing.

Layout pictures
===============

The README shows the routed base with its eleven macros named by group, the pin edges of the
TLP, AXI, AHB and scan ports and the clock entry at the southwest corner (run 033's layout). The
other pictures below are of earlier layouts, as their captions name.

.. figure:: ../runs/wcb_final.jpg
   :width: 800px

   The routed base with its 44 spare clusters numbered (run 022).

.. figure:: ../runs/wcb_150_final.jpg
   :width: 800px

   The routed speed grade ``wcb_150`` (run 024).

.. figure:: ../runs/wcb_m512_final.jpg
   :width: 800px

   The routed derivative ``wcb_m512`` (run 026).

.. figure:: ../runs/wcb_metal_nets.jpg
   :width: 800px

   The metal revision with its rewired nets and cells marked (run 022).

.. figure:: ../runs/wcb_fix_cells.jpg
   :width: 800px

   ``wcb_fix`` with the cells that the fix added and the scan nets it rewired (run 022).

.. figure:: ../runs/wcb_eco_fix_cells.jpg
   :width: 800px

   ``wcb_eco_fix`` with the cells that the fix added and the scan nets it rewired (run 022).

``make layout-images`` draws the routed base, grade and derivative, and ``make marked-images``
draws the marked pictures into ``build/images``. ``make readme-image`` draws the README's picture
(``runs/wcb_readme.jpg``) from the routed base's DEF with ``scripts/readme_image.py``.

Continuous integration
======================

CI runs ``bash .ci/run`` on a clean checkout. The script first checks that the checkout's disk has
at least 6 GB free (``CI_MIN_FREE_GB``), because a clean run leaves about 2 GB, and fails with that
reason otherwise. It then installs pytest if missing and runs ``make ci``, which contains these
steps:

* the reference model's tests
* ``signoff run --only lock,design,bench,coverage,mutants``
* the metal revision's testbench on its patched RTL
* the testbench on the fix revisions' RTL (``make fix-bench``), the eight line-age cases on every
  level's RTL (``make bench-cases``), and the two deliberate ``TIMEOUT`` faults that the raise case
  and the due-line checker must catch (``make timeout-faults``)
* the flow through detailed placement and the spare cells, with the floorplan and scan check
* equivalence of the synthesized netlist with the RTL and of the placed netlist with the
  synthesized one
* ``signoff run --early`` on the placed DEF
* the speed grade's testbench runs at 6.667 ns (``make grade-bench``), and its synthesis and
  placement through global placement, with ``signoff run --early`` on it
* for the derivative ``wcb_m512``, its testbench runs (``make m512-bench``), the proof of its
  two-cycle bank read (``make m512-proof``), and its synthesis and placement through global
  placement with ``signoff run --early`` on it

It ends with a line ``ci: N passed, N failed``.

Make targets
============

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make synth``
     - synthesis at the slow corner into ``build/wcb/synth``
   * - ``make place``
     - floorplan, scan swap, power grid, placement and scan stitching
   * - ``make layout-final``
     - clock tree, repair, routing, the last repair on sign-off's extraction, and GDS into
       ``build/wcb/timing_eco``
   * - ``make eco``
     - the ECO revision on the routed base into ``build/wcb_eco/final``
   * - ``make metal``
     - the metal revision: patched RTL and testbench in ``build/wcb_metal/src``, their synthesis,
       the spare mapping (``build/wcb_metal/patch``) and the rewired layout in
       ``build/wcb_metal/final``
   * - ``make fix``, ``make eco-fix``
     - the fix revisions: patched RTL and testbench in ``build/wcb_fix/src``, their synthesis, the
       derived patch (``build/wcb_fix/patch``, ``build/wcb_eco_fix/patch``) and the ECO on the
       routed base and on the routed ECO revision
   * - ``make grade``
     - the speed grade ``wcb_150``: the fix's RTL synthesized at 6.667 ns, the base's stages and the
       second routed repair into ``build/wcb_150/grade_eco``
   * - ``make grade-budget``
     - the routed ``wcb_fix`` timed at the grade's period and budgets, every corner, its failing
       endpoints sorted into path classes (``build/wcb_150/budget``)
   * - ``make grade-own-checks``
     - the grade's clock report, floorplan and chains, scan shift, four-state reset check,
       equivalence and pin order against the base's
   * - ``make m512``
     - the derivative ``wcb_m512``: the fix's RTL with ``eco/m512_rtl.patch`` in
       ``build/wcb_m512/src``, its synthesis, the base's stages with the overlay
       ``flow/wcb_m512.tcl`` and the second routed repair into ``build/wcb_m512/grade_eco``
   * - ``make m512-bench``, ``make m512-proof``, ``make m512-proof-faults``
     - the testbench and the fix's cases on the derivative's RTL, the proof of its two-cycle bank
       read on the drain and the line buffer, and the faults that the proof and the testbench
       must catch
   * - ``make m512-own-checks``
     - the derivative's clock report, floorplan and chains, scan shift, four-state reset check,
       equivalence (RTL, layout, and the units it leaves alone against the fix's), pin order
       against the base's, feed points, proof and faults
   * - ``make m512-paths``
     - the derivative's worst slow-corner path of each class on sign-off's extraction
       (``build/wcb_m512/paths``)
   * - ``make signoff``
     - the seven levels from a clean checkout (the grade and the derivative laid out side by side
       first, and each GDS held by digest to the run whose extra DRC rules passed on it, or named
       as not yet checked by them), then ``signoff run --release`` on
       each, three at a time, or, for a level with
       rows in ``signoff/pending``, a run without the release bars that passes only on SIGNOFF
       OPEN with exactly those rows, then the own checks of each and
       ``make equiv-release-units``. Every job's peak memory goes to
       ``build/signoff/memory.txt``, and make's exit status is the log's last line.
   * - ``make own-checks``, ``make eco-own-checks``, ``make metal-own-checks``,
       ``make fix-own-checks``, ``make eco-fix-own-checks``
     - clock report, utilization and outline, scan shift through every chain and the four-state
       reset check. The ECO adds ``equiv-eco`` and ``eco-check``. The metal revision adds the
       equivalence of its synthesized netlist with the patched RTL. The fix revisions add the
       change count, the clock cells and flops against the start (and the base), the east pins
       and raised budgets of ``wcb_eco_fix``, and the equivalence of the patched RTL, its
       synthesized netlist and each layout netlist.
   * - ``make equiv-release-units``
     - the release 1.1 RTL proved equal to release 1.0's, one changed unit at a time
   * - ``make handoff``
     - GDS, LEF, Liberty at three corners, netlists, SPEF, plain SDC for each mode and corner and
       pin order of every revision into ``build/handoff``, with the view checks and the SDC's
       timing check
   * - ``make handoff-sdc-fault``
     - the SDC check on a hand-off SDC with ``tlp_delay`` raised by 0.1 ns, which must fail
   * - ``make macro-power``, ``make macro-power-bad-input``
     - the macros' power counted from the workload on every level's routed netlist, beside
       sign-off's, with the IR drop estimate and bound; the script's refusal of three bad inputs
   * - ``make drc-extra``, ``make drc-extra-all``
     - the ``drc`` check with the kit's extra rules on one level (``DRC_EXTRA_REVISION=`` any of
       the seven) or on the levels of ``DRC_EXTRA_LEVELS``, four at a time, on one core and about
       9 GB each
   * - ``make density``
     - the kit's density rules on a revision's GDS, tabulated (``DENSITY_REVISION=wcb_eco`` for
       the ECO)
   * - ``make cell-classes``
     - the routed base's cells by class against the synthesized netlist
   * - ``make layout-images``
     - the pictures of the routed base, the routed grade and the routed derivative
   * - ``make marked-images``
     - pictures in ``build/images`` of the routed base with its spare clusters boxed, of the metal
       revision with its rewired nets and cells, and of each fix revision with its added cells
       and rewired scan nets. Other lists are marked with
       ``make build/images/NAME.jpg MARK_DEF=... MARK_CELLS=... MARK_NETS=...``
   * - ``make readme-image``
     - the README's picture of the routed base, 800 pixels wide, with the macros named by group,
       the pin edges and the clock entry (``runs/wcb_readme.jpg``)
   * - ``make bench``, ``make bench-four-state``
     - the testbench runs in the two-state and four-state simulators
   * - ``make metal-bench``, ``make fix-bench``, ``make m512-bench``, ``make grade-bench``
     - the testbench, with the level's ``ID``, on the patched RTL of the metal revision, the fix
       revisions and the derivative, and on the fix's RTL at the grade's period
   * - ``make bench-cases``
     - the eight line-age cases (``wrap``, ``wrap_three``, ``aw_hold``, ``aw_hold_long``,
       ``timeout_zero``, ``timeout_one``, ``counter_wrap``, ``reset_held``) on the RTL of the base,
       the metal revision, the fix revisions and the derivative
   * - ``make timeout-faults``
     - two deliberate faults of the tracker (``tests/faults/``): a raised ``TIMEOUT`` that the open
       lines do not see must fail ``timeout_raise`` and the timeout run, and a ``TIMEOUT`` change
       that they do not see must stop the timeout run on the due-line checker
   * - ``make model``
     - the Murphi protocol models (outside CI, needs Debian's ``rumur``)
