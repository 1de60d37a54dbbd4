Design review
=============

The block plan was reviewed by reading only, against the requirements, in
three parts: ordinary operation, limits, errors and mode changes, and the
budgets. A second set of cases came from a later reading of the plan
(rows S1 to S6), rows V1 to V4 come from a reading of the release 1.1
changes, and rows D1 to D4 from the review of the 32-lane derivative's
plan. Each row gives the failing case, its severity, the fix now
in the specification, and the test or run that covers it. The runs are
those of the top-level testbench (``+test=NAME``) and of the reference
model's accuracy check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The drain sent the 128 accumulators before S and m, so every
       normalizer lane would have had to buffer a whole head, and the next
       step's first score rewrote m and S before they were sent.
     - high
     - The tile sends S and {M, m} as soon as its last token leaves the
       softmax and holds them until sent. The reciprocal runs before the
       drain, which starts once 1/S is ready.
     - ``workload`` (steps of 128 and 256 back to back, bit-exact);
       ``limits`` (L = 1 three times back to back)
   * - R2
     - A step whose successor's queries or first half were not ready froze
       its own drain. The next queries can depend on this output, and the
       last step has no successor, so both deadlock.
     - high
     - The two next-step causes are held off until the previous step's
       drain and output are done. An unfilled half inside a step still
       freezes at once.
     - ``stalls`` (queries of a step sent only after the previous output
       was received); ``short`` case ending after its last step
   * - R3
     - A read issued on the edge where the stall flops set returned its
       data into a frozen capture flop, so 32 dimensions of one bank went
       lost across the freeze.
     - high
     - A read is issued only when the stall flops' next state is 0. The
       capture flops freeze with the rest, and the port stays free for fill
       writes during a stall.
     - ``stalls`` (stalls at varied beat phases and half boundaries,
       bit-exact); assertion in the feeder
   * - R4
     - With K and V scale reads one per two tokens and V P cycles after K,
       any P that is a multiple of 8 put both reads on one cycle of the
       single-port scale SRAM.
     - low
     - Fixed slots in a frame of eight cycles (K word in slot 0, V word in
       slot 4, writes in the others), each word held until both its tokens
       are served. Both scales now travel with K beat 0.
     - assertion in the KV store, live in every run; ``workload``
       token_cycles figure
   * - R5
     - At 16 lanes the query load over the K lines alone took 128 cycles
       and outran the drain.
     - low
     - The load uses the K and V lines together after the last V beat:
       4 beats a tile at 32 lanes, 8 at 16.
     - every bench run, at ``LANES`` = 16, which the first synthesis
       chose (8 load beats a tile, inside the step gap)
   * - R6
     - A ``rst_n`` after the acknowledge had crossed, but before the
       ``cfg_clk`` side loaded the data, completed a read with data from
       logic in reset; the same for ``cfg_rst_n`` against a request in the
       ``clk`` synchronizer.
     - medium
     - Each side sees the other's reset through a synchronized flag, an
       access to a ``clk`` register is not acknowledged while that domain
       is in reset, and an interrupted access ends as the interface
       document states. The holding register has no reset (see S4).
     - ``reset_cross`` (each reset alone and both, at minimum length, in
       every ``cfg_clk`` cycle of the handshake, from a random start);
       ``reset_clk``, ``reset_cfg``
   * - R7
     - A 32-bit accumulator whose exponent followed m alone could not span
       the FP16 V-scale range, so a step with V scales near 0.01 gave zero.
     - medium
     - The accumulators follow their own running maximum M of n + ev (see
       S2), with 46 bits (S1).
     - ``limits`` (extreme V scales: largest, smallest normal, subnormal,
       zero, mixed); model accuracy check
   * - R8
     - Near the feeder the fill bus, K read data, broadcast, output and
       result buses needed 1,220 to 1,730 east-west signals against about
       1,300 M6 tracks over the SRAM row.
     - medium
     - K and V banks form face-to-face pairs, the fill bus sheds a slice at
       each pair, read data merge through an AND-OR chain, and the
       normalizer sits by the output port. The floorplan document keeps
       the cut table.
     - the top's global route and congestion picture (floorplan document)
   * - R9
     - The plan's 6,000 top flops left out the write queues, capture
       flops, broadcast stages and skid buffer.
     - medium
     - The top is planned at about 10,000 flops and 30,000 to 35,000
       cells, and counted at the first synthesis.
     - first synthesis, runs table
   * - R10
     - Balanced SRAM clock pins need about 5,000 hold buffers at FF, and a
       tile's input flops could be clocked 100 ps after the broadcast
       stage beside them.
     - medium
     - SRAM clock pins run 40 to 60 ps ahead of their input registers; each
       broadcast stage and stall flop is clocked from its tiles' branch
       within 20 ps of their input flops.
     - hold at FF in the top's sign-off and the flat timing run (not run
       yet, open)
   * - R11
     - The plan put a snapshot of the accumulators at 12% of a tile; it is
       about a quarter of its cell area.
     - low
     - No snapshot; the figures are corrected.
     - the step overhead printed by ``workload``
   * - S1
     - 32 to 40 accumulator bits are too few for 65,536 tokens: with one
       dominant token the other weights round to 0 and the output falls
       from 7 to 0.78 (32 bits) or 6.79 (40 bits).
     - high
     - 46-bit accumulators with 24 fraction bits and weights rounded to
       nearest even; the result is sent as FP32, so ``res_data`` stays
       32 bits.
     - model accuracy check (65,536 tokens, one dominant, against double
       precision)
   * - S2
     - A token with a large V scale and a negligible weight raised the
       accumulators' exponent by the V-scale maximum alone and shifted the
       useful sum to 0.
     - high
     - The accumulators' scale is the running maximum M of each token's
       n + ev, not two separate maxima, and M is sent before the first
       accumulator.
     - ``limits`` (that pair of tokens, bit-exact); model accuracy check
   * - S3
     - A sink that waits for ``out_tvalid`` before raising ``out_tready``
       froze the block when the back-pressure cause was "output path holds
       data and tready is low".
     - high
     - Back-pressure is a presented beat that is refused, or two beats in
       the skid buffer. Data inside the normalizer never causes it.
     - ``sink_waits``
   * - S4
     - A ``rst_n`` during a read cleared the holding register after the
       acknowledge had left, so the ``cfg_clk`` side returned 0 as a good
       read.
     - high
     - The read-data holding register has no reset and changes only for a
       new request.
     - ``reset_cross``
   * - S5
     - An asynchronously asserted reset reached synchronous-reset flops
       untimed, so ``kwb_valid`` could stay high for a cycle with cleared
       data.
     - high
     - Both assertion and release are synchronized, and the reset is a
       timed path; the minimum reset length counts the added cycles.
     - ``reset_clk`` (reset while a writeback beat waits); sign-off timing
       of the reset paths
   * - S6
     - The top's IR-drop loads named only the SRAMs, so the current of the
       eight tiles was left out of the top grid.
     - medium
     - The top's analysis takes each tile's power from the tile's own
       workload run, drawn at its M6 supply pins.
     - the top's ir check (not run yet, open)

