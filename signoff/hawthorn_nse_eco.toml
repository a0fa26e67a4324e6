include = ["signoff/hawthorn_nse.limits.toml", "signoff/power_sources.toml", "signoff/hawthorn_nse.shared.toml"]
name = "hawthorn_nse-eco"
design = "build/hawthorn_nse_eco/source/design.json"
patience = 2

[files]
synth = "build/hawthorn_nse_eco/synth/hawthorn_nse.v"
def = "build/hawthorn_nse_eco/final/hawthorn_nse.def"
gds = "build/hawthorn_nse_eco/final/hawthorn_nse.gds"

# RELEASE 1.1 ECO
# The 16 gates of the dropped masks (two for each of eight status bits) on the 1.0 layout. The change routes the
# gates' 16 outputs, the eight read-data nets that they now take in, the 16 present and kept nets and the
# inverted stage2_status, 41 nets. The router may also rip up and repair a neighbour where a new wire meets it,
# and up to four such nets (a tenth of the change) are allowed.
[frozen]
start = "build/hawthorn_nse/final/hawthorn_nse.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 adds the dropped masks of the status beat by a functional ECO on the 1.0 layout"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
min = 16
max = 16

[[goal]]
figure = "nets_rerouted"
max = 45
