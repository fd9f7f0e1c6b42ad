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

The block is not signed off. Run 9 (`runs/08_full_pass.rst`) took the design from a clean build
folder through every stage to a routed database with no detailed-routing violation, and the
sign-off command then ran in full (every check, both modes, SS, TT and FF) on that routed
database after fill and GDS, before the ECO's repairs. Its verdict was SIGNOFF FAIL: 25 checks
passed, 5 were not applicable, and slack, clocks, electrical and record failed. Figures come from that run, built from the
RTL of commit 3915617 with the flow of commit 9424c8f, unless the source says otherwise. Timing
in the sign-off rows is the command's own, on its extraction at SS, TT and FF with 5% derates (10%
on the SRAMs), 27 ps of setup and 8 ps of hold uncertainty. Timing that rests on the SRAMs'
typical-only views is an estimate.

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup, func | no negative slack at SS, TT, FF | SS -198.5 ps, 934 endpoints (`u_core_rst_sync` through the ring bridge's access start to the clock gate of `acc_wdata`); TT and FF met | run 9 sign-off, before the ECO |
| setup, shift | no negative slack | met at every corner | same |
| hold, func and shift | no negative slack | SS -58.4 ps, TT -67.1 ps, FF -71.7 ps (4, 14 and 155 endpoints), worst on a scan input in `gen_ch[4].u_env`, whose gated clock branch has one leaf net of 42 fF | same |
| slew | Liberty's limit, 320 ps | 20 pins over at SS (worst 407.5 ps, in `u_reg_bus`), 8 at TT, 45 at FF | same, `electrical` |
| ECO on the sign-off extraction | | setup -198.5 to -40.2 ps (TNS -30,957 to -769 ps), hold -71.7 to +5.0 ps, 11 slew misses buffered; its routing was still running at the end of the session | run 9, `flow/eco.tcl` |
| structure, crossings, equivalence, placement, grid, routing, LVS, DRC, parasitics, corners, macros | pass | pass; DRC ran the deck on 75 of the die's 374 windows, and 37,274 markers in 17 rules that stock blocks also break are not judged | run 9 sign-off |
| clock-pin slew | 60 ps at TT | 27 of 10,712 pins over, worst 122.4 ps (`u_reg_bus`), in both modes | same, `clocks` |
| port registers | within 30 ps of the mean clock arrival | sign-off's `clocks` item passes (32.9 ps by its own figure `port_skew_ns`); the own check misses at SS, 32.8 ps late at `gen_ch[6].u_channel`, and passes at TT (24.2) and FF (20.9) | same; `make clock_check` on its SPEF |
| insertion delay | 444 ps at most (half a period) | core clock 404.3 ps at SS, 313.8 at TT, 273.2 at FF; ring clock 207.8 at SS | `make clock_check`, same |
| gate-level simulation | every test from random and all-ones starts | 22 of 22 items, synthesized and final netlists | same, `gatesim` |
| power, IR drop | drop at most 3% | 41.9 mW in the workload window at TT (macros 25.5 mW, each 3.16 to 3.29 mW), drop 2.39% (16.7 mV) from the assumed bump array | same, `power` and `ir` |
| sdc, constrained, exceptions | pass | pass | same |
| record | main figures within 2% of `runs/signoff.csv` | FAIL: no file yet (see Open) | same |
| antennas | no violation | N/A: the kit has no antenna rules | same |
| detailed routing | no violation | 0 after eight passes (28,647 after the first), 2 h 07 min at 12 threads | run 9, `flow/droute.tcl` |
| global routing | no overflow | 0, 20.6% of tracks in use | run 9 |
| readout throughput | 2.0 cycles a sample at most | 2.0 | bench, workload run |
| feedback latency | 12 cycles at most | 12 | bench, workload run |
| SLVT share | 32% of cells at most | 23.0% (16,985 of 73,930) | run 9, `check_floorplan.py` on the global-routed database |
| fenced frame region | 15% of the core at most, every cell inside | 11.9%, 12,766 cells, none outside | run 9, same |
| starting utilization | 56% | 56% | run 9 floorplan |
| outline | 4:3, long edges east and west | core 166.536 x 221.940 um and die 168.696 x 224.100 um (37,805 um2) by the rule at freeze (below) | run 9, `make outline` on the global-routed database |
| size | about 50,000 placed cells (estimate) | 73,930 cells after global routing, 67,935 synthesized | run 9 |
| scan | eight chains within 10% | 8 chains of 1,338 to 1,339 flops; the shift simulation passes on run 9's filled routed database | run 9, `check_floorplan.py`, `make scan_shift` |
| reset | no unknown output after reset | none in 2,000 cycles | `make reset_x` |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | 100% lines, 99.75% branches (one exclusion) | `signoff --only coverage` |

## What is closed and what is open

Closed at this commit:

- The specification, interface and integration notes, the review record and the reference model.
- The full-size RTL (four lanes) and its self-checking testbench, with coverage and mutants in CI.
  The lanes' multiplier operands are registered a cycle ahead at the same latency, which took
  the lanes off the list of failing setup paths. The testbench passes from random and all-ones
  starts, on the RTL and on the synthesized netlist (sign-off's `gatesim`). The one surviving
  control mutant (`'!freed[second]'` stuck at 1 in `seq_channel`) is argued unobservable, and
  `make formal` proves the head-place property the argument rests on (`tb/formal/README.rst`
  says what the proof does not cover).
- Constraints for the functional and shift modes. In shift mode, hold from the ring node's flops
  to the core flops' `D` pins is cut, since `scan_en` holds every scan flop on its scan input;
  shift-mode hold from the ring is met in run 9.
- The flow to GDS: synthesis, floorplan, global placement with scan, placement, clock tree, global
  and detailed routing, ECO, fill and GDS, each a script that saves its database. Run 9 routed
  with no violation, and its routed database went through the whole sign-off command.
- The project's own checks: scan shift simulation, four-state reset simulation, head-place proof,
  port-register skew and insertion delay, and the floorplan and scan check. Each was seen to fail
  on a bad input: the first three in their READMEs, the clock check on run 5's tree
  (`runs/05_clock_tree.rst`), the floorplan check in the previous release's record.
- The outline for RTL freeze, by the floorplan's rule (cells and macros over 56%, 3:4) from run
  9's 73,930 cells after global routing: core 166.536 x 221.940 um, die 168.696 x 224.100 um,
  die area 37,805 um2, to be fixed as the goal `die_area_um2`. From here an RTL change needs a
  reason from a report, a review or a failing test.

Open:

- The ECO stage's routing of its 2,098 changed nets was still running when the session ended,
  so `make finish`, the views and `make signoff` have not run on a repaired database. The ECO's
  repairs on the sign-off extraction are in the table above.
- Setup at SS before the ECO: 934 endpoints, the worst from the synchronized core reset through
  the ring bridge's `start` term (which reads `rst` directly) to the clock gate of `acc_wdata`.
  The ECO brought it to -40.2 ps on its own reading; the ring bridge's `start` is the RTL
  candidate if routed sign-off still misses there.
- Hold at every corner before the ECO, worst at scan inputs in `gen_ch[4].u_env`, where one leaf
  net of the gated `hold_clk` branch (`clkbuf_2_3_0_gen_ch[4].u_env/hold_clk`) carries 42 fF
  and 113 ps after routing.
- Slew: 20 pins over 320 ps at SS before the ECO (worst 407.5 ps in `u_reg_bus`).
- Global-route repair: `flow/grt.tcl` repairs only slew and load, since timing repair on the
  global route's wires re-routed after every move and did not finish (run 9); the ECO repairs
  timing on the sign-off extraction instead.
- Every miss of the sign-off run stands in `signoff/pending` with its figure. The run read no
  pending row, since they were written after it started.
- `runs/signoff.csv` does not exist yet, so `record` fails. It is to be written with
  `make signoff SIGNOFF_FLAGS=--record` on the first repaired database, not from the scratch
  reading before the ECO.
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
| `make eco` | sign-off extraction of the routed design, repair on it and routing of the changed nets |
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
