PSEQ specification
==================

PSEQ is the measurement-conditioned pulse sequencer of one eight-qubit slice of the
superconducting-qubit controller. The chip carries eight instances for 64 qubits. Each instance
integrates and thresholds up to eight readout streams (four in this build), routes the result
bits to eight drive channels, and plays timed pulses whose envelope, phase and amplitude go to
the upconverter. It keeps the readout and feedback scheme of "RISC-Q: A Generator for Real-Time
Quantum Control System-on-Chips Compatible with RISC-V", section Qubit Controller. Each readout
is integrated against a weight and thresholded, commands wait in timed queues against a shared
timer, and both candidates of a conditional pulse are loaded ahead so that the result selects
one without a branch.

The block is hardened flat on ASAP7 at 1.125 GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C),
with eight SRAM macros. The requirements estimate about 50,000 placed cells, and the 4-lane
synthesis gave 66,141 cells before placement (see Size and outline). The ports, registers,
command words and timing rules are specified in "PSEQ interface".

Data flow
---------

Samples from the down-converter enter at the west edge, one 12-bit complex sample per built
lane every two cycles. The readout lanes multiply each sample by its weight and accumulate the
real part. At the end of a window each lane compares its sum with its threshold and sets its
result bit.
The result router passes any lane's bit, or any of eight bits from other instances, to any
drive channel. The eight channels release commands from their queues against the 48-bit timer.
A released pulse reads its envelope from the envelope stores and leaves at the east edge with its
phase and amplitude. The frame register file and its three execution units sit between the
queues and the envelope channels. The register ring at the south edge loads the queues, stores,
frames and thresholds, and reads the results.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - unit
     - count
     - function and pipeline
   * - ``ro_lane``
     - 4 (``NUM_LANES``)
     - Registers its sample at the west edge. One 12 x 16 signed multiplier, in two stages, forms
       sI x wI and one cycle later sQ x wQ. The 40-bit accumulator adds the first product and
       subtracts the second. At the window end it compares the sum with the threshold, latches
       the sum and the result, and updates its fresh flag and window tag. The result register
       drives ``nbr_result_out``
   * - ``ro_window``
     - 2
     - Accepts acquires for its feedline, counts the samples of a window on the strobe of the
       lowest built lane in the mask, reads one weight word per sample from its store one
       sample ahead, and marks the last sample. Records the strobe phase and missed strobes
   * - ``res_router``
     - 1
     - A 16-to-1 select per channel into one register stage, which also takes ``nbr_result_in``
       at the north pins
   * - ``seq_timer``
     - 1
     - The 48-bit timer, its preset, the run bit and the sync rule
   * - ``seq_channel``
     - 8
     - Queue pointers, two head registers with their prepared candidates (offset, frequency
       and product), the release rule, the waits and the status bits. The product is kept equal
       to frequency x (now + 5) by adding the frequency in each cycle that a candidate waits.
       Release then only adds offset and product
   * - ``seq_fetch``
     - 2
     - Round robin among four channels and the ring over one command table, one 64-bit access a
       cycle, filling the head registers ahead of release
   * - ``frame_rf``
     - 1
     - 16 entries of 24-bit offset and 24-bit frequency in flops. Four read ports (two
       pulse-issue units, phase update, ring) and two write ports (phase update, ring)
   * - ``pulse_issue``
     - 2
     - One for channels 0 to 3 and one for 4 to 7. Round robin over the candidates that need
       preparing, one a cycle. Reads the frame, multiplies frequency by the output time in a
       pipelined 24 x 24 multiplier that keeps the low 24 bits, and loads product, frequency and
       offset beside the candidate. Frame writes are applied to entries in its pipeline as well
   * - ``phase_update``
     - 1
     - A queue of released frame updates with two places for each channel, executed one a cycle
       in release order and channel order within a cycle. Reads the entry, adds the step and
       writes it back in one cycle, and sends each write to the waiting candidates
   * - ``env_channel``
     - 8
     - Start register one edge after release, store read at edge 10 or 11 by its slot, a 128-bit
       hold register for an early word and a 64-bit one for the second half of the word, and the
       101 east output registers
   * - ``ring_node``
     - 1
     - In ``ring_clk``. Forwards packets, takes requests by hop count, inserts responses, and
       opens one request at a time to the core through a four-phase handshake
   * - ``ring_bridge``
     - 1
     - The core half of the handshake. Holds the access stable and aborts it on a ring reset
   * - ``reg_bus``
     - 1
     - Decodes ring accesses to the registers and stores, with the one-word holding registers
       for posted store writes

