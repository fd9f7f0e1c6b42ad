--- a/tb/pseq_tb.sv
+++ b/tb/pseq_tb.sv
@@ -215,6 +215,7 @@
   longint ddc_drop [8];
   bit ddc_bias;
   bit lane_sign [8];
+  logic [23:0] ddc_planned [8][longint];
   longint vector_sync;
   logic [63:0] vector_seed;
 
@@ -233,7 +234,8 @@
   end
 
   // Samples change in every cycle, so a sample taken in the wrong cycle shows in the sum.
-  // A replay of the reference model's run takes its sample stream from the sync cycle on
+  // A replay of the reference model's run takes its sample stream from the sync cycle on.
+  // A sample that a test plans for a lane and cycle takes the place of the random one
   always @(posedge core_clk) begin
     longint next;
     logic [63:0] bits;
@@ -263,6 +265,10 @@
             value_i = -value_i;
           end
         end
+        if (ddc_planned[k].exists(next)) begin
+          {value_q, value_i} = ddc_planned[k][next];
+          ddc_planned[k].delete(next);
+        end
       end
       ddc_strobe[k] <= strobe;
       ddc_sample[24 * k +: 24] <= {value_q, value_i};
@@ -1194,7 +1200,7 @@
       event_entry = model_lane_events.pop_front();
       lane = event_entry.lane;
       model_sum[lane] = event_entry.sum;
-      model_result[lane] = $signed(event_entry.sum) > $signed(model_threshold[lane]);
+      model_result[lane] = $signed(event_entry.sum) >= $signed(model_threshold[lane]);
       model_fresh[lane] = event_entry.tag == model_tag[lane];
       model_result_last[lane] = event_entry.last;
     end
@@ -1415,7 +1421,7 @@
           int lane;
           lane = 4 * feedline + k;
           model_sum[lane] = model_accumulator[lane];
-          model_result[lane] = $signed(model_accumulator[lane]) > $signed(model_threshold[lane]);
+          model_result[lane] = $signed(model_accumulator[lane]) >= $signed(model_threshold[lane]);
           model_fresh[lane] = 1'b1;
           model_result_last[lane] = last;
           lane_sign[lane] = !lane_sign[lane];
@@ -2168,6 +2174,7 @@
       "phase_wait": test_go = 9;
       "acquire": test_go = 10;
       "model_vectors": test_go = 11;
+      "threshold": test_go = 12;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         test_done = 1'b1;
@@ -2273,6 +2280,14 @@
     test_done = 1'b1;
   end
 
+  initial begin
+    while (test_go != 12) begin
+      @(negedge core_clk);
+    end
+    test_threshold();
+    test_done = 1'b1;
+  end
+
   initial begin
     #(1000.0 * 300.0);
     $display("ERROR watchdog: run %s did not finish in 300 us at cycle %0d", test_name, now);
--- a/tb/pseq_tb_tests.svh
+++ b/tb/pseq_tb_tests.svh
@@ -2384,3 +2384,440 @@
     expect_equal(vectors[index][255:248], KIND_END, "end record of the vectors");
     check_all_status("model_vectors end");
   endtask
