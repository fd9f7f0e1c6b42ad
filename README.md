# PSEQ

PSEQ is the measurement-conditioned pulse sequencer of one eight-qubit slice of a
superconducting-qubit controller. It integrates and thresholds readout streams from the
down-converter, routes the result bits to eight drive channels, and plays timed pulses whose
envelope, phase and amplitude go to the upconverter. Both candidates of a conditional pulse are
prepared ahead of time, so the routed result selects one without a branch. The block is hardened
flat on ASAP7 at 1.125 GHz (889 ps, SS, 0.63 V, 100 C) with eight kit SRAM macros.

![Routed PSEQ](doc/pseq_layout.png)

The picture shows run 19 after its ECO and fill, without the power grid: the weight stores and
lanes at the west edge, the command tables and the fenced frame region in the centre, and the
envelope stores in two columns facing the east pins. `flow/report_final.tcl` wrote it with
OpenROAD's `save_image` from run 19's final database, and it was scaled to 420 pixels wide with
ImageMagick.

## Status

The block is not signed off. The current figures come from run 19 (`runs/14_eco_order.rst`):
`make signoff SIGNOFF_FLAGS=--record` at commit 10c98ea, which ran the changed ECO on run 18's
routed database and then fill, GDS, views, the sign-off command and the own scripts. Its stages
from synthesis to the detailed route are run 18's, from a clean checkout of c76ce7c; their inputs
are the same at 10c98ea, so `make` found their hashes unchanged and ran none of them again.

The flow has changed since run 19, in the clock-tree stage only, and no sign-off of the changed
flow exists yet (`runs/15_tree_fences_repeat.rst`):

- A `make signoff` of run 19's flow from a clean checkout (run 21, commit 58f114f) did not
  repeat run 18's databases: its clock-tree stage mirrored two cells otherwise, its global-route
  stage ended at -31.3 ps of setup (-67.9 ps on a fresh global route), and it was stopped in the
  detailed route. Run 21's tree and global-route stages, run again from the same inputs, repeat
  byte for byte; why run 18's tree differs was not found. Run 19's figures are therefore not
  what a clean checkout of its flow gives today.
- The tree's buffers now join their loads' fenced region, and delay buffers above branches that
  the timer reads late come out (commit 1c5cd14). Run 23 takes that flow from run 18's placed
  database: its global-route stage ended at +24.4 ps setup and +9.6 ps hold, the detailed route
  at 0 violations in 1 h 46 min, and on its routed database with the sign-off command's
  extraction, before the ECO, the own clock check read the port registers within 16.6 ps of the
  mean at SS (run 19: 31.5 ps) and the latest register at 353.7 ps (390.2 ps). Nine clock pins
  read over 60 ps at TT there, all on two leaves that the ECO gives stronger drivers and new
  routes; no pin of the frame region is among them. Run 23's ECO route did not converge (2,203, 856,
  then 2,325 violations in its second attempt) and was stopped, so it has no sign-off.

Run 19's sign-off met setup, hold, slew and capacitance at every corner and passed every other
check but one: two clock pins read 61.3 ps at TT against the 60 ps clock-pin limit (clocks, on
the pending list). Within `make signoff` the command's verdict was SIGNOFF FAIL, because the
pending list that the run carried still had rows for hold and slew with nothing left under them.
`signoff run` alone on the same databases with the present `signoff/pending` (the clock-pin row
only), at commit d34a0ea, read **SIGNOFF OPEN**: 28 checks passed, lock and record among them
(record compares the figures with `runs/signoff.csv`), clocks open, frozen, antenna, rebuilt,
levels and faults not applicable. `make signoff` also fails on the own clock check, whose
port-register skew at SS is 31.5 ps against the specification's 30 ps (sign-off's own limit of
44.45 ps passes).

Release 1.0 (`doc/release.rst`, commit 10eb026) is the earlier run 18, with the misses that that
document lists. No later release has been cut: run 21 showed that a clean checkout of run 19's
flow does not give run 19's figures, so a release from them would not rebuild to its own
verdict.

## Targets and results

