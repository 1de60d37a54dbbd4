Colmar-ATTN verification plan
=============================

Colmar-ATTN is checked against its reference model (``model/attn_model.py``),
which computes every step bit-exactly as the Colmar-ATTN specification
states. The model writes the test cases, the testbench of the top replays
them through the RTL, unit benches take each unit of the top and the tile
alone, and a set of our own checks looks at what the sign-off command does
not: the scan chains of the netlists, the reset from an unknown start, the
threshold mix, the floorplan figures and the clock trees.

Reference model
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it shows
   * - self-test
     - ``python3 model/attn_model.py``
     - the transform, the quantizer, FP16 and FP32 rounding, saturation and
       flush, the exponent table and two small steps against values worked
       out by hand (38 checks)
   * - accuracy
     - ``python3 model/check_accuracy.py``
     - the bound of the Colmar-ATTN specification (Accuracy) on every
       committed case and on a step of 65,536 tokens with one dominant
       token, and the V-scale hazard and the score clamp as limit examples
       outside the bound's conditions (34 checks)
   * - test cases
     - ``make model``
     - the cases under ``tests/cases/`` are what the model writes today

The cases are ``workload`` (steps of 128, 256, 128 and 256 tokens),
``limits`` (steps of 1, 128, 129 and 200 tokens, extreme scales and a
dominant token), ``errors`` (fill and query errors between good steps),
``short`` (16 and 5 tokens) and ``small_scales/limits`` (subnormal query
scales against large key scales, run by the ``limits`` test).

Testbench
---------

``tb/colmar_attn_tb.sv`` drives the top's streams and register port from a
case folder and checks every output beat, every writeback beat, ``STATUS``
and the step periods against the case. Both levels run it through the
sign-off command (``make bench-top``, ``make bench-tile``), which also
measures coverage. At the tile level the same bench runs, and the tile
under test is ``dut.u_tile_0``. ``make sim TEST=NAME`` runs one test in
the simulator. The runs of ``design.json`` are:

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``+test=workload``
     - the workload case at full rate; the step periods, ``LANES``,
       ``ROT_CYCLES`` and the cycle figure
   * - ``+test=stalls +seed=1``, ``+seed=2``
     - random input gaps and random sink back-pressure, with steps that wait
       for the previous output; the output is unchanged, no beat is lost and
       every step's tokens are counted at the fill port and in ``TOKENS``
   * - ``+test=stall_injection +seed=1``
     - random gaps in every step's KV fill and random back-pressure on both
       output ports; the output is bit-exact, no token is lost or repeated,
       and a token costs ``TOKEN_BEATS`` unstalled cycles
   * - ``+test=sink_waits +seed=1``
     - sinks that raise ready only after valid, which must not deadlock
   * - ``+test=limits``
     - the limits case, then ``STATUS`` cleared bit by bit
   * - ``+test=limits +cases=tests/cases/small_scales``
     - two steps (24 and 40 tokens) whose query heads have subnormal FP16
       scales with the leading one at bits 0 to 9, against keys with FP16
       scales of magnitude 2^12 to 2^15.9. The scores are then large enough
       that a factor decoded as if the scale were normal, 2^(9 - bit) too
       large, changes 126 to 128 of each such head's 128 outputs, which the
       model checks when it writes the case
   * - ``+test=errors``
     - the errors case, with the expected ``STATUS`` bits
   * - ``+test=regs +seed=1``
     - every register, overrun of a second request, and the register
       crossing against traffic
   * - ``+test=reset_clk +seed=1``
     - ``rst_n`` alone during traffic and during register accesses
   * - ``+test=reset_cfg +seed=1``
     - ``cfg_rst_n`` alone while ``clk`` computes
   * - ``+test=reset_cross +seed=1``
     - resets of either and both domains across the register crossing, from
       a random start state

Stall injection
~~~~~~~~~~~~~~~

The ``stall_injection`` run replays the workload case (steps of 128, 256,
128 and 256 tokens) with stalls from both sides of the block:

* Before each KV beat the source waits 1 to 8 cycles with probability
  84/1024, or 16 to 127 cycles with probability 16/1024. The gaps are kept
  short enough that a step's first half is normally filled before the
  previous step ends, so that the step can run on its schedule.
* Once the first 40 beats of a step have been taken, the output sink holds
  ``out_tready`` low for 101 to 700 cycles with probability 20/1024 a
  cycle, or for 1 to 8 cycles with probability 180/1024. The writeback sink
  does the same at every beat, with 8/1024 and 192/1024.
* The queries come at full rate, and no step waits for the previous output.

The run checks every output and writeback beat against the case bit for
bit, and ``STATUS``, ``STEPS`` and ``TOKENS`` at the end. For the tokens, the
bench counts the K beats of each step taken at the fill port, which must be
L, and reads ``TOKENS`` (tokens whose last V beat the feeder has read) at each
step's first output beat. The reading must lie between the tokens of the
steps so far and one more (none more after the last step), because it lands
about 130 cycles after that beat, when the next step's first token may just
have left the feeder. After the run it must equal the tokens taken, exactly.

