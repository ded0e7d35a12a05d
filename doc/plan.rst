Devonport-AUD design plan
=========================

``devonport_aud`` is one flat block in ASAP7 with eleven SRAM macros, clocked at
1.125 GHz (889 ps). It takes the audio sample packets of one HDMI receive link, mixes
each frame down for eight sinks on a shared array of multiply-accumulate units,
decimates by 2 or 4 for sinks with a lower rate ceiling, and writes finished sample
packets into per-sink rings, from which eight schedulers send them with BCH parity. A
208-bit video bus crosses the block in exactly three register stages. The ports,
packet formats, arithmetic and registers are specified in the interface specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_extractor``
     - ``aud_extractor``
     - input
     - registers each beat, checks parity and framing, writes frames into the FIFO,
       stamps each frame at acceptance
   * - ``u_fifo``
     - ``aud_sample_fifo``
     - input (write), sequencer (read)
     - sixteen frame slots of eight words in ``fakeregfile_128x64``, with a descriptor
       for each slot
   * - ``u_sequencer``
     - ``aud_sequencer``
     - sequencer
     - loads frames, runs downmix and decimation on the MAC array, writes histories,
       hands sink frames to the assembler, measures latency
   * - ``u_mac_array``
     - ``aud_mac_array``, ``aud_mac_unit``
     - unit n
     - ``NUM_MAC_UNITS`` units of 24 x 16 multiply with 46-bit accumulators, and the
       shared tap table ``aud_decim_taps``
   * - ``u_coef``
     - ``aud_coef_mem``
     - engine
     - coefficient memory, read by the sequencer, read and written by the register file
   * - ``u_hist0`` to ``u_hist7``
     - ``aud_history_mem``
     - sequencer
     - one history per sink
   * - ``u_assembler``
     - ``aud_packet_assembler``
     - engine, sink n
     - builds packets with corrected channel status, keeps the captured status block
   * - ``u_pktbuf``
     - ``aud_packet_buffer``
     - engine
     - ``fakeram7_64x256``, eight ring entries per sink, write first then round-robin
       reads
   * - ``u_sched0`` to ``u_sched7``
     - ``aud_sink_scheduler``
     - sink n
     - ring pointers, packet holding register, beat output with parity
   * - ``u_reg_port``
     - ``aud_reg_port``
     - ``reg_clk``
     - register port and the ``reg_clk`` half of the handshake
   * - ``u_regs``
     - ``aud_regs``
     - always-on and engine
     - ``clk`` half of the handshake, register file, counters
   * - ``u_video``
     - ``aud_video_pipe``
     - ``clk``, ungated
     - three 208-bit stages, no reset

The wrappers are ``aud_clock_gate`` (one ``ICGx1_ASAP7_75t_R``, test enable from
``scan_en``), ``aud_sync`` (two plain flops), ``aud_reset_sync`` and one per macro type
(``aud_sram_rf128x64``, ``aud_sram_256x64``, ``aud_sram_64x256``). Each macro sits at
``u_<unit>.u_sram.u_macro``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Word layout
   * - ``u_fifo``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - address {slot[3:0], pair[2:0]}; bits 23:0 channel 2p, 27:24 its P, C, U, V
       (bit 24 V), 51:28 channel 2p + 1, 55:52 its status, 63:56 zero
   * - ``u_coef``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - address {sink[2:0], output channel[2], input channel[3:0]}; lane l in bits
       16l + 15 : 16l, for output channel 4 * output channel[2] + l
   * - ``u_hist0`` to ``u_hist7``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - address {pair[1:0], frame number mod 64}; bits 23:0 channel 2p, 47:24 channel
       2p + 1, 63:48 zero
   * - ``u_pktbuf``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - address {sink[2:0], slot[2:0]}; subpacket k in bits 56k + 55 : 56k, header
       {HB2, HB1, HB0} in 247:224, 255:248 zero

Each history holds 64 frames for each of four channel pairs, although decimation needs
only 48, so that the frame number addresses it directly. Every macro has only a typical
timing view, so every figure that rests on one is an estimate. The kit ships no usable
simulation model for ``fakeregfile_128x64`` and ``fakeram7_64x256``, and its
``fakeram_256x64`` model ORs each write into the old word, so the project's own models
are in ``sim/models``. Chip enables are asserted only on cycles that read or write.

The FIFO's two ports run on two gated branches of the same clock, so its pointers need
no synchronizer. The extractor writes a frame's words into the slot at the write pointer
while the packet arrives, and a descriptor for each frame, and advances the pointer only
when the packet has passed every check. Words for channel pairs that a packet does not
carry are written as zero, up to the highest pair present.

A word holds four output channels of one sink, so that a downmix reads only the words
of enabled sinks. A ``COEF`` register holds the coefficients of two neighbouring sinks
for one output and input channel, and these lie in two words. A register read therefore
reads both words in turn (three cycles). A write reads both and writes each back with
one lane replaced (four cycles), because ``fakeram_256x64`` has no write mask. The upper
word's read data is taken in the cycle of the lower word's write, before that write
replaces it at the macro's output.

Register accesses and the downmix each take the macro whole. An access starts only in a
cycle in which ``coef_hold`` is low, and its busy flag (``coef_reg_busy``) stays high
from its first read to its last write and through the cycle of its acknowledge. The
sequencer raises ``coef_hold`` before a frame's downmix, takes the memory only once the
busy flag is low, and lowers the hold after the downmix's last issue. It therefore never
reads between the two words of an access, and a frame's downmix reads both words of a
``COEF`` register before a write or both after it. The hold is raised as soon as the
frame can take the downmix bank, and the downmix then waits for units 0 to 3 to finish
their decimation jobs, at most 53 cycles (a job of 48 reads, stalled for up to four by
history writes). An access thus waits at most 311 cycles for its first read, and is
acknowledged at most 316 cycles later than an access to another register.

Each macro write is a whole word, merged from the word read before it. A core reset that
falls between the two writes of an access leaves one word with its new lane and the
other with its old one. The register port makes the access again after the reset, and
that completes it.

Frame schedule
--------------

Frames are processed in order. Each passes two stages, and the downmix of frame n + 1
overlaps the decimation of frame n.

Load and downmix
   The sequencer takes the FIFO's head frame, reads its channel pairs into the 16-channel
   sample bank (one word a cycle), reads each sink's configuration, and queues the
   frame's channel status bit, which goes to the assembler with the frame's first item.
   For each enabled sink s, in order of sink number, each half h of its output channels
   and each input channel i < C, one coefficient word feeds unit l of units 0 to 3 with
   lane l, for output channel 4h + l, and sample x_i. A disabled sink takes no cycle,
   so the downmix lasts 2C cycles for each enabled sink, 16C and 256 at most with all
   eight. Results go to the downmix bank (eight sinks of eight channels).

   The walk and the count of its results take their sinks from the configuration read
   at the load, so a write during the walk changes them only from the next frame. Both
   halves are walked for every enabled sink whatever its M, and the results of output
   channels at or above M are masked from the items, so their coefficients need not be
   written. A frame loaded with no sink enabled skips the downmix and never holds the
   coefficient memory, and its decimation stage sends only its frame-end item.

