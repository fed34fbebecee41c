# the 150 MHz grade's second repair on the routed database, timed on sign-off's extraction of the
# first (the base's timing_eco stage). At 6.667 ns the first repair left a few overlap-check paths
# short, each through a weak gate driving a wire of some 300 um that its rerouting had lengthened, so
# this round repairs slew and load on the extracted wires with a margin, then setup with a margin
# and its last-gasp sizing, then hold, and routes the touched nets again
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set spef_dir $::env(ECO_SPEF_DIR)
foreach mode {func shift} {
  foreach {corner file} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
    read_spef -corner ${mode}_$corner $spef_dir/$file.spef
  }
}
read_modes
report_scenes $::env(STAGE_DIR)/before.rpt

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# the test ports are constant in both modes; their nets keep the slew limit, as in the first round
set test_ports [get_ports {scan_en test_mode}]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis $test_ports
}
repair_design -slew_margin 10 -cap_margin 10
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value $test_ports
}
set_mode func
repair_timing -setup -setup_margin 0.06
repair_timing -hold -hold_margin 0.02 -hold_missed_only
detailed_placement
check_placement

# nets of new, resized or moved cells lose their wires and are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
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
puts "grade_eco: $changed cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $max_signal_layer \
  -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1
set handle [open $::env(STAGE_DIR)/drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "grade_eco: $violations violations left"
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
puts "grade_eco: $antennas antenna violations"
if {$violations || $antennas} {
  error "grade_eco: $violations routing and $antennas antenna violations left"
}

global_connect
check_placement
save_stage
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(STAGE_DIR)/wcb.v

read_extracted_parasitics wcb
report_scenes $::env(STAGE_DIR)/timing.rpt
