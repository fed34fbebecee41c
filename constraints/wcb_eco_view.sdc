set constraints_dir [file dirname [info script]]

set core_period 7.5
set fabric_period 20.0
source [file join $constraints_dir wcb_clocks.tcl]

# the timing views are functional
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set tlp_delay 3.4
set axi_delay 3.75
set ahb_delay 8.0
set core_scan_delay [expr {$core_period / 4}]
set fabric_scan_delay [expr {$fabric_period / 4}]

# the port constraints of the functional mode without their driving cell, which a timing view would
# otherwise count into every arc from an input, the clock's included
set handle [open [file join $constraints_dir wcb_ports.tcl]]
set port_constraints [regsub -all -line {^set_driving_cell .*$} [read $handle] ""]
close $handle
eval $port_constraints
