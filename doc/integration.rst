=======================
wcb Integration Notes
=======================

The ``wcb`` block is delivered as a hard macro of IHP SG13G2, placed and routed
flat with eleven SRAM macros inside. It sits between the transaction layer of
the PCIe endpoint on its west side and the AXI interconnect to the DRAM
controller on its north side (east side in the ECO revision), and it is
programmed over AHB-Lite from the fabric on its south side. Its behaviour at the
ports is specified in the wcb Interface document, and its construction in the
wcb Specification. Three revisions are delivered: the base revision, an ECO
revision that moves the AXI pins to the east edge and meets raised port
budgets, and a metal revision of the base that adds ``STATUS[4]`` and reads
``ID`` 0x57CB0101 with every base layer unchanged. Two fix revisions,
``wcb_fix`` on the base and ``wcb_eco_fix`` on the ECO revision, read ``ID``
0x57CB0102.

The die is 2,470.08 x 1,648.08 um (4.07 mm2) with a core of 2,429.76 x
1,602.72 um, fixed at RTL freeze from the routed area and the same in both
revisions. Figures in these notes name the run that measured them.


Pins and edges
==============

.. list-table:: Pin groups
   :header-rows: 1
   :widths: 22 10 24 24 20

   * - Group
     - Pins
     - Base revision
     - ECO revision
     - Clock
   * - TLP (``tlp_*``)
     - 300
     - west edge
     - west edge
     - ``clk_core``
   * - AXI (``axi_*``)
     - 258
     - north edge, east half, starting at the northeast corner
     - east edge, north part, starting at the northeast corner
     - ``clk_core``
   * - AHB (``ahb_*``)
     - 82
     - south edge, west part
     - south edge, west part
     - ``clk_fabric``
   * - Scan and test
     - 18
     - south edge, east part
     - south edge, east part
     - both, shift mode
   * - Clocks and resets
     - 4
     - southwest corner
     - southwest corner
     -

The pin order of each group, and its layers and offsets, are given by the LEF
of each revision, which is the reference for the top's floorplan. Only the AXI
pins differ between the revisions. The die size, every other pin and the power
pins are the same in both.

``scan_in`` and ``scan_out`` are 8 bits wide. Chains 0 to 6 are clocked by
``clk_core`` and chain 7 by ``clk_fabric``, and they shift at 25 MHz with
``scan_en`` = 1 and ``test_mode`` = 1. In functional use ``scan_en`` and
``test_mode`` must be tied or driven to 0. Chains 0 to 6 hold 1,320 or 1,321
flops each and chain 7 holds 137 (run 033). ``wcb_m512`` has 1,318 or 1,319
flops on each of chains 0 to 6.

