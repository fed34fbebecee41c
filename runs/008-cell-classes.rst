Cells added by the layout flow
==============================

The signed-off database of runs 005 and 006 holds 45,898 standard cells without fill, while its
synthesized netlist holds 31,339 standard cells and 11 macros, and the specification had planned
about 2,000 cells for the clock tree, repair and hold. This run counts the database's cells by
origin with ``make cell-classes``, finds where the difference comes from, and corrects the
estimate in the wcb Specification, section Size.

The inputs were the final DEF of that database (sha256 494b6c37...) and the synthesized netlist of
the frozen RTL 899ea1c (sha256 208ea217...), the hash that the sign-off report of the database
records for it. The netlist in the database's own build folder was no longer there, and a new
synthesis at commit 2b861de, whose read unit differs, is not the netlist of this layout. To see
which stage adds which cells, the layout scripts of commit 2b861de (those of run 005, with the
outline frozen to it) were run again from the same netlist through the final stage, on two
threads. The rebuild reached 45,896 cells and 963,201.5 um2 at global route and at the final
stage, as run 004 did before the last repair, and the last repair of run 005 added the two hold
buffers that make 45,898. Its global route ended with 42 tracks of overflow where run 004 had 67,
so the rebuild matches in cells and area but is not the same placement.

.. code-block:: text

   rebuffering, placement and setup repair         8587      61992.6
   tie cells, split by load                        2507      18194.8
   standard cells without fill                    45898     963237.7
     of which added by the layout flow            17495     164303.0
   synthesis cells not in the layout: 2936 (2346 buffers and inverters, 588 logic, 2 ties)

.. list-table:: Cells of the signed-off database by class
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - SRAM macros
     - 11
     - 1,058,933
   * - kept from synthesis, same master
     - 18,514
     - 194,183
   * - kept from synthesis, resized
     - 447
     - 4,910
   * - scan flops swapped in (then resized)
     - 9,311 (131)
     - 591,286 (8,557)
   * - scan chain output buffers
     - 8
     - 67
   * - clock tree, trunk and H-tree
     - 38
     - 1,310
   * - clock tree, leaf buffers
     - 1,870
     - 42,134
   * - clock balance delay buffers
     - 136
     - 1,974
   * - port buffers
     - 570
     - 4,146
   * - design-rule repair buffers
     - 1,603
     - 13,107
   * - rebuffering, placement and setup repair
     - 8,587
     - 61,993
   * - logic rebuilt by setup repair
     - 900
     - 9,549
   * - hold delay cells and buffers
     - 1,261
     - 11,598
   * - other added buffers, sized to delay cells
     - 15
     - 230
   * - tie cells, split by load
     - 2,507
     - 18,195
   * - antenna diodes, tap and end cells
     - 0
     - 0
   * - standard cells without fill
     - 45,898
     - 963,238
   * - of which added by the layout flow
     - 17,495
     - 164,303
   * - fill (counted apart)
     - 145,904
     - 1,766,676

.. list-table:: Standard cells after each stage of the rebuild
   :header-rows: 1

   * - Stage
     - Cells
     - Added so far
     - Main change
   * - floorplan, scan swap, power grid
     - 31,339
     - 0
     - 9,442 flops swapped, no tie cell or inverter added
   * - global placement
     - 41,921
     - 12,368
     - 9,118 rebuffering, 743 design-rule buffers, 2,507 tie cells, 1,786 synthesis cells out
   * - scan stitch
     - 42,209
     - 12,664
     - 8 scan output buffers, 288 design-rule buffers
   * - detailed placement
     - 40,817
     - 11,842
     - setup repair takes out 707 rebuffering and 368 design-rule buffers, rebuilds 246 cells
   * - clock tree
     - 42,800
     - 13,825
     - 1,983 clock tree buffers
   * - repair after the tree
     - 44,015
     - 15,612
     - 576 port buffers, 654 rebuilt cells, 374 hold cells, 178 rebuffering
   * - global route
     - 45,896
     - 17,493
     - 939 design-rule buffers, 879 hold cells, 61 balance buffers
   * - detailed route, final
     - 45,896
     - 17,493
     - no antenna diode
   * - last repair (run 005)
     - 45,898
     - 17,495
     - 2 hold buffers, 4 cells resized

