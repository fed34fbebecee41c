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
     - First synthesis and the scoreboard depth
   * - 002
     - 2d26210, ``SB_DEPTH`` 48
     - detailed placement
     - 0.000 (worst +0.664)
     - 0.000
     - not run
     - 4,175
     - not run
     - 897,841
     - First synthesis and the scoreboard depth
   * - 003
     - 899ea1c, floorplan variants
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 6,431 planned floorplan, 67 chosen
     - not run
     - not recorded
     - Routing the complete design: the column gap
   * - 004
     - 899ea1c, layout 2e541be
     - GDS, whole sign-off
     - -0.004
     - -0.004
     - -0.012
     - 67 before the router, 0 after
     - 0
     - 963,201
     - First routed layout and whole sign-off
   * - 005
     - 899ea1c, layout da5b9bc
     - GDS after the last repair, SIGNOFF PASS
     - +0.055
     - 0.000
     - +0.021
     - 0 (unchanged nets)
     - 0
     - 963,238
     - First routed layout and whole sign-off
   * - 006
     - 899ea1c, clean checkout of 64c17ee
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +0.055
     - 0.000
     - +0.021
     - 0 (same DEF as run 005)
     - 0
     - 963,238
     - First routed layout and whole sign-off
   * - 007
     - 2b861de (read unit compared with 68c8648)
     - testbench only: bench, four-state bench, sign-off bench, coverage and mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Unrequested AXI responses and the flush bound
   * - 008
     - 899ea1c, database of run 005
     - cell classes of the final database; layout scripts of 2b861de rerun to the final stage
     - not run
     - not run
     - not run
     - 42 after repair (rerun)
     - 0 router violations (rerun)
     - 963,238
     - Cells added by the layout flow
   * - 009
     - 2b861de, layout of fb9a464
     - GDS after the last repair, SIGNOFF PASS, recorded
     - +0.052
     - 0.000
     - +0.030
     - 984 before the router, 0 after
     - 0
     - 979,495
     - Rebuilt base: sign-off's wire corners in the flow, and the read unit's beat count
   * - 010
     - 2b861de, ECO on the base of run 009
     - ECO GDS after its repair, SIGNOFF PASS (``wcb_eco``)
     - +0.052
     - 0.000
     - +0.030
     - 0 (changed nets only)
     - 0
     - 979,506
     - ECO revision: plan and sign-off
   * - 011
     - 2b861de, GDS of run 009
     - ``drc`` with the kit's extra rules on the base's final GDS
     - not run
     - not run
     - not run
     - not run
     - 0 markers, 862 rules
     - 979,495
     - The kit's extra DRC rules on the base
   * - 012
     - 2b861de, clean checkout of f1aaa0f
     - ``make signoff``: both revisions SIGNOFF PASS with ``--release``; the ECO's floorplan check failed
     - +0.052
     - 0.000
     - +0.030
     - 0 after the router
     - 0
     - 979,495
     - Release 1.0: both revisions from a clean checkout
   * - 013
     - 2b861de, clean checkout of c4352ad
     - ``make signoff``: both revisions SIGNOFF PASS with ``--release``, every own check passed (release 1.0)
     - +0.052
     - 0.000
     - +0.030
     - 0 after the router
     - 0
     - 979,495
     - Release 1.0: both revisions from a clean checkout
   * - 014
     - 2b861de, GDS of run 013
     - the kit's density rules on both revisions' GDS (``make density``)
     - not run
     - not run
     - not run
     - not run
     - 8 of 10 layers below their minimum density (no fill)
     - 979,495
     - The kit's density rules on both revisions
   * - 015
     - 2b861de, ECO GDS of run 013
     - ``drc`` with the kit's extra rules on the ECO's GDS
     - not run
     - not run
     - not run
     - not run
     - 0 markers, 862 rules
     - 979,506
     - The kit's extra DRC rules on the ECO
   * - 016
     - c4352ad, sign-off of run 013
     - power by unit, clock gate, register, macro port and clock level (``make power-analysis``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Power of release 1.0 by unit, gate, register, macro port and clock level
   * - 017
     - 2b861de, netlist of the release
     - global route, before and after tying constants by location and a planned scan enable tree
     - +0.03 (before +0.52)
     - 0.000
     - +0.19 (before +0.23)
     - 1,021 (before 984)
     - not run
     - 967,649 (before 979,469)
     - Constant nets, scan enable tree and rebuffering
   * - 018
     - 851120a before design review N2, taps with fewer than 32 loads left out
     - timing ECO, sign-off slack, power, clocks and electrical
     - +0.094
     - 0.000
     - +0.011
     - 53 after repair
     - not run
     - not recorded
     - Clock tree power of release 1.1
   * - 019
     - 851120a, clean checkout of ac0face
     - ``make signoff``: both revisions SIGNOFF PASS with ``--release``, every own check passed (release 1.1)
     - +0.050
     - 0.000
     - +0.021
     - 33 after repair, 0 after the router
     - 0
     - 945,235
     - Release 1.1: power and area recovery, both revisions from a clean checkout
   * - 020
     - 851120a
     - base to the last repair and ECO to its final stage with spare cells, the route gate raised to 150 by hand; sign-off logic, timing and power on the base
     - +0.077
     - 0.000
     - +0.023
     - 114 after repair (gate 50 missed), 0 after the router
     - 0
     - 960,304
     - Spare cells in the base layout
   * - 021
     - 851120a, with ``eco/rtl.patch`` for ``wcb_metal``
     - three revisions to GDS with the spares after detailed placement; whole sign-off of each in the working checkout, then ``make signoff`` on a clean checkout (release 1.2)
     - +0.081
     - 0.000
     - +0.016
     - 156 after repair (gate 200), 0 after the router
     - 0
     - 959,496
     - Release 1.2: spare cells and the metal revision
   * - 022
     - 3f01610, clean checkout; fix RTL by ``eco/fix_rtl.patch``
     - five revisions to GDS, the line-age fix as a functional ECO on the routed base and ECO revision; ``make signoff`` with the extra DRC rules on each GDS (release 1.3)
     - +0.140 (``wcb_fix``), +0.155 (``wcb_eco_fix``)
     - 0.000
     - +0.015, +0.021
     - 156 after repair on the base (gate 200), 0 after the router
     - 0, extra rules included
     - 963,528 (``wcb_fix``)
     - Release 1.3: the line-age fix
   * - 023
     - 3f01610 fix RTL (the routed ``wcb_fix`` of run 022)
     - timing only at 6.667 ns and the grade's budgets, every corner
     - -0.694
     - -22.9
     - +0.015 (met at every corner)
     - not run
     - not run
     - 963,528
     - Budget of the 150 MHz grade before any change
   * - 024
     - fix RTL by ``eco/fix_rtl.patch``, synthesized at 6.667 ns
     - ``wcb_150`` to GDS and a whole sign-off with ``--record`` (working checkout)
     - +0.035
     - 0.000
     - +0.031
     - 95 after repair (gate 200), 0 after the router
     - 0
     - 958,901
     - The 150 MHz speed grade
   * - 025
     - 8489650, clean checkout; fix RTL by ``eco/fix_rtl.patch``
     - six levels to GDS, ``make signoff`` with ``--release`` on each, the extra DRC rules on ``wcb_150``'s GDS (release 1.4)
     - +0.035 (``wcb_150``), +0.140 (``wcb_fix``)
     - 0.000
     - +0.031, +0.015
     - 95 after repair on the grade (gate 200), 0 after the router
     - 0, extra rules included on ``wcb_150``
     - 958,901 (``wcb_150``)
     - Release 1.4: the 150 MHz speed grade
   * - 026
     - fix RTL with ``eco/m512_rtl.patch``, synthesized weighing power
     - ``wcb_m512`` to GDS, three power attempts, a whole sign-off with ``--record`` (working checkout)
     - +0.236
     - 0.000
     - +0.024
     - 18 after repair (gate 200), 0 after the router
     - 0
     - 946,420
     - The derivative wcb_m512
   * - 027
     - 2561c4e, clean checkout; fix RTL by ``eco/fix_rtl.patch``, ``wcb_m512`` with ``eco/m512_rtl.patch``
     - seven levels to GDS, ``make signoff`` with ``--release`` on the six released levels and ``wcb_m512`` open on its power goal, the extra DRC rules on ``wcb_150``'s and ``wcb_m512``'s GDS (release 1.5)
     - +0.236 (``wcb_m512``), +0.035 (``wcb_150``)
     - 0.000
     - +0.024, +0.031
     - 18 after repair on the derivative (gate 200), 0 after the router
     - 0, extra rules included on ``wcb_150`` and ``wcb_m512``
     - 946,420 (``wcb_m512``)
     - Release 1.5: the derivative wcb_m512
   * - 028
     - 9565d7f, clean checkout; fix RTL by ``eco/fix_rtl.patch``, ``wcb_m512`` with ``eco/m512_rtl.patch``
     - seven levels to GDS, equal to run 027's, ``make signoff`` with ``--release`` on the six released levels and ``wcb_m512`` open on its power goal; ``make handoff`` with the plain SDC checked (release 1.6)
     - +0.236 (``wcb_m512``), +0.035 (``wcb_150``)
     - 0.000
     - +0.024, +0.031
     - 18 after repair on the derivative (gate 200), 0 after the router
     - 0; extra rules not run again, every GDS equal to one on which they passed
     - 946,420 (``wcb_m512``)
     - Release 1.6: power with the macros counted and a plain hand-off SDC
   * - 029
     - 9565d7f, run 028's databases
     - ``make macro-power`` on the seven levels' routed netlists
     - as run 028
     - as run 028
     - as run 028
     - as run 028
     - as run 028
     - as run 028
     - The macros' power counted from the workload
   * - 030
     - 929669c, clean checkout; fix RTL by ``eco/fix_rtl.patch``, ``wcb_m512`` with ``eco/m512_rtl.patch``
     - seven levels to GDS, equal to run 027's, ``make signoff`` with ``--release`` on the six released levels and ``wcb_m512`` open on its power goal; ``make handoff``, ``make macro-power`` and the listed misses, ``timeout_raise`` failing on every level (release 1.7)
     - +0.236 (``wcb_m512``), +0.035 (``wcb_150``)
     - 0.000
     - +0.024, +0.031
     - 18 after repair on the derivative (gate 200), 0 after the router
     - 0; extra rules not run again, every GDS equal to one on which they passed
     - 946,420 (``wcb_m512``)
     - Release 1.7: the macro count standing alone and the TIMEOUT case
   * - 031
     - 8f64a32, clean checkout; fix RTL by ``eco/fix_rtl.patch``, ``wcb_m512`` with ``eco/m512_rtl.patch``
     - seven levels to GDS, equal to run 027's, ``make signoff`` with ``--release`` on the six released levels and ``wcb_m512`` open on its power goal; ``make handoff``, ``make timeout-faults``, ``make due-lines``, ``make macro-power`` and the listed miss V1; the raise of ``TIMEOUT`` passing on every level (release 1.8)
     - +0.236 (``wcb_m512``), +0.035 (``wcb_150``)
     - 0.000
     - +0.024, +0.031
     - 18 after repair on the derivative (gate 200), 0 after the router
     - 0; extra rules not run again, every GDS equal to one on which they passed
     - 946,420 (``wcb_m512``)
     - Release 1.8: the rule for a raised TIMEOUT
   * - 032
     - c34d4aa and the commits before it; fix RTL by ``eco/fix_rtl.patch`` (``ID`` alone), ``wcb_m512`` with ``eco/m512_rtl.patch``
     - placement on the routing layers, the grade's gate and slew, the clock-gate delay buffers below the gates; all seven levels to GDS and their record runs
     - +0.047 (``wcb_eco``), +0.090 (``wcb_150``)
     - 0.000
     - +0.020, +0.007 (``wcb_150``)
     - 31 on the base and 13 on the derivative (gate 100), 370 on the grade (gate 500), 0 after the router
     - 0 by the routing check; extra rules on the 1.8 RTL placed on the new layers, 0
     - 958,284 (``wcb``)
     - Every level laid out anew: placement layers, the grade, clock power and the record
   * - 033
     - 2b83cb5, clean checkout; fix RTL by ``eco/fix_rtl.patch`` (``ID`` alone), ``wcb_m512`` with ``eco/m512_rtl.patch``
     - seven levels to GDS, equal to run 032's, ``make signoff`` with ``--release`` on the five 133 MHz levels and ``wcb_150`` and ``wcb_m512`` open on their power rows; ``make handoff``, ``make macro-power``; own checks failing on ``equiv-release-units`` alone (release 1.9)
     - +0.047 (``wcb_eco``), +0.090 (``wcb_150``)
     - 0.000
     - +0.020, +0.007 (``wcb_150``)
     - 31 on the base and 13 on the derivative (gate 100), 370 on the grade (gate 500), 0 after the router
     - 0; extra rules 0 on ``wcb`` and ``wcb_eco`` (run 032, equal GDS), not run on the other five
     - 958,284 (``wcb``)
     - Release 1.9: three RTL faults corrected, every level laid out anew
   * - 034
     - 314b9f6; the grade's settings and synthesis changed for each trial only
     - the grade to GDS in four trials and to global route in two, against its power aim
     - +0.025 and +0.034 (density 0.65); -0.013 and -0.024 in two trials
     - 0.000 where setup was met
     - +0.028 and +0.012 (density 0.65); -0.009 in one trial
     - 124 to 946 on the grade (gate 500); two trials stopped over the gate at 760 and 798
     - 0 after the router in the four routed trials
     - not recorded
     - The grade's power: its cause and six trials, none kept
   * - 035
     - 0935320, clean checkout; fix RTL by ``eco/fix_rtl.patch`` (``ID`` alone), ``wcb_m512`` with ``eco/m512_rtl.patch``
     - seven levels to GDS, equal to run 033's, ``make signoff`` with ``--release`` on the five 133 MHz levels and ``wcb_150`` and ``wcb_m512`` open on their power rows, every own check passing (release 1.10); the extra DRC rules on the five levels that had not had them
     - +0.047 (``wcb_eco``), +0.090 (``wcb_150``)
     - 0.000
     - +0.020, +0.007 (``wcb_150``)
     - 31 on the base and 13 on the derivative (gate 100), 370 on the grade (gate 500), 0 after the router
     - 0; extra rules 0 on ``wcb`` and ``wcb_eco`` (run 032) and on the other five beside and after it, equal GDS
     - 958,284 (``wcb``)
     - Release 1.10: one ``make signoff`` with every own check passing
