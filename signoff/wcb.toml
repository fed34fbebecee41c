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
