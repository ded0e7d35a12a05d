Fourth pass: edge-row floorplan to a clean detailed route
=========================================================

Run pass4 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit b725846
(build folder ``/var/cache/devonport/pass4``): the history rows against the core's edges
(``floorplan_rows.rst``), the registered history and coefficient reads and the
configuration copies, with the clock tree of the second pass. Before the detailed route
started, the clone was pulled to commit 859112c, which changed only the ECO stage
(unchanged cells held in legalization), the bench's gate monitor and the picture, so the
earlier stages kept their content stamps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - synthesis
     - 65,463 cells, 17,433 um2, 14,807 scan flops
     - 53 s
   * - floorplan
     - utilization 53.9% of this synthesis in the fixed outline; floorplan check 147
       passed
     - 20 s
   * - global placement
     - setup -282.0 ps (placement estimate, ideal clocks)
     - 220 s
   * - placement and repair
     - setup +8.6 ps, hold +12.1 ps
     - 185 s
   * - clock tree and repair
     - setup -35.3 ps (TNS -174), hold -44.3 ps, four ``tx_last`` port flops left
       (RSZ-0064)
     - 635 s
   * - global route
     - overflow 29 after ten rounds, one track each, vertical, in the band's east half
     - 903 s
   * - detailed route
     - 43,395, 8,450, 6,842, 236, 15, 6, 1, then 0 violations in eight rounds; 0
       antenna violations; peak 34.7 GB on 12 threads
     - 4,147 s

The detailed route is the first of the project to end with no violation; the second
pass's, on the old floorplan, ended at 1,278 after the same eight rounds.

Timing on routed wires
----------------------

With the routed wires extracted, the stage's lines before repair::

    eco: timing before repair
    worst slack max -305.60
    worst slack min -159.59
    tns max -94403.66

The worst setup path starts at ``u_sequencer.item_sink[1]``, an x1 scan flop whose output
net reached 30.7 fF routed, with 487 ps of slew, and its launch clock arrives 215 ps after
the capturing flop's (774 against 559 ps), a spread of the second pass's tree that run
pass5's tree reduces. On placement parasitics the same database read -35.3 ps, so
placement and the tree's repair worked against wires far lighter than the router's.

ECO stage
---------

The stage's repair on the extracted wires, in its own lines::

    [INFO RSZ-0034] Found 1878 slew violations.
    [INFO RSZ-0038] Inserted 2286 buffers in 1878 nets.
    final |  0 | 2742 |  5 | 25 | 61 | +0.0% |  -70.256 |  -613.9 | -546.4 | 120 | u_cg_input.u_icg/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 5087 endpoints with hold violations.
    final |  0 |   11 |  0 | +3.3% | -103.575 | -2162.368 | u_fifo.head_desc_q[14]$_SDFFE_PN0P_/D
    eco: 70460 unchanged cells held in legalization
    eco: 19283 nets of new, resized or moved cells rerouted

The incremental global route of those nets then ran for 70 minutes without a line of
output; a stack sample showed FastRoute's maze routing inside ``endIncremental``. Of the
2,742 resized cells, 2,616 only changed threshold voltage, which keeps the footprint and
the pins (the kit's R, L and SL views differ only in their VT layers), so their nets need
no new wires. A second run of the stage in a copy of the build folder, with those cells
held and the route bounded at ten congestion rounds (``flow/eco.tcl`` of commit
8daed99), repaired to the same figures and rerouted 14,746 nets, and its global route had
not finished after 25 minutes either. Both were stopped. The hold repair also left
-103.6 ps on the FIFO's descriptor registers, whose write and read sides stand on two
branches that the second pass's tree spread apart.

Sign-off
--------

The routed database was finished without the ECO stage (``make signoff ECO=0`` in a copy
of the build folder, ``/var/cache/devonport/pass4b``; ``6_final.odb`` sha256 621f5bdb),
and ``signoff`` ran in full in both modes, then with ``--record`` for
``runs/signoff.csv``::

    SIGNOFF FAIL devonport_aud (not signed off): 22 passed; failed: routing, drc, lvs,
    record; open: slack, clocks, electrical

``routing``, ``drc`` and ``lvs`` failed only on their rows of ``signoff/pending``, with
nothing under them, and ``record`` on the second pass's recorded figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Second pass
     - Pass4
   * - routing
     - 1,289 markers (387 shorts)
     - 0 violations, 0 shorts, 0 of 74,295 nets open
   * - drc
     - 9 of 12 rule items
     - 0 judged markers (49,720 in 17 rules that stock blocks break)
   * - lvs
     - 61 shorts
     - 0 shorts, 0 opens
   * - setup at SS (func)
     - -483 ps (3,179)
     - -305.6 ps (1,664)
   * - outputs at SS
     - -188 ps (19)
     - -101.2 ps (20)
   * - hold at FF
     - -57 ps (201)
     - -153.2 ps (4,411)
   * - port registers from the mean at SS
     - 48 ps (64 of 1,078)
     - 131 ps (788 of 1,079)
   * - clock-pin slew at TT
     - 112 ps (89 pins)
     - 69.8 ps (4 pins)
   * - slew pins at SS
     - 9,898
     - 7,106
   * - IR drop VDD, VSS
     - 1.67%, 1.22%
     - 1.82%, 1.72%
   * - wirelength
     - 1,424,000 um
     - 1,210,652 um
   * - cell area in sign-off
     - 11,488 um2
     - 11,736 um2

The floorplan cleared routing. Timing is worse on hold and port skew, where the second
pass's tree, built for the old floorplan, spreads the port registers over 131 ps; run
pass5's tree (``pass5.rst``) addresses that before routing. Setup improved by the
registered reads and the copies, but nothing repaired the routed wires.

.. image:: pass4.png
