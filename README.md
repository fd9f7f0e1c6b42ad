# PSEQ

PSEQ is the measurement-conditioned pulse sequencer of one eight-qubit slice of a
superconducting-qubit controller. It integrates and thresholds readout streams from the
down-converter, routes the result bits to eight drive channels, and plays timed pulses whose
envelope, phase and amplitude go to the upconverter. Both candidates of a conditional pulse are
prepared ahead of time, so the routed result selects one without a branch. The block is hardened
flat on ASAP7 at 1.125 GHz (889 ps, SS, 0.63 V, 100 C) with eight kit SRAM macros and four
readout lanes.

![Routed PSEQ](doc/pseq_layout.png)

The picture shows release 1.1's final database from run 24 without the power grid: the weight
stores and lanes at the west edge, the command tables and the fenced frame region in the centre,
and the envelope stores in two columns facing the east pins. ECO 1 adds 604 small cells beside
the four lanes, which do not show at this scale (`doc/eco1_lanes.png` is a close view, `runs/18_eco1.rst`).

## Builds

| build | what it is | state |
| --- | --- | --- |
| release 1.1 (frozen) | the signed-off design: RTL, bench, model and flow as committed | SIGNOFF PASS, run 24 (commit 0f7f940), repeated byte for byte by runs 25 (ef8c2d1) and 27 |
| release 1.2, ECO 1 | release 1.1 with a lane's result at or above its threshold, as a functional ECO on its routed database (`doc/eco1.rst`) | SIGNOFF PASS, run E2 (commit 66c8248), repeated byte for byte by run 27 (f777844) |

Release 1.2 is commit d63a214, release 1.1 commit 514ca97; `doc/release.rst` names each release's run and views. CI (`.ci/run` under `env -i` with an empty HOME, from a clean clone) passed 8 of 8 steps in 9 min 2 s at c5e7ef7; the commit after it changes this line only.

## Targets and results

Sign-off rows are the command's own timing on its extraction at SS, TT and FF with 5% derates
(10% on the SRAMs), 27 ps of setup and 8 ps of hold uncertainty. Timing and power that rest on
the SRAMs' typical-only views are estimates.

| target | limit | release 1.1 (run 24, 0f7f940) | ECO 1 (run E2, 66c8248) |
| --- | --- | --- | --- |
| setup, func | no negative slack | SS +7.3 ps, TT +157.6, FF +206.6 | SS +7.3 ps, TT +153.4, FF +203.9 |
| hold, func and shift | no negative slack | SS +25.4 ps, TT +14.9, FF +8.1 | SS +25.4 ps, TT +14.4, FF +3.7 |
| result paths (new cones) | no negative slack | setup +202.9 to +255.8 ps at SS, hold +24.5 to +36.3 at FF | setup +211.3 to +255.3 ps at SS, hold +17.4 to +33.8 at FF |
| slew | 320 ps | worst 293.4 ps (SS) | worst 293.4 ps (SS) |
| capacitance | Liberty's limits | worst 17.4 of 23.0 fF | worst 17.4 of 23.0 fF |
| clock-pin slew | 60 ps at TT | worst 58.1 ps | worst 58.1 ps |
| port registers | within 30 ps of the mean arrival | 16.7 ps at SS | 16.6 ps at SS |
| insertion delay | 444 ps at most | 354.6 ps at SS | 354.6 ps at SS |
| power, IR drop | drop at most 3% | 42.55 mW; 2.43% VDD, 1.79% VSS | 42.59 mW; 2.44% VDD, 1.79% VSS |
| routing, DRC, LVS, equivalence, crossings, structure, gate-level simulation | pass | pass | pass |
| frozen items | ports, pins, pin order, outline, clock tree, placement unchanged | not applicable | pass (412 removed gates listed) |
| ECO size | goals: added 640, removed 412, rerouted 2,000 at most | not applicable | 604 added, 412 removed, 1,728 nets rerouted |
| cells | about 50,000 placed (estimate) | 61,457 logic cells | 61,573 logic cells |
| wire | reported | 623,458 um | 624,317 um |
| readout throughput, feedback latency | 2.0 cycles a sample, 12 cycles | 2.0, 12 | 2.0, 12 |
| mutants, coverage | 85% of 30 and 70% of 20; 90% lines and branches | 30/30, 19/20; 100%, 99.76% | 30/30, 19/20; 100%, 99.76% |
| SLVT share, fence | 32% at most; 15% of the core at most | 23.5%; 11.8% | 23.6%; 11.8% |
| clock gating | reasons for every ungated group | 87.9% gated | 87.9% gated |
| hand-off views | pins and port timing match the routed database | 1,082/1,082 pins; Liberty within 4.4 ps (SS), 2.0 ps (FF) | 1,082/1,082 pins; Liberty within 4.4 ps (SS), 4.4 ps (FF) |
| scan, reset, proofs | shift through 8 chains; no unknown output after reset; proofs pass | pass | pass (proofs' RTL unchanged by the patches) |

## Closed and open

Closed: the specification, RTL, bench and model of release 1.1; its flow to GDS and views; its
sign-off (run 24), which run 25 repeated byte for byte; ECO 1's patches, its stages
from the patched copy to the views, and its sign-off (run E2) with every own script passing.
Run 27, one `make signoff` from a clean checkout of f777844 in an empty build folder, built both
releases in 4 h 27 min, gave the same databases as runs 24 and E2 byte for byte, and passed
sign-off and every own script on both (`runs/18_eco1.rst`).

Open:

- DRT-1231 (a pin without access point) stops the first route attempt of each ECO at a scan
  enable pin, and a second attempt with that flop's nets unrouted converges (about 35 minutes
  lost in ECO 1). For release 1.1's pin the cause is found: a kept wire ends on the pin at an
  edge of the router's first-pass box, which holds none of the pin's access points
  (`runs/17_pin_access.rst`). For ECO 1's pin, `gen_lane[4].u_lane/sum[13]/SE`, that check names
  nothing, and the cause is not known.
