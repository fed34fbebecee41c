# the 150 MHz speed grade wcb_150: the fix's function synthesized at 6.667 ns and laid out by the
# base's stage scripts in a folder of its own, on the base's outline and pins
GRADE_DIR ?= $(BUILD)/wcb_150
GRADE_SDC = constraints/wcb_150_func.sdc
GRADE_JSON = eco/wcb_150.json
GRADE_SIGNOFF_DIR ?= $(BUILD)/signoff/wcb_150
# the layout rules of mk/layout.mk and mk/route.mk, run on the grade's folder, netlist and constraints.
# The grade places no spare cells: it is laid out anew from its netlist, so a later change of it is a
# new layout too, and the base's spare rules (a cluster within 300 um of every cell, two among the
# fabric registers) do not carry over to another placement unchanged
# The grade's global route leaves 370 tracks of overflow, horizontal on Metal3 at the mouths of channels B
# and C on both sides of the column gap, where its clock tree stands at twice the base's density (72 and
# 76 clock buffers against 38 and 38, and 24 clock gates against 2 in channel C). The detailed router
# clears it with no violation, so its gate is 500
GRADE_ROUTE_OVERFLOW_LIMIT = 500
GRADE_MAKE = SPARE_CLUSTERS=0 ROUTE_OVERFLOW_LIMIT=$(GRADE_ROUTE_OVERFLOW_LIMIT) $(MAKE) --no-print-directory \
  LAYOUT_DIR=$(GRADE_DIR) LAYOUT_NETLIST=$(GRADE_DIR)/synth/wcb.v \
  SDC_FUNC=$(GRADE_SDC) EXTRACT_DIR=$(GRADE_DIR)/extract \
  EXTRACT_RUN="signoff run signoff/wcb_150.toml -D layout=$(GRADE_DIR)/final"

# the grade's second repair on the routed database, timed on sign-off's extraction of the first
GRADE_LAST_STAGE = grade_eco
GRADE_ECO_EXTRACT = $(GRADE_DIR)/extract-timing_eco
$(GRADE_ECO_EXTRACT)/parasitics/slow_1p08V_125C.spef: $(GRADE_DIR)/timing_eco/wcb.def $(GRADE_DIR)/timing_eco/wcb.gds
	signoff run signoff/wcb_150.toml -D layout=$(GRADE_DIR)/timing_eco --only parasitics --out $(GRADE_ECO_EXTRACT)
	test -s $(GRADE_ECO_EXTRACT)/parasitics/fast_1p32V_m40C.spef
	test -s $(GRADE_ECO_EXTRACT)/parasitics/typ_1p20V_25C.spef

ifeq ($(LAYOUT_DIR),$(GRADE_DIR))
$(eval $(call layout_stage,grade_eco,$(LAYOUT_DIR)/timing_eco/wcb.def $(GRADE_ECO_EXTRACT)/parasitics/slow_1p08V_125C.spef \
  $(ROUTE_INPUTS),timing_eco))
endif
# a variable of its own, since a target's variables would reach the stages before it too
export GRADE_SPEF_DIR = $(GRADE_ECO_EXTRACT)/parasitics

.PHONY: grade-synth grade-place grade-route grade grade-clock-report grade-signoff grade-early grade-bench

# the design file's runs at the grade's period, on the fix's RTL and bench build
grade-bench: fix-src
	$(MAKE) --no-print-directory bench-build BENCH_JSON=$(FIX_JSON) BENCH_DIR=$(FIX_DIR)/tb BENCH_RTL="$(FIX_RTL)" \
	  BENCH_FILES="$(FIX_TB)"
	$(MAKE) --no-print-directory bench-case-runs BENCH_JSON=$(GRADE_JSON) CASE_BINARY=$(FIX_DIR)/tb/verilator/$(BENCH_TOP) \
	  CASE_DIR=$(GRADE_DIR)/tb/verilator-logs

grade-synth: fix-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_RTL="$(FIX_RTL)" SYNTH_SDC=$(GRADE_SDC)

# placement to the spare cells, as the base's
grade-place: grade-synth
	$(GRADE_MAKE) place

# clock tree, repair and global route, where ideas are judged before detailed routing
grade-route: grade-synth
	$(GRADE_MAKE) global_route

grade: grade-synth
	$(GRADE_MAKE) layout-final LAST_STAGE=$(GRADE_LAST_STAGE)

grade-clock-report: grade
	$(GRADE_MAKE) clock_report LAST_STAGE=$(GRADE_LAST_STAGE)

grade-signoff: grade
	signoff run signoff/wcb_150.toml --out $(GRADE_SIGNOFF_DIR) -j $(THREADS)

# the grade's constraints and taps on its placed database, which CI runs
grade-early: grade-synth
	$(GRADE_MAKE) place_global
	signoff run signoff/wcb_150.toml --early $(GRADE_DIR)/place_global/wcb.def --out $(BUILD)/signoff/ci-early-150

