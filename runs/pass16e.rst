Run pass16e: the port gate's new source, by functional ECO on run pass16
==========================================================================

Run pass16 failed sign-off on slack alone, on the paths that the port gate of ``rx_ready``
and every ``txN_valid`` added (``pass16.rst``): in ``shift`` the gate's source,
``rst_sync_n``, is ``rst_n`` itself, and in ``func`` the gates hung on the synchronized
reset's buffer tree. Commit 95ffb34 moves the gates to the synchronizer's last flop
(``u_rst_sync.sync_q[1]``) in every mode (design review DR-41). Run pass16e carries that
change into run pass16's layout as a functional ECO on its global-routed database, and
runs every stage after it.

How it ran
----------

- Build folder ``/var/cache/devonport/pass16e``: run pass16's stage files up to the global
  route, with ``1_synth.v`` replaced by the synthesis of commit ce3fe06 (the RTL of
  95ffb34; taken from run pass17's build folder, which synthesized it from an empty
  folder), since sign-off's ``equiv``, ``size`` and ``gatesim`` checks judge the
  synthesis of the current RTL.
- ``FLOW_DIR=build/flow openroad -no_init -exit tools/eco_port_gate.tcl`` in a clone of
  commit 48dd4ad, on run pass16's ``5_1_grt.odb`` (kept as ``5_1_grt.pass16.odb``).
- ``make -o build/flow/5_1_grt.odb signoff SIGNOFF_ARGS=--record`` in the same clone:
  make took the edited global route as it stood and ran the detailed route, ECO stage,
  finish, GDS and every sign-off step. The flow scripts of those stages are the same as
  run pass16's (``flow/global_route.tcl`` changed after run pass16, but this run does
  not run it).

The ECO
-------

``tools/eco_port_gate.tcl`` walks back from each of the nine ports through buffers to its
gate, and from each gate input through buffers and inverters to the first other cell. The
input whose source cell is driven, through buffers, by ``u_rst_sync.sync_q[1]`` is the
reset input. Synthesis had made two such roots: an ``OA21x2`` for seven tx gates (the
NOR2 of the inverted valid and the inverted reset) and an ``OAI21x1`` for ``rx_ready`` and
``tx5_valid`` (AND2 gates). Both are unate in every input, so outside scan mode a root
passes the flop's ``QN`` as it is (OA21) or inverted (OAI21), and each reset input moves to
a new buffer (``port_gate_drv_0``) or a new inverter (``port_gate_drv_1``) on ``QN``
beside the flop. The flop goes from ``SDFHx1`` to ``SDFHx4``, since its ``QN`` already
drives the reset's roots, whose enable paths to the sink gates had 0.1 ps of setup slack
at SS on run pass16. Two tree buffers left without a load were removed. The script stops
with a failure when a port, gate, root or master is not found as expected.

The moved inputs, as the script reported them::

    rx_ready  _063632_ (AND2x2)  B from root _061122_ (OAI21x1) -> port_gate_net_1
    tx0_valid _108855_ (NOR2x2)  B from root _061133_ (OA21x2)  -> port_gate_net_0
    tx1_valid _107550_ (NOR2x2)  B from root _061133_            -> port_gate_net_0
    tx2_valid _107427_ (NOR2x2)  B from root _061133_            -> port_gate_net_0
    tx3_valid _107798_ (NOR2x1)  B from root _061133_            -> port_gate_net_0
    tx4_valid _110486_ (NOR2x2)  B from root _061133_            -> port_gate_net_0
    tx5_valid _107712_ (AND2x4)  A from root _061122_            -> port_gate_net_1
    tx6_valid _110041_ (NOR2x2)  B from root _061133_            -> port_gate_net_0
    tx7_valid _107131_ (NOR2x2)  B from root _061133_            -> port_gate_net_0

The edit ran inside an incremental global route. A second session
(``tools/eco_port_gate_repair.tcl``) then repaired as the global-route stage does, on the
global route's parasitics: the slew repair put 9 buffers on 5 nets (the two new nets
cross the die from the west island to the tx gates at x 190 to 200 um); the setup repair
(200 iterations at most, buffers kept) inserted 22 buffers, resized 84 cells and took the
worst setup from -17.19 to +19.11 ps; and two rounds of hold cells (the global-route
stage's ``flow/hold_cells.tcl``) put 5 cells on the 3 endpoints that the setup repair had
left short (tx6_ready to ``u_sched6.tx_last`` at -15.71 ps), ending at hold +5.98 ps. The
worst of the nine port paths went from +11.65 ps after the edit to +23.93 ps.

Tried first and dropped: one buffer per port on the flop's ``QN`` (``QN`` on ``SDFHx1``
with ten loads slowed the whole reset tree; total setup -6,396 ps), and a setup repair
that removed buffers (it took out hold cells; hold -23.39 ps). A repair in the edit's own
session stops on EST-0104, which is why the repair has a session of its own.

