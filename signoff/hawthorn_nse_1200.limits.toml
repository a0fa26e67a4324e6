kind = "block"
kit = "asap7"
cells = 100000

# TIMING
[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["sample_bus_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# POWER AND ROUTING
[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x128 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT
[[goal]]
figure = "bench_tone_cycles"
max = 384

[[goal]]
figure = "bench_channel_cycles"
max = 106044

# POWER ON THE WORKLOAD
# Typical corner, at this level's period, the 3 mW per SRAM included.
[[goal]]
figure = "power_mw"
max = 50.0

# OUTLINE
# Frozen with the two-lane RTL at 48% starting utilization: die 210.384 x 151.200 um.
[[goal]]
figure = "die_area_um2"
min = 31809
max = 31811