Decimation
   The stage starts when the previous frame's decimation is finished and this frame's
   downmix is done. It hands the 1:1 sinks' results to the assembler, one sink a cycle,
   and writes each decimating sink's results into its history (four cycles, all sinks
   at once), which frees the downmix bank for the next frame. Items therefore reach the
   assembler in frame order. On an
   output frame it then runs one job for each channel pair of each decimating sink that
   outputs. A job reads its sink's history once a cycle, taps k and 47 - k in turn, and
   accumulates both channels of the pair, so it takes 48 cycles on one unit. Jobs are
   given to units as they come free, never two at once on one sink, because each history
   has one port. Units 0 to 3 take no new job while a downmix is waiting for them. A sink
   whose jobs are all done goes to the assembler. A decimating sink between output frames
   sends only a packet-end item, when the frame ends its input packet. The stage ends
   with a frame-end item.

Each result follows its term by the MAC unit's depth, nine cycles from the issue. The
register at the history and coefficient reads adds one of them, which lengthens the
drain of every phase by a cycle and leaves the issue rate of one term a cycle per unit
unchanged.

The assembler takes one sink frame a cycle and writes its packet into the ring at once,
ahead of any scheduler read. A frame is complete when its last packet is written, or its
history is written if no packet holds it.

Arrival model and budget cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Packets arrive no closer than 32 link characters at the format's character rate, which
is 61 cycles at 594 MHz and 485 cycles at 74.25 MHz. At 192 kHz a video line carries
192 kHz divided by the line rate of frames, so the worst bursts come from the lowest
line rates at the highest character rates, with deep colour raising the character rate.
The latency of the last frame of a burst is the work of the whole burst less the time
that the burst takes to arrive. The cases below cover each kind of burst. Every sink is
enabled and has eight channels unless the case says otherwise, since a disabled sink
shortens the downmix and takes no decimation job. The estimates are for
``NUM_MAC_UNITS`` = 6 with the overlap above.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Sinks
     - Estimate (cycles)
   * - A, worst frame alone
     - 16 channels
     - all at 4:1, output frame
     - 590
   * - B, 4K30 timing
     - 16 channels, three frames a line, 242 cycles apart
     - all at 2:1, third frame of a line
     - 900
   * - C, stereo layout 0
     - four frames in one packet
     - all at 2:1
     - 780
   * - D, 4K60 timing
     - 16 channels, two frames a line, 121 cycles apart
     - all at 4:1
     - 650
   * - E, 1080p24 stereo
     - packets of four and three frames, 485 cycles apart
     - all at 2:1
     - 1,050
   * - F, 4K24 at 16-bit colour (594 MHz)
     - 16 channels, four frames a line, 121 cycles apart
     - all at 2:1
     - 1,150
   * - G, 4K24 at 12-bit colour (445.5 MHz)
     - 16 channels, four frames a line, 161 cycles apart
     - all at 2:1
     - 1,100

Without the overlap, cases E and F would take about 1,620 and 1,360 cycles with four
units, and F about 1,320 with six, because during a downmix only four units are busy.
``NUM_MAC_UNITS`` is 6, the only count that keeps every case at least 50 cycles under
the bound of 1,300. Five units miss the bound in case F, which reads 1,323 cycles in
``MAX_LATENCY`` with them and 1,134 with six. The bench runs each case and prints the
largest latency that it reads from ``MAX_LATENCY``. The measured figures are in
``runs/``.

MAC unit
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Input
     - control, sample and tap index held for the cycle in which the history and
       coefficient words are registered beside their macros
   * - Operand
     - history select (8:1 of 48 bits) or sample, coefficient lane or tap select, into
       operand registers
   * - Pre-add
     - sum of the two folded taps of one channel, rounded to 24 bits (decimation), or the
       sample alone (downmix)
   * - Multiply 1
     - radix-4 Booth recoding, partial products, compression to carry-save
   * - Multiply 2
     - carry-propagate add to a 40-bit product
   * - Accumulate
     - 46-bit add into accumulator A or B
   * - Round
     - rounding and saturation to 24 bits

Every history word and the coefficient word are registered beside their macro in the
cycle after the read. The wires from those registers to the units, with the 8:1 history
select or the 2:1 select of the coefficient lane, have the next cycle to themselves, and
the macro access (218 ps in the typical view, 381 ps with the derate at SS) never shares a cycle with a
crossing of the MAC channel. The input stage holds each term's control, sample and tap
index for that cycle, so a term's result is written nine cycles after its issue (issue,
unit control, input, operand, pre-add, two multiply stages, accumulate, round).

On the first full pass the operand registers were fed straight from the macros, and
the worst global-route path was history data into the pre-add of unit 3
(``pre_operand[19]`` at -289.7 ps, first-pass run record, global route and timing),
launched by an operand register that drove 44.5 fF with a 708 ps slew. The coefficient
word gets
the same register although each downmix unit takes only one 16-bit lane of it. Without
it the units would need their own coefficient register for the same cycle, so it costs
no flop, and its wire from the south-west column to the MAC channel is longer than any
history wire.

A decimation job holds the word of tap k until the word of tap 47 - k arrives, pre-adds
both channels of the pair, and feeds the multiplier channel A then channel B, so a unit
does one multiply a cycle in both modes.

Clocks, resets and gating
-------------------------

.. list-table:: Clock branches
   :header-rows: 1

   * - Branch
     - Gate
     - Enable
     - Feeds
   * - video
     - none
     -
     - ``u_video``
   * - always-on
     - none
     -
     - ``u_rst_sync``, ``clk`` side synchronizers and handshake state of ``u_regs``,
       gate enable logic and the registered enables of the engine and sequencer gates
   * - input
     - ``u_cg_input``
     - ``rx_valid``, packet in progress, a pending change of ``rx_ready``, reset
     - ``u_extractor``, FIFO write side
   * - engine
     - ``u_cg_engine``
     - frame in FIFO, packet in progress, engine work, any gate below it enabled, register
       request or access, reset
     - register file, coefficient memory, packet buffer, assembler common part,
       configuration copies
   * - sequencer
     - ``u_cg_seq`` under engine
     - frame in FIFO, packet in progress, sequencer work, reset
     - ``u_sequencer``, FIFO read side, histories
   * - unit n
     - ``u_cg_unitN`` under engine
     - operands or results in unit n, reset
     - MAC unit n
   * - sink n
     - ``u_cg_sinkN`` under engine
     - a sink frame for sink n while it is enabled, a packet in its ring or in flight, a
       change of its enable, reset
     - assembler lane n, ``u_schedN``

