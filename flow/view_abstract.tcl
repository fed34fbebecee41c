source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# every layer that the block uses is blocked over the whole die, pins and supply straps aside
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# physical cells carry no logic: fill and decap (both spacers in this kit) and well taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
puts "view_abstract: left out of the logical netlist: $physical"
write_verilog -include_pwr_gnd $::env(VIEW_PHYSICAL_NETLIST)
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
