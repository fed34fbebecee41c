Run 020: spare cells in the base layout
=======================================

Release 1.2 adds a spares stage between the scan stitch and detailed placement (wcb Specification,
section Spare cells). Run 020 is ``make layout-final THREADS=4`` and ``make eco THREADS=4`` in the
working checkout, with the stages up to the scan stitch unchanged from release 1.1 (their DEFs
came out byte for byte the same), followed by ``signoff run --only logic``, ``--only timing`` and
``--only power`` on the base. The ECO revision was not signed off, and the base was not taken
through the whole sign-off.

.. code-block:: text

   spares: 40 clusters, 2 among the clk_fabric registers of u_regs, largest distance to a centre 290.6 um (limit 300.0 um)
   spares: spares, 40 clusters, 800 cells (a21oi_2 40, buf_8 40, dfrbp_1 80, inv_4 80, mux2_2 40, nand2_2 80, nand3_1 40, nor2_2 80, nor3_2 40, o21ai_1 40, tielo 200, xor2_1 40), 0 faults
   timing_eco: spares, 40 clusters, 800 cells (...), 0 faults
   eco: added 0, resized 1, moved 255, removed 0; 256 of 43090 base instances changed (0.59%, limit 1292)
   eco: spares, 40 clusters, 800 cells (...), 0 faults

Global route overflow
---------------------

The first layout with the spares stopped at the overflow gate: 136 tracks after repair with 36
clusters, and 114 with the 40 clusters that keep out of the channel mouths at the column gap, all
where channel B meets the gap, against the gate of 50. The same stages of release 1.1 at four
threads, run beside it from the same synthesized netlist, left 33. The first route with the spares
leaves only 22 tracks, so the overflow comes from the repair in the global routing stage. That
repair starts from +0.16 ns of setup slack with the spares and +0.28 ns without, and rebuilds
1,744 gates with the spares against 136 without, 41 of the new cells in the overflowing area. The
slack already differs after the repair of detailed placement (+0.80 against +0.91 ns at ideal
clocks) and after the tree's repair (+0.34 against +0.61 ns). Which paths the spares disturb was
not traced. The base of this run was routed with ``ROUTE_OVERFLOW_LIMIT=150`` on the command line,
and the router left no violation, but ``make layout-final`` with the gate of 50 still fails. This
is open.

Spare check on a bad input
--------------------------

A copy of the base's DEF with ``spare_c05_nand2_2_0/A`` moved from ``spare_c05_tie2`` to
``rst_core_n`` was read into a session that ran the flow's spare check against the places written
by detailed placement. It failed, and the unchanged DEF passed:

.. code-block:: text

   bad_def: spare fault, input spare_c05_nand2_2_0/A is not on a spare tie net
   Error: check_bad.tcl, 3 1 faults on the spare cells

Figures
-------

.. list-table:: Release 1.1 (run 019) against release 1.2 with spares (run 020)
   :header-rows: 1

   * - Figure
     - 1.1 ``wcb``
     - 1.2 ``wcb``
     - Source in run 020
   * - setup slack, func, slow (ns)
     - +0.050
     - +0.077
     - sign-off slack
   * - hold slack, fast (ns)
     - +0.021
     - +0.023
     - sign-off slack
   * - timed endpoints
     - 44,564
     - 44,564
     - sign-off figures
   * - skew, slow (ns)
     - 0.421
     - 0.498
     - ``make clock_report``
   * - insertion delay, slow (ns)
     - 2.40
     - 2.37
     - ``make clock_report``
   * - global route overflow after repair (tracks)
     - 33
     - 114 (gate 50)
     - global routing stage
   * - router violations
     - 0
     - 0
     - detailed routing and last repair stages
   * - power at the workload (mW)
     - 51.16
     - 51.33, of which spares 0.0002
     - sign-off power, its instance table
   * - standard cells without fill
     - 41,808
     - 43,079
     - ``make cell-classes``
   * - of which added by the layout, spares aside
     - 12,852
     - 13,906
     - ``make cell-classes``
   * - of which logic rebuilt by setup repair
     - 825
     - 1,958
     - ``make cell-classes``
   * - spare cells
     -
     - 800 (12,556 um2)
     - ``make cell-classes``
   * - utilization
     - 51.5%
     - 51.9%
     - ``scripts/check_floorplan.py`` on the last base DEF
   * - ECO setup slack, flow's extraction (ns)
     - not recorded
     - +0.03
     - ECO final stage
   * - ECO changes
     - 583 (1.39%)
     - 256 (0.59%)
     - ECO final stage

Sign-off's logic group passed on the base (size, structure, equivalence, crossings and RTL): the
equivalence compares 9,452 registers as before, and structure lists 37 constant outputs and 44
unread inputs as in release 1.1, with no finding on a spare. The flow's own equivalence step on
the placed netlist passed as well. Power rose by 0.17 mW, of which the spares draw 0.2 uW in
leakage. The rest goes with the larger repair and the wider tree, which were not traced further.
The skew stays within the aim of 0.5 ns, with 2 ps to spare.

Not run: the whole sign-off of either revision, sign-off of the ECO, the ECO check, the hand-off
views, the scan shift and reset simulations, the DRC and LVS decks.
