32-lane function runs
=====================

The 32-lane derivative builds the released sources with the define
``ATTN_L32``. Its tiles take 32 products a cycle and a token every 4 cycles
instead of 8, and its levels are named ``colmar_attn_l32`` and
``attn_tile_l32``. The top bench follows the same define. We ran every bench
run of the top at both lane counts, made the stall injection score at 32
lanes, timed a 256-token step and measured the KV fill in its unit bench.

The RTL of these runs is that of commit fc30fd0, unchanged up to the bench
commits below. The top bench figures come from commit ff6915a and the KV
unit bench figures from commit f7fe9c2. All runs were made outside make, in
a scratch folder, because the stall and bench targets write into the shared
build folder.

Bench runs
----------

Each run is the simulator on the bench file list with the top
``colmar_attn_tb``, seed 1 and 4 threads, with one line of the bench list in
the design file as plusargs, and with the define ``ATTN_L32`` for 32 lanes.
We also built the bench in Verilator, as sign-off does, and ran the same list
with ``+period_ns=0.7407`` added::

  verilator --binary --timing -Wno-fatal -j 4 [-DATTN_L32] -f tb/bench.f \
    --top-module colmar_attn_tb -Mdir OBJ
  OBJ/Vcolmar_attn_tb PLUSARGS +period_ns=0.7407

.. list-table::
   :header-rows: 1

   * - Run
     - 16 lanes
     - 32 lanes
   * - ``+test=workload``
     - pass
     - pass
   * - ``+test=stalls +seed=1``
     - pass
     - pass
   * - ``+test=stalls +seed=2``
     - pass
     - pass
   * - ``+test=stall_injection +seed=1``
     - pass
     - pass
   * - ``+test=sink_waits +seed=1``
     - pass
     - pass
   * - ``+test=limits``
     - pass
     - pass
   * - ``+test=limits +cases=tests/cases/small_scales``
     - pass
     - pass
   * - ``+test=errors``
     - pass
     - pass
   * - ``+test=regs +seed=1``
     - pass
     - pass
   * - ``+test=reset_clk +seed=1``
     - pass
     - pass
   * - ``+test=reset_cfg +seed=1``
     - pass
     - pass
   * - ``+test=reset_cross +seed=1 +verilator+rand+reset+2 +verilator+seed+7``
     - pass
     - pass

Every run ended in BENCH PASS in both simulators. The 32-lane workload run
printed these figures, against 7,620 cycles for the case at 16 lanes:

.. list-table::
   :header-rows: 1

   * - Figure
     - 32 lanes
   * - ``lanes``
     - 32
   * - ``token_cycles``
     - 4.000
   * - ``step_overhead_cycles``
     - 151
   * - ``rotation_cycles``
     - 763 (limit 1,024)
   * - ``cycles``
     - 4,563

Stall injection
---------------

Under injection the KV source waited 1 to 8 cycles before a beat with
probability 84/1024 and 16 to 127 cycles with probability 16/1024, about
1.5 cycles a beat on average. That gives about 0.40 beats a cycle, which
keeps ahead of the 0.25 that 16 lanes take but not of the 0.5 that 32 lanes
take. At 32 lanes the output stayed bit-exact, but a step's first half was
often filled after the previous step's first output beat, so too few steps
counted as on time to measure a token.

The bench now scales each drawn gap by ``TOKEN_BEATS / 8`` and rounds up.
The draw is the same at both lane counts, and at 16 lanes every gap is the
one drawn before. At 32 lanes the gaps halve, rounded up, and the source
gives about 0.57 beats a cycle on average.

The 16-lane runs of seeds 1 to 3 print the same lines as the bench of commit
d3f6cf2, the last before the change. Compared over their step, figure and
summary lines, the logs show no difference, and the whole logs match apart
from the source paths in the warnings.

.. list-table::
   :header-rows: 1

   * - Seed
     - Lanes
     - Bench
     - ``unstalled_token_cycles``
     - Last output cycle
     - KV source idle
     - Verdict
   * - 1
     - 16
     - d3f6cf2 and ff6915a
     - 8.000
     - 12,011
     - 2,055
     - pass
   * - 2
     - 16
     - d3f6cf2 and ff6915a
     - 8.000
     - 9,904
     - 1,969
     - pass
   * - 3
     - 16
     - d3f6cf2 and ff6915a
     - 8.000
     - 8,696
     - 1,851
     - pass
   * - 1
     - 32
     - d3f6cf2
     - none
     - 8,927
     - 2,055
     - fail, step 2 inputs late
   * - 2
     - 32
     - d3f6cf2
     - none
     - 6,880
     - 1,969
     - fail, step 2 inputs late, writeback refusals
   * - 3
     - 32
     - d3f6cf2
     - 4.000
     - 5,628
     - 1,851
     - pass
   * - 1
     - 32
     - ff6915a
     - 4.000
     - 8,927
     - 1,069
     - pass
   * - 2
     - 32
     - ff6915a
     - 4.000
     - 6,818
     - 1,022
     - fail, writeback refusals
   * - 3
     - 32
     - ff6915a
     - 4.000
     - 5,628
     - 961
     - pass

