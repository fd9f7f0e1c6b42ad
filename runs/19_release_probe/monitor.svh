// Release timing probe

  // Bounds of the interface's release rule, overridable to see the checks fail
  int head_bound = 11;
  int prepare_bound = 11;
  int ready_bound = 22;
  int head_worst = 0;
  int prepare_worst = 0;
  int ready_worst = 0;
  int bound_misses = 0;
  int phase_checks = 0;
  int phase_misses = 0;
  int pending_checks = 0;
  int pending_misses = 0;
  int frame_checks = 0;
  int frame_misses = 0;

  initial begin
    void'($value$plusargs("head_bound=%d", head_bound));
    void'($value$plusargs("prepare_bound=%d", prepare_bound));
    void'($value$plusargs("ready_bound=%d", ready_bound));
  end

  final begin
    $display("PROBE worst: head %0d (bound %0d), prepare %0d (bound %0d), ready %0d (bound %0d), %0d beyond a bound",
             head_worst, head_bound, prepare_worst, prepare_bound, ready_worst, ready_bound, bound_misses);
    $display("PROBE phase inputs: %0d checked, %0d wrong", phase_checks, phase_misses);
    $display("PROBE pending updates at release: %0d checked, %0d missed", pending_checks, pending_misses);
    $display("PROBE frame offsets: %0d checked, %0d wrong", frame_checks, frame_misses);
  end

  // Reference frame offsets
  // Updates execute one a cycle in release order, channel order within a cycle, from the cycle
  // after their release; a ring write replaces the offset.
  typedef struct {
    int frame;
    logic [23:0] step;
    longint released;
  } probe_update_t;

  probe_update_t probe_queue [$];
  logic [23:0] probe_offset [16];

  always @(posedge core_clk) begin
    if (dut.u_phase_update.rst) begin
      probe_queue.delete();
      foreach (probe_offset[f]) probe_offset[f] = '0;
    end else begin
      // Compare the file of this cycle
      for (int f = 0; f < 16; f++) begin
        frame_checks++;
        if (dut.u_frame_rf.offset[f] !== probe_offset[f]) begin
          frame_misses++;
          $display("PROBE FAIL cycle %0d: frame %0d offset %h, reference %h", now, f, dut.u_frame_rf.offset[f], probe_offset[f]);
          probe_offset[f] = dut.u_frame_rf.offset[f];
        end
      end

      // Execute the oldest waiting update
      if (probe_queue.size() > 0 && probe_queue[0].released < now) begin
        probe_offset[probe_queue[0].frame] = probe_offset[probe_queue[0].frame] + probe_queue[0].step;
        void'(probe_queue.pop_front());
      end
      if (dut.u_frame_rf.ring_write_done) begin
        probe_offset[dut.u_frame_rf.ring_index] = dut.u_frame_rf.ring_wdata[23:0];
      end

      // Queue the releases of this cycle
      for (int c = 0; c < 8; c++) begin
        if (dut.u_phase_update.release_valid[c]) begin
          probe_update_t update;
          update.frame = int'(dut.u_phase_update.release_frame[c]);
          update.step = dut.u_phase_update.release_step[c];
          update.released = now;
          probe_queue.push_back(update);
        end
      end
    end
  end

  // Words of each channel, numbered in push order from the last core reset
  for (genvar c = 0; c < 8; c++) begin : gen_probe
    longint push_cycle [4096];
    longint leave_cycle [4096];
    longint head_cycle [4096];
    longint prepare_cycle [4096];
    longint unprepare_cycle [4096];
    int push_count = 0;
    int fill_count = 0;
    int slot_word [2];
    logic [1:0] prepared_before = 2'b00;
    logic check_pending = 1'b0;
    logic [23:0] check_offset;
    logic [23:0] check_frequency;
    logic [47:0] check_timer;
    longint check_release;

    // Frame of the pulse that plays
    function automatic int played_frame();
      return dut.gen_ch[c].u_channel.choose_second
           ? int'(dut.gen_ch[c].u_channel.word[~dut.gen_ch[c].u_channel.front][3:0])
           : int'(dut.gen_ch[c].u_channel.word[dut.gen_ch[c].u_channel.front][3:0]);
    endfunction

    function automatic void judge(string what, int bound, int delay, ref int worst, input string detail);
      if (delay > worst) begin
        worst = delay;
        $display("PROBE cycle %0d: channel %0d %s %0d cycles (%s)", now, c, what, delay, detail);
      end
      if (delay > bound) begin
        bound_misses++;
        $display("PROBE FAIL cycle %0d: channel %0d %s %0d cycles, bound %0d (%s)", now, c, what, delay, bound, detail);
      end
    endfunction

    always @(posedge core_clk) begin
      if (dut.gen_ch[c].u_channel.rst) begin
        push_count <= 0;
        fill_count <= 0;
        prepared_before <= 2'b00;
        check_pending <= 1'b0;
      end else begin
        // Pushes
        if (dut.gen_ch[c].u_channel.push) begin
          push_cycle[push_count % 4096] = now;
          push_count <= push_count + 1;
        end

        // Words that leave
        for (int s = 0; s < 2; s++) begin
          if (dut.gen_ch[c].u_channel.freed[s]) begin
            leave_cycle[slot_word[s] % 4096] = now;
          end
        end

        // Readiness against the push, the release of the command ahead and the last unprepare event
        for (int s = 0; s < 2; s++) begin
          if (dut.gen_ch[c].u_channel.freed[s]) begin
            int k;
            longint ready;
            longint from;
            k = slot_word[s];
            ready = head_cycle[k % 4096];
            if (dut.gen_ch[c].u_channel.prepared[s] && prepare_cycle[k % 4096] > ready) begin
              ready = prepare_cycle[k % 4096];
            end
            from = push_cycle[k % 4096];
            if (k >= 1 && leave_cycle[(k - 1) % 4096] < now && leave_cycle[(k - 1) % 4096] > from) begin
              from = leave_cycle[(k - 1) % 4096];
            end
            if (k >= 2 && leave_cycle[(k - 1) % 4096] == now && leave_cycle[(k - 2) % 4096] > from) begin
              from = leave_cycle[(k - 2) % 4096];
            end
            if (unprepare_cycle[k % 4096] + 1 > from) begin
              from = unprepare_cycle[k % 4096] + 1;
            end
            judge("word ready", ready_bound, int'(ready - from), ready_worst,
                  $sformatf("word %0d, from cycle %0d", k, from));
          end
        end

        // Ring writes to a word's frame and syncs
        for (int s = 0; s < 2; s++) begin
          if (dut.gen_ch[c].u_channel.slot_valid[s]
              && (dut.sync_accepted
                  || (dut.frame_write_done && dut.gen_ch[c].u_channel.ring_frame_copy == dut.gen_ch[c].u_channel.word[s][3:0]))) begin
            unprepare_cycle[slot_word[s] % 4096] = now;
          end
        end

        // Candidates prepared
        for (int s = 0; s < 2; s++) begin
          if (dut.gen_ch[c].u_channel.prepared[s] && !prepared_before[s]) begin
            int k;
            longint from;
            k = slot_word[s];
            prepare_cycle[k % 4096] = now;
            from = head_cycle[k % 4096];
            if (unprepare_cycle[k % 4096] + 1 > from) begin
              from = unprepare_cycle[k % 4096] + 1;
            end
            judge("candidate prepared", prepare_bound, int'(now - from), prepare_worst,
                  $sformatf("word %0d, head %0d", k, head_cycle[k % 4096]));
          end
        end
        prepared_before <= dut.gen_ch[c].u_channel.prepared;

        // Fetched words, in the head from the next cycle
        for (int s = 0; s < 2; s++) begin
          if (dut.gen_ch[c].u_channel.fill_to[s]) begin
            int k;
            longint from;
            k = fill_count;
            slot_word[s] = k;
            head_cycle[k % 4096] = now + 1;
            unprepare_cycle[k % 4096] = -1000;
            from = push_cycle[k % 4096];
            if (k >= 2 && leave_cycle[(k - 2) % 4096] > from) begin
              from = leave_cycle[(k - 2) % 4096];
            end
            judge("word in the head", head_bound, int'(now + 1 - from), head_worst,
                  $sformatf("word %0d, push %0d", k, push_cycle[k % 4096]));
            fill_count <= fill_count + 1;
          end
        end

        // Phase inputs of the pulse released in the previous cycle
        if (check_pending) begin
          logic [23:0] product;
          product = 24'(check_frequency * (check_timer[23:0] + 24'd5));
          phase_checks++;
          if (dut.gen_ch[c].u_channel.pulse_offset != check_offset || dut.gen_ch[c].u_channel.pulse_product != product) begin
            phase_misses++;
            $display("PROBE FAIL channel %0d release %0d: offset %h, file %h; product %h, wanted %h", c, check_release,
                     dut.gen_ch[c].u_channel.pulse_offset, check_offset, dut.gen_ch[c].u_channel.pulse_product, product);
          end
        end
        check_pending <= dut.gen_ch[c].u_channel.play;
        if (dut.gen_ch[c].u_channel.play) begin
          check_release <= now;
          check_offset <= dut.u_frame_rf.offset[played_frame()];
          check_frequency <= dut.u_frame_rf.frequency[played_frame()];
          check_timer <= dut.timer;
        end
      end
    end

    // No update of the played frame released before the release cycle may still wait
    always @(negedge core_clk) begin
      if (!dut.gen_ch[c].u_channel.rst && dut.gen_ch[c].u_channel.play) begin
        pending_checks++;
        foreach (probe_queue[i]) begin
          if (probe_queue[i].frame == played_frame()) begin
            pending_misses++;
            $display("PROBE FAIL cycle %0d: channel %0d plays frame %0d while an update released in %0d waits", now, c,
                     played_frame(), probe_queue[i].released);
          end
        end
      end
    end
  end
