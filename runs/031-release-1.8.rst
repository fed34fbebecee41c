Run 031: release 1.8, the rule for a raised TIMEOUT
===================================================

Release 1.8 changes no RTL, layout, constraint or sign-off configuration. The directed case
``timeout_raise`` of release 1.7 (run 030) found that the RTL keeps three lines on the old value
when ``TIMEOUT`` is raised behind a held AW, where the wcb Interface named only the oldest. The
interface now names the lines that the block has already chosen: those whose AW is presented or
waits behind it, at most two, and the oldest open line behind them once due. The case checks that
set exactly and closes the timeout run of every level's bench. The fix testbench's due-line checker
judges lines open across a ``TIMEOUT`` write by the same rule instead of leaving them out.

The release run is one ``make signoff THREADS=8`` on a clean clone of 8f64a32, with ``build/`` a
link to an empty folder and the three locked limits files beside the clone, on this machine with no
swap. ``make handoff THREADS=4 -j2`` ran in the same checkout once the last sign-off run had
started, then ``make bench-misses``, ``metal-misses``, ``timeout-faults``, ``due-lines``,
``macro-power``, ``macro-power-bad-input``, ``handoff-sdc-fault`` and ``readme-image``. Excerpts:
``031/``.

Schedule and memory
-------------------

The run took 5,490 s (22:32 to 00:04), and its log ends with ``signoff: exit 0`` and the starting
shell's ``make signoff exit 0 after 5490 s``. The grade and the derivative were laid out first,
side by side (375 and 347 s), then the five 133 MHz levels (252, 152, 57, 80 and 56 s). All seven
GDS equal run 027's by digest (``031/gds-check.txt``), so the kit's extra DRC rules were not run
again. The sign-off runs went three at a time and took 983 to 1,352 s apiece, against 932 to
1,009 s in run 030. The first three (``wcb``, ``wcb_eco``, ``wcb_metal``) took the longest. The
cause was not looked into.

.. code-block:: text

   layout   wcb_m512 5.86  wcb_150 6.17  wcb 6.19  wcb_eco 6.25  wcb_metal 2.66  wcb_fix 3.33  wcb_eco_fix 3.26 GB
   sign-off wcb 10.86  wcb_eco 11.55  wcb_metal 11.01  wcb_fix 11.47  wcb_eco_fix 12.11  wcb_150 10.85  wcb_m512 9.06 GB
   own checks 0.85 to 1.80 GB

The three largest sign-off peaks add up to 35.1 GB against the machine's 48 GB
(``031/memory.txt``).

Result
------

.. code-block:: text

   SIGNOFF PASS wcb: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS wcb_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_metal: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_fix: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_eco_fix: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wcb_150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN wcb_m512 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults
   open_items: wcb_m512 is open on exactly its 1 pending rows

The six released levels ran with ``--release``, the lock check and the record check against
``runs/signoff.csv`` included. ``wcb_m512`` ran without it and was held by
``scripts/open_items.py`` to exactly its power row (54.287 mW against 51.2 mW), so it is not signed
off. Every own check of the seven passed in the same run (``031/own-checks.txt``; the 26 verdicts
of the equivalence checker, all equivalent, are in ``tools/excerpts/031-equiv.txt``).

Every figure equals run 030's. The table gives run 031's figures, with run 030's coverage and
mutant figures beside them. Each column is a figure of sign-off's ``report.json`` for the level:
setup and hold are ``setup_slack_ns`` and ``hold_slack_ns`` (worst over corners and modes), power
is ``power_mw``, the clock skew is sign-off's ``clock_skew_ns``, IR is ``ir_drop_pct``, MB/s is
``bench_ingress_mbps``, and lines, branches, mutants and control are the items of its coverage and
mutants checks.

.. code-block:: text

   level        setup ns  hold ns  power mW  clock skew ns  IR %    MB/s    lines %  branches %  mutants   control   run 030
   wcb          +0.081    +0.016    50.89     0.413          0.112   1066.7  100.0    99.6        28 of 30  20 of 20  100.0, 99.6, 28 of 30, 20 of 20
   wcb_eco      +0.166    +0.020    50.83     0.413          0.112   1066.7  100.0    99.6        28 of 30  20 of 20  100.0, 99.6, 28 of 30, 20 of 20
   wcb_metal    +0.081    +0.016    50.90     0.413          0.112   1066.7  100.0    99.6        28 of 30  20 of 20  100.0, 99.6, 28 of 30, 20 of 20
   wcb_fix      +0.140    +0.015    50.93     0.413          0.112   1066.7  100.0    99.6        28 of 30  20 of 20  100.0, 99.6, 28 of 30, 20 of 20
   wcb_eco_fix  +0.155    +0.021    50.88     0.412          0.112   1066.7  100.0    99.6        28 of 30  20 of 20  100.0, 99.6, 28 of 30, 20 of 20
   wcb_150      +0.035    +0.031    57.19     0.338          0.098   1199.9  100.0    99.6        28 of 30  20 of 20  100.0, 99.6, 28 of 30, 20 of 20
   wcb_m512     +0.236    +0.024    54.29     0.356          0.096   1066.7  100.0    99.6        28 of 30  20 of 20  100.0, 99.6, 28 of 30, 20 of 20

