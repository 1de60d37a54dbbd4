Top closure on the 1.6:1 outline
================================

We reshaped the tile so that the top reaches about 1.6:1, rewrote two
register arrays of the top's RTL so that sign-off can read them, and worked
the clock plan and the remaining sign-off misses at their causes. The release
layouts are those of commit ee88c78, built with ``make flow-top views-top``
on 4 threads; the RTL is that of commit 1d94c62.
Every run below ran the top from floorplan to the ECO stage and its views.

Outline
-------

The first attempt at 1.6:1 had kept the tile at 99.36 x 91.53 um and
shortened the die, which left the spine 108.5 um tall and overflowed by
6,728 tracks (design review row L7). The second attempt widens the tile at
the same area and utilization and puts its pin field on the long edge, which
faces the spine. The spine keeps its 128 um height and gains 18 um of length.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5:1 (commit 11a20b3)
     - 1.6:1 (commit f2a5038)
   * - tile die
     - 99.36 x 91.53 um, 9,094 um2
     - 104.00 x 87.48 um, 9,098 um2
   * - top die
     - 469.64 x 313.20 um, 147,091 um2
     - 488.21 x 305.37 um, 149,088 um2
   * - aspect
     - 1.50
     - 1.60
   * - spine height
     - 127.98 um
     - 128.25 um
   * - busiest spine cut, M6 tracks used
     - 54.2%
     - 54.6% (first run on this outline)
   * - first global route, tracks over the derated capacity
     - 59 spine, 176 elsewhere
     - 40 spine, 192 elsewhere (first run on this outline)
   * - routing violations after the ECO
     - 0
     - 0

The wider spine did not ease its busiest cut, which lies across the
staging bank ``u_stage_1`` beside the rotation unit, but the outline routes
clean and meets timing, so the second attempt stands and no third was made.

Slew
----

The nine pins over 320 ps at SS were the inputs of eleven buffers on one
net, ``net1173``, in the interface column. A BUFx2 that setup repair had
added drove them over a box of 35 by 55 um. The router's own figure for
that net was under the limit, and sign-off's extraction read up to 7% more.
Design repair now keeps 10% of every slew limit in hand (``slew_margin``),
and the ECO repairs slew after its setup repair and before hold, so that a
buffer added for setup is sized for its net. No slew pin is over its limit
in sign-off since.

Clock plan
----------

Our flat clock check had found only tile 0 among the tiles, because flat
reading names each tile's module after its instance (``attn_tile_u_tile_1``)
and the check filtered on the master's name. With all eight measured, six
tiles had broadcast stages 26 to 38 ps late against their capture
registers on the first 1.6:1 run. The check now finds the tiles by their
module names and fails unless it finds all eight; the flat timing check had
the same filter and was mended the same way.

