include = "signoff/wpm.limits.toml"
design = "design.json"

[files]
synth = "build/syn/wpm_top.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/wpm.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/wpm.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
