# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

# plain fill cells ahead of the router, since decap cells break the kit's Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set drc_report $::env(STAGE_DIR)/drc.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $max_signal_layer \
  -output_drc $drc_report -droute_end_iter 64 -verbose 1
set handle [open $drc_report]
puts "detail_route: [regexp -all -line {^violation type} [read $handle]] violations left"
close $handle

save_stage
