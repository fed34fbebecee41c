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

# the kit's extra DRC rules, left out of the main configuration at this size: a copy of it with them
# turned on, run on the drc check alone
DRC_EXTRA_DIR ?= $(BUILD)/signoff/drc-extra

.PHONY: drc-extra
drc-extra: layout-final
	mkdir -p $(DRC_EXTRA_DIR)-config
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/wcb.toml > $(DRC_EXTRA_DIR)-config/wcb.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)-config/wcb.toml
	signoff run $(DRC_EXTRA_DIR)-config/wcb.toml --only drc --out $(DRC_EXTRA_DIR) -j 2
