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

# the ECO's own checks: its clock report, outline and utilization, scan shift through its netlist,
# equivalence with the synthesized and the base netlists, and the ECO check, which reads the ECO's
# sign-off run
eco-own-checks: eco
	@status=0; \
	for check in eco-clock-report "check_floorplan_def FLOORPLAN_DEF=$(ECO_DIR)/final/wcb.def FLOORPLAN_OPTIONS=--eco-settings=flow/eco_settings.tcl" \
	  "scan-check NETLIST=$(ECO_DIR)/final/wcb.def CHECKS_DIR=$(BUILD)/checks-eco" equiv-eco eco-check; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status

FLOORPLAN_DEF ?= $(FINAL_DEF)
.PHONY: check_floorplan_def eco-own-checks
check_floorplan_def:
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --settings flow/settings.tcl $(FLOORPLAN_OPTIONS) \
	  $(addprefix --added-flops=,$(FLOORPLAN_ADDED_FLOPS))

# the seven levels from a clean checkout to GDS, then the command with the release bars on each, the
# kit's extra DRC rules where a GDS is new, and the own checks of each
SIGNOFF_FLAGS ?= --release
SIGNOFF_REVISIONS = wcb wcb_eco wcb_metal wcb_fix wcb_eco_fix wcb_150 wcb_m512
SIGNOFF_RUN_DIR_wcb = $(SIGNOFF_DIR)
SIGNOFF_RUN_DIR_wcb_eco = $(ECO_SIGNOFF_DIR)
SIGNOFF_RUN_DIR_wcb_metal = $(METAL_SIGNOFF_DIR)
SIGNOFF_RUN_DIR_wcb_fix = $(FIX_SIGNOFF_DIR)
SIGNOFF_RUN_DIR_wcb_eco_fix = $(ECO_FIX_SIGNOFF_DIR)
SIGNOFF_RUN_DIR_wcb_150 = $(GRADE_SIGNOFF_DIR)
SIGNOFF_RUN_DIR_wcb_m512 = $(BUILD)/signoff/wcb_m512
# the peak memory of every job, summed over its processes, goes to one file (scripts/memory_peak.py)
MEMORY_LOG = $(BUILD)/signoff/memory.txt
MEASURE = python3 scripts/memory_peak.py --out $(MEMORY_LOG) --name
# The schedule, within 48 GB and no swap. Runs 024 to 027 measured each kind of job, its processes
# summed (MEMORY_LOG): a layout up to 6.4 GB, one sign-off run with four threads 9.1 to 12.3 GB, and
# the kit's extra DRC rules on one GDS 8.5 to 9.1 GB, on one core for 84 to 88 minutes. The grade and
# the derivative are laid out first, side by side on their own cores, then the five released levels.
# The extra rules take too long to run here on every new GDS, so make drc-extra-all runs them apart,
# and each GDS is held by digest (scripts/gds_digest.py) to the run whose extra rules passed on it.
# The sign-off runs go three at a time, at most 3 x 12.3 = 37 GB, and the own checks follow one at a
# time (under 2 GB). The last line of the log gives make's exit status
SIGNOFF_PARALLEL ?= 3
SIGNOFF_RUN_THREADS ?= 4
OWN_CHECKS = own-checks eco-own-checks metal-own-checks fix-own-checks eco-fix-own-checks equiv-release-units grade-own-checks \
  m512-own-checks
SIGNOFF_LAYOUTS = layout-final eco metal fix eco-fix
# each level with the run whose extra DRC rules passed on a GDS equal to its own, and the digests of those
# GDS, which every run named here gave alike; a level left out has not had the extra rules on its layout
RELEASED_GDS_RUNS = wcb:032 wcb_eco:032 wcb_metal:035 wcb_fix:035 wcb_eco_fix:035 wcb_150:035 wcb_m512:035
RELEASED_GDS_DIGESTS = runs/035/gds-digests.txt
DRC_EXTRA_PARALLEL ?= 4

.PHONY: signoff signoff-runs released-gds-check $(addprefix signoff-run-,$(SIGNOFF_REVISIONS)) \
  $(addprefix drc-extra-run-,$(SIGNOFF_REVISIONS))
