Run 028: release 1.6, power with the macros counted and a plain hand-off SDC
============================================================================

Release 1.6 changes no layout. It adds the macro count (run 029), writes the hand-off SDC as plain
files with a timing check, holds all seven GDS to run 027's by digest, and shortens the README. The
release run is one ``make signoff THREADS=8`` on a clean clone of 9565d7f, with ``build/`` a link
to an empty folder and the three locked limits files beside the clone, on this machine with no
swap. ``make handoff THREADS=4 -j2`` ran in the same checkout once the layouts stood, beside the
derivative's sign-off run and the own checks. Excerpts: ``028/`` and ``handoff/``.

Schedule and memory
-------------------

The run took 5,271 s (16:46 to 18:14), against 6,709 s for run 027, and its log ends with
``signoff: exit 0`` and the starting shell's ``make signoff exit 0 after 5271 s``. The grade and
the derivative were laid out first, side by side (485 and 444 s), then the five 133 MHz levels
(290, 153, 51, 66 and 42 s). All seven DEFs equal run 027's (sha256 6bea3d6e, ad1fc804, 1351ad59,
f9d82fa4, 539e8f4f, 13c8a7a0 and 79897df7), and ``scripts/gds_digest.py`` found every GDS equal to
run 027's (``028/gds-check.txt``). The five 133 MHz GDS also equal run 022's, so the kit's extra
DRC rules, which passed on them in run 022 and on the grade's and the derivative's in run 027,
were not run again. The sign-off runs went three at a time with four threads each, 974 to 1,137 s
apiece, and the own checks followed, one at a time.

Peak memory of each job, its processes summed each second (``028/memory.txt``):

.. code-block:: text

   layout   wcb_m512 5.89  wcb_150 6.99  wcb 6.24  wcb_eco 6.09  wcb_metal 2.76  wcb_fix 3.28  wcb_eco_fix 3.34 GB
   sign-off wcb 9.51  wcb_eco 11.80  wcb_metal 12.89  wcb_fix 11.13  wcb_eco_fix 13.18  wcb_150 10.65  wcb_m512 9.97 GB
   own checks 0.85 to 1.85 GB

Three sign-off runs stood together at most, which the three largest peaks bound at 37.9 GB against
the machine's 48 GB.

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

The six released levels ran with ``--release``, the lock check (the three limits files) and the
record check against ``runs/signoff.csv`` included. ``wcb_m512`` ran without it and was held by
``scripts/open_items.py`` to exactly its power row, 54.287 mW against 51.2 mW, so it is not signed
off. Every own check of the seven passed in the same run (``028/own-checks.txt``, made by
``scripts/own_check_excerpt.py``; the 26 verdicts of the equivalence checker, all equivalent, are
in ``tools/excerpts/028-equiv.txt``). Every figure equals run 027's:

.. code-block:: text

   level        setup ns  hold ns  power mW  skew ns  IR %    MB/s
   wcb          +0.081    +0.016   50.89     0.413    0.112   1066.7
   wcb_eco      +0.166    +0.020   50.83     0.413    0.112   1066.7
   wcb_metal    +0.081    +0.016   50.90     0.413    0.112   1066.7
   wcb_fix      +0.140    +0.015   50.93     0.413    0.112   1066.7
   wcb_eco_fix  +0.155    +0.021   50.88     0.412    0.112   1066.7
   wcb_150      +0.035    +0.031   57.19     0.338    0.098   1199.9
   wcb_m512     +0.236    +0.024   54.29     0.356    0.096   1066.7

Hand-off views
--------------

``make handoff`` took 1,384 s and passed on all seven revisions. Each passed its 13 view checks
(``handoff/REVISION-views.txt``) and the 102 checks of its hand-off SDC
(``handoff/REVISION-sdc.txt``): six SDC files, one for each mode and corner, that source nothing,
and 96 worst slacks of the TLP, AXI, AHB and scan inputs and outputs, setup and hold, from a plain
OpenSTA session on the hand-off netlist, SPEF and SDC. These equal the project's constraints on the
routed DEF in OpenROAD within 0.02 ps (``wcb_150``, where two registers tie for the nearest to the
mean) and exactly on the other six. ``make handoff-sdc-fault`` raised ``tlp_delay`` in the base's
functional SDC at the slow corner by 0.1 ns, and the check failed on the TLP inputs and outputs by
-100.00 ps, as it must (``028/handoff-sdc-fault.txt``).

The choice of one register for all three corners was tried first, on run 027's databases. The
register nearest the mean at every corner lies 1.1 to 2.3 ps off at some corner, depending on the
revision (2.08 ps for ``wcb_eco``'s ``clk_core`` and 2.34 ps for ``wcb_150``'s ``clk_fabric``), which
the 2 ps bound does not admit, so the hand-off SDC is written for each corner.

Not run
-------

The kit's extra DRC rules were not run, since every GDS equals a GDS on which they passed. The
pipeline model (``make model``) is not part of ``make signoff`` and was not run again, since the RTL
did not change.
