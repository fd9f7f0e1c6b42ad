Runs 19 and 20: the ECO's order, its clock nets and its long nets
=================================================================

Run 18's sign-off misses all came from its ECO: hold at FF, slew at TT and FF and the clock-pin
slew at TT were met or smaller on its routed database before the ECO. Run 19 takes run 18's
routed database and runs the changed ECO on it, then the finish stage, the views, the sign-off
command and the own scripts: ``make signoff SIGNOFF_FLAGS=--record`` at commit 10c98ea, in a
build whose stages from synthesis to the detailed route are run 18's (a clean checkout of
c76ce7c). Those stages' inputs are unchanged between c76ce7c and 10c98ea, so their hashes match
and ``make`` ran none of them again; every later stage ran.

Diagnosis on run 18's databases
-------------------------------

The probes read run 18's final database with sign-off's own SPEF and Liberty files, one corner
in a session, and the routed database before the ECO with the ECO's extraction (the same
command's).

Slew at TT and FF. Every pin over the limit lies on one net, ``u_frame_rf/net16487``: a BUFx24
(``wire16496``, a repair buffer) driving 97 read-mux inputs spread over about 30 x 25 um, with
41 fF of wire. At FF sign-off read 112 ps on the wire alone and 339.4 ps at the far loads,
against 317.9 ps at SS and 324.6 ps at TT on the same SPEF (the three corners' SPEFs are one
extraction). The slew there is set by the wire's resistance; a stronger driver changes it
little, and the ECO's ``repair_design`` had sized drivers and seen its new nets without
parasitics (EST-0027), so it reported nothing left. Why the delay calculator reads a larger
far-end slew at FF than at SS on this wire was not found. Eight more nets with 26 to 97 loads
read between 276 and 314 ps at their worst corner before the ECO.

Clock-pin slew at TT. The final database read 79.9 ps at TT and 80.8 ps at SS at
``u_phase_update/gen_place[2].step_value[11]``: its leaf net (14 loads, 19.8 fF, a BUFx16f) has
26.4 ps on the wire. Before the ECO the same leaf read 56.6 ps at SS with a BUFx12: the ECO's
test (55 ps at SS, on every load of a clock net) gave it a stronger buffer and a new route, and
the route came back slower. On the routed database before the ECO, 17 register clock pins were
over 60 ps at TT, on three leaf nets: the register bus's ``hold_clk[3]`` (215 ps), the ring
node's slice 0 (81 ps) and the frame file's ``frequency_clk[14]`` (62 ps). The 22 clock nets
that the ECO laid again included trunk nets that drive only buffers, among them
``delaynet_50_core_clk``, which came back 21 um longer (134.6 to 155.4 um).

Hold at FF. The ECO repaired hold before its route and read +2.3 ps; the route then laid the 22
clock nets again, and the frame file's gated branch behind ``delaybuf_50_core_clk`` moved. That
the ECO's reading had no margin for the clock nets it was about to lay again is the cause.

Sign-off's Liberty copies differ from the kit's only in the clock gates' ``when`` conditions; a
probe at TT with each gave the same clock-pin slews to 0.1 ps.

The changed ECO (commit 10c98ea)
--------------------------------

- SS, TT and FF are loaded, each with the sign-off extraction of the routed database.
- A clock net is laid again only if one of its register or SRAM clock pins reads over 60 ps at
  its worst corner; nets that drive only the tree's buffers are left alone. On run 18's routed
  database that picks the four leaf nets over 57 ps at TT.
- A net with at least 16 loads and a load over 85% of the 320 ps limit gets one BUFx4f for each
  group of at most 16 nearby loads, placed in the middle of its group (``flow/eco_split.tcl``).
- Hold is repaired after every other change, with the largest margin of 8, 6 and 4 ps that leaves
  at most 60 endpoints to repair.

The ECO's log (run 19)::

    worst slack max -13.56, tns max -81.63, worst slack min 0.61
    Slow clock net clknet_1_1__leaf_u_ring_node\/gen_slice\[0\].gclk_slice: 84.6 ps
    Slow clock net clknet_1_0__leaf_u_frame_rf\/frequency_clk\[14\]: 65.5 ps
    Slow clock net clknet_1_1__leaf_u_phase_update\/place_clk\[9\]: 62.4 ps
    Slow clock net clknet_4_6__leaf_u_reg_bus\/hold_clk\[3\]: 218.4 ps
    Core clock mean arrival 331.2 ps; 3 of 970 port registers more than 25 ps late
    Clock nets to route again: 7
    Threshold-voltage swaps kept: 23, undone for hold: 0; setup 4.0 ps, hold 0.6 ps
    Slow net u_frame_rf/net16487: 347.7 ps at its worst load, 97 loads in 8 groups
    (eight more nets, 276.4 to 313.7 ps)
    Long-net split: 58 buffers
    [INFO RSZ-0034] Found 17 slew violations.   (15 resized, 4 buffers)
    Hold endpoints under 8 ps: 36
    [INFO RSZ-0032] Inserted 6 hold buffers.    (hold 0.609 -> 8.100 ps on its reading)
    ECO nets to route again: 187

