# wcb: inbound write-combining and AXI burst bridge

`wcb` sits between the transaction layer of a PCIe Gen1 x4 endpoint and the AXI interconnect to
the DRAM controller of a PCIe-to-AXI bridge chip. It takes posted writes and memory reads over a
128-bit header channel and a 64-bit payload channel, merges writes into 32 open 256-byte lines held
in eight two-port SRAM macros, and drains each line as one aligned 32-beat AXI4 INCR burst with
strobes from a byte-valid map. Reads are issued on AR once no open line, outstanding burst or
earlier write overlaps them. A 32-bit AHB-Lite slave on a 50 MHz fabric clock holds the enables,
the timeout and the status. The block is placed and routed flat in IHP SG13G2 at 133 MHz with the
kit's standard cells and eleven `RM_IHPSG13_2P_256x32_c2_bm_bist` macros, as a speed grade at
150 MHz on the same outline and pins, and as a derivative, `wcb_m512`, with its line buffer in four
`RM_IHPSG13_2P_512x32_c2_bm_bist` macros on a die 7.9% smaller.

![routed base with its 44 spare clusters numbered](runs/wcb_final.jpg)

![routed speed grade wcb_150](runs/wcb_150_final.jpg)

![routed derivative wcb_m512](runs/wcb_m512_final.jpg)

The pictures of the metal revision's rewired nets and of the cells that the fix added are
[runs/wcb_metal_nets.jpg](runs/wcb_metal_nets.jpg), [runs/wcb_fix_cells.jpg](runs/wcb_fix_cells.jpg)
and [runs/wcb_eco_fix_cells.jpg](runs/wcb_eco_fix_cells.jpg).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/runs.rst](runs/runs.rst).

## Status

Release 1.5 is commit 2561c4e. It adds `wcb_m512`, a derivative of the fixed design with its line
buffer in four 512x32 macros (two 64-bit banks read in two cycles) on a die of 2,372.16 x 1,580.04
um, to the six levels of release 1.4. `wcb_m512` is laid out, checked and open on one item: its
power at the workload is 54.29 mW against the base's goal of 51.2 mW, listed in `signoff/pending`,
so `wcb_m512` is not signed off. Seven levels are delivered:

| Revision | Made from | Function | `ID` | Line-age fault | `clk_core` |
|---|---|---|---|---|---|
| `wcb` | the RTL, placed and routed | the interface | 0x57CB0100 | carries it | 133 MHz |
| `wcb_eco` | a script on the routed base: AXI pins on the east edge, raised budgets | as `wcb` | 0x57CB0100 | carries it | 133 MHz |
| `wcb_metal` | 18 spare cells rewired on the routed base, base layers unchanged | adds `STATUS[4]` | 0x57CB0101 | carries it | 133 MHz |
| `wcb_fix` | a functional ECO on the routed base | fixed | 0x57CB0102 | fixed | 133 MHz |
| `wcb_eco_fix` | the same ECO on the routed `wcb_eco` | fixed, east AXI edge, raised budgets | 0x57CB0102 | fixed | 133 MHz |
| `wcb_150` | the fix's RTL synthesized, placed and routed at 6.667 ns on the base's floorplan | as `wcb_fix` | 0x57CB0102 | fixed | 150 MHz |
| `wcb_m512` | the fix's RTL with `eco/m512_rtl.patch`, synthesized, placed and routed on a die of its own | as `wcb_fix`; W one cycle later after AW | 0x57CB0102 | fixed | 133 MHz |

`rtl/` stays frozen, so `wcb`, `wcb_eco` and `wcb_metal` rebuild as in release 1.2 and still carry
V1. A top that wants the smaller footprint takes `wcb_m512` (doc/integration.rst, section
Derivative with 512-word macros). From a clean checkout of 2561c4e, with the locked copies beside
it, on this machine with no swap, one `make signoff` (run 027) built the seven levels to GDS and
ran `signoff run` on each, the kit's extra DRC rules on the grade's and the derivative's GDS and
the own checks of each:

    SIGNOFF PASS wcb: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS wcb_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS wcb_metal: 32 passed; not applicable: levels, faults
    SIGNOFF PASS wcb_fix: 32 passed; not applicable: levels, faults
    SIGNOFF PASS wcb_eco_fix: 32 passed; not applicable: levels, faults
    SIGNOFF PASS wcb_150: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN wcb_m512 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults

