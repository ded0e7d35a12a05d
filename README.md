# Devonport-AUD

`devonport_aud` is the audio downmix and re-embedding engine of an eight-output HDMI 2.1
splitter: one flat block in ASAP7 at 1.125 GHz with eleven SRAM macros. It checks and
unpacks the audio sample packets of one receive link, mixes every frame down for eight
sinks on six shared 24 x 16 multiply-accumulate units, decimates by 2 or 4 for sinks
with a lower rate ceiling, and hands each transmit link finished sample packets with
corrected channel status and BCH parity. A 208-bit video bus crosses the block in
exactly three register stages.

![routed layout of run pass7, cells coloured by unit](runs/pass7_small.png)

The specification is in `doc/`: `interface.rst` (ports, packets, registers, arithmetic,
resets), `plan.rst` (units, memories, frame schedule and budget cases, clocking,
floorplan, budgets) and `design_review.rst` (review findings and the runs that cover
them). `integration.rst` gives the chip team the hand-off views, pins, clocks, budgets
and grid. Run records are in `runs/`.

## Status

The RTL was frozen at commit 03e59d1. Every later RTL change has a reason from a
report, a review or a failing test: registered history and coefficient reads and
configuration copies beside their readers (the routed timing reports of the first and
second passes), a restart after a disable inside one frame and the channel-status rate
taken at block position 0 (design review DR-21 and DR-22), register-port fields loaded
only on a request (the power breakdown), and a downmix that reads coefficients and takes
cycles only for enabled sinks (the sequencer gate's open cycles in run pass7,
`runs/sequencer_sinks.rst`, reviewed as DR-25 to DR-31). It replaced an earlier change
from the power breakdown, which had only left the units of disabled sinks idle while each
coefficient word still served four sinks. CI runs the coverage check from the freeze on.

Run pass7 (`runs/pass7.rst`), a clean clone of commit d3fc568, is the latest layout. It
adds to run pass5's designed tree the always-on island on a clock leaf of its own and
smaller buffers above the branch gates (`runs/power_tree.rst`), and to the global-route
stage 0.15 of M5 and M7 held back instead of a quarter and repair of slew, setup and hold
on global-route parasitics (`runs/global_route.rst`). Its global route ended with **no
overflow**, and its detailed route with 3 violations after eight rounds (42,224 to 3). On
the extracted wires before the ECO stage, setup was at -61.7 ps and hold at -10.2 ps,
against run pass4's -305.6 and -159.6 ps. The ECO stage's repair met both (setup +10.1
ps, hold +12.0 ps, 1,150 buffers on 929 slew nets, 116 hold buffers), and its
incremental global route of the 2,394 changed nets finished, but neither way of routing
the repair held: routing the changed nets among the old wires reached 3.1 million
violations in its first round with the machine's memory used up, and routing every wire
again from the guides (commit 2a0a301) ended clean but 11% longer, with setup at
-1,259.5 ps on scan inputs and 2,723 pins over the slew limit. The routed database was
therefore finished without the ECO stage (`make signoff ECO=0` in a copy of the build
folder) and `signoff` ran in full: **SIGNOFF FAIL**, 23 checks passed; `routing` and
`lvs` failed on the three violations that the detailed route left (one short to VDD, two
spacings to VSS, all on M3); `slack`, `clocks` and `electrical` stay open with their
figures in `signoff/pending`. Setup is at -61.7 ps (181 endpoints, against run pass4's
-305.6 ps and 1,664), hold at -3.5 ps at FF and -10.2 ps at SS (one endpoint each,
against -153 ps and 4,411), port registers at 92.4 ps from the mean at SS (131 in
pass4) and 3,402 slew pins (7,106). The project's own checks on the same database: scan
shift, four-state, gating and floorplan check PASS, power ratios FAIL. The design is
**not signed off**.

Flow changes after d3fc568 that no layout has run yet: the island's leaf fed from the
port's buffer with HB4xp67 delay stages (idle 156.7 to 139.9 uW at the tree stage) and a
second slew repair after the global-route repairs (commit ed8a409), and the ECO stage's
full reroute of commit 2a0a301, which run pass7 tried and which did not hold.

