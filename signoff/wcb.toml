include = "signoff/wcb.limits.toml"
design = "design.json"

[files]
synth = "build/wcb/synth/wcb.v"
def = "build/wcb/final/wcb.def"
gds = "build/wcb/final/wcb.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
