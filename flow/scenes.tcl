set typ_libs [corner_libraries typ_1p20V_25C]
set fast_libs [corner_libraries fast_1p32V_m40C]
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

# the platform's via values are a tenth of the technology's 20 ohm a cut, which sign-off extracts with
set via_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $via_ohms {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

# sign-off's slow and fast corners scale the extracted capacitance by 1.12 and 0.88 and keep the
# resistance, so the slow and fast scenes take the same factors on the platform's wire values
set handle [open $platform_dir/setRC.tcl]
set rc_commands [lsearch -all -inline -regexp [split [read $handle] "\n"] {^set_(layer|wire)_rc -(layer|signal|clock) }]
close $handle
if {![llength $rc_commands]} {
  error "no wire values in $platform_dir/setRC.tcl"
}
set wire_capacitance_scale {slow 1.12 fast 0.88}
foreach mode {func shift} {
  dict for {corner scale} $wire_capacitance_scale {
    foreach command $rc_commands {
      set words {}
      set scaled 0
      foreach word $command {
        lappend words [expr {$scaled ? $word * $scale : $word}]
        set scaled [expr {$word eq "-capacitance"}]
      }
      {*}$words -corner ${mode}_$corner
    }
    dict for {layer ohms} $via_ohms {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] -corner ${mode}_$corner
    }
  }
}

set_dont_use $dont_use_cells
# the routing layers of the settings
set route_bottom_layer $min_signal_layer
set clock_layers $min_clock_layer-$max_signal_layer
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

# extracted wires at every scene, with the capacitance scaled by corner as sign-off does
proc read_extracted_parasitics {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/$name.spef
  set handle [open $::env(STAGE_DIR)/$name.spef]
  set text [read $handle]
  close $handle
  dict for {corner scale} [dict merge {typ 1.0} $::wire_capacitance_scale] {
    set file $::env(STAGE_DIR)/${name}_$corner.spef
    set handle [open $file w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $handle
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $file
    }
  }
}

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
  set macros [concat {*}[lmap master $::sram_masters {get_cells -filter "ref_name == $master"}]]
  set macro_clock_pins [get_pins -of_objects $macros -filter "name =~ *_CLK"]
  set_clock_uncertainty -hold 0.10 $macro_clock_pins
  repair_timing -hold -hold_margin 0.05
  unset_clock_uncertainty -hold $macro_clock_pins
}
