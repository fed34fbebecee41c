include = ["signoff/wcb.limits.toml", "signoff/wcb.common.toml", "signoff/wcb.power.toml"]
design = "design.json"

# the last layout stage; the repair after routing times on the extraction of the stage before it
[vars]
stage = "timing_eco"

[files]
synth = "build/wcb/synth/wcb.v"
def = "build/wcb/$stage/wcb.def"
gds = "build/wcb/$stage/wcb.gds"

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

# power at the workload as reached by release 1.1 (run 019), so that a later change cannot give it back unseen
[[goal]]
figure = "power_mw"
max = 51.2
