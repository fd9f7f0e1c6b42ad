PSEQ integration notes
======================

The controller chip carries eight PSEQ instances, one for each group of eight qubits. Each
instance is a hard macro with its own outline, pins on all four edges and power on M8 and M9.
These notes tell you how to place and connect the instances. What each port and register does is
in "PSEQ interface", and the floorplan, clocking and budgets are in "PSEQ specification".

Build of this release
---------------------

This build has ``NUM_LANES`` = 4. Lanes 0 and 1 read feedline 0 and lanes 4 and 5 read
feedline 1, so one instance reads out four of its eight qubits. Read ``ID`` [35:32] to confirm
the lane count in software.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value in this build
   * - lanes built
     - 0, 1, 4, 5
   * - live ``nbr_result_out`` bits
     - 0, 1, 4, 5
   * - constant ``nbr_result_out`` bits
     - 2, 3, 6, 7, tied to 0
   * - ``ddc_sample`` and ``ddc_strobe`` slices read
     - lanes 0, 1, 4, 5
   * - ``CH_SELECT`` values accepted
     - 0, 1, 4, 5 and 8 to 15

Connections between instances
-----------------------------

Result bits
~~~~~~~~~~~

Route only the live bits of ``nbr_result_out`` to other instances' ``nbr_result_in`` and to the
correction decoder. A constant bit looks like a valid result of 0 to a receiving router, because
a remote source is always fresh, so a conditional pair on it would play its first candidate every
time without a flag. The receiving instance cannot detect such a wiring fault.

The sender's lane result register drives ``nbr_result_out`` and the receiver's router register
takes ``nbr_result_in``, with no register between them. Each direction has 480 ps of the 889 ps
cycle outside the block, so the wire between two instances and any repeaters on it must fit in
480 ps at the slow corner, less the clock skew between the two instances.

Timer sync
~~~~~~~~~~

Drive ``nbr_timer_sync`` of every instance from one source, with equal delay, as a one-cycle
pulse. Each instance loads its timer from ``TIMER_PRESET`` in the cycle after the pulse. Write
the same preset to every instance before the pulse, so that all instances count the same time.

Register ring
~~~~~~~~~~~~~

Chain ``ring_out_data`` and ``ring_out_valid`` of one instance to ``ring_in_data`` and
``ring_in_valid`` of the next, and close the ring at the host. The hop count in a request
selects the instance: 0 is the first instance after the host, 1 the second, and so on. Responses
pass unchanged to the host. Each instance adds two ``ring_clk`` cycles to a packet's trip. The
ring ports have 2.0 ns of the 5.0 ns ``ring_clk`` cycle outside the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - pin
     - edge
     - use
   * - ``core_clk``
     - south, centre
     - 889 ps, the converter clock divided by eight. The block's tree balances the port
       registers to within 30 ps of its mean arrival, so you balance the chip's tree to the
       ``core_clk`` pin of each instance.
   * - ``ring_clk``
     - south
     - 5.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``, ``ring_rst_n``
     - south
     - Active low, asynchronous at the pin. Each is synchronized in its own domain, so its
       clock must run while the reset is asserted and after it is released: four cycles of
       ``core_clk`` for ``core_rst_n`` (which also passes each unit's reset register) and
       three of ``ring_clk`` for ``ring_rst_n``.

Either reset can be asserted alone. "PSEQ interface" says what the other domain sees.

The core clock's insertion delay, from the pin to the registers, stays under half a core period
(444 ps) at every corner; ``make clock_check`` measures it with the port-register skew. The
figures of the current build are in the README.

Test
----

The block has eight scan chains between ``scan_in`` [7:0] and ``scan_out`` [7:0]. The chains
invert, because the kit's scan flop has only an inverted output. Hold ``scan_en`` at 0 in
functional mode. In shift mode both clocks run at 100 MHz from the tester.

Power
-----

``VDD`` and ``VSS`` are on the M9 straps. The block's drop analysis assumes bumps on a 50 um
array for each rail, with ``VDD`` and ``VSS`` offset by 25 um. The block's own drop has not
been measured yet. It adds to the chip's drop, so the two share the 3% limit.

Views
-----

The hand-off views are GDS, LEF, Liberty at the slow and the fast corner, the netlist, SPEF and
the SDC of each mode. ``make views`` writes them from the final database into
``build/pseq/views`` (the GDS is ``build/pseq/final/pseq.gds``), each Liberty view in a session
with one corner loaded and from constraints without the input driving cell, so that the chip's
own drivers are not counted twice. The Liberty views carry the block's 5% derates (10% on the
SRAMs), so the chip should not derate their arcs again. The design is not signed off, so the
views describe a routed design with open timing misses, listed in the README. Timing and power
that rest on the kit's memory models, which have a typical view only, are estimates.

The views' SDC files are written by the timer with every port bit and reference pin resolved,
so they read without the sign-off tool's helper file. The commented constraints are
``constraints/pseq_func.sdc`` and ``constraints/pseq_shift.sdc``.
