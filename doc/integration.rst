PSEQ integration notes
======================

The controller chip carries eight PSEQ instances, one for each group of eight qubits. Each
instance is a hard macro of 163.458 x 217.080 um with signal pins on all four edges and its
supplies on M9. These notes tell you how to place, clock, reset and connect the instances, and
which views to use. What each port and register does is in "PSEQ interface", and the floorplan,
clocking and budgets are in "PSEQ specification".

These notes describe the routed database of run 24, the design of release 1.1. The sign-off
command signed it off (SIGNOFF PASS): setup, hold, slew, capacitance and the clock-pin slew are
met at every corner (setup +7.3 ps at SS, hold +8.1 ps at FF), and the port registers stand
within 16.7 ps of the mean clock arrival at SS. Timing and power that rest on the kit's SRAM
models, which have a typical view only, are estimates. The figures below that name run 12 were
not measured again on run 24.

Release 1.2 (ECO 1, "PSEQ ECO 1") has the same outline, pins, pin order, clock tree and cell
placement as release 1.1, which the frozen check of its sign-off confirms. Only the lanes'
compare logic differs: 604 cells beside the lanes replace 412. Its views are in
``build/pseq-eco1/views`` and come from run E2. The figures below hold for both releases except
these, which are release 1.2's: setup +7.3 ps at SS, hold +3.7 ps at FF, port registers within
16.6 ps of the mean at SS, power 42.59 mW, drop 2.44% on VDD and 1.79% on VSS. Its view check
read 1,082 of 1,082 pins, the Liberty within 4.4 ps of the flat timing at SS and at FF, and a worst
port slack in the top of 63.3 ps at SS and 27.9 ps at FF (hold of ``ring_in_data[14]``). Both
releases read the same ``ID``, so keep track of which release each instance's views come from.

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

Outline and pins
----------------

Coordinates are in um from the lower left corner of an unflipped instance. Every signal pin is a
0.024 x 0.084 um shape at the edge, and the pins of a group sit 0.096 um apart. Bits run from the
lowest index at the south or west end. A lane's 24 ``ddc_sample`` bits are followed by its
``ddc_strobe`` bit, and a channel's pins run ``duc_sample``, ``duc_phase``, ``duc_amp``, then
``duc_valid``.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - edge
     - layer
     - pins
     - ports and places
   * - west
     - M4
     - 200
     - ``ddc_sample`` and ``ddc_strobe``, 25 pins a lane, each lane in its own eighth of the
       edge with lane 0 at the north end (table below). The pins of lanes 2, 3, 6 and 7 are in
       place but read by nothing
   * - east
     - M4
     - 808
     - ``duc_sample``, ``duc_phase``, ``duc_amp`` and ``duc_valid``, 101 pins a channel, each
       channel in its own eighth with channel 0 at the north end
   * - north
     - M5
     - 17
     - ``nbr_result_in`` at x = 79.452 to 80.124, ``nbr_result_out`` at 80.220 to 80.892,
       ``nbr_timer_sync`` at 80.988
   * - south
     - M5
     - 55
     - ``ring_clk`` at x = 75.036, ``ring_rst_n`` at 75.132, ``ring_in_data`` at 75.228 to
       76.668, ``ring_in_valid`` at 76.764, ``ring_out_data`` at 76.860 to 78.300,
       ``ring_out_valid`` at 78.396, ``core_clk`` at 81.948, ``core_rst_n`` at 82.044,
       ``scan_en`` at 82.140. ``scan_in[k]`` and ``scan_out[k]`` are a pair 0.096 apart
       starting at x = 20.316, 40.668, 61.116, 81.468, 81.756, 102.204, 122.652 and 143.100
       for k = 0 to 7

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - lane or channel
     - west, ``ddc`` pins of the lane (y)
     - east, ``duc`` pins of the channel (y)
   * - 0
     - 190.044 to 192.348
     - 189.948 to 199.548
   * - 1
     - 163.548 to 165.852
     - 162.876 to 172.476
   * - 2
     - 160.476 to 162.780
     - 135.708 to 145.308
   * - 3
     - 133.308 to 135.612
     - 108.540 to 118.140
   * - 4
     - 106.236 to 108.540
     - 81.468 to 91.068
   * - 5
     - 79.068 to 81.372
     - 54.300 to 63.900
   * - 6
     - 51.900 to 54.204
     - 27.228 to 36.828
   * - 7
     - 24.828 to 27.132
     - 0.732 to 10.332

