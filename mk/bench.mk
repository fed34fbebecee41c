# testbench runs, with the sources, runs and clock period that design.json gives the sign-off
BENCH_JSON ?= design.json
BENCH_DIR ?= $(BUILD)/tb
BENCH_JOBS ?= $(shell t=$(THREADS); echo $$(( t < 4 ? t : 4 )))
BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS = \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_DESIGN = python3 -c 'import json, sys; design = json.load(open("$(BENCH_JSON)")); print(eval(sys.argv[1]))'
BENCH_RTL ?= $(shell $(BENCH_DESIGN) '" ".join(design["files"])')
BENCH_FILES := $(shell $(BENCH_DESIGN) '" ".join(design["bench"]["files"])')
BENCH_TOP := $(shell $(BENCH_DESIGN) 'design["bench"]["top"]')
BENCH_PERIOD := $(shell $(BENCH_DESIGN) 'design["clocks"][0]["period_ns"]')
BENCH_BINARY = $(BENCH_DIR)/verilator/$(BENCH_TOP)

# the reset runs repeat from random start states and from all ones
BENCH_START_TESTS ?= reset crossing

# run one command per plusargs entry: name, log, seconds, result; fails at the end if any run failed
define bench_runs
	@mkdir -p $(2)
	@$(BENCH_DESIGN) '"\n".join(design["bench"]["plusargs"])' > $(2)/runs.txt
	@failed=0; total=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed -e 's/+//g' -e 's/ /,/g'); \
	  start=$$(date +%s.%N); \
	  $(1) $$arguments +period_ns=$(BENCH_PERIOD) > $(2)/$$name.log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  last=$$(grep -v '^- ' $(2)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/$$name.log; then result=pass; \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-28s %7.2f s  %s  %s\n' "$$name" "$$seconds" "$$result" "$$(grep -h '^FIGURE' $(2)/$$name.log | tr '\n' ' ')"; \
	done < $(2)/runs.txt; \
	printf 'total %.2f s, %d failed\n' "$$total" "$$failed"; \
	test $$failed -eq 0
endef

.PHONY: bench bench-build bench-four-state bench-four-state-runs bench-four-state-starts

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_JSON)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module $(BENCH_TOP) \
	  -j $(BENCH_JOBS) -Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) \
	  > $(BENCH_DIR)/verilator.log 2>&1 || { tail -n 30 $(BENCH_DIR)/verilator.log; exit 1; }

bench: $(BENCH_BINARY)
	$(call bench_runs,$(BENCH_BINARY),$(BENCH_DIR)/verilator-logs)

bench-four-state:
	@status=0; $(MAKE) --no-print-directory bench-four-state-runs || status=1; \
	$(MAKE) --no-print-directory bench-four-state-starts || status=1; exit $$status

bench-four-state-runs:
	$(call bench_runs,$(BENCH_FOUR_STATE) $(BENCH_TOP) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES),$(BENCH_DIR)/four-state-logs)

bench-four-state-starts:
	@mkdir -p $(BENCH_DIR)/four-state-starts
	@$(BENCH_DESIGN) '"\n".join(a for a in design["bench"]["plusargs"] if a.split()[0][6:] in "$(BENCH_START_TESTS)".split())' \
	  > $(BENCH_DIR)/four-state-starts/runs.txt
	@failed=0; \
	while read -r arguments; do for start in $(BENCH_FOUR_STATE_STARTS); do \
	  name=$$(echo "$$arguments" | sed -e 's/+//g' -e 's/ /,/g'),start=$$(echo "$$start" | tr -d ':'); \
	  $(BENCH_FOUR_STATE) $(BENCH_TOP) $(call BENCH_FOUR_STATE_START,$$start) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) \
	    $$arguments +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/four-state-starts/$$name.log 2>&1 < /dev/null; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/four-state-starts/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/four-state-starts/$$name.log; then result=pass; \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-40s %s\n' "$$name" "$$result"; \
	done; done < $(BENCH_DIR)/four-state-starts/runs.txt; \
	test $$failed -eq 0