Register-level gates below these are inferred in synthesis, one for each enable that
at least four flops share. A flop whose synchronous reset or clear overrides its enable
(``if (!rst_sync_n) q <= 0; else if (load) q <= d;``) has a next state that the enable
alone does not hold, so synthesis first recasts it with the reset folded into the
enable: it loads on ``load`` or reset, and takes the reset value whenever reset is
active. The next state is the same in every cycle, and such flops then take
register-level gates like the rest, open during reset. On release 1.1's final netlist
846 flops hung on the sequencer and engine branches with no register-level gate, 574 of
them for that reason, and with two sinks they and the 264 buffers that reach them above
the register-level gates drew 105.8 uW of the 240.4 uW that two sinks draw above idle.
``rx_valid`` is synchronous
to ``clk`` and drives the input gate's enable directly, and a busy flag holds the gate
open from the first accepted beat until the packet's last FIFO write and descriptor
update, so the last subpacket of a data island is never left waiting. The sequencer's
cycle counter, which stamps frames, runs whenever a packet is in progress. Every gate
is enabled while its reset is active, because the flops behind it reset synchronously,
and every gate's enable is high in each cycle whose closing edge may change a flop
behind it. Every gate's test enable is ``scan_en``. Macro clock pins hang on the
register tree.

The engine and sequencer gates stand at the top of the tree, so they sample their
enables most of a branch latency (about 500 ps at SS after the first clock tree) before
the flops that form the conditions launch. Their enables therefore come from two always-on
registers (``engine_on_q``, ``seq_on_q``) that take the conditions one cycle earlier.
Each branch opens one cycle after its first condition rises and closes one cycle after
the last one falls. The synchronized register request also opens the engine gate
directly, since it comes from one flop. The register file counts the input branch's
error and frame pulses a cycle late, from always-on copies, because the engine gate
may still be closed in the cycle of the pulse. The spare closing edge changes no flop,
since every flop behind these gates holds while all their conditions are low.

Gate timing
~~~~~~~~~~~

The table gives, for each gate, the cycles in which its enable must be high and the
cycle from which it must be low. Cycle w is the last cycle in which any of the gate's
conditions holds, and a gate is closed in cycle w + N when its enable is low there. The
conditions are read where the ports or the unit interfaces show them: a frame in the
FIFO is ``fifo_empty`` low or ``fifo_frame_ready`` high, sequencer work is
``engine_busy``, a sink frame is ``item_valid`` with its ``item_sink`` and
``item_has_samples`` or ``item_packet_end``, and a packet in a ring is ``ring_push``,
``pb_rd_req`` or ``pb_rd_grant`` of that sink or its ``txN_valid``. The synchronized
register request is ``req_seen`` of the register file, which performs the access at the
edge at which its ``xack`` rises. A pending change of ``rx_ready`` is a cycle outside a
packet in which ``rx_ready`` differs from what the FIFO's free slots call for (at least
four, and five while the first packet of a 3D frame waits for its second). A register
access lasts from ``reg_req`` rising until ``reg_ack`` falls, or while ``reg_rst_n`` is
low, and the ``clk`` side is done with it 8 cycles later, since its request synchronizer
and acknowledge take 4.

.. list-table:: Gate enables
   :header-rows: 1

   * - Gate
     - Open
     - Closed from
   * - ``u_cg_input``
     - every cycle with ``rx_valid`` high, from the first accepted beat of a packet to
       its last, and every cycle with a pending change of ``rx_ready``, which is the
       cycle before the change
     - w + 8 after the last accepted beat, once ``rx_ready`` has been high for 2 cycles
   * - ``u_cg_seq``
     - the cycle after any cycle with a frame in the FIFO, a packet in progress or
       sequencer work
     - w + 2, with the 8 cycles after the last accepted beat counted as a packet in
       progress
   * - ``u_cg_engine``
     - every cycle in which a gate below it is enabled, and every cycle from
       ``req_seen`` rising until the edge after the access is performed, at which the
       copies load
     - w + 2 after the last enabled cycle of every gate below it, the last condition of
       ``u_cg_seq`` and the end of every register access
   * - ``u_cg_unitN``
     - every cycle with operands or results in unit n
     - w + 4 after the last condition of ``u_cg_seq``, because the sequencer waits for
       every result that it issued
   * - ``u_cg_sinkN``
     - every cycle with a sink frame for sink n while its ``ENABLE`` copy is 1, a ring
       write, a ring read or ``txN_valid`` high, and the cycle after its ``ENABLE``
       copy changes
     - w + 8 after its last sink frame, ring write, ring read, beat or change of
       ``ENABLE``

The sequencer and engine rows follow from the registered enables above: a condition in
cycle w holds the registered enable high in w + 1 only. The input figure allows for the
registered beat, the parity check and the last FIFO write and descriptor update, which
take 4 cycles. A sink frame is written into the ring in the cycle after it arrives and its
read is requested at once, so a sink's conditions leave no gap until its last beat is
taken, and its gate then closes within 2 cycles. The figures of 4 and 8 are allowances,
so a pipeline stage inside a branch lengthens its work but leaves them valid.

Three cases follow from the table. In idle (video on, no audio, no register access)
every gate is closed once the closing delays have passed. The gate of a sink whose
``ENABLE`` is 0 is closed, apart from the 8 cycles after the write that cleared it and
after a sink frame for it that was already in flight. Every gate is open from the fourth
``clk`` edge after ``rst_n`` falls until ``rst_n`` rises, which covers the two-cycle
synchronizer and the registered enables.

Clock tree
~~~~~~~~~~

