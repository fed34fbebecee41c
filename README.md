# wcb: inbound write-combining and AXI burst bridge

`wcb` sits between the transaction layer of a PCIe Gen1 x4 endpoint and the AXI interconnect to
the DRAM controller of a PCIe-to-AXI bridge chip. It takes posted writes and memory reads over a
128-bit header channel and a 64-bit payload channel, merges writes into 32 open 256-byte lines held
in eight two-port SRAM macros, and drains each line as one aligned 32-beat AXI4 INCR burst with
strobes from a byte-valid map. Reads are issued on AR once no open line, outstanding burst or
earlier write overlaps them. A 32-bit AHB-Lite slave on a 50 MHz fabric clock holds the enables,
the timeout and the status. The block is placed and routed flat in IHP SG13G2 at 133 MHz with the
kit's standard cells and eleven `RM_IHPSG13_2P_256x32_c2_bm_bist` macros.

![routed base with its 44 spare clusters numbered](runs/wcb_final.jpg)

The pictures of the metal revision's rewired nets and of the cells that the fix added are
[runs/wcb_metal_nets.jpg](runs/wcb_metal_nets.jpg), [runs/wcb_fix_cells.jpg](runs/wcb_fix_cells.jpg)
and [runs/wcb_eco_fix_cells.jpg](runs/wcb_eco_fix_cells.jpg).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/runs.rst](runs/runs.rst).

## Status

Release 1.3 is commit 3f01610. It corrects the line-age fault found after release 1.2 (design review
V1) with a functional ECO on the routed databases, without placing and closing the block again.
Five revisions are delivered:

| Revision | Made from | Function | `ID` | Line-age fault |
|---|---|---|---|---|
| `wcb` | the RTL, placed and routed | the interface | 0x57CB0100 | carries it |
| `wcb_eco` | a script on the routed base: AXI pins on the east edge, raised budgets | as `wcb` | 0x57CB0100 | carries it |
| `wcb_metal` | 18 spare cells rewired on the routed base, base layers unchanged | adds `STATUS[4]` | 0x57CB0101 | carries it |
| `wcb_fix` | a functional ECO on the routed base | fixed | 0x57CB0102 | fixed |
| `wcb_eco_fix` | the same ECO on the routed `wcb_eco` | fixed, east AXI edge, raised budgets | 0x57CB0102 | fixed |

`rtl/` stays frozen, so `wcb`, `wcb_eco` and `wcb_metal` rebuild as in release 1.2 and still carry
V1. A top with the moved AXI edge should take `wcb_eco_fix` (doc/integration.rst, section Fix
revisions). From a clean checkout of 3f01610, one `make signoff` (run 022) built the five
revisions to GDS and ran `signoff run --release` on each, the kit's extra DRC rules on each GDS and
the own checks of each:

    SIGNOFF PASS wcb: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS wcb_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS wcb_metal: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS wcb_fix: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS wcb_eco_fix: 31 passed; not applicable: lock, levels, faults

The drc check with the kit's extra rules passed on each of the five GDS (about 102 minutes each,
side by side), and every own check of the five passed in the same run: outline and utilization,
scan shift through the eight chains, the four-state reset check, equivalence of each RTL with its
synthesized netlist and of each layout netlist with its synthesized one, the ECO check of
`wcb_eco` and of the fix revisions against their start and the base, the clock reports, and the
unit-by-unit proof of release 1.1 against 1.0. `make signoff` took 2 h 5 min, and `make handoff`
in the same checkout passed 13 of 13 view checks for each revision (`runs/handoff/`). The base,
ECO and metal layouts are those of release 1.2 (DEF sha256 6bea3d6e, ad1fc804 and 1351ad59).

The record check compared each with `runs/signoff.csv`, written by whole `--record` runs on the
same layouts in the working checkout. The record is [runs/022-release-1.3.rst](runs/022-release-1.3.rst).

Releases:

