First full pass
===============

The first pass runs the flow of commit 73053a3 from synthesis through detailed routing,
the ECO stage, fill and the GDS, and then ``make signoff``. Runs use 8 threads up to global
route and 12 in the routing and ECO stages. Two changes came before it, each found in
the clock-tree trial.

Root gate enables
-----------------

In the clock-tree trial the worst setup endpoints were the enables of the two gates next
to the root::

    u_cg_seq.u_icg/ENA (ICGx1_ASAP7_75t_L)     1035.20 1322.88 -287.68 (VIOLATED)
    u_cg_engine.u_icg/ENA (ICGx1_ASAP7_75t_L)   904.83 1167.21 -262.38 (VIOLATED)

The seq path starts at ``u_fifo.write_ptr_q[0]``, whose clock arrives at 565 ps, and
reaches a gate clocked at 204 ps. Setup repair then strung 20 buffers on it. Commit
03e59d1 forms both enables in two always-on registers (``engine_on_q``, ``seq_on_q``)
that the tree balances with the leaves, so each gate's enable now comes from one flop.
The synchronized register request also opens the engine gate directly, and the register
file counts the input branch's pulses a cycle late. The bench (16 of 16), coverage (100%
of lines, 99.8% of branches) and the mutants (27 of 30, 18 of 20, the same five
survivors) passed on it.

.. list-table:: After the clock tree, slow corner
   :header-rows: 1

   * - Figure
     - Trial (3fa666a)
     - First pass (73053a3)
   * - setup WNS before repair
     - -596 ps
     - -253 ps
   * - setup WNS, TNS after repair
     - -287.7 ps, -2,528 ps
     - -14.2 ps, -131 ps
   * - hold WNS after repair
     - +3.4 ps
     - -25.0 ps (two endpoints)
   * - buffers added by repair (setup, hold)
     - not recorded, 4,067
     - 267, 180

The remaining setup misses are macro inputs (``u_hist2`` ``wd_in``, ``u_pktbuf``
``addr_in``). The two hold misses are ``u_sched5.tx_last`` and ``u_sched6.tx_last``,
reached from their ``tx_ready`` ports. The mean latency at the slow corner is about
500 ps, and the macros' clock pins range from 280 ps (``u_pktbuf``) to 644 ps
(``u_hist2``).

Macro rows and the band
-----------------------

Global route on the placed database, with five rip-up rounds, showed where the trial's
overflow came from. It lay along the lower edge of the north macro row (y 100 to 110 um)
from the MAC channel to the packet buffer, where the vertical routes between the rows
turn into the band.

.. list-table:: Global route on the placed database, five rounds
   :header-rows: 1

   * - Floorplan
     - Overflow
     - Placed setup WNS
   * - rows 1 um from the band (commit 03e59d1)
     - 1,475
     - +4.9 ps
   * - rows 5 um from the band (commit 73053a3)
     - 393
     - +10.0 ps
   * - the same, after the clock tree
     - 256
     -

Global route of the flow then met a second problem. The clock tree gives its root nets a
double-spacing rule, and the router, left with a few hundred overflowed edges, dropped
that rule one net at a time and started its rip-up rounds again after each. With the
default 50 rounds, 30 had run after 40 minutes. The stage now removes the rule from
every net and allows ten rounds, and it ended with 253 edges over, which the detailed
router is left to clear.

The floorplan check of this commit fails once: legalization moves two stage-2 video
flops of the 208 just past the band's upper edge, because taps stand in some of the
rows that their columns use. The placement script now passes over those rows.

Power after the clock tree
--------------------------

``power/power_ratios.sh`` ran on the clock-tree database of commit e3fab63 (placement
parasitics, typical corner):

.. list-table::
   :header-rows: 1

   * - Workload
     - Counted power
     - Ratio to full load
   * - full load
     - 2,819 uW
     -
   * - two sinks
     - 2,587 uW
     - 91.8% (limit 35%)
   * - idle
     - 2,275 uW
     - 80.7% (limit 15%)

The video bus repeaters draw 1,676 uW in every workload. Without them the ratios are
52.3% and 79.8%, against 23% and 64% on the placed netlist, since the tree adds power
that runs in idle. Of the 598 uW left in idle, 281 uW is in 39 delay buffers that the tree
builder put on ungated paths: 21 above the branch that the video flops share with the
always-on registers (``engine_on_q``, ``seq_on_q``, ``u_regs``, ``u_rst_sync``), and 15
ahead of the input gate. They balance these branches against the gated ones, whose
latency is about 500 ps, so a shorter tree is the way to cut them. The ungated part of the
tree draws 142 uW and the hold buffers 41 uW. The SLVT share after the tree is 1.2%.

Global route and timing
-----------------------

Two more runs of the global-route stage were stopped before it ended. With
``repair_design`` on global-route parasitics, repair ran single-threaded at about 1,000
nets in five minutes with 22,000 nets still to go. With that left out, setup repair on
global-route parasitics started from::

    [INFO RSZ-0094] Found 2327 endpoints with setup violations.
           0* | ... | -289.660 |   -24222.6 |   -94362.1 |   2327 | u_mac_array.g_unit\[3\].u_unit.pre_operand\[19\]$_DFF_P_/D

