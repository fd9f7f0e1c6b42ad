PSEQ releases
=============

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1: a lane's result is 1 when its sum is at or above its
threshold ("PSEQ interface", section Arithmetic, gives the rule of each build, and "PSEQ ECO 1"
the change). It is built by ``make`` from release 1.1's routed database with the patches in
``eco/``, into ``build/pseq-eco1``, and its views are ``build/pseq-eco1/views`` (LEF, Liberty at
SS and FF, netlists, SPEF and SDC, as for release 1.1). Release 1.1 stays buildable as the frozen
design.

Release 1.2 is commit d63a214, which brought this document to 1.2. Its figures come from run E2 (``runs/18_eco1.rst``): ``make signoff
ECO_SIGNOFF_FLAGS=--record`` at commit 66c8248, in a build folder whose release 1.1 stages were run
24's and whose input hashes ``make`` found unchanged. It built every ECO stage and read SIGNOFF PASS
for both builds: 29 checks passed for release 1.1 (its record check against run 24's figures) and
29 for the ECO (record not applicable, since the run wrote its rows). Every own script passed on
both final databases. The ECO's figures were committed with this document.

ECO 1's sign-off adds to release 1.1's: the frozen check (ports, pins, pin order, outline, clock
tree and placement unchanged but for the 412 listed removals) and its goals (604 cells added,
412 removed, 1,728 nets rerouted). Setup is +7.3 ps at SS, +153.4 at TT and +203.9 at FF, and hold
+25.4 ps at SS, +14.4 at TT and +3.7 at FF. Power on the workload is 42.59 mW at TT, and the static
drop 2.44% on VDD and 1.79% on VSS. The view check passed on the ECO's views (1,082 of 1,082 pins;
the Liberty within 4.4 ps of the flat timing at SS and at FF).

What stays open for release 1.2 is listed in "PSEQ ECO 1", section What is not done, and in the
README. Run 27, one ``make signoff`` from a clean checkout of f777844 in a new build folder,
built both releases in 4 h 27 min and gave the same databases as runs 24 and E2, byte for byte,
with SIGNOFF PASS for both and every own script passing (``runs/18_eco1.rst``).

Release 1.1
-----------

Contents
~~~~~~~~

Release 1.1 is the repository at the commit that this document names below. It holds:

- the RTL of PSEQ with ``NUM_LANES`` = 4 (``rtl/``), frozen at commit 6759698, and the reference
  model (``model/``);
- the self-checking testbench (``tb/``), the own checks (``tests/scan``, ``tests/reset``,
  ``tb/formal``) and the sign-off configuration (``signoff/``);
- the constraints of the functional and shift modes (``constraints/``);
- the flow from synthesis to GDS and the hand-off views (``flow/``, ``Makefile``);
- the documents: "PSEQ specification", "PSEQ interface", "PSEQ integration notes", the review
  record, and the run records in ``runs/`` with the sign-off figures in ``runs/signoff.csv``.

No built view is committed. ``make signoff`` from a clean checkout builds every stage, the GDS
and the views into ``build/``, and runs the sign-off command and the own checks.

Release 1.1 replaces release 1.0 (commit 10eb026), which was run 18 and not signed off; a clean
checkout of 1.0's flow no longer gives 1.0's figures (run 21, ``runs/15_tree_fences_repeat.rst``).

The released run
~~~~~~~~~~~~~~~~

Release 1.1 is commit 514ca97, which brought this document to 1.1. Its figures come from run 24
(``runs/16_eco_route_processes.rst``): in one clean clone and a new, empty build folder, ``make
route`` at commit 202eff3 and then ``make signoff SIGNOFF_FLAGS=--record`` at commit 0f7f940, at 8
threads and 12 for the detailed route and the ECO. The stages up to the detailed route have the
same inputs at both commits, so the second call ran none of them again. The figures were
committed in ef8c2d1. The commits between 0f7f940 and the release change documents and records
only, none of which is an input of a flow stage.

Run 25, one ``make signoff`` from a clean checkout of ef8c2d1 in a new build folder, rebuilt
every stage to the same databases byte for byte, read SIGNOFF PASS with its record check
comparing the figures with run 24's, and passed every own script. The release commit differs from
ef8c2d1 in documents, records and the layout picture only; ``make signoff`` from a checkout of
the release commit itself was not run.

Sign-off verdict
~~~~~~~~~~~~~~~~

SIGNOFF PASS: 28 checks passed; frozen, antenna, rebuilt, levels, faults and record were not
applicable (record because the run wrote the figures). The pending list is empty. Setup is met
at every corner (+7.3 ps at SS, +157.6 at TT, +206.6 at FF), hold too (+25.4 ps at SS, +14.9 at
TT, +8.1 at FF), and no pin is over the slew, capacitance or clock-pin slew limit (worst register
clock pin 58.1 ps at TT against 60). The port registers stand within 16.7 ps of the mean clock
arrival at SS against the specification's 30 ps. Power on the workload is 42.55 mW at TT, and
the static drop 2.43% on VDD and 1.79% on VSS against 3%. Every own script passed.

``signoff run signoff/pseq.toml --release`` on run 24's databases, with the release bars and
nothing open, read SIGNOFF PASS too: 29 checks passed, among them record, which compared the
figures with ``runs/signoff.csv``.

Open misses
~~~~~~~~~~~

None against the requirements' targets. What stays open is listed in the README: the cause of a
DRT-1231 that the ECO's route survives by a second attempt, the thin setup margin at SS (7.3 ps),
the spread between the global route's estimate and a fresh route, and the clock-tree database of
run 18, which the same inputs no longer give.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- DRC ran on 75 of the die's 374 windows, as the sign-off command draws them; 37,998 markers in
  18 rules that stock blocks also break are not judged.
- LVS traced metal and vias to the cells' pins; the kit has no LVS deck, and no device was
  extracted. The SRAMs have no layout in the kit and stay empty cells in the GDS.
- Timing and power that rest on the SRAMs' typical-only views are estimates, and the activity
  comes from a simulation without cell delays, so glitch power is left out.
- Equivalence was compared with ``scan_en`` at 0 only; the scan chains are checked by the own
  shift simulation.
- The Liberty views carry no OCV derate; ``make views_check`` gives the optimism it leaves.
- The chip-level timing of eight instances together was not run.
- Only ``NUM_LANES`` = 4 is built and tested.