The figure is the cost of a token in cycles in which the tile pipelines were
not stalled. ``STALL_CYCLES`` counts the cycles in which the stall flops beside
the tiles are set. The bench reads it at each step's first output beat, where
no beat has been refused yet, and takes the unstalled cycles between the first
output beats of two steps. A step whose rotation and first half were ready
before the previous step's first output beat must take exactly
``TOKEN_BEATS`` x L + 151 of them. The cost of a token is the difference of
two such steps of different lengths over their difference in length, and it
must be ``TOKEN_BEATS`` (Colmar-ATTN specification, Throughput), 8 at 16
lanes. The run fails when no two such steps were measured, and when the
injection was too weak: no KV gap, or neither sink refused for 100 cycles in
a row.

Verilator, which runs the bench in the sign-off command, had made each sink's
low-run counter local to its always block, because the counter was passed by
reference into a function. Every low run then ended after one cycle, and the
output port of this run was refused for 31 cycles instead of 4,037. The sinks
now keep the counter themselves, and Verilator and the simulator give the same
refusals.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``make stall-injection``
     - the run on the RTL in the simulator, seed ``STALL_SEED`` (1)
   * - ``make stall-injection-netlist``
     - the same run on the hand-off netlists of both levels
       (``views/attn_tile.v`` in every tile and ``views/colmar_attn.v``),
       with the kit's cell models without delays and the testbench's SRAM
       models, from an unknown start; ``STALL_NETLIST_attn_tile`` and
       ``STALL_NETLIST_colmar_attn`` name other netlists

Each prints the run's figures and one ``PASS`` or ``FAIL`` line with its
runtime. Neither is a CI step. We ran both from commit f2a5038 with
``THREADS=3``, the netlist run on the routed netlists of the f2a5038 build
(both levels laid out from f2a5038, RTL of 1d94c62, which is also the RTL of
f2a5038). Seed 1 is the targets' own run, and seeds 2 and 3 were given as
``STALL_SEED``:

.. list-table::
   :header-rows: 1

   * - Run
     - Beats bit-exact
     - Tokens in, fed
     - Unstalled cycles a token
     - Stall cycles
     - Runtime
   * - RTL, seed 1
     - 256 of 256, 36 of 36
     - 768, 768
     - 8.000
     - 4,145
     - 1 s
   * - RTL, seed 2
     - 256 of 256, 36 of 36
     - 768, 768
     - 8.000
     - 2,391
     - 1 s
   * - RTL, seed 3
     - 256 of 256, 36 of 36
     - 768, 768
     - 8.000
     - 1,331
     - 1 s
   * - netlists, seed 1
     - 256 of 256, 36 of 36
     - 768, 768
     - 8.000
     - 4,145
     - 4 s
   * - netlists, seeds 2 and 3
     - 256 of 256, 36 of 36
     - 768, 768
     - 8.000
     - as on the RTL
     - 5 and 6 s
   * - Verilator in the sign-off bench check, seed 1 (commit f0ea9f4)
     - 256 of 256, 36 of 36
     - 768, 768
     - 8.000
     - 4,145
     - 0.6 s

The simulator took the whole netlist: the top's 92,809 cells and SRAMs and
eight tiles of 40,412 (416,105 in all, or 866,472 instances with fillers,
decaps and taps), in 5.1 s on 3 threads and 1.1 GB when seed 1 was run a
second time. Each netlist run gave the same cycle counts as its RTL run
(seed 1: last output beat in cycle 12,011, 4,037 refused output cycles,
4,145 stall cycles). Seed 1 took its token cost from steps 3 and 2, whose
2,199 and 1,175 unstalled cycles are exactly their schedule. The Verilator
row was not run again on this build, and the sign-off command's own
gate-level check, in Verilator from random starts, was not run.

Each check of the run was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - cost of a token
     - 7 cycles expected instead of ``TOKEN_BEATS``
     - FAIL, a token costs 8.000 cycles, expected 7
   * - tokens fed
     - a copy of the feeder that skips the V read of one token of step 0
     - FAIL, ``TOKENS`` reads 127 at step 0's first output beat and 767 at
       the end (all 256 output beats differ)
   * - tokens fed
     - a copy of the feeder that reads one V token of step 0 twice
     - FAIL, ``TOKENS`` reads 129 at step 0 (inside the allowance), 769 at
       step 3 and at the end
   * - injection
     - the former sinks, in Verilator
     - FAIL, refused at most 3 and 2 cycles in a row
   * - netlist run
     - the tile netlist with the output buffer of ``res_data[5]`` replaced
       by an inverter
     - FAIL, 256 of 256 output beats differ

32 lanes
~~~~~~~~

