Run 026: the derivative wcb_m512
================================

The fix's RTL with ``eco/m512_rtl.patch`` (the line buffer in four 512x32 macros read in two
cycles), synthesized and laid out by the base's stage scripts with the settings overlay
``flow/wcb_m512.tcl`` in ``build/wcb_m512`` (``make m512``, ``mk/m512.mk``), in the working
checkout on six pinned threads. Excerpts: ``026/``.

RTL and proof
-------------

The locked testbench and the fix's cases passed on the derivative's RTL, 20 runs of 20
(``make m512-bench``), the workload at 1,066.7 MB/s in 7,832 cycles as ``wcb_fix``. ``make
m512-proof`` proved the multicycle's condition (``bank_read_spacing``, ``bank_capture_edge``, the
drain's beat alternation and the W buffer's ``no_overflow``) on the drain and the line buffer
together by k-induction in 18 s, and its cover task reached back-to-back lines and a read at a
capture edge. ``make m512-proof-faults`` saw the proof fail on a drain that skips a beat and on a
capture one edge early, the early capture stop the workload on ``bank_capture_edge``, and six
credits stop it on the due-line bound. With six credits the workload's ingress figure stays at
1,066.7 MB/s: the 32-line buffer takes up the drain's deficit over the measured window, so the
drain falls behind (9,004 cycles) and 35 due lines miss the bound, while the ingress rate does
not show it. Design review D1 names the bound as what covers the fault.

First layout
------------

Synthesis gave 31,949 cells (9,473 flops) with an estimate of +0.04 ns on register paths, and
the floorplan sized the core from it at 52% and 3:2: a die of 2,372.16 x 1,580.04 um (3.748 mm2,
within the goal of 3.60 to 3.85 mm2). The spare stage stopped on the first placement: the mean of
one of the two groups of fabric registers lay more than 30 um from every register of its group, so
the overlay takes each fabric centre on the register nearest that mean
(``spare_fabric_anchor``), which the base's settings leave at the mean. Global route then left 60
tracks of overflow (gate 200) and +0.18 ns of setup, and the detailed router no violation. The
first placement filled 51.6% of the core before the clock tree and the routed layout 51.7%, so
the outline was frozen at these figures.

A whole ``signoff run signoff/wcb_m512.toml`` on that layout (``timing_eco``) passed 29 checks and
failed two: the record (no row yet) and the power goal, 54.634 mW against 51.2 mW. Setup slack
was +0.266 ns, hold +0.026 ns (fast), clock skew 0.484 ns and port skew 0.214 ns by sign-off, IR
drop 0.102%, mutants 28 of 30 and 20 of 20, coverage 100% of lines and 99.6% of branches.

Power
-----

``026/power-classes.txt`` splits sign-off's instance table by class. Against ``wcb_fix`` the
derivative gains 4.56 mW in the line-buffer banks and loses about 0.5 mW in the clock tree and
0.7 mW in other logic. A bank macro reads 2.31 mW where a 256x32 bank macro of ``wcb_fix`` reads
0.59: each 512x32 macro is enabled in every other cycle on each port (0.449 of the workload's
cycles against 0.225), and its Liberty gives 42.3 pJ for a write and 36.0 pJ for a read at the
typical corner against 33.4 pJ for a 256x32 write. Sign-off takes the state of a clock edge as
the product of its pins' probabilities, so an enable and a write enable driven by one net count
0.449 squared, and the doubled duty shows four times. Run 029 tested this explanation by
recomputing sign-off's macro figures from its activity; that recomputation was withdrawn in release
1.7, because the project does not recompute sign-off's figures. The line buffer needs one access of two
macros for each beat written and read, as in ``wcb_fix``, so no change within the line buffer,
the drain or the wrapper lowers the bank power at this workload. Three attempts went at the
rest, each judged by ``signoff run --only power,slack,clocks`` on its routed layout:

