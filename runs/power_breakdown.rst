Power breakdown of the second pass
==================================

The final database and SPEF of run second-pass were taken through
``power/power_ratios.sh`` of commit e00073c, which leaves the video pipe out of the
ratios and writes the power of every cell by unit and class. Power is at the typical
corner, from zero-delay activity of the three bench workloads on the final netlist, with
the extracted wires. The run took 932 s on 4 cores::

    power/power_ratios.sh --jobs 4 --spef build/second_pass/6_final.spef \
      build/second_pass/6_final.odb build/power_second_pass

.. code-block:: text

   power full_load_uw 1345.44
   power two_sinks_uw 1082.13
   power idle_uw 713.85
   ratio idle_pct 53.06
   ratio two_sinks_pct 80.43
   video_pipe full_load_uw 3879.37 (video_flop 624 cells 1457.87 uW, video_clock_buffer 33 cells 370.00 uW, video_repeater 2083 cells 2051.50 uW)
   video_pipe idle_uw 3882.79 (video_flop 624 cells 1458.68 uW, video_clock_buffer 33 cells 370.00 uW, video_repeater 2083 cells 2054.11 uW)
   macros full_load_uw 2814.99 (11 macros)
   total full_load_uw 8039.80
   FAIL ratio idle_pct 53.06 above 15
   FAIL ratio two_sinks_pct 80.43 above 35

The figures are those of run second-pass itself (3,397 uW, 81.5% and 92.3% with the
2,083 bus buffers counted), less the bus buffers. The video pipe draws 3.88 mW in every
workload, 1.68 mW of it switching in the bus buffers.

Breakdown
---------

A cell's unit is the top-level instance in its name. A cell that synthesis or the flow
named (logic, repeaters, hold buffers) takes the unit of most of its loads, or of its
drivers where it drives only ports. A clock buffer takes the unit of every flop below
it, or ``clock_shared`` when they lie in more than one unit. Figures are in uW, from
``build/power_second_pass/power_breakdown.txt``.

.. list-table:: Idle
   :header-rows: 1

   * - Unit
     - Clock buffers
     - Clock gates
     - Flops
     - Logic
     - Leakage
     - Total
   * - shared clock tree
     - 527.1
     - 0.8
     - 0
     - 0
     - 2.0
     - 529.9
   * - ``u_extractor``
     - 0
     - 0
     - 18.2
     - 69.2
     - 0.3
     - 87.8
   * - ``u_reg_port``
     - 10.1
     - 0.2
     - 10.5
     - 0
     - 0.1
     - 20.9
   * - ``u_regs``
     - 0
     - 0
     - 14.2
     - 0.4
     - 1.1
     - 15.7
   * - ``u_sequencer``, ``u_mac_array``, ``u_assembler``, schedulers
     - 0
     - 0
     - 0.4
     - 0.9
     - 49.0
     - 51.1
   * - other units
     - 0
     - 0
     - 5.8
     - 0
     - 2.6
     - 8.4
   * - standard cells
     - 537.2
     - 1.1
     - 49.3
     - 70.8
     - 55.4
     - 713.9

.. list-table:: Two sinks (0 and 5)
   :header-rows: 1

   * - Unit
     - Clock buffers
     - Clock gates
     - Flops
     - Logic
     - Leakage
     - Total
   * - shared clock tree
     - 566.9
     - 1.5
     - 0
     - 0
     - 2.0
     - 570.4
   * - ``u_mac_array``
     - 60.0
     - 2.8
     - 70.6
     - 54.7
     - 9.1
     - 197.2
   * - ``u_sequencer``
     - 43.6
     - 2.9
     - 30.7
     - 21.0
     - 13.2
     - 111.4
   * - ``u_extractor``
     - 0.1
     - 0
     - 18.6
     - 69.4
     - 0.3
     - 88.4
   * - ``u_assembler``
     - 10.3
     - 0.1
     - 11.8
     - 8.1
     - 11.3
     - 41.5
   * - ``u_regs``
     - 6.1
     - 0.3
     - 19.2
     - 0.5
     - 1.1
     - 27.1
   * - ``u_reg_port``
     - 10.1
     - 0.2
     - 10.5
     - 0
     - 0.1
     - 20.9
   * - schedulers
     - 0
     - 0
     - 0.2
     - 0.7
     - 11.1
     - 12.0
   * - other units
     - 0.1
     - 0
     - 8.3
     - 2.1
     - 2.4
     - 13.1
   * - standard cells
     - 697.2
     - 7.8
     - 169.8
     - 156.5
     - 50.7
     - 1,082.1

