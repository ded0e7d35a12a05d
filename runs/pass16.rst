Sixteenth pass: the port fixes and the bump array
==================================================

Run pass16 was ``make signoff SIGNOFF_ARGS=--record`` in a clone of the fix commit
(``/work/pass16``) with an empty build folder (``/var/cache/devonport/pass16``), so every
stage from synthesis ran anew. The clone was started at commit 78ec0c1 and restarted at
478d77b from the power grid onward, after the first two tries drew three M9 straps of
each five-strap bundle (below); commits after 478d77b change only the bench and documents,
and the clone was brought to b91507e before the sign-off steps.

Against release 1.2 the run carries two RTL fixes and a new chip grid:

- a layout 1 packet whose frame starts the sink's channel status block sets ``B`` bit
  4 + k for every present subpacket, where release 1.2 set bit 4 alone;
- ``rx_ready`` and every ``txN_valid`` are gated by the synchronized reset, so they are 0
  as the edge that clears the logic behind them samples them;
- the chip grid lies under a bump array at 50 um pitch with the rails alternating by
  column (six bumps a rail), each column over a bundle of five M9 straps, with M8 carrying
  both rails over the whole die, and sign-off feeds the rails only under those bumps.

The two port faults were found by a sweep of ``rst_n`` and by the layout 1 block-start
case, and the bench now holds both (``+test=resets``, ``+test=status``). On release 1.2's
RTL the bench fails on both: ``header 101f02, expected f01f02`` for the block start, and
``rx_ready high at clk edge 3 after rst_n fell`` for the reset (100 rx and 434 tx beats at
edge 3 over 100 falls of ``rst_n``). The ports are gated with the synchronizer's last
stage, because the reset crossing rule lets no stage but the last drive anything but the
next flop, so clearing the port flops from the first stage would break it.

Release 1.2's IR run fed each rail at twelve points, 35.4 um from the other rail's
points, which a 50 um bump pitch cannot give. pdngen keeps only every second of several
stripes of one net on one layer, so the first two tries of this run drew three straps of
each bundle; a bundle is now one stripe with its net repeated, at 2.6 um pitch, the
1 um spacing that wide M9 needs.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - synthesis
     - 66,571 cells, 17,564 um2
     - 91 s
   * - floorplan, power grid
     - 10 M9 straps and 25 or 26 M8 straps a rail in the chip grid
     - 24 s and 135 s
   * - global and detailed placement
     - setup +10.59 ps, hold +11.91 ps on estimated wires
     - 373 s and 188 s
   * - clock tree
     - skew 21.73 ps; setup -0.27 ps, hold -32.01 ps before the global route's repairs
     - 1,989 s
   * - global route
     - 0 overflow, 1,338,487 um; 2,399 slew misses mended with 5,916 buffers; the hold repair
       ran about 2,000 iterations for 2 buffers
     - 9,074 s
   * - detailed route
     - 24 detoured nets given direct guides, no net over 300 ps or 260 ps; 43,502, 9,887,
       8,641, 383, 47, 3, 3, then 0 violations; 0 antenna violations; 1,209,556 um; peak
       38.8 GB; routed setup -16.11 ps (total -152.82 ps)
     - 7,541 s
   * - ECO stage
     - 37 clock buffers swapped for the port registers; setup rounds stopped at -24.19 ps
       with no cell left to swap; 5 clock buffers swapped for setup (-24.19 to -8.11 ps);
       562 cells one flavour faster for setup, 14 for slew, 11,139 one flavour slower for
       leakage; setup -8.01 ps, hold +4.89 ps; no pin over 312 ps of slew; clock pins at
       most 56.5 ps at SS; port registers within 28.2 ps of the mean at SS
     - 1,863 s
   * - finish and GDS
     - 0 antenna violations, 0 signal nets without wires; the stage's own extracted
       timing read setup -10.90 ps and hold +4.89 ps
     - 401 s and 30 s

The global route took 9,074 s and the detailed route 7,541 s, against 6,347 s and
3,234 s on run pass15; the cause was not looked into.

Sign-off
--------

``signoff run`` failed on slack alone among the checks read in this session::

    FAIL  slack        32 of 36 items passed, 1159 s
        fail output_setup/func/SS: -0.014272 ns (at least 0), u_rst_sync.sync_q[1]$_DFF_P_/QN to tx4_valid; 3 of 786 endpoints miss, by 0.027 ns in all
        fail output_setup/shift/SS: -0.93256 ns (at least 0), rst_n to tx4_valid; 9 of 786 endpoints miss, by 8.181 ns in all
        fail output_setup/shift/TT: -0.72027 ns (at least 0), rst_n to tx4_valid; 9 of 786 endpoints miss, by 6.243 ns in all
        fail output_setup/shift/FF: -0.60469 ns (at least 0), rst_n to tx4_valid; 9 of 786 endpoints miss, by 5.182 ns in all

Every miss is on a path that the port gate added. The gate takes the synchronized reset
from ``u_rst_sync``, whose output in ``shift`` is ``rst_n`` itself (the scan-mode bypass),
so in that mode ``rst_n`` reaches ``txN_valid`` through logic alone, and an input and an
output budget of half the shift period each leave that path no time at all. In ``func``
the synchronizer's last flop drives the gates at the north and south edges across the
die, and the ECO stage could not take the last 14 ps from that path. Both come from the
form of the fix, not from the flow. The next layout should gate the ports with the
synchronizer's last flop itself, so that no mode has a path from ``rst_n`` to an output,
and should place that flop, or balance the port paths, so that the tx gates meet their
output budget.

Static IR at full load, fed only at the 90 points under each rail's six bumps::

    PASS  ir           2 of 2 items passed, 2266 s
    VDD  Worstcase IR drop: 5.51e-03 V  Percentage drop: 0.79 %
    VSS  Worstcase IR drop: 9.63e-03 V  Percentage drop: 1.38 %

Release 1.2 read 1.82% on ``VDD`` from a grid with one M8 strap a rail every 50 um and 24
feed points per pair of rails. The dense M8 more than makes up for half the feed points.

The run's verdict, read from its ``report.json`` after it finished: **SIGNOFF FAIL**,
slack the one failed check. Passed: lock, design, bench (16 of 16), coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings (the reset crossing rule holds with the
gate on the synchronizer's last stage), placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions and goals; with
nothing to judge (N/A): frozen, antenna, rebuilt, levels, faults and record.

Project steps: scan shift (16 chains), four-state, gating and the floorplan check PASS;
power ratios FAIL on two sinks alone::

    power full_load_uw 857.70
    power two_sinks_uw 349.34
    power idle_uw 115.20
    ratio idle_pct 13.43
    ratio two_sinks_pct 40.73
    slvt_share_pct 0.49
    FAIL ratio two_sinks_pct 40.73 above 35

The layout picture is ``pass16.png`` (``make picture`` on the final database).

Not done in this run: ``make views`` (the hand-off views and the figures of the
integration notes other than the grid stay run pass15's), and the release bars.