The wrappers ``sram_256x128``, ``sram_256x64``, ``clock_gate`` and ``sync_2ff`` hold the macros,
the PDK clock-gate cell and the synchronizers, and ``rst_copy`` holds the copy of the core reset
for one unit. All other modules are plain logic.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - instance
     - macro
     - use
   * - ``u_env_store0`` to ``3``
     - fakeram_256x128
     - Envelopes of channels 2j and 2j + 1, which read in alternate cycles of a free-running
       slot toggle. The ring uses the slot of a channel that does not play
   * - ``u_wgt_store0``, ``1``
     - fakeram_256x128
     - Weights of feedline 0 (lanes 0 to 3) and feedline 1 (lanes 4 to 7), four lanes per word,
       and each built lane reads only its part of the word. The window reads at most one cycle in
       two, and the ring uses the others
   * - ``u_cmd_table0``, ``1``
     - fakeram_256x64
     - Queues of channels 0 to 3 and 4 to 7, 64 words a channel

The PDK simulation model of these macros ORs a write into the old word and starts unknown. The
testbench and sign-off therefore use a behavioural model written for the project, with the pins
of the macro, which overwrites the addressed word and reads the old word during a write. The PDK
views of these macros are typical-only, and all timing and power figures that rest on them are
estimates.

Clocks, resets and modes
------------------------

``core_clk`` runs at 889 ps and drives everything but the ring node. ``ring_clk`` runs at 5.0 ns,
asynchronous to it. The ring crossing uses a four-phase handshake with two-flop synchronizers on the
request and the acknowledge, and the address and data are held stable while the request is open.
``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pin. Each passes through a
two-flop synchronizer in the clock of its domain and acts as a synchronous reset. Behind the core
reset synchronizer, each unit takes the reset from a local register (``rst_copy``) one core cycle
later, so that no reset net spans the core and all units leave reset together. No flop in the design
has an asynchronous reset or set. What a reset of each domain alone does is given in "PSEQ
interface", section Clocks and resets.

The modes are ``func`` and ``shift``. In ``shift`` both clocks come from the tester at 100 MHz and
``scan_en`` is 1. In ``func`` ``scan_en`` is held at 0 by case analysis.

Registers with an enable that are wider than about eight bits are clocked through
``clock_gate``, whose test enable is ``scan_en``. A gated register that must see a reset has the
reset in its gate's enable.

Timing budgets
--------------

The budgets count from the mean clock arrival at the registers. Setup uncertainty is 27 ps and
hold uncertainty 8 ps. Derates are 5% early and late on cells and nets, and 10% on the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - path
     - budget
     - placement
   * - ``ddc_*`` to the first register
     - 889 - 27 - 445 = 417 ps
     - input registers within about 10 um of the west pins
   * - register to ``duc_*``
     - 889 - 27 - 400 = 462 ps
     - 808 output registers along the east edge
   * - ``nbr_*``, each way
     - 889 - 27 - 480 = 382 ps
     - registers at the north pins
   * - ``ring_*``, each way
     - 5000 - 27 - 2000 = 2973 ps
     - ring node at the south edge
   * - frame read, add and write back
     - one cycle
     - about 740 ps at SS by the Liberty delays, in the fenced region
   * - SRAM clock to output (218 ps plus 10%) to the east registers
     - one cycle
     - crosses the east store column on M6
   * - SRAM inputs
     - 50 ps of hold at each corner
     - about five hold buffers per input, beside the pins
   * - register-bus read selects and ``acc_addr`` to the ring bridge's data register
     - two cycles
     - A multicycle path. The formal read hold proof shows that both registers are stable in the
       cycle before the data is taken

Hold is met at SS and at FF. The clock tree is balanced over all four edges, and the port
registers sit within 30 ps of the mean clock arrival. The ring crossing and the reset inputs are
bounded by ``set_max_delay`` with the clock latency ignored, and their hold checks are cut. The
constraints give the reason for each.

