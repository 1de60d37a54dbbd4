Top back end, clock tree to GDS
===============================

We took ``colmar_attn`` from its placed database through the clock tree,
global and detailed routing and a hold ECO to GDS, wrote its views and ran
its whole sign-off (``make flow-top views gds``, then ``make signoff-top``),
at commit 179ffb3 with the routed tile of the same commit. Every stage from
the tree on times SS and FF in one session, with 5% OCV and the constraints'
uncertainty. Stage slacks are by the flow's own estimate or extraction.

Clock tree
----------

The tree is built from the west-edge ``clk`` pin by the tree builder, with
two additions of ours.

* Each SRAM clock pin gets a clock latency 55 ps below the clock's before
  the tree is built, and the builder builds that difference as a lead. The
  latencies are then removed. ``sram_lead.rpt`` gives the lead by SRAM.
* The tile clock pins are balanced by the insertion delay of the tile's own
  tree, which its timing view carries (145 to 240 ps at SS).

The first tree was estimated and routed on M4 and M5. It took 15 levels and
reached the top's registers at 310 to 521 ps, and the 5% derates on that
latency cost every port path about 50 ps. The port registers then took
hold buffers, and function mode missed setup by 117.6 ps after the tree
(TNS -38,129 ps). On M6 and M7 with BUFx24 added, the same placement gave
-1.4 ps after the tree. The final floorplan, with gaps between abutting
SRAM groups, placed differently and gave -45.7 ps there.

The unbuffered ``scan_mode`` net reached the tile pins with 1.3 ns of slew,
because case analysis keeps repair off it. The tree stage now lifts the
analysis on both test enables for one repair.

The ECO stage of the tile repairs setup and hold. At the top, a setup and
slew repair on the routed database changed about 8,000 nets, and its
incremental route ended with 41,000 violations, so the top's ECO repairs
hold only.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS func SS (ps)
     - Setup WNS shift SS (ps)
     - Hold WNS FF (ps)
     - DRC
   * - clock tree
     - -45.7, -9,219
     - +142.6
     - +5.7
     - -
   * - global route
     - -150.4, -57,395
     - -
     - -
     - 567 tracks over the derated capacity, none short of real tracks
   * - detailed route
     - -77.9, -37,891
     - -28.1
     - -5.3 (-10.4 at SS)
     - 0
   * - ECO
     - -77.9, -38,043
     - -28.3
     - +5.1 (+6.2 at SS)
     - 0

The tree has 846 buffers in 12 levels for ``clk`` and 11 for ``cfg_clk``.
Repair after the tree added 2,672 hold buffers, most of them on the port
paths and the shift paths.

Flat clock figures
------------------

``make clock-tree`` reads both levels' hand-off netlists and SPEFs with the
eight tiles under ``-path`` and measures at SS:

.. code-block:: text

   PASS insertion_clk: 491.7 ps at u_fill.port_beat[914]$_DFFE_PP_/CLK over 90798 sinks, limit 650 ps
   PASS skew_clk: 86.1 ps, earliest at u_rotate.u_stage_3.u_macro/clk (405.5 ps), limit 120 ps
   FAIL sram_lead_u_rotate.u_stage_3.u_macro: 68.0 ps ahead of 428 input registers, limits 40 to 60 ps
   FAIL stage_offset_u_tile_0: worst 33.0 ps at u_bcast.g_column[0].v[21]$_DFFE_PP_/CLK against the mean of 170 capture registers (445.6 ps), limit 20 ps

Eight of the 13 SRAMs lead by 51 to 60 ps and five by 60.5 to 68.0 ps. The
lead was built at 50 ps in an earlier run and came out at 35 to 54 ps after
routing, so the spread of routing is about as wide as the window. The
broadcast stages of tiles 1 to 7 are within 20 ps of their capture
registers, and tile 0's worst stage is 33 ps early.

Open
----

* Function mode misses setup by 77.9 ps at SS. The worst paths are the
  port paths into the fill's beat register and the output skid's shift
  enable from ``out_tready``, whose hold buffers and derated clock cost
  about 100 ps, and the rotation unit's writes into the outer staging SRAM.