The block has no AXI ID ports. AWID and ARID are 0 and are tied at the top, so B
responses return in AW order and R bursts in AR order, which the block relies
on. The block issues only aligned INCR bursts of 8-byte beats. Writes are
always 32 beats at a 256-byte aligned address, and reads are 1 to 65 beats at an
8-byte aligned address that never cross a 4-KB boundary. The top ties the AXI
signals that the block does not have (AxLOCK to normal access, and AxCACHE,
AxPROT, AxQOS and AxREGION to the values of the SoC's memory map) on one
condition. A B response must mean that a read issued after it will see the
written data. The block waits for B before it issues a read that overlaps a
write, and this is how it keeps its ordering rules.

The block ignores the traffic class, attributes, TH, LN, TD, EP and AT fields
of a request header (wcb Interface, section Header decode). The transaction
layer must therefore drop a poisoned request and strip any digest before the
block.


Clocks
======

``clk_core`` (7.5 ns) enters at the southwest corner, where the PHY's clock
arrives at the die corner. Its insertion delay inside the block is at most
3.0 ns and its skew at most 0.6 ns at every corner, so the top can balance the
block against the transaction layer. ``clk_fabric`` (20 ns) is asynchronous to
``clk_core``, and the top must not time paths between the two.

The clock report of each revision (``make clock_report``, ``make
eco-clock-report``) gives the arrival at every ``clk_core`` sink as the middle
of its early and late arrival. The top balances the block on the mean flop
arrival. The ECO keeps every clock cell, so the two revisions differ by at most
1 ps, and the metal revision adds two sinks to the base's 9,266.

.. list-table:: ``clk_core`` at the sinks (run 033, base and ECO)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Mean flop arrival, base and ECO
     - Latest sink, base and ECO
     - Skew, base and ECO
   * - slow
     - 2.243 and 2.243 ns
     - 2.426 and 2.426 ns
     - 0.443 and 0.443 ns
   * - typical
     - 1.492 and 1.491 ns
     - 1.621 and 1.621 ns
     - 0.276 and 0.276 ns
   * - fast
     - 1.065 and 1.065 ns
     - 1.157 and 1.157 ns
     - 0.176 and 0.176 ns

The macro clock pins lead the mean flop arrival by 0.110 ns at the slow corner
on both revisions. Sign-off's own skew figure, which it records but does not
bound, reads 0.453 ns on the base and the ECO (run 033).

The port budgets are the time that the top keeps outside the block, counted
from the mean clock arrival at the block's port registers. The top's side must
fit within them.

.. list-table:: Port budgets (input and output delay)
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - Base revision
     - ECO revision
   * - TLP, ``clk_core``
     - 2.7 ns
     - 3.4 ns
   * - AXI, ``clk_core``
     - 3.0 ns
     - 3.75 ns
   * - AHB, ``clk_fabric``
     - 8 ns
     - 8 ns

Inputs are characterised as driven by ``sg13g2_buf_4`` and outputs as loaded by
10 fF. The TLP and AXI outputs come from flops, and each input reaches a flop
through at most one level of logic. The AHB slave's ``HREADYOUT``, ``HRESP`` and
``HRDATA`` are decoded combinationally in the data phase, from flops that hold
the address phase.


Power
=====

The block's supply pins are its TopMetal1 straps, 4 um wide, which run north to
south over the whole die and carry ``VDD`` and ``VSS`` every 100 um each. The
LEF gives their shapes. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to
``VDD`` inside the block. Signals route on Metal2 to Metal5 and clocks on
Metal3 to Metal5, and the block's grid uses Metal5 and TopMetal1. TopMetal2
belongs to the top and is left free over the whole block.

The specification's limit on static IR drop is 3% of the 1.2 V supply on each
rail, for the chip. The drops of the block and the top add, so the limit is
shared between the levels as follows.

.. list-table:: Static IR drop by level
   :header-rows: 1
   :widths: 16 14 16 54

   * - Level
     - Share
     - At 1.2 V
     - Measured between
   * - block
     - 1.0%
     - 12 mV
     - the feed points and every cell and macro pin
   * - top
     - 2.0%
     - 24 mV
     - the chip's supply and the feed points, TopVia2 included
   * - chip
     - 3.0%
     - 36 mV
     -

The block's sign-off analysis feeds it at the feed points below (391 for
``VDD`` and 400 for ``VSS``) and holds its drop to 1.0%.

.. list-table:: Static IR drop of the block at the workload (run 033)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Sign-off power
     - ``VDD``
     - ``VSS``
     - Worst (% of 1.2 V)
   * - ``wcb``
     - 50.94 mW
     - 0.94 mV
     - 0.87 mV
     - 0.078
   * - ``wcb_eco``
     - 50.85 mW
     - 0.94 mV
     - 0.87 mV
     - 0.078
   * - ``wcb_metal``
     - 50.95 mW
     - 0.94 mV
     - 0.87 mV
     - 0.078

The block draws about 42 mA by sign-off's power and about 54 mA with its macros
counted (section Power at the workload), and the macros lie mostly under the
centre of the die.

The block's figure holds only if the top feeds it at these points, so the top
must meet the following:

* TopMetal2 straps run east to west over the whole block at a pitch of 100 um
  for each net, alternating ``VDD`` and ``VSS`` 50 um apart. The first ``VDD``
  strap is centred at y = 50 um from the block's south edge, so ``VDD`` lies at
  y = 50, 150, ..., 1,550 um and ``VSS`` at y = 100, 200, ..., 1,600 um in the
  block's coordinates.
