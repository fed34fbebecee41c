# the ECO against the routed base
BASE_DEF ?= $(BUILD)/wcb/timing_eco/wcb.def
ECO_DEF ?= $(BUILD)/wcb_eco/final/wcb.def
ECO_SETTINGS ?= flow/eco_settings.tcl
ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/wcb_eco
ECO_CLOCK_REPORT ?= $(BUILD)/wcb_eco/final/clock_report.txt

.PHONY: eco-check eco-check-faults

eco-check:
	python3 scripts/eco_check.py --base-def $(BASE_DEF) --eco-def $(ECO_DEF) --settings $(ECO_SETTINGS) \
	  --signoff-dir $(ECO_SIGNOFF_DIR) --clock-report $(ECO_CLOCK_REPORT)

