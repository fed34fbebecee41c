# clock tree, repair, routing and the final database, each stage from the one before
# tracks of global-route overflow that the detailed router may start from. Placement plans on the
# layers that routing uses, and the global route of the base then leaves 31 tracks, horizontal on
# Metal3 at the mouth of channel B beside the column gap, and the derivative's 13, so the gate is
# 100. The grade has a gate of its own (mk/speed.mk)
export ROUTE_OVERFLOW_LIMIT ?= 100
ROUTE_INPUTS = flow/scenes.tcl flow/clock_balance.tcl $(SDC_INPUTS) $(SDC_SHIFT)
PYTHON_EXE ?= python3

.PHONY: cts cts_repair global_route detail_route final timing_eco layout-final clock_report extract

$(eval $(call layout_stage,cts,$(LAYOUT_DIR)/spares/wcb.def $(ROUTE_INPUTS),spares))
$(eval $(call layout_stage,cts_repair,$(LAYOUT_DIR)/cts/wcb.def $(ROUTE_INPUTS),cts))
$(eval $(call layout_stage,global_route,$(LAYOUT_DIR)/cts_repair/wcb.def $(ROUTE_INPUTS),cts_repair))
$(eval $(call layout_stage,detail_route,$(LAYOUT_DIR)/global_route/wcb.def $(ROUTE_INPUTS),global_route))
$(eval $(call layout_stage,final,$(LAYOUT_DIR)/detail_route/wcb.def $(ROUTE_INPUTS),detail_route))

# the sign-off's extraction of the routed database, which the last repair times on
EXTRACT_DIR = $(BUILD)/signoff/extract
EXTRACT_RUN = signoff run signoff/wcb.toml -D stage=final
$(EXTRACT_DIR)/parasitics/slow_1p08V_125C.spef: $(LAYOUT_DIR)/final/wcb.def $(LAYOUT_DIR)/final/wcb.gds
	$(EXTRACT_RUN) --only parasitics --out $(EXTRACT_DIR)
	test -s $(EXTRACT_DIR)/parasitics/fast_1p32V_m40C.spef
	test -s $(EXTRACT_DIR)/parasitics/typ_1p20V_25C.spef

extract: $(EXTRACT_DIR)/parasitics/slow_1p08V_125C.spef

export ECO_SPEF_DIR = $(EXTRACT_DIR)/parasitics
$(eval $(call layout_stage,timing_eco,$(LAYOUT_DIR)/final/wcb.def $(EXTRACT_DIR)/parasitics/slow_1p08V_125C.spef $(ROUTE_INPUTS),final))

$(LAYOUT_DIR)/%/wcb.gds: $(LAYOUT_DIR)/%/wcb.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --out $@ > $(@D)/gds_merge.log 2>&1 \
	  || { tail -n 20 $(@D)/gds_merge.log; exit 1; }

LAST_STAGE = timing_eco
layout-final: $(LAYOUT_DIR)/$(LAST_STAGE)/wcb.def $(LAYOUT_DIR)/$(LAST_STAGE)/wcb.gds

# insertion delay and skew of clk_core at every corner and mode
clock_report: $(LAYOUT_DIR)/$(LAST_STAGE)/clock_report.txt

$(LAYOUT_DIR)/$(LAST_STAGE)/clock_report.txt: $(LAYOUT_DIR)/$(LAST_STAGE)/wcb.def scripts/clock_report.tcl $(SDC_INPUTS) $(SDC_SHIFT)
	LAYOUT_DEF=$< CLOCK_REPORT=$@.new SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
	  taskset -c $(PNR_CPUS) openroad -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/clock_report.tcl \
	  > $(@D)/clock_report.log 2>&1 || { tail -n 30 $(@D)/clock_report.log; exit 1; }
	@mv $@.new $@
	@cat $@
