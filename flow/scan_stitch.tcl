source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_IN)
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]

proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_sync_first_stage {flop} {
  set q_net [[$flop findITerm Q] getNet]
  expr {[string match *$::sync_first_stage* [$flop getName]]
    || ($q_net ne "NULL" && [string match *$::sync_first_stage* [$q_net getName]])}
}

# order a group of flops up its west half and back down its east half, so that both ends are in the south
proc serpentine {flops} {
  set band [expr {round($::scan_band * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[$flop getLocation]}]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed [lmap entry $part {
      lassign $entry flop x y
      set row [expr {$y / $band}]
      list $flop [expr {$direction * $row}] [expr {($row % 2 ? -1 : 1) * $direction * $x}]
    }]
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# flops by clock
set domains {clk_core {} clk_fabric {}}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  if {[$inst findITerm SCD] eq "NULL"} {
    error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan input"
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "flop [$inst getName] is clocked from '$port', neither clk_core nor clk_fabric"
  }
  dict lappend domains $port $inst
}

# chains by location
set core_flops [lsort -integer -index 1 [lmap flop [dict get $domains clk_core] {list $flop [lindex [$flop getLocation] 0]}]]
set core_count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $scan_core_chains}]
  set last [expr {($chain + 1) * $core_count / $scan_core_chains - 1}]
  dict set chains $chain [serpentine [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]]
}
dict set chains $scan_fabric_chain [serpentine [dict get $domains clk_fabric]]

set buffer_master [$db findMaster $scan_out_buffer]
dict for {chain flops} $chains {
  if {[llength $flops] < 2} {
    error "scan chain $chain has [llength $flops] flops"
  }

  # end the chain on a flop that is not a synchronizer's first stage
  set end [expr {[llength $flops] - 1}]
  set swap $end
  while {$swap >= 0 && [is_sync_first_stage [lindex $flops $swap]]} {
    incr swap -1
  }
  if {$swap < 0} {
    error "scan chain $chain holds only synchronizer first stages"
  }
  set flops [lreplace [lreplace $flops $swap $swap [lindex $flops $end]] $end $end [lindex $flops $swap]]

  set scan_in [find_port scan_in\[$chain\]]
  set scan_out [find_port scan_out\[$chain\]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "port scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $net
  }
  foreach flop $flops {
    set si [$flop findITerm SCD]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_q]
      [$flop findITerm Q] connect $net
    }
  }

  # scan_out from the last flop through a buffer, the tie-off removed
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch 0
    $scan_out disconnect
    if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  set out_net [odb::dbNet_create $block scan_out_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  $scan_out connect $out_net
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set domain [expr {$chain == $scan_fabric_chain ? "clk_fabric" : "clk_core"}]
  puts [format "scan_stitch: chain %d %s %d flops, from %s to %s" $chain $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# scan enable tree from the placed flops: leaves of pins near each other within the fanout limit,
# then levels of the same over the buffers up to one root on the port
set dbu [$block getDbUnitsPerMicron]
set enable_net [[$block findBTerm scan_en] getNet]
$enable_net setDoNotTouch 0
set nodes {}
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  lappend nodes [list $iterm $x $y]
  $iterm disconnect
}
set enable_nets {}
set enable_buffers {}
set level 0
while {[llength $nodes] > 1} {
  incr level
  set parents {}
  set index 0
  foreach group [cluster_by_location $nodes $library_max_fanout] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    lassign [group_centre $group] x y

    # size for the wire over the group and its pins, at about 0.2 fF/um and 3 fF a pin
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set load [expr {0.0002 * $span + 0.003 * [llength $group]}]
    set cell [expr {$load < 0.08 ? "sg13g2_buf_2" : $load < 0.2 ? "sg13g2_buf_4" : $load < 0.5 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]

    set name scan_enable_${level}_$index
    set master [$db findMaster $cell]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm X] connect $net
    foreach item $group {
      set member [lindex $item 0]
      if {[string match *dbInst* $member]} {
        [$member findITerm A] connect $net
      } else {
        $member connect $net
      }
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend parents [list $buffer $x $y]
    lappend enable_buffers $name
    lappend enable_nets $net
    incr index
  }
  set nodes $parents
  puts "scan_stitch: scan enable level $level, [llength $nodes] buffers"
}
[[lindex $nodes 0 0] findITerm A] connect $enable_net
lappend enable_nets $enable_net
set_dont_touch [get_cells $enable_buffers]
set_dont_touch [get_nets [lmap net $enable_nets {$net getName}]]
check_scan_enable scan_stitch

estimate_parasitics -placement
repair_design

save_stage

# the scan enable tree against the library's limits and the shift clock, with scan_en switching as it
# does between shift and capture; the saved database keeps the functional constraints
read_sdc $::env(SDC_SHIFT)
unset_case_analysis [get_ports scan_en]
foreach clock {clk_core clk_fabric} {
  set_input_delay [expr {[get_property [get_clocks $clock] period] / 4}] -clock $clock -add_delay [get_ports scan_en]
}
estimate_parasitics -placement
report_scan_enable scan_stitch
