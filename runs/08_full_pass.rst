Run 9: the lane operands, shift constraints and the first full sign-off run
==========================================================================

Run 9 was built from a clean build folder on a new machine, from the RTL of commit 3915617 (the
lanes' multiplier operands registered a cycle ahead) with the flow of commit 9424c8f. It took the
design through every stage to GDS.

Changes going in
----------------

- RTL: the first sign-off reading of run 8 missed setup at SS by 61.2 ps from the lane's
  ``second_turn`` register through the operand select into the first multiplier stage. The I
  half of the west input register now takes the selected sample operand (the held Q sample in the
  cycle after a valid sample, the new I sample otherwise), and a new register takes the selected
  weight from the weight register's next value. The multiplier starts from flops at the same
  latency. The bench (15 of 15, feedback latency 12 cycles, 2.0 cycles a sample), the four-state
  reset simulation and the head-place proof passed on the new RTL; coverage stayed at 100% of
  lines and mutants at 30 of 30 and 19 of 20.
- Shift constraints: hold from the ring node's flops to the core flops' ``D`` pins is cut in
  shift mode, where ``scan_en`` holds every scan flop on its scan input. The ring input ports,
  scan inputs and lockup latches keep their hold checks. ``signoff run --early`` on the placed
  design passed sdc, constrained and exceptions with it.
- ECO stage: repairs read the sign-off tool's own SPEF of each corner (``signoff run --only
  parasitics -D stage=route``) in place of OpenROAD's extraction.
- Global-route repair: ``repair_design`` keeps 10% slew and load margin.

Stage results
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - placement (estimates)
     - -40.0
     - -475
     - +7.6
     - run 8: -39.3 and -525; the lanes' multiplier is no longer among the worst paths
   * - clock tree, after repair
     - -16.5
     - -94
     - -43.7
     - run 8: -57.7 and -1,021
   * - global route (its estimate)
     - -191.5
     - -26,502
     - -114.5
     - no timing repair in this stage, see below; 0 overflow, 20.6% of tracks in use

Global-route repair time
------------------------

With the flow of commit 22ecbc1 the global-route stage ran for 2 h 40 min and did not finish.
Its setup repair took about 50 minutes (-191.5 to -44.1 ps on the estimate, 854 endpoints), and
its hold repair then stayed on its first pass for 1 h 40 min::

    [INFO RSZ-0046] Found 748 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -114.498 | -2438.814 | gen_ch[4].u_env/hold[61]$_DFF_P_/SI

Stack samples taken with gdb showed it in ``rsz::RepairHold::makeHoldDelay`` calling
``est::EstimateParasitics::updateParasitics`` and FastRoute's incremental route and overflow
check after every delay cell. The stage was stopped, and ``flow/grt.tcl`` now leaves timing repair
to the ECO on the routed design, which reads the sign-off extraction. The worst hold path of the
estimate (``gen_ch[4].u_env/hold[61]`` scan input) read +48.1 ps on placement estimates of the
same database, so the estimate's -114.5 ps is not taken as a figure of the design.

Detailed routing
----------------

``flow/droute.tcl`` on 12 threads routed the global-route database in 2 h 07 min with no
violation. Violations after each pass: 28,647, 4,112, 3,215, 84, 6, 5, 5, 0. Wirelength
585,530 um, 811,122 vias.

Sign-off on the routed database, before the ECO
-----------------------------------------------

The routed database was filled and streamed with the finish stage's own script and GDS merge into
a scratch build folder whose ``eco/pseq.odb`` was a link to ``route/pseq.odb``, and the whole
sign-off command ran on it: ``signoff run signoff/pseq.toml -j 6 -D build=build/pre``. The
``[vars]`` of ``signoff/pseq.toml`` point its files at any build folder, so this needed no copy of
the configuration. What it reported, in the order the checks ended::

    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  bench        15 of 15 items passed
    FAIL  electrical   7 of 13 items passed
    FAIL  slack        29 of 36 items passed
    PASS  corners      11 of 11 items passed

The failing items::

    fail setup/func/SS: -0.19848 ns, u_core_rst_sync/q$_DFF_P_/QN to u_ring_bridge/u_gate_data/u_icg/ENA;
         934 of 22636 endpoints miss, by 30.97 ns in all
    fail hold/func/SS: -0.058396 ns, gen_ch[4].u_env/hold[120]$_DFF_P_/QN to gen_ch[4].u_env/hold[61]$_DFF_P_/SI;
         4 of 22610 endpoints miss
    fail hold/func/TT: -0.06707 ns, same path; 14 endpoints miss
    fail hold/func/FF: -0.071721 ns, same path; 155 endpoints miss
    fail hold/shift/SS, TT, FF: the same figures and path as in func
    fail slew/func/SS: 20 pins over; worst u_reg_bus/_7345_/B 0.4075 ns (at most 0.32)
    fail slew/func/TT: 8 pins over; worst u_reg_bus/_7345_/B 0.3264 ns
    fail slew/func/FF: 45 pins over; worst u_frame_rf/_08299_/C 0.333 ns
    fail slew/shift/SS, TT, FF: the same as in func

Setup meets at TT and FF and in shift mode. Shift-mode hold from the ring node, which missed by
137 ps in run 8, is met.

Diagnosis
---------

- Setup at SS: the worst paths run from the core reset synchronizer's output through the reset
  tree (six buffers, about 240 ps) into the ring bridge, where ``start`` reads ``rst`` directly
  and fans out to the clock gate of ``acc_wdata`` and the select of its 128 bits (an inverter
  with 85 loads and a 147 ps slew). At the tree stage this path had +35.5 ps on placement
  estimates; the routed wires of the reset tree and of the fanout took it to -198.5 ps.
