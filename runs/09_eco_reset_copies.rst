Runs 10 and 11: the ECO on run 9, and a reset copy for each unit
==================================================================

Run 10 is the ECO stage on run 9's routed database (RTL of commit 3915617). Its repairs are those
of ``flow/eco.tcl`` in commit 33a9545; the stage's first run had only the clock-net step of them,
and its second ran the routing inline with the fault described below. Run 11 rebuilds the
design from a clean build folder with the RTL of commit 73b0713, in which each unit takes the
core reset from a register of its own. Both ran on 15 cores side by side, so their stage times
are longer than run 9's.

Run 10: the ECO on run 9's routed database
------------------------------------------

Changes going in
~~~~~~~~~~~~~~~~

- Slow clock nets: each clock net whose worst load edge exceeds 55 ps on the sign-off SPEF gets
  a BUFx16f driver in place of BUFx12, and its wires are taken off so that it is routed again.
  Run 9's sign-off read a 264 ps edge at SS on ``clknet_2_3_0_gen_ch[4].u_env/hold_clk``, whose
  four loads lie within 30 um of its driver: its wire ran from (134.6, 63.7) um out to y = 12 um
  and y = 121 um round the crowded column at x = 133 um, where the global route's congestion
  report showed the M5 to M7 clock wires over capacity. That branch's late clock gave run 9's
  worst hold miss.
- Late port registers: the leaf driver of each port register more than 25 ps after the core
  clock's mean arrival gets the same change.
- ``repair_design`` keeps the global-route stage's 10% slew and load margin.
- The routing of the changed nets moved to ``flow/eco_route.tcl`` (below).

The ECO's own reading
~~~~~~~~~~~~~~~~~~~~~

