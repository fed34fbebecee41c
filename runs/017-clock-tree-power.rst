Clock tree power of release 1.1
===============================

Run 017 lays out the RTL of commit fa518ee (release 1.1, 173 clock gates) with the tree of
``flow/cts.tcl`` and splits the tree's power by position, then tries two root settings of the tree
builder. Each layout is ``make layout-final`` and ``make clock_report`` with 4 threads, followed by
``signoff run --only slack,power,clocks,electrical`` in its own folder. The layout is repeatable:
the first one gave the same clock report, to the picosecond, as an earlier layout of the same
netlist. Neither trial keeps the skew within the specification's 0.5 ns, so the tree is unchanged.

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
and 8 pads, ``clock_tap_0_0`` 18 loads and 5 pads.

Every gated subtree had a ``sg13g2_buf_16`` root (``-root_buf``), 287 of them in all, also where
the root drives two to six buffers. Gated groups are spread wide by placement (a tracker entry's
48 flops span about 1,400 um of the north band), which gives three levels and small leaves below
some gates.

Trials
------

Trial A sized the roots by load from ``sg13g2_buf_4``, ``buf_8`` and ``buf_16``. It removed 132
``buf_16`` cells and 120 buffers in all, filled more leaves to eight sinks (718 against 580) and
saved 0.48 mW of clock power. Sign-off passed every slack and electrical item, but setup slack fell
to +0.007 ns, and the flop span grew to 0.532 ns. The slowest tree pin was behind
``u_tracker.g_entry[29].u_gate``, whose new ``buf_4`` root drove about 600 um of wire to two
``buf_8`` at 0.22 ns slew.

Trial B took the roots from ``buf_8`` and ``buf_16`` only. The leaves were the same as in trial A,
but the flop span grew further, to 0.566 ns, with the slowest tree pin at ``clock_row3_west``.
The balancing adds pads only to early taps, macro buffers and gates and can't pull a late gated
group back, so the span follows the latest gated groups. Sign-off was not run on trial B.

.. list-table:: Present tree against the trials (slow corner, project's clock report)
   :header-rows: 1

   * - Figure
     - Present tree
     - Trial A
     - Trial B
   * - tree cells (all)
     - 2,378
     - 2,247
     - 2,265
   * - tree builder buffers (leaves)
     - 1,998 (1,395)
     - 1,878 (1,350)
     - 1,878 (1,350)
   * - of which ``buf_16``
     - 287
     - 155
     - 157
   * - pads (taps, macros, gates)
     - 174 (43, 62, 69)
     - 163 (48, 65, 50)
     - 181 (47, 64, 70)
   * - trunk and H-tree, macro buffers, gates
     - 32, 6, 168
     - 32, 6, 168
     - 32, 6, 168
   * - leaves with 1, 2, 3, 4 sinks
     - 13, 11, 37, 81
     - 15, 10, 31, 77
     - 15, 10, 31, 77
   * - leaves with 5, 6, 7, 8 sinks
     - 147, 239, 294, 580
     - 113, 159, 234, 718
     - 113, 159, 234, 718
   * - clock power (mW)
     - 9.24
     - 8.76
     - not run
   * - power (mW)
     - 50.75
     - 50.34
     - not run
   * - insertion (ns)
     - 2.362
     - 2.370
     - 2.395
   * - skew (ns)
     - 0.398
     - 0.532
     - 0.566
   * - flop span (ns)
     - 0.386
     - 0.532
     - 0.566
   * - macro lead (ns)
     - 0.185
     - 0.138
     - 0.155
   * - sign-off skew (ns)
     - 0.392
     - 0.579
     - not run
   * - setup, hold slack (ns)
     - +0.088, +0.029
     - +0.007, +0.029
     - not run

The leaf histograms count the cells that drive register or macro clock pins, the macro buffers
(one with 2 pins, five with 4) and one tap with 6 loads included.

Not done
--------

A trial that folds the loads of taps with fewer than 32 loads into the nearest larger tap, which
would remove four taps and about 29 pads, was prepared but not laid out. The delay strings ahead of
the ungated flops and the pads ahead of the macro buffers were not changed. The flop span of the
present tree, 0.386 ns, stays above the planned 0.35 ns.
