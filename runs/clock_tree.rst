Clock tree trials
=================

Each trial ran ``flow/cts.tcl`` alone (4 threads) on the placed database of the third
pass, built from commit 94c0d84 (13,967 ``clk`` registers, 297 clock gates, eleven
macros). The tree of that pass, from the script of commit 94c0d84, is the baseline. Every
trial was measured on its ``4_cts.odb`` with placement parasitics, in one session for
each corner (SS, FF and TT), with the SDC read as in functional mode and ``scan_en``
held low. The figures are therefore estimates before routing, not sign-off figures.
Trial t14 is the tree of commit 0613f6d, and t15 repeated it from that commit with the
same figures. Trial t10, the tree of commit 350374a, was repeated as t12, also with the
same figures.

The measurement takes the arrival at each register clock pin as the midpoint of its
early and late arrival at the corner, and the mean over all ``clk`` registers. Port
registers are all registers that a port reaches through logic (1,456, a superset of
sign-off's 1,078), with the limit at 44 ps. Slew is read at every pin of the tree:
buffer, gate and register clock pins and the macro clock pins. Hold buffers are the
``hold*`` instances that the stage adds, counted in the database, because the repair's
own log line (RSZ-0032) counts fewer (6 on the baseline, 237 on t10).

Trials
------

.. list-table:: Settings of each trial (each adds to the one before unless stated)
   :header-rows: 1

   * - Trial
     - Settings
   * - baseline
     - stock script: ``ICGx1`` LVT gates placed beside the port, buffers up to
       ``BUFx12f``, each macro clock pin on the nearest leaf of its gate's tree, the
       video and input chains cut to the mean
   * - t1
     - named branch gates ``ICGx4``, buffers up to ``BUFx16f``, root gates placed at the
       centre of their loads, chains above every gate of ``BUFx2``, a ``BUFx8`` for each
       macro pin midway to the net nearest the mean
   * - t2
     - macro buffer at the pin, one macro to a net, wire estimate growing with the
       square of the length
   * - t3
     - t2 with the root gates beside the port; stopped, since it built the same tree as
       t2
   * - t4
     - a second pass that moves each macro pin by its own estimate error;
       ``configure_cts_characterization -max_slew 60e-12``
   * - t5
     - ``-distance_between_buffers 50`` in place of the characterization limit; chain
       stages cut for each group of registers behind one gate, only where the stage
       serves that group alone
   * - t6
     - no buffer distance; repeaters every 40 um towards load clusters of nets over
       55 ps at SS; chain stages cut wherever all groups behind them stand above the
       mean, stages that serve fewest groups first
   * - t7
     - stages that serve most groups first, two rounds; a root buffer at the pin
   * - t8
     - t7 without repeaters
   * - t9
     - repeaters spaced evenly short of the cluster, two rounds
   * - t10
     - every cluster of a repaired net takes as many repeaters as its farthest one
       (commit 350374a)
   * - t11
     - t10 with the macro buffer midway between its source and the pin
   * - t12
     - t10 again, from commit 350374a
   * - t13
     - t10 with two buffers for each macro pin, one midway and one beside the pin
   * - t14
     - register-level gates whose output is over 55 ps at SS take ``ICGx4``
       (commit 0613f6d)

.. list-table:: Figures (ps; register insertion as least to most, with the mean)
   :header-rows: 1

   * - Trial
     - Insertion SS
     - Insertion FF
     - Macro pins SS
     - Port registers from the mean, SS / FF / TT (beyond 44 ps)
     - Slew at TT, worst (pins over 60)
     - Slew at SS, worst (pins over 60)
     - Delay buffers above every gate
     - Setup WNS SS
     - Hold WNS FF
     - Hold buffers added
   * - baseline
     - 486 to 647 (541)
     - 275 to 392 (313)
     - 460 to 707
     - -38 / +34, -25 / +32, -30 / +32 (0)
     - 145 (68)
     - 156 (204)
     - 38
     - -30.4
     - -96.8
     - 4,562
   * - t1
     - 435 to 550 (479)
     - 262 to 347 (290)
     - 478 to 550
     - -41 / +52 (2 at SS), -24 / +31, -29 / +38
     - 165 (102)
     - 171 (133)
     - 23
     - -0.8
     - -8.8
     - 3,712
   * - t2
     - 435 to 553 (479)
     - 262 to 349 (290)
     - 469 to 512
     - -41 / +51 (2 at SS), -24 / +31, -29 / +38
     - 165 (101)
     - 171 (126)
     - 23
     - -1.0
     - +3.3
     - 3,246
   * - t4
     - 435 to 546 (479)
     - 262 to 346 (290)
     - 435 to 471
     - -41 / +52 (2 at SS), -24 / +31, -29 / +38
     - 165 (94)
     - 171 (119)
     - 23
     - -4.1
     - +8.5
     - 2,856
   * - t5
     - 438 to 588 (478)
     - 263 to 334 (288)
     - 431 to 466
     - -37 / +109 (817), -22 / +46 (79), -27 / +70 (416)
     - 168 (82)
     - 172 (127)
     - 31
     - -5.0
     - +2.7
     - 3,004
   * - t6
     - 428 to 557 (480)
     - 262 to 338 (290)
     - 446 to 467
     - -41 / +65 (535 at SS), -21 / +35, -29 / +43
     - 78 (6)
     - 82 (17)
     - 27
     - -9.0
     - -4.9
     - 2,819
   * - t7
     - 421 to 528 (471)
     - 263 to 332 (291)
     - 418 to 458
     - -36 / +33, -21 / +14, -25 / +17 (0)
     - 96 (10)
     - 100 (24)
     - 23
     - +2.8
     - +7.7
     - 2,461
   * - t8
     - 423 to 506 (470)
     - 265 to 328 (291)
     - 418 to 458
     - -35 / +24, -22 / +13, -25 / +17 (0)
     - 165 (94)
     - 171 (121)
     - 23
     - +0.2
     - +5.5
     - 2,332
   * - t9
     - 422 to 526 (470)
     - 262 to 329 (291)
     - 415 to 458
     - -36 / +35, -24 / +14, -24 / +17 (0)
     - 85 (5)
     - 89 (13)
     - 23
     - +7.2
     - +9.6
     - 2,459
   * - t10
     - 431 to 520 (471)
     - 266 to 326 (291)
     - 446 to 472
     - -36 / +32, -18 / +17, -25 / +22 (0)
     - 96 (1)
     - 101 (8)
     - 23
     - -2.6
     - +9.6
     - 2,386
   * - t11
     - 431 to 523 (471)
     - 266 to 327 (291)
     - 446 to 463
     - -36 / +33, -18 / +17, -25 / +22 (0)
     - 143 (2)
     - 152 (12)
     - 23
     - -2.9
     - +9.6
     - 2,390
   * - t13
     - 431 to 520 (471)
     - 266 to 326 (291)
     - 445 to 468
     - -36 / +32, -18 / +17, -25 / +22 (0)
     - 53 (0)
     - 73 (7)
     - 23
     - +4.1
     - +9.6
     - 2,326
   * - t14
     - 431 to 520 (470)
     - 266 to 326 (291)
     - 445 to 468
     - -36 / +28, -18 / +14, -24 / +17 (0)
     - 53 (0)
     - 62 (5)
     - 23
     - +3.0
     - +5.5
     - 2,278

The flow's own view at the end of t14 (both corners, ``scan_en`` free) is setup
+7.24 ps, hold +9.65 ps and TNS 0, with a design area of 19,701 um2, against -24.03 ps,
-96.82 ps, -542.58 ps and 19,817 um2 on the baseline. Before repair t14 stood at
-156.57 ps and -38.87 ps. The worst setup endpoints were gate enables (a register-level
gate's at -157 ps, the sink gates' down to -123 ps), which repair closed. The hold
repair began with 2,296 violating endpoints on t14 and 3,662 on the baseline.

Causes and fixes
----------------

The tree builder moves every clock gate to the centre of the loads on its output net.
The baseline script placed the input and engine gates beside the port, yet its tree has
the engine gate at (96.5, 93.7) um, and t3, with the gates beside the port, built the
same tree as t2. The script therefore gives no gate a position.

The single-drive engine gate drove its subtree's first buffer with 111.6 ps of slew
and 61.5 ps of delay at SS. As an ``ICGx4`` it gives 33.4 ps and 36.3 ps, on the path
to the latest register of t14 (fanout, load in fF, slew, delay and time in ps, at SS):

.. code-block:: text

     1    2.8   20.5    6.3    6.3 ^ clk (in)
     2   15.3   18.5   26.0   32.3 ^ clkbuf_port/Y (BUFx16f_ASAP7_75t_L)
     2    6.0   12.9   39.9   72.2 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     1    7.4   12.9   24.4   96.6 ^ clkbuf_1_1__f_clk/Y (BUFx16f_ASAP7_75t_L)
     2    8.8   33.4   36.3  132.9 ^ u_cg_engine.u_icg/GCLK (ICGx4_ASAP7_75t_L)
     2   11.6   17.5   32.3  165.2 ^ clkbuf_0_clk_engine/Y (BUFx16f_ASAP7_75t_L)
     2   19.0   23.6   31.9  197.1 ^ clkbuf_1_1_0_clk_engine/Y (BUFx16f_ASAP7_75t_L)
     2   11.4   17.5   41.8  238.8 ^ clkbuf_leaf_4_clk_engine/Y (BUFx16f_ASAP7_75t_L)
     2    6.8   27.0   37.2  276.0 ^ u_cg_seq.u_icg/GCLK (ICGx4_ASAP7_75t_L)
     3   13.1   19.0   29.7  305.6 ^ clkbuf_0_clk_seq/Y (BUFx16f_ASAP7_75t_L)
     4   13.9   19.9   31.4  337.0 ^ clkbuf_2_3_0_clk_seq/Y (BUFx16f_ASAP7_75t_L)
     1    3.1    9.8   25.6  362.6 ^ delaybuf_97_clk/Y (BUFx16f_ASAP7_75t_L)
     7   23.7   28.0   27.2  389.8 ^ delaybuf_98_clk/Y (BUFx16f_ASAP7_75t_L)
     4   14.4   20.2   32.5  422.2 ^ clkbuf_leaf_15_clk_seq/Y (BUFx16f_ASAP7_75t_L)
     1    2.3   32.1   30.0  452.2 ^ _107197_/GCLK (ICGx1_ASAP7_75t_L)
     2    9.8   16.0   28.3  480.5 ^ clkbuf_0__057745_/Y (BUFx16f_ASAP7_75t_L)
     2   11.0   16.4   30.6  511.1 ^ clkbuf_1_1__f__057745_/Y (BUFx16f_ASAP7_75t_L)
     1    7.0   14.0   24.9  536.0 ^ clkrep_24/Y (BUFx12f_ASAP7_75t_L)
     1    5.5   11.6   23.2  559.2 ^ clkrep_25/Y (BUFx12f_ASAP7_75t_L)
                14.1    2.9  562.0 ^ u_sequencer.item_frame_end$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

With ``BUFx16f`` stages as well, the mean insertion fell from 541 to 479 ps at SS
(t1). One register-level gate (``_107120_``) drove its subtree's first buffer from far
off with 73 ps of slew at SS (t13), and such gates now take ``ICGx4`` as well (t14).

The baseline hung the packet buffer's clock pin on a leaf 74.5 um away, 166 ps after
the mean at SS with 156 ps of slew, and the hold repair then began at
``u_pktbuf.u_sram.u_macro/wd_in[199]`` at -140.6 ps:

.. code-block:: text

   cts: u_pktbuf.u_sram.u_macro/clk on clknet_leaf_17_clk_engine_regs, 74.5 um from its driver
          0 |       0 |       0 |            0 |    +0.0% | -140.564 | -58098.902 | u_pktbuf.u_sram.u_macro/wd_in[199]

A buffer of its own at each pin, fed from the net whose arrival suits, brought the
macro pins to 446 to 472 ps at SS (t10), up to 25 ps ahead of the mean. The estimate
alone left them up to 30 ps late (t2), because the buffer's input wire loads its
source net, so a second pass corrects each pin by its own error (t4). The packet
buffer's nearest source net lies 141 um away, since the engine's own registers do not
reach the north-east corner. One buffer at the pin left 95.7 ps of slew at TT on its
input (t10), and one midway moved that slew to the macro pin (143 ps at TT, t11). Two
buffers, one midway and one at the pin, keep both under 54 ps (t13).

The engine's own registers lie all over the core, and the tree builder reaches them
with long leaf wires:

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_engine_regs"
   [INFO CTS-0099]  Sinks 325
   [INFO CTS-0101]  Average sink wire length 95.68 um

One upper net of that tree runs from x = 11.7 to 181.6 um with its driver at x = 66 um,
and its leaf buffers saw 170 ps of slew at SS. Neither the characterization limit (t4)
nor a buffer distance (t5) changed it. Repeaters towards the far clusters (t6) cut the
pins over 60 ps at TT from 94 to 6, but they made the far branches faster than their
neighbours. Giving every cluster of such a net the same number of repeaters (t10)
keeps the branches balanced, and the sequencer branch spans 87 ps at SS against 104
with repeaters on the far clusters only (t9).

The tree builder pads the shallower branches with delay chains (234 stages on t10). On
t6, after cutting, 13 stages stood above the video and always-on registers and 14 above
the input gate, and these toggle in every cycle. The baseline built them of ``BUFx12f``,
and the flow now builds them of ``BUFx2``, at 19 to 24 ps a stage. Cutting only stages
that serve one group alone (t5) left the video branch 103 ps late at SS, because the
video and always-on registers share their chain. Cutting the stages that serve fewest
groups first (t6) spent the input gate's own registers' margin on their short chain, and
the registers behind its register-level gates stayed 54 ps late. Taking the shared
stages first, in two rounds, holds every branch within 25 ps of the mean (t7 and later).

The port's driver carried the wire to the first tree buffers, with 15.8 fF and 79 ps
of slew at ``clkbuf_0_clk/A`` at SS (t6). A ``BUFx16f`` at the pin takes that wire.

Most hold buffers sit on scan shift paths between neighbouring flops of different
branches. Of the 3,712 of t1, 2,521 drive a scan input (sequencer 934, assembler 619,
MAC array 378, register file 242), 1,599 other logic and 48 a macro input, where one
buffer can drive several. They fall with the spread between branches, from 4,562 on
the baseline to 2,278 on t14.

Open and unchecked
------------------

- No pin exceeds 60 ps at TT on t14, but five exceed it at SS, by up to 1.7 ps, all on
  one register-level gate's subtree (``clkbuf_4_13_0__057846_/A``, 61.7 ps). The
  repeaters take nets over 55 ps only once the tree builder is done, and in two rounds.
- No trial was routed, and sign-off did not run on any of them. The figures rest on
  placement parasitics and on the macros' typical-only timing views.
- Clock power was not measured. The ungated delay stages fell from 38 to 23 and are
  ``BUFx2`` instead of ``BUFx12f``, but their idle power has no figure yet.
- The measured port-register set is larger than sign-off's. Sign-off's own
  ``clocks`` check on the routed tree decides the pending row.

Port registers against their own mean
--------------------------------------

Sign-off's ``clocks`` check on run pass7 failed at SS with the video pipe's third stage
92.4 ps after the port registers' mean (44.45 ps allowed). The flow's own timing of the
slow corner (every clock pin of clock ``clk``, mean of all registers taken as zero) on
the tree and the final databases of run pass7 and on the tree of commit ed8a409
(``/var/cache`` scratch scripts, not committed):

.. list-table::
   :header-rows: 1

   * - Registers
     - pass7 tree (ps)
     - pass7 routed (ps)
     - ed8a409 tree (ps)
   * - input registers (``u_extractor``, 112)
     - -40.6
     - -56.3
     - -38.7
   * - video stage 1 (208)
     - +66.5
     - +79.5
     - +27.1
   * - video stage 3 (208)
     - +78.0
     - +94.3
     - +38.6

The branch balance had reported the video group +16.7 ps from the mean on pass7's tree;
the always-on island, hung afterwards on the video chain's last stage with 23 fF, made
that branch late, and commit ed8a409 feeds the island from the port's buffer instead.
The balance still aims every gate's group at the mean of all registers, not at the port
registers' mean, and the routed wires widened the spread by about 31 ps.

``flow/port_balance.tcl`` (commit 6f7548d) runs after the island's leaf: it finds the
registers that a data input reaches, or that reach an output, through logic alone
(2,262, against sign-off's 1,076 port registers), removes delay stages that serve only
late port registers, and puts the port registers of each leaf that stands more than
15 ps early behind ``BUFx4`` delay stages of their own. The flow's lines on run pass8's
tree::

    cts: before port balance: 2262 port registers, mean 569.0 ps, from -55.2 to +28.6
    cts: delaybuf_11_clk removed above late port registers
    cts: 1 delay stages removed above late port registers, 29 added below early ones
    cts: after port balance: 2262 port registers, mean 574.3 ps, from -22.6 to +23.3

Port registers against the registers' mean
------------------------------------------

Sign-off measures the port registers against the mean arrival of every clock pin of
``clk``, the arrival that the port budgets count from, not against the port registers'
own mean. Its timing of run pass8's final database at SS (the per-pin arrivals that it
writes for its ``clocks`` check):

.. list-table::
   :header-rows: 1

   * - Clock pins
     - count
     - mean (ps)
     - extreme (ps)
   * - all of ``clk``
     - 14,772
     - 519.5
     -
   * - video stage 3
     - 208
     - 569.9
     - 571.8 (+52.3)
   * - video stage 1
     - 208
     - 555.0
     - 557.1 (+37.6)
   * - input registers (``u_extractor``)
     - 112
     - 471.4
     - 468.0 (-51.5)

On run pass8's tree the port balance had held its 2,262 registers from -22.6 to
+23.3 ps about their own mean of 574.3 ps, which stood 17.7 ps after the registers'
mean of 556.6 ps. The flow's own timing of run pass8's final database at SS, once with
placement parasitics and once with the extracted wires (a scratch script under
``/var/cache``, not committed), relative to the 2,262 registers' mean in each case:

.. list-table::
   :header-rows: 1

   * - Leaves
     - placement (ps)
     - routed (ps)
   * - video stage 3 (``clknet_leaf_23`` to ``_28_clk_regs``)
     - +35.9 to +38.4
     - +40.2 to +42.6
   * - input registers (``clk_input_regs`` leaves, depth 22)
     - -40.5 to -42.0
     - -66.3 to -68.0
   * - extractor leaves of ``_060303_`` (depth 21)
     - -30.9 to -35.6
     - -57.5 to -62.9

The routed wires move the deep input branch about 26 ps earlier against the rest than
the placement estimate has it, and the video leaves about 4 ps later. Commit 9dee2dd
therefore aims the port balance at the registers' mean, removes up to eight chain stages
above late port registers, and then makes the buffers that serve only late leaves one
flavour faster. A trial of that balance on run pass8's tree database, which already
carried pass8's 29 stages for the old target, took the port registers from -46.6 and
+38.2 ps to -12.2 and +33.9 ps about the registers' mean (8 stages removed, 52 buffers
faster, 13 stages added), with pass8's own stages left late. Run pass9's tree stage::

    cts: before port balance: 2265 port registers at 575.7 ps on average, from -45.5 to +24.7 of the registers' mean 575.9
    cts: delaybuf_31_clk removed above late port registers
    cts: delaybuf_42_clk removed above late port registers
    cts: 11 buffers above late port registers one flavour faster
    cts: 2 delay stages removed above late port registers, 11 buffers made faster above them, 50 added below early ones
    cts: after port balance: 2265 port registers at 580.0 ps on average, from -16.9 to +24.1 of the registers' mean 576.6

