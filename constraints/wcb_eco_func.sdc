set constraints_dir [file dirname [info script]]

set core_period 7.5
set fabric_period 20.0
source [file join $constraints_dir wcb_clocks.tcl]

# functional mode holds the flops out of shift
set_case_analysis 0 [get_ports scan_en]
# functional mode releases resets through the synchronizers
set_case_analysis 0 [get_ports test_mode]

# the top's next floorplan takes more of the cycle outside the block on both core interfaces
set tlp_delay 3.4
set axi_delay 3.75
set ahb_delay 8.0
# scan ports have a quarter period outside the block, as in shift
set core_scan_delay [expr {$core_period / 4}]
set fabric_scan_delay [expr {$fabric_period / 4}]
source [file join $constraints_dir wcb_ports.tcl]