* Each strap is joined by TopVia2 to every TopMetal1 strap of the same net that
  it crosses.
* The strap width is the top's choice. The block's analysis takes each crossing
  as an ideal source, so the drop along TopMetal2 and through TopVia2 counts in
  the top's 2.0%.

A top that feeds the block at fewer or other points must show again that the
block's drop stays within 1.0%.

Power at the workload
---------------------

A top's power budget must take the power with the macros counted, not sign-off's
figure. Power averaged from each pin's own activity treats the pins of a port as
independent, so a macro port whose ``MEN`` and ``WEN`` or ``REN`` are driven by
one enable net is counted at less than its access rate. The count prices each
clock edge by the state of the port's enables at that edge instead.

``make macro-power`` counts every macro port's clock edges by state in the
workload's simulation of each level's routed netlist, over the same window as
sign-off's activity, prices them with the kit's typical Liberty and adds the
other pins' toggle energy (``scripts/macro_power.py``). The level's power with
its macros counted is sign-off's total, less sign-off's power of the same
instances, plus the counted macro power. A bank macro of the 133 MHz levels is
enabled in 1,760 of the workload's 7,833 clock edges on each port, and its
accesses at the Liberty's energies (33.4 pJ a write and 26.0 pJ a read at the
typical corner) take 1.95 mW, against 0.59 mW by sign-off (run 033).

.. list-table:: Power at the workload, typical corner (mW, run 033)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level
     - Sign-off
     - Macros by sign-off
     - Macros counted
     - With macros counted
     - Banks by sign-off
     - Banks counted
   * - ``wcb``
     - 50.94
     - 22.61
     - 36.32
     - 64.65
     - 4.71
     - 15.61
   * - ``wcb_eco``
     - 50.85
     - 22.61
     - 36.32
     - 64.56
     - 4.71
     - 15.61
   * - ``wcb_metal``
     - 50.95
     - 22.61
     - 36.32
     - 64.67
     - 4.71
     - 15.61
   * - ``wcb_fix``
     - 50.94
     - 22.61
     - 36.32
     - 64.65
     - 4.71
     - 15.61
   * - ``wcb_eco_fix``
     - 50.85
     - 22.61
     - 36.32
     - 64.56
     - 4.71
     - 15.61
   * - ``wcb_150``
     - 57.35
     - 25.35
     - 40.79
     - 72.78
     - 5.28
     - 17.53
   * - ``wcb_m512``
     - 54.17
     - 27.19
     - 40.22
     - 67.21
     - 9.27
     - 19.50

The difference lies mostly in the line-buffer banks, whose ports are enabled in
fewer than a quarter of the cycles. The staging macros, enabled in most cycles,
differ by 11% and the map by 30%.

.. list-table:: Macro power by group at the workload, typical corner (mW, run 033)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level
     - Staging by sign-off
     - Staging counted
     - Banks by sign-off
     - Banks counted
     - Map by sign-off
     - Map counted
   * - ``wcb``
     - 13.19
     - 14.62
     - 4.71
     - 15.61
     - 4.71
     - 6.10
   * - ``wcb_eco``
     - 13.19
     - 14.62
     - 4.71
     - 15.61
     - 4.71
     - 6.10
   * - ``wcb_metal``
     - 13.19
     - 14.62
     - 4.71
     - 15.61
     - 4.71
     - 6.10
   * - ``wcb_fix``
     - 13.19
     - 14.62
     - 4.71
     - 15.61
     - 4.71
     - 6.10
   * - ``wcb_eco_fix``
     - 13.19
     - 14.62
     - 4.71
     - 15.61
     - 4.71
     - 6.10
   * - ``wcb_150``
     - 14.79
     - 16.41
     - 5.28
     - 17.53
     - 5.28
     - 6.85
   * - ``wcb_m512``
     - 13.20
     - 14.63
     - 9.27
     - 19.50
     - 4.71
     - 6.10

