PSEQ interface
==============

PSEQ is the measurement-conditioned pulse sequencer of one eight-qubit slice of the controller.
It integrates and thresholds up to eight readout streams from the down-converter, routes the
result bits to eight drive channels, and plays timed pulses whose envelope, phase and amplitude
go to the upconverter. A conditional pulse has both candidates loaded ahead of time, and the
routed result selects one without a branch. Commands wait in timed queues and are released
against a timer that all instances share, in the manner of the timed queues described in
"RISC-Q: A Generator for Real-Time Quantum Control System-on-Chips Compatible with RISC-V",
section Qubit Controller.

This document specifies what you see at the ports and registers, in enough detail to verify the
block from it alone.

Conventions
-----------

Cycles are cycles of ``core_clk`` unless another clock is named. Cycle *n* is the interval
between rising edge *n* and rising edge *n* + 1. An input that is "present in cycle *n*" is
sampled at edge *n* + 1, and an output that "shows a value in cycle *n*" was loaded at edge *n*.

The timer value of a cycle, T(*n*), is the value that the timer register holds in cycle *n*.
Without a sync, T(*n* + 1) = T(*n*) + 1.

Bit ranges are written high to low. Signed values are two's complement. Phases and frequencies
are in turns modulo 2^24, and 2^24 is one full turn.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 10 56

   * - port
     - dir
     - width
     - clock
     - content
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 889 ps (1.125 GHz), the converter clock divided by eight
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 5.0 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset, active low, asynchronous at the pin
   * - ``ddc_sample``
     - in
     - 192
     - core_clk
     - Lane *k* in [24k+23:24k]. I in [11:0] and Q in [23:12] of the slice, signed 12 bit
   * - ``ddc_strobe``
     - in
     - 8
     - core_clk
     - One per lane. High in every second cycle while the down-converter runs. A sample is
       present in a cycle in which its strobe is high
   * - ``duc_sample``
     - out
     - 512
     - core_clk
     - Channel *c* in [64c+63:64c]. The earlier sample in [31:0] (I in [15:0], Q in [31:16]),
       the later sample in [63:32] (I in [47:32], Q in [63:48]), signed 16 bit
   * - ``duc_phase``
     - out
     - 192
     - core_clk
     - Channel *c* in [24c+23:24c], phase in turns modulo 2^24
   * - ``duc_amp``
     - out
     - 96
     - core_clk
     - Channel *c* in [12c+11:12c], amplitude, unsigned 12 bit
   * - ``duc_valid``
     - out
     - 8
     - core_clk
     - Bit *c* is high in each output cycle of a pulse on channel *c*
   * - ``nbr_result_in``
     - in
     - 8
     - core_clk
     - Result levels from other instances and the correction decoder
   * - ``nbr_result_out``
     - out
     - 8
     - core_clk
     - Bit *k* is the result register of lane *k*. The bits of lanes that are not built are
       constant 0 and must not be routed to another instance's router or to the correction
       decoder
   * - ``nbr_timer_sync``
     - in
     - 1
     - core_clk
     - A one-cycle pulse that loads the timer from its preset and starts the queues
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - Ring flit from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - High with each flit of a packet
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - Ring flit to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - High with each flit of a packet
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

The port timing budgets are given in "PSEQ specification", section Timing budgets.
All outputs are driven directly from registers, except the bits of ``nbr_result_out`` of lanes
that are not built, which are tied to 0. ``nbr_result_in`` is taken only by the router register,
and ``nbr_timer_sync`` by the timer and its status bits. The ``ddc_sample`` slices and
``ddc_strobe`` bits of lanes that are not built have no port register and reach no logic.

The block is built with ``NUM_LANES`` readout lanes. ``NUM_LANES`` is 4 in this build, and the
values that the RTL's structure supports are given in "PSEQ specification", section Size and
outline. The ports and the address map keep their full width for any value. Which lanes are
built, and what you see of a lane that is not, is given in Built lanes (see Readout).

Clocks and resets
-----------------

Everything runs on ``core_clk`` except the ring node, which runs on ``ring_clk``. The two clocks
are asynchronous, and ring accesses cross to the core through a request and acknowledge handshake.

Each reset pin passes through a two-flop synchronizer in the clock of its domain and acts
synchronously behind it, both when it is asserted and when it is released. Behind the core reset
synchronizer, each unit of the core takes the reset from a local register, so that all units
change state on the same edge. For the core, let edge E be the first rising edge of ``core_clk`` at
which ``core_rst_n`` is sampled high. The core is in reset through edge E + 2, and edge E + 3 is
its first edge of normal operation. Inputs present in cycle E + 2 are the first that the core
takes. After ``core_rst_n`` is sampled low, the core is in reset from the third edge that
follows. The ring node has no such register. With edge E the first rising edge of ``ring_clk``
at which ``ring_rst_n`` is sampled high, the ring node is in reset through edge E + 1, and edge
E + 2 is its first edge of normal operation. After ``ring_rst_n`` is sampled low, it is in reset
from the second edge that follows.

