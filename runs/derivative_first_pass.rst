32-lane derivative: first pass
==============================

The derivative builds the release 1.1 sources with the define ``ATTN_L32``,
which sets ``LANES`` to 32 and names the levels ``attn_tile_l32`` and
``colmar_attn_l32``. Both levels take the released constraints and flow
scripts, with their own settings where the derivative differs, and are
built in their own folders (``make flow-tile32``, ``make flow-top32`` and
the other targets with the suffix 32 or -l32). This record covers the
first synthesis, placement, routing, the ECO stage, GDS, views and the
whole sign-off of both levels, and the project's own checks. All runs are
at 4 threads.

The figures are those of the build of commit 3db033a (layout scripts and
RTL as in the later commits, which change documents, CI and the record).
The RTL is that of commit fc30fd0 and was not changed for timing.

First synthesis
---------------

Cells and flops by unit, from the synthesized netlists of both products
(flops include the clock-gated ones; the 16-lane columns are release 1.1's,
which the same sources give byte for byte):

.. list-table::
   :header-rows: 1

   * - Tile unit
     - Cells, 32 lanes
     - Flops, 32 lanes
     - Cells, 16 lanes
     - Flops, 16 lanes
   * - ``u_accum``
     - 32,729
     - 6,374
     - 21,958
     - 6,136
   * - ``u_dot``
     - 3,105
     - 361
     - 1,701
     - 227
   * - ``u_score``
     - 3,984
     - 648
     - 3,917
     - 648
   * - ``u_query``
     - 2,099
     - 1,058
     - 2,106
     - 1,059
   * - ``u_result``
     - 1,809
     - 218
     - 1,360
     - 218
   * - ``u_softmax``
     - 1,707
     - 307
     - 1,698
     - 307
   * - ``u_weight``
     - 1,414
     - 286
     - 1,433
     - 286
   * - ``u_queue``
     - 505
     - 183
     - 496
     - 183
   * - tile glue and input gate
     - 1,040
     - 298
     - 621
     - 171
   * - total
     - 48,392
     - 9,733
     - 35,290
     - 9,235

.. list-table::
   :header-rows: 1

   * - Top unit
     - Cells, 32 lanes
     - Flops, 32 lanes
     - Cells, 16 lanes
     - Flops, 16 lanes
   * - ``u_rotate``
     - 24,231
     - 6,103
     - 23,944
     - 5,977
   * - ``u_norm``
     - 13,473
     - 3,006
     - 13,485
     - 3,006
   * - ``u_fill``
     - 5,333
     - 2,274
     - 5,335
     - 2,274
   * - ``u_out``
     - 3,271
     - 1,168
     - 3,252
     - 1,168
   * - ``u_bcast``
     - 2,703
     - 1,200
     - 1,542
     - 688
   * - ``u_kv_store``
     - 1,809
     - 1,065
     - 1,820
     - 1,065
   * - ``u_feeder``
     - 1,753
     - 445
     - 1,637
     - 325
   * - ``u_regs``
     - 1,173
     - 294
     - 1,175
     - 294
   * - ``u_reset_sync`` and top glue
     - 1,748
     - 6
     - 1,448
     - 6
   * - total
     - 55,494
     - 15,561
     - 53,638
     - 14,803

The tile grows by 13,100 cells, 10,800 of them in the accumulator, whose
32 lanes each keep a ring of four 46-bit words in place of 16 lanes of
eight, and 1,400 in the wider adder tree of the dot product. Its flops grow
by only 498. The top grows by 1,860 cells, most of them in the broadcast
stages (128 bits of K and V a column in place of 64) and the feeder.
Synthesis's layout estimate gave +10 ps at the tile and -27 ps at the top
(released levels: +9 and -44 ps).

Placement
---------

Placed timing at SS with scan flops, clock gates, 5% OCV and the
specification's uncertainty, worst setup slack to the registers of each
unit (router's estimate on placement parasitics; the tile repairs setup to
45 ps, the top to 0):

.. list-table::
   :header-rows: 1

   * - Tile unit
     - 32 lanes (ps)
     - 16 lanes (ps)
     - Loop or path
   * - ``u_dot``
     - +59.5
     - +62.3
     - adder tree, one level deeper
   * - ``u_score``
     - +63.1
     - +61.9
     - dot-product sum and scale
   * - ``u_softmax``
     - +75.5
     - +62.4
     - FP32 softmax sum with its 2^-d scaling
   * - ``u_accum``
     - +64.4
     - +60.6
     - accumulator shift and add
   * - ``u_weight``
     - +67.3
     - +60.3
     - integer maximum and weight
   * - ``u_result``
     - +68.7
     - +65.2
     -
   * - whole tile
     - +59.5
     - +60.3
     -

