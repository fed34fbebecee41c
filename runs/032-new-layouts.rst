Run 032: every level laid out anew
==================================

Release 1.9 corrects three faults of the RTL (design review X1, X2 and V1) and places on the
layers that routing uses (X3), so every level is laid out again. Run 032 is the development run
that took these changes one at a time to layouts of all seven levels, found what they cost, and
wrote the record of every level's figures into ``runs/signoff.csv`` before the release run. Every
layout ran at eight threads (the derivative at six) as ``make signoff`` runs them, and a layout
repeated at the same inputs gave the same GDS by digest each time it was tried (the 1.8 base
against run 027's, and the new grade, derivative, base, ECO, metal and fix revisions twice).

Placement on the routing layers
-------------------------------

The first trial placed the release 1.8 RTL on Metal2 to Metal5 (clocks Metal3 to Metal5) at six
threads. The placement's route estimate rose from 50 to 60 tracks, because it no longer counts a
third horizontal layer, and the global route after the clock tree fell from 156 to 135 tracks.
With the new RTL the base's global route leaves 48 tracks and the derivative's 9. The grade's
left 444 tracks and stopped at the gate of 200:

.. code-block:: text

   global_route: 377 tracks of overflow on the first route
   global_route: 444 tracks of overflow after repair, limit 200
   Metal3   742444   170224   22.93%   4 / 0 / 284
   Tightest area (1166.4, 590.4) (1195.2, 619.2) um: 128% of what detailed routing can fill

The overflow is horizontal on Metal3 at the mouths of channels B and C, on both sides of the
column gap. The grade's clock tree stands there at twice the base's density: 72 and 76 clock
buffers against 38 and 38, and 24 clock gates against 2 in channel C. The same RTL with release
1.8's placement layers left 657 tracks, so the layer change lowers the grade's overflow and the
RTL change moves the placement. A trial that let placement plan with a fifth to a quarter less of
each layer, the share that the clock tree and the repairs add to the demand after placement, left
449 tracks and was withdrawn. The detailed router cleared the 444 tracks with no violation in
73 s, and the grade's gate is 500 tracks of its own. The base's gate falls from 200 to 100.

Slew on the grade
-----------------

Sign-off's electrical check failed on the grade's first layout:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_linebuf.u_bank3_high.u_mem/A_DIN[28]
     0.7389 ns (at most 0.5952), u_ingress.u_staging_high.u_mem/A_ADDR[4] 0.6779 ns (at most 0.5952)

Before the second routed repair each of the four pins was driven by a hold cell. The repair took
those cells out as surplus and left each pin on the weak driver of the cell's input (an
``inv_1``, two ``buf_1`` and a ``load_slew`` ``buf_1``), the fault that the derivative's setting
``eco_repair_after_removal`` mends. It is now set for every level that runs that repair, and the
grade's electrical check passed 19 of 19 items (setup +0.061 ns, hold +0.022 ns).

Power at the workload
---------------------

The first record runs found the base at 51.43 mW against its goal of 51.2 mW, ``wcb_eco`` at
51.33 mW and the grade at 57.54 mW against its aim of 57.3 mW. A power run of the release 1.8 base
on the new testbench gave 50.887 mW, equal to the old testbench's, so the workload is unchanged.
By class (``scripts/power_classes.py``, mW):

.. code-block:: text

   class                 1.8 base   new RTL, 1.8 layers   new RTL, new layers   pads below gates
   clock tree                8.89                  9.23                  9.44               8.99
   registers                14.30                 14.17                 14.17              14.18
   hold cells                0.40                  0.45                  0.45               0.46
   other logic               4.24                  4.39                  4.32               4.28
   total                    50.89                 51.28                 51.43              50.94

The clock tree's balance put delay buffers ahead of the clock pins of 34 early clock gates after
the tree builder and 54 after the global route (21 and 18 in release 1.8), where each buffer takes
every clock edge. Power recovery added to the base's last repair took only 0.08 mW off (51.34 mW)
and was withdrawn. With the delay buffers below the gates, on the gated nets, the base read
50.94 mW with setup +0.075 ns, hold +0.020 ns and sign-off clock skew 0.453 ns (0.499 ns before).

On the grade the same change left 57.35 mW. Against release 1.8's grade its registers take
0.21 mW and its repaired logic 0.17 mW more, and its clock tree 0.14 mW less. A recovery that
kept the setup repair's margin of 0.06 ns instead of 0.1 ns was taken back by the router
(``The repair is taken back (WNS 0.060, TNS -0.0, area -1.1%)``). The grade's aim is listed as
open in ``signoff/pending``, beside the derivative's goal.

Record runs
-----------

Each level's record run took the checks whose figures ``runs/signoff.csv`` holds (bench, size,
placement, routing, power, slack, constrained, exceptions) with electrical, clocks and goals, in
a copy of the checkout, with ``--record``, on the layouts of c34d4aa. Every check passed but the
goals check, which had no IR figure in a run without the ir check, and on ``wcb_150`` and
``wcb_m512`` their power rows. The rows were then taken into ``runs/signoff.csv``.

.. code-block:: text

   level        setup ns  hold ns  power mW  clock skew ns  port skew ns  synthesis cells  global route
   wcb          +0.075    +0.020   50.94     0.453          0.248         31,628           31 tracks
   wcb_eco      +0.047    +0.020   50.85     0.453          0.248         31,628
   wcb_metal    +0.075    +0.020   50.95     0.452          0.248         31,651
   wcb_fix      +0.075    +0.020   50.94     0.451          0.247         31,494
   wcb_eco_fix  +0.047    +0.020   50.85     0.451          0.246         31,494
   wcb_150      +0.090    +0.007   57.35     0.445          0.181         31,704           370 tracks
   wcb_m512     +0.071    +0.037   54.17     0.339          0.142         30,630           13 tracks

The ECO revision changed 263 of 42,699 base instances (0.62%), the metal revision rewired 18 spare
cells, and each fix revision added 9 cells for the new ``ID``. The scan chains hold 1,320 or 1,321
flops and 137.

Not run
-------

The kit's extra DRC rules ran on the release 1.8 RTL placed on the new layers (0 markers in each
of their four passes, 5,864 s on one core). Their runs on the new GDS were stopped when the change
of the clock balance made those GDS stale.
