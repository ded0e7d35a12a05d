Seventh pass: repair before routing, no overflow, the island's own leaf
=======================================================================

Run pass7 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit d3fc568
(build folder ``/var/cache/devonport/pass7``): run pass4's edge-row floorplan and run
pass5's designed tree, with the always-on island on a clock leaf of its own, the buffers
above the branch gates at the smallest size, no scan chain ending on a video register,
0.15 of M5 and M7 held back in global route, and repair of slew, setup and hold on
global-route parasitics before the detailed route (``global_route.rst``,
``power_tree.rst``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - synthesis
     - 66,851 cells, 17,582 um2
     - 65 s
   * - floorplan
     - cells 10,681 um2 and macros 8,157 um2 in the fixed die, utilization 54.3%
     - 27 s
   * - global placement
     - setup -190.5 ps (placement estimate, ideal clocks)
     - 260 s
   * - placement and repair
     - setup +9.9 ps, hold +12.0 ps
     - 123 s
   * - clock tree and repair
     - the four root buffers from ``BUFx16f`` to ``BUFx4``; 14 island registers on their
       own leaf at 556.3 ps against a mean of 556.6; video branch +16.7 ps from the mean;
       1,533 hold buffers; setup -2.9 ps (TNS -3.7), hold +6.8 ps
     - 767 s
   * - global route
     - overflow 0 after ten rounds; wirelength 1,324,067 um (9 min 39 s)
     - 2,985 s with the repair below
   * - repair on global-route parasitics
     - before: setup -224.9 ps (TNS -11,375), hold -8.9 ps; 531 slew nets and 1,133
       buffers; setup repair to -11.7 ps (ten endpoints, the worst
       ``u_cg_sink2.u_icg/ENA``), 1,124 cells resized (1,060 of them a change of
       threshold voltage) and 210 buffers; hold repair to +0.4 ps; after the last
       incremental route setup -12.3 ps (TNS -24.1), hold +0.4 ps, 509 pins over the
       slew limit on scan nets; cell area 20,416 um2
     -
   * - detailed route
     - 42,224, 8,706, 7,533, 323, 16, 4, 3, then 3 violations in eight rounds (one short
       of ``net11764`` to VDD and two spacings to VSS, all on M3); 0 antenna violations;
       peak 35.2 GB on 12 threads
     - 3,628 s

Global route ended with no overflowed edge, the first time on this floorplan (pass4 29,
pass5 17, pass6 158 at a quarter on every layer).

Timing on routed wires
----------------------

The ECO stage's lines before repair, with the routed wires extracted::

    eco: timing before repair
    worst slack max -61.68
    worst slack min -10.16
    tns max -2656.13

Run pass4's routed design had read -305.6 ps, -159.6 ps and a TNS of -94,404 ps at the
same point. The repair on global-route parasitics took out most of what the detailed
route adds, and the designed tree kept hold within 11 ps.

ECO stage, first try
--------------------

With ``flow/eco.tcl`` of d3fc568 (only the changed nets routed again), in its own lines::

    [INFO RSZ-0034] Found 929 slew violations.
    [INFO RSZ-0038] Inserted 1150 buffers in 929 nets.
    final |  0 | 266 | 1 | 0 | 21 | +0.0% |  10.117 | -1016.0 | 0.0 | 0 | u_sched1.tx_data\[63\]$_SDFF_PP0_/D
    [INFO RSZ-0046] Found 125 endpoints with hold violations.
    final |  0 | 116 | 0 | +0.1% |  12.017 |   0.000 | u_sched6.held_packet[238]$_DFF_P_/SI
    eco: 74890 unchanged cells held in legalization
    eco: 2394 nets of new, resized or moved cells rerouted

Setup and hold were met on the extracted wires, and the incremental global route of the
2,394 nets took seconds, where run pass4's 19,283 had not finished in 70 minutes. The
detailed route of those nets among the old wires then counted 1,909,858 violations at
30% of its first round and 3,098,295 at 70%, with the process at 47 GB, the machine's
whole memory, and was stopped.

ECO stage, second try
---------------------

The clone's ``flow/eco.tcl`` was replaced by that of commit 2a0a301, which removes every
signal wire after the repair and routes the whole design from the guides, as the
routing stage does, on ten threads; only the ECO stage and those after it ran again.
The repair repeated the first try's figures line for line. The detailed route went
61,030, 12,700, 11,065, 818, 31, 7, 7, then 0 violations in eight rounds (77 minutes,
peak 37.8 GB), with 1,323,945 um of wire and 1,167,422 vias against the routing stage's
1,189,777 um and 1,061,263. On its extraction the stage ended with::

    worst slack max -1259.54
    worst slack min -22.44
    tns max -163117.81

and a timing of the final database in mode ``func`` (``scan_en`` held at 0) gave the same
worst setup, on scan inputs (``u_sequencer.g_bank[3].g_channel[3].decimation_value[17]/SI``
at 2,218.7 ps), and 2,723 pins over the slew limit at SS, up to 3,353 ps
(``u_assembler.g_lane[4].subpacket[64]/SI``) and 2,935 ps at the input of the repair
buffer ``wire21419``. The repair had been computed on the old wires, and the new route,
11% longer, undid it on nets it routed far differently. This database is not the one
judged below; the ECO stage stays open (``signoff/pending``).

Finished without the ECO stage
------------------------------

The routed database of the detailed-route stage (3 router violations, setup -61.7 ps and
hold -10.2 ps on its extraction) was finished without the ECO stage, ``make signoff
ECO=0 SIGNOFF_ARGS=--record`` in a copy of the build folder
(``/var/cache/devonport/pass7e``, its stage stamps given the copy's path), from a clone
of d3fc568 with the same ``flow/eco.tcl``.

Sign-off
--------

``signoff`` ran in full in both modes on the database finished without the ECO stage
(``6_final.odb`` sha256 ac1017b4), with ``--record`` for ``runs/signoff.csv``::

    SIGNOFF FAIL devonport_aud (not signed off): 23 passed; failed: routing, lvs; open:
    slack, clocks, electrical

``routing`` and ``lvs`` failed on the three violations that the detailed route left (one
short of ``net11764`` to VDD on M3 at 94.409, 90.990 um, two spacings to VSS on M3),
for which ``signoff/pending`` had no row. The project's own checks ran beside it on the
same database, each by its own make target or script: scan shift PASS (14,855 scan flops
on 16 chains, 17,689 bits, no mismatch), four-state PASS, gating PASS, floorplan check
PASS (147 checks), power ratios FAIL (below).

.. list-table::
   :header-rows: 1

   * - Check
     - Pass4
     - Pass7
   * - routing
     - 0 violations
     - 3 violations (1 short, 2 spacings, all M3, to the rails)
   * - drc
     - 0 judged markers
     - 0 judged markers (51,472 in 17 rules that stock blocks break)
   * - lvs
     - 0 shorts, 0 opens
     - 1 short (VDD to ``net11764``)
   * - setup at SS (func)
     - -305.6 ps (1,664 endpoints)
     - -61.7 ps (181 of 30,745), ``u_rst_sync.sync_q[1]`` to ``u_cg_sink2.u_icg/ENA``
   * - outputs at SS
     - -101.2 ps (20)
     - -3.0 ps (2), ``u_sched4.tx_valid`` to ``tx4_valid``
   * - hold
     - -153.2 ps at FF (4,411), -156.3 ps at SS
     - -3.5 ps at FF (1), -10.2 ps at SS (1), func and shift
   * - port registers from the mean
     - 131 ps at SS (788 of 1,079)
     - 92.4 ps at SS (489 of 1,076), 48.1 ps at TT (157), within at FF;
       ``u_video.stage3_q[30]`` late
   * - clock-pin slew at TT
     - 69.8 ps (4 pins)
     - 82.1 ps (13 pins)
   * - slew pins at SS
     - 7,106 (worst 0.88 ns), 3 over capacitance at FF
     - 3,402 (worst 0.63 ns, scan inputs), none over capacitance
   * - IR drop, worst rail
     - 1.82%
     - 1.82% (12.7 mV) at 22.5 mW
   * - wirelength
     - 1,210,652 um
     - 1,189,780 um
   * - cell area in sign-off
     - 11,736 um2
     - 12,089 um2
   * - mutants
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

Setup fell from -305.6 to -61.7 ps and hold from -153 to -10 ps, with 181 and 2
endpoints left; the worst setup paths end at branch-gate enables, which the tree's
insertion delay squeezes, since a gate's clock pin stands above the registers that
form its enable. The port-register
spread moved from the input branch to the video branch: the video pipe's third stage
sits at the east edge, at the end of a tree whose routed wires came out later than
their estimate. The slew misses are on scan nets driven by x1 flops across 57 to 75
um, which the global-route stage's repairs left behind (commit ed8a409 adds a second
slew repair there).

Power on the final netlist
--------------------------

``power/power_ratios.sh --spef`` on the final database and its extraction (the video
pipe left out)::

    power full_load_uw 963.35
    power two_sinks_uw 558.29
    power idle_uw 230.08
    ratio idle_pct 23.88
    ratio two_sinks_pct 57.95
    slvt_share_pct 1.77

against run pass4's 1,278.5 uW, 47.4% and 78.8%. Against the tree-stage figures of the
same placement (827.3, 450.3 and 156.7 uW), the routed wires and the later repairs add
16% at full load, 24% with two sinks and 47% in idle. A second run of the same step
(the first one's folder was emptied by a later start of it) gave the same figures and
the breakdown; in idle::

    clock_shared                     124.9           0.8           0.0           0.0           2.6         128.4
    clk delay                         24.0          61.5
    clk tree                          11.0          58.4

The ungated root's 24 delay stages and 11 buffers drew 61.5 and 58.4 uW on the routed
wires, against 39.3 and 30.6 uW on placement parasitics: the root's wires, which the
estimate puts on M5, are the largest part of idle (230.1 uW), then leakage (69.0 uW).
The video pipe drew 4.17 mW in every
workload (800.7 uW of it in its 56 clock buffers).

.. image:: pass7.png
