Colmar-ATTN floorplan
=====================

The tile ``attn_tile`` is hardened once and placed eight times at the top.
Its pins all lie on one edge, so that both tile rows can face the SRAM spine
that runs east to west between them. The top ``colmar_attn`` adds the spine,
a 40 um interface column on the west edge and the power grid up to M9. All
sizes below follow from the synthesized netlists and are worked out again by
the floorplan scripts at every run. The figures are those of one run, whose
netlists are given under Results.

.. image:: img/top_placement.png

Tile
----

Outline
~~~~~~~

The outline is sized for 68% utilization of the synthesized cells and their
scan twins. Every ``DFFHQNx1`` (1.080 x 0.270 um) becomes an ``SDFHx1``
(1.350 x 0.270 um), so each flop grows by 0.073 um2. The core is 101.9 by
85.3 um in aspect, wider than tall, so that the pin edge, which faces the
spine, is the long one and the top reaches about 1.6:1 (see Die below). The
core is rounded to whole rows and sites.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesized cells, flops
     - 35,290, 9,235
   * - synthesized cell area
     - 5,232.6 um2
   * - scan growth, 9,235 x 0.073
     - 673.2 um2
   * - core for 68%
     - 8,685.0 um2, rounded to 316 rows of 1,886 sites (101.84 x 85.32 um, 8,689.3 um2)
   * - core margin
     - 1.08 um (four rows) on every side
   * - die
     - 104.00 x 87.48 um (9,098 um2, limit 9,150 um2)

The tile routes on M2 to M5 and leaves M1 to the cell pins. The clock is
estimated on M5, because the platform's clock wire figure is for a far
thinner layer than the tree will use.

Pins
~~~~

All 353 signal pins lie on the south edge on M5, in bit order within each
group. The clock pin sits at the centre of the edge. The result group is at
the west end, because the normalizer stands at the west end of the spine and
the result bus then runs west without crossing the broadcast field. The K
field lies west of the clock and the V field east of it. Both tile rows see
the same x order, since the south row is mirrored about the x axis only, so
the broadcast stage of a tile column drives the north and the south tile
straight across the spine.

.. list-table::
   :header-rows: 1

   * - Stretch, west to east
     - Pins
   * - 2.0 to 47.7 um, pitch 0.22 um
     - ``res_data``, ``res_valid``, ``res_last``, ``stall``, ``rst_n``, scan ports, K framing and ``bc_qload``, ``bc_kscale``, ``bc_k``
   * - 49.7 um
     - ``clk``
   * - 51.7 to 97.4 um, pitch 0.32 um
     - ``bc_v``, ``bc_vscale``, ``bc_vvalid``, ``bc_vlast``

Power and taps
~~~~~~~~~~~~~~

* M1 and M2 rails of 0.018 um on every row boundary.
* M5 straps of 0.12 um and M6 straps of 0.288 um, a pair every 5.4 um.
* The M6 straps are the tile's supply pins, which the top reaches from M7.
* Tap cells every 25 um in each row, and a tap cell as the end cap of each
  row piece, so that no cell is farther than 30 um from a tap.

Scan
~~~~

The scan swap follows the floorplan, and the chains are stitched by
location after the first global placement. All flops of the tile are in
``clk`` on the rising edge, so the ten chains are one group cut into ten
vertical strips. Each chain runs north up the west half of its strip and
back down the east half, so that both of its ends lie near the scan ports.
The chains hold 923 or 924 flops. ASAP7's ``SDFH`` has only ``QN``, so every
chain inverts at each flop. With 9,235 flops the tile is 8% short of the
10,000 that ten chains can hold.

Top
---

Die
~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core width: column, four tiles, three channels
     - 40 + 4 x 104.00 + 3 x 10 = 486.02 um, 486.05 um on the site grid
   * - die width
     - 488.21 um
   * - die height at 1.6:1
     - 305.37 um (1,123 rows)
   * - die area
     - 149,088 um2 (limit 151,000 um2)
   * - spine height: core height less two tiles
     - 128.25 um, above the least of 96 um that the SRAMs and strips need
   * - SRAM row
     - 84 um tall, centred, with a strip of 22.1 um above and below

