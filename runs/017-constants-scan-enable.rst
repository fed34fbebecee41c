Constant nets, scan enable tree and rebuffering
===============================================

The layout flow of release 1.0 added about 16,200 cells by the tree repair to the 31,348 of
synthesis. This run finds which commands add the buffers on the constant nets, on scan enable and
on the functional nets, replaces the first two by structures that the flow builds from the placed
cells, and compares the flow before and after from the same synthesized netlist (the release's,
commit 2b861de) through global route, on four threads. Before is the flow of commit ea2a3e2, after is
that of commit 5ab392d. No detailed route and no sign-off were run.

Cause
-----

Every register of the kit has a reset pin, and synthesis ties the 7,388 reset pins of the registers
without a reset, with six data pins and 118 macro pins, to one ``sg13g2_tiehi`` cell. A second tie
cell holds 2,387 macro pins low, and 45 constant output ports sit behind buffers of synthesis on
these two nets. The scan swap leaves both nets as they are, since every flop already has its reset
pin connected. Scan enable reaches 9,614 pins (9,452 flops and 162 clock gates).

A script that stopped after each command of the placement stage, on the power grid database of this
run, showed where the buffers come from:

.. code-block:: text

   before global placement: 2 ties, 45 buffers behind them; scan_en 0 buffers
   after global placement:  2 ties, 1,978 buffers behind them, 31 levels; scan_en 1,703 buffers, 27 levels
   after repair_tie_fanout: unchanged
   after repair_design:     2,507 ties, 1,403 buffers behind them, 25 levels

The placer's timing-driven mode repairs the design to the library's limits twice while it spreads
the cells (the first pass added 63,000 um2, 8% of the cell area), and that repair builds the deep
trees on the tie net and on scan enable. The repair after placement then splits the tie net into
2,507 tie cells and takes out 575 of the buffers, which still leaves 1,403 buffers behind them. The release's count of 59 levels is that of the signed-off
database and was not measured again.

The same timing-driven mode takes out the inner buffers of synthesis (2,304 buffers and inverters
of synthesis are missing at the tree repair) and builds its own trees on the placed wires. The same
script with the placer told to keep the netlist as it is (``-keep_resize_below_overflow 0``) left
31,359 cells after placement, but the repair after it then added 5,197 buffers and the estimate
ended at a worst slack of -3.16 ns and a TNS of -139.2 ns, against -0.07 ns and -0.13 ns with the
placer's own repair. Its rebuffering serves timing, so it stays.

Fix
---

