# pictures of the routed layouts, for runs/
.PHONY: layout-images

$(BUILD)/%/wcb.jpg: $(BUILD)/%/wcb.def scripts/layout_image.tcl
	@mkdir -p -m 700 $(LAYOUT_DIR)/.xdg
	LAYOUT_DEF=$< LAYOUT_IMAGE=$(abspath $@) $(LAYOUT_VIEWER) scripts/layout_image.tcl > $(@D)/layout_image.log 2>&1 \
	  || { tail -n 20 $(@D)/layout_image.log; exit 1; }

# route.mk, which sets LAST_STAGE, is read after this file
.SECONDEXPANSION:
layout-images: $$(BUILD)/wcb/$$(LAST_STAGE)/wcb.jpg $$(GRADE_DIR)/$$(GRADE_LAST_STAGE)/wcb.jpg $$(M512_FINAL)/wcb.jpg

# the derivative's pictures read its settings overlay, which names its second macro; m512.mk is read
# after this file, so the folder and the overlay are named here
$(BUILD)/wcb_m512/%/wcb.jpg: LAYOUT_SETTINGS = flow/wcb_m512.tcl

# marked pictures of MARK_DEF, drawn dimmed
# a line of MARK_CELLS is a cell name or pattern, and a label after it puts all its cells in one box
# MARK_NETS holds a net name or pattern a line
IMAGE_DIR ?= $(BUILD)/images
MARK_CELL_COLOR ?= yellow
MARK_NET_COLOR ?= magenta
MARK_VIEWER = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(IMAGE_DIR))/.xdg \
  taskset -c $(PNR_CPUS) openroad -gui -no_splash -threads $(PNR_THREADS)

.PHONY: marked-images

# the display session exits with status 0 even after an error, so its log decides
$(IMAGE_DIR)/%.jpg: $(MARK_DEF) $(MARK_CELLS) $(MARK_NETS) scripts/layout_marks.tcl
	@mkdir -p -m 700 $(IMAGE_DIR)/.xdg
	@rm -f $@
	LAYOUT_DEF=$(MARK_DEF) LAYOUT_IMAGE=$(abspath $@) MARK_CELLS=$(MARK_CELLS) MARK_NETS=$(MARK_NETS) \
	  MARK_CELL_COLOR=$(MARK_CELL_COLOR) MARK_NET_COLOR=$(MARK_NET_COLOR) MARK_MARGIN=$(MARK_MARGIN) MARK_WIDTH=$(MARK_WIDTH) \
	  $(MARK_VIEWER) scripts/layout_marks.tcl > $(@:.jpg=.log) 2>&1 || true
	@grep -q "^layout_marks: picture written" $(@:.jpg=.log) && test -s $@ \
	  || { grep -v "^\[INFO" $(@:.jpg=.log) | tail -n 20; rm -f $@; exit 1; }
	@grep "^layout_marks:" $(@:.jpg=.log) | head -n 1

# spare clusters of the routed base, one box and number each
$(IMAGE_DIR)/wcb_spares.cells: $$(SPARE_PLACES)
	@mkdir -p $(@D)
	cut -f 1 $< | sed -E 's/^(spare_c([0-9]+))_.*/\1_* \2/' | sort -u > $@

$(IMAGE_DIR)/wcb_spares.jpg: MARK_DEF = $(METAL_BASE)/wcb.def
$(IMAGE_DIR)/wcb_spares.jpg: MARK_CELLS = $(IMAGE_DIR)/wcb_spares.cells
$(IMAGE_DIR)/wcb_spares.jpg: $$(METAL_BASE)/wcb.def $(IMAGE_DIR)/wcb_spares.cells

# nets and cells that the metal revision rewired, found by comparing its DEF with the base
$(IMAGE_DIR)/wcb_metal_nets.nets $(IMAGE_DIR)/wcb_metal_nets.cells &: $$(METAL_BASE)/wcb.def $$(METAL_DIR)/final/wcb.def \
  scripts/def_changes.py
	@mkdir -p $(@D)
	python3 scripts/def_changes.py --base $(METAL_BASE)/wcb.def --revised $(METAL_DIR)/final/wcb.def \
	  --nets $(IMAGE_DIR)/wcb_metal_nets.nets --cells $(IMAGE_DIR)/wcb_metal_nets.cells

