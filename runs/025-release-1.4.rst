Run 025: release 1.4, the 150 MHz speed grade
=============================================

Release 1.4 adds ``wcb_150`` (runs 023 and 024; wcb Specification, section Speed grade) to the
five levels of release 1.3. The release run is one ``make signoff THREADS=8`` on a clean clone of
8489650, with ``build/`` a link to an empty folder, on this machine with no swap (the 16 GB swap
file of run 022 had been removed). ``make handoff THREADS=4`` ran in the same checkout once the
layouts stood, beside the sign-off runs. Excerpts: ``025/`` and ``handoff/``.

Schedule and memory
-------------------

The run took 5,938 s (06:40 to 08:19). The grade was laid out first (385 s) and the kit's extra
DRC rules started on its GDS at once; the five 133 MHz levels followed (260, 126, 44, 68 and 47 s).
Their DEFs equal run 022's (sha256 6bea3d6e, ad1fc804, 1351ad59, f9d82fa4, 539e8f4f), and
``scripts/gds_digest.py`` found each GDS equal to run 022's with the stream's dates cleared, so
their extra DRC rules, which passed in run 022, were not run again (``025/gds-check.txt``). The
grade's DEF equals run 024's (13c8a7a0). The six sign-off runs went two at a time with four
threads each, 957 to 1,149 s apiece, beside the DRC run, which took 5,025 s; the own checks
followed, one at a time.

Peak memory of each job, its processes summed each second by ``scripts/memory_peak.py``
(``025/memory.txt``):

.. code-block:: text

   layout   wcb_150 6.31  wcb 6.29  wcb_eco 6.13  wcb_metal 2.72  wcb_fix 3.37  wcb_eco_fix 3.28 GB
   sign-off wcb 11.67  wcb_eco 10.99  wcb_metal 11.95  wcb_fix 10.62  wcb_eco_fix 12.30  wcb_150 9.21 GB
   extra DRC rules, wcb_150's GDS 8.84 GB
   own checks 0.85 to 1.88 GB

At most two sign-off runs and the DRC run stood together, 33 GB by these peaks; the machine
showed 26 to 30 GB in use during that phase, with the hand-off build and a second extra-DRC run
of the same GDS in the working checkout beside it. The shell that started the run did not keep its
exit status: every job in ``025/memory.txt`` exited 0, and no check printed a failure.

Result
------

.. code-block:: text

   SIGNOFF PASS wcb: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS wcb_eco: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS wcb_metal: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS wcb_fix: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS wcb_eco_fix: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS wcb_150: 30 passed; not applicable: lock, frozen, levels, faults

Each with ``--release`` and the record check against ``runs/signoff.csv``. The lock was not
compared in this run, because the clone had no locked copies beside it. It passed in run 024's whole run of
``wcb_150`` in the working checkout. The extra DRC rules on ``wcb_150``'s GDS: ``drc`` 3 of 3
passed (``025/drc-extra-wcb_150.txt``). Every own check of the six passed in the same run
(``025/own-checks.txt``; the equivalence checker's verdict lines, 16 of 16 equivalent, are in
``tools/excerpts/025-equiv.txt``): the clock reports, outline, utilization and chains, scan shift
through every chain, the four-state reset checks, equivalence of each RTL and layout netlist, the
ECO checks of ``wcb_eco`` and the fix levels, the unit-by-unit proof of release 1.1 against 1.0,
and the grade's pin order equal to the base's. ``make handoff`` passed 13 of 13 view checks for
each of the six (``handoff/``).

Figures (sign-off, slow corner unless named):

.. code-block:: text

   level        setup ns  hold ns  power mW  skew ns  IR %    MB/s
   wcb          +0.081    +0.016   50.89     0.413    0.112   1066.7
   wcb_eco      +0.166    +0.020   50.83     0.413    0.112   1066.7
   wcb_metal    +0.081    +0.016   50.90     0.413    0.112   1066.7
   wcb_fix      +0.140    +0.015   50.93     0.413    0.112   1066.7
   wcb_eco_fix  +0.155    +0.021   50.88     0.412    0.112   1066.7
   wcb_150      +0.035    +0.031   57.19     0.338    0.098   1199.9

``wcb_150``'s own clock report: insertion 2.464 ns (latest late arrival 2.587 ns), skew 0.321 ns
over 9,371 sinks, macro lead 0.128 ns, at the slow corner.
