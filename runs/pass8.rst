Eighth pass: port registers balanced, margins before routing, swaps after it
============================================================================

Run pass8 was ``make route`` on a clean clone of commit 6f7548d (build folder
``/var/cache/devonport/pass8``). The ECO stage, finish, GDS and the steps of ``make
signoff`` then ran from commit 633e679 in that folder, from commit 6370630 in a copy of
it (``/var/cache/devonport/pass8b``) and from commit 2bbdffb in another
(``/var/cache/devonport/pass8c``, the record); all three keep 6f7548d's scripts
before the ECO stage, so only the ECO stage and the stages after it ran again, and
``signoff/pending`` was brought to the results before each sign-off run. It adds to run
pass7's flow the island's leaf fed from the port's buffer (commit ed8a409), the port
registers balanced against their own mean (``clock_tree.rst``), margins in the repairs on global-route
parasitics (slew and capacitance 20%, setup 25 ps, hold 20 ps) and up to twelve router
rounds (commit bbd4a02).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - synthesis
     - 66,851 cells, 17,582 um2
     - 73 s
   * - floorplan, grid, placement
     - utilization 54.3%; setup +9.9 ps, hold +12.0 ps after placement repair
     - 521 s
   * - clock tree and repair
     - port registers from -55.2 to +28.6 ps about their mean before the port balance and
       from -22.6 to +23.3 ps after it (1 chain stage out, 29 in); 602 hold buffers
       (pass7 1,533); setup -3.7 ps (TNS -11.0), hold +6.6 ps
     - 911 s
   * - global route and repair
     - 13 overflowed edges after ten rounds (pass7 0), wirelength 1,336,254 um; before
       repair setup -178.5 ps, hold -18.3 ps; slew repair with 20% margins on 1,554 nets
       (3,553 buffers); setup repair to +11.4 ps (2,722 cells resized, 171 buffers); hold
       repair to +14.7 ps; second slew repair on 186 nets (420 buffers); after the last
       incremental route setup -21.9 ps (TNS -86.4), hold +3.6 ps
     - 6,486 s
   * - detailed route
     - 42,590, 9,460, 8,457, 449, 39, 6, 6, then 0 violations in eight rounds; 0 antenna
       violations; peak 35.9 GB on 12 threads
     - 4,928 s
   * - ECO
     - routed extraction: setup -47.2 ps (TNS -1,573), hold +4.35 ps; 358 cells one
       threshold-voltage flavour faster in two rounds (290 and 68), setup +5.18 ps, hold
       +4.35 ps; no wire changed
     - 247 s
   * - finish and GDS
     - fill, final extraction, DEF, netlist, GDS
     - 291 s

The global-route stage took more than twice as long as run pass7's (2,985 s), almost all
of it in the hold repair at a 20 ps margin (2,506 endpoints against 851), and the slew
repair at 20% margins inserted three times the buffers. The routed wires cost setup
25 ps against the stage's last figure (-21.9 to -47.2 ps) and hold 0.7 ps, where run
pass7 lost 49 and 10.

