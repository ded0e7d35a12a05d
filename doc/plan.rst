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
     - address {group, output channel[2:0], input channel[3:0]}; lane l in bits
       16l + 15 : 16l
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

A coefficient write from the register port is a read-modify-write of one 64-bit word,
because ``fakeram_256x64`` has no write mask. Register accesses to the coefficient memory
wait while the sequencer holds it for a downmix, which is at most 256 cycles.

Frame schedule
--------------

Frames are processed in order. Each passes two stages, and the downmix of frame n + 1
overlaps the decimation of frame n.

Load and downmix
   The sequencer takes the FIFO's head frame, reads its channel pairs into the 16-channel
   sample bank (one word a cycle), reads each sink's configuration, and queues the
   frame's channel status bit, which goes to the assembler with the frame's first item. For each sink group g with an enabled sink (sinks 4g to
   4g + 3), output channel o and input channel i < C, one coefficient word feeds unit l
   of units 0 to 3 with lane l, for sink 4g + l, and sample x_i. Only the units whose
   sinks are enabled take the word, so the others' gates stay closed. That is 16C
   cycles for both groups, 256 at most. Results go to the downmix bank (eight sinks of
   eight channels).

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
that the burst takes to arrive. The cases below cover each kind of burst. Every sink has
eight channels unless the case says otherwise, and the estimates are for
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
``NUM_MAC_UNITS`` is therefore at least 5, and is set after the first synthesis to come
nearest the planned cell count while every case stays at least 50 cycles under the
bound of 1,300. The bench runs each case and prints the largest latency that it reads
from ``MAX_LATENCY``. The measured figures are in ``runs/``.

MAC unit
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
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

A history read carries 218 ps of macro access (240 ps with the 10% derate), wire and the
8:1 select, so it ends at the operand registers. A decimation job holds the word of tap
k until the word of tap 47 - k arrives, pre-adds both channels of the pair, and feeds
the multiplier channel A then channel B, so a unit does one multiply a cycle in both
modes.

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
     - ``rx_valid``, packet in progress, reset
     - ``u_extractor``, FIFO write side
   * - engine
     - ``u_cg_engine``
     - frame in FIFO, packet in progress, engine work, any sink active, register request
       or access, reset
     - register file, coefficient memory, packet buffer, assembler common part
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
     - a sink frame for sink n, a packet in its ring or in flight, a change of its
       enable, reset
     - assembler lane n, ``u_schedN``

Register-level gates below these are inferred in synthesis. ``rx_valid`` is synchronous
to ``clk`` and drives the input gate's enable directly, and a busy flag holds the gate
open from the first accepted beat until the packet's last FIFO write and descriptor
update, so the last subpacket of a data island is never left waiting. The sequencer's
cycle counter, which stamps frames, runs whenever a packet is in progress. Every gate
is enabled while its reset is active, because the flops behind it reset synchronously,
and every gate's enable is high in each cycle whose closing edge may change a flop
behind it. Every gate's test enable is ``scan_en``. Macro clock pins hang on the
register tree.

The engine and sequencer gates stand next to the root, so they sample their enables a
whole branch latency (about 500 ps at SS after the first clock tree) before the flops
that form the conditions launch. Their enables therefore come from two always-on
registers (``engine_on_q``, ``seq_on_q``) that take the conditions one cycle earlier.
Each branch opens one cycle after its first condition rises and closes one cycle after
the last one falls. The synchronized register request also opens the engine gate
directly, since it comes from one flop. The register file counts the input branch's
error and frame pulses a cycle late, from always-on copies, because the engine gate
may still be closed in the cycle of the pulse. The spare closing edge changes no flop,
since every flop behind these gates holds while all their conditions are low.

Resets
~~~~~~

Each reset passes as data through two flops without reset (``aud_reset_sync``), so that
both its assertion and its release are synchronous to every flop and gate enable. All
other flops reset synchronously from the synchronizer's output, because ASAP7 scan flops
have no asynchronous reset. ``scan_mode`` selects the raw reset in place of the
synchronizer. Assertion and release each take two cycles of the domain's clock to reach
the logic, and one more to reach the port flops.

