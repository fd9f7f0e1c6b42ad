# PSEQ

PSEQ is the measurement-conditioned pulse sequencer of one eight-qubit slice of a
superconducting-qubit controller. It integrates and thresholds readout streams from the
down-converter, routes the result bits to eight drive channels, and plays timed pulses whose
envelope, phase and amplitude go to the upconverter. Both candidates of a conditional pulse are
prepared ahead of time, so the routed result selects one without a branch. The block is hardened
flat on ASAP7 at 1.125 GHz (889 ps, SS, 0.63 V, 100 C) with eight kit SRAM macros.

![Routed PSEQ](doc/pseq_layout.png)

The picture shows run 9 after detailed routing and fill, before its ECO, without the power grid:
the weight stores and lanes at the west edge, the command tables and the fenced frame region in
the centre, and the envelope stores in two columns facing the east pins. It was written with
OpenROAD's `save_image` (as in `flow/report_final.tcl`) from the filled routed database of
`runs/08_full_pass.rst` and scaled to 420 pixels wide with ImageMagick.

## Targets and results

The block is not signed off, and no sign-off run has yet read a database after an ECO.

- Run 11 (`runs/09_eco_reset_copies.rst`) is the current design: the RTL of commit 73b0713, in
  which each unit takes the core reset from a register of its own, built from a clean build folder
  with the flow of commit 33a9545 to a routed database with no detailed-routing violation. The
  sign-off command's timing groups (`signoff run --only slack,clocks,electrical`) ran on that
  database after fill, before any ECO. Rows marked run 11 come from there.
- Run 9 (`runs/08_full_pass.rst`), on the RTL of commit 3915617 with the flow of commit 9424c8f,
  is the last run through the whole sign-off command (every check, both modes, SS, TT and FF),
  on its routed database after fill and GDS, before the ECO. Its verdict was SIGNOFF FAIL: 25
  checks passed, 5 were not applicable, and slack, clocks, electrical and record failed. Rows
  marked run 9 come from there.
- Run 10, the ECO on run 9's routed database, did not end with a routed database (below).

