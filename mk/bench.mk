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

# the directed cases of the line age beside the design file's runs, which sign-off holds to twelve, on every
# level's RTL under its own testbench and build: the base, the metal revision, the fix revisions (wcb_fix,
# wcb_eco_fix and, at 7.5 ns, wcb_150) and the derivative
CASE_RUNS = "+test=wrap +seed=8" "+test=wrap_three +seed=12" "+test=aw_hold +seed=13" "+test=aw_hold_long +seed=18" \
  "+test=timeout_zero +seed=14" "+test=timeout_one +seed=15" "+test=counter_wrap +seed=16" "+test=reset_held +seed=17"
CASE_LEVELS = wcb wcb_metal wcb_fix wcb_m512

# level's design file, folder of its bench build; the runs reuse that build
define case_runs
	@mkdir -p $(2)/cases
	@python3 -c 'import json, sys; design = json.load(open("$(1)")); design["bench"]["plusargs"] = sys.argv[1:]; \
	  json.dump(design, open("$(2)/cases/design.json.new", "w"), indent=2)' $(CASE_RUNS)
	@if cmp -s $(2)/cases/design.json.new $(2)/cases/design.json; then rm $(2)/cases/design.json.new; \
	  else mv $(2)/cases/design.json.new $(2)/cases/design.json; fi
	$(MAKE) --no-print-directory bench-case-runs BENCH_JSON=$(2)/cases/design.json CASE_BINARY=$(2)/verilator/$(BENCH_TOP) \
	  CASE_DIR=$(2)/cases/verilator-logs
endef

.PHONY: bench-cases bench-case-runs $(addprefix bench-cases-,$(CASE_LEVELS))

bench-cases:
	@failed=0; \
	for level in $(CASE_LEVELS); do \
	  echo "== $$level"; $(MAKE) --no-print-directory bench-cases-$$level || failed=1; \
	done; \
	test $$failed -eq 0

bench-case-runs:
	$(call bench_runs,$(CASE_BINARY),$(CASE_DIR))

bench-cases-wcb: bench-build
	$(call case_runs,design.json,$(BENCH_DIR))

bench-cases-wcb_metal: metal-src
	$(MAKE) --no-print-directory bench-build BENCH_JSON=$(METAL_JSON) BENCH_DIR=$(METAL_DIR)/tb BENCH_RTL="$(METAL_RTL)" \
	  BENCH_FILES="$(METAL_TB)"
	$(call case_runs,$(METAL_JSON),$(METAL_DIR)/tb)

bench-cases-wcb_fix: fix-src
	$(MAKE) --no-print-directory bench-build BENCH_JSON=$(FIX_JSON) BENCH_DIR=$(FIX_DIR)/tb BENCH_RTL="$(FIX_RTL)" \
	  BENCH_FILES="$(FIX_TB)"
	$(call case_runs,$(FIX_JSON),$(FIX_DIR)/tb)

bench-cases-wcb_m512: m512-src
	$(MAKE) --no-print-directory bench-build BENCH_JSON=$(M512_JSON) BENCH_DIR=$(M512_DIR)/tb BENCH_RTL="$(M512_RTL)" \
	  BENCH_FILES="$(M512_TB)"
	$(call case_runs,$(M512_JSON),$(M512_DIR)/tb)

# deliberate fault: a raised TIMEOUT that the tracker does not apply to the open lines. The raise case,
# alone and at the end of the timeout run, must fail on the fourth line, which leaves on the old value
RAISE_FAULT_DIR ?= $(BUILD)/faults/timeout_raise_ignored
RAISE_FAULT_RUNS = "+test=timeout_raise +seed=19" "+test=timeout +seed=8"

# a deliberate fault's runs: the RTL and testbench copied, the fault patched in and the given runs on it, whose
# result the caller reads (folder, patch, runs)
define fault_runs
	rm -rf $(1)
	mkdir -p $(1)/src
	cp -r rtl tb $(1)/src/
	patch -s -d $(1)/src -p1 < $(2)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["plusargs"] = sys.argv[2:]; json.dump(design, open(sys.argv[1] + "/design.json", "w"))' \
	  $(1)/src $(3)
	-$(MAKE) --no-print-directory bench BENCH_JSON=$(1)/src/design.json BENCH_DIR=$(1)/tb \
	  BENCH_RTL="$(addprefix $(1)/src/,$(BENCH_RTL))"
endef

.PHONY: timeout-raise-fault
timeout-raise-fault:
	$(call fault_runs,$(RAISE_FAULT_DIR),tests/faults/timeout_raise_ignored.patch,$(RAISE_FAULT_RUNS))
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

# deliberate fault: a TIMEOUT write, raised or lowered, that the tracker does not apply to the open lines. The
# due-line checker must stop the timeout run on the line left under 65535 after TIMEOUT is lowered to 50
CHANGE_FAULT_DIR ?= $(BUILD)/faults/timeout_change_ignored

.PHONY: timeout-change-fault timeout-faults
timeout-change-fault:
	$(call fault_runs,$(CHANGE_FAULT_DIR),tests/faults/timeout_change_ignored.patch,"+test=timeout +seed=8")
	@log=$(CHANGE_FAULT_DIR)/tb/verilator-logs/test=timeout,seed=8.log; \
	late=$$(grep -m 1 -o 'line [0-9a-f]* opened at cycle [0-9]* under TIMEOUT [0-9]* and a TIMEOUT change, due at [0-9]*, has no AW [0-9]* cycles' \
	  $$log 2> /dev/null); \
	if [ -n "$$late" ] && ! grep -qx 'BENCH PASS' $$log; then \
	  echo "fault timeout_change_ignored: the timeout run failed on the due-line bound as required: $$late"; \
	else \
	  echo "fault timeout_change_ignored: the due-line checker did not stop the timeout run, see $$log"; exit 1; \
	fi

timeout-faults:
	@failed=0; \
	$(MAKE) --no-print-directory timeout-raise-fault 2>&1 | grep '^fault ' ; test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	$(MAKE) --no-print-directory timeout-change-fault 2>&1 | grep '^fault ' ; test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	test $$failed -eq 0
