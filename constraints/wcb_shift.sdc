set constraints_dir [file dirname [info script]]

set core_period 40.0
set fabric_period 40.0
source [file join $constraints_dir wcb_clocks.tcl]

# shift mode holds every flop in shift and every clock gate open
set_case_analysis 1 [get_ports scan_en]
# shift mode drives the flop resets straight from the reset inputs
set_case_analysis 1 [get_ports test_mode]

# every port, scan or functional, has a quarter of the shift period outside the block
set tlp_delay 10.0
set axi_delay 10.0
set ahb_delay 10.0
set core_scan_delay 10.0
set fabric_scan_delay 10.0
source [file join $constraints_dir wcb_ports.tcl]
