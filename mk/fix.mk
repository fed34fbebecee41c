# the line-age fix: the patched RTL and testbench, built in a copy, and the two revisions that carry it
FIX_DIR ?= $(BUILD)/wcb_fix
FIX_SRC = $(FIX_DIR)/src
FIX_PATCHES = eco/fix_rtl.patch $(wildcard eco/fix_tb.patch)
FIX_JSON = eco/wcb_fix.json
FIX_DESIGN = python3 -c 'import json, sys; design = json.load(open("$(FIX_JSON)")); print(eval(sys.argv[1]))'

# the design file names the copy under build/, which moves with BUILD
FIX_RTL := $(patsubst build/%,$(BUILD)/%,$(shell $(FIX_DESIGN) '" ".join(design["files"])'))
FIX_TB := $(patsubst build/%,$(BUILD)/%,$(shell $(FIX_DESIGN) '" ".join(design["bench"]["files"])'))

.PHONY: fix-src fix-bench fix-synth

fix-src: $(FIX_SRC)/inputs.sha256

# the copy is made again only when rtl/, tb/ or a patch changes in content
$(FIX_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum rtl/*.sv tb/*.sv $(FIX_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(@D)/rtl $(@D)/tb && cp -r rtl tb $(@D)/ && \
	  for patch in $(FIX_PATCHES); do patch -s -d $(@D) -p1 < $$patch || exit 1; done && mv $@.new $@; fi

$(FIX_RTL) $(FIX_TB): $(FIX_SRC)/inputs.sha256

# the new cases of the fix, beside the design file's runs, which sign-off holds to twelve
FIX_CASE_RUNS = "+test=wrap +seed=8" "+test=wrap_three +seed=12" "+test=aw_hold +seed=13" "+test=aw_hold_long +seed=18" \
  "+test=timeout_zero +seed=14" "+test=timeout_one +seed=15" "+test=counter_wrap +seed=16" "+test=reset_held +seed=17"

# the design file's runs and the new cases on the patched RTL
fix-bench: fix-src
	@mkdir -p $(FIX_DIR)/tb
	@python3 -c 'import json, sys; design = json.load(open("$(FIX_JSON)")); \
	  design["bench"]["plusargs"] += sys.argv[1:]; json.dump(design, open("$(FIX_DIR)/tb/design.json.new", "w"), indent=2)' \
	  $(FIX_CASE_RUNS)
	@if cmp -s $(FIX_DIR)/tb/design.json.new $(FIX_DIR)/tb/design.json; then rm $(FIX_DIR)/tb/design.json.new; \
	  else mv $(FIX_DIR)/tb/design.json.new $(FIX_DIR)/tb/design.json; fi
	$(MAKE) --no-print-directory bench BENCH_JSON=$(FIX_DIR)/tb/design.json BENCH_DIR=$(FIX_DIR)/tb BENCH_RTL="$(FIX_RTL)" \
	  BENCH_FILES="$(FIX_TB)"

fix-synth: fix-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(FIX_DIR)/synth SYNTH_RTL="$(FIX_RTL)"

# the two fix revisions: the functional ECO on the routed base and on the routed ECO revision
FIX_LIBERTY = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
FIX_SDC_SHIFT = constraints/wcb_shift.sdc
FIX_COMMON := flow/fix_eco.tcl flow/common.tcl flow/settings.tcl flow/scenes.tcl flow/eco_common.tcl \
  flow/eco_settings.tcl tools/pnr.mk mk/fix.mk

.PHONY: fix fix-patch fix-layout eco-fix eco-fix-patch

# level, its folder, the routed start, the start's constraints
define fix_level
$(2)/patch/patch.tcl: $(3)/wcb.v $(3)/wcb.def $(FIX_DIR)/synth/wcb.v scripts/fix_patch.py scripts/metal_patch.py
	@mkdir -p $$(@D)
	python3 scripts/fix_patch.py --start $(3)/wcb.v --start-def $(3)/wcb.def --target $(FIX_DIR)/synth/wcb.v \
	  --liberty $(FIX_LIBERTY) --out $$@.new --report $$(@D)/patch.txt
	@mv $$@.new $$@

$(2)/final/inputs.sha: $(3)/wcb.def $(2)/patch/patch.tcl $(4) $(FIX_SDC_SHIFT) $(wildcard constraints/wcb_*.tcl) \
  $(FIX_COMMON) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^) && $(PNR_VERSION); } > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/final/wcb.odb $(2)/final/wcb.def &: $(2)/final/inputs.sha
	@rm -f $(2)/final/wcb.odb $(2)/final/wcb.def
	@start=$$$$(date +%s); \
	  SDC_FUNC=$(4) SDC_SHIFT=$(FIX_SDC_SHIFT) STAGE_DIR=$(2)/final FLOW_IN=$(3)/wcb.odb FIX_PATCH=$(2)/patch/patch.tcl \
	  $(PNR) -log $(2)/final/fix.log flow/fix_eco.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(2)/final/fix.log; exit 1; }; \
	  echo "$(1): took $$$$(( $$$$(date +%s) - start )) s"
	@grep -h "^fix:" $(2)/final/fix.log | grep -v "scan segment" || true

$(2)/final/clock_report.txt: $(2)/final/wcb.def scripts/clock_report.tcl $(4) $(FIX_SDC_SHIFT)
	LAYOUT_DEF=$$< CLOCK_REPORT=$$@.new SDC_FUNC=$(4) SDC_SHIFT=$(FIX_SDC_SHIFT) \
	  taskset -c $(PNR_CPUS) openroad -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/clock_report.tcl \
	  > $$(@D)/clock_report.log 2>&1 || { tail -n 30 $$(@D)/clock_report.log; exit 1; }
	@mv $$@.new $$@
	@cat $$@

$(2)/final/wcb.gds: $(2)/final/wcb.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $$< --out $$@ > $$(@D)/gds_merge.log 2>&1 \
	  || { tail -n 20 $$(@D)/gds_merge.log; exit 1; }
endef

FIX_ECO_DIR ?= $(BUILD)/wcb_eco_fix
$(eval $(call fix_level,wcb_fix,$(FIX_DIR),$(BUILD)/wcb/timing_eco,constraints/wcb_func.sdc))
$(eval $(call fix_level,wcb_eco_fix,$(FIX_ECO_DIR),$(BUILD)/wcb_eco/final,$(ECO_SDC_FUNC)))

fix-patch: $(FIX_DIR)/patch/patch.tcl
eco-fix-patch: $(FIX_ECO_DIR)/patch/patch.tcl
fix: fix-src fix-synth $(FIX_DIR)/final/wcb.def $(FIX_DIR)/final/wcb.gds
eco-fix: fix-src fix-synth $(FIX_ECO_DIR)/final/wcb.def $(FIX_ECO_DIR)/final/wcb.gds

# own checks of the fix revisions
FIX_SIGNOFF_DIR ?= $(BUILD)/signoff/wcb_fix
ECO_FIX_SIGNOFF_DIR ?= $(BUILD)/signoff/wcb_eco_fix
FIX_ECO_CHECK = python3 scripts/eco_check.py --settings flow/eco_settings.tcl --new-flops --count-removed

.PHONY: fix-signoff eco-fix-signoff equiv-fix equiv-fix-layout equiv-eco-fix-layout fix-check eco-fix-check \
  fix-own-checks eco-fix-own-checks

fix-signoff: fix
	signoff run signoff/wcb_fix.toml --out $(FIX_SIGNOFF_DIR) -j $(THREADS)

eco-fix-signoff: eco-fix
	signoff run signoff/wcb_eco_fix.toml --out $(ECO_FIX_SIGNOFF_DIR) -j $(THREADS)

# the patched RTL against its synthesized netlist, and each layout's netlist against that one register by register
equiv-fix: fix-synth
	$(MAKE) --no-print-directory equiv SYNTH_RTL="$(FIX_RTL)" NETLIST=$(FIX_DIR)/synth/wcb.v \
	  EQUIV_STAGES=$(FIX_DIR)/synth/stages EQUIV_DIR=$(FIX_DIR)/equiv

equiv-fix-layout: fix
	$(MAKE) --no-print-directory equiv-step GOLDEN=$(FIX_DIR)/synth/wcb.v NETLIST=$(FIX_DIR)/final/wcb.v \
	  EQUIV_STEP_DIR=$(FIX_DIR)/equiv-layout

equiv-eco-fix-layout: eco-fix
	$(MAKE) --no-print-directory equiv-step GOLDEN=$(FIX_DIR)/synth/wcb.v NETLIST=$(FIX_ECO_DIR)/final/wcb.v \
	  EQUIV_STEP_DIR=$(FIX_ECO_DIR)/equiv-layout

# changes against the start, clock cells and the start's flops, insertion delay and skew; the ECO-level
# fix is also held to the base, with the east pins and raised budgets of the ECO revision
fix-check: $(FIX_DIR)/final/clock_report.txt
	$(FIX_ECO_CHECK) --base-def $(BUILD)/wcb/timing_eco/wcb.def --eco-def $(FIX_DIR)/final/wcb.def \
	  --signoff-dir $(FIX_SIGNOFF_DIR) --clock-report $< --items 3,4,5

eco-fix-check: $(FIX_ECO_DIR)/final/clock_report.txt
	@status=0; \
	$(FIX_ECO_CHECK) --base-def $(BUILD)/wcb_eco/final/wcb.def --eco-def $(FIX_ECO_DIR)/final/wcb.def \
	  --signoff-dir $(ECO_FIX_SIGNOFF_DIR) --clock-report $< --items 3,4,5 || status=1; \
	$(FIX_ECO_CHECK) --base-def $(BUILD)/wcb/timing_eco/wcb.def --eco-def $(FIX_ECO_DIR)/final/wcb.def \
	  --signoff-dir $(ECO_FIX_SIGNOFF_DIR) --clock-report $< || status=1; \
	exit $$status

# the new flops join the nearest chain, so the chains' balance may differ by their number
FIX_ADDED_FLOPS = 34

# every chain runs through the new flops, none is listed as unscanned
fix-own-checks: fix
	@status=0; \
	for check in fix-check "check_floorplan_def FLOORPLAN_DEF=$(FIX_DIR)/final/wcb.def FLOORPLAN_ADDED_FLOPS=$(FIX_ADDED_FLOPS)" \
	  "scan-check NETLIST=$(FIX_DIR)/final/wcb.def CHECKS_DIR=$(BUILD)/checks-fix" \
	  "xprop-check XPROP_DESIGN=$(FIX_JSON) CHECKS_DIR=$(BUILD)/checks-fix" equiv-fix equiv-fix-layout; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status

eco-fix-own-checks: eco-fix
	@status=0; \
	for check in eco-fix-check \
	  "check_floorplan_def FLOORPLAN_DEF=$(FIX_ECO_DIR)/final/wcb.def FLOORPLAN_OPTIONS=--eco-settings=flow/eco_settings.tcl \
	  FLOORPLAN_ADDED_FLOPS=$(FIX_ADDED_FLOPS)" \
	  "scan-check NETLIST=$(FIX_ECO_DIR)/final/wcb.def CHECKS_DIR=$(BUILD)/checks-eco-fix" equiv-fix equiv-eco-fix-layout; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status

# the new cases of the fix testbench on the release RTL, which reads ID 0x57CB0100, so that only the drain timing is
# judged; the target fails while any case fails
FIX_RELEASE_DIR = $(FIX_DIR)/release

.PHONY: fix-cases-release
fix-cases-release: fix-src
	@mkdir -p $(FIX_RELEASE_DIR)
	@python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["bench"]["files"] = sys.argv[1:2]; \
	  design["bench"]["plusargs"] = [runs + " +id=57CB0100" for runs in sys.argv[2:]]; \
	  json.dump(design, open("$(FIX_RELEASE_DIR)/design.json.new", "w"), indent=2)' $(FIX_TB) $(FIX_CASE_RUNS)
	@if cmp -s $(FIX_RELEASE_DIR)/design.json.new $(FIX_RELEASE_DIR)/design.json; then rm $(FIX_RELEASE_DIR)/design.json.new; \
	  else mv $(FIX_RELEASE_DIR)/design.json.new $(FIX_RELEASE_DIR)/design.json; fi
	$(MAKE) --no-print-directory bench BENCH_JSON=$(FIX_RELEASE_DIR)/design.json BENCH_DIR=$(FIX_RELEASE_DIR)

# the fix testbench's due-line checker on the workload and the random runs of each level's RTL: the release
# RTL of wcb and wcb_eco, the metal revision's, the fix's (wcb_fix and wcb_eco_fix, and wcb_150 at its period)
# and the derivative's, each with its own ID
DUE_DIR ?= $(BUILD)/due_lines
DUE_RUNS = "+test=workload" "+test=random +seed=1" "+test=random +seed=2" "+test=backpressure +seed=3"
DUE_LEVELS = wcb wcb_metal wcb_fix wcb_150 wcb_m512

# level, design file that gives the period, ID, testbench
define due_design
	@mkdir -p $(DUE_DIR)/$(1)
	@python3 -c 'import json, sys; design = json.load(open("$(2)")); design["bench"]["files"] = sys.argv[2:3]; \
	  design["bench"]["plusargs"] = [runs + " +id=" + sys.argv[1] for runs in sys.argv[3:]]; \
	  json.dump(design, open("$(DUE_DIR)/$(1)/design.json.new", "w"), indent=2)' $(3) $(4) $(DUE_RUNS)
	@if cmp -s $(DUE_DIR)/$(1)/design.json.new $(DUE_DIR)/$(1)/design.json; then rm $(DUE_DIR)/$(1)/design.json.new; \
	  else mv $(DUE_DIR)/$(1)/design.json.new $(DUE_DIR)/$(1)/design.json; fi
endef

.PHONY: due-lines due-lines-wcb due-lines-wcb_metal due-lines-wcb_fix due-lines-wcb_150 due-lines-wcb_m512 due-lines-runs

due-lines:
	@failed=0; \
	for level in $(DUE_LEVELS); do \
	  $(MAKE) --no-print-directory due-lines-$$level > $(DUE_DIR)-$$level.log 2>&1 || failed=1; \
	  echo "== $$level"; grep -E '^(test=|total)' $(DUE_DIR)-$$level.log || tail -n 20 $(DUE_DIR)-$$level.log; \
	  grep -h 'line age:' $(DUE_DIR)/$$level/verilator-logs/*.log 2> /dev/null | sed 's/^NOTE /  /'; \
	done; \
	test $$failed -eq 0

due-lines-wcb: fix-src
	$(call due_design,wcb,design.json,57CB0100,$(FIX_TB))
	$(MAKE) --no-print-directory bench BENCH_JSON=$(DUE_DIR)/wcb/design.json BENCH_DIR=$(DUE_DIR)/wcb BENCH_FILES="$(FIX_TB)"

due-lines-wcb_metal: fix-src metal-src
	$(call due_design,wcb_metal,$(METAL_JSON),57CB0101,$(FIX_TB))
	$(MAKE) --no-print-directory bench BENCH_JSON=$(DUE_DIR)/wcb_metal/design.json BENCH_DIR=$(DUE_DIR)/wcb_metal \
	  BENCH_RTL="$(METAL_RTL)" BENCH_FILES="$(FIX_TB)"

due-lines-wcb_fix: fix-src
	$(call due_design,wcb_fix,$(FIX_JSON),57CB0102,$(FIX_TB))
	$(MAKE) --no-print-directory bench BENCH_JSON=$(DUE_DIR)/wcb_fix/design.json BENCH_DIR=$(DUE_DIR)/wcb_fix \
	  BENCH_RTL="$(FIX_RTL)" BENCH_FILES="$(FIX_TB)"

# the grade runs the fix's build at its own period
due-lines-wcb_150: fix-src
	test -x $(DUE_DIR)/wcb_fix/verilator/wcb_tb || $(MAKE) --no-print-directory due-lines-wcb_fix
	$(call due_design,wcb_150,$(GRADE_JSON),57CB0102,$(FIX_TB))
	$(MAKE) --no-print-directory due-lines-runs BENCH_JSON=$(DUE_DIR)/wcb_150/design.json BENCH_RTL="$(FIX_RTL)" \
	  BENCH_FILES="$(FIX_TB)" DUE_LEVEL=wcb_150

due-lines-runs:
	$(call bench_runs,$(DUE_DIR)/wcb_fix/verilator/$(BENCH_TOP),$(DUE_DIR)/$(DUE_LEVEL)/verilator-logs)

due-lines-wcb_m512: m512-src
	$(call due_design,wcb_m512,$(M512_JSON),57CB0102,$(M512_TB))
	$(MAKE) --no-print-directory bench BENCH_JSON=$(DUE_DIR)/wcb_m512/design.json BENCH_DIR=$(DUE_DIR)/wcb_m512 \
	  BENCH_RTL="$(M512_RTL)" BENCH_FILES="$(M512_TB)"

# deliberate fault: a TIMEOUT write, raised or lowered, that the tracker does not apply to the open lines. The
# due-line checker must stop the timeout run on the line left under 65535 after TIMEOUT is lowered to 50
CHANGE_FAULT_DIR ?= $(BUILD)/faults/timeout_change_ignored

.PHONY: timeout-change-fault timeout-faults
timeout-change-fault: fix-src
	rm -rf $(CHANGE_FAULT_DIR)
	mkdir -p $(CHANGE_FAULT_DIR)/src
	cp -r rtl $(CHANGE_FAULT_DIR)/src/
	patch -s -d $(CHANGE_FAULT_DIR)/src -p1 < tests/faults/timeout_change_ignored.patch
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = sys.argv[2:3]; design["bench"]["plusargs"] = ["+test=timeout +seed=8 +id=57CB0100"]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"))' $(CHANGE_FAULT_DIR)/src $(FIX_TB)
	-$(MAKE) --no-print-directory bench BENCH_JSON=$(CHANGE_FAULT_DIR)/src/design.json BENCH_DIR=$(CHANGE_FAULT_DIR)/tb \
	  BENCH_RTL="$(addprefix $(CHANGE_FAULT_DIR)/src/,$(BENCH_RTL))" BENCH_FILES="$(FIX_TB)"
	@log=$(CHANGE_FAULT_DIR)/tb/verilator-logs/test=timeout,seed=8,id=57CB0100.log; \
	late=$$(grep -m 1 -o 'line [0-9a-f]* opened at cycle [0-9]* under TIMEOUT [0-9]* and a TIMEOUT change, due at [0-9]*, has no AW [0-9]* cycles' \
	  $$log 2> /dev/null); \
	if [ -n "$$late" ] && ! grep -qx 'BENCH PASS' $$log; then \
	  echo "fault timeout_change_ignored: the timeout run failed on the due-line bound as required: $$late"; \
	else \
	  echo "fault timeout_change_ignored: the due-line checker did not stop the timeout run, see $$log"; exit 1; \
	fi

timeout-faults:
	@failed=0; \
	$(MAKE) --no-print-directory timeout-raise-fault 2>&1 | grep '^fault ' ; test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	$(MAKE) --no-print-directory timeout-change-fault 2>&1 | grep '^fault ' ; test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	test $$failed -eq 0
