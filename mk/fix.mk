# the fix revisions: the patched RTL and testbench, built in a copy, and the two revisions that carry it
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

# the design file's runs on the patched RTL; the line-age cases run in make bench-cases
fix-bench: fix-src
	$(MAKE) --no-print-directory bench BENCH_JSON=$(FIX_JSON) BENCH_DIR=$(FIX_DIR)/tb BENCH_RTL="$(FIX_RTL)" \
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

fix-own-checks: fix
	@status=0; \
	for check in fix-check "check_floorplan_def FLOORPLAN_DEF=$(FIX_DIR)/final/wcb.def" \
	  "scan-check NETLIST=$(FIX_DIR)/final/wcb.def CHECKS_DIR=$(BUILD)/checks-fix" \
	  "xprop-check XPROP_DESIGN=$(FIX_JSON) CHECKS_DIR=$(BUILD)/checks-fix" equiv-fix equiv-fix-layout; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status

eco-fix-own-checks: eco-fix
	@status=0; \
	for check in eco-fix-check \
	  "check_floorplan_def FLOORPLAN_DEF=$(FIX_ECO_DIR)/final/wcb.def FLOORPLAN_OPTIONS=--eco-settings=flow/eco_settings.tcl" \
	  "scan-check NETLIST=$(FIX_ECO_DIR)/final/wcb.def CHECKS_DIR=$(BUILD)/checks-eco-fix" equiv-fix equiv-eco-fix-layout; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status
