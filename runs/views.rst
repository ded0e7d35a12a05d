Hand-off views of run second-pass
=================================

``make views FINAL_DIR=build/flow`` wrote the hand-off views from the final files of run
second-pass, which ``build/flow`` held as links, without running any stage of the flow.
The database and GDS are the ones that sign-off judged on that run (sha256 6ddceaf6 and
7dfe2317, as its report lists them). Ten openroad sessions ran one after another on 4
threads: the abstract and netlists in 16 s, one timing model a corner in 439 to 551 s,
most of it reading the parasitics again for each load of the output tables, and the
constraints of each mode and corner in 66 to 80 s each. A session peaked at 2.0 GB.

The views check passed all 37 of its checks, and each model matched the block's own port
timing at its corner. The self-test failed where it should, on an abstract with
``rx_valid`` renamed::

    FAIL 1136 signal pins of the abstract against 1138 GDS labels; without a label: rx_valid_in; label without a pin: rx_valid
    FAIL build/flow/views_reports/pin_renamed.lef: 1136 abstract against 1136 netlist ports; not in the abstract: rx_valid; not in the netlist: rx_valid_in
    FAIL 1136 ports in the pin order against 1136 signal pins of the abstract; not in the order: rx_valid_in; not in the abstract: rx_valid

and on the SS model set against the block at FF (1,421 of 1,474 arcs differ by more than
2 ps).

Abstract
--------

OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` gave the supply pins on the M9
straps alone and one obstruction over the whole outline on every layer from M1 to M9 and
on the six threshold implant layers, on top of the signal pins. A chip router would find
every pin under an obstruction and no supply on M8.
``flow/abstract_lef.py`` keeps the signal pins as written, takes the supply straps on M8
and M9 from the database and cuts each pin out of its layer, widened by the layer's
spacing (0.024 um on M4 and M5) on both sides and at its inner end.

.. list-table::
   :header-rows: 1

   * - Abstract
     - OpenROAD
     - Finished
   * - ``VDD``, ``VSS`` pins
     - 4 and 5 straps on M9
     - 3 and 4 straps on M8, 4 and 5 on M9
   * - obstruction
     - the outline on M1 to M9 and six implant layers
     - the outline on M1 to M7, less 1,136 pin slots (99.98% of M4 and M5 covered)
   * - signal pins under an obstruction
     - 1,136
     - 0

Timing models
-------------

``write_timing_model`` in a session holding one corner gave setup and hold at the inputs
equal to the block's own figures, but three faults:

- ``VDD`` and ``VSS`` came out as plain input pins, which a chip's timer takes for
  signals. They become ``pg_pin`` groups with a ``voltage_map``.
- The cell's area attribute had no semicolon.
- Each clock-to-output table is the delay up to the port's driver plus the driver's own
  delay at each load, so the wire from the driver to the pin is missing. The tables are
  now the block's own latest and earliest clock-to-output at each load of the table.

Measuring those tables met a trap of the timer: a load set after the first timing update
is timed wrongly until the parasitics are read again. ``tx4_data[20]`` at SS kept its
figure for no load (781.3 ps) when 5 fF was set, against 798.9 ps after the parasitics
were read again. Each load is therefore followed by ``read_spef``, which is most of a
model session's time.

.. list-table:: Largest difference of the model from the block at 5 fF, no derates
   :header-rows: 1

   * - Arcs
     - Corner
     - OpenROAD's model
     - Finished model
   * - setup, hold (344 inputs each)
     - SS, TT, FF
     - 0.01 ps
     - 0.01 ps
   * - clock-to-output (786 outputs)
     - SS
     - -38.7 ps (``tx4_data[20]``)
     - -0.16 ps
   * - clock-to-output
     - TT
     - -24.2 ps (``tx4_data[20]``)
     - +0.10 ps
   * - clock-to-output
     - FF
     - -16.8 ps (``tx7_last``)
     - +0.12 ps

The finished tables differ from the block only by the interpolation between 2.88 and
5.76 fF. ``scan_en`` and ``scan_mode`` have no arc, since the functional mode holds them,
and the resets were not compared, since their bound is a maximum delay from the port
rather than a setup check. No path from an input or to an output passes an SRAM macro at
any corner, so no arc is marked as an estimate.

Comparison with the block
-------------------------

``checks/model_compare.py`` compares every arc with the block's timing at its corner,
taken with each port at a zero delay from its clock pin and 5 fF on each output, once
without derates, as the model is written, and once with the sign-off derates. A few
ports of each group, on run second-pass:

.. list-table:: Setup and hold at inputs, clock-to-output at outputs (ps)
   :header-rows: 1

   * - Port
     - Arc
     - SS model
     - SS with OCV
     - TT model
     - FF model
     - FF with OCV
   * - ``rx_data[0]``
     - setup
     - -226.8
     - -187.8
     - -199.0
     - -183.7
     - -162.0
   * - ``tx0_ready``
     - setup
     - -250.4
     - -220.9
     - -187.3
     - -150.0
     - -132.8
   * - ``vid_in[21]``
     - setup
     - -115.5
     - -67.9
     - -137.8
     - -146.1
     - -120.0
   * - ``reg_wdata[0]``
     - setup
     - 75.2
     - 88.5
     - 37.2
     - 18.2
     - 25.1
   * - ``rx_data[0]``
     - hold
     - 322.2
     - 359.9
     - 256.9
     - 218.5
     - 240.0
   * - ``tx0_ready``
     - hold
     - 465.6
     - 497.9
     - 343.5
     - 274.8
     - 293.8
   * - ``reg_wdata[0]``
     - hold
     - -28.5
     - -16.2
     - -9.8
     - 1.3
     - 8.3
   * - ``rx_ready``
     - clock-to-output
     - 979.3
     - 1,028.4
     - 680.5
     - 514.9
     - 540.6
   * - ``tx0_data[0]``
     - clock-to-output
     - 695.3
     - 730.1
     - 498.4
     - 390.7
     - 410.2
   * - ``vid_out[207]``
     - clock-to-output
     - 740.8
     - 777.9
     - 545.1
     - 433.8
     - 455.5
   * - ``reg_rdata[0]``
     - clock-to-output
     - 305.6
     - 320.9
     - 212.8
     - 160.5
     - 168.5

In every row the model equals the block without derates to 0.1 ps. Over all ports at SS
the sign-off derates add 8 to 48 ps to setup, 8 to 45 ps to hold and 14 to 57 ps to the
latest clock-to-output, and take 13 to 48 ps from the earliest (at FF 5 to 27, 5 to 27,
8 to 29 and 7 to 28 ps). The chip must add them with its own derates, since the model
carries none. For hold at FF, the early model carries the
shortest clock-to-output: 372.5 ps on ``tx0_data[0]`` against 390.7 ps in the late
model, 419.2 against 433.8 on ``vid_out[207]`` and 152.4 against 160.5 on
``reg_rdata[0]``, up to 29 ps apart on ``scan_out[14]``.

The SS model was also read by hand into OpenSTA as the one cell of a wrapper netlist,
with both clocks propagated and no other constraint than the one port's delay. It gave
``rx_data[0]`` 1,115.84 ps of setup slack at a zero input delay (889 + 226.8) and a hold
requirement of 322.20 ps, and ``tx0_data[0]`` a clock-to-output of 696.53 ps at 5 fF,
to which the model pin's own 0.36 fF adds 1.2 ps. That run is not part of ``make views``.

Constraints
-----------

Each mode's constraints were read at each corner in a session of their own, as sign-off
reads them, and written out. The functional files equal sign-off's own record of the
constraints at every corner, line for line and value for value, apart from the unit of
time (ps here, ns in sign-off's). The shift files did not at first: their port budgets
counted from other registers (``u_rst_sync.sync_q[1]`` instead of
``u_mac_array.g_unit[5].u_unit.product[36]`` at SS). The kit's clock gates carry a
``when`` condition on their clock arcs, under which OpenSTA passes no clock edge while
``scan_en`` holds SE at 1, so in mode ``shift`` every gated flop was unclocked and the
mean arrival came from the ungated ones alone. The view sessions now read copies of the
sequential libraries without that condition on the clock arcs, as sign-off does. With
them the shift files equal sign-off's at every corner as well, and the functional models
and constraints came out unchanged. In every file two derate lines of the SRAM macros
stand in another order.

Not checked
-----------

- No model of mode ``shift`` is written, so scan timing at the chip rests on the shift
  constraints and the block's own sign-off.
- The output transition tables are OpenROAD's, from the port driver alone, without the
  wire to the pin.
- ASAP7 has one set of extraction rules, so there is one SPEF for all corners.
- The abstract carries no antenna data, and no antenna rule of the kit applies. It was
  not read into a chip-level router.
- The GDS carries one label for each supply, which the check finds on a strap of its pin.

Run pass4
---------

``make views FINAL_DIR=/var/cache/devonport/pass4b/flow`` wrote the views again from run
pass4's final files (``6_final.odb`` sha256 621f5bdb) at commit 04cc57a, with the same
checks::

    views check: 37 checks, 0 failed
    model compare devonport_aud_ss.lib: 1474 arcs, 0 failed
    model compare devonport_aud_tt.lib: 1474 arcs, 0 failed
    model compare devonport_aud_ff.lib: 1474 arcs, 0 failed
    views-check-selftest: the check failed as it should
    views-check-selftest: the comparison failed as it should

The figures of the tables above stay those of run second-pass; the port timing of run
pass4 is in its sign-off record (``pass4.rst``).

Run pass9
---------

``make views FINAL_DIR=/var/cache/devonport/pass9/flow`` in run pass9's clone at commit
cba5cb9 wrote every view from the final files of release 1.0's layout (1,541 s)::

    views check: 37 checks, 0 failed
    model compare build/flow/views/devonport_aud_ss.lib: 1474 arcs, 0 failed
    model compare build/flow/views/devonport_aud_tt.lib: 1474 arcs, 0 failed
    model compare build/flow/views/devonport_aud_ff.lib: 1474 arcs, 0 failed
    views-check-selftest: the check failed as it should
    views-check-selftest: the comparison failed as it should

The models' clock tree paths run from 470 to 642 ps at SS, 351 to 480 ps at TT and 275
to 401 ps at FF for ``clk``. The largest table entries of the late and the early files
differ by up to 37 ps at SS (``scan_out[3]``), 28 ps at TT and 23 ps at FF
(``scan_out[14]``), a comparison of the two files' largest values per output (a
scratch script, not committed).

Run pass10
----------

``make views`` in run pass10's clone, after its ``make signoff``, wrote every view from
the final files of release 1.0's layout (1,753 s in its steps)::

    views check: 37 checks, 0 failed
    model compare build/flow/views/devonport_aud_ss.lib: 1474 arcs, 0 failed
    model compare build/flow/views/devonport_aud_tt.lib: 1474 arcs, 0 failed
    model compare build/flow/views/devonport_aud_ff.lib: 1474 arcs, 0 failed
    views-check-selftest: the check failed as it should
    views-check-selftest: the comparison failed as it should

The models' clock tree paths run from 480 to 642 ps at SS, 352 to 497 ps at TT and 276
to 416 ps at FF for ``clk``, and from 109 to 136, 82 to 98 and 67 to 77 ps for
``reg_clk``. The largest table entries of the late and the early files differ by up to
37 ps at SS (``tx6_data[27]``), 25 ps at TT (``tx6_data[39]``) and 21 ps at FF
(``scan_out[14]``), over the 786 outputs, a comparison of the two files' largest values
per output (a scratch script, not committed).

Run pass11
----------

``make views`` in run pass11's clone wrote every view from the final files of release
1.1's layout, beside its ``make signoff``::

    views check: 37 checks, 0 failed
    model compare build/flow/views/devonport_aud_ss.lib: 1474 arcs, 0 failed
    model compare build/flow/views/devonport_aud_tt.lib: 1474 arcs, 0 failed
    model compare build/flow/views/devonport_aud_ff.lib: 1474 arcs, 0 failed

The self-tests failed as they should (3 of 37 checks, and 1,470 of 1,474 arcs of the SS
model against the block at FF). The step times were not recorded. The models' clock tree
paths run from 422 to 631 ps at SS, 319 to 490 ps at TT and 264 to 415 ps at FF for
``clk``, and from 114 to 142, 87 to 102 and 71 to 80 ps for ``reg_clk``. The largest
table entries of the late and the early files differ by up to 46 ps at SS and 29 ps at
TT (``scan_out[6]``) and 21 ps at FF (``scan_out[14]``), over the 786 outputs, by the
same comparison as on run pass10. The constraints carry the macro derates of release
1.1 (``-cell_delay -late 1.7490`` and ``-cell_check`` 1.5900 at SS, ``-cell_delay -early
0.6030`` at FF).

Run pass13
----------

``make views views-check views-check-selftest FINAL_DIR=/var/cache/devonport/pass13/flow``
in run pass13's clone at commit 3d6561f wrote every view from the final files of release
1.1's layout, beside its ``make signoff``. The database and GDS are the ones that
sign-off judged on that run (sha256 ee8ea5f6 and a6a6c574, as its report lists them).
The ``views`` target runs the check and the self-tests first, so the two later goals had
nothing left to do::

    views check: 37 checks, 0 failed
    model compare build/flow/views/devonport_aud_ss.lib: 1474 arcs, 0 failed
    model compare build/flow/views/devonport_aud_tt.lib: 1474 arcs, 0 failed
    model compare build/flow/views/devonport_aud_ff.lib: 1474 arcs, 0 failed
    views-check-selftest: the check failed as it should
    views-check-selftest: the comparison failed as it should

The self-tests failed on 3 of 37 checks and on 1,470 of 1,474 arcs of the SS model
against the block at FF. Each model differs from the block by at most 0.15 ps on a
clock-to-output arc (``tx2_data[9]`` at SS) and 0.01 ps on setup and hold. The openroad
sessions took 20 s for the abstract, 392 to 488 s for a timing model and 54 to 72 s for
the constraints of a mode and corner. The abstract, the pin table and the pin order are
the same files as on run pass11, byte for byte, since run pass13 took run pass11's
stages up to the global route.

The models' clock tree paths run from 422 to 631 ps at SS, 319 to 489 ps at TT and 263
to 415 ps at FF for ``clk``, and from 114 to 142, 87 to 102 and 71 to 80 ps for
``reg_clk``, within 1 ps of run pass11's, whose clock tree stage it took. The largest
table entries of the late and the early files differ by up to 46 ps at SS and 29 ps at
TT (``scan_out[6]``) and 21 ps at FF (``scan_out[14]``), over the 786 outputs, by the
same comparison as on run pass10 (a scratch script, not committed). The constraints of
both modes carry the same macro derates as on run pass11: ``-cell_delay -late 1.7490``,
``-cell_delay -early 0.9000`` and ``-cell_check`` 1.5900 at SS, ``-cell_delay`` 1.1000
late and 0.9000 early at TT, and ``-cell_delay`` 1.1000 late and 0.6030 early at FF,
with no ``-cell_check`` derate at TT or FF.

Run pass15
----------

``make views`` in run pass15's clone at commit 0d6ea8f, after its ``make signoff`` and
``make picture``, wrote every view from the final files of release 1.2's layout in
``build/flow``. The database and GDS are the ones that sign-off judged on that run
(sha256 71ca6190 and 01738df0, as its report lists them)::

    views check: 37 checks, 0 failed
    model compare build/flow/views/devonport_aud_ss.lib: 1474 arcs, 0 failed
    model compare build/flow/views/devonport_aud_tt.lib: 1474 arcs, 0 failed
    model compare build/flow/views/devonport_aud_ff.lib: 1474 arcs, 0 failed
    views-check-selftest: the check failed as it should
    views-check-selftest: the comparison failed as it should

The self-tests failed on 3 of 37 checks and on 1,468 of 1,474 arcs of the SS model
against the block at FF. Each model differs from the block by at most 0.15 ps on a
clock-to-output arc (``tx2_data[19]`` at SS) and 0.01 ps on setup and hold. The openroad
sessions ran on 4 threads and took 18 s for the abstract, 393 to 434 s for a timing model
and 53 to 60 s for the constraints of a mode and corner. The abstract, the pin table and
the pin order are the same files as on run pass13, byte for byte.

The models' clock tree paths run from 426 to 641 ps at SS, 321 to 437 ps at TT and 262
to 363 ps at FF for ``clk``, and from 110 to 164, 83 to 118 and 68 to 93 ps for
``reg_clk``. Run pass15 took its clock tree from run pass14, which built every stage
from synthesis again, so these differ from run pass13's (422 to 631, 319 to 489 and 263
to 415 ps for ``clk``, 114 to 142, 87 to 102 and 71 to 80 ps for ``reg_clk``). The
largest table entries of the late and the early files differ by up to 43 ps at SS,
28 ps at TT and 21 ps at FF, each on ``scan_out[12]``, over the 786 outputs, by the same
comparison as on run pass10 (a scratch script, not committed). The constraints of both
modes carry the same macro derates as on run pass13: ``-cell_delay -late 1.7490``,
``-cell_delay -early 0.9000`` and ``-cell_check`` 1.5900 at SS, ``-cell_delay`` 1.1000
late and 0.9000 early at TT, and ``-cell_delay`` 1.1000 late and 0.6030 early at FF,
with no ``-cell_check`` derate at TT or FF.

Run pass16e
-----------

``make -j 3 views FINAL_DIR=build/flow`` in run pass16e's clone at commit 48dd4ad, after
its ``make signoff``, wrote every view from the final files of run pass16e's layout in
``build/flow``. The database and GDS are the ones that sign-off judged on that run
(sha256 fadd21dc and 94a2d4ab, as its report lists them)::

    views check: 37 checks, 0 failed
    model compare build/flow/views/devonport_aud_ss.lib: 1474 arcs, 0 failed
    model compare build/flow/views/devonport_aud_tt.lib: 1474 arcs, 0 failed
    model compare build/flow/views/devonport_aud_ff.lib: 1474 arcs, 0 failed
    views-check-selftest: the check failed as it should
    views-check-selftest: the comparison failed as it should

The self-tests failed on 3 of 37 checks and on 1,464 of 1,474 arcs of the SS model
against the block at FF. Each model differs from the block by at most 0.13 ps on a
clock-to-output arc (``tx2_data[42]`` at SS) and 0.01 ps on setup and hold. The openroad
sessions ran on 4 threads, three at a time, and took 38 s for the abstract, 919 to 952 s
for a timing model and 112 to 118 s for the constraints of a mode and corner.

Run pass15's views were not kept, so the abstract, the pin table and the pin order were
not compared with its files byte for byte. The pin table gives every port group the
edge, layer and span that the Devonport-AUD integration notes list under Pins, the
abstract's 1,136 signal pins are each 0.144 um by 0.024 um on M4 or M5, and the pin order
is the commit's own, unchanged since release 1.0.

The models' clock tree paths run from 435 to 647 ps at SS, 327 to 440 ps at TT and 260 to
360 ps at FF for ``clk``, and from 110 to 148, 83 to 107 and 68 to 84 ps for ``reg_clk``.
Run pass16e took its clock tree from run pass16, which built every stage from synthesis
again, so these differ from run pass15's (426 to 641, 321 to 437 and 262 to 363 ps for
``clk``, 110 to 164, 83 to 118 and 68 to 93 ps for ``reg_clk``). The largest table
entries of the late and the early files differ by up to 253 ps at SS, 196 ps at TT and
164 ps at FF, each on ``tx7_valid``, over the 786 outputs, by the same comparison as on
run pass10 (a scratch script, not committed). The gated outputs hold the largest
differences, since each gate has the reset synchronizer's last flop as a second source
beside its port register (sign-off's worst output setup at TT and FF runs from
``u_rst_sync.sync_q[1]`` to ``tx7_valid``). The eight ``txN_valid`` differ by 162 to
253 ps at SS and ``rx_ready`` by 48 ps, and no other output by more than 41 ps at SS and
28 ps at TT (``tx2_data[23]``) or 20 ps at FF (``scan_out[10]``). The constraints of both
modes carry the same macro derates as on run pass15: ``-cell_delay -late 1.7490``,
``-cell_delay -early 0.9000`` and ``-cell_check`` 1.5900 at SS, ``-cell_delay`` 1.1000
late and 0.9000 early at TT, and ``-cell_delay`` 1.1000 late and 0.6030 early at FF, with
no ``-cell_check`` derate at TT or FF.
