# SRAM macro power at the workload from clock edges counted on each revision's routed netlist
MACRO_POWER_DIR ?= $(BUILD)/macro_power
MACRO_POWER_NETLISTS ?= $(HANDOFF_DIR)
MACRO_POWER_SIGNOFF ?= $(BUILD)/signoff
MACRO_POWER_THREADS ?= 4
MACRO_POWER_TIMEOUT ?= 900
MACRO_POWER_CORNER = typ_1p20V_25C
MACRO_POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_POWER_MONITOR = scripts/power/wcb_macro_edges.sv

# a field of the design file that the revision's sign-off configuration names
macro_power_design = $(shell python3 -c 'import json, sys, tomllib; \
  design = json.load(open(tomllib.load(open("signoff/$(1).toml", "rb"))["design"])); print(eval(sys.argv[1]))' '$(2)')

MACRO_POWER_MASTERS = $(call macro_power_design,$*," ".join(design["macros"]))
MACRO_POWER_PERIOD = $(call macro_power_design,$*,design["clocks"][0]["period_ns"])

# the patched copies that a revision's testbench is read from
MACRO_POWER_SOURCE_wcb_metal = metal-src
MACRO_POWER_SOURCE_wcb_fix = fix-src
MACRO_POWER_SOURCE_wcb_eco_fix = fix-src
MACRO_POWER_SOURCE_wcb_150 = fix-src
MACRO_POWER_SOURCE_wcb_m512 = m512-src

# one revision: the workload on its netlist, its counts and its report; the rule is a pattern so that the
# revision list of mk/views.mk, which is read later, is needed only when the targets run
macro-power-%: $(MACRO_POWER_MONITOR) scripts/macro_power.py
	@$(MAKE) --no-print-directory -s $(MACRO_POWER_NETLISTS)/$*/wcb.v $(MACRO_POWER_SOURCE_$*)
	@rm -rf $(MACRO_POWER_DIR)/$*
	@mkdir -p $(MACRO_POWER_DIR)/$*
	@start=$$(date +%s.%N); \
	  timeout $(MACRO_POWER_TIMEOUT) $(MACRO_POWER_SIM) $(call macro_power_design,$*,design["bench"]["top"]) \
	  $(MACRO_POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(MACRO_POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(foreach master,$(MACRO_POWER_MASTERS),$(MACRO_POWER_KIT)/sg13g2_sram/verilog/$(master).v) \
	  $(MACRO_POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(MACRO_POWER_NETLISTS)/$*/wcb.v \
	  $(patsubst build/%,$(BUILD)/%,$(call macro_power_design,$*," ".join(design["bench"]["files"]))) \
	  $(MACRO_POWER_MONITOR) $(patsubst RM_IHPSG13_2P_%_c2_bm_bist,scripts/power/wcb_macro_edges_%.sv,$(MACRO_POWER_MASTERS)) \
	  $(call macro_power_design,$*,[entry for entry in design["bench"]["plusargs"] if entry.split()[0] == "+test=workload"][0]) \
	  +period_ns=$(MACRO_POWER_PERIOD) > $(MACRO_POWER_DIR)/$*/sim.log 2>&1 < /dev/null \
	  || { tail -n 20 $(MACRO_POWER_DIR)/$*/sim.log; echo "$*: the workload simulation failed"; exit 1; }; \
	  echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f\n", $$1 - $$2}' > $(MACRO_POWER_DIR)/$*/seconds.txt
	@grep -q '^BENCH PASS' $(MACRO_POWER_DIR)/$*/sim.log && ! grep -q 'BENCH FAIL' $(MACRO_POWER_DIR)/$*/sim.log \
	  || { grep -m 20 'ERROR\|BENCH' $(MACRO_POWER_DIR)/$*/sim.log; echo "$*: the workload did not pass on the netlist"; exit 1; }
	@grep '^MACRO_EDGES ' $(MACRO_POWER_DIR)/$*/sim.log > $(MACRO_POWER_DIR)/$*/counts.txt \
	  || { echo "$*: no macro counts in the simulation log"; exit 1; }
	@echo "$*: workload on the netlist at $(MACRO_POWER_PERIOD) ns in $$(cat $(MACRO_POWER_DIR)/$*/seconds.txt) s"
	python3 scripts/macro_power.py --level $* --counts $(MACRO_POWER_DIR)/$*/counts.txt \
	  $(foreach master,$(MACRO_POWER_MASTERS),--liberty $(MACRO_POWER_KIT)/sg13g2_sram/lib/$(master)_$(MACRO_POWER_CORNER).lib) \
	  --instances $(MACRO_POWER_SIGNOFF)/$*/power/instances.tsv --activity $(MACRO_POWER_SIGNOFF)/$*/activity/activity.tcl \
	  --seconds $(MACRO_POWER_DIR)/$*/seconds.txt --out $(MACRO_POWER_DIR)/$*/report.txt > /dev/null

# one level at a time, since each simulation takes the thread count of its own
.PHONY: macro-power macro-power-bad-input
macro-power:
	@status=0; for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory macro-power-$$revision || { echo "macro power of $$revision failed"; status=1; }; \
	done; test $$status -eq 0
	python3 scripts/macro_power.py --summary $(foreach revision,$(REVISIONS),$(MACRO_POWER_DIR)/$(revision)/report.json) \
	  --signoff-reports $(foreach revision,$(REVISIONS),$(MACRO_POWER_SIGNOFF)/$(revision)/report.json) --out $(MACRO_POWER_DIR)/summary.txt

# the report must refuse a count line cut short, a macro missing from the counts and a Liberty cut short
MACRO_POWER_BAD = $(MACRO_POWER_DIR)/bad-input
MACRO_POWER_LIBERTY_256 = $(MACRO_POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(MACRO_POWER_CORNER).lib
macro_power_refuse = if python3 scripts/macro_power.py --level wcb --counts $(1) --liberty $(2) \
  --instances $(MACRO_POWER_SIGNOFF)/wcb/power/instances.tsv --activity $(MACRO_POWER_SIGNOFF)/wcb/activity/activity.tcl \
  --out $(MACRO_POWER_BAD)/report.txt > /dev/null; then echo "accepted: $(3)"; status=1; else echo "refused, exit $$?: $(3)"; fi

macro-power-bad-input: macro-power-wcb
	@mkdir -p $(MACRO_POWER_BAD)
	head -c -300 $(MACRO_POWER_DIR)/wcb/counts.txt > $(MACRO_POWER_BAD)/truncated.txt
	grep -v 'u_linebuf\.u_map\.' $(MACRO_POWER_DIR)/wcb/counts.txt > $(MACRO_POWER_BAD)/no_map.txt
	head -n 1400 $(MACRO_POWER_LIBERTY_256) > $(MACRO_POWER_BAD)/truncated.lib
	@status=0; \
	  $(call macro_power_refuse,$(MACRO_POWER_BAD)/truncated.txt,$(MACRO_POWER_LIBERTY_256),count file with its last line cut short); \
	  $(call macro_power_refuse,$(MACRO_POWER_BAD)/no_map.txt,$(MACRO_POWER_LIBERTY_256),counts without the map macro); \
	  $(call macro_power_refuse,$(MACRO_POWER_DIR)/wcb/counts.txt,$(MACRO_POWER_BAD)/truncated.lib,Liberty cut at line 1400); \
	  test $$status -eq 0
