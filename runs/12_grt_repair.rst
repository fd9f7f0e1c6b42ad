Run 13: the channel's select path and repair on the global route
=================================================================

Run 13 takes the design from synthesis to detailed routing with three changes that run 12's
sign-off asked for: the channel's select path in the RTL (commit c82604b), the fixed outline
(commit ead4bab) and timing repair on the global route's wires before detailed routing (commit
922b3b9, with smaller clock-tree groups). It ran in its own build folder at eight threads, and
the detailed route at twelve.

The channel's select path
-------------------------

Run 12's worst setup group at SS was one path shape in every channel, 16 of its 91 failing
endpoints in channel 2 alone::

    gen_ch[2].u_channel/front$_SDFFE_PP0P_/QN   0.3845
    ... wire19956 (fanout 25), load_slew19500 (fanout 26)
    gen_ch[2].u_channel/_2430_/Y (OR4x1)         0.6627   opcode compare
    gen_ch[2].u_channel/_2434_/Y (XNOR2x2)       0.7988   chosen, fanout 13
    ... load_slew17499, load_slew17498 (fanout 23, 26), clone27139 (fanout 12)
    gen_ch[2].u_channel/pulse_offset[20]/D       1.1862   slack -0.0632

``front`` selected the 64-bit head word, the opcode compare and the second word's opcode gave
``paired``, and ``chosen = front ^ (paired & result)`` then drove every bit of the select
register. Each head place now keeps one-hot kind flags, written from the fill word with the
word itself, so ``paired`` is a two-way select of two three-input ANDs of flops. The select
register takes each field from the front and the second place in parallel, and
``choose_second`` picks between the two last. The latency is unchanged. The bench passed 15 of
15, the design items 14 of 14, the head-place proof and the four-state reset simulation passed.

After placement the channel is off the list of the worst paths (ideal clocks, placement
estimate)::

    worst slack max -19.79      (u_reg_bus/hold_valid[0] -> u_reg_bus/state[5])
    tns max -127.04

The synthesized cells grew by 157.9 um2 to 9,747.7 um2, and the starting utilization in the fixed
outline is 56.48%.

The clock tree
--------------

In run 12 the builder had grouped the clock gates four to a buffer over up to 176 um and the
registers up to ten over 50 um. The tree stage now asks for groups of at most 8 registers
within 40 um and 4 clock gates within 60 um, since run 11 had eleven clock pins over the 60 ps
slew limit before its ECO::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 60.0 um.
    [INFO CTS-0019]  Total number of sinks after clustering: 54.
    [INFO CTS-0029]  Register sinks will be clustered in groups of up to 8 and with maximum cluster diameter of 40.0 um.
    [INFO CTS-0019]  Total number of sinks after clustering: 161.