Reset of the core alone
~~~~~~~~~~~~~~~~~~~~~~~

While the core is in reset:

- ``duc_sample``, ``duc_phase``, ``duc_amp``, ``duc_valid`` and ``nbr_result_out`` are 0.
- ``ddc_sample``, ``ddc_strobe``, ``nbr_result_in`` and ``nbr_timer_sync`` are ignored.
- The ring node goes on forwarding packets for other nodes, and answers each request addressed
  to this instance with an error response. It opens no request to the core.
- A ring access that is open when the core reset starts is withdrawn and answered with an error
  response, unless the core completed it before the reset, in which case it gets its normal
  response.

The reset sets all registers of the address map to their reset values, empties all queues,
clears the frame file, the timer and the run bit, and drops any command, update or window in
progress. The stores keep their words, except a posted store write still waiting in its holding
register, which is lost. The stores are not initialized by any reset, so you must write the
envelopes and weights before you use them.

Each ring request gets a single response. An error response means that nothing was done. A
request whose header reaches ``ring_in_data`` within 6 ``ring_clk`` cycles after ``core_rst_n``
rises may still be refused because the node sees the core's reset through a synchronizer. A
request whose header arrives later is executed.

Reset of the ring alone
~~~~~~~~~~~~~~~~~~~~~~~

While the ring node is in reset, ``ring_out_valid`` is 0 and ``ring_in_valid`` is ignored. Packets
that pass through this node are lost, and no response is sent. The core is not affected. Its
queues release, its pulses play and its windows integrate as before.

A ring reset aborts the access that is open in the core. A read that waits for its data, a write
that waits for a store slot, a push that waits for its command table and a frame write that
waits for the phase-update unit are dropped, and nothing is written for them after the reset. A
posted store write that was already answered stays in its holding register and is written. An
access that the core has already finished stays done, but its response is lost when the node
enters reset before it has sent it. A request without a response may therefore have been
executed. Before you repeat one that is not idempotent, such as a push, read the register, or
``CH_STATUS`` (queue count) for a push, to find out whether it was done.

The node takes a header sampled at the third rising edge of ``ring_clk`` after ``ring_rst_n``
rises, or later. It waits for ``ring_in_valid`` to be low for one cycle before it takes a header,
which makes it ignore a packet cut by the reset. It opens no core request until the core half of
the crossing is idle. A request taken in the first cycle after the reset is therefore executed
exactly once, with its own data.

Register ring
-------------

The ring links the instances of the chip and its controller. A packet is a run of 16-bit flits
with ``ring_in_valid`` high in consecutive ``ring_clk`` cycles. Valid is low for at least one
cycle between packets, on ``ring_in`` and on ``ring_out``. ``ring_out_data`` is 0 in each cycle
in which ``ring_out_valid`` is low.

Packet format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - flit
     - content
   * - 0
     - Header. [15:12] hop count, [11:10] type (0 read request, 1 write request, 2 read response,
       3 write response), [9] error (responses only, 0 in requests), [8:0] tag
   * - 1
     - Address, a 16-bit word address
   * - 2 and on
     - Data, lowest 16 bits first. Four flits for a register or a command table word, eight
       flits for an envelope or weight store word

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - packet
     - flits
     - data
   * - read request
     - 2
     - none
   * - write request
     - 6 or 10
     - the value to write
   * - read response
     - 6 or 10
     - the value read
   * - write response
     - 2
     - none
   * - error response (either type)
     - 2
     - none, error bit 1

A response copies the tag and the address of its request (0 for a request without an address
flit), has hop count 0, and has the type of the request plus 2. A request whose length does not
match its type and address is answered with an error response and has no effect.

Addressing and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~

A request whose hop count is 0 is taken by this instance and is not forwarded. Any other
request is forwarded with its hop count less 1, and responses are forwarded unchanged. A
forwarded flit present on ``ring_in_data`` in ``ring_clk`` cycle *n* is on ``ring_out_data`` in
cycle *n* + 2 when nothing is buffered.

The node inserts the response of an access that it executes, or of a request with a length
error, only when ``ring_in_valid`` has been low for a cycle and its forwarding buffer is empty.
Packets that arrive while it sends are held in a 16-flit buffer and forwarded after the
response, in order. Buffered forwarding adds latency but does not reorder or drop flits.

The node keeps one access open at a time. An access is open from its header until the last
flit of its response is loaded onto ``ring_out_data``. A header on ``ring_in_data`` in the cycle
before that flit appears there, or later, is taken. A request that arrives while an access of
this instance is still open, or while the core is in reset, is refused at its header. Its error
response takes the place of the request in the forwarded stream and does not wait for an idle
ring. Responses can therefore reach the controller in a different order from their requests.

