# hand-off views of each revision, from its routed database
REVISIONS ?= wcb wcb_eco wcb_metal wcb_fix wcb_eco_fix wcb_150 wcb_m512
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_READER = taskset -c $(PNR_CPUS) openroad -no_init -no_splash -threads $(PNR_THREADS) -exit

# this file is read after layout.mk and route.mk, whose stage names the base revision's database takes
ifeq ($(LAST_STAGE),)
$(error views.mk is read before route.mk sets LAST_STAGE)
endif

# base revision
DATABASE_wcb ?= $(LAYOUT_DIR)/$(LAST_STAGE)/wcb
SDC_FUNC_wcb ?= constraints/wcb_func.sdc
SDC_SHIFT_wcb ?= constraints/wcb_shift.sdc
SIGNOFF_CONFIG_wcb ?= signoff/wcb.toml
SIGNOFF_VARS_wcb ?= -D stage=$(LAST_STAGE)

# eco revision
DATABASE_wcb_eco ?= $(BUILD)/wcb_eco/final/wcb
SDC_FUNC_wcb_eco ?= constraints/wcb_eco_func.sdc
SDC_SHIFT_wcb_eco ?= constraints/wcb_shift.sdc
SIGNOFF_CONFIG_wcb_eco ?= signoff/wcb_eco.toml
SIGNOFF_VARS_wcb_eco ?=

# metal revision
DATABASE_wcb_metal ?= $(BUILD)/wcb_metal/final/wcb
SDC_FUNC_wcb_metal ?= constraints/wcb_func.sdc
SDC_SHIFT_wcb_metal ?= constraints/wcb_shift.sdc
SIGNOFF_CONFIG_wcb_metal ?= signoff/wcb_metal.toml
SIGNOFF_VARS_wcb_metal ?=

# fix revisions
DATABASE_wcb_fix ?= $(BUILD)/wcb_fix/final/wcb
SDC_FUNC_wcb_fix ?= constraints/wcb_func.sdc
SDC_SHIFT_wcb_fix ?= constraints/wcb_shift.sdc
SIGNOFF_CONFIG_wcb_fix ?= signoff/wcb_fix.toml
SIGNOFF_VARS_wcb_fix ?=

DATABASE_wcb_eco_fix ?= $(BUILD)/wcb_eco_fix/final/wcb
SDC_FUNC_wcb_eco_fix ?= constraints/wcb_eco_func.sdc
SDC_SHIFT_wcb_eco_fix ?= constraints/wcb_shift.sdc
SIGNOFF_CONFIG_wcb_eco_fix ?= signoff/wcb_eco_fix.toml
SIGNOFF_VARS_wcb_eco_fix ?=

# the 150 MHz speed grade
DATABASE_wcb_150 ?= $(GRADE_DIR)/$(GRADE_LAST_STAGE)/wcb
SDC_FUNC_wcb_150 ?= $(GRADE_SDC)
SDC_SHIFT_wcb_150 ?= constraints/wcb_shift.sdc
SIGNOFF_CONFIG_wcb_150 ?= signoff/wcb_150.toml
SIGNOFF_VARS_wcb_150 ?= -D layout=$(GRADE_DIR)/$(GRADE_LAST_STAGE)

# the derivative with 512-word macros, whose scripts read its settings overlay
DATABASE_wcb_m512 ?= $(M512_FINAL)/wcb
SDC_FUNC_wcb_m512 ?= $(M512_SDC)
SDC_SHIFT_wcb_m512 ?= constraints/wcb_shift.sdc
SIGNOFF_CONFIG_wcb_m512 ?= signoff/wcb_m512.toml
SIGNOFF_VARS_wcb_m512 ?= -D layout=$(M512_FINAL)
LAYOUT_SETTINGS_wcb_m512 = $(M512_SETTINGS)

HANDOFF_GROUPS = gds lef liberty netlist spef sdc pin-order
HANDOFF_MODES = func shift
# the session that reads every SDC back runs on the slow libraries
HANDOFF_READ_CORNER = slow_1p08V_125C
INTERFACE_TIMER = taskset -c $(PNR_CPUS) sta -no_init -no_splash -threads $(PNR_THREADS) -exit

