# Bilaspur-HTF partition: the specification's limits for one sector
kind = "block"
kit = "asap7"

# twice the planned 26,000 cells
cells = 52000

[timing]
max_slew_ns = 0.120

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

# half of the 2% static drop, the top takes the other half
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeregfile_32x46 = 0.6 }

# outline at RTL freeze: 54% utilization of the core
[[goal]]
figure = "die_area_um2"
max = 21730
