# Bilaspur-HTF top level: the specification's limits
kind = "block"
kit = "asap7"

# twice the planned 17,000 cells of the top's own logic
cells = 34000

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.965
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.9825
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.port]]
name = "hit*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.080]
output_ns = [0.0, 1.080]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# half of the 2% static drop, each partition takes the other half
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# sustained workload: fewest hits voted per window by any sector
[[goal]]
figure = "bench_sector_hits_per_window"
min = 64

# outline at RTL freeze: eight partitions at 54% utilization, 5 um channels,
# the two columns, about 5.5:1
[[goal]]
figure = "die_area_um2"
max = 223100
