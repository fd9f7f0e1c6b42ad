Runs 21 to 23: a clean rebuild that did not repeat, and the tree's fenced leaves
=================================================================================

Run 21: the clean checkout of 58f114f (stopped in the detailed route)
---------------------------------------------------------------------

Run 21 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 58f114f, whose
flow is run 19's (commit 10c98ea), in a new build at the default 8 threads and 12 for the
route. It was meant to be the clean-checkout run of a release from run 19's figures.

Its synthesis, floorplan, global placement and placement gave the same files as run 18's, byte
for byte (``synth/pseq.v`` and ``place/pseq.odb`` have the same MD5). Its clock-tree stage
printed the same slack as run 18's (setup 0.01 ps and hold -24.59 ps after repair), but its
database is not the same: a DEF of each differs in the orientation of two neighbouring cells,
``hold19274`` (S against run 18's FS) and ``u_frame_rf/gen_entry[5].frequency_value[11]`` (N
against FN), which the clock-tree stage's mirroring pass sets. From there the global route laid
727,105 um of wire against run 18's 725,596 um, and the stage's three repair rounds parted:

.. list-table::
   :header-rows: 1

   * - global-route stage
     - run 18 (setup / hold, ps)
     - run 21 (setup / hold, ps)
   * - before round 1
     - -36.86 / -28.69
     - -36.94 / -28.76
   * - before round 2
     - -11.54 / -5.58
     - -5.55 / -17.88
   * - before round 3
     - +23.67 / -55.04
     - -57.57 / -60.33
   * - end of the stage
     - +21.14 / +7.23
     - -31.30 / +6.10

A fresh global route of run 21's database, timed on its own estimate as in run 18's probe, read
-67.9 ps of setup (TNS -451 ps) and -10.2 ps of hold, where the same probe read +9.1 and -9.9 ps
on run 18's. The worst path runs from ``gen_ch[4].u_channel/play_count[1]`` through five AND
gates of the R flavour, a NAND2x1 with 12 loads and 20.7 fF (157 ps edge), the envelope port's
NAND2 (119 ps), and the repair buffer ``rebuffer25796`` (a BUFx2 driving nine loads and 29.5
fF, 196 ps edge) into ``u_env_store2/u_mem/addr_in[1]``. The detailed route had begun; since
timing was far from met on the stage's estimate, the run was stopped in the route's first pass
(60% done, 15,163 violations), and has no sign-off.

Does the flow repeat?
---------------------

The clock-tree stage was run twice more from run 18's placed database, in two builds side by
side at 4 threads: both gave run 21's database, byte for byte. The global-route stage run again
from that database at 8 threads gave run 21's readings at each round and run 21's database, byte
for byte. Run 23's global-route stage (below), which ran at 3 threads, was run again from run
23's tree at 8 threads and gave the same database, byte for byte. The stages therefore repeat
on this machine from the same inputs, at 3, 4 and 8 threads, and run 18's clock-tree database
is the one that differs.
Run 18 ran on this machine and with this OpenROAD binary, from a clean checkout in another
folder, a few hours earlier; what made its mirroring pass turn two cells the other way was not
found. Two cells on one row were enough to move the global-route repair by 50 ps: its three
rounds of repair on an estimate each move the nets of the round before, and the last round's
moves are not timed again before the stage ends.

Run 22: the tree's buffers join their loads' region (to global route)
----------------------------------------------------------------------

The tree's buffers join no region, so the legalizer had put the leaf buffers of the frame
region's registers outside its fence: on run 19's tree the 177 clock buffers whose loads all lie
in a region stood on average 21.1 um from their farthest load, and up to 42.0 um. Run 19's two
clock pins over 60 ps at TT hang on such a leaf (``runs/14_eco_order.rst``). Commit 80db03c's
first part lets a clock buffer whose loads all belong to one region, directly or through other
such buffers, join that region before the tree is legalized, and moves it to the middle of its
loads. Run 22 is ``make grt`` with it, from run 18's placed database (the stages up to placement
were copied; their inputs are unchanged), at 8 threads.

222 clock buffers joined the frame region and 12 the router's. The largest legalizing move was
22.7 um, as before. On run 19's placement measure, the buffers whose loads lie in a region stood
on average 10.8 um from their farthest load and at most 22.9 um; the place 9 gate's leaf moved
from x = 70.9 um to 85.9 um, among its registers (x = 81 to 90 um). The tree stage's hold after
repair read -8.81 ps against -24.59 ps. The global-route stage ended at -9.51 ps setup and +9.48
ps hold on its own reading; a fresh global route of its database read -0.20 ps and +3.72 ps,
worst at ``u_env_store2/u_mem/addr_in[1]``.

Run 23: and the delay buffers above late branches come out
----------------------------------------------------------

