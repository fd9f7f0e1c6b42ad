ECO 1 runs: the result at or above the threshold
=================================================

ECO 1 (``doc/eco1.rst``) was run twice. Run E1 tried the stages by hand on release 1.1's databases
and signed the result off. Run E2 is ``make signoff`` with the committed stages. Both ran in a
build folder whose release 1.1 stages are run 24's, copied from run 24's build folder: their
input hashes match the committed files, so ``make`` ran none of them again.

Run E1: the stages by hand
--------------------------

Run E1 used the scripts of commit 8465d3f. ``eco/make_src.sh``, the ECO's synthesis and
``eco/find_changes.py`` ran as their make rules do. ``eco/apply.py`` then ran by hand on
``build/pseq/eco/pseq.odb`` at 8 threads, ``flow/eco_route.sh build/pseq-eco1 12`` routed it, and
the finish commands of ``make finish`` wrote the final database and GDS. Two other flows ran on
the machine during the route, so its times are long.

.. code-block:: text

   find_changes: ro_lane: 503 signals paired, 502 proven unchanged, 1 unproven: result
   find_changes: 327 netlist modules, 4 differ: ro_lane$pseq.gen_lane[0].u_lane, ...
   find_changes: gen_lane[0].u_lane: registers result$_SDFFE_PP0P_, 151 cone cells, 101 boundary nets
   apply: 604 cells added, 412 cells removed
   apply: new cells legalized, mean move 0.26 um, largest 1.18 um
   apply: 1207 changed nets, wires taken off 603
   ECO route attempt 1 (kept): [ERROR DRT-1231] Pin gen_lane\[4\].u_lane/sum\[13\]$_SDFF_PP0_/SE
       does not have access point (third pass; 1,536 and 237 violations after the first two)
   ECO route attempt 2 (kept): 1,582, 237, 201, 4, 0 violations; 66 min for both attempts

The legalizer moved the new cells little, because the mean positions fell in free sites beside the
lanes. The DRT-1231 stop is on a flop that no new cell touches (``runs/17_pin_access.rst``).

Sign-off of run E1 (``signoff run signoff/pseq-eco1.toml -j 8``, 32 min 41 s) gave SIGNOFF FAIL
with 29 checks passed, and the one failure was the record check, which had no rows for the ECO
yet (``runs/signoff.csv has no row for pseq-eco1``). Frozen, goals, equivalence with the new
netlist, the RTL check on the patched RTL, gate-level simulation with the run ``threshold``,
slack, DRC and LVS passed. The patched copy in that run had the first version of the run
``threshold`` (48 lane results, before the sign-crossing cases of review finding E5).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 24)
     - ECO 1 (run E1)
   * - logic cells (sign-off)
     - 61,457
     - 61,573
   * - placed cells
     - 75,238
     - 75,430
   * - cells added, removed, resized, moved
     -
     - 604, 412, 0, 0
   * - nets rerouted
     -
     - 1,728
   * - wire (um), vias
     - 623,458, 842,475
     - 624,317, 843,111
   * - setup slack SS, TT, FF (ps)
     - +7.3, +157.6, +206.6
     - +7.3, +153.4, +203.9
   * - hold slack SS, TT, FF (ps)
     - +25.4, +14.9, +8.1
     - +25.4, +14.4, +3.7
   * - worst slew SS, TT, FF (ps)
     - 293.4, 259.4, 271.0
     - 293.4, 266.5, 279.7
   * - worst capacitance (fF)
     - 17.4
     - 17.4
   * - power (mW, TT, workload)
     - 42.55
     - 42.59
   * - IR drop VDD, VSS
     - 2.43%, 1.79%
     - 2.44%, 1.79%

