Devonport-AUD integration notes
===============================

``devonport_aud`` is one flat hard block in ASAP7, 217.296 um wide and 167.13 um tall,
with its signal pins on M4 and M5 at the die edge and its supplies on the chip grid's
M8 and M9 straps. It runs on a 1.125 GHz core clock (``clk``) and a 100 MHz register
clock (``reg_clk``), registers every input and output inside the block except the
clocks and resets (``rx_ready`` and ``txN_valid`` leave their flops through a gate that
the last flop of the ``rst_n`` synchronizer closes), and passes a 208-bit video bus through in three cycles. What the
ports carry is specified in the Devonport-AUD interface specification. This document
gives what the chip needs to place, connect, time and power the block.

The figures below come from run pass16e, whose final files the views were written from.
Run pass16e carries the RTL and chip grid of this commit, which differ from release
1.2's (the port gates above, the layout 1 block-start bits and the bump array under
Power). It is run pass16's layout with a functional ECO of the port gates (the gates of
``rx_ready`` and ``txN_valid`` take the reset synchronizer's last flop), followed by a
new detailed route, ECO stage and finish. The ``signoff`` command gives it SIGNOFF PASS
(28 checks passed), but the block is not signed off: the two-sink power ratio, which that
command does not measure, is missed, and is listed at the end.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from the final routed
database. ``FINAL_DIR=folder`` takes the final files of a finished run instead, without
running the flow again.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``devonport_aud.odb``
     - the routed database, with fill
   * - ``devonport_aud.gds``
     - the layout that sign-off judged, with the standard cells' layouts and the SRAM
       macros as empty cells
   * - ``devonport_aud.lef``
     - the abstract: outline, signal pins, supply pins on M8 and M9, obstructions on
       M1 to M7 with the pins cut out
   * - ``devonport_aud_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models in mode ``func`` at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C), with the latest clock-to-output
   * - ``devonport_aud_ss_early.lib``, ``_tt_early.lib``, ``_ff_early.lib``
     - the same models with the earliest clock-to-output, for the minimum (hold)
       analysis
   * - ``devonport_aud.v``
     - the netlist as routed, without taps and fill (the block has no decap cells)
   * - ``devonport_aud_physical.v``
     - the netlist as routed with every cell and the supply connections
   * - ``devonport_aud.spef``
     - the extracted parasitics
   * - ``devonport_aud_func_ss.sdc`` to ``devonport_aud_shift_ff.sdc``
     - the constraints of each mode at each corner, as sign-off read them
   * - ``pin_order.cfg``, ``devonport_aud_pins.tsv``
     - the pin order that the floorplan placed the pins from, and each pin's edge,
       layer and centre as routed

ASAP7 has one set of extraction rules, so the block has one SPEF, which sign-off read at
all three corners. The constraints differ between corners in the register that each
port budget counts from (the one nearest the mean clock arrival at that corner) and in
the derates of the SRAM macros (see SRAM macros).
Times are in ps and capacitances in fF, the units of the ASAP7 libraries. The source of
every mode is ``constraints/devonport_aud.sdc``, which needs the sign-off command's clock
arrival procedures and so is not handed over as it stands. The check that
``make views`` runs on the views is described in the README.

Pins
----

The die edges are 217.296 um (north and south) and 167.13 um (west and east). Every
signal pin is 0.144 um long and 0.024 um wide, on M4 on the west and east edges and on
M5 on the north and south edges, at least two tracks apart. Coordinates are pin centres
from the die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Port group
     - Edge
     - Layer
     - Span (um)
   * - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - west
     - M4
     - y 5.292 to 21.468
   * - ``reg_wdata``, ``reg_addr``, ``reg_we``, ``reg_req``, ``reg_ack``, ``reg_rdata``
     - west
     - M4
     - y 25.308 to 59.964
   * - ``reg_rst_n``, ``reg_clk``
     - west
     - M4
     - y 62.700 and 64.332
   * - ``vid_in[207:0]``
     - west
     - M4
     - y 66.924 to 100.188
   * - ``rst_n``, ``clk``
     - west
     - M4
     - y 102.780 and 104.460
   * - ``rx_data``, ``rx_valid``, ``rx_last``, ``rx_ready``
     - west
     - M4
     - y 107.388 to 161.724
   * - ``vid_out[207:0]``
     - east
     - M4
     - y 66.924 to 100.188, level with ``vid_in``
   * - ``tx0_*`` to ``tx3_*`` (sink 0 in the west)
     - north
     - M5
     - x 154.332 to 180.300, 6.5 um a sink, between the north history row and the
       packet buffer
   * - ``tx4_*`` to ``tx7_*`` (sink 4 in the west)
     - south
     - M5
     - x 154.380 to 212.844, 14.5 um a sink, east of the south history row

