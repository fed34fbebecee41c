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

# the check once on an ECO made up from the base, and once on each fault put into it
# the base's own sign-off run stands in for the ECO's, with its port delays raised
BASE_SIGNOFF_DIR ?= $(BUILD)/signoff/wcb
BASE_CLOCK_REPORT ?= $(BUILD)/wcb/timing_eco/clock_report.txt
ECO_FAULTS_DIR ?= $(BUILD)/eco_check/faults

eco-check-faults:
	python3 tests/cases/eco_check/run_faults.py --base-def $(BASE_DEF) --base-signoff-dir $(BASE_SIGNOFF_DIR) \
	  --clock-report $(BASE_CLOCK_REPORT) --check scripts/eco_check.py --out $(ECO_FAULTS_DIR)
