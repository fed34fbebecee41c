Run 023: the routed wcb_fix timed at 150 MHz
============================================

Before any change for the 150 MHz grade, the routed ``wcb_fix`` of release 1.3 (DEF sha256
f9d82fa4, run 022) was timed at the grade's period of 6.667 ns with the grade's port budgets
(``constraints/wcb_150_func.sdc``: TLP 2.7 ns, AXI 3.0 ns, AHB 8 ns on ``clk_fabric``), every
corner, timing only. ``make grade-budget`` runs sign-off's timing checks on that database with the
grade's configuration (``--only timing``, which extracts it afresh) and then
``scripts/budget_paths.tcl`` once for each corner on sign-off's extraction, which lists every
failing endpoint with its start, end, masters and clocks, and ``scripts/budget_classes.py``, which
sorts them into the path classes of the wcb Specification, section Speed grade. Excerpts:
``023/budget.txt`` (the checks, the counts by corner and the classes) and
``023/worst-paths-slow.txt`` (the worst path of each failing class, stage by stage, by
``scripts/path_excerpt.py``).

Result
------

Setup misses at the slow corner only: 102 register endpoints and one output, 103 in all, by
0.694 ns at worst; the typical and fast corners meet setup, and hold is met at all three. The
misses by class:

.. code-block:: text

   class                         count   WNS ns    TNS ns  worst start -> end
   overlap check                    25   -0.694    -8.419  u_read.scan_page[33] -> u_tracker.flush_request[22]
   tag lookup                        8   -0.621    -2.922  u_tracker.stage5_address[32] -> u_tracker.stage6_slot[2]
   line timeout                     30   -0.371    -6.404  u_tracker.now[1] -> u_tracker.timed_out[14]
   other: top                        1   -0.311    -0.311  u_tracker.slot_is_free[29] -> core_idle
   drain pick                       25   -0.287    -3.467  u_tracker.pick_valid -> u_tracker.pick_line[31]
   port paths                        2   -0.271    -0.388  u_ingress.u_completion_out.head_data[32] -> tlp_cpl_data[5]
   macro reads                       9   -0.159    -0.867  u_linebuf.u_bank3_low.u_mem/B_DOUT[8] -> u_linebuf.g_capture[3].stored[8]
   clock-gate enables                3   -0.050    -0.098  u_tracker.stage5_address[9] -> u_tracker.u_spare.g_entry[2].u_gate.u_cell/GATE
   macro writes                      0        -         -
   write and drain buses             0        -         -   (worst +0.286 ns)
   fabric crossing                   0        -         -   (worst +5.876 ns)

The worst paths show where the time goes:

* Overlap check: 6.62 ns from the clock pin of ``scan_page[33]`` to ``flush_request[22]``, of
  which a ``nand4_1`` driving 92 fF takes 1.85 ns and the ``nor4_2`` after it, driving 75 fF,
  1.46 ns: two weak gates on wires of several hundred micrometres between the read unit and the
  tracker.
* Tag lookup: an ``a221oi_1`` (1.11 ns, 59 fF) and a ``nand3b_1`` (1.56 ns, 124 fF) on the way from
  stage 5 to the slot encode.
* Line timeout: a 16-bit compare chain of 3.5 ns ends in a ``nor2_1`` driving 80 fF, and four of
  the fix's own cells (``fix_30``, ``fix_48``, ``fix_65``, ``fix_64``), placed by the ECO of
  release 1.3 on the free sites it found, take 2.3 ns more; ``fix_30`` alone drives 75 fF.
* Port path: ``tlp_cpl_data[5]`` from the completion output register, 0.271 ns short of the
  2.7 ns budget.
* Macro reads: bank 3's read data to its capture flops, 0.159 ns short with the macro's 5.32 ns
  clock-to-output at the slow corner.

Every miss comes from a netlist mapped for 7.5 ns and a placement made for it; none needs more
logic levels than 6.667 ns allows once its gates are sized for the wires they drive. The
specification's section Speed grade derives each class's budget at 6.667 ns and names the fix:
synthesis at 6.667 ns and a placement of its own, the base's floorplan and clock plan unchanged,
no RTL change. Run 024 is that layout.