signoff:
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	$(MEASURE) layout-grade $(MAKE) --no-print-directory grade & grade=$$!; \
	$(MEASURE) layout-m512 $(MAKE) --no-print-directory m512 & m512=$$!; \
	wait $$grade || status=1; wait $$m512 || status=1; \
	if [ $$status != 0 ]; then echo "signoff: exit 1"; exit 1; fi; \
	for layout in $(SIGNOFF_LAYOUTS); do \
	  $(MEASURE) layout-$$layout $(MAKE) --no-print-directory $$layout || { status=1; break; }; \
	done; \
	if [ $$status = 0 ]; then \
	  $(MAKE) --no-print-directory signoff-pins || status=1; \
	  $(MAKE) --no-print-directory released-gds-check || status=1; \
	  $(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) signoff-runs || status=1; \
	fi; \
	for check in $(OWN_CHECKS); do \
	  $(MEASURE) own-$$check $(MAKE) --no-print-directory $$check || { echo "own checks $$check failed"; status=1; }; \
	done; \
	echo "signoff: exit $$status"; exit $$status

signoff-runs: $(addprefix signoff-run-,$(SIGNOFF_REVISIONS))

# each level's GDS against the run whose extra DRC rules passed on it. A level that differs from its
# run's GDS fails; a level without such a run is named, since its extra rules have not been run
released-gds-check:
	@mkdir -p $(BUILD)/signoff
	@status=0; for revision in $(SIGNOFF_REVISIONS); do \
	  entry=$$(echo " $(RELEASED_GDS_RUNS) " | grep -o " $$revision:[0-9]* " | tr -d ' '); \
	  if [ -z "$$entry" ]; then echo "extra DRC rules $$revision: not run on this layout (make drc-extra-all)"; continue; fi; \
	  run=$${entry#*:}; \
	  sed -e 's|  build/|  $(BUILD)/|' $(RELEASED_GDS_DIGESTS) | grep "  $(BUILD)/$$revision/[a-z_]*/wcb.gds$$" \
	    > $(BUILD)/signoff/gds-$$revision.txt \
	    || { echo "no digest of $$revision in $(RELEASED_GDS_DIGESTS)"; status=1; continue; }; \
	  if python3 scripts/gds_digest.py --check $(BUILD)/signoff/gds-$$revision.txt; then \
	    echo "extra DRC rules $$revision: GDS equal to run $$run's, whose extra rules passed; not run again"; \
	  else \
	    echo "extra DRC rules $$revision: GDS differs from run $$run's, on which they passed"; status=1; \
	  fi; \
	done; exit $$status

# the extra rules on the GDS of the given levels, DRC_EXTRA_PARALLEL at a time (one core and 9 GB each)
DRC_EXTRA_LEVELS ?= $(SIGNOFF_REVISIONS)
.PHONY: drc-extra-all
drc-extra-all:
	@mkdir -p $(BUILD)/signoff
	$(MAKE) --no-print-directory -j $(DRC_EXTRA_PARALLEL) $(addprefix drc-extra-run-,$(DRC_EXTRA_LEVELS))

# a level with rows in signoff/pending runs without the release bars, which allow nothing open, and
# passes only on SIGNOFF OPEN with a failure under each of its rows and none elsewhere
SIGNOFF_OPEN_LEVELS = $(sort $(shell sed -n 's/^\([a-z0-9_]*\):.*/\1/p' signoff/pending 2> /dev/null))

# no layout prerequisites here, so that runs side by side never rebuild the same file
$(addprefix signoff-run-,$(SIGNOFF_REVISIONS)): signoff-run-%:
	@mkdir -p $(BUILD)/signoff
	@start=$$(date +%s); status=0; \
	$(MEASURE) signoff-$* signoff run signoff/$*.toml --out $(SIGNOFF_RUN_DIR_$*) -j $(SIGNOFF_RUN_THREADS) \
	  $(if $(filter $*,$(SIGNOFF_OPEN_LEVELS)),,$(or $(SIGNOFF_FLAGS_$*),$(SIGNOFF_FLAGS))) \
	  > $(BUILD)/signoff/$*.log 2>&1 || status=1; \
	verdict=$$(grep '^SIGNOFF ' $(BUILD)/signoff/$*.log | tail -n 1); \
	$(if $(filter $*,$(SIGNOFF_OPEN_LEVELS)),python3 scripts/open_items.py --pending signoff/pending --level $* \
	  --report $(SIGNOFF_RUN_DIR_$*)/report.json || status=1;) \
	echo "signoff $*: $${verdict:-no verdict} after $$(( $$(date +%s) - start )) s"; exit $$status

$(addprefix drc-extra-run-,$(SIGNOFF_REVISIONS)): drc-extra-run-%:
	@start=$$(date +%s); status=0; \
	$(MEASURE) drc-extra-$* $(MAKE) --no-print-directory drc-extra-config DRC_EXTRA_REVISION=$* \
	  > $(BUILD)/signoff/drc-extra-$*.log 2>&1 \
	  || status=1; \
	echo "extra DRC rules $*: $$(tail -n 1 $(BUILD)/signoff/drc-extra-$*.log) after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# the kit's extra DRC rules, left out of the main configurations at this size: a copy of a revision's
# configuration with them turned on, run on the drc check alone
DRC_EXTRA_REVISION ?= wcb
DRC_EXTRA_DIR ?= $(BUILD)/signoff/drc-extra$(if $(filter-out wcb,$(DRC_EXTRA_REVISION)),-$(DRC_EXTRA_REVISION))
DRC_EXTRA_LAYOUT_wcb = layout-final
DRC_EXTRA_LAYOUT_wcb_eco = eco
DRC_EXTRA_LAYOUT_wcb_metal = metal
DRC_EXTRA_LAYOUT_wcb_fix = fix
DRC_EXTRA_LAYOUT_wcb_eco_fix = eco-fix
DRC_EXTRA_LAYOUT_wcb_150 = grade
DRC_EXTRA_LAYOUT_wcb_m512 = m512
DRC_EXTRA_THREADS ?= 1

.PHONY: drc-extra drc-extra-config
drc-extra: $(DRC_EXTRA_LAYOUT_$(DRC_EXTRA_REVISION))
	$(MAKE) --no-print-directory drc-extra-config

drc-extra-config:
	mkdir -p $(DRC_EXTRA_DIR)-config/signoff
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/wcb.common.toml > $(DRC_EXTRA_DIR)-config/signoff/wcb.common.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)-config/signoff/wcb.common.toml
	sed -e 's|"signoff/wcb.common.toml"|"$(DRC_EXTRA_DIR)-config/signoff/wcb.common.toml"|' \
	  signoff/$(DRC_EXTRA_REVISION).toml > $(DRC_EXTRA_DIR)-config/$(DRC_EXTRA_REVISION).toml
	grep -q '$(DRC_EXTRA_DIR)-config/signoff/wcb.common.toml' $(DRC_EXTRA_DIR)-config/$(DRC_EXTRA_REVISION).toml
	signoff run $(DRC_EXTRA_DIR)-config/$(DRC_EXTRA_REVISION).toml --only drc --out $(DRC_EXTRA_DIR) -j $(DRC_EXTRA_THREADS)

