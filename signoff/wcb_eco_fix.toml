include = ["signoff/wcb.limits.toml", "signoff/wcb.common.toml", "signoff/wcb.power.toml"]
name = "wcb_eco_fix"
design = "eco/wcb_fix.json"

[files]
synth = "build/wcb_fix/synth/wcb.v"
def = "build/wcb_eco_fix/final/wcb.def"
gds = "build/wcb_eco_fix/final/wcb.gds"

# the committed pin order, generated from the routed DEF by make handoff
[[rebuilt]]
committed = "doc/pins/wcb_eco_fix.txt"
built = "build/handoff/wcb_eco_fix/pins.txt"

[[mode]]
name = "func"
sdc = ["constraints/wcb_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_shift.sdc"]

# raised budgets of the top's next floorplan; sign-off binds the specification's base budgets ahead
# of these, so the project's ECO check holds the constraints to them
[[timing.port]]
name = ["tlp_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# the line-age fix as a functional ECO on the routed ECO revision
[frozen]
start = "build/wcb_eco/final/wcb.def"
keep = ["placement", "ports", "pins", "pin_order", "outline"]
reason = "a functional ECO on the signed-off ECO revision: every cell stays where it is, and the ports, the east pins and the outline are those of the ECO revision"

[[goal]]
figure = "power_mw"
max = 51.2
