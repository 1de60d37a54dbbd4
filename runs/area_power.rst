Area and power of the top, release 1.1
======================================

Release 1.0 signs off with a top whose own logic is 73,482 cells by the
sign-off command's count, against the requirements' estimate of 28,000, and
with a static drop of 2.45% (VDD) against the top's 2.5% share. We read the
released routed database by unit before changing any RTL, found what the
schedule does not use, and took the changes below, each with its estimate
made before its RTL was written.

Where the area and power were
-----------------------------

The release 1.0 layouts were rebuilt from commit 4a57a02 on this machine
(``make flow views gds``, 4 threads; the tile's ECO DEF is the same file in
every later build). The table is ``make unit-table`` on that build, with the
instance table of the top's sign-off power check (``--only power,ir``, TT,
the bench's ``workload`` run, function mode). Cells count every placed cell
but fill, decap and taps. Layout cells (repair, hold, clock and port
buffers) sit at the top of the hierarchy and have rows of their own. The
SRAM macros' own figure is their Liberty power; the sign-off total adds the
requirements' estimate of 37 mW for them and the tiles' 8 x 27.75 mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Power (mW)
   * - ``u_rotate``
     - 25,113
     - 5,988
     - 4,255.9
     - 6.59
   * - ``u_norm``
     - 17,261
     - 3,006
     - 2,609.4
     - 5.12
   * - ``u_fill``
     - 11,974
     - 4,477
     - 2,397.3
     - 8.35
   * - ``u_out``
     - 3,977
     - 1,168
     - 679.3
     - 1.99
   * - ``u_kv_store`` (without macros)
     - 3,942
     - 1,065
     - 658.8
     - 2.06
   * - ``u_feeder``
     - 2,087
     - 325
     - 297.1
     - 0.94
   * - ``u_bcast``
     - 1,352
     - 688
     - 327.6
     - 1.63
   * - ``u_regs``, ``u_reset_sync``, top glue
     - 5,273
     - 300
     - 400.3
     - 1.19
   * - repair, hold and port buffers
     - 20,543
     - 0
     - 1,855.9
     - 5.43
   * - clock tree
     - 1,018
     - 0
     - 209.8
     - 13.63
   * - SRAM macros (13)
     - 13
     - 0
     - 17,204.9
     - 49.44
   * - sign-off total with tiles and estimates
     -
     - 17,017
     -
     - 355.4

Three facts decided the changes:

* The SRAM macros' Liberty charges 1.345 pJ on every clock edge whether the
  macro is accessed or not, 3.63 mW a macro, 47 mW in all. A K or V bank is
  accessed in fewer than half of the cycles (a read one cycle in four and
  the fill's writes), the scale SRAM in about a third, and the staging
  SRAMs only while a step's rotations run (763 cycles of a step of at least
  1,175).
* Of the 17,017 flops, most load under an enable, and ASAP7 has no enable
  flop, so each costs a hold multiplexer, and each toggles its clock pin in
  every cycle. The normalizer's 3,006 flops work about 128 cycles a step,
  the SRAM read-capture flops one cycle after a read.
* The fill path holds a 512-bit beat in five places: two port buffer
  entries, two beat copies and eight two-word bank write queues
  (4,300 data flops), for a stream whose banks are free three cycles in
  four.

Changes
-------