The route of the 187 changed nets into the kept wiring ended with no violation after seven
passes (1,691, 129, 67, 12, 3, 3, 0), in 1 h 11 min at 12 threads, against 1 h 40 min for run
18's 86 nets.

Run 19's sign-off
-----------------

``make signoff SIGNOFF_FLAGS=--record`` ran the finish stage, the views, the sign-off command and
the own scripts (``runs/signoff.csv`` is its record). The command's verdict was SIGNOFF FAIL with
25 checks passed: slack and electrical failed only on the pending list that the run carried,
whose hold and slew rows had nothing left under them (``nothing fails under the pending row``),
and clocks was open on its clock-pin slew row::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row pseq:electrical:slew/*: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/hold/*: nothing fails under the pending row pseq:slack:hold/*: remove the row
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 61.287 ps (at most 60), u_phase_update/gen_place[9].step_value[6]$_DFF_P_/CLK; 2 of 10860 pins over

Every other check passed: lock, placement, design, size, structure, grid, bench, coverage,
crossings, equivalence, macros, LVS, parasitics, corners, power, routing, constrained,
exceptions, SDC, gate-level simulation, IR drop, DRC, mutants, RTL and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 19
   * - setup, func, SS / TT / FF (ps)
     - +6.5 / +144.1 / +197.4
     - +4.0 / +144.8 / +197.1
   * - hold, func and shift, SS / TT / FF (ps)
     - +14.8 / +2.9 / -6.7
     - +19.2 / +13.0 / +4.4
   * - slew pins over 320 ps, SS / TT / FF
     - 0 / 10 / 19
     - 0 / 0 / 0 (worst 300.1 ps at SS)
   * - clock pins over 60 ps at TT
     - 13, worst 79.9 ps
     - 2, worst 61.3 ps
   * - port registers from the mean, SS (sign-off, at most 44.45 ps)
     - 35.8 ps
     - 31.5 ps
   * - power at TT in the workload window
     - 42.66 mW
     - 42.65 mW
   * - static drop, VDD / VSS
     - 2.44% / 1.79%
     - 2.44% / 1.79%
   * - wire length
     - 629,267 um
     - 629,822 um

The worst setup path is now ``u_reg_bus/index[1]`` into a lane's threshold clock gate enable
(SS +4.0 ps), and the worst hold path the input ``ddc_strobe[4]`` into its lane's strobe register
(FF +4.4 ps).

Excerpts of the two worst paths in run 19's sign-off reports (times in ns; clock lines shortened
to their ends)::

    setup, func, SS: u_reg_bus/index[1]$_DFF_P_ -> gen_lane[1].u_lane/u_gate_threshold/u_icg (gating check)
        0.3248 ^ u_reg_bus/index[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.3935 ^ u_reg_bus/index[1]$_DFF_P_/QN
        0.6139 ^ u_reg_bus/wire17543/Y (BUFx6f_ASAP7_75t_L)     five repair buffers in series
        0.6632 v u_reg_bus/_4782_/Y (INVx8_ASAP7_75t_L)          fanout 24
        0.7801 v wire17185/Y (BUFx16f_ASAP7_75t_R)               fanout 33, 47.4 fF
        0.9757 v u_reg_bus/_7004_/Y (OR3x2_ASAP7_75t_SL)
        1.0272 ^ gen_lane[1].u_lane/u_gate_threshold/u_icg/ENA   data arrival
        1.0930 ^ gen_lane[1].u_lane/u_gate_threshold/u_icg/CLK   capture clock
        -0.0270 uncertainty, +0.0098 CRPR, -0.0447 setup      1.0312 required
        0.0040 slack (MET)

    hold, func, FF: ddc_strobe[4] -> gen_lane[4].u_lane/strobe$_SDFF_PP0_
        0.1916   input external delay, from the clock at the SDC's reference register
        0.2061 v input15118/Y (BUFx2_ASAP7_75t_L)
        0.2245 v gen_lane[4].u_lane/strobe$_SDFF_PP0_/D          data arrival
        0.2069 ^ gen_lane[4].u_lane/strobe$_SDFF_PP0_/CLK        capture clock
        +0.0080 uncertainty, +0.0053 hold                        0.2202 required
        0.0044 slack (MET)

Own scripts: scan shift, four-state reset, both proofs and covers, the view check, the floorplan
and scan check and the clock-gating check passed. The own clock check failed at SS only: the
port register ``gen_ch[7].u_channel/gen_slot[0].word_value[39]`` stands +31.5 ps from the mean
against the specification's 30 ps (TT +26.7, FF +24.6 pass; insertion delay 390.2 ps at SS). Its
clock runs behind three of the tree's delay buffers (``delaybuf_52`` to ``delaybuf_50``) ahead of
the channel's slot gate, and the ECO's larger leaf driver does not take that back.

The view check passed on run 19's views: pins 1,082 of 1,082 to the nm; the Liberty within 4.4 ps
of the flat timing at SS; every port meets its budget in the chip-side top (worst 46.4 ps at SS,
14.4 ps at FF).

A slip during the run. ``make signoff`` runs ``make check PLACED=finish``, which asks make for the
finish stage and so for the ECO stage. ``flow/eco.tcl`` had been changed for run 20 while run 19's
``make signoff`` was still in its own scripts, so the ECO stage's hash no longer matched and it
started again in run 19's build; it was stopped within a minute, before its OpenROAD session
began. Its extraction folder and log (``eco.log``) were emptied, and the log's lines above were
copied from it before. The routed and final databases were not touched. ``make signoff`` listed
``check`` as failed for that reason; the floorplan and scan check (``flow/check_floorplan.py`` on
the floorplan and final databases, the command that ``make check`` runs) was then run alone on
run 19's final database and passed: SLVT 23.3% (17,608 of 75,527 cells), 12,884 frame cells,
none outside the region (11.8% of the core), eight chains of 1,357 to 1,358 flops.

The verdict with the new pending list
------------------------------------

``signoff run signoff/pseq.toml -j 8`` alone on run 19's databases, at commit d34a0ea whose
``signoff/pending`` holds the clock-pin row only, read::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 61.287 ps (at most 60), u_phase_update/gen_place[9].step_value[6]$_DFF_P_/CLK; 2 of 10860 pins over [open: ...]
    PASS  record       21 of 21 items passed
    SIGNOFF OPEN pseq (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

It took 31 minutes beside a CI run.

Run 20: the slow leaves' drivers moved to their loads (stopped)
---------------------------------------------------------------

The two clock pins over the limit in run 19 hang on the leaf of the phase-update unit's place 9
gate. Its BUFx16f stands at (66, 128) um, just west of the frame region's fence (x from 71.8 to
109.9 um), and its twelve registers lie inside the fence at x = 81 to 90 um; the leaf carries
14.3 fF of wire and reads 26 ps on the wire at TT. The tree's buffers join no region, so the
leaves of fenced registers stand outside the fence. Commit 4f57b84 lets the driver of a slow
clock net join its loads' region and moves it to the middle of its loads when it stands more
than 8 um from them. Run 20 ran ``make eco`` with it on run 18's routed database, in a build of
its own. The ECO's log::

    Slow clock net clknet_1_1__leaf_u_ring_node\/gen_slice\[0\].gclk_slice: 84.6 ps
      driver moved 21.6 um to the middle of its 7 loads
    Slow clock net clknet_1_0__leaf_u_frame_rf\/frequency_clk\[14\]: 65.5 ps
      driver joins frame_group
      driver moved 20.1 um to the middle of its 13 loads
    Slow clock net clknet_1_1__leaf_u_phase_update\/place_clk\[9\]: 62.4 ps
      driver joins frame_group
      driver moved 18.0 um to the middle of its 12 loads
    Slow clock net clknet_4_6__leaf_u_reg_bus\/hold_clk\[3\]: 218.4 ps
      driver moved 41.0 um to the middle of its 11 loads
    max displacement           32.2 u      (24.0 in run 19)
    ECO nets to route again: 187

Every other step read as in run 19. The route into the kept wiring did not converge. Its first
attempt read 1,740 and 94 violations after two passes and then stopped with DRT-1231 (a pin
without an access point) at the D pin of ``u_frame_rf/gen_entry[3].frequency_value[19]``; the
script took the wires off that cell's five nets and routed again. The second attempt read 1,831,
168, 125 and 66 violations in its first four passes and then 65 in each of its last 42 passes.
The two attempts took 1 h 53 min. Its report lists 25 shorts, 18 end-of-line keep-outs, 15 metal spacings, 4 end-of-line
spacings and 3 cut spacings, most between the new split nets and their neighbours in the frame
region, and one short on M6 between two nets of the register bus's ``hold_clk[3]`` tree. The
script then began a route of the whole design, which takes about 2 h 40 min, and the run was
stopped there. It has no routed database and no sign-off.

Why the same 187 nets routed clean in run 19 and not here was not found. The moves put two
clock buffers inside the frame region, where the legalizer had to make room (the largest move
went from 24.0 to 32.2 um), and one buffer 41 um across the register bus's area; that the
changed neighbourhoods left the router's first passes with more to repair is a guess that no
probe has checked. The change was taken out again (commit d056011), so that the flow is run 19's,
whose sign-off the figures come from. The leaves of fenced registers remain the cause of the last
clock-pin misses; the next attempt should put the tree's leaf buffers inside the fence at the
clock-tree stage, where nothing is routed yet, rather than on the routed database.