The hand-off views were written by `make views` from the final files of run second-pass
and again from those of run pass4, not yet from run pass7's; both times they pass the views check (37 of 37) and
each corner's timing model matches the block's own port timing on all 1,474 arcs
(`runs/views.rst`). They are views of a block that is not signed off, and no release has
been made.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with OCV | 889 ps | setup -61.7 ps (181 of 30,745 endpoints, worst at the enable of `u_cg_sink2`), outputs -3.0 ps (2); no repair on routed wires (the ECO stage did not hold, see above) | `signoff`, run pass7 |
| hold at FF | met | -3.5 ps (1 endpoint); -10.2 ps at SS (1) | `signoff`, run pass7 |
| scan shift at 200 MHz | met | hold -3.5 ps at FF and -10.2 ps at SS in `shift` (the same endpoints) | `signoff`, run pass7 |
| port registers within 5% of the period of the mean | 44 ps | 92.4 ps at SS (489 of 1,076, `u_video.stage3_q` late), 48.1 ps at TT (157), within at FF | `signoff` clocks, run pass7 |
| clock-pin slew at TT | 60 ps | 82.1 ps (13 of 14,857 pins) | `signoff` clocks, run pass7 |
| comparison with the RTL, equivalence, constraints, exceptions, SDC, crossings, gate-level simulation, macros, grid, placement, corners, parasitics | signoff checks | PASS | `signoff`, run pass7 |
| routing | no marker | 3 violations left by the detailed route (one short to VDD, two spacings to VSS, M3) | `signoff` routing, run pass7 |
| DRC | no error class beyond a stock block's | 0 judged markers (51,472 in 17 rules that stock blocks break; 75 of 374 windows) | `signoff` drc, run pass7 |
| LVS | clean | 1 short (VDD to `net11764`, the router's short) | `signoff` lvs, run pass7 |
| slew and load | Liberty and SDC limits | 3,402 pins over slew at SS (worst 0.63 ns, scan inputs), none over capacitance | `signoff` electrical, run pass7 |
| static IR drop | at most 3% at 1.25 times full load (2.4% locked) | 1.82% (12.7 mV) on the worst rail at 22.5 mW full-load power (17.6 mW of it macros) | `signoff` power and ir, run pass7 |
| die area | 35,950 to 36,700 um2 (locked) | 36,317 um2 | `signoff` goals, run pass7 |
| starting utilization | 53% | 53.0% for the synthesis at RTL freeze; 54.3% for run pass7's synthesis in the same outline | floorplan check, run pass7 |
| SLVT share | at most 35% of cells | 1.77% on the final netlist | `power/power_ratios.sh`, run pass7 |
| standard-cell power ratios | idle at most 15%, two sinks at most 35% of full load, video pipe left out | full load 963.4 uW; idle 23.9%, two sinks 58.0% (missed); run pass4 had 1,278.5 uW, 47.4% and 78.8% | `power/power_ratios.sh` on run pass7's final netlist with extracted parasitics; `runs/pass7.rst`, `runs/power_tree.rst` |
| frame latency | at most 1,300 cycles | 1,145 cycles, the largest over all bench runs (case F in `test=budget_2`), the figure that `signoff`'s goal judges (`bench_max_frame_latency_cycles`, PASS); the full-load run alone reaches 458 (`bench_frame_latency_cycles`, the figure kept in `runs/signoff.csv`) | `signoff` goals, run pass7; `make bench`, commit 190e246 |
| bench on RTL | every run passes | 16 of 16 items, every run passing; gate-level simulation PASS | `make bench`, commit 190e246; `signoff` bench and gatesim, run pass7 |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | `make coverage`, commit 190e246 |
| mutants | 85% of all, 70% of control | 27 of 30, 19 of 20 | `signoff` mutants, run pass7; `make mutants`, commit 190e246 |
| clock gate timing | the plan's gate timing table | every rule holds in every bench run; each rule fails on its faulty RTL copy | `make gating`, commit 190e246; `make gating-selftest`, commit 06aecf2 |
| cell count | planned 48,000 (check allows 96,000) | 66,840 after synthesis; size check PASS | `signoff`, run pass7 |
| scan chains | 16 chains flush | 16 of 16, 14,855 scan flops, 17,689 bits shifted with no mismatch | `checks/scan_shift.sh`, run pass7 |
| no unknown control output after reset | four-state simulation | none unknown | `checks/four_state.sh` on the RTL of commit d3fc568, beside run pass7, and of commit 190e246 |
| macros enabled only on access, none in idle | assertion in the top | holds in every bench run | `make bench` |

Open items, each in `signoff/pending` with its figure: the three router violations of
run pass7 (its short fails `lvs` too); setup at the branch-gate enables, hold on two
scan paths, the video branch's port registers and the scan nets' slew, left because the
ECO stage's repair on the routed wires could not be routed without undoing it. Both
power ratios miss: on run pass7's final netlist idle is 23.9% and two sinks 58.0% of
963.4 uW; on its tree database (placement parasitics), 18.9% and 54.4% of 827.3 uW,
against 32.9% and 62.3% on fb85979's (`runs/power_tree.rst`), and with the island's
leaf fed from the port, idle is 17.3% there. Idle
is now mostly the delay stages and buffers of the ungated root, leakage and the island's
flops; two sinks is set by the sequencer's branch, whose gate was open in 27,968 cycles
of the two-sink window against 31,520 at full load, because the downmix read the
coefficients of four sinks whenever one of them was enabled. Since commit 82bf218 the
downmix runs only for enabled sinks, and in the RTL bench the gate is open in 15,680
cycles of the two-sink window (49.7% of full load); no layout has run it yet. Even so
the plan projects two sinks at 43% or more, because idle alone is 23.9% and the
decimation and packet work of each frame stays (plan, Power and IR budget). Four
mutants survive that no port-level check can catch (state that a reset of the specified
length clears, read order, an unused value). The assembler's sink-activity survivor
fails `make gating`, which holds every gate enable to the plan's gate timing table in
every bench run, but `signoff`'s mutant count cannot see that check, because the bench
that `design.json` names may not reach inside the design. The one branch that the bench
does not reach is the scan-mode bypass of the reset synchronizer, which the scan shift
simulation drives. Timing of paths through the macros rests on their typical-only views,
and those figures are estimates.

Synthesis keeps every register of the RTL with its name: register arrays become flops
before yosys's memory passes, no state machine is recoded, and no optimization rests on
don't-care values, so that `signoff`'s `rtl` check pairs every register (on the first
pass it found 3,668 differing registers, all from renamed or dropped ones). It costs
247 flops (+1.8%).

The SDC sets no slew limit on clock paths, so the project's own clock-slew measurement
does not apply; signoff's `clocks` check still holds clock pins to its own limit. The
design is one flat level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the `signoff` command of this machine, which is its sign-off: only
SIGNOFF PASS is signed off. It also needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`,
whose views are read where they lie.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff` on the lock, the design description and the bench, then the mutants
and the coverage, the gating simulation, then the flow through global placement with the floorplan check and
its self-test, and `signoff --early` on the placed database, in about 15 minutes. Other
targets:

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `pdn`, `gpl`, `place` | each stage's database in `build/flow`, rerun only when an input's content changes |
| `make report-place` | placed timing in `func` and `shift` |
| `make cts`, `grt`, `route`, `eco`, `finish`, `gds` | clock tree, global and detailed routing, timing repair on the routed database, fill and final views, GDS; `ECO=0` finishes the routed database without the repair stage |
| `make picture` | layout picture of `build/flow/6_final.odb` as it stands, in `6_final.png` (900 x 700) and `6_final_small.png` (450 wide) beside it, with macros, cells coloured by unit, the clock tree, repair and hold buffers, the video band and its stages, pins and the M6 wires. It runs no flow stage and fails when the database is missing. `PICTURE_DB=` names another database, for example a placed one, and the pictures take its file name |
| `make picture-gds` | the GDS view of M2 to M7 through klayout, in `build/flow/6_final_gds.png` (builds the GDS first) |
| `make views` | hand-off views in `build/flow/views` (`doc/integration.rst`): database, GDS, abstract LEF, late and early timing models at SS, TT and FF, netlists with and without taps and fill, SPEF, the SDC of each mode at each corner and the pin order, then the views check and its self-test; `FINAL_DIR=folder` takes the final files of a finished run as they stand |
| `make signoff` | everything to the GDS, then `signoff run` in full (both modes, IR from the bumps), the power ratios on the final netlist with extracted parasitics, the scan shift and four-state simulations and the floorplan check; a summary in `build/signoff_summary.txt`, failing if any step failed. `ECO=0` finishes without the ECO stage; `SIGNOFF_ARGS=--record` has `signoff` write `runs/signoff.csv` (the committed file is that output of run pass4) |
| `make bench`, `mutants`, `coverage`, `early` | the `signoff` checks above, each with its own output folder under `build/signoff` |
| `power/power_ratios.sh [DATABASE]` | the three power ratios and the SLVT share from gate-level activity |
| `checks/scan_shift.sh [DATABASE]` | a shift through all sixteen scan chains of a database's netlist |
| `checks/four_state.sh` | the four-state simulation of the RTL in Icarus |
| `make gating`, `gating-selftest` | every bench run on the RTL with `tb/aud_gate_monitor.sv` holding the clock gate enables to the gate timing table of the plan; the self-test shows each rule failing on a faulty RTL copy from `tests/cases/gating_*.sed` (about 10 minutes, outside CI) |

`checks/scan_shift.sh` writes the netlist of a database and finds each chain by walking
it from its `scan_in` port through buffers, inverters and scan flops. It then shifts a
pseudo-random pattern twice as long as the longest chain through every chain, in a
zero-delay Verilator run with `scan_mode` and `scan_en` high and both clocks at 5 ns, and
fails on a mismatch, a chain that misses its own `scan_out`, a scan flop on no chain or
a chain on the wrong clock. Shift timing is left to the `shift` mode, and the run, being
two-state, does not see unknown values.

`checks/views_check.py`, which `make views` runs, holds the abstract's pins against the
GDS labels, the netlists' ports and the pin order, checks that the supply pins lie on
M8 and M9 and that the obstructions cover M1 to M7 with every pin cut out, and checks the
pins, directions and clocks of every timing model against the netlist and the
functional SDC. `checks/model_compare.py` then compares each model's setup, hold and
clock-to-output arcs with the block's own port timing at its corner (`runs/views.rst`).
`make views-check-selftest` expects the first to fail on an abstract with one pin renamed
(`tests/cases/views_pin_renamed.sed`) and the second on the slow model set against the
fast block.

`checks/four_state.sh` elaborates the RTL with `read_slang` into flat Verilog, since
Icarus does not accept all of it, and runs it through both resets at their minimum
length, idle cycles, register accesses and one audio packet to sink 0. It fails when
`rx_ready`, a `txN_valid` or `txN_last`, `reg_ack` or `scan_out` is unknown from the
third clock edge after its reset ends. The concurrent assertions are not run there, and
the flattened multiplexers give x on an unknown select where RTL would take one branch.
