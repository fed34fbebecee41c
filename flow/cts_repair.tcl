# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

estimate_parasitics -placement
report_scenes $::env(STAGE_DIR)/before.rpt

# a buffer on every data port, so that no port meets logic or a register directly
buffer_ports
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1
repair_hold
detailed_placement
check_placement

estimate_parasitics -placement
report_scenes $::env(STAGE_DIR)/timing.rpt
report_design_area
check_constant_nets cts_repair
check_scan_enable cts_repair
check_spares cts_repair $::env(SPARE_PLACES)
save_stage