At full load the standard cells draw 1,345.4 uW: the shared clock tree 576.2, the MAC
array 398.4, the sequencer 145.3, the extractor 88.6, the assembler 54.9 and the rest
82.0.

The clock cells outside the video pipe, by the gate or clock port above them, the same
in every workload where the branch is ungated:

.. code-block:: text

   clock cells two_sinks uW by branch, outside the video pipe
                                      cells         total
     clk delay                         42.0         336.6
     clk tree                          15.0         186.7
     u_cg_seq tree                    835.0          55.3
     u_cg_engine delay                 66.0          22.8
     u_cg_engine tree                 179.0          20.6
     g_cg_unit[1] tree                 67.0          15.4
     g_cg_unit[0] tree                 67.0          15.3
     u_cg_seq delay                    32.0          13.8
     reg_clk tree                      14.0          13.3
     g_cg_unit[3] tree                 67.0          12.3
     g_cg_unit[2] tree                 67.0          11.6

Clock edges of the gated branches in the measurement windows (toggles of the gated
clock nets in the activity files, two a cycle; each window is 750,676 cycles at full
load and two sinks, and 30,000 in idle):

.. list-table::
   :header-rows: 1

   * - Net
     - Full load
     - Two sinks
     - Idle
   * - ``clk_engine``
     - 63,384
     - 56,280
     - 0
   * - ``clk_seq``
     - 62,720
     - 55,616
     - 0
   * - ``clk_unit[0]``, ``[1]``
     - 53,184
     - 47,232
     - 0
   * - ``clk_unit[2]``, ``[3]``
     - 50,112
     - 34,304
     - 0
   * - ``clk_unit[4]``, ``[5]``
     - 15,808
     - 0
     - 0
   * - ``clk_sink[0]``, ``[5]``
     - 1,408
     - 1,152
     - 0

Causes
------

Delay chains on the ungated root. The tree builder balanced the video branch and the
input branch against the deep engine branch with chains of ``BUFx12f`` delay buffers,
and both chains stand above any gate. The clock-tree log of run second-pass:

.. code-block:: text

   [INFO CTS-0036]  inserted 292 delay buffers
   cts: video branch 57.4 ps above the mean, 3 of 27 delay buffers removed
   cts: u_cg_input.u_icg branch 56.3 ps above the mean, 3 of 21 delay buffers removed

The 24 buffers left of the video branch's chain also clock the always-on island
(``u_regs``, ``u_rst_sync`` and the two enable registers of the top), so they are not
the video pipe's own branch and count in the ratios: 196.1 uW. The 18 left of the input
branch's chain stand between the root and ``u_cg_input``: 140.6 uW. With 13 root
buffers (149.7 uW for the trunk that the video branch shares with the island, 11.2 uW
ahead of the input gate, 24.7 uW ahead of the engine gate) and the two root gates, the
ungated root outside the video pipe draws 523 uW in every workload, 39% of full load
and 73% of idle. The cure is in ``flow/cts.tcl``: the island on a small branch of its
own, apart from the video branch, and the input branch's delay below its gate. This
record leaves it to the flow. The 244 delay buffers below the gates cost 46.3 uW with
two sinks, since their branches are mostly closed, and the 835 buffers below
``u_cg_seq`` 55.3 uW.

