# Devonport-AUD

`devonport_aud` is the audio downmix and re-embedding engine of an eight-output HDMI 2.1
splitter: one flat block in ASAP7 at 1.125 GHz with eleven SRAM macros. It checks and
unpacks the audio sample packets of one receive link, mixes every frame down for eight
sinks on six shared 24 x 16 multiply-accumulate units, decimates by 2 or 4 for sinks
with a lower rate ceiling, and hands each transmit link finished sample packets with
corrected channel status and BCH parity. A 208-bit video bus crosses the block in
exactly three register stages.

![routed layout of run pass16e, cells coloured by unit](runs/pass16e_small.png)

The specification is in `doc/`: `interface.rst` (ports, packets, registers, arithmetic,
resets), `plan.rst` (units, memories, frame schedule and budget cases, clocking,
floorplan, budgets) and `design_review.rst` (review findings and the runs that cover
them). `integration.rst` gives the chip team the hand-off views, pins, clocks, budgets
and grid. Run records are in `runs/`.

| Target | Specification | Measured on run pass16e, the routed layout | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with OCV | 889 ps | met in `func` and `shift` at SS, TT and FF (+2.77 ps at SS, +115.3 at TT, +167.5 at FF; -52.00 ps on the routed wires before the ECO stage; release 1.2 +2.98 ps, release 1.1 +6.16 ps at SS) | `signoff` slack |
| hold at FF | met | met in both modes at every corner (+5.32 ps at FF, +18.7 at TT, +30.2 at SS; release 1.2 +7.69 ps, release 1.1 +4.50 ps at FF) | `signoff` slack |
| scan shift at 200 MHz | met | met in `shift` at every corner (setup +1,201.0 ps at SS; hold as above) | `signoff` slack |
| port registers within 5% of the period of the mean | 44 ps | 28.9 ps at SS, 28.3 ps at TT, 27.1 ps at FF (release 1.2 27.3, 25.4 and 26.9 ps) | `signoff` clocks |
| clock-pin slew at TT | 60 ps | 54.4 ps (release 1.2 56.4 ps) | `signoff` clocks |
| slew and load | Liberty and SDC limits | none over at any corner; the worst slew is 311.85 ps at SS (pin `A2` of `_086905_`; release 1.2 309.1 ps) | `signoff` electrical |
| comparison with the RTL, equivalence, constraints, exceptions, SDC, crossings, gate-level simulation, macros, grid, placement, corners, parasitics | signoff checks | PASS | `signoff` |
| routing | no marker | 0 violations after the detailed route (43,718 to 0 in 9 rounds); routing check PASS | detailed route and `signoff` routing |
| DRC | no error class beyond a stock block's | 0 judged markers (79,910 in the rules that stock blocks break) | `signoff` drc |
| LVS | clean | PASS (metal and vias traced to the cells' pins; the kit has no LVS deck) | `signoff` lvs |
| static IR drop | at most 3% at 1.25 times full load (2.4% locked) | 1.38% (9.63 mV) on `VSS` and 0.79% (5.51 mV) on `VDD` at 22.57 mW full-load power, fed only under the twelve bumps of the 50 um array; 1.72% on `VSS` at 1.25 times | `signoff` power and ir |
| die area | 35,950 to 36,700 um2 (locked) | 36,317 um2 | `signoff` goals |
| starting utilization | 53% | 53.0% for the synthesis at RTL freeze; 54.3% for the current synthesis in the same outline | floorplan check |
| SLVT share | at most 35% of cells | 0.47% on the final netlist | `power/power_ratios.sh` |
| standard-cell power ratios | idle at most 15%, two sinks at most 35% of full load, video pipe left out | full load 857.1 uW; idle 114.7 uW (13.38%, met); two sinks 348.7 uW (40.68%), **missed** (release 1.2: 850.6 uW, 13.19% and 40.68%; release 1.1: 866.8 uW, 13.2% and 40.9%) | `power/power_ratios.sh` on the final netlist with extracted parasitics; `runs/pass16e.rst` |
| frame latency | at most 1,300 cycles | 1,145 cycles, the largest over all bench runs, the figure that `signoff`'s goal judges (`bench_max_frame_latency_cycles`, PASS); the full-load run alone reaches 458 (`bench_frame_latency_cycles`, the figure kept in `runs/signoff.csv`) | `signoff` goals |
| bench on RTL | every run passes | 16 of 16 items, every run passing; gate-level simulation PASS (24 of 24 items) | `signoff` bench and gatesim |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | `signoff` coverage |
| mutants | 85% of all, 70% of control | 27 of 30 (90%), 19 of 20 of control (95%), the same four survivors as releases before | `signoff` mutants |
| clock gate timing | the plan's gate timing table | every rule holds in every bench run | `make gating` in `make signoff` |
| cell count | planned 48,000 (check allows 96,000) | 66,662 after synthesis in `signoff`'s count; 59,538 in its count with buffers and ties aside; size check PASS | `signoff` size |
| scan chains | 16 chains flush | 16 of 16, 14,912 scan flops on them, no mismatch in 17,760 bits | `checks/scan_shift.sh` in `make signoff` |
| no unknown control output after reset | four-state simulation | none unknown | `checks/four_state.sh` in `make signoff` |
| macros enabled only on access, none in idle | assertion in the top | holds in every bench run | `signoff` bench |

## Layout: run pass16e

Run pass16e (`runs/pass16e.rst`) is the routed layout of the current RTL. `signoff` gives
it **SIGNOFF PASS, 28 checks passed**, none failed or open, in both modes at every corner
(`make signoff` with `SIGNOFF_ARGS=--record` on the stages below, which wrote
`runs/signoff.csv`). Of the project's own checks in `make signoff`, the scan shift,
four-state, gating and floorplan checks pass, and the power ratios **fail** on two sinks
alone (40.68% of full load against 35%; idle 13.38% meets its 15%), so `make signoff` ends
with an error on that step alone. **The block is therefore not signed off**: the two-sink
ratio is missed after three measured attempts, and the miss stands in `signoff/pending`
(`power_ratios`) with its figure and cause.
The hand-off views were rewritten from its final files by `make views` (views check 37 of
37, model comparison 1,474 arcs and 0 failed at each corner, self-tests failing as they
should; `runs/views.rst`), and the figures of `doc/integration.rst` are run pass16e's.

Against release 1.2 (run pass15) the layout carries:

- a layout 1 packet whose frame starts the sink's channel status block sets `B` bit
  4 + k for every present subpacket (HB2 0xF0 with eight output channels); release 1.2
  set bit 4 alone;
- `rx_ready` and every `txN_valid` are gated by the last flop of the `rst_n`
  synchronizer, in every mode, so they are 0 as the edge that clears the logic behind them
  samples them, and no mode has a path from `rst_n` to an output; release 1.2 could take
  an rx beat or hand over a tx beat at that edge;
- the chip grid under a bump array at 50 um pitch, twelve bumps with the rails
  alternating by column (`doc/integration.rst`, Power), and sign-off's IR analysis fed
  only under those bumps (`tools/bump_sources.py` writes the feed points into
  `signoff/devonport_aud.toml`); release 1.2's 1.82% came from twelve feed points a rail
  at 35.4 um from the other rail's, which that pitch does not allow.

The bench checks both port behaviours (`+test=status` and `+test=resets`), and each check
fails on release 1.2's RTL.

How run pass16e was made. Run pass16 (`runs/pass16.rst`, `make signoff` from an empty
build folder at commit 478d77b) laid out the first two fixes and the grid with the port
gate on the synchronized reset, and failed sign-off on slack alone: in `shift` that
reset is `rst_n` itself, so `rst_n` reached `tx4_valid` through logic (-932.6 ps at SS),
and in `func` the gates hung on the reset tree (-14.3 ps at SS; design review DR-41).
Commit 95ffb34 moved the gates to the synchronizer's last flop.
`tools/eco_port_gate.tcl` (with `tools/eco_port_gate_repair.tcl`), run at commit 48dd4ad
on run pass16's global-routed database, moved the nine gate inputs to a buffer and an
inverter on that flop, sized the flop up, and repaired the new nets as the global-route
stage does; then `make -o build/flow/5_1_grt.odb signoff SIGNOFF_ARGS=--record` ran the
detailed route, ECO stage, finish, GDS and sign-off with this commit's flow scripts for
those stages. The synthesis that sign-off judges (`1_synth.v`) is that of the current RTL
from an empty build folder (run pass17's). Sign-off's `equiv` and `rtl` checks prove the
final netlist equal to that synthesis and matching the RTL. The ECO scripts are outside
the flow and CI; they run at commit 48dd4ad on a build folder holding run pass16's stages.

| Figure | Run pass16e | Run pass16 | Release 1.2 (pass15) |
|---|---|---|---|
| setup at SS, `func` | +2.77 ps | -14.3 ps (`u_rst_sync.sync_q[1]` to `tx4_valid`) | +2.98 ps |
| setup at SS, `shift` | +1,201.0 ps | -932.6 ps (`rst_n` to `tx4_valid`) | +1,219.9 ps |
| hold at FF | +5.32 ps | +4.89 ps | +7.69 ps |
| static IR at full load (2.4% locked) | `VSS` 1.38%, `VDD` 0.79%, fed under the bumps | the same | 1.82% from 24 feed points per rail pair |
| power ratios (own script) | 857.1 uW; idle 13.38%; two sinks 40.68%, **missed** | 857.7 uW; 13.43%; 40.73% | 850.6 uW; 13.19%; 40.68% |
| detailed route | 0 after 9 rounds, 1,209,845 um | 0 after 8 rounds, 1,209,556 um | 0 after 13 rounds, 1,200,671 um |

Not done, stated plainly:

- A clean `make signoff` of this commit from an empty build folder has not finished. Run
  pass17 was that run (commit ce3fe06, whose RTL and flow scripts are this commit's but for
  a comment in `flow/global_route.tcl`); it reached the detailed route, whose router was
  killed for memory beside run pass16e's last stages; started again from its saved global
  route, it was lost with its build folder when the machine was replaced. So
  one `make signoff` of this commit gives a layout on which `signoff` has not run;
  run pass16e's is rebuilt by `make signoff` at commit 478d77b (run pass16) and the
  ECO steps above at commit 48dd4ad, with the synthesis of this commit's RTL in place of
  run pass16's.
- `signoff run --release` was not run on run pass16e.
- The global route's hold repair is capped at 300 moves (commit ce3fe06), but run pass17's
  log shows the repair past 800 iterations, so the cap does not bound that loop as written.

## Release 1.2

Release 1.2 was run pass15's layout (`runs/pass15.rst`), on which `signoff` gave
**SIGNOFF PASS, 28 checks passed**, none failed or open, in both modes at every corner.
Of the project's own checks in `make signoff`, the scan shift, four-state, gating and
floorplan checks pass, and the power ratios **fail** on two sinks alone (40.68% of full
load against 35%; idle 13.19% meets its 15%), so `make signoff` ends with an error on
that step alone. The miss was listed in `signoff/pending` at commit 6f2938b with its
figure, what is left and what limits it. `signoff run signoff/devonport_aud.toml --release`, run on the same build afterwards
with `signoff/pending` as committed at 6f2938b, applied the release bars and gave **SIGNOFF
PASS, 29 passed** (the `record` check compares the figures with `runs/signoff.csv`).

Run pass15 was `make signoff SIGNOFF_ARGS=--record` in a clone of commit 0d6ea8f whose
build folder was a copy of run pass14's (`runs/pass14.rst`, commit b909540 from an empty
build folder): the stage stamps kept run pass14's stages from synthesis to the global
route, whose inputs 0d6ea8f does not change, and make ran the detailed route and every
stage after it. A clean `make signoff` of this commit from an empty build folder has not
been run; the expectation that it gives run pass15's layout rests on the flow repeating
exactly at its pinned thread counts. This commit has the flow scripts of 0d6ea8f and adds
documents, `runs/signoff.csv` (the run's `--record` output) and `signoff/pending`
brought to the run.

What changed from release 1.1 (`runs/power_two_sinks.rst`, `runs/pass14.rst`,
`runs/pass15.rst`, design review DR-38 to DR-40):

- synthesis: a flop whose synchronous reset overrides its enable is recast with the
  reset folded into the enable, which gives the same next state, so that 507 of the 860
  such flops take register-level gates (375 clock gates in all, against 323);
- ECO stage: the slew swaps aim at 312 ps, 8 ps inside the kit's limit, and run once more
  after the hold swaps;
- detailed-route stage: a net that reads 300 ps or more on the global route's
  parasitics gets a buffer beside its driver for its loads over 20 um away (4 nets; run
  pass14, without it, failed sign-off on one of them at 320.39 ps).

| Workload (uW) | Clock buffers | Clock gates | Flops | Logic | Leakage | Total |
|---|---|---|---|---|---|---|
| idle, release 1.1 (pass13) | 52.0 | 0.9 | 25.2 | 1.9 | 34.1 | 114.1 (13.16%) |
| idle, release 1.2 (pass15) | 52.3 | 0.9 | 21.2 | 2.1 | 35.6 | 112.2 (13.19%) |
| two sinks, release 1.1 | 165.0 | 4.6 | 91.1 | 62.0 | 31.8 | 354.5 (40.90%) |
| two sinks, release 1.2 | 166.4 | 4.9 | 78.7 | 62.5 | 33.5 | 346.0 (40.68%) |
| full load, release 1.1 | 343.6 | 11.4 | 234.9 | 247.5 | 29.5 | 866.8 |
| full load, release 1.2 | 348.4 | 12.2 | 215.1 | 243.6 | 31.2 | 850.6 |

Standard cells only, video pipe left out, on each run's final netlist with extracted
parasitics (`power/power_ratios.sh`). The new register gates saved 12.4 uW of flop power
with two sinks, 19.8 uW at full load and 4.0 uW in idle; the routed clock buffers and the
leakage gave 1 to 6 uW of it back, so two sinks fell by 0.22 points and idle stayed where
it was, since full load fell too. Two sinks meet 35% when 346.03 - y <= 0.35
(850.55 - z): 48.3 uW are left above the line, and a saving that full load shares in
full must reach 74.4 uW. Two sinks draw 233.9 uW above idle: clock buffers 114.1, flops
57.5, logic 60.4 and clock gates 4.0 uW.

What limits them (`runs/power_two_sinks.rst`): the sequencer gate is open for 15,680
cycles of the two-sink window against 31,520 at full load, since each sink's decimation
runs one job after another on its single-port history (196 cycles an output frame
against 289) and about 41 cycles of every frame's work do not depend on the sinks
(`tools/open_cycles.sh`); the buffers above the register-level gates of the sequencer
and engine branches and the flops that they clock without a gate drew 105.8 uW with two
sinks on release 1.1, 50.8% of their 208.1 uW at full load (`tools/branch_trees.py`).
With idle at 13.2% of full load, two sinks reach 35% only if everything above idle
follows the sinks almost exactly (34.87% if all of it did); without those branch items in
any cycle but the downmix's the ratio would still be 36.0%, and moving the sequencer and
unit gates to the root, so that the engine gate stays shut during decimation, would give
at best 39.9% (computed from release 1.1's netlist, not tried). The history memories are
the specification's single-port 256 x 64 macros, one per sink.

The hand-off views of release 1.2 were written by `make views` from run pass15's final
files and passed the views check (37 of 37) and the model comparison on all 1,474 arcs at
each corner (`runs/views.rst`).

## Release 1.1

Release 1.1 was run pass13's layout (`runs/pass13.rst`), on which `signoff` gave
**SIGNOFF PASS, 28 checks passed**, none failed or open, in both modes at every corner.
Of the project's own checks in `make signoff`, the scan shift, four-state, gating and
floorplan checks pass, and the power ratios **fail** on two sinks alone (40.9% of full
load against 35%; idle 13.2% now meets its 15%), so `make signoff` ends with an error on
that step alone, with the miss listed in `signoff/pending` at its commit.
`signoff run signoff/devonport_aud.toml --release`, run on the same build afterwards
with `signoff/pending` as committed at a605dbe, applied the release bars and gave **SIGNOFF
PASS, 29 passed** (the `record` check compares the figures with `runs/signoff.csv`).

Run pass13 was `make signoff SIGNOFF_ARGS=--record` in a clone of commit 3d6561f whose
build folder was a copy of run pass11's (through run pass12's): the stage stamps, which
hold the hashes of each stage's inputs, kept run pass11's stages from synthesis to the
global route, whose inputs had not changed since commit cca35a7, and make ran the
detailed route, the ECO stage, finish, GDS and the sign-off steps. A clean `make
signoff` of commit a605dbe, from an empty build folder, runs those stages again; that has
not been run for that commit, and the expectation that it gives run pass13's layout
rests on the flow repeating exactly at its pinned thread counts (run pass11 repeated run
pass10's figures to the hundredth of a uW). Release 1.1's commit, a605dbe, has
the same flow scripts as 3d6561f and adds documents, `runs/signoff.csv` (the run's
`--record` output) and `signoff/pending` brought to the run (the `electrical` row out).
Release 1.2 (above) followed it.

What changed from release 1.0 (`runs/power_release11.rst`, `runs/pass11.rst` to
`runs/pass13.rst`, design review DR-32 to DR-37):

- clock tree: the engine gate stands beside the clock pin's buffer, with the long wire
  below it; the input gate's chain is fed from that buffer beside its gate and rebuilt
  as four `HB4xp67` and one `BUFx2` once balanced; the always-on island's registers are
  gathered under a `BUFx4` leaf; 1,958 buffers below the register-level gates take the
  regular threshold where their slew allows; the tree's delay stages are held against
  the timing repairs;
- scan: the 624 video registers form one run of their chain;
- constraints: the macros' delays and checks are derated by each corner's speed (late
  1.75 at SS, early 0.60 at FF, checks 1.59 at SS);
- routing: 63 two-pin nets that the global route took more than three times their pins'
  distance get a direct route's guides on M5 and M6, 5 nets at 260 ps or more of slew
  on the global route's parasitics go up to M6 and M7, and the detailed route may run 24
  rounds.

| Workload (uW) | Clock buffers | Clock gates | Flops | Logic | Leakage | Total |
|---|---|---|---|---|---|---|
| idle, release 1.0 (pass10) | 97.7 | 0.9 | 25.2 | 12.2 | 49.5 | 185.6 (19.8%) |
| idle, release 1.1 (pass13) | 52.0 | 0.9 | 25.2 | 1.9 | 34.1 | 114.1 (13.2%) |
| two sinks, release 1.0 | 208.9 | 4.6 | 90.8 | 72.7 | 47.4 | 424.4 (45.3%) |
| two sinks, release 1.1 | 165.0 | 4.6 | 91.1 | 62.0 | 31.8 | 354.5 (40.9%) |
| full load, release 1.0 | 387.6 | 11.5 | 233.5 | 258.4 | 44.9 | 936.0 |
| full load, release 1.1 | 343.6 | 11.4 | 234.9 | 247.5 | 29.5 | 866.8 |

Standard cells only, video pipe left out, on each run's final netlist with extracted
parasitics (`power/power_ratios.sh`). With savings x in idle, y with two sinks and z at
full load against release 1.1, two sinks meet 35% when 354.5 - y <= 0.35 (866.8 - z):
51.1 uW are left above the line. A saving that full load shares in full must reach
78.6 uW; one that follows the gates' open cycles, as the two-sink workload's are about
half of full load's, must reach about 170 uW. Two sinks draw 240.4 uW above idle: clock
buffers 113.0, flops 65.9, logic 60.1 and clock gates 3.7 uW. What limits them is the
engine and sequencer branches, which stay open for about 42 cycles of fixed work in
every frame whatever the number of sinks and for the serial decimation on the
single-port histories; their clock buffers alone draw 90.1 uW with two sinks (below
`u_cg_seq` 51.0, below `u_cg_engine` 39.1). Lowering that needs RTL and architecture
work (the sequencer's and units' gates at the root with registered enables, register
gates for the flops whose synchronous reset overrides their enable, fewer fixed cycles a
frame), which release 1.1 does not carry; release 1.2 carries the register gates.

Release 1.1's hand-off views were written by `make views` from run pass13's final files
and passed the views check (37 of 37) and the model comparison on all 1,474 arcs at each
corner.

## Release 1.0

Release 1.0 was run pass10's layout (`runs/pass10.rst`): SIGNOFF PASS, 28 checks passed
(29 with `--release`), with idle 19.8% and two sinks 45.3% of 936.0 uW. Run pass10 was
`make signoff SIGNOFF_ARGS=--record` on a clean clone of commit 50c708f with an empty
build folder; commit 4c24b94 carries its record.

## Status and history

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

Run pass8 (`runs/pass8.rst`), on the RTL before the downmix over enabled sinks, was the
first layout with setup and hold met in both modes at every corner (SIGNOFF OPEN, 26
passed; `clocks` and `electrical` open). Run pass9 runs the current RTL and adds the port
balance aimed at the registers' mean and the cut of wide leaves at the tree stage
(`runs/clock_tree.rst`), 30% slew margin in the repairs on global-route parasitics, and an
ECO stage that changes no wire: it balances the port registers on the routed wires by
swapping clock buffers one threshold-voltage flavour faster or slower, swaps clock
buffers for the setup and hold misses that the data paths' flavours cannot close, reads
the SDC again after its clock swaps, and recovers leakage (`runs/eco_trials.rst`,
`runs/pass9.rst`). Against run pass8, the slew pins went from 23 to none and the port
registers from 52.3 to 24.6 ps at SS, and the leakage in idle from 105.4 to 50.6 uW; one
input path now misses hold at FF, one leaf's clock pins are slower, and the clock
buffers that switch in idle rose from 92.5 to 216.4 uW, so the idle ratio rose from
24.7% to 29.0% while two sinks fell from 58.6% to 51.6%. Of that rise, 102.1 uW are the
video branch's upper buffers, which the power script counts with the standard cells
because the tree stage left one video leaf without a load once the always-on island's
registers moved off it (`runs/pass9.rst`, Power). Every attempt to route ECO
changes among the old wires blew up (about two million violations in the first round,
three tries on runs pass7 and pass8), which is why the ECO stage makes only swaps.

Run pass10 (`runs/pass10.rst`) repeats the tree stage's cut of wide leaves until none
spans more than 40 um, removes clock buffers that drive no pin (the leaf that pass9 had
left without a load, with the video branch above it), and gives the hold endpoints that
the global route's repairs leave short a delay cell of their own, ahead of the pin of
their path that has most setup slack (`flow/hold_cells.tcl`). It closed both open
`signoff` items: hold at FF from -4.19 to +1.54 ps, clock-pin slew at TT from 104.2 to
54.8 ps. Idle fell to 19.8% and two sinks to 45.3% of 936.0 uW. What idle power is left
is the shared trunk with the always-on island, the input branch's delay chain, which
must stay above the input gate for the gate's enable timing, leakage and the island's
flops (`runs/pass10.rst`, Power).

The flow of release 1.1 carries its changes (`runs/power_release11.rst`):
the engine gate beside the clock pin's buffer, the input gate's chain in `HB4xp67`
stages, the island gathered, regular-threshold buffers below the register-level gates,
the video registers in one scan run, and macro derates per corner (review DR-32 to
DR-37). Run pass11 (`runs/pass11.rst`), `make signoff` on a clean clone of commit
cca35a7, brought idle to **13.2%** (114.2 of 867.9 uW, met) and two sinks to 40.9%
(missed), but `signoff` gave **SIGNOFF FAIL, 27 passed, electrical failed**: one scan
input (`u_sequencer.g_bank[0].g_channel[3].downmix_value[6]/SI`) has 363 ps of slew at
SS against 320 ps. Release 1.1 was therefore not made from it. The two-sink ratio is limited
by the engine and sequencer branches, which stay open for fixed work in every frame
and for serial decimation on the single-port histories (`runs/power_release11.rst`).

That scan input's net had been taken by the global route over 327 um of guides for 53 um
between its pins. The detailed-route stage now gives such detours the guides of a
direct route on M5 and M6 (63 nets on pass11's global route), and takes signal nets that
read 260 ps of slew or more on the global route's own parasitics up to M6 and M7.
Run pass12 (`runs/pass12.rst`) reused pass11's stages up to the global route and routed
the scan input over 54 um, but one 55-pin net (`net21021`, 54 `AND2x2` selects of one
`BUFx24`) came out at 345 ps of slew once routed, against 301 ps on pass11's wires, so
its sign-off was stopped. Run pass13 adds the layer change for such nets and is release
1.1.

Four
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
| `make signoff` | everything to the GDS, then side by side `signoff run` in full (both modes, IR from the bumps), the power ratios on the final netlist with extracted parasitics, the scan shift and four-state simulations, the gating simulation and the floorplan check, each step's log in `build/signoff_steps`; a summary in `build/signoff_summary.txt`, failing if any step failed. `ECO=0` finishes without the ECO stage; `SIGNOFF_ARGS=--record` has `signoff` write `runs/signoff.csv` (the committed file is that output of run pass16e) |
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
