source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(NETLIST)
link_design wcb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area from the netlist
set scan_area [master_area [$db findMaster $scan_cell]]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[is_flop $inst]} {
    incr flop_count
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
if {[llength $macros] != $macro_count} {
  error "expected $macro_count macros of $sram_masters, found [llength $macros]"
}

# die and core
set planned_cells [expr {($cell_area + $scan_growth) * (1.0 + $tree_repair_growth)}]
set core_target [expr {($planned_cells + $macro_area) / $target_utilization}]
set r $aspect_ratio
set b [expr {2 * $core_inset_x + 2 * $r * $core_inset_y}]
set die_height [expr {($b + sqrt($b * $b - 4 * $r * (4 * $core_inset_x * $core_inset_y - $core_target))) / (2 * $r)}]
set site_width 0.48
set row_height 3.78
set core_width [expr {round(($r * $die_height - 2 * $core_inset_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $core_inset_y) / $row_height) * $row_height}]
if {[info exists frozen_core_width]} {
  puts [format "floorplan: core from the area would be %.2f x %.2f um, held to the frozen outline" $core_width $core_height]
  set core_width $frozen_core_width
  set core_height $frozen_core_height
}
set die_width [expr {$core_width + 2 * $core_inset_x}]
set die_height [expr {$core_height + 2 * $core_inset_y}]
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: cells %.0f um2 (%d flops), scan swap +%.0f um2, tree and repair +%.0f%%: %.0f um2" \
  $cell_area $flop_count $scan_growth [expr {100 * $tree_repair_growth}] $planned_cells]
puts [format "floorplan: macros %d x %.0f = %.0f um2" $macro_count [expr {$macro_area / $macro_count}] $macro_area]
puts [format "floorplan: core (%.0f + %.0f) / %.2f = %.0f um2, aimed %.0f um2" \
  $planned_cells $macro_area $target_utilization $core_area $core_target]
puts [format "floorplan: die %.2f x %.2f um (ratio %.3f), core %.2f x %.2f um inset %.2f/%.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $core_inset_x $core_inset_y]
puts [format "floorplan: utilization %.1f%% planned, %.1f%% at synthesis" \
  [expr {100 * ($planned_cells + $macro_area) / $core_area}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]

set core_llx $core_inset_x
set core_lly $core_inset_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28

# macro stack: rows from the south as the settings list them, the west column flush with the column gap
proc macro_place {name} {
  global macro_rows
  set row 0
  foreach plan $macro_rows {
    incr row
    foreach {column pattern} [lindex $plan 1] {
      if {[string match *$pattern* $name]} {
        return [list $row $column [lindex $plan 0]]
      }
    }
  }
  error "macro $name has no place in the macro rows"
}

set macro_width 0.0
foreach inst $macros {
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set macro_width [expr {max($macro_width, $width)}]
  set row [lindex [macro_place [$inst getName]] 0]
  if {![info exists row_height_of($row)] || $height > $row_height_of($row)} {
    set row_height_of($row) $height
  }
}
set row_count [llength $macro_rows]
set stack_width [expr {2 * $macro_width + $column_gap}]
set west_x [expr {$core_llx + round(($core_width - $stack_width) / 2 / $site_width) * $site_width}]
set east_x [expr {$west_x + $macro_width + $column_gap}]
set row_y(1) [expr {$core_lly + $south_gap}]
for {set row 2} {$row <= $row_count} {incr row} {
  set below [expr {$row - 1}]
  set space [expr {$below % 2 ? $channel_width : $back_to_back_gap}]
  set row_y($row) [expr {$row_y($below) + $row_height_of($below) + $space}]
}
set stack_top [expr {$row_y($row_count) + $row_height_of($row_count)}]
set north_band [expr {$core_ury - $stack_top}]
puts [format "floorplan: stack %.2f x %.2f um at x %.2f, west strip %.2f um, east strip %.2f um, north band %.2f um, south gap %.2f um" \
  $stack_width [expr {$stack_top - $row_y(1)}] $west_x [expr {$west_x - $core_llx}] \
  [expr {$core_urx - $east_x - $macro_width}] $north_band $south_gap]
if {$north_band < 150} {
  error "north band of $north_band um is too small for the tracker and read unit"
}

set placed {}
foreach inst $macros {
  set name [$inst getName]
  lassign [macro_place $name] row column orient
  if {[dict exists $placed $row$column]} {
    error "macros [dict get $placed $row$column] and $name both map to row $row $column"
  }
  dict set placed $row$column $name
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set x [expr {$column eq "west" ? $west_x + ($macro_width - $width) : $east_x}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y($row) * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: row %d %s %s %s at (%.2f, %.2f)" $row $column $orient $name $x $row_y($row)]
}

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set west_urx [expr {$west_x + $macro_width}]
set east_urx [expr {$east_x + $macro_width}]
# a back-to-back pair of rows as one box, and the column gap beside a last row that stands alone
set keep_outs {}
for {set row 2} {$row <= $row_count} {incr row 2} {
  if {$row < $row_count} {
    lappend keep_outs [list $west_x $row_y($row) $east_urx [expr {$row_y([expr {$row + 1}]) + $row_height_of([expr {$row + 1}])}]]
  } else {
    lappend keep_outs [list $west_urx $row_y($row) $east_x [expr {$row_y($row) + $row_height_of($row)}]]
  }
}
# an empty slot of a row draws loosely tied clusters away from their units, so no cell is placed there
for {set row 1} {$row <= $row_count} {incr row} {
  foreach column {west east} x1 [list $west_x $east_x] {
    if {[dict exists $placed $row$column]} continue
    odb::dbBlockage_create $block \
      [expr {round(($x1 - $macro_halo) * $dbu)}] [expr {round(($row_y($row) - $macro_halo) * $dbu)}] \
      [expr {round(($x1 + $macro_width + $macro_halo) * $dbu)}] [expr {round(($row_y($row) + $row_height_of($row) + $macro_halo) * $dbu)}]
  }
}
foreach box $keep_outs {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# pins
proc port_bits {port} {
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

proc place_edge_pins {groups edge start step} {
  global pin_layer_horizontal pin_layer_vertical pin_length die_width die_height placed_pins
  set position $start
  foreach group $groups {
    foreach name [port_bits $group] {
      switch $edge {
        west  {set layer $pin_layer_horizontal; set location [list 0 $position]; set size [list $pin_length 0.2]}
        north {set layer $pin_layer_vertical; set location [list $position $die_height]; set size [list 0.2 $pin_length]}
        south {set layer $pin_layer_vertical; set location [list $position 0]; set size [list 0.2 $pin_length]}
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
      dict set placed_pins $name $edge
      set position [expr {$position + $step}]
    }
  }
  return $position
}

set placed_pins {}
set tlp_count [llength [concat {*}[lmap group $pins_west {port_bits $group}]]]
set tlp_top [expr {($die_height + ($tlp_count - 1) * $pin_pitch_west) / 2}]
place_edge_pins $pins_west west $tlp_top -$pin_pitch_west

set axi_end [place_edge_pins $pins_north north [expr {$core_urx - 2.0}] -$pin_pitch_north]
puts [format "floorplan: axi pins from x %.2f to %.2f um" [expr {$core_urx - 2.0}] $axi_end]

place_edge_pins $pins_clock south [expr {$core_llx + 2.0}] $pin_pitch_south
place_edge_pins $pins_ahb south [expr {$core_llx + 60.0}] $pin_pitch_south
place_edge_pins $pins_scan south [expr {$core_llx + 0.75 * $core_width}] $pin_pitch_south

foreach bterm [$block getBTerms] {
  if {![dict exists $placed_pins [$bterm getName]]} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# axi port registers
proc trace_registers {net direction logic_levels} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {$direction eq "in" && ![$iterm isInputSignal]} continue
    if {$direction eq "out" && ![$iterm isOutputSignal]} continue
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] in {D Q Q_N}} {
        lappend found $inst
      }
      continue
    }
    set is_buffer [regexp {^sg13g2_(buf|inv)_} $master_name]
    if {!$is_buffer && $logic_levels == 0} continue
    set next_levels [expr {$is_buffer ? $logic_levels : $logic_levels - 1}]
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
      if {$direction eq "in" && [$other isOutputSignal]} {
        lappend found {*}[trace_registers $other_net in $next_levels]
      } elseif {$direction eq "out" && [$other isInputSignal]} {
        lappend found {*}[trace_registers $other_net out $next_levels]
      }
    }
  }
  return $found
}

set axi_registers {}
foreach bterm [$block getBTerms] {
  if {![string match axi_* [$bterm getName]]} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  foreach inst [trace_registers [$bterm getNet] $direction 1] {
    dict set axi_registers [$inst getName] $inst
  }
}
set fence_cells [dict size $axi_registers]
set fence_size [expr {sqrt($fence_cells * $scan_area / $fence_density)}]
if {$fence_size > $fence_max_size} {
  puts [format "floorplan: axi fence needs %.0f um for %d registers, held to %.0f um" $fence_size $fence_cells $fence_max_size]
  set fence_size $fence_max_size
}
set fence_size [expr {floor($fence_size / $row_height) * $row_height}]
puts [format "floorplan: axi fence %.2f x %.2f um at the northeast corner, %d registers" $fence_size $fence_size $fence_cells]
set region [odb::dbRegion_create $block axi_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [expr {round(($core_urx - $fence_size) * $dbu)}] [expr {round(($core_ury - $fence_size) * $dbu)}] \
  [expr {round($core_urx * $dbu)}] [expr {round($core_ury * $dbu)}]
set group [odb::dbGroup_create $region axi_registers]
dict for {name inst} $axi_registers {
  $group addInst $inst
  $region addInst $inst
}

save_stage
