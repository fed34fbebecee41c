# metal-only revision on the routed base: spare cells rewired, no cell added, removed, moved or resized
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set touched [dict create]
proc metal_connect {inst_name pin_name net_name} {
  global block touched
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal: no pin $pin_name on $inst_name"
  }
  # the spares carry dont_touch against the base's repairs, which also bars this edit
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  dict set touched [$net getName] $net
  $inst setDoNotTouch $kept
}

global_route -start_incremental
source $::env(METAL_PATCH)

# every net whose pins changed loses its wires and is routed again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $max_signal_layer \
  -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1
set handle [open $::env(STAGE_DIR)/drc.rpt]
puts "metal: [regexp -all -line {^violation type} [read $handle]] violations left"
close $handle
puts "metal: [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt] antenna violations"

# the base layers hold: the same cells, masters, places and orientations
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    puts "metal: cell $name added or changed"
    incr changed
  }
}
if {$changed || [dict size $cells_before] != [llength [$block getInsts]]} {
  error "metal: the base layers changed ($changed cells, [dict size $cells_before] before, [llength [$block getInsts]] now)"
}
puts "metal: [llength [$block getInsts]] cells, none added, removed, moved or resized"

global_connect
save_stage
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(STAGE_DIR)/wcb.v

read_extracted_parasitics wcb
report_scenes $::env(STAGE_DIR)/timing.rpt
