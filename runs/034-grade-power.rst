Run 034: the grade's power at its aim
=====================================

Release 1.9 left the speed grade ``wcb_150`` at 57.35 mW at the workload against its aim of
57.3 mW (run 033), where release 1.8's grade read 57.19 mW (run 031). Run 034 is the development
run that looked for what the new layout added and tried to take it off. Every trial ran on a copy
of the checkout at 0935320's parent (314b9f6) with eight threads, from the grade's synthesized
netlist through ``make grade``, and was measured by ``signoff run signoff/wcb_150.toml --only
power,slack`` in a folder of its own. None of them met the aim with timing met, so the grade keeps
run 033's layout and its row in ``signoff/pending``. The databases compared are release 1.8's
grade (run 031), release 1.9's (run 033) and the base of release 1.9 (run 033).

Where the power went
--------------------

By class (``scripts/power_classes.py``, mW):

.. code-block:: text

   class                 1.8 (031)   1.9 (033)
   clock tree                10.01        9.87
   registers                 16.01       16.22
   hold cells                 0.49        0.41
   other logic                4.84        5.01
   total                     57.19       57.35

The registers' internal power is the same in both layouts (14.72 and 14.71 mW), and the toggle
rates of the 9,299 register outputs that both netlists share sum to the same, so the 0.21 mW is the
switching of the registers' output nets: their routed length weighted by toggle rate is 7.3%
longer (248,000 against 267,000 um). In the rest of the logic, the setup repair's buffers and
inverters take 0.37 mW more (1.79 against 2.16 mW), 0.17 mW of it on the nets to the macros' data pins, and hold
buffers and delay cells 0.26 mW less. On those data pins the buffer trees of the line buffer's write
data to banks 0 to 2 take 0.50 mW against 0.21: release 1.8 placed the write data registers in
channels B and C, and release 1.9 places them at the north end of the bank column, in channel C
and along the column's west edge, so each of their wires runs the column's length.

The wire comes from global placement. The grade's placement ends at 3.45 m of half-perimeter wire
against release 1.8's 3.25 m (the base of release 1.9: 3.17 m), and the routed total is 4.62 m
against 4.29 m. The difference lies in the netlist, not in release 1.9's placement layers: release
1.8's netlist placed by release 1.9's scripts ends at 3.23 m, and release 1.9's netlist placed on
release 1.8's layers (Metal1 counted, with its adjustment of 0) at 3.45 m. Release 1.9's RTL change
(the read compare by line and the unsupported count) leaves the netlist 319 cells smaller, and the
placer lands it in another arrangement: the tracker in the centre of the north band and the
scoreboard in the east, where release 1.8's grade had them the other way round, with the tracker's
entries spread wider (651 against 492 um, mean distance from their centre).

Attempts
--------

.. code-block:: text

   attempt                                   power mW  setup ns  hold ns   global route   placement wire
   033, kept                                 57.35     +0.090    +0.007    370 tracks     3.45 m
   a  placement density 0.65                 57.39     +0.025    +0.028    132 tracks     3.25 m
   b  a, with a hold margin of 0.03 ns       57.38     -0.013    -0.009    124 tracks     3.25 m
   c  synthesis weighing power               58.17     -0.024    +0.028    946 tracks     3.32 m
   d  write registers fenced in channel B    not run   not run   not run   798 tracks     3.27 m
   e  write registers moved to channel B     not run   not run   not run   760 tracks     3.45 m
   f  a, keeping buffers in the first repair 57.40     +0.034    +0.012    159 tracks     3.25 m

a. The placer's target density of 0.60 lets the grade's netlist spread further than the base's; at
   0.65 its wire fell to release 1.8's (3.25 m, and 246,000 um of weighted register output wire),
   and the registers (16.11 mW) and the clock tree (9.77 mW) fell. But the shorter paths between
   registers missed hold at the global route, whose repair put in 1,264 hold buffers (53 in run
   033; of the final delay cells and hold buffers 1,110 sit on paths between registers, 290 in run
   033), and its slew and fanout repair 316 buffers (19): other logic 5.20 mW, total 57.39 mW. The
   write data registers stayed at the north end of the column.
b. The hold repairs before routing kept 0.05 ns over the uncertainty; 0.03 ns left the global
   route's hold repair at 1,188 buffers for 156 endpoints, most of them for misses larger than the
   margin, and sign-off found setup and hold short.
c. Synthesis weighing power, as the derivative's does, gave 30,740 cells (975 fewer) and 3.32 m of
   placement wire, but its global route left 946 tracks over the grade's gate of 500 (the router
   cleared them with the gate raised for the trial), its clock tree took 10.34 mW, and setup
   missed.
d. The write data registers were held by a placement region over channel B, the middle of their
   pins, where the floorplan puts the capture and write registers (wcb Specification, section
   Floorplan). The region kept all other cells out of the channel: placement read 7 tracks over,
   but once the tree and the repairs added their buffers around it the global route left 798
   tracks, over the gate, and the trial stopped there.
e. The same registers were moved into channel B after global placement, at the mean x of the bank
   pins they drive, with their sources left in place. Their input wires then ran along channel B:
   placement read 125 tracks over (31 congested gcells in channel B), and the global route 760.
f. Trial a's global route found 1,462 fanout violations, which its repair buffered, after the
   setup repair behind the tree had taken out 933 buffers. With that repair keeping every buffer
   the global route still found 1,479 and put in 1,308 hold buffers: 57.40 mW. This trial ran
   after the release run had started and is recorded here with the others.

A recovery that kept the setup repair's margin of 0.06 ns instead of 0.1 ns had been taken back by
the router in run 032. Trials a to f changed the grade's settings or scripts only; none of them is
in the tree.

Not run
-------

The whole sign-off was not run on any trial, since each missed the aim or timing in the checks
above. The derivative and the five 133 MHz levels were not touched.