The LEF blocks M1 to M9 over the whole outline, so no chip wire can cross an instance. Route
between the instances and connect the supplies to the M9 straps (see Power).

Clocks
------

``core_clk`` is the converter clock divided by eight, 889 ps, and the block has no divider of its
own, so you deliver the divided clock to the pin. ``ring_clk`` is 5.0 ns and asynchronous to
``core_clk``. Each clock pin drives a buffer right inside the edge, which starts the block's own
tree.

The port budgets count from the mean clock arrival at the block's registers, so balance the
chip's tree so that the registers that exchange data with an instance see the clock at that
instance's ``core_clk`` pin plus its mean arrival. The port registers lie within the skew below
of that mean. The latest register, an insertion delay that no port register sees, is given for
the chip's skew budget. The figures are run 24's, from ``make clock_check`` with the sign-off
command's extraction. The port registers stand within the specification's 30 ps at every
corner.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - corner
     - ``core_clk`` mean arrival (ps)
     - latest register (ps)
     - port registers from the mean (ps)
     - ``ring_clk`` mean arrival (ps)
     - latest register (ps)
     - port registers from the mean (ps)
   * - SS
     - 303.0
     - 354.6
     - 16.7
     - 192.0
     - 203.8
     - 8.1
   * - TT
     - 236.7
     - 272.5
     - 12.6
     - 148.8
     - 161.1
     - 7.4
   * - FF
     - 200.3
     - 227.7
     - 11.2
     - 124.6
     - 137.4
     - 7.0

The Liberty views also carry the clock latency as ``min_clock_tree_path`` and
``max_clock_tree_path`` of ``core_clk`` (run 24: 252.5 and 353.0 ps at SS, 169.6 and 227.2 ps at
FF, rising edge). These are the earliest and latest registers with their spread. A tool that
balances to ``max_clock_tree_path`` clocks your registers about 50 ps (SS) later than the mean,
which takes that much from the setup budget of every input, so give it the mean arrival instead.

Resets
------

Both resets are active low and asynchronous at the pin. Each passes a two-flop synchronizer in
its own clock and then acts synchronously, so its clock must run while it is asserted and when
it is released.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - pin
     - assertion
     - release
   * - ``core_rst_n``
     - Behind its synchronizer each unit takes the reset from a register of its own. Keep the
       pin low and ``core_clk`` running for at least four edges. The core is in reset from the
       third edge after the one that samples the pin low.
     - With edge E the first edge that samples the pin high, the core is in reset through
       E + 2, and inputs present in cycle E + 2 are the first that it takes.
   * - ``ring_rst_n``
     - Keep the pin low and ``ring_clk`` running for at least three edges. The ring node is in
       reset from the second edge after the one that samples the pin low.
     - With edge E the first ``ring_clk`` edge that samples the pin high, the node is in reset
       through E + 1 and takes a header sampled at E + 2 or later.

Either reset can be asserted alone. While the core is in reset, its outputs ``duc_*`` and
``nbr_result_out`` are 0 and its inputs are ignored. Its ring node goes on forwarding packets for
the other instances and answers every request addressed to this instance with an error
response. A request that reaches ``ring_in_data`` within 6 ``ring_clk`` cycles after
``core_rst_n`` rises may still be refused. You can therefore reset the core of one instance while
the ring serves the others.

While the ring node is in reset, ``ring_out_valid`` is 0 and the node ignores ``ring_in_valid``.
Every packet that passes through it is lost, and no response is sent, so a ring reset of one
instance cuts the ring for every instance behind it. The core is not affected. Its queues
release, its pulses play and its windows integrate as before. An access that the core has not
finished is dropped, except a posted store write that was already answered, which is still
written. An access that the core has finished stays done even when its response is lost, so a
request without a response may have been executed. Before you repeat a request that is not
idempotent, such as a push, read the register, or ``CH_STATUS`` (queue count) for a push, to find
out whether it was done. "PSEQ interface", section Clocks and resets, gives every case.

