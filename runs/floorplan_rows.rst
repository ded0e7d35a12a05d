Macro rows against the core's edges
===================================

Run pass3 was ``make signoff`` on a clean clone of commit 94c0d84 (build folder
``/var/cache/devonport/pass3``). It ended at global route, after the clock tree, when the
session that ran it closed, so no detailed route followed. Its global route is the
baseline here.

Global route after the tree
---------------------------

The stage's own lines (10 congestion rounds, 0.25 held back on M2 to M7)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              699630        350979           50.17%             4 /  1 / 119
    M3              969287        687428           70.92%             1 /  5 / 831
    M4              747459        366177           48.99%             4 /  1 / 156
    M5              804893        520824           64.71%             1 /  4 / 784
    M6              590992        227617           38.51%             4 /  1 / 244
    M7              597690        294673           49.30%             0 /  4 / 377
    Total          4409951       2447698           55.50%            14 / 16 / 2511
    [INFO GRT-0018] Total wirelength: 1606396 um

The packet buffer's move to the north-east corner took the overflow from 9,441 (second
pass) to 2,511, but three quarters of what was left lay in one strip along the lower edge
of the north history row, from x 80 to 152 um, and on M3, M5 and M7
(``floorplan_pass3_overflow.png``, made by ``tools/congestion_map.py``).

Cause
-----

The nets of the overflowed cells were traced to the flops at their ends. They join the
assembler to the sequencer and the MAC array (about 900 of the 2,678 nets), the sequencer
to the histories (about 450) and the histories to the MAC array (122). The flops of each
unit, drawn by ``tools/unit_map.py`` (``floorplan_pass3_units.png``), show why: with strips
of free rows north of the north row and south of the south row, the placer put the
assembler in the north strip and most of the MAC array in the south strip, so their
traffic to the centre crossed a history row on M5 and M7, the only vertical layers over
the macros, and turned down at the row's lower edge.

Fix
---

The history rows, the FIFO and the coefficient memory now stand against the core's
north and south edges (commit b725846), so no logic lies beyond a row. The south row is
mirrored (MX, and R180 where the pins face east) and the coefficient memory is R180, so
that their read pins stand at the end of the pin edge nearest the centre. The north sink
pins move to the gap between the north row and the packet buffer, and the south sink pins
east of the south row.

Both placed databases were routed globally by the same script (five congestion rounds,
0.25 held back on M2 to M7, 3_1_gpl.odb, before repair and the tree).

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow
     - Wirelength (um)
     - Worst overflowed area
   * - rows beside the band (run pass3)
     - 2,700 (M3 912, M5 692, M7 560)
     - 1,479,804
     - north row's lower edge
   * - rows against the core's edges
     - 24 (M3 10, M5 7)
     - 1,221,072
     - packet buffer read pins (8), centre of the band (16)

The assembler now lies in the east column and the MAC array in the centre
(``floorplan_edge_rows_units.png``, ``floorplan_edge_rows_overflow.png``). The placed
timing estimate moved from -384.6 ps to -344.3 ps.
