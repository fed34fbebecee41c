# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set congestion_report $::env(STAGE_DIR)/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
proc overflow {report} {
  set total 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {congestion:(\d+)} $line -> excess]} {
        incr total $excess
      }
    }
    close $handle
  }
  return $total
}
puts "global_route: [overflow $congestion_report] tracks of overflow on the first route"
estimate_parasitics -global_routing
report_scenes $::env(STAGE_DIR)/before.rpt

# even out the taps once more on routed wires, then repair on the global routes
global_route -start_incremental
balance_clock global_route -global_routing 1
repair_design -slew_margin 20 -cap_margin 30
repair_timing -setup -setup_margin 0.1
repair_hold

# repair can leave a register or gate on a port again: such a port gets its buffer back
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_fabric}} continue
  # a constant port keeps its tie cell alone
  if {[lsearch -glob [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] sg13g2_tie*] >= 0} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_net
    puts "global_route: port [$bterm getName] buffered again"
  }
}
detailed_placement
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement
puts "global_route: [check_antennas] antenna violations left on the global routes"

# the router starts only from a route without overflow, unless a trial raises the limit
set overflow [overflow $congestion_report]
set overflow_limit [expr {[info exists ::env(ROUTE_OVERFLOW_LIMIT)] ? $::env(ROUTE_OVERFLOW_LIMIT) : 0}]
puts "global_route: $overflow tracks of overflow after repair, limit $overflow_limit"
if {$overflow > $overflow_limit} {
  error "global route leaves $overflow tracks of overflow, see $congestion_report"
}

estimate_parasitics -global_routing
report_scenes $::env(STAGE_DIR)/timing.rpt
report_design_area
check_constant_nets global_route
check_scan_enable global_route
check_spares global_route $::env(SPARE_PLACES)
save_stage