- Hold: the launching and capturing flops of the worst path share the gated ``hold_clk`` branch
  of ``gen_ch[4].u_env``, but one leaf net (``clkbuf_2_3_0_gen_ch[4].u_env/hold_clk``) carries
  42.5 fF after routing against about 10 fF for its neighbours, and the buffer after it takes
  113 ps at FF. The capturing flops there are late by about 100 ps.
- Slew: the margin in the global-route stage's ``repair_design`` took the count from 232 pins
  in run 8 to 20 at SS; the rest are data nets in the register bus and the frame register file.

Later checks of the same run::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  clocks       14 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  coverage     4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed

    fail slew/func/TT: 122.39 ps (at most 60), u_reg_bus/gen_hold[3].data_value[42]$_DFF_P_/CLK; 27 of 10712 pins over
    fail slew/shift/TT: the same

The two failing items of ``clocks``, unread in run 8, are the clock-pin slew at TT: 27 pins over
the kit's 60 ps. The port-register item of ``clocks`` passes.

Macro power for the drop analysis (the review record, R10), per instance from the power check's
``power/instances.tsv`` over the workload window (72,521 to 75,843 ns). No ``power.macro_mw`` is
set; every macro's figure comes from its Liberty and is above the 3 mW (256x128) and 2 mW (256x64)
floors:

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - total (mW)
     - internal (mW)
     - leakage (mW)
   * - u_cmd_table0
     - fakeram_256x64
     - 3.161
     - 3.027
     - 0.129
   * - u_cmd_table1
     - fakeram_256x64
     - 3.162
     - 3.027
     - 0.129
   * - u_env_store0
     - fakeram_256x128
     - 3.170
     - 3.027
     - 0.129
   * - u_env_store1
     - fakeram_256x128
     - 3.163
     - 3.027
     - 0.129
   * - u_env_store2
     - fakeram_256x128
     - 3.168
     - 3.028
     - 0.129
   * - u_env_store3
     - fakeram_256x128
     - 3.165
     - 3.027
     - 0.129
   * - u_wgt_store0
     - fakeram_256x128
     - 3.228
     - 3.039
     - 0.129
   * - u_wgt_store1
     - fakeram_256x128
     - 3.294
     - 3.040
     - 0.129

The project's own clock check on the same database and the sign-off tool's SPEF
(``make clock_check CLOCK_ODB=build/pre/final/pseq.odb CLOCK_PARASITICS=build/signoff/pre/parasitics``)::

    FAIL ss core_clk: port register +32.8 ps from the mean at gen_ch[6].u_channel/gen_slot[0].word_value[42]$_DFF_P_/CLK (limit 30, 936 port registers)
    PASS ss core_clk: insertion delay 404.3 ps (limit 444)
    PASS ss ring_clk: 34 port registers within 3.4 ps of the mean (limit 30)
    PASS ss ring_clk: insertion delay 207.8 ps (limit 444)
    PASS tt core_clk: 936 port registers within 24.2 ps of the mean (limit 30)
    PASS tt core_clk: insertion delay 313.8 ps (limit 444)
    PASS ff core_clk: 936 port registers within 20.9 ps of the mean (limit 30)
    PASS ff core_clk: insertion delay 273.2 ps (limit 444)

The ring clock passes at TT and FF too (165.2 and 141.6 ps of insertion).

ECO
---

``make eco`` first ran the sign-off extraction on the routed database (``signoff run --only
parasitics -D stage=route``), then ``flow/eco.tcl`` read its SS and FF SPEF and repaired:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - ``repair_design``
     - 11 slew misses
     - 10 buffers, 0 misses on its reading
   * - ``repair_timing -setup``
     - WNS -198.5 ps, TNS -30,957 ps, 934 endpoints
     - WNS -40.2 ps, TNS -769 ps, 43 endpoints; 633 cells resized, 77 cloned, 10 buffers
   * - ``repair_timing -hold`` (margin 5 ps)
     - -71.7 ps, 350 endpoints
     - +5.0 ps; 319 delay cells

The worst setup path after repair ends at ``gen_ch[0].u_env/duc_sample[19]``. The repairs left
8,417 cells free to move and 2,098 nets to route again. Its detailed route had reached 30% of
its first pass (2,371 violations there) after 10 minutes when it was stopped at the end of the
session, so the repaired database was neither finished nor signed off. Its figures above are
OpenROAD's on the sign-off SPEF, with the changed nets' new wires not yet extracted.

The rest of the run::

    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 75 of the die's 374 windows; --seed draws others
            note: 37274 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       6 of 7 items passed
            fail listed: 12 figures are not in runs/signoff.csv (--record writes them)
    SIGNOFF FAIL pseq (not signed off): 25 passed; failed: slack, clocks, electrical, record;
            not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the run: power 41.9 mW at TT over the workload window (internal 34.6, switching 6.0,
leakage 1.4, clock 5.9, macros 25.5), IR drop 2.39% (16.7 mV), wirelength 585,531 um, die area
35,472 um2 at this build, mean core clock arrival 323.2 ps at SS, clock skew 133.6 ps.

Not run or not finished: ``runs/signoff.csv`` was not recorded from this scratch reading; the
ECO's routing, ``make finish``, the views and ``make signoff`` on the repaired database.

The scan shift simulation on the same filled database (``make scan_shift BUILD=build/pre
SCAN_ODB=build/pre/final/pseq.odb``) passed: every one of the eight chains returned its pattern
after 1,338 or 1,339 cycles, inverted, from zeros, ones and a random start (127 s).
