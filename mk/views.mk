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
SDC_VIEW_wcb ?= $(HANDOFF_WORK)/wcb/view_constraints.sdc
SIGNOFF_CONFIG_wcb ?= signoff/wcb.toml
SIGNOFF_VARS_wcb ?= -D stage=$(LAST_STAGE)

# eco revision
DATABASE_wcb_eco ?= $(BUILD)/wcb_eco/final/wcb
SDC_FUNC_wcb_eco ?= constraints/wcb_eco_func.sdc
SDC_SHIFT_wcb_eco ?= constraints/wcb_shift.sdc
SDC_VIEW_wcb_eco ?= $(HANDOFF_WORK)/wcb_eco/view_constraints.sdc
SIGNOFF_CONFIG_wcb_eco ?= signoff/wcb_eco.toml
SIGNOFF_VARS_wcb_eco ?=

# metal revision
DATABASE_wcb_metal ?= $(BUILD)/wcb_metal/final/wcb
SDC_FUNC_wcb_metal ?= constraints/wcb_func.sdc
SDC_SHIFT_wcb_metal ?= constraints/wcb_shift.sdc
SDC_VIEW_wcb_metal ?= $(HANDOFF_WORK)/wcb_metal/view_constraints.sdc
SIGNOFF_CONFIG_wcb_metal ?= signoff/wcb_metal.toml
SIGNOFF_VARS_wcb_metal ?=

# fix revisions
DATABASE_wcb_fix ?= $(BUILD)/wcb_fix/final/wcb
SDC_FUNC_wcb_fix ?= constraints/wcb_func.sdc
SDC_SHIFT_wcb_fix ?= constraints/wcb_shift.sdc
SDC_VIEW_wcb_fix ?= $(HANDOFF_WORK)/wcb_fix/view_constraints.sdc
SIGNOFF_CONFIG_wcb_fix ?= signoff/wcb_fix.toml
SIGNOFF_VARS_wcb_fix ?=

DATABASE_wcb_eco_fix ?= $(BUILD)/wcb_eco_fix/final/wcb
SDC_FUNC_wcb_eco_fix ?= constraints/wcb_eco_func.sdc
SDC_SHIFT_wcb_eco_fix ?= constraints/wcb_shift.sdc
SDC_VIEW_wcb_eco_fix ?= $(HANDOFF_WORK)/wcb_eco_fix/view_constraints.sdc
SIGNOFF_CONFIG_wcb_eco_fix ?= signoff/wcb_eco_fix.toml
SIGNOFF_VARS_wcb_eco_fix ?=

# the 150 MHz speed grade
DATABASE_wcb_150 ?= $(GRADE_DIR)/$(GRADE_LAST_STAGE)/wcb
SDC_FUNC_wcb_150 ?= $(GRADE_SDC)
SDC_SHIFT_wcb_150 ?= constraints/wcb_shift.sdc
SDC_VIEW_wcb_150 ?= $(HANDOFF_WORK)/wcb_150/view_constraints.sdc
SIGNOFF_CONFIG_wcb_150 ?= signoff/wcb_150.toml
SIGNOFF_VARS_wcb_150 ?= -D layout=$(GRADE_DIR)/$(GRADE_LAST_STAGE)

# the derivative with 512-word macros, whose scripts read its settings overlay
DATABASE_wcb_m512 ?= $(M512_FINAL)/wcb
SDC_FUNC_wcb_m512 ?= $(M512_SDC)
SDC_SHIFT_wcb_m512 ?= constraints/wcb_shift.sdc
SDC_VIEW_wcb_m512 ?= $(HANDOFF_WORK)/wcb_m512/view_constraints.sdc
SIGNOFF_CONFIG_wcb_m512 ?= signoff/wcb_m512.toml
SIGNOFF_VARS_wcb_m512 ?= -D layout=$(M512_FINAL)
LAYOUT_SETTINGS_wcb_m512 = $(M512_SETTINGS)

HANDOFF_GROUPS = gds lef liberty netlist spef sdc pin-order
.PHONY: handoff update-pin-order $(addprefix handoff-,$(HANDOFF_GROUPS))

# revision NAME: every view in $(HANDOFF_DIR)/NAME, work files and logs in $(HANDOFF_WORK)/NAME
# the timing views are written from the functional constraints without their driving cell, which a
# view would otherwise count into every arc from an input, the clock's included
define handoff_revision
$(SDC_VIEW_$(1)): $(SDC_FUNC_$(1)) $(wildcard $(dir $(SDC_FUNC_$(1)))wcb_*.tcl) scripts/sdc_inline.py
	@mkdir -p $$(@D)
	python3 scripts/sdc_inline.py $$< --without-driving-cell --out $$@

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
  $(SDC_VIEW_$(1)) flow/view_timing.tcl flow/settings.tcl $(LAYOUT_SETTINGS_$(1))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	LAYOUT_SETTINGS=$(LAYOUT_SETTINGS_$(1)) VIEW_CORNER=$$* VIEW_DB=$(DATABASE_$(1)).odb VIEW_SDC=$(SDC_VIEW_$(1)) VIEW_SPEF=$$< \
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

