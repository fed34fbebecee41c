ECO revision: plan and sign-off
===============================

The ECO revision was planned and built with the ECO scripts of this branch on the routed base of
run 009, and first on the base rebuilt just before it. The plan (``make eco-plan``) timed the
routed base on sign-off's extraction of it, with the ECO's budgets (3.4 ns TLP, 3.75 ns AXI) and
the AXI pins still on the north edge. No port path missed. The ECO's first stage then put the AXI
pins on the east edge in the written order, with each port's buffer beside its pin, and routed the
485 changed nets again. On sign-off's extraction of that stage one port path missed, on both bases:

.. code-block:: text

   1 port paths miss, in ns
     -0.002 max func_slow axi_arready          u_read.beats_owed[9]$_DFF_PP0_/D

The tightest port paths at each step are in the specification, section ECO revision, and every
bus's worst setup and hold slack at each corner is in ``runs/010/ports.txt``.

The first full sign-off of the ECO (run 010a, on the earlier base) failed two checks:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 7 pins over; worst u_tracker.g_entry[16].u_gate.u_cell/SCE
              3.178 ns (at most 2.507), u_tracker.g_entry[28].u_gate.u_cell/SCE 3.11 ns (at most 2.507)
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.008747 ns (at least 0), axi_arready to
              u_read.beats_owed[9]$_DFF_PP0_/D; 1 of 19923 endpoints miss

Three causes were found.

* The flow reads the constraints before the extracted wires, so the port budgets took as their
  reference a register whose arrival was the mean only without wires. At the slow corner that
  reference arrived at 2.61 ns against sign-off's 2.49 ns, so the repair saw the input budgets
  0.13 ns tighter and the output budgets 0.13 ns looser than sign-off does. It saw the
  ``axi_arready`` path at -0.13 ns and added 18 hold buffers on AXI outputs that sign-off did not
  need. The ECO stages now read the constraints again once the extraction is in, after which the
  flow's slack of that path equalled sign-off's. The base's last repair stage still reads them
  only before the extraction.
* The repair could not recover the last few picoseconds. The path runs from ``axi_arready``
  through about 19 gates of the sum that counts the beats owed to accepted reads, to a register
  clocked 0.30 ns ahead of the mean arrival. Its gates already use their fastest pins, and trials of
  larger sizes gained at most 4 ps. The first gate behind the port buffer also drove three other
  branches of the sum, so the ECO now copies such a gate on any input port path that the repair
  leaves short and hands the side loads to the copy. On this path that gave about +0.057 ns.
* The slew failure lay on the scan enable tree of that base: one ``sg13g2_inv_1`` drove 0.49 pF
  from the read unit to two clock gates of the tracker, 650 um away. The flow's timer holds the scan
  enable at its case analysis value and sees no transition there (0.58 ns), while sign-off judges
  the slew as if it switched (3.18 ns). The ECO now runs ``repair_design`` with the case analysis of
  ``scan_en`` and ``test_mode`` lifted, which resized that inverter (run 010b). The base of run 009
  repairs the same net in its own last stage, so there the ECO's step changes nothing.

Run 010b, on the earlier base, passed the whole sign-off. Run 010c repeated the build on the base of
run 009 and passed as well (``runs/010/signoff-excerpt.txt``); its figures are the ones recorded:

.. code-block:: text

   SIGNOFF PASS wcb_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010a
     - Run 010b
     - Run 010c
   * - setup slack, func, slow corner (ns)
     - -0.009
     - +0.051
     - +0.052
   * - ``axi_arready`` path, slow corner (ns)
     - -0.009
     - +0.053
     - +0.055
   * - hold slack, fast corner (ns)
     - not recorded
     - +0.029
     - +0.030
   * - worst slew on the scan enable tree (ns, limit 2.507)
     - 3.178
     - within the limit
     - within the limit
   * - cells added, resized, moved (of 46,532)
     - 18, 0, 256
     - 1, 1, 256
     - 1, 0, 255
   * - clk_core insertion and skew, slow corner (ns)
     - 2.624, 0.574
     - 2.625, 0.575
     - 2.624, 0.574
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
   * - static IR drop (% of supply)
     - not recorded
     - 0.104
     - 0.104
   * - power at the workload (mW)
     - not recorded
     - 57.5
     - 57.5

The clock figures are those of the project's clock report (``runs/010/clock-report.txt``), whose
caps are 3.0 ns of insertion delay and 0.6 ns of skew at the registers. Sign-off's own figure
``clock_skew_ns`` reads 0.627 ns on run 010c, as it measures the spread differently (run 009). The
clock tree is unchanged from the base, and sign-off's frozen check found no change to ports, logic,
clock tree or outline. The project's ECO check (``make eco-check``, ``runs/010/eco-check.txt``)
passed all five items on run 010c: port budgets as sign-off read them, the east pin order, flops,
clock gates and clock-net cells in place, 256 changed instances (0.55%, limit 1,395), and insertion
delay and skew. That check is the only one that holds the constraints to the raised budgets.
Sign-off binds the specification's base budgets ahead of the configuration's own, so with
``axi_delay`` set to 3.7 ns in a copy of the project its ``sdc`` check still passed, and it did so
again with the raised budgets in a file included ahead of the locked limits.

An earlier build of the same scripts, on a copy of the base signed off in run 006 (before the read
unit's change), passed every check but ``equiv``, ``rtl`` and ``record``. The first two failed
because that layout lacks the ten registers of the beat count that the RTL now has, and the record
had no row for the ECO yet. The ECO build is repeatable: the stages built twice from the same base
gave the same DEF byte for byte.

Left open or unchecked: the kit's extra DRC rules were not run, as for the base. The longest moved
route, 605 um from a delay cell beside ``axi_rdata[63]`` to its input buffer, has no repeater and a
slew of 0.68 ns at the slow corner. The repair removed and rerouted the wires of about 270 nets
whose changes it took back (603 nets rerouted in all), which sign-off's routing check accepted. The
gate copy acts on whatever input port path misses after the repair, so on another base it may copy
another gate or none.
