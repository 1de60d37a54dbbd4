Colmar-ATTN constraints
=======================

The block is timed in two modes at two levels, so there are four constraint
files in ``constraints/``. Each holds its clocks, test pin settings, derates,
drivers and loads, port budgets and exceptions, in that order. Times are in ps
and capacitances in fF, the units of the ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - ``colmar_attn.func.sdc``
     - top
     - func
   * - ``colmar_attn.shift.sdc``
     - top
     - shift
   * - ``attn_tile.func.sdc``
     - tile
     - func
   * - ``attn_tile.shift.sdc``
     - tile
     - shift

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - func period
     - shift period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 740.7 ps
     - 10 ns
     - 22 ps
     - 8 ps
   * - ``cfg_clk`` (top only)
     - 10 ns
     - 10 ns
     - 22 ps
     - 8 ps

Every cell and net is derated by 5% early and late. The SRAM macros have a
typical view only (0.7 V, 25 C), so every arc of theirs takes 10% against
the path. Their delay arcs (clock to ``rd_out``) are derated by 0.90 early
and 1.10 late. Their setup and hold checks on ``ce_in``, ``we_in``,
``addr_in`` and ``wd_in`` are check arcs, which a cell-delay derate leaves
alone, so they are derated separately by 1.10, late for setup and early for
hold: each asks 55 ps where the view gives 50 ps. Figures that rest on the
macros' view remain estimates.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 4 fF.
The timing views of a hardened block are written with the environment
variable ``TIMING_VIEWS`` set, which leaves the drivers out. Otherwise the
abstract would count the clock port's driver into every arc.

Port delays count from the mean clock arrival at the registers. Each file
sources the sign-off helper for this and must be read again once the clock
tree is built, after ``set clock_tree_built 1``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Effect
   * - func
     - 0
     - 0
     - scan muxes closed, reset synchronizers in use
   * - shift
     - 1
     - 1
     - chains shift, reset pins bypass their synchronizers

Top port budgets
----------------

The top's budgets are the specification's and apply to both directions of an
interface. Every minimum is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - shift
   * - ``kv_*``
     - ``clk``
     - 400 ps
     - 4 ns
   * - ``q_*``
     - ``clk``
     - 300 ps
     - 4 ns
   * - ``out_*``, ``kwb_*``
     - ``clk``
     - 330 ps
     - 4 ns
   * - ``cfg_*`` (resets aside)
     - ``cfg_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``cfg_clk``
     - 4 ns
     - 4 ns
   * - other ``scan_in``, ``scan_out``
     - ``clk``
     - 296.3 ps
     - 4 ns

The scan budgets are 40% of the period of their clock. Chain 0 holds the
``cfg_clk`` flops, because the stitcher orders its chain groups by clock name.
Chains 1 to 19 hold the top's ``clk`` flops, and chains 20 to 99 run through
the tiles.

Tile port budgets
-----------------

The top launches every tile input (``bc_*``, ``stall`` and ``rst_n``) from a
broadcast or stall flop beside the tile's pins. The tile registers each of them
in its first stage next to the pin. Every ``res_*`` output leaves a tile flop
and is captured in the top's result register beside the pin. We split each
boundary path between the two levels so that the two budgets add up to the
period less the setup uncertainty, 718.7 ps.

The estimates below use a ``DFFHQNx2_ASAP7_75t_L`` flop and a
``BUFx4_ASAP7_75t_L`` buffer at the SS corner with the 5% late derate, and
40 ps for the distance between one register's clock and the tile's mean. That
is the skew allowed inside the tile. The broadcast stages are clocked from the
tile's branch within 20 ps of its input flops.

.. list-table::
   :header-rows: 1

   * - Input path part
     - Level
     - Estimate
   * - clock to output of the broadcast flop
     - top
     - 59 ps
   * - buffer and wire to the tile pin
     - top
     - 50 ps
   * - launch clock against the tile's mean
     - top
     - 40 ps
   * - input buffer and setup of the first stage
     - tile
     - 51 ps
   * - capture clock against the tile's mean
     - tile
     - 40 ps

