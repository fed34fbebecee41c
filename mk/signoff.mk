FINAL_DEF = $(BUILD)/wcb/$(LAST_STAGE)/wcb.def
SIGNOFF_DIR ?= $(BUILD)/signoff/wcb

.PHONY: signoff own-checks check_final_floorplan

check_final_floorplan: layout-final
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --settings flow/settings.tcl

# the project's own checks, beside the sign-off command
own-checks: layout-final
	@status=0; \
	for check in clock_report check_final_floorplan scan-check xprop-check; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status

# every level from a clean checkout to GDS, then the command and the own checks
signoff: layout-final
	@status=0; \
	signoff run signoff/wcb.toml --out $(SIGNOFF_DIR) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
