Devonport-AUD design review
===========================

The plan was reviewed against the requirements by working concrete cases through it.
Each row gives the failing case, its severity, the fix, and the bench run or flow run
that covers it, or "open" where that run is still to be named. The fixes of DR-1 to
DR-16, DR-18 to DR-35 and DR-38 to DR-41 are in the specification or the flow, that
of DR-17 is proposed, and DR-36 is open. DR-1
to DR-9 come from the first review of the plan, DR-10 to DR-14 from the second, DR-15 and
DR-16 from the timing reports of the layout runs, DR-17 to DR-24 from the review of the
architecture change that followed them (macro rows against the core's edges, registered
history and coefficient reads, configuration copies and the gate timing table), and
DR-25 to DR-31 from the review of the downmix over enabled sinks, whose coefficient word
holds four output channels of one sink, DR-32 to DR-37 from the review of release
1.1's clock-tree and constraint changes for power, DR-38 to DR-40 from the review of
the reset folded into the enable in synthesis, and DR-41 from the timing reports of run
pass16.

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
     - Hold and repair buffers of the outer macros may stand in the escape channel, and
       the outer macro's wires run along the channel on M3, M5 and M7 (amended by
       DR-24).
     - placement run with buffer locations and congestion map in ``runs/``
   * - DR-8
     - FIFO and coefficient memory stacked in the north-west did not fit.
     - medium
     - The coefficient memory moves to the south-west corner beside the register file,
       in R180 with its pins facing east (amended by DR-24).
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
   * - DR-17
     - Packet buffer read pins. The count puts 256 wires on all 256 M4 tracks of the
       12.3 um at 100%, although the count's own rule holds back a quarter (192 tracks,
       133%). The wires must therefore turn onto M3 and M5 at once, and at 35 usable
       tracks per um they need 7.3 um, against a zone of 5 um and a halo of 1.0 um
       (6.0 um). The zone that the floorplan script derives for this macro (five BUFx2
       for each of 265 inputs at half fill over 46.8 um) is 4.1 um, so 5.1 um in all,
       and about 75 wires turn over the logic of schedulers 0 to 3.
     - medium
     - The zone beside every macro's pins is the larger of its hold-buffer width and
       the turning width of its read wires less the halo (6.3 um for the packet buffer),
       in the floorplan script and the floorplan check, and the plan gives the halo and
       the turning width.
     - floorplan check (fails on the floorplan of run pass4, whose zone was 4.1 um);
       congestion at the packet buffer's pin edge in the next placed run
   * - DR-18
     - North sink pins. The gap row gives 21% of the M3, M5 and M7 tracks, but the
       plan names no pin layer or pitch. The flow places the pins on M5 at two tracks in
       0.71 to 0.83 of the die width (26.1 um, 543 tracks), and the 268 pins take 536
       of them (99%), so four more ports or a span 0.4 um shorter fail the pin check.
     - low
     - State the pin layers (M4 on the west and east edges, M5 on the north and
       south), the two-track pitch and each group's span, and give the gap row the
       pin edge's own use.
     - ``make check-floorplan``: its floorplan stage stops when a group has fewer than two
       tracks a pin, and the check holds the pin sides (commit 264960f: the north
       group's 268 pins on 544 M5 tracks)
   * - DR-19
     - The gate enables table asks less than the branches need, and the bench's gate
       monitor checks exactly the table. An idle ``SINK_CONFIG`` write (video on, no
       audio) meets no engine row condition, so the table lets the engine gate stay
       closed at the write and at the next edge, where the copies load, and the port
       hangs as in DR-1. Unit and sink gates hang under the engine gate and need it in
       the same cycle, not the cycle after. The sink row asks only for ``txN_valid``,
       so a sink frame for an idle sink (ring empty) may meet a closed gate and its
       packet is lost. The RTL meets the branch conditions (``regs_busy`` and
       ``req_seen`` open the engine gate), so no run fails today.
     - medium
     - Engine row: every cycle in which a gate below it is enabled, and every cycle
       from the synchronized request until the edge after the access is performed.
       Sink row: every cycle with a sink frame, ring write, ring read or beat of sink
       n, and the cycle after its ``ENABLE`` copy changes. The monitor takes the same
       rules.
     - ``make gating`` (monitor rules ``engine_open``, ``engine_register``,
       ``sink_open``, ``sink_frame`` and ``sink_enable`` in every bench run);
       ``make gating-selftest`` fails each new rule on a faulty copy, the engine gate
       closed at a write among them
   * - DR-20
     - The clock branch table gives the input gate's enable as ``rx_valid``, a packet
       in progress and reset, while the gate timing row asks for it in the cycle
       before each change of ``rx_ready``. With the FIFO full and the source idle, a
       pop that frees four slots gives the input gate no listed reason to open, so
       ``rx_ready`` would stay 0 with four frames free, against the interface. The RTL
       opens the gate for a pending change of ``rx_ready``, and the monitor does not
       check that rule.
     - low
     - Add a pending change of ``rx_ready`` to the input gate's enable in the clock
       branch table, and an open rule for it to the monitor.
     - ``make gating`` (monitor rule ``input_ready``, which run ``config`` reaches with a
       FIFO that fills and frees its slots between packets); ``make gating-selftest``
       fails it on a copy without the pending change, whose ``rx_ready`` stays low after
       reset
   * - DR-21
     - Disable and re-enable inside one frame. Sink 2 runs at 2:1 and frame n is
       loaded with ``ENABLE`` 1. During its downmix the master writes ``ENABLE`` 0
       and then 1 (two accesses, about 135 cycles). The ring is emptied and the
       channel status position restarts, but the sequencer compares each frame only
       with the previous frame's configuration, so frame n + 1 restarts no fill and
       the history from before the disable carries on. Frame n's item, in flight at
       the disable, reaches lane 2 after the re-enable and is sent. The interface
       says that frames in flight for a disabled sink are dropped and that the fill
       restarts when the sink is enabled, so it gives no single outcome. The RTL sends
       the item (the lane tests its ``ENABLE`` copy when the item arrives).
     - medium
     - Each sequencer copy keeps a flag, on the engine clock, that a disable was seen
       since the last frame load, so the next frame restarts. Frames in flight at the
       disable lose their restart, and the lane takes no item after a disable until a
       restart, so it drops the items of frames loaded before the enable. The interface
       states this outcome.
     - run ``config`` (sink 2 disabled and enabled again while an output frame is in the
       engine, once plainly and once with that frame restarting the sink, and sink 6
       disabled and enabled between frames); the former RTL sends the frame in flight
       and carries the old history on
   * - DR-22
     - ``CS_RATE`` changed inside a block. A two-channel sink fed by layout 0 packets of
       four frames holds channel status positions 24 to 27 in one packet. Each
       subpacket takes its C bit from the lane's copy when its item arrives, so a
       write between the first and the fourth item sends bits 24 and 25 of the old
       value and 26 and 27 of the new, against "takes effect from the next packet
       built". For M of 3 or more the same write between positions 24 and 27 sends a
       block whose rate code came from neither write.
     - medium
     - Each lane takes ``CS_RATE`` at position 0 of its block, and the interface says
       that a change takes effect from the sink's next channel status block.
     - run ``config`` (a ``CS_RATE`` write lands between the items at positions 24 and 25
       of one layout 0 packet, and the next block carries the new value); the earlier
       lane, which took the rate at each item, fails it at position 25
   * - DR-23
     - The Resets section says that every other flop on ``clk`` is cleared two cycles
       after assertion. When the engine gate is closed at assertion, its registered
       enable sees the synchronized reset a cycle late, so the register file,
       ``SINK_CONFIG``, the copies, the rings and every branch under the engine gate
       are cleared an edge later, as the gate timing's fourth edge says. No port is
       affected, because ``txN_valid`` is 0 whenever the engine gate is closed.
     - low
     - The Resets section gives the fourth edge for the flops behind the engine and
       sequencer gates.
     - monitor rule ``reset_open``; run ``resets``
   * - DR-24
     - DR-7's fix routes the escape channel crossing on M6, a horizontal layer, where
       the count now uses M3, M5 and M7 along the channel. DR-8's fix places the
       coefficient memory MY, where the plan now places it R180, and the floorplan
       check holds the orientation to the plan.
     - low
     - Amend the fixes of DR-7 and DR-8 to the plan.
     - CI floorplan check (macro orientation)
   * - DR-25
     - Two sinks after the downmix over enabled sinks. On the final netlist of run pass7
       full load was 963.4 uW, idle 23.9% and two sinks 58.0%. If all 34.1 points above
       idle fell with the sequencer's and engine's open cycles (44% fewer in the RTL
       bench, the units' 6% more left aside), two sinks would still be 43.0%. The plan
       gave no projection, and its budget of 13% for shared logic is below idle alone.
     - medium
     - The plan projects two sinks at 43% or more and says that the walk over enabled
       sinks misses 35% on its own. It gives the shared budget with idle included, S + (100 - S) / 4 = 35, and
       names the work that stays with two sinks: 192 cycles of decimation on each
       output frame, from the single port of each history, and every frame's load,
       history writes, items and packet tail.
     - power ratios on the final netlists of runs pass9 (two sinks 51.6%) and pass10
       (45.3% of 936.0 uW), both above the projection's 43% and the limit's 35%
       (``signoff/pending``, ``power_ratios``)
   * - DR-26
     - A ``COEF`` write for sinks 4 and 5 arrives during a frame's downmix. The
       register's two coefficients lie in two words, which the walk reads 2C cycles
       apart, and the interface said neither whether a frame may take one sink's new
       coefficient with the other's old one nor from which frame a write applies.
     - medium
     - The interface states that each frame's downmix uses a ``COEF`` register wholly
       from before or wholly from after a write, for both of its sinks, and that a write
       acknowledged before a frame's acceptance applies to that frame. The plan states
       that the busy flag stays high from the access's first read to its last write and
       that the sequencer's hold covers the whole downmix.
     - run ``status``: 182 writes to a register of sinks 4 and 5, whose requests reach
       the memory from 12 cycles before a downmix starts to 12 after its last read, and
       eight after the acknowledge, with the model taking only old and old or new and
       new
   * - DR-27
     - A sink with M of 4 or less. The walk reads both rows of four output channels
       whatever M is, and the interface asks firmware to write every coefficient that an
       enabled sink uses without saying whether those for o >= M count. An unwritten
       word holds whatever the macro powered up with.
     - low
     - The plan states that both halves are walked for every M and that the results for
       o >= M are masked from the items. The interface says that K(s, o, i) for o >= M
       need not be written.
     - run ``config``: channel counts 3, 2, 5, 4, 1, 7, 3 and 5 at mixed ratios with no
       coefficient for o >= M written since power-up, then with full-scale values
       there; ``checks/four_state.sh``
   * - DR-28
     - An ``ENABLE`` write during a walk. A walk that read the live enables would add
       rows for a sink enabled during it, which the result count never expects, or end
       early for one disabled. The plan did not say what a frame loaded with no sink
       enabled sends.
     - low
     - The plan states that the walk and its result count take their sinks from the
       configuration read at the load, and that a frame with no enabled sink skips the
       downmix and sends only its frame-end item. The RTL does so: both load the
       frame's enables when the downmix starts.
     - run ``config``: sink 7 disabled and sink 5 enabled while sinks 0 to 3 are walked
       (eight frames), frames with every sink disabled and then sink 6 alone, and sinks
       0, 3, 4 and 7 each alone
   * - DR-29
     - ``rst_n`` falls between the two macro writes of a ``COEF`` write. One word holds
       the new coefficient and the other the old one, while the interface said that a
       repeated access was harmless because the reset had cleared its effect, which a
       reset does not do for the coefficient memory.
     - low
     - Each macro write is a whole merged word, so a cut access leaves each word either
       old or new, and the register port makes the access again after the reset, which
       completes it. The plan and the interface's Resets section say so.
     - run ``resets``: 56 core resets falling half a cycle apart across a ``COEF``
       write, two of them between its two writes, each followed by reading back the
       register and the three others that share its words
   * - DR-30
     - The interface gave about 300 ns for a ``COEF`` access and the plan at most 256
       cycles of wait. The sequencer raises its hold before units 0 to 3 have finished
       their decimation jobs, so an access can wait up to 53 cycles more, and neither
       figure could be checked.
     - low
     - An access waits at most 311 cycles for its first read and is acknowledged at most
       316 ``clk`` cycles later than another access, so within 350 ns, and any other
       access within 60 ns. The bench holds every access to these bounds.
     - every bench run; run ``status``: 40 reads around a 256-cycle downmix that waits
       38 cycles for the jobs of the frame before it (slowest 310 ns)
   * - DR-31
     - Wording. The plan's power budget still used sink groups, which it no longer
       defines, to explain why the workload keeps sinks 0 and 5, and the README counted
       a downmix issued only to the units of enabled sinks among the RTL changes,
       although the downmix over enabled sinks replaced it.
     - low
     - Any pair of sinks now costs the same, and sinks 0 and 5 are kept so that the runs
       compare. The README describes the downmix as it now stands.
     - none beyond the documents

   * - DR-32
     - The corner's speed scaled the macros' delays but not their setup and hold
       checks, which the typical view gives at 50 ps. On the tree of trial r11e the
       packet buffer's ``addr_in[0]`` had +11.6 ps of setup at SS, and about -18 ps with
       the kit flop's 1.59 on its setup time as well.
     - high
     - The SDC derates the macros' checks by the slow corner's speed at SS (1.59, early
       and late), and keeps the view's checks at TT and FF. The flow's repairs see the
       slow factor on setup checks. The packet-buffer address paths then read -15.5 ps
       before repair on that tree.
     - run pass11: sign-off setup at SS on the macro inputs
   * - DR-33
     - The regular-threshold swap below the register-level gates judged each net's slew
       once, before the later steps of the tree stage. At the end of the stage 17 of the
       swapped nets were over 55 ps at SS, the worst 70.0 ps.
     - medium
     - Every regular-threshold buffer below a register-level gate is checked again after
       the last edit of the tree, and goes back to low threshold where its net is over
       50 ps at SS.
     - run pass11: tree-stage log and sign-off clock-pin slew
   * - DR-34
     - The swap widens the clock spread inside the register-gated branches at FF (unit 2
       from 21.5 to 34.1 ps) and raises the hold endpoints before repair from 3,468 to
       3,937 on the tree stage's databases, a cost that the leakage figure leaves out.
     - medium
     - The run record counts hold buffers and leakage by class on the final netlist,
       before and after the swap.
     - run pass11: power and hold-buffer counts by class
   * - DR-35
     - The port's buffer took its size before the island's stages hung on it, and the
       trunk ended at 59.8 ps at SS against the flow's 55 ps.
     - low
     - The port's buffer is sized again once the island's leaf stands.
     - run pass11: tree-stage log
   * - DR-36
     - The island's delay stages scale with the corner unlike the rest of the tree (its
       arrival at FF is 0.55 of SS, the mean's 0.59), and the reset synchronizer's first
       stage, a port register through ``rst_n``, stood at -34.0 ps from the mean at FF
       on the tree of trial r11d, 10 ps inside the limit; the flow reports port
       registers at SS only.
     - low
     - Open. The figure is read at FF from sign-off's port-register check on each run.
     - run pass11: sign-off clocks check at every corner
   * - DR-37
     - Wording. The plan placed the engine gate's enable registers beside the pin,
       while they are clocked at the mean, about 500 ps after the gate.
     - low
     - The plan gives the enable's budget (about 376 ps) and its slack at SS on the
       tree of trial r11c (+27.9 ps) and of release 1.0 (+28.3 ps).
     - none beyond the documents
   * - DR-38
     - The change's first record said that the 574 flops of the sequencer and engine
       branches whose reset overrides their enable take register-level gates. On the
       tree of trial r14a 279 of them do (engine 104 of 302, sequencer 175 of 272), and
       507 of all 860 recast flops; the rest share their enable with fewer than four.
     - low
     - The record and the commit give the counts of the netlist.
     - trial r14a, ``runs/power_two_sinks.rst``
   * - DR-39
     - Port registers move with the new gates. At SS on the tree of trial r14a the
       ``clk`` port registers lie from -16.0 to +40.0 ps of the mean
       (``decimation_value[23]``, under a gate that was there before; release 1.1's
       tree -22.4 to +26.1 ps), 4.45 ps inside the limit. The ``reg_clk`` mean moved
       from 165.8 to 177.5 ps, since ``reg_rdata[31:0]`` now stand behind a gate, and
       its port registers lie from -28.1 to +16.6 ps.
     - medium
     - The ECO stage holds the port registers within 30 ps of the mean on the routed
       wires; sign-off's clocks check judges them at every corner.
     - run pass14: sign-off clocks check
   * - DR-40
     - Enables that now take the reset start at the reset synchronizer and cross its
       buffer tree: the worst on the tree of trial r14a
       (``u_assembler.g_lane[3].count``'s gate) has +22.8 ps of setup at SS, the worst
       new gate +14.3 ps (``u_sequencer.job_tap``, a clear); release 1.1's tree had its
       worst register-gate enable at +5.5 ps.
     - low
     - None needed: the repairs time these enables as any other path.
     - run pass14: sign-off setup at SS
   * - DR-41
     - The port gates of ``rx_ready`` and ``txN_valid`` took ``rst_sync_n``, which in
       scan mode is ``rst_n``. In ``shift`` that gave a path from ``rst_n`` to every
       ``txN_valid`` through logic alone (-932.6 ps at SS on run pass16), and in
       ``func`` the gates hung on the synchronized reset's tree, whose buffers carry
       the whole block's reset (-14.3 ps at SS on ``tx4_valid``).
     - high
     - The gates take the synchronizer's last flop in every mode, on a net of their
       own; the synchronized reset is unchanged.
     - run pass16e: sign-off slack in ``func`` and ``shift``

Reviewed with no fault found on the tree-stage database of trial r14a against release
1.1's: next-state models of both synthesized netlists, with every gate's enable or test
enable on each flop's clock path folded into its next state, are equivalent for all
14,914 flops, the macro inputs and the outputs (ABC ``cec``; a copy with one gate taken
out fails it), which covers each recast flop with its enable and reset at 0 and 1; the
reset values under ``rst_n`` and ``reg_rst_n`` for recast flops, one of them with an
active-low enable, by SAT; every new gate's test enable traced to ``scan_en``; the new
gates' enable hold at FF (at least +58.9 ps); and the tree's size (2,628 clock buffers
against 2,631) and hold buffers added by the tree stage (3,870 against 4,165). Clock-pin
slew on placement parasitics (78.0 ps against 73.6 ps) is over the limit on both trees
and is judged after the ECO stage.

Reviewed with no fault found on the tree-stage databases of trials r11c and r11e: the
engine gate's enable (+27.9 and +28.3 ps of setup at SS, +326 and +315 ps of hold at FF)
and its open and close cycles, which stay those of the gate timing table because the
gate samples ``engine_on_q || req_seen`` at the edge after the enable register loads;
the input gate's enable (+46.7 and +62.6 ps at SS against +23.5 ps on release 1.0's
tree); the island's crossings (at least +10.2 ps of setup at SS and +12.3 ps of hold at
FF); the port registers (-16.0 to +28.2 ps at SS and -25.1 to +26.3 ps at FF); scan
shift hold at FF after the tree stage's repair (at least +4.5 ps); and the clock pins of
the regular-threshold leaves (at most 44.1 ps at SS).


Reviewed with no fault found: the history read-pin, escape channel, MAC channel, video
band and band crosswise counts (they agree with the kit's pitches, the straps and the
quarter held back), the die (cells and macros at RTL freeze fill 53% of its core), the
ninth MAC cycle (it lengthens only each phase's drain, and case F reads 1,145 cycles in
the bench at commit 841990c against 1,143 before, 105 under the plan's 1,250), the copies'
load edge (the synchronized request holds the engine gate open past the acknowledge, so
all 96 take a write at one edge), the copies' effect on gating and idle power (they feed
no enable and have no clock in idle), and hold and clock at the edge rows (a history's
hold buffers need 1.3 um of its 2.0 um zone, and its clock pin at the core's edge is
reached through the counted channel).
