Clock tree power of release 1.1
===============================

Run 018 lays out the RTL of release 1.1 as it stood before the narrower timeout enable of design
review N2 (commit 851120a less that enable, 173 clock gates), splits the power of the
``clk_core`` tree by position, and tries four changes to the tree, one per layout. Each layout is
``make layout-final`` and ``make clock_report`` with 4 threads, followed by
``signoff run --only slack,power,clocks,electrical`` in its own folder. The layout is repeatable:
the present tree gave the same clock report, to the picosecond, as an earlier layout of the same
netlist. Trial C, which leaves out the taps with few loads, is kept (``flow/cts.tcl``). The other
three are not.

Where the power goes
--------------------

The ``clk_core`` tree has 2,378 cells. Sign-off gives 9.24 mW for the clock network out of
50.75 mW. Summed over the instances of its power report, by position in the tree, ``clk_core``
takes 9.14 mW and the ``clk_fabric`` tree the rest:

.. list-table:: Clock power of the present tree, typical corner, workload activity
   :header-rows: 1

   * - Part
     - Cells
     - Power (mW)
   * - trunk and H-tree (``sg13g2_inv_16``)
     - 32
     - 0.83
   * - delay pads ahead of taps, macro buffers and gates
     - 174
     - 1.15
   * - tree builder, ahead of the gates
     - 163
     - 2.02
   * - tree builder, leaves of ungated flops
     - 93
     - 1.09
   * - clock gates
     - 168
     - 0.44
   * - tree builder, behind the gates
     - 1,742
     - 3.55
   * - macro buffers
     - 6
     - 0.07

Over half of the power is in the part that toggles every cycle, ahead of the gates. Behind the gates
the activity is low, so the 1,742 buffers there draw 3.55 mW. The 163 buffers ahead of the gates
are mostly strings of ``sg13g2_buf_4`` that drive one or two loads. The tree builder adds them to
delay the ungated flops by the delay of a gate and its subtree, for example four stages between
``clock_tap_3_1`` and its ungated leaves. The 174 pads are 62 ahead of the six macro buffers
(10 or 11 each), 43 ahead of taps and 69 ahead of gates, one each. The taps with few loads take
the longest strings: ``clock_tap_2_2`` drives 6 loads and takes 12 pads, ``clock_tap_2_1`` 23 loads
and 8 pads, ``clock_tap_0_0`` 18 loads and 5 pads, ``clock_tap_0_2`` 8 loads and 4 pads.

Every gated subtree has a ``sg13g2_buf_16`` root (``-root_buf``), 287 of them in all, also where
the root drives two to six buffers. Gated groups are spread wide by placement (a tracker entry's
48 flops span about 1,400 um of the north band), which gives three levels and small leaves below
some gates.

Trials
------

Trial A sized the roots by load from ``sg13g2_buf_4``, ``buf_8`` and ``buf_16``. It removed 132
``buf_16`` cells and 120 buffers in all and saved 0.48 mW of clock power, and sign-off passed every
item. Setup slack fell to +0.007 ns and the flop span grew to 0.532 ns, over the specification's
0.5 ns for skew. The arrival of every flop, grouped by its gate or tap, shows why: the groups of the
tracker entries arrived at 2.29 to 2.31 ns and the ungated flops of ``clock_tap_3_2`` at 1.93 ns.
One of the new ``buf_4`` roots, behind ``u_tracker.g_entry[29].u_gate``, drove about 600 um of wire
at 0.22 ns slew. The balancing pads early taps, macro buffers and gates, but a late gated group
can't be pulled back, and the ungated flops under a tap are not padded apart from its gated ones.

Trial B took the roots from ``buf_8`` and ``buf_16`` only. Its leaves were those of trial A, but
the flop span grew further, to 0.566 ns, so sign-off was not run.

Trial C hands the loads of a tap that is nearest to fewer than 32 loads (four full leaves) to the
nearest larger tap. Taps 0,0, 0,2, 2,1 and 2,2 go, and their 55 loads join taps 1,0, 1,2, 2,0,
3,1 and 3,2. The pads fall from 174 to 115, 17 of them ahead of taps, and the trees of the larger taps
balance better, so 35 gates need a pad against 69. Clock power falls by 0.19 mW, the skew stays
at 0.400 ns and every slack and electrical item passes, with hold at the fast corner down from
+0.029 to +0.011 ns on an input path (``tlp_hdr_data[101]``). The flop span, 0.400 ns, stays above
the planned 0.35 ns.