Within a group the bits rise with the coordinate, in the order of ``pin_order.cfg``.
Each sink's pins are ``data[0]`` to ``data[63]``, then ``valid``, ``last`` and ``ready``.
The abstract obstructs M1 to M7 over the whole outline except a slot around each pin,
which is the pin widened by the layer's spacing on both sides and at its inner end.
M8 and M9 carry only the supply straps inside the outline.

Clocks
------

``clk`` and ``reg_clk`` are asynchronous. Only levels and fields held stable by the
register handshake cross between them, through two-flop synchronizers. The constraints
bound each crossing to one ``clk`` period with ``-ignore_clock_latency`` and no hold
check, so the chip needs no relation between the two clocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - 889 ps
     - 5 ns
     - 27 ps, 8 ps
   * - ``reg_clk``
     - 10 ns
     - 5 ns
     - 27 ps, 8 ps

Each clock port drives the block's own tree. ``clk`` enters one buffer beside its pin
(``clkbuf_port``, a ``BUFx8_ASAP7_75t_SL`` on run pass16e), which drives the engine's
clock gate beside it, the input gate's delay chain, the video pipe's branch and the
always-on registers' leaf. On run pass16e the ``clk`` pin of the models is 1.01 fF at SS,
1.07 fF at TT and 1.17 fF at FF (0.70 to 0.78 fF on run pass10). In release 1.0 that
buffer was a ``BUFx4_ASAP7_75t_SL`` and the engine gate stood about 100 um into the
block, so the clock tree paths of the models differ from release 1.0's.

The port budgets count from the mean clock arrival at all registers of the clock, which
sign-off measured from the clock port with a ``BUFx4_ASAP7_75t_R`` driving it (run pass16e):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 506.3
     - 380.5
     - 311.8
   * - ``reg_clk``
     - 153.9
     - 110.1
     - 86.3

The chip's registers that talk to the block must be clocked at about the same time as
the block's registers, that is with the chip's tree up to the ``clk`` pin plus this
mean, to get the budgets below. On run pass16e the block holds its port registers within
28.9 ps of that mean at SS, 28.3 ps at TT and 27.1 ps at FF (44.45 ps allowed). The
timing models carry the same relation in their arcs, which count from the clock pin, and
list the block's shortest and longest clock tree paths as ``min_clock_tree_path`` and
``max_clock_tree_path``.

Resets
------

Both resets are active low and may be asserted at any time. Each passes through a
two-flop synchronizer of its own clock, so its clock must run while it is held.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 64 ``clk`` cycles (57 ns)
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles (40 ns)

A reset of one domain alone is allowed. ``rst_n`` clears everything on ``clk`` except the
coefficient and history memories and holds ``rx_ready`` and every ``txN_valid`` low, and
``reg_rst_n`` clears only the ``reg_clk`` side of the register port. What the register
port does when one domain is reset alone is specified in the interface specification,
section Resets, and the lengths are derived in the Devonport-AUD design plan, section
Resets. The video pipe is never reset. The constraints bound each reset input to one
period of its clock and give it no hold check. In mode ``shift`` (``scan_mode`` high) both
resets bypass their synchronizers; the port gates take the synchronizer's last flop in
every mode, so no path runs from ``rst_n`` to an output.

Port timing budgets
-------------------

Every budget is an external delay from the mean clock arrival at the registers, with
0 as its minimum. A budget holds an input's launch outside the block and an output's
capture outside. The neighbours are modelled as a ``BUFx4_ASAP7_75t_R`` driving every
input and 5 fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode ``func`` (ps)
     - Mode ``shift`` (ps)
   * - ``rx_data``, ``rx_valid``, ``rx_last``, ``rx_ready``
     - ``clk``
     - 355
     - 2,500
   * - ``txN_data``, ``txN_valid``, ``txN_last``, ``txN_ready``
     - ``clk``
     - 445
     - 2,500
   * - ``vid_in``, ``vid_out``
     - ``clk``
     - 400
     - 2,500
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 4,000
     - 2,500
   * - ``scan_en``, ``scan_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 444.5
     - 2,500
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 5,000
     - 2,500
   * - ``rst_n``
     - ``clk``
     - 0, bounded to 889 in all
     - 2,500, bounded to 5,000
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4,000, bounded to 10,000
     - 2,500, bounded to 5,000

