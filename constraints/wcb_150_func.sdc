set constraints_dir [file dirname [info script]]

# the 150 MHz speed grade; the port budgets stay at the base's, since the neighbours' own delays do
# not shrink with this block's clock
set core_period 6.667
set fabric_period 20.0
source [file join $constraints_dir wcb_clocks.tcl]

# functional mode holds the flops out of shift
set_case_analysis 0 [get_ports scan_en]
# functional mode releases resets through the synchronizers
set_case_analysis 0 [get_ports test_mode]

set tlp_delay 2.7
set axi_delay 3.0
set ahb_delay 8.0
# scan ports have a quarter period outside the block, as in shift
# scan ports keep the base's quarter of 7.5 ns outside the block, since the tester's side does not
# speed up with the grade
set core_scan_delay 1.875
set fabric_scan_delay [expr {$fabric_period / 4}]
source [file join $constraints_dir wcb_ports.tcl]
