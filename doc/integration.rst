Colmar-ATTN integration notes
=============================

The block is delivered as the hardened top ``colmar_attn``, which holds
eight placed copies of the hardened tile ``attn_tile``. The chip sees only
the top. These notes give what the chip needs beyond the port list of the
Colmar-ATTN interface document.

Each figure names its source. "e9" is our build of commit 11a20b3, taken
through both levels' ECO stages, their hand-off views and the sign-off runs.
"e9 views, d67b464" means the views step and the flat check of commit
d67b464 run on the e9 routed databases, which is how the delivered SDCs, the
port table and the flat paths below were made. The figures will be renewed
from the next build. Until then every figure here is an e9 one.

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
     - ``attn_tile.v``
     - ``colmar_attn.v``
   * - parasitics, extracted after the ECO
     - ``attn_tile.spef``
     - ``colmar_attn.spef``
   * - constraints, function and shift mode
     - ``attn_tile.func.sdc``, ``attn_tile.shift.sdc``
     - ``colmar_attn.func.sdc``, ``colmar_attn.shift.sdc``

The delivered SDCs stand alone. Their port delays count from the clock pin
of the register nearest the mean clock arrival, and that pin is written out
by name for each corner, with the arrivals it stands for as comments
(Colmar-ATTN constraints, Delivered constraints). The pin differs by corner,
so a flow sets ``sdc_corner`` to ``SS``, ``TT`` or ``FF`` before it reads
the file. A flow that times the block as a macro, where the pin is hidden,
adds the mean arrival of the table below to each budget instead.

.. list-table:: Mean ``clk`` arrival at the registers, ps (e9 views, d67b464)
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - top
     - 430.5
     - 329.7
     - 273.4
   * - tile
     - 182.2
     - 134.4
     - 108.6

The top's ``cfg_clk`` arrives at 133.1, 98.7 and 80.5 ps. The views step
checks each delivered SDC against the project's at every corner, and every
port of both levels gets the same slack from both.

Placement and pins
------------------

* The die is 469.64 x 313.20 um and the tile 99.36 x 91.53 um (e9). The
  floorplan notes give the next outline.
* The streams and ``clk`` enter on the west edge, the register port, the
  test pins and the top's own scan ports on the south edge inside the 40 um
  interface column, and each tile's scan ports over that tile.
* Signals use M2 to M7, the clock M6 and M7. M8 and M9 carry the supplies.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and stretch (e9)
     - Layers
   * - ``kv_*``
     - west, beside the north tile row (223 to 310 um)
     - M4, M6
   * - ``clk``, ``rst_n``, ``q_*``
     - west, beside the spine (95 to 219 um)
     - M4, M6
   * - ``out_*``, ``kwb_*``
     - west, beside the south tile row (3 to 91 um)
     - M4, M6
   * - ``cfg_*``, ``cfg_clk``, ``cfg_rst_n``, ``scan_en``, ``scan_mode``, scan ports of chains 0 to 19
     - south, inside the interface column
     - M5
   * - scan ports of the chains of tile h
     - north edge over tiles 0 to 3, south edge over tiles 4 to 7
     - M5

Power
-----

The supply pins are the M9 straps, 1.8 um wide with 1.0 um between them, a
VSS and VDD pair every 6 um over the whole die, the first VSS strap centred
2.08 um from the west edge. M8 carries the same straps across them. Inside,
M7 straps of 0.288 um every 10.8 um join the grid to the tiles' M6 straps,
which are the tiles' supply pins.

The IR analysis assumed that each rail is fed from its own bumps on a 50 um
checkerboard, 9 columns by 6 rows, with the first VDD bump at (25, 25) um
and 16 um pads. Each pad feeds the M9 straps of its rail under it at points
2 um apart along its length (``signoff/bump_sources.py`` prints them). On
that plan the top's static drop was 2.46% with each tile's own power counted
(e9, top sign-off), against a 2.5% share, and the tile's own 0.46% (e9, tile
sign-off). A bump plan with fewer or farther bumps needs the analysis again.

Clocks
------

* ``clk`` runs at 1.35 GHz (740.7 ps) and ``cfg_clk`` at 100 MHz. They are
  asynchronous, and the block crosses between them itself.
* Insertion delay and skew, flat over the top and its tiles at SS with 5%
  derates, from the ``clk`` port to every flop and SRAM (e9, ``make
  clock-tree`` of commit 11a20b3):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Latest arrival
     - Skew
     - Limit
   * - ``clk``
     - 90,798
     - 484.3 ps
     - 91.2 ps
     - 650 ps, 120 ps
   * - ``cfg_clk``
     - 125
     - 159.1 ps
     - 28.0 ps
     - 650 ps, 120 ps

For balancing against its neighbours the chip should take the mean arrival
of the Views section, which the port budgets count from.

