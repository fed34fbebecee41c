# one corner a session: with several corners loaded, a view takes the slow corner's clock to output
source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
if {![dict exists $sram_corners $corner]} {
  error "view_timing: no libraries for corner $corner"
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(VIEW_LIBERTY)