| Release | Commit | Run | What it brought |
|---|---|---|---|
| 1.0 | c4352ad | 013 | the block signed off, and the ECO revision |
| 1.1 | ac0face | 019 | clock gates on idle registers, the clock tree and macro timing reworked |
| 1.2 | b1c163e | 021 | spare cells and the metal revision |
| 1.3 | 3f01610 | 022 | the line-age fix as two fix revisions, the release 1.1 RTL proved equal to 1.0 |

Each release builds from its own commit with `make signoff`.

What changed from release 1.2:

* The fix (wcb Specification, section Fix revisions): a register `epoch` flips at each wrap of
  the tracker's 16-bit time counter, each slot stores it with its stamp, the oldest line is due
  once it is from the previous epoch and the counter has come back to its stamp, and each wrap
  marks the lines of the epoch before as timed out. 34 flops, only two of them clocked in every
  cycle. `eco/fix_rtl.patch` and `eco/fix_tb.patch` are applied by make to a copy. The interface
  gives the bound that a due line keeps after AW was held (wcb Interface, section Timeout and
  enable). The change was read against the interface twice, by reasoning and with a random
  testbench of the tracker, with no fault found (design review W1 to W11).
* The testbench of the fix follows each line's age without wrap and fails on an early drain or
  on a due line past the bound, in every run where the bound's conditions hold. Eight directed
  cases (`make fix-bench`): `TIMEOUT` 65535 with two and three lines, AW held past 65,536 and
  131,072 cycles, `TIMEOUT` 0 and 1, a line opened across the counter's wrap, and a core reset in
  a held drain. On the release RTL four fail (`make fix-cases-release`); the other four cannot
  fail there, since `TIMEOUT` 0 and 1 and a stamp difference across the counter's wrap are exact
  below 65,536 cycles, and the reset case holds AW for 400 cycles only.
* The functional ECO: `scripts/fix_patch.py` compares the synthesized netlist of the patched RTL
  with the start's netlist by register name and function, copies the fan-in of each changed or
  new register until it meets a start net of the same function, and stitches the new scan flops
  into the nearest chain. `flow/fix_eco.tcl` places the cells on free sites with every start cell
  locked, joins each new flop to its group's clock net, routes the changed nets, and repairs
  them alone on extracted wires. It fails if a start cell moves, changes size or goes, or a clock
  cell changes. The same script makes both levels from a start given as a variable.
* The release 1.1 RTL is proved equal to release 1.0's, unit by unit (`make equiv-release-units`,
  six proofs, the longest 180 s), where the whole-block proof had no answer.
* The global route overflow at the east column's mouth was traced (runs/022-release-1.3.rst): the
  spares change the tree only through the sites they take, the tree does not carry the overflow,
  and the router's result swings from 98 to 258 tracks between variants. The gate stays at 200.
* Pictures: the base with its spare clusters, the metal revision's rewired nets, and each fix
  revision's added cells and rewired scan nets (`runs/`).

Open:

* The base, ECO and metal revisions carry V1 by design of this release (frozen RTL);
  `make bench-misses` and `make fix-cases-release` fail on it.
* Global routing leaves 156 tracks of overflow at the mouth of the east macro column, which the
  detailed router clears; the gate stands at 200 tracks with the diagnosis above.
* Two sign-off mutants survive on every revision (28 of 30, 20 of 20 in control), the two of
  earlier releases (design review V4, V5). A mutant of the fix's wrap mark for slot 30 survived
  the fix's first draw and is now caught by the `timeout` run (W12).
* The bound's back-pressure conditions give no interval, so the checker judges few lines in the
  random runs (W10); raising `TIMEOUT` with due lines waiting is described, not tested (W4).
* The flop span is 0.412 ns against the 0.35 ns that release 1.0 planned (budget 0.45 ns); the
  spread of the macro clock pins is not measured, and the hold-cell estimate is not reconciled
  with the repair's count (design review T3, T5).
* The block has no metal or active fill; the kit's density rules find every metal and Activ
  below its minimum (run 019, not measured again).
