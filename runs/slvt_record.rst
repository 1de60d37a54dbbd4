SLVT cells of the top, release 1.1
==================================

The top of release 1.1 has 74,473 standard cells in its routed ECO layout
(release build of 297a462, fill, decap and taps aside), and 15,789 of them,
21.2%, are SLVT. Release 1.0 had 14.4% of 92,540 cells (integration
notes, Figures that changed). Synthesis of 297a462 chose SLVT for 4,550 of
53,617 cells (8.5%), and only 1,545 of those stayed SLVT through the
layout. Nine in ten SLVT cells of the layout were made SLVT by its repairs.

SLVT cells by unit
------------------

We read the release build with ``checks/slvt_units.py``: the synthesized
netlist, the DEF of every layout stage in flow order, the routed netlist and
the instance table of the top's sign-off power check, which gives each
cell's leakage at TT with the TT parasitics and the workload's activity.
Cells of the RTL count for the unit in their path. Cells that the layout
flow adds sit at the top and count by the name that their step gives them.
The last column counts each final SLVT cell at the step after which it
stayed SLVT, so a cell swapped in, out and in again counts for the last
step.

.. code-block:: text

   python3 checks/slvt_units.py --netlist synth.v --routed-netlist eco.v \
     --power ../signoff/colmar_attn/power/instances.tsv \
     floorplan=floorplan.def scan_swap=scan_swap.def global_place=global_place.def \
     scan_stitch=scan_stitch.def place=place.def cts=cts.def \
     global_route=global_route.def route=route.def eco=eco.def

.. list-table:: SLVT cells by unit, release build of 297a462
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT cells
     - Share
     - Share in synthesis
     - SLVT leakage at TT (uW)
     - All leakage at TT (uW)
     - Step that made them SLVT
   * - ``u_rotate``
     - 23,264
     - 4,306
     - 18.5%
     - 11.2%
     - 52.1
     - 61.0
     - global-route stage 2,404, synthesis 746, clock tree stage 502, placement 375, global placement 275, ECO 4
   * - ``u_norm``
     - 13,282
     - 2,710
     - 20.4%
     - 12.3%
     - 31.7
     - 36.0
     - global-route stage 1,111, synthesis 746, placement 314, clock tree stage 313, global placement 226
   * - rebuffers (``rebuffer``)
     - 7,822
     - 2,426
     - 31.0%
     - -
     - 37.0
     - 38.8
     - clock tree stage 1,911, global-route stage 298, global placement 122, placement 92, ECO 3
   * - hold buffers (``hold``)
     - 9,955
     - 1,909
     - 19.2%
     - -
     - 23.8
     - 24.8
     - global-route stage 1,906, clock tree stage 3
   * - ``u_fill``
     - 5,176
     - 1,317
     - 25.4%
     - 1.0%
     - 11.6
     - 12.8
     - global-route stage 1,187, global placement 43, clock tree stage 35, ECO 21, synthesis 20, placement 11
   * - remapped gates (``remap``)
     - 1,827
     - 1,024
     - 56.0%
     - -
     - 11.7
     - 12.1
     - global-route stage 607, clock tree stage 362, placement 55
   * - ``u_out``
     - 3,178
     - 985
     - 31.0%
     - 0.5%
     - 11.3
     - 12.0
     - global-route stage 932, clock tree stage 40, placement 8, synthesis 2, ECO 2, global placement 1
   * - ``u_feeder``
     - 1,563
     - 208
     - 13.3%
     - 2.0%
     - 3.1
     - 3.6
     - global-route stage 156, clock tree stage 22, placement 16, global placement 11, synthesis 3
   * - ``u_regs``
     - 1,156
     - 181
     - 15.7%
     - 5.2%
     - 2.2
     - 2.5
     - global-route stage 122, clock tree stage 34, synthesis 23, global placement 2
   * - ``u_kv_store``
     - 1,521
     - 178
     - 11.7%
     - 0.0%
     - 2.6
     - 3.1
     - global-route stage 115, clock tree stage 55, global placement 6, placement 2
   * - input port buffers (``input``)
     - 730
     - 170
     - 23.3%
     - -
     - 2.2
     - 2.3
     - global-route stage 129, clock tree stage 39, ECO 2
   * - output port buffers (``output``)
     - 459
     - 155
     - 33.8%
     - -
     - 2.2
     - 2.5
     - global-route stage 107, clock tree stage 48
   * - top glue
     - 1,354
     - 112
     - 8.3%
     - 2.7%
     - 1.0
     - 1.2
     - global-route stage 43, clock tree stage 43, placement 11, global placement 10, synthesis 5
   * - slew buffers (``load_slew``)
     - 611
     - 76
     - 12.4%
     - -
     - 1.6
     - 1.9
     - global-route stage 45, clock tree stage 23, placement 8
   * - long-wire buffers (``max_length``)
     - 143
     - 16
     - 11.2%
     - -
     - 0.3
     - 0.4
     - clock tree stage 7, placement 6, global-route stage 2, ECO 1
   * - ``u_bcast``
     - 1,403
     - 15
     - 1.1%
     - 0.9%
     - 0.1
     - 0.4
     - global-route stage 10, placement 3, global placement 1, clock tree stage 1
   * - ``u_reset_sync``
     - 10
     - 1
     - 10.0%
     - 0.0%
     - 0.1
     - 0.1
     - global placement 1
   * - clock tree
     - 1,019
     - 0
     - 0.0%
     - -
     - 0.0
     - 4.0
     - -
   * - all
     - 74,473
     - 15,789
     - 21.2%
     - 8.5%
     - 194.7
     - 219.5
     - global-route stage 9,174, clock tree stage 3,438, synthesis 1,545, placement 901, global placement 698, ECO 33

