source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# macro stack, its channels and strips
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
set stack_x1 [expr {double([tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]) / $dbu}]
set stack_x2 [expr {double([tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]) / $dbu}]
set stack_top [expr {double([tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]) / $dbu}]
set west_x2 [expr {double([tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMax}]]) / $dbu}]
set east_x1 [expr {double([tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMin}]]) / $dbu}]
set gap_x [expr {($west_x2 + $east_x1) / 2}]

set channels {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set bottom [$box yMax]
  } elseif {[info exists bottom] && [$box yMin] > $bottom} {
    lappend channels [expr {($bottom + [$box yMin]) / 2.0 / $dbu}]
    unset bottom
  }
}
set channels [lsort -unique -real $channels]
if {[llength $channels] != $macro_channels} {
  error "expected $macro_channels macro channels, found [llength $channels]"
}

# tap grid: the strips and macro columns across, the channels and the north band up, four tap rows in
# all, so a stack of two channels gets two in the north band
set tap_x [list \
  [expr {($core_llx + $stack_x1) / 2}] \
  [expr {($stack_x1 + $west_x2) / 2}] \
  [expr {($east_x1 + $stack_x2) / 2}] \
  [expr {($stack_x2 + $core_urx) / 2}]]
set north_rows [expr {4 - [llength $channels]}]
set tap_y $channels
for {set row 1} {$row <= $north_rows} {incr row} {
  lappend tap_y [expr {$north_rows == 1 ? ($stack_top + $core_ury) / 2 : $stack_top + $row * ($core_ury - $stack_top) / ($north_rows + 1)}]
}
set root_y [expr {([lindex $tap_y 0] + [lindex $tap_y 1] + [lindex $tap_y 2] + [lindex $tap_y 3]) / 4}]
puts [format "cts: tap columns %s um, tap rows %s um, distribution point (%.2f, %.2f)" \
  [lmap x $tap_x {format %.1f $x}] [lmap y $tap_y {format %.1f $y}] $gap_x $root_y]

# inverters above the leaves, an even count on every way from the pin to a tap
set tree_master [$db findMaster sg13g2_inv_16]
set tree_insts {}
set tree_nets {}
proc clock_buffer {name x y input_net} {
  global block dbu tree_master tree_insts tree_nets
  set inst [odb::dbInst_create $block $tree_master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  set width [$tree_master getWidth]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend tree_insts $inst
  lappend tree_nets $net
  return $net
}

# trunk from the clock pin up the west strip and along the gap between rows 4 and 5, with no loads on it.
# it keeps out of the column gap, whose vertical tracks the h-tree and the data between the macro columns need.
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set corners [list [list $port_x $core_lly] [list $port_x $root_y] [list $gap_x $root_y]]
set trunk_length 0.0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  set trunk_length [expr {$trunk_length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set trunk_spacing 450.0
set trunk_stages [expr {int(ceil($trunk_length / $trunk_spacing)) | 1}]
set sinks [lsearch -all -inline -not [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
set net $port_net
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set along [expr {$stage * $trunk_length / $trunk_stages}]
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$along <= $length} {
      set share [expr {$length > 0 ? $along / $length : 0}]
      set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
      set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
      break
    }
    set along [expr {$along - $length}]
  }
  set net [clock_buffer clock_trunk_$stage $x $y $net]
}
puts [format "cts: trunk %.0f um in %d stages" $trunk_length $trunk_stages]

# h-tree of matched branches: root, halves, rows, sides, taps
set root_net [clock_buffer clock_root $gap_x $root_y $net]
set taps {}
set macro_taps {}
foreach half {south north} rows {{0 1} {2 3}} {
  set half_y [expr {([lindex $tap_y [lindex $rows 0]] + [lindex $tap_y [lindex $rows 1]]) / 2}]
  set half_net [clock_buffer clock_$half $gap_x $half_y $root_net]
  foreach row $rows {
    set y [lindex $tap_y $row]
    set row_net [clock_buffer clock_row$row $gap_x $y $half_net]
    foreach side {west east} columns {{0 1} {2 3}} {
      set side_x [expr {([lindex $tap_x [lindex $columns 0]] + [lindex $tap_x [lindex $columns 1]]) / 2}]
      set side_net [clock_buffer clock_row${row}_$side $side_x $y $row_net]
      foreach column $columns {
        set x [lindex $tap_x $column]
        set tap_net [clock_buffer clock_tap_${row}_$column $x $y $side_net]
        dict set taps $row,$column [list $x $y $tap_net]
        if {$row < [llength $channels] && $column in {1 2}} {
          dict set macro_taps $row,$column [list $x $y $side_net]
        }
      }
    }
  }
}

# sinks to the nearest tap; macro clock pins to their own buffer beside the channel tap, so that they lead the flops
proc nearest {choices x y} {
  set best ""
  dict for {key place} $choices {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return $best
}
# a tap with few loads has a shallow tree below it and took a string of up to twelve pads to reach the others,
# so its loads join the nearest tap that keeps at least four full leaves
set tap_least 32
set nearest_counts {}
foreach iterm $sinks {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    dict incr nearest_counts [nearest $taps [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set served_taps [dict filter $taps script {key place} {
  expr {[dict exists $nearest_counts $key] && [dict get $nearest_counts $key] >= $tap_least}}]
dict for {key count} $nearest_counts {
  if {$count < $tap_least} {
    puts "cts: tap $key is nearest to only $count loads, which go to the nearest larger tap"
  }
}

set tap_loads {}
set macro_nets {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set key [nearest $macro_taps $x $y]
    if {![dict exists $macro_nets $key]} {
      lassign [dict get $macro_taps $key] tap_x tap_y side_net
      dict set macro_nets $key [clock_buffer clock_macro_[string map {, _} $key] $tap_x [expr {$tap_y - 4.0}] $side_net]
    }
    $iterm connect [dict get $macro_nets $key]
  } else {
    set key [nearest $served_taps $x $y]
    $iterm connect [lindex [dict get $taps $key] 2]
    dict incr tap_loads $key
  }
}
dict for {key place} $taps {
  set tap_net [lindex $place 2]
  if {![dict exists $tap_loads $key]} {
    set tap_buffer [$block findInst [string range [$tap_net getName] 0 end-4]]
    set tree_insts [lsearch -all -inline -not -exact $tree_insts $tap_buffer]
    set tree_nets [lsearch -all -inline -not -exact $tree_nets $tap_net]
    odb::dbInst_destroy $tap_buffer
    odb::dbNet_destroy $tap_net
    set taps [dict remove $taps $key]
    puts "cts: tap $key has no loads and is removed"
  } else {
    puts "cts: tap $key drives [dict get $tap_loads $key] registers and clock gates"
  }
}

detailed_placement
foreach inst $tree_insts {
  $inst setPlacementStatus FIRM
}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $tree_nets {
  if {![string match clock_tap_* [$net getName]] && ![string match clock_macro_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# leaves below the taps and the fabric tree; the trunk and the h-tree above the taps stay as built
set_dont_touch [get_cells [lmap inst $tree_insts {$inst getName}]]
set_dont_touch [get_nets [lsearch -all -inline -not [lmap net $tree_nets {$net getName}] clock_tap_*]]
set_dont_touch [get_nets [$port_net getName]]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size 8 -apply_ndr none
detailed_placement

# even out the taps on placed wires, with the constraints of the built tree
set ::clock_tree_built 1
read_modes
balance_clock cts -placement 3

check_placement
estimate_parasitics -placement
report_clock_latency
report_clock_skew

save_stage