The new paths into the four ``result`` registers (``eco/timing.tcl`` on sign-off's SPEF) have
+211.3 to +255.3 ps of setup slack at SS and +17.4 to +33.8 ps of hold slack at FF, against
+202.9 to +255.8 and +24.5 to +36.3 ps in release 1.1, so they needed no repair. The design's worst
hold slack at FF fell from +8.1 to +3.7 ps, on the scan path from ``gen_lane[5].u_lane/thr[10]``
to the scan input of ``gen_lane[5].u_lane/stage1_clear``: the ECO lays the ``thr`` register's
output net again, since the new cone reads it. It meets, and was left. The worst slew at TT and
FF moved to the scan enable pin of ``gen_lane[4].u_lane/sum[1]`` (279.7 ps at FF, limit 320),
on the scan enable net that the second route attempt laid again with the cell named by
DRT-1231.

A clean clone of commit 8465d3f also started a rebuild of release 1.1 from synthesis beside run
E1 (run 26). It was stopped in its detailed route to free the cores for run E2 and left no result.

Run E2: make signoff
--------------------

Run E2 is one ``make signoff NUM_CORES=8 ECO_SIGNOFF_FLAGS=--record`` at commit 66c8248, in the
same build folder as run E1, from 03:10 to 05:41 (2 h 31 min). ``make`` found release 1.1's stages unchanged
and ran every ECO stage from the patched copy on (with the final run ``threshold`` of 72 lane
results), then both sign-offs and the own scripts on both final databases.

- The ECO stages took 1 h 22 min, to 04:32: the patched copy and its synthesis 3 min, the cones
  9 s, the cone copy 30 s and the route 1 h 12 min (35 min to the DRT-1231 stop of the first
  attempt, at the same pin as in run E1, and 37 min for the second, with 1,582, 237, 201, 4 and 0
  violations), then fill, GDS and views in 7 min. The routed and final databases are the same as run E1's, byte for byte (MD5
  49d6c096c1ea4827fdda83c3f40a1d3f and f5a5b28532b3acab743b2bdd77726b8f), so every figure in the
  table above stands for run E2 too.
- Release 1.1: SIGNOFF PASS, 29 passed (frozen, antenna, rebuilt, levels and faults not
  applicable), its record check comparing the figures with run 24's. Every own script passed.
- ECO 1: SIGNOFF PASS, 29 passed (antenna, rebuilt, levels, faults and record not applicable,
  record because the run wrote the ECO's rows into ``runs/signoff.csv``). Frozen passed with the
  412 listed removals, and the goals with 604 cells added, 412 removed and 1,728 nets rerouted.
- The own scripts on the ECO's final database all passed: the scan shift through all 10,859
  flops on eight chains from zeros, ones and a random start; the four-state reset of the patched
  RTL; the proofs' RTL files, the same in the patched copy (``cmp``); port registers within
  16.6 ps of the mean at SS and insertion delay 354.6 ps; the view check on the ECO's views (1,082
  of 1,082 pins, the Liberty within 4.4 ps of the flat timing at SS and at FF, worst port slack
  in the top 63.3 ps at SS and 27.9 ps at FF); the floorplan and scan check (SLVT 23.6%, frame
  region 11.8% with none of its 12,790 cells outside); clock gating 87.9%.

.. code-block:: text

   SIGNOFF PASS pseq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pseq-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 412 changes
   PASS  goals        8 of 8 items passed
   make signoff: every step passed

Run 27: both releases from a clean checkout
-------------------------------------------

Run 27 is one ``make signoff`` (``NUM_CORES`` 8, ``ROUTE_CORES`` 12, no ``--record``) in a new
clone of commit f777844 and a new, empty build folder, under ``env -i`` with an empty HOME, from
16:21 to 20:48 (4 h 27 min). It built every stage of both releases, then both sign-offs and the
own scripts on both final databases.

- Release 1.1 reached its views in 2 h 14 min, the ECO stages took 1 h 08 min and the two
  sign-offs with the own scripts 1 h 05 min. The ECO's route stopped on DRT-1231 in its first
  attempt at the same pin as in runs E1 and E2, and converged in the second.
- Every database is the same as before, byte for byte: release 1.1's final database as run 24's
  (MD5 79fa83069245dd3da5531143ea5c37cc), and ECO 1's repaired and final databases as run E2's
  (49d6c096c1ea4827fdda83c3f40a1d3f and f5a5b28532b3acab743b2bdd77726b8f).
- Release 1.1: SIGNOFF PASS, 28 passed. ECO 1: SIGNOFF PASS, 29 passed. Both record checks passed,
  comparing the figures with run 24's and run E2's rows. The lock check was not applicable in that
  clone, since the locked limits are not in its parent folder; run at the same time in the
  working copy (``signoff run signoff/pseq.toml --only lock``), it passed.
- Every own script passed on both final databases, and ``make signoff`` ended with ``make
  signoff: every step passed``.

.. code-block:: text

   SIGNOFF PASS pseq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pseq-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   make signoff: every step passed
   real    266m47.821s

The close view below (``doc/eco1_lanes.png``) shows the cells of the four lanes' area, 26 to 60 um
by 76 to 142 um, without wires: release 1.1 on the left, ECO 1 on the right with its 604 new cells
outlined. ``eco/picture.tcl`` saved each half with OpenROAD's ``save_image`` from the final
databases of run 24 and run E1 (the same as run E2's), and ImageMagick's ``convert`` joined them.

.. image:: ../doc/eco1_lanes.png
