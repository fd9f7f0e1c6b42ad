# PSEQ

PSEQ is the measurement-conditioned pulse sequencer of one eight-qubit slice of a
superconducting-qubit controller. It integrates and thresholds readout streams from the
down-converter, routes the result bits to eight drive channels, and plays timed pulses whose
envelope, phase and amplitude go to the upconverter. Both candidates of a conditional pulse are
prepared ahead of time, so the routed result selects one without a branch. The block is hardened
flat on ASAP7 at 1.125 GHz (889 ps, SS, 0.63 V, 100 C) with eight kit SRAM macros.

![Placed PSEQ](doc/pseq_placed.png)

The picture shows run 4 after legalization: the weight stores at the west edge, the command
tables and the fenced frame region in the centre, and the envelope stores in two columns facing
the east pins. It was written by `make place` (`flow/report_place.tcl`) and scaled to 420 pixels
wide with ImageMagick.

## Targets and results

The block is not signed off. The design is at the stage of placed timing: the clock tree,
routing, extraction and the full sign-off run have not been built yet. Figures come from commit
a428e30 (RTL and flow of run 4) and the CI run of commit 4840cf9. Timing is at SS with 5% derates
(10% on the SRAMs), 27 ps of setup uncertainty, ideal clocks and parasitics estimated from
placement. Timing that rests on the SRAMs' typical-only views is an estimate.

| target | limit | measured | source |
| --- | --- | --- | --- |
| core clock | 889 ps, setup | -20.9 ps worst, -1,183 ps total, after placement | run 4 |
| placed setup slack for this stage | -44 ps or better | -20.9 ps | run 4 |
| hold at SS and FF | met | +6.8 ps at SS with ideal clocks; FF not run | run 4 |
| readout throughput | 2.0 cycles a sample at most | 2.0 | bench, workload run |
| feedback latency | 12 cycles at most | 12 (74 pairs, local and looped back) | bench, workload run |
| SLVT share | 32% of cells at most | 25.4% (18,124 of 71,370) | run 4, `make check` |
| fenced frame region | 15% of the core at most, every cell inside | 11.9%, 13,415 cells, none outside | run 4, `make check` |
| starting utilization | 56% | 56.07% | run 4 floorplan |
| outline | 4:3, long edges east and west | core 161.73 x 215.73 um (provisional) | run 4 floorplan |
| size | about 50,000 placed cells (estimate) | 71,370 placed, 69,025 synthesized, NUM_LANES = 4 | run 4 |
| scan | eight chains, balanced within 10% | 8 chains of 1,331 to 1,332 flops | run 4, `make check` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | CI, `signoff --only mutants` |
| coverage | 90% of lines and branches | 99.8% lines, 99.2% branches (not yet in CI) | `signoff --only coverage` at a428e30 |
| constraints | sign-off's sdc, constrained, exceptions | pass in both modes | `signoff --early` on run 4 |
| IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## What is closed and what is open

Closed at this commit:

- The specification, interface and integration notes, the review record and the reference model.
- The full-size RTL (four lanes, see below) and its self-checking testbench, which passes
  `signoff run --only lock,design,bench,mutants` in CI.
- Constraints for the functional and shift modes, and the flow through legal placement, with
  placed setup slack inside the -44 ps target for this stage.

Open:

- The lane count. The first synthesis gave 78,085 cells at eight lanes, and the plan's sizing
  rule set NUM_LANES to 4, so one instance reads out four of its eight qubits. Even at four
  lanes the block is 71,370 placed cells against the estimate of 50,000. The record is
  `runs/01_first_synthesis.rst`.
- Clock tree, hold repair at SS and FF, routing, the ECO stage, fill, GDS, the hand-off views and
  the full `make signoff` run. None of these stages exists yet, so `make cts`, `make route` and
  `make finish` fail with "not built yet".
- The outline is provisional until RTL freeze. Coverage joins CI at RTL freeze.
- Four channel pins miss the 320 ps slew limit by up to 23 ps after legalization (run 4).
- CI takes about an hour, against an aim of 20 minutes. Timing-driven global placement of 71,000
  cells takes about 40 minutes of it.
- One mutant survives in control logic (`'!freed[second]'` stuck at 1 in `seq_channel`). The
  bench's reasoning is that both head places are empty when a pair leaves, so the mutant changes
  nothing at the ports; this has not been proved.
- The project's own sign-off scripts (scan shift simulation, four-state reset simulation,
  port-register skew and insertion delay) need the clock tree and are not written yet.

## Running it

You need the installed `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3. The test command, which CI runs, is

    make ci

It runs the sign-off checks `lock`, `design`, `bench` and `mutants` on the RTL and, beside them,
takes the design through synthesis, floorplan, global placement, repair and legalization, runs
`signoff run --early` on the placed database, and holds the placed design to the floorplan and
scan targets. It ends with a line of the form `4 passed, 0 failed`. Other targets:

| target | what it does |
| --- | --- |
| `make synth` | ORFS synthesis at the slow corner |
| `make floorplan` | outline, macros, pins, fenced region, taps and power grid |
| `make gplace` | global placement and scan stitching |
| `make place` | timing repair, legalization, placed timing report and picture |
| `make check` | floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed database |

A stage runs again only when the content of its inputs changes. Build output goes to `build/`.

## Documents

- `doc/spec.rst`, the specification: data flow, units, floorplan, clocking, budgets.
- `doc/interface.rst`, what is seen at every port and register.
- `doc/integration.rst`, notes for chip integration.
- `doc/design_review.rst`, the review findings and the test or run that covers each.
- `runs/`, the table of flow runs and a record of each run that decided something.
