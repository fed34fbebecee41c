# wcb: inbound write-combining and AXI burst bridge

`wcb` is the inbound write-combining and AXI burst bridge of a PCIe-to-AXI bridge chip. It sits
between the transaction layer of a PCIe Gen1 x4 endpoint and the AXI interconnect to the DRAM
controller. It takes posted writes and memory reads over a 128-bit header channel and a 64-bit
payload channel, merges writes into 32 open 256-byte lines, and drains each line as one aligned
32-beat AXI4 INCR burst with strobes from a byte-valid map. Reads are issued on AR once no open
line, outstanding burst or earlier write overlaps them. A 32-bit AHB-Lite slave on a 50 MHz fabric
clock holds the enables, the timeout and the status. The block has about 32,000 cells and eleven
`RM_IHPSG13_2P_256x32_c2_bm_bist` macros, and it is placed and routed flat in IHP SG13G2 at
133 MHz on an outline of 2,470.08 x 1,648.08 um. It is delivered at seven levels: the base `wcb`,
the ECO revision `wcb_eco` with its AXI pins on the east edge, the metal revision `wcb_metal`, the
fix revisions `wcb_fix` and `wcb_eco_fix`, the 150 MHz speed grade `wcb_150` on the same outline
and pins, and the derivative `wcb_m512` with its line buffer in four
`RM_IHPSG13_2P_512x32_c2_bm_bist` macros on a die 7.9% smaller.

![routed base](runs/wcb_readme.jpg)

*The routed base (run 033): the eleven SRAM macros by group (staging, line-buffer banks 0 to 3,
map), the pin edges of the TLP (west), AXI (north), AHB and scan (south) ports, and the clock
entry of `clk_core` and `clk_fabric` at the southwest corner. The hatched empty slot beside the
map is a hard placement blockage over the macro site that row 1 leaves unused, and the hatched
strip between the two macro columns is a soft placement blockage.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). The releases, their changes, the open items and the
other layout pictures are in the [release notes](doc/release_notes.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Status

Release 1.10 is commit 0935320, and the figures below come from its release run, run 035
([runs/035-release-1.10.rst](runs/035-release-1.10.rst)), one `make signoff` on a clean checkout of
that commit. Release 1.10 changes no RTL, layout or constraint from release 1.9: all seven GDS equal
release 1.9's by digest, so the hand-off and the macro count of run 033 stand for its layouts. Five
levels are signed off with SIGNOFF PASS and the release bars: `wcb`, `wcb_eco`, `wcb_metal`,
`wcb_fix` and `wcb_eco_fix`. Two are not signed off, each open on exactly its power row in
`signoff/pending`: the speed grade `wcb_150` at 57.35 mW against its aim of 57.3 mW, and the
derivative `wcb_m512` at 54.17 mW against the goal of 51.2 mW. The grade's netlist places with 6%
more wire than release 1.8's, which its registers' outputs and the setup repair's buffers pay for;
seven trials missed the aim or timing, and the grade keeps release 1.9's layout (runs 032 and 034,
[runs/034-grade-power.rst](runs/034-grade-power.rst)). Every own check passed, the proof
of release 1.1's units among them, and `make signoff` ended with `signoff: exit 0`. With every
macro access counted, each level takes 13 to 15 mW more than sign-off's figure, and a top budgets
with that figure (wcb Integration Notes, section Power at the workload). The kit's extra DRC rules
found nothing on the GDS of any level: `wcb` and `wcb_eco` in run 032, the other five beside and
after run 035, each on a GDS equal to run 035's by digest. Two sign-off mutants survive
on every level, and no level has metal or active fill. The full list of open items is in the
release notes.

## Targets and results

Figures are from run 035, the release run of 1.10, and from the project's scripts named in the row on
the same databases; the hand-off and macro figures come from run 033, whose GDS equal run 035's.

