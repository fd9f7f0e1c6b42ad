PSEQ runs
=========

Every run of the flow that decided something, newest last. Times are at SS (0.63 V, 100 C) with
5% derates (10% on the SRAMs), 27 ps of setup uncertainty and parasitics estimated from
placement, clocks ideal up to placement and propagated from the clock tree on. Timing that rests
on the SRAMs' typical-only views is an estimate. A blank field was not reached in that run.
Overflow is the global placer's density overflow at its last timing-driven pass up to placement,
and the global router's overflow from run 6 on. Hold is the worst hold slack of either corner.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - 1
     - first, 8 lanes
     - synthesis
     -
     -
     -
     -
     -
     - 78,085
     - 9,770 cells, 19,608 with macros
     - First synthesis and the lane count
   * - 1a
     - first, 8 lanes
     - global placement, failed in legalization
     - -38.7 before legalizing
     - -17,061
     -
     - 0.19
     -
     -
     -
     - Legalization inside the fences
   * - 1b
     - first, 8 lanes
     - detailed placement (global placement without timing)
     - -92.5
     - -70,919
     - +10.6
     - 0.10
     -
     - 80,494
     - 21,309 with macros, 58%
     - Placed critical paths of the first RTL
   * - 2
     - first, 4 lanes
     - detailed placement
     - -171.3 (-72.5 before legalizing)
     - -104,597
     - +8.3
     - 0.19
     -
     - 67,182
     - 19,524 with macros, 57%
     - Placed critical paths of the first RTL; Legalization inside the fences
   * - 3
     - first timing fixes, 4 lanes
     - global placement, failed in legalization
     - -37.6 before legalizing
     - -280 (endpoints)
     -
     -
     -
     - 69,427 synthesized
     -
     - Legalization inside the fences
   * - 4
     - a428e30, 4 lanes
     - detailed placement
     - -20.9
     - -1,183
     - +6.8
     - 0.19
     -
     - 71,370
     - 20,149 with macros, 58%
     - Placed timing within the target
   * - 5
     - a428e30, 4 lanes
     - clock tree and repair (on run 4's placement)
     - -21.6 (-148.4 before repair)
     - -85
     - +10.0
     -
     -
     - 84,704
     -
     - The clock tree
   * - 6
     - a428e30, 4 lanes
     - global routing, stopped
     - -79.5 after the tree
     - -886
     - +10.0
     - 144 (probe)
     -
     - 90,239 with taps
     - 21,404 with macros, 61%
     - The clock tree; Global routing overflow
   * - 7
     - b19acc7, 4 lanes
     - global routing, then stopped
     - -226.7 after global routing (-57.7 after the tree)
     - -2,537
     - -23.8
     - 0
     -
     -
     -
     - Hold buffers and routing
   * - 8
     - b19acc7, 4 lanes
     - detailed routing (run 7's placement, delay cells for hold)
     - -64.6 after global routing (-57.7 after the tree)
     - -1,061
     - +9.8
     - 0
     - 0 in the detailed route after six passes (29,902 after the first)
     - 75,440 and 7,468 taps
     - 21,055 with macros, 61%
     - Hold buffers and routing
   * - 8, sign-off subset
     - b19acc7, 4 lanes
     - run 8's routed database, filled by hand, without the ECO
     - -61.2 at SS (sign-off)
     -
     - -137.2 (shift, SS); -5.2 (func, FF)
     -
     - 0 in the detailed route
     - 
     -
     - First sign-off reading of the routed design
   * - 9, stopped
     - 3915617, 4 lanes
     - global route, stopped in its hold repair after 2 h 40 min
     - -44.1 on the global route's estimate after its setup repair (-16.5 after the tree)
     - -245
     - -114.5 (estimate)
     - 0
     -
     -
     -
     - Run 9, global-route repair time
   * - 9
     - 3915617, 4 lanes
     - detailed routing (global route without timing repair)
     - -191.5 on the global route's estimate (-16.5 after the tree)
     - -26,502
     - -114.5 (estimate)
     - 0
     - 0 in the detailed route after eight passes (28,647 after the first), 2 h 07 min at 12 threads
     - 73,930 before fill
     - 10,870 cells, 20,702 with macros
     - Run 9, first full sign-off run
   * - 10
     - 3915617, 4 lanes
     - ECO on run 9's routed database; its routing of the changed nets stopped (DRT-1231, then ODB-0269) and left 4,337 violations
     - -45.0 on the ECO's reading of the sign-off SPEF after its repair (-202.9 before)
     - -907 (endpoints), after the repair
     - +5.0 (ECO's reading) after its repair
     -
     - 4,337 from the fifth pass on
     -
     -
     - Runs 10 and 11, run 10
   * - 11
     - 73b0713, 4 lanes, a reset copy for each unit
     - detailed routing, then the sign-off timing groups before any ECO
     - -94.2 at SS in sign-off (-4.8 after the tree, -94.2 on the global route's estimate)
     - -15,790 in sign-off (-8,708 on the global route's estimate)
     - -28.2 at FF in sign-off
     - 0
     - 0 in the detailed route after five passes (28,534 after the first), 2 h 35 min at 12 threads beside run 10
     - 74,354 before fill
     - 10,906 cells, 20,737 with macros
     - Runs 10 and 11, run 11
   * - 12
     - 73b0713, 4 lanes
     - ECO on run 11 (repair on the sign-off SPEF, whole design routed again), fill, GDS, views and the whole sign-off run
     - -63.2 at SS in sign-off (+6.9 on the ECO's reading after its repair, -94.2 before)
     - -1,534 in sign-off (91 endpoints)
     - -6.1 at FF in sign-off (+5.0 on the ECO's reading)
     - 0
     - 0 in the ECO's detailed route after seven passes (29,132 after the first), 2 h 21 min at 12 threads
     - 74,682 in the final netlist
     - 10,943 cells, 20,774 with macros
     - Run 12, the ECO on run 11 and the first sign-off after an ECO
   * - 13
     - c82604b, 4 lanes, the channel's select path
     - global route with three rounds of repair, detailed routing, then sign-off's timing groups alone
     - -129.7 at SS in sign-off on the routed database (-78.0 on the global route's estimate after repair, -156.3 before)
     - -3,342 in sign-off (143 endpoints; -823 on the estimate)
     - -6.4 at FF in sign-off (+9.4 on the estimate)
     - 0
     - 0 in the detailed route after eight passes (31,062 after the first), 2 h 16 min at 12 threads
     - 76,003 after the global route
     - 9,748 cells at the floorplan, 19,579 with macros
     - Run 13, channel select and repair on the global route
   * - 14
     - e181065, 4 lanes, the register bus's push address and read select
     - global route with three rounds of repair
     - -28.4 on the global route's estimate after repair (-112.7 before; -44.5 after placement)
     - -1,021 on the same estimate
     - +9.3 on the same estimate (-21.7 on a fresh global route)
     - 0
     -
     - 74,134 after the global route
     - 9,590 cells at the floorplan, 19,422 with macros
     - Run 13, run 14
   * - 15
     - 6759698, 4 lanes, the channels' counters
     - global route with three rounds of repair
     - -36.5 on the global route's estimate after repair (-145.6 before; -10.6 after placement)
     - -454 on the same estimate
     - +10.0 on the same estimate
     - 0
     -
     -
     - 9,688 cells at the floorplan, 19,519 with macros (56.31%)
     - Run 13, run 15
   * - 16a
     - 6759698, 4 lanes, with the two-cycle register-bus read paths
     - clock tree, stopped there (its script was replaced while it ran, STA-0341)
     - -0.13 after placement (-10.55 in run 15)
     -
     -
     -
     -
     -
     -
     - Runs 16 to 18
   * - 16b
     - 6759698, 4 lanes
     - global route, stopped in its first round of repair (long wires split at placement)
     - -6.45 after placement; -42.8 on the global route's estimate before repair
     -
     - -23.25 after the tree, before the global route
     -
     -
     -
     -
     - Runs 16 to 18
   * - 16c
     - 6759698, 4 lanes
     - global route with three rounds of repair (SRAM clock buffers, hold margin 20 ps)
     - +9.3 on the global route's estimate after repair (-36.9 before); -83.4 on a fresh global route of the result
     - 0 on the stage's estimate
     - +13.8 on the stage's estimate (-9.5 on the fresh global route)
     - 0
     -
     -
     -
     - Runs 16 to 18
   * - 17
     - 6759698, 4 lanes, flow of commit f61914b (hold margin 10 ps, 10 ps more at the SRAM inputs)
     - detailed routing, its third pass, when the machine it ran on was replaced; its build was lost
     - -31.3 on the global route's estimate after repair, one endpoint (-36.9 before)
     - -31.3 on the same estimate
     - +6.1 on the same estimate
     - 0
     - 34,459 after the first pass, 6,591 after the second
     -
     -
     - Runs 16 to 18
   * - 18
     - 6759698, 4 lanes, flow of commit c76ce7c (the release run, from a clean checkout)
     - the whole ``make signoff``: detailed routing, ECO, fill, GDS, views, sign-off and the own scripts
     - +6.5 at SS in sign-off after the ECO (-13.6 on the routed database before it; +21.1 on the global route's estimate after repair, -36.9 before; +9.1 on a fresh global route)
     - 0 in sign-off (-81.6 on 10 endpoints before the ECO)
     - -6.7 at FF in sign-off on 16 endpoints (+0.6 before the ECO; +7.2 on the stage's estimate)
     - 0
     - 0 in the detailed route after seven passes (33,568 after the first), 2 h 41 min at 12 threads; 0 in the ECO's route of 86 nets after six passes, 1 h 40 min
     - 75,438 placed cells in sign-off's count
     - 11,257.7 cells, 21,089.1 with macros in the final database (56.31% at the floorplan)
     - Runs 16 to 18
   * - 19
     - 6759698, 4 lanes, flow of commit 10c98ea (ECO: three corners, long-net split, clock nets judged at register pins, hold last with a margin)
     - ECO on run 18's routed database, fill, GDS, views, sign-off and the own scripts (``make signoff``; stages up to the detailed route are run 18's, their inputs unchanged)
     - +4.0 at SS in sign-off (+4.0 on the ECO's reading after its threshold-voltage swaps, -13.6 before)
     - 0 in sign-off
     - +4.4 at FF in sign-off (+8.1 on the ECO's reading after its hold repair)
     - 0
     - 0 in the ECO's route of 187 nets after seven passes (1,691 after the first), 1 h 11 min at 12 threads
     - 75,527 placed cells in sign-off's count
     - 11,266.6 cells in sign-off's count
     - Runs 19 and 20
   * - 20
     - 6759698, 4 lanes, flow of commit 4f57b84 (ECO: slow leaves' drivers join their loads' region and move to their middle)
     - ECO on run 18's routed database; its route into the kept wiring stopped at 65 violations and the run was stopped
     - +4.0 on the ECO's reading
     -
     - +8.1 on the ECO's reading
     - 0
     - 65 in the ECO's route of 187 nets: 1,740 and 94, then DRT-1231 and a second attempt of 46 passes (1,831, 168, 125, 66, then 65 in each)
     -
     -
     - Runs 19 and 20
   * - 21
     - 6759698, 4 lanes, flow of commit 58f114f (run 19's flow), clean checkout
     - ``make signoff`` stopped in the detailed route's first pass: the clock-tree stage turned two cells otherwise than run 18's, and the global-route repair parted from run 18's
     - -31.30 at the end of the global-route stage; -67.9 on a fresh global route
     - -451 on the fresh global route
     - +6.10 at the end of the global-route stage
     - 0
     - 15,163 at 60% of the first pass when stopped
     -
     -
     - Runs 21 to 23
   * - 22
     - 6759698, 4 lanes, commit 80db03c's first part (clock buffers join their loads' region)
     - global route (run 18's placed database)
     - -9.51 at the end of the stage; -0.20 on a fresh global route
     - -0.20 on the fresh global route
     - +9.48 at the end of the stage; +3.72 on the fresh global route
     - 0
     -
     -
     -
     - Runs 21 to 23
   * - 23
     - 6759698, 4 lanes, commit 80db03c (and delay buffers above late branches come out)
     - ``make grt`` from run 18's placed database (3 threads), then ``make signoff``: detailed route done; the ECO's route into the kept wiring did not converge (second attempt after DRT-1231) and the run was stopped
     - +24.36 at the end of the global-route stage; +2.36 on a fresh global route; -13.31 on the ECO's reading of the routed database, +5.7 after its threshold-voltage swaps
     - 0 on the fresh global route; -36.08 on the ECO's reading
     - +9.61 at the end of the global-route stage; +6.08 on the fresh global route; +1.75 on the ECO's reading
     - 0
     - 0 after nine passes of the detailed route (1 h 41 min at 12 threads); 2,203, 856 and 2,325 after the first three passes of the ECO's second route attempt
     -
     -
     - Runs 21 to 23
   * - 24
     - 6759698, 4 lanes, flow of commit e76f057 (ECO route attempts in processes of their own), clean clone
     - ``make route`` at 202eff3, then ``make signoff SIGNOFF_FLAGS=--record`` at 0f7f940 (stage inputs up to the route unchanged): every stage to GDS and the views, sign-off and the own scripts; SIGNOFF PASS
     - +7.3 at SS in sign-off (+5.7 on the ECO's reading after its threshold-voltage swaps, -13.31 before; +24.36 at the end of the global-route stage)
     - 0 in sign-off
     - +8.1 at FF in sign-off (+8.1 on the ECO's reading after its hold repair)
     - 0
     - 0 after nine passes of the detailed route (54 min in the router at 12 threads); the ECO's route of 130 changed nets and 240 beside them: DRT-1231 in the first attempt, then 0 after seven passes in the second (2,614 after the first), 26 min
     - 61,457 logic cells in sign-off's count; 75,246 in the final netlist
     - 11,235.4 cells in sign-off's count
     - Run 24
   * - 25
     - 6759698, 4 lanes, flow of commit e76f057, clean checkout of ef8c2d1
     - one ``make signoff`` (no ``--record``; the record check compares with run 24): every stage to GDS and the views, sign-off and the own scripts, 3 h 01 min; every database the same as run 24's, byte for byte; SIGNOFF PASS
     - +7.3 at SS in sign-off
     - 0 in sign-off
     - +8.1 at FF in sign-off
     - 0
     - as run 24: 0 after nine passes of the detailed route; the ECO's route 0 after seven passes in its second attempt
     - as run 24
     - as run 24
     - Run 24
   * - E1
     - release 1.1 with ``eco/rtl.patch`` (ECO 1), scripts of 8465d3f
     - ECO 1 by hand on run 24's routed database: cones copied (604 cells added, 412 removed), route into the kept wiring, fill and GDS; sign-off FAIL on record alone (no ECO rows yet), 29 passed
     - +7.3 at SS in sign-off
     - 0 in sign-off
     - +3.7 at FF in sign-off
     - 0
     - DRT-1231 in the first attempt; 0 after five passes in the second (1,582 after the first), 66 min with two other flows on the machine
     - 61,573 logic cells in sign-off's count
     - 11,242.9 cells in sign-off's count
     - Runs E1 and E2
   * - 26
     - 6759698, 4 lanes, clean clone of 8465d3f
     - release 1.1 from synthesis, stopped in the detailed route to free the cores for run E2; no result
     -
     -
     -
     -
     -
     -
     -
     - Runs E1 and E2
   * - E2
     - as E1, scripts of 66c8248
     - ``make signoff ECO_SIGNOFF_FLAGS=--record``: every ECO stage to the views, both sign-offs and the own scripts on both final databases, 2 h 31 min; databases the same as run E1's byte for byte; SIGNOFF PASS for release 1.1 and for ECO 1
     - +7.3 at SS in sign-off
     - 0 in sign-off
     - +3.7 at FF in sign-off
     - 0
     - as run E1: DRT-1231 in the first attempt; 0 after five passes in the second
     - 61,573 logic cells in sign-off's count
     - 11,242.9 cells in sign-off's count
     - Runs E1 and E2
   * - P1
     - 6759698, 4 lanes (release 1.1's RTL; release 1.2 differs only in the lane compare)
     - RTL simulation probe of release timing (``runs/19_release_probe/run.sh``), six storm runs and six of the bench's runs; no flow stage. Every probe check passed; the bench's own verdict failed in the six storm runs
     -
     -
     -
     -
     -
     -
     -
     - Release timing of late commands and of ring accesses
   * - 27
     - 6759698, 4 lanes, and ECO 1's patches; clean clone of f777844
     - one ``make signoff`` in an empty build folder: every stage of both releases to their views, both sign-offs and the own scripts, 4 h 27 min; every database the same as runs 24 and E2, byte for byte; SIGNOFF PASS for release 1.1 (28 passed, lock not applicable outside the working copy) and for ECO 1 (29 passed)
     - +7.3 at SS in sign-off (both builds)
     - 0 in sign-off
     - +8.1 (release 1.1) and +3.7 (ECO 1) at FF in sign-off
     - 0
     - as runs 24 and E2: release 1.1's route 0 after nine passes; each ECO route DRT-1231 in the first attempt, 0 in the second
     - 61,457 and 61,573 logic cells in sign-off's count
     - 11,235.4 and 11,242.9 cells in sign-off's count
     - Runs E1 and E2
