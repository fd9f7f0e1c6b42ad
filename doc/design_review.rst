PSEQ design review
==================

The plan of PSEQ was reviewed before any design work, from the requirements and the plan alone,
by working concrete cases through it and recomputing its budgets. A second review of the plan
added six cases. All findings in the first table were confirmed against the plan and are fixed
in it. The rules that the fixes set are stated in "PSEQ interface".

.. list-table::
   :header-rows: 1
   :widths: 9 33 8 30 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Channels 0 to 3 release pulses on frames 0 to 3 in one cycle. Their shared pulse-issue
       unit reads the frames one a cycle, so the last reads frame 3 after an update released a
       cycle later, and the pulses start up to 3 cycles apart. The phase path was also missing
       from the latency count, which made feedback 13 cycles.
     - high
     - Each candidate is prepared while it waits at the head (frequency x t and the offset), and
       release only adds the two. Frame writes are passed to waiting candidates. Both paths are
       in the latency table.
     - testbench run ``frames``
   * - R2
     - Channels 0 and 4 release updates of one frame in cycle T and pulses on it in T + 1. The
       single phase-update unit writes the second update after the pulse has read the frame.
     - high
     - Updates execute one a cycle in channel order. A pulse whose frame has a pending update
       waits for it and sets the late bit.
     - testbench run ``frames``
   * - R3
     - Registers on both sides of the north pins made a result from another instance take 13
       cycles.
     - high
     - The lane result register drives ``nbr_result_out`` and the router register takes
       ``nbr_result_in``, so remote and local results take the same 12 cycles.
     - testbench run ``feedback``, ``nbr_result_out`` looped to ``nbr_result_in``
   * - R4
     - A 40-bit sum read in 16-bit parts mixes two back-to-back windows, and the timer read in
       parts mixes two values across a carry.
     - medium
     - Each ring access moves a whole register or store word in one core cycle.
     - testbench run ``ring_atomic``, sums read across window ends and the timer across a carry
       out of bit 15
   * - R5
     - The PDK memory model ORs a write into the old word and starts unknown. The 65th push to
       a queue therefore plays a mix of two commands.
     - medium
     - A behavioural model written for the project, with the pins of the macro, overwrites the
       addressed word, and sign-off uses it as the model of the macros.
     - testbench run ``stores``, a queue pushed past 64 entries while it runs and an envelope
       reloaded with another shape
   * - R6
     - A core reset during a push left the ring request open. A later packet was lost, and after
       the reset the old push landed in the empty queue and played.
     - high
     - The ring node sees the core's reset through a synchronizer, withdraws the open request and
       answers with an error response while the core is in reset.
     - testbench run ``reset_core``, with a push in flight and another in the first cycle the
       node accepts after the reset
   * - R7
     - A ring reset while a store read waited for its slot left the old read to acknowledge the
       next request, so a push was reported done and never executed.
     - high
     - The ring reset aborts the core half, and after its reset the node raises no request until
       the core half is idle.
     - testbench run ``reset_ring``, a push and a read after the reset each executed once with
       their own data
   * - R8
     - The first sample of the window comes one or two cycles after the acquire, depending on
       the strobe phase. A pair timed for one phase therefore selects on the previous result.
     - high
     - The strobe phase is readable in ``STATUS``. Each local result has a fresh flag, and a pair
       on a local lane whose flag is clear waits and sets the late bit.
     - testbench run ``feedback``, both strobe phases and a pair timed one cycle early
   * - R9
     - A sync that loads 0 while a command waits for 200,000,900 brings that command inside the
       2^27 horizon, and it is released at once. A sync also broke the envelope slot parity that
       came from timer bit 0.
     - medium
     - The queues release nothing before the first sync (run bit). A sync while a pulse plays or
       a window is open is ignored and flagged. The slot toggle runs free of the timer.
     - testbench run ``timer``, a sync with commands waiting and a sync during a pulse
   * - R10
     - The macro power added on top of the Liberty figure would have counted 47 mW of macros,
       and the east band's density leaves little margin under the 3% drop limit.
     - medium
     - Added macro power is used only for a macro whose clock the workload stops or slows. The
       grid is sized for the peak in the east band.
     - sign-off power and drop run, with each macro at least 3 or 2 mW in the per-instance power
   * - R11
     - The cell target left out about 7,100 repair, clock-tree and hold buffers, more than the
       whole range of NUM_LANES.
     - medium
     - NUM_LANES is set from the synthesized count plus a stated allowance, which the measured
       growth replaces after the first full pass.
     - first synthesis and placement counts in runs/, and the placed count after routing
   * - Second review, case 1
     - Channels 0 and 1 share an envelope store and release in one cycle. Only one of them
       has the read slot at edge 10. The samples of the other leave a cycle after its phase and
       valid, by a slot parity that differs between instances.
     - high
     - Each channel reads at edge 10 or 11, whichever is its slot. A 128-bit hold register keeps
       an early word, and the outputs load at edge 12 for each release, 12 cycles in all.
     - testbench run ``feedback``, both slot parities, latency on channels sharing a store
   * - Second review, case 2
     - Eight updates released in one cycle execute over eight cycles. A candidate whose frame is
       read inside the pulse-issue pipeline before its update is written keeps the old offset,
       and no update is pending when it is released.
     - high
     - Each update write is also applied to candidates inside the pulse-issue pipeline.
     - testbench run ``frames``
   * - Second review, case 3
     - A pulse that waits four cycles for the previous one plays with the product computed for
       its scheduled time, a quarter turn off at 1/16 turn a cycle.
     - high
     - The phase uses the timer of the actual first output cycle. The channel adds the
       frequency to the product in each cycle that the candidate waits.
     - testbench run ``phase_wait``
   * - Second review, case 4
     - With back-to-back windows the late result of window N sets the fresh flag that the
       acquire of window N + 1 cleared, so a pair meant for N + 1 selects on N.
     - high
     - Each lane toggles a window tag at every accepted acquire. A window end sets fresh only
       when its tag is the lane's current tag.
     - testbench run ``feedback``, back-to-back windows with a pair on the later one
   * - Second review, case 5
     - A ring write that retunes a frame gives a waiting pulse the new offset with the old
       frequency, a phase of neither entry.
     - medium
     - A ring write to a frame makes each waiting candidate on it be prepared again from the
       whole new entry. A candidate that is not ready when due waits.
     - testbench run ``frames``
   * - Second review, case 6
     - Two acquires for one feedline in one cycle, or one while a window is open, had no rule.
       Dropping one could hang a channel waiting for a fresh result.
     - medium
     - An acquire for a busy feedline waits at its queue head and sets the late bit. Acquires due
       together are accepted in channel order.
     - testbench run ``acquire``

