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
