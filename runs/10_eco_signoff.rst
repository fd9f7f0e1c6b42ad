Run 12: the ECO on run 11 and the first sign-off after an ECO
==============================================================

Run 12 is the ECO stage on run 11's routed database (RTL of commit 73b0713), with the repairs of
``flow/eco.tcl`` in commit 6b06c06, followed by ``make signoff SIGNOFF_FLAGS=--record``: fill,
GDS, the views, the whole sign-off command in both modes at SS, TT and FF, and the project's own
scripts. The stage ran alone on the machine except for a gate-level simulation on three threads
during its first hour.

Change going in
---------------

The ECO's setup repair now allows pin swaps, buffer removal and the last-gasp pass, with a 10 ps
setup margin. They had been left out because they rewire nets without a new or resized cell,
and the routing then took wires off only the nets of such cells. Since run 10 the ECO lays
every signal net again, so that reason no longer holds. A probe on run 11's routed database and
its sign-off SPEF, repairs only, compared the two settings::

    repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_buffer_removal
        final | ... |  -17.421 | ... |  -69.2 |  10 | gen_ch\[6\].u_channel/due_count\[1\]$_SDFF_PP0_/D
    repair_timing -setup -setup_margin 10
        final | ... |    6.308 | ... |    0.0 |   2 | gen_ch\[6\].u_channel/due_count\[1\]$_SDFF_PP0_/D
        [INFO RSZ-0043] Swapped pins on 216 instances.

The stage had been started with the old setting and was stopped 30 minutes into its detailed
route, once the probe had read the difference.

The ECO's own reading
---------------------

On the sign-off SPEF of the routed database (SS and FF loaded)::

    worst slack max -94.16
    tns max -15789.97
    worst slack min -28.17
    Slow clock net clknet_leaf_96_core_clk_regs: 160.7 ps, driver BUFx12_ASAP7_75t_SL
    Slow clock net clknet_leaf_105_core_clk_regs: 113.0 ps, driver BUFx12_ASAP7_75t_SL
    (8 more between 56.1 and 82.5 ps; the three driven by clock gates keep their drivers and are
    only routed again)
    Core clock mean arrival 326.5 ps; 0 of 971 port registers more than 25 ps late
    [INFO RSZ-0034] Found 42 slew violations.
    [INFO RSZ-0038] Inserted 55 buffers in 42 nets.
        0* | ... |  -94.161 | ... | -15525.2 | 455 | u_phase_update/place_rank\[0\]\[29\]$_DFFE_PP_/D
     final | ... |    6.894 | ... |      0.0 |   2 | gen_ch\[6\].u_channel/due_count\[1\]$_SDFF_PP0_/D
    [INFO RSZ-0051] Resized 384 instances: 128 up, 0 up match, 0 down, 256 VT
    [INFO RSZ-0043] Swapped pins on 214 instances.
    [INFO RSZ-0049] Cloned 35 instances.
    [INFO RSZ-0046] Found 213 endpoints with hold violations.
         0 | ... | -25.048 | -401.438 | u_env_store0/u_mem/addr_in[7]
     final | ... |   5.047 |    0.000 | u_timer/sync_accepted$_SDFF_PP0_/D
    [INFO RSZ-0032] Inserted 218 hold buffers.
    ECO cells free to move: 8137
    Wires taken off 73741 nets

The routing of the whole design from the guides met no DRT-1231 and ended clean after seven
passes (29,132, 4,374, 3,217, 92, 2, 2, 0), in 2 h 21 min at 12 threads: 585,859 um of wire and
815,874 vias (run 11: 584,248 um and 815,796). The router's antenna check found nothing.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (``NUM_CORES=10``) ran every step to the end. The
command's verdict was SIGNOFF FAIL: 25 checks passed, 5 were not applicable, slack, clocks and
electrical stayed open against the pending rows of run 11, and record failed only because its
pending row no longer had anything to cover once ``runs/signoff.csv`` had been written::

    fail setup/func/SS: -0.063205 ns (at least 0), gen_ch[2].u_channel/front$_SDFFE_PP0P_/QN to
         gen_ch[2].u_channel/pulse_offset[20]$_DFF_P_/D; 91 of 22708 endpoints miss, by 1.534 ns in all
    fail hold/func/FF: -0.006141 ns (at least 0), u_reg_bus/gen_hold[4].data_value[6]$_DFF_P_/QN
         to u_wgt_store0/u_mem/wd_in[6]; 6 of 22682 endpoints miss, by 0.02364 ns in all
    fail hold/shift/FF: the same
    fail slew/func/SS: 29 pins over; worst wire20068/A 0.396 ns (at most 0.32)
    fail slew/func/TT: 29 pins over; worst wire20068/A 0.3979 ns
    fail slew/func/FF: 43 pins over; worst wire20068/A 0.4175 ns
    fail slew/func/TT (clocks, func and shift): 60.437 ps (at most 60),
         gen_ch[4].u_channel/pulse_valid$_SDFF_PP0_/CLK; 1 of 10748 pins over
    fail pending/listed: nothing fails under the pending row pseq:record:listed: remove the row
    PASS gatesim 22 of 22; PASS drc (the deck on 75 of 374 windows; 37,611 markers in 18 rules
         that stock blocks also break are not judged); PASS lvs, equiv, structure, crossings,
         routing, grid, macros, power, ir and the rest

