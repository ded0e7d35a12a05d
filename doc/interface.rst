Devonport-AUD interface specification
=====================================

``devonport_aud`` receives audio sample packets from one receive link layer, mixes them
down for eight sinks, decimates for sinks with a lower rate ceiling, and hands each
transmit link layer finished sample packets with their BCH parity. A 208-bit video bus
passes through in exactly three clock cycles. This document gives everything that is
seen at the ports and registers.

Ports
-----

Every input and output is registered inside the block, except the clocks and resets, and
``rx_ready`` and ``txN_valid`` leave their flops through a gate that the last flop of the
``rst_n`` synchronizer closes.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx_data``
     - in
     - 64
     - ``clk``
     - packet input beat
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``rx_last``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``rx_ready``
     - out
     - 1
     - ``clk``
     - block accepts a beat
   * - ``txN_data``
     - out
     - 64
     - ``clk``
     - sink N packet beat, N = 0 to 7
   * - ``txN_valid``
     - out
     - 1
     - ``clk``
     - sink N beat valid
   * - ``txN_last``
     - out
     - 1
     - ``clk``
     - sink N last beat of a packet
   * - ``txN_ready``
     - in
     - 1
     - ``clk``
     - sink N link layer accepts a beat
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - register address, in 32-bit words
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access complete, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid with ``reg_ack``
   * - ``vid_in``
     - in
     - 208
     - ``clk``
     - video bus in
   * - ``vid_out``
     - out
     - 208
     - ``clk``
     - video bus out, ``vid_in`` three cycles earlier
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - ``clk``
     - scan test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs

``scan_en`` and ``scan_mode`` must be 0 in functional operation. ``scan_in`` is then
ignored and ``scan_out`` carries no defined value.

Packet streams
--------------

Both the input and the eight outputs use the same valid/ready stream. A beat is
transferred on a rising edge of ``clk`` where valid and ready are both 1. The sender
holds data, valid and last stable from the cycle that valid rises until the beat is
transferred, and it never waits for ready before raising valid. A packet is exactly five
beats, and last is 1 on the fifth beat only.

.. list-table:: Beat format
   :header-rows: 1

   * - Beat
     - Bits 63:56
     - Bits 55:32
     - Bits 31:24
     - Bits 23:0
   * - 0 (header)
     - 0
     - 0
     - BCH(32,24) parity of bits 23:0
     - HB2 (23:16), HB1 (15:8), HB0 (7:0)
   * - 1 to 4 (subpacket 0 to 3)
     - BCH(64,56) parity of bits 55:0
     - SB6 (55:48), SB5 (47:40), SB4 (39:32)
     - SB3
     - SB2 (23:16), SB1 (15:8), SB0 (7:0)

Bits 63:32 of a header beat are ignored on input and driven 0 on output.

BCH parity
~~~~~~~~~~

Both codes use the generator 1 + x^6 + x^7 + x^8 over an 8-bit register ``p``
that starts at zero. The data bits enter one at a time from bit 0 upwards (bit 0 of HB0
or SB0 first). For each data bit ``d``, with ``f = d xor p[0]``, the register becomes
``p >> 1`` and, when ``f`` is 1, is then exclusive-ORed with ``8'b1000_0011``. The parity is
``p`` after the last data bit (24 bits for a header, 56 for a subpacket).

Audio sample packets
~~~~~~~~~~~~~~~~~~~~

Two packet types carry audio. Every other type, and a packet whose header parity fails,
is discarded.

.. list-table::
   :header-rows: 1

   * - Field
     - Audio sample packet (HB0 = 0x02)
     - 3D audio sample packet (HB0 = 0x0B)
   * - HB1 bits 3:0
     - ``sample_present``, bit k for subpacket k
     - ``sample_present``, bit k for subpacket k
   * - HB1 bit 4
     - ``layout``
     - ``sample_start``
   * - HB1 bits 7:5
     - ignored
     - ignored
   * - HB2 bits 3:0
     - ``sample_flat``, bit k for subpacket k
     - ``sample_flat``
   * - HB2 bits 7:4
     - ``B``, bit 4 + k for subpacket k
     - ``B``, bit 4 + k for subpacket k

A subpacket holds two channels. SB0 to SB2 are the first channel's 24-bit two's
complement sample (SB0 least significant), SB3 to SB5 the second channel's, and SB6 their
status bits: bit 0 V, bit 1 U, bit 2 C, bit 3 P of the first channel, and bit 4 V, bit 5 U,
bit 6 C, bit 7 P of the second. A subpacket whose ``sample_flat`` bit is set is taken as
zero samples with zero status bits. A subpacket whose ``sample_present`` bit is clear is
ignored and its channels read as zero.

