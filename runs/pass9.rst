Ninth pass: the registers' mean, wide leaves cut, the ECO stage on the clock
============================================================================

Run pass9 was ``make route`` on a clean clone of commit 9dee2dd (build folder
``/var/cache/devonport/pass9``), then ``make gds`` and ``make signoff
SIGNOFF_ARGS=--record`` in the same clone brought to commit cba5cb9, whose scripts before
the ECO stage are those of 9dee2dd (the stage stamps, which hash every input, kept every
stage up to the detailed route as it stood), with ``signoff/pending`` brought to the
results of the ECO stage in the clone's working tree before the sign-off run. It adds to run pass8's flow the sequencer's downmix
over the enabled sinks (RTL), the port balance aimed at the mean arrival of all
registers and the wide leaves cut in two at the tree stage (``clock_tree.rst``), 30% of
slew margin in the repairs on global-route parasitics, and the ECO stage of
``eco_trials.rst`` with the hold swaps on the clock side.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - synthesis
     - 66,898 cells in the synthesis report (sign-off counts 66,887), 17,600 um2 (pass8
       66,851)
     - 68 s
   * - floorplan, grid, placement
     - utilization 54.4%; setup +11.3 ps, hold +12.0 ps after placement repair
     - 562 s
   * - clock tree and repair
     - 158 leaves over 40 um cut in two; port registers from -45.5 to +24.7 ps about the
       registers' mean before the port balance and from -16.9 to +24.1 ps after it (2
       chain stages out, 11 buffers faster, 50 stages in); 1,992 tree buffers; before
       repair setup -276.8 ps, hold -46.6 ps; after it setup +8.95 ps, hold -17.23 ps
       with 49 hold buffers (pass8 602), the resizer stopping at ``u_sched5.tx_last``
     - 893 s
   * - global route and repair
     - 0 overflowed edges (pass8 13), wirelength 1,344,747 um; before repair setup
       -89.5 ps (pass8 -178.5), hold -25.0 ps; slew repair with 30% margin on 2,429 nets
       (6,106 buffers; pass8 3,553 at 20%); setup repair to -1.8 ps (2,070 cells resized,
       2,011 of them to a faster flavour, 170 buffers); hold repair of 3,086 endpoints to
       -15.8 ps at ``u_sched5.tx_last`` with 12 hold buffers; second slew repair on 304
       nets (704 buffers); after the last incremental route setup -0.6 ps, hold -17.2 ps
     - 11,206 s
   * - detailed route
     - 45,001, 10,344, 9,116, 578, 73, 23, 15, 15, then 0 violations in nine rounds; 0
       antenna violations; peak 36.9 GB on 12 threads
     - 4,265 s

The global-route stage took 11,206 s, of which about 100 minutes went to the hold repair:
for most of its 3,086 iterations it held the worst endpoint at -35.7 ps
(``u_sched3.held_packet[121]/SI``) while it inserted and removed buffers, and it ended at
-15.8 ps on ``u_sched5.tx_last/D`` with 12 buffers kept. The 30% slew margin doubled the
slew repair's buffers against run pass8 and left 17 routed pins over the slew limit at
SS before the ECO stage (pass8 358).

Routed timing and the ECO stage
-------------------------------

