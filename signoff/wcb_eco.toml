include = ["signoff/wcb.limits.toml", "signoff/wcb.common.toml", "signoff/wcb.power.toml"]
name = "wcb_eco"
design = "design.json"

# the final stage; the repair before it times on the extraction of the stage with the pins moved
[vars]
stage = "final"

[files]
synth = "build/wcb/synth/wcb.v"
def = "build/wcb_eco/$stage/wcb.def"
gds = "build/wcb_eco/$stage/wcb.gds"

# the committed pin order, generated from the routed DEF by make handoff
[[rebuilt]]
committed = "doc/pins/wcb_eco.txt"
built = "build/handoff/wcb_eco/pins.txt"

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

# a script on the routed base: it moves the axi pins and their port buffers, buffers, sizes and copies
# gates on the paths that miss the raised budgets, and keeps every register, clock gate and tree cell
[frozen]
start = "build/wcb/timing_eco/wcb.def"
keep = ["ports", "logic", "clock_tree", "outline"]
reason = "the ECO revision changes only the axi pin places and the port budgets, so the netlist up to buffers and sizes, the clock tree and the outline stay as in the signed-off base"

# power at the workload as reached by release 1.1 (run 019), so that a later change cannot give it back unseen
[[goal]]
figure = "power_mw"
max = 51.2
