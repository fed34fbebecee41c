NETLIST ?= $(SYNTH_DIR)/wcb.v
EQUIV_DIR ?= $(BUILD)/wcb/equiv
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_BUDGET ?= 3600
EQUIV_STDCELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# a derivative's further macros, by master name
EQUIV_MACROS ?=
EQUIV_MACRO_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(foreach macro,$(EQUIV_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
# the job files list the libraries as quoted YAML items
comma := ,
space := $(subst x,,x x)
EQUIV_MACRO_ITEMS = $(subst $(space),'$(comma) ',$(strip $(EQUIV_MACRO_LIB)))

# the checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below
# where the reference holds x (an array read past its end, say), the netlist may give any value there
.PHONY: equiv
equiv:
	test -s $(NETLIST)
	test -d $(EQUIV_STAGES)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REFERENCE) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(SYNTH_RTL)
	sed -E -e '/^module /,/;/ s/\<scan_out\>, ?//' -e 's/^(\s*)output (\[7:0\] )?scan_out;/\1wire \2scan_out;/' \
	  $(NETLIST) > $(EQUIV_DIR)/in/net.v
	grep -q '^\s*wire \[7:0\] scan_out;' $(EQUIV_DIR)/in/net.v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings; then golden_x=dont_care; fi; \
	sed -e 's|@STDCELL_LIB@|$(EQUIV_STDCELL_LIB)|' -e "s|@MACRO_LIB@|$(EQUIV_MACRO_ITEMS)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && start=$$(date +%s) && status=0 && { $(EQUIV_RUN) > run.log 2>&1 || status=$$?; } \
	  && tail -1 run.log && echo "exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt && exit $$status

# a layout netlist against the synthesized one, register by register: with the synthesized netlist
# proved against the RTL, this carries the proof to the layout without a second search from the RTL
GOLDEN ?= $(SYNTH_DIR)/wcb.v
EQUIV_STEP_DIR ?= $(BUILD)/wcb/equiv-step

.PHONY: equiv-step
equiv-step:
	test -s $(GOLDEN)
	test -s $(NETLIST)
	rm -rf $(EQUIV_STEP_DIR)
	mkdir -p $(EQUIV_STEP_DIR)/in
	for pair in "$(GOLDEN) golden" "$(NETLIST) net"; do set -- $$pair; \
	  sed -E -e '/^module wcb ?\(/,/;/ s/\<scan_out\>, ?//' -e 's/^(\s*)output (\[7:0\] )?scan_out;/\1wire \2scan_out;/' \
	    $$1 > $(EQUIV_STEP_DIR)/in/$$2.v; \
	  grep -q '^\s*wire \[7:0\] scan_out;' $(EQUIV_STEP_DIR)/in/$$2.v || exit 1; \
	done
	sed -e 's|@STDCELL_LIB@|$(EQUIV_STDCELL_LIB)|' -e "s|@MACRO_LIB@|$(EQUIV_MACRO_ITEMS)|" \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(THREADS)|' $(EQUIV_STEP_JOB) > $(EQUIV_STEP_DIR)/job.yaml
	cd $$(realpath $(EQUIV_STEP_DIR)) && start=$$(date +%s) && status=0 && { $(EQUIV_RUN) > run.log 2>&1 || status=$$?; } \
	  && tail -1 run.log && echo "exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt && exit $$status

# the ECO's netlist to the RTL in two proofs, the synthesized netlist against the RTL and the ECO's
# netlist against that one register by register, and the ECO's netlist against the base's routed
# one. A direct proof of the ECO's netlist against the RTL (make equiv NETLIST=<the ECO's netlist>)
# ended without an answer (exit 2) after 57 minutes with a budget of 5,400 s, on the ECO of run 013;
# the excerpt is tools/excerpts/eco-direct-equiv.txt. Only exit 0 passes, so that run is no proof.
ECO_NETLIST ?= $(BUILD)/wcb_eco/final/wcb.v

.PHONY: equiv-eco
equiv-eco:
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory equiv-step GOLDEN=$(SYNTH_DIR)/wcb.v NETLIST=$(ECO_NETLIST) \
	  EQUIV_STEP_DIR=$(BUILD)/wcb_eco/equiv-synth
	$(MAKE) --no-print-directory equiv-step GOLDEN=$(BUILD)/wcb/$(LAST_STAGE)/wcb.v NETLIST=$(ECO_NETLIST) \
	  EQUIV_STEP_DIR=$(BUILD)/wcb_eco/equiv-base

# the synthesized netlist against the RTL of an earlier release, for changes that keep the function; with
# the netlist proved against the present RTL by make equiv, the two RTL versions are equal
RELEASE_COMMIT ?= c4352ad
RELEASE_RTL_DIR ?= $(BUILD)/wcb/release-rtl

.PHONY: equiv-release
equiv-release:
	rm -rf $(RELEASE_RTL_DIR)
	mkdir -p $(RELEASE_RTL_DIR)/rtl
	for file in $(SYNTH_RTL); do git show $(RELEASE_COMMIT):$$file > $(RELEASE_RTL_DIR)/$$file || exit 1; done
	$(MAKE) --no-print-directory equiv SYNTH_RTL="$(addprefix $(RELEASE_RTL_DIR)/,$(SYNTH_RTL))" \
	  EQUIV_DIR=$(BUILD)/wcb/equiv-release EQUIV_JOB=$(EQUIV_RELEASE_JOB)

# release 1.1 against release 1.0 one changed unit at a time, where the proof of the whole block found
# no answer. Each unit of release 1.1's RTL is synthesized alone, then its netlist is proved equal to
# that unit with the clock gates as cells, and to the release 1.0 unit with every clock gate read as the
# enable of its flops. Both proofs run from the reset and compare every output in every cycle, so
# together they make the two RTL units equal at their ports. Release 1.9 changes the read unit and the
# tracker on purpose, so release 1.1's RTL is taken from its commit
RELEASE_UNITS ?= wcb_read wcb_scoreboard wcb_tracker
RELEASE_UNITS_DIR ?= $(BUILD)/wcb/equiv-release-units
RELEASE_UNITS_PRESENT ?= ac0face
RELEASE_UNITS_RTL ?= $(if $(RELEASE_UNITS_FROM),$(SYNTH_RTL),$(addprefix $(RELEASE_UNITS_DIR)/present-rtl/,$(SYNTH_RTL)))
# a folder of the earlier sources in place of the release commit, for a derivative against the fix
RELEASE_UNITS_FROM ?=
UNIT_PARAMETERS_wcb_scoreboard = SB_DEPTH=$(SB_DEPTH)

.PHONY: equiv-release-units
equiv-release-units:
	rm -rf $(RELEASE_UNITS_DIR)
	mkdir -p $(RELEASE_UNITS_DIR)/release/rtl
	$(if $(RELEASE_UNITS_FROM),for file in $(SYNTH_RTL); do mkdir -p $(RELEASE_UNITS_DIR)/release/$$(dirname $$file) \
	  && cp $(RELEASE_UNITS_FROM)/$$(basename $$file) $(RELEASE_UNITS_DIR)/release/$$file || exit 1; done, \
	  for file in $(SYNTH_RTL); do git show $(RELEASE_COMMIT):$$file > $(RELEASE_UNITS_DIR)/release/$$file || exit 1; done)
	$(if $(RELEASE_UNITS_FROM),,mkdir -p $(RELEASE_UNITS_DIR)/present-rtl/rtl && for file in $(SYNTH_RTL); do \
	  git show $(RELEASE_UNITS_PRESENT):$$file > $(RELEASE_UNITS_DIR)/present-rtl/$$file || exit 1; done)
	status=0; \
	for unit in $(RELEASE_UNITS); do \
	  $(MAKE) --no-print-directory equiv-release-unit-$$unit || status=1; \
	done; \
	for unit in $(RELEASE_UNITS); do cat $(RELEASE_UNITS_DIR)/$$unit/result.txt 2>/dev/null || echo "$$unit not run"; done; \
	exit $$status

equiv-release-unit-%:
	test -s $(RELEASE_UNITS_DIR)/release/$(filter %/$*.sv,$(SYNTH_RTL))
	rm -rf $(RELEASE_UNITS_DIR)/$*
	mkdir -p $(RELEASE_UNITS_DIR)/$*/present/in $(RELEASE_UNITS_DIR)/$*/release/in

	$(call EQUIV_UNIT_SYNTH,$(RELEASE_UNITS_DIR)/$*/synth,$*,$(UNIT_PARAMETERS_$*),$(RELEASE_UNITS_RTL)) \
	  > $(RELEASE_UNITS_DIR)/$*/synth.log 2>&1 || { tail -20 $(RELEASE_UNITS_DIR)/$*/synth.log; exit 1; }
	$(call EQUIV_UNIT_REFERENCE,$*,$(UNIT_PARAMETERS_$*)) -o $(RELEASE_UNITS_DIR)/$*/present/in/ref.v \
	  $(RELEASE_UNITS_RTL) > $(RELEASE_UNITS_DIR)/$*/present/reference.log 2>&1 \
	  || { tail -20 $(RELEASE_UNITS_DIR)/$*/present/reference.log; exit 1; }
	$(call EQUIV_UNIT_REFERENCE,$*,$(UNIT_PARAMETERS_$*)) -o $(RELEASE_UNITS_DIR)/$*/release/in/ref.v \
	  $(addprefix $(RELEASE_UNITS_DIR)/release/,$(SYNTH_RTL)) > $(RELEASE_UNITS_DIR)/$*/release/reference.log 2>&1 \
	  || { tail -20 $(RELEASE_UNITS_DIR)/$*/release/reference.log; exit 1; }

# only the proof against release 1.0 may take a clock gate for an enable
	for side in present release; do \
	  gates=as_cells; if [ $$side = release ]; then gates=as_enables; fi; \
	  cp $(RELEASE_UNITS_DIR)/$*/synth/$*.v $(RELEASE_UNITS_DIR)/$*/$$side/in/net.v; \
	  cp -r $(RELEASE_UNITS_DIR)/$*/synth/stages $(RELEASE_UNITS_DIR)/$*/$$side/in/stages; \
	  sed -e 's|@TOP@|$*|' -e 's|@STDCELL_LIB@|$(EQUIV_STDCELL_LIB)|' -e "s|@MACRO_LIB@|$(EQUIV_MACRO_ITEMS)|" \
	    -e "s|@CLOCK_GATES@|$$gates|" -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(THREADS)|' \
	    $(EQUIV_UNIT_JOB) > $(RELEASE_UNITS_DIR)/$*/$$side/job.yaml; \
	done

	status=0; \
	for side in present release; do \
	  folder=$$(realpath $(RELEASE_UNITS_DIR)/$*/$$side); \
	  start=$$(date +%s); result=0; \
	  ( cd $$folder && $(EQUIV_RUN) > run.log 2>&1 ) || result=$$?; \
	  echo "$* against $$side: exit $$result after $$(( $$(date +%s) - start )) s" | tee -a $(RELEASE_UNITS_DIR)/$*/result.txt; \
	  tail -1 $$folder/run.log; \
	  if [ $$result -ne 0 ]; then status=1; fi; \
	done; \
	exit $$status
