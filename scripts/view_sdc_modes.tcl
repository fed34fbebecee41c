source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# each file as the timer reads it, in a mode of its own, so that budgets, exceptions and loads compare
set ::clock_tree_built 1
foreach {mode sdc} $::env(VIEW_SDC_MODES) {
  set_mode $mode
  read_sdc $sdc
  write_sdc -mode $mode [file join $::env(VIEW_WORK) read_$mode.sdc]
}
