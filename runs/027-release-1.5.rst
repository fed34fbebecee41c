Run 027: release 1.5, the derivative wcb_m512
=============================================

Release 1.5 adds ``wcb_m512`` (run 026; wcb Specification, section Derivative with 512-word macros)
to the six levels of release 1.4. The release run is one ``make signoff THREADS=8`` on a clean clone
of 2561c4e, with ``build/`` a link to an empty folder and the locked copies beside the clone, on
this machine with no swap. ``make handoff THREADS=4`` ran in the same checkout once the layouts
stood, beside the last sign-off run. Excerpts: ``027/`` and ``handoff/``.

Schedule and memory
-------------------

The run took 6,709 s (13:12 to 15:04), and its log ends with ``signoff: exit 0``, make's own status
line, and the starting shell's ``make signoff exit 0 after 6709 s``. The grade and the derivative
were laid out first, side by side on their own cores (380 and 345 s), and the kit's extra DRC rules
started on both GDS at once; the five 133 MHz levels followed (296, 127, 50, 74 and 49 s). Their
DEFs equal run 025's (sha256 6bea3d6e, ad1fc804, 1351ad59, f9d82fa4, 539e8f4f), and
``scripts/gds_digest.py`` found each GDS equal to run 022's, so their extra DRC rules, which passed
in run 022, were not run again (``027/gds-check.txt``). The grade's DEF equals run 025's
(13c8a7a0) and the derivative's equals run 026's (79897df7). The seven sign-off runs went two at a
time with four threads each, 999 to 1,084 s apiece, beside the two DRC runs (5,125 and 5,250 s);
the own checks followed, one at a time.

Peak memory of each job, its processes summed each second by ``scripts/memory_peak.py``
(``027/memory.txt``):

.. code-block:: text

   layout   wcb_m512 5.82  wcb_150 6.38  wcb 6.09  wcb_eco 6.14  wcb_metal 2.71  wcb_fix 3.36  wcb_eco_fix 3.26 GB
   sign-off wcb 11.04  wcb_eco 10.79  wcb_metal 10.87  wcb_fix 11.94  wcb_eco_fix 12.31  wcb_150 9.08  wcb_m512 9.74 GB
   extra DRC rules, wcb_m512's GDS 8.46 GB, wcb_150's 9.10 GB
   own checks 0.85 to 1.78 GB

At most two sign-off runs and the two DRC runs stood together, 41.8 GB by these peaks against the
48 GB of the machine.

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

The six released levels ran with ``--release``, the lock check and the record check against
``runs/signoff.csv`` included. ``wcb_m512`` ran without it, since ``signoff/pending`` lists its
power goal, and ``scripts/open_items.py`` found its report open on exactly that row:
54.287 mW against 51.2 mW. ``wcb_m512`` is therefore not signed off; all its other checks, the lock
and record among them, passed. The extra DRC rules passed on both new GDS, ``drc`` 3 of 3
(``027/drc-extra-wcb_m512.txt``, ``027/drc-extra-wcb_150.txt``). Every own check of the seven passed
in the same run (``027/own-checks.txt``; the equivalence checker's 26 verdict lines, all
equivalent, are in ``tools/excerpts/027-equiv.txt``): the clock reports, outline, utilization and
chains, scan shift through every chain, the four-state reset checks, equivalence of each RTL and
layout netlist, the ECO checks, the unit proofs of release 1.1 against 1.0 and of the derivative
against the fix, the pin orders of the grade and the derivative against the base's, the
derivative's feed points, its read proof and the faults that the proof and the testbench must
catch. ``make handoff`` passed 13 of 13 view checks for each of the seven (``handoff/``, 948 s).

Figures (sign-off, slow corner unless named):

.. code-block:: text

   level        setup ns  hold ns  power mW  skew ns  IR %    MB/s
   wcb          +0.081    +0.016   50.89     0.413    0.112   1066.7
   wcb_eco      +0.166    +0.020   50.83     0.413    0.112   1066.7
   wcb_metal    +0.081    +0.016   50.90     0.413    0.112   1066.7
   wcb_fix      +0.140    +0.015   50.93     0.413    0.112   1066.7
   wcb_eco_fix  +0.155    +0.021   50.88     0.412    0.112   1066.7
   wcb_150      +0.035    +0.031   57.19     0.338    0.098   1199.9
   wcb_m512     +0.236    +0.024   54.29     0.356    0.096   1066.7

``wcb_m512``'s own clock report: insertion 2.182 ns (latest late arrival 2.291 ns), skew 0.352 ns
over 9,350 sinks, macro lead 0.084 ns, at the slow corner.

Not run
-------

The kit's extra DRC rules were not run again on the five 133 MHz levels, whose GDS equal run 022's.
The pipeline model (``make model``) is not part of ``make signoff``; it passed in the working
checkout beside this run, on the model unchanged, with ``rumur`` installed from the distribution.