Access rules
~~~~~~~~~~~~

Each access moves a whole register or a whole store word, read or written in one core cycle.
A 40-bit sum or the 48-bit timer is never assembled from two different cycles. Reads of unused
bits return 0, and written unused bits are ignored. These accesses are answered with an error
response and change nothing:

- an address that the map does not contain
- a write to a register whose access is R alone, or a read of a write-only register (W)
- a write to a command table word
- a push to a full queue
- a second write to a store while the first one waits in its holding register
- a write to ``LANE_THRESHOLD`` of a lane that is not built
- a write to ``CH_SELECT`` whose value names a lane that is not built (the channel keeps its
  old source)

A write to a register with W1C bits clears each W1C bit that is written as 1 and leaves the
other bits as they are. An event that sets a W1C bit in the cycle of the write wins, and the bit
stays 1.

Address map
-----------

Addresses are 16-bit word addresses. A register is up to 64 bits wide. A store word is 128 bits
(envelope and weight stores) or 64 bits (command tables).

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ``ID``
     - R
     - Identifier and size
   * - 0x0001
     - ``TIMER``
     - R
     - The 48-bit timer
   * - 0x0002
     - ``TIMER_PRESET``
     - RW
     - The value that a sync loads
   * - 0x0003
     - ``STATUS``
     - R, W1C
     - Run bit, sync refusal, strobe phases, windows
   * - 0x0004
     - ``STORE_REFUSED``
     - R
     - Count of refused store writes
   * - 0x0010 + k
     - ``LANE_THRESHOLD`` k
     - RW
     - Threshold of lane *k*
   * - 0x0018 + k
     - ``LANE_SUM`` k
     - R, W1C
     - Sum, result and flags of lane *k*
   * - 0x0020 + c
     - ``CH_SELECT`` c
     - RW
     - Result source of channel *c*
   * - 0x0028 + c
     - ``CH_PUSH`` c
     - W
     - Appends a command word to queue *c*
   * - 0x0030 + c
     - ``CH_STATUS`` c
     - R, W1C
     - Queue count and flags of channel *c*
   * - 0x0040 + f
     - ``FRAME`` f
     - RW
     - Frame *f*, 16 entries
   * - 0x1000 + 256j + w
     - ``ENV_STORE`` j word w
     - RW
     - Envelope store *j* (0 to 3), 128-bit word *w*
   * - 0x1400 + 256f + w
     - ``WGT_STORE`` f word w
     - RW
     - Weight store of feedline *f* (0, 1), 128-bit word *w*
   * - 0x1600 + 256t + w
     - ``CMD_TABLE`` t word w
     - R
     - Command table *t* (0, 1), 64-bit word *w*

Register fields
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 14 46

   * - register
     - bits
     - access
     - reset
     - field
   * - ``ID``
     - [31:0]
     - R
     - 0x5053_4551
     - The characters "PSEQ"
   * - ``ID``
     - [35:32]
     - R
     - NUM_LANES
     - Number of lanes built
   * - ``TIMER``
     - [47:0]
     - R
     - 0
     - Timer, counts core cycles from reset
   * - ``TIMER_PRESET``
     - [47:0]
     - RW
     - 0
     - Loaded into the timer by an accepted sync
   * - ``STATUS``
     - [0]
     - R
     - 0
     - Run. Set by the first accepted sync, cleared only by a core reset
   * - ``STATUS``
     - [1]
     - W1C
     - 0
     - Sync ignored. Set when a sync is ignored
   * - ``STATUS``
     - [2], [3]
     - R
     - 0
     - Strobe phase of feedline 0, 1
   * - ``STATUS``
     - [4], [5]
     - R
     - 0
     - Window open on feedline 0, 1
   * - ``STORE_REFUSED``
     - [15:0]
     - R
     - 0
     - Refused second writes to a busy store, all stores together, saturating at 0xFFFF
   * - ``LANE_THRESHOLD`` k
     - [39:0]
     - RW
     - 0
     - Signed threshold
   * - ``LANE_SUM`` k
     - [39:0]
     - R
     - 0
     - Signed sum of the lane's last window
   * - ``LANE_SUM`` k
     - [40]
     - R
     - 0
     - Result of the last window, the level on ``nbr_result_out[k]``
   * - ``LANE_SUM`` k
     - [41]
     - R
     - 0
     - Fresh
   * - ``LANE_SUM`` k
     - [42]
     - W1C
     - 0
     - Missed strobe (sticky)
   * - ``CH_SELECT`` c
     - [3:0]
     - RW
     - 0
     - Result source. 0 to 7 select lane 0 to 7, 8 to 15 select ``nbr_result_in[0]`` to ``[7]``.
       A value that names a lane that is not built is refused (see Access rules)
   * - ``CH_PUSH`` c
     - [63:0]
     - W
     -
     - Command word
   * - ``CH_STATUS`` c
     - [6:0]
     - R
     - 0
     - Queue count, 0 to 64 words pushed and not yet released or discarded
   * - ``CH_STATUS`` c
     - [8]
     - W1C
     - 0
     - Late (sticky)
   * - ``CH_STATUS`` c
     - [9]
     - W1C
     - 0
     - Overflow (sticky), a push to a full queue
   * - ``CH_STATUS`` c
     - [10]
     - W1C
     - 0
     - Bad command (sticky)
   * - ``CH_STATUS`` c
     - [11]
     - R
     - 0
     - Playing
   * - ``FRAME`` f
     - [23:0]
     - RW
     - 0
     - Phase offset
   * - ``FRAME`` f
     - [47:24]
     - RW
     - 0
     - Frequency, turns a cycle

