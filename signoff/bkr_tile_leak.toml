# Lane tile, leakage ECO of release 1.1 (make leak-tile)
# The design and limits of signoff/bkr_tile.toml on the ECO's layout, which
# may differ from release 1.0's routed database in threshold flavours only
include = "signoff/bkr_tile.limits.toml"
name = "bkr_tile_leak"
design = "designs/bkr_tile.json"

[files]
synth = "build/bkr_tile/synth/bkr_tile.v"
def = "build/bkr_tile/bkr_tile.leak.def"
gds = "build/bkr_tile/bkr_tile.leak.gds"

[[mode]]
name = "func"
sdc = ["constraints/bkr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bkr_tile.shift.sdc"]

# Scan chains are swapped in and stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets of the tile, the top's share taken out (constraints/bkr_tile.common.sdc)
[[timing.port]]
name = "bcast_*"
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "drain_*"
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.612]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.47]

[[timing.port]]
name = "tile_column*"
input_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.47]

# Every port is driven and loaded as a spine buffer
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# Release 1.0's routed database stands: its logic up to the cells' sizes,
# placement, pins, outline, clock tree, and every wire and via
[frozen]
start = "build/bkr_tile/bkr_tile.final.def"
keep = ["logic", "placement", "pins", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the ECO swaps cells in place to a higher threshold flavour of the same function and size"

# No cell added, moved or removed, and no net rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Leakage at most half of release 1.0's 0.0746 mW, and power on the workload
# not above release 1.0's 7.507 mW (its sign-off run at TT)
[[goal]]
figure = "leakage_power_mw"
max = 0.037284

[[goal]]
figure = "power_mw"
max = 7.5074