The six released levels ran with `--release`; `wcb_m512` ran without it and was held to exactly
its one pending row. The drc check with the kit's extra rules passed on `wcb_150`'s and
`wcb_m512`'s GDS. The five 133 MHz levels rebuilt to the DEFs of run 025, and their GDS equal run
022's by `scripts/gds_digest.py`, so their extra rules, which passed in run 022, were not run
again. Every own check of the seven passed in the same run. `make signoff` took 1 h 52 min with
at most two sign-off runs and two DRC runs together (41.8 GB by their measured peaks) and ended
with `signoff: exit 0`; `make handoff` in the same checkout passed 13 of 13 view checks for each
level (`runs/handoff/`). The record is [runs/027-release-1.5.rst](runs/027-release-1.5.rst); the
derivative's layout and its power attempts are run [026](runs/026-derivative.rst).

Releases:

| Release | Commit | Run | What it brought |
|---|---|---|---|
| 1.0 | c4352ad | 013 | the block signed off, and the ECO revision |
| 1.1 | ac0face | 019 | clock gates on idle registers, the clock tree and macro timing reworked |
| 1.2 | b1c163e | 021 | spare cells and the metal revision |
| 1.3 | 3f01610 | 022 | the line-age fix as two fix revisions, the release 1.1 RTL proved equal to 1.0 |
| 1.4 | 8489650 | 025 | the 150 MHz speed grade `wcb_150` |
| 1.5 | 2561c4e | 027 | the derivative `wcb_m512` with 512x32 macros, open on its power goal |

Each release builds from its own commit with `make signoff`. The commits after 2561c4e change
records, documents and tool excerpts, nothing that changes what a build does.

What changed from release 1.4:

* The derivative's RTL (`eco/m512_rtl.patch` on the fix): beat bit 0 selects one of two 64-bit
  banks of 512x32 macros, the bank word is `{slot, beat[4:1]}`, and a bank read takes two cycles,
  its capture loading on the second edge after the read; the map strobes are registered once more;
  the drain has one more stage, seven W credits and a seven-entry W buffer; the macro wrapper takes
  the depth. The locked testbench and the fix's cases pass on it (20 of 20, 1,066.7 MB/s).
* The constraints give a multicycle of 2 for setup and 1 for hold from the bank macros' `B_CLK`
  pins to their capture flops. Its condition is proved on the drain and the line buffer together
  by k-induction (`make m512-proof`), seen failing on a drain that skips a beat and on a capture
  one edge early, and asserted in simulation (`make m512-proof-faults`).
* The layout flow takes a list of SRAM masters, a macro plan by rows, a channel count and a
  settings overlay (`flow/wcb_m512.tcl`); the derivative's IR feed points are derived from its own
  TopMetal1 stripes (`scripts/power_sources.py`). The six released levels rebuild with the changed
  scripts to the same DEFs (run 026).
* Design review D1 to D3 (doc/design_review.rst, section Release 1.5 derivative plan), and the
  specification's section Derivative with 512-word macros.
* `make signoff` lays out the grade and the derivative side by side, runs the derivative's extra
  DRC rules beside the grade's, runs a level with pending rows without `--release` and passes it
  only on SIGNOFF OPEN with exactly those rows (`scripts/open_items.py`), and ends its log with
  make's exit status. CI also runs the derivative's testbench, its proof, and its synthesis and
  placement with `signoff run --early`. On a clean clone of 1a2f6a0 (which adds the free-space check) with an
  empty home folder, CI passed its 9 steps in 760 s (624 s on c5f461d).

Open:

* `wcb_m512` misses the power goal: 54.29 mW at the workload against 51.2 mW (aim 50.93 mW). Its
  four 512x32 macros take 4.56 mW more than the fix's eight 256x32; three attempts took 0.35 mW
  off (run 026). It is listed in `signoff/pending` and `wcb_m512` is not signed off.
* The derivative's proof models the clock gates as open and the macros without data, which is
  sound for its assertions only because their cone is on the ungated clock (found by reading);
  `bank_capture_edge` checks the shift of the enable, not the capture's gate itself; the window
  between a bank read and its capture is not in the pipeline model. `wcb_regs` is held to the
  fix's by its text, since the unit proof takes one clock.
* With six credits the workload's ingress figure does not drop (the buffer absorbs the drain's
  deficit); the due-line bound catches it instead (design review D1).
* The base, ECO and metal revisions carry V1 by design (frozen RTL); `make bench-misses` and
  `make fix-cases-release` fail on it.