Every state loop now closes over 4 cycles in place of 8, but each of its
stages is the same register-to-register step as at 16 lanes, so the loops
gained no logic depth. The top placed at -35.7 ps (worst in the quantizer
lane of the rotation unit, ``recip_s1`` to ``prod``, whose RTL is the same
at both lane counts), within the 37 ps (5% of the period) that the first
pass allows; a first top placement of the same RTL on the earlier tile
views had +1.2 ps, in the fill. The broadcast stages placed at +78.1 ps and
the feeder at +47.8 ps. No RTL change was needed for placed timing.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - 32 lanes
     - 16 lanes (release 1.1)
   * - tile outline
     - 114.10 x 102.06 um (11,645 um2)
     - 104.00 x 87.48 um (9,098 um2)
   * - tile utilization after the scan swap
     - 0.680
     - 0.680
   * - die
     - 528.61 x 330.48 um (174,694 um2), 1.60:1
     - 488.21 x 305.37 um (149,088 um2), 1.60:1
   * - spine (between the tile rows)
     - 124.2 um
     - 128.3 um
   * - tile channels
     - 9.98 to 10.03 um (limit 12)
     - 10.00 um
   * - bumps (50 um pitch)
     - 11 x 7, centred, first at (14.3, 15.2) um
     - 10 x 6, first at (25, 25) um

The tile is sized by the released rule (68% of its cells and their scan
twins) and shaped so that, with the released interface column, channels
and spine rule, the die comes to 1.6:1. The plan's estimate was 118 x 106
um; the first synthesis gave 6,895 um2 of cells, 4% under the estimate.

The spine cut table of the routed build, nets with pins on both sides of
each cut after placement against the free tracks (limit 60%):

.. list-table::
   :header-rows: 1

   * - Cut (x)
     - Nets
     - Free tracks
     - Used
   * - east edge of the interface column (41.1 um)
     - 3,082
     - 7,098
     - 43%
   * - ``u_stage_0`` (121.4 um)
     - 1,653
     - 3,496
     - 47%
   * - ``u_stage_1`` (148.1 um)
     - 1,865
     - 3,496
     - 53%
   * - ``u_stage_2`` (262.6 um)
     - 1,931
     - 3,496
     - 55%
   * - ``u_stage_3`` (289.3 um)
     - 1,655
     - 3,496
     - 47%
   * - ``u_kbank_0`` (307.1 um)
     - 1,690
     - 3,496
     - 48%
   * - ``u_vbank_0`` (333.9 um)
     - 1,370
     - 3,496
     - 39%
   * - ``u_kbank_1`` (351.7 um)
     - 1,314
     - 3,496
     - 38%
   * - ``u_vbank_1`` (378.4 um)
     - 1,533
     - 3,496
     - 44%
   * - ``u_kbank_2`` (427.9 um)
     - 1,262
     - 3,496
     - 36%
   * - ``u_vbank_2`` (454.7 um)
     - 685
     - 3,496
     - 20%
   * - ``u_kbank_3`` (472.5 um)
     - 628
     - 3,496
     - 18%
   * - ``u_vbank_3`` (499.2 um)
     - 149
     - 3,496
     - 4%

The busiest cut is at ``u_stage_2``, 55%, where the broadcast of the
second tile column (about 300 bits) and the rotation unit's SRAM data
cross. Global route ends with 146 gcell edges 150 tracks over the derated
capacity and none short of real tracks (70 of them in the spine), as the
released top does (372 edges, 376 tracks), and detailed routing closes.

.. image:: ../doc/img/top32_placement.png

.. image:: ../doc/img/top32_congestion.png

Scan
----

The tile keeps ten chains (973 or 974 flops, 9,733 flops in all), so the
scan ports of both products are the same. The top's own 15,561 flops go
into 20 chains: one of 125 on ``cfg_clk`` and 19 of 812 or 813 on ``clk``
(release 1.1: 773 at most). ``make scan-shift-tile32`` and
``scan-shift-top32`` shift a pattern through all 10 and all 100 chains of
the placed netlists.

Routing and ECO
---------------

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing, SS setup / FF hold)
     - Tile, 32 lanes (ps)
     - Top, 32 lanes (ps)
   * - placement
     - +59.5 / -
     - -35.7 / -
   * - clock tree
     - +37.7 / +8.0
     - -84.1 / -2.2
   * - global route, after repair
     - +35.3 / -
     - -197.1 / -13.6
   * - detailed route
     - -
     - -94.4 / -4.2
   * - ECO
     - +45.3 / +8.0
     - +3.0 / +10.0

The top follows the released pattern, in which the global-route repairs
end far short and the ECO closes on extracted wires (release 1.1: -184.1
ps at global route, +14.6 ps after the ECO).

Two faults of the first build were fixed in the flow before the build
recorded here:

* The tile's sign-off failed slew at SS on 18 pins (384 ps against 320):
  an INVx1 rebuffer of ``scan_en`` drove eleven inverters, which the ECO's
  repairs had not seen because case analysis holds ``scan_en`` at 0. The
  tile's ECO now repairs the enables with the case analysis lifted, as the
  top's does, on levels that set it. Worst slew is now 221.8 ps.
* Three SRAM leads fell to 1.3 to 3.9 ps, and ``u_stage_0`` to 11.4 ps:
  the lead trim on global routes moved their clock pins to the clock
  gate's own net for a longer lead, and the move made them 30 to 40 ps
  shorter. Such a move is now taken back. All 13 leads then lie at 42.6
  to 57.2 ps.