Sign-off rows are the command's own timing on its extraction at SS, TT and FF with 5% derates
(10% on the SRAMs), 27 ps of setup and 8 ps of hold uncertainty. Timing and power that rest on
the SRAMs' typical-only views are estimates. Run 19 is `make signoff SIGNOFF_FLAGS=--record` at
commit 10c98ea on run 18's routed database (above).

| target | limit | measured | run and commit |
| --- | --- | --- | --- |
| setup, func | no negative slack | SS +4.0 ps, TT +144.8, FF +197.1 | run 19 sign-off, 10c98ea |
| setup, shift | no negative slack | met at every corner (SS +842 ps) | run 19 sign-off, 10c98ea |
| hold, func and shift | no negative slack | SS +19.2 ps, TT +13.0, FF +4.4 (worst from the input `ddc_strobe[4]` to its lane's strobe register) | run 19 sign-off, 10c98ea |
| slew | 320 ps | none over at any corner, worst 300.1 ps at SS | run 19 sign-off, 10c98ea |
| capacitance | Liberty's limits | none over, worst 15.9 of 23.0 fF | run 19 sign-off, 10c98ea |
| clock-pin slew | 60 ps at TT | missed: 2 of 10,860 pins over, worst 61.3 ps at `u_phase_update/gen_place[9].step_value[6]` | run 19 sign-off, 10c98ea |
| port registers | within 30 ps of the mean clock arrival (the specification); sign-off's own limit 44.45 ps | missed at SS: +31.5 ps at `gen_ch[7].u_channel/gen_slot[0].word_value[39]`; TT +26.7, FF +24.6; sign-off's check passes | run 19, `make clock_check` and sign-off |
| insertion delay | 444 ps at most | latest register 390.2 ps at SS, 305.8 at TT, 259.9 at FF (mean 310.2, 242.3, 205.0); ring clock 206.7 at SS | run 19, `make clock_check` |
| setup and hold on the global route's estimate | no negative slack, 50 ps setup margin | +21.1 ps setup, +7.2 ps hold at the end of the stage; a fresh global route of the same database read +9.1 and -9.9 ps | run 18, c76ce7c (the stage that run 19 reused) |
| structure, crossings, equivalence, placement, grid, routing, LVS, DRC, parasitics, corners, macros, sdc, constrained, exceptions, gate-level simulation | pass | pass; DRC ran the deck (258 rules) on 75 of the die's 374 windows, and 38,714 markers in 18 rules that stock blocks also break are not judged; LVS traced metal and vias to the cells' pins (the kit has no LVS deck) | run 19 sign-off, 10c98ea |
| power, IR drop | drop at most 3% | 42.6 mW at TT in the workload window (SRAMs 25.6 mW), drop 2.44% on VDD and 1.79% on VSS | run 19 sign-off, 10c98ea |
| detailed routing | no violation | run 18's route: 0 after seven passes, 2 h 41 min at 12 threads; run 19's ECO route of 187 nets into the kept wiring: 0 after seven passes, 1 h 11 min; 629,822 um | runs 18 and 19 |
| global routing | no overflow | 0 (21.46% of tracks in use) | run 18, c76ce7c |
| outline | die at most 35,484 um2, height over width 1.32 to 1.345 | 163.458 x 217.080 um, 35,483.5 um2, 1.328; fixed in the floorplan | run 19 sign-off and floorplan check |
| starting utilization | reported | 56.31% | run 18's floorplan |
| clock gating | every ungated register with a reason | 87.9% of 10,859 flops gated, every ungated group has a reason | run 19, `make clock_gating` |
| hand-off views | pins and port timing match the routed database | pins 1,082 of 1,082 to the nm; Liberty within 4.4 ps of the flat timing at SS; every port meets its budget in the top (worst 46.4 ps SS, 14.4 ps FF) | run 19, `make views_check` |
| readout throughput | 2.0 cycles a sample at most | 2.0 | bench workload, RTL of 6759698 |
| feedback latency | 12 cycles at most | 12 | bench workload, RTL of 6759698 |
| SLVT share | 32% of cells at most | 23.3% (17,608 of 75,527 cells) | run 19, floorplan and scan check |
| fenced frame region | 15% of the core at most, every cell inside | 11.8%, 12,884 cells, none outside | run 19, floorplan and scan check |
| size | about 50,000 placed cells (estimate) | 75,527 placed cells and 61,457 logic cells (sign-off's counts) | run 19 sign-off, 10c98ea |
| scan | eight chains within 10% | 8 chains of 1,357 to 1,358 flops; the shift simulation passes on each | run 19, floorplan and scan check, `make scan_shift` |
| reset | no unknown output after reset | none | `make reset_x` in run 19, RTL of 6759698 |
| formal | head places and two-cycle read paths proved | both proofs and covers pass | `make formal` in run 19 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | run 19 sign-off, RTL of 6759698 |
| coverage | 90% of lines and branches | 100% lines, 99.76% branches (one exclusion) | run 19 sign-off, RTL of 6759698 |

## What is closed and what is open

Closed:

- The specification, interface and integration notes, the review record and the reference model.
- The full-size RTL (four lanes) and its self-checking testbench, with coverage and mutants in CI.
  The one surviving control mutant (`'!freed[second]'` stuck at 1 in `seq_channel`) is argued
  unobservable, and `make formal` proves the head-place property the argument rests on.
- Constraints for the functional and shift modes, and the flow from synthesis to GDS and the
  views, each stage a script that saves its database and runs again only when its inputs change.
  The register bus's two-cycle read paths carry a formal proof (`tb/formal`, read hold).
- The fixed outline (`doc/spec.rst`, Size and outline), held by the floorplan check.
- Setup, hold, slew and capacitance at every corner in run 19's sign-off. Run 18's misses (hold
  at FF -6.7 ps, 10 and 19 slew pins at TT and FF) came from its ECO; the ECO now loads all three
  corners, splits long RC-limited nets into groups of loads, lays again only clock nets with a
  slow register pin, and repairs hold last with a margin (`runs/14_eco_order.rst`).
- The own checks: scan shift, four-state reset, the two proofs, port-register skew and insertion
  delay, floorplan and scan, clock gating and the view check. Each was seen to fail on a bad
  input (their READMEs, `runs/05_clock_tree.rst`, `runs/11_views_check.rst`,
  `runs/12_grt_repair.rst` and `runs/13_read_paths_release.rst`).

Open:

- Clock-pin slew at TT: run 19 has 2 pins over 60 ps (61.3 ps), on the leaf of the
  phase-update unit's place 9 gate, whose buffer stood 15 to 24 um from its twelve registers
  outside the frame region's fence. Moving that buffer on the routed database did not route (run
  20, `runs/14_eco_order.rst`). The tree stage now puts such buffers in their loads' region
  (commit 1c5cd14); on run 23's routed database, before its ECO, no frame-region pin is over the
  limit, and the nine pins over it lie on two leaves that the ECO treats. No sign-off has read
  the changed flow yet (`runs/15_tree_fences_repeat.rst`).
- Port-register skew in the project's own clock check: run 19 reads +31.5 ps at SS against the
  specification's 30 ps (sign-off's own limit of 44.45 ps passes), so `make signoff` fails on
  `clock_check` for run 19. Run 23's routed database reads 16.6 ps before its ECO, with the
  tree's late delay buffers taken out; not yet read after an ECO or by sign-off.
