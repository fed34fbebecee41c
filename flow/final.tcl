# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

# antennas that the router left: diodes, new fill and an incremental route
set antenna_report $::env(STAGE_DIR)/antenna.rpt
set violations [check_antennas -report_file $antenna_report]
puts "final: $violations antenna violations after routing"
if {$violations > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $max_signal_layer \
    -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
  set violations [check_antennas -report_file $antenna_report]
  puts "final: $violations antenna violations after repair"
}

global_connect
check_placement
save_stage
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(STAGE_DIR)/wcb.v

# timing on extracted wires, once the database and the def are written
read_extracted_parasitics wcb
report_scenes $::env(STAGE_DIR)/timing.rpt
report_design_area