The die reaches 1.6:1 from the tile's shape. A first attempt kept the tile
at 99.36 x 91.53 um and took 1.6:1 from a shorter die: the spine was then
108.5 um tall, the cuts at ``u_stage_1``, ``u_stage_2`` and ``u_vbank_1``
reached 75%, 73% and 67%, and global route left 6,728 tracks of overflow in
the spine. The second attempt widens the tile to 104.00 x 87.48 um at the
same area and utilization, which keeps the spine 128 um tall and makes it
18 um longer. Its busiest cut is 54.6% of the M6 tracks (54.2% at 1.5:1),
and it routes with no violation (top closure record).

The north row is placed R0 at the core's north edge and the south row MX at
its south edge, so every tile's pins face the spine. The channels between
tiles are 10 um (9.98 to 10.03 um after the site grid), under the limit of
12 um. A 2 um keep-out around every macro leaves 6 um of rows in each
channel for the broadcast stage and buffers.

Spine
~~~~~

West to east the spine holds the normalizer and output path, the staging
banks ``u_stage_0`` and ``u_stage_1``, the rotation unit, the staging banks
``u_stage_2`` and ``u_stage_3``, the pairs of ``u_kbank_b`` and
``u_vbank_b`` for b = 0 and 1, the feeder, the pairs for b = 2 and 3, and
``u_scale``. An SRAM has its pins on its west edge. In each K and V pair the
west SRAM is mirrored (MY), so that both pin fields face a 10 um channel that
also holds the capture flops.

The staging banks face the rotation unit instead. Both west of it are
mirrored and both east of it are upright, with a 10 um channel between the
two of each group. The inner bank of a group then faces the rotation unit,
and only the outer bank's 268 nets cross an SRAM, where M6 is the only
east-west layer. When each staging group faced its own channel, the cut at
``u_stage_1`` reached 56% and global route left 117 tracks of overflow in
the spine. Neighbouring SRAMs without pins between them stand back to back,
1.08 um apart, because their edge obstructions on M4 broke the spacing rule
when they abutted.

The spine is 427.5 um long. The SRAMs take 209.0 um, the seven pin
channels 70 um and the gaps between SRAM groups 10.8 um. Each of the three
logic gaps gets 14 um, and the 95.0 um left over is shared by the cell area of the units in each gap.

.. list-table::
   :header-rows: 1

   * - Gap
     - Cell area
     - Width
   * - ``u_norm``, ``u_out``
     - 3,053 um2
     - 54.1 um
   * - ``u_rotate`` without its SRAMs
     - 3,856 um2
     - 64.7 um
   * - ``u_feeder``, ``u_stall``, ``u_bcast``
     - 565 um2
     - 21.4 um

Placement blockages
~~~~~~~~~~~~~~~~~~~

Two kinds of partial blockage steer global placement, and are removed
before detailed placement, because the taps and end caps under them would
fail the placement check.

* The rows at both ends of every pin channel, 6 um deep and 2 um wider than
  the channel on each side, take at most 50% cells. Every pin net of a
  channel leaves it at one of its ends.
* The spine's north strip, from the interface column to the east end of
  ``u_stage_1`` and from 2 um above the SRAMs to the north tile row, takes
  at most 30% cells. The fill's beat data leaves the column north of the
  spine and can turn east only below the tile row, which obstructs M1 to
  M6, and the rotation unit's wires to ``u_stage_0`` use the same strip.

Interface column and pins
~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets leave 320 to 420 ps to the first register, which is not
enough to cross the spine. We therefore hold the registers next to the
stream and register ports in the interface column, together with the gates
between them and the ports and one gate behind or ahead of each (8,333
cells). In a run with the registers alone, each of them crossed the column's
edge twice, and 6,010 nets crossed it where 2,482 did with the gates.

