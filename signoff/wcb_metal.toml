include = ["signoff/wcb.limits.toml", "signoff/wcb.common.toml", "signoff/wcb.power.toml"]
name = "wcb_metal"
design = "eco/wcb_metal.json"

[files]
synth = "build/wcb_metal/synth/wcb.v"
def = "build/wcb_metal/final/wcb.def"
gds = "build/wcb_metal/final/wcb.gds"

[[rebuilt]]
committed = "doc/pins/wcb_metal.txt"
built = "build/handoff/wcb_metal/pins.txt"

[[mode]]
name = "func"
sdc = ["constraints/wcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_shift.sdc"]

# the metal revision rewires spare cells of the routed base; the flops that become STATUS[4] and its
# two copies join the clock tree as new sinks
[frozen]
start = "build/wcb/timing_eco/wcb.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal-only change: every cell of the base stays where it is, and the power grid's top layer is untouched"

[[goal]]
figure = "power_mw"
max = 51.2