On the extracted wires, before any swap: setup -31.65 ps (TNS -229.6), hold -15.65 ps.
The worst setup endpoints are the sink gates' enables, from the sequencer through seven
cells against a gate clock 329 ps ahead of the launching register::

    u_cg_sink5.u_icg/ENA (ICGx4_ASAP7_75t_L) 1087.78 1119.44  -31.65 (VIOLATED)
    u_cg_sink3.u_icg/ENA (ICGx4_ASAP7_75t_L) 1081.98 1112.93  -30.95 (VIOLATED)
    u_cg_sink2.u_icg/ENA (ICGx4_ASAP7_75t_L) 1093.06 1119.14  -26.08 (VIOLATED)
    u_sched6.beat[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1333.35 1350.89  -17.54 (VIOLATED)

The worst hold endpoint is ``u_sched5.tx_last/D`` from ``tx5_ready``: three RVT cells,
51 ps at FF, against a capture clock 52 ps after the mean that the input budget counts
from, with the derates (the global-route database's timing); the leaf above it is a port delay stage that the tree stage
added for the slow corner (``port_delaybuf_24``).

The first ECO stage of this run (commit 623607f) swapped 103 clock buffers for the port
registers and 88 cells for setup, which left -23.48 ps with no swappable cell on the gate
enables' paths; it then stopped on signal 11 in the hold swaps, where a setup slack asked
for inside the loop over the hold search's paths left the next path stale (fixed in
commit cba5cb9). The record's ECO stage is that of commit cba5cb9 (821 s)::

    eco: 10 leaves with clock pins over 56 ps of slew at SS, 10 drivers one flavour faster
    eco: clock round 0, port registers from -47.8 to +46.9 ps of the mean 569.1 at SS, 68 leaves out
    eco: clock round 3, port registers from -34.9 to +28.9 ps of the mean 569.6 at SS, 0 leaves out
    eco: 103 clock buffers swapped for the port registers
    eco: setup round 0, 27 paths, 87 cells swapped; setup -23.48 ps, hold -15.26 ps
    eco: 5 clock buffers swapped for setup; setup 0.18 ps, hold -15.26 ps
    eco: slew round 0, 17 pins over, 7 drivers one flavour faster
    eco: 0 pins over the slew limit after the swaps
    eco: hold round 0, 7 paths, 4 cells swapped; setup 0.18 ps, hold -11.97 ps
    eco: 21 clock buffers one flavour faster for hold; setup 0.18 ps, hold -3.60 ps
    eco: leakage recovery, 11344 cells with 25 ps of setup slack or more, 11044 one flavour slower, 300 left as they were
    eco: setup round 0, 5 paths, 18 cells swapped; setup 0.57 ps, hold -3.27 ps
    eco: clock pins at most 106.7 ps of slew at SS; port registers within 32.4 ps of the registers' mean at SS

The five setup swaps on the clock side made the sequencer's register leaves that launch
the gate enables one flavour faster (``clkbuf_leaf_18_clk_seq_regs`` and four above it),
each taking 3.5 to 5.5 ps off the sum of setup misses. The 21 hold swaps took the sum of hold
misses from 34.8 to 5.1 ps, about 1 ps each, and ended with the stage's eight rounds. The
same stage with sixteen rounds (commit 5b2301d, in a copy of the build,
``/var/cache/devonport/pass9b``) found 23 swaps and stopped at -1.52 ps before its leakage
recovery and -1.66 ps after it, with no further candidate: the clock side alone does not
close that input path.

The clock pin at 106.7 ps hangs on ``clkbuf_1_1__f__060300_``, which on the tree database
drove five sequencer registers over 32 by 34 um from a parent 14 um away; the tree stage's
cut of wide leaves did not take it, and its cause is not found yet. 22 clock pins read
more than 55 ps at SS, on leaves of the sequencer's branch and on two port delay stages
(``BUFx4``) that drive scheduler and assembler registers.

Finish and sign-off
-------------------

Finish 190 s, GDS 15 s. ``make signoff`` ran its steps side by side (``signoff run`` took
1,814 s)::

    SIGNOFF OPEN devonport_aud (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  slack        34 of 36 items passed, 639 s
            fail hold/func/FF: -0.004187 ns (at least 0), tx5_ready to u_sched5.tx_last$_SDFFE_PN0P_/D; 3 of 30811 endpoints miss, by 0.006449 ns in all
    OPEN  clocks       14 of 16 items passed, 1351 s
            fail slew/func/TT: 104.19 ps (at most 60), u_sequencer.g_bank[0].g_channel[2].decimation_value[22]$_DFF_P_/CLK; 6 of 14914 pins over
    PASS  electrical   13 of 13 items passed, 632 s
    PASS  routing      6 of 6 items passed, 1732 s
    PASS  drc          3 of 3 items passed, 1739 s
    PASS  lvs          7 of 7 items passed, 402 s
    PASS  mutants      2 of 2 items passed, 1814 s

    make signoff:
    PASS four-state
    PASS check-floorplan
    PASS gating
    PASS scan-shift
    FAIL power-final
    PASS signoff-run

.. list-table::
   :header-rows: 1

   * - Figure
     - pass8
     - pass9
   * - setup at SS, ``func``
     - +5.18 ps
     - +0.57 ps
   * - hold at FF
     - +4.07 ps
     - -4.19 ps (3 endpoints)
   * - port registers from the mean, SS / TT / FF
     - 52.3 / 40.9 / 37.4 ps
     - 24.6 / 33.2 / 40.8 ps
   * - clock-pin slew at TT
     - 69.3 ps (5 pins)
     - 104.2 ps (6 pins)
   * - slew pins over the limit at SS / TT / FF
     - 23 / 12 / 17
     - 0 / 0 / 0
   * - cell area (sign-off)
     - 12,505 um2
     - 12,879 um2
   * - wirelength
     - 1,193,179 um
     - 1,223,417 um
   * - static IR, worst rail
     - 1.82%
     - 1.82% (12.8 mV, ``VDD``)
   * - total power at TT, full load
     - 22.6 mW
     - 22.66 mW
   * - mutants killed (all / control)
     - 90% / 95%
     - 90% / 95%
   * - DRC markers judged (stock-rule markers)
     - 0 (52,508)
     - 0 (54,694)

The project's own checks in the same ``make signoff``: scan shift PASS (16 chains,
14,912 flops, 17,760 bits, no mismatch), four-state PASS, gating PASS, floorplan check
PASS (147 checks), power ratios FAIL.

Power
-----

``power/power_ratios.sh`` on the final netlist with extracted parasitics (983 s):

.. list-table::
   :header-rows: 1

   * - Workload
     - pass8 (uW)
     - pass9 (uW)
     - pass9 ratio
   * - full load
     - 969.6
     - 1,057.1
     -
   * - two sinks
     - 567.8
     - 545.7
     - 51.6% (35% allowed)
   * - idle
     - 239.4
     - 306.1
     - 29.0% (15% allowed)

By class in idle, standard cells: clock buffers 216.4 uW (pass8 92.5), clock gates 0.9,
flops 25.2, logic 13.0, leakage 50.6 (pass8 105.4). The SLVT share is 0.38% (pass8
3.98%). The leakage recovery halved the leakage, but the clock buffers that switch in
idle more than doubled:

- the shared trunk from the clock port to the gates, 20 cells and 151.2 uW (pass8 14
  cells and 62.3 uW), and its ungated delay chain, 25 cells and 55.3 uW (pass8 11 cells
  and 20.2 uW);
- among them 17 buffers of the video branch's upper tree (``clkbuf_regs_0_clk``,
  ``clkbuf_0_clk_regs`` and those below them, 102.1 uW), which on run pass9 also drive an
  empty leaf (below), so the power script, which leaves out only the buffers whose whole
  fanout is video flops, counts them with the standard cells (pass8 left out 69 video
  clock buffers, pass9 51).

