source flow/settings.tcl

set insertion_limit 3.0
set skew_limit 0.6
set corners [dict create \
  slow $slow_libs \
  typ [corner_libraries typ_1p20V_25C] \
  fast [corner_libraries fast_1p32V_m40C]]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
dict for {corner libs} $corners {
  foreach lib $libs {
    read_liberty $lib
  }
}
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
set modes [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
dict for {mode sdc} $modes {
  set_mode $mode
  read_sdc $sdc
}
dict for {mode sdc} $modes {
  dict for {corner libs} $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libs
  }
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(CLOCK_REPORT)].spef
write_spef $spef
read_spef $spef
file delete $spef

# every pin of the clk_core network: tree cells in and out, gates, and the register clock pins
proc network_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    if {![$iterm isInputSignal]} continue
    set master [$inst getMaster]
    foreach output {X Y GCLK} {
      set out [$inst findITerm $output]
      if {$out ne "NULL" && [$out getNet] ne "NULL" && ![$master isBlock]} {
        lappend pins {*}[network_pins [$out getNet]]
      }
    }
  }
  return $pins
}
set tree_pins [network_pins [[[ord::get_db_block] findBTerm clk_core] getNet]]

proc parse_pair {text pattern} {
  if {![regexp $pattern $text -> first second] || ![string is double -strict $first] || ![string is double -strict $second]} {
    return {}
  }
  list $first $second
}

set failures {}
set rows {}
set stopped_pins {}
dict for {mode sdc} $modes {
  set_mode $mode
  set sinks [all_registers -clock clk_core -clock_pins]
  set sink_names {}
  foreach pin $sinks {
    dict set sink_names [get_full_name $pin] 1
  }
  dict for {corner libs} $corners {
    set scene ${mode}_$corner
    set arrivals {}
    set macro_arrivals {}
    set late {}
    set unread {}
    set stopped {}
    foreach pin $sinks {
      set text [sta::redirect_string_begin]
      report_arrival -scene $scene -digits 4 $pin
      set text [sta::redirect_string_end]
      # a clock gate whose enable is constant in both modes stops the clock, and the pin then has no arrival at all
      if {[string trim $text] eq ""} {
        lappend stopped [get_full_name $pin]
        continue
      }
      set pair [parse_pair $text {\(clk_core \^\) r ([-\d.]+):([-\d.]+)}]
      if {![llength $pair]} {
        lappend unread [get_full_name $pin]
        continue
      }
      set middle [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
      lappend late [lindex $pair 1]
      if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
        lappend macro_arrivals $middle
      } else {
        lappend arrivals $middle
      }
    }
    if {[llength $stopped] > [llength $sinks] / 100} {
      lappend failures "$scene: the clock reaches none of [llength $stopped] sinks, such as [lrange $stopped 0 2]"
      continue
    }
    if {[llength $unread] || ![llength $arrivals] || ![llength $macro_arrivals]} {
      lappend failures "$scene: [llength $unread] of [llength $sinks] sinks without a rising clk_core arrival\
        ([lrange $unread 0 2]), [llength $arrivals] flops, [llength $macro_arrivals] macro pins"
      continue
    }
    set all [concat $arrivals $macro_arrivals]
    if {[tcl::mathfunc::min {*}$all] <= 0.0} {
      lappend failures "$scene: a sink has no insertion delay, so the clock is not propagated through a built tree"
      continue
    }
    set insertion [tcl::mathfunc::max {*}$all]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
    set flop_spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set macro_mean [expr {[tcl::mathop::+ {*}$macro_arrivals] / [llength $macro_arrivals]}]

    set worst_slew 0.0
    set worst_pin ""
    set sink_slew 0.0
    foreach name $tree_pins {
      set text [sta::redirect_string_begin]
      report_slews -scenes $scene -digits 4 [get_pins $name]
      set text [sta::redirect_string_end]
      set rise [parse_pair $text {\^ ([-\d.]+):([-\d.]+)}]
      set fall [parse_pair $text {v ([-\d.]+):([-\d.]+)}]
      if {![llength $rise] || ![llength $fall]} {
        lappend failures "$scene: no slew at $name"
        break
      }
      set slew [tcl::mathfunc::max {*}$rise {*}$fall]
      if {[dict exists $sink_names [string map {\\ ""} $name]]} {
        set sink_slew [expr {max($sink_slew, $slew)}]
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
      }
    }

    if {$sink_slew <= 0.0} {
      lappend failures "$scene: the slew section matched no register clock pin"
      continue
    }

    set verdict pass
    if {$insertion > $insertion_limit} {
      lappend failures [format "%s: insertion delay %.3f ns over %.1f ns" $scene $insertion $insertion_limit]
      set verdict fail
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s: skew %.3f ns over %.1f ns" $scene $skew $skew_limit]
      set verdict fail
    }
    foreach pin $stopped {
      dict set stopped_pins $pin 1
    }
    lappend rows [format "%-6s %-5s %6d %9.3f %9.3f %6.3f %9.3f %9.3f %9.3f %9.1f %9.1f  %-7s %s" $mode $corner \
      [llength $all] $insertion [tcl::mathfunc::max {*}$late] $skew $flop_spread $flop_mean \
      [expr {$flop_mean - $macro_mean}] [expr {1000 * $sink_slew}] [expr {1000 * $worst_slew}] $verdict $worst_pin]
  }
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "clk_core at the register clock pins of [file tail $::env(LAYOUT_DEF)], extracted wires"
puts $report "arrivals are the middle of the early and late arrival; limits: insertion $insertion_limit ns, skew $skew_limit ns"
puts $report ""
puts $report [format "%-6s %-5s %6s %9s %9s %6s %9s %9s %9s %9s %9s  %-7s %s" mode corner sinks insertion late_max skew \
  flop_span flop_mean mac_lead sink_slew tree_slew verdict "slowest tree pin"]
puts $report "times in ns, slews in ps"
foreach row $rows {
  puts $report $row
}
foreach pin [dict keys $stopped_pins] {
  puts $report "note: no clock reaches $pin in some mode, since its clock gate is held off; it is left out"
}
if {[llength $rows] != 6} {
  lappend failures "[llength $rows] of 6 mode and corner sections were measured"
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
  puts "clock_report: [llength $failures] failures"
  exit 1
}