* The ECO's, the metal revision's and the fix revisions' netlists are proved equal to their RTL
  by way of the synthesized netlists.
* The metal revision's three clocked spare flops have no scan input; its change was made on the
  base only. The fix revisions do not carry `STATUS[4]`.

## Targets and results

Figures are from run 022 and the project's scripts named in the row on the same databases.

| Target | Specification | Base `wcb` | ECO `wcb_eco` | Metal `wcb_metal` | Fix `wcb_fix` | ECO fix `wcb_eco_fix` | Source |
|---|---|---|---|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.25 ns uncertainty | 7.5 ns, slack >= 0 | +0.081 ns | +0.166 ns | +0.081 ns | +0.140 ns | +0.155 ns | sign-off slack |
| hold, every corner, 50 ps uncertainty | slack >= 0 | +0.016 ns (fast) | +0.020 ns (fast) | +0.016 ns (fast) | +0.015 ns (fast) | +0.021 ns (fast) | sign-off slack |
| TLP and AXI port budgets | base 2.7 and 3.0 ns, ECO 3.4 and 3.75 ns | met; port skew 0.15 ns | met; port skew 0.15 ns | met; port skew 0.15 ns | met; port skew 0.15 ns | met; port skew 0.15 ns | sign-off slack and clocks; `make eco-check`, `make eco-fix-check` for the raised values |
| AHB port budget | 8 ns | met | met | met | met | met | sign-off slack |
| clk_core insertion delay | at most 3.0 ns | 2.45 ns slow | 2.45 ns | 2.45 ns | 2.46 ns | 2.45 ns | clock report of each revision |
| clk_core skew, all sinks | at most 0.6 ns, aim 0.5 ns at slow | 0.412 ns slow | 0.412 ns | 0.411 ns | 0.412 ns | 0.410 ns | same |
| AXI pins | north (base), east in written order (ECO) | north edge | east edge, 258 pins | north, as the base | north, as the base | east, as `wcb_eco` | `make eco-check`, `make eco-fix-check`, sign-off rebuilt and frozen |
| ECO changes | at most 3% of instances | | 578 of 42,734 (1.35%) | none added, moved, resized or removed | 223 added of 42,734 (0.52%) | 223 of 42,965 (0.52%); 801 of the base's (1.87%) | `make eco-check`, `make fix-check`, `make eco-fix-check`; sign-off frozen |
| function | wcb Interface | `ID` 0x57CB0100 | same | `STATUS[4]`, `ID` 0x57CB0101 | fix, `ID` 0x57CB0102 | same as `wcb_fix` | bench, equivalence with the patched RTL |
| sustained ingress | at least 1,060 MB/s | 1,066.7 MB/s | same RTL | 1,066.7 MB/s | 1,066.7 MB/s | same RTL | bench `+test=workload` |
| power at the workload | at most 51.2 mW (release 1.1) | 50.89 mW | 50.83 mW | 50.90 mW | 50.93 mW | 50.88 mW | sign-off power and goal |
| cells | about 32,000, ceiling 64,000 | 31,833 at synthesis, 42,723 placed | 42,954 | 31,892 at synthesis of its RTL | 31,901 at synthesis of its RTL, 42,946 placed | 43,177 | sign-off size, `make cell-classes` |
| scan chains | full scan | 8 chains | same | 3 spare flops off the chains | chain 3 of 1,363, chain 2 of 1,332 | same | own scan shift check |
| utilization | 52%, within the floorplan check's band | 51.8% | 51.9% | 51.8% | 51.9% | 52.0% | `scripts/check_floorplan.py` |
| outline | 3:2, long east-west | 2,470.08 x 1,648.08 um | same | same | same | same | sign-off goal and frozen |
| static IR drop | 3% for the chip, 1.0% for the block | 0.112% | 0.112% | 0.112% | 0.112% | 0.112% | sign-off ir and goal |
| DRC and LVS | clean, with the kit's extra rules | 0 markers with the extra rules, LVS clean | 0 markers with the extra rules, LVS clean | 0 markers with the extra rules, LVS clean | 0 markers with the extra rules, LVS clean | 0 markers with the extra rules, LVS clean | sign-off drc, lvs; `make drc-extra` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | same bench | 100%, 99.6% | 100%, 99.6% | same bench | sign-off coverage |
| mutants | 85% of the draw, 70% in control | 28 of 30, 20 of 20 | same | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | same | sign-off mutants |

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It installs pytest if missing and runs `make ci`: the reference model's tests, `signoff run
--only lock,design,bench,coverage,mutants`, the metal revision's testbench on its patched RTL, the
fix's testbench on the fix's patched RTL (`make fix-bench`, 20 runs), the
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
| `make fix`, `make eco-fix` | the fix revisions: patched RTL and testbench in `build/wcb_fix/src`, their synthesis, the derived patch (`build/wcb_fix/patch`, `build/wcb_eco_fix/patch`) and the ECO on the routed base and on the routed ECO revision |
| `make signoff` | the five revisions from a clean checkout, then side by side `signoff run --release` and the kit's extra DRC rules on each, then the own checks of each and `make equiv-release-units` |
| `make own-checks`, `make eco-own-checks`, `make metal-own-checks`, `make fix-own-checks`, `make eco-fix-own-checks` | clock report, utilization and outline, scan shift through every chain, four-state reset check; for the ECO also `equiv-eco` and `eco-check`; for the metal revision the equivalence of its synthesized netlist with the patched RTL; for the fix revisions the change count, clock cells and flops against the start (and the base), the east pins and raised budgets of `wcb_eco_fix`, and the equivalence of the patched RTL, its synthesized netlist and each layout netlist |
| `make equiv-release-units` | the release 1.1 RTL proved equal to release 1.0's, one changed unit at a time |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC and pin order of every revision into `build/handoff` |
| `make drc-extra` | the `drc` check with the kit's extra rules (`DRC_EXTRA_REVISION=` any of the five revisions) |
| `make density` | the kit's density rules on a revision's GDS, tabulated (`DENSITY_REVISION=wcb_eco` for the ECO) |
| `make cell-classes` | the routed base's cells by class against the synthesized netlist |
| `make layout-images` | the picture of the routed base |
| `make marked-images` | pictures in `build/images` of the routed base with its spare clusters boxed, of the metal revision with its rewired nets and cells, and of each fix revision with its added cells and rewired scan nets. Other lists are marked with `make build/images/NAME.jpg MARK_DEF=... MARK_CELLS=... MARK_NETS=...` |
| `make bench`, `make bench-four-state` | the testbench runs in the two-state and four-state simulators |
| `make metal-bench`, `make fix-bench` | the patched testbench on the patched RTL of the metal revision and of the fix |
| `make fix-cases-release` | the fix's new cases on the release RTL; fails while the release RTL carries V1 (4 of 8 fail) |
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
| `eco/` | the RTL and testbench patches and design files of the metal revision and of the fix |
| `model/` | Murphi models and the Python reference model |
| `tests/` | directed cases with generated expected results, reference-model tests, four-state check bench |
| `constraints/` | SDC by mode (`func`, `shift`), by clock and interface |
| `flow/` | one layout script per stage, the spare cells, the ECO's stages (`eco_*.tcl`), the metal revision's stage, the fix revisions' stage and the hand-off views |
| `scripts/` | own checks: floorplan, clock report, scan shift, four-state reset, ECO check, GDS merge, pictures; the metal revision's spare mapping and the fix's patch derivation |
| `signoff/` | sign-off configurations of the five revisions, their shared entries and the locked limits; no `signoff/pending`, since nothing is open at sign-off |
| `mk/`, `tools/` | make rules by stage, and the tool-specific commands |
| `doc/` | specification, interface, design review, integration notes, and the pin order of each revision in `doc/pins/`, generated from its routed DEF |
| `runs/` | run table, run records, report excerpts (`runs/handoff/` for the hand-off timing, IR and view checks) and layout pictures |