- Setup at SS has 7.3 ps of margin in both builds, made by release 1.1's threshold-voltage swaps;
  the setup repair on sign-off's SPEF crashes in OpenROAD (`SizeUpMove`) and runs only on request.
- ECO 1 lowers the worst hold slack at FF from 8.1 to 3.7 ps, on a scan path from a lane's `thr`
  register whose output net the ECO re-lays; it was not repaired, since it meets.
- The model vectors hold no sum equal to a threshold, so the replay run does not test the new
  rule (review finding E4); the run `threshold` and the model's self-checks do. The run reads
  `LANE_SUM` long after each window, so the cycle of the change is checked at `nbr_result_out`
  only (E6).
- The Liberty views carry no OCV derate; NUM_LANES is 4; `play_count` and `output_left` are
  ungated counters with a written reason.
- The bench's model does not follow storms of late commands on all eight channels, nor one-word
  pulses due back to back: in the probe of `runs/19_release_timing.rst` it failed six storm runs
  (release windows opened one to three cycles after the design's release, and phases of some late
  pulses), while the probe's own checks found the releases, frame offsets and phases as the
  interface specifies. The bench's runs contain no such traffic.

## Running it

You need the installed `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
SymbiYosys with Yices, KLayout (and `$PYTHON_EXE`, a Python with the klayout module) and
Python 3. The test command, which CI runs, is

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage` on release 1.1's
RTL and `lock`, `design`, `bench` and `mutants` on ECO 1's patched copy, takes release 1.1 through
placement with `signoff run --early`, the floorplan and scan check, the reset simulation and the
proofs, and ends with a line of the form `8 passed, 0 failed`.

`make signoff` builds what changed of both releases up to their views and signs each off, with
the own scripts on each final database. It takes hours. The stages of release 1.1 are `synth`,
`floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco` (its timing ECO), `finish` and
`views`, in `build/pseq`; those of ECO 1 are `eco1_src`, `eco1_synth`, `eco1_cones`, `eco1`,
`eco1_finish` and `eco1_views`, in `build/pseq-eco1`. The own scripts are `scan_shift`,
`reset_x`, `formal`, `clock_check`, `views_check`, `check` and `clock_gating`. A stage runs again
only when the content of its inputs changes. The flow runs at eight threads (`NUM_CORES`), and
detailed routing and the ECO routes at twelve (`ROUTE_CORES`); results repeat exactly only at a
fixed count.

## Documents

- `doc/spec.rst`, the specification, and `doc/interface.rst`, what is seen at every port and
  register, with the rule of each build.
- `doc/eco1.rst`, ECO 1: the change, its cones, the frozen items and how `make` rebuilds it.
- `doc/integration.rst`, notes for chip integration; `doc/release.rst`, the releases.
- `doc/design_review.rst`, the review findings and the test or run that covers each.
- `runs/`, the table of runs and a record of each run that decided something.
