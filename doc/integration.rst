Colmar-ATTN integration notes
=============================

The block is delivered as the hardened top ``colmar_attn``, which holds
eight placed copies of the hardened tile ``attn_tile``. The chip sees only
the top. These notes give what the chip needs beyond the port list of the
Colmar-ATTN interface document.

Every figure here comes from the f2a5038 build: both levels laid out from
commit f2a5038 with the RTL of commit 1d94c62, their hand-off views, the
flat checks run on those views (``make clock-tree`` and ``make
flat-timing``) and the tile's whole sign-off run. The top's sign-off run of
the same build was still running when these notes were written, so the
top's IR drop and power are left to that run and marked as such.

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
     - ``colmar_attn.v`` (92,809 cells and SRAMs)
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
netlist holds 297,080 instances and the tile's 71,174.

The delivered SDCs stand alone. Their port delays count from the clock pin
of the register nearest the mean clock arrival, and that pin is written out
by name for each corner, with the arrivals it stands for as comments
(Colmar-ATTN constraints, Delivered constraints). The pin differs by corner,
so a flow sets ``sdc_corner`` to ``SS``, ``TT`` or ``FF`` before it reads
the file. A flow that times the block as a macro, where the pin is hidden,
adds the mean arrival of the table below to each budget instead.

.. list-table:: Mean clock arrival at the registers, ps (f2a5038 build, delivered SDCs)
   :header-rows: 1

   * - Level, clock
     - SS
     - TT
     - FF
   * - top, ``clk``
     - 454.8
     - 344.4
     - 282.5
   * - top, ``cfg_clk``
     - 144.6
     - 105.7
     - 84.7
   * - tile, ``clk``
     - 184.2
     - 136.5
     - 110.7

The reference pins arrive early and late at 423.8 and 485.8 ps for the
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

.. list-table:: Top pins (f2a5038 build, ``colmar_attn.lef``)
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
bump plan with fewer or farther bumps needs the analysis again. The top's
sign-off run of the f2a5038 build was started on the earlier plan of 9
columns, which left the east 63 um of the die without bumps, so its drop
belongs to that plan and the 10-column plan needs a run of its own.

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
     - tile sign-off, f2a5038 build
   * - top, each tile's own power counted
     - from the top's sign-off run
     - from the top's sign-off run
     - 2.5%
     - from the top's sign-off run
     - top sign-off, f2a5038 build

The top's static drop on this plan, with each tile's own power counted, and
its power on the workload are to be filled in from the top's sign-off run of
the f2a5038 build, which had not ended when these notes were written.

Clocks
------

* ``clk`` runs at 1.35 GHz (740.7 ps) and ``cfg_clk`` at 100 MHz. They are
  asynchronous, and the block crosses between them itself.
* Insertion delay and skew are measured flat over the top and its tiles at
  SS with 5% derates, from the ``clk`` port to every flop and SRAM (``make
  clock-tree`` on the f2a5038 build):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Latest arrival
     - Skew
     - Limit
   * - ``clk``
     - 90,798
     - 536.1 ps
     - 112.3 ps
     - 650 ps, 120 ps
   * - ``cfg_clk``
     - 125
     - 158.4 ps
     - 10.2 ps
     - 650 ps, 120 ps

The latest ``clk`` sink is an output register (``u_out.entry[1][105]``) and
the earliest a rotation SRAM (423.8 ps). For balancing against its
neighbours the chip should take the mean arrival of the Views section,
which the port budgets count from.

Inside the block, the tile's views give the mean clock arrival at the 170
registers behind its broadcast and stall pins: 174.5 ps at SS
(``attn_tile_capture.rpt``). The top builds each tile's broadcast and stall
stages to that arrival. Flat, every tile's stages lie within 15.7 ps of the
mean of its own capture registers (limit 20 ps), the worst being tiles 1
and 7 (15.7 ps late) and tile 5 (14.5 ps early).

The SRAM clocks are built ahead of their input registers. Ten of the 13
SRAMs lead by 43.1 to 54.8 ps, inside the planned 40 to 60 ps. The first
three rotation SRAMs (``u_rotate.u_stage_0`` to ``_2``) lead by 61.9 to
62.5 ps, and ``make clock-tree`` fails them. Flat timing, which includes
the paths into and out of those SRAMs, meets at both corners.

Resets
------

* ``rst_n`` must be held low for at least 64 ``clk`` cycles and 4
  ``cfg_clk`` cycles, and ``cfg_rst_n`` for at least 8 cycles of each clock.
* Both clocks must run during a reset, because the resets are synchronized
  in both their assertion and their release.
