Colmar-ATTN integration notes
=============================

The block is delivered as the hardened top ``colmar_attn``, which holds
eight placed copies of the hardened tile ``attn_tile``. The chip sees only
the top. These notes give what the chip needs beyond the port list of the
Colmar-ATTN interface document.

Every figure here comes from the ee88c78 build unless it names another
build. Both levels of that build were laid out from commit ee88c78 with the
RTL of commit 1d94c62, and the figures are taken from its hand-off views,
from the flat checks run on those views (``make clock-tree`` and ``make
flat-timing``) and from the scan, reset and simulation runs named in each
section. The tile's layout is the same as in the earlier builds. Only the
top's flow changed, as the section Changes from the f2a5038 build explains.
The IR drop and power figures come from the release sign-off runs of the
same build.

Views
-----

``make views`` writes the views of both levels into
``build/LEVEL/views/``. Each Liberty file is written in a session with its
corner alone, from the constraints without the ports' driving cells, so
that the view's arcs hold the block's own delays and the fast view gets the
fast clock-to-output.

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Top
   * - layout
     - ``build/attn_tile/attn_tile.gds``
     - ``build/colmar_attn/colmar_attn.gds``
   * - abstract
     - ``attn_tile.lef``
     - ``colmar_attn.lef``
   * - timing, one file a corner
     - ``attn_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``colmar_attn_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - scan netlist, after the ECO
     - ``attn_tile.v`` (40,412 cells)
     - ``colmar_attn.v`` (92,540 cells and 13 SRAMs)
   * - parasitics, extracted after the ECO
     - ``attn_tile.spef``
     - ``colmar_attn.spef``
   * - constraints, function and shift mode
     - ``attn_tile.func.sdc``, ``attn_tile.shift.sdc``
     - ``colmar_attn.func.sdc``, ``colmar_attn.shift.sdc``
   * - capture arrival for the parent's stages
     - ``attn_tile_capture.rpt``
     - none

The cell counts leave out fillers, decaps and taps. With them the top's
netlist holds 297,027 instances and the tile's 71,174. SLVT cells make up
9.2% of the tile's cells (3,705 of 40,412) and 14.4% of the top's (13,361
of 92,540).

The delivered SDCs stand alone. Their port delays count from the clock pin
of the register nearest the mean clock arrival, and that pin is written out
by name for each corner, with the arrivals it stands for as comments
(Colmar-ATTN constraints, Delivered constraints). The pin differs by corner,
so a flow sets ``sdc_corner`` to ``SS``, ``TT`` or ``FF`` before it reads
the file. A flow that times the block as a macro, where the pin is hidden,
adds the mean arrival of the table below to each budget instead.

.. list-table:: Mean clock arrival at the registers, ps (ee88c78 build, delivered SDCs)
   :header-rows: 1

   * - Level, clock
     - SS
     - TT
     - FF
   * - top, ``clk``
     - 450.9
     - 341.3
     - 280.1
   * - top, ``cfg_clk``
     - 145.1
     - 106.0
     - 85.1
   * - tile, ``clk``
     - 184.2
     - 136.5
     - 110.7

The reference pins arrive early and late at 419.9 and 482.0 ps for the
top's ``clk`` at SS, and at 168.4 and 199.9 ps for the tile's. The views
step checked each delivered SDC against the project's at every corner and
in both modes (``deliver_sdc_check_*.log``). All 1,405 ports of the top and
224 of the tile got the same slack from both, with no gap.

Placement and pins
------------------

The die is 488.21 x 305.37 um (1.6:1) and the tile 104.00 x 87.48 um. The
tiles stand in two rows of four, the north row R0 and the south row MX,
either side of the spine (y from 88.56 to 216.81 um). The 40 um interface
column runs along the west edge, and the spine starts at its east edge
(x = 41.08 um). The floorplan notes give the derivation.

All the top's signal pins are on the west and south edges, and the tiles'
scan ports above or below their tiles. The top routes signals on M2 to M7
with the clock on M6 and M7, and leaves M8 and M9 to the supplies. The tile
routes signals on M2 to M5 with its clock on M4 and M5, below its own M6
supply pins.

