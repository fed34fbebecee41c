CI_DIR ?= $(BUILD)/ci
PLACED_NETLIST = $(BUILD)/wcb/spares/wcb.v
PLACED_DEF = $(BUILD)/wcb/spares/wcb.def
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-model-tests ci-function ci-metal ci-fix ci-flow ci-equiv ci-early ci-grade ci-m512

ci-model-tests:
	python3 -m pytest -q tests

ci-function:
	signoff run signoff/wcb.toml --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-function

# the metal revision's patched RTL under its patched testbench
ci-metal:
	$(MAKE) metal-bench

# the fix revisions' RTL under their testbench, the line-age cases on every level's RTL, and the two
# TIMEOUT faults that the raise case and the due-line checker must catch
ci-fix:
	$(MAKE) fix-bench
	$(MAKE) bench-cases
	$(MAKE) timeout-faults

ci-flow: place check_floorplan

# the synthesized netlist against the RTL, then the placed one against the synthesized one
ci-equiv: ci-flow
	$(MAKE) equiv
	$(MAKE) equiv-step NETLIST=$(PLACED_NETLIST)

ci-early: ci-flow
	signoff run signoff/wcb.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/ci-early

# the 150 MHz grade's runs at its period, its synthesis, its layout through global placement and its
# constraints by --early
ci-grade:
	$(MAKE) grade-bench
	$(MAKE) grade-early

# the derivative's RTL under the fix's testbench, the proof of its two-cycle read, its synthesis, its
# layout through global placement and its constraints by --early
ci-m512:
	$(MAKE) m512-bench
	$(MAKE) m512-proof
	$(MAKE) m512-early

# every step runs even after a failure, and the tally closes the log
CI_STEPS = ci-model-tests ci-function ci-metal ci-fix ci-flow ci-equiv ci-early ci-grade ci-m512
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
