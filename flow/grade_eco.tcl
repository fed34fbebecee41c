# the 150 MHz grade's second repair on the routed database, timed on sign-off's extraction of the
# first (the base's timing_eco stage). At 6.667 ns the first repair's own rerouting can lengthen a
# wire behind a weak gate far enough to leave a path short, so this round repairs slew and load on
# the extracted wires with a margin, then setup with a margin and its last-gasp sizing, then hold,
# and routes the touched nets again
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set spef_dir $::env(GRADE_SPEF_DIR)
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
proc repair_slew_and_load {} {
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
}
repair_slew_and_load
repair_timing -setup -setup_margin 0.06
# power: the grade has a power aim of its own, and the shorter period maps more logic and needs more
# repair buffers than wcb_fix; cells on paths that keep 0.1 ns of slack are made smaller, which
# lowers their leakage and the load that their drivers switch
repair_timing -recover_power 100 -setup_margin 0.1

# power: the routed tree leaves some of the delay cells that the hold repair placed before routing
# with more hold slack than their own delay at every corner and in both modes. Such a cell is taken
# out, its loads joined to its input net, one at a time so that each judgment sees the cells already
# taken out, with 0.05 ns of the slack kept
proc early_arrivals {scene pin} {
  set text [sta::redirect_string_begin]
  report_arrival -scene $scene -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {r ([-\d.]+):[-\d.]+ f ([-\d.]+):} $text -> rise fall]} {
    return {}
  }
  list $rise $fall
}
proc surplus_hold_cell {name margin} {
  foreach scene {func_slow func_typ func_fast shift_slow shift_typ shift_fast} {
    set output [get_pins $name/X]
    set paths [find_timing_paths -path_delay min -through $output -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set after [early_arrivals $scene $output]
    set before [early_arrivals $scene [get_pins $name/A]]
    if {![llength $after] || ![llength $before]} {
      return 0
    }
    set delay [expr {max([lindex $after 0] - [lindex $before 0], [lindex $after 1] - [lindex $before 1])}]
    if {$slack < $delay + $margin} {
      return 0
    }
  }
  return 1
}
set hold_cells [lmap cell [get_cells -filter "ref_name =~ sg13g2_dlygate*"] {get_full_name $cell}]
set joined_nets {}
foreach name $hold_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "grade_eco: hold cell $name is not in the database"
  }
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  set in_net [$input getNet]
  set out_net [$output getNet]
  # a delay cell next to a port is that port's buffer, which stays
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$in_net getBTerms]] || [llength [$out_net getBTerms]]
      || ![surplus_hold_cell $name 0.05]} {
    continue
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  lappend joined_nets [$in_net getName]
}
puts "grade_eco: [llength $joined_nets] of [llength $hold_cells] hold cells taken out as surplus"
# a hold cell taken out can leave a driver that power recovery made smaller alone on a long wire,
# such as one into a bank macro's data pin, so slew and load are repaired again where the settings
# ask for it
if {$eco_repair_after_removal} {
  repair_slew_and_load
}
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
# the input nets of the hold cells taken out have new loads
foreach name $joined_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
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