# the directed case that the release RTL fails, kept as a listed miss (README, Open): the age wrap V1,
# added to a copy of the testbench by a patch. The target fails while the miss stands
MISS_DIR ?= $(BUILD)/misses
MISS_PATCHES = $(wildcard tests/misses/*.patch)
MISS_RUNS = "+test=wrap +seed=8"

.PHONY: bench-misses
bench-misses:
	rm -rf $(MISS_DIR)
	mkdir -p $(MISS_DIR)/src
	cp -r tb $(MISS_DIR)/src/
	for patch in $(MISS_PATCHES); do patch -s -d $(MISS_DIR)/src -p1 < $$patch || exit 1; done
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["plusargs"] = sys.argv[2:]; json.dump(design, open(sys.argv[1] + "/design.json", "w"))' \
	  $(MISS_DIR)/src $(MISS_RUNS) > /dev/null
	$(MAKE) --no-print-directory bench BENCH_JSON=$(MISS_DIR)/src/design.json BENCH_DIR=$(MISS_DIR)/tb

# the listed misses of a patched level: its design file's period and the given sources, with the miss
# runs in place of the design file's (design file, folder, RTL, testbench, runs)
define level_misses
	@mkdir -p $(2)
	@python3 -c 'import json, sys; design = json.load(open("$(1)")); design["bench"]["plusargs"] = sys.argv[1:]; \
	  json.dump(design, open("$(2)/design.json.new", "w"), indent=2)' $(5)
	@if cmp -s $(2)/design.json.new $(2)/design.json; then rm $(2)/design.json.new; \
	  else mv $(2)/design.json.new $(2)/design.json; fi
	$(MAKE) --no-print-directory bench BENCH_JSON=$(2)/design.json BENCH_DIR=$(2) BENCH_RTL="$(3)" BENCH_FILES="$(4)"
endef

# deliberate fault: a raised TIMEOUT that the tracker does not apply to the open lines. The raise case,
# alone and at the end of the timeout run, must fail on the fourth line, which leaves on the old value
RAISE_FAULT_DIR ?= $(BUILD)/faults/timeout_raise_ignored
RAISE_FAULT_RUNS = "+test=timeout_raise +seed=19" "+test=timeout +seed=8"

.PHONY: timeout-raise-fault
timeout-raise-fault:
	rm -rf $(RAISE_FAULT_DIR)
	mkdir -p $(RAISE_FAULT_DIR)/src
	cp -r rtl tb $(RAISE_FAULT_DIR)/src/
	patch -s -d $(RAISE_FAULT_DIR)/src -p1 < tests/faults/timeout_raise_ignored.patch
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["plusargs"] = sys.argv[2:]; json.dump(design, open(sys.argv[1] + "/design.json", "w"))' \
	  $(RAISE_FAULT_DIR)/src $(RAISE_FAULT_RUNS)
	-$(MAKE) --no-print-directory bench BENCH_JSON=$(RAISE_FAULT_DIR)/src/design.json BENCH_DIR=$(RAISE_FAULT_DIR)/tb \
	  BENCH_RTL="$(addprefix $(RAISE_FAULT_DIR)/src/,$(BENCH_RTL))"
	@failed=0; \
	for run in test=timeout_raise,seed=19 test=timeout,seed=8; do \
	  log=$(RAISE_FAULT_DIR)/tb/verilator-logs/$$run.log; \
	  early=$$(grep -m 1 -o 'issued its AW [0-9]* cycles before its age reached TIMEOUT 1500' $$log 2> /dev/null); \
	  if [ -n "$$early" ] && ! grep -qx 'BENCH PASS' $$log; then \
	    echo "fault timeout_raise_ignored: $$run failed as required, a line $$early"; \
	  else \
	    echo "fault timeout_raise_ignored: $$run did not fail on a line leaving before the raised TIMEOUT, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
