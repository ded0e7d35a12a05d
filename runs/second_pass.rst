Second pass
===========

The second pass is the first ``make signoff`` from a clean checkout: a fresh clone of
commit 296a1ed with an empty build folder, built from synthesis to the GDS and judged by
``signoff run signoff/devonport_aud.toml --record`` in both modes, followed by the
project's own checks. Its flow changes came from the first pass (``first_pass.rst``) and
from a trial of the placement and global route, each described below with the figures
that led to it. Runs use 4 threads in placement, 8 in the tree and global route and 12
in detailed routing and the ECO stage.

Synthesis and the rtl check
---------------------------

On the first pass, signoff's ``rtl`` check found 3,668 of 13,992 registers whose next
state differed from the RTL while ``equiv`` (synthesized against final netlist) passed,
and took 2,658 s. Its ``points.txt`` showed three kinds of register that had lost their
partner in synthesis:

- register arrays such as ``u_regs.config_q`` (eight 16-bit words with six bits masked to
  0): yosys's memory passes dropped the constant lanes and numbered the ten left from 0,
  so the netlist's ``config_q[0][4]`` held the RTL's bit 5;
- ``u_pktbuf.last_grant``, a 3-bit register that state-machine extraction recoded one-hot
  (``last_grant[3]`` to ``[7]`` only in the netlist);
- flops with a constant next state and no reset value (the decimate flags of MAC units 4
  and 5, whose decimate input is tied high; bit 0 of every sink's ``stage_mask``; bit 225
  of ``pb_wr_data``), which yosys replaces by the constant since their initial value is
  a don't-care.

Every register fed by such a register then differed. Each step was tried with
``signoff run --only rtl`` on the netlist of the floorplan stage of the changed
synthesis (configuration copies outside the repository):

.. list-table::
   :header-rows: 1

   * - Synthesis
     - rtl check
     - Time
   * - first pass (``synth -flatten``)
     - FAIL, 3,668 registers differ (final netlist)
     - 2,658 s
   * - register arrays mapped to flops before the memory passes
     - FAIL, 1,904 registers differ, 24 RTL registers without partner
     - 410 s
   * - and no state-machine recoding (``-nofsm``)
     - FAIL, 1,861 differ, 23 RTL registers without partner, all constant
     - 348 s
   * - the same, with the 23 listed under ``[[retimed]]``
     - ERROR: nothing behind them changed in the random cycles, since random inputs do
       not start the engine; the entry was taken out again
     - 565 s
   * - coarse and fine steps written out with ``-keepdc`` on every optimization
     - PASS, 7 of 7 items; 62 of 44,015 compare points rest on 20,000 random cycles
     - 239 s

The last is commit 296a1ed's ``flow/synth.tcl``. It keeps 14,052 flops against 13,805
and 297 clock gates against 295, and the chip area after synthesis is 17,180 um2
against 17,008 (+1.0%).

Placement density and routing layers
------------------------------------

The first pass's detailed route had most of its violations in the band and along the
north macro row, x 80 to 200 um. Cell area in 10 um bins after the tree showed the
band filled to 60-81% across the whole width, while the east half south of the packet
buffer stood nearly empty: the cells fill 44% of the free area, and the target density
of 0.62 let the placer pack the band up to that and beyond once repair and the tree
added their cells. Of the 3,738 violations left, 441 shorts were on M1, which holds the
cell pins and the rails.

A trial in a separate build, from the first pass's power-grid database through global
route, ran with a target density of 0.50, signal routing from M2 to M7, and global-route
layers held back by a quarter (as the kit's own flow does, against 0.1 to 0.15 and 0.5
on M1 before):

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (0.62, M1 to M7)
     - Trial (0.50, M2 to M7)
   * - band bins after placement
     - 55-70% of the bin
     - 45-61%
   * - legalized HPWL
     - 938,252 um
     - 1,025,761 um
   * - setup WNS after placement repair
     - +10.0 ps
     - +10.4 ps
   * - setup WNS, TNS after the tree and repair
     - -14.2 ps, -131 ps
     - -28.4 ps, -404 ps
   * - hold buffers after the tree
     - 180
     - 521
   * - global-route overflow
     - 253 (ten rounds, layers held back by 0.1 to 0.15)
     - 4,249 (ten rounds, layers held back by 0.25): 4,027 vertical

