set constraints_dir [file dirname [info script]]

set core_period 7.5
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
set core_scan_delay [expr {$core_period / 4}]
set fabric_scan_delay [expr {$fabric_period / 4}]
source [file join $constraints_dir wcb_ports.tcl]

# line buffer banks
# a 512-word bank read takes two cycles: its capture flops load only on the second edge after the
# read, and no bank is read in the cycle after its own read, so the output holds until that edge
# (specification, section Derivative with 512-word macros; proved by make m512-proof, asserted as
# bank_read_spacing and bank_capture_edge in the line buffer)
set bank_clock_pins [get_pins {u_linebuf.u_bank*/B_CLK}]
set bank_capture_flops [get_cells {u_linebuf.g_capture*stored*}]
set_multicycle_path -setup 2 -from $bank_clock_pins -to $bank_capture_flops
# the hold check stays at the launch edge
set_multicycle_path -hold 1 -from $bank_clock_pins -to $bank_capture_flops
