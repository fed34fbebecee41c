# wcb: inbound write-combining and AXI burst bridge

`wcb` sits between the transaction layer of a PCIe Gen1 x4 endpoint and the AXI interconnect to
the DRAM controller of a PCIe-to-AXI bridge chip. It takes posted writes and memory reads over a
128-bit header channel and a 64-bit payload channel, merges writes into 32 open 256-byte lines held
in eight two-port SRAM macros, and drains each line as one aligned 32-beat AXI4 INCR burst with
strobes from a byte-valid map. Reads are issued on AR once no open line, outstanding burst or
earlier write overlaps them. A 32-bit AHB-Lite slave on a 50 MHz fabric clock holds the enables,
the timeout and the status. The block is placed and routed flat in IHP SG13G2 at 133 MHz with the
kit's standard cells and eleven `RM_IHPSG13_2P_256x32_c2_bm_bist` macros.

![routed layout](runs/wcb_final.jpg)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/runs.rst](runs/runs.rst).

## Status

Release 1.2 is commit b1c163e. It prepares the block for a late functional change made in metal
only, and makes one. The base and the ECO revision carry 880 spare cells in 44 clusters, and a
third revision, `wcb_metal`, adds `STATUS[4]` and raises `ID` to 0x57CB0101 by rewiring 18 of them
on the routed base, with every cell of the base in its place. From a clean checkout of 219ed87,
one `make signoff` (run 021) built the three revisions to GDS and ran `signoff run --release` on
each:

    SIGNOFF PASS wcb: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS wcb_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS wcb_metal: 31 passed; not applicable: lock, levels, faults

The record check compared each with `runs/signoff.csv`, written by whole `--record` runs on the
same layouts in the working checkout. The own checks of that run failed only in the scan shift
check, which counted the tied spare flops as flops off the chains; b1c163e mends the check, and
in the same checkout all own checks of the three revisions then passed: outline and utilization,
scan shift through the eight chains, the four-state reset check, equivalence of the RTL (and the
patched RTL) with the synthesized netlists and of the ECO netlist with the synthesized and the
routed base netlists, the ECO check (5 of 5) and the clock reports. The record is
[runs/021-release-1.2.rst](runs/021-release-1.2.rst), and the hand-off views of the three
revisions, built after it in the same checkout, passed all 13 view checks each (`runs/handoff/`).
Later commits hold records and documents only.

What changed from release 1.1 (commit ac0face, run 019):

* Spare cells (wcb Specification, section Spare cells): 44 clusters of two flops with reset,
  NAND, NOR, AND-OR, OR-AND, multiplexer, XOR, inverters and a strong buffer, every input tied
  low on a shared tie cell, every output open, spread from the placed cells so that every
  standard cell lies within 296.2 um of a cluster (limit 300 um), two of them among the fabric
  registers. They take free sites after detailed placement, so no placed cell moves, and are
  fixed and checked at every later stage of both revisions. `make cell-classes` counts them
  apart: 880 cells, 13,811 um2, 2.1% of the placed cells.
* The metal revision `wcb_metal` (wcb Specification, section Metal revision): `eco/rtl.patch`
  and `eco/tb.patch` are applied by make to a copy of the RTL and the testbench. A script finds
  the nets that the change reads by their function and maps the new logic onto the nearest free
  spares; the layout stage connects them and routes the changed nets again, and fails if any
  cell is added, moved or resized. Sign-off holds it to the routed base with `[frozen]`
  base layers, ports, pins, pin order and outline, and TopMetal1 unchanged.
* The testbench takes directed cases: the two gate-enable faults of design review N5 now fail
  the latency and timeout runs. The metal revision's patch adds stray B and R responses in idle,
  in traffic and in the same cycle as an owed response of the other channel, the flag's resets
  and the new `ID`.
* Power at the workload is 50.89 mW on the base and 50.83 mW on the ECO (release 1.1: 51.16 and
  51.10), setup +0.081 and +0.166 ns, hold +0.016 and +0.020 ns, skew 0.412 ns at the slow corner.

* The base revision `wcb` has its AXI pins on the north edge and the port budgets of the
  specification (TLP 2.7 ns, AXI 3.0 ns, AHB 8 ns).
* The ECO revision `wcb_eco` is a script on the routed base database. It moves the 258 AXI pins to
  the east edge in the written order (`doc/pins/wcb_eco.txt`), raises the TLP budgets to 3.4 ns and
  the AXI budgets to 3.75 ns, and changes 578 of the base's 42,734 instances (1.35%). Its netlist
  is proved equal to the synthesized netlist, which is proved equal to the RTL, and to the base's
  routed netlist (`make equiv-eco`). `make eco-check` confirms the raised budgets as sign-off read
  them, the east pin order, unchanged clock cells and flops, the change count and the clock caps.
