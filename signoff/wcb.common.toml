[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# scan ports: a quarter period in func, where only the chain ends reach them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 1.875]
output_ns = [0.0, 1.875]

# every port in shift, where both clocks run at 40 ns
[[timing.port]]
name = ["tlp_*", "axi_*", "ahb_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_arsize", "axi_arburst", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_arlen[7]", "tlp_cpl_status[1]", "ahb_hrdata[18]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "every burst is 32 beats of 8 bytes, INCR, at a 256-byte aligned write address and an 8-byte aligned read address; a read is at most 65 beats; completion status is SC, UR or CA, which leave bit 1 low; no register field or identifier bit is set in these read data bits"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "axi_bresp[0]", "axi_rresp[0]", "axi_rlast", "tlp_hdr_data[10]", "tlp_hdr_data[11]", "tlp_hdr_data[12]", "tlp_hdr_data[13]", "tlp_hdr_data[14]", "tlp_hdr_data[15]", "tlp_hdr_data[16]", "tlp_hdr_data[17]", "tlp_hdr_data[18]", "tlp_hdr_data[19]", "tlp_hdr_data[20]", "tlp_hdr_data[21]", "tlp_hdr_data[22]", "tlp_hdr_data[23]", "tlp_hdr_data[32]", "tlp_hdr_data[33]", "tlp_hdr_data[34]", "tlp_hdr_data[35]", "tlp_hdr_data[36]", "tlp_hdr_data[37]", "tlp_hdr_data[38]", "tlp_hdr_data[39]", "tlp_hdr_data[96]", "tlp_hdr_data[97]"]
reason = "SEQ and NONSEQ are served alike; no register field lies in write data bits 31 to 16; an error response is told by bit 1 of BRESP and RRESP alone; the read's last beat follows from its length; the header's traffic class (bits 22 to 20), attributes (bits 18, 13 and 12), LN (bit 17), TH (bit 16), TD (bit 15), EP (bit 14), address type (bits 11 and 10), reserved bits 23 and 19, last and first DW byte enables (bits 39 to 32) and the bits below the address of a 4-DW header (bits 97 and 96, the processing hint) do not change how a write or read is handled, so the transaction layer drops a poisoned request and strips any digest before the block"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fabric_n"]
reason = "outside reset pins, asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.control_request", "u_regs.control_ack", "u_regs.status_request", "u_regs.status_ack"]
reason = "four-phase request and acknowledge of the control and status transfers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.control_hold", "u_regs.status_snapshot"]
reason = "held stable while the request is high, and captured under a clock gate enabled by the synchronized request"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; test_mode only bypasses the reset synchronizers for scan"

# the kit's extra rules take over an hour on this die; a release leaves them out at this size too
[decks]
extra_rules = false

# the block's share of the 3% static drop, since the top's grid above the feed points takes the other 2.0%
[[goal]]
figure = "ir_drop_pct"
max = 1.0
