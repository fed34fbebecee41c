CHECKS_DIR ?= $(BUILD)/checks
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
# a derivative's further macros, by master name
CHECK_MACROS ?=
CHECK_LIBERTY = \
  $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
CHECK_MODELS = \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/verilog/$(macro).v) \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# the final layout unless NETLIST is given, since other stages default NETLIST to the synthesis netlist
SCAN_NETLIST = $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(BUILD)/wcb/$(LAST_STAGE)/wcb.def)

XPROP_DESIGN ?= design.json
SCAN_UNSCANNED ?=

.PHONY: scan-check xprop-check

scan-check:
	python3 scripts/scan_shift_check.py --netlist $(SCAN_NETLIST) --top wcb \
	  $(addprefix --liberty ,$(CHECK_LIBERTY)) --models $(CHECK_MODELS) \
	  --simulator "$(SCAN_SIM)" --out $(CHECKS_DIR)/scan \
	  --chain-clock 0-6=clk_core --chain-clock 7=clk_fabric --reset rst_core_n --reset rst_fabric_n \
	  --period 40 --timeout 3600 $(addprefix --unscanned ,$(SCAN_UNSCANNED))

xprop-check:
	python3 scripts/xprop_check.py --design $(XPROP_DESIGN) --bench tests/xprop/wcb_xprop_tb.sv \
	  --models $(CHECK_MODELS) --simulator "$(XPROP_SIM)" --include-option "$(XPROP_INCLUDE_OPTION)" \
	  --out $(CHECKS_DIR)/xprop --settle 3 --timeout 600
