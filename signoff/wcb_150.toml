include = ["signoff/wcb_150.limits.toml", "signoff/wcb.common.toml", "signoff/wcb.power.toml"]
name = "wcb_150"
design = "eco/wcb_150.json"

# the 150 MHz speed grade: the fix's function placed and routed from the synthesized netlist at
# 6.667 ns on the base's outline and pins; the layout folder is a variable so that the routed fix
# revision can be timed at the grade's period before any change
[vars]
layout = "build/wcb_150/grade_eco"
synth = "build/wcb_150/synth/wcb.v"

[files]
synth = "$synth"
def = "$layout/wcb.def"
gds = "$layout/wcb.gds"

[[rebuilt]]
committed = "doc/pins/wcb_150.txt"
built = "build/handoff/wcb_150/pins.txt"

[[mode]]
name = "func"
sdc = ["constraints/wcb_150_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_shift.sdc"]

# the aim of the grade: wcb_fix's 50.93 mW of release 1.3 at the same energy per cycle
[[goal]]
figure = "power_mw"
max = 57.3