* Global routing of the base leaves 156 tracks of overflow at the mouth of the east macro column,
  which the detailed router clears; the gate stands at 200 tracks (run 022). The grade's global
  route leaves 95 tracks, the derivative's 18.
* Two sign-off mutants survive on every level (28 of 30, 20 of 20 in control), design review V4
  and V5.
* The bound's back-pressure conditions give no interval, so the checker judges few lines in the
  random runs (W10); raising `TIMEOUT` with due lines waiting is described, not tested (W4).
* The base's flop span is 0.412 ns against the 0.35 ns that release 1.0 planned (the grade's is
  0.321 ns, the derivative's 0.352 ns); the spread of the macro clock pins is not measured (design
  review T3, T5).
* No level has metal or active fill; the kit's density rules find every metal and Activ below
  its minimum (run 019, not measured again).
* `wcb_150` has no spare cells, and, like the fix revisions and `wcb_m512`, no `STATUS[4]`;
  software tells `wcb_150` and `wcb_m512` from `wcb_fix` by nothing in `ID`.
* The kit's extra DRC rules on the five 133 MHz levels were last run in run 022; later runs hold
  their GDS to run 022's by digest.
* The ECO's, the metal revision's and the fix revisions' netlists are proved equal to their RTL
  by way of the synthesized netlists. The metal revision's three clocked spare flops have no scan
  input.

## Targets and results

Figures are from run 027, the release run of 1.5, and from the project's scripts named in the row on
the same databases; the five 133 MHz levels and the grade read as in runs 022 and 025, whose DEFs
run 027 rebuilt.