The functional constraints contain one multicycle path. The register bus loads its decoded
address (``index``, the ``hit_*`` flags and the one-hot store and table read selects) in the cycle
after ``acc_valid``, and the ring bridge loads ``acc_addr`` with ``acc_valid``. The first
``acc_done`` of a read comes two cycles after the decode and three after ``acc_addr``, and the data
register takes the read data only in a cycle of ``acc_done``. The paths from those registers to the
data register therefore get two cycles for setup, and hold keeps its one-cycle edge. The formal read
hold proof (``tb/formal/read_hold.sby``, run by ``make formal``) proves, with all other inputs
free, that neither register changes at the edge before a cycle in which the data is taken. It
assumes that the two units leave reset in the same cycle, as the reset copies of the block
ensure. With separate resets the proof fails. Paths from the data sources themselves (the timer,
the lane sums and the store outputs) keep one cycle.

Size and outline
----------------

The eight macros cover 6 x 16.72 x 84 + 2 x 16.72 x 42 = 9,831 um2.

The plan estimated the block at 50,000 cells, with a lane worth about 1,100 to 1,500 cells. The
first ASAP7 synthesis at 8 lanes (run 1, SS corner, ORFS synthesis with the flow's settings)
gave 78,085 cells. Each ``ro_lane`` came to 3,222 cells. The eight lanes took 25,776 cells and
the rest of the block about 52,300.

The cell count grows after synthesis by repair, clock-tree and hold buffers. The allowance for
that growth is 7,000 cells, which are five hold buffers for each of the 976 SRAM inputs and about
2,200 buffers for the flops. ``NUM_LANES`` was set to the value from 4 to 8 whose synthesized
count plus the allowance comes nearest to 50,000 placed cells, which is 4. The table compares run 1
with the 4-lane synthesis of run 2 (ORFS at SS, RTL with the first timing fixes).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``NUM_LANES``
     - synthesized cells
     - placed cells with the allowance
   * - 8 (run 1)
     - 78,085
     - about 85,000
   * - 4 (run 2)
     - 66,141
     - about 73,000

In run 2 each ``ro_lane`` came to 3,003 cells, and the netlist held 10,671 flops and 8,460 um2 of
cells, excluding macros. The block stays about 23,000 cells above the estimate, because the rest of
the block alone is about 54,100 cells.

``NUM_LANES`` is fixed at 4 with the outline at RTL freeze. The RTL structure still supports 6
and 8, but those values are not tested and would need a new outline. Odd values are not
supported. This keeps lanes on both feedlines and both weight stores in use. Each feedline builds
its lowest ``NUM_LANES``/2 lanes. The block in this build reads out four qubits, with lanes 0 and
1 on feedline 0 and lanes 4 and 5 on feedline 1. The ports and registers of the lanes that are
not built stay in place, and what they show is given in "PSEQ interface", section Built lanes.

The outline is fixed at RTL freeze and no longer follows the netlist. It is a 3:4 rectangle
(width east to west : height north to south). Its long edges are therefore east and west, as the
requirements ask. It was derived once from the floorplan of the frozen netlist (run 12), whose
standard cells (after the swap to scan flops) and macros came to 9,589.8 + 9,831.4 =
19,421.2 um2. At 56% starting utilization that asks for a core of 34,680 um2, which in a 3:4
shape rounds to whole sites (0.054 um) and rows (0.270 um) as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Sites or rows
     - um
   * - Core width
     - 2,987 sites
     - 161.298
   * - Core height
     - 796 rows
     - 214.920
   * - Pin margin, east and west
     - 20 sites
     - 1.080
   * - Pin margin, north and south
     - 4 rows
     - 1.080
   * - Die
     -
     - 163.458 x 217.080

The core covers 34,666.2 um2 and the die 35,483.5 um2, with a height over width of 1.328. These
are the specification's outline limits (die at most 35,484 um2, height over width 1.32 to
1.345). The floorplan script takes the outline as these fixed numbers and prints the starting
utilization of each netlist in it as a figure. The floorplan check holds the placed design to
the same numbers.

Fenced region
~~~~~~~~~~~~~

The frame register file, both pulse-issue units and the phase-update unit sit in one placed
region of at most 15% of the core. The flow makes the region at least half as tall as the core
and sizes it so that the cells of these units fill 45% of it, which leaves the read muxes room
for their wires. The region still follows the cells of these units inside the fixed outline. The
floorplan of run 14 gives a region of 38.1 x 107.5 um, 11.8% of the core. On the routed design,
a script checks the share of the core that the region takes and that all cells of these units
lie inside it.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - edge
     - pins
     - layers
     - arrangement
   * - west
     - 200
     - M4
     - ``ddc_sample`` and ``ddc_strobe``, with the 25 pins of each lane together. Lanes 0 to 3
       are in the north half and 4 to 7 in the south half. The pins of lanes that are not built
       keep their positions
   * - east
     - 808
     - M4
     - ``duc_*``, with the 101 pins of each channel together and channels 0 to 3 in the north
       half. The east edge of the fixed outline (217.08 um) gives an average pitch of 0.27 um,
       about five and a half M4 tracks of 0.048 um
   * - north
     - 17
     - M5
     - ``nbr_result_in``, ``nbr_result_out`` and ``nbr_timer_sync``, above the router and timer
   * - south
     - 55
     - M5
     - ``ring_*``, clocks, resets and ``scan_*``