+
+  // threshold
+
+  localparam int CASE_EQUAL = 0;
+  localparam int CASE_BELOW = 1;
+  localparam int CASE_LOWEST = 2;
+  localparam int CASE_HIGHEST = 3;
+  localparam int CASE_RESET_VALUE = 4;
+  localparam int CASE_ZERO_BELOW = 5;
+  localparam int CASE_ZERO_EQUAL = 6;
+  localparam int CASE_MINUS_ONE_ABOVE = 7;
+  localparam int CASE_MINUS_ONE_BELOW = 8;
+  localparam logic [39:0] THRESHOLD_LOWEST = 40'h80_0000_0000;
+  localparam logic [39:0] THRESHOLD_HIGHEST = 40'h7F_FFFF_FFFF;
+  localparam int THRESHOLD_GAP = 1300;
+  localparam int THRESHOLD_ROWS = 12;
+
+  // Rows in traffic, one case for each of lanes 0, 1, 4 and 5. From the second row on, every
+  // lane's result changes at each row. ROW_HIGH asks for a positive sum in an equal or one-below
+  // case, and for the lane's largest sum, not its most negative, at an end of the threshold range.
+  // The last four rows put sum and threshold on either side of zero, where an equal or one-below
+  // pair would share the sign bit. Their sums are fixed, so ROW_HIGH is 0 there
+  localparam int ROW_SAMPLES [THRESHOLD_ROWS] = '{64, 64, 256, 256, 256, 256, 64, 64, 256, 64, 64, 256};
+  localparam int ROW_CASE [THRESHOLD_ROWS][4] = '{
+    '{CASE_EQUAL, CASE_BELOW, CASE_EQUAL, CASE_BELOW},
+    '{CASE_BELOW, CASE_EQUAL, CASE_BELOW, CASE_EQUAL},
+    '{CASE_LOWEST, CASE_HIGHEST, CASE_LOWEST, CASE_HIGHEST},
+    '{CASE_HIGHEST, CASE_LOWEST, CASE_HIGHEST, CASE_LOWEST},
+    '{CASE_LOWEST, CASE_HIGHEST, CASE_LOWEST, CASE_HIGHEST},
+    '{CASE_HIGHEST, CASE_LOWEST, CASE_HIGHEST, CASE_LOWEST},
+    '{CASE_EQUAL, CASE_BELOW, CASE_EQUAL, CASE_BELOW},
+    '{CASE_BELOW, CASE_EQUAL, CASE_BELOW, CASE_EQUAL},
+    '{CASE_MINUS_ONE_ABOVE, CASE_ZERO_BELOW, CASE_ZERO_EQUAL, CASE_MINUS_ONE_BELOW},
+    '{CASE_ZERO_BELOW, CASE_MINUS_ONE_ABOVE, CASE_MINUS_ONE_BELOW, CASE_ZERO_EQUAL},
+    '{CASE_ZERO_EQUAL, CASE_MINUS_ONE_BELOW, CASE_MINUS_ONE_ABOVE, CASE_ZERO_BELOW},
+    '{CASE_MINUS_ONE_BELOW, CASE_ZERO_EQUAL, CASE_ZERO_BELOW, CASE_MINUS_ONE_ABOVE}};
+  localparam bit ROW_HIGH [THRESHOLD_ROWS][4] = '{
+    '{1'b0, 1'b1, 1'b1, 1'b0},
+    '{1'b1, 1'b0, 1'b0, 1'b1},
+    '{1'b0, 1'b1, 1'b1, 1'b0},
+    '{1'b1, 1'b0, 1'b0, 1'b1},
+    '{1'b1, 1'b0, 1'b0, 1'b1},
+    '{1'b0, 1'b1, 1'b1, 1'b0},
+    '{1'b1, 1'b0, 1'b0, 1'b1},
+    '{1'b0, 1'b1, 1'b1, 1'b0},
+    '{1'b0, 1'b0, 1'b0, 1'b0},
+    '{1'b0, 1'b0, 1'b0, 1'b0},
+    '{1'b0, 1'b0, 1'b0, 1'b0},
+    '{1'b0, 1'b0, 1'b0, 1'b0}};
+
+  // Cases of the first windows after the last two core resets. Each lane gets one case in
+  // which the sum and the threshold differ in sign
+  localparam int ROUND_ACROSS_CASE [2][4] = '{
+    '{CASE_MINUS_ONE_ABOVE, CASE_ZERO_EQUAL, CASE_ZERO_BELOW, CASE_MINUS_ONE_BELOW},
+    '{CASE_MINUS_ONE_BELOW, CASE_ZERO_BELOW, CASE_ZERO_EQUAL, CASE_MINUS_ONE_ABOVE}};
+
+  logic [39:0] case_threshold [8];
+  logic [39:0] case_sum [8];
+  bit case_result [8];
+  bit case_write [8];
+  string case_what [8];
+  bit lane_level [8];
+  int threshold_checked;
+
+  function automatic int threshold_lane(int index);
+    return 4 * (index / 2) + (index % 2);
+  endfunction
+
+  // Lanes 0 and 5 take (wI, wQ) = (-32768, 32767) in every word and lanes 1 and 4 the mirror,
+  // so that a corner sample gives the largest sum on one lane of a feedline and the most
+  // negative sum on the other
+  function automatic logic [31:0] threshold_weight(int lane);
+    return (lane == 0 || lane == 5) ? {16'h7FFF, 16'h8000} : {16'h8000, 16'h7FFF};
+  endfunction
+
+  // Samples within -2047 to 2047, whose negations are samples too
+  function automatic logic [23:0] random_sample();
+    logic [11:0] value_i;
+    logic [11:0] value_q;
+    value_i = 12'(int'(plan_random(4095)) - 2047);
+    value_q = 12'(int'(plan_random(4095)) - 2047);
+    return {value_q, value_i};
+  endfunction
+
+  function automatic logic [23:0] negated_sample(logic [23:0] sample);
+    logic [11:0] value_i;
+    logic [11:0] value_q;
+    value_i = -sample[11:0];
+    value_q = -sample[23:12];
+    return {value_q, value_i};
+  endfunction
+
+  // Raising sI by 1 and lowering sQ by 1 lowers the term by exactly 1 for both weight words
+  function automatic logic [23:0] lowered_sample(logic [23:0] sample);
+    logic [11:0] value_i;
+    logic [11:0] value_q;
+    value_i = sample[11:0] + 12'd1;
+    value_q = sample[23:12] - 12'd1;
+    return {value_q, value_i};
+  endfunction
+
+  function automatic bit across_zero(int kind);
+    return kind == CASE_ZERO_BELOW || kind == CASE_ZERO_EQUAL || kind == CASE_MINUS_ONE_ABOVE || kind == CASE_MINUS_ONE_BELOW;
+  endfunction
+
+  // Corner sample with the largest or the most negative term for the lane's weights
+  function automatic logic [23:0] corner_sample(int lane, bit largest);
+    logic [23:0] corners [4];
+    logic [23:0] best;
+    corners = '{24'h800_800, 24'h7FF_7FF, 24'h800_7FF, 24'h7FF_800};
+    best = corners[0];
+    for (int i = 1; i < 4; i++) begin
+      logic signed [39:0] term;
+      logic signed [39:0] best_term;
+      term = sample_term(corners[i], threshold_weight(lane));
+      best_term = sample_term(best, threshold_weight(lane));
+      if (largest ? term > best_term : term < best_term) begin
+        best = corners[i];
+      end
+    end
+    return best;
+  endfunction
+
+  // Plan the samples of one lane's window, its threshold and its result by the specification's
+  // rule: 1 when the sum is at or above the threshold
+  function automatic void plan_case(int lane, longint accept, int count, int kind, bit high);
+    logic [23:0] samples [256];
+    logic signed [39:0] total;
+    longint first;
+    total = '0;
+    for (int i = 0; i < count; i++) begin
+      if (kind == CASE_LOWEST || kind == CASE_HIGHEST) begin
+        samples[i] = corner_sample(lane, high);
+      end else if ((kind == CASE_RESET_VALUE || across_zero(kind)) && i % 2 == 1) begin
+        samples[i] = negated_sample(samples[i - 1]);
+      end else begin
+        samples[i] = random_sample();
+      end
+      total = total + sample_term(samples[i], threshold_weight(lane));
+    end
+
+    // Give an equal or one-below sum its sign
+    if ((kind == CASE_EQUAL || kind == CASE_BELOW) && (total < 0) == high) begin
+      for (int i = 0; i < count; i++) begin
+        samples[i] = negated_sample(samples[i]);
+      end
+      total = -total;
+    end
+
+    // Lower a sum of cancelling pairs to -1 or -2, by one in each of one or two pairs.
+    // The lowered sample is the one whose sI is below 2047, so that sI + 1 stays in range
+    if (kind == CASE_ZERO_BELOW || kind == CASE_MINUS_ONE_BELOW) begin
+      int pair;
+      pair = plan_random(count / 2);
+      for (int step = 0; step < ((kind == CASE_ZERO_BELOW) ? 1 : 2); step++) begin
+        int i;
+        i = (samples[2 * pair + 1][11:0] == 12'h7FF) ? 2 * pair : 2 * pair + 1;
+        total = total - sample_term(samples[i], threshold_weight(lane));
+        samples[i] = lowered_sample(samples[i]);
+        total = total + sample_term(samples[i], threshold_weight(lane));
+        pair = (pair + 1) % (count / 2);
+      end
+    end
+
+    first = first_sample(accept, 4 * (lane / 4));
+    for (int i = 0; i < count; i++) begin
+      ddc_planned[lane][first + 2 * i] = samples[i];
+    end
+    case_sum[lane] = total;
+    case_write[lane] = kind != CASE_RESET_VALUE;
+    case (kind)
+      CASE_EQUAL: begin
+        case_threshold[lane] = total;
+        case_result[lane] = 1'b1;
+        case_what[lane] = "sum equal to the threshold";
+      end
+      CASE_BELOW: begin
+        case_threshold[lane] = total + 1;
+        case_result[lane] = 1'b0;
+        case_what[lane] = "sum one below the threshold";
+      end
+      CASE_LOWEST: begin
+        case_threshold[lane] = THRESHOLD_LOWEST;
+        case_result[lane] = 1'b1;
+        case_what[lane] = high ? "most negative threshold, largest sum" : "most negative threshold, most negative sum";
+      end
+      CASE_HIGHEST: begin
+        case_threshold[lane] = THRESHOLD_HIGHEST;
+        case_result[lane] = 1'b0;
+        case_what[lane] = high ? "most positive threshold, largest sum" : "most positive threshold, most negative sum";
+      end
+      CASE_ZERO_BELOW: begin
+        case_sum[lane] = -40'sd1;
+        case_threshold[lane] = '0;
+        case_result[lane] = 1'b0;
+        case_what[lane] = "threshold 0, sum -1";
+      end
+      CASE_ZERO_EQUAL: begin
+        case_sum[lane] = '0;
+        case_threshold[lane] = '0;
+        case_result[lane] = 1'b1;
+        case_what[lane] = "threshold 0, sum 0";
+      end
+      CASE_MINUS_ONE_ABOVE: begin
+        case_sum[lane] = '0;
+        case_threshold[lane] = -40'sd1;
+        case_result[lane] = 1'b1;
+        case_what[lane] = "threshold -1, sum 0";
+      end
+      CASE_MINUS_ONE_BELOW: begin
+        case_sum[lane] = -40'sd2;
+        case_threshold[lane] = -40'sd1;
+        case_result[lane] = 1'b0;
+        case_what[lane] = "threshold -1, sum -2";
+      end
+      default: begin
+        case_threshold[lane] = '0;
+        case_result[lane] = 1'b1;
+        case_what[lane] = "threshold at its reset value, sum 0";
+      end
+    endcase
+    expect_true(total == case_sum[lane], $sformatf("bench plan: lane %0d, %s, samples add up to the sum", lane, case_what[lane]));
+  endfunction
+
+  function automatic longint row_end(longint accept [2], int count [2]);
+    longint last;
+    last = 0;
+    for (int f = 0; f < 2; f++) begin
+      if (last_sample(accept[f], 4 * f, count[f]) > last) begin
+        last = last_sample(accept[f], 4 * f, count[f]);
+      end
+    end
+    return last + RESULT_DELAY;
+  endfunction
+
+  // Traffic of a row: the acquires, pulses on channels 2, 3, 6 and 7 across each window's end,
+  // and pairs on channels 0, 1, 4 and 5 due in cycle c + 7 on the new results
+  function automatic void plan_row_traffic(longint base, longint accept [2], int count [2]);
+    for (int f = 0; f < 2; f++) begin
+      longint last;
+      last = last_sample(accept[f], 4 * f, count[f]);
+      plan_add(4 * f + 3, accept[f] - base, acquire_command(28'd0, f, 4'b0011, count[f], 0));
+      for (int c = 4 * f + 2; c < 4 * f + 4; c++) begin
+        plan_add(c, last - 8 - base, pulse_command(28'd0, c, plan_random(4096), 0, 16));
+      end
+      for (int c = 4 * f; c < 4 * f + 2; c++) begin
+        plan_add(c, last + 7 - base, random_pulse_word(OPCODE_PAIR_FIRST, c, 0, 16, 2, 8));
+        plan_add(c, last + 7 - base, random_pulse_word(OPCODE_PAIR_SECOND, 8 + c, 0, 16, 2, 8));
+      end
+    end
+  endfunction
+
+  // Channels 1 and 4 route their local lane, channels 0 and 5 the lane's bit looped back
+  task automatic threshold_routes();
+    set_select(0, 8);
+    set_select(1, 1);
+    set_select(4, 4);
+    set_select(5, 8 + 5);
+  endtask
+
+  // One row: thresholds written, then each lane's result checked on nbr_result_out in cycles
+  // c + 5 and c + 6 of its window, and in LANE_SUM
+  task automatic threshold_row(string what, longint accept [2], int count [2], int kind [4], bit high [4]);
+    longint last [2];
+    longint first_check;
+    longint last_check;
+    note($sformatf("threshold: %s, windows of %0d and %0d samples accepted in cycles %0d and %0d", what, count[0], count[1], accept[0], accept[1]));
+    for (int j = 0; j < 4; j++) begin
+      int lane;
+      lane = threshold_lane(j);
+      plan_case(lane, accept[lane / 4], count[lane / 4], kind[j], high[j]);
+      if (case_write[lane]) begin
+        reg_write(ADDRESS_THRESHOLD + 16'(lane), {88'd0, case_threshold[lane]});
+      end
+    end
+    expect_true(now < accept[0] && now < accept[1], $sformatf("bench plan: %s, thresholds written before the windows open", what));
+
+    // Results on the north pins
+    for (int f = 0; f < 2; f++) begin
+      last[f] = last_sample(accept[f], 4 * f, count[f]);
+    end
+    first_check = ((last[0] < last[1]) ? last[0] : last[1]) + RESULT_DELAY - 1;
+    last_check = ((last[0] > last[1]) ? last[0] : last[1]) + RESULT_DELAY;
+    for (longint n = first_check; n <= last_check; n++) begin
+      wait_until(n);
+      for (int j = 0; j < 4; j++) begin
+        int lane;
+        lane = threshold_lane(j);
+        if (n == last[lane / 4] + RESULT_DELAY - 1) begin
+          expect_true(now == n, "bench plan: result check in its cycle");
+          expect_equal(nbr_result_out[lane], lane_level[lane],
+                       $sformatf("%s, lane %0d, %s: nbr_result_out[%0d] in cycle c + 5 still the previous result", what, lane, case_what[lane], lane));
+        end
+        if (n == last[lane / 4] + RESULT_DELAY) begin
+          expect_equal(nbr_result_out[lane], case_result[lane],
+                       $sformatf("%s, lane %0d, %s: nbr_result_out[%0d] in cycle c + 6", what, lane, case_what[lane], lane));
+          lane_level[lane] = case_result[lane];
+        end
+      end
+    end
+
+    // Sums and results over the ring
+    for (int j = 0; j < 4; j++) begin
+      int lane;
+      logic [127:0] value;
+      longint low_cycle;
+      longint high_cycle;
+      lane = threshold_lane(j);
+      reg_read(ADDRESS_SUM + 16'(lane), value, low_cycle, high_cycle);
+      expect_equal(value, {85'd0, 1'b0, 1'b1, case_result[lane], case_sum[lane]},
+                   $sformatf("%s, lane %0d, %s: LANE_SUM, result in bit 40", what, lane, case_what[lane]));
+      threshold_checked = threshold_checked + 1;
+    end
+  endtask
+
+  task automatic test_threshold();
+    longint base;
+    longint accept [THRESHOLD_ROWS][2];
+    int count [2];
+
+    note("threshold: envelopes, frames, weights and routes");
+    for (int j = 0; j < 4; j++) begin
+      fill_envelopes(j, 0, 16);
+    end
+    randomize_frames();
+    for (int f = 0; f < 2; f++) begin
+      logic [127:0] word;
+      for (int m = 0; m < 4; m++) begin
+        word[32 * m +: 32] = threshold_weight(4 * f + m);
+      end
+      for (int w = 0; w < 256; w++) begin
+        reg_write(ADDRESS_WGT + 16'(256 * f + w), word);
+      end
+    end
+    threshold_routes();
+    nbr_loopback = 1'b1;
+    start_converter(1'b0, 1'b1);
+    for (int k = 0; k < 8; k++) begin
+      lane_level[k] = 1'b0;
+    end
+    threshold_checked = 0;
+    start_queues(48'h0000_0000_5000, 40);
+    wait_until(plan_sync_cycle + 2);
+
+    // Rows in traffic, every command pushed ahead
+    plan_clear();
+    base = after_pushes(14 * THRESHOLD_ROWS + 4);
+    for (int r = 0; r < THRESHOLD_ROWS; r++) begin
+      count[0] = ROW_SAMPLES[r];
+      count[1] = ROW_SAMPLES[r];
+      accept[r][0] = (r == 0) ? base : row_end(accept[r - 1], count) + THRESHOLD_GAP;
+
+      // Feedline 1 starts later, so that its window is still open at feedline 0's result
+      accept[r][1] = accept[r][0] + 41;
+      plan_row_traffic(base, accept[r], count);
+    end
+    note($sformatf("threshold: %0d rows in traffic, %0d command words", THRESHOLD_ROWS, plan_words()));
+    plan_push(base);
+    for (int r = 0; r < THRESHOLD_ROWS; r++) begin
+      int kind [4];
+      bit high [4];
+      count[0] = ROW_SAMPLES[r];
+      count[1] = ROW_SAMPLES[r];
+      for (int j = 0; j < 4; j++) begin
+        kind[j] = ROW_CASE[r][j];
+        high[j] = ROW_HIGH[r][j];
+      end
+      threshold_row($sformatf("row %0d", r), accept[r], count, kind, high);
+    end
+
+    // Core resets in traffic, each followed by its first windows. In the first four rounds, equal
+    // and one-below cases go on one feedline, and the two ends of the threshold range on the
+    // other, each with the lane's sum nearest to it. The last two take the cases across zero
+    for (int round = 0; round < 6; round++) begin
+      longint high_edge;
+      longint start [2];
+      int kind [4];
+      bit high [4];
+      int exact;
+      int swap;
+
+      // Windows of random samples open and a pulse on every channel
+      base = after_pushes(10);
+      for (int f = 0; f < 2; f++) begin
+        push_at(4 * f + 3, base, acquire_command(28'd0, f, 4'b0011, 256, 0));
+      end
+      for (int c = 0; c < 8; c++) begin
+        push_at(c, base + 280, pulse_command(28'd0, c, 50 * c + round, 0, 16));
+      end
+      wait_until(base + 300);
+      expect_true(window_state[0] == 1 && window_state[1] == 1 && channel_plays(0, now) && channel_plays(7, now),
+                  "bench plan: windows open and pulses playing at the core reset");
+      note($sformatf("threshold: round %0d, core reset with windows open and pulses playing", round));
+      #(0.37);
+      core_rst_n = 1'b0;
+      wait_cycles(30);
+      release_core_reset(high_edge);
+      wait_cycles(60);
+      for (int k = 0; k < 8; k++) begin
+        lane_level[k] = 1'b0;
+      end
+      threshold_routes();
+
+      // Cases of the first windows
+      exact = round % 2;
+      swap = round / 2;
+      for (int j = 0; j < 4; j++) begin
+        int lane;
+        lane = threshold_lane(j);
+        if (round >= 4) begin
+          kind[j] = ROUND_ACROSS_CASE[round - 4][j];
+          high[j] = 1'b0;
+        end else if (lane / 4 == exact) begin
+          kind[j] = (lane % 4 != swap) ? CASE_BELOW : (round < 2) ? CASE_RESET_VALUE : CASE_EQUAL;
+          high[j] = round < 2;
+        end else begin
+          kind[j] = (lane % 4 == swap) ? CASE_LOWEST : CASE_HIGHEST;
+          high[j] = kind[j] == CASE_HIGHEST;
+        end
+      end
+      count[exact] = 64;
+      count[1 - exact] = 256;
+      start_queues(48'h0000_0000_6000 + 48'(2 * round), 40);
+      wait_until(plan_sync_cycle + 2);
+      plan_clear();
+      base = after_pushes(14 + 4);
+      start[0] = base;
+      start[1] = base + 41;
+      plan_row_traffic(base, start, count);
+      plan_push(base);
+      threshold_row($sformatf("round %0d, first windows after the core reset", round), start, count, kind, high);
+    end
+
+    wait_quiet(3000);
+    check_all_status("threshold end");
+    note($sformatf("threshold: %0d lane results checked at the pins and in LANE_SUM", threshold_checked));
+  endtask
