Colmar-ATTN specification
=========================

Colmar-ATTN is the decode attention block for one KV head of a grouped-query
attention layer. Each step it takes eight BF16 query heads and the new BF16
key (after RoPE), rotates all nine vectors with an unnormalized 128-point
Walsh-Hadamard transform, and quantizes them. It then scores the eight
queries against the step's KV sequence, which arrives already rotated and
quantized to INT4, and returns the eight attention outputs in BF16, still in
the rotated basis. The quantized new key leaves on the writeback port so that
the KV cache can store it.

The block is built at two levels. The top ``colmar_attn`` holds the 13 SRAMs,
the rotation unit, the quantizers, the KV fill path, the feeders and
broadcast stages, the output normalizer, stall control and the register
port. Eight copies of the hardened tile ``attn_tile``, one per query head,
score the tokens and accumulate the values in lockstep on one broadcast of K
and V.

Ports, beat layouts and registers are given in the interface document
(Colmar-ATTN interface). This document gives the function, the arithmetic,
the schedule and the internal contracts between units.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - top
     - ``colmar_attn``
     - own logic, 13 SRAMs, ``u_tile_0`` to ``u_tile_7``
   * - tile
     - ``attn_tile``
     - one query head; hardened once and placed eight times

* ``clk`` runs at 1.35 GHz (740.7 ps). ``cfg_clk`` runs at 100 MHz and is
  asynchronous to ``clk``.
* Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz
  and ``scan_en`` and ``scan_mode`` are 1.
* ``LANES`` in ``attn_pkg`` is 16. A tile takes ``4 * LANES`` bits of K and of
  V per cycle, so a token takes ``TOKEN_BEATS`` = ``128 / LANES`` = 8 beats.
  Every rule below is written for ``LANES`` and holds for 32 too. We chose 16
  because the first synthesis gave 48,400 cells a tile at 32 lanes and 35,300
  at 16, against the planned 38,000 (runs table, first synthesis).
* Head h is served by ``u_tile_h``. Tiles 0 to 3 form the north row, west to
  east, and tiles 4 to 7 the south row.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Both are active low and asynchronous at the pins.

* Each reset enters a three-flop synchronizer in its own domain whose flops
  have no reset. Both the assertion and the release are therefore
  synchronous, and the synchronized reset is distributed as an ordinary timed
  path to flops with a synchronous reset. A reset that only reached the
  synchronizer's output asynchronously would arrive at the data inputs of
  synchronous-reset flops untimed, so that two flops of one handshake could
  leave reset in different cycles.
* In ``clk`` the synchronized reset is registered once more beside each tile
  (``rst_n`` of the tile) and once more inside the tile.
* When ``scan_mode`` is 1 the synchronizers are bypassed and the pin drives
  the distribution directly.
* The internal reset of ``clk`` is asserted from the 4th ``clk`` edge after
  ``rst_n`` falls. The minimum length of ``rst_n`` is 64 ``clk`` cycles and
  4 ``cfg_clk`` cycles (48 ns at the nominal clocks), so that the
  ``cfg_clk`` side sees it through its own synchronizer and every pipeline
  is cleared.
* The minimum length of ``cfg_rst_n`` is 8 ``cfg_clk`` cycles and 8 ``clk``
  cycles.
* Only control state is reset (valid bits, state machines, counters,
  pointers, status). Datapath registers are qualified by reset valid bits and
  have no reset. The read-data holding register of the register crossing has
  no reset and changes only for a new request.

A reset of one domain alone:

* ``rst_n`` alone clears all of ``clk``: every stream in flight is dropped,
  every SRAM half is marked empty, the stored queries are dropped, the status
  and counters are cleared. ``kv_tready``, ``q_tready``, ``out_tvalid`` and
  ``kwb_valid`` are 0 from the 4th edge after ``rst_n`` falls until the first
  edge after the internal reset ends. The register port goes on serving
  ``cfg_clk`` registers, and answers an access to a ``clk`` register as the
  interface document states.