A frame is one sample period of every input channel.

- Layout 0 carries one frame of two channels in each present subpacket, in subpacket
  order, so a packet holds one to four frames. ``B`` bit 4 + k marks the frame of
  subpacket k as the first of a channel status block.
- Layout 1 carries one frame of up to eight channels. Subpacket k holds channels 2k and
  2k + 1. ``B`` bit 4 marks a block start.
- A 3D audio frame of up to sixteen channels takes two packets. The first has
  ``sample_start`` set and holds channels 0 to 7 as layout 1 does. The second has
  ``sample_start`` clear and holds channels 8 to 15. ``B`` bit 4 of the first marks a
  block start.

The input channel count C of a frame is twice the number of the highest present channel
pair plus one, so a layout 1 packet with subpackets 0 and 2 present has C = 6 and
channels 2 and 3 read as zero. A layout 0 frame has C = 2.

A packet is discarded whole when any of its five parities fails, when it is not exactly
five beats long, when a 3D packet without ``sample_start`` does not follow a 3D packet
with ``sample_start``, or when it is an audio packet with no subpacket present. A 3D
frame whose second packet is discarded, or does not come next, is discarded too. Each
discarded audio packet adds one to ``BCH_ERRORS``. A packet whose header parity fails
counts as audio when its HB0 is 0x02 or 0x0B, and the first packet of a discarded 3D
frame counts as discarded too, so a start packet whose second packet fails adds two. A
frame enters processing only when the packet that completes it has passed every check.
That cycle is the frame's acceptance.

Input flow control
~~~~~~~~~~~~~~~~~~

The sample FIFO holds sixteen frames. ``rx_ready`` is 1 when at least four frames are
free or a packet is in progress, so a packet once started is never stalled. It is 0 in
reset and for three cycles after reset ends. A full FIFO lowers ``rx_ready`` between
packets only, and no accepted frame is ever lost.

Output packets
~~~~~~~~~~~~~~

Each enabled sink receives audio sample packets (HB0 = 0x02) built from its own output
frames of M channels, M = 1 to 8, from ``SINK_CONFIG``.

- For M of 3 to 8, each output frame is one layout 1 packet. HB1 is ``{3'b000, 1'b1,
  sample_present}`` with the low ceil(M/2) bits of ``sample_present`` set. Subpacket k
  holds output channels 2k and 2k + 1.
- For M of 1 or 2, layout 0 is used, and the output frames that come from the frames of
  one input packet share one output packet, in order, one subpacket each. HB1 is
  ``{3'b000, 1'b0, sample_present}`` with the low F bits set, where F is the number of
  frames in the packet. A sink whose input packet gave no output frame (a decimating sink
  between output frames) sends no packet for it.