Faults found later
------------------

These came from runs of the model, the testbench and the flow after the
review. Each row is handled as above.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - Steps of one token back to back at the least gap of 112 cycles gave
       a tile's result port 147 cycles for the 150 it needs (2 header
       beats, 20 idle cycles, 128 accumulators), and the sixth such step
       overran the drain.
     - medium
     - The gap is 120 cycles, so every step gives the port at least 158.
     - tile unit bench (six one-token steps at the least gap);
       ``limits`` (L = 1 three times)
   * - L2
     - With both step buffers quantized and waiting for the query load,
       the rotation pointer wrapped to the oldest buffer, rotated it again
       and sent its key a second time on the writeback port.
     - high
     - The rotation is shown no vector while both buffers are quantized;
       two assertions guard the count.
     - ``stalls`` seeds 1 and 2, ``sink_waits``; rotation unit bench, mode
       ``held``
   * - L3
     - A token with a large V scale and only zero codes raises M, so the
       other tokens' weights are rounded at its scale and the output can
       lose all its bits.
     - low
     - None. The block's own quantizer never gives such a token (its codes
       reach 7, or its scale is 0). The specification states the accuracy
       bound's conditions.
     - model accuracy check, printed as a limit example
   * - L4
     - Two scores above 16383 both clamp to n = 16383 and share the weight
       that the larger one should carry alone.
     - low
     - None; a score of 2^14 in base 2 is far outside any trained model's
       range. The specification states the condition.
     - model accuracy check, printed as a limit example
   * - L5
     - From a random start the RTL's assertions fired in the first edges,
       before the synchronized reset reached their module.
     - low
     - Each module's checks start once its reset has been held through the
       flops of its reset path.
     - ``reset_cross`` from a random start (Verilator seeds 1 to 100 by
       hand, seed 7 in every bench run)
   * - L6
     - The plan's 12 top chains could not hold the top's 16,504 flops
       within 1,000 a chain.
     - medium
     - 20 top chains: one for ``cfg_clk``, 19 of about 863 flops for
       ``clk``.
     - floorplan and scan check in CI
   * - L7
     - At 1.6:1 the spine was 108.5 um tall; three spine cuts reached 67 to
       75% of their tracks and global route overflowed by 6,728 tracks.
     - medium
     - The tile is 104.00 x 87.48 um at the same area, wider than tall with
       its pins on the long edge, so the die reaches 1.6:1 (488.21 x 305.37
       um) with the 128 um spine, 18 um longer. Every cut stays under 60%.
     - the top's global route and cut table (floorplan notes, top closure
       record)
   * - V1
     - Release 1.1 puts each SRAM's clock behind its own clock gate, so the
       lead trim on global routes finds no buffer to step past for a short
       lead and leaves it ("left with no earlier tap"). In the release 1.1
       build ``u_rotate.u_stage_3`` stood at 37.5 ps on global routes and
       ``u_kv_store.u_scale`` was routed at 37.8 ps. The ECO brought the
       scale SRAM to 40.2 ps, 0.2 ps inside the window, and routing took
       the stage SRAM back to 47.0 ps.
     - medium
     - Open. The ECO steps past the gate only where a lead buffer of the
       earlier trim sits at the pin. The trim on global routes should step
       past the gate too, and the ECO should do it without a lead buffer.
       All 13 leads of the release 1.2 build lie inside 40 to 60 ps (42.5
       to 52.9 ps). In the 32-lane build of 8c87aa6 the leads of
       ``u_kv_store.u_kbank_1``, ``u_scale`` and ``u_vbank_1`` are left at
       36.7 to 39.5 ps, with their hold at FF met under the derated 55 ps
       check. A trial
       that resizes the SRAM's own gate first (steps of 1 to 10 ps, at
       both trims) centred all 13 leads (46.3 to 55.3 ps), but its layout
       missed the stage plan (20.0 ps) and lost 5 ps of setup, so it is
       not in the release (area and power record, Lead trial). A short
       lead behind a gate that is already the fastest is still left alone
       on global routes. A second trial resized the gates in the
       ECO alone, on the released layout up to the route: setup stayed at
       +15.0 ps (flow) and the stage offsets as released, but each resized
       gate's lead came out 4 to 10 ps below its estimate once routed, and
       ``u_kv_store.u_kbank_3`` fell to 35.3 ps, outside the window. A gate
       resize needs a margin for that, or a measure on the routed wires
       before it is kept.
     - ``make clock-tree`` (SRAM leads)
   * - V2
     - The trim on global routes aims 5 ps late for the routing loss behind
       the clock gates, measured as 4 to 10 ps in a trial build. In the
       release build the KV store's leads lost 7.2 to 11.7 ps (10.5 on
       average) and the staging SRAMs' between -9.5 and +1.9 ps, so one
       shift for all 13 can't hold the KV store's leads inside the trim
       band: two were routed below 40 ps and five below 44 ps.
     - medium
     - Open. A shift of about 10 ps for the KV store's SRAMs alone, and
       none for the staging SRAMs. The ECO trim keeps every lead inside the
       window in the release build. The same trial set these shifts: the
       KV store's leads were then routed at 50.5 to 55.3 ps (row V1 gives
       why it is not in the release).
     - ``make clock-tree`` (SRAM leads); the flow's lead reports
   * - V3
     - The routed trim's header said that no clock pin moves to another net
       in the ECO, but the step past a lead buffer's clock gate moves the
       gate's clock pin (``u_kv_store.u_kbank_1``: about 67.2 ps estimated,
       62.8 ps measured after routing, and a pin buffer followed).
     - low
     - The comment now says so. The move is measured again after the
       incremental route, as the trim's next round shows.
     - the ECO's lead trim report
   * - V4
     - The specification's table of top units and the floorplan notes still
       described the fill's bank write queues and its two beat copies,
       which release 1.1 replaced by two write entries.
     - low
     - Both texts now describe the write entries.
     - reading
   * - D1
     - The stall-injection profile of release 1.x draws KV gaps of about 1.5
       cycles a beat, so its source gives about 0.40 beats a cycle, below
       the 0.5 that scoring needs at 32 lanes. A 32-lane run was bit-exact
       but found too few steps on time and wrote no
       ``unstalled_token_cycles``.
     - high
     - Under injection each drawn KV gap is scaled by the beats a token
       over 8 and rounded up, so the draw is the same at both lane counts
       and every 16-lane gap is the released one. The source then gives
       about 0.57 beats a cycle at 32 lanes.
     - ``+test=stall_injection`` with seeds 1 to 3 at 32 lanes: bit-exact,
       ``unstalled_token_cycles`` 4.000 on all three; seed 2 fails the
       bench's own check of the writeback sink's refusals (46 cycles in a
       row against 100), a miss of the test's strength that stays listed.
       At 16 lanes the same seeds give release 1.1's cycle counts (32-lane
       function runs record)
   * - D2
     - Copies of the released limits would have held the derivative to the
       16-lane outline goals, and the plan's 11,800 um2 was a core figure
       taken for a die.
     - medium
     - The derivative's limits carry no outline goal until its RTL freeze.
       The tile is sized by the same 68% rule and shaped for a 1.6:1 die
       with the released spine.
     - the first placement: tile 114.10 x 102.06 um (11,645 um2) at 0.680
       after the scan swap, die 528.61 x 330.48 um (174,694 um2), 1.60:1
       (32-lane first pass record)
   * - D3
     - At least 11 chains a tile would widen the top's scan ports and,
       through the package constant shared by both lane counts, the released
       tile's too.
     - low
     - Ten chains a tile while it stays under 10,000 flops. The chain count
       is a flow setting of the level, and no port of either product
       changed.
     - the scan chain reports (ten chains of 973 or 974 flops in the 32-lane
       tile, 100 chains end to end at the 32-lane top, both shifted by
       ``make scan-shift-tile32`` and ``scan-shift-top32``); the 16-lane
       netlists of both levels are byte-identical to release 1.1's
   * - D4
     - A fill bar of 0.5 beats a cycle equals steady scoring and leaves
       nothing for the registered half release, the close of a half and
       the full flag.
     - low
     - The bar is 0.75 beats a cycle with all K and V banks reading.
     - the KV unit bench at 32 lanes (``KV_UNIT_LANES=32
       tests/unit/kv/run.sh``): 1,072 beats in 1,431 cycles (0.749), with
       exactly three beats in every four cycles in its trace, the window
       ending inside that pattern; 0.750 at 16 lanes. A 256-token step of
       the 32-lane workload takes 1,199 cycles, 1,024 and a fill of 175
