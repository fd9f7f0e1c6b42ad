The view check on run 12's views
================================

``make views_check`` reads the hand-off views as the chip will. Its pins session holds the LEF's
pins to the routed database's. For each corner a flat session times every port of the final
database on the sign-off command's SPEF with the functional constraints, once with the 5%
derates and once without, and a top session reads the LEF, that corner's Liberty and the
functional SDC view in ``tests/cases/pseq_chip.v``, times every port against the budgets, and
compares the Liberty's setup, hold and clock to output with the flat figures. The check ran on
run 12's database and its views from ``make signoff``, four threads a session, about 7 minutes.

Run 12's views
--------------

The LEF matched and the inputs matched within 2.6 ps, but 692 of the 837 outputs failed at SS
and one at FF::

    PASS pins: 1082 pins match in name, direction, layer, edge and place to the nm, size 163.458 x 217.080 um
    PASS ss ddc_sample[0]: setup -112.6 ps (flat -112.5, sign-off -89.0), hold 180.7 ps (flat 183.1, sign-off 204.6)
    FAIL ss duc_amp[10]: latest 484.3 ps (flat 476.7, sign-off 500.5), earliest 483.8 ps (flat 457.3, sign-off 434.5)
    FAIL ss: 692 of 970 ports differ, the Liberty is up to 23.6 ps from the flat timing without derates, at the latest of nbr_result_out[0] (tolerance 8.0)
    FAIL ff: 1 of 970 ports differ, the Liberty is up to 8.4 ps from the flat timing without derates, at the latest of nbr_result_out[0] (tolerance 8.0)

The error grew with the load, 9 ps on the 5 fF east outputs and 24 ps on the 10 fF north ones.
``constraints/pseq_views.sdc`` took the driving cells out of the functional constraints but kept
``set_load``. write_timing_model times each output at the port's load and then adds the load
again along the table's axis, so the budget's load was counted twice. Written without the loads,
the model's clock to output of ``duc_sample[0]`` at 5 fF is 401.4 ps, and the flat timing of
the same path under the model's own conditions (no derates, no drivers) reads 401.4 ps. The
model constraints now leave the loads out as well.

Views written again
-------------------

``flow/views.tcl`` and ``flow/views_sdc.tcl`` wrote the views again from run 12's database into a
separate folder. The LEF, netlists, SPEF and SDC views came out the same but for the SPEF's date
line, and the check passed::

    PASS ss: 970 ports compared, the Liberty is within 5.8 ps of the flat timing without derates, worst at the latest of nbr_result_out[5] (tolerance 8.0)
    NOTE ss: against the sign-off with derates the Liberty reads up to 37.0 ps optimistic for setup, at the latest of nbr_result_out[5]
    NOTE ss: against the sign-off with derates the Liberty reads up to 53.4 ps optimistic for hold, at the earliest of nbr_result_out[5]
    NOTE ss: the flat timing with derates gives the worst port slack -22.8 ps, at the setup of nbr_result_in[7]
    PASS ss: every port meets its budget in the chip-side top, worst slack 9.5 ps at the setup of nbr_result_in[7]
    PASS ff: 970 ports compared, the Liberty is within 4.8 ps of the flat timing without derates, worst at the latest of nbr_result_out[1] (tolerance 8.0)

.. list-table::
   :header-rows: 1

   * - figure, largest difference to the flat timing without derates
     - run 12's views, SS
     - written again, SS
     - run 12's views, FF
     - written again, FF
   * - input setup
     - 1.5 ps
     - 1.5 ps
     - 1.5 ps
     - 1.5 ps
   * - input hold
     - 2.5 ps
     - 2.5 ps
     - 2.6 ps
     - 2.6 ps
   * - output, latest clock to output
     - 23.6 ps
     - 5.8 ps
     - 8.4 ps
     - 4.8 ps

The remaining difference on the outputs is the model's ideal edge at the clock pin. The budgets'
BUFx2 gives that pin about 20 ps at SS, and the block's first clock buffer runs about 4.5 ps
slower on it than on the ideal edge of the model session. A first tolerance of 3 ps failed every
output on this alone, so it is 8 ps, which covers the edge and the lumped output load.

Two limits of the Liberty stay. OpenSTA sets the derates aside while it writes the model, so the
Liberty is 5% OCV short of sign-off, and an output has one clock to output for each edge, its
latest, which is up to 23.9 ps later than the earliest at SS. The top therefore finds
``nbr_result_in[7]`` 9.5 ps inside its budget, where the flat timing misses it by 22.8 ps as the
sign-off command did (one of run 12's 91 setup endpoints). The integration notes give the margins.

Seeing it fail
--------------

A copy of the views with ``ddc_sample[0]`` moved one M4 track (48 nm) south in the LEF and no
``pseq_ff.lib``, through ``make views_check``::

    FAIL pins: 1 differences between the LEF and the routed database
      ddc_sample[0] is INPUT SIGNAL {{M4 west 0 189984 84 190008}}, routed INPUT SIGNAL {{M4 west 0 190032 84 190056}}
    Error: views_check.tcl, 551 cannot read file .../pseq_ff.lib.
    make: *** [Makefile:159: views_check] Error 1

The slow Liberty copied in as ``pseq_ff.lib``, first as it is and then with its library renamed
``pseq_ff``::

    Error: views_check.tcl, 551 views_check: .../pseq_ff.lib does not hold the library pseq_ff
    FAIL ff: 970 of 970 ports differ, the Liberty is up to 224.1 ps from the flat timing without derates, at the latest of nbr_result_out[5] (tolerance 8.0)
    FAIL ff: a port misses its budget in the chip-side top, worst slack -29.1 ps at the hold of nbr_timer_sync

Not checked
-----------

The check has no TT Liberty to read, times the functional mode alone, and does not read the
shift SDC view. It compares the views' own SPEF with the sign-off command's only through the
port figures, and the GDS not at all. ``make signoff`` was not run with the check in it, and the
hand-off views in the build folder are still the ones that fail.
