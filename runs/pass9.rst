Ninth pass: the registers' mean, wide leaves cut, the ECO stage on the clock
============================================================================

Run pass9 was ``make route`` on a clean clone of commit 9dee2dd (build folder
``/var/cache/devonport/pass9``). The ECO stage and the steps after it run in the same
clone brought to a later commit whose scripts before the ECO stage are those of 9dee2dd
(the stage stamps, which hash every input, leave every stage up to the detailed route as
it stands). It adds to run pass8's flow the sequencer's downmix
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
     - 66,898 cells, 17,600 um2 (pass8 66,851)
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

The global-route stage took 11,206 s, of which about 95 minutes went to the hold repair,
which kept inserting and removing buffers at ``u_sched3.held_packet[121]/SI`` and
``u_sched5.tx_last/D`` with its total unchanged (-91.1 ps from its 830th iteration to its
last, 3,086). The 30% slew margin doubled the slew repair's buffers against run pass8
and left none of the routed wires over the slew limit before the ECO stage's first
round but 17 (pass8 358).

Routed timing
-------------

On the extracted wires, before any swap: setup -31.65 ps (TNS -229.6), hold -15.65 ps.
The worst setup endpoints are the sink gates' enables, from the sequencer through seven
cells against a gate clock 329 ps ahead of the launching register::

    u_cg_sink5.u_icg/ENA (ICGx4_ASAP7_75t_L) 1087.78 1119.44  -31.65 (VIOLATED)
    u_cg_sink3.u_icg/ENA (ICGx4_ASAP7_75t_L) 1081.98 1112.93  -30.95 (VIOLATED)
    u_cg_sink2.u_icg/ENA (ICGx4_ASAP7_75t_L) 1093.06 1119.14  -26.08 (VIOLATED)
    u_sched6.beat[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1333.35 1350.89  -17.54 (VIOLATED)

The worst hold endpoint is ``u_sched5.tx_last/D`` from ``tx5_ready``: three RVT cells,
51 ps at FF, against a capture clock 52 ps after the mean that the input budget counts
from, with the derates. The first ECO stage of this run (commit 623607f) swapped 103
clock buffers for the port registers (-47.8..+46.9 to -34.9..+28.9 ps at SS), and 88
cells for setup, which left -23.48 ps with no swappable cell on the gate enables' paths;
it then stopped on signal 11 in the hold swaps, where a setup slack asked for inside the
loop over the hold search's paths left the next path stale (fixed in commit cba5cb9).
Commits f563704 and 71bd7ba add the swaps on the clock side for setup and hold.