| Target | Specification | Base `wcb` | ECO `wcb_eco` | Metal `wcb_metal` | Fix `wcb_fix` | ECO fix `wcb_eco_fix` | Speed grade `wcb_150` | Derivative `wcb_m512` | Source |
|---|---|---|---|---|---|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.25 ns uncertainty | 7.5 ns, slack >= 0 | +0.075 ns | +0.047 ns | +0.075 ns | +0.075 ns | +0.047 ns | 6.667 ns: +0.090 ns | +0.071 ns | sign-off slack |
| hold, every corner, 50 ps uncertainty | slack >= 0 | +0.020 ns (fast) | +0.020 ns (fast) | +0.020 ns (fast) | +0.020 ns (fast) | +0.020 ns (fast) | +0.007 ns (fast) | +0.037 ns (fast) | sign-off slack |
| TLP and AXI port budgets | base 2.7 and 3.0 ns, ECO 3.4 and 3.75 ns | met; port skew 0.25 ns | met; port skew 0.25 ns | met; port skew 0.25 ns | met; port skew 0.25 ns | met; port skew 0.25 ns | 2.7 and 3.0 ns: met; port skew 0.18 ns | 2.7 and 3.0 ns: met; port skew 0.14 ns | sign-off slack and clocks (`port_skew_ns`); `make eco-check`, `make eco-fix-check` for the raised values |
| AHB port budget | 8 ns | met | met | met | met | met | met | met | sign-off slack |
| clk_core insertion delay | at most 3.0 ns | 2.43 ns slow | 2.43 ns | 2.43 ns | 2.43 ns | 2.43 ns | 2.55 ns | 2.35 ns | clock report of each revision |
| clk_core skew, all sinks | at most 0.6 ns, aim 0.5 ns at slow | 0.443 ns slow | 0.443 ns | 0.443 ns | 0.442 ns | 0.442 ns | 0.411 ns | 0.342 ns | the same report's `skew` over all sinks at slow; sign-off's `clock_skew_ns` reads 0.451 to 0.453, 0.445 and 0.339 ns |
| AXI pins | north (base), east in written order (ECO) | north edge | east edge, 258 pins | north, as the base | north, as the base | east, as `wcb_eco` | north, pin order equal to `wcb`'s | north, the base's order from its own edges | `make eco-check`, `make eco-fix-check`, sign-off rebuilt and frozen |
| ECO changes | at most 3% of instances | | 263 of 42,699 (0.62%) | none added, moved, resized or removed | 9 added of 42,699 (0.02%) | 9 added of 42,707 (0.02%) | a new layout | a new layout | `make eco-check`, `make fix-check`, `make eco-fix-check`; sign-off frozen |
| function | wcb Interface | `ID` 0x57CB0100 | same | `STATUS[4]`, `ID` 0x57CB0101 | `ID` 0x57CB0102 | same as `wcb_fix` | as `wcb_fix` | as `wcb_fix`; W one cycle later after AW | bench, equivalence with the patched RTL |
| sustained ingress | at least 1,060 MB/s | 1,066.7 MB/s | same RTL | 1,066.7 MB/s | 1,066.7 MB/s | same RTL | 1,199.9 MB/s (target 1,190 MB/s at 150 MHz) | 1,066.7 MB/s | bench `+test=workload` |
| power at the workload | at most 51.2 mW (release 1.1) | 50.94 mW | 50.85 mW | 50.95 mW | 50.94 mW | 50.85 mW | 57.35 mW, open (aim 57.3 mW) | 54.17 mW, open (goal 51.2 mW) | sign-off power and goal |
| power at the workload, macros counted | none; the figure a top budgets with | 64.65 mW | 64.56 mW | 64.67 mW | 64.65 mW | 64.56 mW | 72.78 mW | 67.21 mW | `make macro-power`, run 033 |
| cells | about 32,000, ceiling 64,000 | 31,628 at synthesis, 42,688 placed | 42,696 | 31,651 at synthesis of its RTL | 31,494 at synthesis of its RTL, 42,697 placed | 42,705 | 31,704 at synthesis, 43,616 placed | 30,630 at synthesis, 41,946 placed | sign-off size, `make cell-classes` |
| scan chains | full scan | 8 chains, 1,320 or 1,321 and 137 | same | 3 spare flops off the chains | as the base | same | 8 chains, as the base | 8 chains, 1,318 or 1,319 and 137 | own scan shift check |
| utilization | 52%, within the floorplan check's band | 51.8% | 51.8% | 51.8% | 51.8% | 51.8% | 51.7% | 51.4% | `scripts/check_floorplan.py` |
| outline | 3:2, long east-west | 2,470.08 x 1,648.08 um | same | same | same | same | same | 2,372.16 x 1,580.04 um (3.748 mm2; goal 3.60 to 3.85 mm2) | sign-off goal and frozen |
| static IR drop | 3% for the chip, 1.0% for the block | 0.078% | 0.078% | 0.078% | 0.078% | 0.078% | 0.104% | 0.106% | sign-off ir and goal |
| DRC and LVS | clean, with the kit's extra rules | 0 markers with the extra rules, LVS clean | 0 markers with the extra rules, LVS clean | 0 markers with the extra rules, LVS clean | 0 markers with the extra rules, LVS clean | 0 markers with the extra rules, LVS clean | 0 markers with the extra rules, LVS clean | 0 markers with the extra rules, LVS clean | sign-off drc, lvs; `make drc-extra-all` on `wcb` and `wcb_eco` (run 032) and on the other five (run 035), GDS equal to run 035's |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | same bench | 100%, 99.6% | 100%, 99.6% | same bench | 100%, 99.6% | 100%, 99.6% | sign-off coverage |
| mutants | 85% of the draw, 70% in control | 28 of 30, 20 of 20 | same | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | same | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants |

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It checks the free disk space, runs `make ci` and ends with a line `ci: N passed, N failed`. The
steps of `make ci` are listed in the release notes, section Continuous integration.

