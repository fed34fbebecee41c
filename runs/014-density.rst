The kit's density rules on both revisions
=========================================

Sign-off leaves density out ("density was not checked" in its ``drc`` notes). ``make density``
runs the kit's density rules alone on a revision's GDS and tabulates the densities that they
measured over the whole die with ``scripts/density_summary.py``. It was run on both GDS files of
the release run 013, in the same clone, with 3 threads each (run 014):

.. code-block:: text

   make density DENSITY_REVISION=wcb THREADS=3        7 min 50 s
   make density DENSITY_REVISION=wcb_eco THREADS=3    8 min 23 s

Both tables are in ``runs/014/``. The two revisions differ by at most 0.05 points on any layer:

.. code-block:: text

   layer       density %  min %  max %  verdict        (base wcb)
   Activ           32.60  35.00  55.00  below minimum
   GatPoly         23.15  15.00         within
   Metal1          25.09  35.00  60.00  below minimum
   Metal2          14.99  35.00  60.00  below minimum
   Metal3          18.90  35.00  60.00  below minimum
   Metal4          17.25  35.00  60.00  below minimum
   Metal5          14.62  35.00  60.00  below minimum
   TopMetal1        8.75  25.00  70.00  below minimum
   TopMetal2        0.00  25.00  70.00  below minimum
   LBE              0.00         20.00  within
   rules with markers: AFil.g, M1.j, M1Fil.h, M2.j, M2Fil.h, M3.j, M3Fil.h, M4.j, M4Fil.h, M5.j,
   M5Fil.h, TM1.c, TM2.c

The density rules are not met by the block alone. The block carries no metal or active fill; the
rules apply to the chip's whole die, and the top fills over the block. doc/integration.rst, section
Metal fill and density, states this as a requirement on the top, with these figures. What the fill
does to the block's timing was not measured.

The summary script fails on a log that ends before the density run finished, and on a density line
that it cannot read; both were tried once on altered copies of the base's log, and it exited 1
with the cause each time.