The top needs about 149 ps and the tile about 91 ps, which leaves 479 ps of
the 718.7 ps. We set the input budget to 350 ps. The top then keeps about
200 ps of margin and the tile, with 368.7 ps for its part, about 280 ps.

The output paths are split the same way. The tile needs 59 ps of clock to
output, 35 ps for the output buffer and 40 ps of skew, 134 ps in all. The top
needs 50 ps of buffer and wire, 17 ps of setup and 40 ps of skew, 107 ps in
all. With a 350 ps output budget the top keeps 243 ps of margin and the tile,
with 368.7 ps, 235 ps.

For hold we take the FF corner with the 5% early derate. The earliest input
change comes 27 ps after the launch clock (clock to output) plus 15 ps
(buffer), less 20 ps of skew, so the input minimum is 20 ps. At the outputs
the top's result register needs 8 ps of hold and may be clocked 20 ps after
the tile's mean, against 3 ps of wire, so the output minimum is -25 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - func minimum
     - func maximum
     - shift
   * - ``bc_*``, ``stall``, ``rst_n`` (inputs)
     - 20 ps
     - 350 ps
     - 0 to 4 ns
   * - ``res_*`` (outputs)
     - -25 ps
     - 350 ps
     - 0 to 4 ns
   * - ``scan_in``, ``scan_out``
     - 0
     - 296.3 ps
     - 0 to 4 ns

These budgets stand in the tile's sign-off configuration. The top is timed
with the tile's own timing views, so flat timing across the boundary is the
final check of the split.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``scan_en`` and ``scan_mode`` held at 0
     - func
     - functional operation
   * - ``scan_en`` and ``scan_mode`` held at 1
     - shift
     - the chains shift and the reset pins bypass their synchronizers
   * - ``rst_n`` bounded to 740.7 ps, ``cfg_rst_n`` to 4 ns, no hold check
     - func
     - both pins are asynchronous and enter a synchronizer in their own
       domain (``rst_n`` also one in ``cfg_clk``), so only the wire to the
       first stage needs a bound
   * - both reset pins bounded to 4 ns, no hold check
     - shift
     - with the synchronizers bypassed each pin drives its whole reset
       distribution, which is bounded to the shift port budget
   * - every path between ``cfg_clk`` and ``clk`` bounded to 740.7 ps
     - func, shift
     - the register port crosses by a four-phase handshake through two-flop
       synchronizers, with the request fields and the read data held until
       the handshake ends, so held data must settle within one ``clk``
       period of the strobe that qualifies them
   * - no hold check between ``cfg_clk`` and ``clk``
     - func, shift
     - the two clocks have no fixed phase

The crossing bound is kept in shift mode too, so that both modes close the
same paths. No chain crosses between the clocks.

Delivered constraints
---------------------

The files in ``constraints/`` find their port reference on the layout they
are read with, through the sign-off helper, and a chip flow has no such
helper. The views step therefore writes a copy of each level's function and
shift SDC into ``build/LEVEL/views/`` with the reference written out. For
each corner it reads the routed database (the ECO stage) with its extracted
SPEF and the drivers in place, reads the project SDC and notes the register
clock pin that the helper picked. The copy keeps every other line as it is.
Its port reference section lists, for each corner and clock, the mean
arrival at the level's registers, the early and late arrival at the chosen
pin and the pin's full name, and the worst port slack. Where the pin differs
by corner, the copy selects it with the Tcl variable ``sdc_corner`` (SS, TT
or FF), which must be set before the file is read. No line of the copy
sources another file. The project files get propagated clocks from the
helper once the tree is built, so the copy sets its clocks propagated itself,
right after the last clock.