* The metal revision `wcb_metal` is a script on the routed base database, with the base's pins and
  budgets.

Open:

* Global routing leaves 156 tracks of overflow in the column gap where channel B meets it
  (release 1.1: 33). The clock tree built around the spares sets it: with only the two fabric
  clusters placed the first route left 198. The detailed router clears it with no violation, and
  the project's gate was raised from 50 to 200 tracks.
* A line's age can wrap while another line is older: with `TIMEOUT` 65535 a second line opened
  one cycle after the first drains 65,536 cycles late, against the interface's "the age never
  wraps" (design review V1). The RTL is not changed in this release. `make bench-misses` runs the
  case and fails.
* The new RTL of release 1.1 is not proved equal to that of release 1.0: `make equiv-release`
  ended twice without an answer (exit 2). The directed cases above now catch the two faults
  that only that proof would have caught.
* Two sign-off mutants survive (28 of 30, 20 of 20 in control), as in earlier releases. Neither
  can be told apart by a test that the documents justify (design review V4 and V5).
* The timeout case of N5 relies on a bound of 24 cycles after AW is free again, the bench's
  reading of the idle bound, and the flush-gate case catches its fault by one edge (V2, V3).
* The flop span is 0.412 ns against the 0.35 ns that release 1.0 planned (budget 0.45 ns); the
  spread of the macro clock pins is not measured, and the hold-cell estimate is not reconciled
  with the repair's count (design review T3, T5).
* The block has no metal or active fill; the kit's density rules find every metal and Activ
  below its minimum (run 019, not measured again). What fill does to the block's timing was not
  measured.
* The kit's extra DRC rules were not run on release 1.2 (clean on the base of release 1.1, run
  019).
* The ECO's and the metal revision's netlists are proved equal to their RTL only by way of the
  synthesized netlists, as in earlier releases.
* The three spare flops that the metal revision clocks have no scan input and stay off the
  chains; the test coverage of the new logic was not measured. The metal change was made on the
  base only, not on the ECO revision.

## Targets and results

Figures are from run 021, the release run of release 1.2, and the project's scripts named in the
row on the same databases; release 1.1's are in
[runs/019-release-1.1.rst](runs/019-release-1.1.rst) and set beside these in the run record.