.. list-table:: Power attempts
   :header-rows: 1

   * - Attempt
     - Change
     - Power (mW)
     - Setup (ns)
     - Note
   * - first layout
     - none
     - 54.634
     - +0.266
     -
   * - 1
     - the speed grade's second routed repair (``flow/grade_eco.tcl``): cells with 0.1 ns to spare
       made smaller, 107 of 537 hold cells taken out as surplus
     - 54.533
     - +0.098
     - hold cells -0.08 mW, logic -0.04 mW
   * - 2
     - the tree builder's buffers a size smaller (``cts_buffers`` buf_2, buf_4, buf_8, root buf_8),
       without attempt 1
     - 54.882
     - +0.459
     - clock tree -0.12 mW but 0.13 mW more hold cells and 0.26 mW more logic; sign-off skew 0.593
       ns against the cap of 0.6 ns; with attempt 1, 54.646 mW
   * - 3
     - synthesis weighing power (``SYNTH_GOAL`` power: 31,005 cells, 944 fewer), with attempt 1
     - 54.29
     - see Result
     - clock tree -0.21 mW, hold cells -0.16 mW; synthesis found no register enable left to gate
       (the RTL's 173 gates cover all but 11 bits in small sets)

Attempt 3 stands as the derivative's flow (``M512_SYNTH_GOAL``, last stage ``grade_eco``). The
miss stays in ``signoff/pending`` with its figure and cause, so ``make signoff`` runs
``wcb_m512`` without ``--release`` and passes it only on ``SIGNOFF OPEN`` with exactly that row
(``scripts/open_items.py``). ``wcb_m512`` is not signed off.

Result
------

The whole sign-off of attempt 3's layout failed the electrical check at the bank macros' data
pins: bank 0's ``A_DIN[12]`` at 1.276 ns of slew against 0.595 ns, and ``A_DIN[23]`` at 0.746 ns.
The second repair had taken out the hold cell between a ``load_slew`` buffer and the pin after
power recovery had made that buffer a ``buf_1``, which then drove the whole wire to the macro.
The repair now mends slew and load again after the hold cells are taken out, where the settings
ask for it (``eco_repair_after_removal``, on for the derivative and off for the speed grade, whose
layout stays as it was). On this flow global route left 14 tracks of overflow, 18 after its repair,
and the detailed router no violation. A whole ``signoff run signoff/wcb_m512.toml --record -j 4`` on
``build/wcb_m512/grade_eco`` then gave:

.. code-block:: text

   OPEN  goals        4 of 5 items passed, 0 s
           fail power_mw: 54.287 (at most 51.2) [open: ...]
   SIGNOFF OPEN wcb_m512 (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record
   figures: bench_ingress_mbps=1066.7 bench_cycles=7832 synth_cells=30998 die_area_um2=3.7481e+06
     power_mw=54.287 period_ns=7.5 setup_slack_ns=0.2356 hold_slack_ns=0.023549

Clock skew 0.356 ns and port skew 0.120 ns by sign-off; IR drop 0.096% at the derivative's own 368
``VDD`` and 365 ``VSS`` feed points; mutants 28 of 30 and 20 of 20; coverage 100% of lines and
99.6% of branches; 40,927 placed cells, 51.4% of the core by sign-off. ``scripts/open_items.py``
found the report open on exactly its one pending row. The own checks (``make m512-own-checks``)
passed: the clock report (insertion 2.182 ns, skew 0.352 ns, macro lead 0.084 ns at the slow corner),
the floorplan check, scan shift through all eight chains (1,333 or 1,334 flops seven times and 137),
the four-state reset check, equivalence of the derivative's RTL with its netlist and of the layout
with that netlist, the four unit proofs against the fix and the twelve files held to the fix's
text, the pin order (662 pins), the feed points, the proof and its faults. Within 0.5 ns of failing at the
slow corner stand 66 endpoints (``026/classes-slow.txt``): the read unit's overlap check (52, worst
+0.236 ns), the drain pick (8, +0.270 ns), reset recovery (3, +0.280 ns) and clock-gate enables (3,
+0.401 ns); ``026/worst-paths-slow.txt`` gives each class's worst path stage by stage. No macro
read is among them: the bank reads have their two cycles, and the map and staging reads keep more
than 0.5 ns.

The base unchanged
------------------

The flow's scripts now take a list of SRAM masters, a macro plan by rows, a channel count and a
settings overlay. All six released levels were built again from their netlists with the changed
scripts in a second build folder (``make layout-final grade eco metal fix eco-fix``): every stage
DEF compared (floorplan to ``timing_eco`` of the base, the grade's ``timing_eco`` and
``grade_eco``, and the final DEF of each ECO level) equalled the working build's with its date
line left out, and the five 133 MHz GDS equal run 022's by ``scripts/gds_digest.py``. The base's
synthesis with the goal named explicitly gave the same netlist byte for byte. The clock tree's
buffer list and the second repair's slew step became settings later in the run, with the released
levels' values unchanged. After them the speed grade was built again in full in the working
checkout and came out with the same DEF (sha256 13c8a7a0...), and the derivative's last stage,
run again after the second repair's steps moved into a procedure, gave the same DEF as before; the
base and the ECO levels were not built again after these two changes.

Checks seen to fail
-------------------

``scripts/open_items.py`` failed on a report whose verdict was FAIL with a failure outside the
rows, and on a pending list without a row of the level. ``make m512-power-sources-check`` failed
against the base's feed points, ``make m512-pin-order`` against the ECO revision's pin order,
``scripts/power_classes.py`` on a file without its columns, and ``make m512-proof`` with a
two-second limit (no status). ``scripts/check_floorplan.py`` failed on an overlay with a wrong
macro count, on one naming only the 512x32 master, and on three settings files.

Weaknesses
----------

* ``bank_capture_edge`` compares the capture enable with a second copy of the same two-stage
  shift of ``bank_b_en``. It catches a change in that shift but not a wrong enable or test enable
  on the capture's clock gate, nor a capture flop on another clock.
* The shadow flops of ``bank_capture_edge`` have no reset, so a reset of one edge in the middle
  of a read can fire it; the reset synchronizer makes that unreachable in ``func``.
* ``bank_read_spacing`` is written with ``!== 1'b1`` and so does not fire on an unknown enable.
* The proof models the clock gates as always open and the macros without data. That is sound for
  its assertions because every flop in their cone is on the ungated clock, which was found by
  reading the RTL, not by a check. ``read_hold_collision``, the map alignment and slot reuse after
  the capture are asserted in simulation only.
* The pipeline model does not follow the drain's read latency or slot freeing (specification,
  section Derivative with 512-word macros), so the window between a read and its capture is not model-checked.