A read of ``ENV_STORE``, ``WGT_STORE`` or ``CMD_TABLE`` returns the word as it is in the store,
and a read that follows a posted write to the same store returns the new word.

Readout
-------

The lanes form two feedlines. Feedline 0 has lanes 0 to 3 with weight store 0, and feedline 1
has lanes 4 to 7 with weight store 1. Each feedline has one window control and runs one window
at a time. The lanes of a window share its sample cycles and weight addresses.

Built lanes
~~~~~~~~~~~

Each feedline builds its lowest ``NUM_LANES``/2 lanes, which on feedline *f* are lanes 4f to
4f + ``NUM_LANES``/2 - 1. Both feedlines keep lanes and both weight stores are in use for each
supported value. In this build the block reads out four qubits, on lanes 0 and 1 of feedline 0
and lanes 4 and 5 of feedline 1. Software can read ``NUM_LANES`` from ``ID`` bits [35:32].

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``NUM_LANES``
     - lanes built
   * - 4
     - 0, 1, 4, 5
   * - 6
     - 0, 1, 2, 4, 5, 6
   * - 8
     - 0 to 7

A lane that is not built is seen at the ports and registers as follows:

- Its ``ddc_sample`` slice and its ``ddc_strobe`` bit are not read.
- Its bit of ``nbr_result_out`` is constant 0 and carries no result. You must not route it to
  another instance's router or to the correction decoder. The live bits are listed in "PSEQ
  integration notes", section Build of this release.
- Its ``LANE_THRESHOLD`` and ``LANE_SUM`` registers read 0. A write to its ``LANE_THRESHOLD`` is
  refused with an error response, and a write to its ``LANE_SUM`` is ignored.
- A write to ``CH_SELECT`` that names it is refused with an error response, and the channel keeps
  its old source. No channel can route a lane that is not built.
- Its bit in an acquire mask selects nothing and sets the channel's bad command bit (see
  Windows).

Weight word layout
~~~~~~~~~~~~~~~~~~

Each word of the weight store of a feedline holds the weights of one sample for its four lanes. Lane
4f + m uses bits [32m+31:32m] of the word, with wI in [32m+15:32m] and wQ in [32m+31:32m+16],
signed 16 bit. The bits of a lane that is not built are not read.

Arithmetic
~~~~~~~~~~

For each sample of a window the lane adds sI x wI - sQ x wQ to a signed 40-bit accumulator. The
products are exact, and the accumulator starts at 0 for each window. With at most 256 samples of
at most 2^27 in magnitude the sum cannot overflow, and it is the exact real part of the sum of
sample times weight. At the window end the lane latches the sum and sets its result from a signed
40-bit compare of the sum with the threshold. The result is a level that holds until the lane's
next window ends. The compare depends on the build:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - build
     - result is 1 when
     - result is 0 when
   * - release 1.1 (frozen)
     - sum > threshold
     - sum <= threshold
   * - release 1.2 (ECO 1)
     - sum >= threshold
     - sum < threshold

Release 1.2 follows the usual convention: a threshold *t* gives 1 for every sum at or above *t*,
and a sum equal to the threshold reads 1. The two builds differ only for such a sum. With release
1.1 you get the same results by writing *t* - 1, which exists for every threshold but the most
negative one (-2^39). No window reaches that sum, since a sum is at most 34,359,214,080
(256 x 134,215,680) in magnitude, so with release 1.2 the most negative threshold gives 1 and the
most positive one (2^39 - 1) gives 0 for every window. Nothing else differs between the builds:
the result still shows in cycle *c* + 6 (see Result timing) on ``LANE_SUM`` bit 40 and
``nbr_result_out``, and the sum, fresh flag, missed strobe and latencies are the same. After a
core reset the result reads 0 until the lane's first window ends, although a threshold and a sum
of 0 would compare as 1 in release 1.2. ``ID`` reads the same in both builds, so software cannot
tell them apart from the block: the release of each hand-off is named in "PSEQ releases".

