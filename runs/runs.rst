Runs
====

One row per run that decided something. Timing is at the slow corner (1.08 V, 125 C) in ``func``
with 5% derates and 0.25 ns setup uncertainty. Before the clock tree the clocks are ideal and the
wires are estimated from placement. Overflow is the global-route estimate in tracks over capacity.
Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - 2d26210, ``SB_DEPTH`` 32
     - detailed placement
     - 0.000 (worst +0.800)
     - 0.000
     - not run
     - 3,680
     - not run
     - 849,818
     - :doc:`001-first-synthesis`
   * - 002
     - 2d26210, ``SB_DEPTH`` 48
     - detailed placement
     - 0.000 (worst +0.664)
     - 0.000
     - not run
     - 4,175
     - not run
     - 897,841
     - :doc:`001-first-synthesis`
