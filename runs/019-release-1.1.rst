Release 1.1: power and area recovery, both revisions from a clean checkout
==========================================================================

Release 1.1 keeps the function, the outline, the pins and every target of release 1.0, and
recovers power and the cells that served no function. Run 016 measured where release 1.0's power
went, and the changes follow it: clock gates on the registers that hold in most cycles (RTL), tie
cells shared by nearby loads and a planned scan enable tree (run 017), and a clock tree without its
smallest taps (run 018). Run 019 is one ``make signoff THREADS=8`` on a clean clone of commit
ac0face, with an empty ``build/``, as for release 1.0. It took 34 minutes of wall time and
ended with:

.. code-block:: text

   SIGNOFF PASS wcb: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS wcb_eco: 31 passed; not applicable: lock, levels, faults
   eco_check: 0 of 5 items fail

and no own check failed. The excerpts are in ``runs/019/``. The lock was not compared in this
run, because the clone stood apart from the locked limits. In the working checkout the same layouts, built by the same scripts at the same
thread count (base DEF sha256 87d943e1..., ECO DEF 677dc505... in both), were signed off with ``--record``: SIGNOFF PASS
with 30 checks on the base and 31 on the ECO, lock included, and ``runs/signoff.csv`` holds those
figures.

.. list-table:: Release 1.0 (run 013) against release 1.1 (run 019)
   :header-rows: 1

   * - Figure
     - 1.0 ``wcb``
     - 1.1 ``wcb``
     - 1.1 ``wcb_eco``
     - Source
   * - power at the workload (mW)
     - 57.6
     - 51.2
     - 51.1
     - sign-off power
   * - of which clock tree (mW)
     - 10.7
     - 9.6
     - 9.6
     - sign-off power
   * - of which sequential cells (mW)
     - 19.1
     - 14.3
     - 14.3
     - sign-off power
   * - of which combinational cells (mW)
     - 5.2
     - 4.6
     - 4.6
     - sign-off power
   * - of which macros (mW)
     - 22.6
     - 22.6
     - 22.6
     - sign-off power
   * - setup slack, func, slow corner (ns)
     - +0.052
     - +0.050
     - +0.100
     - sign-off slack
   * - hold slack, fast corner (ns)
     - +0.030
     - +0.021
     - +0.021
     - sign-off slack
   * - skew, slow corner (ns)
     - 0.579
     - 0.421
     - 0.421
     - project's clock report
   * - insertion, slow corner (ns)
     - 2.624
     - 2.399
     - 2.399
     - project's clock report
   * - sign-off's skew figure (ns)
     - 0.633
     - 0.433
     - 0.432
     - sign-off clocks
   * - cells at synthesis
     - 31,348
     - 31,833
     - same netlist
     - sign-off size
   * - cells placed, without fill
     - 46,521
     - 41,808
     - 42,062
     - sign-off placement
   * - cells added by the layout
     - 18,319
     - 12,852
     -
     - ``make cell-classes``
   * - utilization (%)
     - 52.3
     - 51.5
     - 51.5
     - ``scripts/check_floorplan.py``
   * - global route overflow after repair (tracks)
     - 984
     - 33
     -
     - global route stage
   * - static IR drop, ``VDD`` (%)
     - 0.104
     - 0.135
     - 0.135
     - sign-off ir
   * - ECO changes
     - 256 of 46,532
     -
     - 583 of 41,819
     - ``make eco-check``
   * - sustained ingress (MB/s)
     - 1,066.7
     - 1,066.7
     - same RTL
     - bench ``+test=workload``
   * - coverage, lines and branches (%)
     - 100, 99.6
     - 100, 99.6
     - same bench
     - sign-off coverage
   * - mutants caught
     - 28 of 30
     - 28 of 30
     - same bench
     - sign-off mutants

The power falls by 6.5 mW on the base (11.2%), where the aim was 10% (at most 51.8 mW). Most of it
comes from the sequential cells (-4.8 mW), whose clocks the new gates stop, and the clock tree
(-1.1 mW), whose leaves behind the new gates toggle only when they open. The macros' power is that
of the data flow and did not change. A sign-off goal now holds both revisions at 51.2 mW.

Equivalence: ``make equiv`` proves the synthesized netlist equal to the new RTL, and the ECO's
proofs of release 1.0 hold on the new base. ``make equiv-release``, which compares the netlist with
the RTL of release 1.0, ended twice without an answer (exit 2, ``tools/excerpts/release-equiv.txt``),
so the new RTL is not proved equal to the old. The locked testbench, coverage and mutants stand in
its place, and the design review lists two gate-enable faults that no testbench run catches (N5).

The hand-off views of both revisions were built with ``make handoff THREADS=4`` in the same clone
after the run and passed all 13 view checks each (``runs/handoff/``, where the worst paths and the
IR drop of run 019 also stand). The kit's density rules, run on both GDS files of the same layouts
in the working checkout (``runs/019/density-*.txt``), find every metal and Activ below its minimum,
as in release 1.0, since the block carries no fill. The kit's extra DRC rules (``make drc-extra``, 862 rules) found no
marker on the base GDS of the same layout in the working checkout, in 85 minutes
(``runs/019/drc-extra-wcb.txt``); they were not run on the ECO of release 1.1.

The excerpts in ``runs/019/`` are the sign-off output of each revision (``signoff-wcb.txt``,
``signoff-wcb_eco.txt``), the own checks of both (``own-checks.txt``) and the density tables; the
verdicts of the three equivalence runs stand with the tool excerpts in ``tools/excerpts/``.
