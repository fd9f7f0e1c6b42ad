PSEQ ECO 1: result at or above the threshold
============================================

ECO 1 changes one rule of the readout lanes on the signed-off release 1.1. A lane's result becomes
1 when its window's signed 40-bit sum is at or above the lane's signed 40-bit threshold, and 0
otherwise; release 1.1 gives 1 only above it. "PSEQ interface", section Arithmetic, gives the rule
of each build and the reason for the change. Nothing else changes at the ports or in the
registers.

The change is made the way a hardened block takes a late change. Release 1.1's RTL, testbench,
model and flow stay as they are, so that ``make`` still rebuilds its databases byte for byte. The
change is a set of patches, and the ECO is a script on release 1.1's routed database. The result is
release 1.2 ("PSEQ releases").

Patches
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - patch
     - change
   * - ``eco/rtl.patch``
     - ``ro_lane``: the result register loads ``accumulator >= thr`` in place of ``accumulator > thr``
   * - ``eco/model.patch``
     - The reference model's ``threshold_result`` and its self-checks (equal, one below, the
       most negative and most positive thresholds)
   * - ``eco/tb.patch``
     - The bench's own reference of the result, and the run ``threshold`` ("PSEQ specification",
       section Verification)

``eco/make_src.sh`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` into the ECO's build
folder, applies the three patches, and writes a ``design.json`` that points into the copy and adds
the run ``threshold``. It also runs the patched model's vector generator and fails if the vectors
differ from the committed ones, since the bench reads those from the project's root. The patched
model gives the same vectors, because its random run has no sum equal to a threshold.

Stages
------

``make`` builds the ECO in ``build/pseq-eco1`` with these stages, each of which runs again only when
the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - stage
     - make target
     - what it does
   * - ``patch``
     - ``eco1_src``
     - The patched copy of the sources in ``src/``
   * - ``synth``
     - ``eco1_synth``
     - Synthesis of the patched RTL with release 1.1's settings (``flow/config.mk``, the same
       OpenROAD-flow-scripts run). Its netlist is the ECO's ``files.synth``
   * - ``cones``
     - ``eco1_cones``
     - ``eco/find_changes.py``: the changed registers and their fan-in cones
   * - ``eco``
     - ``eco1``
     - ``eco/apply.py`` on release 1.1's routed database (the frozen ``eco`` stage's, before fill),
       then ``flow/eco_route.sh``
   * - ``finish``
     - ``eco1_finish``
     - Fill, the final database, netlist, GDS and reports (``flow/finish.tcl``,
       ``flow/report_final.tcl``)
   * - ``views``
     - ``eco1_views``
     - Hand-off views, one session a corner (``flow/views.tcl``, ``flow/views_sdc.tcl``)

``make signoff`` builds both releases and signs off each: ``signoff/pseq.toml`` for release 1.1
and ``signoff/pseq-eco1.toml`` for the ECO, then the project's own scripts on each final database.
The sign-off proofs read RTL files that the patches do not touch, which the ECO's step checks with
``cmp``, so they run once.

Changed registers
-----------------

The changed registers are found on the RTL. ``eco/find_changes.py`` reads each module of a changed
RTL file twice in Yosys, frozen and patched, pairs the signals by name (``equiv_make``) and proves
the pairs with ``equiv_struct`` and ``equiv_simple``. Of ``ro_lane``'s 503 paired signals, 502 are
proven unchanged and one, ``result``, is left unproven. The bench's run ``threshold`` shows that it
differs: it fails on release 1.1's RTL at the first sum equal to its threshold.

The two synthesised netlists are then compared module by module, with their source attributes
left out. Only the four built lanes' ``ro_lane`` modules differ, because synthesis maps each of
them again; their multipliers and adders come out with another structure, so the netlists cannot
be compared gate by gate. Each lane's ``result`` register keeps its name.

The cone of each changed register is taken from the new netlist, from its data pin back to
register outputs, module inputs and named nets that the frozen netlist also has. A named net is
the same RTL signal on both sides, and the equivalence above shows that its function did not
change. In each lane the cone has 151 cells and reads 101 nets: the 40 ``accumulator`` and 40
``thr`` register outputs (some through the named inverted copies ``thr[k]``), ``window_end``,
``result`` itself and the lane's reset.