Floorplan
---------

Because the data flows west to east, the block is arranged in three bands.

The west band holds the built lanes, those of feedline 0 (lanes 0 and 1) in the north half and
those of feedline 1 (lanes 4 and 5) in the south half, each beside its west pins. The weight
stores stand east of the lanes, ``u_wgt_store0`` in the north half and ``u_wgt_store1`` in the
south half, not mirrored, so that their pins face west toward the lanes.

The centre band holds the router and timer at the north edge under the ``nbr_`` pins, the eight
timed queues with ``u_cmd_table0`` in the north and ``u_cmd_table1`` in the south, and the ring
node and synchronizers at the south edge beside the ``ring_`` pins. The fenced region lies
between the queues and the envelope channels, with a lower cell density inside.

The east band holds the four envelope stores as two columns of two, both mirrored so that their
pins face east. ``u_env_store0`` and ``u_env_store1`` (channels 0 to 3) are the north store of
each column, and ``u_env_store2`` and ``u_env_store3`` (channels 4 to 7) the south ones. The read
control of the west column lies in the channel between the columns. The strip east of the east
column holds the read control of that column, the eight 64-bit hold registers and the 808 output
registers, in the pin order of the channels.

The macros block M1 to M4. M5 and M7 are vertical, which leaves M6 as the only horizontal signal
layer over the macros. The 256 output wires of the west column cross the east column on M6, beside
the M6 straps, which takes about 256 of the 1,090 free M6 tracks over an 84 um store. Because the
east bus is short and stays in the east strip, it does not compete with the SRAM outputs for tracks.

A script places the macros and pins by query, and the result is checked at placement and at
global route.

Clock tree
----------

One ``core_clk`` tree serves about 10,700 flops and the eight SRAM clock pins, which have no
separate tree. Each SRAM clock pin (25 fF in the model) is driven by a BUFx12 placed beside it,
fed from the parent net of the nearest register leaf, so the SRAM is clocked at the depth of that
leaf's flops and no leaf carries an SRAM pin. Clock wires use M5 and above with double spacing.
The ``ring_clk`` tree serves only the ring node at the south edge. The port registers of all four
edges are held within 30 ps of the mean arrival, and a script reports their skew and the
insertion delay.

The tree is built of BUFx12 (SLVT). Each clock pin has a BUFx12 right inside it, because the
constraints drive the pin from a BUFx2. The output registers of the envelope channels sit below
small clock gates and come out of the tree early. Each group of these early port registers
therefore gets a separate buffer ahead of its clock pins. A clock buffer whose loads all lie in
one fenced region, directly or through other such buffers, joins that region and stands in the
middle of its loads, so that the leaves of the fenced units are not legalized outside the fence.
The tree builder balances gated branches with delay buffers from its own estimate. A delay
buffer above a branch that the timer reads late is taken out when that brings the branch nearer
the mean arrival and moves no port register further from it; otherwise it stays. Hold repair uses the PDK delay cells
(HB), which the ORFS platform otherwise excludes along with all fractional-drive cells. With
BUFx2 alone, hold repair took about 11,400 hold buffers, most of them at the SRAM inputs. With
the delay cells it took about 1,900.

Power grid and IR drop
----------------------

The grid has rails on M1 and M2 and straps on M5 and M6. M8 and M9 carry power only. Signals use
M1 to M7. The drop limit is 3% of the supply on each rail. The power and drop analysis runs at
TT (0.70 V), where 3% is 21 mV. The static drop of the block, from the assumed bumps described
below, adds to the drop in the chip grid. The chip therefore gets what the block leaves of the
3%. In run 24 (release 1.1) the block dropped 2.43% on VDD and 1.79% on VSS, which leaves
0.57% and 1.21%.

