set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
foreach lib [concat $typ_libs $fast_libs] {
  read_liberty $lib
}

read_db $::env(FLOW_IN)

# both modes at every corner; the slow corner sets up, every corner holds
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_typ -mode $mode -liberty $typ_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}

source $platform_dir/setRC.tcl

# the slow and fast scenes take the sign-off's wire corners, 11% above and below the platform's values
set handle [open $platform_dir/setRC.tcl]
set rc_commands [lsearch -all -inline -regexp [split [read $handle] "\n"] {^set_(layer|wire)_rc }]
close $handle
if {![llength $rc_commands]} {
  error "no wire values in $platform_dir/setRC.tcl"
}
foreach mode {func shift} {
  foreach {corner scale} {slow 1.11 fast 0.89} {
    foreach command $rc_commands {
      set words {}
      set scaled 0
      foreach word $command {
        lappend words [expr {$scaled ? $word * $scale : $word}]
        set scaled [expr {$word in {-resistance -capacitance}}]
      }
      {*}$words -corner ${mode}_$corner
    }
  }
}

set_dont_use $dont_use_cells
# signal wires start on Metal2, since Metal1 is thin and costs 8.5 ohm/um
set route_bottom_layer Metal2
# clock wires keep to the thicker layers and may cross the macros on Metal5
set clock_layers Metal3-Metal5
set_routing_layers -signal $route_bottom_layer-$max_signal_layer -clock $clock_layers

# the constraints are read once the scenes exist, so that port budgets behind a built tree
# count from the mean arrival at every corner
proc read_modes {} {
  foreach mode {func shift} {
    set_mode $mode
    read_sdc $::env(SDC_[string toupper $mode])
  }
  set_mode func
}
read_modes

proc report_scenes {file} {
  close [open $file w]
  foreach scene {func_slow func_typ func_fast shift_slow shift_typ shift_fast} {
    foreach side {max min} {
      set out [open $file a]
      puts $out "scene $scene $side"
      close $out
      report_checks -path_delay $side -scenes $scene -format slack_only >> $file
    }
  }
}

# hold margin over the uncertainty: 0.1 ns at the sram data and mask pins, 0.05 ns elsewhere
proc repair_hold {} {
  set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master"] -filter "name =~ *_CLK"]
  set_clock_uncertainty -hold 0.10 $macro_clock_pins
  repair_timing -hold -hold_margin 0.05
  unset_clock_uncertainty -hold $macro_clock_pins
}
