Fourteenth pass: the reset folded into the enable
=================================================

Run pass14 was ``make signoff SIGNOFF_ARGS=--record`` in a clone of commit b909540
(``/work/t6``) with an empty build folder (``/var/cache/devonport/t6``), whose tree stage
was trial r14a (``power_two_sinks.rst``). Against release 1.1's flow it changes two
things: synthesis folds a synchronous reset that overrides an enable into the enable, so
that 507 of those 860 flops take register-level gates, and the ECO stage aims its slew
swaps at 312 ps and runs them again after the hold swaps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - synthesis to the tree stage
     - 66,406 cells after synthesis, 375 clock gates; after the tree stage's repair setup
       +1.03 ps at SS and hold +10.39 ps at FF
     - 52 s to 914 s a stage
   * - global route
     - setup -124.51 ps and hold -26.10 ps before repair (run pass11: -155.25 and
       -78.37), -8.42 and -0.75 ps at the end on placement parasitics; 4 hold cells
     - 6,347 s (run pass11: 9,304 s)
   * - detailed route
     - 69 detoured nets given direct guides, 5 nets over 260 ps taken up to M6 and M7;
       42,454, 8,987, 8,024, 399, 17, 6, 6, then 0 violations; 0 antenna violations;
       peak 37.3 GB
     - 2,599 s
   * - ECO stage
     - routed setup -65.41 ps before it (total -1,796 ps); 59 clock buffers for the port
       registers, 377 cells one flavour faster for setup, 17 for slew, 10,646 one flavour
       slower for leakage; setup +2.31 ps, hold +6.72 ps; one pin over 312 ps of slew at
       the end, at 320.39 ps
     - 624 s
   * - finish and GDS
     - 0 antenna violations
     - 168 s and 12 s

Sign-off
--------

::

    SIGNOFF FAIL devonport_aud (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failure is the slew at a scan input at SS::

    u_mac_array.g_unit[5].u_unit.pre_second_operand[9]$_DFF_P_/SI    0.320000    0.320387   -0.000387 (VIOLATED)

Its net, ``_007485_``, is the scan link from
``u_sequencer.g_bank[7].g_channel[6].decimation_value[17]``, an ``SDFHx1`` already in SL,
to a flop 48 um south, with an ``AND2x2`` 2 um from the driver as its other load. It read
448.2 ps on the global route's parasitics, and taking it up to M6 and M7 brought it to
320.39 ps once routed; the ECO stage's swaps could do no more, since the driver was at
its fastest flavour and the loads' regular-threshold pins have the least capacitance.
The detailed-route stage now buffers such nets (commit 0d6ea8f, run pass15).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run pass14
     - Run pass13 (release 1.1)
   * - setup at SS, TT and FF, ``func``
     - +2.31, +128.8 and +190.2 ps
     - +6.16, +122.3 and +185.0 ps
   * - hold at FF, SS and TT
     - +6.72, +22.0 and +11.9 ps
     - +4.50, +8.3 and +12.2 ps
   * - setup at SS, ``shift``
     - +1,204.1 ps
     - +1,212.7 ps
   * - port registers from the mean, worst corner
     - 28.4 ps (at most 44.45)
     - 31.2 ps
   * - IR drop, VDD
     - 1.82% (12.74 mV) at 22.54 mW
     - 1.82% at 22.52 mW
   * - DRC markers judged, stock-rule markers
     - 0, 52,756
     - 0, 54,844
   * - wire length
     - 1,200,812 um
     - 1,222,665 um

Project steps: scan shift (16 chains, 17,760 bits, no mismatch), four-state, gating and
the floorplan check PASS; power ratios FAIL on two sinks alone::

    power full_load_uw 850.18
    power two_sinks_uw 345.79
    power idle_uw 112.05
    ratio idle_pct 13.18
    ratio two_sinks_pct 40.67
    slvt_share_pct 0.47
    FAIL ratio two_sinks_pct 40.67 above 35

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
   * - full load, pass13
     - 343.6
     - 11.4
     - 234.9
     - 247.5
     - 29.5
     - 866.8
   * - full load, pass14
     - 348.3
     - 12.2
     - 215.1
     - 243.6
     - 31.0
     - 850.2
   * - two sinks, pass13
     - 165.0
     - 4.6
     - 91.1
     - 62.0
     - 31.8
     - 354.5 (40.90%)
   * - two sinks, pass14
     - 166.4
     - 4.9
     - 78.7
     - 62.5
     - 33.3
     - 345.8 (40.67%)
   * - idle, pass13
     - 52.0
     - 0.9
     - 25.2
     - 1.9
     - 34.1
     - 114.1 (13.16%)
   * - idle, pass14
     - 52.4
     - 0.9
     - 21.2
     - 2.2
     - 35.4
     - 112.1 (13.18%)

The flops saved what the tree stage showed (19.8 uW at full load, 12.4 uW with two sinks,
4.0 uW in idle), but the routed clock buffers and the leakage rose by 1 to 6 uW in each
workload, so two sinks fell by 0.23 points and idle stayed where it was, since full load
fell too. Above the sequencer and engine branches' register-level gates
(``tools/branch_trees.py``), the buffers drew 42.42 and 36.49 uW with two sinks and the
flops that they clock without a gate 7.43 and 9.84 uW (run pass13: 42.76, 37.32, 12.70
and 12.99 uW).

The hand-off views were written from this run (``make views``) but not kept, since the
run is not signed off.