Windows
~~~~~~~

An acquire command (see Command words) names a feedline *f*, a lane mask, a length and a weight
base address. Bit *m* of the mask selects lane 4f + m. The window has N = length + 1 samples,
1 to 256.

Let A be the cycle in which the feedline accepts the acquire. The counted strobe is that of the
lowest built lane in the mask. The window's sample cycles are the first N cycles, from cycle
A + 1 on, in which the counted strobe is high. In sample cycle *i* (0 to N - 1) each built lane
in the mask takes its ``ddc_sample`` slice and weight word (base + i) mod 256. A masked lane
whose own strobe is low in a sample cycle still takes its sample and sets its missed-strobe bit.
Lanes outside the mask keep their sum, result and flags.

A feedline accepts an acquire when no window is open on it, or in the cycle after the one in which
the last sample of the open window is present, or later. A channel whose acquire is due while the
feedline is busy waits. When it meets the release rule otherwise, the acquire is accepted in the
first cycle in which the feedline can take it. Acquires that are due together for one feedline are
accepted in channel order, lowest first, one window at a time. An acquire that waits for nothing is
accepted in the cycle in which it is due.

With the next acquire waiting, windows follow back to back. The first sample of the next window
is the next strobe after the last sample of the current one, and a lane integrates one sample
every two cycles without a gap.

The window is open from cycle A through the cycle after its last sample (``STATUS`` bits 4 and
5). If the counted strobe stops, the window stays open until it has N samples.

An acquire whose mask names a lane that is not built, or names no built lane at all, sets the
channel's bad command bit when it is released. The built lanes of its mask acquire as usual.
An acquire whose mask names no built lane is accepted by the rules above and opens no window.

A lane takes at most one sample every two cycles. A counted strobe in the cycle right after a
sample cycle is not counted, and the window takes its sample at the next counted strobe.

Strobe phase
~~~~~~~~~~~~

``STATUS`` bit 2 (feedline 0) and bit 3 (feedline 1) hold bit 0 of T(*n*) for the latest sample
cycle *n* of a window on that feedline. Because the strobe is high in every second cycle, it
tells you the parity of the timer in the cycles that carry samples. With it you can compute the
cycle of each window's first and last samples, and so the cycle in which its result arrives.

Fresh flag
~~~~~~~~~~

Each lane has a fresh flag and a one-bit window tag. When a feedline accepts an acquire, each masked
lane toggles its tag and clears its fresh flag, and the window carries the new tag. At the window
end the lane always updates its sum and result, and it sets its fresh flag only when the tag of the
window equals the tag of the lane. When a window ends at the same edge at which a new acquire on the
lane is accepted, the flag is cleared. Fresh therefore means that the result of the latest accepted
acquire on that lane has arrived. With back-to-back windows, the late result of window N does not
mark window N + 1 as done.

Result timing
~~~~~~~~~~~~~

Let cycle *c* be the cycle in which the last sample of a window is present on ``ddc_sample``. The
lane's sum, result and fresh flag show their new values in cycle *c* + 6, and
``nbr_result_out[k]`` carries the new result from cycle *c* + 6.

Result router
-------------

Each channel has a routed result and a routed fresh flag, both registers. In cycle *n* they hold
the value that the channel's source had in cycle *n* - 1. For a local lane the source is the
lane's result and fresh flag. For ``nbr_result_in[i]`` the source is the pin, sampled at the
edge that ends cycle *n* - 1, and the routed fresh flag is always 1. A local result that
arrives in cycle *c* + 6 is seen by the channel in cycle *c* + 7, and a remote bit present on
``nbr_result_in`` in cycle *c* + 6 is seen in cycle *c* + 7 as well. A change of ``CH_SELECT``
takes effect in the cycle after it is written.

Timer and sync
--------------

The timer is a 48-bit count of ``core_clk`` cycles that starts at 0 after reset and counts
whether or not the queues run. When ``nbr_timer_sync`` is present in cycle *s* and the sync is
accepted, T(*s* + 1) = ``TIMER_PRESET`` and the run bit is 1 from cycle *s* + 1. No queue
releases anything before the run bit is set.

A sync is ignored when in cycle *s* any channel plays (see Envelope output) or any feedline has a
window open. ``STATUS`` bit 1 then reads 1 from cycle *s* + 2. A sync that arrives while commands
wait in the queues is accepted. From the next cycle, each waiting command is compared with the new
timer. A command whose time now lies up to 2^27 cycles behind the timer is therefore released at
once and sets the late bit. You must keep the times of queued commands within the new time base.

After an accepted sync, each pulse candidate at the head of a queue is prepared again for the
new time base. A candidate that becomes due before that is done waits and sets the late bit. No
pulse or pair is released in cycle *s* + 1.

Command words
-------------