Timing in the sign-off rows is the command's own, on its extraction at SS, TT and FF with 5%
derates (10% on the SRAMs), 27 ps of setup and 8 ps of hold uncertainty. Timing that rests on the
SRAMs' typical-only views is an estimate.

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup, func | no negative slack at SS, TT, FF | run 11: SS -94.2 ps, 468 endpoints, 15.79 ns in all, worst from `u_timer/sync_accepted` through the channels to `u_phase_update/place_rank`; TT +106.8, FF +191.2. Run 9: SS -198.5 ps, 934 endpoints, from the core reset synchronizer | run 11 and run 9, before any ECO |
| setup, shift | no negative slack | met at every corner (run 11: +835.4 ps at SS) | same |
| hold, func and shift | no negative slack | run 11: SS -6.0 ps, TT -8.9 ps, FF -28.2 ps (2, 4 and 85 endpoints), worst at FF from `gen_ch[0].u_env/read_addr` to an envelope store's address pin. Run 9: -58.4, -67.1 and -71.7 ps | same |
| slew | Liberty's limit, 320 ps | run 11: 41 pins over at SS (worst 458.0 ps at `u_ring_node/_2058_/B`), 23 at TT, 42 at FF. Run 9: 20, 8 and 45 | same, `electrical` |
| ECO on the sign-off extraction | no violation left | run 10 on run 9's database: on its own reading, setup -202.9 to -45.0 ps and hold -68.2 to +5.0 ps, 41 slew and 2 load misses repaired with 56 buffers, 21 clock nets given stronger drivers; its routing of the changed nets into the old wiring left 4,337 violations, and no routed database came out | run 10, `flow/eco.tcl` of commit 33a9545 |
| structure, crossings, equivalence, placement, grid, routing, LVS, DRC, parasitics, corners, macros | pass | run 9: pass; DRC ran the deck on 75 of the die's 374 windows, and 37,274 markers in 17 rules that stock blocks also break are not judged | run 9 sign-off |
| clock-pin slew | 60 ps at TT | run 11: 11 of 10,748 pins over, worst 76.2 ps at `u_ring_node/gen_slice[7].value[11]`, in both modes. Run 9: 27 pins, 122.4 ps | run 11 and run 9, `clocks` |
| port registers | within 30 ps of the mean clock arrival | run 11: 20.8 ps at SS, 15.6 at TT, 16.5 at FF by the own check, and sign-off's `clocks` item passes (20.8 ps). Run 9 missed the own limit at SS (32.8 ps) | `make clock_check` on the sign-off SPEF of each run |
| insertion delay | 444 ps at most (half a period) | run 11: core clock 379.2 ps at SS, 300.8 at TT, 262.6 at FF; ring clock 214.2 at SS | `make clock_check`, run 11 |
| gate-level simulation | every test from random and all-ones starts | 22 of 22 items, synthesized and final netlists | run 9 sign-off, `gatesim` |
| power, IR drop | drop at most 3% | 41.9 mW in the workload window at TT (macros 25.5 mW, each 3.16 to 3.29 mW), drop 2.39% (16.7 mV) from the assumed bump array | run 9 sign-off, `power` and `ir` |
| sdc, constrained, exceptions | pass | pass; on run 11's placed design too (`make early`) | run 9 sign-off |
| record | main figures within 2% of `runs/signoff.csv` | FAIL: no file yet (see Open) | run 9 sign-off |
| antennas | no violation | N/A: the kit has no antenna rules; the router's own check found none in run 11 | run 9 sign-off |
| detailed routing | no violation | run 11: 0 after five passes (28,534, 4,362, 3,205, 119, 0), 2 h 35 min at 12 threads beside other runs, 584,248 um. Run 9: 0 after eight passes, 2 h 07 min | run 11 and run 9, `flow/droute.tcl` |
| global routing | no overflow | 0, 20.64% of tracks in use | run 11 |
| readout throughput | 2.0 cycles a sample at most | 2.0 | bench, workload run, RTL of 73b0713 |
| feedback latency | 12 cycles at most | 12 | bench, workload run, RTL of 73b0713 |
| SLVT share | 32% of cells at most | 23.2% (17,229 of 74,354) | run 11, `make check PLACED=route` on the routed database |
| fenced frame region | 15% of the core at most, every cell inside | 11.8%, 12,801 cells, none outside | run 11, same |
| starting utilization | 56% | 56% | run 11 floorplan |
| outline | 4:3, long edges east and west | core 166.644 x 222.210 um and die 168.804 x 224.370 um (37,875 um2) by the rule at freeze (below) | run 11, `flow/outline.tcl` on the global-routed database |
| size | about 50,000 placed cells (estimate) | 74,354 cells after global routing, 68,044 synthesized | run 11 |
| scan | eight chains within 10% | run 11: 8 chains of 1,343 to 1,344 flops, all 10,747 scan flops on them. The shift simulation passes on run 9's filled routed database and has not run on run 11's | run 11 `make check PLACED=route`; run 9 `make scan_shift` |
| reset | no unknown output after reset | none in 2,000 cycles | `make reset_x`, RTL of 73b0713 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `signoff --only mutants`, RTL of 73b0713 |
| coverage | 90% of lines and branches | 100% lines, 99.75% branches (one exclusion) | `signoff --only coverage`, RTL of 73b0713 |

## What is closed and what is open

Closed at this commit:

- The specification, interface and integration notes, the review record and the reference model.
- The full-size RTL (four lanes) and its self-checking testbench, with coverage and mutants in CI.
  The lanes' multiplier operands are registered a cycle ahead at the same latency, which took
  the lanes off the list of failing setup paths. Each unit takes the core reset from a register
  of its own (`rst_copy`), which took the core reset off the failing paths: run 9's sign-off
  missed setup by 198.5 ps on the single reset net, and run 11's worst path is elsewhere at
  -94.2 ps. The core's reset latency grew by one cycle, as the interface and integration notes
  say. The testbench passes from random and all-ones starts on the RTL; on the synthesized
  netlist (sign-off's `gatesim`) it passed in run 9 and has not run on the new RTL's. The one
  surviving control mutant (`'!freed[second]'` stuck at 1 in `seq_channel`) is argued
  unobservable, and `make formal` proves the head-place property the argument rests on
  (`tb/formal/README.rst` says what the proof does not cover).
- Constraints for the functional and shift modes. In shift mode, hold from the ring node's flops
  to the core flops' `D` pins is cut, since `scan_en` holds every scan flop on its scan input;
  shift-mode hold from the ring is met in runs 9 and 11.
- The flow to routing: synthesis, floorplan, global placement with scan, placement, clock tree,
  global and detailed routing, each a script that saves its database. Run 11 routed the current
  RTL with no violation.
- The project's own checks: scan shift simulation, four-state reset simulation, head-place proof,
  port-register skew and insertion delay, and the floorplan and scan check. Each was seen to fail
  on a bad input: the first three in their READMEs, the clock check on run 5's tree
  (`runs/05_clock_tree.rst`), the floorplan check in the previous release's record. Run 11
  passes the clock check at every corner and the floorplan and scan check on its routed
  database.
- The outline for RTL freeze, by the floorplan's rule (cells and macros over 56%, 3:4), now from
  run 11's 74,354 cells after global routing: core 166.644 x 222.210 um, die 168.804 x 224.370
  um, die area 37,875 um2 (run 9's cells gave 37,805 um2), to be fixed as the goal
  `die_area_um2`. An RTL change needs a reason from a report, a review or a failing test; the
  reset copies had run 9's sign-off report and run 10's path report.

Open:

- The ECO. Run 10 repaired run 9's routed database on the sign-off extraction, but its routing
  of the changed nets into the old wiring stopped once on DRT-1231 and then left 4,337
  violations that the router did not work on from its fifth pass. `flow/eco_route.tcl` now
  takes every signal wire off and routes the whole design again from the global route's guides;
  that has not yet completed a run, so `make eco`, `make finish`, the views and `make signoff`
  have not run to the end on any repaired database. A round costs about as much as the detailed
  route (about 2 h at 12 threads).
- Setup at SS on run 11 before any ECO: -94.2 ps, 468 endpoints, the worst from the timer's
  `sync_accepted` (a 52 fF net with 45 loads) through the channels into `u_phase_update`. TT
  and FF meet. The ECO is to repair it.
- Hold on run 11 before any ECO: -6.0 ps at SS, -8.9 at TT, -28.2 at FF, the worst at FF into
  an envelope store's address pin (the SRAM input hold).
- Slew: 41 pins over 320 ps at SS on run 11 before any ECO (worst 458.0 ps in `u_ring_node`).
- Clock-pin slew: 11 pins over 60 ps at TT on run 11 (worst 76.2 ps). The ECO gives each clock
  net whose worst edge exceeds 55 ps a stronger driver and routes it again; not yet seen on a
  routed result.
- Global-route repair: `flow/grt.tcl` repairs only slew and load, since timing repair on the
  global route's wires re-routed after every move and did not finish (run 9); the ECO repairs
  timing on the sign-off extraction instead.
- Every miss stands in `signoff/pending` with its figure from run 11's timing groups (the other
  checks' last full reading is run 9's).
- `runs/signoff.csv` does not exist yet, so `record` fails. It is to be written with
  `make signoff SIGNOFF_FLAGS=--record` on the first repaired database.
- Run 11's database has not been through the checks that read the layout, netlist or power
  (structure, crossings, equivalence, LVS, DRC, gatesim, power, IR drop and the rest), nor the
  scan shift simulation. Run 9 passed all of them on the earlier RTL.
- The lane count: NUM_LANES is 4, so one instance reads out four of its eight qubits
  (`runs/01_first_synthesis.rst`).
- CI took 22 minutes in its last run against an aim of 20.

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
| `make grt` | global routing and slew and load repair on its wires |
| `make route` | detailed routing |
| `make eco` | sign-off extraction of the routed design, repair on it, and a new detailed route of the whole design from the updated guides (`flow/eco_route.tcl`, which can also run alone) |
| `make finish` | fill, final database, netlist, DEF, GDS, routed timing report and picture |
| `make views` | LEF, Liberty at SS and FF, netlists, SPEF and SDC in `build/pseq/views` |
| `make signoff` | all of the above as needed, then `signoff run` and the project's own scripts |
| `make scan_shift` | shift patterns through every chain of the final netlist (Verilator) |
| `make reset_x` | four-state reset simulation of the RTL (Icarus) |
| `make formal` | proof of the channel's head places (SymbiYosys) |
| `make clock_check` | port-register skew and insertion delay at SS, TT and FF |
| `make outline` | the outline that the floorplan's rule gives for the final cells |
| `make check` | floorplan and scan targets on the placed design |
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