The goals of the specification (51.2 mW at the workload, 57.3 mW for the speed
grade) were set on sign-off's figure and are judged on it, so they stand as
they are. The counted figure is an estimate from the Liberty's scalar energies
in a zero-delay simulation. It leaves out glitches between clock edges and
prices edges with an unknown pin at their largest energy (at most 0.0002 mW).

The static IR drop grows with the counted current. Scaled by each level's power
with the macros counted, sign-off's worst drop becomes an estimate. Because the
drop is linear in the sink currents, sign-off's worst drop times the largest
ratio of a macro's counted power to sign-off's is a bound. Both lie well within
the block's 1.0%.

.. list-table:: Static IR drop with the macros counted (% of 1.2 V, run 033)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Sign-off
     - Estimate
     - Largest macro ratio
     - Bound
   * - ``wcb``
     - 0.078
     - 0.099
     - 3.318
     - 0.260
   * - ``wcb_eco``
     - 0.078
     - 0.099
     - 3.318
     - 0.260
   * - ``wcb_metal``
     - 0.078
     - 0.099
     - 3.318
     - 0.260
   * - ``wcb_fix``
     - 0.078
     - 0.099
     - 3.318
     - 0.260
   * - ``wcb_eco_fix``
     - 0.078
     - 0.099
     - 3.318
     - 0.260
   * - ``wcb_150``
     - 0.104
     - 0.131
     - 3.321
     - 0.344
   * - ``wcb_m512``
     - 0.106
     - 0.132
     - 2.104
     - 0.223


Metal fill and density
======================

The block's GDS holds its cells, fill cells and wires, but no metal or active
fill. The kit's density rules apply to the whole die, so the top must fill over
the block as over the rest of the chip, and check density on the chip's GDS.
``make density`` runs the kit's density rules on a revision's GDS alone and
tabulates what they measured. It ran on the layouts of release 1.0 (run 014)
and has not run on the present layouts. Every metal and Activ lay below its
minimum density there, as expected of an unfilled block.

.. list-table:: Density of the unfilled block over its whole die (run 014, layouts of release 1.0)
   :header-rows: 1

   * - Layer
     - Base ``wcb`` (%)
     - ECO ``wcb_eco`` (%)
     - Minimum (%)
   * - Activ
     - 32.6
     - 32.6
     - 35
   * - Metal1
     - 25.1
     - 25.1
     - 35
   * - Metal2
     - 15.0
     - 15.0
     - 35
   * - Metal3
     - 18.9
     - 18.9
     - 35
   * - Metal4
     - 17.3
     - 17.3
     - 35
   * - Metal5
     - 14.6
     - 14.7
     - 35
   * - TopMetal1
     - 8.8
     - 8.8
     - 25
   * - TopMetal2
     - 0.0
     - 0.0
     - 25

The fill that the top adds over the block must keep the rules of the kit's DRC
against the block's wires and pins, and must stay off the AXI, TLP and AHB pins'
access on their layers at the block's edge. The block's timing was signed off
without fill, with 0.075 ns of setup slack on the base and 0.047 ns on the
ECO revision at the slow corner (run 033). Fill adds capacitance to the block's
wires, so the top must time the block again on its filled layout; no figure for
that effect was measured here.


Resets
======

``rst_core_n`` and ``rst_fabric_n`` are active low, asserted asynchronously and
released inside the block through a two-flop synchronizer in their own domain.
Each must be held low for at least 100 ns. They may be asserted alone or
together, at any time.

``rst_core_n`` must also reset the transaction layer's interface to the block
and the AXI interconnect's port. A core reset can cut a burst in mid-W or a
completion in mid-payload, and after the release no B or R response to an
earlier request, and no rest of an earlier payload, may reach the block.
Buffered writes and queued reads are lost on a core reset. The TLP ready
outputs rise again no later than 160 ``clk_core`` cycles after the release,
once the block has cleared its byte-valid map and received its control values,
provided that ``clk_fabric`` runs and ``rst_fabric_n`` is high.

A fabric reset returns ``CTRL`` and ``TIMEOUT`` to their reset values, and the
block then stops taking headers and drains its lines until software writes
``CTRL.ENABLE`` = 1 again. It loses no TLP or AXI data.

