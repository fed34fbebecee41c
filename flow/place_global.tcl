source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_IN)
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven -density $place_density

repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
estimate_parasitics -placement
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
if {[llength $channels] != 3} {
  error "expected three channels between facing macro rows, found [llength $channels]"
}
if {$choked} {
  error "$choked channels are filled beyond [expr {100 * $channel_density_limit}]% of their area"
}

save_stage