The stages are built 40 ps ahead by pin latencies and then delayed on
global routes, one leaf net at a time, to the tile's clock pin arrival plus
the mean arrival at its capture registers (174.5 ps, written by the tile's
views). The SRAM leads are built 54 ps ahead and trimmed on global routes
too. The tree lands up to 15 ps either side of what is asked, and that
varies from run to run, so neither figure can be set once for all.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - SRAM leads in 40-60 ps (flat)
     - Tiles with stages within 20 ps (flat)
     - ECO func SS setup
   * - 11a20b3
     - lead by pin latency only
     - 7 of 13
     - not measured (tile 0 alone: 24.0 ps)
     - +2.2 ps
   * - A3
     - 1.6:1, leads trimmed on global routes to 42-58 ps
     - 12 of 13
     - 2 of 8
     - +6.1 ps
   * - B
     - RTL of 1d94c62, stages built 20 ps ahead
     - 13 of 13
     - 1 of 8
     - +3.1 ps
   * - D
     - tile margin 45 ps, stages trimmed to the tile's capture arrival
     - 11 of 13
     - 2 of 8
     - +8.6 ps
   * - F
     - stage trim aimed at +12 ps, leads built 58 ps ahead
     - 8 of 13
     - 8 of 8
     - +4.3 ps
   * - G
     - leads built 54 ps ahead, each kept at its deepest in the window
     - 10 of 13
     - 8 of 8
     - +8.9 ps
   * - H (release, 8b7f6fa)
     - port registers trimmed too (see below)
     - 10 of 13
     - 8 of 8
     - +0.5 ps
   * - I (12c53c6)
     - clock buffers join the interface column in place; port registers aimed at the clock's mean
     - 12 of 13 (router's figure; flat not run)
     - not measured flat
     - +0.4 ps
   * - J (ee88c78)
     - SRAM leads trimmed again on extracted wires in the ECO
     - 13 of 13
     - 8 of 8
     - +3.0 ps

A buffer at an SRAM's clock pin delays it by 17 ps at least against the
pin's 25 fF, so a lead between 57 and 61 ps on global routes has no good
trim: unbuffered, detailed routing takes it over 60 ps, and buffered, under
41 ps. In the final run ``u_rotate.u_stage_0`` to ``u_stage_2`` stood at
57.8, 57.9 and 55.3 ps on global routes and ended at 61.9 to 62.5 ps. They
stay listed under ``clock-tree``.

Flat timing
-----------

The flat miss of 17.3 ps at SS (e9 build) lay inside the tiles'
accumulators, where the router adds delay for gates whose inputs switch
together at more gates in the flat session than in the tile's own. The
sign-off timer has no such term and read the same path at +42.0 ps flat.
The project SDC read flat also took a tile register as its port reference.
The views now deliver SDCs with the reference written out, flat timing
reads them, and the tile is repaired 45 ps inside the clock (tile alone
+47.3 ps at SS). Flat timing then meets at SS and FF in both modes. The
constraints notes (flat against hierarchical timing) give the figures.

Port paths
----------

The ECO's incremental route after its hold repair took up to 40 ps from the
``kv_tdata`` port paths (run C: -23.8 ps). The ECO now repairs to 15 ps of
setup margin on extracted wires, and runs those rounds once more after the
incremental route, keeping only rounds that gain.

Port skew and IR drop
---------------------

The whole sign-off of run G passed slack, electrical, LVS, routing, rtl,
bench, coverage and gatesim, and failed two checks. Port skew read 47.9 ps
at SS against 37.0 ps (5% of the period): the output skid registers
``u_out.entry`` were the latest sinks of the design, 48 ps after the mean
of the 2,432 port registers. The global route stage now trims the port
registers' leaf nets to that mean, as it does the stages (nine buffers and
five moves in run H). IR drop read 2.70% (VDD) and 2.85% (VSS) at the scale
SRAM on the east edge, because the bump plan still had the nine columns of
the 470 um die and its last column ended 63 um short of the 488 um edge.
It now has ten. That run was stopped during its DRC check, so it gave no
DRC verdict; the release run's DRC stands for the final layout.

Final run
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ECO, func SS setup WNS, TNS
     - +0.5 ps, 0
   * - ECO, shift SS setup
     - +233.1 ps
   * - ECO, hold FF, both modes
     - +10.1 ps
   * - cells (tiles and SRAMs counted once each, no fill or taps)
     - 94,507
   * - clock cells, hold buffers
     - 933, 7,576
   * - trim buffers, SRAM leads, stages and port registers
     - 8, 72 and 9
   * - flat insertion, skew (``make clock-tree``)
     - 539.2 ps, 114.1 ps
   * - SRAM leads, flat
     - 43.1 to 62.2 ps, three over 60 ps
   * - flat stage offsets, worst of eight tiles
     - 16.2 ps
   * - flat setup, worst over the design, func SS
     - +0.7 ps
   * - flat hold, worst, FF
     - +8.1 ps

Not checked here: the spine cut table was read on the first 1.6:1 run, not
on the final one.

Release run of 8b7f6fa
----------------------

``signoff run --release`` of commit 8b7f6fa gave SIGNOFF PASS for the tile
(28 checks, setup +53.3 ps, hold +8.0 ps, IR 0.48%) and SIGNOFF FAIL for the
top: 25 checks passed (slack with setup +9.3 ps and hold +5.9 ps, DRC, LVS,
electrical, routing, rtl, mutants, equiv, gatesim, goals). Its clock check
failed:

::

   fail port_skew/func/SS/clk: 0.051321 ns (at most 0.037035),
        u_out.entry[1][105]$_DFFE_PP_/CLK at 0.5098, mean 0.4585
   fail slew/func/TT: 111.7 ps (at most 60), u_fill.port_beat[518]$_DFFE_PP_/CLK

The port-register trim made the skew no better than run G's 47.9 ps, and
its moves of leaf nets to earlier taps left long clock wires at TT. Its
power, IR and levels checks stopped with "there is no file
build/signoff/attn_tile/report.json", because the tile's release run had
been started beside it and had emptied that folder; the record check then
missed the power figure. These four are not judged on the release layout.

Port skew: the interface column's clock buffers (run I)
-------------------------------------------------------

Sign-off holds each of the 2,432 port registers within 37.0 ps of the
clock's mean arrival over all 16,892 register clock pins, not of the port
registers' own mean. In the 8b7f6fa release run the port registers' mean
stood 22 ps after the clock's, and the trim of that commit had aimed them at
their own mean. We read the clock path of the latest register,
``u_out.entry[1][105]``, at the tree stage and after the ECO, from the
stage databases: the buffer ``clkbuf_10_14_0_clk`` had moved 42 um, from
(45.0, 91.5) to (21.6, 56.4) um, and its input wire added 29 ps. Our
interface column step (``join_interface_column``) had put it in the column's
group at the middle of its loads, because all its loads were column
members; each call took one more level of the tree into the column
(23 buffers at the tree stage, two more on global routes), and the tree
builder's balance was lost behind them.