The ``clk`` port stands on the west edge at y = 104.5 um, level with the video band, in
a core of 213 x 163 um. A buffer at the pin drives the trunk, which has four loads: the
video branch's chain, the always-on island's leaf with its delay stages, the engine
gate and the input gate's chain. The tree builder places every clock gate at the centre
of the loads on its own output net, whatever position it is given, so each branch
starts where its registers are. Left there, the trunk ran east along the band to the
engine gate, about 100 um from the pin, and its buffers up to the engine and input
gates drew 26.9 uW of the 185.6 uW of idle on run pass10's final netlist, with every
gate closed. The flow therefore moves the engine gate beside the pin's buffer after
the tree is built, so that the long wire to the engine tree lies below the gate and
stops in idle. The engine gate's enable comes from always-on registers
(``engine_on_q`` and the request synchronizer), which are clocked at the mean, about
500 ps after the gate at SS, so the enable has about 376 ps for one gate and the wire to
the pin (+27.9 ps of setup at SS on the tree of trial r11c, +28.3 ps on release 1.0's).
It is sampled at the gate's own edge as before, so the gate timing above is unchanged. The
input gate keeps its place, because its enable comes from ``rx_valid`` with the port's
external delay, and its chain keeps the gate as late as the input registers allow. The
chain is fed from the pin's buffer directly, and its stages stand beside the gate.

.. list-table:: Gate positions from the tree builder (Clock tree trials, trial t14)
   :header-rows: 1

   * - Gate
     - Position (um)
     - Registers below
     - Loads
   * - ``u_cg_input``
     - 21.5, 132.8
     - 453
     - extractor and FIFO write side, north-west
   * - ``u_cg_engine``
     - 96.5, 93.7
     - 12,876
     - the gates below and 1,118 registers of the register file, coefficient memory
       and assembler, spread over the whole core
   * - ``u_cg_seq``
     - 86.5, 89.6
     - 5,050
     - sequencer, FIFO read side and histories, between the macro rows
   * - ``u_cg_sink0`` to ``u_cg_sink3``
     - x 153.7 to 160.8, y 118.3 to 128.5
     - 510 each
     - assembler lane and scheduler, north-east
   * - ``u_cg_sink4`` to ``u_cg_sink7``
     - x 149.3 to 160.0, y 78.3 to 88.3
     - 510 each
     - assembler lane and scheduler, south-east
   * - ``u_cg_unit`` (six)
     - x 62.4 to 169.1, y 25.9 to 63.7
     - 438 each
     - MAC units, south half

The deepest branch passes three gates: the engine gate, a second-level gate and a
register-level gate. Each gate's subtree spans most of the core, so each takes two to
five buffer stages. The latest register in trial t14 (``u_sequencer.item_frame_end``,
562 ps at SS with the late derate) sees 15 buffer stages, two of them delay stages and
two repeaters, and three gates.
At SS a ``BUFx16f`` stage costs 25 to 40 ps, an ``ICGx4`` 36 ps and an ``ICGx1``
30 ps. The insertion aimed for is therefore a mean register arrival of about 470 ps
at SS and 290 ps at FF, with every register within 50 ps of the mean at SS and 35 ps
at FF. The macro clock pins hang on the register tree, each through two ``BUFx8`` of
its own (one midway, one at the pin) that are fed from its gate's tree and aimed 20 ps
ahead of the mean, because each macro input needs about 50 ps of hold and the read
paths bind setup.

The port-register limit of the timing budget is split between the offset of a
branch's mean and the spread inside the branch. The tree builder pads the shallower
branches with delay chains, and the flow removes chain stages where every branch
behind a stage stands above the mean. A stage is about 25 ps at SS, so a branch mean
is set to within about 12 ps there. The ungated branches move by another 30 ps against
the gated ones between SS and FF (video +22 ps at SS and -10 ps at FF in trial t14),
because their chains scale differently with the corner. Branch offsets are therefore
held within 25 ps of the mean, which leaves 19 ps on either side for the spread inside
a branch with port registers (video, input and sinks). The other branches are bound
only by hold.

The branch means alone do not hold the port registers together, because the means are
taken over every register of a gate's group, and a leaf of input registers can stand
40 ps early inside a group that is on the mean. After the island's leaf, the flow
therefore measures the registers that a data input reaches, or that reach an output,
through logic alone (2,262 registers, a superset of the timing budget's port
registers) against the mean arrival of all registers of ``clk``, from which the port
budgets count and against which sign-off measures them. It removes chain stages that
serve only late ones, makes the buffers that serve only late leaves one
threshold-voltage flavour faster, and puts the port registers of each leaf that stands
more than 15 ps before the mean behind ``BUFx4`` delay stages of their own (about 30 ps
a stage at SS). Run pass8 aimed at the port registers' own mean, which stood 17.7 ps
after that of all registers, and its routed wires put the video pipe's third stage at
+52.3 ps and the input registers at -48 ps at SS; on the tree of run pass9 the balance
took the port registers from -45.5 and +24.7 ps to -16.9 and +24.1 ps about the
registers' mean. The routed wires move the deep input branch about 26 ps earlier
against the rest than placement parasitics have it, so the ECO stage measures the port
registers once more on the extracted wires and swaps clock buffers one flavour faster
or slower, the nearest buffer to each leaf outside 30 ps at SS under which no other port
register would leave the tolerance; a swap keeps the footprint, so no wire moves.

The tree builder leaves some leaves of the register-level gates wider than its 20 um
clusters, with the driver at one edge (run pass8: 14 sequencer registers over 32 by
21 um, 69.3 ps of clock-pin slew at TT once routed). Every leaf of registers that spans
more than 40 um in width and height together is cut in two across its longer side,
each half behind its own driver at its centre, and the cut repeats until no leaf of two
registers or more is wider (158 leaves in one round on run pass9's tree, which left one
leaf of five registers over 32 by 34 um and 104.2 ps at TT; 275 in four rounds on run
pass10's, with clock pins at most 54.8 ps at TT once routed). A clock buffer that drives
no pin is removed, and so on upwards.

Every picosecond between neighbouring scan flops on different branches
costs hold buffers on the shift paths, and the sequencer branch, whose 5,050 registers
span 87 ps at SS, sets that cost.

The chains above every gate (on the video branch, on the always-on island's leaf and
above the input gate) toggle in every cycle, idle included, so they are built of
``BUFx2`` (19 to 24 ps a stage at SS) rather than of the tree builder's largest buffer.
A chain of ``HB4xp67`` above the input gate, about two and a half times a ``BUFx2``'s
delay for the same switched energy, was tried on the tree of run pass10 (Clock-tree
power trials, trial r11a). Its coarse steps left the input registers 62 ps before the mean
after the branch balance, the timing repair then sized three of its stages up to
``BUFx4``, and the input gate's enable ended at -95 ps of setup, so the input chain
stays ``BUFx2``.

The always-on registers (the reset synchronizer, the two enable registers of the top,
the request synchronizer and the late flags of the register file) carry no port budget
of their own, but the reset synchronizer's first stage takes ``rst_n`` and counts among
the registers that the port balance holds to the mean. They therefore stand at the
mean as well, on a leaf of their own: the flow cuts them from the video tree, whose
trunk would otherwise toggle for them in every cycle, and feeds their leaf from the
port's buffer, with ``HB4xp67`` delay stages of its own up to the mean, so that the
video branch's chain serves the video pipe alone. Left early, without stages (trial
r11b), the island stood 430 ps before the mean at SS and the port balance put its port
registers behind 14 ``BUFx4`` stages, 37 uW in idle at the tree stage against 8 uW for
the seven ``HB4xp67``. The placer spreads the island's registers over 23 by 60 um, where
their logic is, and their leaf then needs a ``BUFx8``. They switch only on a reset, a
change of an enable, a register request or a late flag, so the flow gathers them at
their centre before it builds their leaf, which then takes a ``BUFx4``.

The buffers above the branch gates take the smallest clock buffer that keeps their
nets within the slew limit, since the tree builder makes them its largest. The enables
of the second-level gates stay met with the gates at the centres of their loads. In
trial t14 the sequencer gate's enable had 301 ps of slack at SS and the input gate's
50 ps.

The trees below the 306 register-level gates hold about 2,000 of the tree's
low-threshold buffers, which leaked 19.5 uW of the 49.5 uW of idle leakage on run
pass10's final netlist. Every binding gate enable lies above them (the branch gates'
enables and the register-level gates' own), and a register-level gate's registers
shift with its tree, so each of these buffers takes the regular threshold where its
net stays within the clock slew limit less 5 ps at SS. The port balance, which may
make a buffer above late port registers one flavour faster, then starts from the
regular threshold there.

The clock-pin slew limit is 60 ps at TT, and the tree is built for 55 ps at SS. Clock
wires are estimated on M5 (``set_wire_rc -clock``), leaf clusters are at most 20 um
across, and every clock net that is still over the limit after the tree builder gets
repeaters, with every load cluster of that net taking as many as its farthest one
needs, spaced at most 40 um apart, so that its branches stay balanced. A register-level
gate whose output is over the limit takes the ``ICGx4`` of the branch gates.

Resets
~~~~~~

Each reset passes as data through two flops without reset (``aud_reset_sync``), so that
both its assertion and its release are synchronous to every flop and gate enable. All
other flops reset synchronously from the synchronizer's output, because ASAP7 scan flops
have no asynchronous reset. ``scan_mode`` selects the raw reset in place of the
synchronizer. Assertion and release each reach the synchronizer's output at the second
edge of the domain's clock, and the flops behind it act on them at the third.
``rx_ready`` and every ``txN_valid`` are gated by the synchronizer's last flop, which is its
output outside scan mode, so they close one edge before the logic behind them is cleared;
the gate bypasses the scan-mode selection, so that no mode has a path from ``rst_n`` to an
output port. ``reg_ack`` comes from a flop and
closes with that logic.

The minimum ``rst_n`` length covers the register handshake. If the ``reg_clk`` side has
seen the acknowledge when ``rst_n`` falls, it lowers its request within three ``reg_clk``
cycles, and the ``clk`` side must see that low level before it leaves reset, or it would
take the old request for a new one and its acknowledge would complete the next access.
Three ``reg_clk`` cycles and three ``clk`` cycles are 33 ns, or 38 ``clk`` cycles, so the
minimum is set at 64 cycles (57 ns).

The always-on flops and those behind the input gate are cleared at the third ``clk`` edge
after ``rst_n`` falls. The engine and sequencer gates take their enables from registers,
so when one of them is closed at assertion the flops behind it are cleared an edge later,
at the fourth. These are the register file with ``SINK_CONFIG``, the coefficient memory
port, the configuration copies, the assembler, the rings and schedulers, the sequencer
and the MAC units. No port sees the later edge, because every ``txN_valid`` is 0 from
the second edge.

The minimum ``reg_rst_n`` length is four ``reg_clk`` cycles. The request level is then
low for at least two ``reg_clk`` cycles, against the three ``clk`` cycles that the ``clk``
side needs to see it.

Register handshake
~~~~~~~~~~~~~~~~~~

The ``reg_clk`` side takes an access from the port, holds its address, data and
direction, and raises its request level. The ``clk`` side synchronizes the level and, in
the first cycle that it sees it high, copies the held fields into its own flops. It
performs the access, puts the read data on its held read bus, and raises its acknowledge
level. The ``reg_clk`` side, on seeing the acknowledge, pulses ``reg_ack`` with the read
data and lowers the request. The ``clk`` side lowers the acknowledge when it sees the
request low, and the ``reg_clk`` side takes no new access until it sees the acknowledge
low.

The ``clk`` side leaves reset idle and treats a request that is high as new, so an
access made during a ``clk`` reset is performed once afterwards. If the request falls
while the ``clk`` side is still performing an access, which only a ``reg_clk`` reset
causes, it finishes the access without raising the acknowledge and returns to idle. The
``reg_clk`` side leaves reset idle and waits for the acknowledge to be low before it takes
an access, so an old acknowledge can never complete a new access.

Unit interfaces
---------------

All buses of eight sinks are flattened with sink n in the nth field. ``rst_sync_n`` is the
synchronized ``rst_n`` on ``clk`` and ``reg_rst_sync_n`` that of ``reg_rst_n``, both active
low and synchronous. Every unit's gated clock and its activity output are wired in the
top, where the gate enables are formed.

Extractor and FIFO to sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (seq)
     - Width
     - Description
   * - ``fifo_frame_ready``
     - in
     - 1
     - a frame is at the head
   * - ``fifo_head_desc``
     - in
     - 21
     - head frame descriptor: bits 2:0 pairs minus one, 3 last frame of its input
       packet, 4 block start, 20:5 stamp
   * - ``fifo_rd_en``, ``fifo_rd_word``
     - out
     - 1, 3
     - read one word of the head frame
   * - ``fifo_rd_data``
     - in
     - 64
     - the word, in the cycle after ``fifo_rd_en``
   * - ``fifo_pop``
     - out
     - 1
     - release the head slot
   * - ``cycle_count``
     - out
     - 16
     - stamp counter, advancing on every edge of the sequencer clock, which runs from
       a packet's first beat until its frames are complete

Sequencer to memories
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (seq)
     - Width
     - Description
   * - ``coef_hold``
     - out
     - 1
     - the sequencer wants the coefficient memory, register accesses wait
   * - ``coef_reg_busy``
     - in
     - 1
     - a register access to the coefficient memory is in progress; the sequencer owns
       the memory from the cycle after it sees ``coef_hold`` high and this low
   * - ``coef_rd_en``, ``coef_rd_addr``
     - out
     - 1, 8
     - read a coefficient word
   * - ``coef_rd_data``
     - in
     - 64
     - two cycles after ``coef_rd_en``, from a register beside the macro, to units 0 to 3
   * - ``hist_ce``, ``hist_we``
     - out
     - 8, 8
     - per-sink history enable and write
   * - ``hist_addr``, ``hist_wdata``
     - out
     - 64, 512
     - per-sink address and write word
   * - ``hist_rdata``
     - in
     - 512
     - per-sink read word, two cycles after the read, from a register beside the macro,
       to every unit

Sequencer to assembler
~~~~~~~~~~~~~~~~~~~~~~

At most one item a cycle, with no back-pressure.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (seq)
     - Width
     - Description
   * - ``item_valid``
     - out
     - 1
     - an item this cycle
   * - ``item_sink``
     - out
     - 3
     - its sink
   * - ``item_has_samples``
     - out
     - 1
     - the item carries an output frame; 0 for a packet end alone
   * - ``item_samples``
     - out
     - 192
     - output channel o in bits 24o + 23 : 24o
   * - ``item_packet_end``
     - out
     - 1
     - the input frame was the last of its packet
   * - ``item_restart``
     - out
     - 1
     - first item since the sink was enabled (or disabled and enabled again) or its
       channel count or ratio changed
   * - ``item_channels``
     - out
     - 3
     - M minus one, from the frame's configuration
   * - ``item_frame_end``
     - out
     - 1
     - last item of a frame; with ``item_has_samples`` and ``item_packet_end`` both 0 it
       carries nothing else
   * - ``cs_capture``, ``cs_bit``, ``cs_block_start``
     - out
     - 1, 1, 1
     - a frame was loaded, its channel 0 C bit and its ``B``
   * - ``frame_done``
     - in
     - 1
     - the packet write or drop of a ``item_frame_end`` item has happened

Assembler, packet buffer and schedulers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Width
     - Description
   * - ``pb_wr_en``, ``pb_wr_addr``, ``pb_wr_data``
     - assembler, buffer
     - 1, 6, 256
     - packet write, always granted
   * - ``ring_full``
     - schedulers, assembler
     - 8
     - ring holds eight packets
   * - ``ring_wr_slot``
     - schedulers, assembler
     - 24
     - slot of the next write
   * - ``ring_push``
     - assembler, schedulers
     - 8
     - a packet was written at ``ring_wr_slot``
   * - ``pb_rd_req``, ``pb_rd_slot``
     - schedulers, buffer
     - 8, 24
     - read request and slot
   * - ``pb_rd_grant``
     - buffer, schedulers
     - 8
     - the read is issued this cycle
   * - ``pb_rd_data``
     - buffer, schedulers
     - 256
     - data of the read granted in the previous cycle
   * - ``sink_drop``
     - assembler, registers
     - 8
     - a packet was dropped for a full ring

Register file
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (regs)
     - Width
     - Description
   * - ``sink_config``
     - out
     - 128
     - the eight ``SINK_CONFIG`` registers, to the readers' copies
   * - ``cm_req``, ``cm_we``, ``cm_addr``, ``cm_wdata``
     - out
     - 1, 1, 9, 32
     - coefficient access, held until ``cm_ack``
   * - ``cm_ack``, ``cm_rdata``
     - in
     - 1, 32
     - access done, read data with it
   * - ``bch_error``
     - in
     - 1
     - a packet was discarded
   * - ``frame_commit``
     - in
     - 3
     - frames accepted this cycle
   * - ``latency_valid``, ``latency_cycles``
     - in
     - 1, 16
     - a frame completed with this latency
   * - ``sink_drop``
     - in
     - 8
     - from the assembler
   * - ``fifo_empty``, ``fifo_full``, ``engine_busy``
     - in
     - 1, 1, 1
     - for ``STATUS``
   * - ``xreq``, ``xwe``, ``xaddr``, ``xwdata``
     - in
     - 1, 1, 12, 32
     - from ``u_reg_port``, request level and held fields
   * - ``xack``, ``xrdata``
     - out
     - 1, 32
     - acknowledge level and held read data

The register file stands in the south-west column, and the configuration fields go to
readers across the die. Each reader keeps its own copy in ``aud_config_copy``, a flop for
each field that loads from ``sink_config`` at every edge of the engine clock, so every
long wire ends in a flop and has a whole cycle.

.. list-table:: Configuration copies
   :header-rows: 1

   * - Instance
     - Fields
     - Flops
   * - ``u_assembler.g_lane[n].u_config``
     - ``ENABLE``, ``CS_RATE`` of sink n
     - 8 x 5
   * - ``u_schedN.u_config``
     - ``ENABLE`` of sink N
     - 8 x 1
   * - ``g_sequencer_config[n].u_config``
     - ``ENABLE``, ``CHANNELS``, ``RATIO`` of sink n
     - 8 x 6

The synchronized request holds the engine gate open until well after the acknowledge, so
the engine clock runs at the edge after every write, and every copy takes the write at
that edge, all together. No reader therefore sees part of a write, and a disabled sink's
lane and scheduler clear their state at the same edge (DR-14).

Beside each sequencer copy a flag on the engine clock records that the sink's ``ENABLE``
was 0 at some edge since the last frame load, and is cleared in the cycle after a load.
It sits on the engine clock because the sequencer clock may be stopped between two loads
while the master disables and enables a sink. The sequencer restarts a sink whose flag is
set at the next load, and while a sink is disabled it clears the restart of every frame
in flight for it. Each assembler lane takes no item after a disable until an item with
``item_restart``, so the frames loaded before the enable are dropped (DR-21).

On the second full pass the worst routed setup path ran from ``u_regs.config_q[4][0]`` to
``u_assembler.g_lane[4].count[0]`` at -483 ps, through a placement buffer that drove
78 fF over an 11.7 kOhm net (second-pass run record, what the reports show). The copies
load at every engine edge rather than on a write strobe, because the register gates that
synthesis infers would put all copies of one sink behind one gate, whose enable would
cross the die again. They carry the ``keep`` attribute, because yosys's ``opt_merge``
merges flops with the same inputs and would bring the fan-out back. The synthesis script
runs it with ``-keepdc``, which already spares flops without an initial value, and the
attribute holds the copies if that changes. ``make synth`` at commit bf1b3ad kept all
96. It gives 14,809 flops against 14,052 at commit 94c0d84, the other 661 being the
read-data registers and the MAC units' input stages.

Floorplan
---------

The die is 217.30 x 167.13 um (36,317 um2), 1.3 times as wide as tall. It was fixed at
RTL freeze from that synthesis (cells 10,220 um2, macros 8,157 um2, 53% of the core), and
later RTL changes move the utilization, not the die. Data flows west to east. The two
history rows stand against the core's north and south edges, so that no logic lies
beyond a macro row, and everything between them is one region of logic with the video
band at mid-height. The west column holds the packet input, extractor and FIFO (MY, in
the north-west corner) and the register port, register file and coefficient memory
(R180, in the south-west corner). The MAC array and the sequencer fill the centre, with
the MAC channel between the inner history columns. The east column holds the assembler
between the schedulers, and the packet buffer stands in the north-east corner. Schedulers
0 to 3 lie in the gap between the north row and the packet buffer, under their pins, and
4 to 7 in the south-east corner. Stage 1 of the video band is at the west edge, stage 3
at the east edge and stage 2 near the middle outside the MAC channel.

Every macro faces its pin edge toward the logic that uses it and its read-data pins,
which fill the lower part of the pin edge in R0, toward the centre: the north row is MY
(west columns) and R0 (east columns), the south row R180 and MX. Halos leave room for
about five hold buffers per macro input, in a soft-blocked zone beside the pins. A row
segment beside a macro is at least 14 um long or blocked.

The arrangement follows from a count of the signals that must cross each edge and
channel against the tracks there. Tracks are those of M2 to M7 across the opening, less
the power straps (about 7% of M5, 13% of M6, 11% of M7) and the quarter that global
route holds back. Global route itself holds back only 0.15 of M5 and M7, the upper
vertical layers: with a quarter there, the vertical crossings of the band's east half,
where the assembler's lanes run between the north and south sinks, overflowed
(Global route record).

.. list-table::
   :header-rows: 1

   * - Edge or channel
     - Opening
     - Signals
     - Tracks
     - Use
   * - history read pins, each macro
     - 18.1 um of M4 pin edge
     - 48
     - 283 (M4)
     - 17%
   * - packet buffer read pins
     - 12.3 um of M4 pin edge
     - 256
     - 256 (M4, every track)
     - 100%
   * - escape channel between two histories
     - 4.0 um, 42 um long
     - 107 (outer macro's read, write, address, controls)
     - 180 (M3, M5, M7)
     - 59%
   * - MAC channel at a history row
     - 23.6 um, 42 um long
     - 214 (two inner macros)
     - 1,080 (M3, M5, M7)
     - 20%
   * - north sink pins
     - 26.1 um of M5 pin edge
     - 268
     - 544 (M5, two tracks a pin)
     - 99%
   * - north sink pin gap, routing
     - 27.3 um
     - 268
     - 1,250 (M3, M5, M7)
     - 21%
   * - video band, lengthwise
     - 32.6 um
     - 208
     - 1,470 (M2, M4, M6)
     - 14%
   * - band, crosswise
     - 213 um
     - about 1,500 (576 read bits, the packet buffer's 256 to the south schedulers,
       control)
     - 9,750 (M3, M5, M7)
     - 15%
   * - a history row, crosswise
     - 42 um of macro
     - none
     - M5 and M7 over the macros
     - 0

The packet buffer's read pins take every M4 track of their 12.3 um, so their wires turn
onto M3 and M5 within the zone beside the pins: at 35 usable vertical tracks per um the
256 wires need about 7.3 um. The blocked zone beside each macro's pins is therefore as
wide as the larger of its hold buffers' share and its read wires' turns less the 1 um
halo (6.3 um for the packet buffer, whose hold buffers alone would take 4.1 um). With
strips of logic north and south of the rows (run second-pass, and the placed database of
run pass3), the placer put the assembler north of the north row and the MAC array south of
the south row, and their traffic to the centre crossed the rows over M5 and M7 only,
which the count above leaves at zero. On the same global-route script (five congestion
rounds) the placed database then overflowed 2,700 times, and 24 times with the rows
against the edges, with 17% less wirelength.

The floorplan script places the ports in the order of ``flow/pin_order.cfg``, spread
evenly over each group's span on every second track (96 nm). Pins on the west and east
edges are on M4 and those on the north and south edges on M5, so each pin lies on a
layer that runs across its edge. The script stops when a span has fewer than two tracks
a pin. The spans are fractions of the die edge, counted from the south on the west and
east edges and from the west on the north and south edges. The tracks are those of the
kit's 48 nm M4 and M5 grids within each span, counted on the floorplan database of
commit 264960f.

.. list-table:: Pin groups
   :header-rows: 1

   * - Edge
     - Span
     - Ports
     - Length (um)
     - Layer, tracks
     - Tracks taken
   * - west
     - 0.03 to 0.13
     - scan, 34
     - 16.7
     - M4, 348
     - 20%
   * - west
     - 0.15 to 0.36
     - register port, 79
     - 35.1
     - M4, 731
     - 22%
   * - west
     - 0.37 to 0.39
     - ``reg_rst_n``, ``reg_clk``
     - 3.3
     - M4, 69
     - 6%
   * - west
     - 0.40 to 0.60
     - ``vid_in``, 208
     - 33.4
     - M4, 696
     - 60%
   * - west
     - 0.61 to 0.63
     - ``rst_n``, ``clk``
     - 3.3
     - M4, 70
     - 6%
   * - west
     - 0.64 to 0.97
     - packet input, 67
     - 55.2
     - M4, 1,149
     - 12%
   * - east
     - 0.40 to 0.60
     - ``vid_out``, 208
     - 33.4
     - M4, 696
     - 60%
   * - north
     - 0.71 to 0.83
     - sinks 0 to 3, 268
     - 26.1
     - M5, 544
     - 99%
   * - south
     - 0.71 to 0.98
     - sinks 4 to 7, 268
     - 58.7
     - M5, 1,223
     - 44%

The north group is the tight one, since it must stay between the north history row and
the packet buffer. Its 268 pins leave 8 tracks spare, so five more ports, or a span
0.45 um shorter, would stop the script. Its
wires leave the pins on M5 and spread onto M3 and M7 in the gap below, which the routing
count above gives at 21%.

Signals stay within M1 to M7: the router starts at M2, since M1 holds the cells' pins and
the rails, and reaches the pins from there. Placement aims at a density of 0.50, a few
points above the cells' share of the free area (44%), so that the band does not fill
beyond about 60% once repair and the clock tree add their cells.

The chip's bumps form an array at 50 um pitch, centred on the die, four columns (x 33.65,
83.65, 133.65 and 183.65 um) by three rows (y 33.55, 83.55 and 133.55 um). The rails
alternate from column to column, ``VDD`` in the first and third, so no two bumps stand
nearer than 50 um and each rail has six. Under each column runs a bundle of five M9 straps
of its rail, 1.6 um wide at 2.6 um pitch (the spacing of wide M9), which the 16 um bump pad
covers. M8 carries both rails across the whole die in alternating 1.6 um straps, a pair
every 6.4 um. The sign-off IR run feeds each rail only under its own bumps, at every strap
of the bundle at the bump's row and 5 um above and below it.

Timing budget
-------------

At SS, 0.63 V and 100 C each budget is the period less 27 ps of setup uncertainty and
the external delay, divided by 1.05 for the OCV derate, less about 10 ps of clock-path
derate.

.. list-table::
   :header-rows: 1

   * - Path
     - External (ps)
     - Internal share (ps)
   * - register to register
     - 0
     - 811
   * - packet input
     - 355
     - 473
   * - sink ports
     - 445
     - 387
   * - video bus
     - 400
     - 430
   * - register port (10 ns)
     - 4,000
     - 5,678

The macros have only a typical view, which every corner reads, so their cell delays are
derated by the corner's own speed as well as by the 10% of a typical-only view. The
speed is that of the kit's regular-threshold flop (``DFFHQNx1``, clock to output) against
its typical corner over its whole Liberty table, at most 1.59 at SS and at least 0.67 at
FF. The late derate is therefore 1.75 at SS and 1.10 elsewhere, and the early derate 0.60
at FF and 0.90 elsewhere. The view's setup and hold times (50 ps at the address and data
pins) take the slow corner's 1.59 at SS, as the kit's flop's setup does (10.2 to 20.6 ps
from TT to SS at one entry of its table), and stay at the view's figure at TT and FF,
which bounds a faster corner. Sign-off loads one corner at a time and names its role,
and the flow, which loads SS and FF together, takes the SS late and the FF early figure.