# revision NAME, mode, corner: the hand-off SDC with the port budgets' reference written in as the
# register that sign-off's procedure takes at that corner. The register nearest the mean clock arrival
# differs between corners, and in some released layouts none lies within 2 ps of the mean at all
# three. A plain timer's interface slacks on the hand-off views are held to the project's on the
# routed database.
handoff_mode_sdc = $(if $(filter func,$(2)),$(SDC_FUNC_$(1)),$(SDC_SHIFT_$(1)))
define handoff_sdc
HANDOFF_SDCS_$(1) += $(HANDOFF_DIR)/$(1)/wcb_$(2)_$(3).sdc
HANDOFF_SDC_PAIRS_$(1) += $(HANDOFF_WORK)/$(1)/sdc/project_$(2)_$(3).txt $(HANDOFF_WORK)/$(1)/sdc/handoff_$(2)_$(3).txt

$(HANDOFF_WORK)/$(1)/sdc/project_$(2)_$(3).txt: $(DATABASE_$(1)).def $(HANDOFF_DIR)/$(1)/wcb_$(3).spef $(call handoff_mode_sdc,$(1),$(2)) \
  $(wildcard $(dir $(call handoff_mode_sdc,$(1),$(2)))wcb_*.tcl) scripts/interface_timing.tcl flow/settings.tcl $(LAYOUT_SETTINGS_$(1))
	@mkdir -p $$(@D)
	LAYOUT_SETTINGS=$(LAYOUT_SETTINGS_$(1)) TIMING_SIDE=project TIMING_CORNER=$(3) TIMING_DEF=$(DATABASE_$(1)).def \
	  TIMING_SPEF=$(HANDOFF_DIR)/$(1)/wcb_$(3).spef TIMING_SDC=$(call handoff_mode_sdc,$(1),$(2)) TIMING_OUT=$$@.new \
	  $(VIEW_READER) scripts/interface_timing.tcl > $$(@D)/project_$(2)_$(3).log 2>&1 \
	  || { tail -n 20 $$(@D)/project_$(2)_$(3).log; exit 1; }
	@mv $$@.new $$@

$(HANDOFF_WORK)/$(1)/sdc/references_$(2)_$(3).txt: $(HANDOFF_WORK)/$(1)/sdc/project_$(2)_$(3).txt scripts/handoff_references.py
	python3 scripts/handoff_references.py $(3)=$$< --out $$@ > /dev/null

$(HANDOFF_DIR)/$(1)/wcb_$(2)_$(3).sdc: $(call handoff_mode_sdc,$(1),$(2)) $(wildcard $(dir $(call handoff_mode_sdc,$(1),$(2)))wcb_*.tcl) \
  $(HANDOFF_WORK)/$(1)/sdc/references_$(2)_$(3).txt scripts/sdc_inline.py
	@mkdir -p $$(@D)
	python3 scripts/sdc_inline.py $(call handoff_mode_sdc,$(1),$(2)) --references $(HANDOFF_WORK)/$(1)/sdc/references_$(2)_$(3).txt --out $$@

$(HANDOFF_WORK)/$(1)/sdc/handoff_$(2)_$(3).txt: $(HANDOFF_DIR)/$(1)/wcb.v $(HANDOFF_DIR)/$(1)/wcb_$(3).spef \
  $(HANDOFF_DIR)/$(1)/wcb_$(2)_$(3).sdc $(HANDOFF_WORK)/$(1)/sdc/project_$(2)_$(3).txt scripts/interface_timing.tcl
	TIMING_SIDE=handoff TIMING_CORNER=$(3) TIMING_TOP=wcb TIMING_NETLIST=$(HANDOFF_DIR)/$(1)/wcb.v \
	  TIMING_LIBERTY="$$$$(awk '$$$$1 == "library" {print $$$$2}' $(HANDOFF_WORK)/$(1)/sdc/project_$(2)_$(3).txt)" \
	  TIMING_SPEF=$(HANDOFF_DIR)/$(1)/wcb_$(3).spef TIMING_SDC=$(HANDOFF_DIR)/$(1)/wcb_$(2)_$(3).sdc TIMING_OUT=$$@.new \
	  $(INTERFACE_TIMER) scripts/interface_timing.tcl > $$(@D)/handoff_$(2)_$(3).log 2>&1 \
	  || { tail -n 20 $$(@D)/handoff_$(2)_$(3).log; exit 1; }
	@mv $$@.new $$@