A command word is 64 bits. All kinds have the opcode in [63:61], the time in [60:33] and the
payload in [32:0].

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - opcode
     - kind
     - payload
   * - 0
     - wait
     - None. Released at its time and does nothing
   * - 1
     - pulse
     - [3:0] frame, [15:4] amplitude, [23:16] envelope start word, [31:24] length in words
       less 1 (1 to 256 words), [32] 0
   * - 2
     - pair, first word
     - As a pulse. Played when the routed result is 0. Its time is the pair's time
   * - 3
     - pair, second word
     - As a pulse. Played when the routed result is 1. Its time field is ignored, and it must
       follow an opcode 2 word
   * - 4
     - frame update
     - [3:0] frame, [27:4] phase step, [28] conditional (executed only when the routed result
       is 1), [32:29] 0
   * - 5
     - acquire
     - [0] feedline, [4:1] lane mask, [12:5] length in samples less 1, [20:13] weight base
       address, [32:21] 0
   * - 6, 7
     - reserved
     - Released at its time as a wait, and sets the bad command bit

Bits marked 0 are ignored when the command is executed.

Queues
------

Channel *c* has a queue of 64 words in words 64(c mod 4) to 64(c mod 4) + 63 of a command table,
table 0 for channels 0 to 3 and table 1 for channels 4 to 7, used as a circular buffer. After a
core reset each queue starts at word 64(c mod 4). A write to ``CH_PUSH`` c appends one word. A push
to a full queue is refused with an error response, leaves the queue as it was, and sets the
overflow bit. A word leaves the queue when it is released or discarded. A running queue can
therefore take more than 64 pushes over its life. The queue count is the number of words pushed and
not yet released or discarded, the words ahead of release included.

Release rule
~~~~~~~~~~~~

A command with time field τ is due in every cycle *n* in which the run bit is set and

    (T(*n*)[27:0] - τ) mod 2^28 < 2^27

which compares times modulo 2^28 over a horizon of 2^27 cycles (119 ms). A command is released
in the first cycle in which it is due and nothing makes it wait. Each channel releases its
commands in queue order, at most one a cycle, and a pair counts as one command. A command that
waits for nothing and was in place in time is released in the cycle in which T(*n*)[27:0] = τ.

The late bit of the channel is set when a command is released in a cycle in which T(*n*)[27:0]
is not its time field, that is, when it waited or was pushed after its time. A due command
waits for any of the following:

- a pulse or pair whose channel still plays its previous pulse (see Envelope output)
- a pair or conditional frame update routed to a local lane whose routed fresh flag is 0
- a pulse whose frame, or a pair either of whose frames, has an update that was released in an
  earlier cycle and is not yet written (see Frame file)
- a pulse or pair whose candidate is not yet prepared (see Phase)
- a frame update that would be queued while two earlier updates of its channel wait in the
  phase-update unit (see Frame updates)
- an acquire for a busy feedline
- an opcode 2 word until the word behind it is in the head
- a command that is not yet in the channel's head

The head holds the next two words of the queue. A word enters it when the word two ahead of it
has left, through the command table's fetch, which serves the table's four channels and the ring
in turn. A command released in cycle R therefore lets the word two behind it be released in
R + 3 at the earliest, and later when the fetch serves others first. This wait applies to all
kinds of command, including frame updates and acquires. A pulse or pair word in the head is then
prepared by its pulse-issue unit (see Phase), which serves its four channels in turn, the front
candidate of a channel first, and takes four cycles. A pulse or pair two words behind a command
released in cycle R is therefore released in R + 7 at the earliest.

A command reaches release on time when it was pushed at least 64 cycles before its time, the command
two words ahead of it in its queue was released at least 32 cycles before its time, and no ring
write to its frame, no update of its frame and no accepted sync came in the 32 cycles before its
time. For an opcode 2 word the same holds for the word behind it, whose command two words ahead is
the command right ahead of the opcode 2 word. A command that meets this rule except that it waits
for the previous pulse, its fresh flag or a busy feedline is released in the first cycle in which
that wait is over, unless a ring write to its frame came in the 11 cycles before or an accepted
sync in the 12 cycles before.

A command outside this rule keeps its order in the queue and is released no earlier than the list
above gives. It is released at most 22 cycles after the latest of the first cycle in which it is
due, its push, the release of the command ahead of it, the last ring write to its frame, the last
accepted sync and the end of each wait in the list other than those for the head and for a
candidate. The bound has two parts of 11 cycles:

- A word enters the head at most 11 cycles after the later of its push and the release of the
  command two words ahead. Its fetch request starts in the next cycle. The fetch serves every
  other requester at most once between two grants of a channel, so the request is granted within
  8 cycles, the fetch of the word ahead of it included, and the word is in the head two cycles
  after its grant.