The clock gates' groups barely changed (54 against 53), and the mean core clock arrival on the
placement estimate rose from 335.7 to 362.1 ps. The tree's depth is set by the gated branches:
the root reaches a clock gate's pin at about 175 ps through four levels of the H-tree, and the
gate and two or three levels of buffers below it add the rest. The ungated registers get delay
buffers to match (three on the path of run 12's worst setup path). After its repair the tree
stage read setup +0.27 ps and hold +10.0 ps on the placement estimate (run 12: -4.75 and
-25.3 ps).

Repair on the global route: the first attempt
---------------------------------------------

The global route stage now repairs setup and hold before the detailed route. With the global
route as the parasitics source, every move routes its nets again before the next move. The first
attempt ran the slew repair for 30 minutes and then the setup repair for 37 minutes without
printing its first progress row, and was stopped::

    worst slack max -163.81
    worst slack min -19.78
    [INFO RSZ-0034] Found 171 slew violations.
    [INFO RSZ-0038] Inserted 279 buffers in 143 nets.
    [INFO RSZ-0094] Found 434 endpoints with setup violations.
           0* | ... |  -86.221 | ... | 434 | u_ring_bridge/acc_wdata\[77\]$_DFF_P_/D

Run 9's repair ran the same way and was as slow: its setup repair took 50 minutes, and its hold
repair, which met 748 endpoints (the worst a scan input at -114.5 ps), had not finished after
1 h 40 min. The stage now writes the global
route's estimate as SPEF, reads it back over a placement estimate and repairs on that. The
nets that a repair leaves alone keep their routed wires, and the nets it makes or moves are
estimated from placement. Read back this way the worst setup slack was -156.28 ps against
-163.81 ps on the estimate itself. The slew repair then took about two minutes.

One round and three rounds
--------------------------

One round of repair read +1.3 ps against its 20 ps margin, and -97.5 ps on the global route's
estimate once the changed nets were routed. Placement underrates the wires of the nets that the
repair makes. The stage therefore repairs in three rounds, each on the routes of the nets that
the round before it made:

.. list-table::
   :header-rows: 1

   * - round
     - setup before (ps)
     - TNS before (ps)
     - hold before (ps)
     - setup endpoints repaired
     - moves
   * - 1
     - -156.3
     - -3,321
     - -19.9
     - 291
     - 253 slew buffers, 112 buffers, 245 resized, 61 pin swaps, 8 clones, hold cells
   * - 2
     - -86.4
     - -999
     - -11.3
     - 147
     - 30 slew buffers, 43 buffers, 88 resized, 47 pin swaps, 3 clones, 157 hold cells
   * - 3
     - -74.3
     - -673
     - +9.9
     - 62
     - 4 slew buffers, 9 buffers, 17 resized, 27 pin swaps, 5 hold cells
   * - after round 3
     - -78.0
     - -823
     - +9.4
     -
     -

The global route had no overflow (20.80% of the tracks in use). A fresh global route of the
saved database, read the same way, gave -77.8 ps setup and -3.0 ps hold on 23 endpoints::

    -77.8 to -31.9   13  u_reg_bus/index[1] -> u_cmd_table1 and u_cmd_table0 addr_in
    -41.7             1  u_reg_bus/env_index[0] -> u_ring_bridge/acc_wdata[13]
    -16.0 to -1.1     6  u_pulse_issue0/rf_index[0] -> u_pulse_issue0/stage1_frequency
    -6.8, -0.8        2  u_ring_bridge/acc_addr -> u_ring_bridge/acc_wdata
    -6.6              1  scan_in[3] -> u_ring_node/in_data[10] (scan input)
    -3.6              1  u_timer/sync_accepted -> gen_ch[2].u_channel/count[6]

The repair reads the register-bus paths as repaired in every round, and each time they come
back once their nets are routed::

    u_reg_bus/index[1]$_DFF_P_/QN                 452.6
    ... wire17947 (fanout 42), wire17946 (fanout 80, 64.2 fF)
    u_reg_bus/_5825_/Y (OA211x2)                  987.2   210.5 ps, mostly the wire to it
    ... u_fetch1/_254_/Y (OA211x2)               1231.3
    u_cmd_table1/u_mem/addr_in[1]                1233.4   slack -92.2 (after round 1)

The index of a register access drives the 8-way select of the channels' tails across the core,
and the pushed word's address came from that select in the same cycle that it reached the
command table. Repair cannot shorten that wire. Run 13 was routed as it stands, to measure the
detailed route and the spread between this estimate and sign-off. The RTL after it takes the
push address into a register in the access's decode cycle, since only the push of the same access
moves the indexed tail, and selects the stores' and tables' read data with one-hot selects
registered with the address instead of the 2-bit store index (commit e181065).

Run 14: the register bus
------------------------

Run 14 is the RTL of commit e181065 through the global route, in a build folder of its own at
two threads beside run 13's detailed route. Its netlist fills 56.02% of the outline. After
placement (ideal clocks) the worst path ran from the ring bridge's held address through the
frame read to its read-data register (-44.5 ps), and the tree stage ended at -1.6 ps setup and
+10.0 ps hold on the placement estimate. The rounds on the global route's wires:

.. list-table::
   :header-rows: 1

   * - round
     - setup before (ps)
     - TNS before (ps)
     - hold before (ps)
     - setup endpoints
     - hold endpoints
   * - 1
     - -112.7
     - -6,403
     - -41.2
     - 442
     - 479
   * - 2
     - -67.3
     - -652
     - -6.9
     - 178
     - 160
   * - 3
     - -40.7
     - -312
     - +9.7
     - 120
     - 3
   * - after round 3
     - -28.4
     - -1,021
     - +9.3
     -
     -

The register-bus paths of run 13 are gone. A fresh global route of the saved database read
-27.9 ps setup, worst on the channels' queue counters::

    -27.9   u_reg_bus/state -> gen_ch[1].u_channel/tail        (push, through the table's grant)
    -27.3   gen_ch[0].u_channel/front -> gen_ch[3].u_channel/count
    -23.1   gen_ch[0].u_channel/front -> u_phase_update/rf_select
    -22.3   u_reg_bus/state -> gen_ch[1].u_channel/count
    -20.2   gen_ch[0].u_channel/front -> u_phase_update/place_rank[1]

The push path runs from the register bus's state through the command table's grant in the fetch
unit, back to the register bus's push and into the channel, where the tail's incrementer came
last::

    u_reg_bus/state[2]/QN                      430.1
    u_fetch0/_187_/Y (INVx4)                   737.0   table grant
    u_reg_bus/_7074_/Y (NOR2x2)                960.8   push
    gen_ch[1].u_channel/_3434_/Y (OR3x1)      1113.9   incrementer
    gen_ch[1].u_channel/tail[5]/D             1193.4   slack -27.9

The channels' counts take a channel's release, which for an acquire waits on the window's
grant across the channels. Commit 6759698 forms the next count, held count and tail from the
registers alone and lets the push, grant and release bits only select among them (run 15). The
paths from a channel's release into the phase-update unit remain.

The same fresh route read -21.7 ps hold at an envelope store's write-data pin, against +9.3 ps
in the stage. The store's clock pin hangs on a leaf net of 61.7 fF with a 68 ps edge, and its
wire delay (27.3 ps) moves with the route of that net, so the SRAMs' 50 ps input hold is the
hold check most exposed to the clock's routing.

Run 13's detailed route and sign-off's reading
----------------------------------------------

The detailed route of run 13's global-routed database ended clean after eight passes (31,062,
4,485, 3,047, 80, 10, 7, 7, 0 violations), in 2 h 16 min at 12 threads with other runs beside
it, with 590,844 um of wire and 829,086 vias. The router's antenna check found nothing.

Sign-off's timing groups alone then read the routed database, before any ECO and without fill
(``signoff run --only parasitics,slack,clocks,electrical -D stage=route``)::

    fail setup/func/SS: -0.12968 ns, u_reg_bus/index[1]$_DFF_P_/QN to u_cmd_table1/u_mem/addr_in[0];
         143 of 22900 endpoints miss, by 3.342 ns in all
    fail hold/func/FF: -0.006375 ns, u_reg_bus/gen_hold[4].data_value[127]$_DFF_P_/QN to
         u_wgt_store0/u_mem/wd_in[127]; 3 of 22874 endpoints miss
    fail slew/func/SS: 33 pins over; worst u_reg_bus/_8900_/C 0.3802 ns
    fail slew/func/FF: 53 pins over; worst u_reg_bus/_8900_/C 0.4019 ns

The global route's estimate was optimistic. On the 23 endpoints that it read as failing, sign-off
read 10 to 79 ps less slack on 20 of them (52 ps on the worst), and more on three. The five
endpoints of the timer's ``sync_accepted`` into channel 2's count, which the estimate read as
met, miss by 41.6 ps in sign-off::

    estimate   sign-off   endpoint
       -77.8     -129.7   u_cmd_table1/u_mem/addr_in[0]
       -41.0     -116.2   u_cmd_table0/u_mem/addr_in[0]
       -16.0      -26.8   u_pulse_issue0/stage1_frequency[2]
        -3.6      -41.6   gen_ch[2].u_channel/count[6]
        -0.8      -34.0   u_ring_bridge/acc_wdata[0]
       -41.7       -2.7   u_ring_bridge/acc_wdata[13]

Sign-off's failing endpoints by group, worst first::

    -129.7    6  u_reg_bus/index -> u_cmd_table1 addr_in
    -116.9    6  u_reg_bus/index -> u_cmd_table0 addr_in
     -41.6   55  u_timer/sync_accepted -> channels' count, held, front, and the phase-update unit
     -38.0   31  u_reg_bus/env_index -> u_ring_bridge/acc_wdata
     -35.2    6  u_ring_bridge/acc_addr -> u_ring_bridge/acc_wdata
     -31.9    7  u_pulse_issue0/rf_index -> u_pulse_issue0/stage1_frequency

The clock tree's smaller groups did not keep the clock pins under the 60 ps limit at TT::

    fail slew/func/TT: 83.367 ps (at most 60), gen_ch[0].u_env/delay_valid$_SDFF_PP0_/CLK;
         9 of 10844 pins over

Run 11 had eleven pins over before its ECO (worst 76.2 ps), so the change of grouping is not the
fix. The leaf nets that end at these pins are the next thing to read.

The first, second and fourth groups are the register-bus paths that commit e181065 changes. The
spread of 4.3 ps that run 12 showed was read on one path after a fresh global route of a
detailed-routed database; here the estimate is the stage's own, before the detailed route, and
the 20 ps margin of the repair is smaller than its error on long nets.

The estimate's parasitics were then set against sign-off's net by net. A fresh global route of
run 13's global-routed database wrote its estimate as SPEF (``estimate_parasitics
-global_routing -spef_file``), and ``flow/compare_spef.py`` summed each net's capacitance and
the resistances of its segments in that file and in sign-off's SS SPEF of the routed database,
for all 77,020 nets. It stops with a failure on a file without units or nets, as it did on an
empty one. The ratios are sign-off over estimate:

.. list-table::
   :header-rows: 1

   * - sign-off net capacitance
     - nets
     - capacitance, median (p10 to p90)
     - resistance, median (p10 to p90)
   * - 0.5 to 2 fF
     - 14,184
     - 0.878 (0.667 to 1.115)
     - 0.852 (0.700 to 1.041)
   * - 2 to 5 fF
     - 5,884
     - 0.953 (0.766 to 1.175)
     - 0.898 (0.763 to 1.061)
   * - 5 to 20 fF
     - 5,339
     - 1.015 (0.757 to 1.200)
     - 0.948 (0.760 to 1.152)
   * - over 20 fF
     - 322
     - 1.074 (0.892 to 1.275)
     - 0.979 (0.762 to 1.403)

In all, the estimate carries 10% more capacitance than sign-off (113,912 against 102,566 fF),
but on the long nets that set the failing paths sign-off reads 7% more capacitance at the
median and up to 28% and 40% more capacitance and resistance at the ninth decile. No single
scale on the estimate would correct that. The error sits on the long nets, so the next runs
buffer long wires by length before the global route and repair with a setup margin near the
spread that this run measured (about 50 ps) before they route again.

Run 15: the channels' counters
------------------------------

Run 15 is the RTL of commit 6759698 through the global route, at two threads beside run 13's
route. It fills 56.31% of the outline. After placement it read -10.6 ps (ideal clocks), after
the tree +1.1 ps setup and -19.1 ps hold on the placement estimate. The rounds on the global
route's wires read -145.6, -32.9 and -30.3 ps before rounds 1 to 3 (hold -26.8, -20.1 and
+10.0 ps), and -36.5 ps setup, TNS -454 ps and +10.0 ps hold after round 3 (run 14: -28.4 ps,
TNS -1,021 ps).