# the budget before any change: the routed wcb_fix timed at the grade's period and port budgets,
# every corner, by sign-off's timing checks and by scripts/budget_paths.tcl, which lists each failing
# endpoint and sorts them into path classes with the worst path of each class stage by stage
GRADE_BUDGET_DIR ?= $(BUILD)/wcb_150/budget
GRADE_BUDGET_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: grade-budget
grade-budget: fix
	@mkdir -p $(GRADE_BUDGET_DIR)
	-signoff run signoff/wcb_150.toml -D layout=$(FIX_DIR)/final -D synth=$(FIX_DIR)/synth/wcb.v --only timing \
	  --out $(GRADE_BUDGET_DIR)/signoff -j $(THREADS) > $(GRADE_BUDGET_DIR)/signoff.log 2>&1
	grep -q "^SIGNOFF" $(GRADE_BUDGET_DIR)/signoff.log
	@for corner in $(GRADE_BUDGET_CORNERS); do \
	  test -s $(GRADE_BUDGET_DIR)/signoff/parasitics/$$corner.spef || exit 1; \
	  BUDGET_DEF=$(FIX_DIR)/final/wcb.def BUDGET_SPEF=$(GRADE_BUDGET_DIR)/signoff/parasitics/$$corner.spef \
	  BUDGET_CORNER=$${corner%%_*} BUDGET_SDC=$(GRADE_SDC) BUDGET_OUT=$(GRADE_BUDGET_DIR)/paths \
	  taskset -c $(PNR_CPUS) openroad -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/budget_paths.tcl \
	    > $(GRADE_BUDGET_DIR)/paths_$${corner%%_*}.log 2>&1 || { tail -n 20 $(GRADE_BUDGET_DIR)/paths_$${corner%%_*}.log; exit 1; }; \
	  grep "^budget:" $(GRADE_BUDGET_DIR)/paths_$${corner%%_*}.log; \
	done
	@grep -E "^(PASS|FAIL|SIGNOFF)|^ +fail" $(GRADE_BUDGET_DIR)/signoff.log
	@cat $(GRADE_BUDGET_DIR)/paths/slow_setup_classes.txt

# own checks of the grade: outline, utilization and chain balance, scan shift through its netlist, the
# four-state reset check, equivalence of the RTL with the synthesized netlist and of the layout with
# that netlist, the clock report, and the pin order held to the base's
GRADE_FINAL = $(GRADE_DIR)/$(GRADE_LAST_STAGE)
GRADE_CHECKS_DIR = $(BUILD)/checks-150

.PHONY: equiv-grade equiv-grade-layout grade-pin-order grade-own-checks

equiv-grade: grade-synth
	$(MAKE) --no-print-directory equiv SYNTH_RTL="$(FIX_RTL)" NETLIST=$(GRADE_DIR)/synth/wcb.v \
	  EQUIV_STAGES=$(GRADE_DIR)/synth/stages EQUIV_DIR=$(GRADE_DIR)/equiv

equiv-grade-layout: grade
	$(MAKE) --no-print-directory equiv-step GOLDEN=$(GRADE_DIR)/synth/wcb.v NETLIST=$(GRADE_FINAL)/wcb.v \
	  EQUIV_STEP_DIR=$(GRADE_DIR)/equiv-layout

# every line after the generator's header: edge, place, pin, layer and centre equal the base's
GRADE_PINS_BUILT ?= $(BUILD)/handoff/wcb_150/pins.txt
grade-pin-order: $(GRADE_PINS_BUILT)
	@test -s doc/pins/wcb.txt && test -s $(GRADE_PINS_BUILT)
	@if diff <(tail -n +2 doc/pins/wcb.txt) <(tail -n +2 $(GRADE_PINS_BUILT)) > $(GRADE_CHECKS_DIR)-pins.diff; then \
	  echo "pin order of wcb_150: $$(tail -n +3 $(GRADE_PINS_BUILT) | wc -l) pins equal to the base's"; \
	else echo "pin order of wcb_150 differs from the base's:"; head -n 20 $(GRADE_CHECKS_DIR)-pins.diff; exit 1; fi

grade-own-checks: grade
	@mkdir -p $(GRADE_CHECKS_DIR)
	@status=0; \
	for check in grade-clock-report "check_floorplan_def FLOORPLAN_DEF=$(GRADE_FINAL)/wcb.def" \
	  "scan-check NETLIST=$(GRADE_FINAL)/wcb.def CHECKS_DIR=$(GRADE_CHECKS_DIR)" \
	  "xprop-check XPROP_DESIGN=$(GRADE_JSON) CHECKS_DIR=$(GRADE_CHECKS_DIR)" equiv-grade equiv-grade-layout grade-pin-order; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status
