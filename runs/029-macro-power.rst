Run 029: the macros' power counted from the workload
====================================================

``make macro-power`` ran in the checkout of release run 028, on its databases, after ``make
handoff``. For each of the seven levels it simulated the workload (``+test=workload``, seed 1, at
the level's period) on the hand-off netlist of the routed database, with a monitor bound to every
SRAM macro, in 1.3 to 3.5 s a level. The monitor counts each port's clock edges by the state of
``MEN``, ``WEN`` and ``REN``, as the Liberty's ``when`` conditions name them, and the other pins'
toggles between edges. ``scripts/macro_power.py`` prices them with the kit's typical Liberty, which
is the corner of sign-off's power, over the window of sign-off's activity (58,744.39 ns, 52,299.88
ns for the grade). The counted clock edges equal the clock pins' rates in sign-off's activity
within 0.5 edges, and the pin toggles equal its rates within 0.02%. Excerpts: ``029/``.

Only four states occur: disabled, read, write, and on the map's port B both reads and writes. A
bank macro of the 133 MHz levels is written in 1,760 of the 7,833 edges on port A and read in 1,760
on port B, 0.225 of the edges each, which take 58.9 nJ at 33.45 pJ and 45.8 nJ at 26.01 pJ.

.. code-block:: text

   level         macros by    macros  level by  level with  banks by     banks
                  sign-off   counted  sign-off      macros  sign-off   counted   (mW)
   wcb               22.61     36.32     50.89       64.60      4.71     15.61
   wcb_eco           22.61     36.32     50.83       64.54      4.71     15.61
   wcb_metal         22.61     36.32     50.90       64.61      4.71     15.61
   wcb_fix           22.61     36.32     50.93       64.65      4.71     15.61
   wcb_eco_fix       22.61     36.32     50.88       64.59      4.71     15.61
   wcb_150           25.34     40.77     57.19       72.62      5.28     17.52
   wcb_m512          27.19     40.22     54.29       67.32      9.27     19.49

The level with its macros counted is sign-off's total, less sign-off's macro power, plus the
counted macro power. By group for ``wcb_fix``, the staging macros count 14.62 mW against
sign-off's 13.19, the banks 15.61 against 4.71 and the map 6.10 against 4.71. The staging macros
are enabled in 90% of the edges, so the squared duty costs them little, while the banks, at 22.5%,
are counted at a third of their power. The derivative's four banks are enabled in 0.449 of the
edges and count 19.49 mW against 9.27.

The explanation of run 026 held in this run. The product of sign-off's pin probabilities, from
its own activity, gave each macro's internal power as sign-off's within 0.0003 uW and the level's
within 0.1 uW (22.5497 mW for the 133 MHz levels, 25.2960 for the grade and 27.1060 for the
derivative). That recomputation was withdrawn from the script, its outputs and the documents in
release 1.7, because the project does not recompute sign-off's figures. The excerpts in ``029/``
still show it.

Static IR drop with the macros counted, from sign-off's worst drop (% of 1.2 V): the estimate scales
it by the level's power with the macros counted, and the bound by the largest ratio of a macro's
counted power to sign-off's, which holds because the drop is linear in the sink currents.

.. code-block:: text

   level         sign-off  estimate   ratio   bound
   wcb              0.112     0.143   3.318   0.373
   wcb_eco          0.112     0.143   3.318   0.373
   wcb_metal        0.112     0.143   3.318   0.373
   wcb_fix          0.112     0.142   3.318   0.372
   wcb_eco_fix      0.112     0.142   3.318   0.372
   wcb_150          0.098     0.124   3.322   0.325
   wcb_m512         0.096     0.119   2.104   0.201

``make macro-power-bad-input`` saw the script refuse a count file with its last line cut short, the
counts without the map macro and a Liberty file cut at line 1,400 (``029/bad-input.txt``).

Limits of the count
-------------------

The count is an estimate. The Liberty's energies are scalars at the typical corner, with no slew or
load index. The simulation has no delays, so glitches between clock edges are not counted, and a
pin toggle is priced by ``MEN`` at the next edge. Edges and toggles with an unknown pin, in the first
cycles, are priced at their largest energy, at most 0.0002 mW a level. The macros' output switching
power is sign-off's, unchanged (0.04 to 0.08 mW a level). No IR analysis was run with the counted
power; the table above is an estimate and a bound from sign-off's figures.
