Run 24: a clean checkout to sign-off, and the ECO route in processes of its own
================================================================================

Run 24 is two ``make`` calls in one clean clone of the repository, in a new, empty build folder,
at the default 8 threads and 12 for the detailed route and the ECO, each under ``env -i`` with
an empty HOME:

- ``make route`` at commit 202eff3, from synthesis to the detailed route;
- ``make signoff SIGNOFF_FLAGS=--record`` at commit 0f7f940, after a fast-forward of the same
  clone. Between 202eff3 and 0f7f940 only the ECO stage's scripts (``flow/eco.tcl``,
  ``flow/eco_route.tcl``, the new ``flow/eco_route.sh``), the Makefile's ECO rule, the README
  and ``signoff/pending`` changed. None is an input of a stage up to the detailed route, so
  ``make`` found those stages' hashes unchanged and ran none of them again; the ECO and every
  later stage ran at 0f7f940's content (the ECO, fill, GDS and views first ran under ``make
  views`` at e76f057, whose flow files are 0f7f940's; ``make signoff`` found their hashes
  unchanged).

The clean checkout repeats run 23
---------------------------------

Run 23 took its stages up to placement from run 18's database. Run 24 built them from the
RTL, and every reading that run 23 recorded came out the same:

.. list-table::
   :header-rows: 1

   * - reading
     - run 23
     - run 24
   * - global-route stage, end (setup / hold, ps)
     - +24.36 / +9.61
     - +24.36 / +9.61
   * - detailed route, violations after each pass
     - 32,101, 5,548, 4,570, 184, 71, 28, 9, 9, 0
     - the same
   * - detailed route, time in the router at 12 threads
     - 1 h 41 min
     - 54 min
   * - ECO's reading of the routed database (setup / TNS / hold, ps)
     - -13.31 / -36.08 / +1.75
     - the same
   * - ECO's repairs
     - three slow clock leaves, 51 split buffers, 16 hold endpoints, 130 changed nets
     - the same

The router's time differs with the machine's load and speed; its passes and counts do not. The
stages from synthesis to placement took 5 minutes, the clock tree 7, the global-route stage
10 and the detailed route 57. Run 24's database files were not compared with run 23's, whose
build folder no longer exists; the readings above are what agree.

The ECO route
-------------

Run 23's ECO route stopped on ``[ERROR DRT-1231] Pin gen_ch\[2\].u_env/hold\[8\]$_DFF_P_/SE
does not have access point``; the script then took the wires off that cell's five nets and called
``detailed_route`` again in the same OpenROAD session. That second call's first line of progress
was ``Completing 10% with 701 violations``, the count at which the first call had stopped, and
its passes left 2,203, 856 and 2,325 violations. Run 20's second attempt after a DRT-1231 had
in the same session stalled at 65 violations (1,831, 168, 125, 66, then 65 in each of 46 passes), while run 19, whose ECO route met no
DRT-1231, converged in seven passes.

Diagnosis: OpenROAD's router keeps its own copy of the design between calls. Its
``TritonRoute::initDesign`` reads the database only when no design exists yet; on a later call
it applies the database's changes to the copy it holds (the parser's ``updateDesign``). The
call after the error therefore began from the failed call's partial wiring and markers, not
from the database.

Fix (commit e76f057): every route attempt runs in an OpenROAD process of its own
(``flow/eco_route.sh``), from the repaired database that ``flow/eco.tcl`` keeps. An attempt that
stops on DRT-1231 writes the pins it names to ``eco/retry_pins_N.txt``; each later attempt reads
the repaired database again and takes off the wires of every net on those cells. A route into
the kept wiring that leaves violations after 16 passes is followed by a route of the whole
design. The commit also lays again the signal nets of the cells within two sites of a changed
cell in the same row, on the guess that a new neighbour had taken the pin's access points.

What run 24 showed:

- The neighbours' nets did not prevent the error. ``flow/eco.tcl`` laid 240 such nets again
  beside the 130 changed ones, and attempt 1 stopped at the same pin after 7 minutes, at 70% of
  its first pass (1,241 violations). No cell within 2 um of ``hold[8]``, in its row or the rows
  beside it, changed in the ECO (a comparison of the routed and the repaired databases), so the
  guess does not hold for this pin, and why the router finds no access point there on the
  routed database is not known. The neighbours' nets stay in the flow: they cost one more
  minute or so of routing and were not shown to do harm; a run without them was not made.
- Attempt 2, in a new process with ``hold[8]``'s five nets unrouted, converged: 2,614, 197,
  89, 6, 3, 3 and 0 violations, 25 min 48 s in the router, 623,457 um of wire and 842,475 vias.
  The whole ECO stage, with the sign-off extraction and the repairs, took 44 minutes.

Sign-off
--------