Trial D, on top of C, put one ``sg13g2_dlygate4sd3_1`` in place of every four pad stages in a long
string. The macro strings became one or two delay cells and a few buffers, and the pads fell to 69
buffers and 8 delay cells. Clock power fell by a further 0.16 mW, but the total stayed at 50.49 mW,
the flop span grew to 0.448 ns, the macro lead fell to 0.132 ns and setup slack to +0.065 ns, so
it was not kept.

.. list-table:: Present tree against the trials (slow corner, project's clock report)
   :header-rows: 1

   * - Figure
     - Present tree
     - A
     - B
     - C (kept)
     - D
   * - tree cells (all)
     - 2,378
     - 2,247
     - 2,265
     - 2,251
     - 2,213
   * - tree builder buffers (leaves)
     - 1,998 (1,395)
     - 1,878 (1,350)
     - 1,878 (1,350)
     - 1,934 (1,361)
     - 1,934 (1,361)
   * - of which ``buf_16``
     - 287
     - 155
     - 157
     - 294
     - 294
   * - pads (taps, macros, gates)
     - 174 (43, 62, 69)
     - 163 (48, 65, 50)
     - 181 (47, 64, 70)
     - 115 (17, 63, 35)
     - 77 (17, 34, 26)
   * - trunk and H-tree, macro buffers, gates
     - 32, 6, 168
     - 32, 6, 168
     - 32, 6, 168
     - 28, 6, 168
     - 28, 6, 168
   * - leaves with 1, 2, 3, 4 sinks
     - 13, 11, 37, 81
     - 15, 10, 31, 77
     - 15, 10, 31, 77
     - 15, 15, 37, 84
     - 15, 15, 37, 84
   * - leaves with 5, 6, 7, 8 sinks
     - 147, 239, 294, 580
     - 113, 159, 234, 718
     - 113, 159, 234, 718
     - 117, 148, 236, 715
     - 117, 148, 236, 715
   * - clock power (mW)
     - 9.24
     - 8.76
     - not run
     - 9.05
     - 8.89
   * - power (mW)
     - 50.75
     - 50.34
     - not run
     - 50.49
     - 50.49
   * - insertion (ns)
     - 2.362
     - 2.370
     - 2.395
     - 2.297
     - 2.456
   * - skew (ns)
     - 0.398
     - 0.532
     - 0.566
     - 0.400
     - 0.448
   * - flop span (ns)
     - 0.386
     - 0.532
     - 0.566
     - 0.400
     - 0.448
   * - macro lead (ns)
     - 0.185
     - 0.138
     - 0.155
     - 0.150
     - 0.132
   * - sign-off skew (ns)
     - 0.392
     - 0.579
     - not run
     - 0.418
     - 0.474
   * - setup, hold slack (ns)
     - +0.088, +0.029
     - +0.007, +0.029
     - not run
     - +0.094, +0.011
     - +0.065, +0.028

The leaf histograms count every cell that drives register or macro clock pins, so they include the
six macro buffers (one with 2 pins and five with 4) and, in the present tree and trials A and B,
``clock_tap_2_2`` with its 6 loads. The pad counts of trial D include its 8 delay cells.

With trial C the tree draws 8.94 mW by the same split: 0.76 mW in the trunk and H-tree, 0.78 mW in
pads, 2.04 mW in the tree builder's cells ahead of the gates, 1.20 mW in the ungated leaves,
0.43 mW in the gates, 3.67 mW behind the gates and 0.07 mW in the macro buffers.

Not done
--------

The strings that the tree builder puts ahead of the ungated flops (2.04 mW) are unchanged. Smaller
roots behind the gates need a way to keep the ungated flops of a tap level with its gated groups
first. The 63 pads ahead of the macro buffers remain, and the flop span stays above the planned
0.35 ns. The gates with at most eight flops (three of them) still drive a single buffer, which was
not tried because of their low activity.