The define ``ATTN_L32`` sets ``LANES`` to 32 in ``attn_pkg`` and gives the
top and tile their derivative names, and the bench and the own checks'
benches follow it. The 32-lane levels run every check of the released ones
from their own design files, which the file-list script writes from the
released ones with the define and the names (``make bench-top32``,
``mutants-top32`` and the other targets with the suffix 32 or -l32). The
bench takes ``TOKEN_BEATS`` and ``LANES`` from the package, so it expects 4
cycles a token and 32 in the ``LANES`` register. ``make bench-32`` runs the
``workload`` test at 32 lanes alone.

The cases do not depend on ``LANES``. The model has no lane parameter, the
ports carry whole tokens, and the tile's arithmetic is per token, so the width
of the broadcast changes only the schedule: a step takes 4L + 151 cycles
instead of 8L + 151. Back-to-back short steps at 32 lanes wait on the
rotation (718 to 763 cycles), so the workload's ``token_cycles`` comes from
its longer steps.

Under stall injection the KV source's drawn gaps are scaled by the beats a
token over 8 and rounded up, so the 16-lane draw is the released one and
the 32-lane source gives about 0.57 beats a cycle, above the 0.5 that
scoring needs. Before that change a 32-lane run was exact but found too few
steps on time to write its figure (design review row D1).

Every bench run of the design list passes at both lane counts, in the
simulator and in Verilator. The 32-lane workload gives ``lanes`` 32,
``token_cycles`` 4.000 and ``rotation_cycles`` 763, and stall injection
with seeds 1 to 3 is bit-exact with ``unstalled_token_cycles`` 4.000 on
the RTL and on the routed netlists of the 3db033a build. Seed 2 fails the
bench's own check of how much was injected, since at 32 lanes its
writebacks come at other cycles and the sink refused at most 46 cycles in
a row against the check's 100. That run is a listed miss. The 32-lane
function runs record and the 32-lane first pass record give the figures.

Unit benches
------------

.. list-table::
   :header-rows: 1

   * - Folder
     - Unit
     - Command
     - What it shows
   * - ``tests/unit/kv``
     - fill, KV store, feeder, broadcast and stall
     - ``tests/unit/kv/run.sh [SEEDS]``
     - the beats at the tile pins for random fills and stalls, the exact
       step period without stall causes, and a fill rate of at least 0.75
       beats a cycle while both K and V banks read
   * - ``tests/unit/outctl``
     - normalizer, output port and register port
     - ``make -C tests/unit/outctl``
     - the output stream against the model at hold delays 0 to 2, the
       register port against a model of its events, a formal proof of the
       skid buffer with its gated clocks (beat order at the port), and
       misses on two broken clock-gate enables
   * - ``tests/unit/rotate``
     - rotation and quantizers
     - ``make -C tests/unit/rotate``
     - the quantized queries and key against the model in five load modes,
       vectors that reach the largest ``|y|``, subnormal and zero FP16 scales of
       queries and key (66 and 6 in one case, the query scales with their
       leading one at every bit from 0 to 9), the factor store written only at
       ``scale_done``, and a miss on a corrupted case
   * - ``tests/unit/tile``
     - ``attn_tile``
     - ``tests/unit/tile/run.sh [SEEDS]``
     - the 130 result words a step against the model, at the schedule's
       least gaps and with late query loads, at 16 and 32 lanes; both ends
       of the V lag range of the Colmar-ATTN specification (Schedule), a
       miss one cycle beyond each end, and a query load two beats short,
       which the tile's own check must report

Own checks
----------

Each check is a make target, runs in CI, prints one ``PASS`` or ``FAIL``
line for each figure and fails on a miss or on a missing input. A check that
cannot run fails. Scratch output goes to ``build/checks/``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it shows
     - Limit
   * - ``scan-shift-tile``
     - a pattern shifted through every chain of the tile's placed netlist
       comes out intact
     - every bit after the chain's length
   * - ``scan-shift-top``
     - the same through all 100 chains of the top, tiles included
     - every bit after the chain's length
   * - ``reset-x``
     - no control output of ``colmar_attn`` is unknown after both resets of
       minimum length from an unknown start
     - no unknown bit
   * - ``slvt-share``
     - the share of SLVT cells in the last layout of each level
     - at most 32% of the cells
   * - ``floorplan-figures``
     - the tile utilization after the scan swap and the channels between
       tiles, as the floorplan check measures them
     - 68% (within one point), at most 12 um
   * - ``clock-tree``
     - clock insertion delay to every flop and SRAM and its skew, flat over
       the top and its eight tiles; each SRAM's lead on its input registers;
       each tile's broadcast and stall stages against the tile's capture
       registers
     - at most 650 ps and 120 ps; 40 to 60 ps; within 20 ps
   * - ``flat-timing``
     - setup and hold of the flat design, and of the paths through each
       tile's stall and broadcast pins, at SS and FF in both modes
     - slack at least 0

Scan shift
~~~~~~~~~~

