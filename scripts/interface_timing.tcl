# worst slack of each interface's inputs and outputs, at one corner and mode
#   project side: the routed DEF, sign-off's parasitics and the project's constraints, as sign-off times them
#   hand-off side: a plain timer with the kit's libraries and the hand-off netlist, SPEF and SDC only
set side $::env(TIMING_SIDE)
set out [open $::env(TIMING_OUT) w]

if {$side eq "project"} {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set libraries [corner_libraries $::env(TIMING_CORNER)]
  foreach lib $libraries {
    read_liberty $lib
    puts $out "library $lib"
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_def $::env(TIMING_DEF)
} elseif {$side eq "handoff"} {
  foreach lib $::env(TIMING_LIBERTY) {
    read_liberty $lib
  }
  read_verilog $::env(TIMING_NETLIST)
  link_design $::env(TIMING_TOP)
} else {
  error "interface_timing: TIMING_SIDE is $side, not project or handoff"
}

# parasitics before the constraints, since the port budgets take the clock arrival when they are read
read_spef $::env(TIMING_SPEF)
if {$side eq "project"} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)

# every rising-edge register's clock arrival, midway between early and late, for the choice of a
# reference pin that holds at every corner
if {$side eq "project"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $out "mean $name [format %.6f [mean_clock_arrival $name]]"
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro]} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} continue
      puts $out "latency $name [get_full_name $pin] [format %.6f [expr {($early + $late) / 2.0}]]"
    }
  }
}

# interfaces by port name
set groups {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[regexp {^(tlp|axi|ahb)_} $name -> interface]} {
  } elseif {[regexp {^scan_(in|out)\[} $name]} {
    set interface scan
  } else {
    continue
  }
  dict lappend groups ${interface}_[expr {$direction eq "input" ? "in" : "out"}] $port
}

foreach group [lsort [dict keys $groups]] {
  set ports [dict get $groups $group]
  set side_option [expr {[string match *_in $group] ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths $side_option $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      puts $out "slack $group $check none [llength $ports]"
    } else {
      puts $out "slack $group $check [format %.6f $worst] [llength $ports]"
    }
  }
}
close $out
puts "interface_timing: $side $::env(TIMING_CORNER) written to $::env(TIMING_OUT)"