The main targets:

| Target | What it does |
|---|---|
| `make ci` | the CI steps that `.ci/run` starts after its free-space check |
| `make synth` | synthesis at the slow corner into `build/wcb/synth` |
| `make place` | floorplan, scan swap, power grid, placement and scan stitching |
| `make layout-final` | clock tree, repair, routing, the last repair on sign-off's extraction, and GDS into `build/wcb/timing_eco` |
| `make eco` | the ECO revision on the routed base |
| `make metal`, `make fix`, `make eco-fix` | the metal revision and the two fix revisions on the routed base and the routed ECO revision |
| `make grade`, `make m512` | the speed grade `wcb_150` and the derivative `wcb_m512` |
| `make signoff` | the seven levels from a clean checkout to GDS, `signoff run` on each and the own checks of each |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF, plain SDC for each mode and corner and pin order of every revision into `build/handoff`, with the view and SDC checks |
| `make macro-power` | the macros' power counted from the workload on every level's routed netlist, beside sign-off's (after `make signoff` and `make handoff`) |
| `make bench` | the testbench runs in the two-state simulator |
| `make bench-cases` | the eight line-age cases on the RTL of the base, the metal revision, the fix revisions and the derivative |
| `make drc-extra-all` | the kit's extra DRC rules on the levels of `DRC_EXTRA_LEVELS`, four at a time (one core and about 9 GB each) |
| `make timeout-faults` | two deliberate `TIMEOUT` faults of the tracker, which the raise case and the due-line checker must catch |
| `make model` | the Murphi protocol models (outside CI; needs Debian's `rumur`) |

The other targets are listed in the release notes, section Make targets. Each stage saves a
database and is redone only when the content of its inputs changes. Make `build/` a link to a
folder outside the checkout to keep results between checkouts.

## Tools

The project needs the machine's `signoff` command, which is the sign-off: only SIGNOFF PASS is
signed off. Synthesis, placement and routing, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), which also holds their versions and the only files that
name them. OpenROAD draws the pictures and runs the clock report, KLayout merges the GDS,
Verilator runs the two-state bench as sign-off does, OpenSTA times the hand-off views, ImageMagick marks and scales the README's picture, and
`rumur` checks the protocol models. The kit is IHP SG13G2 from `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench (`wcb_tb`) |
| `eco/` | the RTL and testbench patches and design files of the metal revision, of the fix and of the derivative; `eco/release-1.8/` keeps the fix patches of release 1.8, which carried the line-age mend as an ECO on that base, outside the build and CI; they apply at commit 8f64a32 |
| `model/` | Murphi models and the Python reference model |
| `tests/` | directed cases with generated expected results, reference-model tests, four-state check bench, the derivative's read proof (`tests/proof/`) and its deliberate faults (`tests/faults/`) |
| `constraints/` | SDC by mode (`func`, `shift`), by clock and interface |
| `flow/` | one layout script per stage, the spare cells, the ECO's stages (`eco_*.tcl`), the metal revision's stage, the fix revisions' stage, the grade's second repair (`grade_eco.tcl`), the derivative's settings overlay (`wcb_m512.tcl`) and the hand-off views |
| `scripts/` | own checks: floorplan, clock report, scan shift, four-state reset, ECO check, hand-off views and SDC timing, GDS merge, pictures; the macro power count; the metal revision's spare mapping and the fix's patch derivation |
| `signoff/` | sign-off configurations of the seven levels, their shared entries, the IR feed points of each outline (`wcb.power.toml`, `wcb_m512.power.toml`, the second generated by `scripts/power_sources.py`), the locked limits (`wcb.limits.toml`, `wcb_150.limits.toml`, `wcb_m512.limits.toml`) and `signoff/pending`, the only list of open items |
| `mk/`, `tools/` | make rules by stage, and the tool-specific commands |
| `doc/` | specification, interface, design review, integration notes, release notes, and the pin order of each revision in `doc/pins/`, generated from its routed DEF |
| `runs/` | run table, run records, report excerpts (`runs/handoff/` for the hand-off timing, IR, view and SDC checks) and layout pictures |

The lock holds the three limits files only. The testbench in `tb/` and the patches in `eco/` are
the project's own and change with it.