$(HANDOFF_DIR)/$(1)/wcb_func.sdc: $(SDC_FUNC_$(1)) $(wildcard $(dir $(SDC_FUNC_$(1)))wcb_*.tcl) scripts/sdc_inline.py
	@mkdir -p $$(@D)
	python3 scripts/sdc_inline.py $$< --out $$@

$(HANDOFF_DIR)/$(1)/wcb_shift.sdc: $(SDC_SHIFT_$(1)) $(wildcard $(dir $(SDC_SHIFT_$(1)))wcb_*.tcl) scripts/sdc_inline.py
	@mkdir -p $$(@D)
	python3 scripts/sdc_inline.py $$< --out $$@

$(HANDOFF_DIR)/$(1)/pins.txt: $(DATABASE_$(1)).def scripts/pin_order.py
	@mkdir -p $$(@D)
	python3 scripts/pin_order.py --def $$< --revision $(1) --out $$@

HANDOFF_VIEWS_$(1) = $(addprefix $(HANDOFF_DIR)/$(1)/,wcb.gds wcb.lef wcb.v wcb_physical.v wcb_func.sdc wcb_shift.sdc pins.txt \
  $(foreach corner,$(HANDOFF_CORNERS),wcb_$(corner).lib wcb_$(corner).spef))

# the views read back in fresh sessions and held to the DEF and to each other
$(HANDOFF_WORK)/$(1)/check.txt: $$(HANDOFF_VIEWS_$(1)) $(DATABASE_$(1)).def $(SDC_FUNC_$(1)) $(SDC_SHIFT_$(1)) $(SDC_VIEW_$(1)) \
  scripts/view_pins.tcl scripts/view_sdc_modes.tcl scripts/check_views.py scripts/sdc_inline.py
	@mkdir -p $$(@D)
	VIEW_LEF=$(HANDOFF_DIR)/$(1)/wcb.lef VIEW_CELL=wcb VIEW_PINS=$$(@D)/view_pins.txt \
	  VIEW_LIBERTY="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/wcb_$(corner).lib)" \
	  $(VIEW_READER) scripts/view_pins.tcl > $$(@D)/view_pins.log 2>&1 \
	  || { tail -n 20 $$(@D)/view_pins.log; exit 1; }
	LAYOUT_SETTINGS=$(LAYOUT_SETTINGS_$(1)) VIEW_DB=$(DATABASE_$(1)).odb VIEW_WORK=$$(@D) VIEW_SDC_MODES="func $(SDC_FUNC_$(1)) view $(SDC_VIEW_$(1)) \
	  shift $(SDC_SHIFT_$(1)) handoff_func $(HANDOFF_DIR)/$(1)/wcb_func.sdc handoff_shift $(HANDOFF_DIR)/$(1)/wcb_shift.sdc" \
	  $(PNR) -log $$(@D)/view_sdc_modes.log scripts/view_sdc_modes.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $$(@D)/view_sdc_modes.log; exit 1; }
	python3 scripts/sdc_inline.py $(SDC_VIEW_$(1)) --out $$(@D)/view.sdc
	python3 scripts/check_views.py --def $(DATABASE_$(1)).def --pins $$(@D)/view_pins.txt \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/wcb_$(corner).lib) \
	  --view-sdc $$(@D)/view.sdc --read $$(@D) --out $$@.new
	@mv $$@.new $$@
endef

# targets of revision NAME, alone and by view
define handoff_targets
.PHONY: handoff-$(1)
handoff-$(1): $$(HANDOFF_VIEWS_$(1)) $(HANDOFF_WORK)/$(1)/check.txt

handoff-gds: $(HANDOFF_DIR)/$(1)/wcb.gds
handoff-lef: $(HANDOFF_DIR)/$(1)/wcb.lef
handoff-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/wcb_$(corner).lib)
handoff-netlist: $(HANDOFF_DIR)/$(1)/wcb.v $(HANDOFF_DIR)/$(1)/wcb_physical.v
handoff-spef: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/wcb_$(corner).spef)
handoff-sdc: $(HANDOFF_DIR)/$(1)/wcb_func.sdc $(HANDOFF_DIR)/$(1)/wcb_shift.sdc
handoff-pin-order: $(HANDOFF_DIR)/$(1)/pins.txt
endef

# the base revision's rules stand in any case, for the pin order that sign-off compares
$(foreach revision,$(sort wcb $(REVISIONS)),$(eval $(call handoff_revision,$(revision))))
$(foreach revision,$(REVISIONS),$(eval $(call handoff_targets,$(revision))))

handoff: $(addprefix handoff-,$(REVISIONS))

# the committed pin order of each revision, taken from its last build
update-pin-order: handoff-pin-order
	@mkdir -p doc/pins
	$(foreach revision,$(REVISIONS),cp $(HANDOFF_DIR)/$(revision)/pins.txt doc/pins/$(revision).txt;)

# sign-off compares the committed pin order with the built one; make signoff builds these once the
# layouts stand
.PHONY: signoff-pins
signoff-pins: $(foreach revision,$(SIGNOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/pins.txt)