- A candidate is prepared at most 11 cycles after the latest of the cycle in which its word
  enters the head, the cycle after the last ring write to its frame and the second cycle after the
  last accepted sync. The pulse-issue unit can serve the other three channels, the channel's front
  candidate and the other three channels again before it, and then takes four cycles.

Pairs
~~~~~

A pair is an opcode 2 word followed by an opcode 3 word. It is released as one command at the
time of its first word, and the routed result in the release cycle selects the word that plays.
The first word plays when the result is 0 and the second when it is 1. The other word is
discarded. Both
candidates are prepared before the pair is due, so the choice adds no delay.

When an opcode 2 word is followed by a word of another kind, it is released as a pair with no
second word, once that word is in the head. It plays the first word when the result is 0, and plays
nothing and sets the bad command bit when the result is 1. An opcode 3 word that does not follow an
opcode 2 word is discarded as soon as it reaches the head of its queue, and sets the bad command
bit.

Frame file
----------

The frame file holds 16 entries, each a 24-bit phase offset and a 24-bit frequency in turns a
cycle. The frame update commands and the ring change them.

Frame updates
~~~~~~~~~~~~~

A frame update released in cycle R reads the routed result of cycle R. An unconditional
update, or a conditional one with the result 1, is queued in the phase-update unit. A
conditional update with the result 0 is dropped and not queued. The unit executes one update a
cycle. Updates released in one cycle are executed in channel order, lowest first, after all
updates released earlier. An update released in cycle R executes no earlier than
cycle R + 1. The update executed in cycle *x* sets

    offset = (offset + phase step) mod 2^24

and the new offset holds from cycle *x* + 1. Back-to-back updates of one frame therefore each see
the one before. An update is pending from the cycle after its release through the cycle in which it
executes.

An update that would be queued waits in each cycle *y* in which two earlier updates of its
channel execute after cycle *y* + 1. As a result, the unit holds at most two updates of a
channel beyond the next cycle.

A ring write to a ``FRAME`` entry replaces the offset and the frequency together, in a cycle in
which the phase-update unit writes nothing. Updates that execute after it add to the written
offset. A ring write and an update of one frame are never applied in the same cycle.

Several requests on one frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - Updates released in one cycle by several channels
     - Executed one a cycle in channel order, lowest first
   * - A pulse released in cycle R, an update of its frame released in the same cycle
     - The pulse does not see the update
   * - A pulse due while an update of its frame is pending
     - The pulse waits until the update is written, sets the late bit and sees it
   * - An update and a ring write to one frame
     - Written in different cycles, in the order in which they reach the file
   * - A ring write to a frame that waiting pulses use
     - Each waiting pulse on the frame is prepared again from the whole new entry. A pulse
       uses either the old entry or the new one, not a mix of the two. A pulse released after the
       write's response uses the new entry
   * - Pulses released together on the four channels of one pulse-issue unit
     - Each pulse starts in its first output cycle with its own phase. No pulse is delayed by
       another, because each was prepared while it waited

Channels 0 to 3 share one pulse-issue unit and channels 4 to 7 the other. The units prepare
candidates ahead of release and are not seen at the ports, except through the late bit when a
candidate is not prepared in time.

Phase
~~~~~

Let R be the cycle in which a pulse is released. Its first output cycle is R + 5, and its phase is

    phase = (offset + frequency x T(R + 5)) mod 2^24

with offset and frequency the frame entry in cycle R, after all updates of the frame that were
released before cycle R. T(R + 5) is the timer value of the actual first output cycle. A pulse that
waited therefore gets the phase of the cycle in which it starts. Only the low 24 bits of the timer
matter. A pulse released in the same cycle as an accepted sync cannot occur, because such a sync is
ignored.

Envelope output
---------------

Envelope word layout
~~~~~~~~~~~~~~~~~~~~

An envelope word holds four complex samples. Sample *s* (0 to 3) is in [32s+31:32s], with I in
[32s+15:32s] and Q in [32s+31:32s+16]. Channels 2j and 2j + 1 use envelope store *j*.

Output timing
~~~~~~~~~~~~~

A pulse released in cycle R with start word S and length L words plays in cycles R + 5 to
R + 4 + 2L. In output cycle R + 5 + *i* (*i* from 0 to 2L - 1), the channel shows word
W = (S + *i* / 2) mod 256 of its store:

- ``duc_sample`` of the channel is W[63:0] when *i* is even and W[127:64] when *i* is odd
- ``duc_phase`` is the pulse's phase and ``duc_amp`` its amplitude, constant over the pulse
- ``duc_valid`` is 1

In all other cycles, ``duc_sample``, ``duc_phase``, ``duc_amp`` and ``duc_valid`` of the channel
are 0. Because the store is read ahead, a word shows the contents that it had when it was read,
up to four cycles before it appears.

