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
typical view only, so their cell delays take 10% each way.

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