.. list-table:: Macro access (218 ps in the typical view)
   :header-rows: 1

   * - Corner
     - Late (ps)
     - Early (ps)
   * - SS
     - 381
     - 196
   * - TT
     - 240
     - 196
   * - FF
     - 240
     - 131

A path from a macro's read pins gets the late access out of the 811 ps. On run pass10's
final database the derated delays leave every corner's worst path where it was. The
paths launched by a macro, the packet buffer's reads into the schedulers, lose 141.5 ps
of setup at SS (+343.3 to +201.9 ps) and 64.7 ps of hold at FF (+141.9 to +77.1 ps). The
worst macro paths run into macro inputs (+16.7 ps of setup at SS on run pass10), and the
derated setup time takes about 30 ps from them (the packet buffer's address at -15.5 ps
before repair on the tree of trial r11e), which the flow's repairs recover. The history and coefficient reads, which cross
the MAC channel to the units, are therefore registered beside their macros (see MAC
unit), and each crossing wire starts from a flop with the whole budget less
clock-to-output and setup. The configuration fields that leave the register file end in
a copy beside each reader for the same reason (see Register file).

Port delays count from the mean clock arrival at all registers of ``clk``, and the
registers on port paths must lie within 5% of the period (44 ps) of that mean at every
corner. Hold is
checked at FF with 8 ps of uncertainty, and each macro input needs about 50 ps of hold.
The crossing between ``clk`` and ``reg_clk`` carries only level signals and held fields,
so it is bounded by one ``clk`` period and has no hold check.