- The flow does not rebuild run 19: a clean checkout of its flow (run 21) mirrored two cells
  otherwise in the tree stage, and the global route's three rounds of repair turned that into
  -31.3 ps instead of +21.1 ps. The tree and global-route stages repeat byte for byte from the
  same inputs on this machine (at 3, 4 and 8 threads); run 18's tree is the one that differs, and
  the cause is not found. The repair rounds amplify small differences, since the last round's
  moves are not timed again before the stage ends. No `make signoff` of the whole flow from a
  clean checkout has passed through sign-off since run 18.
- The global route's estimate and a fresh route of the same database differ by up to 93 ps
  (run 16c), 12 ps (run 18) and 37 ps (run 21).
- The ECO's setup repair on sign-off's SPEF crashed in OpenROAD (`SizeUpMove`) with a placement
  estimate under it and runs only on request. Its route into the kept wiring still passes over
  the whole die (about 25 minutes a pass at 12 threads) however few nets changed, and a DRT-1231
  (a pin without an access point) starts it again from pin access, as in runs 20 and 23.
- The ECO's new buffers (long-net split, hold, slew) are timed without wires until the route, so
  its reading of them is optimistic; the margins (85% of the slew limit, 8 ps of hold) are what
  covers that, and run 19 is the only run that measured them.