``flow/place_global.tcl`` lets the placer spread the cells with its own buffers and takes them out
after global placement: the 1,703 buffers on scan enable and the 1,978 buffers and inverters behind
the two tie cells, with the two tie cells. Every constant load is then tied again by location. The
pins of each value are split at the median of the longer side until a group holds at most eight
(the library's default fanout limit), and the group's tie cell is placed at its most central load,
pushed out of any macro halo. A constant port gets its own tie cell at the pin. The tie nets are set
dont_touch. The stage prints the counts and stops on a buffer on a constant net, on a tie cell over
the fanout limit or on a tie net over the capacitance limit. The tree repair and global route repeat
the check. Global route now also leaves a port on a tie cell without a port buffer.

``flow/scan_stitch.tcl`` builds the scan enable tree from the placed pins: leaves of at most eight
pins near each other, then levels of at most eight buffers up to one root on ``scan_en``. Each buffer
is sized from its group's span (``sg13g2_buf_2`` to ``sg13g2_buf_16``) and placed at its most
central member. The buffers and nets are dont_touch, so later repair leaves them. After the database
is saved the stage reads the shift constraints, lets ``scan_en`` switch with a quarter of each
clock's period as input delay, and fails on a slew, load or fanout violation in the tree.

.. code-block:: text

   place_global: constants, 9899 pins and 45 ports on 1283 tie cells, 1978 buffers and inverters removed, worst load 0.0662 pF against 0.3 pF
   place_global: constants, 1283 tie cells, 9944 loads, at most 8 loads a tie cell, 0 buffers on constant nets
   scan_stitch: scan enable, 1376 buffers in 5 levels, 9614 pins, at most 8 loads a driver, 0 other buffers
   scan_stitch: scan enable, worst slew 1.454 ns (limit 2.5074), largest net 0.7038 pF, latest arrival 14.427 ns, worst setup slack 24.871 ns, 0 limit violations
   cts_repair: constants, 1275 tie cells, 9936 loads, at most 8 loads a tie cell, 0 buffers on constant nets
   cts_repair: scan enable, 1376 buffers in 5 levels, 9614 pins, at most 8 loads a driver, 0 other buffers
   global_route: 1021 tracks of overflow after repair, limit 1200

The tree counts 1,202, 151, 19, 3 and 1 buffers by level. The latest arrival at a scan enable pin
includes the input delay of 10 ns, so the tree itself takes about 4.4 ns of the 40 ns shift period.

A first version kept the constant nets and scan enable out of the placer's repair with dont_touch
during global placement. It gave the same counts, but the placement changed and global route ended
with 1,336 tracks of overflow after repair, over the limit of 1,200. Taking those pins off their nets
during placement was worse (9,056 tracks). Placing tie cells and tree buffers at the group's most
central member instead of its centroid gave 1,279, and groups bounded to 40 um (ties) and 80 um
(leaves) gave 1,361 with 650 more tie cells. Only the version that takes the buffers out after
placement kept the route near the baseline.

Results
-------

Added cells by ``make cell-classes`` against the synthesized netlist:

.. list-table:: Cells added by the layout flow, before and after
   :header-rows: 1

   * - Class
     - Placement, before
     - Placement, after
     - Tree repair, before
     - Tree repair, after
   * - tie cells
     - 2,507
     - 1,275
     - 2,507
     - 1,275
   * - scan enable tree
     - 0
     - 1,376
     - 0
     - 1,376
   * - rebuffering, placement and setup repair
     - 8,476
     - 5,311
     - 8,470
     - 5,389
   * - design-rule repair buffers
     - 605
     - 684
     - 655
     - 684
   * - logic rebuilt by setup repair
     - 1,130
     - 569
     - 1,130
     - 825
   * - clock tree, balance and port buffers
     - 0
     - 0
     - 3,014
     - 2,991
   * - hold cells and other buffers
     - 15
     - 12
     - 449
     - 527
   * - scan chain output buffers
     - 8
     - 8
     - 8
     - 8
   * - added by the layout flow
     - 12,741
     - 9,235
     - 16,233
     - 13,075
   * - standard cells without fill
     - 40,979
     - 38,038
     - 44,471
     - 41,536

At global route the flow adds 15,787 cells (18,316 before) and the standard cells take 967,649 um2
(979,469 um2 before).

.. list-table:: Timing and route, before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst setup slack at detailed placement (ideal clocks)
     - +0.900 ns
     - +0.895 ns
   * - worst setup slack after the tree repair, ``func`` slow, ``clk_core``
     - +0.36 ns
     - +0.62 ns
   * - worst hold slack after the tree repair, ``func`` slow, ``clk_core``
     - +0.16 ns
     - +0.18 ns
   * - worst setup slack after global route, ``func`` slow, ``clk_core``
     - +0.52 ns
     - +0.03 ns
   * - worst hold slack after global route, ``func`` slow, ``clk_core``
     - +0.23 ns
     - +0.19 ns
   * - global route overflow after repair
     - 984 tracks
     - 1,021 tracks

The slacks are the stages' own reports (``timing.rpt``). Every scene and path group stays positive.
The setup slack after global route fell by 0.49 ns and was not looked into.

Rebuffering that stays
----------------------

After the fix the rebuffering class holds 5,389 cells at the tree repair (5,397 buffers named
``rebuffer``, ``fanout``, ``load_slew`` or ``max_cap``, on 2,468 nets). The largest tree, 417
buffers, is the core reset behind the ``test_mode`` multiplexer (``u_core_reset_sync.sync_stage2``),
on 1,948 reset pins, for which the fanout limit alone asks about 280. Among the next largest, with
18 to 39 buffers each, are bits of the read unit's head address and last beat
(``u_read.head_address``, ``u_read.head_dw_last``). By their names these are the queued read's
address, which the specification lists as a timing risk because it fans out to every overlap
comparator; the nets were not traced further. The rest are smaller trees on functional nets. None of these was changed.

The new checks were seen to fail on a bad input. On a scratch copy of the tree repair's database, in
memory, a buffer put between ``tie_hi_10`` and one of its loads, a buffer put between a scan enable
leaf and one of its pins, and a scan enable pin disconnected from its leaf each stopped the check:

.. code-block:: text

   bad_input: constants, 1275 tie cells, 9936 loads, at most 8 loads a tie cell, 1 buffers on constant nets
   CHECK failed as expected: 1 buffers on constant nets
   CHECK failed as expected: 1 buffers from elsewhere on the scan enable tree
   CHECK failed as expected: the scan enable tree reaches 9613 pins of the 9614 scan enable pins

Not checked
-----------

The intermediate commit fc7e22a (dont_touch during placement) fails the route overflow limit, as
above, and commit 461d04b (constants alone) was not run by itself. The scan enable tree is checked
with estimated wires at placement and by count at the tree repair and global route, and not with the
shift mode's scenes after the clock tree. Detailed route, the final stage and sign-off were not
run. Neither was the scan shift simulation or the equivalence check on the new netlists, although
the ties and the tree change only how constants and ``scan_en`` reach their pins.
