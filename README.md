# Devonport-AUD

`devonport_aud` is the audio downmix and re-embedding engine of an eight-output HDMI 2.1
splitter: one flat block in ASAP7 at 1.125 GHz with eleven SRAM macros. It checks and
unpacks the audio sample packets of one receive link, mixes every frame down for eight
sinks on six shared 24 x 16 multiply-accumulate units, decimates by 2 or 4 for sinks
with a lower rate ceiling, and hands each transmit link finished sample packets with
corrected channel status and BCH parity. A 208-bit video bus crosses the block in
exactly three register stages.

![routed layout of run pass8, cells coloured by unit](runs/pass8_small.png)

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

Run pass8 (`runs/pass8.rst`) is the latest layout: `make route` on a clean clone of
commit 6f7548d, then the ECO stage and the stages after it from commit 2bbdffb, whose
scripts before the ECO stage are those of 6f7548d. It adds to run pass7 the island's leaf
fed from the port's buffer, the port registers balanced against their own mean at the tree
stage (`runs/clock_tree.rst`), margins in the repairs on global-route parasitics (slew
and capacitance 20%, setup 25 ps, hold 20 ps), and an ECO stage that changes no wire. Its
detailed route ended with **no violation** after eight rounds (42,590 to 0). On the
routed wires setup was at -47.2 ps and hold at +4.35 ps; the ECO stage then swapped 358
cells of the setup paths one threshold-voltage flavour faster (setup +5.2 ps) and the
drivers of 126 nets over the slew limit (358 pins to 23), keeping every footprint and
wire. Every attempt to route ECO changes among the old wires blew up (about two million
violations in the first round, three tries on runs pass7 and pass8, each with cells that
the resizer had swapped), which is why the stage now makes its own swaps and routes
nothing. `signoff` ran in full on the final database: **SIGNOFF OPEN**, 26 checks passed, none failed.
`slack`, `routing`, `drc` and `lvs` pass, with setup and hold met in both modes at every
corner for the first time; `clocks` and `electrical` stay open with their figures in
`signoff/pending`. The design is **not signed off**. The project's own checks on the
same netlist and routing (the final database of commit 6370630's ECO stage, whose swaps
are the same): scan shift, four-state, gating and floorplan check PASS, power ratios FAIL.
An earlier ECO stage (commit 6370630), which extracted the routed wires in its own
session and then wrote its database, failed `routing`, `drc` and `lvs` on the same
routing, because extraction drops the router's patches; commit 2bbdffb extracts in a
child session.

Since run pass8 the sequencer's downmix runs only for the enabled sinks (merged after
that run, `runs/sequencer_sinks.rst`); no layout has run it yet. The tree stage now
balances the port registers against the mean arrival of all registers, from which the
port budgets count and sign-off measures them, and cuts leaves wider than 40 um in two
(commit 9dee2dd, `runs/clock_tree.rst`); the repair on global-route parasitics keeps
30% of slew margin. The ECO stage (commit d7a7b4f) moves port registers on the routed
wires by swapping clock buffers one flavour faster or slower, reads the SDC again after
those swaps, and then makes SLVT and LVT cells with room one flavour slower. On run
pass8's routed database (`runs/eco_trials.rst`) it brought sign-off's port skew to
26.8, 28.4 and 29.8 ps at SS, TT and FF with setup (+5.21 ps) and hold (+5.11 ps) met,
and in its first trial idle power from 239.4 to 182.8 uW (19.7% of 928.8 uW) and the
SLVT share from 3.98% to 0.44%; the clock-pin slew (68.3 ps) and the 23 slew pins
stayed, since they need the tree stage's and the route repair's changes, which only a
new pass runs. These figures are trials, not a run of record.

Run pass9 (`runs/pass9.rst`), a clean clone of commit 9dee2dd with the sequencer change
and the tree and repair changes above, reached the detailed route with no violation
(45,001 to 0 in nine rounds) from a global route with no overflow. On its routed wires
setup stood at -31.65 ps, on the sink gates' enables, and hold at -15.65 ps, on an input
path of three RVT cells, neither of which threshold-voltage swaps on the data path can
close; the ECO stage therefore also swaps clock buffers for setup and hold (commits
f563704 and 71bd7ba) and runs on that database now. No figure of run pass9 after the
detailed route is final, and the table below still gives run pass8's.

