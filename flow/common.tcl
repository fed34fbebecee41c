source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
file mkdir $::env(STAGE_DIR)
foreach lib $slow_libs {
  read_liberty $lib
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}
}

# port names keep their bus brackets escaped or not, as the netlist wrote them
proc find_port {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ ""} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  return NULL
}

proc save_stage {} {
  write_db $::env(STAGE_DIR)/wcb.odb
  write_def $::env(STAGE_DIR)/wcb.def
  write_verilog $::env(STAGE_DIR)/wcb.v
}
