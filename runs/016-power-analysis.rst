Power of release 1.0 by unit, gate, register, macro port and clock level
=========================================================================

Release 1.0 dissipates 57.6 mW in sign-off's power check of run 013 (commit c4352ad, typical
corner, activity of the gate-level workload run). This run splits that figure by unit and class,
and sets each clock gate, ungated register, macro port and level of the clock tree against what the
RTL workload run does with it. It is the reference for the power and area recovery of release 1.1
and changes nothing in the design.

``make power-analysis`` builds the testbench with a dump of the design, runs the workload test
(``+test=workload``, 7.5 ns) and runs ``scripts/power_analysis.py`` on a sign-off folder, its routed
DEF and the dump. ``POWER_BUILD`` or ``POWER_SIGNOFF`` and ``POWER_DEF`` name the run to analyse,
and ``POWER_REVISION`` takes the RTL and testbench of a commit instead of the working tree. This run
(016) used 4 threads and took 1 min 43 s:

.. code-block:: text

   make power-analysis BUILD=/var/cache/wcb/h_power THREADS=4 \
     POWER_BUILD=/var/cache/wcb/release/wcb/build POWER_REVISION=c4352ad

The inputs were the untouched sign-off folder of run 013 (``power/instances.tsv``,
``power/clocks.log``, ``activity/activity.tcl``) and its routed DEF (``wcb/timing_eco/wcb.def``).
The text outputs are in ``runs/016/``, written by the script.

Workload and activity
---------------------

The RTL run gave the release figure, ``FIGURE ingress_mbps 1066.7`` over 7,832 cycles, and the
script fails on any other rate. The dump holds 7,833 rising edges of ``clk_core`` and 2,936 of
``clk_fabric``, and every count below is over those edges. For all 162 clock gates, the fraction
of edges with the enable high in the RTL run agrees with the probability of the ``GATE`` pin in the
gate-level activity to within 0.0003 (``enables.txt``). The macro enables agree as closely
(``macros.txt``). The workload writes full lines only and completes no read.

Power by unit and class
-----------------------

The class sums equal sign-off's figures. Synthesized logic without a unit prefix is assigned to the
unit that its outputs reach. 5,261 cells (0.157 mW) reach no named instance and stay unattributed.

.. code-block:: text

   unit               macro  sequential  clock  combinational   total  (mW)
   u_ingress         13.206       3.672      0          0.104  16.984
   u_linebuf          9.420       2.056      0          0.101  11.578
   clock tree         0           0         10.710      0      10.712
   u_tracker          0           7.979      0          0.145   8.128
   u_drain            0           3.188      0          0.991   4.180
   repair buffers     0           0          0          2.925   2.926
   u_read             0           1.319      0          0.002   1.323
   u_scoreboard       0           0.631      0          0.011   0.643
   hold cells         0           0          0          0.540   0.541
   all               22.625      19.053     10.710      5.216  57.619

Clock gates
-----------

Most gates open only when their registers load. Of the 162 gates, 90 open exactly in the edges in
which a flop changes (8.08 mW of flops), and 49 never open (1.53 mW of flops). Closed flops still
draw power because their data pins toggle (the five ``u_tracker.u_spare`` entries, 0.89 mW). The
ten largest products of idle open edges and flop power are these:

.. list-table::
   :header-rows: 1

   * - Gate
     - Open
     - Load
     - Flops
     - Flop power (mW)
   * - ``u_linebuf.u_port_b_gate``
     - 7,187
     - 1,888
     - 8
     - 0.038
   * - ``u_linebuf.u_map_capture_gate``
     - 1,760
     - 1
     - 32
     - 0.045
   * - ``u_linebuf.u_port_a_gate``
     - 7,187
     - 7,168
     - 113
     - 1.042
   * - ``u_regs.u_gate_status_mirror``
     - 493
     - 4
     - 68
     - 0.025
   * - ``u_regs.u_gate_status_snapshot``
     - 486
     - 4
     - 68
     - 0.024
   * - ``u_regs.u_gate_control_capture``
     - 505
     - 5
     - 24
     - 0.010
   * - ``u_regs.u_gate_control_hold``
     - 485
     - 4
     - 23
     - 0.009
   * - ``u_regs.u_gate_phase``
     - 2,936
     - 2,912
     - 13
     - 0.040
   * - ``u_ingress.u_segment_queue.g_entry[7].u_gate``
     - 27
     - 1
     - 23
     - 0.013
   * - ``u_ingress.u_segment_queue.g_entry[5].u_gate``
     - 27
     - 1
     - 23
     - 0.013