and its WNS still moved between -132 and -329 ps after 750 rounds. The same database
gave -14.2 ps with placement parasitics. Both repairs now wait for extracted parasitics
in the ECO stage. The stage as committed ends in 14 minutes, with 253 overflowed edges
and timing reported on placement parasitics (-14.2 ps setup, -28.6 ps hold).

Detailed route
--------------

The first detailed route, with up to 40 rounds on 12 threads, took 22 minutes for
round 0 and left 65,894 violations (12,452 end-of-line keep-out on M2, 5,330 shorts on
M2, 4,262 spacing on M3 among them), and round 1 was at 44,431 after 18 minutes. At that
pace the router would not end within the session, so it was stopped, and the stage now
ends after round 3 (four rounds). The stage of commit 6c29aa6 ran on the same global
route:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations
     - Time
   * - 0
     - 65,894
     - 22 min
   * - 1
     - 24,284
     - 22 min
   * - 2
     - 23,984
     - 22 min
   * - 3
     - 3,738
     - 14 min

The 3,738 left are 1,259 end-of-line keep-out (537 on M2), 1,145 shorts (441 on M1,
241 on M2, 232 on M3), 670 spacing and 170 cut spacing. The dense areas around the
north macro row and the east channel need lower placement density or more room before
routing can converge.

Finish, GDS and the layout
--------------------------

The ECO stage was not run, since its repair and reroute are for a database that is
nearly clean. Finish (fill, views, extraction) ran on the routed database as
``make finish ECO=0`` does, and the GDS was streamed from its DEF, both by their scripts
directly in the working build, because the video-column fix of commit 6c29aa6 changed
the placement script after this pass was placed. With extracted parasitics the finish
stage reports setup +51.1 ps at the slow corner, met, and hold -100.3 ps, on scan input
pins (``u_fifo.desc_q[2][12]`` ``SI`` among them), since the flow leaves ``scan_en``
free and no hold repair has run since the clock-tree stage. No antenna rule applies and every signal
net has wires.

.. image:: first_pass.png

The picture shows M2 to M7 of the GDS (``make picture``, now ``make picture-gds``).

Sign-off
--------

``signoff run signoff/devonport_aud.toml`` ran in full (both modes, 44 minutes on 8 jobs)
on the final database and GDS of this pass, and ended SIGNOFF FAIL (17 checks passed), with one feed point at each bump on M9. The scan shift
check, the four-state check, the power ratios and the floorplan check ran beside it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, structure, placement, grid, equiv,
       corners, constrained, exceptions, sdc, macros, gatesim
     - PASS
   * - routing
     - FAIL: 3,492 markers of the router's checker, most between the band and the north
       macro row from x 99 to 182 um
   * - drc
     - FAIL: 14 of 17 rule items (M4 and M5 spacing and bends, V3 cut spacing, M1 width
       among them) in the 75 windows that the deck ran on, in the same area
   * - crossings
     - FAIL: 84 crossings of the register port and the resets had no ``[[crossing]]``
       entry. With the entries added since, ``--only crossings`` passes on the same
       netlist.
   * - slack
     - FAIL: setup -355 ps at SS in func (2,643 endpoints), outputs -147 ps, hold -87 ps
       at FF in func and shift (619 endpoints)
   * - electrical
     - FAIL: 7,986 pins over the slew limit at SS, 27 over capacitance
   * - parasitics
     - FAIL: 32 nets, the scan port nets with brackets in their names among them
   * - lvs
     - FAIL: 202 shorts traced in the GDS
   * - clocks
     - FAIL: 8 port registers of video stage 3 at 51 ps from the mean (44 allowed),
       clock-pin slew 145 ps at TT on 71 pins (60 allowed)
   * - rtl
     - FAIL: 3,668 of 13,992 registers' next states and 7 macro inputs (the packet
       buffer's address among them) differ from the RTL with ``scan_en`` and
       ``scan_mode`` at 0, while equiv passes; not yet diagnosed
   * - record
     - ERROR: ``runs/signoff.csv`` has no row, since no run used ``--record``
   * - goals
     - PASS (frame latency)
   * - power, ir
     - did not run: the SPEF names ``scan_in\[1\]_port_buffer``, which the netlist
       does not match
   * - own: scan shift
     - PASS: 16 chains, no mismatch, on the final netlist
   * - own: four-state
     - PASS
   * - own: power ratios
     - FAIL: full load 3,343 uW, two sinks 3,086 uW (92.3%), idle 2,723 uW (81.4%);
       52.6% and 80.5% without the video bus repeaters; SLVT 1.13%
   * - own: floorplan check
     - FAIL: 2 of 208 stage-2 video flops past the band's edge (fixed since, see above)

The worst setup path runs from ``u_mac_array.g_unit[3].u_unit.operand_word[4]`` to
``pre_operand[19]``. Its launching flop drives 44.5 fF with a 708 ps slew and its last
gate 27.9 fF with a 445 ps slew: the routed wires are far longer than placement
estimated, and no slew or timing repair has run since the clock tree. The same path
type (history read data into the first multiply stage) led the global-route repair.
The shorts come from the route that stopped at 3,738 violations. The port buffers are
now named without brackets, which should let power and IR run, but no layout has been
built with that change yet.