The placed netlist (``place.v``) is simulated with the kit's cell models
and no cell delays, ``scan_en`` and ``scan_mode`` at 1, both clocks at the
shift period of 10 ns and every functional input at 0. The kit has models of
its RVT cells only, so ``checks/cell_models.py`` writes each model again
under its LVT and SLVT names into the build folder. The SRAMs run as the
testbench's models.

Every chain gets its own pseudo-random pattern for the length of the longest
chain plus 256 shifts. The length of each chain is taken from the
stitcher's report (``reports/scan_chains.rpt``), and from shift L on, the
output of a chain of L flops must equal the bit driven L shifts before.
Every scan flop is an ``SDFH`` with only ``QN``, so a chain of odd length
returns the pattern inverted, which the check expects.

At the top, the tiles' own stitched netlists are simulated inside the top,
so chains 20 to 99 are shifted through the top's links and the tile's
flops end to end. Their lengths come from the tile's report.

Reset from an unknown start
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of the top runs in four states, so every register and SRAM word
starts unknown. ``rst_n`` is held low for 64 ``clk`` cycles and
``cfg_rst_n`` for 8 ``cfg_clk`` cycles from time 0, their minimum lengths
(Colmar-ATTN specification, Resets), with the clocks at 740.7 ps and 10 ns
and every input idle. After each release the bench samples at every falling edge of
its clock, for 512 ``clk`` cycles after the later one:

* in ``clk``: ``kv_tready``, ``q_tready``, ``out_tvalid``, ``out_tlast``,
  ``kwb_valid``, ``kwb_last`` and ``scan_out``;
* in ``cfg_clk``: ``cfg_ack``.

The data outputs (``out_tdata``, ``kwb_data`` and ``cfg_rdata``) come from
registers without a reset and are not checked.

SLVT share
~~~~~~~~~~

``checks/slvt_share.py`` counts the standard cells of the last layout stage's
DEF of each level whose master ends in ``_SL``, against all standard cells.
Macros, taps, fillers and decaps are left out. At the top the tiles are
macros, so each level is judged on its own cells.

Floorplan figures
~~~~~~~~~~~~~~~~~

