The kit's extra DRC rules on the base
=====================================

Sign-off leaves the kit's extra DRC rules out at this size, and a release does the same above
10,000 cells. They were run once on the base of run 009 with ``make drc-extra``, which copies the
configuration with the extra rules turned on and runs the ``drc`` check alone, with its own output
folder. The GDS was the base's final one (sha256 bb80d605...), the same that the whole sign-off of
run 009 and the release run checked.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5661 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck pass ran 862 KLayout rules; markers in build/signoff/drc-extra/drc

The main and extra rules together, 862 rules, left no marker. The run took 94 minutes, most of it
on one core. The SRAM macros are the kit's and were not checked inside. The density rules were not
run, and the ECO revision's GDS was not run with the extra rules.