The column is a region that only its group's cells may use. The port
buffers, the clock tree's leaf buffers and the repairs' buffers join no
group on their own, so the legalizer put them just east of the column, up
to 80 um from the registers that they drive. Their wires then ran 100 to
160 um, the leaf clock pins there saw up to 105 ps of slew at TT, and the
output paths lost 40 to 50 ps. Every stage from the clock tree on now adds
each new cell whose loads are all members or ports to the group, at the
middle of its loads, before legalizing. The column holds 13% of cells by
area after the tree, so there is room.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and stretch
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
   * - ``cfg_*``, ``scan_en``, ``scan_mode``, scan ports of chains 0 to 19
     - south, inside the interface column
     - M5
   * - scan ports of the chains of tile h
     - north edge over tiles 0 to 3, south edge over tiles 4 to 7
     - M5

The tile chains' ports stand over their own tile, so that their wires cross
the tile on M7. From the interface column they ran up to 480 um along the
spine, and the functional scan output budget failed by 295 ps.

Power
~~~~~

* M1 and M2 rails, and M5 and M6 straps as in the tile, over the spine,
  the column and the channels.
* M7 straps of 0.288 um, a VSS and VDD pair every 5.4 um. M6 and M8 both
  run east to west, so M7 carries the grid between them. Each tile draws
  about 40 mA through the crossings of these straps with its M6 pins, and
  with a pair every 10.8 um (release 1.0) the drop at the top row of tiles
  was 2.42% on VDD. Twice as many straps took it to 1.83% in a trial build,
  with routing still clean.
* M8 and M9 straps of 1.8 um, a VSS and VDD pair every 6 um over the whole
  die, 1.0 um apart as their length needs. The top's supply pins are on M9.
  At a pair every 20 um with 1.6 um straps the drop was 5.6% on VDD and 7.0%
  on VSS, against the top's 2.5% share, because M8 and M9 carry the bump
  current across the die and their sheet resistance set the drop. Filled to
  60%, with straps under the rule's maximum width of 2 um, the same layout
  dropped 2.46%.
* The chip feeds each rail from its own bumps on a 50 um checkerboard, the
  first VDD bump at (25, 25) um. Each 16 um pad lies over two or three M9
  straps of its rail, which the IR analysis feeds at points 2 um apart along
  the pad.
* A macro grid joins each tile's M6 pins to the M7 straps above it, and one
  joins each SRAM's M4 supply pins to the M5 straps across it.
* The vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um and those from
  M8 to M9 one of 0.114 um, which the rule deck needs.

Scan
~~~~

The top's own chains are cut into horizontal bands that start and end at
the interface column, because their ports are there. Chain 0 holds the 125
``cfg_clk`` flops, as the constraints expect, and chains 1 to 19 share the
16,892 ``clk`` flops, 889 or 890 each. No chain ends on the first stage of a
synchronizer.

Spine cuts
~~~~~~~~~~

Over an SRAM, M6 is the only east-west layer: 1,312 tracks across its 84 um,
and 1,794 free tracks across the whole spine after the M6 straps. The strips
add 1,922 tracks on M2 and M4. The table counts the nets with pins on both
sides of each cut after placement, against those free tracks. The limit is
60%.

