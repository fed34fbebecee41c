# metal-only revision: the patched RTL and testbench, built in a copy
METAL_DIR ?= $(BUILD)/wcb_metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
METAL_JSON = eco/wcb_metal.json
METAL_DESIGN = python3 -c 'import json, sys; design = json.load(open("$(METAL_JSON)")); print(eval(sys.argv[1]))'

# the design file names the copy under build/, which moves with BUILD
METAL_RTL := $(patsubst build/%,$(BUILD)/%,$(shell $(METAL_DESIGN) '" ".join(design["files"])'))
METAL_TB := $(patsubst build/%,$(BUILD)/%,$(shell $(METAL_DESIGN) '" ".join(design["bench"]["files"])'))

.PHONY: metal-src metal-bench metal-synth

metal-src: $(METAL_SRC)/inputs.sha256

# the copy is made again only when rtl/, tb/ or a patch changes in content
$(METAL_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum rtl/*.sv tb/*.sv $(METAL_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(@D)/rtl $(@D)/tb && cp -r rtl tb $(@D)/ && \
	  for patch in $(METAL_PATCHES); do patch -s -d $(@D) -p1 < $$patch || exit 1; done && mv $@.new $@; fi

$(METAL_RTL) $(METAL_TB): $(METAL_SRC)/inputs.sha256

metal-bench: metal-src
	$(MAKE) --no-print-directory bench BENCH_JSON=$(METAL_JSON) BENCH_DIR=$(METAL_DIR)/tb BENCH_RTL="$(METAL_RTL)" \
	  BENCH_FILES="$(METAL_TB)"

metal-synth: metal-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_DIR)/synth SYNTH_RTL="$(METAL_RTL)"

# the metal revision's layout: the routed base with spare cells rewired
METAL_BASE := $(BUILD)/wcb/timing_eco
METAL_LIBERTY = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: metal metal-patch metal-signoff

metal-patch: $(METAL_DIR)/patch/patch.tcl

$(METAL_DIR)/patch/patch.tcl: $(METAL_BASE)/wcb.v $(METAL_BASE)/wcb.def scripts/metal_patch.py
	@mkdir -p $(@D)
	python3 scripts/metal_patch.py --netlist $(METAL_BASE)/wcb.v --def $(METAL_BASE)/wcb.def \
	  --liberty $(METAL_LIBERTY) --out $@.new --report $(@D)/patch.txt
	@mv $@.new $@

$(METAL_DIR)/final/inputs.sha: $(METAL_BASE)/wcb.def $(METAL_DIR)/patch/patch.tcl flow/metal_eco.tcl flow/scenes.tcl $(SDC_INPUTS) $(SDC_SHIFT) \
  $(LAYOUT_COMMON) mk/metal.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) && $(PNR_VERSION); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_DIR)/final/wcb.odb $(METAL_DIR)/final/wcb.def &: $(METAL_DIR)/final/inputs.sha
	@rm -f $(METAL_DIR)/final/wcb.odb $(METAL_DIR)/final/wcb.def
	@start=$$(date +%s); \
	  SDC_FUNC=$(SDC_FUNC) STAGE_DIR=$(METAL_DIR)/final FLOW_IN=$(METAL_BASE)/wcb.odb \
	  METAL_PATCH=$(METAL_DIR)/patch/patch.tcl \
	  $(PNR) -log $(METAL_DIR)/final/metal.log flow/metal_eco.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(METAL_DIR)/final/metal.log; exit 1; }; \
	  echo "metal: took $$(( $$(date +%s) - start )) s"
	@grep -h "^metal:" $(METAL_DIR)/final/metal.log || true

$(METAL_DIR)/final/wcb.gds: $(METAL_DIR)/final/wcb.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --out $@ > $(@D)/gds_merge.log 2>&1 \
	  || { tail -n 20 $(@D)/gds_merge.log; exit 1; }

metal: metal-src metal-synth $(METAL_DIR)/final/wcb.def $(METAL_DIR)/final/wcb.gds

METAL_SIGNOFF_DIR ?= $(BUILD)/signoff/wcb_metal
metal-signoff: metal metal-synth
	signoff run signoff/wcb_metal.toml --out $(METAL_SIGNOFF_DIR) -j $(THREADS)

# insertion delay and skew of clk_core with the new sinks
.PHONY: metal-clock-report equiv-metal metal-own-checks
metal-clock-report: $(METAL_DIR)/final/clock_report.txt

$(METAL_DIR)/final/clock_report.txt: $(METAL_DIR)/final/wcb.def scripts/clock_report.tcl $(SDC_INPUTS) $(SDC_SHIFT)
	LAYOUT_DEF=$< CLOCK_REPORT=$@.new SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
	  taskset -c $(PNR_CPUS) openroad -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/clock_report.tcl \
	  > $(@D)/clock_report.log 2>&1 || { tail -n 30 $(@D)/clock_report.log; exit 1; }
	@mv $@.new $@
	@cat $@

# the patched RTL against its synthesized netlist; sign-off carries the proof on to the layout
equiv-metal: metal-synth
	$(MAKE) --no-print-directory equiv SYNTH_RTL="$(METAL_RTL)" NETLIST=$(METAL_DIR)/synth/wcb.v \
	  EQUIV_STAGES=$(METAL_DIR)/synth/stages EQUIV_DIR=$(METAL_DIR)/equiv

# the metal revision's own checks: clock report, outline and utilization, scan shift through its
# netlist, the four-state reset check on the patched RTL and the equivalence above. The spare flops
# that the change clocks have no scan input, so the chains stay those of the base without them
metal-own-checks: metal
	@status=0; \
	for check in metal-clock-report "check_floorplan_def FLOORPLAN_DEF=$(METAL_DIR)/final/wcb.def" \
	  "scan-check NETLIST=$(METAL_DIR)/final/wcb.def CHECKS_DIR=$(BUILD)/checks-metal SCAN_UNSCANNED=spare_c*_dfrbp_*" \
	  "xprop-check XPROP_DESIGN=$(METAL_JSON) CHECKS_DIR=$(BUILD)/checks-metal" equiv-metal; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status
