ECO stage trials
================

The ECO stage was tried three times on run pass8's routed database and its extraction,
the last time as commit d7a7b4f has it (``/var/cache/devonport/ecodev*``, the stage's script with the
extraction's child session left out, since pass8's extraction was reused), each trial
finished by the finish stage, and the power ratios or ``signoff run --only timing`` run
on the result.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Port registers at SS (flow)
     - Result
   * - 1
     - clock step moves only buffers whose port registers are all out on one side; leakage
       recovery with the output pin's slew as its guard
     - -58.6..+52.6 to -51.5..+40.9 ps in three rounds (55 swaps), then no candidate
     - 8,874 cells one flavour slower; full load 928.8 uW (pass8 969.6), idle 182.8 uW
       (19.7%, pass8 24.7%), two sinks 515.9 uW (55.6%, pass8 58.6%), SLVT share 0.44%
       (pass8 3.98%)
   * - 2
     - a buffer also moves where the other port registers below it keep 10 ps of room
       inside the tolerance
     - -27.5..+30.8 ps in four rounds (84 swaps)
     - ``signoff`` port skew 26.8 ps at SS, 28.4 at TT, 29.8 at FF (44.45 allowed; pass8
       52.3 at SS); clock-pin slew 68.3 ps at TT (pass8 69.3); output setup at SS missed
       by 3.9 ps on ``scan_out[12]`` (5 endpoints); 31 slew pins at SS (pass8 23), the
       mux selects of one ``BUFx5`` up from 0.333 to 0.345 ns
   * - 3
     - the SDC read again after the clock swaps, and the SPEF after it; the recovery's
       slew guard over every pin of the net
     - as trial 2
     - 8,846 cells one flavour slower; ``signoff`` slack PASS (setup +5.21 ps at SS, hold
       +5.11 ps at FF); port skew 26.8, 28.4 and 29.8 ps at SS, TT and FF; clock-pin
       slew 68.3 ps at TT on 5 pins; slew pins 23 at SS, 12 at TT, 17 at FF, as on pass8

The stage's lines on trial 3::

    eco: 11 leaves with clock pins over 56 ps of slew at SS, 11 drivers one flavour faster
    eco: clock round 0, port registers from -58.6 to +52.6 ps of the mean 557.9 at SS, 47 leaves out
    eco: clock round 1, port registers from -52.2 to +48.0 ps of the mean 557.7 at SS, 34 leaves out
    eco: clock round 2, port registers from -27.9 to +38.2 ps of the mean 556.7 at SS, 3 leaves out
    eco: clock round 3, port registers from -27.5 to +30.8 ps of the mean 556.3 at SS, 0 leaves out
    eco: 84 clock buffers swapped for the port registers
    eco: 328 cells one flavour faster for setup, 127 for slew, 0 one flavour slower for hold
    eco: leakage recovery, 9227 cells with 25 ps of setup slack or more, 8846 one flavour slower, 381 left as they were
    eco: 8846 cells one flavour slower for leakage; setup 5.21 ps, hold 5.11 ps

``signoff run --only timing`` on trial 3's final database::

    PASS  slack        36 of 36 items passed, 486 s
    OPEN  clocks       14 of 16 items passed, 1140 s
    pass port_skew/func/SS/clk 0.026805 ns (at most 0.04445), u_assembler.g_lane[4].subpacket[64]$_DFF_P_/CLK at 0.5447, mean 0.5179; 0 of 1076 port registers over
    fail slew/func/TT 68.317 ps (at most 60), u_sequencer.g_bank[5].g_channel[5].downmix_value[23]$_DFF_P_/CLK; 5 of 14857 pins over

The flow's arrivals at SS include the late derate, so its mean (556 ps) stands above
sign-off's (517.9 ps); the offsets agree within a few picoseconds. Trial 1's first
setting of the clock step stopped with 29 leaves out because every buffer above them
also served port registers near the mean. The leaf driver swap moved the worst clock
pin by 1 ps only: the slew there is the wire's, and the tree stage's leaf cut (commit
9dee2dd) is the fix at its cause, first run in pass9. The power ratios were measured
on trial 1 only; trial 3 swapped 28 cells fewer.

Trial 3 is the ECO stage of commit d7a7b4f on run pass8's routing; run pass8's record
(``pass8.rst``) keeps the ECO stage of commit 2bbdffb, since that is what its full
sign-off ran on.
