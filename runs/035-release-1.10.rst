Run 035: release 1.10
=====================

Release 1.10 is commit 0935320. It changes no RTL, layout, constraint or sign-off configuration
from release 1.9: its commits after 2b83cb5 change records, documents and tool excerpts, make the
deliberate faults' rule one make define, prove release 1.1's units from their commit in ``make
equiv-release-units``, name the GDS on which the extra DRC rules passed, and give the grade's power
row in ``signoff/pending`` its cause and the attempts of run 034. The release run is one
``make signoff THREADS=8 SIGNOFF_PARALLEL=2`` on a clean clone of 0935320, with ``build/`` a link
to an empty folder and the three locked limits files beside the clone, on this machine with no
swap. Excerpts: ``035/``.

Result
------

.. code-block:: text

   signoff wcb_eco: SIGNOFF PASS wcb_eco: 32 passed; not applicable: levels, faults
   signoff wcb: SIGNOFF PASS wcb: 31 passed; not applicable: frozen, levels, faults
   signoff wcb_metal: SIGNOFF PASS wcb_metal: 32 passed; not applicable: levels, faults
   signoff wcb_fix: SIGNOFF PASS wcb_fix: 32 passed; not applicable: levels, faults
   signoff wcb_eco_fix: SIGNOFF PASS wcb_eco_fix: 32 passed; not applicable: levels, faults
   open_items: wcb_150 is open on exactly its 1 pending rows
   signoff wcb_150: SIGNOFF OPEN wcb_150 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults
   open_items: wcb_m512 is open on exactly its 1 pending rows
   signoff wcb_m512: SIGNOFF OPEN wcb_m512 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults
   signoff: exit 0

The five 133 MHz levels ran with ``--release``, the lock check and the record check against
``runs/signoff.csv`` included. ``wcb_150`` and ``wcb_m512`` ran without it and were held by
``scripts/open_items.py`` to exactly their power rows (57.347 mW against the grade's aim of
57.3 mW, 54.172 mW against 51.2 mW), so they are not signed off. Every own check of the seven
levels passed (``035/own-checks.txt``; the equivalence checker's 26 verdicts, all equivalent, are
in ``tools/excerpts/035-equiv.txt``), among them ``make equiv-release-units``, whose six proofs (release 1.1's read unit, scoreboard
and tracker, each against its own netlist and against release 1.0's unit) passed in 112 s. ``make signoff``
ended with ``signoff: exit 0``.

All seven GDS equal run 032's and run 033's by digest (``035/gds-check.txt``), so every figure
equals run 033's:

.. code-block:: text

   level        setup ns  hold ns  power mW  clock skew ns  port skew ns  IR %    MB/s
   wcb          +0.075    +0.020   50.94     0.453          0.248         0.078   1066.7
   wcb_eco      +0.047    +0.020   50.85     0.453          0.248         0.078   1066.7
   wcb_metal    +0.075    +0.020   50.95     0.452          0.248         0.078   1066.7
   wcb_fix      +0.075    +0.020   50.94     0.451          0.247         0.078   1066.7
   wcb_eco_fix  +0.047    +0.020   50.85     0.451          0.246         0.078   1066.7
   wcb_150      +0.090    +0.007   57.35     0.445          0.181         0.104   1199.9
   wcb_m512     +0.071    +0.037   54.17     0.339          0.142         0.106   1066.7

Each column is a figure of sign-off's ``report.json``. The clock report of the own checks gives
the base 2.426 ns of insertion delay and 0.443 ns of skew, the grade 2.551 and 0.411 ns and the
derivative 2.349 and 0.342 ns, as in run 033. Coverage is 100% of lines and 99.6% of branches
and the mutants 28 of 30 and 20 of 20 in control on every level, as in run 033; the two survivors
are those of design review V4 and V5.

The kit's extra DRC rules
-------------------------

``make signoff`` named the GDS on which the extra rules had passed: ``wcb`` and ``wcb_eco`` (run
032), and not the other five. Beside the release run and after it, ``make drc-extra-all`` ran in run
033's checkout (2b83cb5) on its GDS, which equal run 035's by digest: ``wcb_150`` and ``wcb_m512``
first, then ``wcb_metal``, ``wcb_fix`` and ``wcb_eco_fix``, one core, 8.4 to 8.8 GB and 4,850 to
4,970 s each. All five passed with 0 markers in each of their four passes (``035/drc-extra.txt``).
``make signoff`` now holds these five to run 035 and the base and ECO to run 032, by the digests of
run 035's GDS (``035/gds-digests.txt``, commit 98e40fb).

Schedule and memory
-------------------

The grade and the derivative were laid out first, side by side (419 and 326 s), then the base, the
ECO, the metal and the two fix revisions (252, 132, 53, 61 and 40 s). The seven sign-off runs went
two at a time and took 901 to 1,054 s apiece, and the own checks followed, the derivative's the
longest (425 s). ``make signoff`` took 5,903 s (19:19 to 20:57). The largest sign-off peak was
12.49 GB (``wcb_eco_fix``), beside two extra DRC runs of 8.4 and 8.7 GB (``035/memory.txt``). The
wrapper that started the run printed its exit status as ``exit 0``; the excerpt's last line gives
it with the wrapper's clock.
CI on a clean clone of 6e2c270 (0935320 with the run records) with an empty home folder passed
its 9 steps in 892 s (``035/ci.txt``), on 482e579, after the change of ``RELEASED_GDS_RUNS``,
in 905 s, and on 0c282e7, after the comment lines of ``flow/grade_eco.tcl`` changed, in 1,049 s.

Not run
-------

``make handoff`` and ``make macro-power`` were not run again: the GDS, netlists and constraints
equal run 033's, whose hand-off passed 13 of 13 view checks and 102 of 102 SDC checks on each
level and counted 64.56 to 72.78 mW with the macros. The four-state simulator runs, ``make
bench-cases`` and ``make handoff-sdc-fault`` were not run again; their inputs did not change.
