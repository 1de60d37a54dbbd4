Top placement and global route
==============================

The top ``colmar_attn`` at 16 lanes was taken from floorplan to global route
with ``make flow-top`` on 4 threads, in the 469.64 x 313.20 um die. Slacks are
at SS with 5% OCV and the constraints' uncertainty, with ideal clocks. The
limit after placement is -37 ps (5% of 740.7 ps), and global route should
leave no overflow.

Fill beat enable
----------------

At the start the five worst paths ran from the fill's token counters to its
beat register. The enable of that register is the retire decision of the
current beat (classification, queue room, scale room), and repair buffered it
out to 531 flops, partly across the spine's north strip:

.. code-block:: text

   Startpoint: u_fill.k_count[6]$_DFFE_PP_
   Endpoint: u_fill.beat_scale[1]$_DFFE_PP_
    28.02  248.54 ^ u_fill._08957_/Y (AND2x4_ASAP7_75t_SL)
    ...
    94.52  702.80 ^ load_slew23996/Y (BUFx2_ASAP7_75t_R)
           -44.52   slack (VIOLATED)

We first kept the beat data in the slot that took it from the port and let a
load swap slot pointers, so that no data flop waited for the retire decision.
That left a single stage between the interface column and the write queues
near the K and V banks, up to 400 um away, and the placed WNS fell to
-226 ps, so we did not keep it.

The fix that was kept holds the beat data in two copies (``beat_copy``). The
copy that is not current follows the port head and becomes current on a
load, so the 512 data flops are enabled by ``beat_side``, a register, and
the retire decision drives only the 19 control flops of the beat. The fill
keeps its cycle behaviour. The top has 512 more flops (17,017), and the scan
chains of ``clk`` grow to 889 or 890 flops.

Congestion
----------

After the beat fix the overflow moved to the staging SRAMs. The pairs
``u_stage_0``/``u_stage_1`` and ``u_stage_2``/``u_stage_3`` faced their own
pin channels, so the rotation unit reached every staging pin across one SRAM,
where only M6 runs east to west. The cut at ``u_stage_1`` rose to 56.5% and
the spine held 117 tracks of overflow. Three changes followed.

* Both staging SRAMs west of the rotation unit are mirrored and both east of
  it are upright, so the inner SRAM of each group faces the rotation unit
  and only the outer one's 268 nets cross an SRAM. The K and V banks stay
  face to face.
* The rows at both ends of every pin channel (6 um deep, 2 um beyond the
  channel on either side) take at most 50% cells, because every pin net of
  a channel leaves it there.
* The spine's north strip from the interface column to the east end of
  ``u_stage_1`` takes at most 30% cells. The fill's beat data leaves the
  column north of the spine and can turn east only below the north tile
  row, which obstructs M1 to M6, and the rotation unit's wires to its west
  SRAMs run through the same strip. The strip above ``u_stage_1`` went from
  10 tracks of overflow to none. A 20 x 20 um blockage at the column's
  corner, tried first in its place, left the column edge at 12 to 38
  tracks (15 without it), and the strip did no better there.

The blockages steer global placement only. They are removed before detailed
placement, because the taps and end caps under them fail the placement
check (DPL-0004). Removing them, instead of marking them soft, also changed
the run from 44 to 64 tracks, which gives an idea of the spread between
otherwise equal runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS, TNS (ps)
     - Routed WNS, TNS (ps)
     - Overflow, spine
     - Cut at ``u_stage_1``
   * - 0
     - none (eecf8fe)
     - -44.5, -115.0
     - -37.3, -966.1
     - 108, 37
     - 50.9%
   * - 1
     - beat data in three slots by pointer, not kept
     - -226.3, -22,622
     - -255.5, -19,404
     - 48, 11
     - not read
   * - 2
     - two beat copies (176f0f8)
     - -19.7, -115.9
     - -30.9, -228.3
     - 134, 117
     - 56.5%
   * - 3
     - staging SRAMs face the rotation unit, channel ends, column corner
     - +1.7, 0
     - -1.2, -1.2
     - 44, 32
     - 47.3%
   * - 4
     - north strip in place of the column corner (ecc46bf)
     - +19.4, 0
     - +15.2, 0
     - 33, 19
     - not read
   * - 5
     - as run 4, tile views from the routed tile
     - +28.4, 0
     - +11.9, 0
     - 40, 24
     - 48.4%

Run 5 is the present state. Its worst placed paths lie in the rotation unit
and the normalizer, no longer in the fill. Global route reports:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Total         10678440       1974414           18.49%             4 /  1 / 40
   overflow_tracks spine 24 elsewhere 16

The top's stages took 2.0 min from floorplan to global route (global
placement 39 s, repair 32 s), with a peak of 1.11 GB. The placed design holds
89,254 cells and macros besides 14,735 taps. The floorplan check passes with
20 chains, chain 0 holding the 125 ``cfg_clk`` flops and the longest 890.

The early sign-off run on the placed DEF (``make early-top``) ended with
SIGNOFF PARTIAL, its best verdict: taps, exceptions, constrained endpoints
and the SDC passed (75,355 timed endpoints) in 6.5 minutes.

After the RTL change the KV unit bench passed all eight seeds and the exact
step period, and failed as it must with a wrong V lag. The top's design and
bench checks of sign-off passed (14 of 14 items each).

Open
----

* Global route still leaves 40 tracks of overflow. 16 lie on the interface
  column's edge just below the north tile row (the fill's beat data), and
  17 on the east edge of ``u_stage_1``, where the rotation unit's wires to
  ``u_stage_0`` pass over the SRAM on M6.
* The layer adjustments were not changed, and no detailed route of the top
  has been run, so the blockages and the new SRAM orientation are untried
  there.
* The die stays at 1.5:1.
