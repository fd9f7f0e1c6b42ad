# PSEQ

PSEQ is the measurement-conditioned pulse sequencer of one eight-qubit slice of a
superconducting-qubit controller. It integrates and thresholds readout streams from the
down-converter, routes the result bits to eight drive channels, and plays timed pulses whose
envelope, phase and amplitude go to the upconverter. Both candidates of a conditional pulse are
prepared ahead of time, so the routed result selects one without a branch. The block is hardened
flat on ASAP7 at 1.125 GHz (889 ps, SS, 0.63 V, 100 C) with eight kit SRAM macros.

![Routed PSEQ](doc/pseq_layout.png)

The picture shows run 24's final database, without the power grid: the weight stores and lanes
at the west edge, the command tables and the fenced frame region in the centre, and the envelope
stores in two columns facing the east pins. `flow/report_final.tcl` wrote it with OpenROAD's
`save_image`, and it was scaled to 420 pixels wide with ImageMagick.

## Status

The block is signed off: run 24 read **SIGNOFF PASS** (28 checks passed; frozen, antenna,
rebuilt, levels, faults and record not applicable), and every own script passed ("make
signoff: every step passed"). Run 24 (`runs/16_eco_route_processes.rst`) is two `make` calls in
one clean clone, in a new, empty build folder: `make route` at commit 202eff3, then `make signoff
SIGNOFF_FLAGS=--record` at commit 0f7f940. The commits between them change only the ECO stage's
scripts and rule, the README and the pending list, so `make` found the hashes of the stages up to
the detailed route unchanged and ran none of them again; the ECO and every later stage ran at
0f7f940. The figures below are run 24's, and `runs/signoff.csv` holds them (commit ef8c2d1).
Run 25, one `make signoff` from a clean checkout of ef8c2d1 in a new build folder (3 h 01 min),
gave the same databases byte for byte from synthesis to the final one, SIGNOFF PASS (29 passed,
its record check comparing the figures with run 24's), and every own script passed. The release
commit 514ca97 differs from ef8c2d1 in documents, records and the picture only; a run from a
checkout of 514ca97 itself was not made.

The run repeated run 23's readings from synthesis to the ECO's repairs. Run 23's ECO route had
not converged because its retry after a DRT-1231 (a pin without an access point) ran in the
same OpenROAD session, whose router keeps the first call's state; each route attempt now runs in
a process of its own, and run 24's second attempt converged in seven passes.

Release 1.1 (`doc/release.rst`) is commit 514ca97, with run 24's figures. The earlier release 1.0 (commit 10eb026, run 18) is
not signed off and no longer rebuilds to its own figures (run 21).

## Targets and results

Sign-off rows are the command's own timing on its extraction at SS, TT and FF with 5% derates
(10% on the SRAMs), 27 ps of setup and 8 ps of hold uncertainty. Timing and power that rest on
the SRAMs' typical-only views are estimates. "Run 24" is `make signoff SIGNOFF_FLAGS=--record`
at commit 0f7f940 in the clean clone described above.

| target | limit | measured | run and commit |
| --- | --- | --- | --- |
| setup, func | no negative slack | SS +7.3 ps (`gen_ch[6].u_channel/front` to `gen_ch[7].u_channel/slot_valid[0]`), TT +157.6, FF +206.6 | run 24 sign-off, 0f7f940 |
| setup, shift | no negative slack | met at every corner (SS +842 ps) | run 24 sign-off, 0f7f940 |
| hold, func and shift | no negative slack | SS +25.4 ps, TT +14.9, FF +8.1 (worst at FF into the scan input of `u_timer/count[47]`) | run 24 sign-off, 0f7f940 |
| slew | 320 ps | none over at any corner, worst 293.4 ps at SS | run 24 sign-off, 0f7f940 |
| capacitance | Liberty's limits | none over, worst 17.4 of 23.0 fF | run 24 sign-off, 0f7f940 |
| clock-pin slew | 60 ps at TT | none over, worst 58.1 ps at `u_ring_node/gen_slice[6].value[6]` of 10,860 pins | run 24 sign-off, 0f7f940 |
| port registers | within 30 ps of the mean clock arrival (the specification); sign-off's own limit 44.45 ps | SS 16.7 ps, TT 12.6, FF 11.2 (936 core-clock port registers); ring clock 8.1 ps at SS | run 24, `make clock_check` and sign-off |
| insertion delay | 444 ps at most | latest register 354.6 ps at SS, 272.5 at TT, 227.7 at FF (mean 303.0, 236.7, 200.3); ring clock 203.8 at SS | run 24, `make clock_check` |
| setup and hold on the global route's estimate | no negative slack, 50 ps setup margin | +24.4 ps setup, +9.6 ps hold at the end of the stage | run 24, 202eff3 |
| structure, crossings, equivalence, placement, grid, routing, LVS, DRC, parasitics, corners, macros, sdc, constrained, exceptions, gate-level simulation | pass | pass; DRC ran the deck (258 rules) on 75 of the die's 374 windows, and 37,998 markers in 18 rules that stock blocks also break are not judged; LVS traced metal and vias to the cells' pins (the kit has no LVS deck) | run 24 sign-off, 0f7f940 |
| power, IR drop | drop at most 3% | 42.55 mW at TT in the workload window, drop 2.43% on VDD and 1.79% on VSS | run 24 sign-off, 0f7f940 |
| detailed routing | no violation | 0 after nine passes, 54 min in the router at 12 threads; the ECO's route of 130 changed nets and 240 beside them into the kept wiring: 0 after seven passes, 26 min (second attempt); 623,458 um | run 24 |
| global routing | no overflow | 0 | run 24, 202eff3 |
| outline | die at most 35,484 um2, height over width 1.32 to 1.345 | 163.458 x 217.080 um, 35,483.5 um2, 1.328; fixed in the floorplan | run 24 sign-off and floorplan check |
| starting utilization | reported | 56.31% | run 18's floorplan (the floorplan stage is unchanged since) |
| clock gating | every ungated register with a reason | 87.9% of 10,859 flops gated (at least 85%), every ungated group has a reason | run 24, `make clock_gating` |
| hand-off views | pins and port timing match the routed database | pins 1,082 of 1,082 to the nm; Liberty within 4.4 ps of the flat timing at SS and 2.0 ps at FF; every port meets its budget in the top (worst 62.4 ps SS, 26.2 ps FF) | run 24, `make views_check` |
| readout throughput | 2.0 cycles a sample at most | 2.0 | run 24 sign-off (bench), RTL of 6759698 |
| feedback latency | 12 cycles at most | 12 | run 24 sign-off (bench), RTL of 6759698 |
| SLVT share | 32% of cells at most | 23.5% (17,677 of 75,238 cells) | run 24, floorplan and scan check |
| fenced frame region | 15% of the core at most, every cell inside | 11.8%, 12,790 cells, none outside | run 24, floorplan and scan check |
| size | about 50,000 placed cells (estimate) | 61,457 logic cells (sign-off's count, buffers and ties aside); 75,246 cells in the final netlist | run 24 sign-off and `make scan_shift` |
| scan | eight chains within 10% | 8 chains of 1,357 to 1,358 flops; the shift simulation passes on each | run 24, floorplan and scan check, `make scan_shift` |
| reset | no unknown output after reset | none | `make reset_x` in run 24, RTL of 6759698 |
| formal | head places and two-cycle read paths proved | both proofs and covers pass | `make formal` in run 24 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | run 24 sign-off, RTL of 6759698 |
| coverage | 90% of lines and branches | 100% lines, 99.76% branches (one exclusion) | run 24 sign-off, RTL of 6759698 |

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
- Sign-off: SIGNOFF PASS in run 24, with an empty pending list. Setup, hold, slew, capacitance
  and the clock-pin slew are met at every corner; the port registers stand within 16.7 ps of the
  mean at SS, inside the specification's 30 ps.
- The own checks: scan shift, four-state reset, the two proofs, port-register skew and insertion
  delay, floorplan and scan, clock gating and the view check, all passing in run 24. Each was
  seen to fail on a bad input (their READMEs, `runs/05_clock_tree.rst`,
  `runs/11_views_check.rst`, `runs/12_grt_repair.rst` and `runs/13_read_paths_release.rst`).

Open:

- Why the router finds no access point for `gen_ch[2].u_env/hold[8]/SE` on the routed database,
  in runs 23 and 24 alike, is not known: no cell near it changes in the ECO. The ECO's route
  survives it by a second attempt in a new process (about 7 minutes lost). The signal nets of
  the cells beside the changed ones, which the ECO also lays again on the guess that a new
  neighbour takes a pin's access points, did not prevent it.
- Setup at SS has 7.3 ps of margin, and the ECO's threshold-voltage swaps make it (the routed
  database read -13.3 ps before them). The ECO's setup repair on sign-off's SPEF crashed in
  OpenROAD (`SizeUpMove`) with a placement estimate under it and runs only on request.
- The global route's estimate and a fresh route of the same database differ by up to 93 ps
  (run 16c), 12 ps (run 18), 37 ps (run 21) and 22 ps (run 23).
- Run 18's clock-tree database differs from what the same inputs give since (two mirrored cells,
  run 21); the cause is not found. Since then the stages repeat from the same inputs, and run
  24's clean checkout gave run 23's readings at every stage that run 23 recorded.
- The ECO's new buffers (long-net split, hold, slew) are timed without wires until the route, so
  its reading of them is optimistic; the margins (85% of the slew limit, 8 ps of hold) are what
  covers that.
- The Liberty views carry no OCV derate (`doc/integration.rst`).
- NUM_LANES is 4, so one instance reads out four of its eight qubits (`runs/01_first_synthesis.rst`).
- The channels' `play_count` and the envelope channels' `output_left` are ungated counters a
  little over the specification's width of about eight bits for a clock gate; their reason is
  written, and the power a gate would save while a channel is idle was not measured.

CI (`.ci/run` under `env -i` with an empty HOME, from a clean clone) passed 6 of 6 steps in
499 s at commit 514ca97 (release 1.1); the later commits change documents and records only.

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
- `doc/release.rst`, what release 1.1 contains, its run, verdict and what was not checked.
- `runs/`, the table of flow runs and a record of each run that decided something.
- `tests/scan`, `tests/reset` and `tb/formal`, the project's own checks, each with a README.