Worst slack of each mode and corner, from the command's reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - -63.2
     - +109.7
     - +182.0
     - +12.6
     - +5.6
     - -6.1
   * - shift
     - +834.9
     - +851.5
     - +860.0
     - +12.6
     - +5.6
     - -6.1

Power on the workload window at TT is 41.9 mW, of which the eight SRAMs take 25.5 mW (3.16 to
3.30 mW each, the weight stores the highest), and the static drop is 2.32% (16.2 mV) on VDD and
1.78% on VSS from the assumed bump array. Both rest on the SRAMs' typical-only views and are
estimates.

The project's own scripts passed: the scan shift simulation on the final netlist (8 chains of
1,343 to 1,344 flops, from zeros, ones and a random start), the four-state reset simulation, the
head-place proof, the clock check at SS, TT and FF on the sign-off SPEF, and the floorplan and
scan check on the final database::

    PASS ss core_clk: 936 port registers within 21.4 ps of the mean (limit 30)
    PASS ss core_clk: insertion delay 376.4 ps (limit 444)
    PASS tt core_clk: 936 port registers within 15.5 ps of the mean (limit 30)
    PASS ff core_clk: 936 port registers within 16.1 ps of the mean (limit 30)
    pass  frame region is 11.8% of the core, at most 15%
    pass  12802 frame cells, 0 outside the region
    pass  SLVT 93438 of 450318 cells (20.7%), at most 32%

That SLVT line counted the fill cells of the final database, most of which are SLVT fillers. The
floorplan check now leaves out fill and decap cells (class CORE SPACER) as it leaves out taps,
and on the same database it reads::

    pass  SLVT 17475 of 74674 cells (23.4%), at most 32%

