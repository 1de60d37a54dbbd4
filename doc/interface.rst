Colmar-ATTN interface
=====================

This document gives what is seen at the ports and registers of
``colmar_attn``, exactly enough to verify the block from it. The arithmetic
is in the Colmar-ATTN specification (Number formats and arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - 1.35 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - reset of ``clk``, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - reset of ``cfg_clk``, active low
   * - ``kv_tvalid``, ``kv_tready``
     - in, out
     - 1, 1
     - clk
     - KV fill handshake
   * - ``kv_tdata``
     - in
     - 512
     - clk
     - one token's K or V: 128 INT4 values, element i at [4i+3:4i]
   * - ``kv_tuser``
     - in
     - 18
     - clk
     - [15:0] FP16 scale of the token, [16] 0 for K and 1 for V, [17] end of step (read on the closing beat of a half)
   * - ``kv_tlast``
     - in
     - 1
     - clk
     - closing beat of a half (its last V beat)
   * - ``q_tvalid``, ``q_tready``
     - in, out
     - 1, 1
     - clk
     - query and new key handshake
   * - ``q_tdata``
     - in
     - 256
     - clk
     - 16 BF16, element i at [16i+15:16i]
   * - ``q_tlast``
     - in
     - 1
     - clk
     - beat 72 of a step
   * - ``out_tvalid``, ``out_tready``
     - out, in
     - 1, 1
     - clk
     - output handshake
   * - ``out_tdata``
     - out
     - 256
     - clk
     - 16 BF16 (see Output stream)
   * - ``out_tlast``
     - out
     - 1
     - clk
     - beat 64 of a step
   * - ``kwb_valid``, ``kwb_ready``
     - out, in
     - 1, 1
     - clk
     - key writeback handshake
   * - ``kwb_data``
     - out
     - 64
     - clk
     - quantized new key (see Key writeback)
   * - ``kwb_last``
     - out
     - 1
     - clk
     - beat 9 of a step
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1, 1
     - cfg_clk
     - request pulse; write when 1
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 16, 32
     - cfg_clk
     - byte address (bits [1:0] ignored); write data
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - cfg_clk
     - acknowledge pulse; read data, valid while ``cfg_ack`` is 1
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - both
     - shift enable; test mode (reset synchronizers bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 100, 100
     - both
     - scan chains; chain 0 is the top's ``cfg_clk`` chain, chains 1 to 19 its ``clk`` chains, and chains 20 + 10h .. 29 + 10h those of tile h

Every stream follows AXI4-Stream: a beat moves at a ``clk`` edge where valid
and ready are both 1, and a valid beat stays unchanged until it moves. No
ready is 1 while the logic behind it is in reset.

KV fill stream
--------------

The stream carries each step's sequence as halves of n tokens,
1 <= n <= 128: n K beats (``kv_tuser[16]`` = 0) followed by n V beats
(``kv_tuser[16]`` = 1) in the same token order, with ``kv_tlast`` on the
last V beat. ``kv_tuser[17]`` on that beat is 1 when the half is the last of
its step. Only the last half of a step may have n < 128. Halves are filled
in order into SRAM halves 0, 1, 0, 1 and so on. Steps follow each other in
the same order as the query stream's kept steps.

The first three errors below set their bit and discard the half: the beats
up to and including the next ``kv_tlast`` are taken and dropped, and the
half is filled again by the next beats. ``kv_short_half`` and
``kv_nonfinite`` set their bit and keep the half. A V beat that opens a
half sets ``kv_empty`` alone; any other beat sets the bit of every rule that
it breaks. Dropped beats set no bit.

.. list-table::
   :header-rows: 1

   * - Error
     - Status bit
   * - a V beat as the first beat of a half (n = 0)
     - ``kv_empty``
   * - ``kv_tlast`` on a K beat, or on a V beat other than the n-th
     - ``kv_misplaced_last``
   * - a 129th K beat, a K beat after a V beat, or an n-th V beat without ``kv_tlast``
     - ``kv_framing``
   * - a half with n < 128 without the end-of-step flag (taken as the end of its step)
     - ``kv_short_half``
   * - an FP16 scale of exponent 31 (replaced by 65504 of its sign; the half is kept; set even when a later error discards the half)
     - ``kv_nonfinite``

Ordering. The fill writes a half only after compute has released it, K part
and V part separately. Fill writes and compute reads never meet on one word:
a half is read only when complete and written only when released. On each
SRAM port a read and a write in the same cycle are resolved for the read,
and the write waits in its queue; the outcome does not depend on the order.

Query stream
------------

A step is 72 beats: beats 1 to 64 are heads 0 to 7, eight beats each, and
beats 65 to 72 the new key. Beat j of a vector carries elements 16j .. 16j+15.
``q_tlast`` is 1 on beat 72 only. A ``q_tlast`` on another beat, or a beat 72
without it, sets ``q_misplaced_last`` and drops that step's beats up to and
including the next ``q_tlast``. A dropped step takes no KV step, gives no
output or writeback, sets no other status bit and leaves ``ROT_CYCLES``
unchanged. Non-finite elements set ``q_nonfinite`` and count as zero. A
scale that saturates sets ``scale_sat``.

``q_tready`` is 0 exactly while both step buffers hold a step that is not
yet loaded into the tiles.

Output stream
-------------

A step gives 64 beats. Beat k carries dimensions 2k and 2k + 1 of heads 0
to 7: the BF16 of head h, dimension 2k + j at bits [16(2h + j) + 15 : 16(2h + j)].
``out_tlast`` is 1 on beat 64. The values are in the rotated basis.

Key writeback
-------------

A step gives 9 beats: beats 1 to 8 carry the new key's INT4 codes,
elements 16b .. 16b + 15 in beat b + 1, element 16b + i at bits
[4i+3:4i]; beat 9 carries its FP16 scale in bits [15:0] and zero above, with
``kwb_last``. The writeback of a step leaves in step order and does not wait
for the step's scoring. The writeback holds one step. The next step's key is
quantized, and its rotation ends, only after this step's last writeback
beat has been accepted, so a writeback sink must not wait for a later
step's output.

Register port
-------------

A request is a one-cycle pulse of ``cfg_req`` with ``cfg_we``, ``cfg_addr``
and ``cfg_wdata`` valid in that cycle. The block answers with a one-cycle
``cfg_ack``, with ``cfg_rdata`` valid in that cycle (0 for a write). The next
request may come in the cycle after ``cfg_ack``; a request before it,
including one in the cycle of ``cfg_ack``, is ignored and sets
``CFG_STATUS.overrun``. A ``cfg_clk`` register is answered
in the 2nd cycle after the request. A ``clk`` register crosses a four-phase
handshake with two-flop synchronizers each way and is answered within 12
``cfg_clk`` cycles when both clocks run at their nominal frequency.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - cfg_clk
     - R
     - 0xC0A7_0001
   * - 0x0004
     - ``CFG_STATUS``
     - cfg_clk
     - R, W1C
     - [0] ``aborted``: an access to a ``clk`` register ended by a reset; [1] ``overrun``; [8] ``clk_in_reset`` (read only, the synchronized state of ``rst_n``)
   * - 0x0008
     - ``CFG_SCRATCH``
     - cfg_clk
     - RW
     - 32 bits, reset 0
   * - 0x0100
     - ``SCRATCH``
     - clk
     - RW
     - 32 bits, reset 0
   * - 0x0104
     - ``STATUS``
     - clk
     - R, W1C
     - [0] ``kv_empty``, [1] ``kv_misplaced_last``, [2] ``kv_framing``, [3] ``kv_short_half``, [4] ``kv_nonfinite``, [5] ``q_misplaced_last``, [6] ``q_nonfinite``, [7] ``scale_sat``
   * - 0x0108
     - ``LANES``
     - clk
     - R
     - ``LANES``
   * - 0x0110
     - ``STEPS``
     - clk
     - R
     - steps whose last output beat has been accepted
   * - 0x0114
     - ``TOKENS``
     - clk
     - R
     - tokens scored
   * - 0x0118
     - ``STALL_CYCLES``
     - clk
     - R
     - cycles with the stall flops set
   * - 0x011C
     - ``ROT_CYCLES``
     - clk
     - R
     - the last step's rotation time, from its first query beat accepted (or the end of the previous step's rotation, if later) to its last quantized vector written, so it includes any wait for the previous step's writeback

A ``STATUS`` bit is set within 4 cycles of the event that it reports: a
fill error (``kv_empty``, ``kv_misplaced_last``, ``kv_framing``) when the
offending beat reaches the head of the fill's two-entry port buffer, which
waits while the beat ahead of it waits for its half to be released;
``kv_nonfinite`` and ``kv_short_half`` when their beat is committed to its
half; ``q_misplaced_last`` at the offending beat; ``q_nonfinite`` at the
step's last beat; ``scale_sat`` when the step's rotation ends. The register
shows each bit two cycles after that event.

Other addresses are answered in the 2nd cycle with 0, ignore writes and
never set ``aborted``. Counters are 32 bits, wrap, and
are read as a snapshot: the ``clk`` side copies the counter into the
read-data holding register when it takes the request.

Register accesses against resets:

* While ``clk_in_reset`` is 1, an access to a ``clk`` register is answered
  in the 2nd cycle with ``cfg_rdata`` = 0, is not performed, and sets
  ``aborted``.
* An access to a ``clk`` register that ``rst_n`` interrupts ends in one of
  two ways: its acknowledge had crossed before the ``cfg_clk`` side saw
  ``clk_in_reset``, and it completes with the data read before the reset; or
  it is answered with ``cfg_rdata`` = 0 and ``aborted`` set. A write so
  interrupted is performed once or not at all. Which of the two happens
  depends on the phase of the reset and is free.
* ``cfg_rst_n`` ends every access on the ``cfg_clk`` side without an
  acknowledge. A ``clk`` write already taken by the ``clk`` side is
  performed. A request in the first cycle after the internal reset of
  ``cfg_rst_n`` ends (the cycle after the 3rd ``cfg_clk`` edge after the pin
  rises) is taken normally; an earlier one is ignored without an
  acknowledge. One to a ``clk`` register waits until the previous handshake
  has returned to idle.
* In the first cycle after ``rst_n``'s internal reset ends, ``kv_tready`` and
  ``q_tready`` may already be 1, and every register holds its reset value.
