Hand-off constraints: propagated clocks and SRAM check derates
==============================================================

Two parts of the hand-off constraints were weaker than the integration
notes and the SDC comments claimed. This record covers both fixes, the new
layout runs of both tops that the second one brought, and their sign-off.
All runs are at 4 threads, each build in an empty build folder. The
"before" build is that of commit f52e400 (release 1.1's layouts and the
32-lane first pass). The first build with the new constraints is that of
commit 63af9bb (release 1.x) and 463a008 (derivative); the second, which the
README's figures come from, is that of commit 05ecec5 (release 1.2) and
8c87aa6 (derivative).

Delivered SDCs without propagated clocks
----------------------------------------

The project SDCs never set their clocks propagated themselves. The sign-off
helper that they source does so once the clock tree is built, and the
delivery step drops the helper's lines, so no line of a delivered SDC set
propagated clocks. The views step's own check then read each delivered file
and ran ``set_propagated_clock`` before comparing, so it could not see the
gap. A chip flow that reads a delivered SDC as it stands times the block
with ideal clocks.

The delivery step now writes ``set_propagated_clock [all_clocks]`` after the
last clock of every delivered SDC, and the check reads each file exactly as
delivered. The changed check, run on the delivered SDCs of the f52e400
build, failed at every level, corner and mode (``deliver_sdc_check`` lines,
function and shift mode alike):

.. list-table:: Changed check on the f52e400 build, largest port slack gap to the project SDC
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``attn_tile``
     - 48.4 ps (``scan_in[8]``)
     - 32.9 ps
     - 26.8 ps (``bc_vvalid``)
   * - ``colmar_attn``
     - 87.0 ps (``kv_tdata[102]``)
     - 72.9 ps
     - 63.9 ps (``kv_tdata[455]``)
   * - ``attn_tile_l32``
     - 46.3 ps (``bc_kscale[7]``)
     - 34.1 ps
     - 29.2 ps (``bc_kscale[3]``)
   * - ``colmar_attn_l32``
     - 112.6 ps (``kv_tdata[501]``)
     - 93.7 ps
     - 82.1 ps (``kv_tdata[413]``)

Ideal clocks flattered the top: its worst function-mode port setup at SS
read +59.2 ps against the +14.6 ps that the project SDC gives.

.. code-block:: text

   FAIL sdc_func_SS: 1405 ports, worst setup 59.203 ps and hold 52.992 ps, largest gap to the project SDC 86.974 ps at kv_tdata[102]

On the second build every comparison passes with no gap at all four
levels, for example at the 16-lane top:

.. code-block:: text

   PASS sdc_func_SS: 1405 ports, worst setup 16.044 ps and hold 36.83 ps, largest gap to the project SDC 0.000 ps

SRAM check arcs without a derate
--------------------------------

``set_timing_derate -cell_delay`` on the SRAM macros scales their delay
arcs only. Their setup and hold constraints (a flat 50 ps in a view
characterized at 0.7 V and 25 C only) are check arcs, which the timer
derates by ``-cell_check``, and it takes the late factor for a setup check
and the early one for a hold check. On a one-flop netlist driving
``fakeram7_256x32``, ``-early -cell_check 1.10`` moved the library hold
time from 50.00 to 55.00 ps, and ``-late -cell_check 1.10`` the setup time
from 50.00 to 55.00 ps. Both top SDCs, in both modes, now set these two
lines beside the delay derates, and their comment names what is derated.

The released layouts, timed with the new constraints at SS and FF (routed
database and extracted SPEF of the ECO stage, both corners in one session):

.. list-table:: Released layouts with the check derates, function mode, ps
   :header-rows: 1

   * - Figure
     - ``colmar_attn``, before
     - after
     - ``colmar_attn_l32``, before
     - after
   * - worst setup into an SRAM pin, SS
     - +47.5
     - +42.5
     - +16.0
     - +11.0
   * - worst hold into an SRAM pin, FF
     - +27.5
     - +22.5
     - +24.6
     - +19.6
   * - worst setup, SS / hold, FF
     - +14.6 / +10.5
     - unchanged
     - +3.0 / +10.0
     - unchanged