Each change names this table as its reason. None changes a port, a beat
layout, a register, a clock, the function or a throughput figure.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Estimate before the RTL
     - Synthesis of the top, cells
   * - 6e1d9c0
     - SRAM wrappers: read-capture registers behind a clock gate
     - 13 x 128 hold multiplexers
     - 73,503 to 69,283
   * - 9cf52bd
     - fill: bank words written straight from two beat entries, the eight
       bank queues dropped, entries behind clock gates; 0.75 beats a cycle
       kept
     - about 4,500 cells and 2,200 flops
     - 69,283 to 60,830 (alone)
   * - c8eed4c, 7df4b1b
     - normalizer lanes and divider, output unit's internal registers
       behind clock gates
     - about 2,000 hold multiplexers, and the normalizer's clock power
     - 69,283 to 64,389 (alone)
   * - 7946e95, d3e1db2
     - rotation unit and quantizers: remaining enabled groups behind clock
       gates, two registers narrowed to the widths the values reach
     - a few hundred cells
     - 69,283 to 68,862 (alone)
   * - d350915
     - feeder's register groups behind clock gates
     - about 200 cells
     - 69,283 to 68,828 (alone)
   * - 47a3e99
     - SRAM wrappers: each macro's clock behind a clock gate enabled by its
       access
     - about 25 mW of the macros' 47 mW
     - no change in cells (13 clock gates)

The rejected candidate was the normalizer product in one stage (stage 2
dropped): it saved a further 900 flops but missed the clock by 59 ps in
the synthesis estimate. The staging SRAMs keep their four 32-bit slots,
because their word layout fixes the SRAM count, and the rotation unit's
transform levels already had the widths that the butterfly reaches.

Release 1.1 by unit
-------------------

The same table on the release 1.1 candidate build (commit eae97f9, 4
threads), with the instance table of its sign-off power run. Its layouts
are those of the clean release build: its routed DEFs of both levels are
byte-identical to this build's.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Power (mW)
     - Power in 1.0 (mW)
   * - ``u_rotate``
     - 23,264
     - 5,977
     - 4,096.9
     - 4.57
     - 6.59
   * - ``u_norm``
     - 13,282
     - 3,006
     - 2,274.7
     - 0.94
     - 5.12
   * - ``u_fill``
     - 5,176
     - 2,274
     - 1,124.2
     - 3.16
     - 8.35
   * - ``u_out``
     - 3,178
     - 1,168
     - 597.3
     - 0.57
     - 1.99
   * - ``u_kv_store`` (without macros)
     - 1,521
     - 1,065
     - 461.4
     - 0.67
     - 2.06
   * - ``u_feeder``
     - 1,563
     - 325
     - 263.6
     - 0.79
     - 0.94
   * - ``u_bcast``
     - 1,403
     - 688
     - 323.7
     - 1.79
     - 1.63
   * - ``u_regs``, ``u_reset_sync``, top glue
     - 2,520
     - 300
     - 279.8
     - 0.99
     - 1.19
   * - repair, hold and port buffers
     - 21,541
     - 0
     - 1,882.4
     - 4.98
     - 5.43
   * - clock tree
     - 1,019
     - 0
     - 201.3
     - 7.54
     - 13.63
   * - SRAM macros (13)
     - 13
     - 0
     - 17,204.9
     - 12.91
     - 49.44
   * - sign-off total with tiles and estimates
     -
     - 14,803
     -
     - 297.9
     - 355.4

Most of the power came from three places. The SRAM macros fell from 49.4 to
12.9 mW of Liberty power, since each is now clocked only when accessed. The
normalizer fell from 5.1 to 0.9 mW, idle but for about 128 cycles a
step. The clock tree fell from 13.6 to 7.5 mW, since most of its leaves
now sit behind clock gates. The fill path lost 2,200 flops and 5.2 of its
8.4 mW.

Static drop
-----------