- The Liberty views carry no OCV derate (`doc/integration.rst`).
- NUM_LANES is 4, so one instance reads out four of its eight qubits (`runs/01_first_synthesis.rst`).
- The channels' `play_count` and the envelope channels' `output_left` are ungated counters a
  little over the specification's width of about eight bits for a clock gate; their reason is
  written, and the power a gate would save while a channel is idle was not measured.

CI (`.ci/run` under `env -i` with an empty HOME, from a clean clone) passed 6 of 6 steps in
16 minutes at commit 1c5cd14, beside a detailed route; the later commits change documents and
records, which CI does not read.

## Running it

You need the installed `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
SymbiYosys with Yices, KLayout (and `$PYTHON_EXE`, a Python with the klayout module) and
Python 3. The test command, which CI runs, is

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage` on the RTL and,
beside them, takes the design through synthesis, floorplan, global placement, repair and
legalization, runs `signoff run --early` on the placed database, holds the placed design to the
floorplan and scan targets, and runs the four-state reset simulation and the head-place proof. It
ends with a line of the form `6 passed, 0 failed`. Other targets:

| target | what it does |
| --- | --- |
| `make synth` | ORFS synthesis at the slow corner |
| `make floorplan` | outline, macros, pins, fenced region, taps and power grid |
| `make gplace` | global placement and scan stitching |
| `make place` | timing repair, legalization, placed timing report and picture |
| `make cts` | clock trees, port-register balancing, setup repair at SS and hold repair at FF |
| `make grt` | global routing, and slew, setup and hold repair on its wires in three rounds |
| `make route` | detailed routing |
| `make eco` | sign-off extraction of the routed design, then on it at SS, TT and FF: stronger drivers and new routes for clock leaves with a slow register pin, threshold-voltage swaps, a buffer for each group of loads on long RC-limited nets (`flow/eco_split.tcl`), slew repair, and hold repair last with a margin (setup repair only with `PSEQ_ECO_SETUP`); then a detailed route of the changed nets, and of the signal nets of the cells beside them, into the kept wiring, or of the whole design when that leaves a violation or more than 300 nets changed; each route attempt runs in an OpenROAD process of its own, and an attempt that stops on a pin without an access point (DRT-1231) is followed by one with that cell's wires taken off too (`flow/eco_route.sh`, `flow/eco_route.tcl`) |
| `make finish` | fill, final database, netlist, DEF, GDS, routed timing report and picture |
| `make views` | LEF, Liberty at SS and FF, netlists, SPEF and SDC in `build/pseq/views` |
| `make views_check` | the views in a chip-side top against the routed database's pins and flat port timing at SS and FF |
| `make signoff` | all of the above as needed, then `signoff run` and the project's own scripts |
| `make scan_shift` | shift patterns through every chain of the final netlist (Verilator) |
| `make reset_x` | four-state reset simulation of the RTL (Icarus) |
| `make formal` | proofs of the channel's head places and of the register bus's two-cycle read paths (SymbiYosys) |
| `make clock_check` | port-register skew and insertion delay at SS, TT and FF |
| `make outline` | the outline that the former rule (56%, 3:4) would give for the final cells, for comparison with the fixed one |
| `make check` | floorplan and scan targets on the placed design |
| `make clock_gating` | share of flops behind a clock gate and a reason for each ungated group |
| `make early` | `signoff run --early` on the placed database |

A stage runs again only when the content of its inputs changes. Build output goes to `build/`.
The flow runs at eight threads (`NUM_CORES`), and detailed routing and the ECO at twelve
(`ROUTE_CORES`); results repeat exactly only at a fixed count.

## Documents

- `doc/spec.rst`, the specification: data flow, units, floorplan, clocking, budgets.
- `doc/interface.rst`, what is seen at every port and register.
- `doc/integration.rst`, notes for chip integration.
- `doc/design_review.rst`, the review findings and the test or run that covers each.
- `runs/`, the table of flow runs and a record of each run that decided something.
- `tests/scan`, `tests/reset` and `tb/formal`, the project's own checks, each with a README.
