Colmar-ATTN integration notes
=============================

The block is delivered as the hardened top ``colmar_attn``, which holds
eight placed copies of the hardened tile ``attn_tile``. The chip sees only
the top. These notes give what the chip needs beyond the port list of the
Colmar-ATTN interface document.

Every figure here comes from the release 1.2 build, the build of commit
05ecec5's flow and RTL, unless it names another build. Both levels of that
build were made with ``make flow views gds`` on 4 threads. The top was laid
out again from its floorplan, because its SDCs and its clock trims changed,
and the tile's layout is byte-identical to release 1.1's and release 1.0's
(the ee88c78 build). The figures are taken from the build's hand-off views
and layout reports, from the flat checks run on those views
(``make clock-tree`` and ``make flat-timing``), from the scan, reset and
simulation runs named in each section and from the sign-off run of the
build's top. The top's IR drop and power come from the sign-off power run of
the same build, and the tile's from the release run of the ee88c78 build.
The section Changes from release 1.0 says what changed in the top.

The released views are those of this build. It was built in an empty
folder with ``make signoff SIGNOFF_FLAGS=--record``, which also wrote the
sign-off record, and then signed off with the release bars by ``make
release``. The section Changes from release 1.1 says what changed.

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
     - ``colmar_attn.v`` (74,124 cells and 13 SRAMs)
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
netlist holds 269,969 instances (the eight tiles and 13 SRAMs included) and
the tile's 71,174. SLVT cells make up 9.2% of the tile's cells (3,705 of
40,412) and 19.0% of the top's (14,060 of 74,124), against a limit of 32%
(``make slvt-share``).

The delivered SDCs stand alone. They set their clocks propagated, because
the clock trees are built. Their port delays count from the clock pin
of the register nearest the mean clock arrival, and that pin is written out
by name for each corner, with the arrivals it stands for as comments
(Colmar-ATTN constraints, Delivered constraints). The pin differs by corner,
so a flow sets ``sdc_corner`` to ``SS``, ``TT`` or ``FF`` before it reads
the file. A flow that times the block as a macro, where the pin is hidden,
adds the mean arrival of the table below to each budget instead.

.. list-table:: Mean clock arrival at the registers, ps (release 1.2 build, delivered SDCs)
   :header-rows: 1

   * - Level, clock
     - SS
     - TT
     - FF
   * - top, ``clk``
     - 446.4
     - 339.0
     - 279.1
   * - top, ``cfg_clk``
     - 147.7
     - 107.4
     - 85.9
   * - tile, ``clk``
     - 184.2
     - 136.5
     - 110.7

The reference pins arrive early and late at 414.1 and 478.7 ps for the
top's ``clk`` at SS, and at 168.4 and 199.9 ps for the tile's. The views
step checked each delivered SDC against the project's at every corner and
in both modes (``deliver_sdc_check_*.log``). It reads each delivered SDC
exactly as delivered, with no command added, so the file's own
``set_propagated_clock`` is what the comparison times with. All 1,405
ports of the top and 224 of the tile got the same slack from both, with no
gap, in all twelve comparisons.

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

.. list-table:: Top pins (release 1.2 build, ``colmar_attn.lef``)
   :header-rows: 1

   * - Ports
     - Edge and stretch
     - Layers
   * - ``kv_*``
     - west, beside the north tile row (y 218.9 to 288.3 um)
     - M4, M6
   * - ``clk``, ``rst_n``, ``q_*``
     - west, beside the spine (y 90.6 to 214.8 um)
     - M4, M6
   * - ``out_*``, ``kwb_*``
     - west, beside the south tile row (y 3.4 to 86.6 um)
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

The tile's 224 signal pins and its ``clk`` pin all lie on its south edge on
M5, which faces the spine in both rows. Its supply pins are its M6 straps.

Power
-----

The top's supply pins are the M9 straps, 1.8 um wide with 1.0 um between
them, a VSS and VDD pair every 6 um over the whole die, the first VSS strap
centred 2.08 um from the west edge. M8 carries the same straps across them.
Inside, M7 straps of 0.288 um, a VSS and VDD pair every 5.4 um, join the
grid to the tiles' M6 straps (0.288 um every 5.4 um), which are the tiles'
supply pins. The SRAMs join the grid on M4 and M5.