The minimum ``rst_n`` length covers the register handshake. If the ``reg_clk`` side has
seen the acknowledge when ``rst_n`` falls, it lowers its request within three ``reg_clk``
cycles, and the ``clk`` side must see that low level before it leaves reset, or it would
take the old request for a new one and its acknowledge would complete the next access.
Three ``reg_clk`` cycles and three ``clk`` cycles are 33 ns, or 38 ``clk`` cycles, so the
minimum is set at 64 cycles (57 ns). Every other flop on ``clk`` is cleared two cycles
after assertion.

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
     - in the cycle after ``coef_rd_en``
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
     - per-sink read word, in the cycle after the read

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
     - first item since the sink was enabled or its channel count or ratio changed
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
     - the eight ``SINK_CONFIG`` registers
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

Floorplan
---------

The die is 1.3 times as wide as tall, and the core is sized at floorplan for 53%
utilization from the first synthesis. Data flows west to east. The west column holds the
packet input, extractor and FIFO in its north half, and the register port, register file
and coefficient memory (MY, pins facing east) in its south half. The MAC array sits in a
north-south channel with the eight histories in two rows on either side of it, the outer
columns reaching the array on M6 through escape channels of at least 5 um. The east
column holds the assembler and the packet buffer, which stands in the north-east corner
against the core's upper edge rather than in the north macro row: its read-data pins
fill the lowest 12.3 um of its west edge, and in the row they met the band's edge, where
the router could not clear them (second pass). Schedulers 0 to 3 lie along the north
edge under their pins and 4 to 7 along the south edge. The video band crosses at
mid-height with no macro in it, stage 1 at the west edge, stage 3 at the east edge and
stage 2 near the middle outside the MAC channel. Every macro is R0 or MY with its pin
edge facing the logic that reads it, and halos leave room for about five hold buffers per
macro input. A row segment beside a macro is at least 14 um long or blocked. The macro
rows stand 5 um back from the band's edges, since the vertical routes between the rows
turn into the band there. With a 1 um halo alone, global route overflowed along the
lower edge of the north row.

Signals stay within M1 to M7: the router starts at M2, since M1 holds the cells' pins and
the rails, and reaches the pins from there. Placement aims at a density of 0.50, a few
points above the cells' share of the free area (44%), so that the band does not fill
beyond about 60% once repair and the clock tree add their cells. The macros' read-data
pins lie in the lowest part of each pin edge (the packet buffer's 256 within its lowest
12.3 um), so the north row's lower edge, above the band, is where global route is most
crowded.

The chip grid's bumps stand at the crossings of each rail's M8 and M9 straps, 50 um
apart for each rail, starting 12.5 um from the core's lower-left corner (VSS) and 37.5 um
(VDD). The sign-off IR run takes one feed point on M9 at each bump.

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

Port delays count from the mean clock arrival at the port registers, and those
registers must lie within 5% of the period (44 ps) of the mean at every corner. Hold is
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
it, and SLVT is kept near 5% of cells against the cap of 35%. The two-sink case keeps
all shared logic, so the extractor, FIFO control, sequencer, register file and clock
root must stay under about 13% of full load.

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

The two sinks are taken from different groups because that pair costs the most. Two
sinks of one group need one downmix pass a frame (8C cycles), and a sink in each group
needs both (16C cycles), which doubles the coefficient reads and the time that the
sequencer and engine branches are open for the downmix. Everything else that two sinks
add is the same for any pair: the decimation (four jobs of 48 cycles a sink, one at a
time on each history), and each sink's assembler lane, scheduler and history. On the
final netlist of run second-pass, sinks 0 and 5 drew 1,082 uW and sinks 0 and 4 1,084
uW, against 968 uW for sinks 0 and 1 and 965 uW for sinks 4 and 5. Neither the edge
(north or south) nor the lanes within the groups moves the figure by more than 3 uW.
Since the downmix issues only to the lanes of enabled sinks, sinks 0 and 5 open two unit
branches (unit 0 in one pass, unit 1 in the other) where sinks 0 and 4 open one, so the
workload keeps sinks 0 and 5.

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
