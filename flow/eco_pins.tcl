# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# the base as routed, for the change count of the last stage
set base [cell_snapshot]
write_snapshot $base $::env(STAGE_DIR)/base_cells.tsv
puts "eco: base of [dict size $base] cells"

remove_fillers
global_route -start_incremental

# axi pins to the east edge, their buffers beside them
set ports [place_east_pins]
set buffers [move_port_buffers $ports]
set locked [lock_cells_except [lmap inst $buffers {$inst getName}]]
detailed_placement
unlock_cells $locked
check_placement

set changed [changed_cells $base]
puts "eco: [llength $buffers] port buffers moved, [llength $changed] cells changed"
puts "eco: [destroy_wires $changed] nets routed again"
global_route -end_incremental

filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $max_signal_layer \
  -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1
set handle [open $::env(STAGE_DIR)/drc.rpt]
puts "eco: [regexp -all -line {^violation type} [read $handle]] routing violations left"
close $handle
puts "eco: [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt] antenna violations"

global_connect
check_placement
check_spares eco $::env(SPARE_PLACES)
save_stage
write_verilog -remove_cells $fill_cells $::env(STAGE_DIR)/wcb.v
