# power by unit, gate, register, macro port and clock level, from one sign-off folder and the RTL workload run
POWER_BUILD ?= $(BUILD)
POWER_SIGNOFF ?= $(POWER_BUILD)/signoff/wcb
POWER_DEF ?= $(POWER_BUILD)/wcb/$(LAST_STAGE)/wcb.def
POWER_DIR ?= $(BUILD)/power
POWER_OUT ?= $(POWER_DIR)/report

# an empty revision simulates the working tree, a commit simulates that commit's RTL and testbench
POWER_REVISION ?=
POWER_SOURCE = $(if $(POWER_REVISION),$(POWER_DIR)/source,.)
POWER_TRACE = scripts/power/wcb_power_trace.sv

.PHONY: power-analysis power-source

power-source:
	@rm -rf $(POWER_DIR)/source
	@mkdir -p $(POWER_DIR)/source
	$(if $(POWER_REVISION),git archive $(POWER_REVISION) rtl tb design.json | tar -x -C $(POWER_DIR)/source)

power-analysis: power-source
	@mkdir -p $(POWER_DIR)/sim
	cd $(POWER_SOURCE) && verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module $(BENCH_TOP) -j $(BENCH_JOBS) -Mdir $(POWER_DIR)/verilator -o $(BENCH_TOP) \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) $(CURDIR)/$(POWER_TRACE) \
	  > $(POWER_DIR)/verilator.log 2>&1 || { tail -n 30 $(POWER_DIR)/verilator.log; exit 1; }
	$(POWER_DIR)/verilator/$(BENCH_TOP) +verilator+seed+1 +test=workload +period_ns=$(BENCH_PERIOD) \
	  +power_vcd=$(POWER_DIR)/sim/workload.vcd > $(POWER_DIR)/sim/workload.log 2>&1 < /dev/null
	python3 scripts/power_analysis.py --signoff $(POWER_SIGNOFF) --def $(POWER_DEF) \
	  --vcd $(POWER_DIR)/sim/workload.vcd --bench-log $(POWER_DIR)/sim/workload.log --out $(POWER_OUT)