ECO stage, three tries
----------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Changes
     - Detailed route
   * - commit 28da646 (slew repair at 10%, stronger clock drivers, setup, hold)
     - stopped in the slew repair after threshold-voltage swaps (``RSZ-0074``, no tree
       from the global routes for ``net9622``)
     - not reached
   * - commit 68d54e1 (slew, then setup, then hold)
     - 383 slew nets with 467 buffers, 16 clock drivers one size up, 80 cells resized
       (55 of them a change of threshold voltage), 4 hold buffers; 1,083 nets unrouted
     - 2,048,979 violations at 30% of the first round, 44 GB; stopped
   * - commit 626d599 (threshold-voltage swaps and hold buffers, in the resizer)
     - 69 swaps and 9 hold buffers; the incremental global route unrouted the nets of
       every swapped cell, 228 nets in all
     - 2,080,024 violations at 30% of the first round; stopped
   * - commit 633e679 (the flow's own swaps)
     - 358 swaps, footprints and pins kept, nothing unrouted
     - none needed

On run pass7's routed database the same router had kept every routed wire with 244 nets
unrouted and nothing else changed (131 violations at 30% of its first round) and with
109 hold buffers (134), and it had stopped on a scan-enable pin that no change had
touched (``DRT-1231``), which a second attempt in the same session, with that net
unrouted, got past. Every route that blew up had cells whose threshold voltage the
resizer had changed, so the stage now swaps flavours itself, outside the resizer and the
incremental global route, and routes nothing. The resizer cannot be used for this: a
swap outside the incremental global route stops the session in the global router's
callback (signal 11 in ``addDirtyNet``). The slew misses that a swap cannot mend stay
open.

Power on the final netlist
--------------------------

``power/power_ratios.sh --spef`` on the final database of the ECO stage of commit 633e679
and its extraction (the video pipe left out)::

    power full_load_uw 969.12
    power two_sinks_uw 567.37
    power idle_uw 238.98
    ratio idle_pct 24.66
    ratio two_sinks_pct 58.55
    slvt_share_pct 3.97

against run pass7's 963.35 uW, 23.88% and 57.95%. In idle the shared clock fell from
128.4 to 91.1 uW (the island's own leaf from the port's buffer, and no island load on
the video chain), and leakage rose from 69.0 to 105.0 uW: the repairs before the detailed
route with their margins and the ECO stage's swaps made more cells faster and leakier
(SLVT share 1.77% to 3.97%). The ratios stay missed; the sequencer's downmix over enabled
sinks (``sequencer_sinks.rst``), merged after this run, has not been through a layout.

Sign-off
--------

``signoff`` ran in full in both modes three times on this routing: on the ECO stage of
commit 633e679 (setup swaps only), on that of commit 6370630 (setup and slew swaps) and on
that of commit 2bbdffb (the same swaps, the extraction in a child session), the last with
``--record`` for ``runs/signoff.csv``. Its result on 6370630::

    SIGNOFF FAIL devonport_aud (not signed off): 23 passed; failed: routing, drc, lvs; open:
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Pass7
     - Pass8, ECO of 633e679
     - Pass8, ECO of 6370630
   * - setup at SS (func and shift)
     - -61.7 ps (181 of 30,745)
     - met (the row in ``signoff/pending`` stale)
     - met
   * - hold at FF and SS
     - -3.5 ps and -10.2 ps (one endpoint each)
     - met
     - met
   * - slew pins at SS, TT, FF
     - 3,402 at SS (worst 0.63 ns)
     - 358, 17, 19 (worst 0.461 ns)
     - 23, 12, 17 (worst 0.344 ns, ``u_assembler.g_lane[1].subpacket[157]/SI``)
   * - port registers from the mean at SS
     - 92.4 ps (489 of 1,076)
     - 52.3 ps (274 of 1,076), ``u_video.stage3_q[30]`` at 571.8 ps, mean 519.5 ps
     - the same
   * - clock-pin slew at TT
     - 82.1 ps (13 pins)
     - 69.3 ps (5 pins), ``u_sequencer.g_bank[5].g_channel[5].downmix_value[23]``
     - the same
   * - routing, after the detailed route
     - 3 violations
     - 0
     - 0
   * - routing check on the final database
     - 3 violations
     - 24,763 minimum-area, 13,208 corner-spacing, 59 end-of-line and spacing markers;
       no short, no open
     - the same
   * - drc
     - 0 judged markers
     - 19,332 V1.M2.EN.2, 2,258 M3.S.6, 499 M2.S.6, 13 V1.S.3; 13 wires missing from
       the GDS
     - the same
   * - lvs
     - 1 short
     - the 13 wires missing from the GDS
     - the same
   * - power, IR, gate-level simulation, mutants, equivalence, the other checks
     - pass
     - pass
     - pass

The routing, DRC and LVS failures are the ECO stage's, not the router's. The same routing,
finished without the ECO stage (``ECO=0`` in a copy of the build folder,
``/var/cache/devonport/pass8e``), passed ``signoff run --only drc`` (0 judged markers,
52,508 in 17 rules that stock blocks break, 75 of 374 windows). The ECO stage extracted
the routed wires in its own session and then wrote its database, and extraction drops
the router's patches and rewrites the wires: the finished DEF had 203,728 path segments
against 2,180,610 without the stage, and the GDS lost 13 wires and the end extensions
at many vias. The finishing stage already writes its database before it extracts for
this reason. Commit 2bbdffb runs the ECO stage's extraction in a child session, so that
the stage writes the routed wires as the router left them; that version has not yet
finished a sign-off run.

The port registers improved from 92.4 to 52.3 ps, with the video pipe's third stage
still the late end: the port balance on placement parasitics held the port registers
within -22.6 and +23.3 ps, and the routed wires spread them by about 30 ps, as on run
pass7. The clock-pin slew misses are on leaves driven by ``BUFx16f`` already, which a
stronger driver cannot mend (on run pass7's routed database 31 of the 34 clock nets over
55 ps at SS were such).

On the ECO stage of commit 2bbdffb, whose swaps are the same 358 and 126 cells and whose
DEF has the 2,180,610 path segments of the routing alone, the record run::

    SIGNOFF OPEN devonport_aud (not signed off): 26 passed; open: clocks, electrical; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

with ``routing`` (6 of 6), ``drc`` (3 of 3) and ``lvs`` (7 of 7) passing and the other
figures as on 6370630: setup +5.18 ps, hold +4.07 ps, 23 slew pins at SS, port registers
52.3 ps, clock-pin slew 69.3 ps, IR drop 1.82%.

The project's own checks on the final database of 6370630 (the same netlist and routing): scan shift PASS (17,689 bits,
no mismatch), four-state PASS, gating PASS, floorplan check PASS, power ratios FAIL (idle
24.69%, two sinks 58.56% of 969.56 uW, SLVT share 3.98%; on the database of 633e679
24.66%, 58.55% and 969.12 uW, below).

.. image:: pass8.png
