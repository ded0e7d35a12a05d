Two sinks after release 1.1
===========================

Release 1.1 (run pass13) meets the idle ratio (13.2%) and misses the two-sink ratio:
354.49 uW against 866.81 uW at full load, 40.9% where the specification allows 35%.
This record breaks down what does not fall with the number of sinks, gives the
arithmetic of what any fix can reach, and judges one fix on the tree stage. The bench
and its workloads are those of release 1.0 (sinks 0 and 5 for two sinks, every sink at
eight channels and 4:1, 128 input frames of eight channels in each window).

Open cycles by sequencer work
-----------------------------

``tools/open_cycles.sh`` counts, on the RTL in Verilator, the edges that the sequencer
and engine gates pass inside each workload's measurement window, by the first kind of
sequencer work that holds in that cycle (``tools/open_cycles.sv``). The RTL is that of
release 1.1.

.. list-table:: Sequencer gate open cycles in the windows (engine gate in brackets where it differs)
   :header-rows: 1

   * - Work
     - Full load
     - Two sinks
     - Ratio
   * - downmix
     - 16,384
     - 4,096
     - 25.0%
   * - decimation
     - 9,248
     - 6,272
     - 67.8%
   * - history writes and items
     - 2,048
     - 1,472
     - 71.9%
   * - frame load
     - 1,024
     - 1,024
     - 100%
   * - units draining
     - 1,152
     - 1,152
     - 100%
   * - stamp wait, input busy, coefficient port
     - 1,024
     - 1,024
     - 100%
   * - none of these (the registered enables' spare cycle)
     - 640 (972)
     - 640 (972)
     - 100%
   * - all
     - 31,520 (31,852)
     - 15,680 (16,012)
     - 49.7% (50.3%)

Downmix follows the sinks exactly. Decimation takes 289 cycles an output frame at full
load, where 32 jobs of 48 history reads share six units, and 196 with two sinks, where
each sink's four jobs run one after another on its single-port history (192 reads).
The frame's own work, about 41 cycles a frame, does not depend on the sinks at all.

Clock buffers and flops below the branch gates
----------------------------------------------

``tools/branch_trees.py`` on run pass13's final netlist and its per-instance power
(``power/power_ratios.sh`` output) gives, for each gate, the clock buffers between it and
the next gate down and the flops that it clocks with no gate between.

.. list-table:: Above the register-level gates, run pass13 (uW)
   :header-rows: 1

   * - Gate
     - Buffers
     - Flop pins, gate pins
     - Buffers: full load, two sinks, idle
     - Ungated flops: full load, two sinks
   * - ``u_cg_seq``
     - 132
     - 416, 150
     - 84.58, 42.76, 1.36
     - 25.53, 12.70
   * - ``u_cg_engine``
     - 132
     - 430, 39
     - 72.29, 37.32, 1.96
     - 25.68, 12.99

These four items draw 105.77 uW with two sinks and 208.08 uW at full load (50.8%); the
rest of the design draws 248.72 uW against 658.73 uW. Of the ungated flops, 272 on the
sequencer branch and 302 on the engine branch are flops whose synchronous reset
overrides their enable, which Yosys's clock gating passes by. The register-level trees
below them cost little with two sinks (at most 1.8 uW for any one gate).

What the two-sink ratio can reach
---------------------------------

With savings y with two sinks and z at full load, two sinks meet 35% when
354.49 - y <= 0.35 (866.81 - z). Figures from run pass13's final netlist:

- With everything above idle scaled exactly to two of eight sinks, two sinks would draw
  114.10 + 0.25 x 752.71 = 302.28 uW, 34.87%. The idle ratio of 13.2% leaves 0.13
  points for anything that does not follow the sinks.
- Without the branch items above in any cycle but the downmix's (y = 78.41,
  z = 100.45 uW), two sinks would be 36.0%. Without them at all (y = 105.77,
  z = 208.08 uW) they would be 37.8%, since full load loses twice as much; the rest of
  the design then scales at 24.7% above idle, and a further 27.9 uW that every workload
  shares would be needed.
- Moving the sequencer and unit gates to the root, so that the engine gate stays shut
  while only decimation runs, would save at best the engine items' share of the
  decimation cycles (19.71 uW with two sinks, 28.44 uW at full load): 39.9%.

No fix of the branches alone therefore reaches 35%. Reaching it needs the decimation's
and the frame's fixed work to cost what the downmix costs per sink, and a further cut of
what every workload shares, idle included.

Trial r14a: the reset folded into the enable
--------------------------------------------

Synthesis recasts every flop whose synchronous reset or clear overrides its enable
(``$_SDFFE_``, 860 flops) as one that loads on its enable or its reset, which takes the
same next state in every cycle, so that Yosys's clock gating gives them register-level
gates (commit b909540, ``flow/synth.tcl``; the plan's section on clocks, resets and
gating). Where four or more share an enable they take a gate: 507 of the 860, and 279 of
the 574 on the sequencer and engine branches (104 of 302 on the engine's, 175 of 272 on
the sequencer's). Gates rose from 323 to 375, with 14,914 flops and 66,406 cells against
66,887; the review of the change is DR-38 to DR-40.
The trial ran synthesis to the tree stage in a clone of that commit, and
``power/power_ratios.sh --jobs 4`` ran on its tree database and on run pass13's
(placement parasitics, so below the final figures).

.. list-table:: Tree stage, run pass13's tree against trial r14a (uW)
   :header-rows: 1

   * - Workload
     - Clock buffers
     - Clock gates
     - Flops
     - Logic
     - Leakage
     - Total
   * - full load, pass13
     - 281.9
     - 10.8
     - 246.4
     - 204.4
     - 32.8
     - 776.3
   * - full load, r14a
     - 286.8
     - 11.5
     - 227.5
     - 203.5
     - 31.2
     - 760.5
   * - two sinks, pass13
     - 133.3
     - 4.4
     - 93.7
     - 51.8
     - 36.0
     - 319.2 (41.12%)
   * - two sinks, r14a
     - 134.7
     - 4.7
     - 81.8
     - 52.5
     - 34.2
     - 307.9 (40.49%)
   * - idle, pass13
     - 40.5
     - 0.9
     - 25.4
     - 1.4
     - 38.8
     - 107.0 (13.78%)
   * - idle, r14a
     - 40.9
     - 0.9
     - 21.4
     - 1.6
     - 36.7
     - 101.5 (13.35%)

The flops saved 11.9 uW with two sinks and 18.9 uW at full load, and 4.0 uW in idle,
where the register port's 34 flops of that kind now stand behind gates (its flops from
5.05 to 1.01 uW). The buffers above the branch gates' register-level gates did not fall:
the sequencer branch's upper tree kept 34.67 uW with two sinks on 139 buffers, since it
still spans the same registers, now reached through 162 gate pins and 241 flop pins. Of
the engine branch's 326 flops that stay ungated, 192 are
``u_assembler.captured_block``, whose bits each load under an enable of their own, so
that no four share one. Setup at the end of the tree stage is +1.03 ps at SS and hold
+10.39 ps at FF (run pass13's tree: +1.94 and -0.02 ps).

The two-sink ratio fell by 0.63 points and idle by 0.43, as the arithmetic above
expects of a saving that follows the gates' open cycles. Run pass14 takes the change
through layout.
