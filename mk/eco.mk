# the ECO revision wcb_eco: axi pins on the east edge and raised port budgets, a script on the routed base
ECO_DIR := $(BUILD)/wcb_eco
ECO_BASE := $(BUILD)/wcb/timing_eco
ECO_SDC_FUNC ?= constraints/wcb_eco_func.sdc
ECO_SDC_SHIFT ?= constraints/wcb_shift.sdc
ECO_SDC_INPUTS = $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT) $(wildcard constraints/wcb_*.tcl)
ECO_COMMON := flow/common.tcl flow/settings.tcl flow/scenes.tcl flow/eco_common.tcl flow/eco_settings.tcl \
  tools/pnr.mk mk/eco.mk

.PHONY: eco eco-plan eco-ports eco-clock-report eco-signoff eco_pins eco_final

# stage NAME, inputs, database it starts from, more of its environment: as layout_stage, under the ECO's own folder
define eco_stage
$(ECO_DIR)/$(1)/inputs.sha: $(2) flow/eco_$(1).tcl $(ECO_COMMON) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) flow/eco_$(1).tcl $(ECO_COMMON) && $(PNR_VERSION); } > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_DIR)/$(1)/wcb.odb $(ECO_DIR)/$(1)/wcb.def &: $(ECO_DIR)/$(1)/inputs.sha
	@rm -f $(ECO_DIR)/$(1)/wcb.odb $(ECO_DIR)/$(1)/wcb.def
	@start=$$$$(date +%s); \
	  SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) STAGE_DIR=$(ECO_DIR)/$(1) FLOW_IN=$(3) $(4) \
	  $(PNR) -log $(ECO_DIR)/$(1)/$(1).log flow/eco_$(1).tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/$(1)/$(1).log; exit 1; }; \
	  echo "eco: $(1) took $$$$(( $$$$(date +%s) - start )) s"
	@grep -h "^eco:" $(ECO_DIR)/$(1)/$(1).log || true

eco_$(1): $(ECO_DIR)/$(1)/wcb.def
endef

# pins moved, port buffers beside them, changed nets routed again
$(eval $(call eco_stage,pins,$(ECO_BASE)/wcb.def $(ECO_SDC_INPUTS),$(ECO_BASE)/wcb.odb))

# sign-off's extraction of that stage, which the repair times on
ECO_EXTRACT_DIR = $(BUILD)/signoff/eco_extract
$(ECO_EXTRACT_DIR)/parasitics/slow_1p08V_125C.spef: $(ECO_DIR)/pins/wcb.def $(ECO_DIR)/pins/wcb.gds signoff/wcb_eco.toml
	signoff run signoff/wcb_eco.toml -D stage=pins --only parasitics --out $(ECO_EXTRACT_DIR)
	test -s $(ECO_EXTRACT_DIR)/parasitics/fast_1p32V_m40C.spef
	test -s $(ECO_EXTRACT_DIR)/parasitics/typ_1p20V_25C.spef

# repair on that extraction, fill and the final database
$(eval $(call eco_stage,final,$(ECO_DIR)/pins/wcb.def $(ECO_EXTRACT_DIR)/parasitics/slow_1p08V_125C.spef $(ECO_SDC_INPUTS),$(ECO_DIR)/pins/wcb.odb,ECO_SPEF_DIR=$(ECO_EXTRACT_DIR)/parasitics))

$(ECO_DIR)/%/wcb.gds: $(ECO_DIR)/%/wcb.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --out $@ > $(@D)/gds_merge.log 2>&1 \
	  || { tail -n 20 $(@D)/gds_merge.log; exit 1; }

eco: $(ECO_DIR)/final/wcb.def $(ECO_DIR)/final/wcb.gds

# port paths of the base at its sign-off extraction, with the ECO's budgets and the pins where they stand
BASE_EXTRACT_DIR = $(BUILD)/signoff/base_extract
$(BASE_EXTRACT_DIR)/parasitics/slow_1p08V_125C.spef: $(ECO_BASE)/wcb.def $(ECO_BASE)/wcb.gds
	signoff run signoff/wcb.toml --only parasitics --out $(BASE_EXTRACT_DIR)
	test -s $(BASE_EXTRACT_DIR)/parasitics/fast_1p32V_m40C.spef
	test -s $(BASE_EXTRACT_DIR)/parasitics/typ_1p20V_25C.spef

eco-plan: $(ECO_DIR)/plan/ports.rpt

$(ECO_DIR)/plan/ports.rpt: $(ECO_BASE)/wcb.odb $(BASE_EXTRACT_DIR)/parasitics/slow_1p08V_125C.spef flow/eco_plan.tcl \
  $(ECO_COMMON) $(ECO_SDC_INPUTS)
	@mkdir -p $(@D)
	SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) STAGE_DIR=$(@D) FLOW_IN=$(ECO_BASE)/wcb.odb \
	  ECO_SPEF_DIR=$(BASE_EXTRACT_DIR)/parasitics \
	  $(PNR) -log $(@D)/plan.log flow/eco_plan.tcl > /dev/null 2>&1 || { tail -n 20 $(@D)/plan.log; exit 1; }
	@cat $@

# the same report on the final ECO database at the extraction of its own sign-off run
ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/wcb_eco
eco-ports: $(ECO_DIR)/final_ports/ports.rpt

$(ECO_DIR)/final_ports/ports.rpt: $(ECO_DIR)/final/wcb.odb $(ECO_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
  flow/eco_plan.tcl $(ECO_COMMON) $(ECO_SDC_INPUTS)
	@mkdir -p $(@D)
	SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) STAGE_DIR=$(@D) FLOW_IN=$(ECO_DIR)/final/wcb.odb \
	  ECO_SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics \
	  $(PNR) -log $(@D)/plan.log flow/eco_plan.tcl > /dev/null 2>&1 || { tail -n 20 $(@D)/plan.log; exit 1; }
	@cat $@

# insertion delay and skew of clk_core on the ECO database
eco-clock-report: $(ECO_DIR)/final/clock_report.txt

$(ECO_DIR)/final/clock_report.txt: $(ECO_DIR)/final/wcb.def scripts/clock_report.tcl $(ECO_SDC_INPUTS)
	LAYOUT_DEF=$< CLOCK_REPORT=$@.new SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) \
	  taskset -c $(PNR_CPUS) openroad -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/clock_report.tcl \
	  > $(@D)/clock_report.log 2>&1 || { tail -n 30 $(@D)/clock_report.log; exit 1; }
	@mv $@.new $@
	@cat $@

eco-signoff: eco
	signoff run signoff/wcb_eco.toml --out $(ECO_SIGNOFF_DIR) -j $(THREADS)
