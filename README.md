# Devonport-AUD

`devonport_aud` is the audio downmix and re-embedding engine of an eight-output HDMI 2.1
splitter: one flat block in ASAP7 at 1.125 GHz with eleven SRAM macros. It checks and
unpacks the audio sample packets of one receive link, mixes every frame down for eight
sinks on six shared 24 x 16 multiply-accumulate units, decimates by 2 or 4 for sinks
with a lower rate ceiling, and hands each transmit link finished sample packets with
corrected channel status and BCH parity. A 208-bit video bus crosses the block in
exactly three register stages.

![routed layout of the second pass, M2 to M7](runs/second_pass.png)

The specification is in `doc/`: `interface.rst` (ports, packets, registers, arithmetic,
resets), `plan.rst` (units, memories, frame schedule and budget cases, clocking,
floorplan, budgets) and `design_review.rst` (review findings and the runs that cover
them). `integration.rst` gives the chip team the hand-off views, pins, clocks, budgets
and grid. Run records are in `runs/`.

## Status

The RTL is frozen at commit 03e59d1: every later RTL change needs a reason from a
report, a review or a failing test, and CI runs the coverage check from that commit on.

`make signoff` has run from a clean checkout to a verdict in both modes (run
second-pass, `runs/second_pass.rst`): a fresh clone of commit 296a1ed with an empty build
folder went from synthesis through an eight-round detailed route, and the ECO stage then
stopped the run (GRT-0232, congestion in an incremental global route). With that fixed
in commit 5cf7250, the clone was pulled and `make signoff ECO=0 SIGNOFF_ARGS=--record`
finished the routed database without the repair stage (the stages before it kept their
content stamps), streamed the GDS and ran `signoff` in full and the project's own checks.
The verdict is **SIGNOFF FAIL**, 18 checks passed. Five checks (`rtl`, `parasitics`,
`power`, `ir`, `record`) failed only because their rows in `signoff/pending`, written for
the first pass, had nothing left under them; those rows are removed. Six checks stay open
with their figures in `signoff/pending`: `routing`, `drc`, `lvs`, `slack`, `clocks` and
`electrical`. The design is **not signed off**.

The commits after 7bf0216 change the flow for the next pass and have not been through a
layout: the packet buffer moves to the core's north-east corner, every tie load gets a
tie cell of its own, and the routed parasitics reach the timer in the ECO stage and the
final reports (the second pass's flow timed the routed design without its wires).

The hand-off views of run second-pass were written by `make views` from its final files
and pass the views check, and each corner's timing model matches the block's own port
timing (`runs/views.rst`). They are views of a block that is not signed off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with OCV | 889 ps | setup -483 ps (3,179 endpoints), no repair after routing | `signoff`, run second-pass |
| hold at FF | met | -57 ps (201 endpoints) | `signoff`, run second-pass |
| scan shift at 200 MHz | met | hold -57 ps at FF in `shift` | `signoff`, run second-pass |
| port registers within 5% of the period of the mean | 44 ps | 48 ps (64 of 1,078, `u_sched2` early) | `signoff` clocks, run second-pass |
| clock-pin slew at TT | 60 ps | 112 ps (89 of 14,052 pins) | `signoff` clocks, run second-pass |
| comparison with the RTL, equivalence, constraints, exceptions, SDC, crossings, gate-level simulation, macros, grid, placement | signoff checks | PASS (`rtl` on its items) | `signoff`, run second-pass |
| routing and DRC | no marker; no error class beyond a stock block's | 1,289 router markers (936 at the packet buffer's read-pin corner); 9 of 12 DRC rule items with 2 to 20 markers each | `signoff`, run second-pass |
| LVS | clean | 61 shorts (one VDD to VSS) | `signoff`, run second-pass |
| slew and load | Liberty and SDC limits | 9,898 pins over slew at SS (tie-low net at 10.8 ns), 57 over capacitance | `signoff` electrical, run second-pass |
| static IR drop | at most 3% at 1.25 times full load (2.4% locked) | VDD 1.67%, VSS 1.22% at 22.5 mW full-load power (17.6 mW of it macros) | `signoff` power and ir, run second-pass |
| starting utilization | 53% | 53.0% at floorplan | floorplan check, run second-pass |
| SLVT share | at most 35% of cells | 1.13% on the final netlist | `power/power_ratios.sh`, run second-pass |
| standard-cell power ratios | idle at most 15%, two sinks at most 35% of full load, video pipe left out | full load 1,345 uW; idle 53.1%, two sinks 80.4% (missed); the video pipe 3.88 mW in every workload | `power/power_ratios.sh` on the final netlist with extracted parasitics, run second-pass; `runs/power_breakdown.rst` |
| frame latency | at most 1,300 cycles | 1,143 cycles, the largest over all twelve bench runs (case F in `test=budget_2`); this is the figure that `signoff`'s goal judged (`bench_max_frame_latency_cycles`, PASS); the full-load run alone reaches 456 (`bench_frame_latency_cycles`, the figure kept in `runs/signoff.csv`) | `make bench`, commit 94c0d84; `signoff` goals, run second-pass |
| bench on RTL | every run passes | 12 of 12 runs pass; gate-level simulation 24 of 24 items | `make bench`, commit 03e59d1; `signoff`, run second-pass |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | `make coverage`, commit 03e59d1 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `make mutants`, commit 03e59d1 |
| cell count | planned 48,000 (check allows 96,000) | 64,289 after synthesis; size check PASS | `signoff`, run second-pass |
| scan chains | 16 chains flush | 16 of 16, 14,050 scan flops, 16,798 bits shifted with no mismatch | `checks/scan_shift.sh`, run second-pass |
| no unknown control output after reset | four-state simulation | none unknown | `checks/four_state.sh`, run second-pass |
| macros enabled only on access, none in idle | assertion in the top | holds in every bench run | `make bench` |

Open items, each in `signoff/pending` with its figure: the detailed route leaves 1,278
violations, most at the packet buffer's read-pin corner above the band (its 256 read-data
pins fill the lowest 12.3 um of its west edge), which give the routing markers, the DRC
items and the LVS shorts; setup and slew fail on routed wires that no repair has seen,
since the ECO stage did not run and its timing lacked the extracted wires; hold misses
by 57 ps; the port registers of `u_sched2` and 89 clock pins miss the clock limits; both
power ratios miss by far (the delay chains and buffers on the ungated clock root, the
bench's random packet input in idle, and a downmix that issued to every lane, fixed
since but not through a layout). Five
mutants survive that no port-level check can catch (clock-enable only, read order, state that a reset of the
specified length clears). The clock-enable survivor (the assembler's sink activity)
fails `make gating`, which holds every gate enable to the plan's gate timing table in
every bench run, but `signoff`'s mutant count cannot see that check, because the bench
that `design.json` names may not reach inside the design. The one branch that the bench does not reach is the
scan-mode bypass of the reset synchronizer, which the scan shift simulation drives.
Timing of paths through the macros rests on their typical-only views, and those figures
are estimates.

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
| `make signoff` | everything to the GDS, then `signoff run` in full (both modes, IR from the bumps), the power ratios on the final netlist with extracted parasitics, the scan shift and four-state simulations and the floorplan check; a summary in `build/signoff_summary.txt`, failing if any step failed. `ECO=0` finishes without the ECO stage; `SIGNOFF_ARGS=--record` has `signoff` write `runs/signoff.csv` (the committed file is that output of run second-pass) |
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
