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

The base revision is **signed off**: `signoff run signoff/wcb.toml` gave `SIGNOFF PASS wcb: 29
passed` on the database of commit da5b9bc, built from the RTL of commit 899ea1c (run 005 in
[runs/runs.rst](runs/runs.rst), excerpt in `runs/003/signoff-excerpt.txt`). The project's own
checks passed on the same database. `make signoff` on a clean checkout of commit 64c17ee
rebuilt the same layout, byte for byte, and gave SIGNOFF PASS with every own check passing, in 15
minutes on 12 cores (run 006). `signoff/pending` and `tb/pending` are empty.

The RTL is frozen at commit 899ea1c. The outline, 2,470.08 x 1,648.08 um with a core of
2,429.76 x 1,602.72 um, is fixed from that RTL's routed area; the derivation is in the
specification, section Floorplan. Rebuilding with the outline held gave the same layout, stage by
stage.

Open:

* The ECO revision (AXI pins on the east edge, AXI delays of 3.75 ns and TLP delays of 3.4 ns) has
  not been started, and there is no `signoff/wcb_eco.toml` yet.
* Two mutants survive the testbench (28 of 30 caught, 20 of 20 in control logic, after commit
  142edc4). `u_ingress.queue_done` without its reset changes nothing at the ports, because a
  queue entry's done bit is only read while the entry is allocated and is cleared by the push that
  allocates it. The read unit's scan pointer advancing while the read queue is empty moves the
  flush of a line behind a waiting read by up to 7 cycles, which the interface does not bound, so
  no test of the interface catches it.
* The static IR drop (0.089%) is fed at 791 points where the top's TopMetal2 straps are assumed to
  cross the block's TopMetal1 straps, every 100 um. The drop in the top's own grid adds to it, and
  the share of the 3% limit between the levels is still to be agreed (see the integration notes).
* The kit's extra DRC rules and its density rules were not run.
* Hand-off views beyond GDS, DEF, netlist and SDC (LEF, Liberty by corner, SPEF) are not yet made
  by `make`.

## Targets and results

Figures are from run 005 (database of commit da5b9bc) unless the row says otherwise. Sign-off
figures come from `signoff run signoff/wcb.toml`, the others from the project's scripts named in
the row.

| Target | Specification | Result | Source |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.25 ns uncertainty | 7.5 ns, slack >= 0 | +0.055 ns | sign-off slack, func |
| hold, every corner, 50 ps uncertainty | slack >= 0 | +0.021 ns (fast corner) | sign-off slack, func and shift |
| clk_fabric setup | 20 ns, slack >= 0 | met | sign-off slack |
| shift mode, both clocks | 40 ns | +26.07 ns setup at slow | sign-off slack |
| TLP, AXI and AHB port budgets | 2.7, 3.0 and 8 ns in and out | met; port skew 0.21 ns | sign-off sdc, slack and clocks |
| clk_core insertion delay | at most 3.0 ns | 2.32 ns slow, 1.59 typical, 1.18 fast | `make clock_report` |
| clk_core skew, all sinks | at most 0.6 ns | 0.51 ns slow, 0.36 typical, 0.28 fast | `make clock_report` |
| sustained ingress | at least 1,060 MB/s | 1,066.7 MB/s | bench `+test=workload` |
| cells | about 32,000, ceiling 64,000 | 31,350 at synthesis (`SB_DEPTH` 48), 45,898 placed with tree, repair and scan | `make synth`, sign-off placement |
| utilization | 52% | 51.9% after routing | `scripts/check_floorplan.py` |
| outline | 3:2, long east-west | 2,470.08 x 1,648.08 um, ratio 1.499 | `scripts/check_floorplan.py` |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used, no TopMetal2 | sign-off routing |
| static IR drop | 3% per rail | 0.089% at the assumed feed points (see Open) | sign-off ir, `--only power,ir` after run 005 |
| DRC and LVS | clean | 0 markers, LVS clean | sign-off drc, lvs |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off coverage |
| power at the workload | none | 56.1 mW | sign-off power |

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
| `make layout-final` | clock tree, repair, routing, fill and GDS into `build/wcb/final` |
| `make signoff` | everything above from a clean checkout, then `signoff run` and the own checks |
| `make own-checks` | clock report, utilization and outline, scan shift through every chain, four-state reset check |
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
| `flow/` | one layout script per stage |
| `scripts/` | own checks: floorplan, clock report, scan shift, four-state reset, GDS merge, pictures |
| `signoff/` | sign-off configuration, locked limits and `signoff/pending` |
| `mk/`, `tools/` | make rules by stage, and the tool-specific commands |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
