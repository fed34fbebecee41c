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

Release 1.0 is commit c4352ad. From a clean checkout of that commit, one `make signoff` (run 013)
built both revisions to GDS and ran `signoff run --release` on each:

    SIGNOFF PASS wcb: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS wcb_eco: 31 passed; not applicable: lock, levels, faults

The lock check had nothing to compare in that checkout, which stands apart from the locked limits.
In the working checkout `signoff lock` passes, and the whole sign-off of the same base database
(run 009) passed `lock` too. The own checks of both revisions passed in the same run:
the clock report (skew 0.579 ns on the base, 0.574 ns on the ECO), outline and utilization (52.3%),
scan shift through all eight chains, the four-state reset check, equivalence of the RTL with the
synthesized netlist and of the ECO netlist with the synthesized and the routed base netlists, and
the ECO check (5 of 5). The run took 30 minutes on 8 threads; the record is
[runs/013-release.rst](runs/013-release.rst) and the excerpts are in `runs/013/`. The first such
run, on commit f1aaa0f (run 012), gave the same two verdicts and failed only the floorplan check of
the ECO, which still planned the AXI pins on the north edge. Later commits add run records
and documents, the `make density` target (run 014) and an option of the excerpt script; none of
them changes an input of a layout or of sign-off.

* The base revision `wcb` has its AXI pins on the north edge and the port budgets of the
  specification (TLP 2.7 ns, AXI 3.0 ns, AHB 8 ns).
* The ECO revision `wcb_eco` is a script on the routed base database. It moves the 258 AXI pins to
  the east edge in the written order (`doc/pins/wcb_eco.txt`), raises the TLP budgets to 3.4 ns and
  the AXI budgets to 3.75 ns, and changes 256 of the base's 46,532 instances (0.55%). Its netlist
  is proved equal to the synthesized netlist, which is proved equal to the RTL, and to the base's
  routed netlist (`make equiv-eco`). `make eco-check` confirms the raised budgets as sign-off read
  them, the east pin order, unchanged clock cells and flops, the change count and the clock caps.

The RTL is that of commit 2b861de. It changed after the freeze at 899ea1c for one failing test:
an R beat that no read had asked for was taken as the next read's first beat, and it is now dropped
(run 007). The outline, 2,470.08 x 1,648.08 um, did not change.

Open:

* The `clk_core` skew is 0.579 ns at the slow corner by the project's clock report, which takes
  each sink at the middle of its early and late arrival, against a cap of 0.6 ns. Sign-off's own
  skew figure, which it records without a bound, reads 0.633 ns on the base and 0.627 ns on the
  ECO. The latest sinks sit behind the tracker's clock gates (run 009).
* Two mutants survive (28 of 30, 20 of 20 in control). `u_ingress.queue_done` without its reset
  changes nothing at the ports. The read unit's scan pointer stepping on an empty queue keeps the
  flush of a line behind a waiting read within the same bound of 14 cycles that the interface now
  gives and the testbench asserts (run 007), so no port shows it.
* The block has no metal or active fill, so the kit's density rules, run on both GDS files (run 014,
  `make density`), find every metal and Activ below its minimum density (Metal2 15%, Metal5 14.6%,
  against 35%). The top fills over the block and checks density on the chip; what fill does to the
  block's timing, with 0.052 ns of setup slack, was not measured (doc/integration.rst, section
  Metal fill and density).
* The flow's own timing of the routed base reads setup 70 ps below sign-off's, and the base's last
  repair reads the constraints before the extraction, so its port budgets count from a reference
  that is 0.13 ns off sign-off's. The ECO's stages read them after the extraction (run 010).
* The ECO's netlist is proved equal to the RTL only by way of the synthesized netlist (two proofs,
  both exit 0) and by sign-off's own `equiv` and `rtl` checks. A direct proof of the ECO's netlist
  against the RTL, given 5,400 s, ended without an answer after 57 minutes (`mk/equiv.mk`).
* The 605 um route to `axi_rdata[63]` in the ECO has no repeater (0.68 ns slew, within the limit).

## Targets and results

Figures are from the release run 013 (commit c4352ad) unless the row says otherwise. Sign-off
figures come from `signoff run`, the others from the project's scripts named in the row.

| Target | Specification | Base `wcb` | ECO `wcb_eco` | Source |
|---|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.25 ns uncertainty | 7.5 ns, slack >= 0 | +0.052 ns | +0.052 ns | sign-off slack |
| hold, every corner, 50 ps uncertainty | slack >= 0 | +0.030 ns (fast) | +0.030 ns (fast) | sign-off slack |
| shift mode, both clocks | 40 ns | +26.30 ns setup at slow | +26.30 ns setup at slow | sign-off slack |
| TLP and AXI port budgets | base 2.7 and 3.0 ns, ECO 3.4 and 3.75 ns | met; port skew 0.22 ns | met; port skew 0.22 ns | sign-off slack and clocks; `make eco-check` for the ECO's values |
| AHB port budget | 8 ns | met | met | sign-off slack |
| clk_core insertion delay | at most 3.0 ns | 2.62 ns slow, 1.79 typical, 1.32 fast | 2.62, 1.79, 1.32 ns | `make clock_report`, `make eco-clock-report` |
| clk_core skew, all sinks | at most 0.6 ns | 0.579 ns slow, 0.429 typical, 0.338 fast | 0.574, 0.424, 0.334 ns | same |
| AXI pins | north (base), east in written order (ECO) | north edge | east edge, 258 pins | `make eco-check` |
| ECO changes | at most 3% of instances | | 256 of 46,532 (0.55%) | `make eco-check` |
| sustained ingress | at least 1,060 MB/s | 1,066.7 MB/s | same RTL | bench `+test=workload` |
| cells | about 32,000, ceiling 64,000 | 31,348 at synthesis, 46,521 placed with tree, repair and scan | 46,522 | sign-off size and placement |
| utilization | 52% | 52.3% | 52.3% | `scripts/check_floorplan.py` |
| outline | 3:2, long east-west | 2,470.08 x 1,648.08 um | same | sign-off goal, `scripts/check_floorplan.py` |
| signal layers | Metal1 to Metal5 | no TopMetal2 | no TopMetal2 | sign-off routing |
| static IR drop | 3% for the chip, 1.0% for the block | 0.104% | 0.104% | sign-off ir and goal |
| DRC and LVS | clean | 0 markers, LVS clean; extra rules clean (run 011, GDS of run 009) | 0 markers, LVS clean; extra rules clean (run 015) | sign-off drc, lvs; `make drc-extra` |
| metal and active density | the kit's density rules, over the chip | below minimum on every metal and Activ: no fill in the block, the top fills (run 014) | same (run 014) | `make density` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | same bench | sign-off coverage |
| power at the workload | none | 57.6 mW | 57.5 mW | sign-off power |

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
