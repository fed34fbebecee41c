source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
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

# limits that the library sets by default, which the tie cells and the scan enable tree must meet
set handle [open [lindex $slow_libs 0]]
set library_header [read $handle 20000]
close $handle
foreach limit {max_fanout max_capacitance max_transition} {
  if {![regexp "default_$limit\\s*:\\s*(\[0-9.\]+)" $library_header -> value]} {
    error "no default_$limit in [lindex $slow_libs 0]"
  }
  set library_$limit $value
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# groups of at most max_size items {object x y}, each split at the median of its longer side
proc cluster_by_location {items max_size} {
  set count [llength $items]
  if {$count <= $max_size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {($count + $max_size - 1) / $max_size}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  concat [cluster_by_location [lrange $sorted 0 [expr {$first - 1}]] $max_size] \
    [cluster_by_location [lrange $sorted $first end] $max_size]
}

# the member of a group nearest its centre, so that a new driver stands among its loads
proc group_centre {group} {
  set x [expr {[::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
  set y [expr {[::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
  set nearest [lindex [lsort -integer -index 0 [lmap item $group {
    list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] [lindex $item 1] [lindex $item 2]}]] 0]
  clear_place [lindex $nearest 1] [lindex $nearest 2]
}

# a place for a new cell in the core and clear of the macros and their halos, in database units
proc clear_place {x y} {
  set block [ord::get_db_block]
  set margin [expr {round(($::macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
        [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  list $x $y
}

# tie cells and their loads; a buffer on a constant net or a tie over its fanout limit stops the stage
proc check_constant_nets {stage} {
  set ties 0
  set loads 0
  set most 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    incr ties
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set count [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        incr count
        # a spare buffer or inverter on its own tie net waits for a metal change, and counts as a load only
        if {[is_buffer [$load getInst]] && ![string match spare_c* [[$load getInst] getName]]} {
          incr buffers
        }
      }
      incr loads $count
      set most [expr {max($most, $count)}]
    }
  }
  puts "$stage: constants, $ties tie cells, $loads loads, at most $most loads a tie cell, $buffers buffers on constant nets"
  if {$buffers} {
    error "$buffers buffers on constant nets"
  }
  if {$most > $::library_max_fanout} {
    error "a tie cell drives $most loads, over the fanout limit of $::library_max_fanout"
  }
}

# the scan enable tree as built: every load of scan_en behind it, and nothing else on its nets
proc check_scan_enable {stage} {
  set block [ord::get_db_block]
  set buffers 0
  set levels 0
  set pins 0
  set most 0
  set foreign 0
  set net [[$block findBTerm scan_en] getNet]
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set count 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr count
        set inst [$iterm getInst]
        if {[string match scan_enable_* [$inst getName]]} {
          incr buffers
          lappend next [[$inst findITerm X] getNet]
        } elseif {[is_buffer $inst]} {
          incr foreign
        } else {
          incr pins
        }
      }
      set most [expr {max($most, $count)}]
    }
    if {[llength $next]} {
      incr levels
    }
    set frontier $next
  }
  set enable_pins 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL"} {
      incr enable_pins
    }
  }
  puts "$stage: scan enable, $buffers buffers in $levels levels, $pins pins, at most $most loads a driver, $foreign other buffers"
  if {$pins != $enable_pins} {
    error "the scan enable tree reaches $pins pins of the $enable_pins scan enable pins"
  }
  if {$foreign} {
    error "$foreign buffers from elsewhere on the scan enable tree"
  }
  if {$most > $::library_max_fanout} {
    error "a scan enable driver has $most loads, over the fanout limit of $::library_max_fanout"
  }
}

# slew, load and fanout of the scan enable tree, and its setup slack at the scan enable pins
proc report_scan_enable {stage} {
  set nets [get_nets -of_objects [get_pins -of_objects [get_cells scan_enable_*] -filter "direction == output"]]
  lappend nets [get_nets -of_objects [get_ports scan_en]]
  set pins [get_pins -of_objects $nets]
  set loads [get_pins -of_objects $nets -filter "direction == input"]
  set sinks [lsearch -all -inline -not [lmap pin $loads {
    expr {[string match scan_enable_* [get_full_name $pin]] ? "" : $pin}}] {}]
  set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  set arrival [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max}]]
  set slacks [lmap pin $sinks {get_property $pin slack_max}]
  if {![string is double -strict [lindex $slacks 0]]} {
    error "scan enable pins have no setup check"
  }
  set slack [tcl::mathfunc::min {*}$slacks]
  set capacitance [tcl::mathfunc::max {*}[lmap net $nets {get_property $net capacitance}]]
  set names {}
  foreach pin $pins {
    dict set names [get_full_name $pin] 1
  }
  sta::redirect_string_begin
  report_check_types -violators -max_slew -max_capacitance -max_fanout
  set report [sta::redirect_string_end]
  set violations 0
  foreach line [split $report "\n"] {
    if {[dict exists $names [lindex $line 0]]} {
      incr violations
    }
  }
  puts [format "%s: scan enable, worst slew %.3f ns (limit %s), largest net %.4f pF, latest arrival %.3f ns, worst setup slack %.3f ns, %d limit violations" \
    $stage $slew $::library_max_transition $capacitance $arrival $slack $violations]
  if {$violations} {
    error "$violations pins of the scan enable tree break a limit of slew, load or fanout"
  }
}

# spare cells by name, with master, place and orientation
proc spare_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c* [$inst getName]]} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

# every spare input on a spare tie net, no load on a spare output or tie net, and, given the places
# written when they were placed, every spare there still
proc check_spares {stage {reference ""}} {
  set places [spare_places]
  set faults {}
  set masters [dict create]
  set clusters [dict create]
  dict for {name place} $places {
    dict incr masters [lindex $place 0]
    regexp {^(spare_c\d+)_} $name -> cluster
    dict set clusters $cluster 1
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin $name/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [[$other getInst] getName]
            }
          }
        }
        if {$net eq "NULL" || ![string match spare_c*_tie* [$net getName]] || ![string match spare_c*_tielo_* $driver]} {
          lappend faults "input $pin is not on a spare tie net"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        foreach load [$net getITerms] {
          if {$load ne $iterm && ![string match spare_c* [[$load getInst] getName]]} {
            lappend faults "output $pin drives [[$load getInst] getName]"
          } elseif {$load ne $iterm && ![string match *_tielo_* $name]} {
            lappend faults "output $pin drives the spare [[$load getInst] getName]"
          }
        }
        if {[llength [$net getBTerms]]} {
          lappend faults "output $pin drives a port"
        }
      }
    }
  }
  if {$reference ne ""} {
    set handle [open $reference]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    foreach line $lines {
      set fields [split $line "\t"]
      set name [lindex $fields 0]
      if {![dict exists $places $name]} {
        lappend faults "$name is missing"
      } elseif {[dict get $places $name] ne [lrange $fields 1 end]} {
        lappend faults "$name is now [dict get $places $name], was [lrange $fields 1 end]"
      }
    }
    if {[llength $lines] != [dict size $places]} {
      lappend faults "[dict size $places] spare cells against [llength $lines] when placed"
    }
  }
  set counts [lmap master [lsort [dict keys $masters]] {format "%s %d" [string range $master 7 end] [dict get $masters $master]}]
  puts "$stage: spares, [dict size $clusters] clusters, [dict size $places] cells ([join $counts {, }]), [llength $faults] faults"
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
      puts "$stage: spare fault, $fault"
    }
    error "[llength $faults] faults on the spare cells"
  }
}

proc write_spare_places {file} {
  set handle [open $file w]
  dict for {name place} [spare_places] {
    puts $handle "$name\t[join $place \t]"
  }
  close $handle
}
