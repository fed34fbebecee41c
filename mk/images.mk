# pictures of the routed layouts, for runs/
.PHONY: layout-images

$(BUILD)/%/wcb.jpg: $(BUILD)/%/wcb.def scripts/layout_image.tcl
	@mkdir -p -m 700 $(LAYOUT_DIR)/.xdg
	LAYOUT_DEF=$< LAYOUT_IMAGE=$(abspath $@) $(LAYOUT_VIEWER) scripts/layout_image.tcl > $(@D)/layout_image.log 2>&1 \
	  || { tail -n 20 $(@D)/layout_image.log; exit 1; }

# route.mk, which sets LAST_STAGE, is read after this file
.SECONDEXPANSION:
layout-images: $$(BUILD)/wcb/$$(LAST_STAGE)/wcb.jpg
