# axi pins on the east edge, from the northeast corner southward
set pins_east {
  axi_awvalid axi_awready axi_awaddr axi_awlen axi_awsize axi_awburst
  axi_wvalid axi_wready axi_wdata axi_wstrb axi_wlast
  axi_bvalid axi_bready axi_bresp
  axi_arvalid axi_arready axi_araddr axi_arlen axi_arsize axi_arburst
  axi_rvalid axi_rready axi_rdata axi_rresp axi_rlast
}
# bits of a bus from the north
set pins_east_bit_order lsb_first
set pin_layer_east Metal3
# two Metal3 tracks a pin, so that every pin keeps a free track beside it
set pin_pitch_east 0.84
# first pin five tracks below the core's north edge
set pin_offset_east 2.1

# cells that may stand on a port net, which move with its pin; a constant output has its own tie cell
set port_buffer_pattern {^sg13g2_(buf|dlygate|tiehi|tielo)}

# at most 3% of the base's instances may be added, resized or moved
set eco_change_limit 0.03
