# Shilka-BKR top level, 1.15 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the estimate of 17,000 cells
cells = 34000

# Static IR drop at the top: 2.0% of the 3% per rail
[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"

# Core clock, functional, 1.15 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.028]

# Ring clock, functional, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Core clock, scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Ring clock, scan shift at 100 MHz
[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Tap stream from the tile fetcher: 610 ps each way, the fetcher's SRAM
# read and the wire across the ISP, which the shorter period does not shorten
[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# Pixel output to the abutting stage: 375 ps each way
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Register ring, against the ring clock: 2.5 ns each way, the ready
# signals included
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Throughput at maximum blur: 256 cycles for 128 output pixels
[[goal]]
figure = "bench_cycles_per_kpixel"
max = 2000

# Outline of the 1.0625 GHz part, the same slot in the SoC floorplan:
# sixteen tiles at 54% utilization in two rows of eight, channels of at most
# 12 um and a spine, about 2:1
[[goal]]
figure = "die_area_um2"
max = 180000