The floorplan check (``flow/check_floorplan.tcl``) already measures both
figures. ``floorplan-figures`` runs it afresh on both levels and reports its
``utilization`` result of the tile and its ``channels`` result of the top, so
that the two never disagree.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``checks/clock_tree.tcl`` links the top's last netlist with the tile's as one
hierarchy, reads the SPEF of each level (the tile's for each ``u_tile_h``
and the top's from ``build/colmar_attn/views/colmar_attn.spef``), and times
it with propagated clocks at SS. The insertion delay is the late arrival at
each flop and SRAM clock pin, derates included, on the flop's active edge.
The skew is the spread of those arrivals over all sinks of one clock.

Before the tree is built, a clock net reaches thousands of sinks directly.
The check then stops with ``no clock tree yet`` when any clock net drives
more than 200 sinks, and it also fails when a SPEF is missing.

In the same session the check compares each SRAM's clock arrival with the
mean arrival at the registers that drive its inputs, and each top register
that drives a tile's ``stall`` or ``bc_*`` pins with the mean arrival at the
tile registers that capture them.

Flat timing
~~~~~~~~~~~

``checks/flat_timing.tcl`` links the same hand-off netlists and SPEFs as one
hierarchy, one corner a session (SS, then FF), and reads the function and
the shift constraints in turn. For each it reports the worst setup and hold
slack of the whole design, and the worst path through any tile's ``stall``
pin and through its other broadcast pins. Neither group has a timing
exception.

Each session first counts the register clock pins of the flat design, the
tiles' included, that see no clock arrival, and fails on any. A clock gate
whose enable or test enable is held at 1 by case analysis passes no edge in
some timers, and its registers would then drop out of every figure without
a word. On the routed build of 297a462 all 88,696 register clock pins see
their clock at SS and FF in both modes, shift mode (``scan_en`` at 1 on
every clock gate's test enable) included.

Results
-------

We ran every check through its make target on a build of our own from
commit 11a20b3, with both levels taken through their ECO stages and their
hand-off views written.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift-tile``
     - PASS, 10 chains of 923 to 924 flops, 1,180 shifts
   * - ``scan-shift-top``
     - PASS, 100 chains of 125 to 924 flops, 1,180 shifts
   * - ``reset-x``
     - PASS, no control output unknown in 556 ``clk`` and 38 ``cfg_clk``
       cycles after resets of 64 and 8 cycles
   * - ``slvt-share``
     - PASS, tile 6.3% (2,516 of 40,192 cells), top 22.6% (20,617 of 91,111)
   * - ``floorplan-figures``
     - PASS, tile 0.680 of the core, channels 9.98 to 10.03 um
   * - ``clock-tree``
     - FAIL, insertion 484.3 ps and skew 91.2 ps pass; six SRAM leads lie
       outside 40 to 60 ps (34.9 to 64.0 ps), and tile 0's broadcast stages
       are up to 24.0 ps early
   * - ``flat-timing``
     - FAIL, whole design setup -17.3 ps at SS in function mode; shift mode,
       hold at both corners and the stall and broadcast paths pass (worst
       setup +125.5 ps, worst hold +109.7 ps)

The top alone, timed by sign-off with the tile's timing views, meets setup
by 3.3 ps, so the flat miss lies on paths that the views time differently.
We did not find the flat worst path in this pass.

Each check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scan-shift-tile``
     - placed netlist with the ``SI`` pin of one flop of chain 8 left open
     - FAIL, chain 8 gives x from shift 923 on
   * - ``scan-shift-top``
     - top netlist with the ``SI`` pin of one flop of chain 12 left open
     - FAIL, chain 12 gives x from shift 889 on
   * - ``reset-x``
     - ``attn_kwb`` without the reset of ``kwb_valid``
     - FAIL, ``kwb_valid`` unknown
   * - ``slvt-share``
     - the tile's DEF with every RVT cell renamed to SLVT
     - FAIL, 79.8%
   * - ``floorplan-figures``
     - a top floorplan log without its channels result, and a missing tile log
     - FAIL for each
   * - ``clock-tree``
     - the tile's placed netlist, before its tree
     - FAIL, no clock tree yet (a clock gate's net drives 736 sinks)
   * - ``flat-timing`` (clock count)
     - the top's delivered function SDC with the enable and test enable of
       ``u_feeder.u_tag2_icg`` held at 0, one session at SS
     - FAIL, 14 of 88,696 register clock pins without a clock arrival
   * - views step, delivered SDC check
     - the delivered SDCs of the f52e400 build of both products, which set
       no propagated clocks, read as delivered
     - FAIL at every level, corner and mode, the largest port slack gap 26.8
       to 112.6 ps

RTL change after the freeze
---------------------------

The RTL was frozen at 138de2c. Commit 1d94c62 writes every entry of the
score factors (``u_rotate.g_factor_buf[s].g_factor_head[h].factor_q``) and
of the emax table (``u_rotate.u_input.g_buf[b].g_vec[v].table_q``) as a
register of its own, behind its own clock gate as before, and reads them
through a packed copy. As arrays, both stayed memories in the sign-off
command's reading, because each entry is written under its own gated clock,
and the top's rtl check and the proof of the mutant check stopped there.
After the change no array of either level stays a memory in either reading.
The other 81 arrays of the flattened top, the tiles' weight queues among
them, were mapped to flops before and still are.

We proved the new top equal to the frozen RTL with the equivalence checker.
The top is synthesized from the new RTL, and the reference is the RTL of
138de2c. The ``-o`` options keep make from synthesizing the old RTL in its
place:

.. code-block:: sh

   git archive 138de2c rtl | tar -x -C OLD
   make BUILD=B THREADS=4 synth-top
   make BUILD=B THREADS=4 -o B/colmar_attn/synth.sum -o B/colmar_attn/synth.v \
     RTL_colmar_attn="OLD/rtl/attn_pkg.sv ... OLD/rtl/top/colmar_attn.sv" \
     equivalence-synth-top

The file list is that of ``design.json`` with each path under ``OLD``. The
result was ``EQUIVALENT (exit 0)`` in 74 s, over 3,801 compare points (459
outputs and 3,159 pins of the tiles and SRAMs), with registers free and the
reference's unknown (an emax read past entry 8) taken as any value. The same
run against a copy of the old RTL that reads the factor of the other step
buffer did not pass (``INCONCLUSIVE (exit 2)``, after 14 minutes). The new
netlist keeps 17,017 flops, and its cells went from 73,561 to 73,503.

Sign-off groups on the new RTL, run from commit e014df1 (RTL of 1d94c62) in
a build of our own:

.. list-table::
   :header-rows: 1

   * - Check
     - Top
     - Tile
   * - rtl
     - PASS, 7 of 7 items in 481 s: 359 outputs, 3,159 macro inputs and
       16,808 of 17,017 next states proved, no difference in 64 random runs
       of 20,000 cycles
     - PASS, 6 of 6 items in 269 s: 34 outputs and 9,098 of 9,235 next
       states proved, no difference in 64 random runs of 20,000 cycles
   * - bench
     - PASS, 11 of 11 runs
     - PASS, 10 of 10 runs
   * - coverage
     - lines 99.42% (2,064 of 2,076), branches 99.08% (965 of 974)
     - lines 98.75% (630 of 638), branches 98.27% (227 of 231)
   * - mutants
     - PASS, 26 of 30 (86.7%) and 1 proved equivalent; control 16 of 20
       (80%) and 2 proved equivalent
     - PASS, 27 of 30 (90%); control 19 of 20 (95%) and 2 proved
       equivalent

The new RTL has not been laid out, so the rtl check compared it with the
routed netlists of the frozen RTL (``eco.def`` of both levels). The
equivalence proof above covers the change itself.

The top's mutant proof now runs. It found mutant 15 (``sig_exp`` in
``attn_quant_scale``) equivalent, and mutant 30, drawn in its place, was
caught.
We wrote each remaining survivor into a copy of the RTL by hand and ran the
unit bench of its unit:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Fate
   * - 4
     - ``token_done`` of tile 4 without ``advance && vvalid``
     - survives the tile unit bench (22 runs), and the contract allows it.
       The specification gives the tile at its ports and in the schedule,
       and ``token_done`` is internal to the tile. ``v_index`` stands at a
       token's last beat only while that beat is in the pin registers,
       because a token's V beats come on consecutive unstalled cycles, and
       every user of ``token_done`` also requires ``advance``. An assertion
       that ``token_done`` implies ``advance && vvalid`` would restate the
       RTL line, so none was added.
   * - 7
     - bit 3 of ``exp_step[1]`` stuck at 0 in normalizer lane 7
     - caught by the normalizer's unit bench (``tests/unit/outctl``, stream
       run of seed 1): beat 117 gives ``0xffd0`` in lane 7 where the
       saturated ``0xff7f`` is due, from a synthetic step with M - m = 163.
       No input of the top can catch it. The stuck bit changes the range
       checks only where ``exp_step[1]`` is 8 or 255, and a tile's results
       keep it between 62 and 164, because S lies in [1, 2^17], M - m in
       [-24, 15] and the accumulators below 2^45 in magnitude. The model
       gave 93 to 144 over the committed cases and 63 to 146 over extreme
       steps (1 to 65,536 tokens, largest and smallest V scales), and a copy
       with the bit stuck in all eight lanes passed the top's cases.
   * - 12 (release 1.1 draw)
     - the subnormal branch of the factor decode in ``attn_quant_scale``
       never taken (``scale[14:10] != 5'd0`` stuck at 1)
     - caught by the top's run ``+test=limits +cases=tests/cases/small_scales``
       (128 of 128 output beats differ on a copy with the mutant). The
       locked cases hold tiny query heads, but their scores are too small
       for a factor of two to move the softmax weights, so the mutant
       survived them. The new case puts query heads with subnormal FP16
       scales against keys of FP16 scale 2^12 to 2^15.9, and the generator
       checks that the mutant's factor changes 126 to 128 of each such
       head's 128 output words. The rotation unit bench catches it too (a
       copy fails all 24 of its runs).
   * - 17 (19 in the release 1.0 draw)
     - factor write of ``attn_quant`` without ``scale_done``
     - caught by the rotation unit bench since release 1.1. The contract of
       the factor store is that an entry is written only at ``scale_done`` of
       its rotation, and the bench asserts it (``factor_after_scale``). On a
       copy with the mutant, every one of the five load modes fails (seed 1:
       2,000 to 7,028 assertion failures a mode); the bench without the
       assertion passed all 25 runs of that copy.
   * - 27
     - bit 1 of ``load_index`` stuck at 0 in tile 6
     - the contract allows it: the tile takes ``qf`` again at load beats 2,
       4 and 6 from lines that carry the same value, as the tile ports of the
       Colmar-ATTN specification (Internal contracts) require, and the count
       ends at 0 after every whole load. The stuck bit does blind the tile's
       own check of a short query load for loads short by an even number of
       beats, and the tile unit bench's run ``short_query_load`` (a load two
       beats short, which must fail with that check's message) catches the
       mutant that way: 21 of 22 runs pass on the mutant copy, 22 of 22 on
       the RTL.

Release 1.1 changes
-------------------

The area and power record of release 1.1 (``runs/``) gives the reason for
each change. Every change is sequential, so the equivalence check of each
level against its own RTL does not cover it. A register group moves behind
a clock gate (``attn_icg``) whose enable is exactly the ``if`` condition
that loaded it before, stall and reset terms included, or a register loses
bits that its values never reach, or the fill's write path is rebuilt. Each level's new
netlist is proved equal to its own RTL by the equivalence checker in CI,
and the locked testbench, the unit bench of each unit and the model cover
the change itself:

.. list-table::
   :header-rows: 1

   * - Change
     - Argument
     - Runs
   * - SRAM read capture and macro clock behind clock gates
     - the capture gate's enable is the old capture enable. The macro's gate
       is enabled by ``ce``, and the macro does nothing on an edge without
       ``ce`` but drive unknown read data, which no capture takes, because a
       capture follows a read in the next cycle
     - locked bench, KV and rotation unit benches, reset-x
   * - fill write entries
     - a committed beat's address and kind are fixed at commit, each of its
       four words is written exactly once in a cycle in which its bank does
       not read, an entry is reused only when every word left is sure to be
       written in that cycle, and a half is marked full only when no word
       of it is left. New assertions check each rule, and each was seen to
       fire on a broken copy
     - KV unit bench (8 seeds, exact step period, fill rate 0.750 at 16
       lanes and 0.749 at 32), locked bench with unchanged workload cycles
   * - normalizer, output unit and feeder clock gates
     - exact old enables; flops with a synchronous reset and the stall
       flops stay on the free clock
     - output unit bench (stream at hold delays 0 to 2, skid proof with the
       gated clocks, misses on two broken enables), a side-by-side run of
       the old and new feeder (12 runs of 300,000 cycles, no difference),
       locked bench
   * - rotation and quantizer clock gates and widths
     - exact old enables; the lane partial products lie in [-2^22, 2^22)
       and the scale quotient below 2^21, as the Colmar-ATTN specification
       (Quantization) derives
     - rotation unit bench (25 runs, with vectors that reach the largest
       ``|y|``), locked bench with 763 rotation cycles

On the release 1.1 RTL, the sign-off command's bench, coverage and mutant
checks of the top (``--only lock,design,bench,coverage,mutants`` on the RTL)
gave: bench 15 of 15 runs, coverage 99.42% of lines (2,059 of 2,071) and
99.10% of branches (882 of 890), and mutants 25 of 30 (83.3%, bar 85%) with
control 16 of 20 (80%). With the ``small_scales`` run added, the mutant
check catches 26 of 30 (86.7%), control 16 of 20 (80%), and bench 16 of 16
with unchanged coverage. The survivors are in the table above.

Unit proofs of the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We proved the clock-gate changes unit by unit against the RTL of 1d94c62
with the equivalence checker. Each unit of the later commit is synthesized
alone with the project's synthesis script, and the checker compares that
netlist twice, against the unit's own RTL and against the same unit of
1d94c62. In the second comparison each clock gate is read as the load
enable of the flops that it clocks. The test enable (``scan_en``, or
``test_enable`` in the SRAM wrappers) is held at 0, and the 1d94c62 unit
gets it as an unread port. A unit passes only where both comparisons end
in a checked proof.

The proofs compare the units at their ports, in the checker's replace
mode. Every start state of the new netlist acts as some start state of the
old RTL, so a renamed register such as an output skid entry does not
matter. The checker can't pair registers one to one across a clock gate,
because it counts the gate's latch as a register without a partner and
gives no answer. Where the old RTL's reference holds an x (out-of-range
indexes and case defaults), any value of it is allowed, as in the level
checks. Shift mode, where the gates are held open, is not compared.