The same step then reads each copy at each corner exactly as delivered, with
no command added, and compares the setup and hold slack of every data port
with the slack that the project SDC gave it there. A gap over 0.01 ps or a port that is timed in one file only fails
the step. On the e9 databases (commit 11a20b3, views step of commit
8358304) all twelve comparisons pass with no gap. A copy of the top's
function SDC that names the TT pin at SS failed by 24.8 ps at
``kwb_data[19]``, although both pins lie within 0.5 ps of the mean, because
clock reconvergence pessimism removal credits a different shared path.

.. list-table:: Port reference on the e9 databases, ps
   :header-rows: 1

   * - Level
     - Corner
     - Mean arrival
     - Reference pin (``clk``)
   * - top
     - SS
     - 430.5
     - ``u_rotate.u_xform.n2_data[346]$_DFF_P_/CLK``
   * - top
     - TT
     - 329.7
     - ``u_norm.g_lane[7].u_lane.s2_part[1][16]$_DFFE_PP_/CLK``
   * - top
     - FF
     - 273.4
     - ``u_rotate.ready[0]$_DFF_P_/CLK``
   * - tile
     - SS
     - 182.2
     - ``u_query.g_slot[5].slot_bytes[3]$_DFF_P_/CLK``
   * - tile
     - TT
     - 134.4
     - ``u_score.u_fmul_qf.m1_lo[5]$_DFF_P_/CLK``
   * - tile
     - FF
     - 108.6
     - ``u_query.g_slot[6].slot_bytes[37]$_DFF_P_/CLK``

The top's ``cfg_clk`` reference is ``u_regs.u_cfg.cfg_rdata[24]$_DFF_P_/CLK``
at every corner (mean 133.1, 98.7 and 80.5 ps).

Flat against hierarchical timing
--------------------------------

On the e9 build the flat check missed setup by 17.3 ps at SS in function
mode, while the top timed with the tile's views met by 3.3 ps and the tile
alone by 15.8 ps. We reran the cases by hand on the e9 views, one corner a
session, to separate the causes.

.. list-table:: Worst setup slack at SS, function mode
   :header-rows: 1

   * - Run
     - Timer
     - Parasitics
     - Port reference
     - Worst setup
   * - top sign-off, tile by its timing view
     - sign-off (OpenSTA)
     - sign-off extraction
     - top register
     - +3.3 ps
   * - tile sign-off
     - sign-off (OpenSTA)
     - sign-off extraction
     - tile register
     - +15.8 ps
   * - flat check of commit 11a20b3
     - router
     - flow SPEF
     - register nearest the flat mean, in tile 0
     - -17.3 ps
   * - flat check of commit 79b106a
     - router
     - flow SPEF
     - delivered SDC
     - -17.3 ps
   * - flat, the router's joint switching off
     - router
     - flow SPEF
     - register in tile 0
     - -8.5 ps
   * - flat
     - OpenSTA
     - flow SPEF
     - register in tile 3
     - +9.2 ps
   * - flat
     - OpenSTA
     - sign-off extraction
     - delivered SDC
     - +3.6 ps

The worst flat paths run inside the tiles, through the carry chains of the
accumulator (``u_accum.carry_q`` to ``u_accum.g_position[5].position``).
The top's timing never sees them, because the tile's view holds only its
boundary arcs. The worst is ``u_tile_6/u_accum.carry_q[13][1]`` to
``u_tile_6/u_accum.g_position[5].position[13][45]``, with the launch clock
at 440.8 ps (late) and the capture clock at 377.7 ps (early).

* Joint switching. The router adds delay where several inputs of a gate
  carry one launch. On this path it does so at four full adders and
  majority gates in the flat session that it leaves alone in the tile's own
  session (8.9 to 11.2 ps each), so the path reads +22.2 ps in the tile and
  -17.3 ps flat on the same netlist and SPEF. Over the 6,136 accumulator
  endpoints of tile 6, 53 lose more than 5 ps flat and the worst loses
  40.7 ps. OpenSTA, which sign-off uses, has no such term, and reads the
  path at +41.9 ps alone and +42.0 ps flat.
