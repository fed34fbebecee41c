# port paths of a routed database at its sign-off extraction, with the ECO's budgets and the pins where they stand
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set spef_dir $::env(ECO_SPEF_DIR)
foreach mode {func shift} {
  foreach {corner file} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
    read_spef -corner ${mode}_$corner $spef_dir/$file.spef
  }
}
# the reference register of the port budgets is chosen again on the extracted wires
read_modes
report_scenes $::env(STAGE_DIR)/scenes.rpt
puts "eco: [report_ports $::env(STAGE_DIR)/ports.rpt] port paths miss at the base"
