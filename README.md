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

Release 1.1 is commit ac0face. It recovers power and the cells that served no function, with the
function, the outline, the pins and every target of release 1.0 kept. From a clean checkout of
that commit, one `make signoff` (run 019) built both revisions to GDS and ran `signoff run
--release` on each:

    SIGNOFF PASS wcb: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS wcb_eco: 31 passed; not applicable: lock, levels, faults

The lock check has nothing to compare in a checkout that stands apart from the locked limits; in
the working checkout `signoff lock` passes, and so did the whole sign-off of the same layouts with
`--record` there (30 and 31 passed, lock included). The own checks of both revisions passed in run
019: the clock report, outline and utilization, scan shift through all eight chains, the
four-state reset check, equivalence of the RTL with the synthesized netlist and of the ECO netlist
with the synthesized and the routed base netlists, and the ECO check (5 of 5). The record is
[runs/019-release-1.1.rst](runs/019-release-1.1.rst), and the hand-off views of both revisions, built
after it, passed all 13 view checks each. Later commits add the run record, documents and
excerpts, and let the floorplan check project the clock tree's area onto a database placed before
the tree, as CI checks it; none of them changes an input of a layout or of sign-off, and the check
reads the same 51.5% on the final databases.

What changed from release 1.0 (commit c4352ad):

* Power at the workload fell from 57.6 to 51.2 mW on the base (-11.2%) and from 57.5 to 51.1 mW on
  the ECO, below the aim of 51.8 mW. A sign-off goal holds both at 51.2 mW. Run 016 measured where
  release 1.0's power went: ungated registers that hold their value drew 7.3 mW.
* The RTL gates 852 flops of the tracker, the read unit and the scoreboard that hold in most cycles,
  each gate open only in the cycles that can change its registers (wcb Specification, section
  Clocks and modes; design review N1 to N10).
* The layout adds 12,852 cells to synthesis instead of 18,319: constant nets have one tie cell for
  at most eight nearby loads and no buffers, and scan enable has a planned five-level tree (run
  017). The utilization fell from 52.3% to 51.5% in the same outline.
* The clock tree leaves out taps with few loads (run 018). Skew is 0.421 ns at the slow corner by
  the project's clock report, within the aim of 0.5 ns, and the budget was derived again from the
  new tree (design review T1 to T13).
* The base's last repair reads the constraints after the extraction, as the ECO's stages do, and
  global routing leaves 33 tracks of overflow instead of 984 (gate 50).

* The base revision `wcb` has its AXI pins on the north edge and the port budgets of the
  specification (TLP 2.7 ns, AXI 3.0 ns, AHB 8 ns).
* The ECO revision `wcb_eco` is a script on the routed base database. It moves the 258 AXI pins to
  the east edge in the written order (`doc/pins/wcb_eco.txt`), raises the TLP budgets to 3.4 ns and
  the AXI budgets to 3.75 ns, and changes 583 of the base's 41,819 instances
  (1.39%). Its netlist is proved equal to the synthesized netlist, which is proved equal to the
  RTL, and to the base's routed netlist (`make equiv-eco`). `make eco-check` confirms the raised
  budgets as sign-off read them, the east pin order, unchanged clock cells and flops, the change
  count and the clock caps.

Open:

* The new RTL is not proved equal to that of release 1.0. `make equiv-release`, the synthesized
  netlist against the release 1.0 RTL, ended twice without an answer (exit 2, 2,400 s each) with
  the 852 newly gated registers undecided. The locked testbench (all runs), coverage (100% lines,
  99.6% branches) and mutants stand instead, and `make equiv` proves the netlist equal to the new
  RTL.
* Two faults of the new gate enables are caught by no run of the locked testbench: `scan_valid`
  left out of the flush gate's enable, and `expired_q` left out of the timeout gate's enable
  (design review N5). Neither is among sign-off's mutants, and only the unfinished proof above would
  catch them.
* Two sign-off mutants survive (28 of 30, 20 of 20 in control), as in release 1.0.
  `u_ingress.queue_done` without its reset changes nothing at the ports. The read unit's scan
  pointer stepping on an empty queue keeps the flush of a line behind a waiting read within the
  bound of 14 cycles that the interface gives and the testbench asserts (run 007).
* The flop span is 0.421 ns against the 0.35 ns that release 1.0 planned; the budget is now
  0.45 ns. The spread of the macro clock pins among themselves is not measured, and the hold-cell
  estimate (1,000 to 1,660) does not match the 640 that the repair placed (design review T3, T5).
* The block has no metal or active fill. The kit's density rules find every metal and Activ below
  its minimum on both revisions (run 019, `make density`; Metal2 14.6% and Metal5 13.8% against
  35%). The top fills over the block, and what fill does to the block's timing, with 0.050 ns of
  setup slack, was not measured (doc/integration.rst, section Metal fill and density).
* The kit's extra DRC rules were run on the base of release 1.1 (no marker, run 019) but not on
  its ECO.
* The ECO's netlist is proved equal to the RTL only by way of the synthesized netlist, as in
  release 1.0.
* The flow's own extraction of the routed base reads setup 30 ps below sign-off's (+0.02 against
  +0.050 ns), down from 70 ps in release 1.0 now that the last repair reads the constraints after
  sign-off's extraction.

## Targets and results

Figures are from run 019 (commit ac0face), the release run of release 1.1, unless the row says
otherwise; release 1.0's figures are in [runs/013-release.rst](runs/013-release.rst) and set beside
these in [runs/019-release-1.1.rst](runs/019-release-1.1.rst). Sign-off figures come from `signoff
run`, the others from the project's scripts named in the row.