The released levels take neither path (the tile sets no test-enable repair
and the top's trim made no such move), and a rebuild of release 1.1 with
these scripts gives its routed DEFs, views, netlists and delivered SDCs
byte for byte. That build's sign-off with the release bars, run through a
link inside the project, gave::

  SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  record       23 of 23 items passed
  SIGNOFF PASS colmar_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +15.5 ps, hold +10.3 ps and 297.92 mW as released, and every
own check passed. Its first ``make release``, with the build folder outside
the project, had failed the top's levels and record checks, since the
sign-off command then found no tile run on that GDS.

Sign-off
--------

``attn_tile_l32``: SIGNOFF PASS, 27 checks (``make signoff-tile32`` with
``--record``), with the lines::

  PASS  electrical   13 of 13 items passed
  PASS  slack        30 of 30 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS attn_tile_l32: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

* setup +53.6 ps, hold +7.5 ps (FF), worst slew 221.8 ps at SS
* power 27.04 mW at TT on the 32-lane workload
* static drop 0.368% (VDD) and 0.345% (VSS) against the tile's 0.5%, on the
  released tile grid, which needed no change
* clock pin slew 34.4 ps at TT, port skew 9.0 ps at SS

``colmar_attn_l32``: SIGNOFF FAIL on one check, 28 passed (``make
signoff-top32`` with ``--record``)::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 71.331 ps (at most 60), u_out.half_data[63]$_DFF_P_/CLK; 4 of 15561 pins over
  PASS  levels       1 of 1 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF FAIL colmar_attn_l32 (not signed off): 28 passed; failed: clocks

* setup +2.7 ps (``kv_tdata[10]`` to the fill's port beat), hold +9.5 ps
  (FF), worst slew 283.8 ps at SS, port skew 35.9 ps against 37.0 ps
* power 304.2 mW at TT on the workload, each tile counted with its own
  27.04 mW
* static drop 1.49% (VDD) and 1.48% (VSS) against the top's 2.5%, with
  the released straps and the 11 by 7 bumps
* goals: ``bench_token_cycles`` 4, ``bench_unstalled_token_cycles`` 4,
  ``bench_lanes`` 32, ``bench_rotation_cycles`` 763
* 55,473 synthesized cells by the sign-off count, 84,731 placed

The clock slew miss stands in pending with its cause.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset (``make reset-x-l32``)
     - pass
   * - scan shift, tile and top
     - pass, 10 and 100 chains
   * - equivalence, both levels after routing
     - EQUIVALENT (exit 0)
   * - flat timing, SS and FF, both modes
     - 28 of 28 pass: setup +1.7 ps, hold +0.8 ps (FF) over the flat
       design; stall paths setup +242.9 ps, hold +39.4 ps; broadcast paths
       setup +111.8 ps, hold +47.3 ps; 93,438 register clock pins clocked
   * - flat insertion and skew
     - 540.9 ps (limit 650), skew 96.1 ps (limit 120); ``cfg_clk`` 187.6
       and 23.0 ps
   * - SRAM leads
     - 13 of 13 inside 40 to 60 ps (42.6 to 57.2 ps)
   * - stage offsets
     - **fail**: tiles 1, 2, 3, 4, 6 and 7 at -22.2 to -32.6 ps against 20
       ps; tiles 0 and 5 at +11.7 and -17.7 ps
   * - SLVT share
     - 10.1% in the tile, 28.2% at the top (limit 32%)
   * - utilization and channels
     - 0.680, channels 9.98 to 10.03 um

The stage offsets fail because a broadcast column now holds 298 stage
registers (170 at 16 lanes) over a 114 um tile edge. The stage trim sets
each leaf net's mean offset, and the registers that fail are a leaf's
outliers (``vscale`` and ``stall_pins`` bits on leaves shared with other
stages), 22 to 33 ps early against the mean arrival at the tile's capture
registers. The closure needs the stage registers' leaves clustered by
column and the trim held to a leaf's earliest register, not its mean.

Not run or not met
------------------

* The stage offsets above, listed in pending.
* The top's clock check: 4 clock pins of one leaf net of the output unit's
  gated clock (a BUFx12f driving 24 flops spread along the interface
  column) at 71.3 ps against 60 ps at TT, listed in pending.
* Stall injection at 32 lanes (``make stall-injection-l32`` and
  ``stall-injection-netlist-l32``, the latter on the hand-off netlists of
  this build): seeds 1 to 3 bit-exact on both, 768 of 768 tokens in and
  fed, ``unstalled_token_cycles`` 4.000. Seed 2 fails the bench's own
  check of how much was injected (writeback refused at most 46 cycles in a
  row against 100), on the RTL and the netlists alike::

    stall_injection: tokens in 768, fed 768, expected 768
    stall_injection: KV source idle 1022 cycles, KV refused 2505, output refused 1936 (at most 643 in a row), writeback refused 100 (at most 46 in a row), stalled 2391
    BENCH FAIL stall_injection: too little injected, KV source idle 1022 cycles, output and writeback refused at most 643 and 46 cycles in a row (at 5619.000 ns)
