Tenth pass: wide leaves cut to the span, no dead leaf, hold cells at the global route
====================================================================================

Run pass10 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 50c708f
with an empty build folder (``/var/cache/devonport/pass10``), from synthesis to the
verdict in one command. It adds to run pass9's flow three changes for the two items that
pass9 left open:

- the tree stage repeats its cut of wide register leaves until none spans more than
  40 um (pass9's six clock pins over the TT limit hung on one leaf that still held five
  registers over 32 by 34 um after one cut; ``clock_tree.rst``);
- it removes every clock buffer that drives no pin, which pass9 left on one video leaf
  once the island's registers moved off it (``clock_tree.rst``);
- the global-route stage gives each hold endpoint that its repairs leave short a delay
  cell of its own, ahead of the input pin of its worst hold path that has the most setup
  slack (``flow/hold_cells.tcl``); pass9's hold miss, ``tx5_ready`` to
  ``u_sched5.tx_last``, had 77.6 ps of setup slack at SS on a path that the resizer
  left at -15.8 ps.

Run pass10a, the same command on a clean clone of commit 11a03a8, ran the hold-cell
step before the global-route stage's second slew repair. There the hold repair had
ended at +15.35 ps in its own view, so the step found nothing to do, and the slew
repair's 758 buffers then left hold at -12.38 ps. It was stopped in the detailed route,
and commit 50c708f moved the step after that repair, with a margin of 5 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - synthesis
     - 17,602 um2, as pass9
     - 35 s
   * - floorplan, grid, placement
     - utilization 55% in the flow's design area; setup +11.3 ps, hold +12.0 ps after
       placement repair
     - 334 s
   * - clock tree and repair
     - wide leaves cut in four rounds (166, 73, 21 and 15; 275 in all, pass9 158), none
       left over 40 um; ``clkbuf_leaf_17_clk_regs`` and ``clkrep_57`` removed, with no
       load; port registers from -46.2 to +24.0 ps about the registers' mean before the
       port balance and from -20.3 to +25.3 ps after it (3 chain stages out, 11 buffers
       faster, 37 stages in); before repair setup -283.9 ps, hold -47.6 ps; after it
       setup +5.50 ps, hold +9.49 ps (pass9 -17.23 ps)
     - 691 s
   * - global route and repair
     - 0 overflowed edges, wirelength 1,345,967 um; before repair setup -85.6 ps, hold
       -58.9 ps; slew repair on 2,452 nets (6,172 buffers); setup repair to -7.8 ps
       (2,327 cells resized, 2,246 of them to a faster flavour, 174 buffers); hold
       repair of 3,151 endpoints to +15.35 ps in its own view; second slew repair on 305
       nets (758 buffers); 7 hold cells in two rounds (5 endpoints short, then 2), hold
       +10.36 ps and setup -10.66 ps after them on global-route parasitics
     - 6,712 s
   * - detailed route
     - 43,860, 10,402, 9,004, 594, 38, 11, 6, 6, then 0 violations in nine rounds; 0
       antenna violations; peak 36.1 GB
     - 3,538 s
   * - ECO stage
     - see below
     - 947 s

Run pass10a's global route, on the same tree database and with the same steps up to its
hold-cell step, took 4,081 s, and its hold repair ran at about twice the rate of this
run's, so the stage time here follows the machine's load as much as the flow. Its
repair thrashed far less than pass9's (11,206 s), which spent about 100 minutes holding
one scan input at -35.7 ps.

The seven hold cells (``HB1xp67``) went ahead of pins with at least 50 ps of setup slack
at SS. The final netlist has 15 ``HB1xp67`` in all (pass9 2) and 6,682 ``HB4xp67``
(pass9 6,618), seven of them the island's delay stages.

Routed timing and the ECO stage
-------------------------------

