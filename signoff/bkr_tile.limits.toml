# Shilka-BKR lane tile: the specification's limits
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 28,000 cells a tile
cells = 56000

# Static IR drop inside a tile: 1.0% of the 3% per rail
[limits]
ir_drop_pct = 1.0

# Signals on M1 to M5 in a tile
[routing]
top_layer = "M5"

# Core clock, functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Core clock, scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at the specification's 54% tile utilization: about 4,280 um2 of
# placed cells in a core of about 7,930 um2, with the core ring
[[goal]]
figure = "die_area_um2"
max = 8400