The trial's overflow lies along the lower edge of the north macro row, from y 104.3 um
(the macros' lower edge) fading out by y 115, and from x 110 um east: at the pin edges
of ``u_hist2``, ``u_hist3`` and the packet buffer and in the channels between them. The
kit's macro views put the read-data pins in the lowest part of each pin edge: the
packet buffer's 256 ``rd_out`` pins stand within the lowest 12.3 um of its west edge, and
each history macro's 64 within the lowest 18.2 um. The packet buffer's read bus fans out
to all eight schedulers, north and south, so its wires crowd that corner. That is a
floorplan question (the packet buffer's place and its side of the band) that this pass
does not change.

The clock tree's leaf clusters are now at most 20 um across: on the first pass a leaf
of ``u_sched0`` joined flops at y 100 and y 159 um, and its clock pins reached 145 ps of
slew at the typical corner against the specification's 60.

A second trial moved the packet buffer from the north macro row to the core's north-east
corner, its upper edge against the core's (y 117.45 to 164.25 um), and changed nothing
else. Global route on the placed database (five rounds) went from 8,029 to 3,151
overflowed edges, and after its own clock tree (ten rounds) from 9,441 (this pass, below)
to 5,622. The crowding along the north row's lower edge from x 80 to 180 um, where the
history macros' read pins are, stays (326 to 1,070 a 20 um square), and a smaller patch
moves with the packet buffer's read pins to y 120 to 140. This pass keeps the plan's
floorplan; the trial's databases are outside the repository.

Clock tree and global route
---------------------------

.. list-table:: After the clock tree, placement parasitics
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - delay buffers removed from the video and input branches
     - not recorded
     - 3 of 27 (video, 57.4 ps above the mean), 3 of 21 (input, 56.3 ps)
   * - setup WNS before repair
     - -253 ps
     - -312.8 ps
   * - setup WNS, TNS after repair
     - -14.2 ps, -131 ps
     - -45.2 ps, -1,063 ps
   * - hold WNS after repair
     - -25.0 ps
     - -19.8 ps (``u_hist3`` ``wd_in[30]``; repair stopped on its margin, RSZ-0064)
   * - design area
     - 19,495 um2 (57%)
     - 19,817 um2 (57%)

The hold repair's log counts its buffers modulo a thousand (it prints 13 hold buffers
after a line of 882); the area grew 2.5% in it.

Global route took 1,214 s and left 9,441 overflowed edges with the layers held back by a
quarter (M3 3,912, M5 3,298, M7 1,622), 9,433 of them in the 20 um band of rows along the
north row's lower edge from x 80 um east and the most (2,450) at x 180 to 200 um, the
packet buffer's read-pin corner.

Detailed route
--------------

Eight rounds on 12 threads took 4,164 s, peak memory 35.6 GB:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations
   * - 0
     - 55,977 (11,479 end-of-line keep-out and 4,644 shorts on M2)
   * - 1
     - 15,324
   * - 2
     - 13,564
   * - 3
     - 2,566
   * - 4
     - 1,590
   * - 5
     - 1,406
   * - 6
     - 1,306
   * - 7
     - 1,278

Of the 1,278 left, 936 lie in the 20 um square at x 180 to 200, y 100 to 120 um and 171
in the one west of it: the packet buffer's read-pin corner. They are 480 end-of-line
keep-out, 453 shorts (124 on M6, 106 on M3), 133 cut spacing, 123 spacing, 82 end-of-line
spacing and 7 rechecks. No
antenna rule applies.

ECO stage
---------

On the routed database with extracted parasitics, before any repair, setup was met
(+17.9 ps at the slow corner) and hold was -155.6 ps with 7,318 endpoints failing.
``repair_design`` found nothing to repair: it read the design without estimated
parasitics (EST-0027) and judged the nets by wire-load models, of which the kit has
none. Setup repair found no violation. Hold repair ran, and the legalization after it
stopped the stage::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: eco.tcl, 29 GRT-0232

The incremental global route, which legalization updates, had not been allowed the
congestion that the global-route stage allows. ``make signoff`` ended there after
7,349 s, with no verdict. Commit 5cf7250 passes ``-allow_congestion`` to both
incremental calls, and ``make signoff`` was started again in the same clone, pulled to
that commit: the stages up to detailed route kept their stamps, since none of their
inputs changed, and the run went on from the ECO stage.

Finish, GDS and sign-off
------------------------

``make signoff ECO=0 SIGNOFF_ARGS=--record`` finished the routed database (fill, final
views, extraction: 134 s), streamed the GDS (16 s) and ran ``signoff`` in full on 6 jobs
(2,485 s, the mutants the longest) and then the project's own checks; the whole command
took 3,609 s. The finish stage reported setup +17.9 ps and hold -155.6 ps, but those
figures are wrong: its extraction stored the wires' parasitics in the database and the
timer never read them (see the ECO stage above).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench (16 of 16 items), coverage, mutants, gatesim (24 of 24), size,
       equiv, structure, crossings (7 of 7), placement, macros, grid, corners, sdc,
       constrained, exceptions, goals
     - PASS (18 checks)
   * - rtl, parasitics, power, ir, record
     - FAIL, each only on its row in ``signoff/pending`` from the first pass ("nothing
       fails under the pending row"): every other item passed. ``rtl`` 7 of 7 items (on
       the first pass 3,668 registers differed); ``parasitics`` with every loaded net
       annotated; ``power`` 22.49 mW at TT on the full-load run (17.62 mW of it macros,
       1.47 mW leakage, 1.15 mW clock); ``ir`` VDD 1.67% (11.7 mV at ``u_fifo``'s
       macro) and VSS 1.22% against 2.4%; ``record`` wrote 18 figures to
       ``runs/signoff.csv``. The rows are removed.
   * - routing
     - OPEN: 1,289 markers of the router's checker (387 shorts), at the packet buffer's
       read-pin corner and at ``u_hist5``'s upper pin corner (87.7, 62 um)
   * - drc
     - OPEN: 9 of 12 rule items, 2 to 20 markers each (M4.S.1, M4.S.2, M5.AUX.3 bend,
       M5.S.2, M6.S.2, M7.S.2, V4, V5 and V6 spacing), at the same two corners
   * - lvs
     - OPEN: 61 shorts traced in the GDS, one of them joining VDD and VSS
   * - slack
     - OPEN: setup -483 ps at SS in func (3,179 of 29,112 endpoints), outputs -188 ps
       (19 of 786), hold -57 ps at FF (201 endpoints) in func and shift
   * - clocks
     - OPEN: port registers up to 48 ps from the mean at SS (64 of 1,078, the earliest
       ``u_sched2.tx_data[40]`` at 528 ps against a mean of 576), clock-pin slew up to
       112 ps at TT on 89 of 14,052 pins (60 allowed)
   * - electrical
     - OPEN: 9,898 pins over the slew limit at SS, 57 over capacitance
   * - own: scan shift
     - PASS: 16 chains, 14,050 scan flops, 16,798 bits compared, no mismatch
   * - own: four-state
     - PASS: no control output unknown after reset
   * - own: floorplan check
     - PASS: 147 checks
   * - own: power ratios
     - FAIL: full load 3,397 uW, two sinks 3,134 uW (92.3%), idle 2,768 uW (81.5%);
       without the 2,083 video bus repeaters (2.05 mW in every workload) 80.4% and
       53.1%; SLVT 1.13% of cells

Since the run's verdict rests on stale rows, ``signoff run --only
rtl,parasitics,power,ir,record`` was run again in the same clone with the rows removed
(``build/signoff/recheck``): all five passed (SIGNOFF PARTIAL, 5 passed; ``record``
2 of 2 items against the recorded figures).

What the reports show
~~~~~~~~~~~~~~~~~~~~~

The worst setup path runs from ``u_regs.config_q[4][0]`` through a placement buffer
(``place12074``, BUFx5) that drives 78 fF over a net of 11.7 kOhm in 174 segments; the
NAND2 behind it takes 751 ps. The routed wires are long and no repair has seen them. The
10.8 ns slews are on ``scan_released_0``, the net of the design's one tie-low cell,
which reaches 152 pins (constant D inputs of the assembler's subpacket flops among
them): synthesis maps constants to one tie cell of each kind, and no stage split them.
``signoff``'s extraction also gives every cut the kit's via resistance (17.2 ohm on V1
to V3), which the technology LEF lacks.

The clock-pin slew misses are on upper nets of the register branch that clock flops
directly as well as lower buffers (``u_coef.ack_read_q`` on
``clknet_1_1_0_clk_engine_regs``, a BUFx12f with ten loads). The port-skew misses are
sink port registers clocked early against the mean.

Layout picture
--------------

.. image:: second_pass_units.png

The picture was drawn after the run by ``make picture`` from the run's final database
(``6_final.odb``, finished with ``ECO=0``). Standard cells are coloured by the unit in
their instance name. A gate that synthesis named only by number takes the unit of the
named cells one or two nets away, which covers 83.9% of the 41,702 such gates, and the
rest are grey. The clock tree has 2,252 cells with the clock gates, and the routed
database holds 7,805 repair and 4,407 hold buffers. The faint lines are the 29,390
routed segments on M6. ``second_pass.png`` is the GDS view of M2 to M7, now made by
``make picture-gds``.

Changes for the next pass
-------------------------

- ``flow/common.tcl``: routed parasitics go to a SPEF and are read back for each corner,
  with the kit's via resistances set on the cut layers first, in the ECO stage and the
  final reports.
- ``flow/global_place.tcl``: ``repair_tie_fanout`` gives every tie load its own tie cell
  (75 tie-high and 304 tie-low cells on a trial through global placement).
- ``flow/floorplan.tcl``: the packet buffer moves to the core's north-east corner; the
  floorplan check passes on it (trial through global placement).

The first was tried on this pass's routed database in a session of its own: with the
SPEF read back, the flow's timer gives setup -482.82 ps, TNS -278,263 ps and hold
-56.68 ps, the figures of sign-off (-482.82 ps and -56.683 ps), where the same database
without it gave +17.9 ps and -155.6 ps. None of the three has been through a layout yet.
