include = ["signoff/wcb_m512.limits.toml", "signoff/wcb.common.toml", "signoff/wcb_m512.power.toml"]
name = "wcb_m512"
design = "eco/wcb_m512.json"

# the derivative with its line buffer in four 512x32 macros, laid out anew from its own synthesis on
# a smaller die; the layout folder is a variable so that a stage before the last can be judged too
[vars]
layout = "build/wcb_m512/grade_eco"

[files]
synth = "build/wcb_m512/synth/wcb.v"
def = "$layout/wcb.def"
gds = "$layout/wcb.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[rebuilt]]
committed = "doc/pins/wcb_m512.txt"
built = "build/handoff/wcb_m512/pins.txt"

[[mode]]
name = "func"
sdc = ["constraints/wcb_m512_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_shift.sdc"]

# the base's power goal; the aim is wcb_fix's 50.93 mW of release 1.3
[[goal]]
figure = "power_mw"
max = 51.2
