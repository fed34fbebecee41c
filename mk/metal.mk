# metal-only revision: the patched RTL and testbench, built in a copy
METAL_DIR ?= $(BUILD)/wcb_metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
METAL_JSON = eco/wcb_metal.json
METAL_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_JSON)"))["files"]))')

.PHONY: metal-src metal-bench metal-synth

metal-src: $(METAL_SRC)/inputs.sha256

# the copy is made again only when rtl/, tb/ or a patch changes in content
$(METAL_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum rtl/*.sv tb/*.sv $(METAL_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(@D)/rtl $(@D)/tb && cp -r rtl tb $(@D)/ && \
	  for patch in $(METAL_PATCHES); do patch -s -d $(@D) -p1 < $$patch || exit 1; done && mv $@.new $@; fi

$(METAL_RTL): $(METAL_SRC)/inputs.sha256

metal-bench: metal-src
	$(MAKE) --no-print-directory bench BENCH_JSON=$(METAL_JSON) BENCH_DIR=$(METAL_DIR)/tb

metal-synth: metal-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_DIR)/synth SYNTH_RTL="$(METAL_RTL)"