* Shift mode misses by 28.3 ps on the bounded crossing of the register
  port, from ``u_cfg.addr_q`` to ``u_clk.cross_rdata``, which passes in
  function mode.
* The SRAM leads and tile 0's broadcast offset above.
* The top's whole sign-off run, below.

Sign-off
--------

``make signoff-top`` on this layout, with the tile's whole run of the same
commit (SIGNOFF PASS) under ``build/signoff/attn_tile``:

.. code-block:: text

   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.068189 ns (at least 0), out_tready to u_out.entry[1][116]$_DFFE_PP_/D; 1221 of 37220 endpoints miss, by 33.15 ns in all
           fail output_setup/func/SS: -0.022896 ns (at least 0), u_out.entry[0][185]$_DFFE_PP_/QN to out_tdata[185]; 1 of 459 endpoints miss, by 0.0229 ns in all
           fail setup/shift/SS: -0.013585 ns (at least 0), u_regs.u_cfg.addr_q[3]$_DFFE_PP_/QN to u_regs.u_clk.cross_rdata[28]$_DFFE_PP_/D; 10 of 37217 endpoints miss, by 0.07366 ns in all
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 54 pins over; worst u_out.half_data[122]$_DFFE_PP_/SI 0.3825 ns (at most 0.32)
           fail port_buffers: 45 ports meet logic with no buffer or pad between: cfg_addr[10], cfg_addr[11], cfg_addr[12], cfg_addr[13], cfg_addr[14] and 40 more
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.5777 % (at most 2.5), 39 mV at u_kv_store.u_scale.u_macro (463.882, 156.72)
           fail drop/VSS: 6.2337 % (at most 2.5), 43.6 mV at u_kv_store.u_scale.u_macro (463.882, 156.336)

Lock, size, design, structure, placement, grid, crossings, equiv, coverage,
bench, parasitics, corners, LVS, macros, power and routing pass. Hold passes
in both modes at both corners. The clock check failed on clock-pin slew at TT, up to 97.2 ps on 186 of
17,017 register clock pins against 60 ps. The mutant check stays open at 25
of 30. The DRC check had read 120 of its 301 windows after 100 minutes,
when we stopped the run to free the machine, so the top's DRC result and
the checks after it were not read.

Second pass
-----------

