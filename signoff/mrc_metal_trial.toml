# A metal-only change on the release layout, judged against it
include = "signoff/mrc.limits.toml"
name = "mrc-metal-trial"
design = "design.json"

[vars]
flow = "build/flow"
trial = "build/trial"

[files]
synth = "$flow/1_synth.v"
def = "$trial/6_final.def"

# The trial puts one spare buffer in front of one load; every cell, fill included,
# stays where the release placed it
[frozen]
start = "$flow/6_final.def"
keep = ["logic", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change may only rewire: the spare buffer that it uses is a buffer, which the logic comparison allows"

[[mode]]
name = "func"
sdc = ["constraints/mrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrc_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
