# functional ECO on a routed database: new cells on free sites, spare and start pins rewired,
# changed nets routed again and repaired alone, no start cell moved, resized or removed
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [cell_snapshot]

# clock gates and tree buffers with their pins, the gates' enables aside
proc clock_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    set is_clock [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set is_clock 1
      }
      if {[[$iterm getMTerm] getName] ne "GATE"} {
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
      }
    }
    if {$is_clock} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins]
    }
  }
  return $cells
}
set start_clock_cells [clock_cells]
puts "fix: [dict size $start_clock_cells] clock cells in the start"

set ::new_cells {}
set ::spares_used {}
set ::touched [dict create]

proc fix_add_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "fix: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "fix: cannot create $name"
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $name
}

proc fix_connect {inst_name pin_name net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "fix: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "fix: no pin $pin_name on $inst_name"
  }
  # spares carry dont_touch against the base's repairs, which also bars this edit
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  dict set ::touched $net_name 1
  $inst setDoNotTouch $kept
}

proc fix_spare_used {name} {
  lappend ::spares_used $name
}

set ::clock_candidates [dict create]
proc fix_clock_candidates {flop args} {
  dict set ::clock_candidates $flop $args
}

set ::scan_segments {}
proc fix_scan_segment {flop previous follower} {
  puts "fix: scan segment $previous -> $flop -> $follower"
  lappend ::scan_segments $flop $follower
}

remove_fillers
global_route -start_incremental
source $::env(FIX_PATCH)
puts "fix: [llength $::new_cells] cells added, [llength $::spares_used] spares rewired, [dict size $::touched] nets changed"

# the new cells take free sites near their places, every start cell stays
set locked [lock_cells_except $::new_cells]
detailed_placement
unlock_cells $locked
check_placement

# each new flop takes the leaf net whose driver is nearest its legal place, among those with room
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
dict for {flop nets} $::clock_candidates {
  set inst [$::block findInst $flop]
  lassign [$inst getLocation] x y
  set clock_pin [$inst findITerm CLK]
  set best ""
  set best_distance inf
  foreach name $nets {
    set net [$::block findNet $name]
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set sinks [expr {[llength [$net getITerms]] - 1 - ([$clock_pin getNet] eq $net ? 1 : 0)}]
    if {$sinks >= $library_max_fanout} continue
    lassign [$driver getLocation] dx dy
    set far [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$far < $best_distance} {
      set best $name
      set best_distance $far
    }
  }
  if {$best eq ""} {
    error "fix: no leaf net with room near $flop"
  }
  if {[[$clock_pin getNet] getName] ne $best} {
    fix_connect $flop CLK $best
  }
  puts [format "fix: %s clocked from %s, %.1f um from its driver" $flop $best [expr {$best_distance / double($dbu)}]]
}

proc touched_wires {} {
  set count 0
  dict for {name value} $::touched {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  foreach name $::new_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set ::touched [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr count
        }
      }
    }
  }
  return $count
}
puts "fix: [touched_wires] routed nets lose their wires"
global_route -end_incremental

proc route_changed {tag} {
  filler_placement $::fill_cells
  global_connect
  detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::max_signal_layer \
    -output_drc $::env(STAGE_DIR)/drc_$tag.rpt -droute_end_iter 64 -verbose 1
  set handle [open $::env(STAGE_DIR)/drc_$tag.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
  puts "fix: $violations violations left after the $tag route"
  file copy -force $::env(STAGE_DIR)/drc_$tag.rpt $::env(STAGE_DIR)/drc.rpt
}
route_changed first

# repair on the changed nets alone, timed on the extracted wires: every other cell and net is held
proc hold_others {} {
  set free_cells [dict create]
  foreach name $::new_cells {
    dict set free_cells $name 1
  }
  set held_cells {}
  foreach inst [$::block getInsts] {
    if {[dict exists $free_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
  set held_nets {}
  foreach net [$::block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND} || [$net isDoNotTouch]} continue
    # clock nets stay held even where new flops joined them, so that no clock buffer changes
    if {$type eq "SIGNAL" && [dict exists $::touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  return [list $held_cells $held_nets]
}

proc release_others {held} {
  lassign $held held_cells held_nets
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

read_extracted_parasitics wcb
report_scenes $::env(STAGE_DIR)/before.rpt
set before_repair [cell_snapshot]
set held [hold_others]
set test_ports [get_ports {scan_en test_mode}]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis $test_ports
}
repair_design
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value $test_ports
}
set_mode func
repair_timing -setup -setup_margin 0.03 -skip_last_gasp
repair_hold
release_others $held
set repaired [changed_cells $before_repair]
puts "fix: repair added or resized [llength $repaired] cells"

if {[llength $repaired]} {
  remove_fillers
  global_route -start_incremental
  foreach name $repaired {
    if {$name ni $::new_cells} {
      lappend ::new_cells $name
    }
  }
  set locked [lock_cells_except $repaired]
  detailed_placement
  unlock_cells $locked
  check_placement
  puts "fix: [touched_wires] nets of repaired cells lose their wires"
  global_route -end_incremental
  route_changed repair
}
puts "fix: [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt] antenna violations"

# no start cell moved, resized or removed, and the clock cells keep their pins
set moved 0
set now [cell_snapshot]
dict for {name cell} $start_cells {
  if {![dict exists $now $name]} {
    puts "fix: start cell $name removed"
    incr moved
  } elseif {[dict get $now $name] ne $cell} {
    puts "fix: start cell $name moved or resized"
    incr moved
  }
}
set now_clock_cells [clock_cells]
dict for {name cell} $start_clock_cells {
  if {![dict exists $now_clock_cells $name] || [dict get $now_clock_cells $name] ne $cell} {
    puts "fix: clock cell $name changed"
    incr moved
  }
}
if {$moved} {
  error "fix: $moved start cells moved, resized, removed or rewired"
}
# added cells and the rewired scan nets, for the layout picture
set handle [open $::env(STAGE_DIR)/added_cells.txt w]
dict for {name cell} $now {
  if {![dict exists $start_cells $name]} {
    puts $handle [string map {\\ {}} $name]
  }
}
close $handle
set handle [open $::env(STAGE_DIR)/scan_nets.txt w]
foreach {flop follower} $::scan_segments {
  foreach name [list $flop $follower] {
    set net [[[$block findInst $name] findITerm SCD] getNet]
    puts $handle [string map {\\ {}} [$net getName]]
  }
}
close $handle
set added [expr {[dict size $now] - [dict size $start_cells]}]
puts [format "fix: %d cells added to %d, %.2f%%" $added [dict size $start_cells] [expr {100.0 * $added / [dict size $start_cells]}]]

global_connect
check_placement
save_stage
write_verilog -remove_cells $fill_cells $::env(STAGE_DIR)/wcb.v

read_extracted_parasitics wcb
report_scenes $::env(STAGE_DIR)/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/limits.rpt