Both layouts would have met the derated checks. The top SDC feeds every
layout stage, so the builds laid both tops out again from the floorplan.
The tiles' SDCs derate no macro, and both tiles came out byte for byte as
before (routed DEF, LEF and Liberty views); their delivered SDCs gain the
propagated-clock line.

New layouts
-----------

First build (commit 63af9bb for release 1.x, 463a008 for the derivative).

* Release 1.x top. Global route ended at -106.9 ps, detailed route at
  -92.7 ps, and the ECO stage at +5.3 ps of setup at SS (inside the
  rotation unit) and +9.8 ps of hold at FF. Sign-off failed one check,
  clock-pin slew at TT:

  .. code-block:: text

     fail slew/func/TT 74.453 ps (at most 60), u_bcast.g_column[3].v[43]$_DFFE_PP_/CLK; 145 of 14803 pins over

  The six leaves of 23 to 26 broadcast stages that the stage trim had
  found 33 to 35 ps early each got a ``BUFx2_ASAP7_75t_R``, the size that
  brought their mean offset nearest its target. It drove them at 113 to
  123 ps at SS and 74 to 80 ps at TT. The trim now chooses among the sizes
  that keep the group within 80 ps at SS (about 52 to 57 ps at TT, from the
  ratio of 0.64 to 0.71 on those nets), and among all only where none does.
* 32-lane top. The ECO stage ended at -1.3 ps on ``out_tready`` into
  ``u_out.g_entry[3].g_top.u_entry_icg``:

  .. code-block:: text

     330.00  807.08 ^ input external delay
      15.53  825.61 ^ hold87462/Y (BUFx6f_ASAP7_75t_SL)
      ...      six hold buffers in a chain, 94 ps
      17.42  962.02 ^ u_out.g_entry[3].g_top.u_entry_icg._04_/Y (AND2x2_ASAP7_75t_SL)
     -71.32  960.74   library setup time
              -1.32   slack (VIOLATED)

  The ECO's rounds count the end that misses most as met where it stands,
  and its repair kept the hold buffers, behind which the paths had 23 to
  40 ps of hold to spare at FF. A closing stage after the ECO removed, on
  each path that missed setup, the hold buffer with the most hold slack
  after it where that slack less the buffer's delay kept twice the ECO's
  hold margin (one buffer, ``hold69792``), routed the changed net and ran
  closing rounds for every end. Closing rounds alone, in a first version
  of the stage, gained nothing.

  .. code-block:: text

     before func slow setup_wns -1.3 setup_tns -1.3 hold_wns 22.4 hold_tns 0.0
     hold buffers removed from late paths: 1 hold69792
     after func slow setup_wns 8.2 setup_tns 0.0 hold_wns 22.4 hold_tns 0.0

Second build (commit 05ecec5 for release 1.x, 8c87aa6 for the derivative),
with the slew-bounded trims. No trim buffer is over the bound at either
top, and no clock pin of the release 1.x top is over 60 ps at TT in a
session of our own.

* Release 1.x top: global route -153.9 ps, detailed route -94.8 ps, ECO
  +11.6 ps of setup at SS (``u_rotate.u_xform.pair_q[1][5]`` to
  ``half_q[0][16]``) and +10.0 ps of hold at FF.
* 32-lane top: global route -58.0 ps, detailed route -22.4 ps, ECO +4.2 ps
  and +10.1 ps. The closing stage, run once more on it, removed no buffer
  and gained nothing, so its script left the build (``flow/patches``) and
  the level ends at its ECO again.

Figures before and after
------------------------

