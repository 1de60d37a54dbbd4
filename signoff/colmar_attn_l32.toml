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
# 2 um apart. The 32-lane die of 528.6 by 330.5 um holds 11 by 7 bumps, centred
# with the first at (14.3, 15.2). The sources below are printed by
# signoff/bump_sources.py 11 7 14.3 15.2.
# The tiles count with the power of their own sign-off run.
[power]
sources.VDD = [
  ["M9", 10.88, 8.2], ["M9", 10.88, 10.2], ["M9", 10.88, 12.2], ["M9", 10.88, 14.2], ["M9", 10.88, 16.2], ["M9", 10.88, 18.2], ["M9", 10.88, 20.2], ["M9", 10.88, 22.2],
  ["M9", 16.88, 8.2], ["M9", 16.88, 10.2], ["M9", 16.88, 12.2], ["M9", 16.88, 14.2], ["M9", 16.88, 16.2], ["M9", 16.88, 18.2], ["M9", 16.88, 20.2], ["M9", 16.88, 22.2],
  ["M9", 112.88, 8.2], ["M9", 112.88, 10.2], ["M9", 112.88, 12.2], ["M9", 112.88, 14.2], ["M9", 112.88, 16.2], ["M9", 112.88, 18.2], ["M9", 112.88, 20.2], ["M9", 112.88, 22.2],
  ["M9", 118.88, 8.2], ["M9", 118.88, 10.2], ["M9", 118.88, 12.2], ["M9", 118.88, 14.2], ["M9", 118.88, 16.2], ["M9", 118.88, 18.2], ["M9", 118.88, 20.2], ["M9", 118.88, 22.2],
  ["M9", 208.88, 8.2], ["M9", 208.88, 10.2], ["M9", 208.88, 12.2], ["M9", 208.88, 14.2], ["M9", 208.88, 16.2], ["M9", 208.88, 18.2], ["M9", 208.88, 20.2], ["M9", 208.88, 22.2],
  ["M9", 214.88, 8.2], ["M9", 214.88, 10.2], ["M9", 214.88, 12.2], ["M9", 214.88, 14.2], ["M9", 214.88, 16.2], ["M9", 214.88, 18.2], ["M9", 214.88, 20.2], ["M9", 214.88, 22.2],
  ["M9", 220.88, 8.2], ["M9", 220.88, 10.2], ["M9", 220.88, 12.2], ["M9", 220.88, 14.2], ["M9", 220.88, 16.2], ["M9", 220.88, 18.2], ["M9", 220.88, 20.2], ["M9", 220.88, 22.2],
  ["M9", 310.88, 8.2], ["M9", 310.88, 10.2], ["M9", 310.88, 12.2], ["M9", 310.88, 14.2], ["M9", 310.88, 16.2], ["M9", 310.88, 18.2], ["M9", 310.88, 20.2], ["M9", 310.88, 22.2],
  ["M9", 316.88, 8.2], ["M9", 316.88, 10.2], ["M9", 316.88, 12.2], ["M9", 316.88, 14.2], ["M9", 316.88, 16.2], ["M9", 316.88, 18.2], ["M9", 316.88, 20.2], ["M9", 316.88, 22.2],
  ["M9", 412.88, 8.2], ["M9", 412.88, 10.2], ["M9", 412.88, 12.2], ["M9", 412.88, 14.2], ["M9", 412.88, 16.2], ["M9", 412.88, 18.2], ["M9", 412.88, 20.2], ["M9", 412.88, 22.2],
  ["M9", 418.88, 8.2], ["M9", 418.88, 10.2], ["M9", 418.88, 12.2], ["M9", 418.88, 14.2], ["M9", 418.88, 16.2], ["M9", 418.88, 18.2], ["M9", 418.88, 20.2], ["M9", 418.88, 22.2],
  ["M9", 508.88, 8.2], ["M9", 508.88, 10.2], ["M9", 508.88, 12.2], ["M9", 508.88, 14.2], ["M9", 508.88, 16.2], ["M9", 508.88, 18.2], ["M9", 508.88, 20.2], ["M9", 508.88, 22.2],
  ["M9", 514.88, 8.2], ["M9", 514.88, 10.2], ["M9", 514.88, 12.2], ["M9", 514.88, 14.2], ["M9", 514.88, 16.2], ["M9", 514.88, 18.2], ["M9", 514.88, 20.2], ["M9", 514.88, 22.2],
  ["M9", 520.88, 8.2], ["M9", 520.88, 10.2], ["M9", 520.88, 12.2], ["M9", 520.88, 14.2], ["M9", 520.88, 16.2], ["M9", 520.88, 18.2], ["M9", 520.88, 20.2], ["M9", 520.88, 22.2],
  ["M9", 58.88, 58.2], ["M9", 58.88, 60.2], ["M9", 58.88, 62.2], ["M9", 58.88, 64.2], ["M9", 58.88, 66.2], ["M9", 58.88, 68.2], ["M9", 58.88, 70.2], ["M9", 58.88, 72.2],
  ["M9", 64.88, 58.2], ["M9", 64.88, 60.2], ["M9", 64.88, 62.2], ["M9", 64.88, 64.2], ["M9", 64.88, 66.2], ["M9", 64.88, 68.2], ["M9", 64.88, 70.2], ["M9", 64.88, 72.2],
  ["M9", 70.88, 58.2], ["M9", 70.88, 60.2], ["M9", 70.88, 62.2], ["M9", 70.88, 64.2], ["M9", 70.88, 66.2], ["M9", 70.88, 68.2], ["M9", 70.88, 70.2], ["M9", 70.88, 72.2],
  ["M9", 160.88, 58.2], ["M9", 160.88, 60.2], ["M9", 160.88, 62.2], ["M9", 160.88, 64.2], ["M9", 160.88, 66.2], ["M9", 160.88, 68.2], ["M9", 160.88, 70.2], ["M9", 160.88, 72.2],
  ["M9", 166.88, 58.2], ["M9", 166.88, 60.2], ["M9", 166.88, 62.2], ["M9", 166.88, 64.2], ["M9", 166.88, 66.2], ["M9", 166.88, 68.2], ["M9", 166.88, 70.2], ["M9", 166.88, 72.2],
  ["M9", 262.88, 58.2], ["M9", 262.88, 60.2], ["M9", 262.88, 62.2], ["M9", 262.88, 64.2], ["M9", 262.88, 66.2], ["M9", 262.88, 68.2], ["M9", 262.88, 70.2], ["M9", 262.88, 72.2],
  ["M9", 268.88, 58.2], ["M9", 268.88, 60.2], ["M9", 268.88, 62.2], ["M9", 268.88, 64.2], ["M9", 268.88, 66.2], ["M9", 268.88, 68.2], ["M9", 268.88, 70.2], ["M9", 268.88, 72.2],
  ["M9", 358.88, 58.2], ["M9", 358.88, 60.2], ["M9", 358.88, 62.2], ["M9", 358.88, 64.2], ["M9", 358.88, 66.2], ["M9", 358.88, 68.2], ["M9", 358.88, 70.2], ["M9", 358.88, 72.2],
  ["M9", 364.88, 58.2], ["M9", 364.88, 60.2], ["M9", 364.88, 62.2], ["M9", 364.88, 64.2], ["M9", 364.88, 66.2], ["M9", 364.88, 68.2], ["M9", 364.88, 70.2], ["M9", 364.88, 72.2],
  ["M9", 370.88, 58.2], ["M9", 370.88, 60.2], ["M9", 370.88, 62.2], ["M9", 370.88, 64.2], ["M9", 370.88, 66.2], ["M9", 370.88, 68.2], ["M9", 370.88, 70.2], ["M9", 370.88, 72.2],
  ["M9", 460.88, 58.2], ["M9", 460.88, 60.2], ["M9", 460.88, 62.2], ["M9", 460.88, 64.2], ["M9", 460.88, 66.2], ["M9", 460.88, 68.2], ["M9", 460.88, 70.2], ["M9", 460.88, 72.2],
  ["M9", 466.88, 58.2], ["M9", 466.88, 60.2], ["M9", 466.88, 62.2], ["M9", 466.88, 64.2], ["M9", 466.88, 66.2], ["M9", 466.88, 68.2], ["M9", 466.88, 70.2], ["M9", 466.88, 72.2],
  ["M9", 10.88, 108.2], ["M9", 10.88, 110.2], ["M9", 10.88, 112.2], ["M9", 10.88, 114.2], ["M9", 10.88, 116.2], ["M9", 10.88, 118.2], ["M9", 10.88, 120.2], ["M9", 10.88, 122.2],
  ["M9", 16.88, 108.2], ["M9", 16.88, 110.2], ["M9", 16.88, 112.2], ["M9", 16.88, 114.2], ["M9", 16.88, 116.2], ["M9", 16.88, 118.2], ["M9", 16.88, 120.2], ["M9", 16.88, 122.2],
  ["M9", 112.88, 108.2], ["M9", 112.88, 110.2], ["M9", 112.88, 112.2], ["M9", 112.88, 114.2], ["M9", 112.88, 116.2], ["M9", 112.88, 118.2], ["M9", 112.88, 120.2], ["M9", 112.88, 122.2],
  ["M9", 118.88, 108.2], ["M9", 118.88, 110.2], ["M9", 118.88, 112.2], ["M9", 118.88, 114.2], ["M9", 118.88, 116.2], ["M9", 118.88, 118.2], ["M9", 118.88, 120.2], ["M9", 118.88, 122.2],
  ["M9", 208.88, 108.2], ["M9", 208.88, 110.2], ["M9", 208.88, 112.2], ["M9", 208.88, 114.2], ["M9", 208.88, 116.2], ["M9", 208.88, 118.2], ["M9", 208.88, 120.2], ["M9", 208.88, 122.2],
  ["M9", 214.88, 108.2], ["M9", 214.88, 110.2], ["M9", 214.88, 112.2], ["M9", 214.88, 114.2], ["M9", 214.88, 116.2], ["M9", 214.88, 118.2], ["M9", 214.88, 120.2], ["M9", 214.88, 122.2],
  ["M9", 220.88, 108.2], ["M9", 220.88, 110.2], ["M9", 220.88, 112.2], ["M9", 220.88, 114.2], ["M9", 220.88, 116.2], ["M9", 220.88, 118.2], ["M9", 220.88, 120.2], ["M9", 220.88, 122.2],
  ["M9", 310.88, 108.2], ["M9", 310.88, 110.2], ["M9", 310.88, 112.2], ["M9", 310.88, 114.2], ["M9", 310.88, 116.2], ["M9", 310.88, 118.2], ["M9", 310.88, 120.2], ["M9", 310.88, 122.2],
  ["M9", 316.88, 108.2], ["M9", 316.88, 110.2], ["M9", 316.88, 112.2], ["M9", 316.88, 114.2], ["M9", 316.88, 116.2], ["M9", 316.88, 118.2], ["M9", 316.88, 120.2], ["M9", 316.88, 122.2],
  ["M9", 412.88, 108.2], ["M9", 412.88, 110.2], ["M9", 412.88, 112.2], ["M9", 412.88, 114.2], ["M9", 412.88, 116.2], ["M9", 412.88, 118.2], ["M9", 412.88, 120.2], ["M9", 412.88, 122.2],
  ["M9", 418.88, 108.2], ["M9", 418.88, 110.2], ["M9", 418.88, 112.2], ["M9", 418.88, 114.2], ["M9", 418.88, 116.2], ["M9", 418.88, 118.2], ["M9", 418.88, 120.2], ["M9", 418.88, 122.2],
  ["M9", 508.88, 108.2], ["M9", 508.88, 110.2], ["M9", 508.88, 112.2], ["M9", 508.88, 114.2], ["M9", 508.88, 116.2], ["M9", 508.88, 118.2], ["M9", 508.88, 120.2], ["M9", 508.88, 122.2],
  ["M9", 514.88, 108.2], ["M9", 514.88, 110.2], ["M9", 514.88, 112.2], ["M9", 514.88, 114.2], ["M9", 514.88, 116.2], ["M9", 514.88, 118.2], ["M9", 514.88, 120.2], ["M9", 514.88, 122.2],
  ["M9", 520.88, 108.2], ["M9", 520.88, 110.2], ["M9", 520.88, 112.2], ["M9", 520.88, 114.2], ["M9", 520.88, 116.2], ["M9", 520.88, 118.2], ["M9", 520.88, 120.2], ["M9", 520.88, 122.2],
  ["M9", 58.88, 158.2], ["M9", 58.88, 160.2], ["M9", 58.88, 162.2], ["M9", 58.88, 164.2], ["M9", 58.88, 166.2], ["M9", 58.88, 168.2], ["M9", 58.88, 170.2], ["M9", 58.88, 172.2],
  ["M9", 64.88, 158.2], ["M9", 64.88, 160.2], ["M9", 64.88, 162.2], ["M9", 64.88, 164.2], ["M9", 64.88, 166.2], ["M9", 64.88, 168.2], ["M9", 64.88, 170.2], ["M9", 64.88, 172.2],
  ["M9", 70.88, 158.2], ["M9", 70.88, 160.2], ["M9", 70.88, 162.2], ["M9", 70.88, 164.2], ["M9", 70.88, 166.2], ["M9", 70.88, 168.2], ["M9", 70.88, 170.2], ["M9", 70.88, 172.2],
  ["M9", 160.88, 158.2], ["M9", 160.88, 160.2], ["M9", 160.88, 162.2], ["M9", 160.88, 164.2], ["M9", 160.88, 166.2], ["M9", 160.88, 168.2], ["M9", 160.88, 170.2], ["M9", 160.88, 172.2],
  ["M9", 166.88, 158.2], ["M9", 166.88, 160.2], ["M9", 166.88, 162.2], ["M9", 166.88, 164.2], ["M9", 166.88, 166.2], ["M9", 166.88, 168.2], ["M9", 166.88, 170.2], ["M9", 166.88, 172.2],
  ["M9", 262.88, 158.2], ["M9", 262.88, 160.2], ["M9", 262.88, 162.2], ["M9", 262.88, 164.2], ["M9", 262.88, 166.2], ["M9", 262.88, 168.2], ["M9", 262.88, 170.2], ["M9", 262.88, 172.2],
  ["M9", 268.88, 158.2], ["M9", 268.88, 160.2], ["M9", 268.88, 162.2], ["M9", 268.88, 164.2], ["M9", 268.88, 166.2], ["M9", 268.88, 168.2], ["M9", 268.88, 170.2], ["M9", 268.88, 172.2],
  ["M9", 358.88, 158.2], ["M9", 358.88, 160.2], ["M9", 358.88, 162.2], ["M9", 358.88, 164.2], ["M9", 358.88, 166.2], ["M9", 358.88, 168.2], ["M9", 358.88, 170.2], ["M9", 358.88, 172.2],
  ["M9", 364.88, 158.2], ["M9", 364.88, 160.2], ["M9", 364.88, 162.2], ["M9", 364.88, 164.2], ["M9", 364.88, 166.2], ["M9", 364.88, 168.2], ["M9", 364.88, 170.2], ["M9", 364.88, 172.2],
  ["M9", 370.88, 158.2], ["M9", 370.88, 160.2], ["M9", 370.88, 162.2], ["M9", 370.88, 164.2], ["M9", 370.88, 166.2], ["M9", 370.88, 168.2], ["M9", 370.88, 170.2], ["M9", 370.88, 172.2],
  ["M9", 460.88, 158.2], ["M9", 460.88, 160.2], ["M9", 460.88, 162.2], ["M9", 460.88, 164.2], ["M9", 460.88, 166.2], ["M9", 460.88, 168.2], ["M9", 460.88, 170.2], ["M9", 460.88, 172.2],
  ["M9", 466.88, 158.2], ["M9", 466.88, 160.2], ["M9", 466.88, 162.2], ["M9", 466.88, 164.2], ["M9", 466.88, 166.2], ["M9", 466.88, 168.2], ["M9", 466.88, 170.2], ["M9", 466.88, 172.2],
  ["M9", 10.88, 208.2], ["M9", 10.88, 210.2], ["M9", 10.88, 212.2], ["M9", 10.88, 214.2], ["M9", 10.88, 216.2], ["M9", 10.88, 218.2], ["M9", 10.88, 220.2], ["M9", 10.88, 222.2],
  ["M9", 16.88, 208.2], ["M9", 16.88, 210.2], ["M9", 16.88, 212.2], ["M9", 16.88, 214.2], ["M9", 16.88, 216.2], ["M9", 16.88, 218.2], ["M9", 16.88, 220.2], ["M9", 16.88, 222.2],
  ["M9", 112.88, 208.2], ["M9", 112.88, 210.2], ["M9", 112.88, 212.2], ["M9", 112.88, 214.2], ["M9", 112.88, 216.2], ["M9", 112.88, 218.2], ["M9", 112.88, 220.2], ["M9", 112.88, 222.2],
  ["M9", 118.88, 208.2], ["M9", 118.88, 210.2], ["M9", 118.88, 212.2], ["M9", 118.88, 214.2], ["M9", 118.88, 216.2], ["M9", 118.88, 218.2], ["M9", 118.88, 220.2], ["M9", 118.88, 222.2],
  ["M9", 208.88, 208.2], ["M9", 208.88, 210.2], ["M9", 208.88, 212.2], ["M9", 208.88, 214.2], ["M9", 208.88, 216.2], ["M9", 208.88, 218.2], ["M9", 208.88, 220.2], ["M9", 208.88, 222.2],
  ["M9", 214.88, 208.2], ["M9", 214.88, 210.2], ["M9", 214.88, 212.2], ["M9", 214.88, 214.2], ["M9", 214.88, 216.2], ["M9", 214.88, 218.2], ["M9", 214.88, 220.2], ["M9", 214.88, 222.2],
  ["M9", 220.88, 208.2], ["M9", 220.88, 210.2], ["M9", 220.88, 212.2], ["M9", 220.88, 214.2], ["M9", 220.88, 216.2], ["M9", 220.88, 218.2], ["M9", 220.88, 220.2], ["M9", 220.88, 222.2],
  ["M9", 310.88, 208.2], ["M9", 310.88, 210.2], ["M9", 310.88, 212.2], ["M9", 310.88, 214.2], ["M9", 310.88, 216.2], ["M9", 310.88, 218.2], ["M9", 310.88, 220.2], ["M9", 310.88, 222.2],
  ["M9", 316.88, 208.2], ["M9", 316.88, 210.2], ["M9", 316.88, 212.2], ["M9", 316.88, 214.2], ["M9", 316.88, 216.2], ["M9", 316.88, 218.2], ["M9", 316.88, 220.2], ["M9", 316.88, 222.2],
  ["M9", 412.88, 208.2], ["M9", 412.88, 210.2], ["M9", 412.88, 212.2], ["M9", 412.88, 214.2], ["M9", 412.88, 216.2], ["M9", 412.88, 218.2], ["M9", 412.88, 220.2], ["M9", 412.88, 222.2],
  ["M9", 418.88, 208.2], ["M9", 418.88, 210.2], ["M9", 418.88, 212.2], ["M9", 418.88, 214.2], ["M9", 418.88, 216.2], ["M9", 418.88, 218.2], ["M9", 418.88, 220.2], ["M9", 418.88, 222.2],
  ["M9", 508.88, 208.2], ["M9", 508.88, 210.2], ["M9", 508.88, 212.2], ["M9", 508.88, 214.2], ["M9", 508.88, 216.2], ["M9", 508.88, 218.2], ["M9", 508.88, 220.2], ["M9", 508.88, 222.2],
  ["M9", 514.88, 208.2], ["M9", 514.88, 210.2], ["M9", 514.88, 212.2], ["M9", 514.88, 214.2], ["M9", 514.88, 216.2], ["M9", 514.88, 218.2], ["M9", 514.88, 220.2], ["M9", 514.88, 222.2],
  ["M9", 520.88, 208.2], ["M9", 520.88, 210.2], ["M9", 520.88, 212.2], ["M9", 520.88, 214.2], ["M9", 520.88, 216.2], ["M9", 520.88, 218.2], ["M9", 520.88, 220.2], ["M9", 520.88, 222.2],
  ["M9", 58.88, 258.2], ["M9", 58.88, 260.2], ["M9", 58.88, 262.2], ["M9", 58.88, 264.2], ["M9", 58.88, 266.2], ["M9", 58.88, 268.2], ["M9", 58.88, 270.2], ["M9", 58.88, 272.2],
  ["M9", 64.88, 258.2], ["M9", 64.88, 260.2], ["M9", 64.88, 262.2], ["M9", 64.88, 264.2], ["M9", 64.88, 266.2], ["M9", 64.88, 268.2], ["M9", 64.88, 270.2], ["M9", 64.88, 272.2],
  ["M9", 70.88, 258.2], ["M9", 70.88, 260.2], ["M9", 70.88, 262.2], ["M9", 70.88, 264.2], ["M9", 70.88, 266.2], ["M9", 70.88, 268.2], ["M9", 70.88, 270.2], ["M9", 70.88, 272.2],
  ["M9", 160.88, 258.2], ["M9", 160.88, 260.2], ["M9", 160.88, 262.2], ["M9", 160.88, 264.2], ["M9", 160.88, 266.2], ["M9", 160.88, 268.2], ["M9", 160.88, 270.2], ["M9", 160.88, 272.2],
  ["M9", 166.88, 258.2], ["M9", 166.88, 260.2], ["M9", 166.88, 262.2], ["M9", 166.88, 264.2], ["M9", 166.88, 266.2], ["M9", 166.88, 268.2], ["M9", 166.88, 270.2], ["M9", 166.88, 272.2],
  ["M9", 262.88, 258.2], ["M9", 262.88, 260.2], ["M9", 262.88, 262.2], ["M9", 262.88, 264.2], ["M9", 262.88, 266.2], ["M9", 262.88, 268.2], ["M9", 262.88, 270.2], ["M9", 262.88, 272.2],
  ["M9", 268.88, 258.2], ["M9", 268.88, 260.2], ["M9", 268.88, 262.2], ["M9", 268.88, 264.2], ["M9", 268.88, 266.2], ["M9", 268.88, 268.2], ["M9", 268.88, 270.2], ["M9", 268.88, 272.2],
  ["M9", 358.88, 258.2], ["M9", 358.88, 260.2], ["M9", 358.88, 262.2], ["M9", 358.88, 264.2], ["M9", 358.88, 266.2], ["M9", 358.88, 268.2], ["M9", 358.88, 270.2], ["M9", 358.88, 272.2],
  ["M9", 364.88, 258.2], ["M9", 364.88, 260.2], ["M9", 364.88, 262.2], ["M9", 364.88, 264.2], ["M9", 364.88, 266.2], ["M9", 364.88, 268.2], ["M9", 364.88, 270.2], ["M9", 364.88, 272.2],
  ["M9", 370.88, 258.2], ["M9", 370.88, 260.2], ["M9", 370.88, 262.2], ["M9", 370.88, 264.2], ["M9", 370.88, 266.2], ["M9", 370.88, 268.2], ["M9", 370.88, 270.2], ["M9", 370.88, 272.2],
  ["M9", 460.88, 258.2], ["M9", 460.88, 260.2], ["M9", 460.88, 262.2], ["M9", 460.88, 264.2], ["M9", 460.88, 266.2], ["M9", 460.88, 268.2], ["M9", 460.88, 270.2], ["M9", 460.88, 272.2],
  ["M9", 466.88, 258.2], ["M9", 466.88, 260.2], ["M9", 466.88, 262.2], ["M9", 466.88, 264.2], ["M9", 466.88, 266.2], ["M9", 466.88, 268.2], ["M9", 466.88, 270.2], ["M9", 466.88, 272.2],
  ["M9", 10.88, 308.2], ["M9", 10.88, 310.2], ["M9", 10.88, 312.2], ["M9", 10.88, 314.2], ["M9", 10.88, 316.2], ["M9", 10.88, 318.2], ["M9", 10.88, 320.2], ["M9", 10.88, 322.2],
  ["M9", 16.88, 308.2], ["M9", 16.88, 310.2], ["M9", 16.88, 312.2], ["M9", 16.88, 314.2], ["M9", 16.88, 316.2], ["M9", 16.88, 318.2], ["M9", 16.88, 320.2], ["M9", 16.88, 322.2],
  ["M9", 112.88, 308.2], ["M9", 112.88, 310.2], ["M9", 112.88, 312.2], ["M9", 112.88, 314.2], ["M9", 112.88, 316.2], ["M9", 112.88, 318.2], ["M9", 112.88, 320.2], ["M9", 112.88, 322.2],
  ["M9", 118.88, 308.2], ["M9", 118.88, 310.2], ["M9", 118.88, 312.2], ["M9", 118.88, 314.2], ["M9", 118.88, 316.2], ["M9", 118.88, 318.2], ["M9", 118.88, 320.2], ["M9", 118.88, 322.2],
  ["M9", 208.88, 308.2], ["M9", 208.88, 310.2], ["M9", 208.88, 312.2], ["M9", 208.88, 314.2], ["M9", 208.88, 316.2], ["M9", 208.88, 318.2], ["M9", 208.88, 320.2], ["M9", 208.88, 322.2],
  ["M9", 214.88, 308.2], ["M9", 214.88, 310.2], ["M9", 214.88, 312.2], ["M9", 214.88, 314.2], ["M9", 214.88, 316.2], ["M9", 214.88, 318.2], ["M9", 214.88, 320.2], ["M9", 214.88, 322.2],
  ["M9", 220.88, 308.2], ["M9", 220.88, 310.2], ["M9", 220.88, 312.2], ["M9", 220.88, 314.2], ["M9", 220.88, 316.2], ["M9", 220.88, 318.2], ["M9", 220.88, 320.2], ["M9", 220.88, 322.2],
  ["M9", 310.88, 308.2], ["M9", 310.88, 310.2], ["M9", 310.88, 312.2], ["M9", 310.88, 314.2], ["M9", 310.88, 316.2], ["M9", 310.88, 318.2], ["M9", 310.88, 320.2], ["M9", 310.88, 322.2],
  ["M9", 316.88, 308.2], ["M9", 316.88, 310.2], ["M9", 316.88, 312.2], ["M9", 316.88, 314.2], ["M9", 316.88, 316.2], ["M9", 316.88, 318.2], ["M9", 316.88, 320.2], ["M9", 316.88, 322.2],
  ["M9", 412.88, 308.2], ["M9", 412.88, 310.2], ["M9", 412.88, 312.2], ["M9", 412.88, 314.2], ["M9", 412.88, 316.2], ["M9", 412.88, 318.2], ["M9", 412.88, 320.2], ["M9", 412.88, 322.2],
  ["M9", 418.88, 308.2], ["M9", 418.88, 310.2], ["M9", 418.88, 312.2], ["M9", 418.88, 314.2], ["M9", 418.88, 316.2], ["M9", 418.88, 318.2], ["M9", 418.88, 320.2], ["M9", 418.88, 322.2],
  ["M9", 508.88, 308.2], ["M9", 508.88, 310.2], ["M9", 508.88, 312.2], ["M9", 508.88, 314.2], ["M9", 508.88, 316.2], ["M9", 508.88, 318.2], ["M9", 508.88, 320.2], ["M9", 508.88, 322.2],
  ["M9", 514.88, 308.2], ["M9", 514.88, 310.2], ["M9", 514.88, 312.2], ["M9", 514.88, 314.2], ["M9", 514.88, 316.2], ["M9", 514.88, 318.2], ["M9", 514.88, 320.2], ["M9", 514.88, 322.2],
  ["M9", 520.88, 308.2], ["M9", 520.88, 310.2], ["M9", 520.88, 312.2], ["M9", 520.88, 314.2], ["M9", 520.88, 316.2], ["M9", 520.88, 318.2], ["M9", 520.88, 320.2], ["M9", 520.88, 322.2],
]
sources.VSS = [
  ["M9", 62.08, 8.2], ["M9", 62.08, 10.2], ["M9", 62.08, 12.2], ["M9", 62.08, 14.2], ["M9", 62.08, 16.2], ["M9", 62.08, 18.2], ["M9", 62.08, 20.2], ["M9", 62.08, 22.2],
  ["M9", 68.08, 8.2], ["M9", 68.08, 10.2], ["M9", 68.08, 12.2], ["M9", 68.08, 14.2], ["M9", 68.08, 16.2], ["M9", 68.08, 18.2], ["M9", 68.08, 20.2], ["M9", 68.08, 22.2],
  ["M9", 158.08, 8.2], ["M9", 158.08, 10.2], ["M9", 158.08, 12.2], ["M9", 158.08, 14.2], ["M9", 158.08, 16.2], ["M9", 158.08, 18.2], ["M9", 158.08, 20.2], ["M9", 158.08, 22.2],
  ["M9", 164.08, 8.2], ["M9", 164.08, 10.2], ["M9", 164.08, 12.2], ["M9", 164.08, 14.2], ["M9", 164.08, 16.2], ["M9", 164.08, 18.2], ["M9", 164.08, 20.2], ["M9", 164.08, 22.2],
  ["M9", 170.08, 8.2], ["M9", 170.08, 10.2], ["M9", 170.08, 12.2], ["M9", 170.08, 14.2], ["M9", 170.08, 16.2], ["M9", 170.08, 18.2], ["M9", 170.08, 20.2], ["M9", 170.08, 22.2],
  ["M9", 260.08, 8.2], ["M9", 260.08, 10.2], ["M9", 260.08, 12.2], ["M9", 260.08, 14.2], ["M9", 260.08, 16.2], ["M9", 260.08, 18.2], ["M9", 260.08, 20.2], ["M9", 260.08, 22.2],
  ["M9", 266.08, 8.2], ["M9", 266.08, 10.2], ["M9", 266.08, 12.2], ["M9", 266.08, 14.2], ["M9", 266.08, 16.2], ["M9", 266.08, 18.2], ["M9", 266.08, 20.2], ["M9", 266.08, 22.2],
  ["M9", 362.08, 8.2], ["M9", 362.08, 10.2], ["M9", 362.08, 12.2], ["M9", 362.08, 14.2], ["M9", 362.08, 16.2], ["M9", 362.08, 18.2], ["M9", 362.08, 20.2], ["M9", 362.08, 22.2],
  ["M9", 368.08, 8.2], ["M9", 368.08, 10.2], ["M9", 368.08, 12.2], ["M9", 368.08, 14.2], ["M9", 368.08, 16.2], ["M9", 368.08, 18.2], ["M9", 368.08, 20.2], ["M9", 368.08, 22.2],
  ["M9", 458.08, 8.2], ["M9", 458.08, 10.2], ["M9", 458.08, 12.2], ["M9", 458.08, 14.2], ["M9", 458.08, 16.2], ["M9", 458.08, 18.2], ["M9", 458.08, 20.2], ["M9", 458.08, 22.2],
  ["M9", 464.08, 8.2], ["M9", 464.08, 10.2], ["M9", 464.08, 12.2], ["M9", 464.08, 14.2], ["M9", 464.08, 16.2], ["M9", 464.08, 18.2], ["M9", 464.08, 20.2], ["M9", 464.08, 22.2],
  ["M9", 470.08, 8.2], ["M9", 470.08, 10.2], ["M9", 470.08, 12.2], ["M9", 470.08, 14.2], ["M9", 470.08, 16.2], ["M9", 470.08, 18.2], ["M9", 470.08, 20.2], ["M9", 470.08, 22.2],
  ["M9", 8.08, 58.2], ["M9", 8.08, 60.2], ["M9", 8.08, 62.2], ["M9", 8.08, 64.2], ["M9", 8.08, 66.2], ["M9", 8.08, 68.2], ["M9", 8.08, 70.2], ["M9", 8.08, 72.2],
  ["M9", 14.08, 58.2], ["M9", 14.08, 60.2], ["M9", 14.08, 62.2], ["M9", 14.08, 64.2], ["M9", 14.08, 66.2], ["M9", 14.08, 68.2], ["M9", 14.08, 70.2], ["M9", 14.08, 72.2],
  ["M9", 20.08, 58.2], ["M9", 20.08, 60.2], ["M9", 20.08, 62.2], ["M9", 20.08, 64.2], ["M9", 20.08, 66.2], ["M9", 20.08, 68.2], ["M9", 20.08, 70.2], ["M9", 20.08, 72.2],
  ["M9", 110.08, 58.2], ["M9", 110.08, 60.2], ["M9", 110.08, 62.2], ["M9", 110.08, 64.2], ["M9", 110.08, 66.2], ["M9", 110.08, 68.2], ["M9", 110.08, 70.2], ["M9", 110.08, 72.2],
  ["M9", 116.08, 58.2], ["M9", 116.08, 60.2], ["M9", 116.08, 62.2], ["M9", 116.08, 64.2], ["M9", 116.08, 66.2], ["M9", 116.08, 68.2], ["M9", 116.08, 70.2], ["M9", 116.08, 72.2],
  ["M9", 212.08, 58.2], ["M9", 212.08, 60.2], ["M9", 212.08, 62.2], ["M9", 212.08, 64.2], ["M9", 212.08, 66.2], ["M9", 212.08, 68.2], ["M9", 212.08, 70.2], ["M9", 212.08, 72.2],
  ["M9", 218.08, 58.2], ["M9", 218.08, 60.2], ["M9", 218.08, 62.2], ["M9", 218.08, 64.2], ["M9", 218.08, 66.2], ["M9", 218.08, 68.2], ["M9", 218.08, 70.2], ["M9", 218.08, 72.2],
  ["M9", 308.08, 58.2], ["M9", 308.08, 60.2], ["M9", 308.08, 62.2], ["M9", 308.08, 64.2], ["M9", 308.08, 66.2], ["M9", 308.08, 68.2], ["M9", 308.08, 70.2], ["M9", 308.08, 72.2],
  ["M9", 314.08, 58.2], ["M9", 314.08, 60.2], ["M9", 314.08, 62.2], ["M9", 314.08, 64.2], ["M9", 314.08, 66.2], ["M9", 314.08, 68.2], ["M9", 314.08, 70.2], ["M9", 314.08, 72.2],
  ["M9", 320.08, 58.2], ["M9", 320.08, 60.2], ["M9", 320.08, 62.2], ["M9", 320.08, 64.2], ["M9", 320.08, 66.2], ["M9", 320.08, 68.2], ["M9", 320.08, 70.2], ["M9", 320.08, 72.2],
  ["M9", 410.08, 58.2], ["M9", 410.08, 60.2], ["M9", 410.08, 62.2], ["M9", 410.08, 64.2], ["M9", 410.08, 66.2], ["M9", 410.08, 68.2], ["M9", 410.08, 70.2], ["M9", 410.08, 72.2],
  ["M9", 416.08, 58.2], ["M9", 416.08, 60.2], ["M9", 416.08, 62.2], ["M9", 416.08, 64.2], ["M9", 416.08, 66.2], ["M9", 416.08, 68.2], ["M9", 416.08, 70.2], ["M9", 416.08, 72.2],
  ["M9", 512.08, 58.2], ["M9", 512.08, 60.2], ["M9", 512.08, 62.2], ["M9", 512.08, 64.2], ["M9", 512.08, 66.2], ["M9", 512.08, 68.2], ["M9", 512.08, 70.2], ["M9", 512.08, 72.2],
  ["M9", 518.08, 58.2], ["M9", 518.08, 60.2], ["M9", 518.08, 62.2], ["M9", 518.08, 64.2], ["M9", 518.08, 66.2], ["M9", 518.08, 68.2], ["M9", 518.08, 70.2], ["M9", 518.08, 72.2],
  ["M9", 62.08, 108.2], ["M9", 62.08, 110.2], ["M9", 62.08, 112.2], ["M9", 62.08, 114.2], ["M9", 62.08, 116.2], ["M9", 62.08, 118.2], ["M9", 62.08, 120.2], ["M9", 62.08, 122.2],
  ["M9", 68.08, 108.2], ["M9", 68.08, 110.2], ["M9", 68.08, 112.2], ["M9", 68.08, 114.2], ["M9", 68.08, 116.2], ["M9", 68.08, 118.2], ["M9", 68.08, 120.2], ["M9", 68.08, 122.2],
  ["M9", 158.08, 108.2], ["M9", 158.08, 110.2], ["M9", 158.08, 112.2], ["M9", 158.08, 114.2], ["M9", 158.08, 116.2], ["M9", 158.08, 118.2], ["M9", 158.08, 120.2], ["M9", 158.08, 122.2],
  ["M9", 164.08, 108.2], ["M9", 164.08, 110.2], ["M9", 164.08, 112.2], ["M9", 164.08, 114.2], ["M9", 164.08, 116.2], ["M9", 164.08, 118.2], ["M9", 164.08, 120.2], ["M9", 164.08, 122.2],
  ["M9", 170.08, 108.2], ["M9", 170.08, 110.2], ["M9", 170.08, 112.2], ["M9", 170.08, 114.2], ["M9", 170.08, 116.2], ["M9", 170.08, 118.2], ["M9", 170.08, 120.2], ["M9", 170.08, 122.2],
  ["M9", 260.08, 108.2], ["M9", 260.08, 110.2], ["M9", 260.08, 112.2], ["M9", 260.08, 114.2], ["M9", 260.08, 116.2], ["M9", 260.08, 118.2], ["M9", 260.08, 120.2], ["M9", 260.08, 122.2],
  ["M9", 266.08, 108.2], ["M9", 266.08, 110.2], ["M9", 266.08, 112.2], ["M9", 266.08, 114.2], ["M9", 266.08, 116.2], ["M9", 266.08, 118.2], ["M9", 266.08, 120.2], ["M9", 266.08, 122.2],
  ["M9", 362.08, 108.2], ["M9", 362.08, 110.2], ["M9", 362.08, 112.2], ["M9", 362.08, 114.2], ["M9", 362.08, 116.2], ["M9", 362.08, 118.2], ["M9", 362.08, 120.2], ["M9", 362.08, 122.2],
  ["M9", 368.08, 108.2], ["M9", 368.08, 110.2], ["M9", 368.08, 112.2], ["M9", 368.08, 114.2], ["M9", 368.08, 116.2], ["M9", 368.08, 118.2], ["M9", 368.08, 120.2], ["M9", 368.08, 122.2],
  ["M9", 458.08, 108.2], ["M9", 458.08, 110.2], ["M9", 458.08, 112.2], ["M9", 458.08, 114.2], ["M9", 458.08, 116.2], ["M9", 458.08, 118.2], ["M9", 458.08, 120.2], ["M9", 458.08, 122.2],
  ["M9", 464.08, 108.2], ["M9", 464.08, 110.2], ["M9", 464.08, 112.2], ["M9", 464.08, 114.2], ["M9", 464.08, 116.2], ["M9", 464.08, 118.2], ["M9", 464.08, 120.2], ["M9", 464.08, 122.2],
  ["M9", 470.08, 108.2], ["M9", 470.08, 110.2], ["M9", 470.08, 112.2], ["M9", 470.08, 114.2], ["M9", 470.08, 116.2], ["M9", 470.08, 118.2], ["M9", 470.08, 120.2], ["M9", 470.08, 122.2],
  ["M9", 8.08, 158.2], ["M9", 8.08, 160.2], ["M9", 8.08, 162.2], ["M9", 8.08, 164.2], ["M9", 8.08, 166.2], ["M9", 8.08, 168.2], ["M9", 8.08, 170.2], ["M9", 8.08, 172.2],
  ["M9", 14.08, 158.2], ["M9", 14.08, 160.2], ["M9", 14.08, 162.2], ["M9", 14.08, 164.2], ["M9", 14.08, 166.2], ["M9", 14.08, 168.2], ["M9", 14.08, 170.2], ["M9", 14.08, 172.2],
  ["M9", 20.08, 158.2], ["M9", 20.08, 160.2], ["M9", 20.08, 162.2], ["M9", 20.08, 164.2], ["M9", 20.08, 166.2], ["M9", 20.08, 168.2], ["M9", 20.08, 170.2], ["M9", 20.08, 172.2],
  ["M9", 110.08, 158.2], ["M9", 110.08, 160.2], ["M9", 110.08, 162.2], ["M9", 110.08, 164.2], ["M9", 110.08, 166.2], ["M9", 110.08, 168.2], ["M9", 110.08, 170.2], ["M9", 110.08, 172.2],
  ["M9", 116.08, 158.2], ["M9", 116.08, 160.2], ["M9", 116.08, 162.2], ["M9", 116.08, 164.2], ["M9", 116.08, 166.2], ["M9", 116.08, 168.2], ["M9", 116.08, 170.2], ["M9", 116.08, 172.2],
  ["M9", 212.08, 158.2], ["M9", 212.08, 160.2], ["M9", 212.08, 162.2], ["M9", 212.08, 164.2], ["M9", 212.08, 166.2], ["M9", 212.08, 168.2], ["M9", 212.08, 170.2], ["M9", 212.08, 172.2],
  ["M9", 218.08, 158.2], ["M9", 218.08, 160.2], ["M9", 218.08, 162.2], ["M9", 218.08, 164.2], ["M9", 218.08, 166.2], ["M9", 218.08, 168.2], ["M9", 218.08, 170.2], ["M9", 218.08, 172.2],
  ["M9", 308.08, 158.2], ["M9", 308.08, 160.2], ["M9", 308.08, 162.2], ["M9", 308.08, 164.2], ["M9", 308.08, 166.2], ["M9", 308.08, 168.2], ["M9", 308.08, 170.2], ["M9", 308.08, 172.2],
  ["M9", 314.08, 158.2], ["M9", 314.08, 160.2], ["M9", 314.08, 162.2], ["M9", 314.08, 164.2], ["M9", 314.08, 166.2], ["M9", 314.08, 168.2], ["M9", 314.08, 170.2], ["M9", 314.08, 172.2],
  ["M9", 320.08, 158.2], ["M9", 320.08, 160.2], ["M9", 320.08, 162.2], ["M9", 320.08, 164.2], ["M9", 320.08, 166.2], ["M9", 320.08, 168.2], ["M9", 320.08, 170.2], ["M9", 320.08, 172.2],
  ["M9", 410.08, 158.2], ["M9", 410.08, 160.2], ["M9", 410.08, 162.2], ["M9", 410.08, 164.2], ["M9", 410.08, 166.2], ["M9", 410.08, 168.2], ["M9", 410.08, 170.2], ["M9", 410.08, 172.2],
  ["M9", 416.08, 158.2], ["M9", 416.08, 160.2], ["M9", 416.08, 162.2], ["M9", 416.08, 164.2], ["M9", 416.08, 166.2], ["M9", 416.08, 168.2], ["M9", 416.08, 170.2], ["M9", 416.08, 172.2],
  ["M9", 512.08, 158.2], ["M9", 512.08, 160.2], ["M9", 512.08, 162.2], ["M9", 512.08, 164.2], ["M9", 512.08, 166.2], ["M9", 512.08, 168.2], ["M9", 512.08, 170.2], ["M9", 512.08, 172.2],
  ["M9", 518.08, 158.2], ["M9", 518.08, 160.2], ["M9", 518.08, 162.2], ["M9", 518.08, 164.2], ["M9", 518.08, 166.2], ["M9", 518.08, 168.2], ["M9", 518.08, 170.2], ["M9", 518.08, 172.2],
  ["M9", 62.08, 208.2], ["M9", 62.08, 210.2], ["M9", 62.08, 212.2], ["M9", 62.08, 214.2], ["M9", 62.08, 216.2], ["M9", 62.08, 218.2], ["M9", 62.08, 220.2], ["M9", 62.08, 222.2],
  ["M9", 68.08, 208.2], ["M9", 68.08, 210.2], ["M9", 68.08, 212.2], ["M9", 68.08, 214.2], ["M9", 68.08, 216.2], ["M9", 68.08, 218.2], ["M9", 68.08, 220.2], ["M9", 68.08, 222.2],
  ["M9", 158.08, 208.2], ["M9", 158.08, 210.2], ["M9", 158.08, 212.2], ["M9", 158.08, 214.2], ["M9", 158.08, 216.2], ["M9", 158.08, 218.2], ["M9", 158.08, 220.2], ["M9", 158.08, 222.2],
  ["M9", 164.08, 208.2], ["M9", 164.08, 210.2], ["M9", 164.08, 212.2], ["M9", 164.08, 214.2], ["M9", 164.08, 216.2], ["M9", 164.08, 218.2], ["M9", 164.08, 220.2], ["M9", 164.08, 222.2],
  ["M9", 170.08, 208.2], ["M9", 170.08, 210.2], ["M9", 170.08, 212.2], ["M9", 170.08, 214.2], ["M9", 170.08, 216.2], ["M9", 170.08, 218.2], ["M9", 170.08, 220.2], ["M9", 170.08, 222.2],
  ["M9", 260.08, 208.2], ["M9", 260.08, 210.2], ["M9", 260.08, 212.2], ["M9", 260.08, 214.2], ["M9", 260.08, 216.2], ["M9", 260.08, 218.2], ["M9", 260.08, 220.2], ["M9", 260.08, 222.2],
  ["M9", 266.08, 208.2], ["M9", 266.08, 210.2], ["M9", 266.08, 212.2], ["M9", 266.08, 214.2], ["M9", 266.08, 216.2], ["M9", 266.08, 218.2], ["M9", 266.08, 220.2], ["M9", 266.08, 222.2],
  ["M9", 362.08, 208.2], ["M9", 362.08, 210.2], ["M9", 362.08, 212.2], ["M9", 362.08, 214.2], ["M9", 362.08, 216.2], ["M9", 362.08, 218.2], ["M9", 362.08, 220.2], ["M9", 362.08, 222.2],
  ["M9", 368.08, 208.2], ["M9", 368.08, 210.2], ["M9", 368.08, 212.2], ["M9", 368.08, 214.2], ["M9", 368.08, 216.2], ["M9", 368.08, 218.2], ["M9", 368.08, 220.2], ["M9", 368.08, 222.2],
  ["M9", 458.08, 208.2], ["M9", 458.08, 210.2], ["M9", 458.08, 212.2], ["M9", 458.08, 214.2], ["M9", 458.08, 216.2], ["M9", 458.08, 218.2], ["M9", 458.08, 220.2], ["M9", 458.08, 222.2],
  ["M9", 464.08, 208.2], ["M9", 464.08, 210.2], ["M9", 464.08, 212.2], ["M9", 464.08, 214.2], ["M9", 464.08, 216.2], ["M9", 464.08, 218.2], ["M9", 464.08, 220.2], ["M9", 464.08, 222.2],
  ["M9", 470.08, 208.2], ["M9", 470.08, 210.2], ["M9", 470.08, 212.2], ["M9", 470.08, 214.2], ["M9", 470.08, 216.2], ["M9", 470.08, 218.2], ["M9", 470.08, 220.2], ["M9", 470.08, 222.2],
  ["M9", 8.08, 258.2], ["M9", 8.08, 260.2], ["M9", 8.08, 262.2], ["M9", 8.08, 264.2], ["M9", 8.08, 266.2], ["M9", 8.08, 268.2], ["M9", 8.08, 270.2], ["M9", 8.08, 272.2],
  ["M9", 14.08, 258.2], ["M9", 14.08, 260.2], ["M9", 14.08, 262.2], ["M9", 14.08, 264.2], ["M9", 14.08, 266.2], ["M9", 14.08, 268.2], ["M9", 14.08, 270.2], ["M9", 14.08, 272.2],
  ["M9", 20.08, 258.2], ["M9", 20.08, 260.2], ["M9", 20.08, 262.2], ["M9", 20.08, 264.2], ["M9", 20.08, 266.2], ["M9", 20.08, 268.2], ["M9", 20.08, 270.2], ["M9", 20.08, 272.2],
  ["M9", 110.08, 258.2], ["M9", 110.08, 260.2], ["M9", 110.08, 262.2], ["M9", 110.08, 264.2], ["M9", 110.08, 266.2], ["M9", 110.08, 268.2], ["M9", 110.08, 270.2], ["M9", 110.08, 272.2],
  ["M9", 116.08, 258.2], ["M9", 116.08, 260.2], ["M9", 116.08, 262.2], ["M9", 116.08, 264.2], ["M9", 116.08, 266.2], ["M9", 116.08, 268.2], ["M9", 116.08, 270.2], ["M9", 116.08, 272.2],
  ["M9", 212.08, 258.2], ["M9", 212.08, 260.2], ["M9", 212.08, 262.2], ["M9", 212.08, 264.2], ["M9", 212.08, 266.2], ["M9", 212.08, 268.2], ["M9", 212.08, 270.2], ["M9", 212.08, 272.2],
  ["M9", 218.08, 258.2], ["M9", 218.08, 260.2], ["M9", 218.08, 262.2], ["M9", 218.08, 264.2], ["M9", 218.08, 266.2], ["M9", 218.08, 268.2], ["M9", 218.08, 270.2], ["M9", 218.08, 272.2],
  ["M9", 308.08, 258.2], ["M9", 308.08, 260.2], ["M9", 308.08, 262.2], ["M9", 308.08, 264.2], ["M9", 308.08, 266.2], ["M9", 308.08, 268.2], ["M9", 308.08, 270.2], ["M9", 308.08, 272.2],
  ["M9", 314.08, 258.2], ["M9", 314.08, 260.2], ["M9", 314.08, 262.2], ["M9", 314.08, 264.2], ["M9", 314.08, 266.2], ["M9", 314.08, 268.2], ["M9", 314.08, 270.2], ["M9", 314.08, 272.2],
  ["M9", 320.08, 258.2], ["M9", 320.08, 260.2], ["M9", 320.08, 262.2], ["M9", 320.08, 264.2], ["M9", 320.08, 266.2], ["M9", 320.08, 268.2], ["M9", 320.08, 270.2], ["M9", 320.08, 272.2],
  ["M9", 410.08, 258.2], ["M9", 410.08, 260.2], ["M9", 410.08, 262.2], ["M9", 410.08, 264.2], ["M9", 410.08, 266.2], ["M9", 410.08, 268.2], ["M9", 410.08, 270.2], ["M9", 410.08, 272.2],
  ["M9", 416.08, 258.2], ["M9", 416.08, 260.2], ["M9", 416.08, 262.2], ["M9", 416.08, 264.2], ["M9", 416.08, 266.2], ["M9", 416.08, 268.2], ["M9", 416.08, 270.2], ["M9", 416.08, 272.2],
  ["M9", 512.08, 258.2], ["M9", 512.08, 260.2], ["M9", 512.08, 262.2], ["M9", 512.08, 264.2], ["M9", 512.08, 266.2], ["M9", 512.08, 268.2], ["M9", 512.08, 270.2], ["M9", 512.08, 272.2],
  ["M9", 518.08, 258.2], ["M9", 518.08, 260.2], ["M9", 518.08, 262.2], ["M9", 518.08, 264.2], ["M9", 518.08, 266.2], ["M9", 518.08, 268.2], ["M9", 518.08, 270.2], ["M9", 518.08, 272.2],
  ["M9", 62.08, 308.2], ["M9", 62.08, 310.2], ["M9", 62.08, 312.2], ["M9", 62.08, 314.2], ["M9", 62.08, 316.2], ["M9", 62.08, 318.2], ["M9", 62.08, 320.2], ["M9", 62.08, 322.2],
  ["M9", 68.08, 308.2], ["M9", 68.08, 310.2], ["M9", 68.08, 312.2], ["M9", 68.08, 314.2], ["M9", 68.08, 316.2], ["M9", 68.08, 318.2], ["M9", 68.08, 320.2], ["M9", 68.08, 322.2],
  ["M9", 158.08, 308.2], ["M9", 158.08, 310.2], ["M9", 158.08, 312.2], ["M9", 158.08, 314.2], ["M9", 158.08, 316.2], ["M9", 158.08, 318.2], ["M9", 158.08, 320.2], ["M9", 158.08, 322.2],
  ["M9", 164.08, 308.2], ["M9", 164.08, 310.2], ["M9", 164.08, 312.2], ["M9", 164.08, 314.2], ["M9", 164.08, 316.2], ["M9", 164.08, 318.2], ["M9", 164.08, 320.2], ["M9", 164.08, 322.2],
  ["M9", 170.08, 308.2], ["M9", 170.08, 310.2], ["M9", 170.08, 312.2], ["M9", 170.08, 314.2], ["M9", 170.08, 316.2], ["M9", 170.08, 318.2], ["M9", 170.08, 320.2], ["M9", 170.08, 322.2],
  ["M9", 260.08, 308.2], ["M9", 260.08, 310.2], ["M9", 260.08, 312.2], ["M9", 260.08, 314.2], ["M9", 260.08, 316.2], ["M9", 260.08, 318.2], ["M9", 260.08, 320.2], ["M9", 260.08, 322.2],
  ["M9", 266.08, 308.2], ["M9", 266.08, 310.2], ["M9", 266.08, 312.2], ["M9", 266.08, 314.2], ["M9", 266.08, 316.2], ["M9", 266.08, 318.2], ["M9", 266.08, 320.2], ["M9", 266.08, 322.2],
  ["M9", 362.08, 308.2], ["M9", 362.08, 310.2], ["M9", 362.08, 312.2], ["M9", 362.08, 314.2], ["M9", 362.08, 316.2], ["M9", 362.08, 318.2], ["M9", 362.08, 320.2], ["M9", 362.08, 322.2],
  ["M9", 368.08, 308.2], ["M9", 368.08, 310.2], ["M9", 368.08, 312.2], ["M9", 368.08, 314.2], ["M9", 368.08, 316.2], ["M9", 368.08, 318.2], ["M9", 368.08, 320.2], ["M9", 368.08, 322.2],
  ["M9", 458.08, 308.2], ["M9", 458.08, 310.2], ["M9", 458.08, 312.2], ["M9", 458.08, 314.2], ["M9", 458.08, 316.2], ["M9", 458.08, 318.2], ["M9", 458.08, 320.2], ["M9", 458.08, 322.2],
  ["M9", 464.08, 308.2], ["M9", 464.08, 310.2], ["M9", 464.08, 312.2], ["M9", 464.08, 314.2], ["M9", 464.08, 316.2], ["M9", 464.08, 318.2], ["M9", 464.08, 320.2], ["M9", 464.08, 322.2],
  ["M9", 470.08, 308.2], ["M9", 470.08, 310.2], ["M9", 470.08, 312.2], ["M9", 470.08, 314.2], ["M9", 470.08, 316.2], ["M9", 470.08, 318.2], ["M9", 470.08, 320.2], ["M9", 470.08, 322.2],
]