* ``cfg_rst_n`` alone clears the ``cfg_clk`` side of the register port. The
  ``clk`` domain goes on computing. An access that it interrupts is performed
  once or not at all, and gets no acknowledge.

Number formats and arithmetic
-----------------------------

All rounding is to nearest, ties to even (RNE), unless a step says floor.
Every floating-point result below is formed in two steps: the exact value is
rounded to the format's significand width with an unbounded exponent; then a
result above the largest finite value becomes the largest finite value of
its sign, and a result below the smallest normal value becomes +0. Inputs
that are subnormal count as zero unless a step says otherwise. No step
produces an infinity or a NaN.

BF16 input
~~~~~~~~~~

An element has sign s, exponent e (8 bits) and fraction f (7 bits). With
e = 0 it is zero. With e = 255 it is zero and the status bit
``q_nonfinite`` is set. Otherwise its significand is m = 128 + f and its
value is (-1)^s x m x 2^(e - 134).

Conversion to fixed point
~~~~~~~~~~~~~~~~~~~~~~~~~

For each vector of 128 elements, emax is the largest e among its non-zero
elements (0 if there is none). For an element with sh = emax - e:

* if sh <= 8, F = m x 2^(8 - sh);
* otherwise F = RNE(m / 2^(sh - 8)), which is 0 for large sh;
* the sign is then applied, and a zero element gives F = 0.

|F| is at most 65280. The element's value is F x 2^(emax - 142).

Walsh-Hadamard transform
~~~~~~~~~~~~~~~~~~~~~~~~

The transform is unnormalized, in natural (Sylvester) order:

  y_j = sum over i of (-1)^popcount(i AND j) x F_i,   i, j = 0 .. 127.

It is built from seven butterfly stages. Stage k pairs elements i and
i XOR 2^k and replaces (a, b) with (a + b, a - b). The stages commute.
After k stages every magnitude is at most 2^k x 65280, so the results of
stages 0 to 3 fit in 21 bits and those of stage 6 in 24 bits. Every |y_j| is
below 2^23, so each element is an exact integer of 24 bits, kept in a 32-bit
slot. The rotated vector's value is y x 2^(emax - 142).

Quantization
~~~~~~~~~~~~

Queries are quantized to INT8 with Q = 127 and the new key to INT4 with
Q = 7. Codes are two's complement.

1. A = max over j of |y_j|. If A = 0 every code is 0, the scale is +0 and the
   score factor is +0.