The ``u_regs`` gates count ``clk_fabric`` edges. The map capture register takes all ones in every
read of this workload, so its single load is a property of full lines and not of the gate. The idle
power of all gated groups together is 0.23 mW.

Ungated registers
-----------------

Of the 167 ungated registers, 136 load a new value in fewer than 10% of their edges. They hold
7.286 mW of the 8.131 mW in ungated flops. The largest is the tracker's allocation order matrix:

.. code-block:: text

   register                    flops  loads  fraction     mW
   u_tracker.allocated_before    496    219    0.0280  2.798
   u_scoreboard.entry_valid       48    440    0.0562  0.268
   u_read.head_address            38      0    0.0000  0.218
   u_tracker.oldest_open_q        32    221    0.0282  0.190
   u_tracker.pick_line            32    440    0.0562  0.189
   u_tracker.pick_onehot          32    440    0.0562  0.183
   u_tracker.oldest_flush_q       32      0    0.0000  0.183
   u_tracker.flush_request        32      0    0.0000  0.183
   u_tracker.expired_onehot_q     32    221    0.0282  0.179
   u_tracker.age_onehot_q         32    221    0.0282  0.179

Registers of the read unit show no load because the workload has no reads. Their fractions are not
a measure of traffic with reads.

Macro ports
-----------

Port A of every macro only writes and port B of the banks and staging macros only reads. A read is
counted as unused when the register that captures its data (``stage4`` in the ingress unit, the
bank and map capture registers in the line buffer) is not clocked at the next edge. No read was
unused by that criterion.

.. code-block:: text

   macro                    A writes  B reads  B writes  per edge   macro mW
   u_ingress.u_staging_low    0.8988   0.8988         0               6.601
   u_ingress.u_staging_high   0.8988   0.8988         0               6.605
   u_linebuf.u_bankN_low      0.2247   0.2247         0               0.587 to 0.590
   u_linebuf.u_bankN_high     0.2247   0.2247         0               0.588 to 0.590
   u_linebuf.u_map            0.9151   0.2247    0.2410               4.710

The map is written on every merged beat, four times per map word, and dissipates eight times the
power of one bank macro.

Clock tree
----------

``clk_core`` passes through up to 22 clock cells from the port to a sink, and ``clk_fabric``
through up to 6. Levels 15 to 19 hold 2,344 of the 2,643 clock cells and 7.60 mW. The 541 cells
ahead of the gates or on ungated branches dissipate 6.86 mW, the 157 gates 0.41 mW and the 1,907
cells behind them 3.34 mW (``clock_tree.txt``). Every leaf drives between 1 and 8 sinks:

.. code-block:: text

   sinks per leaf      1    2    3    4    5    6    7    8
   clk_core leaves    97  121  119  147  116  116  263  617

Of the 1,596 ``clk_core`` leaves, 1,376 drive 7,905 sinks behind a gate (1.92 mW) and 220 drive
1,432 ungated sinks (2.55 mW). The 19 ``clk_fabric`` leaves drive 137 sinks.

Checks and what was not measured
--------------------------------

The script fails with ``POWER ANALYSIS FAIL`` and exit 1 on a missing or empty input, an unread
line of the power table or the clock classes, a missing closing line, a layout instance without
power, a flop or gate enable absent from the dump and a workload rate that differs from the
release. It was run once on each of four bad inputs (``runs/016/bad-inputs.txt``), among them an
``instances.tsv`` truncated in mid-line, and failed each time.

All figures are sign-off's typical-corner power with the macro's Liberty model and are estimates
for the macros. Flop power is the whole power of the flop cell, so it includes the data pins as
well as the clock pin. Load counts come from the RTL run and are matched to the netlist's flops by
register name, and register bits that synthesis removed are not counted. The
workload completes no read, so the read unit, the response buffer and the read side of the
scoreboard are measured idle. Unused reads are judged by the capture at the next edge only; whether
the captured beat later reaches the AXI bus with any strobe set was not checked.
