include = ["signoff/hawthorn_nse.limits.toml", "signoff/power_sources.toml", "signoff/hawthorn_nse.shared.toml"]
name = "hawthorn_nse-eco"
design = "design.json"
patience = 2

[files]
synth = "build/hawthorn_nse/synth/hawthorn_nse.v"
def = "build/hawthorn_nse_eco/final/hawthorn_nse.def"
gds = "build/hawthorn_nse_eco/final/hawthorn_nse.gds"

# MODES AT 943 PS
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "943" }

# RELEASE 2.3 SRAM SLEW ECO
# One BUFx3 for each of the 14 write data nets of the output SRAMs whose transition at SS was above 85% of the
# SRAM view's 227 ps, placed in the pin channel. The ECO routes those 14 nets and the 14 new nets between the
# buffers and the SRAM pins, 28 in all.
[frozen]
start = "build/hawthorn_nse/final/hawthorn_nse.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
reason = "release 2.3 buffers the write data nets into the output SRAMs whose transition is near the SRAM view's limit, on the 2.1 final layout"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 14

[[goal]]
figure = "nets_rerouted"
max = 28
