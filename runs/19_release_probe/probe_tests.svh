// Release timing probe runs

  task automatic test_storm();
    longint base;
    logic [63:0] words [8][$];
    longint first_out;
    longint last_out;

    for (int j = 0; j < 4; j++) begin
      fill_envelopes(j, 0, 24);
    end
    randomize_frames();
    for (int c = 0; c < 8; c++) begin
      set_select(c, 8 + c);
    end
    nbr_level = 8'b1010_0110;
    start_queues(48'h0000_0000_0100, 40);
    wait_until(plan_sync_cycle + 2);

    // Push twenty one-word pulses due two cycles apart on channel 0
    base = after_pushes(20);
    for (int i = 0; i < 20; i++) begin
      push_at(0, base + 2 * i, pulse_command(28'd0, 3, 100 + i, i % 16, 1));
    end
    first_out = -1;
    last_out = -1;
    while (now < base + 200) begin
      @(negedge core_clk);
      if (duc_valid[0]) begin
        if (first_out < 0) begin
          first_out = now;
        end
        last_out = now;
      end
    end
    $display("PROBE one-word pulses: output cycles %0d to %0d, %0d cycles for 40 output cycles", first_out, last_out,
             last_out - first_out + 1);
    wait_quiet(4000);
    for (int c = 0; c < 8; c++) begin
      clear_channel_flags(c);
    end

    // Make every queue due at once, with ring writes to frames in the burst
    for (int round = 0; round < 4; round++) begin
      int per_channel;
      per_channel = 24 + plan_random(14);
      for (int c = 0; c < 8; c++) begin
        words[c].delete();
        while (words[c].size() < per_channel) begin
          int pick;
          int frame;
          pick = plan_random(20);
          frame = plan_random(16);
          if (pick < 7) begin
            words[c].push_back(update_command(28'd0, frame, 24'(plan_word()), 1'b0));
          end else if (pick < 13) begin
            words[c].push_back(pulse_command(28'd0, frame, 200 + c, plan_random(16), 1));
          end else if (pick < 15) begin
            words[c].push_back(pulse_command(28'd0, frame, 300 + c, plan_random(16), 2));
          end else if (pick < 18) begin
            words[c].push_back(pair_first_command(28'd0, frame, 400 + c, plan_random(16), 1));
            words[c].push_back(pair_second_command(plan_random(16), 500 + c, plan_random(16), 1));
          end else begin
            words[c].push_back(wait_command(28'd0));
          end
        end
      end
      base = after_pushes(8 * (per_channel + 1) + 4);
      for (int i = 0; i < per_channel + 1; i++) begin
        for (int c = 0; c < 8; c++) begin
          if (i < words[c].size()) begin
            push_at(c, base + ((round % 2 == 0) ? 0 : plan_random(4)), words[c][i]);
          end
        end
      end
      wait_until(base - 40 + 8 * round);
      for (int f = 0; f < 3; f++) begin
        reg_write(ADDRESS_FRAME + 16'(plan_random(16)), {80'd0, 24'(plan_word()), 24'(plan_word())});
      end
      wait_quiet(8000);
      for (int c = 0; c < 8; c++) begin
        clear_channel_flags(c);
      end
      note($sformatf("storm round %0d done", round));
    end
  endtask