While ``rst_fabric_n`` is low, and for the first three rising edges of
``clk_fabric`` after it rises, the AHB master must keep the block unselected
(``HTRANS`` IDLE or ``HSEL`` low), and it may address the block from the
fourth. While ``rst_fabric_n`` is low the block drives ``HREADYOUT`` 1,
``HRESP`` OKAY and ``HRDATA`` 0, as AHB-Lite requires of a slave in reset, so
the bus never hangs, but the block cannot refuse a transfer then.

``test_mode`` bypasses both reset synchronizers, so that the reset pins drive the
flops directly in test.


ECO revision
============

The ECO revision moves the 258 AXI pins from the east half of the north edge to
the north part of the east edge and raises the budgets of the TLP ports to
3.4 ns and of the AXI ports to 3.75 ns. Its netlist is proved equal to the base's
and to the synthesized netlist of the same RTL, so its function, registers and
every other pin are those of the base revision.

The AXI pins are on Metal3 at a pitch of 0.84 um, from y = 1,623.30 um at the
northeast corner down to y = 1,407.42 um. They are grouped by channel in the
order AW, W, B, AR, R, each channel with its valid and ready first and then its
fields, and the bits of each bus run from the least significant bit at the
north end. ``doc/pins/wcb_eco.txt`` holds the order pin by
pin, generated from the routed DEF. The longest route to a moved pin was 605 um
on the ECO layout of release 1.0 (run 010) and was not measured on the present
layout.

The ECO changes 263 of the base's 42,699 instances (0.62%, run 033), the moved
port buffers and tie cells and the repair's cells. It adds 8 cells, moves 255
and resizes none. Clock buffers, clock gates and flops keep their cells and
places.


Metal revision
==============

The metal revision is the routed base with 18 of its spare cells rewired
(wcb Specification, sections Spare cells and Metal revision). It has the base's
pins, outline, cells and cell places, so the top can take its GDS in place of
the base's with only the metal and via layers changed. Its function differs in
two register bits: ``STATUS[4]`` (STRAY) records a B response or R beat that
nothing was owed, and ``ID`` reads 0x57CB0101 (wcb Interface, sections Writes
and Registers). Its timing views differ from the base's on the paths through
the new logic, which ends at ``ahb_hrdata[4]`` and ``ahb_hrdata[0]`` and at
registers inside the block. The base and the ECO revision keep their spares
unused, 880 cells in 44 clusters (run 033), for a later change of the same kind.

Fix revisions
=============

Every revision keeps each line's age with an epoch bit, so a line that waits
behind others for 65,536 cycles or more still drains within the bound of the
wcb Interface, section Timeout and enable (wcb Specification, section Line
age). The fix revisions differ from their start in ``ID`` alone (wcb
Specification, section Fix revisions). ``wcb_fix`` is the routed base and
``wcb_eco_fix`` the routed ECO revision, each changed by a functional ECO with
every start cell in its place. Each keeps the pins, pin order, outline and port
budgets of its start, so ``wcb_eco_fix`` has the AXI pins on the east edge and
the raised budgets. Neither has ``STATUS[4]``, which only the metal revision
records.

A top with the moved AXI edge should take ``wcb_eco_fix``, and one with the AXI
pins on the north edge ``wcb_fix``. Unlike the metal revision, the fix
revisions can change the base layers, so their GDS is taken as a new mask set
for every layer. Their timing views differ from their start's on the paths to
``ahb_hrdata[1]``.

Speed grade
===========

``wcb_150`` is the fixed design (``ID`` 0x57CB0102, as ``wcb_fix``) closed at
150 MHz on the base's die, ports and pin order, so that it takes the base's
place in the top: its ``doc/pins/wcb_150.txt`` equals ``doc/pins/wcb.txt``
line for line after the header, which ``make grade-pin-order`` checks. It is a
layout of its own, so every view differs from the base's, and it has no spare
cells. Software cannot tell it from ``wcb_fix`` by ``ID``.

