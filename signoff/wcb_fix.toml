include = ["signoff/wcb.limits.toml", "signoff/wcb.common.toml", "signoff/wcb.power.toml"]
name = "wcb_fix"
design = "eco/wcb_fix.json"

[files]
synth = "build/wcb_fix/synth/wcb.v"
def = "build/wcb_fix/final/wcb.def"
gds = "build/wcb_fix/final/wcb.gds"

[[rebuilt]]
committed = "doc/pins/wcb_fix.txt"
built = "build/handoff/wcb_fix/pins.txt"

[[mode]]
name = "func"
sdc = ["constraints/wcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_shift.sdc"]

# the line-age fix as a functional ECO on the routed base: new cells on free sites, start pins and
# spares rewired, changed nets routed again
[frozen]
start = "build/wcb/timing_eco/wcb.def"
keep = ["placement", "ports", "pins", "pin_order", "outline"]
reason = "a functional ECO on the signed-off base: every cell of the base stays where it is, and the ports, pins and outline are those of the base"

[[goal]]
figure = "power_mw"
max = 51.2
