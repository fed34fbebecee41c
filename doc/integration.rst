=======================
wcb Integration Notes
=======================

The ``wcb`` block is delivered as a hard macro of IHP SG13G2, placed and routed
flat with eleven SRAM macros inside. It sits between the transaction layer of
the PCIe endpoint on its west side and the AXI interconnect to the DRAM
controller on its north side (east side in the ECO revision), and it is
programmed over AHB-Lite from the fabric on its south side. Its behaviour at the
ports is specified in the wcb Interface document, and its construction in the
wcb Specification. Two revisions are delivered, the base revision and an ECO
revision that moves the AXI pins to the east edge and meets raised port
budgets.

The outline is about 2,270 x 1,515 um (3.44 mm2). This figure is derived from
the planned area and is fixed at RTL freeze from the area that synthesis
measures, so it is provisional until then. Figures in these notes that no run
has measured are marked as estimates.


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
``test_mode`` must be tied or driven to 0.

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


Clocks
======

``clk_core`` (7.5 ns) enters at the southwest corner, where the PHY's clock
arrives at the die corner. Its insertion delay inside the block is at most
3.0 ns and its skew at most 0.6 ns at every corner, so the top can balance the
block against the transaction layer. The tree is planned at 2.5 ns at the slow
corner (estimate, wcb Specification, section Clock tree), and the measured
insertion delay of each corner is delivered with the timing reports.
``clk_fabric`` (20 ns) is asynchronous to ``clk_core``, and the top must not
time paths between the two.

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
``VDD`` inside the block. Signals route on Metal1 to Metal5, and the block's
grid uses Metal5 and TopMetal1. TopMetal2 belongs to the top and is left free
over the whole block.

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
``VDD`` and 400 for ``VSS``) and holds its drop to 1.0%. On the database of run
005, at the workload's 56.1 mW, the drop was 0.089% (1.07 mV). The block then
draws about 47 mA, and the macros, which take 22.6 mW of it, lie mostly under
the centre of the die.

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

After ``rst_fabric_n`` rises, the AHB master must keep the block unselected
(``HTRANS`` IDLE or ``HSEL`` low) for the first three rising edges of
``clk_fabric``, and may address it from the fourth. While ``rst_fabric_n`` is
low the block drives ``HREADYOUT`` 1 and ``HRESP`` OKAY, so the bus never hangs.

``test_mode`` bypasses both reset synchronizers, so that the reset pins drive the
flops directly in test.


ECO revision
============

The ECO revision moves the 258 AXI pins from the east half of the north edge to
the north part of the east edge, in a pin order that starts at the northeast
corner, and raises the budgets of the TLP ports to 3.4 ns and of the AXI ports
to 3.75 ns. Its netlist is proved equal to the same frozen RTL, so its function,
registers and every other pin are those of the base revision. The AXI port
registers sit within about 200 um of the northeast corner in both revisions,
and the longest route to a moved pin is about 900 um (estimate). Clock buffers,
clock gates and flops keep their cells and places, so the clock insertion delay
and skew of the two revisions are close, and each is reported separately.


Hand-off
========

The Makefile builds the following views for each revision from a clean
checkout. They are delivered with the pin order and the timing and IR reports
of the same run.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the layout, with the SRAM macros' layout merged in
   * - LEF
     - the abstract with its size, its pins and their layers, and obstructions on every
       layer that the block uses up to TopMetal1
   * - Liberty
     - timing views of the block at the slow and fast corners, written from the
       routed layout
   * - Netlist
     - the routed Verilog netlist with the SRAM macros as instances
   * - SPEF
     - parasitics extracted from the routed layout at each corner
   * - SDC
     - the constraints of each mode (functional and scan shift) with the
       revision's port budgets

The figures in these notes are estimates from the plan until the run records
of the routed revisions give the measured area, insertion delay, skew, power and
IR drop.