.. list-table:: What the top provides and gets (run 033, slow corner unless named)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ``wcb_150``
   * - ``clk_core``
     - 6.667 ns, 0.25 ns setup and 0.05 ns hold uncertainty; hold is met at
       every corner
   * - ``clk_fabric``, scan shift
     - 20 ns and 40 ns, as the base
   * - TLP port budgets
     - 2.7 ns outside the block for inputs and outputs, as the base: the
       transaction layer keeps the time its own side takes, and the block
       closes on 3.72 ns (wcb Design Review, finding G1)
   * - AXI port budgets
     - 3.0 ns outside, as the base, 3.42 ns inside
   * - AHB port budgets
     - 8 ns on ``clk_fabric``
   * - scan ports in ``func``
     - 1.875 ns outside, as the base
   * - ``clk_core`` insertion delay
     - 2.551 ns mean of early and late arrival at the slowest sink, 2.679 ns
       latest late arrival; mean flop arrival 2.302 ns; the top balances the
       block on the mean flop arrival
   * - ``clk_core`` skew
     - 0.411 ns over 9,266 sinks (cap 0.6 ns); macro pins lead the mean flop
       by 0.070 ns
   * - power at the workload
     - 57.35 mW, above the grade's aim of 57.3 mW and open in
       ``signoff/pending``, so the grade is not signed off
   * - static IR drop
     - 0.104% of the supply for the block (1.24 mV on ``VDD``), fed at the
       same points as the base (the top's share stays 2.0%)

The hand-off views of ``wcb_150`` come from ``make handoff`` like those of the
other levels (``build/handoff/wcb_150``), with the Liberty libraries named
``wcb_150_slow_1p08V_125C`` and so on and the cell ``wcb``.

Derivative with 512-word macros
===============================

``wcb_m512`` is the fixed design (``ID`` 0x57CB0102, as ``wcb_fix`` and
``wcb_150``) with its line buffer in four ``RM_IHPSG13_2P_512x32_c2_bm_bist``
macros, on a die of its own. Its ports, port budgets, clocks, modes and
registers are those of ``wcb_fix``, so a top connects it as it connects the
base, on a smaller footprint. Software cannot tell it from ``wcb_fix`` by
``ID``.

.. list-table:: What the top provides and gets (run 033, slow corner unless named)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ``wcb_m512``
   * - die
     - 2,372.16 x 1,580.04 um (3.748 mm2), core 2,331.84 x 1,534.68 um at
       (20.16, 22.68) um; the base's die is 2,470.08 x 1,648.08 um
   * - pins
     - the base's edges, order, layers, sizes and pitches from the
       derivative's own edges (``doc/pins/wcb_m512.txt``): TLP on the west
       edge from y = 287.70 to 1,292.34 um, AXI on the north edge from
       x = 2,350.08 um westward to 1,980.00 um, ``clk_core`` at x = 22.08 um
       on the south edge, AHB and scan on the south edge
   * - macros
     - seven: the map (row 1, east), bank 0 and bank 1 (rows 2 and 3, both
       columns, 512x32), staging (row 4, both columns); the kit's views, black
       boxes in LVS as in the base
   * - ``clk_core``, ``clk_fabric``, scan shift
     - 7.5 ns, 20 ns and 40 ns, with the base's uncertainties; hold is met at
       every corner
   * - port budgets
     - as the base: TLP 2.7 ns, AXI 3.0 ns, AHB 8 ns outside the block, scan
       ports 1.875 ns in ``func``
   * - W after AW
     - the first W beat of a burst trails its AW by one more cycle than in
       ``wcb_fix`` (specification, section Derivative with 512-word macros);
       AW timing and the due-line bound are unchanged
   * - timing exception
     - a multicycle of 2 for setup and 1 for hold from the bank macros'
       ``B_CLK`` pins to their capture flops, inside the block; the hand-off
       constraints carry it
   * - ``clk_core`` insertion delay
     - 2.349 ns mean of early and late arrival at the slowest sink, 2.466 ns
       latest late arrival; mean flop arrival 2.191 ns; the top balances the
       block on the mean flop arrival as for the base
   * - ``clk_core`` skew
     - 0.342 ns over 9,245 sinks (cap 0.6 ns); macro pins lead the mean flop
       by 0.145 ns
   * - static IR drop
     - 0.106% of the supply for the block (1.27 mV on ``VSS``, limit 1.0%),
       fed where the top's TopMetal2 straps, every 100 um east to west as for
       the base (section Power), cross the
       derivative's own TopMetal1 stripes: 368 ``VDD`` and 365 ``VSS``
       points (``signoff/wcb_m512.power.toml``, written by
       ``scripts/power_sources.py`` from the routed DEF)
   * - power at the workload
     - 54.17 mW, above the base's goal of 51.2 mW and open in
       ``signoff/pending``, so the derivative is not signed off. The four
       512x32 macros take 4.56 mW more than ``wcb_fix``'s eight 256x32
       (specification, section Derivative with 512-word macros), which the
       top's power budget must take

The hand-off views of ``wcb_m512`` come from ``make handoff`` like those of the
other levels (``build/handoff/wcb_m512``), with the Liberty libraries named
``wcb_m512_slow_1p08V_125C`` and so on and the cell ``wcb``.

Hand-off views
==============

``make handoff`` builds the views of each revision in ``build/handoff/REVISION/`` from the
revision's routed database. ``REVISIONS`` names the revisions that it builds, all seven by default. The cell is
``wcb`` in every view of every revision,
and each Liberty library is named after its revision and corner (``wcb_slow_1p08V_125C``,
``wcb_eco_fast_1p32V_m40C``).

.. list-table:: Hand-off views of a revision
   :header-rows: 1
   :widths: 14 52 34

   * - View
     - File in ``build/handoff/REVISION/``
     - Make target
   * - GDS
     - ``wcb.gds``
     - ``handoff-gds``
   * - LEF
     - ``wcb.lef``
     - ``handoff-lef``
   * - Liberty
     - ``wcb_slow_1p08V_125C.lib``, ``wcb_typ_1p20V_25C.lib``, ``wcb_fast_1p32V_m40C.lib``
     - ``handoff-liberty``
   * - Netlist
     - ``wcb.v`` (logical), ``wcb_physical.v`` (every instance, with supplies)
     - ``handoff-netlist``
   * - SPEF
     - ``wcb_slow_1p08V_125C.spef``, ``wcb_typ_1p20V_25C.spef``, ``wcb_fast_1p32V_m40C.spef``
     - ``handoff-spef``
   * - SDC
     - ``wcb_func_CORNER.sdc``, ``wcb_shift_CORNER.sdc`` for each of the three corners
     - ``handoff-sdc``
   * - Pin order
     - ``pins.txt``, committed as ``doc/pins/REVISION.txt``
     - ``handoff-pin-order``

``handoff-REVISION`` builds every view of one revision and checks them. Each revision takes its
inputs from make variables, so that either can be pointed elsewhere.

.. list-table:: Inputs of each revision
   :header-rows: 1
   :widths: 26 37 37

   * - Variable
     - ``wcb``
     - ``wcb_eco``
   * - ``DATABASE_REVISION``
     - ``build/wcb/timing_eco/wcb`` (``.odb``, ``.def``, ``.gds``)
     - ``build/wcb_eco/final/wcb``
   * - ``SDC_FUNC_REVISION``
     - ``constraints/wcb_func.sdc``
     - ``constraints/wcb_eco_func.sdc``
   * - ``SDC_SHIFT_REVISION``
     - ``constraints/wcb_shift.sdc``
     - ``constraints/wcb_shift.sdc``
   * - ``SIGNOFF_CONFIG_REVISION``
     - ``signoff/wcb.toml``
     - ``signoff/wcb_eco.toml``

The GDS is a copy of the merged GDS of the routed database. The LEF is an abstract of the routed
database in which every layer that the block uses, Metal1 to TopMetal1, is an obstruction over the
whole die, so the top routes over the block on TopMetal2 alone. The signal pins keep their shapes,
layers and antenna figures (Metal3 on the west edge, Metal4 on the north and south edges), and
``VDD`` and ``VSS`` are the TopMetal1 straps.

Each Liberty file is written in a session of its own, because with several corners loaded the
fast view takes the slow corner's clock to output. The session reads that corner's SPEF and the
view constraints of that corner, which are the hand-off SDC of the functional mode at that corner
with the driving cell of the inputs left out (``build/handoff_work/REVISION/view_constraints_CORNER.sdc``).
The model leaves out the bounds and hold exclusions between ``clk_core`` and ``clk_fabric``, which
name a clock after ``-to``.

The logical netlist leaves out the fill and decap cells and well taps (the kit has no taps). It
keeps every cell with a signal pin, tie cells and antenna diodes included, so it matches the SPEF.
The physical netlist holds every instance and the supply connections. The SPEF is sign-off's own
extraction of the routed database. Its capacitance is scaled through the ``C_UNIT`` line, by 1.12
at the slow corner and by 0.88 at the fast one, which a reader that takes only powers of ten will
refuse.

The SDC files are plain SDC and source nothing. Each holds one mode's constraints at one corner,
with the project's constraint files written in and the clocks propagated. The project's
constraints count each TLP, AXI, AHB and scan budget from the mean clock arrival of the clock's
registers, through sign-off's installed procedure, which takes the register nearest that mean at
the corner being timed. In the hand-off SDC that register is written in as ``-reference_pin``
(for example ``set core_edge [list -clock clk_core -reference_pin [get_pins {...}]]``). The
register differs between corners, so there is one file for each corner. In run 033 the register
of each corner lies within 0.03 ps of the ``clk_core`` mean and within 2.42 ps of the
``clk_fabric`` mean. On the databases of run 027 no single register lay within 2 ps of the mean
at all three corners (the best lay 1.1 ps to 2.3 ps off), and this was not measured on the
present layouts. The register is chosen on the routed database with sign-off's own parasitics,
by ``scripts/interface_timing.tcl`` and ``scripts/handoff_references.py``, and
``build/handoff_work/REVISION/sdc/references_MODE_CORNER.txt`` names it.

Each hand-off SDC is checked by timing. A plain OpenSTA session reads only the kit's libraries
and the hand-off netlist, SPEF and SDC of the corner. An OpenROAD session reads the routed DEF,
the same SPEF and the project's mode constraints, in the order that sign-off's timing uses. Both
report the worst setup and hold slack of the inputs and of the outputs of each interface, and
``scripts/handoff_sdc_check.py`` requires the two to agree within 2 ps and every hand-off SDC to
source nothing (``build/handoff_work/REVISION/sdc_check.txt``, 102 checks for each revision).
``make handoff-sdc-fault`` raises one budget (``tlp_delay``) of the base's functional SDC at the
slow corner by 0.1 ns and must see the check fail, which it did on the TLP inputs and outputs
(-100.00 ps, run 031).

The pin order has one line for each signal pin: its edge (``W``, ``N``, ``E``, ``S``), its place
along the edge going clockwise from the southwest corner, its name and layer, and the centre of its
shape in micrometres. The supply pins are left out. Sign-off compares the committed file of each
revision with the one just built, and ``make update-pin-order`` copies the built files into
``doc/pins/`` after a change of pins.

``handoff-REVISION`` fails unless every one of these holds:

* The LEF, read back by OpenROAD, has exactly the DEF's signal ports on the DEF's layers and the
  die's size, with ``VDD`` as power and ``VSS`` as ground on TopMetal1.
* Each Liberty file, read back by OpenROAD, has exactly the DEF's ports with their directions.
* The middle entry of the clock-to-output delay of one output falls from the slow to the typical
  to the fast corner.
* The view constraints hold no ``set_driving_cell``, and the timer reads the same constraints from
  them as from the functional ones, the driving cell aside.
* The timer reads the same constraints from each hand-off SDC of the slow corner, in the hand-off
  folder, as from the mode's own file, the reference register aside, which the timing check above
  holds.

The views of the seven revisions were built with ``make handoff`` from the databases of the
release run 033. Each passed its 13 view checks and the 102 checks of its hand-off SDC, with every
interface slack of the plain timer equal to the project's (+0.00 ps).