On run pass16e the block meets every budget for setup and hold at every corner in both
modes. At FF the least hold slack of a port path is 8.6 ps, from ``tx5_ready`` (11.1 ps
on run pass15), and the least of the block is 5.32 ps, between two registers inside it
(7.69 ps on run pass15).

Timing models
-------------

Each model is the block in mode ``func`` at one corner, written in a session that holds
only that corner, from constraints without a driving cell on any port. An input carries
setup and hold against the clock of its budget, and an output its clock-to-output
against that clock, as a table over the output load. The arcs count from the block's
clock pin and include the block's own tree, with extracted parasitics, and neither OCV
derates nor clock uncertainty. The chip applies its own. ``scan_en`` and ``scan_mode``
have no arc, since the mode holds them at 0.

.. list-table:: Clock tree paths of the models, shortest and longest, rise and fall (run pass16e)
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 435 to 647
     - 327 to 440
     - 260 to 360
   * - ``reg_clk``
     - 110 to 148
     - 83 to 107
     - 68 to 84

The late file of each corner holds the longest
clock-to-output and the early file the shortest. A minimum analysis at the chip must read the early file, because a
clock-to-output arc has one value and the longest path would hide a hold miss. On run
pass16e the largest table entries of the two differ by up to 253 ps at SS, 196 ps at TT
and 164 ps at FF, each on ``tx7_valid``. The gated outputs differ most, because each
gate also takes the reset synchronizer's last flop. Outside ``rx_ready`` and
``txN_valid`` the difference is at most 41 ps at SS, 28 ps at TT and 20 ps at FF.
The clock-to-output tables are the block's own paths at each load of the table, since
OpenROAD's model leaves out the wire between a port's driver and its pin. The run
record of the views compares every arc with the block's own timing at its corner.

No path from an input or to an output passes an SRAM macro (checked at every corner when
the models are written), so no arc rests on the macros' typical-only views. Each
Liberty file says so in its library comment, and an arc that did would carry a comment
in its pin group.

Video pipe
----------

``vid_out`` equals ``vid_in`` of three ``clk`` cycles earlier, through three stages of
208 flops on an ungated clock branch and without reset, so it is undefined for the first
three cycles after power-up. Stage 1 stands at the west edge behind ``vid_in``, stage 2
near the middle of the block outside the MAC channel and stage 3 at the east edge ahead
of ``vid_out``. Each crossing between stages has the full period. The three cycles are
part of the chip's video latency, and the budgets of ``vid_in`` and ``vid_out`` (400 ps
each) leave the rest of the period to the block.

Scan
----

The block has 16 scan chains through 14,912 scan flops. Chain n runs from ``scan_in[n]``
to ``scan_out[n]``. ``scan_mode`` selects the raw resets in place of their synchronizers,
and ``scan_en`` makes every scan flop take its scan input and opens every clock gate. In
functional operation both must be 0, ``scan_in`` is then ignored and ``scan_out`` carries
no defined value. Mode ``shift`` times both clocks at 5 ns (200 MHz) with ``scan_en`` and
``scan_mode`` at 1.

.. list-table:: Chains on run pass16e
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Polarity at ``scan_out``
   * - 0, 2, 4, 6, 8, 10, 12
     - ``clk``
     - 988
     - in phase
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - ``clk``
     - 989
     - inverted
   * - 15
     - ``reg_clk``
     - 84
     - in phase

The first stage of each reset synchronizer is on no chain. The chains were found and
shifted in the netlist of run pass16e by the project's scan shift check (17,760 bits, no
mismatch). Mode ``shift`` meets setup and hold at every corner.

Since release 1.1 the 624 video registers are stitched as one run. On run pass16e they
are flops 290 to 913 of chain 14, counted from ``scan_in[14]`` (351 to 974 on run pass15,
the layout of release 1.2, and 340 to 963 on run pass13, that of release 1.1). Run
pass10, the layout of release 1.0, had them in twelve runs on chains 0, 5, 7, 9 and 14.
The chain order therefore differs from that of every release, and scan patterns must be
generated from run pass16e's netlist.