The hand-off views were written by `make views` from the final files of run second-pass
and again from those of run pass4, not from those of runs pass7 or pass8; both times they
passed the views check (37 of 37) and each corner's timing model matched the block's own
port timing on all 1,474 arcs (`runs/views.rst`). They are views of a block that is not
signed off, and no release has been made.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with OCV | 889 ps | met in `func` and `shift` at SS, TT and FF (routed -47.2 ps before the ECO stage's 358 threshold-voltage swaps) | `signoff` slack, run pass8 |
| hold at FF | met | met at FF, TT and SS in both modes (+4.35 ps in the flow's own timing) | `signoff` slack, run pass8 |
| scan shift at 200 MHz | met | met in `shift` at every corner | `signoff` slack, run pass8 |
| port registers within 5% of the period of the mean | 44 ps | 52.3 ps at SS (274 of 1,076, `u_video.stage3_q` late), within at TT and FF; run pass7 92.4 ps | `signoff` clocks, run pass8 |
| clock-pin slew at TT | 60 ps | 69.3 ps (5 of 14,857 pins); run pass7 82.1 ps (13) | `signoff` clocks, run pass8 |
| comparison with the RTL, equivalence, constraints, exceptions, SDC, crossings, gate-level simulation, macros, grid, placement, corners, parasitics, power, IR | signoff checks | PASS | `signoff`, run pass8 |
| routing | no marker | 0 violations after the detailed route (42,590 to 0 in eight rounds); routing check PASS | detailed route and `signoff` routing, run pass8 |
| DRC | no error class beyond a stock block's | 0 judged markers (52,508 in 17 rules that stock blocks break; 75 of 374 windows) | `signoff` drc, run pass8 |
| LVS | clean | PASS (metal and vias traced to the cells' pins; the kit has no LVS deck) | `signoff` lvs, run pass8 |
| slew and load | Liberty and SDC limits | 23 pins over slew at SS (worst 0.344 ns), 12 at TT, 17 at FF; none over capacitance; run pass7 3,402 at SS | `signoff` electrical, run pass8 |
| static IR drop | at most 3% at 1.25 times full load (2.4% locked) | 1.82% (12.7 mV) on the worst rail at 22.6 mW full-load power | `signoff` power and ir, run pass8 |
| die area | 35,950 to 36,700 um2 (locked) | 36,317 um2 | `signoff` goals, run pass8 |
| starting utilization | 53% | 53.0% for the synthesis at RTL freeze; 54.3% for run pass8's synthesis in the same outline | floorplan check, run pass8 |
| SLVT share | at most 35% of cells | 3.98% on the final netlist | `power/power_ratios.sh`, run pass8 |
| standard-cell power ratios | idle at most 15%, two sinks at most 35% of full load, video pipe left out | full load 969.6 uW; idle 24.7%, two sinks 58.6% (missed); run pass7 963.4 uW, 23.9% and 58.0% | `power/power_ratios.sh` on run pass8's final netlist with extracted parasitics; `runs/pass8.rst` |
| frame latency | at most 1,300 cycles | 1,145 cycles, the largest over all bench runs (case F in `test=budget_2`), the figure that `signoff`'s goal judges (`bench_max_frame_latency_cycles`, PASS); the full-load run alone reaches 458 (`bench_frame_latency_cycles`, the figure kept in `runs/signoff.csv`) | `signoff` goals, run pass8; `make bench`, commit 190e246 |
| bench on RTL | every run passes | 16 of 16 items, every run passing; gate-level simulation PASS | `make bench`, commit 190e246; `signoff` bench and gatesim, run pass8 |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | `make coverage`, commit 190e246 |
| mutants | 85% of all, 70% of control | 27 of 30, 19 of 20 | `signoff` mutants, run pass8; `make mutants`, commit 190e246 |
| clock gate timing | the plan's gate timing table | every rule holds in every bench run; each rule fails on its faulty RTL copy | `make gating`, commit 190e246; `make gating-selftest`, commit 06aecf2 |
| cell count | planned 48,000 (check allows 96,000) | 66,840 after synthesis; size check PASS | `signoff`, run pass8 |
| scan chains | 16 chains flush | 16 of 16, 17,689 bits shifted with no mismatch | `checks/scan_shift.sh`, run pass8 |
| no unknown control output after reset | four-state simulation | none unknown | `checks/four_state.sh` beside run pass8 (RTL of commit 6370630), and on the RTL of commit 190e246 |
| macros enabled only on access, none in idle | assertion in the top | holds in every bench run | `make bench` |

Open items, each in `signoff/pending` with its figure: 23
pins over the slew limit at SS; the video pipe's third stage 52.3 ps after the port
registers' mean at SS, and five clock pins over 60 ps at TT. Both power ratios miss: on
run pass8's final netlist idle is 24.7% and two sinks 58.6% of 969.6 uW. Idle is now
mostly leakage (105.0 of 239.0 uW) and the shared clock (91.1 uW); two sinks is set by
the sequencer's branch, whose gate was open in 27,968 cycles of the two-sink window
against 31,520 at full load, because the downmix read the coefficients of four sinks
whenever one of them was enabled. Since commit 82bf218 the downmix runs only for enabled
sinks, and in the RTL bench the gate is open in 15,680 cycles of the two-sink window
(49.7% of full load); no layout has run it yet. Even so the plan projects two sinks at
43% or more, because idle alone is 24.7% and the decimation and packet work of each
frame stays (plan, Power and IR budget). Four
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
| `make cts`, `grt`, `route`, `eco`, `finish`, `gds` | clock tree, global and detailed routing, threshold-voltage swaps for setup, slew and hold on the routed database (no wire changed), fill and final views, GDS; `ECO=0` finishes the routed database without the swaps |
| `make picture` | layout picture of `build/flow/6_final.odb` as it stands, in `6_final.png` (900 x 700) and `6_final_small.png` (450 wide) beside it, with macros, cells coloured by unit, the clock tree, repair and hold buffers, the video band and its stages, pins and the M6 wires. It runs no flow stage and fails when the database is missing. `PICTURE_DB=` names another database, for example a placed one, and the pictures take its file name |
| `make picture-gds` | the GDS view of M2 to M7 through klayout, in `build/flow/6_final_gds.png` (builds the GDS first) |
| `make views` | hand-off views in `build/flow/views` (`doc/integration.rst`): database, GDS, abstract LEF, late and early timing models at SS, TT and FF, netlists with and without taps and fill, SPEF, the SDC of each mode at each corner and the pin order, then the views check and its self-test; `FINAL_DIR=folder` takes the final files of a finished run as they stand |
| `make signoff` | everything to the GDS, then side by side `signoff run` in full (both modes, IR from the bumps), the power ratios on the final netlist with extracted parasitics, the scan shift and four-state simulations, the gating simulation and the floorplan check, each step's log in `build/signoff_steps`; a summary in `build/signoff_summary.txt`, failing if any step failed. `ECO=0` finishes without the ECO stage; `SIGNOFF_ARGS=--record` has `signoff` write `runs/signoff.csv` (the committed file is that output of run pass8) |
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
