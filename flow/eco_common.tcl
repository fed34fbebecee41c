source [file join [file dirname [info script]] eco_settings.tcl]

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# bits of a port as the netlist names them, least significant first
proc eco_port_bits {port} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    if {$name eq $port} {
      lappend bits [list -1 [$bterm getName]]
    } elseif {[string first "$port\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}

# the east pins in the written order, one pitch apart from the northeast corner southward
proc place_east_pins {} {
  global pins_east pins_east_bit_order pin_layer_east pin_pitch_east pin_offset_east pin_length
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set y [expr {double([[$block getCoreArea] yMax]) / $dbu - $pin_offset_east}]
  set placed {}
  foreach group $pins_east {
    set bits [eco_port_bits $group]
    if {![llength $bits]} {
      error "port $group of the east pin order is not in the design"
    }
    if {$pins_east_bit_order eq "msb_first"} {
      set bits [lreverse $bits]
    }
    foreach name $bits {
      place_pin -pin_name $name -layer $pin_layer_east -location [list $die_width $y] \
        -pin_size [list $pin_length 0.2] -force_to_die_boundary
      lappend placed $name
      set y [expr {$y - $pin_pitch_east}]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match axi_* [$bterm getName]] && [$bterm getName] ni $placed} {
      error "axi port [$bterm getName] has no place in the east pin order"
    }
  }
  puts [format "eco: %d axi pins on the east edge from y %.2f to %.2f um" [llength $placed] \
    [expr {double([[$block getCoreArea] yMax]) / $dbu - $pin_offset_east}] [expr {$y + $pin_pitch_east}]]
  return $placed
}

# each port's buffer goes to the row of its pin, packed westward from the core's east edge; one that
# lands in the port register fence joins it, since the fence keeps every other cell out
proc move_port_buffers {ports} {
  global port_buffer_pattern
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set region [$block findRegion axi_fence]
  set group [$block findGroup axi_registers]
  set fence [lindex [$region getBoundaries] 0]
  set row_end {}
  set moved {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pin_box [$bterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set row [expr {($pin_y - [$core yMin]) / $row_height}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![regexp $port_buffer_pattern [$master getName]]} {
        error "port $name reaches [$inst getName] ([$master getName]) without a buffer"
      }
      if {![dict exists $row_end $row]} {
        dict set row_end $row [$core xMax]
      }
      set x [expr {([dict get $row_end $row] - [$master getWidth]) / $site_width * $site_width}]
      dict set row_end $row $x
      set y [expr {[$core yMin] + $row * $row_height}]
      $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $inst setLocation $x $y
      if {$x >= [$fence xMin] && $y >= [$fence yMin] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        $region addInst $inst
      }
      lappend moved $inst
    }
  }
  return $moved
}

# master and place of every cell but fill
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::fill_cells} continue
    dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc write_snapshot {cells file} {
  set handle [open $file w]
  dict for {name cell} $cells {
    puts $handle "$name\t[join $cell \t]"
  }
  close $handle
}

proc read_snapshot {file} {
  set cells [dict create]
  set handle [open $file]
  foreach line [split [string trimright [read $handle] "\n"] "\n"] {
    set fields [split $line "\t"]
    dict set cells [lindex $fields 0] [lrange $fields 1 end]
  }
  close $handle
  return $cells
}

# cells added, resized or moved against a snapshot
proc changed_cells {before} {
  set changed {}
  dict for {name cell} [cell_snapshot] {
    if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
      lappend changed $name
    }
  }
  return $changed
}

# only the named cells may move in the next detailed placement
proc lock_cells_except {names} {
  set free [dict create]
  foreach name $names {
    dict set free $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# the signal nets of the named cells lose their wires, so that the router takes them again
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# worst slack of every tlp and axi port bit at each functional scene, by bus, and the bits that miss
proc report_ports {file} {
  set scenes {max func_slow max func_typ max func_fast min func_slow min func_typ min func_fast}
  set worst [dict create]
  set misses {}
  foreach port [get_ports {tlp_* axi_*}] {
    set name [get_full_name $port]
    set bus [regsub {\[\d+\]$} $name ""]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {delay scene} $scenes {
      set paths [find_timing_paths $side $port -path_delay $delay -scenes $scene -group_path_count 1]
      if {![llength $paths]} continue
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set key [list $bus $delay $scene]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
      if {$slack < 0} {
        set other [expr {$side eq "-from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
        lappend misses [list $slack $delay $scene $name [get_full_name $other]]
      }
    }
  }
  set handle [open $file w]
  puts $handle [format "%-18s %10s %10s %10s %10s %10s %10s" bus setup_slow setup_typ setup_fast hold_slow hold_typ hold_fast]
  foreach bus [lsort -unique [lmap key [dict keys $worst] {lindex $key 0}]] {
    set row [format "%-18s" $bus]
    foreach {delay scene} $scenes {
      set key [list $bus $delay $scene]
      if {[dict exists $worst $key]} {
        append row [format " %10.3f" [dict get $worst $key]]
      } else {
        append row [format " %10s" -]
      }
    }
    puts $handle $row
  }
  puts $handle "\n[llength $misses] port paths miss, in ns"
  foreach miss [lsort -real -index 0 $misses] {
    puts $handle [format "%8.3f %s %-9s %-20s %s" {*}$miss]
  }
  close $handle
  return [llength $misses]
}

# an input port path that sizing and buffering leave short: the first gate behind the port's buffers
# keeps only the late path's load, and a copy of it beside it takes the other loads
proc copy_first_gates {scene} {
  global port_buffer_pattern
  set block [ord::get_db_block]
  set copies 0
  foreach port [get_ports -filter "direction == input" {tlp_* axi_*}] {
    set path [lindex [find_timing_paths -from $port -path_delay max -scenes $scene] 0]
    if {$path eq "" || [get_property $path slack] >= 0} continue
    set gate NULL
    set late_load NULL
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$gate ne "NULL"} {
        set late_load $iterm
        break
      }
      if {![regexp $port_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$late_load eq "NULL"} continue
    set output [lindex [lmap iterm [$gate getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0]
    set side_loads [lmap iterm [[$output getNet] getITerms] {
      if {$iterm eq $output || $iterm eq $late_load} continue
      set iterm
    }]
    if {![llength $side_loads]} continue
    set copy [odb::dbInst_create $block [$gate getMaster] eco_copy_$copies]
    set copy_net [odb::dbNet_create $block eco_copy_${copies}_net]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$iterm eq $output || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach iterm $side_loads {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setOrient [$gate getOrient]
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    puts "eco: [$gate getName] copied for [llength $side_loads] side loads of [get_full_name $port]"
    incr copies
  }
  return $copies
}