Edit of the database
--------------------

``eco/apply.py`` works on release 1.1's routed database:

1. It copies each lane's 151 cone cells, named ``eco1`` and the new netlist's name, with their
   nets, and joins their inputs to the nets of the frozen registers and drivers.
2. It moves the ``result`` register's data pin to the new cone and sweeps the gates that drive
   nothing any more, back to the first net that still has a load: 103 gates a lane.
3. It places each new cell at the mean of what it connects to and legalizes the new cells with
   every other cell locked.
4. It takes the wires off every net whose pins changed and routes them in the global router's
   incremental mode.

``flow/eco_route.sh`` then routes the changed nets into the kept wiring, each attempt in an
OpenROAD process of its own, as release 1.1's timing ECO does.

``doc/eco1_lanes.png`` shows the lanes' area before and after, with the new cells outlined.

The released design has no spare cells, so ECO 1 is an all-layer ECO: the new cells take free
sites beside the lanes, the cells of the old compare are removed, and the router lays new wires on
every metal layer that it needs. The base layers change, and the fill is placed again.

Frozen items and size
---------------------

``signoff/pseq-eco1.toml`` holds the frozen table. Its start is release 1.1's final database, and
it keeps the ports, pin shapes, pin order, outline, clock tree and placement. The 412 removed gates
are listed under ``except`` by ``eco/frozen_except.py``, which writes them from the ECO's list of
changes, one pattern for the four lanes' copies of each gate. Fill is not counted by the check.

The ECO's goals were set from the patch's size before its first sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - figure
     - bound
     - derivation
   * - ``cells_added``
     - 640
     - 4 x 151 cone cells, and up to 9 cells a lane for any repair of the new paths
   * - ``cells_removed``
     - 412
     - 4 x 103 gates of the old compare, which the sweep finds
   * - ``nets_rerouted``
     - 2,000
     - 1,207 nets whose pins change (the cones' own nets, the nets they read, and the nets that
       lose a load in the sweep), and up to two thirds more for nets that the router moves aside
       around them. That share is an allowance, not a figure from an earlier route into kept
       wiring, since none was recorded

Timing of the new paths
-----------------------

``eco/timing.tcl`` times the paths into the four ``result`` registers on the sign-off command's
SPEF of the final database, one corner a session. The new cones keep the mapping that synthesis
gave them and needed no repair, so the ECO has no repair step; the sign-off slack check covers
every path of the design.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - path into ``result``
     - setup at SS, 1.1
     - setup at SS, ECO
     - hold at FF, 1.1
     - hold at FF, ECO
   * - lane 0
     - +202.9 ps
     - +223.2 ps
     - +36.3 ps
     - +31.4 ps
   * - lane 1
     - +214.0 ps
     - +217.7 ps
     - +32.6 ps
     - +30.2 ps
   * - lane 4
     - +255.8 ps
     - +255.3 ps
     - +24.5 ps
     - +17.4 ps
   * - lane 5
     - +224.9 ps
     - +211.3 ps
     - +34.8 ps
     - +33.8 ps

The design's worst setup slack stays at +7.3 ps at SS, on release 1.1's path in the channels. The
worst hold slack at FF falls from +8.1 to +3.7 ps, on a scan path from a lane's ``thr`` register
whose output net the ECO lays again because the new cone reads it. It meets and was not repaired.
The figures are run E2's (``runs/18_eco1.rst``).

What is not done
----------------

- The first route attempt stops with DRT-1231 at ``gen_lane[4].u_lane/sum[13]/SE``, a flop that
  no new cell touches, and the second attempt converges with that cell's nets taken off. The
  cause of release 1.1's stop is known (``runs/17_pin_access.rst``); this one's is not.
- The model's replay vectors hold no sum equal to a threshold (review finding E4), and the run
  ``threshold`` reads ``LANE_SUM`` long after each window, so the cycle of the change is checked
  at ``nbr_result_out`` only (E6).
- The changed registers are found by equivalence of the RTL; a register left unproven is taken as
  changed. Here the one unproven signal is shown to differ by the bench, and the sign-off
  equivalence check proves the final netlist equal to the new netlist.
