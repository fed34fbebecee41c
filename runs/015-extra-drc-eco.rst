The kit's extra DRC rules on the ECO
====================================

Run 011 ran the kit's extra DRC rules on the base's GDS. Run 015 ran them on the ECO's GDS of the
release run 013 (sha256 83378c21...), with ``make drc-extra DRC_EXTRA_REVISION=wcb_eco`` in the
clone of that run: the ``drc`` check alone, on a copy of the ECO's configuration with the extra
rules turned on, with its own output folder and two threads.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4417 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck pass ran 862 KLayout rules; markers in build/signoff/drc-extra-wcb_eco/drc

The main and extra rules together left no marker on the ECO either. The run took 74 minutes. The
SRAM macros are the kit's and were not checked inside. Density is run 014's subject. The excerpt is
in ``runs/015/``.
