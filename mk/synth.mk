SB_DEPTH ?= 48
SYNTH_DIR ?= $(BUILD)/wcb/synth
DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_RTL ?= $(DESIGN_RTL)
SYNTH_SDC ?= constraints/wcb_func.sdc
SYNTH_LIBRARIES = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
# a derivative's further macros, by master name, and what synthesis weighs beside the constraints
# (empty: the default balance)
SYNTH_MACROS ?=
SYNTH_GOAL ?=
SYNTH_INPUTS = design.json $(SYNTH_RTL) $(SYNTH_SDC) $(wildcard constraints/*.tcl) /opt/signoff/sdc.tcl \
  tools/synth.tcl tools/synth.mk mk/synth.mk $(SYNTH_LIBRARIES)

.PHONY: synth
synth: $(SYNTH_DIR)/wcb.v

# the stamp changes only when an input's content does, so touching a file does not rerun synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) $(foreach macro,$(SYNTH_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
	  && echo "SB_DEPTH=$(SB_DEPTH) SYNTH_GOAL=$(SYNTH_GOAL)" && $(SYNTH_VERSION); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/wcb.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(@D)/stages $(@D)/cells.txt $(@D)/excerpt.txt
	$(SYNTH_RUN) $(@D) $(THREADS) $(SB_DEPTH) $(SYNTH_SDC) $(SYNTH_RTL) > $(@D)/reports.txt 2> $(@D)/synth.log \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_MESSAGES) $(@D)/synth.log > $(@D)/excerpt.txt
	sed -n '/^cells /,/^peak memory/p' $(@D)/reports.txt >> $(@D)/excerpt.txt
	@cat $(@D)/excerpt.txt $(@D)/cells.txt

.PHONY: FORCE
FORCE:

EARLY_SYNTH_DIR ?= $(BUILD)/wcb/early-synth

.PHONY: early-synth
early-synth: $(SYNTH_DIR)/wcb.v
	signoff run signoff/wcb.toml --early $< --out $(EARLY_SYNTH_DIR)
