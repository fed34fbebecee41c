First routed layout and whole sign-off
======================================

The RTL of commit 899ea1c was taken from synthesis to GDS with the floorplan of run 003 (commit
2e541be), as run 004, and the whole sign-off ran on the routed database. It passed every check but three:

.. code-block:: text

   FAIL  slack        36 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.003744 ns, u_read.scan_page[30]/Q to
              u_tracker.flush_request[10]/D; 1 of 19903 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.011717 ns, u_drain.stage3_beat[2]/Q to
              u_drain.select_data[40]/SCD; 2 of 19806 endpoints miss
   FAIL  structure    fail constant_output: axi_arlen[7], tlp_cpl_status[1]
   ERROR record       runs/signoff.csv has no row for wcb

The flow's own report of the same database had shown +0.44 ns of setup at the slow corner and
+0.04 ns of hold at the fast corner, because it times on its own extraction at nominal wire
values. The setup path crosses from the read unit to the tracker over about 1 mm, where the
sign-off's 12% higher wire resistance and capacitance costs most.

The fix is a last repair stage on the routed database (``timing_eco``), which reads the
sign-off's extraction of that database at each corner, resizes and pads only what misses, and
routes again only the nets of changed cells. It resized four cells, padded the two hold
endpoints, and routed 13 nets again with no router violation and no antenna. The two constant
outputs are an arlen bit that a read of at most 65 beats never sets and a completion status bit
that SC, UR and CA leave low, so they were listed with that reason.

The whole sign-off then ran on the repaired database (run 005), with ``--record``, and gave

.. code-block:: text

   SIGNOFF PASS wcb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (2e541be)
     - After the last repair (da5b9bc)
   * - setup slack, func, slow corner (ns)
     - -0.004
     - +0.055
   * - hold slack, fast corner (ns)
     - -0.012
     - +0.021
   * - clk_core mean latency, slow corner (ns)
     - 2.24
     - 2.24
   * - clk_core skew at registers (ns)
     - 0.43
     - 0.43
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - static IR drop (% of supply)
     - not recorded
     - 0.087
   * - power at the workload (mW)
     - 56.1
     - 56.1

The whole report's summary lines are in ``runs/003/signoff-excerpt.txt`` and the project's clock
report in ``runs/003/clock-report.txt``. The project's own checks ran on the same database: the
clock report (insertion 2.32 ns and skew 0.51 ns at the slow corner, within 3.0 and 0.6 ns at
every corner and mode), the scan shift through all eight chains, the four-state reset check and
the floorplan check (51.9% utilization, outline 2,470.08 by 1,648.08 um, ratio 1.499) all passed.

Left unchecked or weak in this run: the kit's extra DRC rules and the density rules were not run;
the static IR drop feeds the TopMetal1 straps along their whole length, so it shows the block's
own share only and not the drop from the top's feed points; the mutant check passed with four
survivors, which are listed in the README; hold at the fast corner has 21 ps to spare.

Run 006 repeated the whole path with ``make signoff`` on a clean checkout of commit 64c17ee, from
synthesis through the extraction and the last repair to the GDS and the sign-off. It produced the
same DEF, byte for byte, and ``SIGNOFF PASS wcb: 29 passed``, and the clock report, the floorplan
check, the scan shift and the four-state reset check passed, in 15 minutes on 12 cores.
