LAYOUT_DIR := $(BUILD)/wcb
LAYOUT_NETLIST ?= $(LAYOUT_DIR)/synth/wcb.v
SDC_FUNC ?= constraints/wcb_func.sdc
export SDC_SHIFT ?= constraints/wcb_shift.sdc
SDC_INPUTS = $(SDC_FUNC) $(wildcard $(dir $(SDC_FUNC))wcb_*.tcl)
# a derivative's settings overlay, which flow/settings.tcl sources last
export LAYOUT_SETTINGS ?=
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl $(LAYOUT_SETTINGS) tools/pnr.mk mk/layout.mk
LAYOUT_VIEWER = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(LAYOUT_DIR))/.xdg openroad -no_splash -exit

.PHONY: FORCE floorplan scan_swap pdn place_global scan_stitch spares place_detail place layout_image check_floorplan
FORCE:

# stage NAME, inputs, previous stage: a stage runs again only when the content of its inputs changes
define layout_stage
$(LAYOUT_DIR)/$(1)/inputs.sha: $(2) flow/$(1).tcl $(LAYOUT_COMMON) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) flow/$(1).tcl $(LAYOUT_COMMON) && $(PNR_VERSION); } > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1)/wcb.odb $(LAYOUT_DIR)/$(1)/wcb.def &: $(LAYOUT_DIR)/$(1)/inputs.sha
	@rm -f $(LAYOUT_DIR)/$(1)/wcb.odb $(LAYOUT_DIR)/$(1)/wcb.def
	@start=$$$$(date +%s); \
	  NETLIST=$(LAYOUT_NETLIST) SDC_FUNC=$(SDC_FUNC) STAGE_DIR=$(LAYOUT_DIR)/$(1) \
	  FLOW_IN=$(if $(3),$(LAYOUT_DIR)/$(3)/wcb.odb) \
	  $(PNR) -log $(LAYOUT_DIR)/$(1)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/$(1)/$(1).log; exit 1; }; \
	  echo "layout: $(1) took $$$$(( $$$$(date +%s) - start )) s"
	@grep -h "^$(1):" $(LAYOUT_DIR)/$(1)/$(1).log || true

$(1): $(LAYOUT_DIR)/$(1)/wcb.def
endef

$(eval $(call layout_stage,floorplan,$(LAYOUT_NETLIST),))
$(eval $(call layout_stage,scan_swap,$(LAYOUT_DIR)/floorplan/wcb.def,floorplan))
$(eval $(call layout_stage,pdn,$(LAYOUT_DIR)/scan_swap/wcb.def,scan_swap))
$(eval $(call layout_stage,place_global,$(LAYOUT_DIR)/pdn/wcb.def $(SDC_INPUTS),pdn))
$(eval $(call layout_stage,scan_stitch,$(LAYOUT_DIR)/place_global/wcb.def $(SDC_INPUTS) $(SDC_SHIFT),place_global))
$(eval $(call layout_stage,place_detail,$(LAYOUT_DIR)/scan_stitch/wcb.def $(SDC_INPUTS),scan_stitch))
$(eval $(call layout_stage,spares,$(LAYOUT_DIR)/place_detail/wcb.def $(SDC_INPUTS),place_detail))

# spare cells where they were placed, which every later stage and the ECO must keep
export SPARE_PLACES = $(abspath $(LAYOUT_DIR))/spares/spares.tsv

place: spares
	@grep -h "^worst slack\|^wns\|^tns\|^Design area" $(LAYOUT_DIR)/place_detail/timing.rpt

check_floorplan: $(LAYOUT_DIR)/spares/wcb.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl

layout_image: $(LAYOUT_DIR)/place_detail/wcb.jpg

$(LAYOUT_DIR)/place_detail/wcb.jpg: $(LAYOUT_DIR)/place_detail/wcb.def scripts/layout_image.tcl
	@mkdir -p -m 700 $(LAYOUT_DIR)/.xdg
	LAYOUT_DEF=$< LAYOUT_IMAGE=$(abspath $@) $(LAYOUT_VIEWER) scripts/layout_image.tcl > $(@D)/layout_image.log 2>&1