Review of the lane-count change
-------------------------------

The change to four lanes (lanes 0, 1, 4 and 5 built) was reviewed in the same way. Its findings
are fixed in "PSEQ specification", "PSEQ interface" and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 9 33 8 30 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A pair routed to a lane that is not built waits forever and blocks its queue, and no
       flag is set. When the select is corrected more than 2^27 cycles later, the pair waits
       until the timer wraps around to its time again.
     - medium
     - A write to ``CH_SELECT`` that names a lane that is not built is refused with an error
       response, and the old select is kept.
     - testbench run ``acquire``, a refused ``CH_SELECT`` write that keeps the old source
   * - F2
     - The constant ``nbr_result_out`` bits of lanes that are not built look like results to
       other instances and to the correction decoder.
     - medium
     - These bits are stated to be constant 0 and must not be routed to another instance's
       router or to the decoder. The integration notes list the live bits.
     - "PSEQ integration notes", sections Build of this release and Result bits
   * - F3
     - The rule that all outputs are driven directly from registers is false for the constant
       ``nbr_result_out`` bits, and the inputs of lanes that are not built have no port
       register.
     - low
     - Both exceptions are stated beside the rule.
     - the port-register skew script at the first full pass
   * - F4
     - The size figures were extrapolated from the 8-lane synthesis.
     - low
     - The specification gives the measured 4-lane synthesis and floorplan of run 2 (66,141
       cells, a core of 160.27 x 213.57 um, a frame region of 12.5%), and the outline is
       provisional until the placed count is measured at RTL freeze.
     - "PSEQ specification", section Size and outline, and the run records
   * - F5
     - ``NUM_LANES`` of 6 or 8 would not fit the frozen outline and is not tested.
     - low
     - ``NUM_LANES`` is fixed at 4 with the outline at RTL freeze. 6 and 8 remain supported by
       the RTL structure but are not tested and would need a new outline. Odd values are not
       supported.
     - "PSEQ specification", section Size and outline, and the run records
   * - F6
     - The ``ro_window`` row of the specification counted samples on the lowest masked lane's
       strobe, which can be a lane that is not built.
     - low
     - The row names the lowest built lane in the mask, as the interface does.
     - "PSEQ specification", section Units
   * - F7
     - Threshold writes and acquire mask bits for lanes that are not built are accepted
       silently.
     - low
     - A write to ``LANE_THRESHOLD`` of a lane that is not built gets an error response, and
       reads return 0 as before. An acquire whose mask names a lane that is not built sets the
       bad command bit when it is released, and its built lanes acquire as usual. Software can
       read ``NUM_LANES`` from ``ID`` bits [35:32].
     - testbench run ``acquire``, a refused threshold write and a mask with a lane that is not
       built

