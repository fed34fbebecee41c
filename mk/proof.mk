# the bank read's multicycle condition on wcb_m512, proved on the drain and the line buffer together, and the
# deliberate faults that the proof and the testbench must catch
PROOF_SOURCES = tests/proof/m512_read.sby tests/proof/wcb_m512_read_proof.sv tests/proof/proof_stubs.sv
PROOF_THREADS := $(shell t=$(THREADS); echo $$(( t < 4 ? t : 4 )))
PROOF_SECONDS ?= 900
PROOF_FAULT_DIR = $(M512_DIR)/faults

# fault name and the assertion that must fail with it
PROOF_FAULTS = m512_skip_beat:bank_read_spacing m512_early_capture:bank_capture_edge

.PHONY: m512-proof m512-proof-faults m512-capture-fault-bench m512-credit-fault

# sby in folder/proof on the sources in folder/src: folder, tasks; leaves sby.log there
define proof_run
	rm -rf $(1)/proof
	mkdir -p $(1)/proof
	cp $(PROOF_SOURCES) $(1)/proof/
	cd $(1)/proof && { timeout $(PROOF_SECONDS) sby -f -j $(PROOF_THREADS) m512_read.sby $(2) > sby.log 2>&1; \
	  echo $$? > sby.rc; }
	@grep -E '(summary: +(engine|successful|reached|failed)|DONE)' $(1)/proof/sby.log || true
endef

# a copy of the derivative's sources with one fault patch applied: name
define fault_copy
	rm -rf $(PROOF_FAULT_DIR)/$(1)/src
	mkdir -p $(PROOF_FAULT_DIR)/$(1)/src
	cp -r $(M512_SRC)/rtl $(M512_SRC)/tb $(PROOF_FAULT_DIR)/$(1)/src/
	patch -s -d $(PROOF_FAULT_DIR)/$(1)/src -p1 < tests/faults/$(1).patch
endef

# the workload alone on a fault copy: name; the log is folder/tb/verilator-logs/test=workload.log
define fault_workload
	python3 -c 'import json, sys; design = json.load(open("$(M512_JSON)")); design["bench"]["plusargs"] = ["+test=workload"]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $(PROOF_FAULT_DIR)/$(1)/design.json
	-$(MAKE) --no-print-directory bench BENCH_JSON=$(PROOF_FAULT_DIR)/$(1)/design.json BENCH_DIR=$(PROOF_FAULT_DIR)/$(1)/tb \
	  BENCH_RTL="$(patsubst $(M512_SRC)/%,$(PROOF_FAULT_DIR)/$(1)/src/%,$(M512_RTL))" \
	  BENCH_FILES="$(patsubst $(M512_SRC)/%,$(PROOF_FAULT_DIR)/$(1)/src/%,$(M512_TB))"
endef

# the prove task passes only on k-induction, and the cover task shows that the assumptions leave the
# tightest read spacing and back-to-back lines reachable
m512-proof: m512-src
	$(call proof_run,$(M512_DIR),prove cover)
	@failed=0; \
	for task in prove cover; do \
	  status=$$(cut -d ' ' -f 1 $(M512_DIR)/proof/m512_read_$$task/status 2> /dev/null); \
	  echo "m512 proof $$task: $${status:-no status}"; \
	  test "$$status" = PASS || failed=1; \
	done; \
	test "$$(cat $(M512_DIR)/proof/sby.rc)" = 0 || failed=1; \
	if [ $$failed -ne 0 ]; then echo "m512 proof failed, see $(M512_DIR)/proof/sby.log"; exit 1; fi

# each fault must end the proof in FAIL on its own assertion; an undecided or broken run is a miss
m512-proof-faults: m512-src
	@failed=0; \
	for fault in $(PROOF_FAULTS); do \
	  name=$${fault%%:*}; assertion=$${fault#*:}; \
	  $(MAKE) --no-print-directory m512-proof-fault-$$name > /dev/null 2>&1; \
	  log=$(PROOF_FAULT_DIR)/$$name/proof/sby.log; \
	  status=$$(cut -d ' ' -f 1 $(PROOF_FAULT_DIR)/$$name/proof/m512_read_fault/status 2> /dev/null); \
	  seen=$$(grep -o 'failed assertion [^ ]*' $$log 2> /dev/null | sed 's/.*\.//' | sort -u | tr '\n' ' '); \
	  if [ "$$status" = FAIL ] && echo " $$seen" | grep -q " $$assertion "; then \
	    echo "fault $$name: proof FAIL as required ($$seen)"; \
	  else \
	    echo "fault $$name: proof gave $${status:-no status}, failed: $${seen:-none}, required FAIL on $$assertion, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory m512-capture-fault-bench || failed=1; \
	$(MAKE) --no-print-directory m512-credit-fault || failed=1; \
	test $$failed -eq 0

m512-proof-fault-%: m512-src
	$(call fault_copy,$*)
	$(call proof_run,$(PROOF_FAULT_DIR)/$*,fault)

# the early capture must stop the workload on the testbench assertion bank_capture_edge
m512-capture-fault-bench: m512-src
	$(call fault_copy,m512_early_capture)
	$(call fault_workload,m512_early_capture)
	@log=$(PROOF_FAULT_DIR)/m512_early_capture/tb/verilator-logs/test=workload.log; \
	if [ -f $$log ] && grep -q 'bank_capture_edge' $$log && ! grep -qx 'BENCH PASS' $$log; then \
	  echo "fault m512_early_capture: workload stopped on $$(grep -m 1 -o '[^ ]*bank_capture_edge[^ ]*' $$log) as required"; \
	else \
	  echo "fault m512_early_capture: workload did not fail on bank_capture_edge, see $$log"; exit 1; \
	fi

# review finding D1: with six credits the seven-cycle loop carries six beats in seven cycles. The
# workload's ingress figure does not show it, since the 32-line buffer absorbs the drain's deficit over
# the measured window (1,066.7 MB/s with six credits as with seven); the drain falls behind, and the
# testbench's due-line bound must stop the run
m512-credit-fault: m512-src
	$(call fault_copy,m512_six_credits)
	$(call fault_workload,m512_six_credits)
	@log=$(PROOF_FAULT_DIR)/m512_six_credits/tb/verilator-logs/test=workload.log; \
	rate=$$(sed -n 's/^FIGURE ingress_mbps \([0-9.]*\)$$/\1/p' $$log 2> /dev/null | tail -n 1); \
	cycles=$$(sed -n 's/^FIGURE cycles \([0-9]*\)$$/\1/p' $$log 2> /dev/null | tail -n 1); \
	if [ -f $$log ] && grep -q 'has no AW' $$log && ! grep -qx 'BENCH PASS' $$log; then \
	  echo "fault m512_six_credits: workload stopped on the due-line bound ($$(grep -c 'has no AW' $$log) lines late,\
	 $${cycles:-no} cycles, ingress $${rate:-no figure} MB/s) as required"; \
	else \
	  echo "fault m512_six_credits: workload not stopped on the due-line bound, see $$log"; exit 1; \
	fi
