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

Not run
-------

The power ratios were not measured, since that needs a placed netlist. The flow stopped
after synthesis. The figures above are open cycles of the gated branches and say
nothing yet about the power of the sequencer's tree. Its 939 clock buffers drew
67.5 uW with two sinks in the third clock-tree trial (Clock-tree power trials, Two
sinks), when the gate was open as long as before this change.
