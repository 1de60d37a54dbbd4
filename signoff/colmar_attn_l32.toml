include = "signoff/colmar_attn_l32.limits.toml"
design = "designs/colmar_attn_l32.json"
patience = 2

# The 32-lane top builds the released sources with the define ATTN_L32, and
# takes the released top's constraints.
# Built files lie under $build, and the layout is that of the stage $stage.
# A run may move either with -D, for example -D stage=place for a check before routing.
[vars]
build = "build"
stage = "route"

[files]
synth = "$build/colmar_attn_l32/synth.v"
def = "$build/colmar_attn_l32/$stage.def"
gds = "$build/colmar_attn_l32/colmar_attn_l32.gds"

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
name = "attn_tile_l32"
lef = "$build/attn_tile_l32/views/attn_tile_l32.lef"
gds = "$build/attn_tile_l32/attn_tile_l32.gds"
lib = { slow = "$build/attn_tile_l32/views/attn_tile_l32_SS.lib", typical = "$build/attn_tile_l32/views/attn_tile_l32_TT.lib", fast = "$build/attn_tile_l32/views/attn_tile_l32_FF.lib" }
model = ["rtl/tile/*.sv"]
report = "$build/signoff/attn_tile_l32/report.json"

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
# Each rail is fed from its own bumps, on a 50 um checkerboard over the die. A
# bump's 16 um pad lies over M9 straps of its rail, which it feeds at points
# 2 um apart. The sources below are printed by signoff/bump_sources.py 11 7,
# for the 11 by 7 bumps of the 32-lane die.
# The tiles count with the power of their own sign-off run.
[power]
sources.VDD = [
  ["M9", 22.88, 18.0], ["M9", 22.88, 20.0], ["M9", 22.88, 22.0], ["M9", 22.88, 24.0], ["M9", 22.88, 26.0], ["M9", 22.88, 28.0], ["M9", 22.88, 30.0], ["M9", 22.88, 32.0],
  ["M9", 28.88, 18.0], ["M9", 28.88, 20.0], ["M9", 28.88, 22.0], ["M9", 28.88, 24.0], ["M9", 28.88, 26.0], ["M9", 28.88, 28.0], ["M9", 28.88, 30.0], ["M9", 28.88, 32.0],
  ["M9", 118.88, 18.0], ["M9", 118.88, 20.0], ["M9", 118.88, 22.0], ["M9", 118.88, 24.0], ["M9", 118.88, 26.0], ["M9", 118.88, 28.0], ["M9", 118.88, 30.0], ["M9", 118.88, 32.0],
  ["M9", 124.88, 18.0], ["M9", 124.88, 20.0], ["M9", 124.88, 22.0], ["M9", 124.88, 24.0], ["M9", 124.88, 26.0], ["M9", 124.88, 28.0], ["M9", 124.88, 30.0], ["M9", 124.88, 32.0],
  ["M9", 130.88, 18.0], ["M9", 130.88, 20.0], ["M9", 130.88, 22.0], ["M9", 130.88, 24.0], ["M9", 130.88, 26.0], ["M9", 130.88, 28.0], ["M9", 130.88, 30.0], ["M9", 130.88, 32.0],
  ["M9", 220.88, 18.0], ["M9", 220.88, 20.0], ["M9", 220.88, 22.0], ["M9", 220.88, 24.0], ["M9", 220.88, 26.0], ["M9", 220.88, 28.0], ["M9", 220.88, 30.0], ["M9", 220.88, 32.0],
  ["M9", 226.88, 18.0], ["M9", 226.88, 20.0], ["M9", 226.88, 22.0], ["M9", 226.88, 24.0], ["M9", 226.88, 26.0], ["M9", 226.88, 28.0], ["M9", 226.88, 30.0], ["M9", 226.88, 32.0],
  ["M9", 322.88, 18.0], ["M9", 322.88, 20.0], ["M9", 322.88, 22.0], ["M9", 322.88, 24.0], ["M9", 322.88, 26.0], ["M9", 322.88, 28.0], ["M9", 322.88, 30.0], ["M9", 322.88, 32.0],
  ["M9", 328.88, 18.0], ["M9", 328.88, 20.0], ["M9", 328.88, 22.0], ["M9", 328.88, 24.0], ["M9", 328.88, 26.0], ["M9", 328.88, 28.0], ["M9", 328.88, 30.0], ["M9", 328.88, 32.0],
  ["M9", 418.88, 18.0], ["M9", 418.88, 20.0], ["M9", 418.88, 22.0], ["M9", 418.88, 24.0], ["M9", 418.88, 26.0], ["M9", 418.88, 28.0], ["M9", 418.88, 30.0], ["M9", 418.88, 32.0],
  ["M9", 424.88, 18.0], ["M9", 424.88, 20.0], ["M9", 424.88, 22.0], ["M9", 424.88, 24.0], ["M9", 424.88, 26.0], ["M9", 424.88, 28.0], ["M9", 424.88, 30.0], ["M9", 424.88, 32.0],
  ["M9", 430.88, 18.0], ["M9", 430.88, 20.0], ["M9", 430.88, 22.0], ["M9", 430.88, 24.0], ["M9", 430.88, 26.0], ["M9", 430.88, 28.0], ["M9", 430.88, 30.0], ["M9", 430.88, 32.0],
  ["M9", 520.88, 18.0], ["M9", 520.88, 20.0], ["M9", 520.88, 22.0], ["M9", 520.88, 24.0], ["M9", 520.88, 26.0], ["M9", 520.88, 28.0], ["M9", 520.88, 30.0], ["M9", 520.88, 32.0],
  ["M9", 526.88, 18.0], ["M9", 526.88, 20.0], ["M9", 526.88, 22.0], ["M9", 526.88, 24.0], ["M9", 526.88, 26.0], ["M9", 526.88, 28.0], ["M9", 526.88, 30.0], ["M9", 526.88, 32.0],
  ["M9", 70.88, 68.0], ["M9", 70.88, 70.0], ["M9", 70.88, 72.0], ["M9", 70.88, 74.0], ["M9", 70.88, 76.0], ["M9", 70.88, 78.0], ["M9", 70.88, 80.0], ["M9", 70.88, 82.0],
  ["M9", 76.88, 68.0], ["M9", 76.88, 70.0], ["M9", 76.88, 72.0], ["M9", 76.88, 74.0], ["M9", 76.88, 76.0], ["M9", 76.88, 78.0], ["M9", 76.88, 80.0], ["M9", 76.88, 82.0],
  ["M9", 172.88, 68.0], ["M9", 172.88, 70.0], ["M9", 172.88, 72.0], ["M9", 172.88, 74.0], ["M9", 172.88, 76.0], ["M9", 172.88, 78.0], ["M9", 172.88, 80.0], ["M9", 172.88, 82.0],
  ["M9", 178.88, 68.0], ["M9", 178.88, 70.0], ["M9", 178.88, 72.0], ["M9", 178.88, 74.0], ["M9", 178.88, 76.0], ["M9", 178.88, 78.0], ["M9", 178.88, 80.0], ["M9", 178.88, 82.0],
  ["M9", 268.88, 68.0], ["M9", 268.88, 70.0], ["M9", 268.88, 72.0], ["M9", 268.88, 74.0], ["M9", 268.88, 76.0], ["M9", 268.88, 78.0], ["M9", 268.88, 80.0], ["M9", 268.88, 82.0],
  ["M9", 274.88, 68.0], ["M9", 274.88, 70.0], ["M9", 274.88, 72.0], ["M9", 274.88, 74.0], ["M9", 274.88, 76.0], ["M9", 274.88, 78.0], ["M9", 274.88, 80.0], ["M9", 274.88, 82.0],
  ["M9", 280.88, 68.0], ["M9", 280.88, 70.0], ["M9", 280.88, 72.0], ["M9", 280.88, 74.0], ["M9", 280.88, 76.0], ["M9", 280.88, 78.0], ["M9", 280.88, 80.0], ["M9", 280.88, 82.0],
  ["M9", 370.88, 68.0], ["M9", 370.88, 70.0], ["M9", 370.88, 72.0], ["M9", 370.88, 74.0], ["M9", 370.88, 76.0], ["M9", 370.88, 78.0], ["M9", 370.88, 80.0], ["M9", 370.88, 82.0],
  ["M9", 376.88, 68.0], ["M9", 376.88, 70.0], ["M9", 376.88, 72.0], ["M9", 376.88, 74.0], ["M9", 376.88, 76.0], ["M9", 376.88, 78.0], ["M9", 376.88, 80.0], ["M9", 376.88, 82.0],
  ["M9", 472.88, 68.0], ["M9", 472.88, 70.0], ["M9", 472.88, 72.0], ["M9", 472.88, 74.0], ["M9", 472.88, 76.0], ["M9", 472.88, 78.0], ["M9", 472.88, 80.0], ["M9", 472.88, 82.0],
  ["M9", 478.88, 68.0], ["M9", 478.88, 70.0], ["M9", 478.88, 72.0], ["M9", 478.88, 74.0], ["M9", 478.88, 76.0], ["M9", 478.88, 78.0], ["M9", 478.88, 80.0], ["M9", 478.88, 82.0],
  ["M9", 22.88, 118.0], ["M9", 22.88, 120.0], ["M9", 22.88, 122.0], ["M9", 22.88, 124.0], ["M9", 22.88, 126.0], ["M9", 22.88, 128.0], ["M9", 22.88, 130.0], ["M9", 22.88, 132.0],
  ["M9", 28.88, 118.0], ["M9", 28.88, 120.0], ["M9", 28.88, 122.0], ["M9", 28.88, 124.0], ["M9", 28.88, 126.0], ["M9", 28.88, 128.0], ["M9", 28.88, 130.0], ["M9", 28.88, 132.0],
  ["M9", 118.88, 118.0], ["M9", 118.88, 120.0], ["M9", 118.88, 122.0], ["M9", 118.88, 124.0], ["M9", 118.88, 126.0], ["M9", 118.88, 128.0], ["M9", 118.88, 130.0], ["M9", 118.88, 132.0],
  ["M9", 124.88, 118.0], ["M9", 124.88, 120.0], ["M9", 124.88, 122.0], ["M9", 124.88, 124.0], ["M9", 124.88, 126.0], ["M9", 124.88, 128.0], ["M9", 124.88, 130.0], ["M9", 124.88, 132.0],
  ["M9", 130.88, 118.0], ["M9", 130.88, 120.0], ["M9", 130.88, 122.0], ["M9", 130.88, 124.0], ["M9", 130.88, 126.0], ["M9", 130.88, 128.0], ["M9", 130.88, 130.0], ["M9", 130.88, 132.0],
  ["M9", 220.88, 118.0], ["M9", 220.88, 120.0], ["M9", 220.88, 122.0], ["M9", 220.88, 124.0], ["M9", 220.88, 126.0], ["M9", 220.88, 128.0], ["M9", 220.88, 130.0], ["M9", 220.88, 132.0],
  ["M9", 226.88, 118.0], ["M9", 226.88, 120.0], ["M9", 226.88, 122.0], ["M9", 226.88, 124.0], ["M9", 226.88, 126.0], ["M9", 226.88, 128.0], ["M9", 226.88, 130.0], ["M9", 226.88, 132.0],
  ["M9", 322.88, 118.0], ["M9", 322.88, 120.0], ["M9", 322.88, 122.0], ["M9", 322.88, 124.0], ["M9", 322.88, 126.0], ["M9", 322.88, 128.0], ["M9", 322.88, 130.0], ["M9", 322.88, 132.0],
  ["M9", 328.88, 118.0], ["M9", 328.88, 120.0], ["M9", 328.88, 122.0], ["M9", 328.88, 124.0], ["M9", 328.88, 126.0], ["M9", 328.88, 128.0], ["M9", 328.88, 130.0], ["M9", 328.88, 132.0],
  ["M9", 418.88, 118.0], ["M9", 418.88, 120.0], ["M9", 418.88, 122.0], ["M9", 418.88, 124.0], ["M9", 418.88, 126.0], ["M9", 418.88, 128.0], ["M9", 418.88, 130.0], ["M9", 418.88, 132.0],
  ["M9", 424.88, 118.0], ["M9", 424.88, 120.0], ["M9", 424.88, 122.0], ["M9", 424.88, 124.0], ["M9", 424.88, 126.0], ["M9", 424.88, 128.0], ["M9", 424.88, 130.0], ["M9", 424.88, 132.0],
  ["M9", 430.88, 118.0], ["M9", 430.88, 120.0], ["M9", 430.88, 122.0], ["M9", 430.88, 124.0], ["M9", 430.88, 126.0], ["M9", 430.88, 128.0], ["M9", 430.88, 130.0], ["M9", 430.88, 132.0],
  ["M9", 520.88, 118.0], ["M9", 520.88, 120.0], ["M9", 520.88, 122.0], ["M9", 520.88, 124.0], ["M9", 520.88, 126.0], ["M9", 520.88, 128.0], ["M9", 520.88, 130.0], ["M9", 520.88, 132.0],
  ["M9", 526.88, 118.0], ["M9", 526.88, 120.0], ["M9", 526.88, 122.0], ["M9", 526.88, 124.0], ["M9", 526.88, 126.0], ["M9", 526.88, 128.0], ["M9", 526.88, 130.0], ["M9", 526.88, 132.0],
  ["M9", 70.88, 168.0], ["M9", 70.88, 170.0], ["M9", 70.88, 172.0], ["M9", 70.88, 174.0], ["M9", 70.88, 176.0], ["M9", 70.88, 178.0], ["M9", 70.88, 180.0], ["M9", 70.88, 182.0],
  ["M9", 76.88, 168.0], ["M9", 76.88, 170.0], ["M9", 76.88, 172.0], ["M9", 76.88, 174.0], ["M9", 76.88, 176.0], ["M9", 76.88, 178.0], ["M9", 76.88, 180.0], ["M9", 76.88, 182.0],
  ["M9", 172.88, 168.0], ["M9", 172.88, 170.0], ["M9", 172.88, 172.0], ["M9", 172.88, 174.0], ["M9", 172.88, 176.0], ["M9", 172.88, 178.0], ["M9", 172.88, 180.0], ["M9", 172.88, 182.0],
  ["M9", 178.88, 168.0], ["M9", 178.88, 170.0], ["M9", 178.88, 172.0], ["M9", 178.88, 174.0], ["M9", 178.88, 176.0], ["M9", 178.88, 178.0], ["M9", 178.88, 180.0], ["M9", 178.88, 182.0],
  ["M9", 268.88, 168.0], ["M9", 268.88, 170.0], ["M9", 268.88, 172.0], ["M9", 268.88, 174.0], ["M9", 268.88, 176.0], ["M9", 268.88, 178.0], ["M9", 268.88, 180.0], ["M9", 268.88, 182.0],
  ["M9", 274.88, 168.0], ["M9", 274.88, 170.0], ["M9", 274.88, 172.0], ["M9", 274.88, 174.0], ["M9", 274.88, 176.0], ["M9", 274.88, 178.0], ["M9", 274.88, 180.0], ["M9", 274.88, 182.0],
  ["M9", 280.88, 168.0], ["M9", 280.88, 170.0], ["M9", 280.88, 172.0], ["M9", 280.88, 174.0], ["M9", 280.88, 176.0], ["M9", 280.88, 178.0], ["M9", 280.88, 180.0], ["M9", 280.88, 182.0],
  ["M9", 370.88, 168.0], ["M9", 370.88, 170.0], ["M9", 370.88, 172.0], ["M9", 370.88, 174.0], ["M9", 370.88, 176.0], ["M9", 370.88, 178.0], ["M9", 370.88, 180.0], ["M9", 370.88, 182.0],
  ["M9", 376.88, 168.0], ["M9", 376.88, 170.0], ["M9", 376.88, 172.0], ["M9", 376.88, 174.0], ["M9", 376.88, 176.0], ["M9", 376.88, 178.0], ["M9", 376.88, 180.0], ["M9", 376.88, 182.0],
  ["M9", 472.88, 168.0], ["M9", 472.88, 170.0], ["M9", 472.88, 172.0], ["M9", 472.88, 174.0], ["M9", 472.88, 176.0], ["M9", 472.88, 178.0], ["M9", 472.88, 180.0], ["M9", 472.88, 182.0],
  ["M9", 478.88, 168.0], ["M9", 478.88, 170.0], ["M9", 478.88, 172.0], ["M9", 478.88, 174.0], ["M9", 478.88, 176.0], ["M9", 478.88, 178.0], ["M9", 478.88, 180.0], ["M9", 478.88, 182.0],
  ["M9", 22.88, 218.0], ["M9", 22.88, 220.0], ["M9", 22.88, 222.0], ["M9", 22.88, 224.0], ["M9", 22.88, 226.0], ["M9", 22.88, 228.0], ["M9", 22.88, 230.0], ["M9", 22.88, 232.0],
  ["M9", 28.88, 218.0], ["M9", 28.88, 220.0], ["M9", 28.88, 222.0], ["M9", 28.88, 224.0], ["M9", 28.88, 226.0], ["M9", 28.88, 228.0], ["M9", 28.88, 230.0], ["M9", 28.88, 232.0],
  ["M9", 118.88, 218.0], ["M9", 118.88, 220.0], ["M9", 118.88, 222.0], ["M9", 118.88, 224.0], ["M9", 118.88, 226.0], ["M9", 118.88, 228.0], ["M9", 118.88, 230.0], ["M9", 118.88, 232.0],
  ["M9", 124.88, 218.0], ["M9", 124.88, 220.0], ["M9", 124.88, 222.0], ["M9", 124.88, 224.0], ["M9", 124.88, 226.0], ["M9", 124.88, 228.0], ["M9", 124.88, 230.0], ["M9", 124.88, 232.0],
  ["M9", 130.88, 218.0], ["M9", 130.88, 220.0], ["M9", 130.88, 222.0], ["M9", 130.88, 224.0], ["M9", 130.88, 226.0], ["M9", 130.88, 228.0], ["M9", 130.88, 230.0], ["M9", 130.88, 232.0],
  ["M9", 220.88, 218.0], ["M9", 220.88, 220.0], ["M9", 220.88, 222.0], ["M9", 220.88, 224.0], ["M9", 220.88, 226.0], ["M9", 220.88, 228.0], ["M9", 220.88, 230.0], ["M9", 220.88, 232.0],
  ["M9", 226.88, 218.0], ["M9", 226.88, 220.0], ["M9", 226.88, 222.0], ["M9", 226.88, 224.0], ["M9", 226.88, 226.0], ["M9", 226.88, 228.0], ["M9", 226.88, 230.0], ["M9", 226.88, 232.0],
  ["M9", 322.88, 218.0], ["M9", 322.88, 220.0], ["M9", 322.88, 222.0], ["M9", 322.88, 224.0], ["M9", 322.88, 226.0], ["M9", 322.88, 228.0], ["M9", 322.88, 230.0], ["M9", 322.88, 232.0],
  ["M9", 328.88, 218.0], ["M9", 328.88, 220.0], ["M9", 328.88, 222.0], ["M9", 328.88, 224.0], ["M9", 328.88, 226.0], ["M9", 328.88, 228.0], ["M9", 328.88, 230.0], ["M9", 328.88, 232.0],
  ["M9", 418.88, 218.0], ["M9", 418.88, 220.0], ["M9", 418.88, 222.0], ["M9", 418.88, 224.0], ["M9", 418.88, 226.0], ["M9", 418.88, 228.0], ["M9", 418.88, 230.0], ["M9", 418.88, 232.0],
  ["M9", 424.88, 218.0], ["M9", 424.88, 220.0], ["M9", 424.88, 222.0], ["M9", 424.88, 224.0], ["M9", 424.88, 226.0], ["M9", 424.88, 228.0], ["M9", 424.88, 230.0], ["M9", 424.88, 232.0],
  ["M9", 430.88, 218.0], ["M9", 430.88, 220.0], ["M9", 430.88, 222.0], ["M9", 430.88, 224.0], ["M9", 430.88, 226.0], ["M9", 430.88, 228.0], ["M9", 430.88, 230.0], ["M9", 430.88, 232.0],
  ["M9", 520.88, 218.0], ["M9", 520.88, 220.0], ["M9", 520.88, 222.0], ["M9", 520.88, 224.0], ["M9", 520.88, 226.0], ["M9", 520.88, 228.0], ["M9", 520.88, 230.0], ["M9", 520.88, 232.0],
  ["M9", 526.88, 218.0], ["M9", 526.88, 220.0], ["M9", 526.88, 222.0], ["M9", 526.88, 224.0], ["M9", 526.88, 226.0], ["M9", 526.88, 228.0], ["M9", 526.88, 230.0], ["M9", 526.88, 232.0],
  ["M9", 70.88, 268.0], ["M9", 70.88, 270.0], ["M9", 70.88, 272.0], ["M9", 70.88, 274.0], ["M9", 70.88, 276.0], ["M9", 70.88, 278.0], ["M9", 70.88, 280.0], ["M9", 70.88, 282.0],
  ["M9", 76.88, 268.0], ["M9", 76.88, 270.0], ["M9", 76.88, 272.0], ["M9", 76.88, 274.0], ["M9", 76.88, 276.0], ["M9", 76.88, 278.0], ["M9", 76.88, 280.0], ["M9", 76.88, 282.0],
  ["M9", 172.88, 268.0], ["M9", 172.88, 270.0], ["M9", 172.88, 272.0], ["M9", 172.88, 274.0], ["M9", 172.88, 276.0], ["M9", 172.88, 278.0], ["M9", 172.88, 280.0], ["M9", 172.88, 282.0],
  ["M9", 178.88, 268.0], ["M9", 178.88, 270.0], ["M9", 178.88, 272.0], ["M9", 178.88, 274.0], ["M9", 178.88, 276.0], ["M9", 178.88, 278.0], ["M9", 178.88, 280.0], ["M9", 178.88, 282.0],
  ["M9", 268.88, 268.0], ["M9", 268.88, 270.0], ["M9", 268.88, 272.0], ["M9", 268.88, 274.0], ["M9", 268.88, 276.0], ["M9", 268.88, 278.0], ["M9", 268.88, 280.0], ["M9", 268.88, 282.0],
  ["M9", 274.88, 268.0], ["M9", 274.88, 270.0], ["M9", 274.88, 272.0], ["M9", 274.88, 274.0], ["M9", 274.88, 276.0], ["M9", 274.88, 278.0], ["M9", 274.88, 280.0], ["M9", 274.88, 282.0],
  ["M9", 280.88, 268.0], ["M9", 280.88, 270.0], ["M9", 280.88, 272.0], ["M9", 280.88, 274.0], ["M9", 280.88, 276.0], ["M9", 280.88, 278.0], ["M9", 280.88, 280.0], ["M9", 280.88, 282.0],
  ["M9", 370.88, 268.0], ["M9", 370.88, 270.0], ["M9", 370.88, 272.0], ["M9", 370.88, 274.0], ["M9", 370.88, 276.0], ["M9", 370.88, 278.0], ["M9", 370.88, 280.0], ["M9", 370.88, 282.0],
  ["M9", 376.88, 268.0], ["M9", 376.88, 270.0], ["M9", 376.88, 272.0], ["M9", 376.88, 274.0], ["M9", 376.88, 276.0], ["M9", 376.88, 278.0], ["M9", 376.88, 280.0], ["M9", 376.88, 282.0],
  ["M9", 472.88, 268.0], ["M9", 472.88, 270.0], ["M9", 472.88, 272.0], ["M9", 472.88, 274.0], ["M9", 472.88, 276.0], ["M9", 472.88, 278.0], ["M9", 472.88, 280.0], ["M9", 472.88, 282.0],
  ["M9", 478.88, 268.0], ["M9", 478.88, 270.0], ["M9", 478.88, 272.0], ["M9", 478.88, 274.0], ["M9", 478.88, 276.0], ["M9", 478.88, 278.0], ["M9", 478.88, 280.0], ["M9", 478.88, 282.0],
  ["M9", 22.88, 318.0], ["M9", 22.88, 320.0], ["M9", 22.88, 322.0], ["M9", 22.88, 324.0], ["M9", 22.88, 326.0], ["M9", 22.88, 328.0], ["M9", 22.88, 330.0], ["M9", 22.88, 332.0],
  ["M9", 28.88, 318.0], ["M9", 28.88, 320.0], ["M9", 28.88, 322.0], ["M9", 28.88, 324.0], ["M9", 28.88, 326.0], ["M9", 28.88, 328.0], ["M9", 28.88, 330.0], ["M9", 28.88, 332.0],
  ["M9", 118.88, 318.0], ["M9", 118.88, 320.0], ["M9", 118.88, 322.0], ["M9", 118.88, 324.0], ["M9", 118.88, 326.0], ["M9", 118.88, 328.0], ["M9", 118.88, 330.0], ["M9", 118.88, 332.0],
  ["M9", 124.88, 318.0], ["M9", 124.88, 320.0], ["M9", 124.88, 322.0], ["M9", 124.88, 324.0], ["M9", 124.88, 326.0], ["M9", 124.88, 328.0], ["M9", 124.88, 330.0], ["M9", 124.88, 332.0],
  ["M9", 130.88, 318.0], ["M9", 130.88, 320.0], ["M9", 130.88, 322.0], ["M9", 130.88, 324.0], ["M9", 130.88, 326.0], ["M9", 130.88, 328.0], ["M9", 130.88, 330.0], ["M9", 130.88, 332.0],
  ["M9", 220.88, 318.0], ["M9", 220.88, 320.0], ["M9", 220.88, 322.0], ["M9", 220.88, 324.0], ["M9", 220.88, 326.0], ["M9", 220.88, 328.0], ["M9", 220.88, 330.0], ["M9", 220.88, 332.0],
  ["M9", 226.88, 318.0], ["M9", 226.88, 320.0], ["M9", 226.88, 322.0], ["M9", 226.88, 324.0], ["M9", 226.88, 326.0], ["M9", 226.88, 328.0], ["M9", 226.88, 330.0], ["M9", 226.88, 332.0],
  ["M9", 322.88, 318.0], ["M9", 322.88, 320.0], ["M9", 322.88, 322.0], ["M9", 322.88, 324.0], ["M9", 322.88, 326.0], ["M9", 322.88, 328.0], ["M9", 322.88, 330.0], ["M9", 322.88, 332.0],
  ["M9", 328.88, 318.0], ["M9", 328.88, 320.0], ["M9", 328.88, 322.0], ["M9", 328.88, 324.0], ["M9", 328.88, 326.0], ["M9", 328.88, 328.0], ["M9", 328.88, 330.0], ["M9", 328.88, 332.0],
  ["M9", 418.88, 318.0], ["M9", 418.88, 320.0], ["M9", 418.88, 322.0], ["M9", 418.88, 324.0], ["M9", 418.88, 326.0], ["M9", 418.88, 328.0], ["M9", 418.88, 330.0], ["M9", 418.88, 332.0],
  ["M9", 424.88, 318.0], ["M9", 424.88, 320.0], ["M9", 424.88, 322.0], ["M9", 424.88, 324.0], ["M9", 424.88, 326.0], ["M9", 424.88, 328.0], ["M9", 424.88, 330.0], ["M9", 424.88, 332.0],
  ["M9", 430.88, 318.0], ["M9", 430.88, 320.0], ["M9", 430.88, 322.0], ["M9", 430.88, 324.0], ["M9", 430.88, 326.0], ["M9", 430.88, 328.0], ["M9", 430.88, 330.0], ["M9", 430.88, 332.0],
  ["M9", 520.88, 318.0], ["M9", 520.88, 320.0], ["M9", 520.88, 322.0], ["M9", 520.88, 324.0], ["M9", 520.88, 326.0], ["M9", 520.88, 328.0], ["M9", 520.88, 330.0], ["M9", 520.88, 332.0],
  ["M9", 526.88, 318.0], ["M9", 526.88, 320.0], ["M9", 526.88, 322.0], ["M9", 526.88, 324.0], ["M9", 526.88, 326.0], ["M9", 526.88, 328.0], ["M9", 526.88, 330.0], ["M9", 526.88, 332.0],
]
sources.VSS = [
  ["M9", 68.08, 18.0], ["M9", 68.08, 20.0], ["M9", 68.08, 22.0], ["M9", 68.08, 24.0], ["M9", 68.08, 26.0], ["M9", 68.08, 28.0], ["M9", 68.08, 30.0], ["M9", 68.08, 32.0],
  ["M9", 74.08, 18.0], ["M9", 74.08, 20.0], ["M9", 74.08, 22.0], ["M9", 74.08, 24.0], ["M9", 74.08, 26.0], ["M9", 74.08, 28.0], ["M9", 74.08, 30.0], ["M9", 74.08, 32.0],
  ["M9", 80.08, 18.0], ["M9", 80.08, 20.0], ["M9", 80.08, 22.0], ["M9", 80.08, 24.0], ["M9", 80.08, 26.0], ["M9", 80.08, 28.0], ["M9", 80.08, 30.0], ["M9", 80.08, 32.0],
  ["M9", 170.08, 18.0], ["M9", 170.08, 20.0], ["M9", 170.08, 22.0], ["M9", 170.08, 24.0], ["M9", 170.08, 26.0], ["M9", 170.08, 28.0], ["M9", 170.08, 30.0], ["M9", 170.08, 32.0],
  ["M9", 176.08, 18.0], ["M9", 176.08, 20.0], ["M9", 176.08, 22.0], ["M9", 176.08, 24.0], ["M9", 176.08, 26.0], ["M9", 176.08, 28.0], ["M9", 176.08, 30.0], ["M9", 176.08, 32.0],
  ["M9", 182.08, 18.0], ["M9", 182.08, 20.0], ["M9", 182.08, 22.0], ["M9", 182.08, 24.0], ["M9", 182.08, 26.0], ["M9", 182.08, 28.0], ["M9", 182.08, 30.0], ["M9", 182.08, 32.0],
  ["M9", 272.08, 18.0], ["M9", 272.08, 20.0], ["M9", 272.08, 22.0], ["M9", 272.08, 24.0], ["M9", 272.08, 26.0], ["M9", 272.08, 28.0], ["M9", 272.08, 30.0], ["M9", 272.08, 32.0],
  ["M9", 278.08, 18.0], ["M9", 278.08, 20.0], ["M9", 278.08, 22.0], ["M9", 278.08, 24.0], ["M9", 278.08, 26.0], ["M9", 278.08, 28.0], ["M9", 278.08, 30.0], ["M9", 278.08, 32.0],
  ["M9", 368.08, 18.0], ["M9", 368.08, 20.0], ["M9", 368.08, 22.0], ["M9", 368.08, 24.0], ["M9", 368.08, 26.0], ["M9", 368.08, 28.0], ["M9", 368.08, 30.0], ["M9", 368.08, 32.0],
  ["M9", 374.08, 18.0], ["M9", 374.08, 20.0], ["M9", 374.08, 22.0], ["M9", 374.08, 24.0], ["M9", 374.08, 26.0], ["M9", 374.08, 28.0], ["M9", 374.08, 30.0], ["M9", 374.08, 32.0],
  ["M9", 380.08, 18.0], ["M9", 380.08, 20.0], ["M9", 380.08, 22.0], ["M9", 380.08, 24.0], ["M9", 380.08, 26.0], ["M9", 380.08, 28.0], ["M9", 380.08, 30.0], ["M9", 380.08, 32.0],
  ["M9", 470.08, 18.0], ["M9", 470.08, 20.0], ["M9", 470.08, 22.0], ["M9", 470.08, 24.0], ["M9", 470.08, 26.0], ["M9", 470.08, 28.0], ["M9", 470.08, 30.0], ["M9", 470.08, 32.0],
  ["M9", 476.08, 18.0], ["M9", 476.08, 20.0], ["M9", 476.08, 22.0], ["M9", 476.08, 24.0], ["M9", 476.08, 26.0], ["M9", 476.08, 28.0], ["M9", 476.08, 30.0], ["M9", 476.08, 32.0],
  ["M9", 482.08, 18.0], ["M9", 482.08, 20.0], ["M9", 482.08, 22.0], ["M9", 482.08, 24.0], ["M9", 482.08, 26.0], ["M9", 482.08, 28.0], ["M9", 482.08, 30.0], ["M9", 482.08, 32.0],
  ["M9", 20.08, 68.0], ["M9", 20.08, 70.0], ["M9", 20.08, 72.0], ["M9", 20.08, 74.0], ["M9", 20.08, 76.0], ["M9", 20.08, 78.0], ["M9", 20.08, 80.0], ["M9", 20.08, 82.0],
  ["M9", 26.08, 68.0], ["M9", 26.08, 70.0], ["M9", 26.08, 72.0], ["M9", 26.08, 74.0], ["M9", 26.08, 76.0], ["M9", 26.08, 78.0], ["M9", 26.08, 80.0], ["M9", 26.08, 82.0],
  ["M9", 32.08, 68.0], ["M9", 32.08, 70.0], ["M9", 32.08, 72.0], ["M9", 32.08, 74.0], ["M9", 32.08, 76.0], ["M9", 32.08, 78.0], ["M9", 32.08, 80.0], ["M9", 32.08, 82.0],
  ["M9", 122.08, 68.0], ["M9", 122.08, 70.0], ["M9", 122.08, 72.0], ["M9", 122.08, 74.0], ["M9", 122.08, 76.0], ["M9", 122.08, 78.0], ["M9", 122.08, 80.0], ["M9", 122.08, 82.0],
  ["M9", 128.08, 68.0], ["M9", 128.08, 70.0], ["M9", 128.08, 72.0], ["M9", 128.08, 74.0], ["M9", 128.08, 76.0], ["M9", 128.08, 78.0], ["M9", 128.08, 80.0], ["M9", 128.08, 82.0],
  ["M9", 218.08, 68.0], ["M9", 218.08, 70.0], ["M9", 218.08, 72.0], ["M9", 218.08, 74.0], ["M9", 218.08, 76.0], ["M9", 218.08, 78.0], ["M9", 218.08, 80.0], ["M9", 218.08, 82.0],
  ["M9", 224.08, 68.0], ["M9", 224.08, 70.0], ["M9", 224.08, 72.0], ["M9", 224.08, 74.0], ["M9", 224.08, 76.0], ["M9", 224.08, 78.0], ["M9", 224.08, 80.0], ["M9", 224.08, 82.0],
  ["M9", 230.08, 68.0], ["M9", 230.08, 70.0], ["M9", 230.08, 72.0], ["M9", 230.08, 74.0], ["M9", 230.08, 76.0], ["M9", 230.08, 78.0], ["M9", 230.08, 80.0], ["M9", 230.08, 82.0],
  ["M9", 320.08, 68.0], ["M9", 320.08, 70.0], ["M9", 320.08, 72.0], ["M9", 320.08, 74.0], ["M9", 320.08, 76.0], ["M9", 320.08, 78.0], ["M9", 320.08, 80.0], ["M9", 320.08, 82.0],
  ["M9", 326.08, 68.0], ["M9", 326.08, 70.0], ["M9", 326.08, 72.0], ["M9", 326.08, 74.0], ["M9", 326.08, 76.0], ["M9", 326.08, 78.0], ["M9", 326.08, 80.0], ["M9", 326.08, 82.0],
  ["M9", 332.08, 68.0], ["M9", 332.08, 70.0], ["M9", 332.08, 72.0], ["M9", 332.08, 74.0], ["M9", 332.08, 76.0], ["M9", 332.08, 78.0], ["M9", 332.08, 80.0], ["M9", 332.08, 82.0],
  ["M9", 422.08, 68.0], ["M9", 422.08, 70.0], ["M9", 422.08, 72.0], ["M9", 422.08, 74.0], ["M9", 422.08, 76.0], ["M9", 422.08, 78.0], ["M9", 422.08, 80.0], ["M9", 422.08, 82.0],
  ["M9", 428.08, 68.0], ["M9", 428.08, 70.0], ["M9", 428.08, 72.0], ["M9", 428.08, 74.0], ["M9", 428.08, 76.0], ["M9", 428.08, 78.0], ["M9", 428.08, 80.0], ["M9", 428.08, 82.0],
  ["M9", 518.08, 68.0], ["M9", 518.08, 70.0], ["M9", 518.08, 72.0], ["M9", 518.08, 74.0], ["M9", 518.08, 76.0], ["M9", 518.08, 78.0], ["M9", 518.08, 80.0], ["M9", 518.08, 82.0],
  ["M9", 524.08, 68.0], ["M9", 524.08, 70.0], ["M9", 524.08, 72.0], ["M9", 524.08, 74.0], ["M9", 524.08, 76.0], ["M9", 524.08, 78.0], ["M9", 524.08, 80.0], ["M9", 524.08, 82.0],
  ["M9", 530.08, 68.0], ["M9", 530.08, 70.0], ["M9", 530.08, 72.0], ["M9", 530.08, 74.0], ["M9", 530.08, 76.0], ["M9", 530.08, 78.0], ["M9", 530.08, 80.0], ["M9", 530.08, 82.0],
  ["M9", 68.08, 118.0], ["M9", 68.08, 120.0], ["M9", 68.08, 122.0], ["M9", 68.08, 124.0], ["M9", 68.08, 126.0], ["M9", 68.08, 128.0], ["M9", 68.08, 130.0], ["M9", 68.08, 132.0],
  ["M9", 74.08, 118.0], ["M9", 74.08, 120.0], ["M9", 74.08, 122.0], ["M9", 74.08, 124.0], ["M9", 74.08, 126.0], ["M9", 74.08, 128.0], ["M9", 74.08, 130.0], ["M9", 74.08, 132.0],
  ["M9", 80.08, 118.0], ["M9", 80.08, 120.0], ["M9", 80.08, 122.0], ["M9", 80.08, 124.0], ["M9", 80.08, 126.0], ["M9", 80.08, 128.0], ["M9", 80.08, 130.0], ["M9", 80.08, 132.0],
  ["M9", 170.08, 118.0], ["M9", 170.08, 120.0], ["M9", 170.08, 122.0], ["M9", 170.08, 124.0], ["M9", 170.08, 126.0], ["M9", 170.08, 128.0], ["M9", 170.08, 130.0], ["M9", 170.08, 132.0],
  ["M9", 176.08, 118.0], ["M9", 176.08, 120.0], ["M9", 176.08, 122.0], ["M9", 176.08, 124.0], ["M9", 176.08, 126.0], ["M9", 176.08, 128.0], ["M9", 176.08, 130.0], ["M9", 176.08, 132.0],
  ["M9", 182.08, 118.0], ["M9", 182.08, 120.0], ["M9", 182.08, 122.0], ["M9", 182.08, 124.0], ["M9", 182.08, 126.0], ["M9", 182.08, 128.0], ["M9", 182.08, 130.0], ["M9", 182.08, 132.0],
  ["M9", 272.08, 118.0], ["M9", 272.08, 120.0], ["M9", 272.08, 122.0], ["M9", 272.08, 124.0], ["M9", 272.08, 126.0], ["M9", 272.08, 128.0], ["M9", 272.08, 130.0], ["M9", 272.08, 132.0],
  ["M9", 278.08, 118.0], ["M9", 278.08, 120.0], ["M9", 278.08, 122.0], ["M9", 278.08, 124.0], ["M9", 278.08, 126.0], ["M9", 278.08, 128.0], ["M9", 278.08, 130.0], ["M9", 278.08, 132.0],
  ["M9", 368.08, 118.0], ["M9", 368.08, 120.0], ["M9", 368.08, 122.0], ["M9", 368.08, 124.0], ["M9", 368.08, 126.0], ["M9", 368.08, 128.0], ["M9", 368.08, 130.0], ["M9", 368.08, 132.0],
  ["M9", 374.08, 118.0], ["M9", 374.08, 120.0], ["M9", 374.08, 122.0], ["M9", 374.08, 124.0], ["M9", 374.08, 126.0], ["M9", 374.08, 128.0], ["M9", 374.08, 130.0], ["M9", 374.08, 132.0],
  ["M9", 380.08, 118.0], ["M9", 380.08, 120.0], ["M9", 380.08, 122.0], ["M9", 380.08, 124.0], ["M9", 380.08, 126.0], ["M9", 380.08, 128.0], ["M9", 380.08, 130.0], ["M9", 380.08, 132.0],
  ["M9", 470.08, 118.0], ["M9", 470.08, 120.0], ["M9", 470.08, 122.0], ["M9", 470.08, 124.0], ["M9", 470.08, 126.0], ["M9", 470.08, 128.0], ["M9", 470.08, 130.0], ["M9", 470.08, 132.0],
  ["M9", 476.08, 118.0], ["M9", 476.08, 120.0], ["M9", 476.08, 122.0], ["M9", 476.08, 124.0], ["M9", 476.08, 126.0], ["M9", 476.08, 128.0], ["M9", 476.08, 130.0], ["M9", 476.08, 132.0],
  ["M9", 482.08, 118.0], ["M9", 482.08, 120.0], ["M9", 482.08, 122.0], ["M9", 482.08, 124.0], ["M9", 482.08, 126.0], ["M9", 482.08, 128.0], ["M9", 482.08, 130.0], ["M9", 482.08, 132.0],
  ["M9", 20.08, 168.0], ["M9", 20.08, 170.0], ["M9", 20.08, 172.0], ["M9", 20.08, 174.0], ["M9", 20.08, 176.0], ["M9", 20.08, 178.0], ["M9", 20.08, 180.0], ["M9", 20.08, 182.0],
  ["M9", 26.08, 168.0], ["M9", 26.08, 170.0], ["M9", 26.08, 172.0], ["M9", 26.08, 174.0], ["M9", 26.08, 176.0], ["M9", 26.08, 178.0], ["M9", 26.08, 180.0], ["M9", 26.08, 182.0],
  ["M9", 32.08, 168.0], ["M9", 32.08, 170.0], ["M9", 32.08, 172.0], ["M9", 32.08, 174.0], ["M9", 32.08, 176.0], ["M9", 32.08, 178.0], ["M9", 32.08, 180.0], ["M9", 32.08, 182.0],
  ["M9", 122.08, 168.0], ["M9", 122.08, 170.0], ["M9", 122.08, 172.0], ["M9", 122.08, 174.0], ["M9", 122.08, 176.0], ["M9", 122.08, 178.0], ["M9", 122.08, 180.0], ["M9", 122.08, 182.0],
  ["M9", 128.08, 168.0], ["M9", 128.08, 170.0], ["M9", 128.08, 172.0], ["M9", 128.08, 174.0], ["M9", 128.08, 176.0], ["M9", 128.08, 178.0], ["M9", 128.08, 180.0], ["M9", 128.08, 182.0],
  ["M9", 218.08, 168.0], ["M9", 218.08, 170.0], ["M9", 218.08, 172.0], ["M9", 218.08, 174.0], ["M9", 218.08, 176.0], ["M9", 218.08, 178.0], ["M9", 218.08, 180.0], ["M9", 218.08, 182.0],
  ["M9", 224.08, 168.0], ["M9", 224.08, 170.0], ["M9", 224.08, 172.0], ["M9", 224.08, 174.0], ["M9", 224.08, 176.0], ["M9", 224.08, 178.0], ["M9", 224.08, 180.0], ["M9", 224.08, 182.0],
  ["M9", 230.08, 168.0], ["M9", 230.08, 170.0], ["M9", 230.08, 172.0], ["M9", 230.08, 174.0], ["M9", 230.08, 176.0], ["M9", 230.08, 178.0], ["M9", 230.08, 180.0], ["M9", 230.08, 182.0],
  ["M9", 320.08, 168.0], ["M9", 320.08, 170.0], ["M9", 320.08, 172.0], ["M9", 320.08, 174.0], ["M9", 320.08, 176.0], ["M9", 320.08, 178.0], ["M9", 320.08, 180.0], ["M9", 320.08, 182.0],
  ["M9", 326.08, 168.0], ["M9", 326.08, 170.0], ["M9", 326.08, 172.0], ["M9", 326.08, 174.0], ["M9", 326.08, 176.0], ["M9", 326.08, 178.0], ["M9", 326.08, 180.0], ["M9", 326.08, 182.0],
  ["M9", 332.08, 168.0], ["M9", 332.08, 170.0], ["M9", 332.08, 172.0], ["M9", 332.08, 174.0], ["M9", 332.08, 176.0], ["M9", 332.08, 178.0], ["M9", 332.08, 180.0], ["M9", 332.08, 182.0],
  ["M9", 422.08, 168.0], ["M9", 422.08, 170.0], ["M9", 422.08, 172.0], ["M9", 422.08, 174.0], ["M9", 422.08, 176.0], ["M9", 422.08, 178.0], ["M9", 422.08, 180.0], ["M9", 422.08, 182.0],
  ["M9", 428.08, 168.0], ["M9", 428.08, 170.0], ["M9", 428.08, 172.0], ["M9", 428.08, 174.0], ["M9", 428.08, 176.0], ["M9", 428.08, 178.0], ["M9", 428.08, 180.0], ["M9", 428.08, 182.0],
  ["M9", 518.08, 168.0], ["M9", 518.08, 170.0], ["M9", 518.08, 172.0], ["M9", 518.08, 174.0], ["M9", 518.08, 176.0], ["M9", 518.08, 178.0], ["M9", 518.08, 180.0], ["M9", 518.08, 182.0],
  ["M9", 524.08, 168.0], ["M9", 524.08, 170.0], ["M9", 524.08, 172.0], ["M9", 524.08, 174.0], ["M9", 524.08, 176.0], ["M9", 524.08, 178.0], ["M9", 524.08, 180.0], ["M9", 524.08, 182.0],
  ["M9", 530.08, 168.0], ["M9", 530.08, 170.0], ["M9", 530.08, 172.0], ["M9", 530.08, 174.0], ["M9", 530.08, 176.0], ["M9", 530.08, 178.0], ["M9", 530.08, 180.0], ["M9", 530.08, 182.0],
  ["M9", 68.08, 218.0], ["M9", 68.08, 220.0], ["M9", 68.08, 222.0], ["M9", 68.08, 224.0], ["M9", 68.08, 226.0], ["M9", 68.08, 228.0], ["M9", 68.08, 230.0], ["M9", 68.08, 232.0],
  ["M9", 74.08, 218.0], ["M9", 74.08, 220.0], ["M9", 74.08, 222.0], ["M9", 74.08, 224.0], ["M9", 74.08, 226.0], ["M9", 74.08, 228.0], ["M9", 74.08, 230.0], ["M9", 74.08, 232.0],
  ["M9", 80.08, 218.0], ["M9", 80.08, 220.0], ["M9", 80.08, 222.0], ["M9", 80.08, 224.0], ["M9", 80.08, 226.0], ["M9", 80.08, 228.0], ["M9", 80.08, 230.0], ["M9", 80.08, 232.0],
  ["M9", 170.08, 218.0], ["M9", 170.08, 220.0], ["M9", 170.08, 222.0], ["M9", 170.08, 224.0], ["M9", 170.08, 226.0], ["M9", 170.08, 228.0], ["M9", 170.08, 230.0], ["M9", 170.08, 232.0],
  ["M9", 176.08, 218.0], ["M9", 176.08, 220.0], ["M9", 176.08, 222.0], ["M9", 176.08, 224.0], ["M9", 176.08, 226.0], ["M9", 176.08, 228.0], ["M9", 176.08, 230.0], ["M9", 176.08, 232.0],
  ["M9", 182.08, 218.0], ["M9", 182.08, 220.0], ["M9", 182.08, 222.0], ["M9", 182.08, 224.0], ["M9", 182.08, 226.0], ["M9", 182.08, 228.0], ["M9", 182.08, 230.0], ["M9", 182.08, 232.0],
  ["M9", 272.08, 218.0], ["M9", 272.08, 220.0], ["M9", 272.08, 222.0], ["M9", 272.08, 224.0], ["M9", 272.08, 226.0], ["M9", 272.08, 228.0], ["M9", 272.08, 230.0], ["M9", 272.08, 232.0],
  ["M9", 278.08, 218.0], ["M9", 278.08, 220.0], ["M9", 278.08, 222.0], ["M9", 278.08, 224.0], ["M9", 278.08, 226.0], ["M9", 278.08, 228.0], ["M9", 278.08, 230.0], ["M9", 278.08, 232.0],
  ["M9", 368.08, 218.0], ["M9", 368.08, 220.0], ["M9", 368.08, 222.0], ["M9", 368.08, 224.0], ["M9", 368.08, 226.0], ["M9", 368.08, 228.0], ["M9", 368.08, 230.0], ["M9", 368.08, 232.0],
  ["M9", 374.08, 218.0], ["M9", 374.08, 220.0], ["M9", 374.08, 222.0], ["M9", 374.08, 224.0], ["M9", 374.08, 226.0], ["M9", 374.08, 228.0], ["M9", 374.08, 230.0], ["M9", 374.08, 232.0],
  ["M9", 380.08, 218.0], ["M9", 380.08, 220.0], ["M9", 380.08, 222.0], ["M9", 380.08, 224.0], ["M9", 380.08, 226.0], ["M9", 380.08, 228.0], ["M9", 380.08, 230.0], ["M9", 380.08, 232.0],
  ["M9", 470.08, 218.0], ["M9", 470.08, 220.0], ["M9", 470.08, 222.0], ["M9", 470.08, 224.0], ["M9", 470.08, 226.0], ["M9", 470.08, 228.0], ["M9", 470.08, 230.0], ["M9", 470.08, 232.0],
  ["M9", 476.08, 218.0], ["M9", 476.08, 220.0], ["M9", 476.08, 222.0], ["M9", 476.08, 224.0], ["M9", 476.08, 226.0], ["M9", 476.08, 228.0], ["M9", 476.08, 230.0], ["M9", 476.08, 232.0],
  ["M9", 482.08, 218.0], ["M9", 482.08, 220.0], ["M9", 482.08, 222.0], ["M9", 482.08, 224.0], ["M9", 482.08, 226.0], ["M9", 482.08, 228.0], ["M9", 482.08, 230.0], ["M9", 482.08, 232.0],
  ["M9", 20.08, 268.0], ["M9", 20.08, 270.0], ["M9", 20.08, 272.0], ["M9", 20.08, 274.0], ["M9", 20.08, 276.0], ["M9", 20.08, 278.0], ["M9", 20.08, 280.0], ["M9", 20.08, 282.0],
  ["M9", 26.08, 268.0], ["M9", 26.08, 270.0], ["M9", 26.08, 272.0], ["M9", 26.08, 274.0], ["M9", 26.08, 276.0], ["M9", 26.08, 278.0], ["M9", 26.08, 280.0], ["M9", 26.08, 282.0],
  ["M9", 32.08, 268.0], ["M9", 32.08, 270.0], ["M9", 32.08, 272.0], ["M9", 32.08, 274.0], ["M9", 32.08, 276.0], ["M9", 32.08, 278.0], ["M9", 32.08, 280.0], ["M9", 32.08, 282.0],
  ["M9", 122.08, 268.0], ["M9", 122.08, 270.0], ["M9", 122.08, 272.0], ["M9", 122.08, 274.0], ["M9", 122.08, 276.0], ["M9", 122.08, 278.0], ["M9", 122.08, 280.0], ["M9", 122.08, 282.0],
  ["M9", 128.08, 268.0], ["M9", 128.08, 270.0], ["M9", 128.08, 272.0], ["M9", 128.08, 274.0], ["M9", 128.08, 276.0], ["M9", 128.08, 278.0], ["M9", 128.08, 280.0], ["M9", 128.08, 282.0],
  ["M9", 218.08, 268.0], ["M9", 218.08, 270.0], ["M9", 218.08, 272.0], ["M9", 218.08, 274.0], ["M9", 218.08, 276.0], ["M9", 218.08, 278.0], ["M9", 218.08, 280.0], ["M9", 218.08, 282.0],
  ["M9", 224.08, 268.0], ["M9", 224.08, 270.0], ["M9", 224.08, 272.0], ["M9", 224.08, 274.0], ["M9", 224.08, 276.0], ["M9", 224.08, 278.0], ["M9", 224.08, 280.0], ["M9", 224.08, 282.0],
  ["M9", 230.08, 268.0], ["M9", 230.08, 270.0], ["M9", 230.08, 272.0], ["M9", 230.08, 274.0], ["M9", 230.08, 276.0], ["M9", 230.08, 278.0], ["M9", 230.08, 280.0], ["M9", 230.08, 282.0],
  ["M9", 320.08, 268.0], ["M9", 320.08, 270.0], ["M9", 320.08, 272.0], ["M9", 320.08, 274.0], ["M9", 320.08, 276.0], ["M9", 320.08, 278.0], ["M9", 320.08, 280.0], ["M9", 320.08, 282.0],
  ["M9", 326.08, 268.0], ["M9", 326.08, 270.0], ["M9", 326.08, 272.0], ["M9", 326.08, 274.0], ["M9", 326.08, 276.0], ["M9", 326.08, 278.0], ["M9", 326.08, 280.0], ["M9", 326.08, 282.0],
  ["M9", 332.08, 268.0], ["M9", 332.08, 270.0], ["M9", 332.08, 272.0], ["M9", 332.08, 274.0], ["M9", 332.08, 276.0], ["M9", 332.08, 278.0], ["M9", 332.08, 280.0], ["M9", 332.08, 282.0],
  ["M9", 422.08, 268.0], ["M9", 422.08, 270.0], ["M9", 422.08, 272.0], ["M9", 422.08, 274.0], ["M9", 422.08, 276.0], ["M9", 422.08, 278.0], ["M9", 422.08, 280.0], ["M9", 422.08, 282.0],
  ["M9", 428.08, 268.0], ["M9", 428.08, 270.0], ["M9", 428.08, 272.0], ["M9", 428.08, 274.0], ["M9", 428.08, 276.0], ["M9", 428.08, 278.0], ["M9", 428.08, 280.0], ["M9", 428.08, 282.0],
  ["M9", 518.08, 268.0], ["M9", 518.08, 270.0], ["M9", 518.08, 272.0], ["M9", 518.08, 274.0], ["M9", 518.08, 276.0], ["M9", 518.08, 278.0], ["M9", 518.08, 280.0], ["M9", 518.08, 282.0],
  ["M9", 524.08, 268.0], ["M9", 524.08, 270.0], ["M9", 524.08, 272.0], ["M9", 524.08, 274.0], ["M9", 524.08, 276.0], ["M9", 524.08, 278.0], ["M9", 524.08, 280.0], ["M9", 524.08, 282.0],
  ["M9", 530.08, 268.0], ["M9", 530.08, 270.0], ["M9", 530.08, 272.0], ["M9", 530.08, 274.0], ["M9", 530.08, 276.0], ["M9", 530.08, 278.0], ["M9", 530.08, 280.0], ["M9", 530.08, 282.0],
  ["M9", 68.08, 318.0], ["M9", 68.08, 320.0], ["M9", 68.08, 322.0], ["M9", 68.08, 324.0], ["M9", 68.08, 326.0], ["M9", 68.08, 328.0], ["M9", 68.08, 330.0], ["M9", 68.08, 332.0],
  ["M9", 74.08, 318.0], ["M9", 74.08, 320.0], ["M9", 74.08, 322.0], ["M9", 74.08, 324.0], ["M9", 74.08, 326.0], ["M9", 74.08, 328.0], ["M9", 74.08, 330.0], ["M9", 74.08, 332.0],
  ["M9", 80.08, 318.0], ["M9", 80.08, 320.0], ["M9", 80.08, 322.0], ["M9", 80.08, 324.0], ["M9", 80.08, 326.0], ["M9", 80.08, 328.0], ["M9", 80.08, 330.0], ["M9", 80.08, 332.0],
  ["M9", 170.08, 318.0], ["M9", 170.08, 320.0], ["M9", 170.08, 322.0], ["M9", 170.08, 324.0], ["M9", 170.08, 326.0], ["M9", 170.08, 328.0], ["M9", 170.08, 330.0], ["M9", 170.08, 332.0],
  ["M9", 176.08, 318.0], ["M9", 176.08, 320.0], ["M9", 176.08, 322.0], ["M9", 176.08, 324.0], ["M9", 176.08, 326.0], ["M9", 176.08, 328.0], ["M9", 176.08, 330.0], ["M9", 176.08, 332.0],
  ["M9", 182.08, 318.0], ["M9", 182.08, 320.0], ["M9", 182.08, 322.0], ["M9", 182.08, 324.0], ["M9", 182.08, 326.0], ["M9", 182.08, 328.0], ["M9", 182.08, 330.0], ["M9", 182.08, 332.0],
  ["M9", 272.08, 318.0], ["M9", 272.08, 320.0], ["M9", 272.08, 322.0], ["M9", 272.08, 324.0], ["M9", 272.08, 326.0], ["M9", 272.08, 328.0], ["M9", 272.08, 330.0], ["M9", 272.08, 332.0],
  ["M9", 278.08, 318.0], ["M9", 278.08, 320.0], ["M9", 278.08, 322.0], ["M9", 278.08, 324.0], ["M9", 278.08, 326.0], ["M9", 278.08, 328.0], ["M9", 278.08, 330.0], ["M9", 278.08, 332.0],
  ["M9", 368.08, 318.0], ["M9", 368.08, 320.0], ["M9", 368.08, 322.0], ["M9", 368.08, 324.0], ["M9", 368.08, 326.0], ["M9", 368.08, 328.0], ["M9", 368.08, 330.0], ["M9", 368.08, 332.0],
  ["M9", 374.08, 318.0], ["M9", 374.08, 320.0], ["M9", 374.08, 322.0], ["M9", 374.08, 324.0], ["M9", 374.08, 326.0], ["M9", 374.08, 328.0], ["M9", 374.08, 330.0], ["M9", 374.08, 332.0],
  ["M9", 380.08, 318.0], ["M9", 380.08, 320.0], ["M9", 380.08, 322.0], ["M9", 380.08, 324.0], ["M9", 380.08, 326.0], ["M9", 380.08, 328.0], ["M9", 380.08, 330.0], ["M9", 380.08, 332.0],
  ["M9", 470.08, 318.0], ["M9", 470.08, 320.0], ["M9", 470.08, 322.0], ["M9", 470.08, 324.0], ["M9", 470.08, 326.0], ["M9", 470.08, 328.0], ["M9", 470.08, 330.0], ["M9", 470.08, 332.0],
  ["M9", 476.08, 318.0], ["M9", 476.08, 320.0], ["M9", 476.08, 322.0], ["M9", 476.08, 324.0], ["M9", 476.08, 326.0], ["M9", 476.08, 328.0], ["M9", 476.08, 330.0], ["M9", 476.08, 332.0],
  ["M9", 482.08, 318.0], ["M9", 482.08, 320.0], ["M9", 482.08, 322.0], ["M9", 482.08, 324.0], ["M9", 482.08, 326.0], ["M9", 482.08, 328.0], ["M9", 482.08, 330.0], ["M9", 482.08, 332.0],
]
