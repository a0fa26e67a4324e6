include = "signoff/hawthorn_nse.limits.toml"
design = "design.json"

[files]
synth = "build/hawthorn_nse/synth/hawthorn_nse.v"
def = "build/hawthorn_nse/final/hawthorn_nse.def"
gds = "build/hawthorn_nse/final/hawthorn_nse.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]
