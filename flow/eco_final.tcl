# repair of the ECO database, timed on the sign-off extraction of the stage with the pins moved
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set spef_dir $::env(ECO_SPEF_DIR)
foreach mode {func shift} {
  foreach {corner file} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
    read_spef -corner ${mode}_$corner $spef_dir/$file.spef
  }
}
# the port budgets take their reference register from the clock arrivals when the constraints are read,
# and those arrivals are 0.13 ns late at the slow corner without the extracted wires, so they are read again
read_modes
report_scenes $::env(STAGE_DIR)/before.rpt
puts "eco: [report_ports $::env(STAGE_DIR)/before_ports.rpt] port paths miss before repair"

# registers, clock gates and the clock tree keep their cells and places
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_flop $inst] || [$master findMTerm GCLK] ne "NULL"} {
    $inst setDoNotTouch 1
    incr kept
  }
}
set clock_nets {}
foreach port {clk_core clk_fabric} {
  lappend clock_nets [[$block findBTerm $port] getNet]
}
set visited [dict create]
set clock_cells 0
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    foreach output {X Y GCLK} {
      set out [$inst findITerm $output]
      if {$out ne "NULL" && [$out getNet] ne "NULL" && ![[$inst getMaster] isBlock]} {
        if {![$inst isDoNotTouch]} {
          $inst setDoNotTouch 1
          incr clock_cells
        }
        lappend clock_nets [$out getNet]
      }
    }
  }
}
puts "eco: $kept registers, clock gates and macros, $clock_cells clock tree cells and [dict size $visited] clock nets kept as they are"

# buffer and size what misses, with the port buffers left in place
set before [cell_snapshot]
remove_fillers
global_route -start_incremental

# sign-off judges the slew of the scan enable and test mode trees as if they switched, so their repair
# runs with the case analysis lifted, which is then read back with the constraints
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design
read_modes

repair_timing -setup -setup_margin 0.03 -skip_last_gasp -skip_buffer_removal
puts "eco: [copy_first_gates func_slow] gates copied on input port paths"
repair_timing -hold -hold_margin 0.02 -hold_missed_only
set changed [changed_cells $before]
set locked [lock_cells_except $changed]
detailed_placement
unlock_cells $locked
check_placement

set changed [changed_cells $before]
puts "eco: [llength $changed] cells changed by the repair, [destroy_wires $changed] nets routed again"
global_route -end_incremental

filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $max_signal_layer \
  -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1

# antennas that the router left: diodes beside the gates, then the router again
set antenna_report $::env(STAGE_DIR)/antenna.rpt
set violations [check_antennas -report_file $antenna_report]
puts "eco: $violations antenna violations after routing"
if {$violations > 0} {
  set before [cell_snapshot]
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  set locked [lock_cells_except [changed_cells $before]]
  detailed_placement
  unlock_cells $locked
  filler_placement $fill_cells
  global_connect
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $max_signal_layer \
    -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1
  set violations [check_antennas -report_file $antenna_report]
  puts "eco: $violations antenna violations after repair"
}
set handle [open $::env(STAGE_DIR)/drc.rpt]
puts "eco: [regexp -all -line {^violation type} [read $handle]] routing violations left"
close $handle

global_connect
check_placement
check_spares eco $::env(SPARE_PLACES)
save_stage
write_verilog -remove_cells $fill_cells $::env(STAGE_DIR)/wcb.v

# cells added, resized or moved against the routed base
set base [read_snapshot [file dirname $::env(FLOW_IN)]/base_cells.tsv]
set final [cell_snapshot]
set added 0
set resized 0
set moved 0
set changed 0
dict for {name cell} $final {
  if {![dict exists $base $name]} {
    incr added
    incr changed
    continue
  }
  set old [dict get $base $name]
  set other_master [expr {[lindex $old 0] ne [lindex $cell 0]}]
  set other_place [expr {[lrange $old 1 end] ne [lrange $cell 1 end]}]
  incr resized $other_master
  incr moved $other_place
  if {$other_master || $other_place} {
    incr changed
  }
}
set removed [llength [lmap name [dict keys $base] {if {[dict exists $final $name]} continue; set name}]]
set total [dict size $base]
set limit [expr {int($eco_change_limit * $total)}]
puts [format "eco: added %d, resized %d, moved %d, removed %d; %d of %d base instances changed (%.2f%%, limit %d)" \
  $added $resized $moved $removed $changed $total [expr {100.0 * $changed / $total}] $limit]

# the flow's own extraction of the repaired database, to set beside sign-off's figures
read_extracted_parasitics wcb
read_modes
report_scenes $::env(STAGE_DIR)/timing.rpt
puts "eco: [report_ports $::env(STAGE_DIR)/ports.rpt] port paths miss after repair, by the flow's extraction"

if {$changed > $limit} {
  error "the ECO changes $changed instances, over the limit of $limit"
}
