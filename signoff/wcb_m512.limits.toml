kind = "block"
kit = "ihp-sg13g2"

# derivative of the fixed design with the line buffer in four 512x32 macros, seven macros in all

# ceiling at twice the planned 32,000 cells, since synthesis settings alone move the count by half
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_core", "clk_fabric"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["tlp_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_ingress_mbps"
min = 1060.0

# 52% utilization of about 0.96 mm2 of cells and 0.891 mm2 of macros, 3:2: a die of about 3.73 mm2
[[goal]]
figure = "die_area_um2"
min = 3600000
max = 3850000
