Global route: wire estimates, repair and the upper vertical layers
==================================================================

Three trials outside the flow, each on a tree database of a committed state. They ran
from working scripts whose steps ``tools/grt_trial.tcl`` holds (global route at given
layer adjustments, timing on its parasitics, and on request the repair that the
global-route stage now makes); ``tools/spef_compare.py`` made the net-by-net
comparisons of SPEF files below. They led to
commit d3fc568: global route holds back 0.15 of M5 and M7 instead of a quarter, and
slew, setup and hold are repaired on global-route parasitics before the detailed route.

Placement estimate against the routed wires
-------------------------------------------

On run pass4's final database (``6_final.odb`` sha256 621f5bdb), the placement estimate
of the flow's own wire model (``estimate_parasitics -placement``) against sign-off's SS
extraction of the same database. The flow's own extraction
(``extract_routed_parasitics``) equals sign-off's net for net (total ratio 1.000).

.. code-block:: text

   nets: 74144 and 74144, 70659 compared
   total capacitance (fF): 172711.2 and 231432.1, ratio 1.340
   bin (fF in the first file)   nets   median capacitance ratio   median resistance ratio
       0 to 1                    44042                       1.02                      1.81
       1 to 2                     5618                       1.15                      1.45
       2 to 5                     8357                       1.18                      1.37
       5 to 10                    7795                       1.27                      1.13
      10 to 20                    4437                       1.35                      0.88
      20 to 50                     410                       1.34                      0.97

The median net is 15% to 35% heavier once routed, and the tail is far heavier: the ten
largest gains go from 8 to 28 fF estimated to 37 to 60 fF routed (``pb_rd_data[236]``
28.1 to 59.5 fF). On that database the placement estimate put setup at -35.3 ps and
sign-off at -305.6 ps.

Global-route estimate on run pass5's tree
-----------------------------------------

Run pass5's tree database (commit cef74f8) routed globally at a quarter held back on
every layer, and timed on the global route's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement estimate
     - Global-route estimate
   * - setup WNS, TNS (ps)
     - -5.6, -13.3
     - -170.1, -30,846.8
   * - hold WNS (ps)
     - -16.4
     - -15.3
   * - pins over a slew or capacitance limit at SS
     - 0
     - 4,458

The worst path starts at ``u_mac_array.g_unit[3].u_unit.acc_b[17]``, whose ``SDFHx1``
output drives 43.8 fF at 706 ps of slew (319 ps of clock-to-output). Against the
placement estimate of the same database, the median net changes little (5% to 13% for
nets over 2 fF) and the tail carries the difference: nets of 12 to 14 fF come out at 39 to
43 fF, detoured around congestion. Repair on placement parasitics cannot see them, which
is why the routed databases of runs second-pass and pass4 needed thousands of repairs
after the detailed route.

Repair on global-route parasitics
---------------------------------

The same global route, repaired as the global-route stage of d3fc568 does (six threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``repair_design``
     - 11.5 min
     - 1,161 slew nets, 2,745 buffers, 3 cells resized
   * - legalization and incremental route
     - 8 s
     - setup -134.6 ps (TNS -8,181.6), hold -21.1 ps
   * - ``repair_timing -setup``, 600 iterations at most
     - 3.7 min
     - -11.2 ps on one endpoint (``_108537_/ENA``, a clock gate's enable); 1,615 cells
       resized (1,488 of them a change of threshold voltage), 172 buffers
   * - ``repair_timing -hold``
     - 8.4 min
     - 851 endpoints, 627 hold buffers
   * - legalization and incremental route
     - 5 s
     - setup -11.0 ps (TNS -11.0), hold +11.2 ps; cell area 20,199 to 20,433 um2

Every one of the 76,519 routable nets kept a route guide through the incremental
routes. Legalization failed on three of the new buffers with its default reach (``DPL-0036``
on ``wire19766``, ``wire20318`` and ``wire20765``, placed by repair over a macro); with a
reach of 150 um it placed all 74,404 cells, the farthest 34.2 um from where repair had
put it.

The upper vertical layers
-------------------------

The tree database of the main line at fb85979 (its clean clone ran ``make grt``), routed
globally twice:

.. list-table::
   :header-rows: 1

   * - Figure
     - A quarter on every layer
     - 0.15 on M5 and M7, a quarter on the rest
   * - overflow (ten rounds)
     - 158 (M3 68, M5 52, M7 29, M6 6, M4 2, M2 1)
     - 0
   * - usage M3, M5, M7
     - 67.8%, 58.4%, 38.7%
     - 63.7%, 53.5%, 36.0%
   * - wirelength (um)
     - 1,391,012
     - 1,325,707
   * - global-route runtime
     - 10 min 35 s
     - 9 min 6 s

With a quarter held back, 112 of the 115 overflowed edges in the congestion report are
vertical, and 95 of them lie between x = 140 and 200 um and y = 80 and 100 um, where the
assembler's lanes cross the video band between the north and south sink gates (2,866
cells stand in x 150 to 190 um and y 78 to 100 um, 694 of them the assembler's). M5 and M7 are the vertical layers with spare
tracks, so only they are held back less. On the global-route parasitics of the second
route, setup was at -188.7 ps and hold at -37.5 ps, with 1,838 pins over a slew or
capacitance limit, before any repair.

Not run
-------

The repair trial ran on run pass5's tree and the layer trial on fb85979's; the two
changes together first run in run pass7. No detailed route was made from either trial.
