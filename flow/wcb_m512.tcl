# the derivative wcb_m512: the line buffer in four 512x32 macros, seven macros on a smaller die
set sram_masters [list $sram_master RM_IHPSG13_2P_512x32_c2_bm_bist]

# macro rows from the south: map, bank 0, bank 1, staging, so two channels face each other
set macro_count 7
set macro_channels 2
set macro_rows {
  {MX {east map}}
  {R0 {west bank0_low east bank0_high}}
  {MX {west bank1_low east bank1_high}}
  {R0 {west staging_low east staging_high}}
}

# outline fixed from the first placement, which the area gave: 51.6% of the core before the clock tree
# and 51.7% routed, a die of 2,372.16 x 1,580.04 um
set frozen_core_width 2331.84
set frozen_core_height 1534.68

# on the first placement the mean of one of the two groups of fabric registers lay more than the reach
# of 30 um from every register of its group, so each centre is taken on a register
set spare_fabric_anchor register
