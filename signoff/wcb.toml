include = "signoff/wcb.limits.toml"
design = "design.json"

# the last layout stage; the repair after routing times on the extraction of the stage before it
[vars]
stage = "timing_eco"

[files]
synth = "build/wcb/synth/wcb.v"
def = "build/wcb/$stage/wcb.def"
gds = "build/wcb/$stage/wcb.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the committed pin order, generated from the routed DEF by make handoff
[[rebuilt]]
committed = "doc/pins/wcb.txt"
built = "build/handoff/wcb/pins.txt"

[[mode]]
name = "func"
sdc = ["constraints/wcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_shift.sdc"]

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
reason = "SEQ and NONSEQ are served alike; no register field lies in write data bits 31 to 16; an error response is told by bit 1 of BRESP and RRESP alone; the read's last beat follows from its length; the header's attribute, traffic class, byte enable and address type fields do not change how a write or read is handled"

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

# feed points where the top's TopMetal2 straps, assumed every 100 um east to west (integration
# notes, section Power), cross the block's TopMetal1 straps of the same net
[power]
sources.VDD = [["TopMetal1", 95.16, 50.00], ["TopMetal1", 95.16, 150.00], ["TopMetal1", 95.16, 250.00], ["TopMetal1", 95.16, 350.00], ["TopMetal1", 95.16, 450.00], ["TopMetal1", 95.16, 550.00], ["TopMetal1", 95.16, 650.00], ["TopMetal1", 95.16, 750.00], ["TopMetal1", 95.16, 850.00], ["TopMetal1", 95.16, 950.00], ["TopMetal1", 95.16, 1050.00], ["TopMetal1", 95.16, 1150.00], ["TopMetal1", 95.16, 1250.00], ["TopMetal1", 95.16, 1350.00], ["TopMetal1", 95.16, 1450.00], ["TopMetal1", 95.16, 1550.00], ["TopMetal1", 195.16, 50.00], ["TopMetal1", 195.16, 150.00], ["TopMetal1", 195.16, 250.00], ["TopMetal1", 195.16, 350.00], ["TopMetal1", 195.16, 450.00], ["TopMetal1", 195.16, 550.00], ["TopMetal1", 195.16, 650.00], ["TopMetal1", 195.16, 750.00], ["TopMetal1", 195.16, 850.00], ["TopMetal1", 195.16, 950.00], ["TopMetal1", 195.16, 1050.00], ["TopMetal1", 195.16, 1150.00], ["TopMetal1", 195.16, 1250.00], ["TopMetal1", 195.16, 1350.00], ["TopMetal1", 195.16, 1450.00], ["TopMetal1", 195.16, 1550.00], ["TopMetal1", 295.16, 50.00], ["TopMetal1", 295.16, 150.00], ["TopMetal1", 295.16, 250.00], ["TopMetal1", 295.16, 350.00], ["TopMetal1", 295.16, 450.00], ["TopMetal1", 295.16, 550.00], ["TopMetal1", 295.16, 650.00], ["TopMetal1", 295.16, 750.00], ["TopMetal1", 295.16, 850.00], ["TopMetal1", 295.16, 950.00], ["TopMetal1", 295.16, 1050.00], ["TopMetal1", 295.16, 1150.00], ["TopMetal1", 295.16, 1250.00], ["TopMetal1", 295.16, 1350.00], ["TopMetal1", 295.16, 1450.00], ["TopMetal1", 295.16, 1550.00], ["TopMetal1", 395.16, 50.00], ["TopMetal1", 395.16, 150.00], ["TopMetal1", 395.16, 250.00], ["TopMetal1", 395.16, 350.00], ["TopMetal1", 395.16, 450.00], ["TopMetal1", 395.16, 550.00], ["TopMetal1", 395.16, 650.00], ["TopMetal1", 395.16, 750.00], ["TopMetal1", 395.16, 850.00], ["TopMetal1", 395.16, 950.00], ["TopMetal1", 395.16, 1050.00], ["TopMetal1", 395.16, 1150.00], ["TopMetal1", 395.16, 1250.00], ["TopMetal1", 395.16, 1350.00], ["TopMetal1", 395.16, 1450.00], ["TopMetal1", 395.16, 1550.00], ["TopMetal1", 495.16, 50.00], ["TopMetal1", 495.16, 150.00], ["TopMetal1", 495.16, 250.00], ["TopMetal1", 495.16, 350.00], ["TopMetal1", 495.16, 450.00], ["TopMetal1", 495.16, 550.00], ["TopMetal1", 495.16, 650.00], ["TopMetal1", 495.16, 750.00], ["TopMetal1", 495.16, 850.00], ["TopMetal1", 495.16, 950.00], ["TopMetal1", 495.16, 1050.00], ["TopMetal1", 495.16, 1150.00], ["TopMetal1", 495.16, 1250.00], ["TopMetal1", 495.16, 1350.00], ["TopMetal1", 495.16, 1450.00], ["TopMetal1", 495.16, 1550.00], ["TopMetal1", 595.16, 50.00], ["TopMetal1", 595.16, 150.00], ["TopMetal1", 595.16, 250.00], ["TopMetal1", 595.16, 350.00], ["TopMetal1", 595.16, 450.00], ["TopMetal1", 595.16, 550.00], ["TopMetal1", 595.16, 650.00], ["TopMetal1", 595.16, 750.00], ["TopMetal1", 595.16, 850.00], ["TopMetal1", 595.16, 950.00], ["TopMetal1", 595.16, 1050.00], ["TopMetal1", 595.16, 1150.00], ["TopMetal1", 595.16, 1250.00], ["TopMetal1", 595.16, 1350.00], ["TopMetal1", 595.16, 1450.00], ["TopMetal1", 595.16, 1550.00], ["TopMetal1", 695.16, 50.00], ["TopMetal1", 695.16, 150.00], ["TopMetal1", 695.16, 250.00], ["TopMetal1", 695.16, 350.00], ["TopMetal1", 695.16, 450.00], ["TopMetal1", 695.16, 550.00], ["TopMetal1", 695.16, 650.00], ["TopMetal1", 695.16, 750.00], ["TopMetal1", 695.16, 850.00], ["TopMetal1", 695.16, 950.00], ["TopMetal1", 695.16, 1050.00], ["TopMetal1", 695.16, 1150.00], ["TopMetal1", 695.16, 1250.00], ["TopMetal1", 695.16, 1350.00], ["TopMetal1", 695.16, 1450.00], ["TopMetal1", 695.16, 1550.00], ["TopMetal1", 795.16, 50.00], ["TopMetal1", 795.16, 150.00], ["TopMetal1", 795.16, 250.00], ["TopMetal1", 795.16, 350.00], ["TopMetal1", 795.16, 450.00], ["TopMetal1", 795.16, 550.00], ["TopMetal1", 795.16, 650.00], ["TopMetal1", 795.16, 750.00], ["TopMetal1", 795.16, 850.00], ["TopMetal1", 795.16, 950.00], ["TopMetal1", 795.16, 1050.00], ["TopMetal1", 795.16, 1150.00], ["TopMetal1", 795.16, 1250.00], ["TopMetal1", 795.16, 1350.00], ["TopMetal1", 795.16, 1450.00], ["TopMetal1", 795.16, 1550.00], ["TopMetal1", 895.16, 50.00], ["TopMetal1", 895.16, 150.00], ["TopMetal1", 895.16, 250.00], ["TopMetal1", 895.16, 350.00], ["TopMetal1", 895.16, 450.00], ["TopMetal1", 895.16, 550.00], ["TopMetal1", 895.16, 650.00], ["TopMetal1", 895.16, 750.00], ["TopMetal1", 895.16, 850.00], ["TopMetal1", 895.16, 950.00], ["TopMetal1", 895.16, 1050.00], ["TopMetal1", 895.16, 1150.00], ["TopMetal1", 895.16, 1250.00], ["TopMetal1", 895.16, 1350.00], ["TopMetal1", 895.16, 1450.00], ["TopMetal1", 895.16, 1550.00], ["TopMetal1", 995.16, 50.00], ["TopMetal1", 995.16, 150.00], ["TopMetal1", 995.16, 250.00], ["TopMetal1", 995.16, 350.00], ["TopMetal1", 995.16, 450.00], ["TopMetal1", 995.16, 550.00], ["TopMetal1", 995.16, 650.00], ["TopMetal1", 995.16, 750.00], ["TopMetal1", 995.16, 850.00], ["TopMetal1", 995.16, 950.00], ["TopMetal1", 995.16, 1050.00], ["TopMetal1", 995.16, 1150.00], ["TopMetal1", 995.16, 1250.00], ["TopMetal1", 995.16, 1350.00], ["TopMetal1", 995.16, 1450.00], ["TopMetal1", 995.16, 1550.00], ["TopMetal1", 1095.16, 50.00], ["TopMetal1", 1095.16, 150.00], ["TopMetal1", 1095.16, 250.00], ["TopMetal1", 1095.16, 350.00], ["TopMetal1", 1095.16, 450.00], ["TopMetal1", 1095.16, 550.00], ["TopMetal1", 1095.16, 650.00], ["TopMetal1", 1095.16, 750.00], ["TopMetal1", 1095.16, 850.00], ["TopMetal1", 1095.16, 950.00], ["TopMetal1", 1095.16, 1050.00], ["TopMetal1", 1095.16, 1150.00], ["TopMetal1", 1095.16, 1250.00], ["TopMetal1", 1095.16, 1350.00], ["TopMetal1", 1095.16, 1450.00], ["TopMetal1", 1095.16, 1550.00], ["TopMetal1", 1195.16, 50.00], ["TopMetal1", 1195.16, 150.00], ["TopMetal1", 1195.16, 250.00], ["TopMetal1", 1195.16, 350.00], ["TopMetal1", 1195.16, 450.00], ["TopMetal1", 1195.16, 550.00], ["TopMetal1", 1195.16, 650.00], ["TopMetal1", 1195.16, 750.00], ["TopMetal1", 1195.16, 850.00], ["TopMetal1", 1195.16, 950.00], ["TopMetal1", 1195.16, 1050.00], ["TopMetal1", 1195.16, 1150.00], ["TopMetal1", 1195.16, 1250.00], ["TopMetal1", 1195.16, 1350.00], ["TopMetal1", 1195.16, 1450.00], ["TopMetal1", 1195.16, 1550.00], ["TopMetal1", 1234.62, 350.00], ["TopMetal1", 1234.62, 450.00], ["TopMetal1", 1234.62, 750.00], ["TopMetal1", 1234.62, 850.00], ["TopMetal1", 1234.62, 950.00], ["TopMetal1", 1234.62, 1050.00], ["TopMetal1", 1234.62, 1150.00], ["TopMetal1", 1295.16, 50.00], ["TopMetal1", 1295.16, 150.00], ["TopMetal1", 1295.16, 250.00], ["TopMetal1", 1295.16, 350.00], ["TopMetal1", 1295.16, 450.00], ["TopMetal1", 1295.16, 550.00], ["TopMetal1", 1295.16, 650.00], ["TopMetal1", 1295.16, 750.00], ["TopMetal1", 1295.16, 850.00], ["TopMetal1", 1295.16, 950.00], ["TopMetal1", 1295.16, 1050.00], ["TopMetal1", 1295.16, 1150.00], ["TopMetal1", 1295.16, 1250.00], ["TopMetal1", 1295.16, 1350.00], ["TopMetal1", 1295.16, 1450.00], ["TopMetal1", 1295.16, 1550.00], ["TopMetal1", 1395.16, 50.00], ["TopMetal1", 1395.16, 150.00], ["TopMetal1", 1395.16, 250.00], ["TopMetal1", 1395.16, 350.00], ["TopMetal1", 1395.16, 450.00], ["TopMetal1", 1395.16, 550.00], ["TopMetal1", 1395.16, 650.00], ["TopMetal1", 1395.16, 750.00], ["TopMetal1", 1395.16, 850.00], ["TopMetal1", 1395.16, 950.00], ["TopMetal1", 1395.16, 1050.00], ["TopMetal1", 1395.16, 1150.00], ["TopMetal1", 1395.16, 1250.00], ["TopMetal1", 1395.16, 1350.00], ["TopMetal1", 1395.16, 1450.00], ["TopMetal1", 1395.16, 1550.00], ["TopMetal1", 1495.16, 50.00], ["TopMetal1", 1495.16, 150.00], ["TopMetal1", 1495.16, 250.00], ["TopMetal1", 1495.16, 350.00], ["TopMetal1", 1495.16, 450.00], ["TopMetal1", 1495.16, 550.00], ["TopMetal1", 1495.16, 650.00], ["TopMetal1", 1495.16, 750.00], ["TopMetal1", 1495.16, 850.00], ["TopMetal1", 1495.16, 950.00], ["TopMetal1", 1495.16, 1050.00], ["TopMetal1", 1495.16, 1150.00], ["TopMetal1", 1495.16, 1250.00], ["TopMetal1", 1495.16, 1350.00], ["TopMetal1", 1495.16, 1450.00], ["TopMetal1", 1495.16, 1550.00], ["TopMetal1", 1595.16, 50.00], ["TopMetal1", 1595.16, 150.00], ["TopMetal1", 1595.16, 250.00], ["TopMetal1", 1595.16, 350.00], ["TopMetal1", 1595.16, 450.00], ["TopMetal1", 1595.16, 550.00], ["TopMetal1", 1595.16, 650.00], ["TopMetal1", 1595.16, 750.00], ["TopMetal1", 1595.16, 850.00], ["TopMetal1", 1595.16, 950.00], ["TopMetal1", 1595.16, 1050.00], ["TopMetal1", 1595.16, 1150.00], ["TopMetal1", 1595.16, 1250.00], ["TopMetal1", 1595.16, 1350.00], ["TopMetal1", 1595.16, 1450.00], ["TopMetal1", 1595.16, 1550.00], ["TopMetal1", 1695.16, 50.00], ["TopMetal1", 1695.16, 150.00], ["TopMetal1", 1695.16, 250.00], ["TopMetal1", 1695.16, 350.00], ["TopMetal1", 1695.16, 450.00], ["TopMetal1", 1695.16, 550.00], ["TopMetal1", 1695.16, 650.00], ["TopMetal1", 1695.16, 750.00], ["TopMetal1", 1695.16, 850.00], ["TopMetal1", 1695.16, 950.00], ["TopMetal1", 1695.16, 1050.00], ["TopMetal1", 1695.16, 1150.00], ["TopMetal1", 1695.16, 1250.00], ["TopMetal1", 1695.16, 1350.00], ["TopMetal1", 1695.16, 1450.00], ["TopMetal1", 1695.16, 1550.00], ["TopMetal1", 1795.16, 50.00], ["TopMetal1", 1795.16, 150.00], ["TopMetal1", 1795.16, 250.00], ["TopMetal1", 1795.16, 350.00], ["TopMetal1", 1795.16, 450.00], ["TopMetal1", 1795.16, 550.00], ["TopMetal1", 1795.16, 650.00], ["TopMetal1", 1795.16, 750.00], ["TopMetal1", 1795.16, 850.00], ["TopMetal1", 1795.16, 950.00], ["TopMetal1", 1795.16, 1050.00], ["TopMetal1", 1795.16, 1150.00], ["TopMetal1", 1795.16, 1250.00], ["TopMetal1", 1795.16, 1350.00], ["TopMetal1", 1795.16, 1450.00], ["TopMetal1", 1795.16, 1550.00], ["TopMetal1", 1895.16, 50.00], ["TopMetal1", 1895.16, 150.00], ["TopMetal1", 1895.16, 250.00], ["TopMetal1", 1895.16, 350.00], ["TopMetal1", 1895.16, 450.00], ["TopMetal1", 1895.16, 550.00], ["TopMetal1", 1895.16, 650.00], ["TopMetal1", 1895.16, 750.00], ["TopMetal1", 1895.16, 850.00], ["TopMetal1", 1895.16, 950.00], ["TopMetal1", 1895.16, 1050.00], ["TopMetal1", 1895.16, 1150.00], ["TopMetal1", 1895.16, 1250.00], ["TopMetal1", 1895.16, 1350.00], ["TopMetal1", 1895.16, 1450.00], ["TopMetal1", 1895.16, 1550.00], ["TopMetal1", 1995.16, 50.00], ["TopMetal1", 1995.16, 150.00], ["TopMetal1", 1995.16, 250.00], ["TopMetal1", 1995.16, 350.00], ["TopMetal1", 1995.16, 450.00], ["TopMetal1", 1995.16, 550.00], ["TopMetal1", 1995.16, 650.00], ["TopMetal1", 1995.16, 750.00], ["TopMetal1", 1995.16, 850.00], ["TopMetal1", 1995.16, 950.00], ["TopMetal1", 1995.16, 1050.00], ["TopMetal1", 1995.16, 1150.00], ["TopMetal1", 1995.16, 1250.00], ["TopMetal1", 1995.16, 1350.00], ["TopMetal1", 1995.16, 1450.00], ["TopMetal1", 1995.16, 1550.00], ["TopMetal1", 2095.16, 50.00], ["TopMetal1", 2095.16, 150.00], ["TopMetal1", 2095.16, 250.00], ["TopMetal1", 2095.16, 350.00], ["TopMetal1", 2095.16, 450.00], ["TopMetal1", 2095.16, 550.00], ["TopMetal1", 2095.16, 650.00], ["TopMetal1", 2095.16, 750.00], ["TopMetal1", 2095.16, 850.00], ["TopMetal1", 2095.16, 950.00], ["TopMetal1", 2095.16, 1050.00], ["TopMetal1", 2095.16, 1150.00], ["TopMetal1", 2095.16, 1250.00], ["TopMetal1", 2095.16, 1350.00], ["TopMetal1", 2095.16, 1450.00], ["TopMetal1", 2095.16, 1550.00], ["TopMetal1", 2195.16, 50.00], ["TopMetal1", 2195.16, 150.00], ["TopMetal1", 2195.16, 250.00], ["TopMetal1", 2195.16, 350.00], ["TopMetal1", 2195.16, 450.00], ["TopMetal1", 2195.16, 550.00], ["TopMetal1", 2195.16, 650.00], ["TopMetal1", 2195.16, 750.00], ["TopMetal1", 2195.16, 850.00], ["TopMetal1", 2195.16, 950.00], ["TopMetal1", 2195.16, 1050.00], ["TopMetal1", 2195.16, 1150.00], ["TopMetal1", 2195.16, 1250.00], ["TopMetal1", 2195.16, 1350.00], ["TopMetal1", 2195.16, 1450.00], ["TopMetal1", 2195.16, 1550.00], ["TopMetal1", 2295.16, 50.00], ["TopMetal1", 2295.16, 150.00], ["TopMetal1", 2295.16, 250.00], ["TopMetal1", 2295.16, 350.00], ["TopMetal1", 2295.16, 450.00], ["TopMetal1", 2295.16, 550.00], ["TopMetal1", 2295.16, 650.00], ["TopMetal1", 2295.16, 750.00], ["TopMetal1", 2295.16, 850.00], ["TopMetal1", 2295.16, 950.00], ["TopMetal1", 2295.16, 1050.00], ["TopMetal1", 2295.16, 1150.00], ["TopMetal1", 2295.16, 1250.00], ["TopMetal1", 2295.16, 1350.00], ["TopMetal1", 2295.16, 1450.00], ["TopMetal1", 2295.16, 1550.00], ["TopMetal1", 2395.16, 50.00], ["TopMetal1", 2395.16, 150.00], ["TopMetal1", 2395.16, 250.00], ["TopMetal1", 2395.16, 350.00], ["TopMetal1", 2395.16, 450.00], ["TopMetal1", 2395.16, 550.00], ["TopMetal1", 2395.16, 650.00], ["TopMetal1", 2395.16, 750.00], ["TopMetal1", 2395.16, 850.00], ["TopMetal1", 2395.16, 950.00], ["TopMetal1", 2395.16, 1050.00], ["TopMetal1", 2395.16, 1150.00], ["TopMetal1", 2395.16, 1250.00], ["TopMetal1", 2395.16, 1350.00], ["TopMetal1", 2395.16, 1450.00], ["TopMetal1", 2395.16, 1550.00]]
sources.VSS = [["TopMetal1", 45.16, 100.00], ["TopMetal1", 45.16, 200.00], ["TopMetal1", 45.16, 300.00], ["TopMetal1", 45.16, 400.00], ["TopMetal1", 45.16, 500.00], ["TopMetal1", 45.16, 600.00], ["TopMetal1", 45.16, 700.00], ["TopMetal1", 45.16, 800.00], ["TopMetal1", 45.16, 900.00], ["TopMetal1", 45.16, 1000.00], ["TopMetal1", 45.16, 1100.00], ["TopMetal1", 45.16, 1200.00], ["TopMetal1", 45.16, 1300.00], ["TopMetal1", 45.16, 1400.00], ["TopMetal1", 45.16, 1500.00], ["TopMetal1", 45.16, 1600.00], ["TopMetal1", 145.16, 100.00], ["TopMetal1", 145.16, 200.00], ["TopMetal1", 145.16, 300.00], ["TopMetal1", 145.16, 400.00], ["TopMetal1", 145.16, 500.00], ["TopMetal1", 145.16, 600.00], ["TopMetal1", 145.16, 700.00], ["TopMetal1", 145.16, 800.00], ["TopMetal1", 145.16, 900.00], ["TopMetal1", 145.16, 1000.00], ["TopMetal1", 145.16, 1100.00], ["TopMetal1", 145.16, 1200.00], ["TopMetal1", 145.16, 1300.00], ["TopMetal1", 145.16, 1400.00], ["TopMetal1", 145.16, 1500.00], ["TopMetal1", 145.16, 1600.00], ["TopMetal1", 245.16, 100.00], ["TopMetal1", 245.16, 200.00], ["TopMetal1", 245.16, 300.00], ["TopMetal1", 245.16, 400.00], ["TopMetal1", 245.16, 500.00], ["TopMetal1", 245.16, 600.00], ["TopMetal1", 245.16, 700.00], ["TopMetal1", 245.16, 800.00], ["TopMetal1", 245.16, 900.00], ["TopMetal1", 245.16, 1000.00], ["TopMetal1", 245.16, 1100.00], ["TopMetal1", 245.16, 1200.00], ["TopMetal1", 245.16, 1300.00], ["TopMetal1", 245.16, 1400.00], ["TopMetal1", 245.16, 1500.00], ["TopMetal1", 245.16, 1600.00], ["TopMetal1", 345.16, 100.00], ["TopMetal1", 345.16, 200.00], ["TopMetal1", 345.16, 300.00], ["TopMetal1", 345.16, 400.00], ["TopMetal1", 345.16, 500.00], ["TopMetal1", 345.16, 600.00], ["TopMetal1", 345.16, 700.00], ["TopMetal1", 345.16, 800.00], ["TopMetal1", 345.16, 900.00], ["TopMetal1", 345.16, 1000.00], ["TopMetal1", 345.16, 1100.00], ["TopMetal1", 345.16, 1200.00], ["TopMetal1", 345.16, 1300.00], ["TopMetal1", 345.16, 1400.00], ["TopMetal1", 345.16, 1500.00], ["TopMetal1", 345.16, 1600.00], ["TopMetal1", 445.16, 100.00], ["TopMetal1", 445.16, 200.00], ["TopMetal1", 445.16, 300.00], ["TopMetal1", 445.16, 400.00], ["TopMetal1", 445.16, 500.00], ["TopMetal1", 445.16, 600.00], ["TopMetal1", 445.16, 700.00], ["TopMetal1", 445.16, 800.00], ["TopMetal1", 445.16, 900.00], ["TopMetal1", 445.16, 1000.00], ["TopMetal1", 445.16, 1100.00], ["TopMetal1", 445.16, 1200.00], ["TopMetal1", 445.16, 1300.00], ["TopMetal1", 445.16, 1400.00], ["TopMetal1", 445.16, 1500.00], ["TopMetal1", 445.16, 1600.00], ["TopMetal1", 545.16, 100.00], ["TopMetal1", 545.16, 200.00], ["TopMetal1", 545.16, 300.00], ["TopMetal1", 545.16, 400.00], ["TopMetal1", 545.16, 500.00], ["TopMetal1", 545.16, 600.00], ["TopMetal1", 545.16, 700.00], ["TopMetal1", 545.16, 800.00], ["TopMetal1", 545.16, 900.00], ["TopMetal1", 545.16, 1000.00], ["TopMetal1", 545.16, 1100.00], ["TopMetal1", 545.16, 1200.00], ["TopMetal1", 545.16, 1300.00], ["TopMetal1", 545.16, 1400.00], ["TopMetal1", 545.16, 1500.00], ["TopMetal1", 545.16, 1600.00], ["TopMetal1", 645.16, 100.00], ["TopMetal1", 645.16, 200.00], ["TopMetal1", 645.16, 300.00], ["TopMetal1", 645.16, 400.00], ["TopMetal1", 645.16, 500.00], ["TopMetal1", 645.16, 600.00], ["TopMetal1", 645.16, 700.00], ["TopMetal1", 645.16, 800.00], ["TopMetal1", 645.16, 900.00], ["TopMetal1", 645.16, 1000.00], ["TopMetal1", 645.16, 1100.00], ["TopMetal1", 645.16, 1200.00], ["TopMetal1", 645.16, 1300.00], ["TopMetal1", 645.16, 1400.00], ["TopMetal1", 645.16, 1500.00], ["TopMetal1", 645.16, 1600.00], ["TopMetal1", 745.16, 100.00], ["TopMetal1", 745.16, 200.00], ["TopMetal1", 745.16, 300.00], ["TopMetal1", 745.16, 400.00], ["TopMetal1", 745.16, 500.00], ["TopMetal1", 745.16, 600.00], ["TopMetal1", 745.16, 700.00], ["TopMetal1", 745.16, 800.00], ["TopMetal1", 745.16, 900.00], ["TopMetal1", 745.16, 1000.00], ["TopMetal1", 745.16, 1100.00], ["TopMetal1", 745.16, 1200.00], ["TopMetal1", 745.16, 1300.00], ["TopMetal1", 745.16, 1400.00], ["TopMetal1", 745.16, 1500.00], ["TopMetal1", 745.16, 1600.00], ["TopMetal1", 845.16, 100.00], ["TopMetal1", 845.16, 200.00], ["TopMetal1", 845.16, 300.00], ["TopMetal1", 845.16, 400.00], ["TopMetal1", 845.16, 500.00], ["TopMetal1", 845.16, 600.00], ["TopMetal1", 845.16, 700.00], ["TopMetal1", 845.16, 800.00], ["TopMetal1", 845.16, 900.00], ["TopMetal1", 845.16, 1000.00], ["TopMetal1", 845.16, 1100.00], ["TopMetal1", 845.16, 1200.00], ["TopMetal1", 845.16, 1300.00], ["TopMetal1", 845.16, 1400.00], ["TopMetal1", 845.16, 1500.00], ["TopMetal1", 845.16, 1600.00], ["TopMetal1", 945.16, 100.00], ["TopMetal1", 945.16, 200.00], ["TopMetal1", 945.16, 300.00], ["TopMetal1", 945.16, 400.00], ["TopMetal1", 945.16, 500.00], ["TopMetal1", 945.16, 600.00], ["TopMetal1", 945.16, 700.00], ["TopMetal1", 945.16, 800.00], ["TopMetal1", 945.16, 900.00], ["TopMetal1", 945.16, 1000.00], ["TopMetal1", 945.16, 1100.00], ["TopMetal1", 945.16, 1200.00], ["TopMetal1", 945.16, 1300.00], ["TopMetal1", 945.16, 1400.00], ["TopMetal1", 945.16, 1500.00], ["TopMetal1", 945.16, 1600.00], ["TopMetal1", 1045.16, 100.00], ["TopMetal1", 1045.16, 200.00], ["TopMetal1", 1045.16, 300.00], ["TopMetal1", 1045.16, 400.00], ["TopMetal1", 1045.16, 500.00], ["TopMetal1", 1045.16, 600.00], ["TopMetal1", 1045.16, 700.00], ["TopMetal1", 1045.16, 800.00], ["TopMetal1", 1045.16, 900.00], ["TopMetal1", 1045.16, 1000.00], ["TopMetal1", 1045.16, 1100.00], ["TopMetal1", 1045.16, 1200.00], ["TopMetal1", 1045.16, 1300.00], ["TopMetal1", 1045.16, 1400.00], ["TopMetal1", 1045.16, 1500.00], ["TopMetal1", 1045.16, 1600.00], ["TopMetal1", 1145.16, 100.00], ["TopMetal1", 1145.16, 200.00], ["TopMetal1", 1145.16, 300.00], ["TopMetal1", 1145.16, 400.00], ["TopMetal1", 1145.16, 500.00], ["TopMetal1", 1145.16, 600.00], ["TopMetal1", 1145.16, 700.00], ["TopMetal1", 1145.16, 800.00], ["TopMetal1", 1145.16, 900.00], ["TopMetal1", 1145.16, 1000.00], ["TopMetal1", 1145.16, 1100.00], ["TopMetal1", 1145.16, 1200.00], ["TopMetal1", 1145.16, 1300.00], ["TopMetal1", 1145.16, 1400.00], ["TopMetal1", 1145.16, 1500.00], ["TopMetal1", 1145.16, 1600.00], ["TopMetal1", 1245.16, 100.00], ["TopMetal1", 1245.16, 200.00], ["TopMetal1", 1245.16, 300.00], ["TopMetal1", 1245.16, 400.00], ["TopMetal1", 1245.16, 500.00], ["TopMetal1", 1245.16, 600.00], ["TopMetal1", 1245.16, 700.00], ["TopMetal1", 1245.16, 800.00], ["TopMetal1", 1245.16, 900.00], ["TopMetal1", 1245.16, 1000.00], ["TopMetal1", 1245.16, 1100.00], ["TopMetal1", 1245.16, 1200.00], ["TopMetal1", 1245.16, 1300.00], ["TopMetal1", 1245.16, 1400.00], ["TopMetal1", 1245.16, 1500.00], ["TopMetal1", 1245.16, 1600.00], ["TopMetal1", 1345.16, 100.00], ["TopMetal1", 1345.16, 200.00], ["TopMetal1", 1345.16, 300.00], ["TopMetal1", 1345.16, 400.00], ["TopMetal1", 1345.16, 500.00], ["TopMetal1", 1345.16, 600.00], ["TopMetal1", 1345.16, 700.00], ["TopMetal1", 1345.16, 800.00], ["TopMetal1", 1345.16, 900.00], ["TopMetal1", 1345.16, 1000.00], ["TopMetal1", 1345.16, 1100.00], ["TopMetal1", 1345.16, 1200.00], ["TopMetal1", 1345.16, 1300.00], ["TopMetal1", 1345.16, 1400.00], ["TopMetal1", 1345.16, 1500.00], ["TopMetal1", 1345.16, 1600.00], ["TopMetal1", 1445.16, 100.00], ["TopMetal1", 1445.16, 200.00], ["TopMetal1", 1445.16, 300.00], ["TopMetal1", 1445.16, 400.00], ["TopMetal1", 1445.16, 500.00], ["TopMetal1", 1445.16, 600.00], ["TopMetal1", 1445.16, 700.00], ["TopMetal1", 1445.16, 800.00], ["TopMetal1", 1445.16, 900.00], ["TopMetal1", 1445.16, 1000.00], ["TopMetal1", 1445.16, 1100.00], ["TopMetal1", 1445.16, 1200.00], ["TopMetal1", 1445.16, 1300.00], ["TopMetal1", 1445.16, 1400.00], ["TopMetal1", 1445.16, 1500.00], ["TopMetal1", 1445.16, 1600.00], ["TopMetal1", 1545.16, 100.00], ["TopMetal1", 1545.16, 200.00], ["TopMetal1", 1545.16, 300.00], ["TopMetal1", 1545.16, 400.00], ["TopMetal1", 1545.16, 500.00], ["TopMetal1", 1545.16, 600.00], ["TopMetal1", 1545.16, 700.00], ["TopMetal1", 1545.16, 800.00], ["TopMetal1", 1545.16, 900.00], ["TopMetal1", 1545.16, 1000.00], ["TopMetal1", 1545.16, 1100.00], ["TopMetal1", 1545.16, 1200.00], ["TopMetal1", 1545.16, 1300.00], ["TopMetal1", 1545.16, 1400.00], ["TopMetal1", 1545.16, 1500.00], ["TopMetal1", 1545.16, 1600.00], ["TopMetal1", 1645.16, 100.00], ["TopMetal1", 1645.16, 200.00], ["TopMetal1", 1645.16, 300.00], ["TopMetal1", 1645.16, 400.00], ["TopMetal1", 1645.16, 500.00], ["TopMetal1", 1645.16, 600.00], ["TopMetal1", 1645.16, 700.00], ["TopMetal1", 1645.16, 800.00], ["TopMetal1", 1645.16, 900.00], ["TopMetal1", 1645.16, 1000.00], ["TopMetal1", 1645.16, 1100.00], ["TopMetal1", 1645.16, 1200.00], ["TopMetal1", 1645.16, 1300.00], ["TopMetal1", 1645.16, 1400.00], ["TopMetal1", 1645.16, 1500.00], ["TopMetal1", 1645.16, 1600.00], ["TopMetal1", 1745.16, 100.00], ["TopMetal1", 1745.16, 200.00], ["TopMetal1", 1745.16, 300.00], ["TopMetal1", 1745.16, 400.00], ["TopMetal1", 1745.16, 500.00], ["TopMetal1", 1745.16, 600.00], ["TopMetal1", 1745.16, 700.00], ["TopMetal1", 1745.16, 800.00], ["TopMetal1", 1745.16, 900.00], ["TopMetal1", 1745.16, 1000.00], ["TopMetal1", 1745.16, 1100.00], ["TopMetal1", 1745.16, 1200.00], ["TopMetal1", 1745.16, 1300.00], ["TopMetal1", 1745.16, 1400.00], ["TopMetal1", 1745.16, 1500.00], ["TopMetal1", 1745.16, 1600.00], ["TopMetal1", 1845.16, 100.00], ["TopMetal1", 1845.16, 200.00], ["TopMetal1", 1845.16, 300.00], ["TopMetal1", 1845.16, 400.00], ["TopMetal1", 1845.16, 500.00], ["TopMetal1", 1845.16, 600.00], ["TopMetal1", 1845.16, 700.00], ["TopMetal1", 1845.16, 800.00], ["TopMetal1", 1845.16, 900.00], ["TopMetal1", 1845.16, 1000.00], ["TopMetal1", 1845.16, 1100.00], ["TopMetal1", 1845.16, 1200.00], ["TopMetal1", 1845.16, 1300.00], ["TopMetal1", 1845.16, 1400.00], ["TopMetal1", 1845.16, 1500.00], ["TopMetal1", 1845.16, 1600.00], ["TopMetal1", 1945.16, 100.00], ["TopMetal1", 1945.16, 200.00], ["TopMetal1", 1945.16, 300.00], ["TopMetal1", 1945.16, 400.00], ["TopMetal1", 1945.16, 500.00], ["TopMetal1", 1945.16, 600.00], ["TopMetal1", 1945.16, 700.00], ["TopMetal1", 1945.16, 800.00], ["TopMetal1", 1945.16, 900.00], ["TopMetal1", 1945.16, 1000.00], ["TopMetal1", 1945.16, 1100.00], ["TopMetal1", 1945.16, 1200.00], ["TopMetal1", 1945.16, 1300.00], ["TopMetal1", 1945.16, 1400.00], ["TopMetal1", 1945.16, 1500.00], ["TopMetal1", 1945.16, 1600.00], ["TopMetal1", 2045.16, 100.00], ["TopMetal1", 2045.16, 200.00], ["TopMetal1", 2045.16, 300.00], ["TopMetal1", 2045.16, 400.00], ["TopMetal1", 2045.16, 500.00], ["TopMetal1", 2045.16, 600.00], ["TopMetal1", 2045.16, 700.00], ["TopMetal1", 2045.16, 800.00], ["TopMetal1", 2045.16, 900.00], ["TopMetal1", 2045.16, 1000.00], ["TopMetal1", 2045.16, 1100.00], ["TopMetal1", 2045.16, 1200.00], ["TopMetal1", 2045.16, 1300.00], ["TopMetal1", 2045.16, 1400.00], ["TopMetal1", 2045.16, 1500.00], ["TopMetal1", 2045.16, 1600.00], ["TopMetal1", 2145.16, 100.00], ["TopMetal1", 2145.16, 200.00], ["TopMetal1", 2145.16, 300.00], ["TopMetal1", 2145.16, 400.00], ["TopMetal1", 2145.16, 500.00], ["TopMetal1", 2145.16, 600.00], ["TopMetal1", 2145.16, 700.00], ["TopMetal1", 2145.16, 800.00], ["TopMetal1", 2145.16, 900.00], ["TopMetal1", 2145.16, 1000.00], ["TopMetal1", 2145.16, 1100.00], ["TopMetal1", 2145.16, 1200.00], ["TopMetal1", 2145.16, 1300.00], ["TopMetal1", 2145.16, 1400.00], ["TopMetal1", 2145.16, 1500.00], ["TopMetal1", 2145.16, 1600.00], ["TopMetal1", 2245.16, 100.00], ["TopMetal1", 2245.16, 200.00], ["TopMetal1", 2245.16, 300.00], ["TopMetal1", 2245.16, 400.00], ["TopMetal1", 2245.16, 500.00], ["TopMetal1", 2245.16, 600.00], ["TopMetal1", 2245.16, 700.00], ["TopMetal1", 2245.16, 800.00], ["TopMetal1", 2245.16, 900.00], ["TopMetal1", 2245.16, 1000.00], ["TopMetal1", 2245.16, 1100.00], ["TopMetal1", 2245.16, 1200.00], ["TopMetal1", 2245.16, 1300.00], ["TopMetal1", 2245.16, 1400.00], ["TopMetal1", 2245.16, 1500.00], ["TopMetal1", 2245.16, 1600.00], ["TopMetal1", 2345.16, 100.00], ["TopMetal1", 2345.16, 200.00], ["TopMetal1", 2345.16, 300.00], ["TopMetal1", 2345.16, 400.00], ["TopMetal1", 2345.16, 500.00], ["TopMetal1", 2345.16, 600.00], ["TopMetal1", 2345.16, 700.00], ["TopMetal1", 2345.16, 800.00], ["TopMetal1", 2345.16, 900.00], ["TopMetal1", 2345.16, 1000.00], ["TopMetal1", 2345.16, 1100.00], ["TopMetal1", 2345.16, 1200.00], ["TopMetal1", 2345.16, 1300.00], ["TopMetal1", 2345.16, 1400.00], ["TopMetal1", 2345.16, 1500.00], ["TopMetal1", 2345.16, 1600.00], ["TopMetal1", 2445.16, 100.00], ["TopMetal1", 2445.16, 200.00], ["TopMetal1", 2445.16, 300.00], ["TopMetal1", 2445.16, 400.00], ["TopMetal1", 2445.16, 500.00], ["TopMetal1", 2445.16, 600.00], ["TopMetal1", 2445.16, 700.00], ["TopMetal1", 2445.16, 800.00], ["TopMetal1", 2445.16, 900.00], ["TopMetal1", 2445.16, 1000.00], ["TopMetal1", 2445.16, 1100.00], ["TopMetal1", 2445.16, 1200.00], ["TopMetal1", 2445.16, 1300.00], ["TopMetal1", 2445.16, 1400.00], ["TopMetal1", 2445.16, 1500.00], ["TopMetal1", 2445.16, 1600.00]]

# the block's share of the 3% static drop, since the top's grid above the feed points takes the other 2.0%
[[goal]]
figure = "ir_drop_pct"
max = 1.0
