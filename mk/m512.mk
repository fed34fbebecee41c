# the derivative wcb_m512: the fix's function with its line buffer in four 512x32 macros, two 64-bit
# banks read in two cycles, on a smaller die (specification, section Derivative with 512-word macros)
M512_DIR ?= $(BUILD)/wcb_m512
M512_SRC = $(M512_DIR)/src
M512_PATCHES = eco/fix_rtl.patch eco/m512_rtl.patch $(wildcard eco/fix_tb.patch)
M512_JSON = eco/wcb_m512.json
M512_DESIGN = python3 -c 'import json, sys; design = json.load(open("$(M512_JSON)")); print(eval(sys.argv[1]))'
M512_RTL := $(patsubst build/%,$(BUILD)/%,$(shell $(M512_DESIGN) '" ".join(design["files"])'))
M512_TB := $(patsubst build/%,$(BUILD)/%,$(shell $(M512_DESIGN) '" ".join(design["bench"]["files"])'))
M512_SDC = constraints/wcb_m512_func.sdc
M512_MACRO_MASTER = RM_IHPSG13_2P_512x32_c2_bm_bist
# its own six threads and cores, so that it is built beside the speed grade and repeats exactly
M512_THREADS = 6
# synthesis weighs power: the derivative misses the base's power goal by its 512x32 macros, and this
# took 0.24 mW more off its clock tree and hold cells than the routed power repair alone (run 026)
M512_SYNTH_GOAL = power

.PHONY: m512-src m512-bench m512-synth

m512-src: $(M512_SRC)/inputs.sha256

