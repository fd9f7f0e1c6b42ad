Placed critical paths of the first RTL
======================================

Runs 1b and 2 placed the first complete RTL (eight lanes in run 1b, four in run 2) and read the
worst paths at SS with 5% derates and 27 ps of setup uncertainty, clocks ideal. They decided the
first round of RTL pipelining.

What the tool reported
----------------------

Run 2, worst path after repair and legalization::

    Startpoint: u_phase_update/rf_index[1]$_DFF_P_
    Endpoint: u_frame_rf/gen_entry[1].offset_value[23]$_DFF_P_
       75.8   75.8 ^ u_phase_update/rf_index[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       40.8  213.7 v place10015/Y (BUFx5_ASAP7_75t_L)      fanout 38
       76.7  352.6 v place10014/Y (BUFx5_ASAP7_75t_SL)     fanout 51
       69.6  446.1 v u_frame_rf/place10013/Y (BUFx2_ASAP7_75t_SL)
    worst slack max -171.30
    tns max -104596.92

The violating endpoints, grouped by start and end unit (run 1b, eight lanes, then run 2):

.. list-table::
   :header-rows: 1

   * - from, to
     - worst slack, run 1b (ps)
     - worst slack, run 2 (ps)
     - cause
   * - ``u_phase_update`` to ``u_frame_rf``
     - -66.8
     - -171.3
     - binary frame index decoded and buffered to 16 entries before the read, add and write
   * - ``u_phase_update`` to itself
     - -64.9
     - -139.3
     - queue pick logic
   * - ``u_phase_update`` to the channels
     - -92.5
     - -109.1
     - pending check, channel wait and the pulse-issue grant in one cycle
   * - channels to ``u_pulse_issue``
     - -73.8
     - -96.2
     - grant, then the 48-bit frame read, in one cycle
   * - ``u_timer`` to the channels and windows
     - -80.1
     - -84.5
     - sync select ahead of the 28-bit due compare
   * - ``nbr_result_in`` to ``u_router``
     - -57.0
     -
     - 16:1 select between the pin and the router register
   * - lane accumulator
     - -50.0
     - -30.1
     - 40-bit carry chain

Fix
---

Each path was cut at a register without changing what the ports show: the per-frame pending
mask, the timer's compare value for the next cycle, the pulse-issue grant, a one-hot frame select
from a flop for the update, a rank per update place in place of the pick logic, the register-bus
decode, a registered one-hot remote select per channel, and the subtracted product inverted in
the product stage of the lane. The bench passes on the changed RTL (commit a428e30). Run 3
placed the RTL with the first of these fixes and reached -37.6 ps with 22 violating endpoints
before legalizing.
