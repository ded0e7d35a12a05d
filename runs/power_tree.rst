Clock-tree power trials
=======================

Each trial ran the clock-tree stage of a working copy on a placed database of the main
line at fb85979 (the clean clone of run pass6), and then ``power/power_ratios.sh --jobs 4``
on the tree database (placement parasitics, typical corner, zero-delay activity of the
bench's three workloads). The figures are standard cells with the video pipe left out,
in uW. The base is run pass6's own tree database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Full load
     - Two sinks
     - Idle
     - Idle against full load
     - Two sinks against full load
   * - base
     - fb85979
     - 999.3
     - 622.5
     - 328.5
     - 32.9%
     - 62.3%
   * - island
     - the always-on registers on a leaf of their own
     - 872.2
     - 495.4
     - 201.5
     - 23.1%
     - 56.8%
   * - island, root, scan tails
     - also the buffers above the branch gates at the smallest size within the slew
       limit, and no scan chain ending on a video register (placement run again for the
       chains)
     - 827.3
     - 450.3
     - 156.7
     - 18.9%
     - 54.4%
   * - island from the port
     - also the island's leaf fed from the port's buffer, with seven ``HB4xp67`` delay
       stages of its own, so that the video branch's chain serves the video pipe alone
     - 810.5
     - 433.6
     - 139.9
     - 17.3%
     - 53.5%

The third row is commit d3fc568, the state of run pass7; the fourth is in the flow after
it and has not been through a layout.

Island
------

On the base tree the 14 always-on registers (the reset synchronizer, the two enable
registers of the top, the request synchronizer and the late flags of the register
file) hung on four leaves of the video pipe's tree, so that the tree's trunk, from the
delay chain at the pin to the leaves in the band's west end, counted as shared clock
and not as the video pipe's: 191.5 uW in 18 buffers of the ungated root (``clk tree``)
in every workload. The trial's stage log::

   cts: 14 island registers on a leaf of their own from delaybuf_251_clk, 4 delay stages, 512.9 ps against the mean 504.6 (536.1 before)

The ungated root then drew 54.8 uW in 11 buffers, and the shared clock 99.5 uW in all
against 235.9.

Scan tails
----------

In the island trial, 22.2 uW of idle power lay in three buffers of the video unit that
switch in every cycle: ``load_slew15138``, ``wire15133`` and ``_002916__port_buffer``,
between ``u_video.stage3_q[200]`` and the port ``scan_out[14]``. That register ended
chain 14, so its output, which follows the pixels, drove the scan-out port's buffers
in every workload. With the chains' last register taken among the others, the video
unit's logic outside the pipe drew 0.0 uW.

Root buffers
------------

The four buffers above the branch gates, ``BUFx16f`` from the tree builder, drew 10.1,
10.1, 9.7 and 9.7 uW in idle. Each became a ``BUFx4`` within the slew limit at SS, and
the ungated root drew 30.6 uW. The registers' mean arrival at SS rose from 504.6 to
556.6 ps, and the branch offsets fell (video +16.7 ps from the mean against +31.2).

Idle after the three changes
----------------------------

.. code-block:: text

   breakdown idle uW by unit and class
                               clock_buffer    clock_gate          flop         logic       leakage         total
     clock_shared                      74.6           0.8           0.0           0.0           2.2          77.7
     u_sequencer                        0.0           0.0           0.1           2.3          14.4          16.7
     u_regs                             0.0           0.0          14.2           0.0           1.4          15.6
     u_mac_array                        0.0           0.0           0.2           0.4          10.4          11.0
     u_reg_port                         4.7           0.0           4.8           0.0           0.1           9.7
     u_assembler                        0.0           0.0           0.1           0.1           8.2           8.4
     standard cells                    79.3           0.9          25.4           3.0          48.0         156.7
   clock cells idle uW by branch, outside the video pipe
     clk delay                         24.0          39.3
     clk tree                          11.0          30.6

Idle at 15% of this full load is 124.1 uW. What remains above it is the delay stages
on the ungated root (39.3 uW in 24 stages: the chain ahead of the input gate and the
part of the video branch's chain that the island shares), leakage (48.0 uW, 21.9 uW of
it in the 2,296 low-threshold clock buffers) and the island's and register port's
flops (25.4 uW).

Two sinks
---------

Clock edges of the gated branches in the activity files of the third row (two a cycle;
the full-load and two-sink windows are 667,351 and 667,271 ns long):

.. list-table::
   :header-rows: 1

   * - Net
     - Full load
     - Two sinks
   * - ``clk_engine``
     - 63,704
     - 56,600
   * - ``clk_seq``
     - 63,040
     - 55,936
   * - ``clk_unit[0]``
     - 53,504
     - 31,168
   * - ``clk_unit[4]``
     - 15,872
     - 0

The units follow the work, but the sequencer's gate, and the engine gate above it, are
open in 89% of the cycles with two sinks that they are at full load, and their trees
(the sequencer's 939 clock buffers drew 67.5 uW with two sinks) with them. The two-sink
ratio cannot reach 35% while the sequencer's work hardly shrinks with the number of
enabled sinks.

Trials that failed
------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the third row
     - Result at the clock-tree stage
   * - rvt-hb2
     - regular-threshold clock buffers, ``HB2xp67`` regular-threshold delay stages
     - video branch +150.6 ps and island +158.9 ps from the mean after the branch
       balance; the island's source was already late (0 stages, 731.6 ps against a
       mean of 663.9)
   * - hb1
     - ``HB1xp67`` low-threshold delay stages
     - video branch +87.0 ps and island +94.5 ps from the mean after the branch balance
   * - rvt
     - regular-threshold clock buffers and delay stages
     - branches balanced (video +30.1 ps), mean 654.1 ps at SS against 556.6; setup
       -49.4 ps after repair at ``u_cg_input.u_icg/ENA``, and three gate enables among
       the next four endpoints, since the registers that drive the enables moved later
       with the mean while the gates did not

The delay cells overshoot because the branch balance only removes stages, one at a
time, where every branch behind a stage stands above the mean by half of it; with
stages of 40 to 60 ps it left the ungated branches far above the mean. A chain of
slower cells needs a balance that adds stages too. A regular-threshold tree needs the
branch gates' enables to gain the time that its extra insertion takes from them.

Leakage
-------

``repair_timing -recover_power 100`` on the third row's database resized 3,530 cells and
cut the combinational cells' leakage at SS from 128 to 105 uW, with the worst setup
slack unchanged (-2.9 ps) and the total from -3.7 to -51.1 ps; at TT that is a few uW.
It is not in the flow. A script of the project's own that gave low-threshold data cells
the regular threshold one at a time, where their output kept its slack, ended with
-737.5 ps of worst setup and was dropped without finding why.

Not run
-------

None of the trials was routed. The ratios at the final netlist come from run pass7.