endef
.PHONY: handoff update-pin-order $(addprefix handoff-,$(HANDOFF_GROUPS))

# revision NAME: every view in $(HANDOFF_DIR)/NAME, work files and logs in $(HANDOFF_WORK)/NAME
# the timing views are written from the functional constraints without their driving cell, which a
# view would otherwise count into every arc from an input, the clock's included, and with the
# corner's reference registers written in
define handoff_revision
.PRECIOUS: $(HANDOFF_WORK)/$(1)/view_constraints_%.sdc
$(HANDOFF_WORK)/$(1)/view_constraints_%.sdc: $(SDC_FUNC_$(1)) $(wildcard $(dir $(SDC_FUNC_$(1)))wcb_*.tcl) \
  $(HANDOFF_WORK)/$(1)/sdc/references_func_%.txt scripts/sdc_inline.py
	@mkdir -p $$(@D)
	python3 scripts/sdc_inline.py $$< --without-driving-cell --references $(HANDOFF_WORK)/$(1)/sdc/references_func_$$*.txt --out $$@

$(HANDOFF_DIR)/$(1)/wcb.gds: $(DATABASE_$(1)).gds
	@mkdir -p $$(@D)
	cp $$< $$@

# sign-off's own extraction, so that the SPEF is the one that sign-off timed
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/extract/parasitics/$(corner).spef) &: \
  $(DATABASE_$(1)).def $(DATABASE_$(1)).gds $(SIGNOFF_CONFIG_$(1))
	@mkdir -p $(HANDOFF_WORK)/$(1)
	taskset -c $(PNR_CPUS) signoff run $(SIGNOFF_CONFIG_$(1)) $(SIGNOFF_VARS_$(1)) --only parasitics \
	  --out $(HANDOFF_WORK)/$(1)/extract -j $(THREADS) > $(HANDOFF_WORK)/$(1)/extract.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1)/extract.log; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  test -s $(HANDOFF_WORK)/$(1)/extract/parasitics/$$$$corner.spef || { echo "no SPEF for $$$$corner"; exit 1; }; \
	done

$(HANDOFF_DIR)/$(1)/wcb_%.spef: $(HANDOFF_WORK)/$(1)/extract/parasitics/%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# one corner a session, from the view SDC, which has no driving cell
$(HANDOFF_DIR)/$(1)/wcb_%.lib: $(HANDOFF_WORK)/$(1)/extract/parasitics/%.spef $(DATABASE_$(1)).odb \
  $(HANDOFF_WORK)/$(1)/view_constraints_%.sdc flow/view_timing.tcl flow/settings.tcl $(LAYOUT_SETTINGS_$(1))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	LAYOUT_SETTINGS=$(LAYOUT_SETTINGS_$(1)) VIEW_CORNER=$$* VIEW_DB=$(DATABASE_$(1)).odb VIEW_SDC=$(HANDOFF_WORK)/$(1)/view_constraints_$$*.sdc VIEW_SPEF=$$< \
	  VIEW_LIBRARY=$(1)_$$* VIEW_LIBERTY=$$@ \
	  $(PNR) -log $(HANDOFF_WORK)/$(1)/liberty_$$*.log flow/view_timing.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1)/liberty_$$*.log; rm -f $$@; exit 1; }

$(HANDOFF_DIR)/$(1)/wcb.lef $(HANDOFF_DIR)/$(1)/wcb.v $(HANDOFF_DIR)/$(1)/wcb_physical.v &: \
  $(DATABASE_$(1)).odb flow/view_abstract.tcl flow/settings.tcl $(LAYOUT_SETTINGS_$(1))
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	LAYOUT_SETTINGS=$(LAYOUT_SETTINGS_$(1)) VIEW_DB=$(DATABASE_$(1)).odb VIEW_LEF=$(HANDOFF_DIR)/$(1)/wcb.lef \
	  VIEW_NETLIST=$(HANDOFF_DIR)/$(1)/wcb.v VIEW_PHYSICAL_NETLIST=$(HANDOFF_DIR)/$(1)/wcb_physical.v \
	  $(PNR) -log $(HANDOFF_WORK)/$(1)/abstract.log flow/view_abstract.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1)/abstract.log; exit 1; }

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(1),$(mode),$(corner)))))

