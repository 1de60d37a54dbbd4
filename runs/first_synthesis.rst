First synthesis and the choice of LANES
=======================================

We synthesized the tile at both accepted lane counts from the same RTL
(commit af0cb4c, ``make synth-tile`` with ``LANES`` edited in a scratch
copy), and then the top with the tile as a black box at the chosen count
(commit 21d9bb9, ``make synth-top``). Counts are cells of the synthesized
netlist at the SS corner with the project's threshold mix. The slack is the
synthesis tool's layout estimate (wires, clock tree and port buffers), not a
placed figure.

.. list-table::
   :header-rows: 1

   * - Unit
     - Tile, 32 lanes
     - Tile, 16 lanes
   * - value accumulation (``u_accum``)
     - 32,729
     - 21,958
   * - dot product (``u_dot``)
     - 3,105
     - 1,701
   * - score (``u_score``)
     - 3,984
     - 3,917
   * - query store (``u_query``)
     - 2,099
     - 2,106
   * - result drain (``u_result``)
     - 1,809
     - 1,360
   * - softmax (``u_softmax``)
     - 1,707
     - 1,698
   * - weight (``u_weight``)
     - 1,414
     - 1,433
   * - weight queue (``u_queue``)
     - 505
     - 496
   * - pin registers and glue
     - 1,040
     - 621
   * - total
     - 48,392
     - 35,290
   * - flops
     - 9,733
     - 9,235

The plan's 38,000 cells a tile assumed 32-bit accumulators. The 46-bit
accumulators with their own scale (design review rows S1 and S2) make the
value stage most of the tile. At 32 lanes the tile is 10,400 cells above the
plan, and at 16 lanes 2,700 below it, so we set ``LANES`` = 16. A token now
takes 8 beats, and the locked goal on the product of lanes and cycles a
token (128) still holds. The top's rotation, about 750 cycles a step, is now
well inside the shortest full step (8 x 128 + 151 = 1,175 cycles), where at
32 lanes it would have limited back-to-back steps of 128 tokens.

The top's own logic, with the tile as a black box:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - rotation, quantizers and writeback (``u_rotate``)
     - 25,856
   * - normalizer (``u_norm``)
     - 17,648
   * - fill and write queues (``u_fill``)
     - 10,518
   * - KV store capture and merge (``u_kv_store``)
     - 4,372
   * - output packer and skid (``u_out``)
     - 4,048
   * - feeder (``u_feeder``)
     - 2,090
   * - broadcast stages (``u_bcast``)
     - 1,492
   * - register port (``u_regs``)
     - 1,182
   * - top glue and port buffers
     - 4,054
   * - total
     - 71,270
   * - flops
     - 16,504

The top is 2.5 times the requirements' estimate of 28,000 and about twice the
plan's 30,000 to 35,000. The largest differences are the rotation unit's
transform datapath (about 11,000 cells for 16 elements a cycle in 32-bit
slots), the normalizer's eight lanes with their reciprocal dividers and
16 x 17 multipliers, and the fill unit's 2,048-bit write queues. We took the
count as the top's planned size and cut no function. It is within the
sign-off size bar (1.5 times the locked 56,000 cells).

The estimate misses the clock by 7 ps on one path, from a tile's scan output
through the top to its scan port. The tile is a black box here, so its
output is taken at 40% of the period; the path is judged again with the
tile's own timing view.