$(IMAGE_DIR)/wcb_metal_nets.jpg: MARK_DEF = $(METAL_DIR)/final/wcb.def
$(IMAGE_DIR)/wcb_metal_nets.jpg: MARK_CELLS = $(IMAGE_DIR)/wcb_metal_nets.cells
$(IMAGE_DIR)/wcb_metal_nets.jpg: MARK_NETS = $(IMAGE_DIR)/wcb_metal_nets.nets
$(IMAGE_DIR)/wcb_metal_nets.jpg: MARK_CELL_COLOR = cyan
$(IMAGE_DIR)/wcb_metal_nets.jpg: $$(METAL_DIR)/final/wcb.def $(IMAGE_DIR)/wcb_metal_nets.cells $(IMAGE_DIR)/wcb_metal_nets.nets

marked-images: $(IMAGE_DIR)/wcb_spares.jpg $(IMAGE_DIR)/wcb_metal_nets.jpg

# the fix revisions: the cells that the functional ECO added and the scan nets it rewired, as its
# layout stage lists them
$(IMAGE_DIR)/wcb_fix_cells.jpg: MARK_DEF = $(FIX_DIR)/final/wcb.def
$(IMAGE_DIR)/wcb_fix_cells.jpg: MARK_CELLS = $(FIX_DIR)/final/added_cells.txt
$(IMAGE_DIR)/wcb_fix_cells.jpg: MARK_NETS = $(FIX_DIR)/final/scan_nets.txt
$(IMAGE_DIR)/wcb_fix_cells.jpg: MARK_CELL_COLOR = cyan
$(IMAGE_DIR)/wcb_fix_cells.jpg: $$(FIX_DIR)/final/wcb.def

$(IMAGE_DIR)/wcb_eco_fix_cells.jpg: MARK_DEF = $(FIX_ECO_DIR)/final/wcb.def
$(IMAGE_DIR)/wcb_eco_fix_cells.jpg: MARK_CELLS = $(FIX_ECO_DIR)/final/added_cells.txt
$(IMAGE_DIR)/wcb_eco_fix_cells.jpg: MARK_NETS = $(FIX_ECO_DIR)/final/scan_nets.txt
$(IMAGE_DIR)/wcb_eco_fix_cells.jpg: MARK_CELL_COLOR = cyan
$(IMAGE_DIR)/wcb_eco_fix_cells.jpg: $$(FIX_ECO_DIR)/final/wcb.def

marked-images: $(IMAGE_DIR)/wcb_fix_cells.jpg $(IMAGE_DIR)/wcb_eco_fix_cells.jpg

# the README's picture: the routed base, its macros named by group, the interfaces' pin edges and the
# clock entry, drawn on a dimmed picture of a known area and scaled to 800 pixels
README_IMAGE = runs/wcb_readme.jpg
README_MARGIN = 170
README_MARKS = \
  --macro 'u_ingress.u_staging_*=staging:\#f0b400' --macro 'u_linebuf.u_bank0_*=bank 0:\#20b0d0' \
  --macro 'u_linebuf.u_bank1_*=bank 1:\#20b0d0' --macro 'u_linebuf.u_bank2_*=bank 2:\#20b0d0' \
  --macro 'u_linebuf.u_bank3_*=bank 3:\#20b0d0' --macro 'u_linebuf.u_map.*=map:\#e04090' \
  --ports 'tlp_*=TLP:\#ff8c1a' --ports 'axi_*=AXI:\#40d040' --ports 'ahb_*=AHB:\#6080ff' \
  --ports 'scan_*,test_mode=scan:\#d070ff'
README_CLOCKS = 'clk_core,clk_fabric=clocks:\#ff3030'

$(IMAGE_DIR)/wcb_readme_plain.jpg: MARK_DEF = $(METAL_BASE)/wcb.def
$(IMAGE_DIR)/wcb_readme_plain.jpg: MARK_MARGIN = $(README_MARGIN)
$(IMAGE_DIR)/wcb_readme_plain.jpg: MARK_WIDTH = 1600
$(IMAGE_DIR)/wcb_readme_plain.jpg: $$(METAL_BASE)/wcb.def

.PHONY: readme-image
readme-image: $(README_IMAGE)

$(README_IMAGE): $(IMAGE_DIR)/wcb_readme_plain.jpg $$(METAL_BASE)/wcb.def scripts/readme_image.py
	python3 scripts/readme_image.py --def $(METAL_BASE)/wcb.def \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --image $< --margin $(README_MARGIN) $(README_MARKS) \
	  --clock $(README_CLOCKS) --out $@