The largest added class, rebuffering, is made almost wholly by global placement. In its
timing-driven mode the placer repairs the design to the kit's limits of slew, capacitance and
fanout, and keeps the buffers (9,118 and 69,062 um2 right after it). The fanout limit is 8, which
sign-off also checks, and the buffers are mostly the smallest buffers and inverters. Before
placement only six signal nets exceed that fanout (scan enable, both resets, both tie nets and one
other), and three of them take most of the buffers:

* scan enable, on 9,604 pins once the scan swap has connected every flop (1,633 buffers in the
  final database),
* the constant one on the reset pin of the 7,388 registers that have no reset. Every register of
  the kit has a reset pin, and synthesis ties all of them to one tie cell, which the scan swap
  leaves as it is (1,412 buffers, in a tree 59 levels deep),
* the core reset, on 1,943 pins (271 buffers).

These three take 3,316 buffers, against a least count of about 2,700 at a fanout of 8. The other
5,271 lie on 2,236 functional nets, where the repair took out the fan-out trees of synthesis and
built its own on the placed wires, and 750 of these sit on nets that span 600 um or more, such as
those across and between the macro rows. Over the whole flow 2,346 buffers and inverters of
synthesis were taken out. The second class, 2,507 tie cells, comes from splitting the tie nets
after global placement into one tie cell for each pin, which also took out 588 buffers that stood
behind them. All but three hold inputs of the eleven macros (self-test ports, write data and masks
of the read ports, a few control pins).

The added cells average 9.4 um2 and take 17% of the standard-cell area, so the floorplan's
allowance of 18% for the tree and repair holds (963,975 um2 allowed, 963,238 um2 placed). Only the
count was wrong. The specification now gives the measured classes and this cause in section Size,
under Cells added by the layout. No area was recovered, because the outline is frozen.

The check was seen to fail on a bad input. A scratch copy of the DEF with one instance renamed
``spare_buffer1`` stopped it with exit status 1:

.. code-block:: text

   cell_classes: 1 cells in no class, such as:
     spare_buffer1 (sg13g2_inv_4)

The synthesized netlist of commit 2b861de, given with the same DEF, also fails, since one buffer of
the layout has a name that this synthesis does not give, so a netlist that does not belong to the
layout is not counted.

Not checked: the split of the rebuffering by net (scan enable, the tied reset pins, the core reset,
functional nets and their span) comes from a one-off reading of the DEF's nets that is not part of
the project. The classes follow instance names, so they tell what made a cell and not the stage.
The stages come from the rebuild, which ran on two threads and matches the database in count and
area only. No timing or sign-off was run for this record.

The rebuilt base
----------------

``make cell-classes`` on the base rebuilt in run 009 (the read unit's beat count, the flow's new wire
corners and the lead of 0.15 ns at the macro clocks) gives the same picture:

.. list-table:: Added cells, run 005 against run 009
   :header-rows: 1

   * - Class
     - Run 005
     - Run 009
   * - rebuffering, placement and setup repair
     - 8,587
     - 8,532
   * - tie cells, split by load
     - 2,507
     - 2,507
   * - clock tree leaf buffers
     - 1,870
     - 2,277
   * - hold delay cells and buffers
     - 1,261
     - 2,131
   * - design-rule repair buffers
     - 1,603
     - 946
   * - added by the layout flow, all classes
     - 17,495
     - 18,319
   * - standard cells without fill
     - 45,898
     - 46,521

The hold cells rose by 870 because the macros' clock lead fell from 0.25 to 0.15 ns, which the
macro input pins' hold repair pays for, and the slow corner's tree is longer with the technology's
via resistance. Synthesis gave 31,348 cells.
