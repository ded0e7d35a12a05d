Eleventh pass: root gates, slow input chain, regular-threshold register trees
===========================================================================

Run pass11 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
cca35a7 with an empty build folder (``/var/cache/devonport/pass11``), from synthesis to
the verdict in one command. It adds to run pass10's flow the changes of release 1.1
(``power_release11.rst``, trials r11a to r11g on release 1.0's placement):

- the tree stage moves the engine gate beside the clock pin's buffer, feeds the input
  gate's chain from that buffer beside its gate, and rebuilds the chain from
  ``HB4xp67`` stages once the branch balance has set it;
- it gathers the always-on island's registers before their leaf is built, and sizes
  the pin's buffer again once the island's stages hang on it;
- the buffers below the register-level gates take the regular threshold where their
  slew allows, checked once more after the last edit of the tree;
- the tree's delay stages are held against the timing repairs of the tree and
  global-route stages;
- the scan stitch keeps the video registers in one run;
- the SDC derates the macros' delays and checks by each corner's speed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - synthesis
     - 17,602 um2, as pass10
     - 58 s
   * - floorplan, grid, placement
     - utilization 55% in the flow's design area; setup +9.55 ps, hold +12.01 ps after
       placement repair
     - 376 s
   * - clock tree and repair
     - engine gate moved from x 106 um to the pin's buffer; wide leaves cut in four
       rounds (258 in all); 1,958 buffers below register-level gates to the regular
       threshold, 34 of them back for slew at the end; input chain of 4 ``HB4xp67`` and
       one ``BUFx2``, the gate at 382.5 ps against 371.9 ps at SS; island leaf a ``BUFx4``
       with seven stages, 568.0 ps against the mean 558.7 ps; the pin's buffer a
       ``BUFx8``, its net at 39.1 ps; port registers from -57.3 to +30.3 ps about the
       registers' mean before the port balance and from -15.7 to +26.6 ps after it;
       before repair setup -277.4 ps, hold -52.1 ps; after it setup +1.94 ps, hold
       -0.02 ps
     - 1,367 s
   * - global route and repair
     - 0 overflowed edges, wirelength 1,335,274 um; before repair setup -155.3 ps, hold
       -78.4 ps; slew repair on 2,327 nets (5,802 buffers); hold repair of 3,378
       endpoints to -7.09 ps; 5 hold cells; after repair setup -6.49 ps, hold +1.86 ps
       on placement parasitics
     - 9,304 s
   * - detailed route
     - 46,924, 11,141, 9,433, 559, 73, 18, 10, 7, 7, then 0 violations; 0 antenna
       violations; peak 36.4 GB
     - 4,456 s
   * - ECO stage
     - routed setup -71.09 ps before it; 489 cells faster for setup, 9 for slew, 11,189
       slower for leakage; setup +4.98 ps, hold +8.32 ps; one pin left over the slew
       limit; clock pins at most 59.0 ps at SS; port registers within 29.9 ps at SS
     - 1,004 s

Sign-off
--------

``signoff run`` (2,088 s)::

    SIGNOFF FAIL devonport_aud (not signed off): 27 passed; failed: electrical
    fail slew/func/SS: 1 pins over; worst u_sequencer.g_bank[0].g_channel[3].downmix_value[6]$_DFF_P_/SI 0.3632 ns (at most 0.32)

The one pin is a scan input, over the limit by 43 ps at SS, 39 ps at TT and 37 ps at FF,
and it is the pin that the ECO stage's slew swaps left over. Every other check passed:
setup +4.98 ps at SS, hold +7.50 ps at FF, clocks, IR, DRC, LVS and routing. The fix
is still to be made: a stronger driver or a buffer on that scan net in the ECO stage.

The project's steps: scan shift, four-state, gating and floorplan check PASS; power
ratios FAIL on two sinks alone::

    power full_load_uw 867.91
    power two_sinks_uw 354.88
    power idle_uw 114.20
    ratio idle_pct 13.16
    ratio two_sinks_pct 40.89

.. list-table:: Standard-cell power by class, uW (release 1.0 on run pass10, release 1.1 candidate on run pass11)
   :header-rows: 1

   * - Workload
     - Clock buffers
     - Clock gates
     - Flops
     - Logic
     - Leakage
     - Total
   * - idle, pass10
     - 97.7
     - 0.9
     - 25.2
     - 12.2
     - 49.5
     - 185.6
   * - idle, pass11
     - 52.0
     - 0.9
     - 25.3
     - 1.9
     - 34.2
     - 114.2
   * - two sinks, pass11
     - 165.1
     - 4.6
     - 91.1
     - 62.2
     - 31.9
     - 354.9
   * - full load, pass11
     - 343.8
     - 11.4
     - 234.9
     - 248.3
     - 29.6
     - 867.9

The views were written from this run by ``make views`` (views check and model
comparison passed; ``views.rst``), but the layout is not signed off, so release 1.1 is
not made.