Wide leaves
-----------

The five clock pins over 60 ps at TT on run pass8 all hang on one leaf,
``clkbuf_3_0_0__060207_``, a ``BUFx16f`` that drives 14 sequencer registers spread
over 32 by 21 um from their upper edge (69.3 ps at TT, 72.9 ps at SS, 68.6 ps at FF;
its neighbour's pins read 58.5 ps). The placement estimate gave that pin 31.1 ps at SS.
On the tree database 100 of the 1,372 register leaves spanned more than 40 um in width
and height together. Cutting each such leaf in two across its longer side, the second
half behind a copy of the driver and each driver at its half's centre, brought the pin
to 16.7 ps on the same estimate (trial on run pass8's tree database). Commit 9dee2dd
does that on the tree builder's output, before any balance; run pass9's tree cut 158
leaves.

One cut was not always enough. On run pass9 the six clock pins over 60 ps at TT (up to
104.2 ps) all hang on ``clkbuf_1_1__f__060300_``, a leaf that still drove 5 sequencer
registers over 32 by 34 um on the tree database, beside two copies of the cut on the
same input net. Commit 11a03a8 repeats the cut, up to four rounds, on any register
leaf of two registers or more that is still wider than 40 um, and warns if one is left.
Run alone on run pass9's placed database, the tree stage cut 166, 73, 21 and 15 leaves
in its four rounds (275 in all, against pass9's 158) and left none wider; setup +5.50 ps
and hold +9.49 ps after the stage's repair, against +8.95 and -17.23 ps on pass9's tree
(flow's own view, placement parasitics, both corners).

Leaves without a load
---------------------

Moving the island's registers to a leaf of their own left one video leaf,
``clkbuf_leaf_17_clk_regs``, without a load on run pass9. It and the buffers above it
kept switching, and the power breakdown, which gives a clock buffer to the video pipe
only if every pin below it is the video pipe's, counted the branch above that leaf with
the standard cells: 102.1 uW in idle (``u_video`` row of the idle breakdown,
runs/pass9.rst). Commit 11a03a8 removes every clock buffer whose output drives no pin,
repeating upwards, after the island step and again after the macro pins are joined.
On run pass9's placed database the tree stage removed two::

    cts: clkbuf_leaf_17_clk_regs removed, its net clknet_leaf_17_clk_regs has no load
    cts: clkrep_57 removed, its net clkrepnet_57 has no load
    cts: 2 clock buffers without a load removed