A channel plays from its release cycle R through cycle R + 4 + 2L. A pulse that is due while its
channel plays one released in cycle R with length L waits until cycle R + 2L. When it meets the
release rule otherwise (see Release rule), it is released in that cycle and starts in the cycle
after the last output cycle of the previous pulse, without a gap. Pulses of one word due back to
back do not meet it and leave gaps, because each is released 7 cycles after the pulse two ahead of
it at the earliest. They play two pulses in every 7 cycles at best. ``CH_STATUS`` bit 11
reads 1 from cycle R + 1 through R + 4 + 2L.

Feedback latency
~~~~~~~~~~~~~~~~

The feedback latency is 12 cycles, which is the specification's limit. It is counted from the
cycle in which the last sample of a window is present on ``ddc_sample`` (with its strobe) to the
cycle in which ``duc_valid`` of the selected pulse first goes high. The table counts the rising
edges, with edge 1 the one that takes the last sample. No step depends on the strobe phase, the
slot of the envelope store or another channel, and each release takes the same time to the
output.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - register loaded
   * - 1
     - West input register takes the last sample
   * - 2, 3
     - The two multiplier stages of the I product
   * - 4
     - The Q product, one cycle behind
   * - 5
     - Accumulator
   * - 6
     - Threshold compare into the lane's result register, which drives ``nbr_result_out``
   * - 7
     - Router register (also takes ``nbr_result_in``)
   * - 8
     - Release, the candidate select register of the channel
   * - 9
     - Start register of the envelope channel (address, phase, amplitude)
   * - 10 or 11
     - The envelope store takes the address, at whichever edge is the channel's slot
   * - 11
     - A 128-bit hold register takes the word when it was read at edge 10
   * - 12
     - East output registers take samples 0 and 1, phase, amplitude and valid

For the selected pulse to leave in cycle *c* + 12, the pair must be due in cycle *c* + 7, that is,
its time is T(*c*) + 7. A pair that is due earlier while the lane's fresh flag is clear waits for
cycle *c* + 7 and sets the late bit. When it meets the release rule otherwise, it still leaves in
cycle *c* + 12. A result from another instance takes the same 12 cycles, because the result
register of the sender drives ``nbr_result_out`` and the router register of the receiver takes
``nbr_result_in``.

Note that the fresh flag refers to the latest accepted acquire. When the next window of a lane
is accepted before the release of the pair, the pair waits for the result of that window. To
select on each window of back-to-back readout at the full latency, route the pair through
``nbr_result_in``, whose fresh flag is always 1, or accept the lane's next acquire no earlier than
the pair's release.

Stores and their ports
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - store
     - users
     - sharing
   * - Envelope store *j* (0 to 3)
     - channels 2j and 2j + 1, ring
     - The channels read in alternate cycles of a free-running slot toggle. A ring access takes a
       slot of a channel that does not play and waits while both play
   * - Weight store *f* (0, 1)
     - window control of feedline *f*, ring
     - The window reads in at most one cycle in two, and the ring uses the others
   * - Command table *t* (0, 1)
     - channels 4t to 4t + 3, ring pushes and reads
     - One access a cycle, round robin

A ring access never delays a pulse or a window. Store writes are posted. The ring access
completes when the word is in the store's one-word holding register, and the word is written in
the next slot that the rules above give the ring.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - A channel and the ring want one envelope store slot
     - The channel takes it. The ring waits for a slot of a channel that does not play
   * - A second write to a store while the first waits in its holding register
     - Refused with an error response and counted in ``STORE_REFUSED``. The first write is kept
   * - A read of a store while a write to it waits
     - The read waits until the write is done and returns the new word
   * - A ring write to an envelope word that a playing pulse will read
     - The order is free. Rewrite an envelope only while neither channel of its store plays
   * - A ring write to a weight word while a window of the feedline is open
     - The order is free. Rewrite weights only between windows
   * - A push to a full queue
     - Refused with an error response. The queue is unchanged and the overflow bit is set
   * - A threshold write while a window of the lane is open
     - The order is free. The compare uses either the old or the new threshold
   * - A ``CH_SELECT`` write while a pair waits
     - The order is free. The pair uses the source in effect in its release cycle
   * - Any access while the core is in reset
     - Answered with an error response, and nothing is done

Other simultaneous requests
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - A second acquire on a busy feedline
     - Waits at its queue head, sets the late bit, and is accepted in the cycle after the last
       sample of the open window is present, or later
   * - Acquires for one feedline due in one cycle
     - Accepted in channel order, lowest first, each after the previous window
   * - A sync while a pulse plays or a window is open
     - Ignored, and ``STATUS`` bit 1 is set
   * - A sync while commands wait and nothing plays
     - Accepted, and the commands are compared with the new timer
   * - Two windows back to back
     - The earlier result does not set fresh for the later window
   * - A sync and a ring read of ``TIMER``
     - The order is free. The read returns the timer of one cycle