| Target | Specification | Base `wcb` | ECO `wcb_eco` | Source |
|---|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.25 ns uncertainty | 7.5 ns, slack >= 0 | +0.050 ns | +0.100 ns | sign-off slack |
| hold, every corner, 50 ps uncertainty | slack >= 0 | +0.021 ns (fast) | +0.021 ns (fast) | sign-off slack |
| shift mode, both clocks | 40 ns | +26.14 ns setup at slow | +26.35 ns setup at slow | sign-off slack |
| TLP and AXI port budgets | base 2.7 and 3.0 ns, ECO 3.4 and 3.75 ns | met; port skew 0.21 ns | met; port skew 0.21 ns | sign-off slack and clocks; `make eco-check` for the ECO's values |
| AHB port budget | 8 ns | met | met | sign-off slack |
| clk_core insertion delay | at most 3.0 ns | 2.40 ns slow, 1.62 typical, 1.18 fast | 2.40, 1.62, 1.18 ns | `make clock_report`, `make eco-clock-report` |
| clk_core skew, all sinks | at most 0.6 ns, aim 0.5 ns at slow | 0.421 ns slow, 0.290 typical, 0.223 fast | 0.421, 0.290, 0.223 ns | same |
| AXI pins | north (base), east in written order (ECO) | north edge | east edge, 258 pins | `make eco-check` |
| ECO changes | at most 3% of instances | | 583 of 41,819 (1.39%) | `make eco-check` |
| sustained ingress | at least 1,060 MB/s | 1,066.7 MB/s | same RTL | bench `+test=workload` |
| power at the workload | at most 51.8 mW (10% below release 1.0's 57.6 mW) | 51.2 mW | 51.1 mW | sign-off power and goal |
| cells | about 32,000, ceiling 64,000 | 31,833 at synthesis, 41,808 placed with tree, repair and scan | 42,062 | sign-off size and placement |
| cells added by the layout | | 12,852 (release 1.0: 18,319) | | `make cell-classes` |
| utilization | 52%, within the floorplan check's band | 51.5% | 51.5% | `scripts/check_floorplan.py` |
| outline | 3:2, long east-west | 2,470.08 x 1,648.08 um | same | sign-off goal, `scripts/check_floorplan.py` |
| signal layers | Metal1 to Metal5 | no TopMetal2 | no TopMetal2 | sign-off routing |
| static IR drop | 3% for the chip, 1.0% for the block | 0.135% | 0.135% | sign-off ir and goal |
| DRC and LVS | clean | 0 markers, LVS clean; extra rules clean (run 019, 862 rules) | 0 markers, LVS clean; extra rules not run on release 1.1 (clean on release 1.0, run 015) | sign-off drc, lvs; `make drc-extra` |
| metal and active density | the kit's density rules, over the chip | below minimum on every metal and Activ: no fill in the block, the top fills | same | `make density` (run 019) |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | same bench | sign-off coverage |

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It installs pytest if missing and runs `make ci`: the reference model's tests, `signoff run
--only lock,design,bench,coverage,mutants`, the flow through detailed placement with the floorplan and
scan check, equivalence of the synthesized netlist with the RTL and of the placed netlist with
the synthesized one, and `signoff run --early` on the placed DEF. It ends with a line
`ci: N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/wcb/synth` |
| `make place` | floorplan, scan swap, power grid, placement and scan stitching |
| `make layout-final` | clock tree, repair, routing, the last repair on sign-off's extraction, and GDS into `build/wcb/timing_eco` |
| `make eco` | the ECO revision on the routed base into `build/wcb_eco/final` |
| `make signoff` | both revisions from a clean checkout, `signoff run --release` on each, and the own checks of each |
| `make own-checks`, `make eco-own-checks` | clock report, utilization and outline, scan shift through every chain, four-state reset check; for the ECO also `equiv-eco` and `eco-check` |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC and pin order of both revisions into `build/handoff` |
| `make drc-extra` | the `drc` check with the kit's extra rules (`DRC_EXTRA_REVISION=wcb_eco` for the ECO) |
| `make density` | the kit's density rules on a revision's GDS, tabulated (`DENSITY_REVISION=wcb_eco` for the ECO) |
| `make cell-classes` | the routed base's cells by class against the synthesized netlist |
| `make layout-images` | the picture of the routed base |
| `make bench`, `make bench-four-state` | the testbench runs in the two-state and four-state simulators |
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
| `tb/` | self-checking testbench (`wcb_tb`) and `tb/pending` |
| `model/` | Murphi models and the Python reference model |
| `tests/` | directed cases with generated expected results, reference-model tests, four-state check bench |
| `constraints/` | SDC by mode (`func`, `shift`), by clock and interface |
| `flow/` | one layout script per stage, the ECO's stages (`eco_*.tcl`) and the hand-off views |
| `scripts/` | own checks: floorplan, clock report, scan shift, four-state reset, GDS merge, pictures |
| `signoff/` | sign-off configurations of both revisions, their shared entries and the locked limits; no `signoff/pending`, since nothing is open at sign-off |
| `mk/`, `tools/` | make rules by stage, and the tool-specific commands |
| `doc/` | specification, interface, design review, integration notes, and the pin order of each revision in `doc/pins/`, generated from its routed DEF |
| `runs/` | run table, run records, report excerpts (`runs/handoff/` for the hand-off timing, IR and view checks) and layout pictures |