.. list-table::
   :header-rows: 1

   * - Unit
     - Commits
     - Cells, flops, gates
     - Result
   * - ``attn_norm_recip``
     - c8eed4c
     - 194, 54, 2
     - proved
   * - ``attn_norm_lane``
     - c8eed4c
     - 1,651, 381, 10
     - proved
   * - ``attn_norm``
     - c8eed4c
     - 13,319, 3,006, 80
     - proved
   * - ``attn_out``
     - 7df4b1b
     - 3,418, 1,168, 4
     - proved, with the skid entries renamed
   * - ``attn_feeder``
     - d350915
     - 1,210, 326, 8
     - proved
   * - ``attn_rot_input``, ``attn_rot_xform``, ``attn_kwb``
     - 7946e95
     - 1,498 / 9,875 / 1,108 cells
     - proved
   * - ``attn_quant_lane``
     - d3e1db2
     - 1,322, 159, 0
     - proved with the partial products narrowed from 24 to 23 bits, on
       its clock ``clk_q``
   * - ``attn_quant_recip``
     - d3e1db2
     - 165, 56, 3
     - proved
   * - ``attn_quant_scale``
     - d3e1db2
     - 1,061, 196, 8
     - clock gates proved with the narrowed quotient written into the old
       RTL. The narrowing itself is refuted (below)
   * - ``attn_quant``
     - d3e1db2
     - 7,939, 1,551, 22
     - clock gates proved with the narrowed quotient written into the old RTL
   * - ``attn_rotate`` at d3e1db2
     - 6e1d9c0, 7946e95, d3e1db2
     - 24,025, 5,977, 93
     - clock gates proved with the narrowed quotient written into the old RTL
   * - ``attn_sram_256x128``, ``attn_sram_256x32`` at 6e1d9c0
     - 6e1d9c0
     - 258 / 66 cells
     - read capture gate proved
   * - ``attn_kv_store`` at 6e1d9c0
     - 6e1d9c0
     - 2,018, 1,065, 9
     - proved
   * - ``attn_kv_queue``
     - 9cf52bd
     - 568, 276, 2
     - proved, with the entries renamed
   * - SRAM wrappers, macro clock
     - 47a3e99
     - 258 / 66 cells
     - not equivalent at the macro's clock pin, stays argued
   * - ``attn_fill``
     - 9cf52bd
     - 4,471 old registers without a partner
     - not equivalent, stays argued

