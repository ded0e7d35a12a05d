Sequencer work for disabled sinks
=================================

On the final netlist of run pass7 the two-sink workload drew 58.0% of full load, and
the sequencer's gate was open in 27,968 cycles of the two-sink window against 31,520 at
full load. The RTL bench runs give the same counts. They were taken in Verilator, with a
counter of rising edges of each gated clock beside the bench, between the bench's
``workload_start_ns`` and ``workload_end_ns`` figures (750,675 cycles at full load).

Cause
-----

The downmix ran by sink group. For each group with an enabled sink it read one
coefficient word for every output channel o and input channel i < C, and the word fed
lane l to unit l for sink 4g + l. With sinks 0 and 5 both groups ran, 16C cycles a
frame, as many as with all eight sinks enabled, and three of the four lanes of each
word belonged to disabled sinks:

.. code-block:: text

   assign downmix_last_issue = downmix_running && downmix_row_end && downmix_output == 3'd7
                             && (downmix_group || !downmix_upper_group);
   coef_rd_addr <= {downmix_group, downmix_output, downmix_input};

In both windows ``downmix_running`` was high in 16,384 cycles (128 frames of 128
cycles), which is 59% of the two-sink gate's open cycles. The rest of the sequencer's
work already follows the enabled sinks. History writes and decimation jobs are made
only for enabled sinks, and the decimation of two sinks takes 192 cycles an output frame
because each history has one port.

Fix
---

A coefficient word now holds four output channels of one sink (address {sink, output
channel[2], input channel}), and the downmix walks the enabled sinks in order, two rows
of four output channels each, 2C cycles a sink (commit 82bf218). A ``COEF`` register
holds two sinks' coefficients, so a register read takes both words in turn and a write
puts both back, one cycle longer than before. The register map and the ports are
unchanged.

.. list-table:: Open cycles in the workload windows (RTL)
   :header-rows: 1

   * - Gate
     - Full load, before
     - Full load, after
     - Two sinks, before
     - Two sinks, after
   * - ``u_cg_seq``
     - 31,520
     - 31,520
     - 27,968 (88.7%)
     - 15,680 (49.7%)
   * - ``u_cg_engine``
     - 31,852
     - 31,852
     - 28,300
     - 16,012
   * - units 0 to 3, summed
     - 103,936
     - 103,936
     - 31,168
     - 32,960
   * - cycles with ``downmix_running``
     - 16,384
     - 16,384
     - 16,384
     - 4,096

The percentages are of the full-load count. Units 0 to 3 now all take each downmix row,
so with two sinks they are open in 6% more cycles in all, for the same number of
multiply-accumulates. The two-sink run's largest frame latency falls from 365 to 269
cycles.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (bded1d5)
     - After
   * - ``make bench``
     - 16 of 16, PASS
     - 16 of 16, PASS
   * - ``bench_max_frame_latency_cycles``
     - 1,145 (case F)
     - 1,145 (case F)
   * - slowest coefficient access in a random run
     - 250 ns
     - 280 ns
   * - ``make mutants``
     - 27 of 30, 19 of 20 (run pass7)
     - 27 of 30, 19 of 20, the same survivors
   * - ``make coverage``
     - 100% of lines, 99.8% of branches
     - 100% of lines, 99.8% of branches
   * - ``make gating``, ``checks/four_state.sh``
     - PASS
     - PASS
   * - ``make synth``
     - 66,851 cells, 14,857 flops, 17,582 um2
     - 66,898 cells, 14,914 flops, 17,602 um2

The first version wrote the lane with a variable part-select on the left. The bench
passed on it in Verilator, but on the RTL as yosys reads it, which ``make mutants`` runs
first, the workload failed with channel 1 of every sink at zero:

.. code-block:: text

   with no mutant on, run test=workload of devonport_aud_tb does not pass on the RTL as
   Yosys reads it: BENCH FAIL at 39954.327 ns (clk cycle 44943): sink 0 packet 1
   (frame 3): subpacket 0 channel 1 sample 000000, expected 000bce (frame 3)

Yosys had made a 16-bit write mask for the 64-bit word. Each lane now has its own
constant select.

Checks of the review
--------------------

