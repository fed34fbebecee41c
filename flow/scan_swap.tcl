source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_cell]
set tie_master [$db findMaster sg13g2_tiehi]
set inverter_master [$db findMaster sg13g2_inv_1]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[is_flop $inst] ? $inst : ""}}] {}]
set tied 0
set inverted 0
foreach inst $flops {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master findMTerm SET_B] ne "NULL"} {
    error "flop $name ([$master getName]) has an asynchronous set, which $scan_cell lacks"
  }
  set nets {}
  foreach pin {D CLK RESET_B Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  set region [$inst getRegion]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK RESET_B Q} {
    if {[dict exists $nets $pin]} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$flop findITerm SCE] connect $scan_enable

  # flops without a reset pin are held out of reset by their own tie cell
  if {![dict exists $nets RESET_B]} {
    set tie [odb::dbInst_create $block $tie_master ${name}_reset_tie]
    set tie_net [odb::dbNet_create $block ${name}_reset_tie]
    [$tie findITerm L_HI] connect $tie_net
    [$flop findITerm RESET_B] connect $tie_net
    incr tied
  }

  if {[dict exists $nets Q_N]} {
    if {![dict exists $nets Q]} {
      set q_net [odb::dbNet_create $block ${name}_q]
      [$flop findITerm Q] connect $q_net
      dict set nets Q $q_net
    }
    set inverter [odb::dbInst_create $block $inverter_master ${name}_qn]
    [$inverter findITerm A] connect [dict get $nets Q]
    [$inverter findITerm Y] connect [dict get $nets Q_N]
    incr inverted
  }

  if {$region ne "NULL"} {
    $region addInst $flop
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
}
puts "scan_swap: [llength $flops] flops to $scan_cell, $tied reset pins tied high, $inverted inverted outputs rebuilt"

save_stage