# the copy is made again only when rtl/, tb/ or a patch changes in content
$(M512_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum rtl/*.sv tb/*.sv $(M512_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(@D)/rtl $(@D)/tb && cp -r rtl tb $(@D)/ && \
	  for patch in $(M512_PATCHES); do patch -s -d $(@D) -p1 < $$patch || exit 1; done && mv $@.new $@; fi

$(M512_RTL) $(M512_TB): $(M512_SRC)/inputs.sha256

# the design file's runs on the derivative's RTL; the line-age cases run in make bench-cases
m512-bench: m512-src
	$(MAKE) --no-print-directory bench BENCH_JSON=$(M512_JSON) BENCH_DIR=$(M512_DIR)/tb BENCH_RTL="$(M512_RTL)" \
	  BENCH_FILES="$(M512_TB)"

m512-synth: m512-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(M512_DIR)/synth SYNTH_RTL="$(M512_RTL)" SYNTH_SDC=$(M512_SDC) \
	  SYNTH_MACROS="$(M512_MACRO_MASTER)" SYNTH_GOAL=$(M512_SYNTH_GOAL) THREADS=$(M512_THREADS)

# the layout rules of mk/layout.mk and mk/route.mk on the derivative's folder, netlist, constraints and
# settings overlay
M512_SETTINGS = flow/wcb_m512.tcl
M512_CPUS ?= 8-13
M512_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(M512_DIR) LAYOUT_NETLIST=$(M512_DIR)/synth/wcb.v \
  PNR_THREADS=$(M512_THREADS) PNR_CPUS=$(M512_CPUS) \
  LAYOUT_SETTINGS=$(M512_SETTINGS) SDC_FUNC=$(M512_SDC) EXTRACT_DIR=$(M512_DIR)/extract \
  EXTRACT_RUN="signoff run signoff/wcb_m512.toml -D layout=$(M512_DIR)/final" \
  GRADE_SPEF_DIR=$(M512_ECO_EXTRACT)/parasitics
M512_LAST_STAGE = grade_eco
M512_FINAL = $(M512_DIR)/$(M512_LAST_STAGE)

# the speed grade's second routed repair (flow/grade_eco.tcl) on sign-off's extraction of the first,
# for power: cells on paths with 0.1 ns of slack to spare are made smaller, and hold cells that the
# routed tree no longer needs are taken out (0.10 mW on the first layout, run 026)
M512_ECO_EXTRACT = $(M512_DIR)/extract-timing_eco
$(M512_ECO_EXTRACT)/parasitics/slow_1p08V_125C.spef: $(M512_DIR)/timing_eco/wcb.def $(M512_DIR)/timing_eco/wcb.gds
	signoff run signoff/wcb_m512.toml -D layout=$(M512_DIR)/timing_eco --only parasitics --out $(M512_ECO_EXTRACT)
	test -s $(M512_ECO_EXTRACT)/parasitics/fast_1p32V_m40C.spef
	test -s $(M512_ECO_EXTRACT)/parasitics/typ_1p20V_25C.spef

ifeq ($(LAYOUT_DIR),$(M512_DIR))
$(eval $(call layout_stage,grade_eco,$(LAYOUT_DIR)/timing_eco/wcb.def $(M512_ECO_EXTRACT)/parasitics/slow_1p08V_125C.spef \
  flow/scenes.tcl flow/clock_balance.tcl $(SDC_INPUTS) $(SDC_SHIFT),timing_eco))
endif

.PHONY: m512-place m512-route m512 m512-clock-report m512-signoff m512-early

# placement to the spare cells, as the base's
m512-place: m512-synth
	$(M512_MAKE) place

# clock tree, repair and global route, where ideas are judged before detailed routing
m512-route: m512-synth
	$(M512_MAKE) global_route

m512: m512-synth
	$(M512_MAKE) layout-final LAST_STAGE=$(M512_LAST_STAGE)

m512-clock-report: m512
	$(M512_MAKE) clock_report LAST_STAGE=$(M512_LAST_STAGE)

m512-signoff: m512
	signoff run signoff/wcb_m512.toml --out $(BUILD)/signoff/wcb_m512 -j $(THREADS)

# the derivative's constraints and taps on its placed database, which CI runs
m512-early: m512-synth
	$(M512_MAKE) place_global
	signoff run signoff/wcb_m512.toml --early $(M512_DIR)/place_global/wcb.def --out $(BUILD)/signoff/ci-early-m512

# own checks of the derivative: outline, utilization and chain balance, scan shift through its netlist,
# the four-state reset check, equivalence of the RTL with the synthesized netlist and of the layout
# with that netlist, the units it leaves alone against the fix's, the clock report, the pin order, the
# feed points, and the proof of the two-cycle read with the faults that it and the testbench must catch
M512_CHECKS_DIR = $(BUILD)/checks-m512
# units proved one by one; the proof's job takes one clock and one reset, so wcb_regs, on both clocks,
# is held to the fix's by its text, as every file that the patch leaves alone is
M512_UNITS = wcb_ingress wcb_tracker wcb_read wcb_scoreboard
M512_CHANGED_FILES = wcb_sram_2p.sv wcb_linebuf.sv wcb_drain.sv wcb.sv

.PHONY: equiv-m512 equiv-m512-layout equiv-m512-units m512-pin-order m512-own-checks

equiv-m512: m512-synth
	$(MAKE) --no-print-directory equiv SYNTH_RTL="$(M512_RTL)" NETLIST=$(M512_DIR)/synth/wcb.v \
	  EQUIV_STAGES=$(M512_DIR)/synth/stages EQUIV_DIR=$(M512_DIR)/equiv EQUIV_MACROS=$(M512_MACRO_MASTER)

equiv-m512-layout: m512
	$(MAKE) --no-print-directory equiv-step GOLDEN=$(M512_DIR)/synth/wcb.v NETLIST=$(M512_FINAL)/wcb.v \
	  EQUIV_STEP_DIR=$(M512_DIR)/equiv-layout EQUIV_MACROS=$(M512_MACRO_MASTER)

# each unit that the derivative leaves alone, synthesized from its RTL and proved equal to the same unit
# of the fix
equiv-m512-units: m512-src fix-src
	@for file in $(filter-out $(M512_CHANGED_FILES),$(notdir $(M512_RTL))); do \
	  cmp -s $(M512_SRC)/rtl/$$file $(FIX_SRC)/rtl/$$file || { echo "$$file differs from the fix's"; exit 1; }; \
	done; echo "$(words $(filter-out $(M512_CHANGED_FILES),$(notdir $(M512_RTL)))) files the same as the fix's, byte for byte"
	$(MAKE) --no-print-directory equiv-release-units SYNTH_RTL="$(M512_RTL)" RELEASE_UNITS="$(M512_UNITS)" \
	  RELEASE_UNITS_FROM=$(FIX_SRC)/rtl RELEASE_UNITS_DIR=$(M512_DIR)/equiv-units

# the same pins on the same edges in the same order as the base's, spaced for the shorter edges
M512_PINS_BUILT ?= $(BUILD)/handoff/wcb_m512/pins.txt
m512-pin-order: $(M512_PINS_BUILT)
	@test -s doc/pins/wcb.txt && test -s $(M512_PINS_BUILT)
	@if diff <(tail -n +3 doc/pins/wcb.txt | cut -d " " -f 1-4) <(tail -n +3 $(M512_PINS_BUILT) | cut -d " " -f 1-4) \
	  > $(M512_CHECKS_DIR)-pins.diff; then \
	  echo "pin order of wcb_m512: $$(tail -n +3 $(M512_PINS_BUILT) | wc -l) pins in the base's edges and order"; \
	else echo "pin order of wcb_m512 differs from the base's:"; head -n 20 $(M512_CHECKS_DIR)-pins.diff; exit 1; fi

m512-own-checks: m512
	@mkdir -p $(M512_CHECKS_DIR)
	@status=0; \
	for check in m512-clock-report \
	  "check_floorplan_def FLOORPLAN_DEF=$(M512_FINAL)/wcb.def FLOORPLAN_OPTIONS=--settings=$(M512_SETTINGS)" \
	  "scan-check NETLIST=$(M512_FINAL)/wcb.def CHECKS_DIR=$(M512_CHECKS_DIR) CHECK_MACROS=$(M512_MACRO_MASTER)" \
	  "xprop-check XPROP_DESIGN=$(M512_JSON) CHECKS_DIR=$(M512_CHECKS_DIR) CHECK_MACROS=$(M512_MACRO_MASTER)" \
	  equiv-m512 equiv-m512-layout equiv-m512-units m512-pin-order m512-power-sources-check m512-proof m512-proof-faults; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status

# the feed points of sign-off's IR analysis, from the derivative's own TopMetal1 stripes; the committed
# file is held to the one built from the routed DEF
M512_POWER_SOURCES = signoff/wcb_m512.power.toml

.PHONY: m512-power-sources m512-power-sources-check
m512-power-sources: m512
	python3 scripts/power_sources.py --def $(M512_FINAL)/wcb.def --out $(M512_POWER_SOURCES) --name wcb_m512

m512-power-sources-check: m512
	@mkdir -p $(M512_CHECKS_DIR)
	python3 scripts/power_sources.py --def $(M512_FINAL)/wcb.def --out $(M512_CHECKS_DIR)/power_sources.toml --name wcb_m512
	@if cmp -s $(M512_POWER_SOURCES) $(M512_CHECKS_DIR)/power_sources.toml; then \
	  echo "feed points of wcb_m512: $(M512_POWER_SOURCES) equals the ones built from the routed DEF"; \
	else echo "feed points of wcb_m512 differ from $(M512_POWER_SOURCES)"; exit 1; fi

# the worst slow-corner path of each class on sign-off's extraction, stage by stage, with every endpoint
# within 0.5 ns of failing sorted into classes (scripts/budget_paths.tcl, scripts/path_excerpt.py)
M512_PATHS_DIR = $(M512_DIR)/paths

.PHONY: m512-paths
m512-paths:
	test -s $(BUILD)/signoff/wcb_m512/parasitics/slow_1p08V_125C.spef
	@mkdir -p $(M512_PATHS_DIR)
	LAYOUT_SETTINGS=$(M512_SETTINGS) BUDGET_DEF=$(M512_FINAL)/wcb.def \
	  BUDGET_SPEF=$(BUILD)/signoff/wcb_m512/parasitics/slow_1p08V_125C.spef BUDGET_CORNER=slow BUDGET_SDC=$(M512_SDC) \
	  BUDGET_OUT=$(M512_PATHS_DIR) BUDGET_SLACK_MAX=0.5 \
	  taskset -c $(M512_CPUS) openroad -no_init -no_splash -threads $(M512_THREADS) -exit scripts/budget_paths.tcl \
	  > $(M512_PATHS_DIR)/paths.log 2>&1 || { tail -n 20 $(M512_PATHS_DIR)/paths.log; exit 1; }
	grep "^budget:" $(M512_PATHS_DIR)/paths.log
	cat $(M512_PATHS_DIR)/slow_setup_classes.txt
	python3 scripts/path_excerpt.py $(M512_PATHS_DIR)/slow_setup_paths.rpt > $(M512_PATHS_DIR)/worst-paths-slow.txt
