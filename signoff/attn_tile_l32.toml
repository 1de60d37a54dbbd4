include = "signoff/attn_tile_l32.limits.toml"
design = "designs/attn_tile_l32.json"

# The 32-lane tile builds the released sources with the define ATTN_L32, and
# takes the released tile's constraints.
# Built files lie under $build, and the layout is that of the stage $stage.
# A run may move either with -D, for example -D stage=place for a check before routing.
[vars]
build = "build"
stage = "route"

[files]
synth = "$build/attn_tile_l32/synth.v"
def = "$build/attn_tile_l32/$stage.def"
gds = "$build/attn_tile_l32/attn_tile_l32.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/attn_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_tile.shift.sdc"]

# PORT BUDGETS
# The top launches every tile input from a flop beside the pin and captures every
# result in a register beside it. The figures are derived in the constraints notes.
[[timing.port]]
name = ["bc_*", "stall", "rst_n"]
modes = ["func"]
input_ns = [0.020, 0.350]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [-0.025, 0.350]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS
# The tile holds no memory. Its bench is the top's, which needs the SRAM models.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# SCAN
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile keeps the specified scan port set, but has no reset synchronizer for scan_mode to bypass"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
