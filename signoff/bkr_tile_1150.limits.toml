# Shilka-BKR lane tile, 1.15 GHz grade: the specification's limits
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

# Core clock, functional, 1.15 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.028]

# Core clock, scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline of the 1.0625 GHz part at the specification's 54% tile
# utilization, the same slot in the SoC floorplan
[[goal]]
figure = "die_area_um2"
max = 8400