Power
-----

The block grid runs from rails on M1 and M2 through straps on M5, M6 and M7 to the chip
grid, which the block draws on M8 (horizontal) and M9 (vertical). The chip grid lies
under an array of twelve bumps at 50 um pitch, centred on the die, with the rails
alternating from column to column. No two bumps stand nearer than 50 um, and each rail
has six.

.. list-table:: Bump map (centres in um, from the die's lower-left corner)
   :header-rows: 1

   * - Row y
     - x 33.65
     - x 83.65
     - x 133.65
     - x 183.65
   * - 133.55
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
   * - 83.55
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
   * - 33.55
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``

Under each bump column the block draws a bundle of five M9 straps of the column's rail,
1.6 um wide at 2.6 um pitch, centred on the column (12 um across). The bump pad must be
at least 16 um across and land on all five straps. M8 carries both rails over the whole
die in alternating straps 1.6 um wide, a pair every 6.4 um, and joins every M9 strap of
its rail. The block has no other M9. Sign-off fed the static IR analysis only under these
bumps, on each strap of the bundle at the bump's row and 5 um above and below it (15
points a bump, 90 a rail).

Full load (eight channels at 192 kHz, every sink at eight channels and 4:1) drew
22.57 mW at TT on run pass16e, 17.63 mW of it in the SRAM macros at the specification's
fixed figures. At 0.7 V that is 32.2 mA on each rail, or 5.4 mA a bump.

On run pass16e the static drop at full load is 9.63 mV (1.38%) on ``VSS`` and 5.51 mV
(0.79%) on ``VDD``, fed only under the bumps, as on run pass16 before the ECO. Static
drop scales with current, so at 1.25 times full load that is 1.72% and 0.98%. The
specification allows 3% per rail at 1.25 times full load for the chip and block
together, which leaves at least 1.28% for the package, the bumps and the chip grid above
them.

SRAM macros
-----------

The block holds eleven macros of the kit: ``fakeregfile_128x64`` (the sample FIFO),
``fakeram_256x64`` (the coefficient memory and the eight histories) and
``fakeram7_64x256`` (the packet buffer). Each has only a typical timing view
(0.7 V, 25 C), which the block's timing uses at every corner, so every figure that
rests on one is an estimate. That covers every internal path into or out of a macro
(the history reads into the MAC units, the coefficient, FIFO and packet buffer reads,
and the writes into all of them), the macros' clock pins on the register tree and the
hold buffers at their inputs, and the IR drop, which counts each macro at the
specification's fixed power. The port arcs of the models do not rest on them (see
Timing models). The GDS holds the macros as empty cells, since the kit has no layout
for them, and sign-off judges them by their LEF pins.

Since release 1.1 the constraints derate the macros by 10% for the typical-only view
and by the corner's own speed, which is that of the kit's regular-threshold flop
(``DFFHQNx1``) against its typical corner, at most 1.59 at SS and at least 0.67 at FF.
The delay derates below are the products of the two (1.10 times 1.59 late at SS, 0.90
times 0.67 early at FF). Release 1.0 derated their delays by the 10% alone and left
their setup and hold checks as the view gives them.

.. list-table:: Derates of the SRAM macros in the constraints (run pass16e)
   :header-rows: 1

   * - Corner
     - Delay, late
     - Delay, early
     - Setup and hold checks
   * - SS
     - 1.749
     - 0.90
     - 1.59
   * - TT
     - 1.10
     - 0.90
     - 1.00
   * - FF
     - 1.10
     - 0.603
     - 1.00

A chip that times the block flat, from its netlist and parasitics, must give the
macros the same derates.

Open items
----------

The ``signoff`` command gives run pass16e SIGNOFF PASS (28 checks passed, in both modes
at every corner). The scan input that failed the slew check on run pass11 is now within
the limit. The worst slew of the block is 311.85 ps at SS, on input ``A2`` of the ``AO21x1``
cell ``_086905_``, against 320 ps allowed (309.13 ps on run pass15). One requirement of
the specification that the sign-off does not measure stays open. It concerns the block's
own power budget and changes none of the views.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on run pass16e
   * - standard-cell power ratios
     - two sinks 40.7% of 857.1 uW (35% allowed), idle 13.4% (15% allowed, met)