# the kit's density rules on a revision's GDS. The block carries no metal fill, which the top adds
# over the whole die, so its layers lie below their minimum densities; this target measures and
# tabulates them, and fails only where the kit's run or the table cannot be completed
DENSITY_REVISION ?= wcb
DENSITY_DIR ?= $(BUILD)/signoff/density-$(DENSITY_REVISION)
DENSITY_LAYOUT = $(if $(filter wcb_eco,$(DENSITY_REVISION)),eco,layout-final)
DENSITY_GDS = $(if $(filter wcb_eco,$(DENSITY_REVISION)),$(ECO_DIR)/final/wcb.gds,$(FINAL_DEF:.def=.gds))
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: density
density: $(DENSITY_LAYOUT)
	rm -rf $(DENSITY_DIR)
	mkdir -p $(DENSITY_DIR)
	-$(PYTHON_EXE) $(DENSITY_DECK) --path=$(abspath $(DENSITY_GDS)) --topcell=wcb --run_dir=$(abspath $(DENSITY_DIR))/run \
	  --density_only --density_thr=$(THREADS) > $(DENSITY_DIR)/run.log 2>&1
	python3 scripts/density_summary.py --log $(DENSITY_DIR)/run.log --gds $(DENSITY_GDS) --out $(DENSITY_DIR)/summary.txt