Downmix over every lane. With sinks 0 and 5 enabled, units 2 and 3 took 34,304 clock
edges in the two-sink window, although no enabled sink uses their lanes (sinks 2, 3, 6
and 7), and units 0 and 1 ran in both groups' passes, where each is needed in one. The
sequencer issued every downmix word to units 0 to 3. Units 2 and 3 drew 52.4 uW between
them in their flops, gates and clock buffers, and the array 197.2 uW in all (its logic
cells carry no unit in their names, so they count for the array as a whole). The fix
issues the word only to the lanes of the group's enabled sinks. Both groups still run
with a sink in each, which the two-sink workload keeps on purpose (the specification,
Power and IR budget).

Gate hierarchy. Every gate lies below its parent in the netlist: ``u_cg_input`` and
``u_cg_engine`` on the root, ``u_cg_seq``, the six unit gates and the eight sink gates
on ``u_cg_engine``, and each of the 280 register gates below the gate of its own unit
(140 on ``u_cg_seq``, 10 on each unit gate, 5 on each sink gate, 22 on ``u_cg_engine``
for the register file, the coefficient memory and the assembler, 17 on ``u_cg_input``
and one on ``reg_clk`` for the register port). No flop of a gated unit hangs on the root.
The 14 flops on the root are the always-on island and the reset synchronizer.

Units clocked in idle. No gated branch toggles in idle. The root clocks the always-on
island (14 flops, 20 uW with ``top`` and ``u_rst_sync``), and ``reg_clk`` runs the
register port. The register port's 45 field flops load in every ``reg_clk`` cycle while
no access is in progress, so their register gate is always open: 51 cells and 11.7 uW
in every workload. The fix loads them only while ``reg_req`` is high.

Extractor input in idle. The bench drives random ``rx_data`` and ``rx_last`` in every
cycle that ``rx_valid`` is low, so the extractor's 66 input buffers and 182 hold buffers
switch in idle, and its flops see their inputs change with the clock gated: 87.8 uW,
12% of idle. The specification now holds those inputs while ``rx_valid`` is low in
every workload. A run of the same netlist with the bench holding them in idle gave
626.5 uW (46.6% of full load), the extractor at 0.3 uW and every other unit as above.
At full load the extractor draws 88.6 uW, nearly all of it between packets, so with the
inputs held there too full load would be about 1,258 uW and idle 49.8%.

Pairs of sinks
--------------