.. list-table:: Tops before (f52e400 build) and after (second build), ps
   :header-rows: 1

   * - Figure
     - ``colmar_attn``, before
     - after
     - ``colmar_attn_l32``, before
     - after
   * - sign-off setup at SS / hold at FF
     - +15.5 / +10.3 (release record)
     - +18.0 / +9.9
     - +2.7 / +9.5
     - slack check passed, figures not written
   * - flat setup at SS / hold at FF
     - +14.6 / +8.1
     - +11.6 / +8.1
     - +1.7 / +0.8
     - -1.1 / +0.8
   * - worst SRAM input, setup at SS / hold at FF, derated checks
     - +42.5 / +22.5
     - +19.9 / +24.5
     - +11.0 / +19.6
     - +23.0 / +24.7
   * - SRAM leads
     - 40.2 to 51.9
     - 42.5 to 52.9
     - 42.6 to 57.2
     - 36.7 to 56.0
   * - worst stage offset (limit 20)
     - 18.8
     - 16.7
     - -32.6 (six tiles over)
     - 19.2
   * - port skew at SS / clock-pin slew at TT
     - pass, not recorded
     - 18.3 / 43.8
     - 35.9 / 71.3 (FAIL)
     - pass, figures not written
   * - delivered-SDC check, changed, largest gap
     - FAIL, 87.0
     - PASS, 0.000
     - FAIL, 112.6
     - PASS, 0.000

The SRAM figures of the "before" columns are the old layouts timed with the
derated checks. Every figure that rests on the SRAM view is an estimate.

SRAM leads. All 13 leads of the release 1.2 top lie inside the plan's 40 to
60 ps (42.5 to 52.9 ps). In the 32-lane top the leads of
``u_kv_store.u_kbank_1``, ``u_scale`` and ``u_vbank_1`` are 36.7, 39.5 and
37.6 ps (37.7 and 38.6 ps for two of them in the first build). Each of
those SRAMs takes its clock from its own clock gate, and the lead trim
leaves a short lead there alone (design review row V1). Their hold at FF is
met with the 55 ps derated check, the worst SRAM input of that layout by
+24.7 ps. The miss stands in pending under ``clock-tree-l32``.

Flat timing of the 32-lane top fails by 1.1 ps at SS in function mode, from
tile 0's last chain flop through its ``scan_out[9]`` to the top's
``scan_out[29]``. The top alone, with the tile's timing views, reads +4.2 ps
on it in the flow and -3.0 ps in the views step's session of one corner,
whose reference pin differs, and sign-off's slack check passes. The ECO's repair found no gain on the route from tile 0 to the
west edge (four SLVT inverters and a ``BUFx12f``). It stands in pending
under ``flat-timing-l32``. In the first build the worst flat path was
inside tile 2's accumulator, at +1.7 ps.

Sign-off
--------

* Release 1.2 build, record run (``make signoff SIGNOFF_FLAGS=--record``):
  ``attn_tile`` SIGNOFF PASS, 27 checks; ``colmar_attn`` SIGNOFF PASS, 29
  checks (setup +18.0 ps at SS on ``kv_tdata[193]``, hold +9.9 ps at FF,
  port skew 18.3 ps at SS, clock-pin slew 43.8 ps at TT, 298.3 mW, drop
  1.83% / 1.74%). Every own check passed (28 flat timing items, clock tree,
  scan shift, reset-x, SLVT share, floorplan figures).
* Release 1.2 build, release bars: ``attn_tile`` SIGNOFF PASS, 28 checks
  (record 19 of 19); ``colmar_attn`` SIGNOFF PASS (30 checks, record 23 of 23).
* 32-lane build of 8c87aa6, record run: ``attn_tile_l32`` SIGNOFF PASS, 27
  checks. ``colmar_attn_l32``: 26 checks passed (slack, electrical, LVS,
  routing, IR, power, mutants and coverage among them), and the clock check
  failed only on the first pass's pending row of clock-pin slew, under
  which nothing failed any more. The run then ended out of memory before
  DRC, levels, goals and the record; a second run ended the same way.
* First build (63af9bb): ``colmar_attn`` SIGNOFF FAIL on clock-pin slew at
  TT alone (setup +12.6 ps, hold +8.3 ps).

Runs that did not end: two whole sign-off runs of the tops ran out of
memory beside the CI run and each other and were ended by the kernel (a top
sign-off reached 17 GB). They were run again alone.

Not run: the release 1.0 and 1.1 layouts were not signed off again with the
new constraints; the 32-lane derivative was not run with the release bars,
since it has open items.
