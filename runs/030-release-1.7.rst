Run 030: release 1.7, the macro count standing alone and the TIMEOUT case
==========================================================================

Release 1.7 changes no layout, constraint or sign-off configuration. The macro count no longer
recomputes sign-off's macro figure, the README's picture marks the macros, the pin edges and the
clock entry, the testbench has the directed case ``timeout_raise``, and the old excerpts leave out
the lock check's not-applicable line. The release run is one ``make signoff THREADS=8`` on a clean
clone of 929669c, with ``build/`` a link to an empty folder and the three locked limits files
beside the clone, on this machine with no swap. ``make handoff THREADS=4 -j2`` ran in the same
checkout beside the own checks, then ``make macro-power``, ``make macro-power-bad-input``, ``make
handoff-sdc-fault``, the five targets of listed misses and ``make readme-image``. Excerpts:
``030/`` and ``handoff/``.

Schedule and memory
-------------------

The run took 4,941 s (19:41 to 21:03), and its log ends with ``signoff: exit 0`` and the starting
shell's ``make signoff exit 0 after 4941 s``. The grade and the derivative were laid out first,
side by side (366 and 329 s), then the five 133 MHz levels (265, 132, 45, 65 and 42 s). All seven
DEFs equal run 027's (sha256 6bea3d6e, ad1fc804, 1351ad59, f9d82fa4, 539e8f4f, 13c8a7a0 and
79897df7), and ``scripts/gds_digest.py`` found every GDS equal to run 027's
(``030/gds-check.txt``), so the kit's extra DRC rules were not run again. The sign-off runs went
three at a time, 932 to 1,009 s apiece, and the own checks followed.

.. code-block:: text

   layout   wcb_m512 5.90  wcb_150 6.31  wcb 6.24  wcb_eco 6.09  wcb_metal 2.73  wcb_fix 3.35  wcb_eco_fix 3.28 GB
   sign-off wcb 9.26  wcb_eco 11.12  wcb_metal 11.14  wcb_fix 11.32  wcb_eco_fix 11.06  wcb_150 10.56  wcb_m512 9.48 GB
   own checks 0.85 to 1.89 GB

Three sign-off runs stood together at most, which the three largest peaks bound at 33.6 GB against
the machine's 48 GB (``030/memory.txt``).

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
off. Every own check of the seven passed in the same run (``030/own-checks.txt``; the 26 verdicts
of the equivalence checker, all equivalent, are in ``tools/excerpts/030-equiv.txt``). Every figure
equals run 028's:

.. code-block:: text

   level        setup ns  hold ns  power mW  skew ns  IR %    MB/s
   wcb          +0.081    +0.016   50.89     0.413    0.112   1066.7
   wcb_eco      +0.166    +0.020   50.83     0.413    0.112   1066.7
   wcb_metal    +0.081    +0.016   50.90     0.413    0.112   1066.7
   wcb_fix      +0.140    +0.015   50.93     0.413    0.112   1066.7
   wcb_eco_fix  +0.155    +0.021   50.88     0.412    0.112   1066.7
   wcb_150      +0.035    +0.031   57.19     0.338    0.098   1199.9
   wcb_m512     +0.236    +0.024   54.29     0.356    0.096   1066.7

The sign-off excerpts leave out the first line of each printout, which names the log folder.

Hand-off, macro count and misses
--------------------------------

``make handoff`` took 1,347 s and passed on all seven levels: 13 of 13 view checks and 102 of 102
SDC checks each, with the same results as run 028 (``handoff/``). ``make handoff-sdc-fault`` saw the
SDC check fail by -100.00 ps on the raised TLP budget, as it must (``030/handoff-sdc-fault.txt``).

``make macro-power`` counted the same clock edges and toggles as run 029 on every level (the count
files are equal), so every counted figure equals run 029's: 36.32 mW of macros on the five 133 MHz
levels (64.54 to 64.65 mW a level), 40.77 mW on ``wcb_150`` (72.62 mW) and 40.22 mW on
``wcb_m512`` (67.32 mW). The summary now tables sign-off's and the counted power by group: the
banks differ by 10.90 mW on the 133 MHz levels, the staging macros by 1.42 mW and the map by
1.39 mW (``030/macro-power.txt``). ``make macro-power-bad-input`` saw the script refuse its three
bad inputs (``030/macro-power-bad-input.txt``).

The listed misses failed as they must (``030/misses.txt``). The new case ``timeout_raise`` fails on
every level with the same lines: AW is released at cycle 402, the oldest line leaves at cycle 404
within its bound, the second and third at cycles 405 and 406, 1,277 cycles before their age reaches
the raised ``TIMEOUT`` of 1500, and the fourth at cycle 1,697, within 1,684 to 1,708. At the grade's
period the two lines leave 1,271 cycles early. The interface keeps only the oldest line on the old
value (design review W4).

``make readme-image`` on this run's routed base wrote a picture equal byte for byte to the README's.

Not run
-------

The kit's extra DRC rules were not run, since every GDS equals a GDS on which they passed. The
pipeline model (``make model``) is not part of ``make signoff`` and was not run again, since the RTL
did not change.
