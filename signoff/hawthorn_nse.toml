include = ["signoff/hawthorn_nse.limits.toml", "signoff/power_sources.toml", "signoff/hawthorn_nse.shared.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/hawthorn_nse/synth/hawthorn_nse.v"
def = "build/hawthorn_nse/final/hawthorn_nse.def"
gds = "build/hawthorn_nse/final/hawthorn_nse.gds"
