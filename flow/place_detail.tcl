source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_IN)
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

detailed_placement
optimize_mirroring
check_placement

# repair with ideal clocks, ahead of the tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
file mkdir $::env(STAGE_DIR)
set report $::env(STAGE_DIR)/timing.rpt
report_worst_slack -max -digits 3 > $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_design_area >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_design_area

save_stage
