# Lane tile, 1.15 GHz grade: sign-off configuration
include = "signoff/bkr_tile_1150.limits.toml"
design = "designs/bkr_tile_1150.json"

[files]
synth = "build/grade_1150/bkr_tile/synth/bkr_tile.v"
def = "build/grade_1150/bkr_tile/bkr_tile.final.def"
gds = "build/grade_1150/bkr_tile/bkr_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/bkr_tile_1150.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bkr_tile_1150.shift.sdc"]

# Scan chains are swapped in and stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets of the tile, the top's share taken out (constraints/grade_1150.sdc)
[[timing.port]]
name = "bcast_*"
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]

[[timing.port]]
name = "drain_*"
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.54]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.435]

[[timing.port]]
name = "tile_column*"
input_ns = [0.0, 0.435]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.435]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.435]

# Every port is driven and loaded as a spine buffer
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3