.. list-table::
   :header-rows: 1

   * - Cut (x)
     - Nets
     - Free tracks
     - Used
   * - east edge of the interface column (41.1 um)
     - 2,455
     - 7,318
     - 34%
   * - ``u_stage_0`` (106.8 um)
     - 1,385
     - 3,716
     - 37%
   * - ``u_stage_1`` (133.5 um)
     - 1,799
     - 3,716
     - 48%
   * - ``u_stage_2`` (218.7 um)
     - 1,382
     - 3,716
     - 37%
   * - ``u_stage_3`` (245.5 um)
     - 1,266
     - 3,716
     - 34%
   * - ``u_kbank_0`` (262.2 um)
     - 1,251
     - 3,716
     - 34%
   * - ``u_vbank_0`` (288.9 um)
     - 1,293
     - 3,716
     - 35%
   * - ``u_kbank_1`` (305.7 um)
     - 1,275
     - 3,716
     - 34%
   * - ``u_vbank_1`` (332.4 um)
     - 1,440
     - 3,716
     - 39%
   * - ``u_kbank_2`` (371.1 um)
     - 1,282
     - 3,716
     - 34%
   * - ``u_vbank_2`` (397.9 um)
     - 681
     - 3,716
     - 18%
   * - ``u_kbank_3`` (414.6 um)
     - 614
     - 3,716
     - 17%
   * - ``u_vbank_3`` (441.3 um)
     - 126
     - 3,716
     - 3%

The busiest cut, at ``u_stage_1``, is at 48%. Global route leaves 24 tracks
of overflow in the spine and 16 elsewhere. Of these, 17 lie on the east edge
of ``u_stage_1``, where the rotation unit's wires to ``u_stage_0`` pass over
the SRAM, and 16 on the column's edge just below the north tile row, where
the fill's beat data turns east.

.. image:: img/top_congestion.png

Clock trees
-----------

The tile's tree is built of LVT buffers from its south-edge clock pin with a
30 ps skew limit, and reaches its flops in about 180 ps at SS. Each clock
gate has its own subtree.

The top's tree starts at the west-edge ``clk`` pin at the spine's height. It
is estimated and routed on M6 and M7, whose lower resistance lets it reach
the east tiles in 12 levels, where M4 and M5 took 15. The tile clock pins are
balanced by the tile's own insertion delay, which its timing view carries,
so that the tile flops and the top's flops meet.

The SRAM clock pins and the broadcast stages are built ahead of the rest
by pin latencies, which the tree builder turns into leads and which are
removed afterwards: 54 ps for the SRAMs and 40 ps for the stages. The tree
lands up to 15 ps either side of what is asked, so both are trimmed on
global routes, where the wire estimates are close to the routed ones.

* An SRAM lead is the mean arrival at the registers that drive its inputs
  less the arrival at its clock pin. The plan's window is 40 to 60 ps: the
  lower end covers the macro's 55 ps derated hold and 8 ps of uncertainty
  with a flop's clock-to-output at FF, and the upper end keeps the same
  margin for the read path. A lead outside 44 to 56 ps is trimmed. A long
  one gets a buffer at the SRAM's clock pin, of the size that leaves it
  deepest inside the window. Against the pin's 25 fF, a buffer delays by
  17 ps at least, so a lead just under 60 ps is often best left alone there.
  Since release 1.1 each SRAM's clock comes through its own clock gate, so
  a short lead has no buffer to step past on global routes and is left
  there (design review row V1). Detailed routing took 7 to 12 ps from the KV
  store's leads in the release 1.1 build, so the trim on global routes aims
  5 ps late, and the ECO stage reads the leads again on extracted wires
  before its repairs. It buffers a lead over 56 ps, and it resizes the lead
  buffer of a lead under 44 ps, or steps past the SRAM's clock gate and
  buffers the pin.
* A stage's target is the arrival at its tile's clock pin plus the mean
  arrival at the tile's capture registers, which the tile's views give
  (``attn_tile_capture.rpt``, 174.5 ps at SS). The stages are trimmed a leaf
  net at a time with a buffer ahead of their clock pins, or by one move to
  an earlier net, to a mean offset of 12 +- 6 ps, because detailed routing
  made them 10 to 15 ps earlier and the earliest stage of a net lies about
  10 ps before its mean. The limit is 20 ps. The buffer is the size that
  brings the mean nearest the target among those that drive the net within
  80 ps of slew at SS. On those nets the TT slew is 0.64 to 0.71 of the SS
  slew, so 80 ps keeps the clock pins under their 60 ps limit at TT.