* Clock arrival. From the tile's root buffer the launch and capture clocks
  arrive at the same times flat as alone (140.4 and 114.7 ps).
* Clock reconvergence pessimism removal is on in every run. Flat it credits
  37.4 ps on this path, the derates of the shared tree down to the tile's
  root buffer, so the top's longer insertion costs nothing.
* Derates are the same in every run, 5% on cells and nets.
* Parasitics. ``read_spef -path`` gives the tile's nets the same
  capacitance flat as alone. Sign-off extracts afresh, and its SPEF makes
  the tile 6.7 ps better than the flow's (+15.8 against +9.1 ps, both in
  OpenSTA). The top's worst port path reads +3.3 ps in sign-off and +1.7 ps
  in the router on the flow's SPEF.
* Port reference. The project SDC, read flat, takes the register nearest
  the mean over all registers, which the tiles' registers dominate (flat
  mean 413.2 ps, the top's own 430.5 ps at SS). It then picks a register in
  tile 0, whose late arrival is 16.8 ps earlier than the top's reference.
  ``kwb_data[30]`` drops from +16.1 to -8.5 ps and ``kv_tdata[151]`` rises
  from +1.7 to +18.5 ps. At FF the reference fell in tile 7, and the e9
  check's flat hold of +1.8 ps was the input path from ``kv_tdata`` to
  ``u_fill.port_beat[154]``. With the delivered SDC the flat port slacks
  equal the top's (``kv_tdata[151]`` +1.7 ps at SS in both, port hold
  +10.9 ps at FF), and flat hold at FF is +7.8 ps inside the tiles.
* Timing view against netlist. On the boundary paths the tile's SS and FF
  views agree with its netlist within 0.7 ps (stall setup +134.2 ps through
  the view and +133.5 ps flat, broadcast +126.0 and +125.5 ps, stall hold at
  FF +53.5 and +53.9 ps).

With the sign-off's timer and extraction and the delivered SDC, flat timing
meets by +3.6 ps on ``kv_tdata[151]``, within 0.2 ps of the hierarchical
sign-off, and the tiles' own paths meet by +15.9 ps, as the tile's sign-off
does. Hold agrees too (+16.4 ps at SS in both).

We fixed the port reference: the flat check now reads the delivered SDCs.
The rest of the miss is the router's joint switching in the flat context,
and the tile flow must leave the margin for it. We tried a ``setup_margin``
of 45 ps in the tile's settings (``flow/attn_tile/settings.tcl``, used by
the setup repairs of ``flow/attn_tile/cts.tcl`` and ``flow/eco.tcl``) on
the tile flow of commit dbd1b28, and timed the new tile flat under the e9
top's netlist and SPEF with the flat check of the same commit.

.. list-table:: Tile flow of commit dbd1b28 under the e9 top, function mode
   :header-rows: 1

   * - Tile setup margin
     - Tile alone, SS setup
     - Flat, SS setup
     - Flat, FF hold
     - Tile utilization
   * - 0 (as committed)
     - +6.1 ps
     - -26.0 ps, ``u_tile_2/u_accum.carry_q[11][1]`` to ``g_position[5].position[11][45]``
     - +8.0 ps
     - 73.8%
   * - 45 ps
     - +47.3 ps
     - +1.7 ps, ``kv_tdata[151]`` to ``u_fill.port_beat[151]`` (tiles +47.4 ps)
     - +8.1 ps
     - 74.1%

With the margin the flat worst path is the top's own port path, at the
figure that the top reads through the tile's views, and the tiles no longer
lose anything flat. The recommended fix is therefore ``set setup_margin
45`` in the tile's settings, for 0.3 points of utilization. It has not yet
run through the top's flow or sign-off, and ``flat-timing`` stays a listed
miss until a build with it does.