The two-sink workload was run for four pairs on the same netlist, with the bench's sink
mask changed in a copy outside the repository, and through ``power/report_power.tcl``:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Groups
     - Standard cells (uW)
     - Against full load
   * - 0 and 1
     - 0 (north)
     - 967.9
     - 71.9%
   * - 4 and 5
     - 1 (south)
     - 965.2
     - 71.7%
   * - 0 and 4
     - both, one lane
     - 1,083.9
     - 80.6%
   * - 0 and 5
     - both, two lanes (the bench's)
     - 1,082.1
     - 80.4%

A sink in each group costs about 115 uW more, from the second downmix pass (MAC array
198 against 139 uW, sequencer 111 against 80 uW). The edge and the lanes change less
than 3 uW.

Fixes in the RTL
----------------

Two fixes followed, each kept to behaviour at the ports.

- The sequencer issues a downmix word only to the units whose sinks are enabled in the
  group (``aud_sequencer.sv``), and takes the downmix results from any of units 0 to 3
  rather than from unit 0. With sinks 0 and 5, units 2 and 3 stay closed and units 0 and
  1 run one pass each, about 60,000 unit clock edges in place of 163,072.
- The register port's field flops load only while ``reg_req`` is high
  (``aud_reg_port.sv``), so their register gate stays closed between accesses.

On merge 1bc4f01 (the main line at 859112c with these commits) ``make bench`` passed 16
of 16 items, ``make coverage`` reached 100% of lines and 99.8% of branches, ``make
gating`` passed every rule, and ``make mutants`` caught 27 of 30 and 18 of 20, with the
same five survivors as before.

Their savings were measured on two clock-tree databases built from that merge in
separate clones, one with the two RTL files of 859112c and one with the fixes, each
with ``make cts`` and then ``power/power_ratios.sh --jobs 4 build/flow/4_cts.odb
build/power_cts`` (placement parasitics, 913 s and 945 s). The layouts differ, so a unit
that the fixes do not touch moves by up to 4 uW.

.. list-table::
   :header-rows: 1

   * - Figure (uW)
     - Without the fixes
     - With the fixes
   * - full load
     - 1,206.8
     - 1,189.3
   * - two sinks
     - 956.5 (79.3%)
     - 837.0 (70.4%)
   * - idle
     - 599.5 (49.7%)
     - 579.3 (48.7%)
   * - ``u_mac_array``, two sinks
     - 196.9
     - 104.3
   * - ``u_sequencer``, two sinks
     - 89.7
     - 83.1
   * - ``u_reg_port``, every workload
     - 18.9
     - 8.7

The downmix fix saves 92.6 uW in the array and 6.6 uW in the sequencer with two sinks,
and nothing at full load or in idle. The register port fix saves 10.2 uW in every
workload.

Main line with the new tree
---------------------------

The main line at 5559375, whose clock-tree stage builds its delay stages of ``BUFx2``
and cuts the shared ones first, was merged with this branch at 019326b in a separate
clone and run the same way, through ``make cts`` and ``power/power_ratios.sh --jobs 4
build/flow/4_cts.odb build/power_cts`` (900 s). Commit 019326b gives the ``ICGx4``
gates of that tree the clock gate model, without which the script stopped.

.. code-block:: text

   power full_load_uw 1072.67
   power two_sinks_uw 701.58
   power idle_uw 411.84
   ratio idle_pct 38.39
   ratio two_sinks_pct 65.41

The ungated delay stages fall to 26 cells and 41.2 uW. The root outside the video pipe
still draws 252 uW in idle, 170.4 uW of it in 14 ``BUFx16f`` and ``BUFx12f`` buffers
whose loads are the video branch and the always-on island together, and 20.6 uW in the
13 delay stages that the two also share. The island is 14 flops, so a branch of its own
would leave those buffers to the video pipe. The extractor draws 69.3 uW in idle from
the bench's random ``rx_data``.

Ratios before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - State
     - Full load (uW)
     - Two sinks
     - Idle
   * - run second-pass, bus buffers counted
     - 3,397
     - 92.3%
     - 81.5%
   * - video pipe left out (commit e00073c, this run)
     - 1,345
     - 80.4%
     - 53.1%
   * - the bench holding ``rx_data`` in idle (measured)
     - 1,345
     - 80.4%
     - 46.6%
   * - the bench holding ``rx_data`` in every workload (estimate)
     - 1,258
     - 79%
     - 49.8%
   * - and both RTL fixes (estimate from the savings above)
     - 1,248
     - 71%
     - 49.4%
   * - main line 5559375 with the RTL fixes and the new tree, clock-tree database
       (measured)
     - 1,073
     - 65.4%
     - 38.4%

Run pass4
---------

``power/power_ratios.sh`` of commit 8daed99, whose bench holds ``rx_data`` and
``rx_last`` between beats in the three workloads, ran on the final netlist of run pass4
(``6_final.odb`` sha256 621f5bdb, RTL of commit 859112c, before both RTL fixes, second
pass's tree) with its extracted parasitics::

    power full_load_uw 1278.48
    power two_sinks_uw 1007.69
    power idle_uw 605.44
    ratio idle_pct 47.36
    ratio two_sinks_pct 78.82
    slvt_share_pct 0.75
    video_pipe full_load_uw 3794.89 (video_flop 624 cells 1455.64 uW, video_clock_buffer 34 cells 399.44 uW, video_repeater 1880 cells 1939.82 uW)

Not run
-------

The RTL fixes were measured on clock-tree databases with placement parasitics, not on
a routed layout, and the clock-tree change for the always-on island is not made. The ratios were measured at the
typical corner only, from zero-delay activity, and the macro figures rest on
typical-only views.