- HB2 is ``{B, 4'b0000}``. ``sample_flat`` is 0. ``B`` bit 4 + k is set for a present
  subpacket whose frame starts the sink's channel status block. In layout 1 every present
  subpacket carries the one frame, so at a block start all their ``B`` bits are set.
- A channel that the sink does not have (the second channel when M is odd, or for
  layout 0 when M is 1) carries a zero sample and zero status bits. Subpackets that are
  not present are all zero.
- The status bits of each output channel are V = 0, U = 0, C from the sink's channel
  status block, and P, which makes the 24 sample bits with V, U, C and P even.

Each sink keeps its own channel status block position, from 0 to 191. It is 0 for the
first output frame after the sink is enabled or after its channel count or ratio
changes, and it advances by one per output frame, wrapping at 192. Position 0 sets the
frame's ``B`` bit. The C bit at position q is bit q of the captured input block, except
bits 24 to 27, which are bits 0 to 3 of the sink's ``CS_RATE`` field as it stood when
the sink built its output frame at position 0. The block is captured from the C bit of
input channel 0 of every frame, in frame order, at the position that the input's ``B``
marks (position 0 at a frame with ``B`` set and at the first frame after reset, one more
for each following frame, wrapping at 192). The captured block is all zero after reset.
The subpacket that holds frame n takes its C bits from the block as captured up to and
including frame n, and from no later frame.

Samples
-------

Downmix
~~~~~~~

Output channel o of sink s, for a frame with input samples x_i of its C channels, is

   d(s, o) = sat24((sum over i < C of K(s, o, i) * x_i + 2^13) >>> 14)

where K is the signed 16-bit coefficient (1.0 is 16384), ``>>>`` is an arithmetic shift
and sat24 clamps to -2^23 .. 2^23 - 1. The sum is exact.

Decimation
~~~~~~~~~~

A sink at 1:1 outputs d(s, o) for every frame. A sink at 2:1 or 4:1 keeps a history of
its downmix results and outputs only on frames whose frame number n is 1 mod 2 (2:1) or
3 mod 4 (4:1). The frame number counts every frame processed since reset, from 0, and is
common to all sinks. On such a frame the output is

   y(s, o) = sat24((sum over k < 24 of T[k] * r_k + 2^14) >>> 15)
   r_k = (h(k) + h(47 - k) + 1) >>> 1

where h(j) is the sink's downmix result for channel o of frame n - j. A result that is
older than the sink's fill reads as zero. The fill is the number of frames processed
since the sink last restarted, including frame n, and h(j) is zero for j at or above the
fill. T is the fixed tap table below. Its taps sum to 32768, so the gain at DC is one.

.. list-table:: Decimation taps T[k]
   :header-rows: 1

   * - k
     - 0 to 5
     - 6 to 11
     - 12 to 17
     - 18 to 23
   * - T[k]
     - 1, 10, 24, 34, 19, -35
     - -123, -200, -197, -52, 239, 575
     - 768, 605, -20, -991, -1929, -2273
     - -1483, 707, 4102, 8019, 11472, 13496

The table is a 48-tap lowpass for sources at 192 kHz. Its response is 4.3 dB down at
19.2 kHz and 5.7 dB down at 20 kHz, with 17 dB of rejection at 24 kHz and more than
58 dB above 28.8 kHz. It is written by ``tools/gen_decim_taps.py``.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

The ``clk`` side of the register port performs a ``SINK_CONFIG`` write at the same edge
at which it raises its acknowledge towards the ``reg_clk`` side. Every unit that reads
the configuration keeps its own copy of the fields that it uses, and all copies take the
new value at the next ``clk`` edge. From the second ``clk`` edge after the write is
performed every unit acts on the whole new value, before it on the whole old value, and
never on part of one write. ``reg_ack`` rises at least two ``reg_clk`` periods after
that acknowledge, so a write is in effect everywhere before the master sees it
acknowledged.

The sequencer reads each sink's configuration when it loads a frame, and uses it for the
whole of that frame. A change therefore takes effect at a frame boundary, and a frame
loaded while no sink is enabled gives no packet. A sink restarts at a frame in which it is
enabled if it was disabled at any time since the previous frame was loaded, or if its
channel count or ratio differs from the previous frame's. A restart clears its fill and
its channel status position and drops a layout 0 output packet that is not yet complete,
as a fresh enable does. A disable and an enable between two frame loads, even while a
frame is being processed, therefore always restart the sink at the next frame. A
``CS_RATE`` write takes effect from the sink's next channel status block, so the four rate
bits of one block always come from one value.

Disabling a sink (``ENABLE`` written 0) empties its ring, abandons the packet being sent
and drops ``txN_valid`` at the second ``clk`` edge after the write is performed, before
the write is acknowledged, even in the middle of a packet. The link layer discards a
packet that ends without ``txN_last``. Disabling also drops the sink's incomplete layout 0
packet and restarts its channel status position, as a restart does. Sink frames still
in flight for a disabled sink are dropped without being counted, and no packet is sent
to a disabled sink. This holds for every frame loaded before the disable, even when the
sink is enabled again before that frame's packet is built, so the first packet after an
enable holds only frames loaded after the enable.

Ring and drops
~~~~~~~~~~~~~~

Each sink has a ring of eight packets in the packet buffer, and its scheduler holds the
packet being sent. A packet built for a sink whose ring is full is dropped and counted in
``SINK_DROPS``, so a stalled sink keeps nine packets (eight in its ring, one in its
scheduler) and the tenth is dropped. One stalled sink never stalls the engine or the
other sinks.

Register port
-------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds
them until it sees ``reg_ack``. ``reg_ack`` is 1 for one ``reg_clk`` cycle, in which
``reg_rdata`` holds the read data (it is 0 for a write). On the next cycle the master may
lower ``reg_req`` or present the next access. An access is acknowledged within 60 ns of
``reg_req`` rising. A ``COEF`` access may wait while the engine reads the coefficient
memory for a frame, and with its own reads and writes it then takes at most 316 ``clk``
cycles longer, so it is acknowledged within 350 ns. ``reg_clk`` may stop while no access
is in progress.

Every access is performed exactly once and in order. An access to an address that is not
in the map completes with read data 0, and its write is ignored.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0xDA0D_010N
     - N is the number of MAC units
   * - 0x002
     - ``STATUS``
     - RO
     - 0x1
     - bit 0 FIFO empty, bit 1 FIFO full, bit 2 engine busy
   * - 0x003
     - ``BCH_ERRORS``
     - RO, write clears
     - 0
     - discarded audio packets, 16 bits, saturating
   * - 0x004
     - ``FRAMES_IN``
     - RO, write clears
     - 0
     - accepted frames, 16 bits, wrapping
   * - 0x005
     - ``MAX_LATENCY``
     - RO, write clears
     - 0
     - largest frame latency in ``clk`` cycles, 16 bits, saturating
   * - 0x010 + n
     - ``SINK_CONFIG[n]``
     - RW
     - 0
     - sink n configuration, n = 0 to 7
   * - 0x018 + n
     - ``SINK_DROPS[n]``
     - RO, write clears
     - 0
     - packets dropped for a full ring, 16 bits, saturating
   * - 0x400 + w
     - ``COEF[w]``
     - RW
     - none
     - two downmix coefficients, w = 0 to 511

Bits that a register does not define read 0. A write to a counter clears it, whatever
the data. A count that happens in the same cycle as the clear is lost.

.. list-table:: SINK_CONFIG fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``ENABLE``
     - sink enabled
   * - 6:4
     - ``CHANNELS``
     - output channel count M minus one
   * - 9:8
     - ``RATIO``
     - 0 for 1:1, 1 for 2:1, 2 for 4:1, 3 is taken as 4:1
   * - 15:12
     - ``CS_RATE``
     - channel status bits 24 to 27 (sampling frequency) for this sink

Coefficients
~~~~~~~~~~~~

K(s, o, i) for sink s, output channel o and input channel i is in register ``COEF[w]``
with w = 2 * (128 * (s / 4) + 16 * o + i) + (s mod 4) / 2, in bits 15:0 for even s and
31:16 for odd s. The coefficient memory is not reset, so firmware writes every
coefficient that an enabled sink uses before enabling it. A sink of M output channels
uses K(s, o, i) for o < M only, and the others need not be written, since nothing that
they hold reaches a packet.

Each frame's downmix uses a ``COEF`` register either wholly as it stood before a write to
it or wholly as the write left it, for both of its sinks. A write acknowledged before a
frame's acceptance applies to that frame. A write still in progress at the acceptance,
or requested after it, applies to that frame for both sinks or for neither, so the order
is free there.

Latency
-------

A frame's latency runs from its acceptance to the write into the packet buffer of the
last packet that holds samples of it, or to its history write for a decimating sink
between output frames, and for a frame that no sink takes to the end of its processing.
It includes any wait behind earlier frames. A packet that is dropped for a full ring
counts as written. ``MAX_LATENCY`` records the largest latency since it was last
cleared.

With the six MAC units built, frame latency is at most 1,300 cycles for any input that
keeps to the arrival model. In that model packets come no closer than 32 link characters
at the video format's character rate (61 cycles at 594 MHz, the highest), and at 192 kHz
no more frames come in one line than that format's line rate allows. The budget cases
are listed in the plan.

Resets
------

Each reset may be asserted at any time, asynchronously, and must be held for its minimum
length with its clock running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 64 ``clk`` cycles
     - everything on ``clk``: FIFO, frames in flight, rings, sink outputs, registers
       including ``SINK_CONFIG``, counters and the captured channel status. Not the
       coefficient or history memories.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the ``reg_clk`` side of the register port only

``rx_ready`` and every ``txN_valid`` are 0 from the second ``clk`` edge after ``rst_n``
falls until the third edge after it rises, so they are 0 before the logic behind them is
cleared. While ``reg_rst_n`` is low, ``reg_ack`` is 0 from the third ``reg_clk`` edge after
it falls, and the port takes no request until the third edge after it rises. The video
pipe is never reset.

A reset of one domain alone affects the register port as follows.

- An access requested while ``rst_n`` is low waits without acknowledge until the reset
  ends and is then performed once, within its usual bound counted from the third ``clk``
  edge after ``rst_n`` rises. An access acknowledged more than three ``reg_clk`` cycles
  after ``rst_n`` falls is performed again after the reset. One acknowledged earlier may
  have been performed before the reset and cleared by it. A repeat is harmless because
  the reset cleared the effect of any write other than to ``COEF``. A ``COEF`` write cut
  by the reset may have left the coefficient of one of its sinks new and the other old,
  and the repeated write completes it.
- An access in progress when ``reg_rst_n`` falls is acknowledged in the first two
  ``reg_clk`` cycles of the reset, and is then complete, or never. One that is never
  acknowledged is performed once if the ``clk`` side had already taken it, and not at all
  otherwise. The first access after ``reg_rst_n`` rises is never confused with the one
  abandoned. It is performed and acknowledged normally, except that it may first wait
  for an abandoned ``COEF`` access to finish, which lengthens its bound by up to 350 ns.

Video
-----

``vid_out`` equals ``vid_in`` of three ``clk`` cycles earlier. It is not reset, so it is
undefined for the first three cycles after power-up.