The review also asked for the cost of the change to be confirmed. With four lanes in each of
the eight instances, the chip reads out 32 of its 64 qubits, half as many as planned. The four
lanes left out would take about 2,800 um2 of core (four lanes of about 390 um2 of cells in run
1, at 56%). The floorplans give nearly the same figure. The 8-lane core of run 1 (166.27 x
221.67 um) was 2,628 um2 larger than the 4-lane core of run 2, which is 7.7% of the latter,
although the RTL of run 2 also carried the first timing fixes. Because the requirements accept
4 to 8 lanes, the four lanes are kept.

Review of ECO 1: result at or above the threshold
-------------------------------------------------

ECO 1 sets a lane's result when its sum is at or above the threshold and is meant to change
nothing else. It was reviewed from the requirements, "PSEQ interface", "PSEQ specification" and
the RTL, model and testbench patches, read beside the frozen files they touch. The cases were
worked by hand with a short calculation, and nothing was simulated. A window sums to at most
256 x 134,215,680 = 34,359,214,080 in magnitude, so no sum reaches -2^39 or 2^39 - 1.

.. list-table::
   :header-rows: 1
   :widths: 9 33 8 30 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - For every reachable sum, release 1.1 with threshold t - 1 gives the result of 1.2 with t,
       and 1.1 with -2^39 already gives 1 for every window. Only a sum equal to its threshold
       differs, although section Arithmetic says that under 1.1 no threshold gives 1 for every sum.
     - low
     - Section Arithmetic and the new RTL and model comments say that only an equal sum differs,
       and that writing t - 1 gives the 1.2 result on a 1.1 part.
     - open
   * - E2
     - ``ID`` reads 0x4_5053_4551 in both builds, so software cannot tell which rule its equal
       sums get.
     - low
     - "PSEQ integration notes" name the release of each hand-off and give the t - 1 rule.
     - open
   * - E3
     - After a core reset ``LANE_SUM`` reads sum 0 and result 0 with the threshold at 0, which the
       new rule compares as 1. Under 1.1 the reset values agreed with the rule.
     - low
     - Section Arithmetic states that the result reads 0 from a core reset until the first window
       ends, and that the fresh flag tells the two apart.
     - testbench run ``threshold``, rounds 0 and 1 (0 in cycle c + 5, 1 in c + 6)
   * - E4
     - The run ``model_vectors`` replays ``tests/cases/model_vectors.hex`` of release 1.1, which
       the patches neither change nor regenerate. With an equal sum in it the run fails, and
       without one the patched model is never compared with the RTL.
     - medium
     - The ECO regenerates the vectors from the patched model, with an equal sum among them.
     - open
   * - E5
     - A compare that ignores bit 39 of both operands passes all 48 lane cases of the run. Equal
       and one-below pairs share a sign, and the low bits of -2^39 and 2^39 - 1 are all 0 and all 1.
     - low
     - Add threshold 0 with sum -1 and threshold -1 with sum 0. On lane 0 the sample
       (sI, sQ) = (1, -1) followed by zeros sums to -1.
     - open
   * - E6
     - ``LANE_SUM`` is read long after each window, so bit 40 is checked for its value but not for
       its change in cycle c + 6, as ``nbr_result_out`` is.
     - low
     - One read in an equal row is issued across cycle c + 6 and checked against the testbench's
       model at the cycle of the read.
     - open
   * - E7
     - The run ``threshold`` is missing from the runs in "PSEQ specification", section
       Verification, and the patches do not add it to the ECO's sign-off. Its 12 equal cases are
       the only ones that fail on the old rule.
     - medium
     - The run is added to that table and to the ECO's sign-off configuration.
     - open

