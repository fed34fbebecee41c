First synthesis and the scoreboard depth
========================================

The complete RTL (commit 2d26210) was synthesized at the slow corner with the functional
constraints at three scoreboard depths. The count is every standard cell of the netlist, the
buffers and tie cells included and the eleven macros left out.

.. list-table::
   :header-rows: 1

   * - ``SB_DEPTH``
     - Cells
     - Registers
     - Synthesis estimate of worst slack (ns)
   * - 16
     - 28,547
     - not recorded
     - -0.18
   * - 32
     - 30,263
     - 8,940
     - -0.38
   * - 48
     - 31,873
     - 9,470
     - -0.21

The netlist at 32 entries held 54 buffers, 2 tie cells, 5,760 inverters and 176 clock gates.
Depth 48 comes nearest the planned 32,000 cells, so it became the default. The tracker is the
largest unit, at about 16,000 cells against its planned 7,000, because it also holds the compares
that the read unit's queued reads scan and a second search for the oldest flushed line.

Both depths were then placed on the designed floorplan (run 001 at 32, run 002 at 48). With
scan flops, clock gates, 5% derates and 0.25 ns uncertainty, setup is met with ideal clocks and
placement wires, and the worst path at 48 entries runs from the read unit's scanned page register
through a buffered fan-out to a tracker flush request (+0.664 ns). The die grew to 2,472.96 by
1,648.08 um at a ratio of 1.501, and utilization after placement is 50.2%.

The global-route estimate shows 4,175 tracks over capacity at 48 entries, mostly on Metal2 in the
40 um gap between the macro columns, where vertical wires from the capture registers to the drain
must pass because Metal4 over the macros is nearly closed. Routing adjustments and the column gap
are decided at global route in the next runs. Hold, the clock tree and routing were not run here.
