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

## Status

The block is not signed off. The last sign-off run is run 12 (RTL of commit 73b0713, routed in
run 11, ECO of commit 6b06c06, `runs/10_eco_signoff.rst`): SIGNOFF FAIL, with setup at SS, hold
at FF, slew and one clock pin's slew open and every other check passing or not applicable.

The work since then has not been through sign-off yet. The outline is fixed, the channel's
select path and the register bus's push address and read select are changed in the RTL, and the
global route stage now repairs setup and hold on its own wires before the detailed route
(`runs/12_grt_repair.rst`). Run 13 (RTL of commit c82604b) reached the detailed route, run 14
(commit e181065) and run 15 (commit 6759698) the global route. Sign-off's timing groups read
run 13's routed database; the other figures of these runs are OpenROAD's estimates.

## Targets and results

Sign-off rows are the command's own timing on its extraction at SS, TT and FF with 5% derates
(10% on the SRAMs), 27 ps of setup and 8 ps of hold uncertainty. Timing and power that rest on
the SRAMs' typical-only views are estimates.

| target | limit | measured | run and commit |
| --- | --- | --- | --- |
| setup, func | no negative slack | SS -63.2 ps on 91 endpoints (1.53 ns in all), worst from `gen_ch[2].u_channel/front` to its `pulse_offset`; TT +109.7, FF +182.0 | run 12 sign-off, 73b0713 |
| setup on the global route's estimate | no negative slack | after three rounds of repair: -78.0 ps (run 13), -28.4 ps (run 14), -36.5 ps (run 15); hold +9.4, +9.3, +10.0 ps | runs 13 to 15, c82604b, e181065, 6759698 |
| setup and hold on the routed database | no negative slack | sign-off's timing groups alone, before any ECO: SS -129.7 ps on 143 endpoints (3.34 ns in all), worst from `u_reg_bus/index` to a command table's address; FF hold -6.4 ps on 3 endpoints; slew 33, 31 and 53 pins over at SS, TT and FF | run 13, c82604b |
| setup, shift | no negative slack | +834.9 ps at SS | run 12 sign-off, 73b0713 |
| hold, func and shift | no negative slack | FF -6.1 ps on 6 endpoints into a weight store's write data; SS +12.6, TT +5.6 | run 12 sign-off, 73b0713 |
| slew | 320 ps | 29 pins over at SS (worst 396.0 ps at `wire20068/A`, scan enable), 29 at TT, 43 at FF | run 12 sign-off, 73b0713 |
| clock-pin slew | 60 ps at TT | 1 of 10,748 pins over, 60.4 ps after the ECO (run 12); 9 pins, worst 83.4 ps, on run 13's routed database before any ECO | run 12 sign-off, 73b0713; run 13, c82604b |
| port registers | within 30 ps of the mean clock arrival | 21.4 ps at SS, 15.5 at TT, 16.1 at FF | run 12, `make clock_check` |
| insertion delay | 444 ps at most | 376.4 ps at SS, 295.6 at TT, 258.4 at FF; ring clock 214.4 at SS | run 12, `make clock_check` |
| structure, crossings, equivalence, placement, grid, routing, LVS, DRC, parasitics, corners, macros, sdc, constrained, exceptions, gate-level simulation | pass | pass; DRC ran the deck on 75 of the die's 374 windows, and 37,611 markers in 18 rules that stock blocks also break are not judged | run 12 sign-off, 73b0713 |
| power, IR drop | drop at most 3% | 41.9 mW at TT in the workload window, drop 2.32% on VDD and 1.78% on VSS | run 12 sign-off, 73b0713 |
| detailed routing | no violation | 0 after eight passes (31,062 after the first), 2 h 16 min at 12 threads, 590,844 um | run 13, c82604b |
| global routing | no overflow | 0 (20.80% of tracks in use) | run 13, c82604b |
| outline | die at most 35,484 um2, height over width 1.32 to 1.345 | 163.458 x 217.080 um, 35,483.5 um2, 1.328; fixed in the floorplan | `make check`, ead4bab |
| starting utilization | reported | 56.07% (run 12's netlist), 56.48% (run 13), 56.02% (run 14), 56.31% (run 15) | floorplan logs of runs 12 to 15 |
| clock gating | every ungated register with a reason | 87.8% of 10,747 flops gated, every ungated group has a reason | run 12, `make clock_gating`, d9fe862 |
| hand-off views | pins and port timing match the routed database | views written again from run 12 pass within 5.8 ps at SS and 4.8 ps at FF; run 12's own views failed (output load counted twice) | `make views_check`, 3acac8f |
| readout throughput | 2.0 cycles a sample at most | 2.0 | bench workload, RTL of 6759698 |
| feedback latency | 12 cycles at most | 12 | bench workload, RTL of 6759698 |
| SLVT share | 32% of cells at most | 23.4% | run 12, `make check` |
| fenced frame region | 15% of the core at most, every cell inside | 11.8%, 12,802 cells | run 12, `make check` |
| size | about 50,000 placed cells (estimate) | 74,674 in run 12's final database without taps, fill and decap | run 12 |
| scan | eight chains within 10% | 8 chains of 1,343 to 1,344 flops; the shift simulation passes on each | run 12, `make check`, `make scan_shift` |
| reset | no unknown output after reset | none | `make reset_x`, RTL of 6759698 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `signoff --only mutants`, RTL of 6759698 |
| coverage | 90% of lines and branches | 100% lines, 99.76% branches (one exclusion) | `signoff --only coverage`, RTL of 6759698 |

## What is closed and what is open

Closed:

- The specification, interface and integration notes, the review record and the reference model.
- The full-size RTL (four lanes) and its self-checking testbench, with coverage and mutants in CI.
  The one surviving control mutant (`'!freed[second]'` stuck at 1 in `seq_channel`) is argued
  unobservable, and `make formal` proves the head-place property the argument rests on.
- Constraints for the functional and shift modes, and the flow from synthesis to GDS and the
  views, each stage a script that saves its database.
- The fixed outline (`doc/spec.rst`, Size and outline), held by the floorplan check.
- The own checks: scan shift, four-state reset, head-place proof, port-register skew and
  insertion delay, floorplan and scan, clock gating and the view check. Each was seen to fail on
  a bad input (their READMEs, `runs/05_clock_tree.rst`, `runs/11_views_check.rst` and
  `runs/12_grt_repair.rst`).

Open:

- Setup, hold, slew and the clock pin, each in `signoff/pending` with its best figure (run 12).
  Run 13 showed that the global route's estimate, on which the flow now repairs before the
  detailed route, reads 10 to 79 ps more slack than sign-off on most failing endpoints, more
  than the repair's 20 ps margin (`runs/12_grt_repair.rst`). Net by net, the estimate's
  capacitance is 10% above sign-off's in all but 7% below it at the median on the nets over
  20 fF, and up to 28% (capacitance) and 40% (resistance) below at their ninth decile, so no
  single scale corrects it; the next runs repair with a margin near the measured spread. A fresh global route of run 15's
  database (commit 6759698) read -150.5 ps where its own stage read -36.5 ps, on wires of more
  than 200 ps each in the weight stores' read path, so long wires also need buffers for their
  length before the global route (`repair_design -max_wire_length`). Run 15 is then to be
  routed.
- Paths that the repair cannot reach: the timer's `sync_accepted` into every channel's release
  and the phase-update unit (-41.6 ps in run 13's sign-off reading), a channel's release into
  the phase-update unit, and the frame read from the ring bridge's held address to its
  read-data register (-35.2 ps).
- An ECO that routes only its changed nets is not faster on this router: a probe's route of 845
  changed nets took 52 minutes for its first pass at six threads and still swept the whole die
  (`runs/12_grt_repair.rst`). Timing therefore has to be met before the detailed route, and the
  ECO now keeps the routed database when extraction shows nothing to repair.
- The hand-off views in run 12's build were written before the fix to their constraints, and the
  Liberty views carry no OCV derate (`doc/integration.rst`).
- NUM_LANES is 4, so one instance reads out four of its eight qubits (`runs/01_first_synthesis.rst`).
- The channels' `play_count` and the envelope channels' `output_left` are ungated counters a
  little over the specification's width of about eight bits for a clock gate; their reason is
  written, and the power a gate would save while a channel is idle was not measured.

CI took 23 minutes (1,378 s) at the landing of run 12's records.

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
| `make eco` | sign-off extraction of the routed design; when it shows a miss, repair on it and a new detailed route of the whole design from the updated guides (`flow/eco_route.tcl`, which can also run alone) |
| `make finish` | fill, final database, netlist, DEF, GDS, routed timing report and picture |
| `make views` | LEF, Liberty at SS and FF, netlists, SPEF and SDC in `build/pseq/views` |
| `make views_check` | the views in a chip-side top against the routed database's pins and flat port timing at SS and FF |
| `make signoff` | all of the above as needed, then `signoff run` and the project's own scripts |
| `make scan_shift` | shift patterns through every chain of the final netlist (Verilator) |
| `make reset_x` | four-state reset simulation of the RTL (Icarus) |
| `make formal` | proof of the channel's head places (SymbiYosys) |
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