The test enables are buffered by a repair
with their case analysis lifted, because repair leaves a constant net alone.
The repairs behind the tree read function mode, where ``scan_en`` is
constant and its branches carry no transition, so the ECO repairs their
slew once more on extracted wires with the case analysis lifted, after its
last rounds of repair (6 buffers in the release 1.1 build, whose first
release run had 39 enable pins over the 320 ps limit at SS).
The leaf buffers of the interface column's registers join its group and
stand among them, so that their pins see 33 ps of slew at TT at most. A
clock buffer higher in the tree joins the group where the tree builder
placed it, because moving it to the middle of its loads lengthens its input
wire and makes its whole subtree late.

The registers next to the data ports must be clocked within 37.0 ps (5% of
the period) of the clock's mean arrival over all its registers, at every
corner. On global routes, a leaf net whose port registers lie more than
12 ps early on average gets a buffer ahead of them. A late leaf net is left
alone, because moving it to an earlier net loads that net and slows its
clock edges.

Results
-------

Both levels ran from floorplan to global route at the SS corner with 5% OCV
and the constraints' uncertainty, on 4 threads, on the 1.5:1 outline of an
earlier commit (the first synthesis record); the 1.6:1 figures are in the
top closure record. The tile's timing view for
the top came from its global-routed placement, and the SRAMs have a typical
view only, so the top's figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - die
     - 99.36 x 91.53 um
     - 469.64 x 313.20 um
   * - standard cells over the free core, after the scan swap
     - 68.0%
     - 21.4%
   * - the same, placed
     - 69.6%
     - 24.0%
   * - WNS, TNS after placement (limit -37 ps)
     - +20.4 ps, 0
     - +28.4 ps, 0
   * - WNS, TNS after global route
     - +15.7 ps, 0
     - +11.9 ps, 0
   * - global route overflow
     - 2 tracks
     - 40 tracks, 24 in the spine
   * - longest scan chain (limit 1,000)
     - 924
     - 890
   * - run time, floorplan to global route
     - 35 s
     - 2.0 min
   * - peak memory of a stage
     - 0.66 GB
     - 1.11 GB

The synthesized netlists had 35,290 cells at the tile and 74,100 at the top.
The top's figures are those of a run whose tile views came from the routed
tile. The floorplan check passes on both levels. The top's worst placed
paths lie in the rotation unit and the normalizer. In release 1.1 the
fill's beats wait in two write entries, whose 512 data flops are enabled
from registers alone, so they never wait for the decision to commit a
beat.

32-lane derivative
------------------

The derivative keeps the arrangement, pin sides, interface column, channel
rule, spine order and grids of release 1.1. Only the tile's shape is its
own: its core aspect is set so that, at 68% utilization, the die again
comes to 1.6:1 with a spine of about 124 um. Its first pass gave a tile of
114.10 x 102.06 um (11,645 um2) and a die of 528.61 x 330.48 um
(174,694 um2), against the plan's estimate of 118 x 106 um and 546 x 341
um, since its cells came 4% under the estimate.

A broadcast column now carries 128 bits of K and 128 of V with the scales
and framing, about 300 bits a cycle. The spine cut table of the derivative
(32-lane first pass record) has its busiest cut at ``u_stage_2``, 55% of
the free tracks against the limit of 60%, and the cut at the interface
column's east edge at 43%. Global route leaves 150 tracks over the derated
capacity and none over the real tracks, 70 of them in the spine.

The bump array keeps its 50 um pitch and grows to 11 by 7, centred on the
die with the first bump at (14.3, 15.2) um. The tile grid is the released
one, which holds the 32-lane tile's drop to 0.37%.

.. image:: img/top32_placement.png

.. image:: img/top32_congestion.png

.. image:: img/tile32_placement.png

Open items
----------

* The top's routed figures, its sign-off and its open misses are in the top
  back-end run record. Global route leaves 567 tracks above the derated
  capacity and none above the real tracks, and detailed routing closes with
  no violation.

.. image:: img/tile_placement.png
