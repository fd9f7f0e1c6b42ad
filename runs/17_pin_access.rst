DRT-1231 at hold[8]/SE: a kept wire end on a worker boundary
==============================================================

The ECO route of runs 23, 24 and 25 stopped in its first attempt with ``[ERROR DRT-1231] Pin
gen_ch\[2\].u_env/hold\[8\]$_DFF_P_/SE does not have access point``, at 70% of the first pass,
and converged in the second attempt once that cell's five nets had no wires. This record finds
why. It works on copies of release 1.1's build from run 24 (``route/pseq.odb``,
``eco/pseq_unrouted.odb`` and ``eco/pseq.odb``); run 25's routed and repaired databases have the
same SHA-256 as run 24's, so every rebuild meets the same error.

The cell and the pin
--------------------

The new script ``flow/pin_access.py`` prints what the router sees at one pin. You run it on a
database and a pin name (escaped or not), here on the ECO's repaired database:

.. code-block:: text

   openroad -python -no_init flow/pin_access.py build/pseq/eco/pseq_unrouted.odb \
       'gen_ch[2].u_env/hold[8]$_DFF_P_/SE'

It took 6 s. With no pin name it checks every routed pin instead (see below). Nothing about the
cell is unusual. It is an ``SDFHx1_ASAP7_75t_L`` in R0 at (154386 114480), site 2839 of 2987 in row
``ROW_420``, in no region, with no blockage or tap cell within two sites and one row. No cell
within 2 um has a different master, location or orientation in the repaired database than in the
routed one. The nearest macro, ``u_env_store1/u_mem``, is 5.5 um away. The supply rails run along
the cell's top and bottom edges, clear of every track point of the pin. The pin has 31 access
points, those of pin access group 1, which 2,623 R0 cells of this master share. These are the
points that the detailed route stored. The router's pin access of the whole repaired database at 4
threads gave the same 31 points and the same report, both with ``PSEQ_PA_RUN=1`` set for the script
(7 min 51 s) and with ``pin_access`` in Tcl (8 min 40 s, ``#stdCellPinNoAp = 0``).

.. code-block:: text

   Pin SE, net net18579, 63 pins on the net, routed
     M2  master (211 36 1229 54)           placed (154597 114516 155615 114534)
     M1  master (1206 27 1250 45)          placed (155592 114507 155636 114525)
     M1  master (1206 27 1224 200)         placed (155592 114507 155610 114680)
   Tracks across the M2 shape (154597 114516 155615 114534)
     M2 horizontal tracks at [114525]
     M3 vertical tracks at [154629, 154665, ... 155565, 155601]
     AP M2  (155601 114525): own net net18579
   Access points: 31 (pin access group 1 of the master's pin)
   GCell grid: x from 0 step 570, y from 0 step 570; worker boxes of 7 GCells
   Worker (151620 111720 155610 115710): 31 access points of the pin
   Worker (155610 111720 159600 115710): 0 access points of the pin
   Wire end M2 (155610 114525) on the pin, worker (155610 111720 159600 115710): 0 access points,
   NO access point, DRT-1231 on an incremental route

The last vertical track across the pin is at x = 155601. The next one, at 155637, misses both
the M2 shape (to 155615) and the M1 tab (to 155636), so every access point lies at or left of
155601. The router's first pass cuts the die into boxes of 7 by 7 GCells (3,990 dbu) from the
grid's origin, and one box edge is x = 155610 = 39 x 3,990, which crosses the pin 9 dbu right
of its last access point.

Cause
-----

The SE net's kept wire reaches the pin on M2 as two segments that meet at x = 155610: one from
the access point at 155601 to 155610, and one from 155610 to a VIA23 at 155673. Each starts with
a zero extension, which the router reads as a truncated end. The original detailed route laid
them in two boxes of its own first pass, which has the same box edge, and the database kept
the split.

A route on a database with wires is incremental: its first three passes keep every routed net's
wires. In those passes each box takes a kept net's truncated wire ends that lie on a pin of the
same net as connections to that pin, and then needs one of the pin's access points inside the
box (``FlexDRWorker::initNet_term_helper`` in OpenROAD's detailed router, read in the public
source). The box to the right of x = 155610 holds the end at 155610 on the pin, but none of the
31 access points, so the router stops with DRT-1231. The ECO's changes play no part: the routed
database of the detailed-route stage has the same wire end. In the second attempt the net has no
wire and is routed from its guides, which place each pin in the GCell of one of its access
points, so the error cannot arise there.

Three checks confirm this:

- The script with no pin name checks every truncated wire end on a pin of its own net
  (12 s). On ``route/pseq.odb`` and ``eco/pseq_unrouted.odb`` it names exactly one, ``No access
  point: gen_ch\[2\].u_env/hold\[8\]$_DFF_P_/SE, M2 end (155610 114525), worker (155610 111720
  159600 115710)``. On the ECO's final ``eco/pseq.odb`` it names none. A scratch version of the
  same check counted 12,464 truncated ends in the repaired database, 11,485 of them on a pin.
- A reduced copy of the repaired database kept net18579 with its wire and guides, the 63 cells
  on it and every cell within 20 um of ``hold[8]`` (2,823 cells). Every other net was removed.
  ``detailed_route -droute_end_iter 1`` at 4 threads stopped after 5.6 s at 70% of its first pass
  with the same DRT-1231. The same run on a copy in which only the end at (155610 114525) had the
  default extension instead of zero finished the pass with 0 violations. The copies were made by
  a scratch script, which is not in the repository.
- ``gen_ch\[3\].u_env/hold\[43\]$_DFF_P_/SE``, with the same master, orientation, x position and
  pin access group, has the same 31 access points and the same empty box right of 155610. Its net
  net18590 reaches the pin by a VIA23 at (154701 108045) in the box to the left and has no
  truncated end on the pin. That pin was routed into the kept wiring without an error.

A box edge crosses the SE pin's M2 shape on 1,172 of the R0 ``SDFHx1_ASAP7_75t_L`` cells. On 58
of them the edge lies between an end of the shape and the nearest access point. Such a pin fails
only when the kept wire also ends on the pin exactly at the edge.

What follows
------------

The guess in ``flow/eco.tcl`` that a changed neighbour takes the pin's access points does not
hold. The cause is the kept wire itself. No fix was made here. The check could run on the
repaired database before the first attempt and take off the wires of the nets that it names,
which is what the second attempt does now. That would avoid the first attempt, 7 minutes at 12
threads.

Not done: no full detailed route was run. Run 10's DRT-1231 at a scan enable pin in
``u_frame_rf`` was not checked, since its database no longer exists. The script checks truncated
wire ends only, not vias whose origin lies on a pin away from an access point. The router's source
was read in a public OpenROAD version, not the installed 26Q2 build. The installed build's
behaviour rests on the reduced run above. The pin access debug view
(``detailed_route_debug -pa``) needs the GUI and was not used.

ECO 1's route
-------------

ECO 1's first route attempt also stopped with DRT-1231, at 70% of its third pass, on another
pin: ``gen_lane\[4\].u_lane/sum\[13\]$_SDFF_PP0_/SE`` (run E1, ``runs/18_eco1.rst``). No new cell
of the ECO lies within two sites or one row of that flop. The check above, run on ECO 1's
repaired database (``build/pseq-eco1/eco/pseq_unrouted.odb``, 10 s), names no pin, so this stop
has another cause, which was not found; a via that lands on the pin away from its access points
is one that the check does not cover. The second attempt, with that cell's nets taken off,
converged as before.
