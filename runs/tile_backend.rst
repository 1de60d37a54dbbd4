Tile back end, clock tree to GDS
================================

We took ``attn_tile`` from its placed database through the clock tree,
global and detailed routing and an ECO stage to GDS, wrote its views from
the routed database and ran its whole sign-off twice
(``make flow-tile views BUILD=build/tilebe THREADS=4``, then
``make signoff-tile``). Every stage from the tree on times SS and FF in one
session, with 5% OCV and the constraints' uncertainty. Slacks of the flow
are by its own extraction, those of sign-off by its own.

Flow
----

* The tree is built of LVT buffers with a BUFx24 root and a skew limit of
  30 ps. The constraints are then read again with the tree marked as built,
  so that the port delays count from the mean register arrival.
* Setup is repaired in function mode. Hold is repaired with 8 ps in hand,
  first in shift mode and then in function mode.
* The route stage fills every row in all three thresholds and extracts
  through a SPEF, which the ECO stage and the views read.
* The ECO stage repairs setup and hold on the extracted routed tile with
  the other cells locked, and routes the touched nets again incrementally.

Every clock gate has a tree of its own below it (``clock_gates.rpt``). The
eight accumulator position gates each drive 23 to 29 buffers over their 736
registers, and gates of 19 to 48 registers drive them directly.

Results of the final run
------------------------

Commit a8c8801. Setup is at SS and hold at FF, the worse of the two modes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Time, memory
   * - clock tree
     - +10.5
     - 0
     - +8.0
     - 38,924
     - 60 s, 1.05 GB
   * - global route
     - +3.7
     - 0
     - +3.6
     - 38,924
     - 10 s, 0.83 GB
   * - detailed route
     - +9.2
     - 0
     - +2.2
     - 38,924
     - 34 s, 1.06 GB
   * - ECO
     - +9.1
     - 0
     - +8.3
     - 40,192
     - 30 s, 1.19 GB

Cells leave out 30,026 fill and decap cells and 1,161 taps. The ECO added
1,268 hold buffers, most of them on the broadcast inputs in shift mode,
where the detailed route had left +2.2 ps against the 8 ps margin.

* The tree has 390 buffers, 193 to 205 ps of insertion at SS without
  derates, 12 ps of skew by the tree builder and 45 ps of largest slew at a
  register. After routing the timer reads 159 to 207 ps at SS and 94 to
  125 ps at FF with the derates.
* Global route ends with 8 tracks over the adjusted capacity on 8 gcell
  edges of M2 and M4, all of which have free tracks. We started detailed
  routing with that, since no edge lacks a real track.
* The detailed route and the ECO route end with no violation on M1 to M5.
  No signal wire lies above M5.

Causes and fixes
----------------

**Insertion delay.** The first tree, of RVT buffers, reached 243 ps at SS
without derates and 255 ps with the late derate, against the limit of
250 ps. LVT buffers took it to 196 to 209 ps with 13 ps of skew.

**Extraction.** The first route stage gave exactly the slacks of the global
route, because the extraction had not reached the timer. The stage now
writes the SPEF and reads it back, and the routed setup moved from +3.7 to
+10.1 ps.

**Fill.** ``filler_placement`` with RVT fill alone stopped at DPL-0050 on
rows with LVT cells, so fill of every threshold is given.

**Shift hold and port buffers.** The first sign-off failed hold in shift
mode at every corner and eight ports without a buffer:

.. code-block:: text

   fail hold/shift/FF: -0.009881 ns (at least 0), bc_v[4] to v_q[4]$_DFF_P_/D;
     142 of 18518 endpoints miss, by 0.5697 ns in all
   fail port_buffers: 8 ports meet logic with no buffer or pad between:
     bc_kvalid, bc_qload, bc_vvalid, scan_out[0], scan_out[1] and 3 more

Shift mode gives the broadcast inputs 0 ps of hold where function mode gives
20 ps, and the flow had repaired function mode alone. The second run
repairs hold in both modes and buffers the ports before the tree.

Global route overflow
~~~~~~~~~~~~~~~~~~~~~

The first run ended global route with 12 tracks over the adjusted capacity
on 12 edges. One trial with the M2 and M4 adjustments lowered to 0.25 and
0.15 left 3 tracks, not none, and the same slack, so we kept the set values.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - verdict
     - FAIL (slack, electrical, record)
     - FAIL (record only)
   * - setup slack, function mode
     - +21.2 ps
     - +15.8 ps
   * - hold slack, worst mode and corner
     - -9.9 ps (shift, FF)
     - +8.1 ps (both modes, FF)
   * - clock latency, skew, slew
     - 174.5 ps, 12.6 ps, 32.1 ps
     - 180.3 ps, 14.2 ps, 32.2 ps
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - placed cells, utilization
     - 38,939, 72.7%
     - 40,192, 73.7%
   * - power, IR drop (limit 0.5%)
     - 27.1 mW, 0.42%
     - 27.5 mW, 0.46%
   * - run time
     - 43 min
     - 40 min

In the second run 26 checks pass, among them slack, electrical, clocks,
routing, drc, lvs, equiv, rtl and ir. The flow's last figures (+9.1 ps of
setup, +8.3 ps of hold) lie within 7 ps of sign-off's.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 828 s
   PASS  electrical   13 of 13 items passed, 823 s
   PASS  drc          3 of 3 items passed, 2206 s
   SIGNOFF FAIL attn_tile (not signed off): 26 passed; failed: record; ...

The check ``record`` fails in both runs because ``runs/signoff.csv`` has no
row for ``attn_tile`` yet. It needs one run with ``--record``.

Not checked
-----------

* The views have not been read by the top yet, so their clock-to-output
  and the top's hold against them are untested.
* Flat timing of the top with the tile's netlist and SPEF has not been run.
* The routed equivalence target (``equivalence-tile``) was not run here.
  Sign-off's own equivalence and RTL checks passed.