The IR analysis assumes that each rail is fed from its own bumps on a 50 um
checkerboard, 10 columns by 6 rows, with the first VDD bump at (25, 25) um
and 16 um pads. Each pad feeds the M9 straps of its rail under it at points
2 um apart along its length (``signoff/bump_sources.py`` prints them). A
bump plan with fewer or farther bumps needs the analysis again. The top's
figures below are from the sign-off power run of the release 1.2 build, on
this plan. The tile's are those of the ee88c78 build's tile release run,
whose layout release 1.2 keeps, and the tile's sign-off run on the release
1.2 build gave the same figures.

The top's drop and power are estimates. The SRAM macros are characterized
at 0.7 V and 25 C only, and the run counts them with the requirements'
estimates of 3.0 mW for each 256x128 SRAM and 1.0 mW for the 256x32.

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
     - tile release run, ee88c78 build
   * - top, each tile's own power counted
     - 1.83% (12.8 mV, at ``u_tile_1``)
     - 1.74% (12.2 mV, at ``u_tile_0``)
     - 2.5%
     - 298.3 mW, with the eight tiles
     - top sign-off power run, release 1.2 build

Of the 298.3 mW, the top's own cells and SRAMs draw 76.2 mW and each tile
the 27.75 mW of its own run. The worst drop lies in the north tile row
(y = 259 um) on both rails. It leaves 0.67% of the top's share, so a chip
bump plan with fewer or farther bumps over the tiles must be analysed
again.

Clocks
------

* ``clk`` runs at 1.35 GHz (740.7 ps) and ``cfg_clk`` at 100 MHz. They are
  asynchronous, and the block crosses between them itself.
* Insertion delay and skew are measured flat over the top and its tiles at
  SS with 5% derates, from the ``clk`` port to every flop and SRAM (``make
  clock-tree`` on the release 1.2 build):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Latest arrival
     - Skew
     - Limit
   * - ``clk``
     - 88,584
     - 501.1 ps
     - 74.2 ps
     - 650 ps, 120 ps
   * - ``cfg_clk``
     - 125
     - 168.7 ps
     - 16.3 ps
     - 650 ps, 120 ps

The latest ``clk`` sink is a register of the feeder (``u_feeder.gap_out``)
and the earliest the scale store's SRAM (``u_kv_store.u_scale``,
426.8 ps). For balancing against its neighbours the chip should take the
mean arrival of the Views section, which the port budgets count from.

Inside the block, the tile's views give the mean clock arrival at the 170
registers behind its broadcast and stall pins: 174.5 ps at SS
(``attn_tile_capture.rpt``). The top builds each tile's broadcast and stall
stages to that arrival. Flat, every tile's stages lie within 16.7 ps of the
mean of its own capture registers (limit 20 ps), the worst being tile 6
(16.7 ps late) and tile 2 (12.0 ps early).

Each SRAM's clock comes through its own clock gate and is built ahead of
its input registers. All 13 SRAMs lead by 42.5 to 52.9 ps, inside the
planned 40 to 60 ps. The shortest lead is that of the staging bank
``u_rotate.u_stage_0``. The leads are estimates, because the SRAM macros
are characterized at 0.7 V and 25 C only (Colmar-ATTN constraints, Clocks).

Resets
------

* ``rst_n`` must be held low for at least 64 ``clk`` cycles and 4
  ``cfg_clk`` cycles, and ``cfg_rst_n`` for at least 8 cycles of each clock.
* Both clocks must run during a reset, because the resets are synchronized
  in both their assertion and their release. Outside a reset either clock
  may stop and restart; an access to a ``clk`` register then waits for
  ``clk``.
* Both reset pins are asynchronous. In function mode only the wire to the
  first synchronizer stage is bounded (740.7 ps for ``rst_n``, 4 ns for
  ``cfg_rst_n``), and hold is not checked. The bounds are met by 558.1 and
  3,837.2 ps at SS. Like every port slack of the top, these are estimates
  (Port timing).

On the release 1.2 build, ``make reset-x`` found no control output unknown
in the 556 ``clk`` and 38 ``cfg_clk`` cycles after resets of 64 ``clk`` and
8 ``cfg_clk`` cycles.

Scan
----

Shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` both 1.
``scan_mode`` bypasses the reset synchronizers, and ``scan_en`` holds every
clock gate open. Every scan flop is an ``SDFH`` with only an inverting
output, so each chain inverts once a flop, and a pattern comes out inverted
when its chain has an odd length.

.. list-table:: Scan chains (release 1.2 build, ``scan_chains.rpt`` of both levels)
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
     - 772 or 773 (even chains and chain 19: 773)
     - ``scan_in[1:19]``, ``scan_out[1:19]``
   * - 20 + 10h to 29 + 10h, through tile h
     - ``clk``
     - 923 or 924 (tile chains 0, 2, 4, 6, 8: 923)
     - ``scan_in[20:99]``, ``scan_out[20:99]``

The block has 100 chains and 88,683 scan flops. On the placed netlists of
the release 1.2 build, ``make scan-shift-top`` shifted a pattern through
all 100 chains (125 to 924 flops), and every chain returned it after 1,180
shifts at 10 ns. ``make scan-shift-tile`` did the same for the tile's ten
chains of 923 and 924 flops.

Port timing
-----------

The views step writes this table into ``build/colmar_attn/sdc/ports_func.rst``
from the delivered function-mode SDC, with the router's timing on the
flow's extracted SPEF. Each row is one bus or pin with one budget, and gives
its worst slack in ps. The worst port setup is ``kv_tdata`` at SS (+16.0 ps,
``kv_tdata[502]``), and the worst port hold is ``cfg_addr`` at FF (+12.1 ps,
``cfg_addr[9]``). On the ``clk`` ports the worst hold is ``kv_tdata`` at FF
(+14.7 ps, ``kv_tdata[49]``).

In shift mode every port budget is 4 ns. The worst port setup slack there
is 5,228.5 ps (``cfg_req``) and the reset bound 3,237.8 ps (``rst_n``),
both at SS, and port hold is the same as in function mode
(``ports_shift.rst``). The tile's tables are written beside it in
``build/attn_tile/sdc/``. Its worst port setup is ``stall`` at SS
(+116.1 ps) and its worst hold ``scan_in`` at FF (+13.1 ps).

The top's port slacks in both modes are estimates. The SRAM macros are
characterized at 0.7 V and 25 C only, and the top's SDCs stretch that view
by 10% against each path (Colmar-ATTN constraints, Clocks). The tile holds
no SRAM, so its figures are not affected.

.. list-table:: Port slack in function mode, ps (release 1.2 build, estimates)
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
     - 5715.0
     - 5805.3
     - 5854.6
     - 186.7
     - 124.7
     - 89.3
   * - ``cfg_addr[0:15]``
     - 16
     - input
     - cfg_clk
     - 0.0 to 4000.0
     - 5791.0
     - 5850.7
     - 5881.1
     - 48.7
     - 23.4
     - 12.1
   * - ``cfg_rdata[0:31]``
     - 32
     - output
     - cfg_clk
     - 0.0 to 4000.0
     - 5670.4
     - 5776.7
     - 5830.0
     - 176.3
     - 118.7
     - 85.1
   * - ``cfg_req``
     - 1
     - input
     - cfg_clk
     - 0.0 to 4000.0
     - 5228.5
     - 5470.0
     - 5606.1
     - 100.2
     - 64.6
     - 45.7
   * - ``cfg_rst_n``
     - 1
     - input
     - none
     - none
     - 3837.2
     - 3893.0
     - 3920.5
     - none
     - none
     - none
   * - ``cfg_wdata[0:31]``
     - 32
     - input
     - cfg_clk
     - 0.0 to 4000.0
     - 5744.2
     - 5823.9
     - 5865.4
     - 47.2
     - 24.1
     - 13.0
   * - ``cfg_we``
     - 1
     - input
     - cfg_clk
     - 0.0 to 4000.0
     - 5776.7
     - 5841.1
     - 5873.8
     - 101.9
     - 64.0
     - 42.7
   * - ``kv_tdata[0:511]``
     - 512
     - input
     - clk
     - 0.0 to 400.0
     - 16.0
     - 113.8
     - 163.6
     - 42.2
     - 25.3
     - 14.7
   * - ``kv_tlast``
     - 1
     - input
     - clk
     - 0.0 to 400.0
     - 88.9
     - 150.8
     - 187.9
     - 47.2
     - 29.0
     - 21.3
   * - ``kv_tready``
     - 1
     - output
     - clk
     - 0.0 to 400.0
     - 96.5
     - 171.4
     - 215.2
     - 91.6
     - 71.0
     - 59.1
   * - ``kv_tuser[0:17]``
     - 18
     - input
     - clk
     - 0.0 to 400.0
     - 21.3
     - 112.7
     - 161.3
     - 55.4
     - 33.6
     - 22.8
   * - ``kv_tvalid``
     - 1
     - input
     - clk
     - 0.0 to 400.0
     - 64.1
     - 138.1
     - 176.4
     - 36.8
     - 22.5
     - 16.1
   * - ``kwb_data[0:63]``
     - 64
     - output
     - clk
     - 0.0 to 330.0
     - 62.3
     - 180.5
     - 238.3
     - 121.7
     - 94.1
     - 62.0
   * - ``kwb_last``
     - 1
     - output
     - clk
     - 0.0 to 330.0
     - 71.2
     - 191.1
     - 242.2
     - 160.0
     - 121.5
     - 81.5
   * - ``kwb_ready``
     - 1
     - input
     - clk
     - 0.0 to 330.0
     - 55.9
     - 151.2
     - 200.9
     - 58.4
     - 42.3
     - 31.5
   * - ``kwb_valid``
     - 1
     - output
     - clk
     - 0.0 to 330.0
     - 109.7
     - 211.3
     - 250.2
     - 137.5
     - 111.0
     - 76.2
   * - ``out_tdata[0:255]``
     - 256
     - output
     - clk
     - 0.0 to 330.0
     - 54.4
     - 150.3
     - 195.5
     - 118.0
     - 85.4
     - 63.0
   * - ``out_tlast``
     - 1
     - output
     - clk
     - 0.0 to 330.0
     - 77.8
     - 183.0
     - 238.8
     - 125.9
     - 98.5
     - 79.4
   * - ``out_tready``
     - 1
     - input
     - clk
     - 0.0 to 330.0
     - 16.1
     - 120.0
     - 170.2
     - 57.0
     - 38.0
     - 27.0
   * - ``out_tvalid``
     - 1
     - output
     - clk
     - 0.0 to 330.0
     - 136.4
     - 213.4
     - 254.4
     - 114.3
     - 93.6
     - 78.5
   * - ``q_tdata[0:255]``
     - 256
     - input
     - clk
     - 0.0 to 300.0
     - 116.3
     - 217.3
     - 267.5
     - 53.3
     - 29.2
     - 17.7
   * - ``q_tlast``
     - 1
     - input
     - clk
     - 0.0 to 300.0
     - 107.0
     - 199.3
     - 248.2
     - 93.7
     - 57.6
     - 37.7
   * - ``q_tready``
     - 1
     - output
     - clk
     - 0.0 to 300.0
     - 118.0
     - 238.8
     - 290.1
     - 149.5
     - 107.8
     - 66.8
   * - ``q_tvalid``
     - 1
     - input
     - clk
     - 0.0 to 300.0
     - 107.7
     - 199.7
     - 248.6
     - 93.4
     - 61.0
     - 39.7
   * - ``rst_n``
     - 1
     - input
     - none
     - none
     - 558.1
     - 620.2
     - 653.1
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
     - 5829.9
     - 5881.7
     - 5908.8
     - 52.8
     - 28.0
     - 14.8
   * - ``scan_in[1:99]``
     - 99
     - input
     - clk
     - 0.0 to 296.3
     - 85.0
     - 186.9
     - 241.4
     - 52.6
     - 29.0
     - 16.5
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
     - 5793.8
     - 5851.5
     - 5883.5
     - 138.3
     - 91.2
     - 65.6
   * - ``scan_out[1:99]``
     - 99
     - output
     - clk
     - 0.0 to 296.3
     - 42.4
     - 160.2
     - 221.2
     - 121.6
     - 81.3
     - 58.7

Flat timing
-----------

``make flat-timing`` times the top and its eight tiles flat from the views
and delivered SDCs of both levels, one corner and mode a session, in the
router. On the release 1.2 build all 28 items passed: setup and hold in both
modes at SS and FF, and in each session a clock arrival at every one of the
88,696 register clock pins. Clock arrivals below are the clock network delay
at the launch and capture registers. In function mode the two worst setup
paths at SS lie inside the rotation unit (+11.6 and +15.7 ps), and the next
two are port paths, the first of them the port table's worst
(``kv_tdata[502]``, +16.0 ps). At FF the worst setup path is a port path,
the same as in the port table (``kv_tuser[8]``). Every worst hold path lies
inside one tile and ends at a scan input. The eight tiles give the same hold
slack to 0.01 ps. Like the port slacks, the flat slacks of the top are
estimates, because they rest on the SRAMs' typical view.

.. list-table:: Worst flat paths (release 1.2 build, estimates)
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - From
     - To
     - Launch, capture clock
   * - func SS setup
     - +11.6 ps
     - ``u_rotate.u_xform.pair_q[1][5]``
     - ``u_rotate.u_xform.half_q[0][16]``
     - 485.7, 415.7 ps
   * - func SS hold
     - +20.6 ps
     - ``u_tile_1/u_weight.w3_mv[7]``
     - ``u_tile_1/u_weight.w4_lo[1]`` (scan input)
     - 408.5, 470.4 ps
   * - func FF setup
     - +161.3 ps
     - ``kv_tuser[8]``
     - ``u_fill.port_beat[520]``
     - port, 259.0 ps
   * - func FF hold
     - +8.1 ps
     - ``u_tile_3/u_softmax.x2_slope_lo[9]``
     - ``u_tile_3/u_softmax.x1_frac[2]`` (scan input)
     - 265.5, 305.8 ps
   * - shift SS setup
     - +375.2 ps
     - ``u_regs.u_cfg.addr_q[2]``
     - ``u_regs.u_clk.scratch[11]``
     - crossing bound, latency not counted
   * - shift SS hold
     - +20.6 ps
     - ``u_tile_1/u_weight.w3_mv[7]``
     - ``u_tile_1/u_weight.w4_lo[1]`` (scan input)
     - 408.5, 470.4 ps
   * - shift FF setup
     - +550.1 ps
     - ``u_regs.u_cfg.addr_q[2]``
     - ``u_regs.u_clk.cross_rdata[7]``
     - crossing bound, latency not counted
   * - shift FF hold
     - +8.1 ps
     - ``u_tile_3/u_softmax.x2_slope_lo[9]``
     - ``u_tile_3/u_softmax.x1_frac[2]`` (scan input)
     - 265.5, 305.8 ps

The check also reports the paths from the top's broadcast and stall stages
(``u_bcast``) into the tiles' capture registers, over all eight tiles. They
meet with no exception:

.. list-table:: Stall and broadcast paths, worst slack in ps (release 1.2 build, estimates)
   :header-rows: 1

   * - Mode, corner
     - Stall setup
     - Broadcast setup
     - Stall hold
     - Broadcast hold
   * - func SS
     - 252.7
     - 74.3
     - 131.3
     - 130.9
   * - func FF
     - 498.9
     - 393.7
     - 51.6
     - 54.2
   * - shift SS
     - 9,512.0
     - 9,333.6
     - 131.3
     - 130.9
   * - shift FF
     - 9,758.2
     - 9,653.0
     - 51.6
     - 54.2

The worst broadcast setup is ``u_bcast.g_column[3].vvalid`` into tile 7 at
SS, and the worst stall hold ``u_bcast.g_column[1].stall_pins[0]`` into
tile 1 at FF. The flow's own timing of the top after its ECO, on its
extracted wires, read +11.6 ps of setup at SS and +10.0 ps of hold at FF in
function mode (``eco.rpt``). The top's sign-off run on this build read
+18.0 ps of setup at SS, on a port path (``kv_tdata[193]``), and +9.9 ps of
hold at FF, into a scan input of the rotation unit
(``u_rotate.u_input.in_data[222]``), both in function mode. The flow's and
the sign-off run's slacks are estimates for the same reason as the flat
ones.

Stall injection
---------------

The ``stall_injection`` test replays the workload case with random gaps at
the KV source and random refusals at both output sinks, checks every beat
bit for bit and counts the tokens fed (Colmar-ATTN verification plan, Stall
injection). On the release 1.2 build we ran it with ``THREADS=4`` and seeds
1, 2 and 3, on the RTL (``make stall-injection``) and on the routed netlists
of both levels from ``build/*/views/`` (``make stall-injection-netlist``):

.. list-table:: Stall injection (release 1.2 build)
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
   * - RTL, seed 2
     - 256 of 256, 36 of 36
     - 768, 768
     - 8.000
     - 2 s
   * - RTL, seed 3
     - 256 of 256, 36 of 36
     - 768, 768
     - 8.000
     - 2 s
   * - netlists, seed 1
     - 256 of 256, 36 of 36
     - 768, 768
     - 8.000
     - 7 s
   * - netlists, seed 2
     - 256 of 256, 36 of 36
     - 768, 768
     - 8.000
     - 6 s
   * - netlists, seed 3
     - 256 of 256, 36 of 36
     - 768, 768
     - 8.000
     - 6 s

For each seed the RTL and the netlists gave the same counts:

.. list-table:: Stalls of each seed, cycles (release 1.2 build)
   :header-rows: 1

   * - Seed
     - KV source idle
     - KV refused
     - Output refused (longest run)
     - Writeback refused (longest run)
     - Tiles stalled
     - Last output beat
   * - 1
     - 2,055
     - 3,889
     - 4,037 (685)
     - 348 (219)
     - 4,145
     - 12,011
   * - 2
     - 1,969
     - 3,764
     - 1,936 (643)
     - 477 (287)
     - 2,391
     - 9,904
   * - 3
     - 1,851
     - 2,819
     - 720 (318)
     - 1,059 (398)
     - 1,331
     - 8,696

``make bench-32`` ran the workload at 32 lanes on the RTL of the release
1.2 build with ``THREADS=4``. It passed in 1 s and took 4,563 cycles, at
4.000 cycles a token.

Changes from release 1.1
------------------------

Release 1.2 changes the hand-off constraints and, through them, the top's
layout. RTL, ports, budgets, clocks, the outline and the tile's layout are
those of release 1.1.

* Every delivered SDC sets its clocks propagated after its last clock.
  Release 1.1's delivered SDCs set none, so a flow that read them as
  delivered timed the block with ideal clocks, and its port slacks at the
  top lay 63.9 to 87.0 ps from the signed-off ones.
* The top's SDCs derate the SRAM macros' setup and hold checks by 1.10
  (late for setup, early for hold), so each asks 55 ps where the macro
  view gives 50 ps. Release 1.1 derated their delay arcs only.
* The top was laid out again from its floorplan, since its SDCs feed every
  stage. The clock trims of the broadcast stages and the port registers
  now choose their buffers among the sizes that keep their group within
  80 ps of slew at SS. In the first build with the new constraints
  the stage trim's weakest buffer drove six leaves of broadcast stages at
  74 to 80 ps at TT, over the 60 ps clock-pin limit.

.. list-table:: Figures of the top that changed
   :header-rows: 1

   * - Figure
     - release 1.1 build
     - release 1.2 build
   * - sign-off setup at SS / hold at FF (estimate)
     - +15.5 / +10.3 ps
     - +18.0 / +9.9 ps
   * - flat setup at SS / hold at FF (estimate)
     - +14.6 / +8.1 ps
     - +11.6 / +8.1 ps
   * - worst SRAM input, setup at SS / hold at FF, derated checks (estimate)
     - +42.5 / +22.5 ps (release 1.1's layout timed with the new SDC)
     - +19.9 / +24.5 ps
   * - SRAM leads (estimate) / stage offsets
     - 40.2 to 51.9 / 18.8 ps
     - 42.5 to 52.9 / 16.7 ps
   * - port skew at SS / clock-pin slew at TT, sign-off
     - pass, figures not recorded
     - 18.3 / 43.8 ps
   * - cells, fillers, decaps and taps aside / SLVT share
     - 74,467 / 21.2%
     - 74,124 / 19.0%
   * - power with the tiles, TT / drop VDD, VSS (estimate)
     - 297.9 mW / 1.83%, 1.74%
     - 298.3 mW / 1.83%, 1.74%

Changes from release 1.0
------------------------

Release 1.1 changes only the top. The tile is laid out as in the ee88c78
build, and its layout is byte-identical to release 1.0's. The top differs
in its RTL and in two steps of its flow:

* RTL. Register groups in many units are now behind clock gates, among
  them each SRAM macro's clock, which its own gate enables for an access.
  The fill unit writes the bank words from two beat entries, and its bank
  write queues are gone. Ports, budgets, clocks and the outline are those
  of release 1.0.
* SRAM leads. Behind their clock gates, the KV store's SRAM leads lost 7
  to 12 ps from global to detailed routes in this build, so the lead trim
  on global routes aims 5 ps later, and the ECO stage trims what is left on
  the extracted wires (design review rows V1 and V2).
* Power grid. The M7 straps that join the M9 and M8 grid to the tiles' M6
  straps now come as a VSS and VDD pair every 5.4 um instead of every
  10.8 um, because the tiles draw their current through the M7 to M6
  crossings.

Sign-off's port skew at SS was 25.8 ps in release 1.0 (limit 37.0 ps).
The release run of the release 1.1 build passed its clock checks, but no
record of that build keeps the figure, so the table below keeps the
release 1.0 figure alone. The other figures that changed come from the sign-off power runs,
the views and reports of each build and from ``make clock-tree``, ``make
flat-timing`` and ``make slvt-share`` on them:

.. list-table:: Figures that changed
   :header-rows: 1

   * - Figure
     - ee88c78 build
     - release 1.1 build
   * - port skew at SS, sign-off (limit 37.0 ps)
     - 25.8 ps (12c53c6 build)
     - pass, figure not recorded
   * - power at the workload, TT, with the eight tiles
     - 355.4 mW
     - 297.9 mW
   * - static IR drop of the top, VDD and VSS (limit 2.5%)
     - 2.45%, 2.34%
     - 1.83%, 1.74%
   * - top cells, fillers, decaps and taps aside
     - 92,540
     - 74,467
   * - SLVT share of the top's cells
     - 14.4%
     - 21.2%
   * - scan flops, ``clk`` sinks
     - 90,897, 90,798
     - 88,683, 88,584
   * - mean ``clk``, ``cfg_clk`` arrival at SS
     - 450.9 ps, 145.1 ps
     - 447.8 ps, 172.8 ps
   * - flat ``clk`` insertion, skew
     - 506.6 ps, 78.2 ps
     - 500.0 ps, 68.5 ps
   * - flat ``cfg_clk`` insertion, skew
     - 163.7 ps, 13.8 ps
     - 192.7 ps, 25.5 ps
   * - SRAM leads (limits 40 to 60 ps)
     - 42.9 to 54.1 ps
     - 40.2 to 51.9 ps
   * - stage offsets, worst of eight tiles
     - 16.0 ps
     - 18.8 ps
   * - flat setup, func SS, whole design
     - +3.0 ps
     - +14.6 ps
   * - worst port hold, func FF
     - +10.3 ps (``kv_tdata``)
     - +11.4 ps (``cfg_wdata``)
   * - flat stall and broadcast paths, worst setup (SS) and hold (FF)
     - +141.4 ps, +48.8 ps
     - +117.2 ps, +38.7 ps

Flat hold over the whole design is +8.1 ps at FF on both builds.

32-lane derivative
------------------

The derivative is delivered as ``colmar_attn_l32`` with eight copies of
``attn_tile_l32``, built by ``make views-l32 gds-l32`` into
``build/colmar_attn_l32/`` and ``build/attn_tile_l32/``. Its views have the
same kinds and names with the derivative's level name (LEF, a Liberty file
a corner, the netlist, SPEF, ``colmar_attn_l32.func.sdc`` and
``colmar_attn_l32.shift.sdc``), so both products can sit in one library.
Its ports, beat layouts, registers, clocks, resets, modes, scan ports (100
chains) and pin sides are those of release 1.x, and ``LANES`` reads 32. The
die is 528.61 x 330.48 um and the tile 114.10 x 102.06 um. The bump array
keeps its 50 um pitch, 11 by 7 bumps centred on the die. Its constraints
are those of release 1.2, and its delivered SDCs set their clocks
propagated. In the build of commit 8c87aa6 the top's drop is 1.49% on
both rails (an estimate), and the insertion at the latest ``clk`` sink is
511.4 ps. Its sign-off power check passed, but the run ended out of memory
before it wrote the total. In the first pass the top drew 304.2 mW at TT on
the workload. The derivative is not signed off
(README, 32-lane derivative), so its views serve floorplanning and trial
integration only.

Status
------

Both levels of the release 1.2 build gave SIGNOFF PASS in the run that
wrote the sign-off record, ``attn_tile`` with 27 checks and ``colmar_attn``
with 29. With the release bars the tile gave SIGNOFF PASS (28 checks)
and the top SIGNOFF PASS (30 checks, record 23 of 23). The README's status section lists what stays
open.