Sign-off's clock skew is not the skew that the README gives. The README's row (0.412 ns on the base,
0.321 ns on the grade, 0.352 ns on the derivative) is the ``skew`` column of the project's clock
report at the slow corner, the spread of the ``clk_core`` arrival over all its sinks, which the own
checks print (``031/own-checks.txt``). Both are within the 0.6 ns limit. The two surviving mutants
are the same on every level as in run 030 (design review V4 and V5).

The raise of TIMEOUT
--------------------

The timeout run (seed 8) of sign-off's bench ends with the raise on every level
(``031/timeout-raise.txt``). Four lines open one cycle apart under ``TIMEOUT`` 64 behind a held AW,
``TIMEOUT`` is raised to 1500, and AW is released once the value has reached the core. On the base
the three oldest lines issue their AWs at cycles 135,869 to 135,871, right after AW is released
(the bound starts at cycle 135,868), and the fourth at cycle 137,164, within its bound of 137,151
to 137,175. Every level prints
``3 of 4 lines left on the old TIMEOUT, 3 expected``. On the fix levels and the derivative the
due-line checker judged 54 lines of the timeout run, 4 of them open across the raise. The
grade's runs print their period as 6.667 ns.

``make timeout-faults`` caught both deliberate faults (``031/timeout-faults.txt``). With the raise
not applied to the open lines, the fourth line leaves at cycle 410, 1,274 cycles before its age
reaches 1500, and the case reports ``4 of 4 lines left on the old TIMEOUT, 3 expected``. With no
new value applied to open lines, the due-line checker stops the timeout run on the line left under
65535 after ``TIMEOUT`` is lowered to 50 (``has no AW 25 cycles after becoming due``), before the
directed check of that step reports it.

``make due-lines`` ran the checker on the workload and random runs of the release RTL (``wcb`` and
``wcb_eco``), the metal revision, the fix at 7.5 and 6.667 ns and the derivative: 20 runs, all
passing (``031/due-lines.txt``). The workload judges 211 lines on each level, all within the bound
(least margin 11 cycles). The random runs judge 1 to 3 lines each, because of the back-pressure
conditions (design review W10), and no judged line in these runs is open across a ``TIMEOUT``
change.

Hand-off, macro count and misses
--------------------------------

``make handoff`` took 1,379 s and passed on all seven levels, 13 of 13 view checks and 102 of 102
SDC checks each, and every level's two check files equal run 030's byte for byte
(``031/handoff.txt``). ``make handoff-sdc-fault`` saw the SDC check fail by -100.00 ps on the raised
TLP budget, as it must (``031/handoff-sdc-fault.txt``). ``make macro-power`` counted the same clock
edges and toggles as runs 029 and 030 on every level (the count files are equal), so every counted
figure is unchanged (``031/macro-power.txt``), and ``make macro-power-bad-input`` saw the script
refuse its three bad inputs (``031/macro-power-bad-input.txt``).

The listed miss V1 failed as it must (``031/misses.txt``): ``make bench-misses`` on the release RTL
and ``make metal-misses``, which now runs the age wrap on the metal revision, where the second line
is not drained within 65,559 cycles. ``timeout_raise`` is no longer a miss on any level.

``make readme-image`` on this run's routed base wrote a picture equal byte for byte to the README's.

CI
--

On a clean clone of 8f64a32 with an empty home folder, started after the checks above, ``bash
.ci/run`` passed its 9 steps in 1,148 s (``ci: 9 passed, 0 failed``), against 700 s for release
1.7, since its fix step now also builds and runs ``make due-lines`` and ``make timeout-faults``.

Not run
-------

The kit's extra DRC rules were not run, since every GDS equals a GDS on which they passed. The
pipeline model (``make model``) is not part of ``make signoff`` and was not run again, since the RTL
did not change. In the own checks the four-state simulator runs its reset check, not the
testbench. ``make bench-four-state-runs`` on the same RTL and testbench, in a build folder of its
own beside this run, passed the twelve sign-off runs on the base, the raise included
(``031/four-state.txt``). The fix testbench and its checker ran in two-state simulation only.
