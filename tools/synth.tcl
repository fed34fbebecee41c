lassign $argv out_dir threads sb_depth sdc_file
set sources [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $threads

# slow corner, macro last so that the cells set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
# a derivative's further macros, named by the environment
set extra_macros [expr {[info exists ::env(SYNTH_MACROS)] ? $::env(SYNTH_MACROS) : ""}]
foreach macro $extra_macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
foreach macro $extra_macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# every flop is sg13g2_dfrbpq_1 until the layout flow swaps it for its scan twin
set_dont_use {
  sg13g2_sdfbbp_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
  sg13g2_dfrbp_* sg13g2_dfrbpq_2
  sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
  sg13g2_lgcp_* sg13g2_slgcp_*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
  sg13g2_dlygate4sd*
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

# fan-out trees are built here, so the netlist times as written whether or not placement rebuilds them
set_layout_estimate -figures {hand_over 0 pin_trees 4}

read_rtl -top wcb -parameter SB_DEPTH=$sb_depth {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# synthesis times with a late derate 5% above sign-off's, as room for what placement and routing lose
set_timing_derate -late 1.10

file mkdir $out_dir
# a derivative may weigh power instead of the default balance
set goal [expr {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne "" ? $::env(SYNTH_GOAL) : "balanced"}]
synthesize -effort high -goal $goal -stages $out_dir/stages -removed $out_dir/removed.txt
report_results
report_estimate -path_count 10
report_checks -path_count 20 -group_path_count 20 -format end
report_checks -path_count 5 -group_path_count 5
write_netlist $out_dir/wcb.v

# counts
set counts [dict create total 0 buffer 0 tie 0 inverter 0 flop 0 clock_gate 0 macro 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {[get_property $cell is_macro]} {
    dict incr counts macro
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts tie
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffer
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverter
  } elseif {[string match sg13g2_dfrbpq_* $master]} {
    dict incr counts flop
  } elseif {[string match sg13g2_slgcp_* $master]} {
    dict incr counts clock_gate
  }
}
set report [open $out_dir/cells.txt w]
puts $report "total [dict get $counts total]"
puts $report "logic [expr {[dict get $counts total] - [dict get $counts buffer] - [dict get $counts tie]}]"
puts $report "buffers [dict get $counts buffer]"
puts $report "ties [dict get $counts tie]"
puts $report "inverters [dict get $counts inverter]"
puts $report "flops [dict get $counts flop]"
puts $report "clock_gates [dict get $counts clock_gate]"
puts $report "macros [dict get $counts macro]"
close $report
