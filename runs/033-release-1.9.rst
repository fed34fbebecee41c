Run 033: release 1.9, every level laid out anew
===============================================

Release 1.9 is commit 2b83cb5. It corrects three faults of the RTL on every level (design review
X1, X2 and V1), places on the layers that routing uses (X3), puts the clock-gate delay buffers
below the gates, and records run 032's figures of the seven new layouts. The release run is one
``make signoff THREADS=8 SIGNOFF_PARALLEL=2`` on a clean clone of 2b83cb5, with ``build/`` a link
to an empty folder and the three locked limits files beside the clone, on this machine with no
swap. Two sign-off runs went side by side instead of three, because the kit's extra DRC rules ran
on run 032's ``wcb`` and ``wcb_eco`` at the same time (9 GB each). ``make handoff THREADS=4 -j2``
ran in the same checkout once memory allowed, and ``make macro-power`` and ``make readme-image``
after it. Excerpts: ``033/``.

Result
------

.. code-block:: text

   signoff wcb: SIGNOFF PASS wcb: 31 passed; not applicable: frozen, levels, faults
   signoff wcb_eco: SIGNOFF PASS wcb_eco: 32 passed; not applicable: levels, faults
   signoff wcb_metal: SIGNOFF PASS wcb_metal: 32 passed; not applicable: levels, faults
   signoff wcb_fix: SIGNOFF PASS wcb_fix: 32 passed; not applicable: levels, faults
   signoff wcb_eco_fix: SIGNOFF PASS wcb_eco_fix: 32 passed; not applicable: levels, faults
   open_items: wcb_150 is open on exactly its 1 pending rows
   signoff wcb_150: SIGNOFF OPEN wcb_150 (not signed off): 30 passed; open: goals
   open_items: wcb_m512 is open on exactly its 1 pending rows
   signoff wcb_m512: SIGNOFF OPEN wcb_m512 (not signed off): 30 passed; open: goals

The five 133 MHz levels ran with ``--release``, the lock check and the record check against
``runs/signoff.csv`` included. ``wcb_150`` and ``wcb_m512`` ran without it and were held by
``scripts/open_items.py`` to exactly their power rows (57.347 mW against the grade's aim of
57.3 mW, 54.172 mW against 51.2 mW), so they are not signed off. All seven GDS equal run 032's by
digest (``033/gds-check.txt``), so the extra rules that passed on run 032's ``wcb`` and ``wcb_eco``
hold for these two (``032/drc-extra.txt``, 0 markers in each of their four passes). They were not
run on the other five.

.. code-block:: text

   level        setup ns  hold ns  power mW  clock skew ns  port skew ns  IR %    MB/s    lines %  branches %  mutants   control
   wcb          +0.075    +0.020   50.94     0.453          0.248         0.078   1066.7  100.0    99.6        28 of 30  20 of 20
   wcb_eco      +0.047    +0.020   50.85     0.453          0.248         0.078   1066.7  100.0    99.6        28 of 30  20 of 20
   wcb_metal    +0.075    +0.020   50.95     0.452          0.248         0.078   1066.7  100.0    99.6        28 of 30  20 of 20
   wcb_fix      +0.075    +0.020   50.94     0.451          0.247         0.078   1066.7  100.0    99.6        28 of 30  20 of 20
   wcb_eco_fix  +0.047    +0.020   50.85     0.451          0.246         0.078   1066.7  100.0    99.6        28 of 30  20 of 20
   wcb_150      +0.090    +0.007   57.35     0.445          0.181         0.104   1199.9  100.0    99.6        28 of 30  20 of 20
   wcb_m512     +0.071    +0.037   54.17     0.339          0.142         0.106   1066.7  100.0    99.6        28 of 30  20 of 20

Each column is a figure of sign-off's ``report.json`` (``setup_slack_ns``, ``hold_slack_ns``,
``power_mw``, ``clock_skew_ns``, ``port_skew_ns``, ``ir_drop_pct``, ``bench_ingress_mbps``) or an
item of its coverage and mutants checks. Every figure equals run 032's record. Against release 1.8
(run 031) the base's setup slack is +0.075 ns against +0.081, its power 50.94 mW against 50.89,
its IR drop 0.078% against 0.112%, and sign-off's clock skew 0.453 ns against 0.413. The two
surviving mutants are those of design review V4 and V5.

Own checks
----------

Every own check of the seven levels passed but one (``033/own-checks.txt``; the equivalence
checker's verdicts are in ``tools/excerpts/033-equiv.txt``). The clock report at the slow corner
gives the base an insertion delay of 2.426 ns and a skew of 0.443 ns over 9,266 sinks, the grade
2.551 and 0.411 ns and the derivative 2.349 and 0.342 ns. The ECO revision changed 263 of 42,699
base instances (0.62%), each fix revision added 9 cells, and ``wcb_eco_fix`` differs from the base
in 272 (0.64%). Every scan chain shifted its pattern through in exactly its length.

``make equiv-release-units`` failed. It proved the present RTL's read unit, scoreboard and tracker
equal to release 1.0's, which held while the RTL stayed release 1.1's, and release 1.9 changes the
read unit and the tracker on purpose:

.. code-block:: text

   wcb_read against release: exit 3 after 0 s
   wcb_tracker against release: exit 143 after 412 s
   own checks equiv-release-units failed
   signoff: exit 1

The read unit's proof stopped at its ports, whose widths changed, and the tracker's found no
answer in 412 s and was stopped by hand, so that ``make signoff`` ended within the session; its
budget was an hour. The target now takes release 1.1's units from their commit (ddf65b8), as its
text says, and in a build folder of its own all six proofs passed in 179 s
(``033/equiv-release-units.txt``). ``make signoff`` therefore ended with ``signoff: exit 1`` on
this target alone.

Schedule and memory
-------------------

The grade and the derivative were laid out first, side by side (498 and 379 s), then the base, the
ECO, the metal and the two fix revisions (281, 138, 43, 54 and 35 s). The
seven sign-off runs went two at a time and took 963 to 1,213 s apiece, the own checks followed,
and ``make signoff`` took 6,880 s in all (15:05 to 16:59). The largest sign-off peak was 12.70 GB
(``wcb_150``), two of them 24.8 GB beside the two extra DRC runs of 8.9 GB each
(``033/memory.txt``). ``make handoff`` took 1,486 s and passed 13 of 13 view checks and 102 of
102 SDC checks on each level (``033/handoff.txt``). ``make macro-power`` counted 64.56 to 72.78 mW
with the macros (``033/macro-power.txt``). In build folders of their own beside the run, the
four-state simulator passed the twelve sign-off runs (``033/four-state.txt``) and ``make
bench-cases`` the eight line-age cases on four RTL levels (``033/bench-cases.txt``). CI on a
clean clone of f0687e4 (2b83cb5 with the shared rule of the deliberate faults) passed 9 steps in
1,055 s, its ``make timeout-faults`` catching both faults (``033/ci.txt``,
``033/timeout-faults.txt``).

Not run
-------

The kit's extra DRC rules were not run on ``wcb_metal``, ``wcb_fix``, ``wcb_eco_fix``,
``wcb_150`` and ``wcb_m512``: each takes about 90 minutes on one core and 9 GB, and they did not
fit beside the release run. ``make handoff-sdc-fault`` and ``make macro-power-bad-input``, which
show that two checks fail on bad input, were not run again; their scripts did not change.