* Both reset pins are asynchronous. In function mode only the wire to the
  first synchronizer stage is bounded (740.7 ps for ``rst_n``, 4 ns for
  ``cfg_rst_n``), and hold is not checked. The bounds are met by 329.3 and
  3,865.0 ps at SS.

``make reset-x`` found no control output unknown in the 556 ``clk`` and 38
``cfg_clk`` cycles after resets of 64 and 8 cycles.

Scan
----

Shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` both 1.
``scan_mode`` bypasses the reset synchronizers. Every scan flop is an
``SDFH`` with only an inverting output, so each chain inverts once a flop,
and a pattern comes out inverted when its chain has an odd length.

.. list-table:: Scan chains (f2a5038 build, ``scan_chains.rpt`` of both levels)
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

The block has 100 chains and 90,897 scan flops. ``make scan-shift-top``
shifted a pattern through all 100 chains on the placed netlists (1,180
shifts at 10 ns), and ``make scan-shift-tile`` through the tile's ten.

Port timing
-----------

The views step writes this table into ``build/colmar_attn/sdc/ports_func.rst``
from the delivered function-mode SDC, with the router's timing on the
flow's extracted SPEF. Each row is one bus or pin with one budget, and gives
its worst slack in ps. The worst port setup is ``kv_tdata`` at SS (+9.6 ps,
``kv_tdata[38]``), and the worst port hold is ``kv_tdata`` at FF (+10.6
ps).

In shift mode every port budget is 4 ns. The worst port setup slack there
is 5,454.1 ps (``cfg_req``) and the reset bound 3,119.4 ps (``rst_n``),
both at SS, and port hold is the same as in function mode. The tile's
tables are written beside it in ``build/attn_tile/sdc/``. Its worst port
setup is ``stall`` at SS (+116.1 ps) and its worst hold ``scan_in`` at FF
(+13.1 ps).

.. list-table:: Port slack in function mode, ps (f2a5038 build)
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
     - 5568.0
     - 5708.5
     - 5786.8
     - 326.8
     - 218.9
     - 156.0
   * - ``cfg_addr[0:15]``
     - 16
     - input
     - cfg_clk
     - 0.0 to 4000.0
     - 5818.3
     - 5869.7
     - 5895.8
     - 52.0
     - 28.4
     - 17.5
   * - ``cfg_rdata[0:31]``
     - 32
     - output
     - cfg_clk
     - 0.0 to 4000.0
     - 5579.5
     - 5705.0
     - 5774.3
     - 160.6
     - 107.2
     - 77.1
   * - ``cfg_req``
     - 1
     - input
     - cfg_clk
     - 0.0 to 4000.0
     - 5454.1
     - 5624.4
     - 5717.9
     - 93.3
     - 58.7
     - 41.0
   * - ``cfg_rst_n``
     - 1
     - input
     - none
     - none
     - 3865.0
     - 3911.4
     - 3933.7
     - none
     - none
     - none
   * - ``cfg_wdata[0:31]``
     - 32
     - input
     - cfg_clk
     - 0.0 to 4000.0
     - 5803.5
     - 5861.4
     - 5892.1
     - 44.8
     - 23.6
     - 13.3
   * - ``cfg_we``
     - 1
     - input
     - cfg_clk
     - 0.0 to 4000.0
     - 5805.0
     - 5863.3
     - 5893.6
     - 61.1
     - 37.0
     - 22.0
   * - ``kv_tdata[0:511]``
     - 512
     - input
     - clk
     - 0.0 to 400.0
     - 9.6
     - 111.1
     - 158.6
     - 39.1
     - 20.1
     - 10.6
   * - ``kv_tlast``
     - 1
     - input
     - clk
     - 0.0 to 400.0
     - 35.9
     - 129.8
     - 178.3
     - 83.0
     - 42.9
     - 20.1
   * - ``kv_tready``
     - 1
     - output
     - clk
     - 0.0 to 400.0
     - 100.9
     - 142.1
     - 177.6
     - 139.4
     - 85.3
     - 65.4
   * - ``kv_tuser[0:17]``
     - 18
     - input
     - clk
     - 0.0 to 400.0
     - 20.3
     - 117.0
     - 168.0
     - 71.7
     - 33.9
     - 13.3
   * - ``kv_tvalid``
     - 1
     - input
     - clk
     - 0.0 to 400.0
     - 18.2
     - 109.0
     - 153.1
     - 58.1
     - 33.4
     - 18.7
   * - ``kwb_data[0:63]``
     - 64
     - output
     - clk
     - 0.0 to 330.0
     - 33.0
     - 122.6
     - 186.6
     - 130.4
     - 68.6
     - 46.3
   * - ``kwb_last``
     - 1
     - output
     - clk
     - 0.0 to 330.0
     - 75.5
     - 155.9
     - 218.3
     - 221.6
     - 127.9
     - 89.9
   * - ``kwb_ready``
     - 1
     - input
     - clk
     - 0.0 to 330.0
     - 16.7
     - 128.8
     - 185.3
     - 66.8
     - 38.2
     - 24.0
   * - ``kwb_valid``
     - 1
     - output
     - clk
     - 0.0 to 330.0
     - 133.7
     - 186.8
     - 234.7
     - 181.1
     - 105.1
     - 77.6
   * - ``out_tdata[0:255]``
     - 256
     - output
     - clk
     - 0.0 to 330.0
     - 12.3
     - 99.3
     - 154.9
     - 142.4
     - 84.8
     - 64.6
   * - ``out_tlast``
     - 1
     - output
     - clk
     - 0.0 to 330.0
     - 85.6
     - 161.8
     - 211.6
     - 196.8
     - 119.8
     - 87.6
   * - ``out_tready``
     - 1
     - input
     - clk
     - 0.0 to 330.0
     - 20.2
     - 121.9
     - 173.7
     - 35.1
     - 21.4
     - 13.3
   * - ``out_tvalid``
     - 1
     - output
     - clk
     - 0.0 to 330.0
     - 48.8
     - 138.5
     - 201.5
     - 222.7
     - 138.7
     - 101.7
   * - ``q_tdata[0:255]``
     - 256
     - input
     - clk
     - 0.0 to 300.0
     - 99.2
     - 210.1
     - 262.7
     - 51.3
     - 23.9
     - 10.7
   * - ``q_tlast``
     - 1
     - input
     - clk
     - 0.0 to 300.0
     - 102.7
     - 205.6
     - 256.9
     - 92.8
     - 54.3
     - 31.7
   * - ``q_tready``
     - 1
     - output
     - clk
     - 0.0 to 300.0
     - 113.0
     - 194.9
     - 254.1
     - 208.4
     - 122.0
     - 84.3
   * - ``q_tvalid``
     - 1
     - input
     - clk
     - 0.0 to 300.0
     - 64.9
     - 180.3
     - 238.6
     - 113.6
     - 66.3
     - 35.2
   * - ``rst_n``
     - 1
     - input
     - none
     - none
     - 329.3
     - 472.0
     - 550.4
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
     - 5849.4
     - 5888.6
     - 5912.6
     - 44.8
     - 25.2
     - 13.2
   * - ``scan_in[1:99]``
     - 99
     - input
     - clk
     - 0.0 to 296.3
     - 87.2
     - 189.9
     - 241.5
     - 58.0
     - 31.5
     - 14.7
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
     - 5773.5
     - 5833.8
     - 5867.4
     - 162.6
     - 112.4
     - 84.4
   * - ``scan_out[1:99]``
     - 99
     - output
     - clk
     - 0.0 to 296.3
     - 69.5
     - 160.9
     - 217.5
     - 123.2
     - 80.3
     - 52.5

Flat timing
-----------

``make flat-timing`` times the top and its eight tiles flat from the views
and delivered SDCs of both levels, one corner and mode a session, in the
router. On the f2a5038 build it met setup and hold in both modes at SS and
FF. Clock arrivals below are the clock network delay at the launch and
capture registers. The worst setup paths in function mode are port paths,
the same as in the port table, and every worst hold path lies inside one
tile and ends at a scan input. The eight tiles give the same hold slack to
0.01 ps.

.. list-table:: Worst flat paths (f2a5038 build)
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - From
     - To
     - Launch, capture clock
   * - func SS setup
     - +9.6 ps
     - ``kv_tdata[38]``
     - ``u_fill.port_beat[38]``
     - port, 430.2 ps
   * - func SS hold
     - +20.6 ps
     - ``u_tile_5/u_weight.w3_mv[7]``
     - ``u_tile_5/u_weight.w4_lo[1]`` (scan input)
     - 412.9, 475.9 ps
   * - func FF setup
     - +153.1 ps
     - ``kv_tvalid``
     - ``u_fill.port_wr``
     - port, 279.4 ps
   * - func FF hold
     - +8.1 ps
     - ``u_tile_2/u_softmax.x2_slope_lo[9]``
     - ``u_tile_2/u_softmax.x1_frac[2]`` (scan input)
     - 264.1, 303.8 ps
   * - shift SS setup
     - +175.3 ps
     - ``u_regs.u_cfg.addr_q[2]``
     - ``u_regs.u_clk.cross_rdata[1]``
     - crossing bound, latency not counted
   * - shift SS hold
     - +20.6 ps
     - ``u_tile_5/u_weight.w3_mv[7]``
     - ``u_tile_5/u_weight.w4_lo[1]`` (scan input)
     - 412.9, 475.9 ps
   * - shift FF setup
     - +418.0 ps
     - ``u_regs.u_cfg.addr_q[2]``
     - ``u_regs.u_clk.cross_rdata[1]``
     - crossing bound, latency not counted
   * - shift FF hold
     - +8.1 ps
     - ``u_tile_2/u_softmax.x2_slope_lo[9]``
     - ``u_tile_2/u_softmax.x1_frac[2]`` (scan input)
     - 264.1, 303.8 ps

The check also reports the paths from the top's broadcast and stall stages
(``u_bcast``) into the tiles' capture registers, over all eight tiles. They
meet with no exception:

.. list-table:: Stall and broadcast paths, worst slack in ps (f2a5038 build)
   :header-rows: 1

   * - Mode, corner
     - Stall setup
     - Broadcast setup
     - Stall hold
     - Broadcast hold
   * - func SS
     - 228.7
     - 139.9
     - 132.8
     - 122.8
   * - func FF
     - 473.0
     - 423.4
     - 49.5
     - 53.1
   * - shift SS
     - 9,488.0
     - 9,399.2
     - 132.8
     - 122.8
   * - shift FF
     - 9,732.3
     - 9,682.7
     - 49.5
     - 53.1

The worst broadcast setup is ``u_bcast.g_column[0].v[23]`` into tile 0 at
SS, and the worst stall hold ``u_bcast.g_column[2].stall_pins[0]`` into
tile 2 at FF. The flow's own timing of the top after its ECO, on its
extracted wires, read +8.9 ps of setup at SS and +10.2 ps of hold at FF in
function mode (``eco.rpt``).

Stall injection
---------------

The ``stall_injection`` test replays the workload case with random gaps at
the KV source and random refusals at both output sinks, checks every beat
bit for bit and counts the tokens fed (Colmar-ATTN verification plan, Stall
injection). We ran it from commit f2a5038 with ``THREADS=3``, on the RTL
(``make stall-injection``) and on the routed netlists of both levels from
``build/*/views/`` (``make stall-injection-netlist``):

.. list-table:: Stall injection (f2a5038 build)
   :header-rows: 1

   * - Run
     - Beats bit-exact, output and writeback
     - Tokens in, fed
     - Unstalled cycles a token
     - Runtime
   * - RTL, seed 1
     - 256 of 256, 36 of 36
     - 768, 768
     - 8.000
     - 1 s
   * - netlists, seed 1
     - 256 of 256, 36 of 36
     - 768, 768
     - 8.000
     - 4 s (5 s when repeated)

Both runs refused the output for 4,037 cycles and stalled the tiles for
4,145, and the last output beat left in the same cycle (12,011). Seeds 2
and 3 also passed on both. ``make bench-32`` ran the workload at 32 lanes
on the RTL and passed in 1 s, at 4.000 cycles a token.

Release build
-------------

The release build is commit 8b7f6fa. It differs from the f2a5038 build
above in one step of the top's flow: the registers next to the data ports
are trimmed on global routes to the mean clock arrival of all of them, as
the stages are, because sign-off read 47.9 ps of port skew at SS against
37.0 ps on the f2a5038 layout. The tile is byte-identical. The figures that
changed, from ``make clock-tree`` and ``make flat-timing`` on the release
build's views:

.. list-table::
   :header-rows: 1

   * - Figure
     - f2a5038 build
     - release build (8b7f6fa)
   * - flat ``clk`` insertion, skew
     - 536.1 ps, 112.3 ps
     - 539.2 ps, 114.1 ps
   * - SRAM leads
     - 43.1 to 62.5 ps
     - 43.1 to 62.2 ps (three rotation staging SRAMs over 60 ps)
   * - stage offsets, worst of eight tiles
     - 15.7 ps
     - 16.2 ps
   * - flat setup, func SS, whole design
     - +9.6 ps
     - +0.7 ps
   * - flat hold, FF, whole design
     - +8.1 ps
     - +8.1 ps
   * - flat stall and broadcast paths, worst setup (SS) and hold (FF)
     - +139.9 ps, +49.5 ps
     - +139.2 ps, +49.2 ps

The port table above is that of the f2a5038 build. The release build's
own port table is written by its views step (``build/colmar_attn/sdc/``),
and sign-off's clock check holds its port skew (top sign-off of the release
build).

Status
------

The block is not signed off. The README's status section and
``signoff/pending`` list what is open.