On the extracted wires, before any swap: setup -35.09 ps (TNS -298.1), hold +1.89 ps
(flow's own view, both corners loaded). The ECO stage of commit 50c708f, unchanged since
pass9::

    eco: 7 leaves with clock pins over 56 ps of slew at SS, 7 drivers one flavour faster
    eco: clock round 0, port registers from -71.1 to +45.6 ps of the mean 575.1 at SS, 89 leaves out
    eco: clock round 4, port registers from -29.9 to +29.3 ps of the mean 577.3 at SS, 0 leaves out
    eco: 144 clock buffers swapped for the port registers
    eco: setup round 0, 31 paths, 135 cells swapped; setup 5.88 ps, hold 1.54 ps
    eco: slew round 0, 26 pins over, 10 drivers one flavour faster
    eco: 0 pins over the slew limit after the swaps
    eco: 0 clock buffers one flavour faster for hold; setup 5.88 ps, hold 1.54 ps
    eco: 11335 cells one flavour slower for leakage; setup 5.12 ps, hold 1.54 ps
    eco: clock pins at most 59.6 ps of slew at SS; port registers within 29.9 ps of the registers' mean at SS

No hold swap was needed (pass9: 4 cells and 21 clock buffers), and the clock pins end at
59.6 ps of slew at SS, against 106.7 ps on pass9. The worst setup endpoints after the
stage are the array's partial sums and the sequencer's pair counters (+5.12 to +6.58 ps);
the worst hold endpoints are scan inputs of the register file (``u_regs.drops_q``,
+1.54 ps).

Finish and sign-off
-------------------

Finish 234 s, GDS 18 s. ``signoff/pending`` was brought to the ECO stage's results
(commit b775561, the rows for ``slack`` and ``clocks`` taken out) and pulled into the
clone while the finish ran, before the sign-off step began; the flow's scripts are those
of 50c708f. ``make signoff`` then ran its steps side by side (``signoff run`` took
2,017 s)::

    SIGNOFF PASS devonport_aud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 790 s
    PASS  clocks       16 of 16 items passed, 1619 s
    PASS  electrical   13 of 13 items passed, 787 s
    PASS  routing      6 of 6 items passed, 2017 s
    PASS  drc          3 of 3 items passed, 1852 s
    PASS  lvs          7 of 7 items passed, 371 s
    PASS  ir           2 of 2 items passed, 1840 s

and the project's own steps::

    PASS four-state
    PASS check-floorplan
    PASS gating
    PASS scan-shift
    FAIL power-final
    PASS signoff-run

so ``make signoff`` ended with an error, on the power ratios alone. ``signoff run
signoff/devonport_aud.toml --release --out build/signoff_release`` in the same clone
afterwards (with the run's ``runs/signoff.csv`` in its working tree)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS devonport_aud: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures against run pass9
   :header-rows: 1

   * - Figure
     - pass9
     - pass10
   * - setup at SS, ``func``
     - +0.57 ps
     - +5.12 ps
   * - hold at FF
     - -4.19 ps (3 endpoints)
     - +1.54 ps
   * - port registers about the mean, SS / TT / FF
     - 24.6 / 33.2 / 40.8 ps
     - 28.5 / 28.8 / 35.5 ps
   * - clock-pin slew at TT
     - 104.2 ps (6 pins over 60)
     - 54.8 ps (``u_hist4.read_q``)
   * - IR drop, ``VDD``
     - 1.82%
     - 1.82% (12.7 mV)
   * - total power at TT
     - 22.66 mW
     - 22.62 mW
   * - cell area
     - 12,879 um2
     - 12,923 um2
   * - placed cells
     -
     - 83,614
   * - mutants, all / control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (the same survivors)

Power
-----

``power/power_ratios.sh`` on the final netlist with extracted parasitics (969 s)::

    power full_load_uw 936.02
    power two_sinks_uw 424.40
    power idle_uw 185.58
    ratio idle_pct 19.83
    ratio two_sinks_pct 45.34
    slvt_share_pct 0.34
    FAIL ratio idle_pct 19.83 above 15
    FAIL ratio two_sinks_pct 45.34 above 35

Against run pass9 (1,057.1 uW, 29.0% and 51.6%), the video branch's buffers above the
leaf that had lost its load now count with the video pipe (68 clock cells, 867.5 uW,
against 51 and 773.2 uW), and the idle clock buffers of the standard cells fell from
216.4 to 97.7 uW. Idle, by class: clock buffers 97.7, clock gates 0.9, flops 25.2, logic
12.2 and leakage 49.5 uW. Of the clock buffers, 66.1 uW are the shared trunk with the
always-on island's leaf (``clkbuf_island``) and its seven delay stages, and 21.6 uW the
twelve ``BUFx2`` stages between the trunk and the input gate ``u_cg_input``. Those stages
stand above the gate because its enable, launched by the FIFO's read pointer on the
sequencer branch, has 23.5 ps of setup slack at SS with them there (the tree database of
this run, placement parasitics); below the gate they would take about 210 ps from it.

Views
-----

``make views`` on this run's final files: views check 37 of 37, model comparison 1,474
arcs at each corner with none failed, self-tests failing as they should
(``views.rst``).