The worst setup path at SS, from the command's ``timing/func/SS/setup.rpt`` (ns)::

    Startpoint: gen_ch[2].u_channel/front$_SDFFE_PP0P_
    Endpoint: gen_ch[2].u_channel/pulse_offset[20]$_DFF_P_
                        0.0144    0.0003    0.3142 ^ gen_ch[2].u_channel/front$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
         2    2.3449    0.0401    0.0703    0.3845 v gen_ch[2].u_channel/front$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        25   20.0868    0.0221    0.0228    0.4325 v gen_ch[2].u_channel/wire19956/Y (BUFx12f_ASAP7_75t_SL)
        26   38.3503    0.0365    0.0292    0.4965 ^ load_slew19500/Y (BUFx16f_ASAP7_75t_SL)
        11    9.8058    0.0181    0.0531    0.5496 ^ gen_ch[2].u_channel/wire19499/Y (BUFx16f_ASAP7_75t_SL)
         ...
        13   13.8790    0.0654    0.0681    0.7988 v gen_ch[2].u_channel/_2434_/Y (XNOR2x2_ASAP7_75t_SL)
        23   22.0260    0.0308    0.0580    0.8568 v gen_ch[2].u_channel/load_slew17499/Y (BUFx16f_ASAP7_75t_R)
        26   24.0380    0.0316    0.0800    0.9368 v gen_ch[2].u_channel/load_slew17498/Y (BUFx16f_ASAP7_75t_R)
        12    9.7136    0.1715    0.0877    1.0862 ^ clone27139/Y (AOI21x1_ASAP7_75t_R)
                        0.0214    0.0001    1.1862 ^ gen_ch[2].u_channel/pulse_offset[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.1703 ^ gen_ch[2].u_channel/pulse_offset[20]$_DFF_P_/CLK
                                 -0.0270    1.1433   clock uncertainty
                                 -0.0255    1.1230   library setup time
                                           -0.0632   slack (VIOLATED)

The worst hold path at FF, from ``timing/func/FF/hold.rpt`` (ns)::

    Startpoint: u_reg_bus/gen_hold[4].data_value[6]$_DFF_P_
    Endpoint: u_wgt_store0/u_mem
         7   12.9156    0.0075    0.0129    0.1859 ^ clkbuf_4_7__f_u_reg_bus/hold_clk[4]/Y (BUFx16f_ASAP7_75t_SL)
                        0.0306    0.0088    0.1947 ^ u_reg_bus/gen_hold[4].data_value[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.4643    0.0154    0.0337    0.2285 ^ u_reg_bus/gen_hold[4].data_value[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    0.6102    0.0139    0.0369    0.2653 ^ u_reg_bus/hold22709/Y (HB4xp67_ASAP7_75t_R)
         1    5.2258    0.0295    0.0168    0.2822 v u_reg_bus/_5191_/Y (INVx1_ASAP7_75t_R)
                        0.0221    0.0005    0.2827 v u_wgt_store0/u_mem/wd_in[6] (fakeram_256x128)
                        0.0375    0.0151    0.2336 ^ u_wgt_store0/u_mem/clk (fakeram_256x128)
                                  0.0080    0.2416   clock uncertainty
                                 -0.0027    0.2388   clock reconvergence pessimism
                                  0.0500    0.2888   library hold time
                                           -0.0061   slack (VIOLATED)

Why the repair did not hold
---------------------------

The repair read +6.9 ps at SS on the extraction it was given, and sign-off read -63.2 ps on the
new route. Two things differ between the two readings. The repair times every net that it
creates or splits (buffers, clones, split loads, hold cells) with the wire-load model, since
OpenROAD has no estimate for a net that the SPEF does not name (``EST-0027``). And the new route
lays every net again, so even an unchanged path gets new wires. Which of the two cost more was
not measured. The worst path runs through a clone that the ECO made (``clone27139``, 12 loads),
whose net the repair read with the wire-load model, and through buffers of the earlier stages'
repairs (``load_slew19500`` drives 26 loads over 38.4 fF). Against that, the global route's own estimate matched sign-off on run 11 (-94.2 ps on
both), and OpenROAD's extraction in the finish stage read this database at +40.2 ps, 103 ps
better than sign-off.

The hold miss is of the same kind: the launch register's clock comes from a leaf buffer that the
ECO made a BUFx16f (its net had a 64.6 ps edge), and the path carries a delay cell that the
hold repair added with 5 ps to spare on the old wires.

A probe after the run read run 12's routed database (before fill) with a fresh global route and
``estimate_parasitics -global_routing``, SS and FF loaded, four threads::

    worst slack max -58.94
    tns max -1946.15
    worst slack min -8.21

Its worst setup path is sign-off's, ``gen_ch[2].u_channel/front`` to ``pulse_offset[18]``, 4.3
ps better than sign-off's figure, and hold is within 2.1 ps. The global route's estimate
tracked sign-off here as it did on run 11.

A second probe tried that repair on run 11's routed database, four threads, routing only
estimated. With the detailed wires left in place, the global route's trees did not reach every
pin and ``repair_design`` stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_timer/_1383_/Y' and net
    'u_timer/_0250_' at grid (62415, 92625): found route to 1 pins, expected 2

With every signal wire taken off first, the same steps as the ECO (slew repair, setup repair
with a 10 ps margin, hold repair with 5 ps, fence joining, legalization without locking, then
the incremental global route) read::

    before repair:  worst slack max -78.33, tns max -11569.90, worst slack min -27.08
    setup repair:   final | 4 removed | 760 resized | 459 inserted | 21 cloned | 295 pin swaps | -15.682
    hold repair:    [INFO RSZ-0032] Inserted 39 hold buffers.
    after repair and legalization: worst slack max -19.27, tns max -70.25, worst slack min 3.87

On this estimate the unrepaired design reads 15.9 ps better than sign-off did on run 11, so the
two do not always agree to within a few picoseconds. The repair there ends about 20 ps short,
which sets the scale of what a repair on the global route's estimate can reach without a change
to the logic of the channel's select path.

Next steps that follow from this: repair on parasitics that the global route estimates for the
changed design, which the repair can update for each net it creates, in place of the SPEF with
wire-load gaps; or repair on run 12's own sign-off SPEF and route only the changed nets, keeping
the rest of the wiring, which failed in run 10 for 2,203 changed nets but which needs far fewer
here.

Not checked in run 12: the views were written but no top has read them, and the layout's DRC
ran on the 75 windows that the command drew, not on the whole die.
