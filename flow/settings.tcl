# kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# cell views are the flow platform's, as sign-off reads them, and the SRAM's come from the kit
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_masters [list $sram_master]
set macro_count 11
# macro rows from the south, each an orientation and its macros by column and instance name
set macro_rows {
  {MX {east map}}
  {R0 {west bank0_low east bank0_high}}
  {MX {west bank1_low east bank1_high}}
  {R0 {west bank2_low east bank2_high}}
  {MX {west bank3_low east bank3_high}}
  {R0 {west staging_low east staging_high}}
}
set macro_channels 3
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# floorplan
set site CoreSite
set target_utilization 0.52
set aspect_ratio 1.5
# placement repair grows the cell area by about 9%, the clock tree and hold buffers by 9% more
set tree_repair_growth 0.18
# the power ring takes 16.5 um, rounded up to 42 sites and 6 rows
set core_inset_x 20.16
set core_inset_y 22.68
# outline frozen with the RTL, from the routed area of the first signed-off layout
set frozen_core_width 2429.76
set frozen_core_height 1602.72
set south_gap 40.0
set channel_width 80.0
set back_to_back_gap 30.0
set column_gap 80.0
set macro_halo 4.0
set fence_max_size 200.0
set fence_density 0.55

# routing layers, the same from placement to the last route: signals on Metal2 to Metal5, since
# Metal1 holds the cells' pins and is thin (8.5 ohm/um), and clocks on Metal3 to Metal5, the thicker
# layers, which cross the macros on Metal5
set min_signal_layer Metal2
set max_signal_layer Metal5
set min_clock_layer Metal3
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# pins
set pin_pitch_west 3.36
set pin_pitch_north 1.44
set pin_pitch_south 4.8
set pin_length 1.0
set pins_west {tlp_hdr_valid tlp_hdr_ready tlp_hdr_data tlp_pld_valid tlp_pld_ready tlp_pld_data tlp_pld_be
  tlp_pld_last tlp_cpl_valid tlp_cpl_ready tlp_cpl_data tlp_cpl_tag tlp_cpl_req_id tlp_cpl_status tlp_cpl_last
  tlp_np_ok}
set pins_north {axi_awvalid axi_awready axi_awaddr axi_awlen axi_awsize axi_awburst axi_wvalid axi_wready
  axi_wdata axi_wstrb axi_wlast axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr axi_arlen
  axi_arsize axi_arburst axi_rvalid axi_rready axi_rdata axi_rresp axi_rlast}
set pins_clock {clk_core rst_core_n}
set pins_ahb {clk_fabric rst_fabric_n ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
  ahb_hreadyout ahb_hresp ahb_hrdata}
set pins_scan {scan_en test_mode scan_in scan_out}

# power grid
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set rail_width 0.44
set strap_m5_width 2.0
set strap_m5_pitch 68.04
set strap_tm1_width 4.0
set strap_tm1_pitch 100.0
set sram_strap_width 2.0
set sram_strap_pitch 40.0
set sram_strap_offset 10.0

# the second routed repair mends slew and load again after it takes out surplus hold cells, since a
# weak driver is then left alone on the wire that the cell drove: on the derivative a buffer drove a
# bank macro's data pin at 1.28 ns of slew against 0.60 ns, and on the grade four macro pins that
# hold cells had driven read up to 0.74 ns
set eco_repair_after_removal 1

# clock tree below the taps
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16

# placement
set place_density 0.60
set channel_density_limit 0.75

# scan
set scan_cell sg13g2_sdfrbpq_1
set scan_core_chains 7
set scan_fabric_chain 7
set scan_out_buffer sg13g2_buf_2
set scan_band 20.0
set sync_first_stage sync_stage1

# global routing estimate
set routing_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.05 Metal5 0.05}

# spare cells, each cluster's masters and counts; tie cells are added for their inputs
set spare_mix {dfrbp_1 2 nand2_2 2 nand3_1 1 nor2_2 2 nor3_2 1 inv_4 2 a21oi_2 1 o21ai_1 1 mux2_2 1 xor2_1 1 buf_8 1}
set spare_clusters 44
set spare_distance 300.0
set spare_fabric_clusters 2
set spare_fabric_reach 30.0
# each fabric cluster's centre: the mean of its registers, or the register nearest to that mean
set spare_fabric_anchor mean
set spare_bin 20.0
set spare_search 40.0
set spare_gap_keep_out 150.0

# a derivative's own settings override any of the above
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

# sram views of every master, derived after the overlay. The fast sram corner is at -55 C, the cells at -40 C
set sram_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
set sram_lefs [lmap master $sram_masters {format %s/sg13g2_sram/lef/%s.lef $kit_dir $master}]

proc sram_libraries {corner} {
  set sram_corner [dict get $::sram_corners $corner]
  lmap master $::sram_masters {format %s/sg13g2_sram/lib/%s_%s.lib $::kit_dir $master $sram_corner}
}

proc corner_libraries {corner} {
  concat [list $::platform_dir/lib/sg13g2_stdcell_$corner.lib] [sram_libraries $corner]
}

set slow_libs [corner_libraries slow_1p08V_125C]