The clock tree has no SLVT cell. The SRAM macros and the eight tiles are
not standard cells and are left out.

Where the share rose
--------------------

The share stayed near the synthesized one up to the clock tree and
doubled in the global-route stage:

.. list-table:: SLVT share of the top by stage
   :header-rows: 1

   * - Stage
     - Cells
     - SLVT cells
     - Share
   * - synthesis
     - 53,617
     - 4,550
     - 8.5%
   * - global placement
     - 64,064
     - 5,784
     - 9.0%
   * - placement
     - 63,538
     - 6,670
     - 10.5%
   * - clock tree
     - 67,825
     - 7,379
     - 10.9%
   * - global route
     - 72,957
     - 15,875
     - 21.8%
   * - route
     - 72,957
     - 15,875
     - 21.8%
   * - ECO
     - 74,473
     - 15,789
     - 21.2%

Between the clock tree and the global route, 7,983 cells were swapped to
SLVT and 568 away from it, and 1,297 of the stage's 5,482 new cells are
SLVT. The stage reports the function mode at SS far from met on global
routes, and the router's setup repair there sizes every cell of the design
for slack and area, not only the cells of failing paths. Its log counts
20,210 cells resized, 11,392 of them by threshold, in the first function
mode repair (123 failing endpoints). The shift-mode hold repair then added
3,476 hold buffers on scan inputs, which hang on the flops' outputs. After
them the function mode failed at 1,620 endpoints, and a second repair resized
9,699 cells, 4,225 of them by threshold. The tools note (Router) gives the
log lines. The stage's report and the ECO's read:

.. code-block:: text

   before_repair func slow setup_wns -112.2 setup_tns -10102.4 hold_wns 2.8 hold_tns 0.0
   after_repair func slow setup_wns -184.1 setup_tns -2191.9 hold_wns 20.3 hold_tns 0.0
   route func slow setup_wns -91.1 setup_tns -429.5 hold_wns 20.1 hold_tns 0.0
   after func slow setup_wns 14.6 setup_tns 0.0 hold_wns 22.1 hold_tns 0.0

The swaps did not close the stage. The function mode read -184.1 ps on the
new global routes and -91.1 ps after routing, and the ECO closed it on
extracted wires with 33 more SLVT cells. The router's log says that most
of the cells it sizes in the first repair lie on paths that met.
The units that entered that stage with almost no SLVT rose most. The
output unit went from 0.5% in synthesis to 31.0% and the fill from 1.0% to
25.4%, nearly all in that stage (932 and 1,187 cells). The clock gates of
release 1.1 are not the cause. Only 408 SLVT cells lie in the logic that
feeds a clock gate's enable, traced in the routed netlist back to flops,
macros and ports, and 2 of them in the output unit.

SLVT cells carry 194.7 uW of the 219.5 uW of standard-cell leakage at TT
(89%), from 21.2% of the cells. A ``BUFx2`` leaks 6.82 nW as SLVT, 1.32 nW
as LVT and 0.13 nW as RVT in the same table. Against the top's 297.9 mW at
the workload (release 1.1 sign-off power run) the leakage is small at TT.

What the derivative's closure should start from
-----------------------------------------------

* We would start from the release 1.1 flow with the setup repair on global
  routes limited to the cells of failing paths.
* The function mode should reach the global route near met. After the
  clock tree it is at -69.4 ps (TNS -1,426.4 ps) at SS, and the global
  routes take it to -112.2 ps, with the worst paths in ``u_rotate.u_kwb``.
* The shift-mode hold repair of that stage should come before its
  function-mode setup repair, or keep its buffers off the function nets,
  since 1,620 endpoints failed after them.
* The per-stage table of ``checks/slvt_units.py`` shows the step that makes
  a rise. ``u_rotate`` and ``u_norm`` hold 7,016 of the SLVT cells and
  83.8 uW of their leakage, and are where a saving counts most.

Not checked
-----------

* No release 1.0 build was at hand, so the rise from 14.4% is not broken
  down by unit or step. Release 1.0's 14.4% is of 92,540 cells.
* Leakage is read at TT only, from the sign-off power check's table, and
  was not summed again from the Liberty files.
* The global-route stage writes one DEF, so its setup repairs, hold repairs
  and trims are counted together. The split between the two setup repairs
  comes from the log's counts, which take threshold swaps both ways.
* The enable cones are traced through the netlist's structure, not through
  timed paths.