At 32 lanes all three seeds now have steps 2 and 3 on time (663 and 1,175
unstalled cycles), 256 of 256 output beats and 36 of 36 writeback beats
exact, and 768 tokens in and fed. ``unstalled_step_overhead_cycles`` reads
151 at both lane counts. Verilator gave the same lines for all six runs.

Seed 2 at 32 lanes still fails the run's own check that enough was injected::

  stall_injection: KV source idle 1022 cycles, KV refused 2505, output refused 1936 (at most 643 in a row), writeback refused 100 (at most 46 in a row), stalled 2391
  BENCH FAIL stall_injection: too little injected, KV source idle 1022 cycles, output and writeback refused at most 643 and 46 cycles in a row (at 5619.000 ns)

The writeback sink draws its long refusals in every cycle, whether a
writeback beat waits or not, from the same random sequence at both lane
counts. A trace of the sink in a scratch copy of the bench shows that at 16
lanes step 3's writeback arrived inside a refusal of 329 cycles and waited
287 of them. At 32 lanes the writebacks come at other cycles. Step 2's came
46 cycles before the end of a 557-cycle refusal, and step 3's was taken in
cycle 3,739, after the refusals of that stretch had ended. The scaled KV
gaps do not cause this, since the bench of commit d3f6cf2 fails seed 2 the
same way. The fix belongs to the writeback sink and was not made here, so
the run stays a miss.

256-token step
--------------

The bench prints no first K beat, so we ran the 32-lane workload again with
the simulator's waveform dump and read the broadcast at the tile pins. Its
log is the same as that of the workload run above. Step 3 has 256 tokens and
no stall cycles.

.. list-table::
   :header-rows: 1

   * - Event of step 3
     - Cycle
     - Source
   * - first K beat at the tiles
     - 3,716
     - dump
   * - last K beat at the tiles
     - 4,739
     - dump
   * - last V beat at the tiles
     - 4,771
     - dump
   * - last result of every tile
     - 4,909
     - dump
   * - first output beat
     - 4,789
     - log, ``step 3: query beats in cycles 1873 to 1944, first writeback beat 3209, first output beat 4789``
   * - last output beat
     - 4,915
     - log, ``workload: 256 output beats (0 differ), 36 writeback beats (0 differ), last output in cycle 4915``

From the first K beat to the last output beat the step takes 1,199 cycles:

* 1,023 from the first to the last K beat, over the step's 1,024 K beats
* 32 from the last K beat to the last V beat, the V lag
* 138 from the last V beat to the tiles' last result
* 6 from the tiles to the output port

Against 4 x 256 = 1,024 cycles of K beats, that leaves a fill of 175 cycles.

Step 1, also of 256 tokens, takes the same 1,199 cycles (1,878 to 3,077).
In the same kind of run at 16 lanes both steps take 2,227 cycles, 2,048 and
a fill of 179. Steps overlap, so the period from one first output beat to
the next is 4L + 151 (1,175 for 256 tokens) and not the 1,199 above. The K
beats at the fill port run far ahead of the broadcast (step 3's first at
cycle 2,726), so the step is timed at the tile pins.

KV fill rate
------------

The KV unit bench measures the fill in cycles where the source presents a
beat, the fill's K and V parts are both free, the block does not stall and
a K bank and a V bank both read, counting from the 17th such cycle in a
row. Its ideal run has no stall causes and fails below 0.75 beats a cycle,
less two beats for the windows' ends. ``KV_UNIT_LANES=32`` now builds it at 32 lanes::

  KV_UNIT_OUT=DIR tests/unit/kv/run.sh
  KV_UNIT_LANES=32 KV_UNIT_OUT=DIR tests/unit/kv/run.sh

.. list-table::
   :header-rows: 1

   * - Lanes
     - Ideal fill rate
     - Beats
     - Cycles
     - Seeds 1 to 8
   * - 16
     - 0.750
     - 993
     - 1,324
     - pass
   * - 32
     - 0.749
     - 1,072
     - 1,431
     - pass

A bank reads one cycle in four at both lane counts, so the fill takes three
beats in every four cycles. A trace in a scratch copy of the bench shows
that pattern in the measured windows at both lane counts, with one short
irregular stretch at 16 lanes and never two refused cycles in a row. The
32-lane figure is below 0.750 only because its windows end inside that
pattern, and the check passes it.

Each run now also repeats the ideal run with the bar raised to 0.80 beats a
cycle (``+fill_bar=800``), which must fail::

  fill bar raised to 0.80: failed as it must (fill rate 1072 beats in 1431 cycles, expected at least 0.800 a cycle)

Before commit f7fe9c2 the 16-lane run failed seeds 2, 3, 5 and 8 on
misplaced query load beats and a feeder assertion. The bench left the
feeder's ``scan_en`` unconnected, which Verilator set at random for each
seed, and a high ``scan_en`` opens every clock gate of the feeder. With the
port tied high in a scratch copy, seeds 1, 4, 6 and 7 fail as well. The
bench now ties it low, and all eight seeds pass at both lane counts.

Open items
----------

* Stall injection seed 2 fails at 32 lanes on the writeback sink's
  refusals, as above.
* The rate check was shown to fail on a raised bar only. We did not force a
  slower fill in the design.
* Not run: the sign-off bench stage, the bench on the netlists, the
  mutants and the make targets of the 32-lane levels. The Verilator runs used
  our own build of the bench and not sign-off's.
