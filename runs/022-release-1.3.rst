Run 022: release 1.3, the line-age fix as a functional ECO
==========================================================

Release 1.3 corrects the line-age fault of design review V1 in two new revisions, ``wcb_fix`` on
the routed base and ``wcb_eco_fix`` on the routed ECO revision, without placing and closing the
block again (wcb Specification, section Fix revisions). The base, ECO and metal revisions are
rebuilt from the frozen RTL and still carry the fault. The fix revisions were first built in the
working checkout with ``THREADS=8`` and signed off with ``--record``. The release run is one
``make signoff THREADS=8`` on a clean checkout of 3f01610, described at the end. (This record
first named 2977eb9 here; 3f01610 is the commit that the release run checked out, as the section
Release run says.)

The first form of the fix
-------------------------

The first form kept one bit for each slot, set by every wrap of the time counter and cleared at
allocation. It was correct and passed every check but power: the 32 bits took the clock in every
cycle, because no clock gate with room on its leaves opens both at allocations and at wraps, and
the leaves with room near the tracker were 60 to 90 um from the flops. Sign-off read

.. code-block:: text

   fail power_mw: 51.284 (at most 51.2)
   fail slew/func/typ_1p20V_25C: 277.1 ps (at most 150), u_tracker.wrapped_since[9]$_DFF_PP0_/CLK; 17 of 9485 pins over

The second form stores an epoch bit with each stamp under the slot's own gate and marks the lines
of the ending epoch at each wrap, so only ``epoch`` and ``age_wrapped_q`` are clocked in every
cycle. The layout stage now places a gated flop among the sinks of its leaf and picks each new
flop's leaf again once it has a legal place.

.. list-table:: wcb_fix in the two forms (working checkout, whole sign-off)
   :header-rows: 1

   * - Figure
     - base (run 021)
     - first form
     - second form
   * - power at the workload (mW)
     - 50.89
     - 51.28
     - 50.93
   * - clock slew, typical (ps)
     - within 150
     - 277.1
     - 100.4
   * - skew, slow, own clock report (ns)
     - 0.412
     - 0.461
     - 0.412
   * - new flops, clocked every cycle
     -
     - 33, 33
     - 34, 2
   * - cells added
     -
     - 254
     - 223

Six slots (0, 2, 5, 15, 20, 27) have every leaf of their gate full at eight sinks, so their bit
takes the net one level above the leaves. Their flops' arrival lies within the spread of the
others, and the skew stays at 0.412 ns.

Review and testbench
--------------------

Both forms were read against the interface by someone who had no part in the change, by
reasoning and with a random testbench of the patched tracker alone (design review W1 to W11). No
fault was found in either. The findings changed the interface's bound (W1 to W3), its wording on
raising ``TIMEOUT`` (W4) and the specification's wording (W5, W9, W11). The fix's testbench
checks every drain against the bound where its conditions hold. Sign-off's mutation run of the
fix left a mutant on slot 30's wrap mark alive in the twelve sign-off runs, and the ``timeout``
run gained a walk over all 32 slots that catches it (W12).

.. list-table:: New cases, on the fix and on the release RTL (``make fix-bench``, ``make fix-cases-release``)
   :header-rows: 1

   * - Case
     - Fix
     - Release RTL
     - Why it passes on the release RTL
   * - ``wrap``, two lines, ``TIMEOUT`` 65535
     - pass
     - FAIL
     -
   * - ``wrap_three``
     - pass
     - FAIL
     -
   * - ``aw_hold``, AW held 65,990 cycles
     - pass
     - FAIL
     -
   * - ``aw_hold_long``, AW held 131,526 cycles
     - pass
     - FAIL
     -
   * - ``timeout_zero``
     - pass
     - pass
     - every age is due at ``TIMEOUT`` 0
   * - ``timeout_one``
     - pass
     - pass
     - only an age of a multiple of 65,536 reads as not due, and no line waits that long
   * - ``counter_wrap``
     - pass
     - pass
     - a 16-bit stamp difference is exact across the counter's wrap below 65,536 cycles
   * - ``reset_held``
     - pass
     - pass
     - AW is held 400 cycles, so no line nears the wrap; it catches a fix whose state survives a reset

Global-route overflow
---------------------

The base with spares leaves 156 tracks of overflow after the global-route repair (167 on the
first route), against 33 in release 1.1. The base flow was run to global route again on the same
placement with ``SPARE_CLUSTERS=0`` and in seven other variants (four threads, no detailed
routing). With spares, 138 of the 156 tracks lie in 74 gcells of channel B at x 1,260 to 1,445 um,
y 583 to 663 um, just inside the east macro column's west edge, all horizontal, Metal3 first.
Without spares the same column keeps 26 of 33. Every overflowed edge still has free tracks, and
the overflow is against the adjusted capacity only.

.. code-block:: text

   direction   x1_um   y1_um   x2_um   y2_um  capacity usage over nets
   Horizontal  1288.8  604.8   1296.0  612.0  27       32    5    32
   Horizontal  1288.8  612.0   1296.0  619.2  25       30    5    30
   Horizontal  1288.8  619.2   1296.0  626.4  19       24    5    22