These cases were found correct. The compare stays signed, and only its operator changes, so the
sum, fresh flag, missed strobe and cycle c + 6 are unchanged. The run checks equal and one-below
sums of both signs, and both ends of the range against the largest and most negative sums of
lanes 0, 1, 4 and 5, which an unsigned compare fails. Pairs due in c + 7 on lanes 1 and 4 and on
the looped-back bits of lanes 0 and 5 are checked in every cycle by the testbench's model, which
the patch moves to the new rule in both places. Lanes that are not built have no ``ro_lane``. The
model's self-test windows (11 against 10, 8 and -8 against 0, 6 against 5) give the same results
under both rules. A >= compare is the > compare with a carry in of 1, so depth and area stay within
a gate per lane, but the netlist edit was not read. A threshold write during an open window keeps
its free order, and the run ``threshold`` writes none.

The findings were then taken up as follows.

.. list-table::
   :header-rows: 1
   :widths: 9 61 30

   * - finding
     - action
     - covered by
   * - E1
     - "PSEQ interface", section Arithmetic, now says that the builds differ only for a sum equal
       to its threshold and that *t* - 1 gives release 1.2's results on release 1.1. The RTL and
       model comments of the patches say only that an equal sum reads 1.
     - the specification
   * - E2
     - Section Arithmetic states that ``ID`` is the same in both builds and that "PSEQ releases"
       names the release of each hand-off. ``ID`` is not changed, since the change asks for the
       rule alone.
     - the specification; no test
   * - E3
     - Section Arithmetic states that the result reads 0 after a core reset until the lane's first
       window ends.
     - testbench run ``threshold``, rounds 0 and 1
   * - E4
     - Not fixed. ``eco/make_src.sh`` regenerates the vectors from the patched model and fails if
       they differ from the committed ones, which they do not, so ``model_vectors`` holds no equal
       sum. The patched model's rule rests on its self-checks and the RTL's on the run
       ``threshold``. An equal sum in the replay needs a changed vector generator and a bench that
       reads the copy's vectors.
     - open
   * - E5
     - Rows 8 to 11 and rounds 4 and 5 of the run ``threshold`` add threshold 0 with sums -1 and 0,
       and threshold -1 with sums 0 and -2, on every built lane. A compare without bit 39 now
       fails the run in rows 8 to 11 and rounds 4 and 5.
     - testbench run ``threshold``
   * - E6
     - Not fixed. The cycle of the change is checked at ``nbr_result_out`` only.
     - open
   * - E7
     - The run ``threshold`` is in the run table of "PSEQ specification", section Verification.
       ``eco/make_src.sh`` adds it to the patched copy's ``design.json``, which the ECO's sign-off
       configuration reads.
     - ECO sign-off, bench check