Power and IR budget
-------------------

Standard-cell power for the ratios leaves out the macros and the video pipe. Idle must be
at most 15% of full load and two sinks at most 35%. At 192 kHz the engine is busy for
roughly a tenth of the cycles, so full load is small, about 0.5 to 1 mW at the typical
corner, and idle, which is leakage, the always-on island and the clock root, must stay
under about 60 uW. Leakage at the typical corner is about 0.15 nW per RVT cell, 1.5 nW
per LVT cell and 12 nW per SLVT cell, so RVT comes first, LVT is used where timing needs
it, and SLVT is kept near 5% of cells against the cap of 35%. Two sinks keep everything
that runs whatever the sink count, idle included, and about a quarter of the rest. For
two sinks to stay within 35%, that shared part must therefore stay under about 13% of
full load (S + (100 - S) / 4 = 35 gives S = 13.3). Idle alone is above it (23.9% on run
pass7), so the two-sink ratio cannot be met until idle falls.

.. list-table:: Power workloads
   :header-rows: 1

   * - Workload
     - Input
     - Sinks
   * - full load
     - eight channels at 192 kHz
     - all eight at eight channels and 4:1
   * - two sinks
     - as full load
     - 0 and 5 at eight channels and 4:1, the others disabled
   * - idle
     - none, ``rx_valid`` low
     - all enabled, video on

