Power recovery for release 1.1
==============================

Release 1.0 (run pass10) met every target but the standard-cell power ratios: idle 19.8%
and two sinks 45.3% of full load (936.0 uW), against 15% and 35%. The bench and its three
workloads are those of release 1.0, so every figure here compares with it. This record
gives the breakdowns of release 1.0's final netlist that chose the changes, the trials on
its placement that judged them, and the arithmetic that says what is left. Run pass11
(Eleventh pass run record) is the layout run with the changes.

Release 1.0 in idle
-------------------

``power/power_ratios.sh`` on run pass10's final netlist with extracted parasitics gives
185.6 uW in idle: clock buffers 97.7, clock gates 0.9, flops 25.2, logic 12.2 and leakage
49.5 uW. The clock buffers that switch in idle all lie above the branch gates.

.. list-table:: Idle clock buffers of release 1.0 above the gates
   :header-rows: 1

   * - Cells
     - Cell
     - Idle (uW)
     - Role
   * - ``clkbuf_port``
     - ``BUFx4`` SL
     - 11.6
     - the pin's buffer, 60 um of trunk east to ``clkbuf_0_clk``
   * - ``clkbuf_0_clk``, ``clkbuf_1_1__f_clk``
     - ``BUFx4``
     - 18.2
     - trunk to the engine gate, 100 um from the pin
   * - ``clkbuf_1_0__f_clk``
     - ``BUFx4``
     - 8.7
     - last stage above the input gate, 53 um from it
   * - ``delaybuf_220_clk`` to ``delaybuf_231_clk``
     - 12 ``BUFx2``
     - 21.6
     - the input gate's chain, run east and back west
   * - ``island_delaybuf_0`` to ``_6``
     - 7 ``HB4xp67``
     - 8.4
     - the island's delay stages
   * - ``clkbuf_island``
     - ``BUFx8`` SL
     - 18.4
     - the island's leaf over 14 registers spread over 23 by 60 um

Leakage in idle, by class and flavour (typical corner):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Leakage (uW)
     - Of it in L and SL cells (uW)
   * - clock buffers
     - 2,555
     - 25.7
     - 25.6
   * - logic
     - 44,153
     - 11.4
     - 5.5
   * - slew and repair buffers
     - 13,455
     - 7.1
     - 4.7
   * - flops
     - 14,290
     - 4.3
     - 0.0
   * - clock gates
     - 323
     - 0.9
     - 0.9
   * - hold buffers
     - 6,205
     - 0.3
     - 0.0

Of the clock buffers, 2,306 are ``BUFx16f`` in L (22.7 uW, about 9.8 nW each against
1.0 nW in R), and 2,008 of all clock buffers (19.5 uW) lie below the 306 register-level
gates, whose enables bind no path. The 6,205 hold buffers leak little: 5,560 serve scan
inputs alone and 450 functional paths alone, and 62% of the 14,288 scan links join flops
below different branch gates. The global-route stage's slew repair added 6,928 buffers,
which leak 1.5 uW.

Release 1.0 with two sinks
--------------------------

Two sinks draw 238.8 uW above idle against 750.4 uW at full load, 31.8% where two of
eight sinks would give 25%. The 51.2 uW that do not fall with the sinks are all cost of
the engine and sequencer branches while their gates are open: their trunk buffers, delay
stages, flops without a register gate and the gates' clock pins, 100.9 uW in two sinks
and 202.4 uW at full load, about 4.3 pJ a cycle. The rest scales at 25.2%.

.. list-table:: Gate open cycles in the measurement windows (toggle counts, two a cycle)
   :header-rows: 1

   * - Gate
     - Full load
     - Two sinks
     - Ratio
   * - ``u_cg_engine``
     - 31,852
     - 16,012
     - 50.3%
   * - ``u_cg_seq``
     - 31,520
     - 15,680
     - 49.7%
   * - units 0 and 1, each
     - 26,752
     - 11,488
     - 43%
   * - units 2 and 3, each
     - 25,216
     - 4,992
     - 20%
   * - units 4 and 5, each
     - 7,936
     - 0
     - 0%