Connections between instances
-----------------------------

Result bits
~~~~~~~~~~~

Route only the live bits of ``nbr_result_out`` to other instances' ``nbr_result_in`` and to the
correction decoder. A constant bit looks like a valid result of 0 to a receiving router, because
a remote source is always fresh, so a conditional pair on it would play its first candidate every
time without a flag. The receiving instance cannot detect such a wiring fault.

The sender's lane result register drives ``nbr_result_out`` and the receiver's router register
takes ``nbr_result_in``, with no register between them. The budgets give each direction 480 ps
outside the block, but between two instances the outside of one is the inside of the other. With
both ``core_clk`` pins on the same edge, the flat timing of run 12 at sign-off conditions left 127 ps at
SS for the wire and its repeaters. The latest live ``nbr_result_out`` bit leaves 654.3 ps after
the clock pin at the budgets' 10 fF load, and ``nbr_result_in[7]``, the most demanding bit, needs
its data 80.2 ps before the next edge, after the 27 ps of setup uncertainty. In run 12 that bit missed its own 480 ps budget by 22.8 ps; in
runs 18, 19 and 24 setup is met at every port, and this margin was not measured again. Take the skew between the two pins from the 127 ps.
Hold asks nothing of the wire.

Timer sync
~~~~~~~~~~

Drive ``nbr_timer_sync`` of every instance from one source, with equal delay, as a one-cycle
pulse. Each instance loads its timer from ``TIMER_PRESET`` in the cycle after the pulse. Write
the same preset to every instance before the pulse, so that all instances count the same time.

Register ring
~~~~~~~~~~~~~

Chain ``ring_out_data`` and ``ring_out_valid`` of one instance to ``ring_in_data`` and
``ring_in_valid`` of the next, and close the ring at the host. The hop count in bits [15:12] of a
request's header selects the instance: 0 is the first instance after the host, 1 the second, and
so on, so eight instances take hop counts 0 to 7. Each instance takes a request with hop count 0
and forwards any other with the count less 1. Responses carry hop count 0 and pass unchanged to
the host. Each instance adds two ``ring_clk`` cycles to a packet's trip while its forwarding
buffer is empty. The ring ports have 2.0 ns of the 5.0 ns ``ring_clk`` cycle outside the block,
and between two instances the flat timing leaves more than 4.5 ns at SS for the wire.

Test
----

The block has eight scan chains from ``scan_in[k]`` to ``scan_out[k]``. The kit's scan flop has
only an inverted output, so a chain with an odd number of flops returns its pattern inverted.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chain
     - flops
     - at ``scan_out``
   * - 0, 1, 4, 6
     - 1,357
     - inverted
   * - 2, 5, 7
     - 1,358
     - true
   * - 3
     - 1,357
     - inverted. It holds the ``ring_clk`` flops, which pass on to ``core_clk`` flops through
       a lockup latch

Hold ``scan_en`` at 0 in functional mode. At 1 it selects the scan input of every flop and opens
every clock gate. In shift mode both clocks run at 100 MHz from one tester source, and every
port has 2.0 ns of the 10 ns period outside the block each way. The resets may stay asserted
during shift, since they act through the flops' data inputs.

Power
-----

``VDD`` is on three M9 straps at x = 35.28, 85.28 and 135.28 and ``VSS`` on four at x = 10.28,
60.28, 110.28 and 160.28, each 1.6 um wide and running from y = 1.071 to 216.009. The block's
drop analysis assumes bumps on a 50 um array for each rail, each over its rail's strap, with VSS
25 um from VDD both ways. In block coordinates the VDD bumps sit at x = 36.08, 86.08 and 136.08
and y = 36.08, 86.08, 136.08 and 186.08, and the VSS bumps at x = 11.08, 61.08, 111.08 and
161.08 and y = 11.08, 61.08, 111.08, 161.08 and 211.08. Each bump is taken as a 16 um pad that
feeds its strap at five points 4 um apart. Place each instance so that your bumps land on these
points, or the drop below does not hold.

The block's static drop on the workload at TT (0.70 V), with the bump points as ideal supplies,
in run 24's sign-off:

.. list-table::
   :header-rows: 1
   :widths: 16 20 24 40

   * - rail
     - block's drop
     - left for the chip's grid
     - worst point in the block
   * - ``VDD``
     - 2.43% (17.0 mV)
     - 0.57% (4.0 mV)
     - x = 11.4, y = 96.9, in the lanes west of the first VDD strap, which feeds that strip
       from one side only
   * - ``VSS``
     - 1.79% (12.5 mV)
     - 1.21% (8.5 mV)
     - x = 11.2, y = 131.8

The limit is 3% per rail for the block and the chip together, because the two drops add. The
chip's drop from its supply to the bump points must therefore stay within the share left above.

On the workload window at TT the block draws 42.55 mW in run 24, of which the eight SRAMs take
25.6 mW. Eight instances at this activity draw about 340 mW. The SRAM power comes
from their typical-only views, and the activity from a simulation without cell delays, which
leaves out glitch power, so these figures and the drop are estimates.

Views
-----

``make views`` writes the views from the final database (run 24: its ECO, then fill).

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - view
     - file
     - source
   * - GDS
     - ``build/pseq/final/pseq.gds``
     - ``make finish``, the kit's cell layouts merged into the routed DEF. The SRAMs have no
       layout in the kit and stay empty cells
   * - LEF
     - ``build/pseq/views/pseq.lef``
     - the final database in the slow session, pins as routed
   * - Liberty
     - ``pseq_ss.lib``, ``pseq_ff.lib``
     - the final database with OpenROAD's extraction, in one session for each corner. The slow
       view uses the kit's SS cells (0.63 V, 100 C) and the fast one its FF cells (0.77 V, 0 C),
       and both use the SRAMs' typical views
   * - netlist
     - ``pseq.v``, ``pseq_pg.v``
     - the final database in the slow session. ``pseq.v`` leaves out tap, fill and decap
       cells, and ``pseq_pg.v`` keeps them with the supplies for LVS
   * - SPEF
     - ``pseq_ss.spef``, ``pseq_ff.spef``
     - OpenROAD's extraction of the final database. The kit has one set of extraction rules, so
       the two files are the same
   * - SDC
     - ``pseq_func.sdc``, ``pseq_shift.sdc``
     - the timer's copy of each mode's constraints on the final database with the slow SPEF,
       with every port bit and reference pin resolved, so they read without the sign-off tool's
       SDC procedures

The Liberty views model each input by a setup and a hold value at the clock pin and each output
by a clock to output over its load, with ideal edges at the pins and no driver or load of the
budgets. They carry no OCV derate, because OpenSTA sets the derates aside while it writes the
model, and an output has one clock to output for each edge, its latest. ``make views_check``
reads the LEF, each Liberty view in its own session and the functional SDC view in a top that
instantiates the block (``tests/cases/pseq_chip.v``), times every port against the budgets, and
compares each figure with the flat timing of the routed database on the sign-off command's
SPEF. On run 24's views it reads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SS
     - FF
   * - LEF pins against the routed database
     - 1,082 of 1,082 match to the nm
     - same view
   * - Liberty against the flat timing without derates, 970 ports
     - within 4.4 ps
     - within 2.0 ps
   * - Liberty optimism against sign-off (5% OCV), setup side
     - up to 34.9 ps
     - up to 20.3 ps
   * - Liberty optimism against sign-off, hold side
     - up to 52.9 ps
     - up to 30.2 ps
   * - worst port slack in the top against the budgets
     - 62.4 ps (hold of ``nbr_result_in[7]``)
     - 26.2 ps (hold of ``nbr_result_in[7]``)
   * - worst port slack in the flat timing with derates
     - 42.2 ps (hold of ``nbr_result_in[7]``)
     - 13.7 ps (hold of ``nbr_result_in[7]``)

The largest optimism is on the outputs, whose earliest clock to output lies before the Liberty's
single value even without derates (24.7 ps at SS). Use the Liberty views to place and optimize
the chip, and time the chip's paths to the instances for sign-off with ``pseq.v``, the SPEF of
the corner and ``pseq_func.sdc``, or add the margins above to them. The Liberty also lists
``VDD`` and ``VSS`` as plain input pins. The SDC view holds two multicycle paths inside the
block (the register bus's two-cycle reads), which a chip-side top reading the Liberty view does
not need.

