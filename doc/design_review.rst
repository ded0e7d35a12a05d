Devonport-AUD design review
===========================

The plan was reviewed against the requirements by working concrete cases through it.
Each row gives the failing case, its severity, the fix now in the specification, and
the bench run or flow run that covers it. DR-1 to DR-9 come from the first review of the
plan, DR-10 to DR-14 from the second, and DR-15 onwards from the timing reports of the
layout runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Video on, no audio, so the engine gate closes. The register synchronizers and
       gate enables sat behind it, so a register write was never seen and the port
       hung. A packet met a frozen input stage.
     - high
     - An always-on island holds the reset synchronizer, the ``clk`` side of the
       handshake and the gate enable logic. The input gate opens on ``rx_valid``, the
       engine gate on a synchronized request.
     - run ``idle``
   * - DR-2
     - A toggle handshake reset on one side alone replayed the last access or made
       one that nobody requested.
     - high
     - Four-phase level handshake. The ``clk`` side copies the fields when it first sees
       the request, and each side leaves reset waiting as DR-10 and DR-13 refine.
     - run ``reset_handshake``
   * - DR-3
     - An audio packet that ends its data island was stranded in the extractor for a
       line, because the input gate closed with ``rx_valid``.
     - high
     - A busy flag holds the input gate open until the packet's last FIFO write and
       descriptor update.
     - run ``budget_2`` (island-end packet followed by a gap of 16,700 cycles)
   * - DR-4
     - Queued frames of one island exceeded 1,300 cycles, and sinks enabled at
       different times put decimation on more frames.
     - high
     - Latency counts each frame's wait. Folded taps, downmix over the channels
       present, output phases from one frame counter, an arrival model, and
       ``NUM_MAC_UNITS`` chosen to keep every budget case 50 cycles under the bound.
     - runs ``budget_1`` and ``budget_2``
   * - DR-5
     - Stereo layout 0 at 192 kHz into a two-channel 1:1 sink needed one packet per
       sample, more than the link's slots.
     - high
     - Sinks of one or two channels get the frames of one input packet in one layout 0
       packet, so no sink needs more packets than the source sent.
     - run ``config``
   * - DR-6
     - The idle floor (video clock branch and leakage at the SLVT cap) exceeded 15% of
       a small full load.
     - high
     - The ratios leave out the video pipe (its flops, its own clock branch and the
       bus buffers). RVT first, LVT where needed, SLVT near 5% of cells, and a small
       always-on island.
     - power ratios on the final netlist, ``runs/power_breakdown.rst``
   * - DR-7
     - The outer history macros' hold buffers had no room, since their pins face a
       channel kept free of cells.
     - medium
     - Hold and repair buffers of the outer macros may stand in the escape channel,
       and the crossing uses M6.
     - placement run with buffer locations and congestion map in ``runs/``
   * - DR-8
     - FIFO and coefficient memory stacked in the north-west did not fit.
     - medium
     - The coefficient memory moves to the south-west, MY, beside the register file.
     - floorplan run and the floorplan check
   * - DR-9
     - Timing budgets were derived two ways and some figures were wrong.
     - low
     - Every budget is derived once as (period - 27 - external) / 1.05 less the
       clock-path derate.
     - none beyond the plan's timing budget
   * - DR-10
     - A request raised during a ``clk`` reset was held forever, because the ``clk``
       side left reset waiting for a low request and the request could not fall
       without an acknowledge.
     - high
     - The ``clk`` side leaves reset idle and treats a high request as new. The minimum
       ``rst_n`` length (64 cycles) lets an acknowledged request fall before reset ends.
     - run ``reset_handshake``
   * - DR-11
     - Frame bursts that the first budget omitted exceeded the bound, for example
       1080p24 stereo with packets of four and three frames 485 cycles apart (1,620
       cycles) and 4K24 at deep colour with sixteen channels (1,320 even with six
       units).
     - high
     - The downmix of the next frame overlaps the current frame's decimation, jobs go
       to units as they come free, and the budget covers the worst line and character
       rates with deep colour (cases E to G).
     - run ``budget_2``
   * - DR-12
     - The reset synchronizers cleared asynchronously, so the reset reached the
       synchronous-reset flops at any point in the cycle, and a write launched in that
       cycle could be copied with half its fields cleared.
     - high
     - Each reset passes as data through two plain flops, so assertion and release are
       both synchronous, and the minimum lengths include the delay.
     - runs ``resets`` and ``reset_handshake``; the crossings check of sign-off is not
       run before the layout exists
   * - DR-13
     - After a ``reg_clk`` reset alone, the acknowledge of an access still in progress
       on the ``clk`` side completed the next access, which was never performed.
     - high
     - When the request falls before the ``clk`` side acknowledges, it finishes without
       acknowledging. The minimum ``reg_rst_n`` length keeps the request low long
       enough to be seen.
     - run ``reset_handshake``
   * - DR-14
     - A disabled sink's full ring was never emptied, so the engine clock ran in
       standby and old packets reached the next sink connected.
     - high
     - Disabling a sink empties its ring, abandons its packet in flight and lowers
       ``txN_valid``.
     - run ``config``
   * - DR-15
     - Global route of the first full pass: history read data into the pre-add of
       unit 3 (``u_mac_array.g_unit[3].u_unit.pre_operand[19]``) at -289.7 ps, launched
       by an operand register driving 44.5 fF with a 708 ps slew. Each history drives
       48 bits to every unit, where the 8:1 select picks one.
     - high
     - Every history word and the coefficient word are registered beside their macro,
       and each unit holds its control, sample and tap index for that cycle in an input
       stage, so a result comes nine cycles after its issue.
     - runs ``budget_1`` and ``budget_2`` (cases A to G) and every other bench run;
       slack of the next layout
   * - DR-16
     - Routed timing of the second full pass at SS: ``u_regs.config_q[4][0]`` to
       ``u_assembler.g_lane[4].count[0]`` at -483 ps, through a placement buffer's
       78 fF on an 11.7 kOhm net. One register file in the south-west column drives
       the configuration to the sequencer, all assembler lanes and all schedulers.
     - high
     - Every reader keeps its own copy of the fields it uses, loaded at every engine
       edge and kept through synthesis. A write takes effect in every unit at the
       second edge after it is performed, all at once, so no lane or scheduler acts on
       half a write and a disable still empties the ring before the acknowledge.
     - runs ``config``, ``resets`` and ``reset_handshake``; copy flops counted in the
       synthesized netlist; slack of the next layout
