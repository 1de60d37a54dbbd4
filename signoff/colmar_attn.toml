include = "signoff/colmar_attn.limits.toml"
design = "design.json"
patience = 2

# Built files lie under $build, and the layout is that of the stage $stage.
# A run may move either with -D, for example -D stage=place for a check before routing.
[vars]
build = "build"
stage = "route"

[files]
synth = "$build/colmar_attn/synth.v"
def = "$build/colmar_attn/$stage.def"
gds = "$build/colmar_attn/colmar_attn.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/colmar_attn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colmar_attn.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "attn_tile"
lef = "$build/attn_tile/views/attn_tile.lef"
gds = "$build/attn_tile/attn_tile.gds"
lib = { slow = "$build/attn_tile/views/attn_tile_SS.lib", typical = "$build/attn_tile/views/attn_tile_TT.lib", fast = "$build/attn_tile/views/attn_tile_FF.lib" }
model = ["rtl/tile/*.sv"]
report = "$build/signoff/attn_tile/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# PORTS
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "cfg_addr is a byte address of word registers, and the register port ignores its bits 1 and 0"

# REGISTER PORT CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["*u_cfg.cross_req"]
reason = "four-phase request, taken into clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*u_clk.cross_ack"]
reason = "four-phase acknowledge, taken into cfg_clk by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_cfg.cross_we", "*u_cfg.addr_q", "*u_cfg.cross_wdata", "*u_clk.cross_rdata"]
reason = "request fields (the register index is addr_q) and read data are held from before the request or acknowledge until the handshake returns to idle"

# RESETS
# Shift mode needs no entry of its own, because scan flops shift without muxes in
# the data path and sign-off searches no crossings in a mode that only shifts.
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into its own domain by a three-flop synchronizer, and rst_n also into cfg_clk for clk_in_reset"

# POWER
# Each rail is fed from its own bumps, on a 50 um checkerboard over the die. A feed
# point lies on the M9 strap of its rail nearest to the bump's centre (straps of
# each rail every 20 um, VSS at 5.08 um and VDD at 7.68 um from the die's west edge).
# The tiles count with the power of their own sign-off run.
[power]
sources.VDD = [
  ["M9", 27.68, 25.0], ["M9", 127.68, 25.0], ["M9", 227.68, 25.0], ["M9", 327.68, 25.0], ["M9", 427.68, 25.0],
  ["M9", 67.68, 75.0], ["M9", 167.68, 75.0], ["M9", 267.68, 75.0], ["M9", 367.68, 75.0],
  ["M9", 27.68, 125.0], ["M9", 127.68, 125.0], ["M9", 227.68, 125.0], ["M9", 327.68, 125.0], ["M9", 427.68, 125.0],
  ["M9", 67.68, 175.0], ["M9", 167.68, 175.0], ["M9", 267.68, 175.0], ["M9", 367.68, 175.0],
  ["M9", 27.68, 225.0], ["M9", 127.68, 225.0], ["M9", 227.68, 225.0], ["M9", 327.68, 225.0], ["M9", 427.68, 225.0],
  ["M9", 67.68, 275.0], ["M9", 167.68, 275.0], ["M9", 267.68, 275.0], ["M9", 367.68, 275.0],
]
sources.VSS = [
  ["M9", 65.08, 25.0], ["M9", 165.08, 25.0], ["M9", 265.08, 25.0], ["M9", 365.08, 25.0],
  ["M9", 25.08, 75.0], ["M9", 125.08, 75.0], ["M9", 225.08, 75.0], ["M9", 325.08, 75.0], ["M9", 425.08, 75.0],
  ["M9", 65.08, 125.0], ["M9", 165.08, 125.0], ["M9", 265.08, 125.0], ["M9", 365.08, 125.0],
  ["M9", 25.08, 175.0], ["M9", 125.08, 175.0], ["M9", 225.08, 175.0], ["M9", 325.08, 175.0], ["M9", 425.08, 175.0],
  ["M9", 65.08, 225.0], ["M9", 165.08, 225.0], ["M9", 265.08, 225.0], ["M9", 365.08, 225.0],
  ["M9", 25.08, 275.0], ["M9", 125.08, 275.0], ["M9", 225.08, 275.0], ["M9", 325.08, 275.0], ["M9", 425.08, 275.0],
]
