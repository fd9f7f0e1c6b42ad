# PSEQ

PSEQ is the measurement-conditioned pulse sequencer of one eight-qubit slice of a
superconducting-qubit controller. It integrates and thresholds readout streams from the
down-converter, routes the result bits to eight drive channels, and plays timed pulses whose
envelope, phase and amplitude go to the upconverter. Both candidates of a conditional pulse are
prepared ahead of time, so the routed result selects one without a branch. The block is hardened
flat on ASAP7 at 1.125 GHz (889 ps, SS, 0.63 V, 100 C) with eight kit SRAM macros.

![Routed PSEQ](doc/pseq_layout.png)

The picture shows run 12 after its ECO and fill, without the power grid: the weight stores and
lanes at the west edge, the command tables and the fenced frame region in the centre, and the
envelope stores in two columns facing the east pins. `flow/report_final.tcl` wrote it with
OpenROAD's `save_image` from the final database of `runs/10_eco_signoff.rst`, and it was scaled
to 420 pixels wide with ImageMagick.

## Targets and results

The block is not signed off. Setup at SS, hold at FF, slew and one clock pin's slew miss.

- Run 12 (`runs/10_eco_signoff.rst`) is the current design and the source of every figure below
  unless a row says otherwise: the RTL of commit 73b0713 (a reset copy for each unit), routed in
  run 11 with the flow of commit 33a9545 (`runs/09_eco_reset_copies.rst`), then the ECO of
  commit 6b06c06 and `make signoff SIGNOFF_FLAGS=--record`, which ran every step to the end. The
  command's verdict was SIGNOFF FAIL: 25 checks passed, 5 were not applicable, slack, clocks and
  electrical failed against their pending rows, and record failed only because its pending row
  was no longer needed once `runs/signoff.csv` had been written (the row is now removed).
- Run 11 is the same design before the ECO, read by the command's timing groups alone.
- Run 9 (`runs/08_full_pass.rst`) is the earlier RTL (commit 3915617) through the whole command
  before any ECO.

