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

# outline from the area until the first placement has been measured
unset -nocomplain frozen_core_width frozen_core_height

# the fabric registers of u_regs lie in two clumps here, so a cluster's mean falls between them
set spare_fabric_anchor register
