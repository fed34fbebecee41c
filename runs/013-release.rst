Release 1.0: both revisions from a clean checkout
=================================================

Release 1.0 is one ``make signoff THREADS=8`` on a clean clone of the project, with an empty
``build/`` and an empty home folder, and only the kit's variables and the tools' path set. The
target synthesizes the RTL, lays out the base revision ``wcb`` to GDS, builds the ECO revision
``wcb_eco`` on the routed base, runs ``signoff run --release`` on each, and then the project's own
checks of each revision.

Run 012, on commit f1aaa0f
--------------------------

The first such run gave SIGNOFF PASS on both revisions and passed every own check of the base and
the ECO's clock report, scan shift, equivalence and ECO check, but failed the ECO's floorplan
check. That check still took the AXI pins to belong on the north edge, as in the base, and failed
all 258 of them on the east edge. Commit c4352ad gives the check the ECO's east pin list
(``--eco-settings``). With it, the check fails the base's DEF against the ECO's pin list and the
ECO's DEF against the base's, and passes each against its own.

Run 013, on commit c4352ad
--------------------------

Run 013 was started once and cut off when the machine restarted; nothing of that attempt was kept.
It was started again on a new clone of the same commit and took 29 minutes 50 seconds of wall time
on 8 threads. It ended with:

.. code-block:: text

   SIGNOFF PASS wcb: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS wcb_eco: 31 passed; not applicable: lock, levels, faults
   eco_check: 0 of 5 items fail

and no own check failed. The excerpts are in ``runs/013/``: the sign-off output of each revision
(``signoff-wcb.txt``, ``signoff-wcb_eco.txt``) and the own checks of both (``own-checks.txt``); the
verdicts of the three equivalence runs stand with the tool excerpts in ``tools/excerpts/``. The
worst paths and the IR drop of each revision are in ``runs/handoff/``.

The lock was not compared in this run, because the clone stood apart from the locked limits.
``signoff lock`` passes in the working checkout, and the whole sign-off of run 009
passed the lock check on the same base DEF.

The base DEF is the one that run 009 signed off (sha256 3adc900f...): the build repeats at a fixed
thread count. The ECO DEF has sha256 fa96c759... The GDS files of this run are new files (base
7438dfe9..., ECO 83378c21...), and no byte comparison with run 009's GDS was made.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wcb``
     - ``wcb_eco``
     - Source
   * - setup slack, func, slow corner (ns)
     - +0.052
     - +0.052
     - sign-off slack
   * - hold slack, fast corner (ns)
     - +0.030
     - +0.030
     - sign-off slack
   * - setup slack, shift, slow corner (ns)
     - +26.30
     - +26.30
     - sign-off slack
   * - port skew (ns)
     - 0.223
     - 0.223
     - sign-off clocks
   * - clk_core insertion delay and skew, slow corner (ns)
     - 2.624, 0.579
     - 2.624, 0.574
     - own clock report
   * - sign-off's ``clock_skew_ns`` (ns, no bound in sign-off)
     - 0.633
     - 0.627
     - sign-off record
   * - placed cells, utilization
     - 46,521, 52.3%
     - 46,522, 52.3%
     - sign-off size, own floorplan check
   * - static IR drop (% of supply)
     - 0.104
     - 0.104
     - sign-off ir
   * - power at the workload (mW)
     - 57.6
     - 57.5
     - sign-off power
   * - mutants killed (all, control)
     - 28 of 30, 20 of 20
     - same bench
     - sign-off mutants
   * - ECO changes
     -
     - 256 of 46,532 (0.55%)
     - own ECO check

The hand-off views of both revisions were then built from this run's databases with ``make handoff
THREADS=4`` in the same clone, and their checks passed (``runs/handoff/wcb-views.txt`` and
``runs/handoff/wcb_eco-views.txt``).

Not run in this release run: the kit's extra DRC rules, which sign-off leaves out of a release of
this size, and the density rules. The extra rules ran on the base's GDS of run 009 (run 011) and,
separately, on this run's ECO GDS (run 015); both left no marker. The density rules are run 014's
subject.