.. list-table:: Top pins (ee88c78 build, ``colmar_attn.lef``)
   :header-rows: 1

   * - Ports
     - Edge and stretch
     - Layers
   * - ``kv_*``
     - west, beside the north tile row (y 218.9 to 302.2 um)
     - M4, M6
   * - ``clk``, ``rst_n``, ``q_*``
     - west, beside the spine (y 90.6 to 214.8 um)
     - M4, M6
   * - ``out_*``, ``kwb_*``
     - west, beside the south tile row (y 61.5 to 86.5 um)
     - M4, M6
   * - ``cfg_*``, ``cfg_clk``, ``cfg_rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in[0:19]``, ``scan_out[0:19]``
     - south, inside the interface column (x 3.1 to 39.0 um)
     - M5
   * - ``scan_in``, ``scan_out`` of the chains through tile h
     - north edge over tiles 0 to 3 (``[20:59]``), south edge over tiles 4
       to 7 (``[60:99]``), x 56.0 to 404.5 um
     - M5
   * - ``VDD``, ``VSS``
     - straps over the whole die
     - M9

The tile's 224 signal pins all lie on its south edge on M5, which faces the
spine in both rows. Its supply pins are its M6 straps.

Power
-----

The top's supply pins are the M9 straps, 1.8 um wide with 1.0 um between
them, a VSS and VDD pair every 6 um over the whole die, the first VSS strap
centred 2.08 um from the west edge. M8 carries the same straps across them.
Inside, M7 straps of 0.288 um every 10.8 um join the grid to the tiles' M6
straps (0.288 um every 5.4 um), which are the tiles' supply pins. The
SRAMs join the grid on M4 and M5.

The IR analysis assumes that each rail is fed from its own bumps on a 50 um
checkerboard, 10 columns by 6 rows, with the first VDD bump at (25, 25) um
and 16 um pads. Each pad feeds the M9 straps of its rail under it at points
2 um apart along its length (``signoff/bump_sources.py`` prints them). A
bump plan with fewer or farther bumps needs the analysis again. The figures
below are from the release runs of the ee88c78 build, on this plan.

.. list-table:: Static IR drop and power
   :header-rows: 1

   * - Level
     - Drop, VDD
     - Drop, VSS
     - Limit
     - Power (TT, ``workload``)
     - Source
   * - tile
     - 0.48% (3.39 mV)
     - 0.44% (3.08 mV)
     - 0.5%
     - 27.75 mW
     - tile release run
   * - top, each tile's own power counted
     - 2.45% (17.2 mV, at ``u_tile_2``)
     - 2.34% (16.4 mV, at ``u_tile_0``)
     - 2.5%
     - 355.4 mW, with the eight tiles
     - top release run

The worst drop lies in the north tile row (y = 259 um). It leaves
0.05% of the top's share, so a chip bump plan with fewer or farther bumps
over the tiles must be analysed again.

Clocks
------

* ``clk`` runs at 1.35 GHz (740.7 ps) and ``cfg_clk`` at 100 MHz. They are
  asynchronous, and the block crosses between them itself.
* Insertion delay and skew are measured flat over the top and its tiles at
  SS with 5% derates, from the ``clk`` port to every flop and SRAM (``make
  clock-tree`` on the ee88c78 build):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Latest arrival
     - Skew
     - Limit
   * - ``clk``
     - 90,798
     - 506.6 ps
     - 78.2 ps
     - 650 ps, 120 ps
   * - ``cfg_clk``
     - 125
     - 163.7 ps
     - 13.8 ps
     - 650 ps, 120 ps

The latest ``clk`` sink is a KV input register (``u_fill.port_beat[82]``)
and the earliest a KV store SRAM (``u_kv_store.u_kbank_0``, 428.4 ps). For
balancing against its neighbours the chip should take the mean arrival of
the Views section, which the port budgets count from.

Inside the block, the tile's views give the mean clock arrival at the 170
registers behind its broadcast and stall pins: 174.5 ps at SS
(``attn_tile_capture.rpt``). The top builds each tile's broadcast and stall
stages to that arrival. Flat, every tile's stages lie within 16.0 ps of the
mean of its own capture registers (limit 20 ps), the worst being tile 5
(16.0 ps early) and tile 7 (15.2 ps late).