# the plain timer's interface slacks against the project's, every mode and corner
$(HANDOFF_WORK)/$(1)/sdc_check.txt: $$(HANDOFF_SDC_PAIRS_$(1)) $$(HANDOFF_SDCS_$(1)) scripts/handoff_sdc_check.py
	python3 scripts/handoff_sdc_check.py $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  --pair $(mode) $(corner) $(HANDOFF_WORK)/$(1)/sdc/project_$(mode)_$(corner).txt $(HANDOFF_WORK)/$(1)/sdc/handoff_$(mode)_$(corner).txt)) \
	  --sdc $$(HANDOFF_SDCS_$(1)) --out $$@.new || { mv $$@.new $$@.failed; exit 1; }
	@mv $$@.new $$@

$(HANDOFF_DIR)/$(1)/pins.txt: $(DATABASE_$(1)).def scripts/pin_order.py
	@mkdir -p $$(@D)
	python3 scripts/pin_order.py --def $$< --revision $(1) --out $$@

HANDOFF_VIEWS_$(1) = $(addprefix $(HANDOFF_DIR)/$(1)/,wcb.gds wcb.lef wcb.v wcb_physical.v pins.txt \
  $(foreach corner,$(HANDOFF_CORNERS),wcb_$(corner).lib wcb_$(corner).spef)) $$(HANDOFF_SDCS_$(1))

# the views read back in fresh sessions and held to the DEF and to each other
$(HANDOFF_WORK)/$(1)/check.txt: $$(HANDOFF_VIEWS_$(1)) $(DATABASE_$(1)).def $(SDC_FUNC_$(1)) $(SDC_SHIFT_$(1)) $(HANDOFF_WORK)/$(1)/view_constraints_$(HANDOFF_READ_CORNER).sdc \
  scripts/view_pins.tcl scripts/view_sdc_modes.tcl scripts/check_views.py scripts/sdc_inline.py
	@mkdir -p $$(@D)
	VIEW_LEF=$(HANDOFF_DIR)/$(1)/wcb.lef VIEW_CELL=wcb VIEW_PINS=$$(@D)/view_pins.txt \
	  VIEW_LIBERTY="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/wcb_$(corner).lib)" \
	  $(VIEW_READER) scripts/view_pins.tcl > $$(@D)/view_pins.log 2>&1 \
	  || { tail -n 20 $$(@D)/view_pins.log; exit 1; }
	LAYOUT_SETTINGS=$(LAYOUT_SETTINGS_$(1)) VIEW_DB=$(DATABASE_$(1)).odb VIEW_WORK=$$(@D) VIEW_SDC_MODES="func $(SDC_FUNC_$(1)) view $(HANDOFF_WORK)/$(1)/view_constraints_$(HANDOFF_READ_CORNER).sdc \
	  shift $(SDC_SHIFT_$(1)) handoff_func $(HANDOFF_DIR)/$(1)/wcb_func_$(HANDOFF_READ_CORNER).sdc \
	  handoff_shift $(HANDOFF_DIR)/$(1)/wcb_shift_$(HANDOFF_READ_CORNER).sdc" \
	  $(PNR) -log $$(@D)/view_sdc_modes.log scripts/view_sdc_modes.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $$(@D)/view_sdc_modes.log; exit 1; }
	python3 scripts/sdc_inline.py $(HANDOFF_WORK)/$(1)/view_constraints_$(HANDOFF_READ_CORNER).sdc --out $$(@D)/view.sdc
	python3 scripts/check_views.py --def $(DATABASE_$(1)).def --pins $$(@D)/view_pins.txt \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/wcb_$(corner).lib) \
	  --view-sdc $$(@D)/view.sdc --read $$(@D) --out $$@.new
	@mv $$@.new $$@
endef

# targets of revision NAME, alone and by view
define handoff_targets
.PHONY: handoff-$(1)
handoff-$(1): $$(HANDOFF_VIEWS_$(1)) $(HANDOFF_WORK)/$(1)/check.txt $(HANDOFF_WORK)/$(1)/sdc_check.txt