The lower power took the drop at the north tiles only from 2.45% to 2.42%
(VDD) in a trial build, because the tiles draw most of the current there
(8 x 27.75 mW against the top's own 40 mW of logic). Each tile takes its
current from the top's M7 straps through their crossings with its M6 pins,
and M7 had a VSS and VDD pair only every 10.8 um, 0.288 um wide. With a
pair every 5.4 um the same trial read 1.83% (VDD) and 1.74% (VSS), with
routing still clean and setup after the ECO at +15.1 ps. The bump plan is
that of release 1.0.

Aims
----

.. list-table::
   :header-rows: 1

   * - Aim
     - Release 1.0
     - Release 1.1
     - Result
   * - top own cells (sign-off's count) at most 61,500
     - 73,482
     - 53,617
     - met, 19,865 fewer
   * - total power at the workload at most 337.6 mW
     - 355.4 mW
     - 297.9 mW
     - met, 16.2% lower
   * - static drop at most 2.35% on both rails
     - 2.45% / 2.34%
     - 1.83% / 1.74%
     - met

What went unchecked here: the power figures rest on activity from a run
without cell delays, so glitch power is left out, and the SRAM and tile
figures on Liberty and the estimates of the specification, as the sign-off
command notes.

Release run
-----------

``make release`` from a clean clone of commit a823d00, with an empty HOME
and an empty build folder, took 66 minutes (3,961 s), its first 25 beside
another whole run that we then stopped. Its routed DEFs of both levels are
byte-identical to those of the build above. Lines of the top's report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 428 s
   FAIL  electrical   11 of 13 items passed, 420 s
           fail slew/func/SS: 39 pins over; worst load_slew32959/A 0.3742 ns (at most 0.32), u_feeder.tag2_kbeat[1]$_DFF_P_/SE 0.3736 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed, 1651 s
   PASS  ir           2 of 2 items passed, 1366 s
   PASS  mutants      2 of 2 items passed, 2623 s
   PASS  drc          3 of 3 items passed, 2969 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL colmar_attn (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's run gave ``SIGNOFF PASS attn_tile: 27 passed``, and every own
check passed (clock tree 25 items, flat timing 24 of 24, scan shift at both
levels, reset from an unknown start, SLVT share, floorplan figures).

Every failing pin hangs on a ``scan_en`` branch, mostly the feeder's scan
flops and the clock gates that release 1.1 added. The flow repairs slew
with the case analysis on ``scan_en`` lifted, but its last repair and
check after the final route read function mode with ``scan_en`` held at 0,
where they count no pin over the limit. Timed on the routed database with
the case analysis lifted, the same layout shows 42 pins up to 380 ps. The
next step is a slew repair of the test enables on extracted wires in the
ECO stage, with the case analysis lifted, before its last route.

Test-enable repair and second release run
-----------------------------------------

Commit 297a462 adds a step to the top's ECO after its last rounds of
repair: the layout is extracted, the case analysis on ``scan_en`` and
``scan_mode`` is lifted, and slew is repaired with the level's 10% margin,
with every other cell locked, then routed incrementally. On the build of
eae97f9's layouts it found the same 42 pins (worst ``load_slew32959/A``
380.0 ps, a BUFx2 rebuffer of the setup repair driving 30 of the feeder's
scan enables), inserted 6 buffers in 6 nets and routed them with no
violation. The ECO's own report then lists no pin over the limit with the
case analysis lifted, and its setup and hold figures did not move (+14.6 ps
at SS, +10.5 ps at FF, flow). ``signoff run --only electrical,slack,clocks``
on that build passed all three with setup +15.5 ps and hold +10.3 ps.

``make release`` from a clean clone of commit 297a462, with an empty HOME
and an empty build folder, took 56 minutes (3,333 s), part of it beside
trial layouts and partial sign-off runs of 4 threads. Lines of the top's report:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 335 s
   PASS  slack        36 of 36 items passed, 338 s
   PASS  power        4 of 4 items passed, 553 s
   PASS  ir           2 of 2 items passed, 920 s
   PASS  clocks       16 of 16 items passed, 1325 s
   PASS  mutants      2 of 2 items passed, 2393 s
   PASS  drc          3 of 3 items passed, 2658 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... synth_cells=53617 ... power_mw=297.92 period_ns=0.7407 setup_slack_ns=0.015506 hold_slack_ns=0.010276 ...
   SIGNOFF PASS colmar_attn: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's run gave ``SIGNOFF PASS attn_tile: 27 passed``. Electrical
reads 0 pins over at every corner in both modes, the worst slew 281.7 ps at
SS on ``u_fill.g_entry[0].data[32]$_DFF_P_/SE``. Every own check passed,
with the figures of the a823d00 run: clock tree (insertion 500.0 ps, skew
68.5 ps, SRAM leads 40.2 to 51.9 ps, stage offsets within 18.8 ps), flat
timing 24 of 24 (setup +14.6 ps, hold +8.1 ps), scan shift at both levels,
reset from an unknown start, SLVT share (tile 9.2%, top 21.2%), floorplan
figures. The top has 74,473 placed cells, 6 more than the a823d00 build.
Stall injection with seeds 1, 2 and 3 on the RTL and on this build's
netlists: each bit-exact, 768 of 768 tokens, 8.000 unstalled cycles a token.

``make signoff`` (without the release bars) from a clean clone of commit
f2b26fe, whose layouts are those of 297a462 (it changes only the flat
timing check and documents), with an empty HOME and an empty build folder,
took 61 minutes and gave ``SIGNOFF PASS attn_tile: 27 passed`` and
``SIGNOFF PASS colmar_attn: 29 passed``, record 23 of 23 with the same
figures, and every own check passed (flat timing 28 of 28 with the new
clock count).

Lead trial
----------

A trial on a copy of the 297a462 build (its top from the floorplan on,
4 threads, not committed to the main line) took up design review rows V1
and V2: the lead trim first resizes the SRAM's own clock gate (nine sizes
in three threshold flavours, each leaving the gate's loads at most 45 ps
of slew at SS), where every sink below the gate is that SRAM's clock pin,
and the shift of the trim on global routes is 10 ps for the KV store and 0
for the staging SRAMs. Figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build (297a462)
     - Trial
   * - SRAM leads, routed ECO
     - 40.2 to 51.9 ps
     - 46.3 to 55.3 ps
   * - trims on global routes
     - 7 lead buffers
     - 6 gate resizes, no lead buffer
   * - trims in the ECO
     - 1 step past a gate, 1 pin buffer, 2 lead-buffer resizes
     - 1 gate resize (scale SRAM 61.4 to 50.4 ps)
   * - setup at SS / hold at FF, sign-off
     - +15.5 / +10.3 ps
     - +10.3 / +9.0 ps
   * - worst stage offset (tile 7)
     - 18.8 ps
     - 20.0 ps, over the plan's 20 ps (clock-tree check FAIL)

The figures are the second trial's. A first trial with the group shifts
alone trimmed the scale SRAM in the ECO with a pin buffer (60.3 ps to
40.1 ps, routed to 37.5 ps, outside the window); the gate resize of the
second trial steps by 1 to 10 ps and centres every lead. The worst setup paths of the trial are the same port
paths (``kv_tdata`` to ``u_fill.port_beat``) as in the release build, and
tile 7's worst stage register is the same (``u_bcast.g_column[3].v[33]``):
both moved with the new layout, not with the leads. The trial is not in
the release, since it misses the stage plan and gives up 5 ps of setup;
rows V1 and V2 stay open with its figures.

A third trial on a copy of the 297a462 build kept the trim on global routes
as released and let the ECO alone resize the gates. The layout up to the
route stayed as released (the same leads on the routed layout), setup read
+15.0 ps and hold +10.5 ps in the flow, and stage offsets stayed within
18.8 ps. The ECO resized five gates (scale SRAM 38.6 to 46.0 ps estimated,
``u_kbank_3`` 43.0 to 45.5 ps, ``u_vbank_2`` and ``u_vbank_3`` to 42.4 and
50.1 ps), but once routed those leads read 4 to 10 ps lower (scale SRAM
41.8 ps, ``u_kbank_3`` 35.3 ps, outside the window; clock-tree check FAIL),
since a resized gate's pins and wires change after the estimate. Its
sign-off run was stopped unread.
