Release timing of late commands and of ring accesses
====================================================

Six statements of "PSEQ interface" and "PSEQ integration notes" were checked against the RTL in
``rtl/`` at commit f777844. That is release 1.1's RTL, which differs from release 1.2 only in the
lanes' threshold compare (ECO 1), and none of these statements depends on it. Four were read from
the RTL: the response lost by a ring reset after the core has finished an access
(``ring_bridge.sv``, ``ring_node.sv``), the end of an open access in the ring node
(``ring_node.sv``), the queue start after a core reset (``seq_channel.sv``) and the wait of an
opcode 2 word for the word behind it (``seq_channel.sv``). The release timing of late commands was
derived from ``seq_fetch.sv``, ``seq_channel.sv``, ``pulse_issue.sv`` and ``phase_update.sv``.
A probe run, which this record describes, then checked the release timing and the ring node's
access window in simulation.

The probe
---------

``runs/19_release_probe/run.sh`` copies the RTL and the bench into ``build/release_probe``, adds a
monitor (``monitor.svh``) and one more bench run, ``storm`` (``probe_tests.svh``), builds with
Verilator and runs the storm under six names (six seeds) and six of the bench's own runs, in about
45 s at three runs at a time. The monitor numbers each channel's words in push order and checks, in
every run:

- the cycle in which a word enters the head against the later of its push and the release of the
  command two words ahead (bound 11)
- the cycle in which its candidate is prepared against the later of its head entry and the cycle
  after the last ring write to its frame or sync (bound 11)
- the cycle in which a released word was ready in the head, against the latest of its push, the
  release of the command ahead and that write or sync (bound 22)
- the offset and frequency product of each played pulse against the frame file in its release
  cycle and the timer of its first output cycle
- that no update of the played frame, released before the release cycle, still waits
- every frame offset in every cycle against a reference that executes updates one a cycle in
  release order and applies ring writes

The script also builds ``ring_node_tb.sv`` around the ring node alone, with a core half that
answers at once. It sends a read request, finds the cycle in which the last flit of the response
is on ``ring_out_data``, and sends a second read request whose header is on ``ring_in_data`` one
cycle and two cycles before that cycle.

The storm run first pushes twenty one-word pulses due two cycles apart on channel 0, then four
times fills all eight queues with 24 to 37 words that are all due at once (updates of random
frames, pulses of one and two words, pairs and waits), with three ring writes to frames during
each burst.

Results
-------

.. code-block:: text

   == storm: BENCH FAIL 348 errors
   PROBE one-word pulses: output cycles 19761 to 19827, 67 cycles for 40 output cycles
   PROBE worst: head 9 (bound 11), prepare 6 (bound 11), ready 12 (bound 22), 0 beyond a bound
   PROBE phase inputs: 466 checked, 0 wrong
   PROBE pending updates at release: 466 checked, 0 missed
   PROBE frame offsets: 2492240 checked, 0 wrong
   == frames: BENCH PASS
   PROBE worst: head 9 (bound 11), prepare 10 (bound 11), ready 9 (bound 22), 0 beyond a bound

.. list-table::
   :header-rows: 1

   * - runs
     - worst head entry
     - worst preparation
     - worst ready
     - phase, pending and frame checks
   * - six storm runs
     - 9 to 10
     - 4 to 7
     - 11 to 12
     - 0 wrong of 457 to 508 pulses each
   * - workload, frames, phase_wait, timer, acquire, reset_core
     - 3 to 9
     - 4 to 10
     - 7 to 10
     - 0 wrong, all six BENCH PASS

The ring node took the second header one cycle before its last response flit and refused it two
cycles before, as the interface now states:

.. code-block:: text

   == ring node: last response flit in cycle 24; second header in cycle 23 answered 0806, in cycle 22 answered 0a06

The one-word pulses leave at cycles R, R + 2, R + 7, R + 9 and so on: the pulse two words behind a
release enters the head three cycles after it and is prepared four cycles later. The document's
promise of no gap held only for pulses that meet the on-time rule, and it now says so.

Each check was seen to fail. With ``PROBE_ARGS="+head_bound=8 +prepare_bound=8
+ready_bound=10"`` the frames run reported 24 delays beyond a bound. A copy whose channel ignores
pending updates (``start_ok`` without ``~blocked[front]``), with the monitor's product taken one
cycle early and its reference adding 1 to queued steps, gave 50 of 50 phase inputs wrong, 3
pending misses and 1 frame offset wrong in the phase_wait run. A ring node that also refuses a
header while ``ring_out_valid`` is high answered the header of cycle 23 with an error response
(0a06), which the script's ring check rejects.

What failed and what was not checked
------------------------------------

The bench's own verdict failed in all six storm runs (293 to 407 errors), while every probe check
passed. The bench's model learns the release cycle of a late pulse only from its first output
cycle, five cycles later, and opens the window of the next late pulse from there, so it flags
releases that the design makes 1 to 3 cycles earlier. In the same runs it expects other phases for
some late pulses, because it places the updates that it cannot see elsewhere in their allowed
range. The design's phases agree with the frame file and the update order of the specification,
so these misses are the model's. The bench is unchanged, and its runs do not include such storms.

The bounds of 11 and 22 cycles are derived worst cases. The probe reached 10, 10 and 12; it does
not show that they are reached. The ring reset statement was read from the RTL and not simulated.

How the monitor counted, against the later wording
--------------------------------------------------

Three sentences of the release rule were later corrected without a new run (the commit that
changes them says why). Read against them, the monitor above counted as follows, from
``monitor.svh``:

- It takes a sync from ``sync_accepted``, the timer's register, which is high in cycle *s* + 1 for
  a sync presented and accepted in cycle *s*. Its preparation bound therefore ran from cycle
  *s* + 2, the count that the corrected sentence gives; it did not test the earlier sentence,
  which counted from *s* + 1. No run reached 11 cycles there (worst 10), so none prepared the
  eight candidates of one pulse-issue unit again after a sync, the case that the correction
  covers.
- Its ready check measures the cycle in which a released word was ready, not its release, so the
  bound of 22 cycles was not checked against the first cycle in which a command is due.
- It does not read the late bit.
