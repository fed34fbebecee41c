create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# crossings
set crossing_bound [expr {min($core_period, $fabric_period)}]
# clk_fabric is asynchronous to clk_core and every core-to-fabric crossing is a synchronizer input
# or handshake data held stable for at least two clk_fabric cycles, so the path gets a bound of the
# faster period instead of an edge relation
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# the same bound for fabric-to-core crossings, whose data is held for at least two clk_core cycles
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# no hold relation exists between the asynchronous clocks, fabric to core
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
