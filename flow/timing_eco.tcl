# last repair on the routed database, timed on the sign-off extraction of that database
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set spef_dir $::env(ECO_SPEF_DIR)
foreach mode {func shift} {
  foreach {corner file} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
    read_spef -corner ${mode}_$corner $spef_dir/$file.spef
  }
}
# the port budgets count from the clock arrivals when the constraints are read, which are 0.13 ns
# late at the slow corner without the extracted wires, so the constraints are read again now
read_modes
report_scenes $::env(STAGE_DIR)/before.rpt

# where every cell stands and what it is, to find the nets that the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# slew and load limits first, since routed wires can exceed what placement estimated. scan_en and
# test_mode are constant in both modes, so their nets carry no slew for the repair unless the case
# analysis is lifted while it runs, although sign-off holds them to the slew limit too
set test_ports [get_ports {scan_en test_mode}]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis $test_ports
}
repair_design
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value $test_ports
}
set_mode func
repair_timing -setup -setup_margin 0.03 -skip_last_gasp
repair_timing -hold -hold_margin 0.02 -hold_missed_only
detailed_placement
check_placement

# nets of new, resized or moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "timing_eco: [dict size $touched] nets routed again"
global_route -end_incremental

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $max_signal_layer \
  -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1
set handle [open $::env(STAGE_DIR)/drc.rpt]
puts "timing_eco: [regexp -all -line {^violation type} [read $handle]] violations left"
close $handle
puts "timing_eco: [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt] antenna violations"

global_connect
check_placement
check_spares timing_eco $::env(SPARE_PLACES)
save_stage
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(STAGE_DIR)/wcb.v

# the flow's own extraction of the repaired database, to set beside sign-off's figures
read_extracted_parasitics wcb
report_scenes $::env(STAGE_DIR)/timing.rpt