The step now lets a clock buffer that drives other clock buffers join the
column where the tree builder put it. The port-register trim aims at the
clock's mean and only delays early leaf nets (two buffers in this run); it
moves no leaf net to an earlier tap, which had caused the slew at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8b7f6fa (release run)
     - run I, commit 12c53c6
   * - port registers against the clock's mean, router, after the ECO
     - -20.6 to +32.0 ps (against their own mean)
     - -8.0 to +24.2 ps
   * - sign-off port skew, SS / TT / FF
     - 51.3 / 40.5 / 33.8 ps
     - 25.8 / 22.6 / 20.1 ps (limit 37.0)
   * - sign-off clock-pin slew at TT
     - 111.7 ps, 192 pins over
     - 47.3 ps, none over (limit 60)
   * - sign-off setup, hold
     - +9.3 ps, +5.9 ps
     - +5.8 ps, +6.9 ps
   * - ECO func SS setup, hold FF
     - +0.5 ps, +10.1 ps
     - +0.4 ps, +10.3 ps

Run I's sign-off figures are from ``signoff run --only
clocks,slack,electrical`` on its build, in a folder of its own.

SRAM leads on extracted wires (run J)
-------------------------------------

Run I left ``u_rotate.u_stage_2`` at 61.1 ps: 56.1 ps on global routes,
where no buffer size brought it deeper into the window, and 5 ps more after
detailed routing. The ECO stage now reads the leads on extracted wires
before its repairs and trims any outside 44 to 56 ps with a buffer at the
clock pin, which its incremental route routes. It added one buffer,
to ``u_stage_2`` (61.1 ps, 45.6 ps with the buffer before routing, 42.9 ps
routed and extracted).

.. list-table::
   :header-rows: 1

   * - Figure (flat, ``make clock-tree``, ``make flat-timing``)
     - run J, commit ee88c78
   * - SRAM leads
     - 42.9 to 54.1 ps, 13 of 13 inside 40 to 60 ps
   * - stage offsets, worst of eight tiles
     - 16.0 ps (``u_tile_5``)
   * - insertion, skew of ``clk``
     - 506.6 ps, 78.2 ps
   * - flat setup, whole design, func SS
     - +3.0 ps
   * - flat hold, whole design, FF
     - +8.1 ps
   * - stall and broadcast paths, setup SS / hold FF
     - +141.4 ps / +48.8 ps
   * - ECO func SS setup, hold FF
     - +3.0 ps, +10.3 ps

Release run of ee88c78
----------------------

The first release run of this layout failed LVS, because ``make release``
did not depend on the GDS and the top's GDS was still the one of the
8b7f6fa layout:

::

   fail gds/cells: 118567 cells differ between the GDS and the database

The target now brings both GDS files and the views up to date before it
runs. We stopped that run, wrote the GDS again, and ran the top's release
again after the tile's, which had passed.

Both release runs passed, the tile's first. Excerpts of the two reports
(``build/signoff/*/report.json``):

::

   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  clocks   port_skew/func/SS/clk: 0.025781 ns (at most 0.037035),
                  u_fill.port_beat[82]$_DFFE_PP_/CLK at 0.4797, mean 0.4539
   PASS  clocks   slew/func/TT: 47.289 ps (at most 60); 0 of 17017 pins over
   PASS  slack    setup/func/SS: 0.00832 ns, kv_tdata[19] to u_fill.port_beat[19]$_DFFE_PP_/D
   PASS  slack    hold/func/FF: 0.007016 ns, q_tdata[183] to u_rotate.u_input.in_data[183]$_DFF_P_/D
   PASS  ir       drop/VDD: 2.4516 % (at most 2.5), 17.2 mV at u_tile_2
   PASS  ir       drop/VSS: 2.3371 % (at most 2.5), 16.4 mV at u_tile_0
   PASS  power    total: 355.4 mW on the run test=workload, mode func, corner TT
   PASS  drc      deck: ran 258 rules
   PASS  lvs      opens: 0 of 97862 nets open
   SIGNOFF PASS colmar_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run took 99 minutes. Its mutant check ended after 83 minutes and
its DRC, over 304 windows, after 99. Its record check compared the 23 figures
that the ``--record`` run of the same build had written.

Not checked on this build: the stall-injection seeds 2 and 3, which ran on
the f2a5038 build only, and the spine cut table, read on the first 1.6:1
run.
