source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_IN)
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven -density $place_density

# the placer's repair buffers scan enable and the constant nets while it spreads the cells, and its
# placement depends on it (keeping those nets out of it raised the route overflow by a third), so the
# buffers are taken out only here; scan enable gets its tree at the scan stitch, the constants below
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set enable_buffers {}
set frontier [list $enable_net 0]
while {[llength $frontier]} {
  set next {}
  foreach {net inverted} $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend enable_buffers $inst
        set output [lsearch -inline -all -not [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : ""}}] {}]
        lappend next [$output getNet] [expr {$inverted ^ [string match sg13g2_inv* [[$inst getMaster] getName]]}]
      } elseif {$inverted} {
        error "scan enable pin [[$iterm getInst] getName] lies behind an odd count of inverters"
      } elseif {$net ne $enable_net} {
        $iterm disconnect
        $iterm connect $enable_net
      }
    }
  }
  set frontier $next
}
foreach inst $enable_buffers {
  set nets [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? [$pin getNet] : ""}}]
  odb::dbInst_destroy $inst
  foreach net [lsearch -all -inline -not $nets {}] {
    odb::dbNet_destroy $net
  }
}
set_dont_touch [get_nets [$enable_net getName]]
puts "place_global: scan enable, [llength $enable_buffers] buffers of the placer's repair removed"

# constant loads, through any buffer or inverter that the placer's repair or synthesis put behind a tie cell
proc constant_loads {net value} {
  global pin_loads port_loads removed_insts removed_nets
  lappend removed_nets $net
  foreach bterm [$net getBTerms] {
    dict lappend port_loads $value $bterm
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend removed_insts $inst
      set output_value $value
      if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
        set output_value [expr {$value eq "hi" ? "lo" : "hi"}]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          constant_loads [$output getNet] $output_value
        }
      }
    } else {
      dict lappend pin_loads $value $iterm
    }
  }
}
set pin_loads {hi {} lo {}}
set port_loads {hi {} lo {}}
set tie_masters {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_insts [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[dict exists $tie_masters [[$inst getMaster] getName]] ? $inst : ""}}] {}]
set constant_nets [lmap inst $tie_insts {
  [$inst findITerm [dict get $tie_masters [[$inst getMaster] getName]]] getNet}]
set removed_insts $tie_insts
set removed_nets {}
foreach inst $tie_insts net $constant_nets {
  constant_loads $net [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "hi" : "lo"}]
}
dict for {value iterms} $pin_loads {
  foreach iterm $iterms {
    $iterm disconnect
  }
}
dict for {value bterms} $port_loads {
  foreach bterm $bterms {
    $bterm disconnect
  }
}
foreach inst $removed_insts {
  odb::dbInst_destroy $inst
}
foreach net $removed_nets {
  odb::dbNet_destroy $net
}

# tie cells shared by the loads near them, each within the library's fanout limit; a constant port gets
# its own tie cell at the pin, which the scan stitch takes off again for scan_out
set db [ord::get_db]
set tie_count 0
proc tie_cell {value x y} {
  global db block tie_count tie_masters
  set master [$db findMaster sg13g2_tie$value]
  set inst [odb::dbInst_create $block $master tie_${value}_$tie_count]
  set net [odb::dbNet_create $block tie_${value}_${tie_count}_out]
  [$inst findITerm [dict get $tie_masters [$master getName]]] connect $net
  lassign [clear_place $x $y] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr tie_count
  return $net
}
set tie_nets {}
dict for {value iterms} $pin_loads {
  set items [lmap iterm $iterms {lassign [$iterm getAvgXY] found x y; list $iterm $x $y}]
  foreach group [cluster_by_location $items $library_max_fanout] {
    set net [tie_cell $value {*}[group_centre $group]]
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend tie_nets $net
  }
}
dict for {value bterms} $port_loads {
  foreach bterm $bterms {
    set box [$bterm getBBox]
    set net [tie_cell $value [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    $bterm connect $net
    lappend tie_nets $net
  }
}
set_dont_touch [get_nets [lmap net $tie_nets {$net getName}]]

estimate_parasitics -placement
set worst_capacitance [tcl::mathfunc::max {*}[lmap net $tie_nets {get_property [get_nets [$net getName]] capacitance}]]
puts [format "place_global: constants, %d pins and %d ports on %d tie cells, %d buffers and inverters removed, worst load %.4f pF against %s pF" \
  [llength [concat {*}[dict values $pin_loads]]] [llength [concat {*}[dict values $port_loads]]] $tie_count \
  [expr {[llength $removed_insts] - [llength $tie_insts]}] $worst_capacitance $library_max_capacitance]
if {$worst_capacitance > $library_max_capacitance} {
  error "a tie net carries $worst_capacitance pF, over the limit of $library_max_capacitance pF"
}
check_constant_nets place_global

repair_design
report_design_area

# channels between facing macro rows
set congestion_report $::env(STAGE_DIR)/congestion.rpt
file delete $congestion_report
sta::redirect_string_begin
global_route -allow_congestion -verbose -congestion_report_file $congestion_report
set route_log [sta::redirect_string_end]
puts $route_log
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $route_log -> overflow_reported]} {
  error "global route printed no congestion table"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]]
set stack_x1 [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set stack_x2 [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
set channels {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set bottom [$box yMax]
  } elseif {[info exists bottom] && [$box yMin] > $bottom} {
    lappend channels [list $stack_x1 $bottom $stack_x2 [$box yMin]]
    unset bottom
  }
}
set markers {}
set overflow_total 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  foreach line [split [read $report] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> excess]} {
      incr overflow_total $excess
    }
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      lappend markers [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    }
  }
  close $report
}
if {$overflow_total != $overflow_reported} {
  error "congestion report holds $overflow_total tracks over, global route reported $overflow_reported"
}
puts "place_global: global route estimate, [llength $markers] congested gcells, $overflow_total tracks over"
set choked 0
set index 0
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  set channel_area [expr {double($x2 - $x1) * ($y2 - $y1) / ($dbu * $dbu)}]
  set overflow 0
  foreach marker $markers {
    lassign $marker x y
    if {$x * $dbu >= $x1 && $x * $dbu < $x2 && $y * $dbu >= $y1 && $y * $dbu < $y2} {
      incr overflow
    }
  }
  set density [expr {$area / $channel_area}]
  puts [format "place_global: channel %s y %.2f to %.2f um, cell density %.1f%%, %d congested gcells" \
    [string index ABC $index] [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}] [expr {100 * $density}] $overflow]
  if {$density > $channel_density_limit} {
    incr choked
  }
  incr index
}
if {[llength $channels] != $macro_channels} {
  error "expected $macro_channels channels between facing macro rows, found [llength $channels]"
}
if {$choked} {
  error "$choked channels are filled beyond [expr {100 * $channel_density_limit}]% of their area"
}

save_stage