The SRAM clocks are built ahead of their input registers. All 13 SRAMs lead
by 42.9 to 54.1 ps, inside the planned 40 to 60 ps.

Resets
------

* ``rst_n`` must be held low for at least 64 ``clk`` cycles and 4
  ``cfg_clk`` cycles, and ``cfg_rst_n`` for at least 8 cycles of each clock.
* Both clocks must run during a reset, because the resets are synchronized
  in both their assertion and their release.
* Both reset pins are asynchronous. In function mode only the wire to the
  first synchronizer stage is bounded (740.7 ps for ``rst_n``, 4 ns for
  ``cfg_rst_n``), and hold is not checked. The bounds are met by 321.2 and
  3,869.6 ps at SS.

On the ee88c78 build, ``make reset-x`` found no control output unknown in
the 556 ``clk`` and 38 ``cfg_clk`` cycles after resets of 64 ``clk`` and 8
``cfg_clk`` cycles.

Scan
----

Shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` both 1.
``scan_mode`` bypasses the reset synchronizers. Every scan flop is an
``SDFH`` with only an inverting output, so each chain inverts once a flop,
and a pattern comes out inverted when its chain has an odd length.

.. list-table:: Scan chains (ee88c78 build, ``scan_chains.rpt`` of both levels)
   :header-rows: 1

   * - Chains
     - Domain
     - Flops a chain
     - Ports
   * - 0
     - ``cfg_clk``
     - 125
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1 to 19
     - ``clk``
     - 889 (chain 19: 890)
     - ``scan_in[1:19]``, ``scan_out[1:19]``
   * - 20 + 10h to 29 + 10h, through tile h
     - ``clk``
     - 923 or 924 (tile chains 0, 2, 4, 6, 8: 923)
     - ``scan_in[20:99]``, ``scan_out[20:99]``

The block has 100 chains and 90,897 scan flops. On the placed netlists of
the ee88c78 build, ``make scan-shift-top`` shifted a pattern through all 100
chains (125 to 924 flops), and every chain returned it after 1,180 shifts at
10 ns. ``make scan-shift-tile`` did the same for the tile's ten chains of
923 and 924 flops.

Port timing
-----------

The views step writes this table into ``build/colmar_attn/sdc/ports_func.rst``
from the delivered function-mode SDC, with the router's timing on the
flow's extracted SPEF. Each row is one bus or pin with one budget, and gives
its worst slack in ps. The worst port setup is ``kv_tdata`` at SS (+3.0 ps,
``kv_tdata[19]``), and the worst port hold is ``kv_tdata`` at FF (+10.3 ps,
``kv_tdata[189]``).

In shift mode every port budget is 4 ns. The worst port setup slack there
is 5,453.5 ps (``cfg_req``) and the reset bound 3,112.2 ps (``rst_n``),
both at SS, and port hold is the same as in function mode. The tile's
tables are written beside it in ``build/attn_tile/sdc/``. Its worst port
setup is ``stall`` at SS (+116.1 ps) and its worst hold ``scan_in`` at FF
(+13.1 ps).

.. list-table:: Port slack in function mode, ps (ee88c78 build)
   :header-rows: 1

   * - Ports
     - Count
     - Direction
     - Clock
     - Budget, min to max (ps)
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``cfg_ack``
     - 1
     - output
     - cfg_clk
     - 0.0 to 4000.0
     - 5625.4
     - 5749.4
     - 5819.8
     - 261.2
     - 175.7
     - 129.1
   * - ``cfg_addr[0:15]``
     - 16
     - input
     - cfg_clk
     - 0.0 to 4000.0
     - 5803.3
     - 5861.9
     - 5893.3
     - 44.4
     - 23.4
     - 13.4
   * - ``cfg_rdata[0:31]``
     - 32
     - output
     - cfg_clk
     - 0.0 to 4000.0
     - 5589.7
     - 5718.0
     - 5787.7
     - 159.0
     - 107.8
     - 78.8
   * - ``cfg_req``
     - 1
     - input
     - cfg_clk
     - 0.0 to 4000.0
     - 5453.5
     - 5624.2
     - 5717.4
     - 100.3
     - 63.5
     - 44.4
   * - ``cfg_rst_n``
     - 1
     - input
     - none
     - none
     - 3869.6
     - 3914.7
     - 3936.2
     - none
     - none
     - none
   * - ``cfg_wdata[0:31]``
     - 32
     - input
     - cfg_clk
     - 0.0 to 4000.0
     - 5801.1
     - 5860.5
     - 5890.6
     - 41.3
     - 23.1
     - 12.2
   * - ``cfg_we``
     - 1
     - input
     - cfg_clk
     - 0.0 to 4000.0
     - 5804.3
     - 5858.5
     - 5887.0
     - 73.4
     - 44.6
     - 29.8
   * - ``kv_tdata[0:511]``
     - 512
     - input
     - clk
     - 0.0 to 400.0
     - 3.0
     - 107.2
     - 161.4
     - 44.6
     - 21.6
     - 10.3
   * - ``kv_tlast``
     - 1
     - input
     - clk
     - 0.0 to 400.0
     - 47.1
     - 136.3
     - 182.3
     - 78.6
     - 39.4
     - 20.2
   * - ``kv_tready``
     - 1
     - output
     - clk
     - 0.0 to 400.0
     - 78.6
     - 154.2
     - 177.6
     - 113.4
     - 95.8
     - 65.3
   * - ``kv_tuser[0:17]``
     - 18
     - input
     - clk
     - 0.0 to 400.0
     - 22.0
     - 118.0
     - 167.3
     - 55.1
     - 28.1
     - 15.4
   * - ``kv_tvalid``
     - 1
     - input
     - clk
     - 0.0 to 400.0
     - 24.2
     - 115.4
     - 161.2
     - 59.2
     - 36.4
     - 22.6
   * - ``kwb_data[0:63]``
     - 64
     - output
     - clk
     - 0.0 to 330.0
     - 7.6
     - 142.3
     - 195.8
     - 107.2
     - 89.9
     - 55.6
   * - ``kwb_last``
     - 1
     - output
     - clk
     - 0.0 to 330.0
     - 45.2
     - 170.9
     - 222.8
     - 177.3
     - 131.5
     - 84.6
   * - ``kwb_ready``
     - 1
     - input
     - clk
     - 0.0 to 330.0
     - 26.7
     - 135.4
     - 190.4
     - 92.4
     - 52.5
     - 31.6
   * - ``kwb_valid``
     - 1
     - output
     - clk
     - 0.0 to 330.0
     - 68.8
     - 180.7
     - 225.9
     - 176.2
     - 130.2
     - 84.6
   * - ``out_tdata[0:255]``
     - 256
     - output
     - clk
     - 0.0 to 330.0
     - 9.9
     - 134.7
     - 177.9
     - 116.4
     - 87.6
     - 51.3
   * - ``out_tlast``
     - 1
     - output
     - clk
     - 0.0 to 330.0
     - 89.0
     - 186.7
     - 221.8
     - 96.2
     - 80.2
     - 49.9
   * - ``out_tready``
     - 1
     - input
     - clk
     - 0.0 to 330.0
     - 21.9
     - 124.9
     - 175.6
     - 64.0
     - 39.1
     - 26.3
   * - ``out_tvalid``
     - 1
     - output
     - clk
     - 0.0 to 330.0
     - 108.5
     - 203.6
     - 237.5
     - 137.6
     - 111.4
     - 75.6
   * - ``q_tdata[0:255]``
     - 256
     - input
     - clk
     - 0.0 to 300.0
     - 110.6
     - 217.2
     - 269.1
     - 50.1
     - 23.0
     - 10.4
   * - ``q_tlast``
     - 1
     - input
     - clk
     - 0.0 to 300.0
     - 115.3
     - 210.3
     - 257.9
     - 85.7
     - 51.5
     - 32.6
   * - ``q_tready``
     - 1
     - output
     - clk
     - 0.0 to 300.0
     - 88.1
     - 206.6
     - 255.3
     - 182.7
     - 132.2
     - 83.3
   * - ``q_tvalid``
     - 1
     - input
     - clk
     - 0.0 to 300.0
     - 68.8
     - 179.8
     - 236.1
     - 101.1
     - 53.5
     - 27.4
   * - ``rst_n``
     - 1
     - input
     - none
     - none
     - 321.2
     - 466.3
     - 545.5
     - none
     - none
     - none
   * - ``scan_en``
     - 1
     - input
     - none
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``scan_in[0]``
     - 1
     - input
     - cfg_clk
     - 0.0 to 4000.0
     - 5830.0
     - 5877.6
     - 5904.3
     - 59.3
     - 33.9
     - 18.9
   * - ``scan_in[1:99]``
     - 99
     - input
     - clk
     - 0.0 to 296.3
     - 91.6
     - 195.1
     - 247.9
     - 54.9
     - 31.0
     - 12.8
   * - ``scan_mode``
     - 1
     - input
     - none
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``scan_out[0]``
     - 1
     - output
     - cfg_clk
     - 0.0 to 4000.0
     - 5668.6
     - 5749.4
     - 5789.6
     - 263.8
     - 195.9
     - 153.2
   * - ``scan_out[1:99]``
     - 99
     - output
     - clk
     - 0.0 to 296.3
     - 29.5
     - 150.3
     - 197.7
     - 123.7
     - 83.9
     - 52.6

Flat timing
-----------

``make flat-timing`` times the top and its eight tiles flat from the views
and delivered SDCs of both levels, one corner and mode a session, in the
router. On the ee88c78 build it met setup and hold in both modes at SS and
FF. Clock arrivals below are the clock network delay at the launch and
capture registers. The worst setup paths in function mode are port paths,
the same as in the port table, and every worst hold path lies inside one
tile and ends at a scan input. The eight tiles give the same hold slack to
0.01 ps.

.. list-table:: Worst flat paths (ee88c78 build)
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - From
     - To
     - Launch, capture clock
   * - func SS setup
     - +3.0 ps
     - ``kv_tdata[19]``
     - ``u_fill.port_beat[19]``
     - port, 431.3 ps
   * - func SS hold
     - +20.6 ps
     - ``u_tile_5/u_weight.w3_mv[7]``
     - ``u_tile_5/u_weight.w4_lo[1]`` (scan input)
     - 412.1, 475.1 ps
   * - func FF setup
     - +161.2 ps
     - ``kv_tvalid``
     - ``u_fill.port_valid[1]``
     - port, 271.7 ps
   * - func FF hold
     - +8.1 ps
     - ``u_tile_0/u_softmax.x2_slope_lo[9]``
     - ``u_tile_0/u_softmax.x1_frac[2]`` (scan input)
     - 258.2, 297.2 ps
   * - shift SS setup
     - +255.2 ps
     - ``u_regs.u_cfg.addr_q[2]``
     - ``u_regs.u_clk.cross_rdata[1]``
     - crossing bound, latency not counted
   * - shift SS hold
     - +20.6 ps
     - ``u_tile_5/u_weight.w3_mv[7]``
     - ``u_tile_5/u_weight.w4_lo[1]`` (scan input)
     - 412.1, 475.1 ps
   * - shift FF setup
     - +462.3 ps
     - ``u_regs.u_cfg.addr_q[2]``
     - ``u_regs.u_clk.cross_rdata[1]``
     - crossing bound, latency not counted
   * - shift FF hold
     - +8.1 ps
     - ``u_tile_0/u_softmax.x2_slope_lo[9]``
     - ``u_tile_0/u_softmax.x1_frac[2]`` (scan input)
     - 258.2, 297.2 ps

The check also reports the paths from the top's broadcast and stall stages
(``u_bcast``) into the tiles' capture registers, over all eight tiles. They
meet with no exception:

.. list-table:: Stall and broadcast paths, worst slack in ps (ee88c78 build)
   :header-rows: 1

   * - Mode, corner
     - Stall setup
     - Broadcast setup
     - Stall hold
     - Broadcast hold
   * - func SS
     - 227.1
     - 141.4
     - 130.1
     - 121.4
   * - func FF
     - 472.2
     - 419.9
     - 48.8
     - 52.0
   * - shift SS
     - 9,486.4
     - 9,400.7
     - 130.1
     - 121.4
   * - shift FF
     - 9,731.5
     - 9,679.2
     - 48.8
     - 52.0

The worst broadcast setup is ``u_bcast.g_column[0].qload[0]`` into tile 0
at SS, and the worst stall hold ``u_bcast.g_column[2].stall_pins[0]`` into
tile 2 at FF. The flow's own timing of the top after its ECO, on its
extracted wires, read +3.0 ps of setup at SS and +10.3 ps of hold at FF in
function mode (``eco.rpt``).

Stall injection
---------------

The ``stall_injection`` test replays the workload case with random gaps at
the KV source and random refusals at both output sinks, checks every beat
bit for bit and counts the tokens fed (Colmar-ATTN verification plan, Stall
injection). On the ee88c78 build we ran it with ``THREADS=4`` and seed 1,
on the RTL (``make stall-injection``) and on the routed netlists of both
levels from ``build/*/views/`` (``make stall-injection-netlist``):

.. list-table:: Stall injection (ee88c78 build, seed 1)
   :header-rows: 1

   * - Run
     - Beats bit-exact, output and writeback
     - Tokens in, fed
     - Unstalled cycles a token
     - Runtime
   * - RTL
     - 256 of 256, 36 of 36
     - 768, 768
     - 8.000
     - 1 s
   * - netlists
     - 256 of 256, 36 of 36
     - 768, 768
     - 8.000
     - 6 s

Both runs gave the same counts. The KV source was idle for 2,055 cycles and
refused for 3,888, the output was refused for 4,037 cycles (at most 685 in a
row) and the writeback for 348 (at most 219 in a row). The tiles were
stalled for 4,145 cycles, and the last output beat left in cycle 12,011.
Seeds 2 and 3 were not rerun on the ee88c78 build. They passed on the RTL
and on the netlists of the f2a5038 build only.

``make bench-32`` ran the workload at 32 lanes on the RTL of the ee88c78
build with ``THREADS=4``. It passed in 1 s and took 4,563 cycles, at 4.000
cycles a token.

Changes from the f2a5038 build
------------------------------

The ee88c78 build differs from the f2a5038 build in two steps of the top's
flow. The tile is laid out as before.

* Interface column. A clock buffer that drives other clock buffers now
  joins the column where the tree builder placed it. Before, it was moved
  to the middle of its loads, which lengthened its input wire by up to
  40 um and made the port registers up to 44 ps late. The port registers
  are then trimmed on global routes towards the clock's mean arrival over
  all registers, and only early leaf nets are delayed.
* ECO stage. Before its repairs, the ECO stage now trims the clock lead of
  an SRAM on the extracted wires, with a buffer at the SRAM's clock pin.
  This took ``u_rotate.u_stage_2`` from 61.1 to 42.9 ps, so all 13 SRAM
  leads now lie within the planned 40 to 60 ps.

Sign-off's port skew at SS fell from 47.9 ps on the f2a5038 build to
25.8 ps on the ee88c78 build (its release run), against a limit of 37.0 ps.
The other figures that
changed come from ``make clock-tree`` and ``make flat-timing`` on the views
of each build:

.. list-table:: Figures that changed
   :header-rows: 1

   * - Figure
     - f2a5038 build
     - ee88c78 build
   * - port skew at SS, sign-off (limit 37.0 ps)
     - 47.9 ps
     - 25.8 ps (12c53c6 build)
   * - flat ``clk`` insertion, skew
     - 536.1 ps, 112.3 ps
     - 506.6 ps, 78.2 ps
   * - flat ``cfg_clk`` insertion, skew
     - 158.4 ps, 10.2 ps
     - 163.7 ps, 13.8 ps
   * - SRAM leads (limits 40 to 60 ps)
     - 43.1 to 62.5 ps
     - 42.9 to 54.1 ps
   * - stage offsets, worst of eight tiles
     - 15.7 ps
     - 16.0 ps
   * - flat setup, func SS, whole design
     - +9.6 ps
     - +3.0 ps
   * - flat stall and broadcast paths, worst setup (SS) and hold (FF)
     - +139.9 ps, +49.5 ps
     - +141.4 ps, +48.8 ps

Flat hold over the whole design is +8.1 ps at FF on both builds.

Status
------

Both levels give SIGNOFF PASS with the release bars on the ee88c78 build.
The README's status section lists what stays open.