Before the detailed route started, ``signoff run --only equiv,rtl`` on the edited database
(as ``6_final.odb`` in a scratch clone, with the new synthesis) passed both: the netlist
is equal to the synthesis of the new RTL and matches the RTL (65 of 46,601 compare points
rest on 20,000 random cycles, as on every run).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - ECO of the port gates (``tools/eco_port_gate.tcl`` and its repair session)
     - 9 gate inputs moved, 2 buffers removed, 1 flop resized; 9 slew buffers, 22 setup
       buffers, 84 cells resized, 5 hold cells; setup +19.11 ps, hold +5.98 ps on the
       global route's parasitics
     - about 9 minutes
   * - detailed route
     - 24 detoured nets given direct guides, no net over 300 ps or 260 ps; 43,718,
       10,125, 8,681, 449, 57, 7, 1, 1, then 0 violations; 0 antenna violations;
       1,209,845 um; peak 37.9 GB
     - 7,836 s
   * - ECO stage
     - routed setup -52.00 ps (total -1,160.96 ps), hold +5.45 ps before it; 36 clock
       buffers swapped for the port registers (within 30.1 ps of the mean after four
       rounds); setup rounds stopped at -7.10 ps; 2 clock buffers swapped for setup; 451
       cells one flavour faster for setup, 13 for slew, 11,195 one flavour slower for
       leakage; setup +2.77 ps, hold +5.32 ps; no pin over 312 ps of slew; clock pins at
       most 57.8 ps at SS; port registers within 29.7 ps of the mean at SS
     - 2,430 s
   * - finish and GDS
     - 0 antenna violations, 0 signal nets without wires; the stage's own extracted
       timing read setup +1.81 ps and hold +5.32 ps
     - 409 s and 35 s

The detailed route ran beside run pass17's global route. Run pass17's detailed route
started at 06:03 UTC, during this run's ECO stage. A watcher script was meant to hold it
until this run's sign-off had finished, but it stopped the make recipe's shell, not the
router, so the router ran on beside this run's ECO stage, finish and sign-off steps until
the kernel killed it for memory at about 06:34 (29.3 GB resident; ``dmesg``). This run's
own processes were not touched, and its stages and sign-off ran to their end.

Sign-off
--------

``make -o build/flow/5_1_grt.odb signoff SIGNOFF_ARGS=--record`` ended with::

    SIGNOFF PASS devonport_aud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: lock, design, bench (16 of 16), coverage, mutants, gatesim (24 of
24), size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, slack (36 of 36), clocks, electrical, sdc, constrained,
exceptions and goals. Figures from its report:

- setup +2.77 ps at SS, +115.3 at TT, +167.5 at FF in ``func``; +1,201.0, +1,531.0 and
  +1,719.2 ps in ``shift``; hold +30.2, +18.7 and +5.32 ps at SS, TT and FF in both modes;
- clock-pin slew 54.4 ps at TT; port registers within 28.9 ps of the mean;
- static IR at full load: ``VSS`` 1.38% (9.63 mV), ``VDD`` 0.79% (5.51 mV), fed only
  under the twelve bumps, as on run pass16;
- 0 DRC markers judged, 0 router violations, LVS PASS; 1,209,845 um of wire;
- 66,662 cells after synthesis, 12,916 um2 of cell area.

Project steps: scan shift (16 chains, 17,760 bits, no mismatch), four-state, gating and the
floorplan check PASS; power ratios FAIL on two sinks alone::

    power full_load_uw 857.07
    power two_sinks_uw 348.66
    power idle_uw 114.67
    ratio idle_pct 13.38
    ratio two_sinks_pct 40.68
    slvt_share_pct 0.47
    FAIL ratio two_sinks_pct 40.68 above 35

``make -j 3 views FINAL_DIR=build/flow`` then wrote the hand-off views (``views.rst``), and
``make picture`` the layout picture (``pass16e.png``).

Run pass17
----------

Run pass17 is ``make signoff SIGNOFF_ARGS=--record`` in a clone of commit ce3fe06 with an
empty build folder: the current RTL and flow from synthesis on, as a check that the flow
alone gives a layout that signs off. Its stages ran to the global route (synthesis 97 s,
66,673 cells; clock tree 1,460 s; global route 9,790 s). Its detailed route was killed
for memory, as above, and was started again from the saved global route after this
record was written. It left no result: its build folder, with the saved stages, was lost
when the machine was replaced, before that detailed route could end. The global
route's hold repair ran past 800 iterations in its log although commit ce3fe06 caps it at
300 moves, so that cap does not bound the loop; the cause was not looked into.