Before ``make signoff``, ``signoff run --only parasitics,slack,clocks,electrical`` on the final
database (at e76f057, into its own folder) passed slack and electrical and failed clocks only on
the pending list: ``fail pending/slew/*: nothing fails under the pending row
pseq:clocks:slew/*: remove the row``. The worst register clock pin read 58.1 ps at TT, none of
10,860 over 60 ps. Commit 0f7f940 took the row off, which left the pending list empty.

``make signoff SIGNOFF_FLAGS=--record`` then ended with ``SIGNOFF PASS pseq: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` and ``make signoff: every step
passed``. The main figures (``runs/signoff.csv``, committed in ef8c2d1):

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (10c98ea)
     - run 24
   * - setup at SS, TT, FF (ps)
     - +4.0, +144.8, +197.1
     - +7.3, +157.6, +206.6
   * - hold at SS, TT, FF (ps)
     - +19.2, +13.0, +4.4
     - +25.4, +14.9, +8.1
   * - worst slew, capacitance
     - 300.1 ps, 15.9 fF
     - 293.4 ps (SS), 17.4 fF (FF)
   * - worst register clock pin at TT
     - 61.3 ps, 2 pins over 60
     - 58.1 ps, none over
   * - port registers from the mean, SS (own clock check)
     - 31.5 ps
     - 16.7 ps
   * - latest register at SS
     - 390.2 ps
     - 354.6 ps
   * - power at TT, IR drop on VDD and VSS
     - 42.6 mW, 2.44%, 1.79%
     - 42.55 mW, 2.43%, 1.79%
   * - wire
     - 629,822 um
     - 623,458 um

The worst setup path at SS (sign-off's ``timing/func/SS/setup.rpt``, cells only, clock tree left
out) runs from one channel's queue head through the result window into the next channel's slot
valid bit:

.. code-block:: text

   0.3097 ^ gen_ch[6].u_channel/front$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   0.3880 ^ gen_ch[6].u_channel/front$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
   0.4948 ^ gen_ch[6].u_channel/wire18295/Y (BUFx12f_ASAP7_75t_SL)   four buffers, fanout 20
   0.5522 v gen_ch[6].u_channel/wire17836/Y (BUFx16f_ASAP7_75t_SL)   fanout 30
   0.7563 v _47_/Y (AND2x4_ASAP7_75t_SL)
   0.8745 ^ _52_/Y (OR2x6_ASAP7_75t_SL)                             after four gates of u_window0
   1.1349 v gen_ch[7].u_channel/_3577_/Y (NOR2x1_ASAP7_75t_R)        after six gates of gen_ch[7]
   1.1350 v gen_ch[7].u_channel/slot_valid[0]$_SDFF_PP0_/D
            1.1423 data required time (clock 1.1642, uncertainty -27.0 ps, CRPR +25.7 ps, setup -20.6 ps)
            0.0073 slack (MET)

The worst hold path at FF (``timing/func/FF/hold.rpt``) is a scan connection from a slot-word
register to the timer's scan input, 34 ps of clock-to-output against 8 ps of hold uncertainty:

.. code-block:: text

   0.1917 ^ gen_ch[6].u_channel/gen_slot[1].word_value[21]$_DFF_P_/CLK
   0.2258 v gen_ch[6].u_channel/gen_slot[1].word_value[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.2261 v u_timer/count[47]$_SDFF_PP0_/SI
            0.2181 data required time (clock 0.2074, uncertainty +8.0 ps, CRPR -2.1 ps, hold +4.9 ps)
            0.0081 slack (MET)

The own scripts on the final database: scan shift passed on all eight chains (1,357 to 1,358
flops, from zeros, ones and a random start); the four-state reset simulation found no unknown
output; both proofs and covers passed; the clock check read the port registers within 16.7,
12.6 and 11.2 ps of the mean at SS, TT and FF and the latest register at 354.6 ps; the view
check matched 1,082 of 1,082 pins to the nm and read the Liberty within 4.4 ps (SS) and 2.0 ps
(FF) of the flat timing; the floorplan and scan check passed (SLVT 23.5%, frame region 11.8% of
the core with 12,790 cells and none outside); 87.9% of 10,859 flops sit behind a clock gate,
and every ungated group has its reason.

``signoff run signoff/pseq.toml --release`` on the same databases, into its own folder:
``SIGNOFF PASS pseq: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``. Its record check compared
the run's figures with ``runs/signoff.csv`` as committed in ef8c2d1 and passed 21 of 21 items.

Run 25: one ``make signoff`` from a clean checkout
--------------------------------------------------

Run 25 is one ``make signoff`` (without ``--record``, so that the record check compares its
figures with run 24's) from a clean checkout of ef8c2d1 in a new build folder, at the default
thread counts, under ``env -i`` with an empty HOME. ef8c2d1 holds 0f7f940's flow and run 24's
``runs/signoff.csv``.

- Every stage ran. The databases of synthesis, placement, the clock tree, the global route, the
  detailed route, the ECO and the finish stage have the same MD5 as run 24's (the final
  database ``79fa83069245...``). The ECO's route again stopped on DRT-1231 at ``hold[8]/SE`` in
  its first attempt and converged in the second with the same counts (2,614, 197, 89, 6, 3, 3,
  0).
- ``SIGNOFF PASS pseq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``;
  its record check compared the figures with run 24's and passed 21 of 21 items.
- Every own script passed (``make signoff: every step passed``), with run 24's readings: scan
  shift on all eight chains, the reset simulation, both proofs and covers, the port registers
  within 16.7, 12.6 and 11.2 ps of the mean, the view check (1,082 pins to the nm, Liberty within
  4.4 and 2.0 ps), the floorplan and scan check and the clock-gating check.
- It took 3 h 01 min (10,870 s) in all; the router ran about 25% slower than in run 24 on the same machine.

Release 1.1 (commit 514ca97) differs from ef8c2d1 in documents, records and the layout picture
only: no flow stage reads them, and ``runs/signoff.csv``, which the record check reads, is the
same file. A ``make signoff`` from a checkout of 514ca97 itself was not run.