Timing in the sign-off rows is the command's own, on its extraction at SS, TT and FF with 5%
derates (10% on the SRAMs), 27 ps of setup and 8 ps of hold uncertainty. Timing that rests on the
SRAMs' typical-only views is an estimate.

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup, func | no negative slack at SS, TT, FF | SS -63.2 ps, 91 endpoints, 1.53 ns in all, worst from `gen_ch[2].u_channel/front` through the channel's select logic to its `pulse_offset`; TT +109.7, FF +182.0. Run 11 before the ECO: SS -94.2 ps, 468 endpoints | run 12 sign-off |
| setup, shift | no negative slack | met at every corner (+834.9 ps at SS) | run 12 sign-off |
| hold, func and shift | no negative slack | FF -6.1 ps, 6 endpoints, from `u_reg_bus/gen_hold[4].data_value` to a weight store's write-data pin; SS +12.6, TT +5.6. Run 11 before the ECO: -6.0, -8.9 and -28.2 ps | run 12 sign-off |
| slew | Liberty's limit, 320 ps | 29 pins over at SS (worst 396.0 ps at `wire20068/A`), 29 at TT, 43 at FF. Run 11 before the ECO: 41, 23 and 42 | run 12 sign-off, `electrical` |
| ECO on the sign-off extraction | no violation left | the repair read setup -94.2 to +6.9 ps and hold -28.2 to +5.0 ps on the routed database's sign-off SPEF (55 slew buffers, 384 resized, 214 pin swaps, 35 clones, 218 hold cells, 10 clock nets routed again); the new route of the whole design ended clean, and sign-off then read the misses in the rows above | run 12, `flow/eco.tcl` of commit 6b06c06 |
| structure, crossings, equivalence, placement, grid, routing, LVS, DRC, parasitics, corners, macros | pass | pass; DRC ran the deck on 75 of the die's 374 windows, and 37,611 markers in 18 rules that stock blocks also break are not judged | run 12 sign-off |
| clock-pin slew | 60 ps at TT | 1 of 10,748 pins over, 60.4 ps at `gen_ch[4].u_channel/pulse_valid`, in both modes. Run 11 before the ECO: 11 pins, 76.2 ps | run 12 sign-off, `clocks` |
| port registers | within 30 ps of the mean clock arrival | 21.4 ps at SS, 15.5 at TT, 16.1 at FF by the own check, and sign-off's `clocks` item passes | run 12, `make clock_check` on the sign-off SPEF |
| insertion delay | 444 ps at most (half a period) | core clock 376.4 ps at SS, 295.6 at TT, 258.4 at FF; ring clock 214.4 at SS | run 12, `make clock_check` |
| gate-level simulation | every test from random and all-ones starts | 22 of 22 items, synthesized and final netlists | run 12 sign-off, `gatesim` |
| power, IR drop | drop at most 3% | 41.9 mW in the workload window at TT (macros 25.5 mW, each 3.16 to 3.30 mW), drop 2.32% (16.2 mV) on VDD and 1.78% on VSS from the assumed bump array | run 12 sign-off, `power` and `ir` |
| sdc, constrained, exceptions | pass | pass | run 12 sign-off |
| record | main figures within 2% of `runs/signoff.csv` | written by run 12 (`--record`); the check failed there only on its now removed pending row | run 12 sign-off |
| antennas | no violation | N/A: the kit has no antenna rules; the router's own check found none | run 12 sign-off |
| detailed routing | no violation | 0 after seven passes of the ECO's route (29,132 after the first), 2 h 21 min at 12 threads, 585,859 um. Run 11's own route: 0 after five passes | run 12, `flow/eco_route.tcl` |
| global routing | no overflow | 0, 20.64% of tracks in use | run 11 |
| readout throughput | 2.0 cycles a sample at most | 2.0 | bench, workload run, RTL of 73b0713 |
| feedback latency | 12 cycles at most | 12 | bench, workload run, RTL of 73b0713 |
| SLVT share | 32% of cells at most | 23.4% (17,475 of 74,674 cells; taps, fill and decap left out) | run 12, `make check` on the final database |
| fenced frame region | 15% of the core at most, every cell inside | 11.8%, 12,802 cells, none outside | run 12, same |
| starting utilization | 56% | 56% | run 11 floorplan |
| outline | 4:3, long edges east and west | core 166.644 x 222.210 um and die 168.804 x 224.370 um (37,875 um2) by the rule at freeze (below) | run 11, `flow/outline.tcl` on the global-routed database |
| size | about 50,000 placed cells (estimate) | 68,044 synthesized and 74,354 after global routing (run 11), 74,674 in the final database without taps, fill and decap (run 12) | runs 11 and 12 |
| scan | eight chains within 10% | 8 chains of 1,343 to 1,344 flops, all 10,747 scan flops on them, and the shift simulation passes on each from zeros, ones and a random start | run 12, `make check` and `make scan_shift` on the final database |
| reset | no unknown output after reset | none in 2,000 cycles | `make reset_x`, RTL of 73b0713 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `signoff --only mutants`, RTL of 73b0713 |
| coverage | 90% of lines and branches | 100% lines, 99.75% branches (one exclusion) | `signoff --only coverage`, RTL of 73b0713 |

## What is closed and what is open

Figures in this section come from run 12 unless they name another run.

Closed at this commit:

