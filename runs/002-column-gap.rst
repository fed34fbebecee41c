Routing the complete design: the column gap
===========================================

The complete RTL at 48 scoreboard entries (commit 899ea1c) was taken through the clock tree and
repair to global routing on the planned floorplan, with the 40 um gap between the macro columns
and global-route capacity reduced by 65% on Metal2, 50% on Metal3 and 15% above. Global routing
stopped the flow::

   global_route: 6431 tracks of overflow after repair, limit 0

The congestion report put nearly all of it at the mouths of the channels on the column gap, with
the nets of the bank capture registers (``u_linebuf.g_capture[0].stored[*]``), the map capture
registers and the drain's beat counter. Metal4 over the macros is about 94% closed by their
obstructions, so every vertical wire between the west column's capture registers and the drain
in the east strip has to pass through the gap or round the stack. The first routed run, on an
earlier netlist at 32 entries, had already needed a raised limit for 2,869 tracks in the same
place.

Two causes were tested at global route, each from the same synthesized netlist: the capacity
reductions, which were taken from notes on other designs and not from this one, and the width of
the gap.

.. list-table::
   :header-rows: 1

   * - Column gap (um)
     - Capacity reduction, Metal2 / Metal3 / Metal4 / Metal5
     - Overflow after repair (tracks)
   * - 40
     - 0.65 / 0.5 / 0.15 / 0.15
     - 6,431
   * - 40
     - 0.2 / 0.15 / 0.05 / 0.05
     - 503
   * - 100
     - 0.4 / 0.3 / 0.1 / 0.1
     - 310
   * - 100
     - 0.3 / 0.2 / 0.05 / 0.05
     - 71
   * - 80
     - 0.3 / 0.2 / 0.05 / 0.05
     - 67
   * - 80
     - 0.2 / 0.15 / 0.05 / 0.05
     - 59
   * - 80
     - 0.3 / 0.1 / 0.05 / 0
     - 59
   * - 80, with 90 um channels
     - 0.3 / 0.2 / 0.05 / 0.05
     - 9,750

An 80 um gap with Metal2 reduced by 30% and Metal3 by 20% was kept. A wider gap gained nothing
more. Channels of 90 um made global routing far worse, and the cause of that was not analysed.
What remains sits in one patch of channel B between x 1,267 and 1,360 um, one or two tracks over
capacity in each gcell, where the capture wires of banks 1 and 2 cross the clock tree's arms. The
detailed router cleared it with no violation, so the flow's overflow gate stands at 100 tracks
with that reason. Run 004 is the first routed run of this floorplan.
