CELL_CLASSES_NETLIST ?= $(SYNTH_DIR)/wcb.v
CELL_CLASSES_DEF ?= $(BUILD)/wcb/$(LAST_STAGE)/wcb.def
# a derivative's further macros, by master name
CELL_CLASSES_MACROS ?=
CELL_CLASSES_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(foreach macro,$(CELL_CLASSES_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

.PHONY: cell-classes

# cells of the layout by origin against the synthesized netlist; fails on a cell that no class takes
cell-classes:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/cell_classes.py --netlist $(CELL_CLASSES_NETLIST) --def $(CELL_CLASSES_DEF) \
	  $(addprefix --lef ,$(CELL_CLASSES_LEF)) --out $(CHECKS_DIR)/cell_classes.txt