- The specification, interface and integration notes, the review record and the reference model.
- The full-size RTL (four lanes) and its self-checking testbench, with coverage and mutants in CI.
  The lanes' multiplier operands are registered a cycle ahead at the same latency, which took
  the lanes off the list of failing setup paths. Each unit takes the core reset from a register
  of its own (`rst_copy`), which took the core reset off the failing paths: run 9's sign-off
  missed setup by 198.5 ps on the single reset net. The core's reset latency grew by one cycle,
  as the interface and integration notes say. The testbench passes from random and all-ones
  starts on the RTL and on the synthesized and final netlists (sign-off's `gatesim`). The one
  surviving control mutant (`'!freed[second]'` stuck at 1 in `seq_channel`) is argued
  unobservable, and `make formal` proves the head-place property the argument rests on
  (`tb/formal/README.rst` says what the proof does not cover).
- Constraints for the functional and shift modes. In shift mode, hold from the ring node's flops
  to the core flops' `D` pins is cut, since `scan_en` holds every scan flop on its scan input;
  shift-mode hold from the ring is met.
- The flow from synthesis to GDS and the views, each stage a script that saves its database, the
  ECO included. `make signoff` ran every step to the end on the current RTL in run 12, and every
  check other than slack, clocks and electrical passed there. `runs/signoff.csv` holds run 12's
  main figures.
- The project's own checks: scan shift simulation, four-state reset simulation, head-place proof,
  port-register skew and insertion delay, the floorplan and scan check, and the view check. Each
  was seen to fail on a bad input: the first three in their READMEs, the clock check on run 5's
  tree (`runs/05_clock_tree.rst`), the floorplan check in the previous release's record, the view
  check on a moved pin, a missing corner and the slow Liberty under the fast one's name
  (`runs/11_views_check.rst`). All but the view check pass on run 12's final database, and the
  view check passes on views written again by the current flow.
- The outline for RTL freeze, by the floorplan's rule (cells and macros over 56%, 3:4), from
  run 11's 74,354 cells after global routing: core 166.644 x 222.210 um, die 168.804 x 224.370
  um, die area 37,875 um2, to be fixed as the goal `die_area_um2`. An RTL change needs a reason
  from a report, a review or a failing test; the reset copies had run 9's sign-off report and run
  10's path report.

Open:

- Setup at SS: -63.2 ps, 91 endpoints, 1.53 ns in all, the worst inside `gen_ch[2].u_channel`
  through buffers and a clone that the repairs placed. One endpoint is a port path:
  `nbr_result_in[7]` reaches the router 22.8 ps late against its budget. TT and FF meet. The
  ECO's repair read +6.9 ps before its new route. It times the nets it creates with the
  wire-load model, and its route lays every net again, so its reading did not carry over
  (`runs/10_eco_signoff.rst`).
- Hold at FF: -6.1 ps on 6 endpoints into a weight store's write-data pins (the SRAM's 50 ps
  input hold). SS and TT meet.
- Slew: 29 pins over 320 ps at SS, 29 at TT and 43 at FF (worst 396.0 ps at `wire20068/A`).
- Clock-pin slew: one pin at 60.4 ps at TT against 60.
- The next ECO round. The global route's estimate read run 12's worst path within 4.3 ps of
  sign-off, but a probe of the ECO's repair on that estimate, from run 11's routed database,
  ended at -19.3 ps, so repair alone is not expected to close setup; the channel's path from
  `front` to `pulse_offset` is the candidate for a report-backed RTL change. Repairing on run
  12's own sign-off SPEF with only the changed nets routed again is the other route. A round
  that routes the whole design costs about 2 h 20 min at 12 threads.
- Global-route repair: `flow/grt.tcl` repairs only slew and load, since timing repair on the
  global route's wires re-routed after every move and did not finish (run 9).
- Every miss stands in `signoff/pending` with its run 12 figure.
- The hand-off views in run 12's build fail `make views_check`: the model constraints kept the
  budgets' output loads, which write_timing_model counts twice, so the outputs' clock to output
  read 9 to 24 ps late at SS. `constraints/pseq_views.sdc` now leaves the loads out, and views
  written again from run 12's database pass, within 5.8 ps of the flat timing at SS and 4.8 ps at
  FF (`runs/11_views_check.rst`). The next `make views` must write them again before hand-off.
- The Liberty views carry no OCV derate and give an output only its latest clock to output, so
  at SS they read up to 37.0 ps optimistic for setup and 53.4 ps for hold against sign-off
  (`doc/integration.rst`).
- The lane count: NUM_LANES is 4, so one instance reads out four of its eight qubits
  (`runs/01_first_synthesis.rst`).

CI took 18.5 minutes (1,107 s) at the landing of commit 7c87173, within its aim of 20.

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
| `make views_check` | the views in a chip-side top against the routed database's pins and flat port timing at SS and FF |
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
