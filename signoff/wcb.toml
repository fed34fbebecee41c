include = ["signoff/wcb.limits.toml", "signoff/wcb.common.toml"]
design = "design.json"

# the last layout stage; the repair after routing times on the extraction of the stage before it
[vars]
stage = "timing_eco"

[files]
synth = "build/wcb/synth/wcb.v"
def = "build/wcb/$stage/wcb.def"
gds = "build/wcb/$stage/wcb.gds"

[[mode]]
name = "func"
sdc = ["constraints/wcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_shift.sdc"]
