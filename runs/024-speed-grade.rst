Run 024: the 150 MHz speed grade wcb_150
========================================

The fix's RTL (``rtl/`` with ``eco/fix_rtl.patch``) synthesized at 6.667 ns with the grade's
constraints and laid out by the base's stage scripts in ``build/wcb_150`` (``make grade``,
``mk/speed.mk``), in the working checkout with ``THREADS=8``. Excerpts: ``024/``.

Synthesis and the base's stages
-------------------------------

Synthesis gave 32,034 cells (9,486 flops) with an estimated worst slack of -1.32 ns on
``axi_arready`` to ``u_read.beats_owed[9]`` at its 10% late derate, and +0.04 ns on every
register path. The base's stage scripts ran unchanged on that netlist, with no spare cells: the
spare stage stopped on the first try because its rules (a cluster within 300 um of every cell, two
clusters among the fabric registers) were missed by 10 um and one cluster on this placement, and
the grade is laid out anew for any later change. Global route left 95 tracks of overflow (gate
200) and +0.055 ns after its repair; the detailed router left no violation. After the base's
routed repair (``timing_eco``), sign-off's extraction showed one overlap-check endpoint 0.011 ns
short, through a ``nand4_1`` driving about 300 um of wire.

Second repair
-------------

``flow/grade_eco.tcl`` times the routed database on sign-off's extraction of ``timing_eco``,
repairs slew and load with a 10% margin and setup with 0.06 ns, and routes the touched nets
again. The first whole sign-off of the grade then failed only the power goal: 57.43 mW against the
aim of 57.3 mW. Against ``wcb_fix`` scaled by 150 / 133.3, macros, flops and clock tree lay within
0.5%; repair buffers and inverters (+1,451 cells, +0.07 mW), logic mapped for the shorter period
(+0.11 mW) and hold cells (570 against 453, +0.16 mW) carried the excess. The repair therefore also
makes smaller every cell whose paths keep 0.1 ns of setup slack (2,683 cells), and takes out each
hold cell whose hold slack is above its own delay by 0.05 ns at every corner in both modes, one at
a time (a first form took 144 out and failed sign-off's port buffer check on ``tlp_cpl_ready`` and
``tlp_pld_data[28]``, whose hold cells were their ports' buffers; a cell next to a port now stays,
and 141 go). A trial with the recovery margin at 0.06 ns resized nothing, so 0.1 ns stands.

Result
------

A whole ``signoff run signoff/wcb_150.toml --record -j 4`` on ``build/wcb_150/grade_eco``:

.. code-block:: text

   SIGNOFF PASS wcb_150: 30 passed; not applicable: frozen, levels, faults, record
   figures: bench_ingress_mbps=1199.9 bench_cycles=7843 synth_cells=32023 power_mw=57.188
     period_ns=6.667 setup_slack_ns=0.035461 hold_slack_ns=0.030784

Clock skew 0.338 ns and port skew 0.180 ns by sign-off; IR drop 0.098%; mutants 28 of 30 and 20
of 20; coverage 100% of lines and 99.6% of branches. The own checks (``make grade-own-checks``)
passed: the clock report (insertion 2.464 ns, skew 0.321 ns, macro lead 0.128 ns at the slow
corner, limits 3.0 and 0.6 ns), the floorplan check (utilization 51.8%, chains 1,335 and 1,336
seven times and 137), scan shift through every chain, the four-state reset check, equivalence of
the fix's RTL with the grade's synthesized netlist and of the layout netlist with that netlist,
and the pin order equal to the base's (662 pins). Every class of run 023 meets 6.667 ns
(``024/classes-slow.txt``): the overlap check by 0.052 ns, the tag lookup by 0.064 ns, the
clock-gate enables by 0.174 ns and the rest by more.

A clean layout of the grade from its netlist in a second build folder (``BUILD=`` elsewhere, same
thread count) gave the same DEF at every stage and the same GDS by ``scripts/gds_digest.py``.

Memory
------

``scripts/memory_peak.py`` sums the resident memory of a job's processes each second. The grade's
layout from its netlist to GDS peaked at 6.2 GB, one sign-off run with four threads at 10.6 GB,
the grade's own checks at 0.9 GB; the kit's extra DRC rules on one GDS held about 5.7 GB (3.7 GB
for the rule deck and 2.0 GB for the command) twelve minutes into a run, and the whole run on the
grade's final GDS in this checkout peaked at 8.85 GB and passed (``drc`` 3 of 3, 5,154 s).
``make signoff`` was scheduled on the first of these figures; run 025 measured every job again.

Checks seen to fail
-------------------

Each new check was run once on a bad input. ``make grade-pin-order`` with one pin renamed in a copy
of the built pin order failed and printed the differing line. ``scripts/gds_digest.py --check``
failed on a copy of a GDS with one bit flipped (the digest differed) and on a copy cut short (no
record header), and passed on a GDS streamed again from the same DEF, whose bytes differ in the
dates only. ``scripts/memory_peak.py`` passed a failing command's status on (exit 1).
``scripts/budget_classes.py`` failed on a table without the start and end columns and on a row
with too few fields, and ``scripts/path_excerpt.py`` on a report without class blocks.