Resets
------

* ``rst_n`` must be held low for at least 64 ``clk`` cycles and 4
  ``cfg_clk`` cycles, and ``cfg_rst_n`` for at least 8 cycles of each clock.
* Both clocks must run during a reset, because the resets are synchronized
  in both their assertion and their release.
* Both reset pins are asynchronous. In function mode only the wire to the
  first synchronizer stage is bounded (740.7 ps for ``rst_n``, 4 ns for
  ``cfg_rst_n``), and hold is not checked.

Scan
----

Shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` both 1.
``scan_mode`` bypasses the reset synchronizers. Every scan flop is an
``SDFH`` with only an inverting output, so each chain inverts once a flop,
and a pattern comes out inverted when its chain has an odd length.

.. list-table:: Scan chains (e9, stitchers' reports)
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
     - 923 or 924
     - ``scan_in[20:99]``, ``scan_out[20:99]``

The lengths of each build are in ``build/LEVEL/reports/scan_chains.rpt``.
``make scan-shift-top`` shifted a pattern through all 100 chains (e9, 1,180
shifts).

Port timing
-----------

The views step writes this table into ``build/colmar_attn/sdc/ports_func.rst``
from the delivered function-mode SDC, with the router's timing on the
flow's extracted SPEF (e9 views, d67b464). Each row is one bus or pin with
one budget, and gives its worst slack. Sign-off extracts afresh and read the
worst port path (``kv_tdata[151]``) at +3.3 ps where this table has +1.7 ps.
In shift mode every port budget is 4 ns and the worst port setup slack is
3,291.8 ps; port hold is the same as in function mode. The tile's tables are
written beside it in ``build/attn_tile/sdc/``.

.. list-table::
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
     - 5692.7
     - 5789.3
     - 5842.1
     - 208.2
     - 139.8
     - 100.8
   * - ``cfg_addr[0:15]``
     - 16
     - input
     - cfg_clk
     - 0.0 to 4000.0
     - 5782.5
     - 5853.3
     - 5887.6
     - 71.4
     - 42.6
     - 22.0
   * - ``cfg_rdata[0:31]``
     - 32
     - output
     - cfg_clk
     - 0.0 to 4000.0
     - 5557.9
     - 5709.6
     - 5783.9
     - 189.0
     - 124.9
     - 87.7
   * - ``cfg_req``
     - 1
     - input
     - cfg_clk
     - 0.0 to 4000.0
     - 5234.6
     - 5470.4
     - 5602.4
     - 109.1
     - 74.2
     - 51.6
   * - ``cfg_rst_n``
     - 1
     - input
     - none
     - none
     - 3873.2
     - 3917.6
     - 3938.2
     - none
     - none
     - none
   * - ``cfg_wdata[0:31]``
     - 32
     - input
     - cfg_clk
     - 0.0 to 4000.0
     - 5742.1
     - 5828.4
     - 5873.2
     - 53.2
     - 34.2
     - 20.4
   * - ``cfg_we``
     - 1
     - input
     - cfg_clk
     - 0.0 to 4000.0
     - 5786.4
     - 5846.1
     - 5877.8
     - 94.1
     - 61.2
     - 40.6
   * - ``kv_tdata[0:511]``
     - 512
     - input
     - clk
     - 0.0 to 400.0
     - 1.7
     - 103.3
     - 151.7
     - 36.2
     - 21.4
     - 10.9
   * - ``kv_tlast``
     - 1
     - input
     - clk
     - 0.0 to 400.0
     - 54.7
     - 137.3
     - 177.7
     - 68.7
     - 39.5
     - 22.3
   * - ``kv_tready``
     - 1
     - output
     - clk
     - 0.0 to 400.0
     - 121.2
     - 163.3
     - 202.9
     - 106.0
     - 66.3
     - 59.1
   * - ``kv_tuser[0:17]``
     - 18
     - input
     - clk
     - 0.0 to 400.0
     - 20.4
     - 118.2
     - 168.4
     - 75.4
     - 41.4
     - 18.9
   * - ``kv_tvalid``
     - 1
     - input
     - clk
     - 0.0 to 400.0
     - 28.5
     - 113.0
     - 157.2
     - 64.7
     - 39.2
     - 24.7
   * - ``kwb_data[0:63]``
     - 64
     - output
     - clk
     - 0.0 to 330.0
     - 16.1
     - 132.9
     - 212.2
     - 119.2
     - 78.6
     - 67.5
   * - ``kwb_last``
     - 1
     - output
     - clk
     - 0.0 to 330.0
     - 130.7
     - 186.0
     - 239.1
     - 172.0
     - 109.7
     - 95.0
   * - ``kwb_ready``
     - 1
     - input
     - clk
     - 0.0 to 330.0
     - 34.9
     - 137.0
     - 191.1
     - 88.2
     - 55.2
     - 34.8
   * - ``kwb_valid``
     - 1
     - output
     - clk
     - 0.0 to 330.0
     - 92.6
     - 168.9
     - 235.0
     - 183.2
     - 112.6
     - 96.5
   * - ``out_tdata[0:255]``
     - 256
     - output
     - clk
     - 0.0 to 330.0
     - 47.6
     - 134.6
     - 187.1
     - 108.9
     - 68.1
     - 60.1
   * - ``out_tlast``
     - 1
     - output
     - clk
     - 0.0 to 330.0
     - 91.9
     - 174.8
     - 231.9
     - 136.4
     - 90.9
     - 77.7
   * - ``out_tready``
     - 1
     - input
     - clk
     - 0.0 to 330.0
     - 9.6
     - 117.4
     - 172.6
     - 54.5
     - 39.3
     - 30.0
   * - ``out_tvalid``
     - 1
     - output
     - clk
     - 0.0 to 330.0
     - 103.3
     - 175.6
     - 230.4
     - 164.9
     - 112.9
     - 96.0
   * - ``q_tdata[0:255]``
     - 256
     - input
     - clk
     - 0.0 to 300.0
     - 91.0
     - 202.2
     - 257.3
     - 71.0
     - 40.1
     - 20.3
   * - ``q_tlast``
     - 1
     - input
     - clk
     - 0.0 to 300.0
     - 49.3
     - 160.5
     - 217.0
     - 88.7
     - 48.6
     - 25.2
   * - ``q_tready``
     - 1
     - output
     - clk
     - 0.0 to 300.0
     - 123.4
     - 207.7
     - 277.5
     - 190.8
     - 108.1
     - 85.3
   * - ``q_tvalid``
     - 1
     - input
     - clk
     - 0.0 to 300.0
     - 136.3
     - 220.8
     - 262.1
     - 70.9
     - 45.9
     - 29.7
   * - ``rst_n``
     - 1
     - input
     - none
     - none
     - 590.9
     - 637.8
     - 661.3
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
     - 5810.3
     - 5870.6
     - 5902.7
     - 78.7
     - 40.0
     - 18.3
   * - ``scan_in[1:99]``
     - 99
     - input
     - clk
     - 0.0 to 296.3
     - 100.0
     - 192.8
     - 243.7
     - 60.8
     - 40.3
     - 23.8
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
     - 5705.2
     - 5785.1
     - 5829.5
     - 232.2
     - 162.5
     - 121.6
   * - ``scan_out[1:99]``
     - 99
     - output
     - clk
     - 0.0 to 296.3
     - 49.9
     - 158.6
     - 225.7
     - 122.2
     - 79.6
     - 65.4

Flat timing
-----------

``make flat-timing`` times the top and its eight tiles flat from the views
and delivered SDCs of both levels, one corner and mode a session, in the
router. These are its worst paths on the e9 views (commit d67b464). Clock
arrivals are the clock network delay at the launch and capture registers.
The function-mode setup miss at SS lies in the tiles' accumulators and is
explained in the Colmar-ATTN constraints (Flat against hierarchical
timing). With sign-off's timer and parasitics the same flat design meets
by +3.6 ps at SS.

.. list-table:: Worst flat paths (e9 views, d67b464)
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - From
     - To
     - Launch, capture clock
   * - func SS setup
     - -17.3 ps
     - ``u_tile_6/u_accum.carry_q[13][1]``
     - ``u_tile_6/u_accum.g_position[5].position[13][45]``
     - 440.8, 377.7 ps
   * - func SS hold
     - +16.8 ps
     - ``u_tile_3/u_dot.p2_first``
     - ``u_tile_3/u_dot.pair[2][11]`` (scan input)
     - 381.1, 447.7 ps
   * - func FF setup
     - +151.7 ps
     - ``kv_tdata[203]``
     - ``u_fill.port_beat[203]``
     - port, 252.8 ps
   * - func FF hold
     - +7.8 ps
     - ``u_tile_6/u_accum.carry_q[11][1]``
     - ``u_tile_6/u_accum.g_position[5].position[11][43]``
     - 243.2, 285.4 ps
   * - shift SS setup
     - +307.9 ps
     - ``u_regs.u_cfg.addr_q[3]``
     - ``u_regs.u_clk.cross_rdata[12]``
     - crossing bound, latency not counted
   * - shift FF hold
     - +7.8 ps
     - ``u_tile_6/u_accum.carry_q[11][1]``
     - ``u_tile_6/u_accum.g_position[5].position[11][43]``
     - 243.2, 285.4 ps

The stall and broadcast paths of all eight tiles meet in every mode and
corner (worst setup +125.5 ps at SS, worst hold +53.9 ps at FF).

Status
------

The block is not signed off. The README's status section and
``signoff/pending`` list what is open.
