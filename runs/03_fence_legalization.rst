Legalization inside the fences
==============================

Runs 1a, 2 and 3 reached detailed placement with timing near the target and lost it there.

What the tool reported
----------------------

Run 1a and run 3 stopped in the legalizer::

    [ERROR DPL-0017] cannot place instance u_pulse_issue0/_3911_.
    [ERROR DPL-0017] cannot place instance u_router/wire14084.

Run 2 legalized, but the worst slack fell from -72.5 ps before legalizing to -171.3 ps after.

Diagnosis
---------

The frame register file, both pulse-issue units and the phase-update unit are fenced in one
exclusive region, and the router has its own strip under the north pins. Repair adds buffers at
the top level, and the legalizer puts a cell that belongs to no group outside every fence. A
buffer between two fenced cells therefore landed outside the region, and each crossing of the
fence edge added wire to the one-cycle frame update (run 2). A cell of a fenced unit that the
placer had left outside its region had no legal site (run 1a). In run 3 a long-wire buffer named
after the router was pulled into the 4 um router strip, which had no room for it.

Fix
---

Before legalizing, the placement stage adds to a group every buffer whose nets connect only
cells of that group, joins cells named after a fenced unit to its group, and moves any member
outside its region just inside the edge. The placer's trial buffers are dropped, so that every
buffer comes from repair. Name-based joining is kept for the frame units only, and the router
strip is sized at 35% density.
