SYNTH_VERSION = gatesyn --version
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_MESSAGES = grep -E '^(ERROR|Warning|Note): '
