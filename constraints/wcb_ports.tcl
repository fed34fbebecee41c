set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

# transaction layer
set tlp_inputs [get_ports {tlp_hdr_valid tlp_hdr_data[*] tlp_pld_valid tlp_pld_data[*] tlp_pld_be[*] tlp_pld_last tlp_cpl_ready}]
set tlp_outputs [get_ports {tlp_hdr_ready tlp_pld_ready tlp_cpl_valid tlp_cpl_data[*] tlp_cpl_tag[*] tlp_cpl_req_id[*] tlp_cpl_status[*] tlp_cpl_last tlp_np_ok}]
set_input_delay {*}$core_edge -max $tlp_delay $tlp_inputs
set_input_delay {*}$core_edge -min 0.0 $tlp_inputs
set_output_delay {*}$core_edge -max $tlp_delay $tlp_outputs
set_output_delay {*}$core_edge -min 0.0 $tlp_outputs

# axi master
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_input_delay {*}$core_edge -max $axi_delay $axi_inputs
set_input_delay {*}$core_edge -min 0.0 $axi_inputs
set_output_delay {*}$core_edge -max $axi_delay $axi_outputs
set_output_delay {*}$core_edge -min 0.0 $axi_outputs

# ahb slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_edge -max $ahb_delay $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_edge -max $ahb_delay $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# scan chains 0 to 6 on clk_core, chain 7 on clk_fabric
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_edge -max $fabric_scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max $fabric_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[7]}]

# resets
# rst_core_n asserts asynchronously and is released through the synchronizer of its own domain, or
# in shift by the tester with the clocks stopped, so its paths get a bound of one clk_core period and
# no clock relation
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# rst_fabric_n likewise, bounded to one clk_fabric period
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports rst_fabric_n]
# a reset input has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]