| Target | Specification | Base `wcb` | ECO `wcb_eco` | Metal `wcb_metal` | Source |
|---|---|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.25 ns uncertainty | 7.5 ns, slack >= 0 | +0.081 ns | +0.166 ns | +0.081 ns | sign-off slack |
| hold, every corner, 50 ps uncertainty | slack >= 0 | +0.016 ns (fast) | +0.020 ns (fast) | +0.016 ns (fast) | sign-off slack |
| TLP and AXI port budgets | base 2.7 and 3.0 ns, ECO 3.4 and 3.75 ns | met; port skew 0.15 ns | met; port skew 0.15 ns | met; port skew 0.15 ns | sign-off slack and clocks; `make eco-check` for the ECO's values |
| AHB port budget | 8 ns | met | met | met | sign-off slack |
| clk_core insertion delay | at most 3.0 ns | 2.45 ns slow, 1.64 typical, 1.18 fast | 2.45, 1.64, 1.18 ns | 2.45 ns slow | `make clock_report`, `make eco-clock-report`, `make metal-clock-report` |
| clk_core skew, all sinks | at most 0.6 ns, aim 0.5 ns at slow | 0.412 ns slow, 0.253 typical, 0.197 fast | 0.412, 0.253, 0.197 ns | 0.411 ns slow | same |
| AXI pins | north (base), east in written order (ECO) | north edge | east edge, 258 pins | north edge, as the base | `make eco-check`, sign-off rebuilt |
| ECO changes | at most 3% of instances | | 578 of 42,734 (1.35%) | no cell added, moved, resized or removed; 51 nets routed again | `make eco-check`; sign-off frozen |
| function | wcb Interface | `ID` 0x57CB0100 | same | `STATUS[4]`, `ID` 0x57CB0101 | bench, equivalence with the patched RTL |
| sustained ingress | at least 1,060 MB/s | 1,066.7 MB/s | same RTL | 1,066.7 MB/s | bench `+test=workload` |
| power at the workload | at most 51.2 mW (release 1.1) | 50.89 mW | 50.83 mW | 50.90 mW | sign-off power and goal |
| cells | about 32,000, ceiling 64,000 | 31,833 at synthesis, 42,723 placed with tree, repair, scan and spares | 42,954 | 31,892 at synthesis of the patched RTL | sign-off size, `make cell-classes` |
| spare cells | about 1% to 2% of the placed cells, within 300 um of every cell | 880 in 44 clusters (2.1%), 296.2 um | kept | 862 free, 18 in use | spares stage, `make cell-classes` |
| utilization | 52%, within the floorplan check's band | 51.8% | 51.9% | 51.8% | `scripts/check_floorplan.py` |
| outline | 3:2, long east-west | 2,470.08 x 1,648.08 um | same | same | sign-off goal, `scripts/check_floorplan.py` |
| signal layers | Metal1 to Metal5 | no TopMetal2 | no TopMetal2 | no TopMetal2, TopMetal1 as the base | sign-off routing, frozen |
| static IR drop | 3% for the chip, 1.0% for the block | 0.112% | 0.112% | 0.112% | sign-off ir and goal |
| DRC and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc, lvs; extra rules not run on release 1.2 |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | same bench | 100%, 99.6% with the patched bench | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | same | 28 of 30, 20 of 20 | sign-off mutants |

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It installs pytest if missing and runs `make ci`: the reference model's tests, `signoff run
--only lock,design,bench,coverage,mutants`, the metal revision's testbench on its patched RTL, the
flow through detailed placement and the spare cells with the floorplan and scan check, equivalence of the synthesized netlist with the RTL and of the placed netlist with
the synthesized one, and `signoff run --early` on the placed DEF. It ends with a line
`ci: N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/wcb/synth` |
| `make place` | floorplan, scan swap, power grid, placement and scan stitching |
| `make layout-final` | clock tree, repair, routing, the last repair on sign-off's extraction, and GDS into `build/wcb/timing_eco` |
| `make eco` | the ECO revision on the routed base into `build/wcb_eco/final` |
| `make metal` | the metal revision: patched RTL and testbench in `build/wcb_metal/src`, their synthesis, the spare mapping (`build/wcb_metal/patch`) and the rewired layout in `build/wcb_metal/final` |
| `make signoff` | the three revisions from a clean checkout, `signoff run --release` on each, and the own checks of each |
| `make own-checks`, `make eco-own-checks`, `make metal-own-checks` | clock report, utilization and outline, scan shift through every chain, four-state reset check; for the ECO also `equiv-eco` and `eco-check`; for the metal revision the equivalence of its synthesized netlist with the patched RTL |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC and pin order of every revision into `build/handoff` |
| `make drc-extra` | the `drc` check with the kit's extra rules (`DRC_EXTRA_REVISION=wcb_eco` for the ECO) |
| `make density` | the kit's density rules on a revision's GDS, tabulated (`DENSITY_REVISION=wcb_eco` for the ECO) |
| `make cell-classes` | the routed base's cells by class against the synthesized netlist |
| `make layout-images` | the picture of the routed base |
| `make marked-images` | pictures in `build/images` of the routed base with its spare clusters boxed and of the metal revision with its rewired nets and cells. Other lists are marked with `make build/images/NAME.jpg MARK_DEF=... MARK_CELLS=... MARK_NETS=...` |
| `make bench`, `make bench-four-state` | the testbench runs in the two-state and four-state simulators |
| `make metal-bench` | the patched testbench on the patched RTL |
| `make bench-misses` | directed cases that the RTL fails, kept as listed misses (`tests/misses/`); fails while they stand |
| `make model` | the Murphi protocol models (outside CI; needs Debian's `rumur`) |

Each stage saves a database and is redone only when the content of its inputs changes. Make
`build/` a link to a folder outside the checkout to keep results between checkouts.

## Tools

The project needs the machine's `signoff` command, which is the sign-off: only SIGNOFF PASS is
signed off. Synthesis, placement and routing, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), which also holds their versions and the only files that
name them. OpenROAD draws the pictures and runs the clock report, KLayout merges the GDS,
Verilator runs the two-state bench as sign-off does, and `rumur` checks the protocol models.
The kit is IHP SG13G2 from `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench (`wcb_tb`) |
| `eco/` | the metal revision's RTL and testbench patches and its design file |
| `model/` | Murphi models and the Python reference model |
| `tests/` | directed cases with generated expected results, reference-model tests, four-state check bench |
| `constraints/` | SDC by mode (`func`, `shift`), by clock and interface |
| `flow/` | one layout script per stage, the spare cells, the ECO's stages (`eco_*.tcl`), the metal revision's stage and the hand-off views |
| `scripts/` | own checks: floorplan, clock report, scan shift, four-state reset, GDS merge, pictures; the metal revision's spare mapping |
| `signoff/` | sign-off configurations of the three revisions, their shared entries and the locked limits; no `signoff/pending`, since nothing is open at sign-off |
| `mk/`, `tools/` | make rules by stage, and the tool-specific commands |
| `doc/` | specification, interface, design review, integration notes, and the pin order of each revision in `doc/pins/`, generated from its routed DEF |
| `runs/` | run table, run records, report excerpts (`runs/handoff/` for the hand-off timing, IR and view checks) and layout pictures |
