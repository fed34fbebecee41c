# simulator for the scan shift and four-state reset checks
SCAN_SIM = poppy sim -nospecify -DFUNCTIONAL --top wcb_scan_tb
XPROP_SIM = poppy sim -nospecify -DFUNCTIONAL --top wcb_xprop_tb
XPROP_INCLUDE_OPTION = +incdir+