A fresh global route of run 15's saved database read -150.5 ps, not -36.5 ps. The worst path now
runs from the weight stores' registered read select through its buffer tree and the AND-OR of
the read data to the ring bridge's read-data register, and two wires on it carry more than
200 ps each::

    u_reg_bus/load_slew17215/Y (BUFx16f, fanout 56)    840.7   238.8 ps
    u_reg_bus/_5776_/Y (AO221x1, 24.7 fF, 403.8 ps)   1058.2   217.4 ps
    u_reg_bus/_5777_/Y (AO221x1)                       1274.9   216.7 ps
    u_ring_bridge/acc_wdata[24]/D                      1341.8   slack -150.5

The global router lays such long nets differently from one route to the next, so the estimate on
them moves by more than 100 ps, and a repair made on one route does not hold on the next. Long
wires need buffers placed for their length before the global route (``repair_design
-max_wire_length``), which bounds the wire delay any one route can give them. That, and the
calibration of the estimate against sign-off, come before run 15 is routed.

An incremental route for the ECO
--------------------------------

Run 12's ECO routed every signal net again after its repair (2 h 21 min at 12 threads), and the
new route lost the repair. A probe on run 12's routed database and its sign-off SPEF repaired
hold at FF with a 10 ps margin (435 endpoints, 424 cells), legalized the new cells with every
other cell locked, took the wires off the 845 changed nets alone and ran the detailed route::

    nets to route again: 845
    [INFO DRT-0267] cpu time = 01:02:55, elapsed time = 00:10:33   (pin access)
    [INFO DRT-0199]   Number of violations = 1175.
    [INFO DRT-0267] cpu time = 05:03:50, elapsed time = 00:51:49   (first pass, 6 threads)
    Completing 80% with 439 violations.                            (second pass, 50 min later)

It met no DRT-1231, but every pass still worked through the whole die, so a pass took as long
as it does for a fresh route. It was stopped in its second pass to give the cores to run 13's
route. An ECO with few changed nets is therefore not much faster to route than the whole design
on this router, and timing has to be met before the detailed route.

Checks added with this run
--------------------------

The floorplan check now holds the placed design to the fixed outline instead of a utilization
band: the core is 2,987 sites by 796 rows, the pin margins are 20 sites and 4 rows, the die is at
most 35,484 um2 and its height over width is 1.32 to 1.345. On run 12's floorplan it passes
(starting utilization 56.07%). On a copy of that database whose die was widened by 2 um it
failed::

    FAIL  east and west pin margins are 20 sites
    FAIL  die 165.458 x 217.080 um, 35917.6 um2, is at most 35484 um2
    FAIL  die height over width 1.3120 is 1.32 to 1.345

``make clock_gating`` traces every flop's clock pin back to a clock gate or a clock port and
fails on an ungated group of flops without a written reason in ``flow/clock_gating.tsv``, on a
pin it cannot trace and on a gated share below 85%. On run 12's final database it read::

    pass  9435 of 10747 flops behind a clock gate (87.8%), at least 85%
    PASS  every ungated group has a reason and the gated share meets its floor

It failed with the ``play_count`` row taken out of the reasons (``FAIL  no reason for
gen_ch[*].u_channel/play_count, 80 flops on core_clk``), with one reason left empty and with a
missing database. The channels' ``play_count`` (10 bits) and the envelope channels'
``output_left`` (9 bits) are ungated counters a little over the specification's width of about
eight bits for a gate. Both count on every cycle of a pulse, and a gate would save power only
while the channel is idle, which was not measured.