Cell, flop and gate counts are those of the unit's synthesis in the run.
Between d3e1db2 and 297a462 the rotation unit changes only in its SRAM
wrappers, and the KV store between 6e1d9c0 and 297a462 only in those and
one assertion, so the rows above cover both units of release 1.1 but for
the macro clock.

Three changes stay argued as in the table before:

* The macro clock gate of 47a3e99. The macros are compared at their pins,
  and a gated clock pin is not a load enable. That the macro does nothing
  on an edge without ``ce`` is a property of the macro, which the check
  doesn't see.
* The quotient of ``attn_quant_scale``, narrowed from 24 to 21 bits. The
  checker gives a difference on ``scale`` with inputs that hold ``start``
  high while the unit divides. In the old RTL such a start reloads the
  dividend under a running count, so fewer than twelve shifts reach the
  quotient before it is read, and older bits can stay in its top three
  bits. The difference stays when both sides start from a reset. The
  narrowing therefore rests on the quantizer starting the scale unit only
  when it is idle. The quantizer takes a new peak only while
  ``scale_busy`` is low, and a start follows that take, but the unit proof
  does not see it. The whole quantizer with the old quotient, compared
  from a reset, gave no answer (no relation found in the 600 s budget, and
  no difference either), so it is counted as undecided.
