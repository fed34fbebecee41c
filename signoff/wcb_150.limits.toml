kind = "block"
kit = "ihp-sg13g2"

# speed grade of the fixed design at 150 MHz on the base outline and pins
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
period_ns = 6.667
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

# the neighbours keep the time that they take at 133 MHz, since their own delays do not shrink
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

# one payload beat of 8 bytes in every 6.667 ns cycle is 1,200 MB/s
[[goal]]
figure = "bench_ingress_mbps"
min = 1190.0

# the base's outline: die 2,470.08 x 1,648.08 um
[[goal]]
figure = "die_area_um2"
min = 4030000
max = 4075000