| Target | Specification | Base `wcb` | ECO `wcb_eco` | Metal `wcb_metal` | Fix `wcb_fix` | ECO fix `wcb_eco_fix` | Speed grade `wcb_150` | Derivative `wcb_m512` | Source |
|---|---|---|---|---|---|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.25 ns uncertainty | 7.5 ns, slack >= 0 | +0.081 ns | +0.166 ns | +0.081 ns | +0.140 ns | +0.155 ns | 6.667 ns: +0.035 ns | +0.236 ns | sign-off slack |
| hold, every corner, 50 ps uncertainty | slack >= 0 | +0.016 ns (fast) | +0.020 ns (fast) | +0.016 ns (fast) | +0.015 ns (fast) | +0.021 ns (fast) | +0.031 ns | +0.024 ns (fast) | sign-off slack |
| TLP and AXI port budgets | base 2.7 and 3.0 ns, ECO 3.4 and 3.75 ns | met; port skew 0.15 ns | met; port skew 0.15 ns | met; port skew 0.15 ns | met; port skew 0.15 ns | met; port skew 0.15 ns | 2.7 and 3.0 ns: met; port skew 0.18 ns | 2.7 and 3.0 ns: met; port skew 0.12 ns | sign-off slack and clocks; `make eco-check`, `make eco-fix-check` for the raised values |
| AHB port budget | 8 ns | met | met | met | met | met | met | met | sign-off slack |
| clk_core insertion delay | at most 3.0 ns | 2.45 ns slow | 2.45 ns | 2.45 ns | 2.46 ns | 2.45 ns | 2.46 ns | 2.18 ns | clock report of each revision |
| clk_core skew, all sinks | at most 0.6 ns, aim 0.5 ns at slow | 0.412 ns slow | 0.412 ns | 0.411 ns | 0.412 ns | 0.410 ns | 0.321 ns | 0.352 ns | same |
| AXI pins | north (base), east in written order (ECO) | north edge | east edge, 258 pins | north, as the base | north, as the base | east, as `wcb_eco` | north, pin order equal to `wcb`'s | north, the base's order from its own edges | `make eco-check`, `make eco-fix-check`, sign-off rebuilt and frozen |
| ECO changes | at most 3% of instances | | 578 of 42,734 (1.35%) | none added, moved, resized or removed | 223 added of 42,734 (0.52%) | 223 of 42,965 (0.52%); 801 of the base's (1.87%) | a new layout | a new layout | `make eco-check`, `make fix-check`, `make eco-fix-check`; sign-off frozen |
| function | wcb Interface | `ID` 0x57CB0100 | same | `STATUS[4]`, `ID` 0x57CB0101 | fix, `ID` 0x57CB0102 | same as `wcb_fix` | as `wcb_fix`, `ID` 0x57CB0102 | as `wcb_fix`, `ID` 0x57CB0102; W one cycle later after AW | bench, equivalence with the patched RTL |
| sustained ingress | at least 1,060 MB/s | 1,066.7 MB/s | same RTL | 1,066.7 MB/s | 1,066.7 MB/s | same RTL | 1,199.9 MB/s (target 1,190 MB/s at 150 MHz) | 1,066.7 MB/s | bench `+test=workload` |
| power at the workload | at most 51.2 mW (release 1.1) | 50.89 mW | 50.83 mW | 50.90 mW | 50.93 mW | 50.88 mW | 57.19 mW (aim 57.3 mW) | 54.29 mW, open (goal 51.2 mW) | sign-off power and goal |
| cells | about 32,000, ceiling 64,000 | 31,833 at synthesis, 42,723 placed | 42,954 | 31,892 at synthesis of its RTL | 31,901 at synthesis of its RTL, 42,946 placed | 43,177 | 32,023 at synthesis, 43,828 placed | 30,998 at synthesis, 40,927 placed | sign-off size, `make cell-classes` |
| scan chains | full scan | 8 chains | same | 3 spare flops off the chains | chain 3 of 1,363, chain 2 of 1,332 | same | 8 chains, 1,335 or 1,336 and 137 | 8 chains, 1,333 or 1,334 and 137 | own scan shift check |
| utilization | 52%, within the floorplan check's band | 51.8% | 51.9% | 51.8% | 51.9% | 52.0% | 51.8% | 51.4% | `scripts/check_floorplan.py` |
| outline | 3:2, long east-west | 2,470.08 x 1,648.08 um | same | same | same | same | same | 2,372.16 x 1,580.04 um (3.748 mm2; goal 3.60 to 3.85 mm2) | sign-off goal and frozen |
| static IR drop | 3% for the chip, 1.0% for the block | 0.112% | 0.112% | 0.112% | 0.112% | 0.112% | 0.098% | 0.096% | sign-off ir and goal |
| DRC and LVS | clean, with the kit's extra rules | 0 markers with the extra rules, LVS clean | 0 markers with the extra rules, LVS clean | 0 markers with the extra rules, LVS clean | 0 markers with the extra rules, LVS clean | 0 markers with the extra rules, LVS clean | 0 markers with the extra rules, LVS clean | 0 markers with the extra rules, LVS clean | sign-off drc, lvs; `make drc-extra` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | same bench | 100%, 99.6% | 100%, 99.6% | same bench | 100%, 99.6% | 100%, 99.6% | sign-off coverage |
| mutants | 85% of the draw, 70% in control | 28 of 30, 20 of 20 | same | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | same | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants |

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It first checks that the checkout's disk has at least 6 GB free (`CI_MIN_FREE_GB`; a clean run
leaves about 2 GB) and fails with that reason otherwise, then installs pytest if missing and runs
`make ci`: the reference model's tests, `signoff run
--only lock,design,bench,coverage,mutants`, the metal revision's testbench on its patched RTL, the
fix's testbench on the fix's patched RTL (`make fix-bench`, 20 runs), the
flow through detailed placement and the spare cells with the floorplan and scan check, equivalence of the synthesized netlist with the RTL and of the placed netlist with
the synthesized one, `signoff run --early` on the placed DEF, the speed grade's synthesis and
placement through global placement with `signoff run --early` on it, and for the derivative
`wcb_m512` its testbench runs (`make m512-bench`), the proof of its two-cycle bank read (`make
m512-proof`), and its synthesis and placement through global placement with `signoff run --early`
on it. It ends with a line `ci: N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/wcb/synth` |
| `make place` | floorplan, scan swap, power grid, placement and scan stitching |
| `make layout-final` | clock tree, repair, routing, the last repair on sign-off's extraction, and GDS into `build/wcb/timing_eco` |
| `make eco` | the ECO revision on the routed base into `build/wcb_eco/final` |
| `make metal` | the metal revision: patched RTL and testbench in `build/wcb_metal/src`, their synthesis, the spare mapping (`build/wcb_metal/patch`) and the rewired layout in `build/wcb_metal/final` |
| `make fix`, `make eco-fix` | the fix revisions: patched RTL and testbench in `build/wcb_fix/src`, their synthesis, the derived patch (`build/wcb_fix/patch`, `build/wcb_eco_fix/patch`) and the ECO on the routed base and on the routed ECO revision |
| `make grade` | the speed grade `wcb_150`: the fix's RTL synthesized at 6.667 ns, the base's stages and the second routed repair into `build/wcb_150/grade_eco` |
| `make grade-budget` | the routed `wcb_fix` timed at the grade's period and budgets, every corner, its failing endpoints sorted into path classes (`build/wcb_150/budget`) |
| `make grade-own-checks` | the grade's clock report, floorplan and chains, scan shift, four-state reset check, equivalence and pin order against the base's |
| `make m512` | the derivative `wcb_m512`: the fix's RTL with `eco/m512_rtl.patch` in `build/wcb_m512/src`, its synthesis, the base's stages with the overlay `flow/wcb_m512.tcl` and the second routed repair into `build/wcb_m512/grade_eco` |
| `make m512-bench`, `make m512-proof`, `make m512-proof-faults` | the locked testbench and the fix's cases on the derivative's RTL; the proof of its two-cycle bank read on the drain and the line buffer; the faults that the proof and the testbench must catch |
| `make m512-own-checks` | the derivative's clock report, floorplan and chains, scan shift, four-state reset check, equivalence (RTL, layout, and the units it leaves alone against the fix's), pin order against the base's, feed points, proof and faults |
| `make m512-paths` | the derivative's worst slow-corner path of each class on sign-off's extraction (`build/wcb_m512/paths`) |
| `make signoff` | the seven levels from a clean checkout (the grade and the derivative laid out side by side first, their extra DRC rules beside the other layouts, the released GDS held to run 022's by digest), `signoff run --release` on each two at a time, or, for a level with rows in `signoff/pending`, without the release bars and passing only on SIGNOFF OPEN with exactly those rows; then the own checks of each and `make equiv-release-units`; every job's peak memory in `build/signoff/memory.txt` and make's exit status as the log's last line |
| `make own-checks`, `make eco-own-checks`, `make metal-own-checks`, `make fix-own-checks`, `make eco-fix-own-checks` | clock report, utilization and outline, scan shift through every chain, four-state reset check; for the ECO also `equiv-eco` and `eco-check`; for the metal revision the equivalence of its synthesized netlist with the patched RTL; for the fix revisions the change count, clock cells and flops against the start (and the base), the east pins and raised budgets of `wcb_eco_fix`, and the equivalence of the patched RTL, its synthesized netlist and each layout netlist |
| `make equiv-release-units` | the release 1.1 RTL proved equal to release 1.0's, one changed unit at a time |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC and pin order of every revision into `build/handoff` |
| `make drc-extra` | the `drc` check with the kit's extra rules (`DRC_EXTRA_REVISION=` any of the seven levels) |
| `make density` | the kit's density rules on a revision's GDS, tabulated (`DENSITY_REVISION=wcb_eco` for the ECO) |
| `make cell-classes` | the routed base's cells by class against the synthesized netlist |
| `make layout-images` | the pictures of the routed base, the routed grade and the routed derivative |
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
| `eco/` | the RTL and testbench patches and design files of the metal revision, of the fix and of the derivative |
| `model/` | Murphi models and the Python reference model |
| `tests/` | directed cases with generated expected results, reference-model tests, four-state check bench, the derivative's read proof (`tests/proof/`) and its deliberate faults (`tests/faults/`) |
| `constraints/` | SDC by mode (`func`, `shift`), by clock and interface |
| `flow/` | one layout script per stage, the spare cells, the ECO's stages (`eco_*.tcl`), the metal revision's stage, the fix revisions' stage, the grade's second repair (`grade_eco.tcl`), the derivative's settings overlay (`wcb_m512.tcl`) and the hand-off views |
| `scripts/` | own checks: floorplan, clock report, scan shift, four-state reset, ECO check, GDS merge, pictures; the metal revision's spare mapping and the fix's patch derivation |
| `signoff/` | sign-off configurations of the seven levels, their shared entries, the IR feed points of each outline (`wcb.power.toml`, `wcb_m512.power.toml`, the second generated by `scripts/power_sources.py`), the locked limits (`wcb.limits.toml`, `wcb_150.limits.toml`, `wcb_m512.limits.toml`) and `signoff/pending`, the only list of open items. The locked testbench list of open items is not copied |
| `mk/`, `tools/` | make rules by stage, and the tool-specific commands |
| `doc/` | specification, interface, design review, integration notes, and the pin order of each revision in `doc/pins/`, generated from its routed DEF |
| `runs/` | run table, run records, report excerpts (`runs/handoff/` for the hand-off timing, IR and view checks) and layout pictures |