2. The shift s (0 to 22) brings A' = A x 2^s into [2^22, 2^23).
3. Ah = floor(A' / 2^7), in [2^15, 2^16). R = floor(2^32 / Ah), in
   (2^16, 2^17].
4. For each j, yh = floor(y_j x 2^s / 2^7) (arithmetic), and the code is
   RNE(yh x Q x R / 2^32), saturated to [-Q, Q]. Because |y_j| x 2^s is
   below 2^23, yh lies in [-2^16, 2^16) and fits in 17 bits.
5. The FP16 scale is the exact value A x 2^(emax - 142) / Q rounded to FP16
   (RNE, 11 significant bits). The quotient floor(A' / Q) is below
   2^23 / 7, so it fits in 21 bits for both values of Q. FP16 subnormals
   are kept: a result below 2^-14 is rounded to a multiple of 2^-24. A
   result above 65504 becomes 65504 and sets ``scale_sat``.

For a query the quantizer also forms the FP32 score factor
qf = fmul32(h2f(scale), C), where C = 0x3A8293EE, the FP32 value nearest to
log2(e) / (128 x sqrt(128)). The factor 128 undoes the gain of the
unnormalized transform applied to both the query and the keys, and log2(e)
turns the exponent to base 2.

The fill stream's keys and values are expected in the same form: rotated by
the same transform and quantized to INT4 with one FP16 scale per token.

FP16 and FP32 helpers
~~~~~~~~~~~~~~~~~~~~~

* h2f converts FP16 to FP32 exactly; FP16 subnormals become FP32 normals.
  An FP16 scale of exponent 31 (infinity or NaN) is replaced by 65504 of the
  same sign at the fill port, and sets ``kv_nonfinite``.
* i2f converts an integer of up to 24 significant bits exactly.
* fmul32 and fadd32 are FP32 multiply and add with the rounding rule above.

Tile: score
~~~~~~~~~~~

For each token t with key codes k_i and the query codes q_i:

1. D = sum over i of q_i x k_i, an 18-bit signed integer.
2. s = fmul32(fmul32(i2f(D), qf), h2f(kscale_t)).

Tile: online softmax
~~~~~~~~~~~~~~~~~~~~

1. n0 = floor(s) and f0 = s - n0. If n0 > 16383, n = 16383 and f16 = 0. If
   n0 < -16384, n = -16384 and f16 = 0. Otherwise n = n0 and
   f16 = floor(f0 x 2^16).
2. The exponent table is T[k] = round(2^(k/64) x 2^16) for k = 0 .. 64
   (T[0] = 65536, T[64] = 131072; no entry is a tie). With
   k = floor(f16 / 2^10) and r = f16 mod 2^10,
   E = T[k] + floor((T[k+1] - T[k]) x r / 2^10). E is in [65536, 131072) and
   E / 2^16 approximates 2^f0.
3. The running maximum m is n at the step's first token, and max(m, n)
   after it. d is the rise of m at this token (0 at the first).
4. p = E x 2^(n - m - 16), an exact FP32 value in [2^(n-m), 2^(n-m+1)); it
   is +0 when n - m < -126.
5. The sum S is p at the first token. After it, S = fadd32(S x 2^-d, p),
   where S x 2^-d is exact and becomes +0 below the smallest normal. S is
   always at least 1.

Tile: value accumulation
~~~~~~~~~~~~~~~~~~~~~~~~

The accumulators carry their own scale, so that a token with a large V scale
but a negligible weight cannot shift useful bits out of them.

1. The V scale is split into a sign sv, an 11-bit significand mv in
   [1024, 2047] and an exponent ev in [-24, 15], so that
   |vscale| = mv / 1024 x 2^ev (FP16 subnormals are normalized). A zero
   scale gives mv = 0 and ev = -24.
2. X = n + ev. The running maximum M is X at the step's first token and
   max(M, X) after it. D_t is the rise of M at this token (0 at the first).
3. Pq = E x mv, a 28-bit product whose value Pq / 2^26 approximates
   2^f0 x mv / 1024 and lies in [1, 4). With delta = M - X (after the update),
   the weight is W = RNE(Pq / 2^(2 + delta)), 0 to 2^26. It is negated when
   sv is 1.
4. Each of the 128 accumulators acc_i is 46 bits, two's complement
   (sign, 21 integer and 24 fraction bits). At the step's first token
   acc_i = W x v_i. After it, acc_i = (acc_i >>> D_t) + W x v_i, where >>>
   is an arithmetic shift right (floor); a shift of 46 or more leaves 0 or
   -1.

acc_i x 2^(M - 24) approximates the sum over tokens of 2^s x vscale x v_i,
and S x 2^m the sum of 2^s. Each |W x v| is at most 2^29, so 65,536 tokens
stay inside 46 bits, and 24 fraction bits keep the sum of 65,536 weight
roundings below half a BF16 step of the largest term.

Tile: results
~~~~~~~~~~~~~

The tile sends S, then {M[15:0], m[15:0]}, then the 128 accumulators in
order i = 0 .. 127, each converted to FP32 by RNE (as an integer, with no
scaling). M and m are two's complement. M lies in [-16408, 16398].

Normalizer
~~~~~~~~~~

For head h and each accumulator value a:

1. S = sm x 2^(se - 23) with sm in [2^23, 2^24). sq = floor(sm / 2^8) and
   r = floor(2^32 / sq), in (2^16, 2^17]. r needs 18 bits, because it
   reaches 2^17 whenever S is a power of two (S = 1, for example).
2. a = am x 2^(ae - 23) with am in [2^23, 2^24), or a = 0. aq = RNE(am / 2^8);
   if aq = 2^16 then aq = 2^15 and ae = ae + 1.
3. x = aq x r, and the output is the BF16 value of
   (-1)^sign(a) x x x 2^(ae - se + M - m - 56), rounded to 8 significant bits
   by the rule above (so BF16 saturates at 0x7F7F and flushes below 2^-126
   to +0). a = 0 gives +0.

The output stays in the rotated basis.

Each lane computes r with a restoring divider of 17 iterations, once a step
after the S word, and starts using the new r and exponent offset when the
division ends. The accumulators pass through an input register and four
stages: aq and the exponent, the partial products of aq x r, their sum with
the exponent range checks, and BF16 rounding into the output register. The
product takes two stages because a whole 16 x 18 product in one stage misses
the clock.

The data registers of a lane (input word, step parameters, each stage, the
output and the divider's data) are behind clock gates whose enables are the
groups' load conditions, the stall included. The flops with a synchronous
reset (valid, beat kind, division count) and the stall flop stay on the free
clock.

Accuracy
~~~~~~~~

Against a softmax computed in double precision from the same quantized
inputs, the reference model's error on each output element is below 2^-6 of
the largest |vscale x v| of the step, for steps of up to 65,536 tokens. The
bound holds under two conditions, which the block's own quantizer meets:

* every score lies inside the clamp, |s| < 16384;
* every token's V codes reach the full INT4 range (some |v_i| = 7) or its V
  scale is zero.

A token with a large V scale and only zero or tiny codes still raises M, so
the other tokens' weights are rounded at its scale. The model's accuracy
check shows both limits with a failing example each. It checks the bound on
every case that it writes, including a step of 65,536 tokens with one
dominant token, and checks the V-scale hazard against the largest weighted
term instead.

Schedule
--------

All counts below are of unstalled ``clk`` cycles: a stall stops the whole
schedule and leaves it as it was.

A step of L tokens (1 <= L <= 65,536) runs as follows.

1. Query load. The feeder sends the step's eight quantized queries to the
   tiles over the K and V lines together, ``QLOAD_BEATS`` = 8 beats a tile
   (4 at 32 lanes), tile 0 first, with ``bc_qload`` of that tile high. The load starts after
   the previous step's last V beat.
2. K beats. Token t's K beat b (b = 0 .. TOKEN_BEATS - 1) carries dimensions
   LANES x b .. LANES x b + LANES - 1. Tokens follow each other with no gap.
3. V beats. Token t's V beat 0 leaves exactly ``V_LAG`` = 32 cycles after its
   K beat 0, so the tile's score and softmax pipeline has the token's weight
   ready when its values arrive.
4. The tile sends S and {M, m} as soon as its last token has left the
   softmax, at least ``HEADER_LEAD`` = 20 cycles before its first
   accumulator, and drains its accumulators one a cycle once the last V beat
   is accumulated.
5. The next step's first K beat leaves at least ``NEXT_K_GAP`` = 120 cycles
   after this step's last V beat, so its first V beat comes after the drain.

A step then takes TOKEN_BEATS x L + V_LAG - 1 + NEXT_K_GAP cycles between
first K beats, 8L + 151 at 16 lanes and 4L + 151 at 32, with the query load
inside the gap. Tokens cost TOKEN_BEATS cycles each. The gap is set by the
shortest step: a tile's result port carries 2 header beats, at least 20 idle
cycles and 128 accumulators, 150 cycles in all, and a step of one token gives
it TOKEN_BEATS + 31 + 119 cycles. With a gap of 112, back-to-back steps of
one token at 32 lanes overran the drain.

The V lag is fixed by the feeder and cannot grow. The feeder issues every V
beat 0 exactly ``V_LAG`` unstalled cycles after its token's K beat 0, and a
stall freezes the feeder, the broadcast stages and every tile pipeline at the
same edge, so a tile always sees a lag of ``V_LAG`` and the broadcast cannot
outrun its weight queue. The tile therefore has no flow control toward the
broadcast, and no status bit reports a lag. The queue holds the weights of
four tokens whose V beats have not started, beside the register of the token
being accumulated. A tile takes lags from 21 + TOKEN_BEATS to
19 + 5 x TOKEN_BEATS cycles, 29 to 59 at 16 lanes and 25 to 39 at 32. A
shorter lag brings a token's V beat 0 before its weight, and a longer one
makes a fifth weight overwrite the oldest in the queue, so in either case the
step's results are wrong. Both are design errors of the top, which the tile's
assertions report in simulation.

Stall
-----

The stall freezes every tile pipeline, the feeders, the broadcast stages,
the result path and the normalizer from the next edge. It has three causes:

* Output back-pressure: a complete output beat was presented with
  ``out_tvalid`` high and refused, or the skid buffer holds 2 or more beats.
  ``out_tready`` is registered at its port. Data still inside the
  normalizer, or a half-filled beat, never causes it, so a sink that waits
  for ``out_tvalid`` before raising ``out_tready`` cannot deadlock the block.
* An unfilled half inside a step: the feeder's next K or V read falls in a
  half that the fill has not completed.
* The next step cannot start: its queries are not rotated (which includes a
  key waiting for the previous step's writeback), or its first half is not
  filled. This cause is held off until the previous step's drain is
  finished and its last output beat has been accepted, because the next
  step's inputs may depend on this step's output, and the last step of a
  stream has no successor.

The causes are registered at the top in the stall flops, one beside each
tile's ``stall`` pin and one for each top unit that freezes. The freeze takes
hold two cycles after ``out_tready`` falls with a beat presented (three are
allowed), and the four-beat skid buffer holds what is in flight.

An SRAM read is issued only when the stall flops' next state is 0, so no
read is in flight across a freeze; the capture flops then freeze with the
rest, and the SRAM ports stay free for fill writes during a stall.

In a tile, ``stall`` drives the enables of the clock gates of each pipeline
group and the hold muxes of ungated flops. Every ``bc_*`` input is
registered in the tile's first stage next to its pin, and every ``res_*``
output leaves from a flop.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Organization
   * - ``u_kbank_0`` .. ``u_kbank_3``
     - fakeram_256x128
     - bank b holds dimensions 32b .. 32b + 31 of a token at address {half, token}
   * - ``u_vbank_0`` .. ``u_vbank_3``
     - fakeram_256x128
     - as the K banks
   * - ``u_scale``
     - fakeram7_256x32
     - address {half, K/V, token / 2}; a word holds two tokens' scales, the even token in bits [15:0]
   * - ``u_stage_0`` .. ``u_stage_3``
     - fakeram_256x128
     - two step buffers of 128 words in each bank, for the rotation passes and the quantized queries

All SRAMs are single-port, behind the wrappers ``attn_sram_256x128`` and
``attn_sram_256x32``. Read data is captured in a flop after the macro,
because the macro's output is unknown in a cycle after ``ce_in`` was low.
The macros have no write mask: every write is a whole word.

* KV ping-pong. Compute reads one half while the fill writes the other. The
  K half and the V half are released separately, V later than K. A bank is
  read one cycle in four. A fill beat is held in one of two write entries
  until each of its four words has been written in a cycle in which that
  bank does not read, the older entry first, so the fill sustains 0.75 beats
  a cycle against the 0.5 that scoring needs. ``kv_tready`` falls when both
  port buffer entries are held, because the next write entry still has
  words for a reading bank or the free half is not released.
* Scale SRAM. Fixed slots in a frame of eight cycles: the K scale word is read
  in slot 0 and the V scale word in slot 4, writes take the other slots, and
  each word is held in a register until both its tokens have used it. Both
  scales of a token travel with its K beat 0. A fill beat of an even token
  is held until the odd token (or the half's end) completes the word.
* Staging. The rotation unit writes each vector raw, then runs pass 1
  (BF16 to fixed point and butterfly stages 0 to 3 inside each 16-element
  beat), pass 2 (stages 4 to 6 across the eight beats) and pass 3
  (quantization), and writes the quantized queries into the same step
  buffer, where the feeder reads them for the query load. Two step buffers
  let the next step's query stream arrive while the current step's queries
  wait. The unit is idle for most of a step, so its wide register groups
  that are written under an enable are placed behind clock gates, each
  enabled by exactly its write condition. Registers that load every cycle,
  the port registers and most flops with a reset stay on the free clock.

Throughput
----------

* Each tile scores a token every TOKEN_BEATS cycles: 8 at 16 lanes, so 256
  tokens take 2,048 cycles plus the step overhead (4 and 1,024 at 32 lanes).
  The locked goal holds the product of cycles a token and lanes to 128.
* A step's nine rotations end within 1,024 cycles of the latest of its
  first query beat accepted, the end of the previous step's rotation and
  the acceptance of the previous step's last writeback beat, with the query
  stream at full rate. ``ROT_CYCLES`` counts from the later of the first
  two, to the last quantized vector written, so it includes any wait for
  the writeback; a step whose queries wait in the second step buffer is not
  charged for that wait. The register holds the last step's figure.

Internal contracts
------------------

The units of the top and their interfaces. All signals are in ``clk``
unless named otherwise; ``stall_next`` is the stall flops' next state, and
``stall`` their output.

Tile ports (``attn_tile``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - clock; synchronous reset from the top, active low
   * - ``stall``
     - in
     - freeze from the next edge
   * - ``bc_k[4*LANES-1:0]``, ``bc_v[4*LANES-1:0]``
     - in
     - K and V beat; element i at bits [4i+3:4i]; query bytes during a load
   * - ``bc_kscale[15:0]``, ``bc_vscale[15:0]``
     - in
     - the token's K and V scale on K beat 0; {vscale, kscale} is qf during a load
   * - ``bc_kvalid``, ``bc_kfirst``, ``bc_klast``
     - in
     - K beat valid; first token of the step (beat 0); last token of the step (all its beats)
   * - ``bc_vvalid``, ``bc_vlast``
     - in
     - V beat valid; last token of the step (all its beats)
   * - ``bc_qload``
     - in
     - this tile's query load beat; beat j carries the bytes of K beat j: bytes LANES x j + i on ``bc_k`` and LANES x j + LANES/2 + i on ``bc_v``, i = 0 .. LANES/2 - 1, byte i at bits [8i+7:8i]
   * - ``res_valid``, ``res_data[31:0]``, ``res_last``
     - out
     - 130 result beats a step: S, {M, m}, then 128 accumulators; ``res_last`` on the last
   * - ``scan_en``, ``scan_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - in/out
     - scan; ``scan_out`` is tied low in the RTL and stitched in the layout

At ``LANES`` = 16 a query load beat carries 8 bytes on each line, and at
32 it carries 16.

Top units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - fill
     - ``attn_fill``
     - KV fill port, half bookkeeping, two bank write entries, scale word assembly, fill errors
   * - KV store
     - ``attn_kv_store``
     - K and V banks, scale SRAM, port arbitration (reads first), capture flops, AND-OR read merge
   * - feeder
     - ``attn_feeder``
     - step sequencing, read schedule, V lag, half release, query load, next-step wait
   * - broadcast
     - ``attn_bcast``
     - one register stage for each tile column; stall flops beside each tile
   * - stall
     - ``attn_stall``
     - stall causes and the stall flops' next state
   * - rotation
     - ``attn_rotate``
     - query port, staging SRAMs, passes 1 to 3, quantizers, step buffers, query read port, ``ROT_CYCLES``
   * - key writeback
     - ``attn_kwb``
     - writeback port and its beat buffer
   * - normalizer
     - ``attn_norm``
     - result registers, eight lanes with reciprocal, multiply and BF16 rounding
   * - output
     - ``attn_out``
     - beat packer, four-beat skid buffer, output port, back-pressure cause
   * - register port
     - ``attn_regs``
     - ``cfg_clk`` side, crossing, ``clk`` registers, status and counters
   * - resets
     - ``attn_reset_sync``
     - reset synchronizers with scan bypass

Feeder and rotation (query read port). ``qrd_req`` with ``qrd_head[2:0]``
and ``qrd_beat`` in cycle c returns the ``2 * BEAT_BITS`` bits of that load
beat on ``qrd_data`` (bytes LANES x j .. LANES x j + LANES - 1, byte i at
[8i+7:8i]) and the head's
``qrd_qf[31:0]`` from cycle c + 2, held until the next request. A request
is made only when ``stall_next`` is 0 and takes priority over the rotation's
own accesses. ``q_ready`` is 1 while the oldest step buffer holds a complete
quantized step; ``q_release`` (one cycle) frees it after its last load beat.

Fill and feeder (halves). For each half h, the fill gives ``k_full[h]``
and ``v_full[h]`` (every word of that part written), ``half_n[h]`` (1 to
128) and ``half_end[h]`` (the step ends with this half). The feeder gives
``k_release[h]`` and ``v_release[h]`` (one cycle) after the half's last K or
V read. The fill fills half 0 first, then alternates.

Stall causes. ``out_hold`` from the output unit; ``kv_wait`` and
``next_wait`` from the feeder; ``prev_done`` from the output unit (the last
beat of every step whose drain has started has been accepted). The stall
unit forms ``stall_next = out_hold | kv_wait | (next_wait & prev_done)``.

Tiles to normalizer. Each tile's ``res_*`` is registered at the top and
then enters its lane. The eight lanes run in lockstep and give eight BF16
values a cycle (dimension i of every head), which the output unit packs
into one beat every two dimensions.

Scan and test
-------------

Full scan, with chains of at most 1,000 flops, each in one clock domain and
on one edge. A tile has ``TILE_CHAINS`` = 10 chains for its 9,235 flops. The
top has ``TOP_CHAINS`` = 20 of its own for its 16,504 flops (one for the few
hundred in ``cfg_clk``, 19 of about 850 in ``clk``), so ``SCAN_CHAINS`` = 100
at the top: chains 0 to 19 are the top's, and chains 20 + 10h to 29 + 10h run
through ``u_tile_h``. The plan's 12 chains were counted for 10,000 top flops;
the first synthesis gave 16,504. Clock gates are
ICGs with ``scan_en`` on their test pin. No chain ends on a synchronizer's
first stage, and the reset synchronizers are bypassed when ``scan_mode``
is 1.

Verification
------------

The reference model (``model/attn_model.py``) computes every step
bit-exactly as this document states, and ``model/gen_cases.py`` writes the
test cases that the testbench reads, one folder a case under
``tests/cases/``. Each file holds one hexadecimal word a line, for
``$readmemh``:

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Contents
   * - ``meta.hex``
     - 32 bits
     - query beats, KV beats, output beats, writeback beats, steps, expected ``STATUS``, then L of each step
   * - ``q.hex``
     - 257 bits
     - {``q_tlast``, ``q_tdata``} of each query beat
   * - ``kv.hex``
     - 532 bits
     - {1'b0, ``kv_tlast``, ``kv_tuser``, ``kv_tdata``} of each KV beat
   * - ``out.hex``
     - 257 bits
     - {``out_tlast``, ``out_tdata``} of each expected output beat
   * - ``kwb.hex``
     - 65 bits
     - {``kwb_last``, ``kwb_data``} of each expected writeback beat

The model's functions are the reference for unit tests too:
``quantize(bf16[128], q)``, ``tile_results(q_codes, qf, k_codes, k_scales,
v_codes, v_scales)`` (the 130 result words of one tile) and
``normalize(results)`` (128 BF16 values).