handoff-gds: $(HANDOFF_DIR)/$(1)/wcb.gds
handoff-lef: $(HANDOFF_DIR)/$(1)/wcb.lef
handoff-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/wcb_$(corner).lib)
handoff-netlist: $(HANDOFF_DIR)/$(1)/wcb.v $(HANDOFF_DIR)/$(1)/wcb_physical.v
handoff-spef: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/wcb_$(corner).spef)
handoff-sdc: $$(HANDOFF_SDCS_$(1)) $(HANDOFF_WORK)/$(1)/sdc_check.txt
handoff-pin-order: $(HANDOFF_DIR)/$(1)/pins.txt
endef

# the base revision's rules stand in any case, for the pin order that sign-off compares
$(foreach revision,$(sort wcb $(REVISIONS)),$(eval $(call handoff_revision,$(revision))))
$(foreach revision,$(REVISIONS),$(eval $(call handoff_targets,$(revision))))

handoff: $(addprefix handoff-,$(REVISIONS))

# the SDC check must fail on a hand-off SDC with one port budget 0.1 ns off
HANDOFF_FAULT_REVISION ?= wcb
HANDOFF_FAULT_CORNER = $(HANDOFF_READ_CORNER)
HANDOFF_FAULT_DIR = $(HANDOFF_WORK)/sdc_fault
.PHONY: handoff-sdc-fault
handoff-sdc-fault: $(HANDOFF_WORK)/$(HANDOFF_FAULT_REVISION)/sdc_check.txt
	@mkdir -p $(HANDOFF_FAULT_DIR)
	awk '/^set tlp_delay / && !done {$$3 = $$3 + 0.1; done = 1} {print}' \
	  $(HANDOFF_DIR)/$(HANDOFF_FAULT_REVISION)/wcb_func_$(HANDOFF_FAULT_CORNER).sdc > $(HANDOFF_FAULT_DIR)/wcb_func.sdc
	@diff $(HANDOFF_DIR)/$(HANDOFF_FAULT_REVISION)/wcb_func_$(HANDOFF_FAULT_CORNER).sdc $(HANDOFF_FAULT_DIR)/wcb_func.sdc \
	  | grep -c '^>' | grep -qx 1 || { echo "handoff-sdc-fault: not exactly one budget changed"; exit 1; }
	TIMING_SIDE=handoff TIMING_CORNER=$(HANDOFF_FAULT_CORNER) TIMING_TOP=wcb TIMING_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_FAULT_REVISION)/wcb.v \
	  TIMING_LIBERTY="$$(awk '$$1 == "library" {print $$2}' $(HANDOFF_WORK)/$(HANDOFF_FAULT_REVISION)/sdc/project_func_$(HANDOFF_FAULT_CORNER).txt)" \
	  TIMING_SPEF=$(HANDOFF_DIR)/$(HANDOFF_FAULT_REVISION)/wcb_$(HANDOFF_FAULT_CORNER).spef TIMING_SDC=$(HANDOFF_FAULT_DIR)/wcb_func.sdc \
	  TIMING_OUT=$(HANDOFF_FAULT_DIR)/handoff.txt $(INTERFACE_TIMER) scripts/interface_timing.tcl > $(HANDOFF_FAULT_DIR)/handoff.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_FAULT_DIR)/handoff.log; exit 1; }
	@if python3 scripts/handoff_sdc_check.py --pair func $(HANDOFF_FAULT_CORNER) \
	  $(HANDOFF_WORK)/$(HANDOFF_FAULT_REVISION)/sdc/project_func_$(HANDOFF_FAULT_CORNER).txt $(HANDOFF_FAULT_DIR)/handoff.txt \
	  --sdc $(HANDOFF_FAULT_DIR)/wcb_func.sdc --out $(HANDOFF_FAULT_DIR)/check.txt; then \
	  echo "handoff-sdc-fault: the check passed a budget 0.1 ns off"; exit 1; \
	else \
	  grep FAIL $(HANDOFF_FAULT_DIR)/check.txt; echo "handoff-sdc-fault: the check failed on the changed budget, as it must"; \
	fi

# the committed pin order of each revision, taken from its last build
update-pin-order: handoff-pin-order
	@mkdir -p doc/pins
	$(foreach revision,$(REVISIONS),cp $(HANDOFF_DIR)/$(revision)/pins.txt doc/pins/$(revision).txt;)

# sign-off compares the committed pin order with the built one; make signoff builds these once the
# layouts stand
.PHONY: signoff-pins
signoff-pins: $(foreach revision,$(SIGNOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/pins.txt)
