// PSEQ testbench runs

  // Planning margins. A push takes about 100 core cycles over the ring
  localparam int PUSH_CYCLES = 130;
  localparam int PLAN_MARGIN = 300;

  function automatic logic [63:0] with_time(logic [63:0] word, longint cycle);
    logic [63:0] result;
    logic [47:0] timer_value;
    result = word;
    timer_value = timer_of(cycle);
    result[60:33] = timer_value[27:0];
    return result;
  endfunction

  task automatic push_at(int channel, longint cycle, logic [63:0] word);
    push(channel, with_time(word, cycle));
  endtask

  // A cycle far enough ahead for count pushes
  function automatic longint after_pushes(int count);
    longint base;
    base = now + longint'(PUSH_CYCLES) * count + PLAN_MARGIN;
    return base + (base % 2);
  endfunction

  task automatic randomize_frames();
    for (int f = 0; f < 16; f++) begin
      reg_write(ADDRESS_FRAME + 16'(f), {80'd0, 24'(plan_word()), 24'(plan_word())});
    end
  endtask

  task automatic start_converter(bit phase0, bit phase1);
    for (int k = 0; k < 8; k++) begin
      ddc_run[k] = 1'b1;
      ddc_phase[k] = (k < 4) ? phase0 : phase1;
    end
  endtask

  // A threshold write of a lane that is not built is refused
  task automatic random_thresholds(int magnitude);
    for (int k = 0; k < 8; k++) begin
      int value;
      value = int'(plan_random(2 * magnitude + 1)) - magnitude;
      if (lane_built(k)) begin
        reg_write(ADDRESS_THRESHOLD + 16'(k), {88'd0, 40'(value)});
      end else begin
        reg_write_refused(ADDRESS_THRESHOLD + 16'(k), {88'd0, 40'(value)}, $sformatf("threshold write of lane %0d, not built", k));
      end
    end
  endtask

  // A select that names a lane that is not built is refused, and the old one stays
  task automatic set_select(int channel, int source);
    if (source < 8 && !lane_built(source)) begin
      reg_write_refused(ADDRESS_SELECT + 16'(channel), {124'd0, 4'(source)}, $sformatf("select of lane %0d, not built", source));
    end else begin
      reg_write(ADDRESS_SELECT + 16'(channel), {124'd0, 4'(source)});
    end
    reg_check(ADDRESS_SELECT + 16'(channel), "select written");
  endtask

  // Check every status register
  task automatic check_all_status(string what);
    reg_check(ADDRESS_STATUS, $sformatf("%s, status", what));
    for (int c = 0; c < 8; c++) begin
      check_channel(c, what);
    end
    for (int k = 0; k < 8; k++) begin
      check_lane(k, what);
    end
  endtask

  task automatic expect_release(int channel, int index, longint cycle, string what);
    if (model_release_cycle[channel].size() <= index) begin
      fail($sformatf("%s: channel %0d released only %0d commands", what, channel, model_release_cycle[channel].size()));
    end else begin
      expect_equal(model_release_cycle[channel][index], cycle, $sformatf("%s: model release cycle of channel %0d command %0d", what, channel, index));
    end
  endtask

  // Where the on-time rule does not hold, only the earliest release cycle is fixed
  task automatic expect_release_from(int channel, int index, longint cycle, string what);
    if (model_release_cycle[channel].size() <= index) begin
      fail($sformatf("%s: channel %0d released only %0d commands", what, channel, model_release_cycle[channel].size()));
    end else begin
      expect_true(model_release_cycle[channel][index] >= cycle && model_release_cycle[channel][index] <= cycle + PREPARE_LIMIT,
                  $sformatf("%s: channel %0d command %0d released in cycle %0d, from cycle %0d expected", what, channel, index,
                            model_release_cycle[channel][index], cycle));
    end
  endtask

  // Ring packets outside the access task

  // A packet for another node leaves two cycles after it arrives, with its hop count less one
  task automatic forward_check(int hop, logic [1:0] kind, int length);
    logic [15:0] flits [32];
    packet_t seen;
    bit found;
    int tag;
    longint sent_ring;
    tag = 256 + plan_random(256);
    flits[0] = header_flit(hop, kind, kind >= PACKET_READ_RESPONSE ? 1'(plan_random(2)) : 1'b0, tag);
    for (int i = 1; i < length; i++) begin
      flits[i] = 16'(plan_random(65536));
    end
    while (ring_busy) begin
      @(negedge ring_clk);
    end
    ring_busy = 1'b1;
    ring_send(flits, length);
    ring_drain();
    sent_ring = ring_tx_last_ring - (length - 1);
    ring_wait_tag(tag, 60, seen, found);
    ring_busy = 1'b0;
    expect_true(found, $sformatf("packet with hop %0d type %0d forwarded", hop, kind));
    if (!found) begin
      return;
    end
    expect_equal(seen.length, length, "length of a forwarded packet");
    expect_equal(seen.flit[0], (kind >= PACKET_READ_RESPONSE) ? flits[0] : {4'(hop - 1), flits[0][11:0]}, "header of a forwarded packet");
    for (int i = 1; i < length; i++) begin
      expect_equal(seen.flit[i], flits[i], $sformatf("flit %0d of a forwarded packet", i));
    end
    expect_equal(seen.ring_cycle - sent_ring, RING_FORWARD_DELAY, "ring cycles through the node");
  endtask

  // A request whose length does not fit its type and address is refused and changes nothing
  task automatic malformed_check(bit write, logic [15:0] address, int length);
    int slot;
    ring_call(write, address, {plan_word(), plan_word()}, length, MODE_REFUSED,
              $sformatf("%0d-flit %s of 0x%04h", length, write ? "write" : "read", address), slot);
  endtask

  task automatic refused_read(logic [15:0] address, string what);
    int slot;
    ring_call(1'b0, address, '0, -1, MODE_REFUSED, what, slot);
  endtask

  // workload

  longint plan_at [8][$];
  logic [63:0] plan_command [8][$];
  longint toggle_cycle [8][$];
  bit toggle_watch;
  logic [7:0] toggle_previous;

  initial begin
    toggle_watch = 1'b0;
  end

  always @(negedge core_clk) begin
    if (toggle_watch) begin
      for (int k = 0; k < 8; k++) begin
        if (nbr_result_out[k] !== toggle_previous[k]) begin
          toggle_cycle[k].push_back(now);
        end
      end
    end
    toggle_previous = nbr_result_out;
  end

  function automatic void plan_clear();
    for (int c = 0; c < 8; c++) begin
      plan_at[c].delete();
      plan_command[c].delete();
    end
  endfunction

  function automatic bit plan_fits(int channel, longint at, int spacing);
    foreach (plan_at[channel][i]) begin
      longint distance;
      distance = plan_at[channel][i] - at;
      if (distance < spacing && distance > -spacing) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void plan_add(int channel, longint at, logic [63:0] word);
    int position;
    position = plan_at[channel].size();
    for (int i = 0; i < plan_at[channel].size(); i++) begin
      if (plan_at[channel][i] > at) begin
        position = i;
        break;
      end
    end
    plan_at[channel].insert(position, at);
    plan_command[channel].insert(position, word);
  endfunction

  function automatic int plan_words();
    int total;
    total = 0;
    for (int c = 0; c < 8; c++) begin
      total = total + plan_at[c].size();
    end
    return total;
  endfunction

  // Push the plan in time order, every time taken from cycle base
  task automatic plan_push(longint base);
    int next [8];
    for (int c = 0; c < 8; c++) begin
      next[c] = 0;
    end
    forever begin
      int best;
      best = -1;
      for (int c = 0; c < 8; c++) begin
        if (next[c] < plan_at[c].size() && (best < 0 || plan_at[c][next[c]] < plan_at[best][next[best]])) begin
          best = c;
        end
      end
      if (best < 0) begin
        break;
      end
      push_at(best, base + plan_at[best][next[best]], plan_command[best][next[best]]);
      next[best] = next[best] + 1;
    end
  endtask

  function automatic logic [63:0] random_pulse_word(logic [2:0] opcode, int frame, int first_word, int span, int shortest, int longest);
    int words;
    int start;
    words = shortest + plan_random(longest - shortest + 1);
    start = first_word + plan_random(span - words + 1);
    return command_word(opcode, 28'd0, pulse_payload(frame, plan_random(4096), start, words));
  endfunction

  bit background_reads;
  int background_count;

  // Register reads beside the traffic
  task automatic background_reader();
    background_count = 0;
    while (background_reads) begin
      int pick;
      pick = plan_random(8);
      if (pick < 3) begin
        check_lane(plan_random(8), "background");
      end else if (pick < 5) begin
        check_channel(plan_random(8), "background");
      end else if (pick < 6) begin
        reg_check(ADDRESS_STATUS, "background status");
      end else begin
        reg_check(ADDRESS_TIMER, "background timer");
      end
      background_count = background_count + 1;
    end
  endtask

  // Lane that a channel's pairs select
  function automatic int source_lane(int channel);
    return 4 * (channel / 4) + (channel % (NUM_LANES_BUILT / 2));
  endfunction

  task automatic test_workload();
    int windows;
    int pairs;
    longint planned_samples [2][$];
    longint planned_last [2][$];
    longint span;
    longint base;
    logic [47:0] preset;
    real worst_ratio;
    int words;

    windows = 48;
    note("workload: stores, thresholds, frames and routes");
    start_converter(1'b0, 1'b1);
    ddc_bias = 1'b1;
    for (int k = 0; k < 8; k++) begin
      lane_sign[k] = 1'b1;
    end
    fill_weights(0, 0, 64, 1'b1);
    fill_weights(1, 0, 64, 1'b1);
    for (int j = 0; j < 4; j++) begin
      fill_envelopes(j, 0, 24);
    end
    random_thresholds(100000);
    randomize_frames();
    for (int c = 0; c < 8; c++) begin
      set_select(c, (c % 4 == 2) ? source_lane(c) : 8 + source_lane(c));
    end
    nbr_loopback = 1'b1;

    // Back-to-back windows and pairs on their results
    plan_clear();
    pairs = 0;
    for (int f = 0; f < 2; f++) begin
      longint accept;
      accept = 64 + f;
      for (int k = 0; k < windows; k++) begin
        int samples;
        int weight_base;
        int channel;
        longint first;
        longint last;
        samples = 16 + plan_random(49);
        weight_base = plan_random(64 - samples + 1);
        channel = 4 * f + (k % 4);
        plan_add(channel, accept, acquire_command(28'd0, f, 4'hF, samples, weight_base));
        first = accept + 1;
        if (first[0] != f[0]) begin
          first = first + 1;
        end
        last = first + 2 * (samples - 1);
        planned_samples[f].push_back(samples);
        planned_last[f].push_back(last);
        if (channel % 4 != 2) begin
          plan_add(channel, last + 7, random_pulse_word(OPCODE_PAIR_FIRST, channel, 0, 24, 2, 8));
          plan_add(channel, last + 7, random_pulse_word(OPCODE_PAIR_SECOND, 8 + channel, 0, 24, 2, 8));
          pairs = pairs + 1;
        end
        accept = last + 1;
      end

      // Last window, also to a channel on the local lane
      plan_add(4 * f + 2, planned_last[f][windows - 1] + 7, random_pulse_word(OPCODE_PAIR_FIRST, 4 * f + 2, 0, 24, 2, 8));
      plan_add(4 * f + 2, planned_last[f][windows - 1] + 7, random_pulse_word(OPCODE_PAIR_SECOND, 12 + f, 0, 24, 2, 8));
      pairs = pairs + 1;
    end
    span = planned_last[0][windows - 1] > planned_last[1][windows - 1] ? planned_last[0][windows - 1] : planned_last[1][windows - 1];

    // Pulses and frame updates in the gaps, each at least 32 cycles from its neighbours
    for (int c = 0; c < 8; c++) begin
      int added;
      longint at;
      added = 0;
      at = 100 + plan_random(40);
      while (at < span && added < 14 && plan_at[c].size() < 60) begin
        if (plan_fits(c, at, 34)) begin
          int pick;
          pick = plan_random(20);
          if (pick < 13) begin
            plan_add(c, at, random_pulse_word(OPCODE_PULSE, (pick % 2 == 0) ? c : 8 + c, 0, 24, 2, 10));
          end else if (pick < 17 || c % 4 == 2) begin
            plan_add(c, at, update_command(28'd0, (pick % 2 == 0) ? c : 8 + c, 24'(plan_word()), 1'b0));
          end else begin
            plan_add(c, at, update_command(28'd0, 8 + c, 24'(plan_word()), 1'b1));
          end
          added = added + 1;
        end
        at = at + 36 + plan_random(60);
      end
    end
    words = plan_words();
    note($sformatf("workload: %0d windows a feedline over %0d cycles, %0d command words", windows, span, words));

    // Let the timer pass 2^28 in the middle of the run
    base = after_pushes(words + 2);
    preset = 48'h0001_1000_0000 - 48'(base - now + span / 2);
    preset[0] = 1'b0;
    start_queues(preset, 40);
    wait_until(plan_sync_cycle + 2);
    base = after_pushes(words);
    plan_push(base);
    note($sformatf("workload: all commands pushed, first window in cycle %0d", base + 64));

    // Run the traffic
    wait_until(base + 40);
    toggle_watch = 1'b1;
    feedback_measure = 1'b1;
    background_reads = 1'b1;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    fork
      background_reader();
    join_none
    wait_until(base + span + 20);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    background_reads = 1'b0;
    toggle_watch = 1'b0;
    feedback_measure = 1'b0;
    wait_quiet(4000);
    while (ring_busy) begin
      @(negedge ring_clk);
    end
    note($sformatf("workload: %0d reads beside the traffic", background_count));
    check_all_status("workload end");

    // Measure cycles per sample at the north pins
    worst_ratio = 0.0;
    for (int k = 0; k < 8; k++) begin
      int f;
      longint samples;
      real ratio;
      f = k / 4;
      if (!lane_built(k)) begin
        expect_equal(toggle_cycle[k].size(), 0, $sformatf("lane %0d is not built and its result stays 0", k));
        continue;
      end
      expect_equal(toggle_cycle[k].size(), windows, $sformatf("lane %0d result toggles, one a window", k));
      if (toggle_cycle[k].size() != windows) begin
        continue;
      end
      samples = 0;
      for (int i = 1; i < windows; i++) begin
        samples = samples + planned_samples[f][i];
      end
      ratio = real'(toggle_cycle[k][windows - 1] - toggle_cycle[k][0]) / real'(samples);
      if (ratio > worst_ratio) begin
        worst_ratio = ratio;
      end
    end
    expect_true(worst_ratio > 0.0 && worst_ratio <= 2.0, $sformatf("readout cycles per sample %0.3f within 2.0", worst_ratio));
    expect_equal(feedback_count, pairs, "feedback latencies measured, one for each pair");
    note($sformatf("workload: %0d feedback latencies from %0d to %0d cycles", feedback_count, feedback_min, feedback_max));
    $display("FIGURE readout_cycles_per_sample %0.3f", worst_ratio);
    $display("FIGURE feedback_latency_cycles %0d", feedback_max);
  endtask

  // reset_core

  // An access started in its own process, for the reset runs
  bit raw_done;
  bit raw_error;
  bit raw_answered;

  task automatic raw_access_start(bit write, logic [15:0] address, logic [127:0] value);
    raw_done = 1'b0;
    fork
      begin
        int slot;
        ring_call(write, address, value, -1, MODE_RAW, "", slot);
        raw_error = ring_result_error[slot];
        raw_answered = ring_result_answered[slot];
        raw_done = 1'b1;
      end
    join_none
    while (!ring_busy || ring_tx.size() == 0) begin
      @(negedge ring_clk);
    end
    while (ring_tx.size() > 0) begin
      @(negedge ring_clk);
    end
  endtask


  // Pulses on every channel and a window on each feedline
  task automatic reset_traffic(longint base);
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < ((c < 2) ? 12 : 3); i++) begin
        push_at(c, base + 32 * i, pulse_command(28'd0, c, 100 * c + i, 0, 16));
      end
    end
    push_at(0, base + 128, acquire_command(28'd0, 0, 4'hF, 64, 0));
    push_at(4, base + 128, acquire_command(28'd0, 1, 4'hF, 64, 0));
  endtask

  // Release core_rst_n between clock edges; the edge that samples it high is returned
  task automatic release_core_reset(output longint high_edge);
    @(negedge core_clk);
    #(0.1);
    core_rst_n = 1'b1;
    high_edge = now + 1;
  endtask

  task automatic test_reset_core();
    for (int j = 0; j < 4; j++) begin
      fill_envelopes(j, 0, 16);
    end
    fill_weights(0, 0, 64, 1'b0);
    fill_weights(1, 0, 64, 1'b0);
    start_converter(1'b0, 1'b1);

    // Noise on unselected neighbour pins
    nbr_random = 1'b1;

    for (int round = 0; round < 4; round++) begin
      longint base;
      longint high_edge;
      bit error;
      bit answered;
      longint low_cycle;
      longint high_cycle;
      logic [15:0] flits [32];
      packet_t response;
      bit found;
      int tag;

      note($sformatf("reset_core round %0d: traffic", round));
      random_thresholds(1 << 30);
      randomize_frames();
      start_queues(48'h0000_0000_0400 + 48'(round * 2), 40);
      wait_until(plan_sync_cycle + 2);
      base = after_pushes(44);
      reset_traffic(base);
      wait_until(base + 150);

      // A ring access open when the core reset starts
      if (round < 3) begin
        raw_access_start(1'b1, ADDRESS_PUSH + 16'd3, {64'd0, pulse_command(timer_of(base + 600)[27:0], 3, 7, 0, 4)});
        repeat (6 * round) @(negedge ring_clk);
        #(0.37);
      end else begin
        raw_access_start(1'b0, ADDRESS_ENV + 16'd3, '0);
        repeat (8) @(negedge ring_clk);
        #(0.37);
      end
      note($sformatf("reset_core round %0d: core reset asserted with an access open", round));
      core_rst_n = 1'b0;
      while (!raw_done) begin
        @(negedge ring_clk);
      end
      expect_true(raw_answered, "the access open at the core reset is answered");
      if (round == 3) begin
        expect_true(raw_error, "a store read still waiting for its slot is withdrawn with an error response");
      end
      note($sformatf("reset_core round %0d: open access answered with error %0d", round, raw_error));

      // Refusals and forwarding during the core reset
      wait_cycles(20);
      refused_read(ADDRESS_ID, "read of ID while the core is in reset");
      begin
        int slot;
        ring_call(1'b0, ADDRESS_ID, '0, 1, MODE_REFUSED, "header-only request while the core is in reset", slot);
      end
      reg_write_refused(ADDRESS_PUSH + 16'd1, {64'd0, pulse_command(28'd0, 1, 1, 0, 2)}, "push while the core is in reset");
      forward_check(1, PACKET_WRITE, 6);
      forward_check(2, PACKET_READ_RESPONSE, 6);
      wait_cycles(30);

      // The first cycle after the reset: a push whose header follows the rising edge of core_rst_n
      release_core_reset(high_edge);
      if (round % 2 == 0) begin
        request_sync(high_edge + CORE_RESET_STAGES - 1);
      end else begin
        request_sync(high_edge + CORE_RESET_STAGES - 2);
      end
      tag = ring_tag;
      ring_tag = (ring_tag + 1) % 512;
      flits[0] = header_flit(0, PACKET_WRITE, 1'b0, tag);
      flits[1] = ADDRESS_PUSH + 16'd1;
      flits[2] = 16'h0000;
      flits[3] = 16'h0000;
      flits[4] = 16'h0000;
      flits[5] = 16'h0000;
      begin
        logic [63:0] word;
        word = pulse_command(28'd700, 1, 3071, 2, 6);
        for (int i = 0; i < 4; i++) begin
          flits[2 + i] = word[16 * i +: 16];
        end
        ring_busy = 1'b1;
        ring_send(flits, 6);
        ring_drain();
        ring_wait_response(tag, 2000, response, found);
        ring_busy = 1'b0;
        expect_true(found, "the push in the first cycle after the core reset is answered");
        if (found) begin
          expect_equal(response.length, 2, "length of the push response");
          note($sformatf("reset_core round %0d: push in the first cycle after the reset, error %0d", round, response.flit[0][9]));
          if (!response.flit[0][9]) begin
            model_write(ADDRESS_PUSH + 16'd1, {64'd0, word}, response.core_cycle);
          end else begin
            push(1, word);
          end
        end
      end

      // A sync present in the first cycle after the reset is taken, one in the last reset cycle is not
      wait_cycles(4);
      if (round % 2 == 0) begin
        expect_true(model_run, "model: sync in the first cycle after the core reset accepted");
        plan_sync_cycle = high_edge + CORE_RESET_STAGES - 1;
        plan_preset = '0;
      end else begin
        expect_true(!model_run, "model: sync in the last cycle of the core reset ignored");
      end
      check_all_status($sformatf("after core reset round %0d", round));
      reg_check(ADDRESS_FRAME + 16'd1, "frame after the core reset");
      reg_check(ADDRESS_TIMER, "timer after the core reset");
      reg_check(ADDRESS_TIMER_PRESET, "preset after the core reset");
      reg_check(ADDRESS_THRESHOLD + 16'd5, "threshold after the core reset");
      reg_check(ADDRESS_SELECT + 16'd2, "select after the core reset");
      reg_check(ADDRESS_STORE_REFUSED, "refusals after the core reset");

      // Only what was pushed after the reset plays
      reg_write(ADDRESS_FRAME + 16'd1, {80'd0, 24'h012345, 24'h0ABCDE});
      if (round % 2 == 1) begin
        start_queues(48'd0, 40);
      end
      wait_until(plan_sync_cycle + 1 + 700 + 40);
      wait_quiet(2000);
      check_channel(1, "after the pushed pulse");
      check_channel(3, "the push open at the reset left nothing");
      for (int c = 0; c < 8; c++) begin
        model_release_cycle[c].delete();
        model_release_word[c].delete();
        model_release_played[c].delete();
      end
    end
    // Core resets a little before and after a push's last flit
    note("reset_core: core resets around the end of a push");
    for (int round = 0; round < 8; round++) begin
      longint high_edge;
      int count_before;
      randomize_frames();
      start_queues(48'h0000_0000_0800, 40);
      wait_until(plan_sync_cycle + 2);
      fork
        begin
          int slot;
          raw_done = 1'b0;
          ring_call(1'b1, ADDRESS_PUSH + 16'd2, {64'd0, pulse_command(timer_of(now + 3000)[27:0], 2, 9, 0, 2)}, -1, MODE_RAW, "", slot);
          raw_error = ring_result_error[slot];
          raw_answered = ring_result_answered[slot];
          raw_done = 1'b1;
        end
      join_none
      while (!ring_busy || ring_tx.size() > 4 - round / 2) begin
        @(negedge ring_clk);
      end
      #(0.3 + 1.1 * round);
      core_rst_n = 1'b0;
      while (!raw_done) begin
        @(negedge ring_clk);
      end
      expect_true(raw_answered, "a push cut by a core reset is answered");
      wait_cycles(12);
      release_core_reset(high_edge);
      repeat (10) @(negedge ring_clk);
      check_channel(2, "the queue after a push cut by a core reset");
      note($sformatf("reset_core: reset round %0d, push answered with error %0d", round, raw_error));
    end
    check_all_status("reset_core end");
  endtask

  // reset_ring

  // Chains of 16-word pulses, each due as the one before ends, keep a store busy
  task automatic busy_chain(int channel, longint base, int count);
    for (int i = 0; i < count; i++) begin
      push_at(channel, base + 32 * i, pulse_command(28'd0, channel, 64 * channel + i, 0, 16));
    end
  endtask

  task automatic test_reset_ring();
    longint base;
    bit error;
    bit answered;
    longint low_cycle;
    longint high_cycle;
    longint high_edge;
    logic [127:0] posted;
    logic [63:0] word;
    logic [15:0] flits [32];
    packet_t response;
    bit found;
    int tag;

    for (int j = 0; j < 4; j++) begin
      fill_envelopes(j, 0, 16);
    end
    fill_weights(0, 0, 64, 1'b0);
    fill_weights(1, 0, 64, 1'b0);
    start_converter(1'b1, 1'b0);
    random_thresholds(1 << 30);
    randomize_frames();
    start_queues(48'h0000_0123_4000, 40);
    wait_until(plan_sync_cycle + 2);

    // Busy stores and open windows
    base = after_pushes(52);
    for (int c = 0; c < 4; c++) begin
      busy_chain(c, base, 12);
    end
    push_at(4, base + 20, acquire_command(28'd0, 0, 4'hF, 64, 0));
    push_at(5, base + 21, acquire_command(28'd0, 1, 4'hF, 50, 10));
    push_at(6, base + 100, pulse_command(28'd0, 6, 5, 3, 8));
    push_at(7, base + 120, pulse_command(28'd0, 7, 6, 4, 8));
    wait_until(base + 10);

    // A posted write that waits in its holding register when the ring resets
    posted = {plan_word(), plan_word()};
    note("reset_ring: posted write to store 1 while both its channels play");
    reg_write(ADDRESS_ENV + 16'(256 + 20), posted);

    // A store read that waits for its slot when the ring resets
    note("reset_ring: store read waiting for its slot");
    ring_abort = 1'b0;
    raw_access_start(1'b0, ADDRESS_ENV + 16'd5, '0);
    repeat (6) @(negedge ring_clk);
    expect_true(ring_busy, "the store read still waits while both channels play");

    // The ring reset, with a packet for another node arriving during it
    note("reset_ring: ring reset with the read open");
    ring_abort = 1'b1;
    #(0.61);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_tx.push_back({1'b1, header_flit(3, PACKET_READ, 1'b0, 77)});
    ring_tx.push_back({1'b1, 16'h1234});
    ring_tx.push_back({1'b0, 16'h0000});
    repeat (6) @(negedge ring_clk);
    while (!raw_done) begin
      @(negedge ring_clk);
    end
    ring_abort = 1'b0;
    expect_true(!raw_answered, "the store read dropped by the ring reset gets no response");
    ring_expect_nothing_else("during the ring reset");

    // A push whose header is sampled at the third edge after ring_rst_n rises
    note("reset_ring: push in the first cycle after the ring reset");
    @(negedge ring_clk);
    #(0.83);
    ring_rst_n = 1'b1;
    high_edge = ring_count + 1;
    tag = ring_tag;
    ring_tag = (ring_tag + 1) % 512;
    word = with_time(pulse_command(28'd0, 2, 2047, 1, 3), now + 900);
    flits[0] = header_flit(0, PACKET_WRITE, 1'b0, tag);
    flits[1] = ADDRESS_PUSH + 16'd6;
    for (int i = 0; i < 4; i++) begin
      flits[2 + i] = word[16 * i +: 16];
    end
    ring_busy = 1'b1;
    ring_tx.push_back({1'b0, 16'h0000});
    ring_send(flits, 6);
    ring_drain();
    expect_equal(ring_tx_last_ring - 5, high_edge + 1, "ring cycle of the push header after the reset");
    ring_wait_response(tag, 2000, response, found);
    ring_busy = 1'b0;
    expect_true(found && !response.flit[0][9], "the push in the first cycle after the ring reset is executed");
    if (found && !response.flit[0][9]) begin
      model_write(ADDRESS_PUSH + 16'd6, {64'd0, word}, response.core_cycle);
    end

    // Reads after the ring reset
    reg_check(ADDRESS_FRAME + 16'd6, "read after the ring reset");
    reg_check(ADDRESS_ENV + 16'(256 + 20), "posted write answered before the ring reset, read back");
    reg_check(ADDRESS_ENV + 16'd5, "store word whose read the ring reset dropped");
    check_channel(6, "after the ring reset");
    forward_check(4, PACKET_READ, 2);

    // A packet cut by a short ring reset is ignored up to its end
    note("reset_ring: packet cut by a ring reset");
    begin
      tag = ring_tag;
      ring_tag = (ring_tag + 1) % 512;
      flits[0] = header_flit(0, PACKET_WRITE, 1'b0, tag);
      flits[1] = ADDRESS_FRAME + 16'd9;
      for (int i = 0; i < 4; i++) begin
        flits[2 + i] = 16'(plan_random(65536));
      end
      for (int i = 0; i < 12; i++) begin
        ring_tx.push_back({1'b1, (i < 6) ? flits[i] : 16'(plan_random(65536))});
      end
      ring_tx.push_back({1'b0, 16'h0000});
      repeat (2) @(negedge ring_clk);
      #(0.61);
      ring_rst_n = 1'b0;
      repeat (2) @(negedge ring_clk);
      #(0.83);
      ring_rst_n = 1'b1;
      ring_drain();
      repeat (20) @(negedge ring_clk);
      ring_expect_nothing_else("after a packet cut by the ring reset");
      reg_check(ADDRESS_FRAME + 16'd9, "frame after a write cut by the ring reset");
    end

    wait_quiet(3000);
    reg_check(ADDRESS_ENV + 16'(256 + 20), "posted write after the pulses end");

    // Ring resets at a spread of times across a frame write or a push: each is done once or not at all
    note("reset_ring: ring resets across accesses");
    for (int round = 0; round < 8; round++) begin
      logic [127:0] written;
      logic [127:0] seen;
      logic [127:0] before_value;
      longint read_low;
      longint read_high;
      int delays [8];
      int count_before;
      delays = '{0, 2, 3, 4, 5, 6, 8, 11};
      if (round % 2 == 0) begin
        before_value = {80'd0, model_frequency[round], model_offset[round]};
        written = {80'd0, 24'(plan_word()), 24'(plan_word())};
        raw_access_start(1'b1, ADDRESS_FRAME + 16'(round), written);
      end else begin
        count_before = model_queue[round].size();
        written = {64'd0, with_time(pulse_command(28'd0, round, 300 + round, 0, 2), now + 2000)};
        raw_access_start(1'b1, ADDRESS_PUSH + 16'(round), written);
      end
      repeat (delays[round]) @(negedge ring_clk);
      #(0.4 + 0.3 * round);
      ring_abort = 1'b1;
      ring_rst_n = 1'b0;
      repeat (3) @(negedge ring_clk);
      #(0.83);
      ring_rst_n = 1'b1;
      while (!raw_done) begin
        @(negedge ring_clk);
      end
      ring_abort = 1'b0;
      repeat (4) @(negedge ring_clk);
      ring_rx.delete();
      if (round % 2 == 0) begin
        reg_read(ADDRESS_FRAME + 16'(round), seen, read_low, read_high);
        expect_true(seen == written || seen == before_value, $sformatf("frame write cut by a ring reset %0d cycles after its last flit: old or new entry", delays[round]));
        if (raw_answered) begin
          expect_equal(seen, written, "a frame write answered before the ring reset is done");
        end
        model_write(ADDRESS_FRAME + 16'(round), seen, read_high);
      end else begin
        reg_read(ADDRESS_CH_STATUS + 16'(round), seen, read_low, read_high);
        expect_true(seen[6:0] == count_before || seen[6:0] == count_before + 1,
                    $sformatf("push cut by a ring reset %0d cycles after its last flit: done once or not at all", delays[round]));
        if (raw_answered) begin
          expect_equal(seen[6:0], count_before + 1, "a push answered before the ring reset is done");
        end
        if (seen[6:0] == count_before + 1) begin
          model_write(ADDRESS_PUSH + 16'(round), written, read_high);
        end
      end
      note($sformatf("reset_ring: access cut %0d cycles after its last flit, answered %0d", delays[round], raw_answered));
    end

    // A frame write that waits for the phase-update unit when the ring resets. Frame 12 gets
    // updates before and after the reset, so a write done after the reset shows in its value
    note("reset_ring: ring reset while a frame write waits for the phase-update unit");
    begin
      logic [23:0] steps [20];
      logic [127:0] written;
      logic [127:0] seen;
      logic [23:0] suffix;
      longint read_low;
      longint read_high;
      bit legal;
      base = after_pushes(160);
      for (int i = 0; i < 20; i++) begin
        for (int c = 0; c < 8; c++) begin
          if (c == 0) begin
            steps[i] = 24'(plan_word());
            push_at(0, (i < 19) ? base + i : base + 150, update_command(28'd0, 12, steps[i], 1'b0));
          end else begin
            push_at(c, base + i, update_command(28'd0, c, 24'(plan_word()), 1'b0));
          end
        end
      end
      wait_until(base - 20);
      written = {80'd0, 24'(plan_word()), 24'(plan_word())};
      ring_abort = 1'b0;
      raw_access_start(1'b1, ADDRESS_FRAME + 16'd12, written);
      repeat (2) @(negedge ring_clk);
      #(0.61);
      ring_abort = 1'b1;
      ring_rst_n = 1'b0;
      note("reset_ring: ring reset with the frame write waiting");
      repeat (3) @(negedge ring_clk);
      #(0.83);
      ring_rst_n = 1'b1;
      while (!raw_done) begin
        @(negedge ring_clk);
      end
      ring_abort = 1'b0;
      expect_true(now < base + 100, "bench plan: the ring reset ends well before frame 12's last update is due");

      // A push while the channels fetch their updates
      repeat (2) @(negedge ring_clk);
      push_at(3, base + 400, pulse_command(28'd0, 3, 77, 1, 2));
      wait_until(base + 200);
      reg_read(ADDRESS_FRAME + 16'd12, seen, read_low, read_high);

      // Dropped, or written before the reset ended and followed by the updates after it
      legal = seen == {80'd0, model_frequency[12], model_offset[12]};
      suffix = 24'd0;
      for (int k = 19; k >= 0; k--) begin
        suffix = suffix + steps[k];
        if (seen == {written[127:24], written[23:0] + suffix}) begin
          legal = 1'b1;
        end
      end
      expect_true(legal && !(raw_answered && seen == {80'd0, model_frequency[12], model_offset[12]}),
                  $sformatf("frame write cut by a ring reset: frame 12 read 0x%0h, written 0x%0h, dropped 0x%0h, answered %0d",
                            seen, written, {model_frequency[12], model_offset[12]}, raw_answered));
      if (seen == {80'd0, model_frequency[12], model_offset[12]}) begin
        note("reset_ring: the frame write was dropped");
      end else begin
        note("reset_ring: the frame write was done before the reset");
      end
      model_write(ADDRESS_FRAME + 16'd12, seen, read_high);
      for (int f = 1; f < 8; f++) begin
        reg_check(ADDRESS_FRAME + 16'(f), "frame after a long run of updates");
      end
    end

    wait_quiet(3000);
    check_all_status("reset_ring end");
  endtask

  // frames

  // Ring writes into the pulse-issue pipelines
  // The lead is the bench's own figure for a frame write, from the call to the core's write, which
  // is 59 to 65 core cycles by the phase of the ring clock. A call 52 to 55 cycles ahead of the
  // waits therefore lands 4 to 12 cycles after them, while the candidates pass the pipelines.
  localparam int RETUNE_TRIALS = 8;
  localparam int RETUNE_FRAMES [RETUNE_TRIALS] = '{2, 13, 15, 0, 6, 9, 11, 4};
  localparam int RETUNE_WRITE_LEAD = 54;
  localparam int RETUNE_PULSE_DELAY = 200;

  task automatic test_frames();
    longint base;
    logic [23:0] steps [8];

    for (int j = 0; j < 4; j++) begin
      fill_envelopes(j, 0, 16);
    end
    randomize_frames();
    nbr_level = 8'b1010_0101;
    set_select(4, 8);
    set_select(5, 9);
    start_queues(48'h0000_00F0_0000, 40);
    wait_until(plan_sync_cycle + 2);

    // R1: four pulses of one unit in one cycle, an update of one of their frames a cycle later
    note("frames: simultaneous releases on each pulse-issue unit");
    base = after_pushes(14);
    for (int c = 0; c < 4; c++) begin
      push_at(c, base, pulse_command(28'd0, c, 100 + c, c, 3 + c));
    end
    push_at(5, base + 1, update_command(28'd0, 3, 24'h400000, 1'b0));
    push_at(3, base + 100, pulse_command(28'd0, 3, 200, 0, 4));
    for (int c = 4; c < 8; c++) begin
      push_at(c, base + 200, pulse_command(28'd0, c, 300 + c, c, 9 - c));
    end
    push_at(1, base + 201, update_command(28'd0, 6, 24'h0F0F0F, 1'b0));
    push_at(6, base + 300, pulse_command(28'd0, 6, 400, 2, 4));
    push_at(0, base + 300, pulse_command(28'd0, 6, 401, 5, 4));
    wait_until(base + 320);
    for (int c = 0; c < 4; c++) begin
      expect_release(c, 0, base, "R1");
    end
    for (int c = 4; c < 8; c++) begin
      expect_release(c, (c == 5) ? 1 : 0, base + 200, "R1, second unit");
    end
    for (int c = 0; c < 8; c++) begin
      model_release_cycle[c].delete();
    end

    // R2: a layer of eight updates, then eight pulses on the same frames a cycle later
    note("frames: eight updates then eight pulses, one frame each");
    base = after_pushes(16);
    for (int c = 0; c < 8; c++) begin
      steps[c] = 24'(plan_word());
      push_at(c, base, update_command(28'd0, c, steps[c], 1'b0));
      push_at(c, base + 1, pulse_command(28'd0, c, 500 + c, c, 2));
    end
    wait_until(base + 60);
    for (int c = 0; c < 8; c++) begin
      expect_release_from(c, 1, base + 2 + c, "R2, distinct frames");
    end
    check_channel(0, "R2 late bits");
    check_channel(7, "R2 late bits");
    for (int c = 0; c < 8; c++) begin
      clear_channel_flags(c);
      model_release_cycle[c].delete();
    end

    note("frames: eight updates then eight pulses, all on frame 9");
    base = after_pushes(16);
    for (int c = 0; c < 8; c++) begin
      push_at(c, base, update_command(28'd0, 9, 24'(plan_word()), 1'b0));
      push_at(c, base + 1, pulse_command(28'd0, 9, 600 + c, 8 - c, 2 + (c % 3)));
    end
    wait_until(base + 60);
    for (int c = 0; c < 8; c++) begin
      expect_release_from(c, 1, base + 9, "R2, one frame");
    end
    reg_check(ADDRESS_FRAME + 16'd9, "frame 9 after eight updates");
    for (int c = 0; c < 8; c++) begin
      check_channel(c, "R2 one frame");
      clear_channel_flags(c);
      model_release_cycle[c].delete();
    end

    // Second review case 2: candidates prepared while their frame's update waits in the queue
    note("frames: updates inside the pulse-issue pipeline");
    base = after_pushes(16);
    for (int c = 0; c < 8; c++) begin
      push_at(c, base, update_command(28'd0, c, 24'(plan_word()), 1'b0));
      push_at(c, base + 10 + (c % 2), pulse_command(28'd0, c, 700 + c, c, 3));
    end
    wait_until(base + 40);
    for (int c = 0; c < 8; c++) begin
      expect_release_from(c, 1, base + 10 + (c % 2), "case 2");
    end
    for (int c = 0; c < 8; c++) begin
      model_release_cycle[c].delete();
    end

    // Candidates prepared in the cycles in which their frame's update is written
    note("frames: updates written while candidates are prepared, at a sweep of offsets");
    for (int layer = 0; layer < 4; layer++) begin
      base = after_pushes(24);
      for (int c = 0; c < 8; c++) begin
        push_at(c, base, update_command(28'd0, (c + 1) % 8, 24'(plan_word()), 1'b0));
        push_at(c, base + 1 + (c + 3 * layer) % 8, wait_command(28'd0));
        push_at(c, base + 40, pulse_command(28'd0, c, 720 + c, c, 2));
      end
      wait_until(base + 60);
      for (int c = 0; c < 8; c++) begin
        expect_release(c, released_count(c) - 1, base + 40, "pulse prepared beside its frame's update");
      end
    end
    for (int c = 0; c < 8; c++) begin
      model_release_cycle[c].delete();
    end

    // Two update places a channel: a channel's second update goes in while its first still waits
    note("frames: eight updates in one cycle and two more from channel 7");
    base = after_pushes(10);
    for (int c = 0; c < 8; c++) begin
      push_at(c, base, update_command(28'd0, c, 24'(plan_word()), 1'b0));
    end
    push_at(7, base + 1, update_command(28'd0, 8, 24'(plan_word()), 1'b0));
    push_at(7, base + 2, update_command(28'd0, 10, 24'(plan_word()), 1'b0));
    push_at(7, base + 60, pulse_command(28'd0, 10, 850, 0, 2));
    wait_until(base + 80);
    expect_release(7, released_count(7) - 4, base, "first update of channel 7");
    expect_release(7, released_count(7) - 3, base + 1, "second update of channel 7, with one place taken");
    expect_release(7, released_count(7) - 2, base + 7, "third update of channel 7, waiting for a place");
    reg_check(ADDRESS_FRAME + 16'd8, "frame 8 after the second update");
    reg_check(ADDRESS_FRAME + 16'd10, "frame 10 after the third update");
    check_channel(7, "late bit of the third update");
    clear_channel_flags(7);
    for (int c = 0; c < 8; c++) begin
      model_release_cycle[c].delete();
    end

    // Two places inside the on-time rule: the third update is on time and sets no late bit
    note("frames: two update places inside the on-time rule");
    fill_weights(0, 0, 16, 1'b1);
    fill_weights(1, 0, 16, 1'b1);
    ddc_bias = 1'b1;
    start_converter(1'b0, 1'b1);
    clear_channel_flags(0);
    base = after_pushes(12) + 40;
    push_at(0, base - 32, update_command(28'd0, 8, 24'(plan_word()), 1'b0));
    for (int c = 1; c < 8; c++) begin
      push_at(c, base - 2, update_command(28'd0, c, 24'(plan_word()), 1'b0));
    end
    push_at(0, base - 1, update_command(28'd0, 9, 24'(plan_word()), 1'b0));
    push_at(0, base, update_command(28'd0, 10, 24'(plan_word()), 1'b0));
    push_at(0, base + 40, acquire_command(28'd0, 0, 4'b0011, 5, 0));
    wait_until(base + 60);
    expect_release(0, released_count(0) - 2, base, "third update of channel 0, on time");
    check_channel(0, "no late bit with two update places");
    for (int c = 0; c < 8; c++) begin
      model_release_cycle[c].delete();
    end

    // A third update and an acquire behind it, both outside the on-time rule. Channel 0's third
    // update waits for the head, channel 7's for a place. Neither is released earlier than that,
    // both keep their order and set the late bit, and the window follows the actual acceptance
    note("frames: a third update and an acquire behind it, outside the on-time rule");
    for (int side = 0; side < 2; side++) begin
      int channel;
      channel = (side == 0) ? 0 : 7;
      for (int m = 0; m < 2; m++) begin
        lane_sign[4 * side + m] = !model_result[4 * side + m];
      end
      base = after_pushes(12);
      for (int c = 0; c < 8; c++) begin
        push_at(c, base, update_command(28'd0, c, 24'(plan_word()), 1'b0));
      end
      push_at(channel, base + 1, update_command(28'd0, 8, 24'(plan_word()), 1'b0));
      push_at(channel, base + 2, update_command(28'd0, 9, 24'(plan_word()), 1'b0));
      push_at(channel, base + 3, acquire_command(28'd0, side, 4'b0011, 6, 0));
      wait_until(base + 60);
      expect_release(channel, 2, (side == 0) ? base + HEAD_DELAY : base + 7, "earliest release of the third update");
      expect_release_from(channel, 3, (side == 0) ? base + 1 + HEAD_DELAY : base + 8, "acquire behind the third update");
      check_lane(4 * side, "window behind the updates");
      check_channel(channel, "updates and acquire");
      clear_channel_flags(channel);
      for (int c = 0; c < 8; c++) begin
        model_release_cycle[c].delete();
      end
    end

    // Updates of two cycles queued behind a layer of six, out of channel order. They execute in
    // release order, so the pulse on the later one's frame waits a cycle longer
    note("frames: updates queued out of channel order across cycles");
    for (int order = 0; order < 2; order++) begin
      int first_channel;
      int second_channel;
      first_channel = (order == 0) ? 5 : 2;
      second_channel = (order == 0) ? 2 : 5;
      base = after_pushes(10);
      for (int c = 0; c < 8; c++) begin
        if (c != 2 && c != 5) begin
          push_at(c, base - 1, update_command(28'd0, c, 24'(plan_word()), 1'b0));
        end
      end
      push_at(first_channel, base, update_command(28'd0, first_channel, 24'(plan_word()), 1'b0));
      push_at(second_channel, base + 1, update_command(28'd0, second_channel, 24'(plan_word()), 1'b0));
      push_at(3, base + 2, pulse_command(28'd0, 2, 860, 0, 2));
      push_at(6, base + 2, pulse_command(28'd0, 5, 861, 2, 2));
      wait_until(base + 60);

      // The layer executes in base to base + 5, then the two updates in base + 6 and base + 7
      expect_release_from(3, released_count(3) - 1, (order == 0) ? base + 8 : base + 7, "pulse on frame 2 behind its update");
      expect_release_from(6, released_count(6) - 1, (order == 0) ? base + 7 : base + 8, "pulse on frame 5 behind its update");
      reg_check(ADDRESS_FRAME + 16'd2, "frame 2 after updates out of channel order");
      reg_check(ADDRESS_FRAME + 16'd5, "frame 5 after updates out of channel order");
      check_channel(3, "pulse behind an update");
      check_channel(6, "pulse behind an update");
      clear_channel_flags(3);
      clear_channel_flags(6);
    end
    for (int c = 0; c < 8; c++) begin
      model_release_cycle[c].delete();
    end

    // Conditional updates: a dropped one is never pending
    note("frames: conditional updates on remote results");
    base = after_pushes(6);
    push_at(4, base, update_command(28'd0, 12, 24'h111111, 1'b1));
    push_at(5, base, update_command(28'd0, 13, 24'h222222, 1'b1));
    push_at(2, base + 1, pulse_command(28'd0, 12, 800, 0, 2));
    push_at(6, base + 40, pulse_command(28'd0, 13, 801, 1, 2));
    wait_until(base + 60);
    expect_release_from(2, 0, base + 2, "conditional update executed");
    expect_release(6, 0, base + 40, "conditional update dropped");
    reg_check(ADDRESS_FRAME + 16'd12, "frame 12 after an executed conditional update");
    reg_check(ADDRESS_FRAME + 16'd13, "frame 13 after a dropped conditional update");
    for (int c = 0; c < 8; c++) begin
      model_release_cycle[c].delete();
    end

    // Every channel updates every frame while no other update waits, three cycles apart, so each
    // goes straight to execution. Updates of one frame are at least 45 cycles apart
    note("frames: updates of every channel on every frame, each alone in the phase-update unit");
    base = after_pushes(128);
    for (int i = 0; i < 128; i++) begin
      int channel;
      channel = i % 8;
      push_at(channel, base + 3 * i, update_command(28'd0, (i / 8 + 2 * channel) % 16, 24'(plan_word()), 1'b0));
    end
    wait_until(base + 3 * 128 + 10);
    for (int f = 0; f < 16; f++) begin
      reg_check(ADDRESS_FRAME + 16'(f), "frame after updates from every channel");
    end

    // Second review case 5: a ring retune while pulses on the frame wait
    note("frames: ring write to a frame with pulses waiting");
    base = after_pushes(8) + 2000;
    push_at(2, base, pulse_command(28'd0, 11, 900, 0, 4));
    push_at(2, base + 40, pulse_command(28'd0, 11, 901, 4, 4));
    push_at(6, base, pulse_command(28'd0, 11, 902, 8, 4));
    push_at(7, base - 200, pulse_command(28'd0, 11, 903, 2, 2));
    push_at(3, base - 100, update_command(28'd0, 11, 24'h00A000, 1'b0));
    wait_until(base - 400);
    reg_write(ADDRESS_FRAME + 16'd11, {80'd0, 24'h100000, 24'h800000});
    wait_until(base + 80);
    reg_check(ADDRESS_FRAME + 16'd11, "frame 11 after the ring write and an update");

    // Second review case 5 inside the pulse-issue pipelines. The two waits of every queue leave
    // in base and base + 1, so each unit prepares eight candidates on the written frame in a row,
    // and the write is aimed into that run at a sweep of offsets. Each bit of the frame index is
    // 1 in half of the frames and 0 in the other half.
    note("frames: ring writes while candidates on the frame are in the pulse-issue pipelines");
    for (int trial = 0; trial < RETUNE_TRIALS; trial++) begin
      int frame;
      int offset;
      longint pulse_at;
      frame = RETUNE_FRAMES[trial];
      offset = (trial % 4) - 1;
      base = after_pushes(32);
      pulse_at = base + RETUNE_PULSE_DELAY;
      for (int c = 0; c < 8; c++) begin
        push_at(c, base, wait_command(28'd0));
        push_at(c, base + 1, wait_command(28'd0));
        push_at(c, pulse_at, pulse_command(28'd0, frame, 910 + c, c, 2));
        push_at(c, pulse_at + 4, pulse_command(28'd0, frame, 920 + c, 14 - c, 2));
      end
      note($sformatf("frames: ring write of frame %0d, waits leave in cycle %0d, offset %0d", frame, base, offset));
      wait_until(base - RETUNE_WRITE_LEAD + offset);
      reg_write(ADDRESS_FRAME + 16'(frame), {80'd0, 24'(plan_word()), 24'(plan_word())});
      expect_true(now < pulse_at - ON_TIME_QUIET, $sformatf("bench plan: write of frame %0d answered in cycle %0d, not before cycle %0d", frame, now, pulse_at - ON_TIME_QUIET));
      wait_until(pulse_at + 20);
      for (int c = 0; c < 8; c++) begin
        expect_release(c, released_count(c) - 2, pulse_at, $sformatf("first pulse on frame %0d after its ring write", frame));
        expect_release(c, released_count(c) - 1, pulse_at + 4, $sformatf("second pulse on frame %0d after its ring write", frame));
      end
      reg_check(ADDRESS_FRAME + 16'(frame), "frame after a ring write into the pipelines");
    end

    wait_quiet(2000);
    check_all_status("frames end");
  endtask

  // feedback

  // A window on lane, and a pair on channel due in cycle last + 7 + early
  task automatic feedback_case(int channel, int source, int lane, int samples, int early, bit loop, string what);
    longint base;
    longint last;
    int feedline;
    feedline = lane / 4;
    nbr_loopback = loop;
    set_select(channel, source);
    base = after_pushes(3);
    last = last_sample(base, 4 * feedline, samples);
    push_at(4 * feedline + 3 - (channel % 4 == 3 ? 1 : 0), base, acquire_command(28'd0, feedline, 4'(1 << (lane % 4)) | 4'b0001, samples, 3));
    push_at(channel, last + 7 - early, pair_first_command(28'd0, channel, 1000 + lane, 0, 3));
    push(channel, pair_second_command(8 + channel, 2000 + lane, 4, 5));
    feedback_measure = 1'b1;
    wait_until(last + 40);
    feedback_measure = 1'b0;
    note($sformatf("feedback: %s, window end in cycle %0d, pair release in cycle %0d",
                   what, last, model_release_cycle[channel].size() > 0 ? model_release_cycle[channel][model_release_cycle[channel].size() - 1] : -1));
    check_channel(channel, what);
    clear_channel_flags(channel);
  endtask

  task automatic test_feedback();
    longint base;
    longint last;

    fill_envelopes(0, 0, 16);
    fill_envelopes(1, 0, 16);
    fill_envelopes(2, 0, 16);
    fill_envelopes(3, 0, 16);
    fill_weights(0, 0, 64, 1'b1);
    fill_weights(1, 0, 64, 1'b1);
    ddc_bias = 1'b1;
    random_thresholds(1000);
    randomize_frames();
    start_queues(48'h0000_0000_1000, 40);
    wait_until(plan_sync_cycle + 2);

    for (int phase = 0; phase < 2; phase++) begin
      start_converter(1'(phase), 1'(!phase));
      note($sformatf("feedback: strobe phase %0d on feedline 0", phase));

      // Local result, on time and one cycle early
      feedback_case(1, 1, 1, 20, 0, 1'b0, "local result on time");
      feedback_case(1, 1, 1, 17, 1, 1'b0, "local result, pair one cycle early");

      // Remote result looped back from nbr_result_out
      feedback_case(0, 8 + 1, 1, 21, 0, 1'b1, "remote result on time");
      feedback_case(6, 8 + 5, 5, 18, 0, 1'b1, "remote result from feedline 1");

      // A remote pair one cycle early plays on the previous result, because remote results are always fresh
      feedback_case(0, 8 + 1, 1, 15, 1, 1'b1, "remote result, pair one cycle early");
      reg_check(ADDRESS_STATUS, "strobe phases");
    end

    // Case 1: channels sharing a store release together, at both slot parities
    for (int parity = 0; parity < 2; parity++) begin
      note($sformatf("feedback: channels 2 and 3 released together, release cycle parity %0d", parity));
      set_select(2, 1);
      set_select(3, 1);
      nbr_loopback = 1'b0;
      start_converter(1'(parity), 1'(!parity));
      base = after_pushes(5);
      last = last_sample(base, 0, 12);
      push_at(0, base, acquire_command(28'd0, 0, 4'b0011, 12, 20));
      push_at(2, last + 7, pair_first_command(28'd0, 2, 11, 0, 4));
      push(2, pair_second_command(3, 12, 8, 4));
      push_at(3, last + 7, pair_first_command(28'd0, 3, 13, 2, 4));
      push(3, pair_second_command(4, 14, 10, 4));
      feedback_measure = 1'b1;
      wait_until(last + 40);
      feedback_measure = 1'b0;
      expect_release(2, model_release_cycle[2].size() - 1, last + 7, "case 1, channel 2");
      expect_release(3, model_release_cycle[3].size() - 1, last + 7, "case 1, channel 3");
    end

    // Case 4: back-to-back windows, a pair on the later one released before its result
    note("feedback: back-to-back windows with a pair on the later one");
    set_select(6, 5);
    base = after_pushes(4);
    last = last_sample(base, 4, 16);
    push_at(4, base, acquire_command(28'd0, 1, 4'b0011, 16, 0));
    push_at(7, last + 1, acquire_command(28'd0, 1, 4'b0010, 18, 30));
    push_at(6, last + 7, pair_first_command(28'd0, 6, 21, 1, 3));
    push(6, pair_second_command(7, 22, 6, 3));
    wait_until(last + 1 + 2 * 18 + 40);
    expect_release(6, model_release_cycle[6].size() - 1, last_sample(last + 1, 5, 18) + 7, "case 4, pair on the later window");
    check_channel(6, "case 4");
    check_lane(5, "case 4");

    // A missed strobe on a lane that is not counted
    note("feedback: a missed strobe");
    base = after_pushes(2);
    last = last_sample(base, 0, 10);
    ddc_drop[1] = last - 4;
    push_at(0, base, acquire_command(28'd0, 0, 4'b0011, 10, 40));
    wait_until(last + 20);
    check_lane(1, "missed strobe");
    reg_write(ADDRESS_SUM + 16'd1, {85'd0, 1'b1, 42'd0});
    check_lane(1, "missed strobe cleared");
    ddc_drop[1] = -1;

    // The counted strobe missing: the window takes the next one
    note("feedback: the counted strobe missing once");
    base = after_pushes(2);
    ddc_drop[0] = first_sample(base, 0) + 4;
    push_at(0, base, acquire_command(28'd0, 0, 4'b0011, 8, 41));
    wait_until(base + 60);
    check_lane(0, "counted strobe missing");
    check_lane(1, "counted strobe missing");
    ddc_drop[0] = -1;

    wait_quiet(2000);
    check_all_status("feedback end");
  endtask

  // ring_atomic

  task automatic test_ring_atomic();
    longint base;
    logic [127:0] value;
    longint low_cycle;
    longint high_cycle;

    // Noise on unselected neighbour pins
    nbr_random = 1'b1;

    // Reset values and field widths
    note("ring_atomic: reset values and field widths");
    check_all_status("after power-up");
    reg_check(ADDRESS_TIMER_PRESET, "preset after power-up");
    reg_check(ADDRESS_STORE_REFUSED, "refusals after power-up");
    reg_check(ADDRESS_FRAME + 16'd15, "frame after power-up");
    reg_check(ADDRESS_THRESHOLD + 16'd7, "threshold after power-up");
    reg_write(ADDRESS_THRESHOLD + 16'd5, {plan_word(), plan_word()});
    reg_check(ADDRESS_THRESHOLD + 16'd5, "threshold, 40 bits kept");
    reg_write(ADDRESS_SELECT + 16'd6, {plan_word(), 60'(plan_word()), 4'd13});
    reg_check(ADDRESS_SELECT + 16'd6, "select, 4 bits kept");
    for (int k = 0; k < 8; k++) begin
      set_select(6, k);
    end
    reg_write(ADDRESS_FRAME + 16'd4, {plan_word(), plan_word()});
    reg_check(ADDRESS_FRAME + 16'd4, "frame, 48 bits kept");
    reg_write(ADDRESS_TIMER_PRESET, {plan_word(), plan_word()});
    reg_check(ADDRESS_TIMER_PRESET, "preset, 48 bits kept");
    reg_write(ADDRESS_STATUS, {128{1'b1}});
    reg_check(ADDRESS_STATUS, "status after writing ones");
    reg_write(ADDRESS_SUM + 16'd1, {128{1'b1}});
    reg_check(ADDRESS_SUM + 16'd1, "sum after writing ones");
    reg_write(ADDRESS_CH_STATUS + 16'd2, {128{1'b1}});
    reg_check(ADDRESS_CH_STATUS + 16'd2, "channel status after writing ones");

    // Refused accesses
    note("ring_atomic: refused accesses");
    refused_read(16'h0005, "read of an unmapped address");
    refused_read(16'h000F, "read of an unmapped address");
    refused_read(16'h0038, "read of an unmapped address");
    refused_read(16'h0050, "read of an unmapped address");
    refused_read(16'h0FFF, "read of an unmapped address");
    refused_read(16'h1800, "read of an unmapped address");
    refused_read(16'hFFFF, "read of an unmapped address");
    refused_read(ADDRESS_PUSH + 16'd4, "read of a push register");
    reg_write_refused(ADDRESS_ID, {plan_word(), plan_word()}, "write to ID");
    reg_write_refused(ADDRESS_TIMER, {plan_word(), plan_word()}, "write to TIMER");
    reg_write_refused(ADDRESS_STORE_REFUSED, {plan_word(), plan_word()}, "write to STORE_REFUSED");
    reg_write_refused(ADDRESS_CMD + 16'd5, {plan_word(), plan_word()}, "write to a command table word");
    reg_write_refused(16'h0006, {plan_word(), plan_word()}, "write to an unmapped address");
    malformed_check(1'b1, ADDRESS_THRESHOLD + 16'd5, 10);
    malformed_check(1'b1, ADDRESS_THRESHOLD + 16'd5, 4);
    malformed_check(1'b1, ADDRESS_ENV + 16'd7, 6);
    malformed_check(1'b0, ADDRESS_ID, 3);
    malformed_check(1'b0, ADDRESS_ENV + 16'd7, 10);
    malformed_check(1'b0, ADDRESS_ID, 1);
    malformed_check(1'b1, ADDRESS_ENV + 16'd7, 20);
    malformed_check(1'b1, ADDRESS_FRAME + 16'd2, 1);
    reg_check(ADDRESS_THRESHOLD + 16'd5, "threshold after refused writes");
    reg_check(ADDRESS_ID, "ID after a refused write");

    // Forward other nodes' packets
    note("ring_atomic: forwarding");
    for (int hop = 1; hop < 16; hop = hop + 3) begin
      forward_check(hop, PACKET_READ, 2);
      forward_check(hop, PACKET_WRITE, 10);
    end
    forward_check(0, PACKET_READ_RESPONSE, 6);
    forward_check(0, PACKET_WRITE_RESPONSE, 2);
    forward_check(5, PACKET_READ_RESPONSE, 10);

    // Response beside forwarded packets
    note("ring_atomic: response insertion beside forwarded packets");
    begin
      logic [15:0] flits [32];
      packet_t seen [$];
      int tags [3];
      int waited;
      while (ring_busy) begin
        @(negedge ring_clk);
      end
      ring_busy = 1'b1;
      for (int p = 0; p < 3; p++) begin
        tags[p] = 300 + p;
        flits[0] = header_flit(p == 0 ? 0 : 2, PACKET_READ, 1'b0, tags[p]);
        flits[1] = (p == 0) ? ADDRESS_ID : 16'(plan_random(65536));
        ring_send(flits, 2);
      end
      ring_drain();
      waited = 0;
      while (ring_rx.size() < 3 && waited < 400) begin
        @(negedge ring_clk);
        waited = waited + 1;
      end
      expect_equal(ring_rx.size(), 3, "packets out: one response, two forwarded");
      for (int i = 0; i < ring_rx.size(); i++) begin
        if (ring_rx[i].flit[0][8:0] == 9'(tags[0])) begin
          expect_equal(ring_rx[i].length, 6, "length of the inserted response");
          expect_equal({ring_rx[i].flit[5], ring_rx[i].flit[4], ring_rx[i].flit[3], ring_rx[i].flit[2]},
                       {28'd0, 4'(NUM_LANES_BUILT), 32'h5053_4551}, "ID in the inserted response");
        end else begin
          seen.push_back(ring_rx[i]);
        end
      end
      if (seen.size() == 2) begin
        expect_equal(seen[0].flit[0][8:0], tags[1], "forwarded packets in order");
        expect_equal(seen[1].flit[0][8:0], tags[2], "forwarded packets in order");
      end
      ring_rx.delete();
      ring_busy = 1'b0;
    end

    // A packet for another node that arrives while the node sends its own response waits in the buffer
    note("ring_atomic: a packet arriving while the node sends its response");
    for (int delay = 0; delay < 8; delay++) begin
      logic [15:0] flits [32];
      logic [15:0] forward_flits [32];
      packet_t response;
      packet_t forwarded;
      bit found_response;
      bit found_forward;
      int waited;
      while (ring_busy) begin
        @(negedge ring_clk);
      end
      ring_busy = 1'b1;
      flits[0] = header_flit(0, PACKET_READ, 1'b0, 410);
      flits[1] = ADDRESS_ID;
      ring_send(flits, 2);
      ring_drain();
      waited = 0;
      while (ring_out_valid !== 1'b1 && waited < 400) begin
        @(negedge ring_clk);
        waited = waited + 1;
      end
      repeat (delay) @(negedge ring_clk);
      forward_flits[0] = header_flit(3, PACKET_WRITE, 1'b0, 411);
      for (int i = 1; i < 10; i++) begin
        forward_flits[i] = 16'(plan_random(65536));
      end
      ring_send(forward_flits, 10);
      ring_drain();
      ring_wait_tag(410, 200, response, found_response);
      ring_wait_tag(411, 200, forwarded, found_forward);
      ring_busy = 1'b0;
      expect_true(found_response && found_forward, "response and buffered packet both come out");
      if (found_response && found_forward) begin
        expect_equal(response.length, 6, "length of the response");
        expect_equal({response.flit[5], response.flit[4], response.flit[3], response.flit[2]},
                     {28'd0, 4'(NUM_LANES_BUILT), 32'h5053_4551}, "ID in the response");
        expect_equal(forwarded.length, 10, "length of the buffered packet");
        expect_equal(forwarded.flit[0], {4'd2, forward_flits[0][11:0]}, "header of the buffered packet");
        for (int i = 1; i < 10; i++) begin
          expect_equal(forwarded.flit[i], forward_flits[i], $sformatf("flit %0d of the buffered packet", i));
        end
        expect_true(forwarded.ring_cycle >= response.ring_cycle + 7, "the buffered packet follows the response after a gap");
      end
    end

    // Forwarding bursts around responses
    note("ring_atomic: forwarding bursts around responses");
    for (int round = 0; round < 6; round++) begin
      logic [15:0] flits [32];
      packet_t seen;
      bit found;
      int tags [4];
      int lengths [4];
      logic [15:0] sent [4][32];
      while (ring_busy) begin
        @(negedge ring_clk);
      end
      ring_busy = 1'b1;
      flits[0] = header_flit(0, PACKET_READ, 1'b0, 420 + round);
      flits[1] = ADDRESS_FRAME + 16'(round);
      ring_send(flits, 2);
      repeat (round * 3) @(negedge ring_clk);
      for (int p = 0; p < 4; p++) begin
        tags[p] = 430 + 4 * round + p;
        lengths[p] = (p % 2 == 0) ? 10 : 2 + plan_random(5);
        sent[p][0] = header_flit(1 + p, PACKET_WRITE, 1'b0, tags[p]);
        for (int i = 1; i < lengths[p]; i++) begin
          sent[p][i] = 16'(plan_random(65536));
        end
        for (int i = 0; i < lengths[p]; i++) begin
          ring_tx.push_back({1'b1, sent[p][i]});
        end
        ring_tx.push_back({1'b0, 16'h0000});
      end
      ring_drain();
      ring_wait_tag(420 + round, 400, seen, found);
      expect_true(found && seen.length == 6 && !seen.flit[0][9], "response among forwarded bursts");
      for (int p = 0; p < 4; p++) begin
        ring_wait_tag(tags[p], 400, seen, found);
        expect_true(found && seen.length == lengths[p], $sformatf("forwarded packet %0d of a burst, length %0d", p, lengths[p]));
        if (found) begin
          expect_equal(seen.flit[0], {4'(p), sent[p][0][11:0]}, "header of a forwarded packet in a burst");
          for (int i = 1; i < lengths[p] && i < seen.length; i++) begin
            expect_equal(seen.flit[i], sent[p][i], "flit of a forwarded packet in a burst");
          end
        end
      end
      ring_busy = 1'b0;
    end

    // Sums read while windows end back to back
    note("ring_atomic: sums read across window ends");
    for (int j = 0; j < 2; j++) begin
      fill_envelopes(j, 0, 16);
    end
    fill_weights(0, 0, 64, 1'b0);
    fill_weights(1, 0, 64, 1'b0);
    start_converter(1'b0, 1'b1);
    random_thresholds(1 << 20);
    start_queues(48'h0000_0000_2000, 40);
    wait_until(plan_sync_cycle + 2);
    begin
      longint accept [2];
      int count;
      count = 20;
      base = after_pushes(4 * count + 4);
      for (int f = 0; f < 2; f++) begin
        accept[f] = 0;
        for (int k = 0; k < count; k++) begin
          int samples;
          longint last;
          samples = 20 + plan_random(20);
          push_at(4 * f + (k % 2), base + accept[f], acquire_command(28'd0, f, 4'hF, samples, plan_random(64 - samples)));
          last = last_sample(base + accept[f], 4 * f, samples);
          accept[f] = last + 1 - base;
        end
      end
      wait_until(base + 40);
      while (now < base + accept[0] - 100) begin
        check_lane(plan_random(8), "sum read across window ends");
      end
    end

    // The timer read across a carry out of bit 15, bit 31 and bit 47
    note("ring_atomic: timer read across carries");
    wait_quiet(3000);
    for (int round = 0; round < 12; round++) begin
      logic [47:0] preset;
      case (round % 3)
        0: preset = 48'h0012_3456_FFC0;
        1: preset = 48'h00AB_FFFF_FFC0;
        default: preset = 48'hFFFF_FFFF_FFC0;
      endcase
      preset = preset - 48'(12 * round);
      preset[0] = 1'b0;
      start_queues(preset, 12);
      wait_until(plan_sync_cycle + 1);
      reg_check(ADDRESS_TIMER, "timer across a carry");
      reg_check(ADDRESS_TIMER, "timer across a carry");
    end

    // A second request while an access is open is refused
    note("ring_atomic: a request while an access is open");
    begin
      logic [15:0] flits [32];
      packet_t first;
      packet_t second;
      bit found_first;
      bit found_second;
      base = after_pushes(6);
      busy_chain(0, base, 3);
      busy_chain(1, base, 3);
      wait_until(base + 10);
      ring_busy = 1'b1;
      flits[0] = header_flit(0, PACKET_READ, 1'b0, 400);
      flits[1] = ADDRESS_ENV + 16'd2;
      ring_send(flits, 2);
      flits[0] = header_flit(0, PACKET_READ, 1'b0, 401);
      flits[1] = ADDRESS_ID;
      ring_send(flits, 2);
      ring_drain();
      ring_wait_response(401, 400, second, found_second);
      ring_wait_response(400, 2000, first, found_first);
      ring_busy = 1'b0;
      expect_true(found_second && second.flit[0][9] && second.length == 2, "second request refused while the first is open");
      expect_true(found_first && !first.flit[0][9] && first.length == 10, "first request answered");
      if (found_first) begin
        expect_equal({first.flit[9], first.flit[8], first.flit[7], first.flit[6], first.flit[5], first.flit[4], first.flit[3], first.flit[2]},
                     envelope_shadow[0][2], "store word read while a second request was refused");
        expect_true(first.core_cycle > model_play_until[0] - 8 || first.core_cycle > model_play_until[1] - 8,
                    "the store read waits while both channels play");
      end
    end

    wait_quiet(3000);
    check_all_status("ring_atomic end");
  endtask

  // stores

  task automatic test_stores();
    longint base;
    logic [127:0] value;
    longint low_cycle;
    longint high_cycle;
    logic [127:0] first_word;
    logic [127:0] second_word;
    int total;

    // Noise on unselected neighbour pins
    nbr_random = 1'b1;

    for (int j = 0; j < 4; j++) begin
      fill_envelopes(j, 0, 16);
    end
    fill_envelopes(2, 40, 8);
    randomize_frames();

    // A full queue refuses the next push
    note("stores: 64 pushes fill queue 5, the 65th is refused");
    total = 100;
    start_queues(48'h0000_0400_0000, 20);
    wait_until(plan_sync_cycle + 2);
    base = after_pushes(66);
    for (int i = 0; i < 64; i++) begin
      push_at(5, base + 64 * i, pulse_command(28'd0, i % 16, 40 * i, i % 12, 2));
    end
    reg_write_refused(ADDRESS_PUSH + 16'd5, {64'd0, with_time(pulse_command(28'd0, 0, 1, 0, 1), base + 64 * 64)}, "push to a full queue");
    model_overflow[5] = 1'b1;
    check_channel(5, "full queue");
    clear_channel_flags(5);
    check_channel(5, "overflow cleared");

    // The queue runs, and pushes go on past 64 while it runs
    note("stores: queue 5 pushed past 64 entries while it runs");
    for (int i = 64; i < total; i++) begin
      while (model_queue[5].size() >= 64) begin
        wait_cycles(8);
      end
      push_at(5, base + 64 * i, pulse_command(28'd0, i % 16, 40 * i, (i * 5) % 12, 2));
    end
    for (int slot = 0; slot < 8; slot++) begin
      int word;
      word = (slot < 4) ? slot : 56 + slot;
      reg_read(ADDRESS_CMD + 16'(256 + 64 + word), value, low_cycle, high_cycle);
      expect_equal(value, {64'd0, command_shadow[1][64 + word]}, $sformatf("command table 1 word %0d after %0d pushes", 64 + word, total));
    end
    wait_until(base + 64 * total + 20);
    expect_equal(released_count(5), total, "pulses released from queue 5");

    // An envelope reloaded with another shape
    note("stores: envelope reload");
    base = after_pushes(1);
    push_at(4, base, pulse_command(28'd0, 4, 123, 40, 8));
    wait_until(base + 30);
    fill_envelopes(2, 40, 8);
    base = after_pushes(1);
    push_at(4, base, pulse_command(28'd0, 4, 124, 40, 8));
    wait_until(base + 30);
    expect_equal(released_count(4), 2, "pulses before and after the reload");

    // A pulse of 256 words, and one whose words wrap past the end of the store
    note("stores: a 256-word pulse and an envelope address wrap");
    fill_envelopes(1, 16, 240);
    base = after_pushes(2);
    push_at(2, base, pulse_command(28'd0, 2, 125, 100, 256));
    push_at(3, base + 40, pulse_command(28'd0, 3, 126, 250, 10));
    wait_until(base + 530);
    expect_equal(released_count(2), 1, "the 256-word pulse released");

    // A store slot wanted by a channel and the ring
    note("stores: ring access to a store with one channel playing");
    base = after_pushes(12);
    busy_chain(6, base, 12);
    wait_until(base + 20);
    first_word = {plan_word(), plan_word()};
    reg_write(ADDRESS_ENV + 16'(3 * 256 + 60), first_word);
    reg_read(ADDRESS_ENV + 16'(3 * 256 + 60), value, low_cycle, high_cycle);
    expect_equal(value, first_word, "store word written and read while the other channel plays");
    expect_true(high_cycle < base + 12 * 32, "the ring takes the idle channel's slot during the pulses");

    // Both channels play: a posted write waits, a second one is refused
    note("stores: both channels play, a posted write and a refused one");
    // Give the refused word a known value first, because no reset initializes the stores
    reg_write(ADDRESS_ENV + 16'(3 * 256 + 62), {plan_word(), plan_word()});
    base = after_pushes(32);
    busy_chain(6, base, 16);
    busy_chain(7, base, 16);
    wait_until(base + 20);
    first_word = {plan_word(), plan_word()};
    second_word = {plan_word(), plan_word()};
    reg_write(ADDRESS_ENV + 16'(3 * 256 + 61), first_word);
    reg_write_refused(ADDRESS_ENV + 16'(3 * 256 + 62), second_word, "second write to a busy store");
    model_store_refused = model_store_refused + 1;
    reg_read(ADDRESS_ENV + 16'(3 * 256 + 61), value, low_cycle, high_cycle);
    expect_equal(value, first_word, "a read after a posted write returns the new word");
    expect_true(high_cycle > base + 16 * 32, "the store read waits while both channels play");
    reg_check(ADDRESS_STORE_REFUSED, "refused writes counted");
    reg_check(ADDRESS_ENV + 16'(3 * 256 + 62), "the refused write changed nothing");

    // Weight store access while a window of the feedline is open
    note("stores: weight store access while a window is open");
    fill_weights(1, 0, 64, 1'b0);
    start_converter(1'b0, 1'b1);
    base = after_pushes(1);
    push_at(7, base, acquire_command(28'd0, 1, 4'hF, 64, 0));
    wait_until(base + 10);
    reg_write(ADDRESS_WGT + 16'(256 + 100), {plan_word(), plan_word()});
    reg_check(ADDRESS_WGT + 16'(256 + 100), "weight word written while a window is open");
    wait_until(base + 160);
    for (int k = 4; k < 8; k++) begin
      check_lane(k, "window beside weight store traffic");
    end

    // Pushes wait for command table 0 while its four channels fetch in every cycle. Their
    // queues hold waits that fall due together, so the table is busy for about 250 cycles from
    // base. The pushes start a ring cycle apart more each time, so that they meet the round robin
    // at different points, and each has its own time so that a push done twice or not at all
    // shows in the table.
    note("stores: pushes to channel 3 while the four channels of its table fetch back to back");
    begin
      int table_slot [3];
      base = after_pushes(3 * 64 + 60);
      for (int i = 0; i < 64; i++) begin
        for (int c = 0; c < 4; c++) begin
          if (c < 3 || i < 60) begin
            push_at(c, base, wait_command(28'd0));
          end
        end
      end
      wait_until(base - 40);
      for (int i = 0; i < 3; i++) begin
        table_slot[i] = 64 * 3 + model_pushes_since_reset[3] % 64;
        push_at(3, base - i, wait_command(28'd0));
        if (i == 0) begin
          expect_true(now < base + 3 * 64 + 60, "bench plan: the first push to channel 3 is answered while the table is busy");
        end
        repeat (i + 1) @(negedge ring_clk);
      end

      // Each push is done once, with its own word at its place in the queue
      for (int i = 0; i < 3; i++) begin
        reg_check(ADDRESS_CMD + 16'(table_slot[i]), $sformatf("command table word of push %0d while the table is busy", i));
      end
      wait_until(base + 700);
      for (int c = 0; c < 4; c++) begin
        check_channel(c, "queues emptied after the busy table");
      end
    end

    wait_quiet(3000);
    check_all_status("stores end");
  endtask

  // timer

  task automatic test_timer();
    longint base;
    int released_5;
    int released_6;
    longint release_at;
    longint last;

    for (int j = 0; j < 4; j++) begin
      fill_envelopes(j, 0, 16);
    end
    fill_weights(1, 0, 64, 1'b0);
    randomize_frames();

    // Nothing releases before the first sync, though the timer has passed the command's time
    note("timer: commands wait for the first sync");
    reg_check(ADDRESS_TIMER, "timer counting from reset");
    reg_check(ADDRESS_STATUS, "run bit clear before the first sync");
    fill_weights(0, 0, 16, 1'b1);
    fill_weights(1, 0, 16, 1'b1);
    ddc_bias = 1'b1;
    start_converter(1'b0, 1'b1);
    // Every head holds a command that is not a pulse, and an acquire behind it, at the first sync
    push(2, acquire_command(28'd0, 0, 4'b0011, 8, 0));
    for (int c = 0; c < 8; c++) begin
      if (c != 2) begin
        push(c, wait_command(28'(40 + 7 * c)));
      end
      push(c, acquire_command(28'(100 + 20 * c), c % 2, (c % 4 < 2) ? 4'b0011 : 4'b0001, 5, c));
    end
    push(0, pulse_command(28'd300, 0, 77, 0, 4));
    // Positive first windows on lanes 0 and 1, so their results change
    lane_sign[0] = 1'b1;
    lane_sign[1] = 1'b1;
    push(1, pulse_command(28'd300, 1, 78, 4, 4));
    push(1, pulse_command(28'd400, 1, 79, 8, 4));
    wait_cycles(600);
    expect_equal(released_count(0), 0, "no release before the first sync");
    reg_check(ADDRESS_STATUS, "run bit clear before the first sync");
    start_queues(48'd0, 20);
    wait_until(plan_sync_cycle + 460);
    expect_release_from(2, 0, plan_sync_cycle + 1, "acquire due at the preset, outside the on-time rule");
    for (int c = 0; c < 8; c++) begin
      expect_release(c, 1, plan_sync_cycle + 1 + 100 + 20 * c, "acquire behind the head at the first sync");
    end
    expect_release(0, 2, plan_sync_cycle + 1 + 300, "pulse after the sync");
    expect_release(1, 3, plan_sync_cycle + 1 + 400, "second pulse after the sync");
    for (int k = 0; k < 8; k++) begin
      check_lane(k, "windows after the first sync");
    end
    reg_check(ADDRESS_STATUS, "run bit after the first sync");
    reg_check(ADDRESS_TIMER, "timer after the first sync");

    // A sync during a pulse is ignored, from its release cycle to its last output cycle
    note("timer: syncs during a pulse");
    base = after_pushes(2);
    push_at(2, base, pulse_command(28'd0, 2, 80, 0, 16));
    release_at = base;
    reg_write(ADDRESS_TIMER_PRESET, {80'd0, 48'h0000_7000_0000});
    request_sync(release_at);
    request_sync(release_at + 20);
    request_sync(release_at + 4 + 32);
    wait_until(release_at + 50);
    expect_true(model_sync_ignored, "model: syncs during the pulse ignored");
    reg_check(ADDRESS_STATUS, "sync ignored during a pulse");
    reg_check(ADDRESS_TIMER, "timer unchanged by ignored syncs");
    reg_write(ADDRESS_STATUS, {126'd0, 1'b1, 1'b0});
    reg_check(ADDRESS_STATUS, "sync-ignored bit cleared");

    // The cycle after the last output cycle takes a sync
    base = after_pushes(2);
    push_at(3, base, pulse_command(28'd0, 3, 81, 0, 2));
    plan_preset = 48'h0000_7000_0000;
    plan_sync_cycle = base + 5 + 4;
    request_sync(base + 5 + 4);
    wait_until(base + 20);
    expect_true(model_run && timer_at(base + 10) == 48'h0000_7000_0000, "model: sync after the last output cycle accepted");
    reg_check(ADDRESS_TIMER, "timer after a sync that follows a pulse");
    reg_check(ADDRESS_STATUS, "status after an accepted sync");

    // A sync while a window is open is ignored, up to the cycle after its last sample
    note("timer: syncs during a window");
    start_converter(1'b0, 1'b1);
    reg_write(ADDRESS_TIMER_PRESET, {80'd0, 48'h0000_0800_0000});
    base = after_pushes(1);
    last = last_sample(base, 4, 10);
    push_at(4, base, acquire_command(28'd0, 1, 4'b0001, 10, 0));
    request_sync(base);
    request_sync(last + 1);
    wait_until(last + 3);
    expect_true(model_sync_ignored, "model: syncs during the window ignored");
    reg_check(ADDRESS_STATUS, "sync ignored during a window");
    reg_write(ADDRESS_STATUS, {126'd0, 1'b1, 1'b0});
    plan_preset = 48'h0000_0800_0000;
    plan_sync_cycle = last + 2 + 20;
    request_sync(plan_sync_cycle);
    wait_until(plan_sync_cycle + 4);
    reg_check(ADDRESS_TIMER, "timer after a sync that follows a window");
    check_lane(4, "window beside ignored syncs");

    // Second sync with commands waiting: a time behind the new timer is released at once
    note("timer: sync with commands waiting");
    start_queues(48'd200_000_000, 20);
    wait_until(plan_sync_cycle + 2);
    base = after_pushes(3);
    released_5 = released_count(5);
    released_6 = released_count(6);
    push(5, pulse_command(28'd200_000_900, 5, 90, 0, 4));
    push(5, pulse_command(28'd1000, 5, 91, 4, 4));
    push(6, pulse_command(28'd200_001_500, 6, 92, 8, 4));
    wait_until(plan_sync_cycle + 400);
    reg_write(ADDRESS_TIMER_PRESET, {80'd0, 48'd0});
    base = now + 20;
    request_sync(base);
    plan_preset = 48'd0;
    plan_sync_cycle = base;
    wait_until(base + 1100);
    expect_release_from(5, released_5, base + 2, "command behind the new timer");
    expect_release_from(6, released_6, base + 2, "command behind the new timer");
    expect_release(5, released_5 + 1, base + 1 + 1000, "command in the new time base");
    check_channel(5, "late bit of a command released at once");
    check_channel(6, "late bit of a command released at once");

    // A pulse due in the cycle after an accepted sync waits
    note("timer: a pulse due in the cycle after a sync");
    wait_quiet(1000);
    reg_write(ADDRESS_TIMER_PRESET, {80'd0, 48'h0000_0005_0000});
    push(7, pulse_command(28'h005_0000, 7, 97, 3, 2));
    push(7, pulse_command(28'h005_0100, 7, 98, 4, 2));
    base = now + 20;
    plan_preset = 48'h0000_0005_0000;
    plan_sync_cycle = base;
    request_sync(base);
    wait_until(base + 300);
    expect_release_from(7, released_count(7) - 2, base + 2, "pulse due in the cycle after the sync");
    expect_release(7, released_count(7) - 1, base + 1 + 256, "pulse after it, on time");

    // Odd preset: channels sharing a store still start together
    note("timer: odd preset, channels of one store together");
    wait_quiet(1000);
    start_queues(48'h0000_0000_0777, 20);
    wait_until(plan_sync_cycle + 2);
    base = after_pushes(2);
    push_at(0, base, pulse_command(28'd0, 0, 95, 0, 5));
    push_at(1, base, pulse_command(28'd0, 1, 96, 5, 5));
    wait_until(base + 30);
    expect_release(0, released_count(0) - 1, base, "channel 0 with an odd preset");
    expect_release(1, released_count(1) - 1, base, "channel 1 with an odd preset");

    // A sync with an acquire at the front of every queue, in either head place
    for (int round = 0; round < 2; round++) begin
      logic [47:0] jump;
      note($sformatf("timer: sync with acquires at the queue fronts, round %0d", round));
      wait_quiet(1000);
      if (round == 1) begin
        base = after_pushes(8);
        for (int c = 0; c < 8; c++) begin
          push_at(c, base, wait_command(28'd0));
        end
        wait_until(base + 2);
      end
      jump = timer_of(now) + 48'd20000;
      jump[0] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        logic [47:0] acquire_time;
        acquire_time = jump + 48'(200 + 20 * c);
        push(c, acquire_command(acquire_time[27:0], c % 2, 4'b0011, 5, c));
      end
      reg_write(ADDRESS_TIMER_PRESET, {80'd0, jump});
      base = now + 20;
      plan_preset = jump;
      plan_sync_cycle = base;
      request_sync(base);
      wait_until(base + 400);
      for (int c = 0; c < 8; c++) begin
        expect_release(c, released_count(c) - 1, base + 1 + 200 + 20 * c, "acquire at the queue front at a sync");
      end
      for (int k = 0; k < 8; k++) begin
        check_lane(k, "windows after a sync with acquires at the fronts");
      end
    end

    // A preset that puts each front command 2^27 - 1 cycles behind the timer. It is due only in
    // the cycle after the sync, in either head place, and the pulse behind it is on time
    for (int round = 0; round < 2; round++) begin
      logic [47:0] edge_time;
      logic [47:0] preset;
      logic [47:0] pulse_time;
      note($sformatf("timer: sync with the front commands at the horizon, round %0d", round));
      wait_quiet(1000);
      if (round == 1) begin
        base = after_pushes(8);
        for (int c = 0; c < 8; c++) begin
          push_at(c, base, wait_command(28'd0));
        end
        wait_until(base + 2);
      end
      edge_time = timer_of(now) + 48'd20000;
      preset = edge_time + 48'h0000_07FF_FFFF;
      for (int c = 0; c < 8; c++) begin
        pulse_time = preset + 48'(100 + c);
        push(c, wait_command(edge_time[27:0]));
        push(c, pulse_command(pulse_time[27:0], c, 990 + c, c, 2));
      end
      reg_write(ADDRESS_TIMER_PRESET, {80'd0, preset});
      base = now + 20;
      plan_preset = preset;
      plan_sync_cycle = base;
      request_sync(base);
      wait_until(base + 140);
      for (int c = 0; c < 8; c++) begin
        expect_release(c, released_count(c) - 2, base + 1, "front command due only in the cycle after the sync");
        expect_release(c, released_count(c) - 1, base + 101 + c, "pulse behind it, on time");
      end
    end

    wait_quiet(2000);
    check_all_status("timer end");
  endtask

  // phase_wait

  task automatic test_phase_wait();
    longint base;
    longint last;

    for (int j = 0; j < 4; j++) begin
      fill_envelopes(j, 0, 16);
    end
    fill_weights(0, 0, 64, 1'b1);
    ddc_bias = 1'b1;
    randomize_frames();
    reg_write(ADDRESS_FRAME + 16'd1, {80'd0, 24'h100000, 24'h3C0000});
    reg_write(ADDRESS_FRAME + 16'd2, {80'd0, 24'h100000, 24'h000000});
    start_queues(48'h0000_0000_0100, 40);
    wait_until(plan_sync_cycle + 2);

    // Second review case 3: a pulse due while the previous one plays starts after it, with the phase of its start
    note("phase_wait: pulses that wait for the previous pulse");
    base = after_pushes(6);
    push_at(0, base, pulse_command(28'd0, 1, 10, 0, 16));
    push_at(0, base + 4, pulse_command(28'd0, 1, 11, 3, 8));
    push_at(0, base + 40, pulse_command(28'd0, 1, 12, 5, 4));
    push_at(4, base, pulse_command(28'd0, 5, 13, 0, 16));
    push_at(4, base + 31, pulse_command(28'd0, 2, 14, 1, 3));
    push_at(4, base + 80, pulse_command(28'd0, 2, 15, 1, 3));
    wait_until(base + 100);
    expect_release(0, 1, base + 32, "pulse behind a 16-word pulse");
    expect_release(0, 2, base + 48, "pulse behind a waiting pulse");
    expect_release(4, 1, base + 32, "pulse one cycle early");
    check_channel(0, "late after waiting");
    check_channel(4, "late after waiting");
    clear_channel_flags(0);
    clear_channel_flags(4);

    // A pair that waits for its result plays with the phase of its start
    note("phase_wait: a pair that waits for a fresh result");
    start_converter(1'b1, 1'b0);
    set_select(2, 1);
    random_thresholds(1000);
    base = after_pushes(3);
    last = last_sample(base, 0, 24);
    push_at(0, base, acquire_command(28'd0, 0, 4'b0011, 24, 7));
    push_at(2, base + 12, pair_first_command(28'd0, 1, 20, 2, 4));
    push(2, pair_second_command(2, 21, 6, 4));
    wait_until(last + 30);
    expect_release(2, 0, last + 7, "pair waiting for a fresh result");
    check_channel(2, "pair waiting for a fresh result");

    // A pulse due while an update of its frame is pending waits one cycle and sees it
    note("phase_wait: pulses that wait for a pending update");
    base = after_pushes(4);
    push_at(1, base, update_command(28'd0, 1, 24'h012345, 1'b0));
    push_at(3, base, update_command(28'd0, 1, 24'h054321, 1'b0));
    push_at(5, base + 1, pulse_command(28'd0, 1, 30, 0, 4));
    push_at(6, base + 2, pulse_command(28'd0, 1, 31, 4, 4));
    wait_until(base + 30);
    expect_release_from(5, 0, base + 3, "pulse behind two pending updates");
    expect_release_from(6, 0, base + 3, "pulse behind a pending update");
    check_channel(5, "late after a pending update");

    // A pulse in the cycle of an update of its frame does not see it and does not wait
    base = after_pushes(2);
    push_at(7, base, update_command(28'd0, 2, 24'h300000, 1'b0));
    push_at(6, base, pulse_command(28'd0, 2, 32, 2, 4));
    wait_until(base + 30);
    expect_release(6, 1, base, "pulse released with an update of its frame");

    // A pair with no second word plays nothing when its result is 1, and waits for the previous pulse either way
    note("phase_wait: pairs with no second word behind a playing pulse, every channel");
    nbr_level = 8'b1010_1010;
    for (int c = 0; c < 8; c++) begin
      set_select(c, 8 + c);
      clear_channel_flags(c);
    end
    base = after_pushes(24);
    for (int c = 0; c < 8; c++) begin
      push_at(c, base + c, pulse_command(28'd0, c, 40 + c, 0, 16));
      push_at(c, base + c + 2, pair_first_command(28'd0, c, 50 + c, 2, 2));
      push_at(c, base + c + 40, (c % 2 == 1) ? wait_command(28'd0) : pulse_command(28'd0, c, 60 + c, 6, 2));
    end
    wait_until(base + 60);
    for (int c = 0; c < 8; c++) begin
      expect_release(c, released_count(c) - 2, base + c + 32, "pair with no second word");
      check_channel(c, "pair with no second word");
      clear_channel_flags(c);
    end

    // A pair right behind a wait is on time only when the wait left 32 cycles before the pair's
    // time, because the pair's second word enters the head when the wait leaves
    note("phase_wait: pairs right behind a wait, 33 cycles and one cycle after it");
    base = after_pushes(24);
    for (int c = 0; c < 4; c++) begin
      push_at(c, base, wait_command(28'd0));
      push_at(c, base + 33 + c, pair_first_command(28'd0, c, 70 + c, 2, 2));
      push(c, pair_second_command(8 + c, 71 + c, 3, 2));
      push_at(c + 4, base, wait_command(28'd0));
      push_at(c + 4, base + 1 + c, pair_first_command(28'd0, c + 4, 74 + c, 2, 2));
      push(c + 4, pair_second_command(12 + c, 75 + c, 3, 2));
    end
    wait_until(base + 80);
    for (int c = 0; c < 4; c++) begin
      expect_release(c, released_count(c) - 1, base + 33 + c, "pair 33 cycles behind a wait, on time");
      expect_release_from(c + 4, released_count(c + 4) - 1, (c < 2) ? base + HEAD_DELAY : base + 1 + c, "pair one cycle behind a wait");
    end
    for (int c = 0; c < 8; c++) begin
      check_channel(c, "pair behind a wait");
      clear_channel_flags(c);
    end

    // Waits, reserved opcodes and a second word with no first word, every channel
    note("phase_wait: wait commands, reserved opcodes and stray second words, every channel");
    begin
      int released_before [8];
      base = after_pushes(40);
      for (int c = 0; c < 8; c++) begin
        released_before[c] = released_count(c);
        push_at(c, base + c, wait_command(28'd0));
        push_at(c, base + c + 40, command_word((c % 2 == 0) ? 3'd6 : 3'd7, 28'd0, 33'(plan_word())));
        push_at(c, base + c + 400, pulse_command(28'd0, c, 45, 1, 2));
        push(c, pair_second_command(c, 46, 3, 2));
        push_at(c, base + c + 440, pair_first_command(28'd0, c, 47, 4, 2));
        push(c, pair_second_command(8 + c, 48, 5, 2));
      end
      wait_until(base + 100);
      for (int c = 0; c < 8; c++) begin
        check_channel(c, "reserved opcode");
        clear_channel_flags(c);
      end
      wait_until(base + 500);
      for (int c = 0; c < 8; c++) begin
        check_channel(c, "stray second word");
        expect_equal(released_count(c), released_before[c] + 4, $sformatf("channel %0d releases after the command kinds", c));
      end
    end

    wait_quiet(2000);
    check_all_status("phase_wait end");
  endtask

  // acquire

  task automatic test_acquire();
    longint base;
    longint last;
    longint last2;

    // Noise on unselected neighbour pins
    nbr_random = 1'b1;

    fill_weights(0, 0, 64, 1'b0);
    fill_weights(0, 248, 8, 1'b0);
    fill_weights(1, 0, 256, 1'b0);
    for (int j = 0; j < 4; j++) begin
      fill_envelopes(j, 0, 8);
    end
    start_converter(1'b0, 1'b1);
    random_thresholds(1 << 24);
    randomize_frames();
    set_select(1, 1);
    start_queues(48'h0000_0000_3000, 40);
    wait_until(plan_sync_cycle + 2);

    // Second review case 6: an acquire for a busy feedline waits for the cycle after the last sample
    note("acquire: a second acquire while a window is open");
    base = after_pushes(4);
    last = last_sample(base, 0, 40);
    last2 = last_sample(last + 1, 1, 30);
    push_at(0, base, acquire_command(28'd0, 0, 4'b0001, 40, 0));
    push_at(1, base + 10, acquire_command(28'd0, 0, 4'b0010, 30, 5));
    push_at(1, base + 50, pair_first_command(28'd0, 1, 40, 0, 2));
    push(1, pair_second_command(2, 41, 2, 2));
    wait_until(base + 20);
    reg_check(ADDRESS_STATUS, "window open");
    wait_until(last2 + 30);
    expect_release(1, 0, last + 1, "acquire for a busy feedline");
    expect_release(1, 1, last2 + 7, "pair on the later window's result");
    check_lane(0, "first window kept");
    check_lane(1, "second window");
    check_channel(1, "late acquire");

    // Acquires due together on one feedline, and one on the other feedline
    note("acquire: acquires due together");
    base = after_pushes(4);
    last = last_sample(base, 4, 20);
    push_at(2, base, acquire_command(28'd0, 1, 4'b0001, 20, 1));
    push_at(3, base, acquire_command(28'd0, 1, 4'b0110, 25, 2));
    push_at(6, base, acquire_command(28'd0, 0, 4'b0010, 22, 3));
    push_at(5, base, acquire_command(28'd0, 1, 4'b0011, 12, 4));
    wait_until(base + 200);
    expect_release(2, 0, base, "lowest channel first");
    expect_release(3, 0, last + 1, "next channel after the window");
    expect_release(6, 0, base, "other feedline at once");
    for (int k = 0; k < 8; k++) begin
      check_lane(k, "acquires due together");
    end
    for (int c = 0; c < 8; c++) begin
      check_channel(c, "acquires due together");
    end

    // One sample early: the next acquire waits one cycle
    note("acquire: back to back, one cycle early and exactly on time");
    base = after_pushes(4);
    last = last_sample(base, 0, 10);
    last2 = last_sample(last + 1, 0, 8);
    push_at(0, base, acquire_command(28'd0, 0, 4'hF, 10, 20));
    push_at(5, last, acquire_command(28'd0, 0, 4'b0011, 8, 30));
    push_at(6, last2 + 1, acquire_command(28'd0, 0, 4'b0001, 9, 40));
    wait_until(last2 + 60);
    expect_release(5, 1, last + 1, "acquire one cycle early");
    expect_release(6, 1, last2 + 1, "acquire exactly on time");
    for (int k = 0; k < 4; k++) begin
      check_lane(k, "back-to-back windows");
    end
    check_channel(5, "one cycle early");
    check_channel(6, "on time");

    // The counted strobe is the lowest masked lane's
    note("acquire: lanes with different strobe phases in one window");
    ddc_phase[5] = 1'b0;
    base = after_pushes(1);
    push_at(0, base, acquire_command(28'd0, 1, 4'b0011, 12, 50));
    wait_until(base + 50);
    check_lane(4, "counted lane");
    check_lane(5, "lane with the other strobe phase");
    reg_write(ADDRESS_SUM + 16'd5, {85'd0, 1'b1, 42'd0});
    check_lane(5, "missed strobe cleared");
    ddc_phase[5] = 1'b1;

    // Weight addresses wrap, a one-sample window, and a mask with no lane
    note("acquire: weight address wrap, one sample, empty mask");
    base = after_pushes(3);
    push_at(0, base, acquire_command(28'd0, 0, 4'b0111, 12, 250));
    push_at(4, base, acquire_command(28'd0, 1, 4'b0010, 1, 63));
    push_at(7, base + 5, acquire_command(28'd0, 1, 4'b0000, 5, 0));
    wait_until(base + 60);
    check_lane(0, "weight addresses wrap");
    check_lane(1, "weight addresses wrap");
    check_lane(2, "weight addresses wrap");
    check_lane(5, "one-sample window");
    check_channel(7, "acquire with no lane");
    clear_channel_flags(7);

    // Lanes that are not built: a mask bit of one sets the bad command bit, its registers read 0,
    // and a threshold write or a select that names it is refused
    if (NUM_LANES_BUILT < 8) begin
      note("acquire: a mask of lanes that are not built");
      base = after_pushes(2);
      push_at(7, base, acquire_command(28'd0, 1, 4'b1000, 5, 0));
      push_at(6, base + 40, acquire_command(28'd0, 1, 4'b1001, 6, 0));
      wait_until(base + 80);
      expect_release(7, released_count(7) - 1, base, "acquire of lanes that are not built");
      check_channel(7, "acquire of lanes that are not built");
      check_channel(6, "acquire of a built lane and one that is not");
      clear_channel_flags(6);
      clear_channel_flags(7);
      check_lane(7, "lane that is not built");
      check_lane(4, "built lane beside one that is not");
      reg_write_refused(ADDRESS_THRESHOLD + 16'd7, {plan_word(), plan_word()}, "threshold write of a lane that is not built");
      reg_check(ADDRESS_THRESHOLD + 16'd7, "threshold of a lane that is not built");
      reg_check(ADDRESS_SUM + 16'd3, "sum of a lane that is not built");
      set_select(3, 6);
    end

    // The longest window, 256 samples over every weight word
    note("acquire: a window of 256 samples");
    base = after_pushes(1);
    last = last_sample(base, 4, 256);
    push_at(5, base, acquire_command(28'd0, 1, 4'b0011, 256, 200));
    wait_until(base + 100);
    reg_check(ADDRESS_STATUS, "window of 256 samples open");
    wait_until(last + 10);
    check_lane(4, "window of 256 samples");
    check_lane(5, "window of 256 samples");

    // A conditional update routed to a local lane waits for its result
    note("acquire: conditional update on a local result");
    set_select(3, 4);
    base = after_pushes(3);
    last = last_sample(base, 4, 14);
    push_at(4, base, acquire_command(28'd0, 1, 4'b0001, 14, 9));
    push_at(3, base + 6, update_command(28'd0, 3, 24'h0ABCDE, 1'b1));
    push_at(2, last + 8, pulse_command(28'd0, 3, 60, 1, 2));
    wait_until(last + 30);
    expect_release(3, 1, last + 7, "conditional update waiting for the result");
    reg_check(ADDRESS_FRAME + 16'd3, "frame after a conditional update on a local result");

    wait_quiet(2000);
    check_all_status("acquire end");
  endtask

  // model_vectors

  localparam int VECTOR_DEPTH = 8192;
  localparam int KIND_WRITE = 1;
  localparam int KIND_PUSH = 2;
  localparam int KIND_SYNC = 3;
  localparam int KIND_OUTPUT = 4;
  localparam int KIND_RESULTS = 5;
  localparam int KIND_REGISTER = 6;
  localparam int KIND_END = 7;

  logic [255:0] vectors [VECTOR_DEPTH];

  // The reference model's run, from tests/cases/model_vectors.hex, checked at the pins cycle by cycle
  task automatic test_model_vectors();
    int index;
    int cycles;
    int compared;
    longint sync_cycle;
    logic [7:0] results;
    logic [47:0] preset;

    for (int i = 0; i < VECTOR_DEPTH; i++) begin
      vectors[i] = '0;
    end
    $readmemh("tests/cases/model_vectors.hex", vectors);
    nbr_loopback = 1'b1;

    // Setup from the vectors
    note("model_vectors: setup from the reference model's vectors");
    index = 0;
    while (index < VECTOR_DEPTH && vectors[index][255:248] == 8'(KIND_WRITE)) begin
      reg_write(16'(vectors[index][247:192]), vectors[index][127:0]);
      index = index + 1;
    end
    while (index < VECTOR_DEPTH && vectors[index][255:248] == 8'(KIND_PUSH)) begin
      push(int'(vectors[index][247:192]), vectors[index][63:0]);
      index = index + 1;
    end
    expect_equal(vectors[index][255:248], KIND_SYNC, "sync record after the setup");
    if (vectors[index][255:248] != 8'(KIND_SYNC)) begin
      return;
    end
    cycles = int'(vectors[index][247:192]);
    preset = vectors[index][47:0];
    index = index + 1;

    // The model's cycle 0 is the sync cycle
    sync_cycle = now + 40;
    plan_sync_cycle = sync_cycle;
    plan_preset = preset;
    vector_sync = sync_cycle;
    request_sync(sync_cycle);
    note($sformatf("model_vectors: sync in cycle %0d, %0d cycles of vectors", sync_cycle, cycles));
    wait_until(sync_cycle);
    results = '0;
    compared = 0;
    for (int k = 0; k < cycles; k++) begin
      logic [63:0] sample [8];
      logic [23:0] phase [8];
      logic [11:0] amplitude [8];
      bit valid [8];
      for (int c = 0; c < 8; c++) begin
        valid[c] = 1'b0;
        sample[c] = '0;
        phase[c] = '0;
        amplitude[c] = '0;
      end
      while (index < VECTOR_DEPTH && vectors[index][247:192] == 56'(k)
             && (vectors[index][255:248] == 8'(KIND_OUTPUT) || vectors[index][255:248] == 8'(KIND_RESULTS))) begin
        if (vectors[index][255:248] == 8'(KIND_OUTPUT)) begin
          int c;
          c = int'(vectors[index][135:128]);
          valid[c] = 1'b1;
          sample[c] = vectors[index][63:0];
          phase[c] = vectors[index][87:64];
          amplitude[c] = vectors[index][99:88];
        end else begin
          results = vectors[index][135:128];
        end
        index = index + 1;
      end
      check_count = check_count + 1;
      for (int c = 0; c < 8; c++) begin
        if (duc_valid[c] !== valid[c] || duc_sample[64 * c +: 64] !== sample[c] || duc_phase[24 * c +: 24] !== phase[c]
            || duc_amp[12 * c +: 12] !== amplitude[c]) begin
          fail($sformatf("model vectors, cycle %0d of the run, channel %0d: expected valid %0d sample %016h phase %06h amp %03h, seen valid %0d sample %016h phase %06h amp %03h",
                         k, c, valid[c], sample[c], phase[c], amplitude[c], duc_valid[c], duc_sample[64 * c +: 64],
                         duc_phase[24 * c +: 24], duc_amp[12 * c +: 12]));
        end
      end
      if (nbr_result_out !== results) begin
        fail($sformatf("model vectors, cycle %0d of the run: nbr_result_out expected %08b, seen %08b", k, results, nbr_result_out));
      end
      compared = compared + 1;
      @(negedge core_clk);
    end
    note($sformatf("model_vectors: %0d cycles compared with the reference model", compared));

    // Registers at the end of the run
    while (index < VECTOR_DEPTH && vectors[index][255:248] == 8'(KIND_REGISTER)) begin
      logic [127:0] value;
      longint low_cycle;
      longint high_cycle;
      reg_read(16'(vectors[index][247:192]), value, low_cycle, high_cycle);
      expect_equal(value, vectors[index][127:0], $sformatf("register 0x%04h at the end of the model's run", vectors[index][207:192]));
      index = index + 1;
    end
    expect_equal(vectors[index][255:248], KIND_END, "end record of the vectors");
    check_all_status("model_vectors end");
  endtask
