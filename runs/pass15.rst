Fifteenth pass: release 1.2
===========================

Run pass15 was ``make signoff SIGNOFF_ARGS=--record`` in a clone of commit 0d6ea8f
(``/work/pass15``) whose build folder (``/var/cache/devonport/pass15``) was a copy of run
pass14's. The stage stamps hold the hashes of each stage's inputs; commit 0d6ea8f
changes only the detailed-route stage against commit b909540 (run pass14, built from an
empty build folder), so make kept run pass14's stages from synthesis to the global route
and ran the detailed route and every stage after it. ``make picture`` and ``make views``
followed in the same clone. A clean ``make signoff`` of this commit from an empty build
folder has not been run; that it would rebuild those stages as run pass14 built them
rests on the flow repeating exactly at its pinned thread counts.

Against release 1.1's flow, release 1.2 carries the reset folded into the enable in
synthesis (``power_two_sinks.rst``, design review DR-38 to DR-40), the ECO stage's slew
aim of 312 ps with a second round of slew swaps after the hold swaps, and, in the
detailed-route stage, a buffer for the far loads of any net that reads 300 ps or more
on the global route's parasitics (``pass14.rst``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - synthesis to global route
     - run pass14's databases (``pass14.rst``)
     - kept
   * - detailed route
     - 69 detoured nets given direct guides; 4 nets over 300 ps given a buffer
       (``_005655_``, ``_007485_``, ``_011563_``, ``_012068_``, each for one load over
       20 um away; 302 to 448 ps on the global route's parasitics before, 39 to 64 ps on
       its estimate after the step in a trial on the same database), 1 net over 260 ps taken up to M6 and M7; 42,378, 9,088, 8,115, 447,
       62, 27, 23, 13, 6, 6, 3, 3, then 0 violations; 0 antenna violations; peak 37.3 GB
     - 3,234 s, beside a CI run
   * - ECO stage
     - routed setup -71.69 ps before it (total -2,429 ps); 66 clock buffers for the port
       registers, 383 cells one flavour faster for setup, 10 for slew, 10,662 one flavour
       slower for leakage; setup +4.43 ps, hold +7.69 ps; no pin over 312 ps of slew;
       clock pins at most 57.9 ps at SS
     - 765 s
   * - finish and GDS
     - 0 antenna violations, 0 signal nets without wires; the stage's own extracted
       timing with both corners in one session read setup -30.33 ps and hold +7.69 ps
     - 189 s and 14 s

Sign-off
--------

``signoff run``::

    SIGNOFF PASS devonport_aud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run pass15
     - Run pass13 (release 1.1)
   * - setup at SS, ``func``
     - +2.98 ps (``tx4_ready`` to ``u_sched4.beat[1]``)
     - +6.16 ps
   * - setup at TT and FF, ``func``
     - +125.2 and +183.4 ps
     - +122.3 and +185.0 ps
   * - hold at FF, both modes
     - +7.69 ps (``u_sequencer.mac_first[0]`` to ``u_mac_array.g_unit[0].u_unit.input_first``)
     - +4.50 ps
   * - hold at SS and TT
     - +27.9 and +15.4 ps
     - +8.3 and +12.2 ps
   * - setup at SS, ``shift``
     - +1,219.9 ps
     - +1,212.7 ps
   * - port registers from the mean, SS, TT, FF
     - 27.3, 25.4 and 26.9 ps (at most 44.45)
     - 31.2, 20.6 and 26.0 ps
   * - clock-pin slew at TT
     - 56.4 ps (at most 60)
     - 47.1 ps
   * - data slew, worst pin at SS
     - 309.1 ps (``u_mac_array.g_unit[2].u_unit.partial_decimate/SI``), 10.9 ps inside
       the limit
     - 319.96 ps
   * - IR drop, VDD
     - 1.82% (12.7 mV) at 22.54 mW
     - 1.82% at 22.52 mW
   * - DRC markers judged, stock-rule markers
     - 0, 52,634
     - 0, 54,844
   * - wire length
     - 1,200,671 um
     - 1,222,665 um

Project steps: scan shift (16 chains, 17,760 bits, no mismatch), four-state, gating and
the floorplan check PASS; power ratios FAIL on two sinks alone::

    power full_load_uw 850.55
    power two_sinks_uw 346.03
    power idle_uw 112.17
    ratio idle_pct 13.19
    ratio two_sinks_pct 40.68
    slvt_share_pct 0.46
    FAIL ratio two_sinks_pct 40.68 above 35

The worst setup path at SS is now a ``tx4_ready`` input path at +2.98 ps, against +6.16
ps on release 1.1, and the clock pins' worst slew at TT rose from 47.1 to 56.4 ps, both
still within their limits.

Power
-----

.. list-table:: Standard cells on the final netlist with extracted parasitics (uW)
   :header-rows: 1

   * - Workload
     - Clock buffers
     - Clock gates
     - Flops
     - Logic
     - Leakage
     - Total
   * - full load, release 1.1 (pass13)
     - 343.6
     - 11.4
     - 234.9
     - 247.5
     - 29.5
     - 866.8
   * - full load, release 1.2 (pass15)
     - 348.4
     - 12.2
     - 215.1
     - 243.6
     - 31.2
     - 850.6
   * - two sinks, release 1.1
     - 165.0
     - 4.6
     - 91.1
     - 62.0
     - 31.8
     - 354.5 (40.90%)
   * - two sinks, release 1.2
     - 166.4
     - 4.9
     - 78.7
     - 62.5
     - 33.5
     - 346.0 (40.68%)
   * - idle, release 1.1
     - 52.0
     - 0.9
     - 25.2
     - 1.9
     - 34.1
     - 114.1 (13.16%)
   * - idle, release 1.2
     - 52.3
     - 0.9
     - 21.2
     - 2.1
     - 35.6
     - 112.2 (13.19%)

Run pass15's route moved power by less than 0.4 uW in any workload against run pass14.
Two sinks meet 35% when 346.03 - y <= 0.35 (850.55 - z): 48.3 uW are
left above the line, which a saving that full load shares in full would have to reach
74.4 uW to close. Two sinks draw 233.9 uW above idle: clock buffers 114.1, flops 57.5,
logic 60.4 and clock gates 4.0 uW. What limits them is in ``power_two_sinks.rst``.

Views
-----

``make views`` in the run's clone, after the finish stage::

    views check: 37 checks, 0 failed
    model compare build/flow/views/devonport_aud_ss.lib: 1474 arcs, 0 failed
    model compare build/flow/views/devonport_aud_tt.lib: 1474 arcs, 0 failed
    model compare build/flow/views/devonport_aud_ff.lib: 1474 arcs, 0 failed

The self-tests failed as they should (``views.rst``).

Release bars
------------

``signoff run signoff/devonport_aud.toml -j 8 --release --out build/signoff_release`` on
the same build, with ``signoff/pending`` as committed with this record::

    SIGNOFF PASS devonport_aud: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
