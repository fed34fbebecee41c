SYNTH_VERSION = gatesyn --version
SYNTH_RUN = SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_GOAL="$(SYNTH_GOAL)" gatesyn tools/synth.tcl
SYNTH_MESSAGES = grep -E '^(ERROR|Warning|Note): '