The drop is computed from feed points at the chip bumps. The bumps are assumed on a 50 um array
for each rail, with VDD and VSS offset by 25 um, and each is fed over the footprint of its pad on
the M9 straps. The power density is estimated near 1.6 W/mm2 for the block and near 2.25 W/mm2
for the envelope stores, and the mesh is sized for the peak in the east band. The analysis
counts at least 3 mW for each 256 x 128 store and 2 mW for each 256 x 64 table. The PDK Liberty
model already gives a macro about 3.16 mW when its clock runs in every cycle. The sign-off
configuration therefore adds macro power only for a macro whose clock the workload stops or
slows. The run record shows the figure for each macro from the per-instance power.

Test
----

The block has full scan in eight chains, balanced within 10%. The chains invert, because the ASAP7
SDFH cell has only an inverted output. The ring-domain flops sit in one chain behind a lockup latch.
No chain ends on the first stage of a synchronizer. The clock gates take ``scan_en`` as their test
enable. Scan is stitched after placement, by location, and ``scan_out`` is tied to 0 in the RTL.

Threshold voltages
------------------

LVT and RVT cells are used freely. SLVT cells are at most 32% of the cells, and a script measures
the share.

Verification
------------

The specification and the reference model (``model/pseq_model.py``) were written before the RTL. The
model is bit-exact at the ports for the lanes, the router, the queues and the release rule, the
frame file with its units, and the envelope output. It computes the cycle of each release from its
release rules, which are cycle-exact wherever "PSEQ interface" fixes the order. It takes
``NUM_LANES`` as a setting, 4 by default, and builds the lanes that "PSEQ interface" gives for it.
You can check it by running ``python3 model/pseq_model.py --selftest``.

The self-checking top-level testbench is written from the specification, independently of the
RTL. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``workload``
     - Sustained back-to-back windows on every built lane at one sample every two cycles, pulses
       on all eight channels, conditional pairs and frame updates. It prints the two figures
       below, and its activity gives the power
   * - ``reset_core``
     - A core reset in mid-traffic with a push in flight, then an access in the first cycle that
       the node accepts after the reset
   * - ``reset_ring``
     - A ring reset while a store read waits for its slot, then a push and a read, each executed
       once with its own data
   * - ``frames``
     - Four channels of one pulse-issue unit released in one cycle on four frames with an update
       one cycle later, a burst of eight updates followed by eight pulses, a third update in a
       row from one channel behind that burst, updates inside the pulse-issue pipeline, and a
       ring retune of a frame with pulses waiting
   * - ``feedback``
     - Feedback latency on local and looped-back remote results, both strobe phases, both slot
       parities, a pair timed one cycle early, and back-to-back windows with a pair on the later
       one
   * - ``ring_atomic``
     - Sums read while windows end back to back, and the timer read across a carry out of bit 15
   * - ``stores``
     - A queue pushed past 64 entries while it runs, an envelope reloaded with another shape, a
       store slot wanted by a channel and the ring, and a refused second write
   * - ``timer``
     - A sync with commands waiting, a sync during a pulse and during a window, and the run bit
   * - ``phase_wait``
     - Pulses that wait for the previous pulse or for a result, with their phase at the actual
       start
   * - ``acquire``
     - Acquires for a busy feedline, acquires due together on one feedline, and the acquire
       masks, threshold writes and ``CH_SELECT`` writes that name lanes that are not built
   * - ``threshold``
     - ECO 1 only (the bench of its patched copy, see "PSEQ ECO 1"). Sums equal to the threshold
       and one below it, the most negative and the most positive thresholds and sums on both
       sides of zero, on every built lane in traffic and in the first windows after core
       resets, at ``nbr_result_out`` in cycles *c* + 5 and *c* + 6 and in ``LANE_SUM``

The ``workload`` run prints these two figures.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - figure
     - measured
     - limit
   * - ``FIGURE readout_cycles_per_sample``
     - cycles per integrated sample per lane over sustained back-to-back windows on all built
       lanes
     - at most 2.0
   * - ``FIGURE feedback_latency_cycles``
     - cycles from the last sample of a window to the first valid output of the selected pulse
     - at most 12 (12 by design)

Sign-off is the installed ``signoff`` command, configured in signoff/. Short scripts in the
project measure what it does not: a scan shift simulation through every chain, a four-state
Icarus simulation in which no control output is unknown after reset, the SLVT share, the share
and containment of the fenced region, utilization, and the port-register skew and insertion
delay. Because the block is flat, no timing across a hierarchy is needed.