The review of the change (design review DR-25 to DR-31) asked for bench checks of a
coefficient write that meets a downmix, a core reset that cuts one, the access bound,
unwritten coefficients and enable changes during a walk. They went into existing runs,
since the bench may have no more than twelve. A sweep that must reach a window inside
the design was measured once with a probe of internal signals bound beside the bench and
not committed, which printed the cycle of every downmix start and last issue, hold rise,
coefficient request and access state, and of every ``SINK_CONFIG`` write with the walk's
position.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Reach (probe)
     - Result
   * - ``status``
     - 182 writes to ``COEF[330]`` (sinks 4 and 5, identity coefficients otherwise),
       each against one eight-channel frame at 1:1; the model takes old and old or new
       and new
     - requests reach the memory in every cycle from 12 before the downmix start to 12
       after its last read, except 2 to 6 before the start, where a request takes the
       memory first and the start waits, and 8 frames come after the acknowledge
     - 139 frames before the write, 35 after it, 8 after the acknowledge, sinks always
       alike
   * - ``status``
     - 40 reads around a downmix of all eight sinks and sixteen inputs that follows an
       output frame at 2:1
     - the downmix waits 38 cycles for units 0 to 3, and the longest read waits 296
       cycles for its first read and 299 for its acknowledge on the ``clk`` side
     - slowest 310 ns against the bound of 350 ns
   * - every run
     - every access against 60 ns, and every ``COEF`` access against 350 ns
     -
     - slowest 60 ns and 310 ns
   * - ``resets``
     - 56 core resets falling half a cycle apart across a ``COEF`` write, then the
       register and the three others in its words read back
     - the reset met the access in its first read once, its second read three times,
       between its writes twice, in its second write twice and at its acknowledge once
     - every write completed, neighbours unchanged
   * - ``config``
     - channel counts 3, 2, 5, 4, 1, 7, 3 and 5 at 1:1, 2:1 and 4:1, with no coefficient
       for o >= M written since power-up, then full-scale values there
     - eight bursts
     - pass (``MAX_LATENCY`` 484)
   * - ``config``
     - sink 7 disabled and sink 5 enabled during walks of sinks 0 to 3 and 7, frames with
       every sink disabled, then sink 6, and sinks 0, 3, 4 and 7 each alone
     - the eight writes were performed while sinks 0, 1, 1, 1, 2, 2, 2 and 3 were walked,
       with sink 7 still to come or sink 5 not in the walk; five frames skipped the
       downmix
     - pass

.. code-block:: text

   [208771.871 ns] coefficient write sweep: 139 frames before the write, 35 after it, 8 taken after its acknowledge
   [281671.649 ns] coefficient reads against a downmix of 256 cycles: slowest 310.0 ns, bound 350.0 ns

The write sweep was also run on a copy of ``aud_coef_mem`` whose write lowers its busy
flag between its two writes and waits there while ``coef_hold`` is high, so that a
downmix can read between them. It fails as it should:

.. code-block:: text

   BENCH FAIL at 198401.686 ns (clk cycle 223174): frame 586 took COEF[330] of sink 4 from after the write and of sink 5 from before it

A copy of the assembler that keeps the second channel of the last pair for odd M fails
the mixed channel counts at their first packet. A copy of the sequencer without the
item mask passes, because the assembler clears the channels at or above M as well.

With the new checks ``make bench`` passes 16 of 16 items, ``make mutants`` catches 27
of 30 and 19 of 20 with the same four survivors, ``make coverage`` gives 100% of lines
and 99.8% of branches, and ``make gating`` and ``checks/four_state.sh`` pass.

Not run
-------

The power ratios were not measured, since that needs a placed netlist. The flow stopped
after synthesis. The figures above are open cycles of the gated branches and say
nothing yet about the power of the sequencer's tree. Its 939 clock buffers drew
67.5 uW with two sinks in the third clock-tree trial (Clock-tree power trials, Two
sinks), when the gate was open as long as before this change.

The plan's projection from these open cycles (Power and IR budget) puts two sinks at
43% or more of full load on run pass7's figures, because idle alone is 23.9% there, so
this change alone does not meet 35%.