On the sign-off tool's SPEF of the routed database (SS and FF loaded)::

    worst slack max -198.48
    tns max -30956.51
    worst slack min -71.72
    Slow clock net clknet_2_3_0_gen_ch\[4\].u_env\/hold_clk: 263.6 ps, driver BUFx12_ASAP7_75t_SL
    Slow clock net clknet_4_6__leaf_u_reg_bus\/hold_clk\[3\]: 124.8 ps, driver BUFx12_ASAP7_75t_SL
    Slow clock net clknet_leaf_101_core_clk_regs: 102.2 ps, driver BUFx12_ASAP7_75t_SL
    (14 more between 55.0 and 83.9 ps)
    Late port register gen_ch[5].u_channel/gen_slot[1].word_value[47]$_DFF_P_/CLK: +34.3 ps from the mean, leaf driver BUFx12_ASAP7_75t_SL
    (3 more between +29.3 and +33.6 ps)
    Core clock mean arrival 340.0 ps; 4 of 970 port registers more than 25 ps late
    Clock nets to route again: 21
    [INFO RSZ-0034] Found 41 slew violations.
    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0038] Inserted 56 buffers in 41 nets.
    [INFO RSZ-0094] Found 959 endpoints with setup violations.
           0* | ... | -202.892 |   -80207.2 |   -33509.1 |    959 | u_ring_bridge/u_gate_data/u_icg/E
        final | ... |  -45.043 |   -78039.4 |     -906.6 |     41 | gen_ch\[0\].u_env/duc_sample\[19\
    [INFO RSZ-0046] Found 351 endpoints with hold violations.
            0 | ... | -68.196 | -790.678 | gen_ch[4].u_env/hold[61]$_DFF_P_/SI
        final | ... |   5.003 |    0.000 | u_timer/count[0]$_SDFF_PP0_/SI
    ECO cells free to move: 8473
    ECO nets to route again: 2203

The hold repair ran with ``EST-0027`` (no estimated parasitics) for the nets that the setup
repair had split, so its reading of those nets is the wire-load model's.

The setup repair stopped at -45.0 ps on the core reset. The path to
``gen_ch[0].u_env/duc_sample[19]`` on the sign-off SPEF before the repair, from a separate
``report_checks`` on the routed database::

    Startpoint: u_core_rst_sync/q$_DFF_P_
    Endpoint: gen_ch[0].u_env/duc_sample[19]$_SDFF_PP0_
         2    2.3   40.0   71.2  406.2 v u_core_rst_sync/q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    2.4   19.7   13.4  419.6 ^ u_core_rst_sync/_3_/Y (INVx3_ASAP7_75t_SL)
         4   12.1   30.2   13.1  432.7 v _25_/Y (INVx4_ASAP7_75t_SL)
        11   21.8   19.4   32.3  465.0 v load_slew19186/Y (BUFx16f_ASAP7_75t_SL)
         ... eight more BUFx16f buffers of the reset net ...
         2   11.2   19.8   69.1  859.4 v load_slew19174/Y (BUFx16f_ASAP7_75t_SL)
        10   11.8   27.7   25.0  884.3 ^ gen_ch[0].u_env/_1457_/Y (CKINVDCx8_ASAP7_75t_SL)
         ...
         1   24.6  145.1   68.0 1146.2 ^ gen_ch[0].u_env/_1738_/Y (OA211x2_ASAP7_75t_SL)
                   177.9   37.8 1183.9 ^ gen_ch[0].u_env/duc_sample[19]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                 -81.5   slack (VIOLATED)

From the synchronizer's output the single reset net crosses the die through the reset's own
inverter and a chain of eleven buffering stages (an INVx4 and ten BUFx16f), 453 ps in all, and ``repair_timing`` could not rebuffer it (``RSZ-0075 makeBufferedNet
failed for driver u_core_rst_sync/q$_DFF_P_/QN``). This is the report behind run 11's RTL change.

The ECO's detailed route and DRT-1231
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first two attempts of this stage stopped in the detailed route. The first stopped 24 minutes
into its first pass::

    [ERROR DRT-1231] Pin u_frame_rf/gen_entry\[7\].offset_value\[21\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 146 DRT-1231

The pin belongs to a flop that the repair did not touch. The routing then learned to take the
wires off every net of the cell that DRT-1231 names and route again, up to four attempts. The
second stage run (with the port-register step added; its reading is the one above) failed the
same way, at the same pin, on its first attempt, took the wires off that flop's five nets, and
passed that point on its second attempt. After that attempt's last pass it stopped, because the
command string handed to ``tee`` was braced, so ``$build_dir`` reached the router unsubstituted
when it wrote its DRC report::

    [ERROR ODB-0269] Unable to open $build_dir/eco/drc.rpt to write markers

The command is now built with ``list``.

The ECO's detailed route is a whole-die route: its first pass visits every routing window and
took as long as run 9's first pass, whatever the size of the change. A full ECO round on this
design therefore costs about as much as the detailed route itself.

Where the second stage run ended
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ODB-0269 stop came only after 64 passes. Violations after each pass of its second attempt::

    12661 (36 min), 4749 (40 min), 4547 (10 min), 4345 (7 min), 4337 (3 min),
    then 4337 in each of passes 5 to 64, each taking no time

From its fifth pass the router left the 4,337 violations as they were, so routing only the changed
nets into the old wiring would not have ended clean. Its DRC report was not written (the
ODB-0269 stop), so the violations' kinds are not known. ``flow/eco_route.tcl`` now takes the wires
off every signal net, clocks too, and routes the whole design again from the global route's
guides, as the detailed-route stage does; only the changed nets' guides are new. Before that
change, the routing alone from the kept database with the old wiring and the DRT-1231 pin's nets
taken off (``PSEQ_ECO_UNROUTE_PINS`` in the flow of commit 33a9545) was started once and stopped
in its pin access step, since it could only end the same way.

The new routing was started once on run 10's repaired database (``flow/eco_route.tcl`` run alone,
eight threads, beside run 11's timing checks)::

    Wires taken off 73182 nets
    [INFO DRT-0199]   Number of violations = 28228.
    [INFO DRT-0267] cpu time = 05:35:56, elapsed time = 00:46:22, ...
    [INFO DRT-0195] Start 1st optimization iteration.

Its first pass met no DRT-1231 and left about as many violations as the stage's own first pass
did in runs 9 and 11 (28,647 and 28,534), which both ended clean. It was stopped in its second
pass at the end of the session, so it proves only that the route starts as a fresh one does.

So run 10 gives no routed, repaired database, and no sign-off run after an ECO exists yet.

Run 11: a reset copy for each unit
----------------------------------

Change going in
~~~~~~~~~~~~~~~

RTL (commit 73b0713): the top gives each unit (36 in all, counting each lane, channel, envelope
channel and envelope port) its own ``rst_copy``, a flop that takes the synchronized core reset
one core cycle later. Every unit sees the same delay, so the units leave reset on the same edge as
before; the core's reset latency grows by one cycle (the interface's section Clocks and resets,
and the integration notes, give the new timing). The bench's model and the ``reset_core`` test
follow it. On the new RTL: bench 15 of 15, coverage and mutants pass (``signoff run --only
bench,coverage,mutants``; 1 of 552 coverage points left out as before, the same control survivor),
and the four-state reset simulation passes.

Stage results
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - run 9
   * - synthesis
     -
     -
     -
     - 68,044 cells (run 9: 67,935)
   * - placement (estimates)
     - -53.8
     - -824
     - +8.6
     - -40.0, -475, +7.6
   * - clock tree, after repair
     - -4.8
     - -31
     - -25.3
     - -16.5, -94, -43.7
   * - global route (its estimate)
     - -94.2
     - -8,708
     - -25.2
     - -191.5, -26,502, -114.5; 0 overflow, 20.64% of tracks in use (run 9: 20.6%)

Detailed routing
~~~~~~~~~~~~~~~~

``flow/droute.tcl`` on 12 threads, beside run 10's ECO, routed the global-route database with no
violation in 2 h 35 min. Violations after each pass: 28,534, 4,362, 3,205, 119, 0 (run 9:
eight passes, 2 h 07 min alone). Wirelength 584,248 um, 815,796 vias. The router's antenna
check found no violation.

Timing groups of the sign-off command, before any ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed database was filled with the finish stage's script into a scratch build folder whose
``eco/pseq.odb`` linked to ``route/pseq.odb``, and ``signoff run signoff/pseq.toml -j 3 -D
build=build/pre --only slack,clocks,electrical`` ran on it. It read the pending rows of run 9,
so the verdicts are OPEN; the figures::

    fail setup/func/SS: -0.094161 ns (at least 0), u_timer/sync_accepted$_SDFF_PP0_/QN to
         u_phase_update/place_rank[0][29]$_DFFE_PP_/D; 468 of 22708 endpoints miss, by 15.79 ns in all
    fail hold/func/SS: -0.006007 ns, u_phase_update/rf_select[12]$_SDFF_PP0_/QN to
         u_phase_update/execute_step[9]$_DFF_P_/SI; 2 of 22682 endpoints miss
    fail hold/func/TT: -0.008927 ns, same path; 4 endpoints miss
    fail hold/func/FF: -0.028174 ns, gen_ch[0].u_env/read_addr[7]$_DFF_P_/QN to
         u_env_store0/u_mem/addr_in[7]; 85 of 22682 endpoints miss, by 0.4768 ns in all
    fail hold/shift/SS, TT, FF: the same figures and paths as in func
    fail slew/func/SS: 41 pins over; worst u_ring_node/_2058_/B 0.458 ns (at most 0.32)
    fail slew/func/TT: 23 pins over; worst u_ring_node/_2058_/B 0.3551 ns
    fail slew/func/FF: 42 pins over; worst wire20068/A 0.3712 ns
    fail slew/TT (clocks, func and shift): 76.163 ps (at most 60),
         u_ring_node/gen_slice[7].value[11]$_DFF_P_/CLK; 11 of 10748 pins over
    figures: setup_slack_func_TT_ns=0.106835 setup_slack_func_FF_ns=0.191159
             setup_slack_shift_SS_ns=0.835377 port_skew_ns=0.0208 clock_slew_ps=76.163

Against run 9 before its ECO: setup -198.5 to -94.2 ps (934 to 468 endpoints, 30.97 to 15.79 ns
in all), hold at FF -71.7 to -28.2 ps, clock-pin slew 122.4 to 76.2 ps (27 to 11 pins). No path
from a reset copy is among the worst setup paths at SS. The worst now starts at the timer's
``sync_accepted``: an INVx13 after it drives 16 loads and a BUFx16f (``wire18989``) that drives
45 loads over a 52 fF net, and the arc from there into ``gen_ch[1].u_channel`` takes 177 ps; this is the kind of path
that the ECO's setup repair shortened in run 10. Slew misses rose from 20 to 41 at SS, most in
``u_ring_node``, where the global-route stage's margin was not enough.

The project's own checks on the same database, with the sign-off SPEF of each corner::

    PASS ss core_clk: 936 port registers within 20.8 ps of the mean (limit 30)
    PASS ss core_clk: insertion delay 379.2 ps (limit 444)
    PASS ss ring_clk: 35 port registers within 6.3 ps of the mean (limit 30)
    PASS tt core_clk: 936 port registers within 15.6 ps of the mean (limit 30)
    PASS tt core_clk: insertion delay 300.8 ps (limit 444)
    PASS ff core_clk: 936 port registers within 16.5 ps of the mean (limit 30)
    PASS ff core_clk: insertion delay 262.6 ps (limit 444)

    make check PLACED=route (on the routed database):
    pass  frame region is 11.8% of the core, at most 15%
    pass  12801 frame cells, 0 outside the region
    pass  SLVT 17229 of 74354 cells (23.2%), at most 32%
    pass  10747 of 10747 scan flops on the chains
    pass  8 chains of 1343 to 1344 flops, within 10%

The port-register skew that run 9 missed at SS (32.8 ps) passes. ``make outline`` on the
global-routed database (74,354 cells, cell area 10,905.5 um2, macros 9,831.4 um2) gives a core
of 166.644 x 222.210 um and a die of 168.804 x 224.370 um, 37,875 um2.

Not run on run 11: the ECO (see run 10), and the sign-off checks that read the layout, the
netlist or the power (only slack, clocks and electrical ran), and the scan shift simulation.
``make check``, ``make early`` (sdc, constrained, exceptions, placement and the rest of the
early set), ``make formal`` and ``signoff --only lock,design`` passed on the new RTL's placed
design.
