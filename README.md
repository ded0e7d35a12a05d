# Devonport-AUD

`devonport_aud` is the audio downmix and re-embedding engine of an eight-output HDMI 2.1
splitter: one flat block in ASAP7 at 1.125 GHz with eleven SRAM macros. It checks and
unpacks the audio sample packets of one receive link, mixes every frame down for eight
sinks on six shared 24 x 16 multiply-accumulate units, decimates by 2 or 4 for sinks
with a lower rate ceiling, and hands each transmit link finished sample packets with
corrected channel status and BCH parity. A 208-bit video bus crosses the block in
exactly three register stages.

![routed layout of the first pass, M2 to M7](runs/first_pass.png)

The specification is in `doc/`: `interface.rst` (ports, packets, registers, arithmetic,
resets), `plan.rst` (units, memories, frame schedule and budget cases, clocking,
floorplan, budgets) and `design_review.rst` (review findings and the runs that cover
them). Run records are in `runs/`.

## Status

The RTL is frozen at commit 03e59d1: every later RTL change needs a reason from a
report, a review or a failing test, and CI runs the coverage check from that commit on.
The flow runs from synthesis to the GDS, and `make signoff` runs the full sign-off and
the project's own checks. The first full pass (run first-pass, `runs/first_pass.rst`)
reached a GDS with a detailed route of four rounds that left 3,738 violations, and
`signoff` ran in full on it (SIGNOFF FAIL, 17 checks passed). It was run stage by stage in the working build (RTL
03e59d1, flow of 6c29aa6 except the video-column fix of the placement script), not yet
as one `make signoff` from a clean checkout. The design is **not signed off**.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with OCV | 889 ps | setup -355 ps (2,643 endpoints) on the dirty routing, no repair after the tree | `signoff`, run first-pass |
| hold at FF | met | -87 ps (619 endpoints) | `signoff`, run first-pass |
| scan shift at 200 MHz | met | hold -87 ps at FF in `shift` | `signoff`, run first-pass |
| port registers within 5% of the period of the mean | 44 ps | 51 ps (8 of 1,077, video stage 3) | `signoff` clocks, run first-pass |
| constraints, exceptions, SDC, crossings, equivalence, gate-level simulation | signoff checks | PASS (crossings after the entries added since the run) | `signoff`, run first-pass |
| routing and DRC | no marker; no error class beyond a stock block's | 3,492 router markers; 14 of 17 DRC rule items fail | `signoff`, run first-pass |
| starting utilization | 53% | 53.0% at floorplan | floorplan check |
| SLVT share | at most 35% of cells | 1.1% on the final netlist | `power/power_ratios.sh`, run first-pass |
| frame latency | at most 1,300 cycles | 1,143 cycles (largest over all bench runs, case F) | `make bench`, commit 03e59d1 |
| bench on RTL | every run passes | 12 of 12 runs pass | `make bench`, commit 03e59d1 |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | `make coverage`, commit 03e59d1 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `make mutants`, commit 03e59d1 |
| cell count | planned 48,000 (check allows 96,000) | 64,325 after synthesis; size check PASS | run first-pass |
| scan chains | 16 chains flush | 16 of 16 on the final netlist, no mismatch | `checks/scan_shift.sh`, run first-pass |
| no unknown control output after reset | four-state simulation | none unknown | `checks/four_state.sh`, run first-pass |
| standard-cell power ratios | idle at most 15%, two sinks at most 35% of full load | idle 81.4%, two sinks 92.3% (missed) | `power/power_ratios.sh` on the final netlist with extracted parasitics, run first-pass |
| static IR drop | at most 3% at 1.25 times full load (2.4% locked) | see `runs/first_pass.rst` | `signoff` ir, run first-pass |
| macros enabled only on access, none in idle | assertion in the top | holds in every bench run | `make bench` |

Open items, each listed in `signoff/pending` with its figure: the detailed route does
not converge in the time given (the areas along the north macro row and the east
channel are too dense), so routing, LVS shorts, parasitics, slew and load, setup and
hold all fail on the first pass; signoff's `rtl` check finds 3,668 registers whose
next state differs from the RTL, not yet diagnosed, and its `record` check has no
recorded run; the ECO stage has not run; the port registers of video
stage 3 and 71 clock pins miss the clock limits; both power ratios miss by far (the
video bus repeaters, the tree's delay chains on ungated branches and the downmix that
always runs both groups). Five mutants survive that no port-level check can catch
(clock-enable only, read order, state that a reset of the specified length clears). The
one branch that the bench does not reach is the scan-mode bypass of the reset
synchronizer, which the scan shift simulation drives. Timing of paths through the
macros rests on their typical-only views, and those figures are estimates.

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
and the coverage, then the flow through global placement with the floorplan check and
its self-test, and `signoff --early` on the placed database, in about 15 minutes. Other
targets:

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `pdn`, `gpl`, `place` | each stage's database in `build/flow`, rerun only when an input's content changes |
| `make report-place` | placed timing in `func` and `shift` |
| `make cts`, `grt`, `route`, `eco`, `finish`, `gds` | clock tree, global and detailed routing, timing repair on the routed database, fill and final views, GDS; `ECO=0` finishes the routed database without the repair stage |
| `make views` | hand-off views in `build/flow/views`: abstract LEF, a timing model for each corner, netlist, SPEF, SDC, GDS and pin order |
| `make signoff` | everything to the GDS, then `signoff run` in full (both modes, IR from the bumps), the power ratios on the final netlist with extracted parasitics, the scan shift and four-state simulations and the floorplan check; a summary in `build/signoff_summary.txt`, failing if any step failed |
| `make bench`, `mutants`, `coverage`, `early` | the `signoff` checks above, each with its own output folder under `build/signoff` |
| `power/power_ratios.sh [DATABASE]` | the three power ratios and the SLVT share from gate-level activity |
| `checks/scan_shift.sh [DATABASE]` | a shift through all sixteen scan chains of a database's netlist |
| `checks/four_state.sh` | the four-state simulation of the RTL in Icarus |

`checks/scan_shift.sh` writes the netlist of a database and finds each chain by walking
it from its `scan_in` port through buffers, inverters and scan flops. It then shifts a
pseudo-random pattern twice as long as the longest chain through every chain, in a
zero-delay Verilator run with `scan_mode` and `scan_en` high and both clocks at 5 ns, and
fails on a mismatch, a chain that misses its own `scan_out`, a scan flop on no chain or
a chain on the wrong clock. Shift timing is left to the `shift` mode, and the run, being
two-state, does not see unknown values.

`checks/four_state.sh` elaborates the RTL with `read_slang` into flat Verilog, since
Icarus does not accept all of it, and runs it through both resets at their minimum
length, idle cycles, register accesses and one audio packet to sink 0. It fails when
`rx_ready`, a `txN_valid` or `txN_last`, `reg_ack` or `scan_out` is unknown from the
third clock edge after its reset ends. The concurrent assertions are not run there, and
the flattened multiplexers give x on an unknown select where RTL would take one branch.
