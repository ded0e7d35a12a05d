Runs
====

Each row is one run of the flow from a committed state. Timing is at the slow corner
(setup) and the fast corner (hold) with 5% OCV and the specification's uncertainty.
Before the clock tree, clocks are ideal and parasitics are estimated from placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - trial-place
     - 3fa666a, 778f661
     - detailed placement
     - +9.1 (func), +1,735 (shift)
     - 0
     - +11.8 (func), +22.2 (shift)
     - not routed
     - not routed
     - 18,507 (54% with macros)
     - ``trial_place.rst``
   * - cts-grt-trial
     - 3fa666a
     - global route (stopped on overflow)
     - -287.7 after the tree
     - -2,528
     - +3.4
     - 58,252 (one pass)
     - not routed
     - 19,578 (57% with macros)
     - ``cts_grt_trial.rst``
   * - first-pass
     - 03e59d1 (RTL), 6c29aa6 (flow, less its placement fix)
     - GDS and a full ``signoff`` run
     - -355 (sign-off, SS, func)
     - -156,900
     - -87 (sign-off, FF)
     - 253 (ten rounds)
     - 3,738 router violations after four rounds; 202 shorts in LVS
     - 19,495 (57% with macros) before fill
     - ``first_pass.rst``
   * - second-pass
     - 296a1ed (clean clone), 5cf7250 (ECO fix; run finished with ``ECO=0``)
     - GDS and a full ``signoff`` run from ``make signoff``
     - -483 (sign-off, SS, func)
     - -270,700
     - -57 (sign-off, FF)
     - 9,441 (ten rounds, layers held back by 0.25)
     - 1,278 router violations after eight rounds; 1,289 markers in sign-off; 61 shorts in LVS
     - 19,817 (57% with macros) before fill; 11,488 in sign-off's cell area
     - ``second_pass.rst``
   * - pass3
     - 94c0d84 (clean clone)
     - global route after the tree (the session ended there)
     - -24.0 after the tree (placement parasitics)
     - -543
     - -96.8
     - 2,511 (ten rounds, layers held back by 0.25)
     - not routed
     - 19,817 (57% with macros) after global route
     - ``floorplan_rows.rst``
   * - clock-tree-t14
     - 0613f6d (tree stage only, on the placed database of 94c0d84)
     - clock tree and its repair
     - +7.2 (flow)
     - 0
     - +9.7 (flow)
     - not routed
     - not routed
     - 19,701 (57% with macros)
     - ``clock_tree.rst``
   * - pass4
     - b725846 (clean clone), 859112c before the detailed route; finished with ``ECO=0``
     - GDS and a full ``signoff`` run
     - -305.6 (sign-off, SS, func)
     - -96,100
     - -153.2 (sign-off, FF)
     - 29 (ten rounds, layers held back by 0.25)
     - 0 router violations after eight rounds; 0 markers in sign-off's routing, DRC and LVS
     - 20,064 (58% with macros) after the tree; 11,736 in sign-off's cell area
     - ``pass4.rst``
   * - pass5
     - cef74f8 (clean clone)
     - global route
     - -5.6 after global route (placement parasitics)
     - -13.3
     - -16.4
     - 17 (ten rounds, layers held back by 0.25)
     - detailed route stopped in round 0 (out of memory beside another run)
     - 20,040 (58% with macros) after global route
     - ``pass5.rst``
   * - pass6
     - fb85979 (clean clone)
     - global route (no detailed route: its changes followed in d3fc568)
     - +6.6 after global route (placement parasitics); -188.7 on global-route parasitics
       at 0.15 on M5 and M7
     - 0
     - +6.8
     - 158 (ten rounds, layers held back by 0.25); 0 at 0.15 on M5 and M7
     - not routed
     - 20,198 (58% with macros) after global route
     - ``global_route.rst``, ``power_tree.rst``
   * - pass7
     - d3fc568 (clean clone); ECO stage of 2a0a301 tried; finished with ``ECO=0``
     - GDS and a full ``signoff`` run
     - -61.7 (sign-off, SS, func)
     - -2,642
     - -3.5 (sign-off, FF); -10.2 at SS
     - 0 (ten rounds, 0.15 on M5 and M7, a quarter on the rest)
     - 3 router violations after eight rounds (1 short, 2 spacings to the rails)
     - 20,416 (59% with macros) after global route; 12,089 in sign-off's cell area
     - ``pass7.rst``
   * - pass8
     - 6f7548d (clean clone) to the detailed route; ECO stage and after from 633e679,
       6370630 and 2bbdffb (the record)
     - GDS and three full ``signoff`` runs; SIGNOFF OPEN on 2bbdffb's
     - +5.2 (sign-off, SS, func)
     - 0
     - +4.1 (sign-off)
     - 13 after ten rounds, 1 after the repairs' incremental routes
     - 0 router violations after eight rounds; routing, drc and lvs PASS on 2bbdffb's
       ECO stage (the earlier stages' written wires failed them)
     - 12,505 in sign-off's cell area
     - ``pass8.rst``
   * - eco-trials
     - ECO stage of d7a7b4f and two earlier settings on run pass8's routed database
     - finish, power ratios (trial 1), ``signoff run --only timing`` (trials 2 and 3)
     - +5.21 (sign-off, SS, func; trial 3)
     - 0
     - +5.11 (sign-off, FF; trial 3)
     - as pass8
     - as pass8 (no wire changed)
     - as pass8
     - ``eco_trials.rst``
   * - pass9
     - 9dee2dd (clean clone) to the detailed route; ECO stage and after from cba5cb9
     - GDS, views and a full ``make signoff``; SIGNOFF OPEN (slack, clocks)
     - +0.57 (sign-off, SS, func); -31.65 routed before the ECO stage
     - 0
     - -4.19 (sign-off, FF, 3 endpoints)
     - 0 after nine extra rounds
     - 0 router violations after nine rounds; routing, drc and lvs PASS
     - 12,879 in sign-off's cell area
     - ``pass9.rst``
   * - pass10a
     - 11a03a8 (clean clone)
     - global route; stopped in the detailed route
     - -10.66 (flow, global-route parasitics)
     - -70.45
     - -12.38 (flow, global-route parasitics)
     - 0
     - not routed
     - 21,250 in the flow's design area, macros included
     - this table: the tree stage cut 275 wide leaves in four rounds and removed the two
       clock buffers without a load; the global route took 4,081 s (pass9 11,206 s); its
       hold repair ended at +15.35 ps in its own view, so the new hold-cell step, which ran
       before the last slew repair, inserted none, and that repair's buffers left hold at
       -12.38 ps; the step moved after it in 50c708f
   * - pass10
     - 50c708f (clean clone, empty build folder) through the ECO stage; sign-off with
       ``signoff/pending`` of b775561
     - GDS, views and a full ``make signoff``; SIGNOFF PASS (28 passed); power ratios
       FAIL
     - +5.12 (sign-off, SS, func); -35.09 routed before the ECO stage
     - 0
     - +1.54 (sign-off, FF)
     - 0
     - 0 router violations after nine rounds; routing, drc and lvs PASS
     - 12,923 in sign-off's cell area
     - ``pass10.rst``
   * - r11a to r11g
     - 287abdf to cca35a7 (working copies), on run pass10's placement
     - clock tree (power trials)
     - -99.9 to +5.58 at the end of the tree stage; +3.96 for r11g
     - 0 for r11g
     - -10.72 to +9.94; +5.07 for r11g
     - not routed
     - not routed
     - not recorded
     - ``power_release11.rst``: idle 17.9% on release 1.0's tree to 14.6% on r11g at
       the tree stage, two sinks 43.8% to 41.7%
   * - pass11
     - cca35a7 (clean clone, empty build folder)
     - GDS, views and a full ``make signoff``; SIGNOFF FAIL (27 passed, electrical
       failed on one scan input's slew); power ratios FAIL on two sinks
     - +4.98 (sign-off, SS, func); -71.09 routed before the ECO stage
     - 0
     - +7.50 (sign-off, FF)
     - 0
     - 0 router violations after ten rounds; routing, drc and lvs PASS
     - 13,046 in sign-off's cell area
     - ``pass11.rst``
   * - pass12
     - aab9db4, then f8614ac (clone with run pass11's stages up to the global route)
     - GDS; sign-off stopped (one net over the slew limit after the ECO stage)
     - +5.39 after the ECO stage (flow, SS); -61.49 routed before it
     - 0
     - +4.86 after the ECO stage (flow, FF)
     - 0 (pass11's global route)
     - 3 router violations after twelve rounds (first try); 0 after 13 rounds (second try)
     - not recorded
     - ``pass12.rst``
   * - pass13
     - 3d6561f (clone with run pass11's stages up to the global route)
     - GDS, views and a full ``make signoff``; SIGNOFF PASS (28 passed); power ratios
       FAIL on two sinks (release 1.1)
     - +6.16 (sign-off, SS, func); -67.22 routed before the ECO stage
     - 0
     - +4.50 (sign-off, FF)
     - 0 (pass11's global route)
     - 0 router violations after ten rounds; routing, drc and lvs PASS
     - 13,046 in sign-off's cell area
     - ``pass13.rst``
   * - r14a
     - b909540 (from synthesis)
     - tree stage and power on its database (then continued as run pass14)
     - +1.03 (flow, SS, after the tree stage's repair)
     - 0
     - +10.39 (flow, FF)
     - not reached
     - not reached
     - not recorded
     - ``power_two_sinks.rst``
   * - pass14
     - b909540 (from an empty build folder)
     - GDS and a full ``make signoff``; SIGNOFF FAIL (27 passed, electrical failed on one
       scan input at 320.39 ps of slew); power ratios FAIL on two sinks (40.67%)
     - +2.31 (sign-off, SS, func); -65.41 routed before the ECO stage
     - 0
     - +6.72 (sign-off, FF)
     - 0 after the global route's extra rounds
     - 0 router violations after eight rounds; routing, drc and lvs PASS
     - 12,874 in sign-off's cell area
     - ``pass14.rst``
   * - pass15
     - 0d6ea8f (clone with run pass14's stages up to the global route)
     - GDS, views and a full ``make signoff``; SIGNOFF PASS (28 passed); power ratios
       FAIL on two sinks (release 1.2)
     - +2.98 (sign-off, SS, func); -71.69 routed before the ECO stage
     - 0
     - +7.69 (sign-off, FF)
     - 0 (pass14's global route)
     - 0 router violations after 13 rounds; routing, drc and lvs PASS
     - 12,875 in sign-off's cell area
     - ``pass15.rst``
   * - pass16
     - 478d77b (b91507e for the sign-off steps)
     - sign-off
     - -14.3 (output, func), -932.6 (output, shift, ``rst_n`` to ``tx4_valid``)
     - -27 (func outputs)
     - +4.89 (ECO stage, FF)
     - 0
     - 0 router violations after 8 rounds; routing, drc and lvs PASS
     - 12,912 in sign-off's cell area
     - ``pass16.rst``
   * - pass16e
     - 48dd4ad (run pass16's stages to the global route, with the functional ECO of the
       port gates; synthesis of ce3fe06)
     - GDS, views and a full ``make signoff``; SIGNOFF PASS (28 passed); power ratios
       FAIL on two sinks
     - +2.77 (sign-off, SS, func); -52.00 routed before the ECO stage
     - 0
     - +5.32 (sign-off, FF)
     - 0 (run pass16's global route and the ECO's incremental routes)
     - 0 router violations after 9 rounds; routing, drc and lvs PASS
     - 12,916 in sign-off's cell area
     - ``pass16e.rst``
   * - pass17
     - ce3fe06 (empty build folder)
     - global route finished; the detailed route killed for memory beside run pass16e's
       last stages, started again, and lost with its build folder when the machine was
       replaced (see ``pass16e.rst``)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - ``pass16e.rst``
