# one corner a session: with several corners loaded, a view takes the slow corner's clock to output
source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
set sram_corner [dict create \
  slow_1p08V_125C slow_1p08V_125C \
  typ_1p20V_25C typ_1p20V_25C \
  fast_1p32V_m40C fast_1p32V_m55C]
if {![dict exists $sram_corner $corner]} {
  error "view_timing: no libraries for corner $corner"
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sram_master}_[dict get $sram_corner $corner].lib
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(VIEW_LIBERTY)