The nets crossing the most overflowed gcells are the H-tree arm ``clock_row1_out`` along the
channel, nine repair-inverter nets of ``u_ingress.u_completion_out.head_data`` (registers at x
1,900 to 2,000 um, ports at the west edge), a line-buffer data net and the root net of the
capture gates' subtree, which sits in the column gap. Counted by source, with spares against
without: line-buffer registers 152 and 105 nets, logic 138 and 64, drain outputs 101 and 33,
clock tree 63 and 30, completion data 56 and 44.

The spares change the clock tree only through the sites they take: deleted, or moved off the
rows with their flops still in the netlist, they give the tree of the base without spares
(2,108 buffers against 1,997). The tree does not carry the overflow, since as many clock nets
cross the mouth with spares as without (33 and 35), and with the tree of the base without spares
the overflow was 258 and 98 tracks.

.. list-table:: Global route in the variants (first route, after repair, setup and hold at global route)
   :header-rows: 1

   * - Variant
     - First
     - Repaired
     - Setup (ns)
     - Hold (ns)
   * - 44 clusters, as released
     - 167
     - 156
     - +0.06
     - -0.03
   * - no spares
     - 38
     - 33
     - +0.34
     - -0.01
   * - 44 clusters without their flops
     - 172
     - 145
     - +0.26
     - -0.03
   * - spares off the rows while the tree is built
     - 181
     - 258
     - +0.23
     - -0.01
   * - spares placed after the tree's repair
     - 199
     - 98
     - +0.37
     - 0.00
   * - 46 and 48 clusters
     - 190, 188
     - 162, 128
     - +0.26, +0.17
     - -0.02, -0.05
   * - router with no critical nets, with and without spares
     - 174, 180
     - 121, 133
     - +0.20, +0.35
     - +0.05, +0.06
   * - completion registers fenced at the west edge, with and without spares
     - 79, 51
     - 76, 74
     - +0.26, +0.62
     - +0.05, +0.07

The router's logs show why the figure swings: without spares it switched at round 11 to routing
the upper layers off their tracks and reached 38 after about 45 more rounds, and with spares it
never switched and stopped after 18 rounds at 167. The channel is about full in every run, so no
change in the base flow brought the overflow to 50 or less. The fence halves it and improves
timing at global route, but moves the crossing to the logic that feeds those registers and
changes the placement, so it was not taken. The gate stays at 200 tracks, on the detailed
router's clean result, with the reason in ``mk/route.mk``. Each figure is one run of an iterative
router.

Release run
-----------

One ``make signoff THREADS=8`` on a clean checkout of 3f01610, with ``build/`` an empty folder,
built the five revisions to GDS in 13 minutes, then ran the extra DRC rules on each GDS and the
sign-off with the release bars on each, and then the own checks of each. It took 7,489 s and
exited 0. The machine had a 16 GB swap file, added by hand for this run after a first attempt ran
out of memory, and about 3 GB of it was in use at the peak; a machine with 48 GB and no swap may not
rebuild the release with this schedule (run 024 measures the jobs, and run 025 schedules them within it). ``make handoff`` ran in the same checkout while the sign-off runs went on, with four
threads, and passed 13 of 13 view checks for each revision. Excerpts are in ``022/`` and
``handoff/``.

.. code-block:: text

   SIGNOFF PASS wcb: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS wcb_eco: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS wcb_metal: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS wcb_fix: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS wcb_eco_fix: 31 passed; not applicable: lock, levels, faults
   PASS  drc          3 of 3 items passed, 6151 s     (extra rules, wcb_fix; 6,107 to 6,185 s for the five)

The lock was not compared in this run, because the clone had no locked copies beside it.

.. list-table:: The five revisions in run 022
   :header-rows: 1

   * - Figure
     - ``wcb``
     - ``wcb_eco``
     - ``wcb_metal``
     - ``wcb_fix``
     - ``wcb_eco_fix``
   * - setup, slow (ns)
     - +0.081
     - +0.166
     - +0.081
     - +0.140
     - +0.155
   * - hold, fast (ns)
     - +0.016
     - +0.020
     - +0.016
     - +0.015
     - +0.021
   * - power at the workload (mW)
     - 50.89
     - 50.83
     - 50.90
     - 50.93
     - 50.88
   * - skew, slow, own clock report (ns)
     - 0.412
     - 0.412
     - 0.411
     - 0.412
     - 0.410
   * - mutants, draw and control
     - 28/30, 20/20
     - 28/30, 20/20
     - 28/30, 20/20
     - 28/30, 20/20
     - 28/30, 20/20
   * - DEF sha256
     - 6bea3d6e
     - ad1fc804
     - 1351ad59
     - f9d82fa4
     - 539e8f4f

The base, ECO and metal DEFs equal those of run 021, and the fix revisions' DEFs equal those of
the working checkout whose whole sign-off wrote their rows in ``signoff.csv``. The fix revisions'
synthesis gave 31,901 cells. The own checks of the fix revisions found 223 cells added against
either start (0.52%), and ``wcb_eco_fix`` 801 changed against the base (1.87%), with its east pins
and raised budgets as sign-off read them.

A first attempt of this run started all ten runs side by side and ran the machine's 47 GB out of
memory: the kernel stopped four sign-off runs. ``make signoff`` now starts the five extra DRC runs
first and the sign-off runs one at a time, and a 16 GB swap file was added to the machine for the
run (it used about 3 GB). An earlier start of the release run was stopped by hand to take the
testbench's 32-slot walk (W12) into the release commit.

Not run in this release: the kit's density rules (the block has no fill) and any measure of
fill's effect on timing.