The tree builder balances the gated branches with delay buffers from its own estimate (56 on
the core clock). On run 19's tree, the timer read whole branches late at SS on the placement
estimate: the 192 registers below ``delaybuf_49_core_clk`` 61 to 70 ps after the core clock's
mean arrival, and port registers up to 47.0 ps after it, where the port budgets allow 30 ps.
The own clock check on that tree's estimate read +44.7 ps.

A first try took the buffer above the latest branch out while the branch's median came nearer
the mean, with no further test. On run 19's tree it took out eight buffers and made things
worse: port registers from +47.0 to +66.5 ps and the latest register from 430.0 to 445.4 ps,
because a bypassed buffer's loads hang on the net above it, which then drives more wire and load
and slows every branch on it. The second part of commit 80db03c therefore keeps a removal only
when the branch comes nearer the mean by 5 ps or more, no port register moves further out (nor
earlier than -15 ps), and the latest register comes no later; otherwise the buffer is put back
as it was. On run 19's tree this took out 9 of 21 tried buffers: port registers -17.9 to +23.3
ps from the mean, the latest register 394.5 ps.

Run 23 is ``make grt`` with both parts, from run 18's placed database, at 3 threads beside other
runs. Seven delay buffers came out. The own clock check on the tree's placement estimate at SS:

.. list-table::
   :header-rows: 1

   * - tree
     - port registers from the mean (limit 30 ps)
     - latest register (limit 444 ps)
   * - run 19's (run 18's tree)
     - +44.7 ps
     - 403.8 ps
   * - run 22
     - +47.5 ps
     - 403.5 ps
   * - run 23
     - within 26.1 ps
     - 377.4 ps

The global-route stage read -34.93 / -14.65 ps before its first round, +29.31 / +7.79 before
its third, and ended at +24.36 ps setup and +9.61 ps hold. A fresh global route of its database
read +2.36 ps and +6.08 ps (worst at ``u_env_store1/u_mem/addr_in[5]``), with no overflow. With
timing nearly met on both readings, run 23 went on with ``make signoff SIGNOFF_FLAGS=--record``
in the same build, at commit 80db03c (the flow of 1c5cd14).

Run 23's detailed route and ECO
-------------------------------

The detailed route took 1 h 46 min at 12 threads (1 h 41 min in the router), against run 18's
2 h 41 min: 32,101 violations after the first pass, then 5,548, 4,570, 184, 71, 28, 9, 9 and
0, for 622,749 um of wire and 841,455 vias.

The own clock check, run on the routed database before the ECO with the sign-off command's
extraction that the ECO reads (``eco/extract``), one corner a session:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` mean arrival (ps)
     - latest register (ps)
     - port registers from the mean (limit 30 ps)
   * - SS
     - 302.9 (run 19 after its ECO: 310.2)
     - 353.7 (390.2)
     - 16.6 (31.5)
   * - TT
     - 236.7 (242.3)
     - 271.8 (305.8)
     - 12.5 (26.7)
   * - FF
     - 200.3 (205.0)
     - 227.3 (259.9)
     - 11.1 (24.6)

A probe of every register and SRAM clock pin at TT on the same extraction (the probe read run
19's final database and sign-off SPEF as sign-off did: 2 pins over 60 ps, worst 61.3 ps) found
9 pins over 60 ps on run 23's routed database: eight on the leaf of ``gen_ch[5].u_env``'s hold
gate at about 121 ps and one ring-node register at 63.2 ps. No pin of the frame region is among
them; the next worst pin not on those two leaves read 56.0 ps.

The ECO read the extraction at -13.31 ps setup (TNS -36.08 ps) and +1.75 ps hold. It found
three clock nets with a register pin over 60 ps at some corner, those two leaves and a second
ring-node leaf (123.1, 68.5 and 63.7 ps), gave each a BUFx16f and a new route, and found no
port register more than 25 ps after the mean (run 19's ECO found one). Its threshold-voltage
swaps brought setup to +5.7 ps, the long-net split added 51 buffers, and hold repair at an 8 ps
margin treated 16 endpoints; 130 nets were to be laid again (run 19: 187). The route into the
kept wiring stopped at once with DRT-1231 at ``gen_ch[2].u_env/hold[8]/SE``; the script took
the wires off that cell's five nets and began a second attempt, whose first pass left 2,203
violations after 27 minutes; the next two passes left 856 and then 2,325 (about 25 minutes a
pass at 12 threads, each over the whole die). The route was not converging, and the run was
stopped in its fourth pass (about 2 h 25 min after the ECO's route began): run 23 has no routed
ECO database and no sign-off. The figures above are readings before the ECO, not sign-off
figures. Run 19's ECO route of 187 nets had converged in seven passes (1,691, 129, 67, 12, 3, 3,
0); why this one rose again in its third pass was not looked into.