The sequencer gate stays open for about 42 cycles of every frame whatever the sink count
(the load, the drains, the history write, the items and the wait for ``frame_done``, and
the frames' stamping while ``input_busy``), 35.0 uW with two sinks, and the decimation of
a sink's four jobs runs one after another on its single-port history, 192 cycles an
output frame with two sinks against 310 with eight, 39.5 uW. The engine branch opens
whenever the sequencer's does, since the sequencer and unit gates hang below it. Its 65
trunk buffers, 46 ``BUFx16f`` delay stages and 430 flops without a register gate cost
44.7 uW with two sinks. Yosys's clock gating leaves 574 flops on the two branches
ungated, those whose synchronous reset overrides their enable. The FIFO reads are not a
cause (3.5 uW), and no pass runs for a sink group. The scan inputs that video registers
drove in the serpentine, with their hold buffers, drew 10.6 uW in every workload. These
figures come from the per-cell power of the final netlist and the activity files, not
from a new run.

Arithmetic
----------

A saving that every workload shares lowers full load too. With savings x in idle, y with
two sinks and z at full load, idle meets its target when 185.6 - x <= 0.15 (936.0 - z)
and two sinks when 424.4 - y <= 0.35 (936.0 - z). A saving S in all three alone needs
S >= 53.2 uW for idle, and a saving in two sinks moves that ratio only where it is more
than 45.3% of the saving at full load, which savings that follow the open cycles
(about 50%) hardly are.

Trials on release 1.0's placement
---------------------------------

Each trial ran the tree stage of a working copy on run pass10's placed database and then
``power/power_ratios.sh --jobs 4`` on its tree database (placement parasitics, typical
corner). Placement parasitics read the clock wires low, so these figures lie below the
final netlist's (release 1.0: idle 146.0 uW here against 185.6 uW once routed), and they
judge the changes against each other, not against the targets. Setup is at SS and hold
at FF at the end of the tree stage. Trials r11a and r11b read release 1.0's SDC, the
others the macro derates per corner, and r11g also the macros' derated checks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Full load (uW)
     - Two sinks (uW)
     - Idle (uW)
     - Idle ratio
     - Two-sink ratio
     - Setup, hold (ps)
   * - base
     - release 1.0's own tree database
     - 813.9
     - 356.8
     - 146.0
     - 17.9%
     - 43.8%
     - +5.50, +9.49
   * - r11a
     - engine gate beside the pin's buffer, the input chain fed from it beside its gate
       in ``HB4xp67`` stages set by the branch balance, island gathered
     - 810.1
     - 350.0
     - 136.0
     - 16.8%
     - 43.2%
     - -97.6, +9.49
   * - r11b
     - r11a with the island left early, without stages
     - 839.0
     - 379.1
     - 165.2
     - 19.7%
     - 45.2%
     - -99.9, +9.49
   * - r11c
     - r11a with the input chain in ``BUFx2``
     - 813.4
     - 354.3
     - 141.9
     - 17.4%
     - 43.6%
     - +2.64, -10.72
   * - r11d
     - release 1.0's tree with the island gathered
     - 811.9
     - 354.9
     - 144.1
     - 17.7%
     - 43.7%
     - +5.58, +9.49
   * - r11e
     - r11c with regular-threshold buffers below the register-level gates
     - 797.1
     - 339.1
     - 126.7
     - 15.9%
     - 42.5%
     - +3.96, +6.92
   * - r11f
     - r11e with the input chain rebuilt in ``HB4xp67`` once balanced
     - 784.6
     - 326.6
     - 114.2
     - 14.6%
     - 41.6%
     - -14.15, +9.94
   * - r11g
     - r11f with the tree's delay stages held against the repairs, the port's buffer
       sized again after the island's stages and the macros' checks derated (the flow
       of run pass11)
     - 784.9
     - 326.9
     - 114.6
     - 14.6%
     - 41.7%
     - +3.96, +5.07

Moving the engine gate beside the pin's buffer (r11c against r11d) takes the trunk's
buffers up to the engine gate out of idle, and the long wire that they drove now lies
below the gate (the idle root 28.1 to 22.8 uW here). The enable keeps its slack, since
the gate's clock comes about 92 ps earlier and the wire on the enable about 96 ps
shorter (+27.9 ps at SS against +28.3 ps on release 1.0's tree). Gathering the island's
14 registers at their centre lets their leaf be a ``BUFx4`` (3.4 uW in idle here against
8.1 uW for the ``BUFx8``).

Left early, without stages (r11b), the island stood 430 ps before the mean at SS. The
reset synchronizer's first stage takes ``rst_n`` and is among the registers that the
port balance holds to the mean, which therefore put the island's leaf behind 14
``BUFx4`` stages of its own, 37 uW in idle against 8 uW for the seven ``HB4xp67``, and the
island keeps its stages.

The input gate's chain in ``HB4xp67`` set by the branch balance alone (r11a) overshot:
the balance measures a stage by its own delay and the coarse stages left the input
registers 62 ps before the mean. The timing repair then sized three of the stages up to
``BUFx4`` and gave them SL, and the input gate's enable ended at -95 ps. In r11f the
balance sets a ``BUFx2`` chain first, and the flow then swaps its stages to ``HB4xp67``
from the top, taking out ``BUFx2`` stages while the gate stands more than half a stage
later than before: 14 ``BUFx2`` became 4 ``HB4xp67`` and one ``BUFx2``, with the gate at
379.0 ps against 373.1 ps at SS. The repair's flavour swaps then took the four stages to
SL and the input branch about 60 ps earlier, which left the extractor's registers 77 ps
before where r11e had them and setup at -14.15 ps. The flow now marks every delay stage
of the tree as not to be touched while the tree and global-route stages repair timing
(r11g).

Regular-threshold buffers below the 306 register-level gates (r11e against r11c) took
idle leakage from 56.6 to 40.0 uW and raised the hold endpoints before the tree stage's
repair from 3,468 to 3,937 (design review DR-34). Two sinks barely move in any trial:
the changes save in every workload alike, and the engine and sequencer branches, whose
cost with two sinks is half of full load's, are untouched.
