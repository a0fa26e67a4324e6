include = ["signoff/hawthorn_nse_1200.limits.toml", "signoff/power_sources.toml", "signoff/hawthorn_nse.shared.toml"]
design = "design_1200.json"
patience = 2

[files]
synth = "build/hawthorn_nse/synth/hawthorn_nse.v"
def = "build/hawthorn_nse/final/hawthorn_nse.def"
gds = "build/hawthorn_nse/final/hawthorn_nse.gds"

# MODES AT 833 PS
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "833" }