The second has a cause, found after the run on the tree and final databases (a scratch
query, not committed): ``clkbuf_leaf_17_clk_regs``, a leaf of the video tree, drives
nothing from the tree stage on (the only clock buffer without a load on either
database). The tree builder had clustered only always-on island registers on that leaf
of the video tree (no cut of wide leaves touched it: no copy hangs on its parent), and
once the island's registers moved to their own leaf it was left empty; its repeater
``clkrep_57`` and every buffer above it then no longer served video flops alone, and the
power script counted them with the standard cells. Run pass8's final database, with the RTL before
the downmix change, has no clock buffer without a load. The empty leaf and its repeater draw 19.6 uW in idle of
their own. The fix is at the tree stage: clock buffers left without a load are taken
out after the island's move, which needs a new pass. The rise in the trunk itself has
no cause found yet. Two sinks fell from 58.6% to 51.6%
with the downmix over enabled sinks (sequencer 178.1 uW at full load, 76.2 uW with two
sinks).

Views
-----

``make views FINAL_DIR=/var/cache/devonport/pass9/flow`` (1,541 s): views check 37 of 37,
its self-test failing as it should on the renamed pin, and each corner's model against
the block's own port timing on 1,474 arcs with none off (SS, TT, FF), the self-test
failing on the slow model against the fast block.

Misses and weaknesses
---------------------

- Hold at FF, 4.19 ps, on ``tx5_ready`` into ``u_sched5.tx_last``: the clock side alone
  does not close it (eight rounds -3.27 ps in the flow, sixteen rounds -1.66 ps in the copy
  ``pass9b``); the cause lies at the tree stage, which put that leaf behind a port delay
  stage for the slow corner, and at the global-route repair, which did not lengthen the
  three-cell path.
- Clock-pin slew 104.2 ps at TT on one leaf that the cut of wide leaves did not take.
- Idle power rose (above): an empty video leaf that the tree stage left behind, and a
  trunk that grew for reasons not found; the leakage fell as planned.
- The global-route stage spent about 100 minutes in a hold repair that gained little.
- The ECO stage's clock-side swaps are judged by the flow's slow and fast corners alone;
  sign-off's FF port skew (40.8 ps) is closer to its limit than the flow's SS figure.
- ``make signoff`` ran in a clone brought from 9dee2dd to cba5cb9, not from a clean
  checkout of one commit.