In every workload ``rx_data`` and ``rx_last`` hold their value while ``rx_valid`` is low,
and ``scan_in`` is held, so that the figures count the block's own activity and not
that of inputs which it ignores. The video bus carries random data in every cycle.

The downmix lasts 2C cycles for each enabled sink, so every pair of sinks costs the
sequencer and the array the same: 4C cycles of downmix a frame on units 0 to 3, the
decimation (four jobs of 48 cycles a sink, one at a time on each history), and each
sink's assembler lane, scheduler and history. Any pair is therefore as good as another,
and the workload keeps sinks 0 and 5, as in the earlier runs, so that its figures
compare with theirs.

With two sinks the sequencer's clock still runs for work that does not shrink with the
sink count. Every output frame takes 192 cycles of decimation, because the four jobs of
a sink run one after another on its single-port history, and every frame keeps its load,
its history writes and items, and the tail in which its packets are built and the
pipeline drains. In the RTL bench the sequencer gate is open in 15,680 cycles of the
two-sink window against 31,520 at full load, and the engine gate in 16,012 against
31,852 (Sequencer work for disabled sinks). Before the downmix walked only enabled
sinks, it read one word for four sinks at a time, and three of its four lanes served
disabled sinks.

On the final netlist of run pass7 full load was 963.4 uW, idle 23.9% and two sinks
58.0%, with the sequencer gate open in 27,968 cycles of the two-sink window. If all
34.1 points above idle fell in proportion to the sequencer's and engine's open cycles,
which the walk over enabled sinks cuts by 44%, and the units' 6% more cost nothing, two
sinks would come to 43.0%. The walk over enabled sinks therefore leaves the two-sink
ratio at about 43% or more, and misses 35% on its own. The rest must come from idle and from the
shared work above. The figure is a projection from open cycles in the RTL bench, and no
layout had measured it then. On run pass8, before that change, full load was 969.6 uW,
idle 24.7% and two sinks 58.6%; idle there was mostly leakage (105.0 of 239.0 uW), which
the repairs and swaps after the tree raise as they make cells faster. Run pass9, with the
change and the ECO stage's leakage recovery, measured full load at 1,057.1 uW, two sinks
at 51.6% and idle at 29.0%: leakage fell to 50.6 uW in idle, but the clock buffers that
switch in idle rose from 92.5 to 216.4 uW, in the shared trunk and its delay chain
(206.5 uW, of which 102.1 uW in 17 buffers of the video branch, which the power script
counts with the standard cells because one video leaf was left without a load when the
island's registers moved off it; Ninth pass run record, Power). Run pass10 removes clock
buffers without a load at the tree stage, and measured full load at 936.0 uW, idle at
19.8% (185.6 uW) and two sinks at 45.3% (424.4 uW). Idle is now the shared trunk with the
always-on island's leaf and delay stages (66.1 uW), the input branch's chain above its
gate (21.6 uW), leakage (49.5 uW) and the island's and register port's flops (25.2 uW).
The chain cannot move below the input gate, since the gate's enable has only 23.5 ps of
setup slack at SS with the chain above it (Tenth pass run record, Power).

The video pipe is the video team's. It consists of the three register stages of
``u_video``, the clock buffers and inverters whose whole fanout is video flops, and
every buffer on the bus whose paths all run from ``vid_in`` to stage 1, from one stage
to the next, or from stage 3 to ``vid_out``. The power script finds all three by query
on the netlist. The pipe's power depends only on the pixel data and on the wire length
that the outline sets, and it is the same in every workload. At random pixel data its
wires alone draw about as much as the whole audio engine at full load (1.68 mW of
switching in the bus buffers against 1.35 mW for all other standard cells, on the final
netlist of run second-pass), so no gating of the engine could meet the ratios with the
pipe counted. It stays in IR and in total power, and the power script reports it in a
row of its own.

For IR, each 256x64 macro counts 1.2 mW and each other macro 2.0 mW. The requirement is
3% at 1.25 times full-load power, and static drop is linear in current, so the limit is
2.4% per rail at full-load power. The chip grid is fed from bumps at 50 um pitch on M9.