The second pass rebuilt both levels from a clean build folder at commit
11a20b3 (the tile's routed DEF is the same as before) and changed only the
top's flow, its power grid and its IR feed points.

Causes and fixes
~~~~~~~~~~~~~~~~

* The repairs missed by more than a tenth of the period after the tree and
  left most paths alone. The repair is now set to close what it can while
  the worst paths stay missed, and to price area low.
* The router's repair buffered some 20,000 nets over and into the tiles
  against crosstalk, which no limit asks for. That is switched off, and the
  46,000 buffers that a repair on global routes had added went with it.
* Nothing was repaired between the tree and detailed routing. The
  global-route stage now repairs slew (test enables included), setup and
  hold on the global routes, and routes the changes again.
* The ECO now repairs function mode on extracted wires in rounds that are
  routed and kept only where they gain, and then both modes incrementally
  with a 10 ps hold margin.
* The port buffers, clock leaf buffers and repair buffers of the interface
  column joined no group, so the legalizer kept them out of the column, up
  to 80 um from their registers. Their wires ran 100 to 160 um, and the
  leaf clock pins there saw up to 105 ps of slew at TT. Each such cell now
  joins the column's group at the middle of its loads. Bounding the leaf
  clusters in the tree builder instead cost 35 ps of setup.
* The port buffers are kept through every repair.
* M8 and M9 carried the bump current on straps 1.6 um wide every 20 um. They
  are now 1.8 um wide, a pair every 6 um, and each bump's 16 um pad feeds
  its rail's straps under it.

.. list-table::
   :header-rows: 1

   * - Stage
     - First pass: setup func SS, TNS (ps)
     - Second pass: setup func SS, TNS (ps)
     - Second pass: hold FF (ps)
   * - clock tree
     - -45.7, -9,219
     - -32.0, -447
     - +3.2
   * - global route
     - -150.4, -57,395 (no repair)
     - -172.5 before repair, -125.7, -4,553 after
     - +6.5
   * - detailed route
     - -77.9, -37,891
     - -79.8, -1,560
     - +6.6
   * - ECO
     - -77.9, -38,043
     - +2.2, 0
     - +10.1

Shift mode meets setup by 307.9 ps at SS after the ECO. The routed top has
91,132 cells besides fill, taps and decaps, 865 clock-tree cells and 5,907
hold buffers, at 71.7% utilization with the tiles and SRAMs. Global routing
leaves 235 tracks over the derated capacity on 211 gcell edges, none short
of real tracks, and detailed routing ends with no violation.

Flat clock and timing figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-tree`` and ``make flat-timing`` on the hand-off views:

.. code-block:: text

   PASS insertion_clk: 484.3 ps at u_norm.g_lane[5].u_lane.s2_part[3][17]$_DFFE_PP_/CLK over 90798 sinks, limit 650 ps
   PASS skew_clk: 91.2 ps, earliest at u_kv_store.u_vbank_0.u_macro/clk (393.1 ps), limit 120 ps
   FAIL sram_lead_u_kv_store.u_kbank_1.u_macro: 34.9 ps ahead of 298 input registers, limits 40 to 60 ps
   FAIL sram_lead_u_rotate.u_stage_3.u_macro: 64.0 ps ahead of 428 input registers, limits 40 to 60 ps
   FAIL stage_offset_u_tile_0: worst 24.0 ps at u_bcast.g_column[0].v[29]$_DFFE_PP_/CLK against the mean of 170 capture registers (440.7 ps), limit 20 ps
   FAIL func_SS_setup_all: worst slack -17.3 ps over the flat design
   PASS func_SS_setup_broadcast: worst slack 125.5 ps, from u_bcast.g_column[0].v[23]$_DFFE_PP_/QN to u_tile_0/v_q[23]$_DFF_P_/D
   PASS func_FF_hold_all: worst slack 1.8 ps over the flat design

Seven of the 13 SRAMs lead by 40 to 60 ps. Three lead by 34.9 to 38.8 ps
and three by 63.3 to 64.0 ps. Flat hold meets at both corners in both modes,
and the stall and broadcast paths meet with 109.7 ps or more.

Clock-pin slew at TT, read by a probe of ours on the routed database and
SPEF with the TT libraries (not committed), fell from 105.3 ps on 243 pins
over 60 ps to 33.0 ps with none over.

Sign-off of the second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run`` whole on this layout, after the tile's whole run on the same
build's GDS (SIGNOFF PASS), took 49 minutes on 8 cores:

.. code-block:: text

   OPEN  rtl          0 of 1 items passed
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 9 pins over; worst rebuffer1198/A 0.3418 ns (at most 0.32), load_slew19042/A 0.3415 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 301 of the die's 1504 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   FAIL  record       20 of 21 items passed
           fail power_mw: 353.34, recorded as 133.26 (within 2.67)
   figures: ... power_mw=353.34 period_ns=0.7407 setup_slack_ns=0.003328 hold_slack_ns=0.009937 ...

Setup meets by 3.3 ps and hold by 9.9 ps over both modes and all three
corners. IR drop is 2.46% against the top's 2.5% share, with each tile's
own power (27.5 mW) counted. The first whole run of this layout had failed
the levels check, because the tile's GDS had been written again since the
tile's run judged it (the same layout, a new stamp), and without the tiles'
power it read 133.3 mW and 1.51%. That run's figures went into
``runs/signoff.csv``. The tile was then signed off again on this build's
GDS, and the top's power figure recorded again from a run of the power and
levels checks, so the record check fails only in the run above.

The RTL and mutant checks are listed as tool rows: both stop where the
check's reading of the RTL leaves two arrays whose entries are written
under separate gated clocks (``u_rotate.factor_q``,
``u_rotate.u_input.table_q``) as memory cells that it cannot model.
