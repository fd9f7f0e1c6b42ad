Placed timing within the target
===============================

Run 4 placed the RTL of commit a428e30 (four lanes, the second round of pipelining) through
timing-driven global placement, scan stitching, repair and legalization. It is the first run
inside the placed target of -44 ps (5% of the period).

What the tool reported
----------------------

Repair before legalization::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
      final |      73 |     754 |       61 |      1 |    43 |    +0.0% |  -17.100 |   -44524.3 |      -17.1 |      1

The placed report (``build/pseq/place/timing.rpt``), clocks ideal, parasitics estimated from
placement::

    worst slack max -20.94
    tns max -1183.46
    worst slack min 6.76
    Startpoint: gen_ch[6].u_channel/front$_SDFFE_PP0P_
    Endpoint: u_wgt_store0/u_mem
       567.6 v u_window0/_0595_/A (AND3x1_ASAP7_75t_R)
       832.9 v u_wgt_store0/u_mem/addr_in[6] (fakeram_256x128)
       -50.0  812.0   library setup time
       -20.9   slack (VIOLATED)
    Design area 20149 um^2 58% utilization.

Diagnosis
---------

Legalization cost about 4 ps. The worst path runs from a channel's head select through the
acquire payload and the window's grant to the weight store's address pins, which sit on the
macro's west edge. The next group starts at the ring bridge's held address and ends at a
candidate's product register. Four pins in the channels miss the 320 ps slew limit by up to
23 ps, which repair after legalization or the clock-tree stage must mend. The SRAM's setup time
rests on its typical-only view, so this slack is an estimate.

The floorplan and scan check passed every item: utilization 56.07% at the floorplan, macros
legal and in their bands, no cell in a keep-out, every supply pin connected, the frame region
11.9% of the core with its 13,415 cells inside, SLVT 18,124 of 71,370 cells (25.4%), and eight
chains of 1,331 to 1,332 flops. The early sign-off run passed lock, placement, exceptions,
constrained and sdc in both modes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 4
   * - worst setup slack (ps)
     - -171.3
     - -20.9
   * - total negative slack (ps)
     - -104,597
     - -1,183
   * - worst hold slack, ideal clocks (ps)
     - +8.3
     - +6.8
   * - synthesized cells
     - 66,141
     - 69,025
   * - placed cells
     - 67,182
     - 71,370
   * - design area with macros (um2)
     - 19,524
     - 20,149

What was not run
----------------

No clock tree, routing or extraction yet, so hold, clock skew, port-register skew and the drop
are not measured.