* The fill write entries of 9cf52bd, whose registers differ in number and
  meaning.

We saw the proof fail on broken enables. A copy of the divider whose data
gate lost its stall term, a copy of the output unit whose skid entry gate
lost ``load_above`` and a copy of the feeder whose sequencing gate lost its
reset term each passed against their own RTL and were refuted against
1d94c62 (not equivalent, exit 1). The 17 jobs took 156 s at 4 threads,
and the three mutants 17 s:

.. code-block:: text

   make -f tools/gate_equivalence.mk SHELL=/bin/bash THREADS=4 \
     GATE_EQUIVALENCE_DIR=DIR gate-equivalence gate-equivalence-mutants

CI
--

``.ci/run`` runs ``make ci`` on a clean clone. The steps of ``CI_STEPS``
run in eight lanes side by side (``ci.mk``), four for release 1.x's levels
and four, with the same steps, for the 32-lane levels. Each lane takes its steps one
at a time, and every step but the top's layout check runs at four threads,
so a run stays near 14 of the machine's 15 cores. A step starts once the steps that build its inputs
have ended.

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps
   * - layout
     - synthesis of the tile, the tile flow, the tile's views, the top
       flow, the top's layout check
   * - rtl
     - file lists, model cases, reset from an unknown start, benches and
       mutants of both levels
   * - tile
     - the tile's floorplan check, slack, layout check, early run,
       equivalence and scan shift
   * - top
     - synthesis of the top, then, after the top flow, its floorplan check,
       slack, equivalence, views, early run and the own checks that read
       both levels

The layout lane sets the length of a run. In the dry run from commit
11a20b3, synthesis and the flows of both levels took about 11 minutes and
the top's layout check 31, of which the sign-off command's constraint audit
took 23 on one core. The audit starts only after all six timing sessions of
the top, so that check runs with six sign-off jobs (``LAYOUT_JOBS``). Its
tools run at the same thread counts as with four. A run in lanes from a
clean clone of commit f5a76a8 (release 1.1) took 29.9 minutes, with 22
minutes in the top's layout check. A run of ``.ci/run`` from a clean clone
of commit 399f453, whose top ECO adds the test-enable repair, took 35.3
minutes (2,116 s) with nothing beside it, 29 passed and 0 failed: the top's
flow took 434 s and its layout check 1,595 s, of which the constraint audit
took 1,569 s. That is over the aim of 30 minutes; no step was cut. With
the 32-lane lanes, a run of ``.ci/run`` from a clean clone of commit
e77d879 took 50.8 minutes (3,046 s), with a re-run of release 1.1's
sign-off beside it at a lower priority: 55 passed and one miss, the
32-lane stage offsets, which ``signoff/pending`` lists. The 32-lane top's
flow took 1,291 s and its layout check 1,637 s.

Each step prints its result and seconds as it ends, and the run ends with
the misses and the line ``N passed, M failed``. A step fails without
running where a step that builds its inputs failed. Only the build steps
(synthesis, flows and views) refresh content sums. Every other step, and
the make that it calls again, takes the sums as they stand, because two
makes that rewrite one sum at the same time can each see the other's
half-written file and rebuild a stage. On a copy of the 11a20b3 build,
with stand-ins for the tools, no step of a whole run rebuilt or rewrote
anything of a level, and ``slack-top`` run alone with the sums refreshed
went back to synthesis, since the sources had changed.

We saw the lanes fail on bad inputs in a copy of the project. A stray file
under ``rtl/tile/`` failed ``lists-check`` and the run (exit 2). A missing
RTL file failed ``synth-tile``, and ``flow-tile`` and ``check-tile``
then failed without running. A stray case file failed ``model``, which a
row in that copy's ``signoff/pending`` made a known miss.
