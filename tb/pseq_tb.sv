// PSEQ top-level testbench

`timescale 1ns/1ps

module pseq_tb;

  import pseq_tb_pkg::*;

  // Cycle counts of the interface specification
  localparam int OUTPUT_DELAY = 5;
  localparam int RESULT_DELAY = 6;
  localparam int FEEDBACK_LATENCY = 12;
  localparam int RING_FORWARD_DELAY = 2;
  localparam int ON_TIME_PUSH = 64;
  localparam int ON_TIME_AHEAD = 32;
  localparam int ON_TIME_QUIET = 32;
  localparam int PREPARE_LIMIT = 32;
  localparam int HEAD_DELAY = 3;
  localparam int NUM_LANES_BUILT = 4;

  // Bench sizes
  localparam int EXPECT_DEPTH = 1024;
  localparam int SAMPLE_HISTORY = 1024;
  localparam int MAX_ERRORS_SHOWN = 40;

  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic [191:0] ddc_sample;
  logic [7:0] ddc_strobe;
  logic [511:0] duc_sample;
  logic [191:0] duc_phase;
  logic [95:0] duc_amp;
  logic [7:0] duc_valid;
  logic [7:0] nbr_result_in;
  logic [7:0] nbr_result_out;
  logic nbr_timer_sync;
  logic [15:0] ring_in_data;
  logic ring_in_valid;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  pseq dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ddc_sample     (ddc_sample),
    .ddc_strobe     (ddc_strobe),
    .duc_sample     (duc_sample),
    .duc_phase      (duc_phase),
    .duc_amp        (duc_amp),
    .duc_valid      (duc_valid),
    .nbr_result_in  (nbr_result_in),
    .nbr_result_out (nbr_result_out),
    .nbr_timer_sync (nbr_timer_sync),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks and cycle counts

  real period_ns;
  real core_high_ns;
  real core_low_ns;
  longint now;
  longint ring_count;
  string test_name;

  initial begin
    core_clk = 1'b0;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  // The ring clock starts at a phase that no multiple of the core period reaches soon
  initial begin
    ring_clk = 1'b0;
    #(1.7311);
    forever begin
      #(2.5);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    now = 0;
    ring_count = 0;
  end

  always @(posedge core_clk) begin
    now <= now + 1;
  end

  always @(posedge ring_clk) begin
    ring_count <= ring_count + 1;
  end

  // Core reset stages
  // The pin passes the two-flop synchronizer and then each unit's own copy
  // of the reset (interface, section Clocks and resets), so the units act on
  // a change of core_rst_n three core edges after the edge that samples it.
  localparam int CORE_RESET_STAGES = 3;

  // Reset pins as sampled at the latest edge
  logic core_rst_sampled;
  logic ring_rst_sampled;

  initial begin
    core_rst_sampled = 1'b0;
    ring_rst_sampled = 1'b0;
  end

  always @(posedge core_clk) begin
    core_rst_sampled <= core_rst_n;
  end

  always @(posedge ring_clk) begin
    ring_rst_sampled <= ring_rst_n;
  end

  // Random numbers, one stream for the plan and one for the samples

  logic [63:0] plan_seed;
  logic [63:0] sample_seed;

  // Each stream's next state, the xorshift of the reference model's vector generator
  function automatic logic [63:0] xorshift(logic [63:0] state);
    logic [63:0] result;
    result = state ^ (state << 13);
    result = result ^ (result >> 7);
    result = result ^ (result << 17);
    return result;
  endfunction

  function automatic int unsigned plan_random(int unsigned range);
    logic [63:0] value;
    plan_seed = xorshift(plan_seed);
    value = plan_seed;
    return int'(value[47:16] % range);
  endfunction

  function automatic logic [63:0] plan_word();
    plan_seed = xorshift(plan_seed);
    return plan_seed;
  endfunction

  // Failures and the verdict

  int error_count;
  int check_count;

  initial begin
    error_count = 0;
    check_count = 0;
  end

  function automatic void fail(string message);
    error_count = error_count + 1;
    if (error_count <= MAX_ERRORS_SHOWN) begin
      $display("ERROR cycle %0d: %s", now, message);
    end
  endfunction

  function automatic void expect_equal(logic [127:0] seen, logic [127:0] wanted, string what);
    check_count = check_count + 1;
    if (seen !== wanted) begin
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, wanted, seen));
    end
  endfunction

  function automatic void expect_true(bit condition, string what);
    check_count = check_count + 1;
    if (!condition) begin
      fail(what);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", now, message);
  endfunction

  task automatic finish_bench();
    repeat (4) @(negedge core_clk);
    note($sformatf("%0d checks, %0d errors", check_count, error_count));
    if (error_count == 0 && check_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  // Down-converter driver

  bit ddc_run [8];
  bit ddc_phase [8];
  longint ddc_drop [8];
  bit ddc_bias;
  bit lane_sign [8];
  longint vector_sync;
  logic [63:0] vector_seed;

  initial begin
    ddc_sample = '0;
    ddc_strobe = '0;
    ddc_bias = 1'b0;
    vector_sync = -1;
    vector_seed = 64'h5EED_CA5E_0000_0001;
    for (int k = 0; k < 8; k++) begin
      ddc_run[k] = 1'b0;
      ddc_phase[k] = 1'b0;
      ddc_drop[k] = -1;
      lane_sign[k] = 1'b0;
    end
  end

  // Samples change in every cycle, so a sample taken in the wrong cycle shows in the sum.
  // A replay of the reference model's run takes its sample stream from the sync cycle on
  always @(posedge core_clk) begin
    longint next;
    logic [63:0] bits;
    logic [11:0] value_i;
    logic [11:0] value_q;
    bit strobe;
    next = now + 1;
    for (int k = 0; k < 8; k++) begin
      if (vector_sync >= 0) begin
        bits = '0;
        if (next >= vector_sync) begin
          vector_seed = xorshift(vector_seed);
          bits = vector_seed;
        end
        strobe = next >= vector_sync && ((next - vector_sync) % 2 == longint'(k / 4));
        value_i = bits[11:0];
        value_q = bits[23:12];
      end else begin
        strobe = ddc_run[k] && (next[0] == ddc_phase[k]) && (next != ddc_drop[k]);
        sample_seed = xorshift(sample_seed);
        bits = sample_seed;
        value_i = bits[11:0];
        value_q = bits[23:12];
        if (ddc_bias && strobe) begin
          value_i = 12'(1024 + int'(bits[33:24]));
          if (!lane_sign[k]) begin
            value_i = -value_i;
          end
        end
      end
      ddc_strobe[k] <= strobe;
      ddc_sample[24 * k +: 24] <= {value_q, value_i};
    end
  end

  // North side: result levels and timer sync

  bit nbr_loopback;
  logic [7:0] nbr_level;
  bit nbr_random;
  bit sync_wanted [longint];

  initial begin
    nbr_loopback = 1'b0;
    nbr_level = '0;
    nbr_random = 1'b0;
    nbr_timer_sync = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // The loopback stands for a neighbour, whose result register drives this instance's pins
  assign nbr_result_in = nbr_loopback ? nbr_result_out : nbr_level;

  always @(posedge core_clk) begin
    longint next;
    next = now + 1;
    nbr_timer_sync <= sync_wanted.exists(next);
    if (nbr_random) begin
      logic [63:0] bits;
      sample_seed = xorshift(sample_seed);
      bits = sample_seed;
      if (bits[3:0] == 4'd0) begin
        nbr_level <= nbr_level ^ 8'(1 << bits[6:4]);
      end
    end
  end

  function automatic void request_sync(longint cycle);
    sync_wanted[cycle] = 1'b1;
  endfunction

  // Register ring master

  typedef struct {
    logic [15:0] flit [32];
    int length;
    longint core_cycle;
    longint ring_cycle;
  } packet_t;

  logic [16:0] ring_tx [$];
  longint ring_tx_last_cycle;
  longint ring_tx_last_ring;
  packet_t ring_rx [$];
  packet_t receiving;
  bit ring_busy;
  int ring_tag;
  bit ring_abort;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_busy = 1'b0;
    ring_tag = 1;
    receiving.length = 0;
    ring_abort = 1'b0;
    ring_tx_last_cycle = 0;
    ring_tx_last_ring = 0;
  end

  // Idle flits carry noise, which the node must ignore while valid is low
  always @(posedge ring_clk) begin
    logic [16:0] entry;
    if (ring_tx.size() > 0) begin
      entry = ring_tx.pop_front();
      ring_in_valid <= entry[16];
      ring_in_data <= entry[15:0];
      if (entry[16]) begin
        ring_tx_last_cycle = now;
        ring_tx_last_ring = ring_count + 1;
      end
    end else begin
      ring_in_valid <= 1'b0;
      sample_seed = xorshift(sample_seed);
      ring_in_data <= sample_seed[15:0];
    end
  end

  // Take nothing from the ring output before the power-up reset has reached it, because its
  // register holds an arbitrary value until then and would pass for a response.
  always @(negedge ring_clk) begin
    if (ring_count > 4) begin
      if (ring_out_valid === 1'b1) begin
        if (receiving.length == 0) begin
          receiving.core_cycle = now;
          receiving.ring_cycle = ring_count;
        end
        if (receiving.length < 32) begin
          receiving.flit[receiving.length] = ring_out_data;
        end
        receiving.length = receiving.length + 1;
      end else begin
        if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid is unknown");
        end
        if (ring_out_data !== 16'h0000) begin
          fail($sformatf("ring_out_data is 0x%04h while ring_out_valid is low", ring_out_data));
        end
        if (receiving.length > 0) begin
          ring_rx.push_back(receiving);
          receiving.length = 0;
        end
      end
    end
  end

  function automatic int data_flits(logic [15:0] address);
    if (address >= ADDRESS_ENV && address < ADDRESS_CMD) begin
      return 8;
    end
    return 4;
  endfunction

  function automatic logic [15:0] header_flit(int hop, logic [1:0] kind, bit error, int tag);
    return {4'(hop), kind, error, 9'(tag)};
  endfunction

  // Send one packet, with at least one idle cycle after it
  task automatic ring_send(logic [15:0] flits [32], int length);
    for (int i = 0; i < length; i++) begin
      ring_tx.push_back({1'b1, flits[i]});
    end
    ring_tx.push_back({1'b0, 16'h0000});
  endtask

  task automatic ring_drain();
    while (ring_tx.size() > 0) begin
      @(negedge ring_clk);
    end
  endtask

  // Wait for the response with this tag, or give up after a while
  task automatic ring_wait_response(int tag, int limit_ring_cycles, output packet_t packet, output bit found);
    int waited;
    found = 1'b0;
    waited = 0;
    while (!found && waited < limit_ring_cycles && !ring_abort) begin
      for (int i = 0; i < ring_rx.size(); i++) begin
        if (ring_rx[i].flit[0][8:0] == 9'(tag) && ring_rx[i].flit[0][11:10] >= PACKET_READ_RESPONSE) begin
          packet = ring_rx[i];
          ring_rx.delete(i);
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        @(negedge ring_clk);
        waited = waited + 1;
      end
    end
  endtask

  // Wait for any packet with this tag
  task automatic ring_wait_tag(int tag, int limit_ring_cycles, output packet_t packet, output bit found);
    int waited;
    found = 1'b0;
    waited = 0;
    while (!found && waited < limit_ring_cycles) begin
      for (int i = 0; i < ring_rx.size(); i++) begin
        if (ring_rx[i].flit[0][8:0] == 9'(tag)) begin
          packet = ring_rx[i];
          ring_rx.delete(i);
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        @(negedge ring_clk);
        waited = waited + 1;
      end
    end
  endtask

  // Every packet that reaches the ring output belongs to an access or a forwarding check
  task automatic ring_expect_nothing_else(string where);
    while (ring_rx.size() > 0) begin
      packet_t stray;
      stray = ring_rx.pop_front();
      fail($sformatf("%s: unexpected ring packet, header 0x%04h, %0d flits", where, stray.flit[0], stray.length));
    end
  endtask

  // One access. low_cycle and high_cycle bound the core cycle in which the core can have done it
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [127:0] value,
                             input int flits_override, output logic [127:0] read_value, output bit error,
                             output longint low_cycle, output longint high_cycle, output bit answered);
    logic [15:0] flits [32];
    packet_t response;
    int tag;
    int words;
    int length;
    bit found;
    while (ring_busy) begin
      @(negedge ring_clk);
    end
    ring_busy = 1'b1;
    tag = ring_tag;
    ring_tag = (ring_tag + 1) % 512;
    words = data_flits(address);
    flits[0] = header_flit(0, write ? PACKET_WRITE : PACKET_READ, 1'b0, tag);
    flits[1] = address;
    length = 2;
    if (write) begin
      for (int i = 0; i < words; i++) begin
        flits[2 + i] = value[16 * i +: 16];
      end
      length = 2 + words;
    end
    if (flits_override >= 0) begin
      for (int i = length; i < flits_override; i++) begin
        flits[i] = 16'(plan_random(65536));
      end
      length = flits_override;
    end
    ring_send(flits, length);
    ring_drain();
    low_cycle = ring_tx_last_cycle;
    ring_wait_response(tag, 1200, response, found);
    read_value = '0;
    error = 1'b1;
    answered = found;
    high_cycle = now;
    if (!found) begin
      ring_busy = 1'b0;
      return;
    end
    high_cycle = response.core_cycle;
    error = response.flit[0][9];
    expect_equal(response.flit[0][15:12], 0, $sformatf("hop count of the response to 0x%04h", address));
    expect_equal(response.flit[0][11:10], write ? PACKET_WRITE_RESPONSE : PACKET_READ_RESPONSE,
                 $sformatf("type of the response to 0x%04h", address));
    expect_equal(response.flit[1], (flits_override == 1) ? 16'h0000 : address, "address flit of a response");
    if (error || write) begin
      expect_equal(response.length, 2, $sformatf("length of the %s response to 0x%04h", error ? "error" : "write", address));
    end else begin
      expect_equal(response.length, 2 + words, $sformatf("length of the read response to 0x%04h", address));
      for (int i = 0; i < words; i++) begin
        read_value[16 * i +: 16] = response.flit[2 + i];
      end
    end
    ring_busy = 1'b0;
  endtask

  // Model of the block at its ports, from the interface specification

  // Each feedline builds its lowest NUM_LANES / 2 lanes
  function automatic bit lane_built(int lane);
    return (lane % 4) < NUM_LANES_BUILT / 2;
  endfunction

  function automatic logic [3:0] built_mask(logic [3:0] mask);
    logic [3:0] result;
    for (int m = 0; m < 4; m++) begin
      result[m] = mask[m] && m < NUM_LANES_BUILT / 2;
    end
    return result;
  endfunction

  typedef struct {
    longint cycle;
    int lane;
    logic [39:0] sum;
    bit tag;
    longint last;
  } lane_event_t;

  typedef struct {
    int channel;
    int frame;
    logic [23:0] step;
    longint released;
  } update_t;

  typedef struct {
    logic [63:0] word;
    longint pushed;
    longint number;
  } entry_t;

  // Core reset tracking
  bit model_running;
  longint model_low_edge;
  longint model_high_edge;
  longint model_check_from;
  longint model_reset_release_edge;

  // Timer
  logic [47:0] model_timer;
  bit model_run;
  logic [47:0] model_preset;
  bit model_sync_ignored;
  longint model_timer_segment_cycle [$];
  logic [47:0] model_timer_segment_value [$];

  // Lanes
  logic [39:0] model_threshold [8];
  logic [39:0] model_sum [8];
  bit model_result [8];
  bit model_fresh [8];
  bit model_tag [8];
  bit model_missed [8];
  longint model_result_last [8];
  logic [39:0] model_accumulator [8];
  lane_event_t model_lane_events [$];

  // Windows
  int window_state [2];
  longint window_accept [2];
  logic [3:0] window_mask [2];
  int window_low [2];
  int window_samples [2];
  int window_count [2];
  logic [7:0] window_base [2];
  longint window_last [2];
  longint window_previous [2];
  bit model_strobe_phase [2];

  // Router
  logic [3:0] model_select [8];
  bit model_routed_result [8];
  bit model_routed_fresh [8];
  longint model_routed_last [8];

  // Channels
  entry_t model_queue [8][$];
  longint model_push_sequence [8];
  longint model_release_of [8][longint];
  longint model_release_latest [8][longint];
  longint model_pulse_free [8];
  longint model_play_until [8];
  longint model_play_release [8];
  bit model_late [8];
  bit model_overflow [8];
  bit model_bad [8];
  int model_pushes_since_reset [8];

  // Frames and updates
  logic [23:0] model_offset [16];
  logic [23:0] model_frequency [16];
  longint model_frame_written [16];
  longint model_frame_updated [16];
  longint model_frame_updated_now [16];
  update_t model_updates [$];
  longint model_last_sync;

  // Recent cycles, for a release that the model learns from the outputs
  localparam int HISTORY_CYCLES = 16;
  logic [23:0] offset_history [16][HISTORY_CYCLES];
  bit routed_result_history [8][HISTORY_CYCLES];
  bit routed_fresh_history [8][HISTORY_CYCLES];
  longint routed_last_history [8][HISTORY_CYCLES];

  // Stores
  logic [127:0] envelope_shadow [4][256];
  bit envelope_known [4][256];
  logic [127:0] weight_shadow [2][256];
  bit weight_known [2][256];
  logic [63:0] command_shadow [2][256];
  logic [15:0] model_store_refused;

  // Expected outputs by cycle
  longint expected_cycle [8][EXPECT_DEPTH];
  logic [63:0] expected_sample [8][EXPECT_DEPTH];
  logic [23:0] expected_phase [8][EXPECT_DEPTH];
  logic [11:0] expected_amp [8][EXPECT_DEPTH];

  // Releases seen by the model, for the tests
  longint model_release_cycle [8][$];
  logic [63:0] model_release_word [8][$];
  bit model_release_played [8][$];

  // Feedback latency measurement
  longint feedback_last [8][$];
  longint feedback_start [8][$];
  int feedback_count;
  int feedback_max;
  int feedback_min;
  bit feedback_measure;

  // Pulses whose release cycle is known only within a range, taken from the outputs
  bit flex_armed [8];
  longint flex_from [8];
  longint flex_to [8];

  // Acquires outside the on-time rule, whose acceptance is taken from the lane results
  bit acquire_flex_armed [8];
  longint acquire_flex_from [8];
  logic [23:0] sample_history [8][SAMPLE_HISTORY];
  bit strobe_history [8][SAMPLE_HISTORY];

  // A late bit that depends on a release cycle the ports do not show, from this cycle on
  longint late_unknown_from [8];

  bit model_on;

  function automatic void model_clear_outputs();
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < EXPECT_DEPTH; i++) begin
        expected_cycle[c][i] = -1;
      end
    end
  endfunction

  function automatic void model_reset_state();
    model_timer = '0;
    model_run = 1'b0;
    model_preset = '0;
    model_sync_ignored = 1'b0;
    model_timer_segment_cycle.delete();
    model_timer_segment_value.delete();
    for (int k = 0; k < 8; k++) begin
      model_threshold[k] = '0;
      model_sum[k] = '0;
      model_result[k] = 1'b0;
      model_fresh[k] = 1'b0;
      model_tag[k] = 1'b0;
      model_missed[k] = 1'b0;
      model_result_last[k] = -1;
      model_accumulator[k] = '0;
    end
    model_lane_events.delete();
    for (int f = 0; f < 2; f++) begin
      window_state[f] = 0;
      window_last[f] = -1;
      window_previous[f] = -1000;
      window_count[f] = 0;
      model_strobe_phase[f] = 1'b0;
    end
    for (int c = 0; c < 8; c++) begin
      model_select[c] = '0;
      model_routed_result[c] = 1'b0;
      model_routed_fresh[c] = 1'b0;
      model_routed_last[c] = -1;
      model_queue[c].delete();
      model_release_of[c].delete();
      model_release_latest[c].delete();
      model_pulse_free[c] = 0;
      model_play_until[c] = -1;
      model_play_release[c] = -1;
      model_late[c] = 1'b0;
      model_overflow[c] = 1'b0;
      model_bad[c] = 1'b0;
      model_pushes_since_reset[c] = 0;
      feedback_last[c].delete();
      feedback_start[c].delete();
      flex_armed[c] = 1'b0;
      acquire_flex_armed[c] = 1'b0;
      late_unknown_from[c] = -1;
    end
    for (int f = 0; f < 16; f++) begin
      model_offset[f] = '0;
      model_frequency[f] = '0;
      model_frame_written[f] = -1000;
      model_frame_updated[f] = -1000;
      model_frame_updated_now[f] = -1000;
    end
    model_updates.delete();
    model_last_sync = -1000;
    model_store_refused = '0;
    model_clear_outputs();
  endfunction

  initial begin
    model_on = 1'b0;
    model_running = 1'b0;
    model_low_edge = -1;
    model_high_edge = -1;
    model_check_from = 4;
    model_reset_release_edge = -1;
    feedback_count = 0;
    feedback_max = 0;
    feedback_min = 1000;
    feedback_measure = 1'b0;
    for (int c = 0; c < 8; c++) begin
      model_push_sequence[c] = 0;
    end
    for (int j = 0; j < 4; j++) begin
      for (int w = 0; w < 256; w++) begin
        envelope_known[j][w] = 1'b0;
      end
    end
    for (int f = 0; f < 2; f++) begin
      for (int w = 0; w < 256; w++) begin
        weight_known[f][w] = 1'b0;
      end
    end
    model_reset_state();
  end

  // Timer value of a cycle, from the segments since the latest reset
  function automatic logic [47:0] timer_at(longint cycle);
    int last;
    last = -1;
    for (int i = 0; i < model_timer_segment_cycle.size(); i++) begin
      if (model_timer_segment_cycle[i] <= cycle) begin
        last = i;
      end
    end
    if (last < 0) begin
      return 48'hFFFF_FFFF_FFFF;
    end
    return model_timer_segment_value[last] + 48'(cycle - model_timer_segment_cycle[last]);
  endfunction

  function automatic bit frame_pending(int frame, longint cycle);
    foreach (model_updates[i]) begin
      if (model_updates[i].frame == frame && model_updates[i].released < cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit feedline_free(int feedline, longint cycle);
    if (window_state[feedline] == 0) begin
      return 1'b1;
    end
    return window_state[feedline] == 2 && cycle >= window_last[feedline] + 1;
  endfunction

  function automatic bit window_open(int feedline, longint cycle);
    return window_state[feedline] != 0;
  endfunction

  function automatic bit channel_plays(int channel, longint cycle);
    return model_play_until[channel] >= cycle;
  endfunction

  // The specification's on-time rule. A command outside it may be released later than the wait
  // list gives. The model then takes a pulse's or an acquire's release cycle from the outputs.
  // frame_b is the second word's frame of a pair, whose command right ahead also counts
  function automatic bit on_time(int channel, entry_t entry, longint cycle, int frame_a, int frame_b);
    logic [27:0] time_field;
    logic [27:0] behind;
    longint due_cycle;
    time_field = entry.word[60:33];
    behind = model_timer[27:0] - time_field;
    due_cycle = cycle - longint'(behind);
    if (entry.pushed > due_cycle - ON_TIME_PUSH) begin
      return 1'b0;
    end
    if (model_release_latest[channel].exists(entry.number - 2) && model_release_latest[channel][entry.number - 2] > due_cycle - ON_TIME_AHEAD) begin
      return 1'b0;
    end
    if (frame_b >= 0 && model_release_latest[channel].exists(entry.number - 1) && model_release_latest[channel][entry.number - 1] > due_cycle - ON_TIME_AHEAD) begin
      return 1'b0;
    end
    if (model_last_sync >= due_cycle - ON_TIME_QUIET) begin
      return 1'b0;
    end
    if (frame_a >= 0 && (model_frame_written[frame_a] >= due_cycle - ON_TIME_QUIET || model_frame_updated[frame_a] >= due_cycle - ON_TIME_QUIET)) begin
      return 1'b0;
    end
    if (frame_b >= 0 && (model_frame_written[frame_b] >= due_cycle - ON_TIME_QUIET || model_frame_updated[frame_b] >= due_cycle - ON_TIME_QUIET)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Schedule the outputs of a pulse released in cycle release
  function automatic void schedule_pulse(int channel, logic [63:0] word, longint release_at, logic [47:0] start_timer, longint result_last);
    int frame;
    int start;
    int words;
    logic [23:0] phase;
    longint first;
    int store;
    frame = int'(word[3:0]);
    start = int'(word[23:16]);
    words = int'(word[31:24]) + 1;
    first = release_at + OUTPUT_DELAY;
    store = channel / 2;
    phase = pulse_phase(offset_history[frame][release_at % HISTORY_CYCLES], model_frequency[frame], start_timer);
    for (int i = 0; i < 2 * words; i++) begin
      longint at;
      int address;
      at = first + i;
      address = (start + i / 2) % 256;
      if (!envelope_known[store][address]) begin
        fail($sformatf("bench plan: channel %0d plays envelope word %0d of store %0d, never written", channel, address, store));
      end
      expected_cycle[channel][at % EXPECT_DEPTH] = at;
      expected_sample[channel][at % EXPECT_DEPTH] = (i % 2 == 0) ? envelope_shadow[store][address][63:0] : envelope_shadow[store][address][127:64];
      expected_phase[channel][at % EXPECT_DEPTH] = phase;
      expected_amp[channel][at % EXPECT_DEPTH] = word[15:4];
    end
    model_pulse_free[channel] = release_at + 2 * words;
    model_play_until[channel] = release_at + 4 + 2 * words;
    model_play_release[channel] = release_at;
    if (result_last >= 0) begin
      feedback_last[channel].push_back(result_last);
      feedback_start[channel].push_back(first);
    end
  endfunction

  // A release known to lie in cycles first to last. The late bit is unknown when first is the
  // command's own cycle and a later one is possible
  function automatic void record_release_range(int channel, entry_t entry, longint first, longint last, bit played);
    logic [27:0] behind;
    model_release_of[channel][entry.number] = first;
    model_release_latest[channel][entry.number] = last;
    model_release_cycle[channel].push_back(first);
    model_release_word[channel].push_back(entry.word);
    model_release_played[channel].push_back(played);
    behind = timer_at(first)[27:0] - entry.word[60:33];
    if (behind != 0) begin
      model_late[channel] = 1'b1;
    end else if (last > first && !model_late[channel] && late_unknown_from[channel] < 0) begin
      late_unknown_from[channel] = first;
    end
  endfunction

  function automatic void record_release(int channel, entry_t entry, longint cycle, bit played);
    record_release_range(channel, entry, cycle, cycle, played);
  endfunction

  // The second word of a pair leaves with the first
  function automatic void record_second(int channel, entry_t entry, longint cycle);
    model_release_of[channel][entry.number] = cycle;
    model_release_latest[channel][entry.number] = cycle;
  endfunction

  // A word is in the head from the third cycle after the word two ahead of it left
  function automatic bit in_head(int channel, longint number, longint cycle);
    if (!model_release_of[channel].exists(number - 2)) begin
      return 1'b1;
    end
    return cycle >= model_release_of[channel][number - 2] + HEAD_DELAY;
  endfunction

  // A mask bit of a lane that is not built sets the bad command bit at release
  function automatic bit names_unbuilt(logic [63:0] word);
    return (word[4:1] & ~built_mask(4'hF)) != 4'b0000;
  endfunction

  // Acceptance of an acquire. A mask with no lane opens no window
  function automatic void accept_acquire(int feedline, logic [63:0] word, longint cycle);
    logic [3:0] mask;
    mask = built_mask(word[4:1]);
    if (mask == 4'b0000) begin
      return;
    end
    window_state[feedline] = 1;
    window_accept[feedline] = cycle;
    window_mask[feedline] = mask;
    window_samples[feedline] = int'(word[12:5]) + 1;
    window_base[feedline] = word[20:13];
    window_count[feedline] = 0;
    window_last[feedline] = -1;
    window_previous[feedline] = -1000;
    window_low[feedline] = 0;
    for (int m = 3; m >= 0; m--) begin
      if (mask[m]) begin
        window_low[feedline] = 4 * feedline + m;
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (mask[m]) begin
        int lane;
        lane = 4 * feedline + m;
        model_tag[lane] = !model_tag[lane];
        model_fresh[lane] = 1'b0;
        model_accumulator[lane] = '0;
      end
    end
  endfunction

  // Execution cycles of the queued updates, from cycle n on
  function automatic int updates_waiting(int channel, longint n);
    longint execute;
    int count;
    execute = n - 1;
    count = 0;
    foreach (model_updates[i]) begin
      execute = (execute + 1 > model_updates[i].released + 1) ? execute + 1 : model_updates[i].released + 1;
      if (model_updates[i].channel == channel && execute > n + 1) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // A release that no output shows (wait, update, reserved opcode). Outside the on-time rule it
  // may come up to PREPARE_LIMIT cycles after n, which later on-time judgements allow for
  function automatic void release_unseen(int channel, entry_t entry, longint n, int frame);
    longint latest;
    latest = on_time(channel, entry, n, frame, -1) ? n : n + PREPARE_LIMIT;
    if (frame >= 0 && latest > model_frame_updated_now[frame]) begin
      model_frame_updated_now[frame] = latest;
    end
    record_release_range(channel, entry, n, latest, 1'b0);
  endfunction

  function automatic bit acquire_flex_on(int feedline);
    for (int c = 0; c < 8; c++) begin
      if (acquire_flex_armed[c] && int'(model_queue[c][0].word[0]) == feedline) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void arm_flex(int channel, longint n);
    flex_armed[channel] = 1'b1;
    flex_from[channel] = n;
    flex_to[channel] = n + PREPARE_LIMIT;
  endfunction

  // Releases of cycle n, channel 0 first
  function automatic void model_release(longint n);
    bit feedline_taken [2];
    feedline_taken[0] = 1'b0;
    feedline_taken[1] = 1'b0;

    // Updates count for the on-time rule from the cycle after their release
    for (int f = 0; f < 16; f++) begin
      if (model_frame_updated_now[f] > model_frame_updated[f]) begin
        model_frame_updated[f] = model_frame_updated_now[f];
      end
      model_frame_updated_now[f] = -1000;
    end
    for (int c = 0; c < 8; c++) begin
      entry_t entry;
      logic [2:0] opcode;
      bit local_source;
      bit pulse_blocked;
      if (!model_run || model_queue[c].size() == 0 || flex_armed[c] || acquire_flex_armed[c]) begin
        continue;
      end
      entry = model_queue[c][0];
      opcode = entry.word[63:61];
      if (opcode == OPCODE_PAIR_SECOND) begin
        continue;
      end
      if (!is_due(model_timer, entry.word[60:33]) || !in_head(c, entry.number, n)) begin
        continue;
      end
      local_source = model_select[c] < 8;
      pulse_blocked = n < model_pulse_free[c] || n == model_last_sync + 1;
      case (opcode)
        OPCODE_PULSE: begin
          if (pulse_blocked || frame_pending(int'(entry.word[3:0]), n)) begin
            continue;
          end
          if (!on_time(c, entry, n, int'(entry.word[3:0]), -1)) begin
            arm_flex(c, n);
            continue;
          end
          schedule_pulse(c, entry.word, n, model_timer + 48'(OUTPUT_DELAY), -1);
          record_release(c, entry, n, 1'b1);
          void'(model_queue[c].pop_front());
        end
        OPCODE_PAIR_FIRST: begin
          bit second;
          bit result;
          logic [63:0] chosen;
          longint result_last;
          int frame_b;
          if (model_queue[c].size() < 2 || !in_head(c, model_queue[c][1].number, n)) begin
            continue;
          end
          second = model_queue[c][1].word[63:61] == OPCODE_PAIR_SECOND;
          frame_b = second ? int'(model_queue[c][1].word[3:0]) : -1;
          if (local_source && !model_routed_fresh[c]) begin
            continue;
          end
          if (pulse_blocked || frame_pending(int'(entry.word[3:0]), n) || (second && frame_pending(frame_b, n))) begin
            continue;
          end
          if (!on_time(c, entry, n, int'(entry.word[3:0]), frame_b)) begin
            arm_flex(c, n);
            continue;
          end
          result = model_routed_result[c];
          chosen = result ? model_queue[c][1].word : entry.word;
          result_last = -1;
          if (n == model_routed_last[c] + RESULT_DELAY + 1) begin
            result_last = model_routed_last[c];
          end
          record_release(c, entry, n, !(result && !second));
          void'(model_queue[c].pop_front());
          if (result && !second) begin
            model_bad[c] = 1'b1;
          end else begin
            schedule_pulse(c, chosen, n, model_timer + 48'(OUTPUT_DELAY), result_last);
          end
          if (second) begin
            record_second(c, model_queue[c][0], n);
            void'(model_queue[c].pop_front());
          end
        end
        OPCODE_UPDATE: begin
          bit conditional;
          bit queued;
          conditional = entry.word[28];
          if (conditional && local_source && !model_routed_fresh[c]) begin
            continue;
          end
          queued = !conditional || model_routed_result[c];
          if (queued && updates_waiting(c, n) >= 2) begin
            continue;
          end
          if (queued) begin
            update_t update;
            update.channel = c;
            update.frame = int'(entry.word[3:0]);
            update.step = entry.word[27:4];
            update.released = n;
            model_updates.push_back(update);
          end
          release_unseen(c, entry, n, int'(entry.word[3:0]));
          void'(model_queue[c].pop_front());
        end
        OPCODE_ACQUIRE: begin
          int feedline;
          feedline = int'(entry.word[0]);
          if (feedline_taken[feedline] || !feedline_free(feedline, n)) begin
            continue;
          end
          feedline_taken[feedline] = 1'b1;
          if (acquire_flex_on(feedline)) begin
            fail($sformatf("bench plan: channel %0d has an acquire due on feedline %0d while an earlier one's start is not known", c, feedline));
            continue;
          end
          if (built_mask(entry.word[4:1]) == 4'b0000) begin
            model_bad[c] = 1'b1;
            release_unseen(c, entry, n, -1);
            void'(model_queue[c].pop_front());
            continue;
          end
          if (!on_time(c, entry, n, -1, -1)) begin
            acquire_flex_armed[c] = 1'b1;
            acquire_flex_from[c] = n;
            continue;
          end
          if (names_unbuilt(entry.word)) begin
            model_bad[c] = 1'b1;
          end
          accept_acquire(feedline, entry.word, n);
          record_release(c, entry, n, 1'b0);
          void'(model_queue[c].pop_front());
        end
        default: begin
          if (opcode >= 3'd6) begin
            model_bad[c] = 1'b1;
          end
          release_unseen(c, entry, n, -1);
          void'(model_queue[c].pop_front());
        end
      endcase
    end
  endfunction

  // Second words with no first word ahead of them are dropped at the head
  function automatic void model_discard();
    for (int c = 0; c < 8; c++) begin
      while (model_queue[c].size() > 0 && model_queue[c][0].word[63:61] == OPCODE_PAIR_SECOND) begin
        model_bad[c] = 1'b1;
        void'(model_queue[c].pop_front());
      end
    end
  endfunction

  // Samples present in cycle n
  function automatic void model_sample(longint n);
    for (int f = 0; f < 2; f++) begin
      if (window_state[f] != 1 || window_accept[f] >= n) begin
        continue;
      end
      if (ddc_strobe[window_low[f]] !== 1'b1 || n == window_previous[f] + 1) begin
        continue;
      end
      window_previous[f] = n;
      model_strobe_phase[f] = model_timer[0];
      for (int m = 0; m < 4; m++) begin
        int lane;
        int address;
        if (!window_mask[f][m]) begin
          continue;
        end
        lane = 4 * f + m;
        address = (int'(window_base[f]) + window_count[f]) % 256;
        if (!weight_known[f][address]) begin
          fail($sformatf("bench plan: lane %0d uses weight word %0d of feedline %0d, never written", lane, address, f));
        end
        model_accumulator[lane] = model_accumulator[lane] + sample_term(ddc_sample[24 * lane +: 24], weight_shadow[f][address][32 * m +: 32]);
        if (ddc_strobe[lane] !== 1'b1) begin
          model_missed[lane] = 1'b1;
        end
      end
      window_count[f] = window_count[f] + 1;
      if (window_count[f] == window_samples[f]) begin
        window_state[f] = 2;
        window_last[f] = n;
        for (int m = 0; m < 4; m++) begin
          if (window_mask[f][m]) begin
            lane_event_t event_entry;
            int lane;
            lane = 4 * f + m;
            event_entry.cycle = n + RESULT_DELAY;
            event_entry.lane = lane;
            event_entry.sum = model_accumulator[lane];
            event_entry.tag = model_tag[lane];
            event_entry.last = n;
            model_lane_events.push_back(event_entry);
            lane_sign[lane] = !lane_sign[lane];
          end
        end
      end
    end
  endfunction

  function automatic void apply_lane_events(longint n);
    while (model_lane_events.size() > 0 && model_lane_events[0].cycle <= n) begin
      lane_event_t event_entry;
      int lane;
      event_entry = model_lane_events.pop_front();
      lane = event_entry.lane;
      model_sum[lane] = event_entry.sum;
      model_result[lane] = $signed(event_entry.sum) > $signed(model_threshold[lane]);
      model_fresh[lane] = event_entry.tag == model_tag[lane];
      model_result_last[lane] = event_entry.last;
    end
  endfunction

  function automatic void model_update_execute(longint n);
    if (model_updates.size() > 0 && model_updates[0].released < n) begin
      update_t update;
      update = model_updates.pop_front();
      model_offset[update.frame] = model_offset[update.frame] + update.step;
      model_frame_written[update.frame] = n;
    end
  endfunction

  // Outputs of cycle n against the model

  function automatic void model_check_outputs(longint n, bit in_reset);
    logic [7:0] wanted_results;
    for (int c = 0; c < 8; c++) begin
      bit active;
      logic [63:0] sample;
      logic [23:0] phase;
      logic [11:0] amplitude;
      int index;
      index = int'(n % EXPECT_DEPTH);
      active = !in_reset && expected_cycle[c][index] == n;
      sample = active ? expected_sample[c][index] : '0;
      phase = active ? expected_phase[c][index] : '0;
      amplitude = active ? expected_amp[c][index] : '0;
      check_count = check_count + 1;
      if (duc_valid[c] !== active || duc_sample[64 * c +: 64] !== sample || duc_phase[24 * c +: 24] !== phase
          || duc_amp[12 * c +: 12] !== amplitude) begin
        fail($sformatf("channel %0d output: expected valid %0d sample %016h phase %06h amp %03h, seen valid %0d sample %016h phase %06h amp %03h",
                       c, active, sample, phase, amplitude, duc_valid[c], duc_sample[64 * c +: 64],
                       duc_phase[24 * c +: 24], duc_amp[12 * c +: 12]));
      end
    end
    for (int k = 0; k < 8; k++) begin
      wanted_results[k] = in_reset ? 1'b0 : model_result[k];
    end
    check_count = check_count + 1;
    if (nbr_result_out !== wanted_results) begin
      fail($sformatf("nbr_result_out: expected %08b, seen %08b", wanted_results, nbr_result_out));
    end
  endfunction

  // A pulse or pair outside the on-time rule is released when the block shows it, within its range
  function automatic void model_flex(longint n);
    for (int c = 0; c < 8; c++) begin
      entry_t entry;
      longint release_at;
      int slot;
      if (!flex_armed[c]) begin
        continue;
      end
      release_at = n - OUTPUT_DELAY;
      slot = int'(release_at % HISTORY_CYCLES);
      if (duc_valid[c] === 1'b1 && expected_cycle[c][n % EXPECT_DEPTH] != n) begin
        flex_armed[c] = 1'b0;
        check_count = check_count + 1;
        if (release_at < flex_from[c] || release_at > flex_to[c]) begin
          fail($sformatf("channel %0d: pulse released in cycle %0d, expected in cycles %0d to %0d", c, release_at, flex_from[c], flex_to[c]));
        end
        entry = model_queue[c][0];
        if (entry.word[63:61] == OPCODE_PULSE) begin
          schedule_pulse(c, entry.word, release_at, model_timer, -1);
          record_release(c, entry, release_at, 1'b1);
          void'(model_queue[c].pop_front());
        end else begin
          bit second;
          bit result;
          longint result_last;
          second = model_queue[c].size() > 1 && model_queue[c][1].word[63:61] == OPCODE_PAIR_SECOND;
          result = routed_result_history[c][slot];
          if (model_select[c] < 8 && !routed_fresh_history[c][slot]) begin
            fail($sformatf("channel %0d: pair released in cycle %0d while its result was not fresh", c, release_at));
          end
          result_last = (release_at == routed_last_history[c][slot] + RESULT_DELAY + 1) ? routed_last_history[c][slot] : -1;
          record_release(c, entry, release_at, 1'b1);
          void'(model_queue[c].pop_front());
          if (result && !second) begin
            fail($sformatf("channel %0d: output from a pair that has no second word and result 1", c));
          end else begin
            schedule_pulse(c, result ? model_queue[c][0].word : entry.word, release_at, model_timer, result_last);
          end
          if (second) begin
            record_second(c, model_queue[c][0], release_at);
            void'(model_queue[c].pop_front());
          end
        end
      end else if (release_at > flex_to[c]) begin
        flex_armed[c] = 1'b0;
        fail($sformatf("channel %0d: pulse due from cycle %0d not released by cycle %0d", c, flex_from[c], flex_to[c]));
        void'(model_queue[c].pop_front());
      end
    end
  endfunction

  // Last sample cycle of a window accepted in cycle accept, from the sample history. -1 when the
  // window has not ended by cycle limit
  function automatic longint history_window_last(int lane, int samples, longint accept, longint limit);
    longint previous;
    int count;
    previous = -1000;
    count = 0;
    for (longint m = accept + 1; m <= limit; m++) begin
      if (strobe_history[lane][m % SAMPLE_HISTORY] && m != previous + 1) begin
        previous = m;
        count = count + 1;
        if (count == samples) begin
          return m;
        end
      end
    end
    return -1;
  endfunction

  // An acquire outside the on-time rule is accepted in some cycle from acquire_flex_from on. The
  // first cycle in which a masked lane's result differs from the model is the window's last
  // sample plus RESULT_DELAY, and the window is then taken again from the sample history
  function automatic void model_acquire_flex(longint n);
    for (int c = 0; c < 8; c++) begin
      entry_t entry;
      int feedline;
      logic [3:0] mask;
      int samples;
      int low;
      bit changed;
      longint first_accept;
      longint last_accept;
      longint last;
      if (!acquire_flex_armed[c]) begin
        continue;
      end
      entry = model_queue[c][0];
      feedline = int'(entry.word[0]);
      mask = built_mask(entry.word[4:1]);
      samples = int'(entry.word[12:5]) + 1;
      changed = 1'b0;
      low = -1;
      for (int m = 3; m >= 0; m--) begin
        if (mask[m]) begin
          low = 4 * feedline + m;
        end
      end
      for (int m = 0; m < 4; m++) begin
        if (mask[m] && nbr_result_out[4 * feedline + m] !== model_result[4 * feedline + m]) begin
          changed = 1'b1;
        end
      end
      if (!changed) begin
        if (n > acquire_flex_from[c] + PREPARE_LIMIT + 2 * samples + 8 + RESULT_DELAY) begin
          fail($sformatf("channel %0d: no lane result changed for the acquire due from cycle %0d, so its window is not known", c, acquire_flex_from[c]));
          acquire_flex_armed[c] = 1'b0;
          void'(model_queue[c].pop_front());
        end
        continue;
      end
      acquire_flex_armed[c] = 1'b0;
      last = n - RESULT_DELAY;
      first_accept = -1;
      last_accept = -1;
      for (longint a = acquire_flex_from[c]; a <= acquire_flex_from[c] + PREPARE_LIMIT && a < last; a++) begin
        if (history_window_last(low, samples, a, last) == last) begin
          if (first_accept < 0) begin
            first_accept = a;
          end
          last_accept = a;
        end
      end
      check_count = check_count + 1;
      if (first_accept < 0) begin
        fail($sformatf("channel %0d: lane results changed in cycle %0d, which ends no window of the acquire accepted in cycles %0d to %0d",
                       c, n, acquire_flex_from[c], acquire_flex_from[c] + PREPARE_LIMIT));
        void'(model_queue[c].pop_front());
        continue;
      end
      note($sformatf("channel %0d: acquire due from cycle %0d accepted in cycles %0d to %0d, last sample in cycle %0d",
                     c, acquire_flex_from[c], first_accept, last_accept, last));

      // Take the window again, as accepted in first_accept
      accept_acquire(feedline, entry.word, first_accept);
      begin
        longint previous;
        int count;
        previous = -1000;
        count = 0;
        for (longint m = first_accept + 1; m <= last; m++) begin
          if (!strobe_history[low][m % SAMPLE_HISTORY] || m == previous + 1) begin
            continue;
          end
          previous = m;
          for (int k = 0; k < 4; k++) begin
            int lane;
            int address;
            if (!mask[k]) begin
              continue;
            end
            lane = 4 * feedline + k;
            address = (int'(entry.word[20:13]) + count) % 256;
            if (!weight_known[feedline][address]) begin
              fail($sformatf("bench plan: lane %0d uses weight word %0d of feedline %0d, never written", lane, address, feedline));
            end
            model_accumulator[lane] = model_accumulator[lane] + sample_term(sample_history[lane][m % SAMPLE_HISTORY], weight_shadow[feedline][address][32 * k +: 32]);
            if (!strobe_history[lane][m % SAMPLE_HISTORY]) begin
              model_missed[lane] = 1'b1;
            end
          end
          count = count + 1;
        end
      end
      model_strobe_phase[feedline] = timer_at(last)[0];
      window_state[feedline] = 0;
      window_last[feedline] = last;
      window_previous[feedline] = last;
      for (int k = 0; k < 4; k++) begin
        if (mask[k]) begin
          int lane;
          lane = 4 * feedline + k;
          model_sum[lane] = model_accumulator[lane];
          model_result[lane] = $signed(model_accumulator[lane]) > $signed(model_threshold[lane]);
          model_fresh[lane] = 1'b1;
          model_result_last[lane] = last;
          lane_sign[lane] = !lane_sign[lane];
        end
      end
      if (names_unbuilt(entry.word)) begin
        model_bad[c] = 1'b1;
      end
      record_release_range(c, entry, first_accept, last_accept, 1'b0);
      void'(model_queue[c].pop_front());
    end
  endfunction

  // Measured feedback latency, from the rising edge of duc_valid
  logic [7:0] previous_valid;

  function automatic void measure_feedback(longint n);
    for (int c = 0; c < 8; c++) begin
      while (feedback_start[c].size() > 0 && feedback_start[c][0] < n - 8) begin
        void'(feedback_start[c].pop_front());
        void'(feedback_last[c].pop_front());
      end
      if (duc_valid[c] === 1'b1 && previous_valid[c] !== 1'b1 && feedback_start[c].size() > 0 && feedback_start[c][0] <= n + 8) begin
        int latency;
        latency = int'(n - feedback_last[c][0]);
        void'(feedback_start[c].pop_front());
        void'(feedback_last[c].pop_front());
        if (feedback_measure) begin
          feedback_count = feedback_count + 1;
          if (latency > feedback_max) begin
            feedback_max = latency;
          end
          if (latency < feedback_min) begin
            feedback_min = latency;
          end
        end
        expect_equal(latency, FEEDBACK_LATENCY, $sformatf("feedback latency on channel %0d", c));
      end
    end
    previous_valid = duc_valid;
  endfunction

  // Register values for reads, kept with the cycle in which each took effect

  localparam int HISTORY_REGISTERS = 96;
  localparam int HISTORY_DEPTH = 64;
  longint history_cycle [HISTORY_REGISTERS][HISTORY_DEPTH];
  logic [63:0] history_value [HISTORY_REGISTERS][HISTORY_DEPTH];
  int history_count [HISTORY_REGISTERS];

  initial begin
    for (int i = 0; i < HISTORY_REGISTERS; i++) begin
      history_count[i] = 0;
    end
  end

  // Entry k of a register's history, oldest first
  function automatic int history_slot(int index, int k);
    int first;
    first = (history_count[index] > HISTORY_DEPTH) ? history_count[index] - HISTORY_DEPTH : 0;
    return (first + k) % HISTORY_DEPTH;
  endfunction

  function automatic int history_size(int index);
    return (history_count[index] > HISTORY_DEPTH) ? HISTORY_DEPTH : history_count[index];
  endfunction

  function automatic int history_index(logic [15:0] address);
    if (address <= 16'h004F) begin
      return int'(address);
    end
    return -1;
  endfunction

  function automatic logic [63:0] model_register(logic [15:0] address);
    logic [63:0] value;
    value = '0;
    if (address == ADDRESS_ID) begin
      value = {28'd0, 4'(NUM_LANES_BUILT), 32'h5053_4551};
    end else if (address == ADDRESS_TIMER_PRESET) begin
      value = {16'd0, model_preset};
    end else if (address == ADDRESS_STATUS) begin
      value[STATUS_RUN] = model_run;
      value[STATUS_SYNC_IGNORED] = model_sync_ignored;
      value[STATUS_PHASE0] = model_strobe_phase[0];
      value[STATUS_PHASE1] = model_strobe_phase[1];
      value[STATUS_OPEN0] = window_state[0] != 0;
      value[STATUS_OPEN1] = window_state[1] != 0;
    end else if (address == ADDRESS_STORE_REFUSED) begin
      value[15:0] = model_store_refused;
    end else if (address >= ADDRESS_THRESHOLD && address < ADDRESS_THRESHOLD + 8) begin
      value[39:0] = model_threshold[address - ADDRESS_THRESHOLD];
    end else if (address >= ADDRESS_SUM && address < ADDRESS_SUM + 8) begin
      int lane;
      lane = int'(address - ADDRESS_SUM);
      value[39:0] = model_sum[lane];
      value[40] = model_result[lane];
      value[41] = model_fresh[lane];
      value[42] = model_missed[lane];
    end else if (address >= ADDRESS_SELECT && address < ADDRESS_SELECT + 8) begin
      value[3:0] = model_select[address - ADDRESS_SELECT];
    end else if (address >= ADDRESS_CH_STATUS && address < ADDRESS_CH_STATUS + 8) begin
      int channel;
      channel = int'(address - ADDRESS_CH_STATUS);
      value[6:0] = 7'(model_queue[channel].size());
      value[CHANNEL_LATE] = model_late[channel];
      value[CHANNEL_OVERFLOW] = model_overflow[channel];
      value[CHANNEL_BAD] = model_bad[channel];
      value[CHANNEL_PLAYING] = model_play_release[channel] < now && model_play_until[channel] >= now;
    end else if (address >= ADDRESS_FRAME && address < ADDRESS_FRAME + 16) begin
      value[23:0] = model_offset[address - ADDRESS_FRAME];
      value[47:24] = model_frequency[address - ADDRESS_FRAME];
    end
    return value;
  endfunction

  function automatic void history_record(longint n);
    for (int i = 0; i < HISTORY_REGISTERS; i++) begin
      logic [63:0] value;
      int last;
      if (!((i >= 3 && i <= 4) || (i >= 16'h18 && i < 16'h20) || (i >= 16'h30 && i < 16'h38) || (i >= 16'h40 && i < 16'h50))) begin
        continue;
      end
      value = model_register(16'(i));
      last = (history_count[i] + HISTORY_DEPTH - 1) % HISTORY_DEPTH;
      if (history_count[i] == 0 || history_value[i][last] != value) begin
        history_cycle[i][history_count[i] % HISTORY_DEPTH] = n;
        history_value[i][history_count[i] % HISTORY_DEPTH] = value;
        history_count[i] = history_count[i] + 1;
      end
    end
  endfunction

  // Whether a register held this value in some cycle from low_cycle to high_cycle
  function automatic bit history_holds(logic [15:0] address, logic [63:0] value, longint low_cycle, longint high_cycle);
    int index;
    int size;
    index = history_index(address);
    if (index < 0 || history_count[index] == 0) begin
      return model_register(address) == value;
    end
    size = history_size(index);
    for (int k = 0; k < size; k++) begin
      longint from;
      longint to;
      from = history_cycle[index][history_slot(index, k)];
      to = (k + 1 < size) ? history_cycle[index][history_slot(index, k + 1)] - 1 : high_cycle + 2;
      if (history_value[index][history_slot(index, k)] == value && from <= high_cycle + 2 && to >= low_cycle - 2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string history_text(logic [15:0] address, longint low_cycle, longint high_cycle);
    string text;
    int index;
    text = "";
    index = history_index(address);
    if (index < 0) begin
      return text;
    end
    for (int k = 0; k < history_size(index); k++) begin
      longint from;
      from = history_cycle[index][history_slot(index, k)];
      if (from >= low_cycle - 200 && from <= high_cycle + 50) begin
        text = {text, $sformatf(", from %0d 0x%0h", from, history_value[index][history_slot(index, k)])};
      end
    end
    return text;
  endfunction

  function automatic bit timer_holds(logic [47:0] value, longint low_cycle, longint high_cycle);
    for (longint c = low_cycle - 2; c <= high_cycle + 2; c++) begin
      if (timer_at(c) == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The model's cycle, evaluated in the middle of each core cycle

  function automatic void model_step(longint n);
    bit routed_next_result [8];
    bit routed_next_fresh [8];
    longint routed_next_last [8];
    bit any_play;
    bit any_open;

    // Follow the core reset pin through its synchronizer and the units' reset copies
    if (model_running) begin
      if (core_rst_sampled !== 1'b1 && model_low_edge < 0) begin
        model_low_edge = n;
      end
      if (model_low_edge >= 0 && n >= model_low_edge + CORE_RESET_STAGES) begin
        model_running = 1'b0;
        model_low_edge = -1;
        model_high_edge = -1;
        model_reset_state();
      end
    end
    if (!model_running) begin
      if (core_rst_sampled === 1'b1 && model_high_edge < 0) begin
        model_high_edge = n;
      end
      if (core_rst_sampled !== 1'b1) begin
        model_high_edge = -1;
      end
      if (model_high_edge >= 0 && n == model_high_edge + CORE_RESET_STAGES - 1) begin
        model_running = 1'b1;
        model_reset_release_edge = model_high_edge;
        model_reset_state();
        model_timer_segment_cycle.push_back(n);
        model_timer_segment_value.push_back('0);
      end
    end

    if (!model_running) begin
      if (n >= model_check_from) begin
        model_check_outputs(n, 1'b1);
      end
      previous_valid = duc_valid;
      return;
    end

    apply_lane_events(n);
    for (int k = 0; k < 8; k++) begin
      sample_history[k][n % SAMPLE_HISTORY] = ddc_sample[24 * k +: 24];
      strobe_history[k][n % SAMPLE_HISTORY] = ddc_strobe[k] === 1'b1;
    end
    for (int f = 0; f < 16; f++) begin
      offset_history[f][n % HISTORY_CYCLES] = model_offset[f];
    end
    for (int c = 0; c < 8; c++) begin
      routed_result_history[c][n % HISTORY_CYCLES] = model_routed_result[c];
      routed_fresh_history[c][n % HISTORY_CYCLES] = model_routed_fresh[c];
      routed_last_history[c][n % HISTORY_CYCLES] = model_routed_last[c];
    end
    model_flex(n);
    model_acquire_flex(n);
    if (n >= model_check_from) begin
      model_check_outputs(n, 1'b0);
    end
    measure_feedback(n);

    // Routed values for the next cycle
    for (int c = 0; c < 8; c++) begin
      int source;
      source = int'(model_select[c]);
      if (source < 8) begin
        routed_next_result[c] = model_result[source];
        routed_next_fresh[c] = model_fresh[source] && lane_built(source);
        routed_next_last[c] = model_result_last[source];
      end else begin
        routed_next_result[c] = nbr_result_in[source - 8];
        routed_next_fresh[c] = 1'b1;
        routed_next_last[c] = nbr_loopback ? model_result_last[source - 8] : -1;
      end
    end

    model_release(n);
    model_sample(n);
    model_update_execute(n);
    model_discard();

    // Sync
    any_play = 1'b0;
    any_open = 1'b0;
    for (int c = 0; c < 8; c++) begin
      any_play = any_play | channel_plays(c, n);
    end
    for (int f = 0; f < 2; f++) begin
      any_open = any_open | window_open(f, n);
    end
    for (int f = 0; f < 2; f++) begin
      if (window_state[f] == 2 && n >= window_last[f] + 1) begin
        window_state[f] = 0;
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (nbr_timer_sync === 1'b1 && acquire_flex_armed[c]) begin
        fail($sformatf("bench plan: a sync while the start of channel %0d's acquire is not known", c));
      end
    end
    if (nbr_timer_sync === 1'b1 && !any_play && !any_open) begin
      model_timer = model_preset;
      model_run = 1'b1;
      model_last_sync = n;
      model_timer_segment_cycle.push_back(n + 1);
      model_timer_segment_value.push_back(model_preset);
    end else begin
      if (nbr_timer_sync === 1'b1) begin
        model_sync_ignored = 1'b1;
      end
      model_timer = model_timer + 1;
    end

    for (int c = 0; c < 8; c++) begin
      model_routed_result[c] = routed_next_result[c];
      model_routed_fresh[c] = routed_next_fresh[c];
      model_routed_last[c] = routed_next_last[c];
    end
    history_record(n);
  endfunction

  always @(negedge core_clk) begin
    if (model_on) begin
      model_step(now);
    end
  end

  // Ring output is quiet while the node is in reset
  longint ring_low_edge;
  longint ring_high_edge;
  bit ring_in_reset;

  initial begin
    ring_low_edge = -1;
    ring_high_edge = -1;
    ring_in_reset = 1'b1;
  end

  always @(negedge ring_clk) begin
    if (!ring_in_reset) begin
      if (ring_rst_sampled !== 1'b1 && ring_low_edge < 0) begin
        ring_low_edge = ring_count;
      end
      if (ring_low_edge >= 0 && ring_count >= ring_low_edge + 2) begin
        ring_in_reset = 1'b1;
        ring_low_edge = -1;
        ring_high_edge = -1;
      end
    end
    if (ring_in_reset) begin
      if (ring_rst_sampled === 1'b1 && ring_high_edge < 0) begin
        ring_high_edge = ring_count;
      end
      if (ring_rst_sampled !== 1'b1) begin
        ring_high_edge = -1;
      end
      if (ring_high_edge >= 0 && ring_count >= ring_high_edge + 2) begin
        ring_in_reset = 1'b0;
      end
      if (ring_count >= 4 && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is not 0 while the ring node is in reset");
      end
    end
  end

  // Register accesses go through one server process, so that the access code exists once
  localparam int MODE_WRITE = 0;
  localparam int MODE_READ = 1;
  localparam int MODE_CHECK = 2;
  localparam int MODE_REFUSED = 3;
  localparam int MODE_RAW = 4;

  typedef struct {
    int id;
    bit write;
    logic [15:0] address;
    logic [127:0] value;
    int flits;
    int mode;
    string what;
  } ring_request_t;

  ring_request_t ring_requests [$];
  int ring_next_id;
  int ring_done_id;
  logic [127:0] ring_result_value [64];
  bit ring_result_error [64];
  bit ring_result_answered [64];
  longint ring_result_lo [64];
  longint ring_result_hi [64];

  // Check a read value against the model over the cycles in which the core may have read it
  function automatic void check_read(logic [15:0] address, logic [127:0] value, longint low_cycle, longint high_cycle, string what);
    check_count = check_count + 1;
    if (address == ADDRESS_TIMER) begin
      if (!timer_holds(value[47:0], low_cycle, high_cycle) || value[127:48] != 0) begin
        fail($sformatf("%s: TIMER read 0x%0h, expected a value from 0x%0h to 0x%0h", what, value, timer_at(low_cycle), timer_at(high_cycle)));
      end
    end else if (address >= ADDRESS_ENV && address < ADDRESS_WGT) begin
      int store;
      int word;
      store = int'((address - ADDRESS_ENV) / 256);
      word = int'((address - ADDRESS_ENV) % 256);
      if (value != envelope_shadow[store][word]) begin
        fail($sformatf("%s: envelope store %0d word %0d read 0x%0h, expected 0x%0h", what, store, word, value, envelope_shadow[store][word]));
      end
    end else if (address >= ADDRESS_WGT && address < ADDRESS_CMD) begin
      int store;
      int word;
      store = int'((address - ADDRESS_WGT) / 256);
      word = int'((address - ADDRESS_WGT) % 256);
      if (value != weight_shadow[store][word]) begin
        fail($sformatf("%s: weight store %0d word %0d read 0x%0h, expected 0x%0h", what, store, word, value, weight_shadow[store][word]));
      end
    end else if (address >= ADDRESS_CMD) begin
      int table_index;
      int word;
      table_index = int'((address - ADDRESS_CMD) / 256);
      word = int'((address - ADDRESS_CMD) % 256);
      if (value != {64'd0, command_shadow[table_index][word]}) begin
        fail($sformatf("%s: command table %0d word %0d read 0x%0h, expected 0x%0h", what, table_index, word, value, command_shadow[table_index][word]));
      end
    end else if (address >= ADDRESS_CH_STATUS && address < ADDRESS_CH_STATUS + 8 && late_unknown_from[address - ADDRESS_CH_STATUS] >= 0
                 && late_unknown_from[address - ADDRESS_CH_STATUS] <= high_cycle && value[127:64] == 0 && value[CHANNEL_LATE]
                 && history_holds(address, value[63:0] & ~(64'd1 << CHANNEL_LATE), low_cycle, high_cycle)) begin
      // A release outside the on-time rule that the ports do not show came after its time
      model_late[address - ADDRESS_CH_STATUS] = 1'b1;
      late_unknown_from[address - ADDRESS_CH_STATUS] = -1;
    end else begin
      if (value[127:64] != 0 || !history_holds(address, value[63:0], low_cycle, high_cycle)) begin
        fail($sformatf("%s: 0x%04h read 0x%0h, expected 0x%0h (cycles %0d to %0d)%s", what, address, value, model_register(address), low_cycle, high_cycle,
                       history_text(address, low_cycle, high_cycle)));
      end
    end
  endfunction

  function automatic void ring_finish(ring_request_t request, logic [127:0] value, bit error, bit answered, longint low_cycle, longint high_cycle);
    string what;
    what = (request.what.len() > 0) ? request.what : $sformatf("%s of 0x%04h", request.write ? "write" : "read", request.address);
    case (request.mode)
      MODE_WRITE: begin
        expect_true(answered && !error, $sformatf("%s: answered without error", what));
        if (answered && !error) begin
          model_write(request.address, request.value, high_cycle);
        end
      end
      MODE_READ: begin
        expect_true(answered && !error, $sformatf("%s: answered without error", what));
      end
      MODE_CHECK: begin
        expect_true(answered && !error, $sformatf("%s: answered without error", what));
        if (answered && !error) begin
          check_read(request.address, value, low_cycle, high_cycle, what);
        end
      end
      MODE_REFUSED: begin
        expect_true(answered && error, $sformatf("%s: error response", what));
      end
      default: begin
      end
    endcase
  endfunction

  initial begin
    ring_next_id = 0;
    ring_done_id = 0;
    forever begin
      ring_request_t request;
      logic [127:0] value;
      bit error;
      bit answered;
      longint low_cycle;
      longint high_cycle;
      int slot;
      while (ring_requests.size() == 0) begin
        @(negedge ring_clk);
      end
      request = ring_requests.pop_front();
      ring_access(request.write, request.address, request.value, request.flits, value, error, low_cycle, high_cycle, answered);
      ring_finish(request, value, error, answered, low_cycle, high_cycle);
      slot = request.id % 64;
      ring_result_value[slot] = value;
      ring_result_error[slot] = error;
      ring_result_answered[slot] = answered;
      ring_result_lo[slot] = low_cycle;
      ring_result_hi[slot] = high_cycle;
      ring_done_id = request.id + 1;
    end
  end

  task automatic ring_call(bit write, logic [15:0] address, logic [127:0] value, int flits, int mode, string what, output int slot);
    ring_request_t request;
    request.id = ring_next_id;
    ring_next_id = ring_next_id + 1;
    request.write = write;
    request.address = address;
    request.value = value;
    request.flits = flits;
    request.mode = mode;
    request.what = what;
    ring_requests.push_back(request);
    while (ring_done_id <= request.id) begin
      @(negedge ring_clk);
    end
    slot = request.id % 64;
  endtask

  task automatic reg_write(logic [15:0] address, logic [127:0] value);
    int slot;
    ring_call(1'b1, address, value, -1, MODE_WRITE, "", slot);
  endtask

  task automatic reg_write_refused(logic [15:0] address, logic [127:0] value, string what);
    int slot;
    ring_call(1'b1, address, value, -1, MODE_REFUSED, what, slot);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [127:0] value, output longint low_cycle, output longint high_cycle);
    int slot;
    ring_call(1'b0, address, '0, -1, MODE_READ, "", slot);
    value = ring_result_value[slot];
    low_cycle = ring_result_lo[slot];
    high_cycle = ring_result_hi[slot];
  endtask

  task automatic reg_check(logic [15:0] address, string what);
    int slot;
    ring_call(1'b0, address, '0, -1, MODE_CHECK, what, slot);
  endtask

  // The model's side of a write that the block answered
  function automatic void model_write(logic [15:0] address, logic [127:0] value, longint cycle);
    if (address == ADDRESS_TIMER_PRESET) begin
      model_preset = value[47:0];
    end else if (address == ADDRESS_STATUS) begin
      if (value[STATUS_SYNC_IGNORED]) begin
        model_sync_ignored = 1'b0;
      end
    end else if (address >= ADDRESS_THRESHOLD && address < ADDRESS_THRESHOLD + 8) begin
      if (lane_built(int'(address - ADDRESS_THRESHOLD))) begin
        model_threshold[address - ADDRESS_THRESHOLD] = value[39:0];
      end
    end else if (address >= ADDRESS_SUM && address < ADDRESS_SUM + 8) begin
      if (value[42]) begin
        model_missed[address - ADDRESS_SUM] = 1'b0;
      end
    end else if (address >= ADDRESS_SELECT && address < ADDRESS_SELECT + 8) begin
      model_select[address - ADDRESS_SELECT] = value[3:0];
    end else if (address >= ADDRESS_PUSH && address < ADDRESS_PUSH + 8) begin
      int channel;
      int slot;
      entry_t entry;
      channel = int'(address - ADDRESS_PUSH);
      entry.word = value[63:0];
      entry.pushed = cycle;
      entry.number = model_push_sequence[channel];
      model_push_sequence[channel] = model_push_sequence[channel] + 1;
      model_queue[channel].push_back(entry);
      slot = 64 * (channel % 4) + (model_pushes_since_reset[channel] % 64);
      command_shadow[channel / 4][slot] = value[63:0];
      model_pushes_since_reset[channel] = model_pushes_since_reset[channel] + 1;
    end else if (address >= ADDRESS_CH_STATUS && address < ADDRESS_CH_STATUS + 8) begin
      int channel;
      channel = int'(address - ADDRESS_CH_STATUS);
      if (value[CHANNEL_LATE]) begin
        model_late[channel] = 1'b0;
        late_unknown_from[channel] = -1;
      end
      if (value[CHANNEL_OVERFLOW]) begin
        model_overflow[channel] = 1'b0;
      end
      if (value[CHANNEL_BAD]) begin
        model_bad[channel] = 1'b0;
      end
    end else if (address >= ADDRESS_FRAME && address < ADDRESS_FRAME + 16) begin
      int frame;
      frame = int'(address - ADDRESS_FRAME);
      model_offset[frame] = value[23:0];
      model_frequency[frame] = value[47:24];
      model_frame_written[frame] = cycle;
    end else if (address >= ADDRESS_ENV && address < ADDRESS_WGT) begin
      envelope_shadow[(address - ADDRESS_ENV) / 256][(address - ADDRESS_ENV) % 256] = value;
      envelope_known[(address - ADDRESS_ENV) / 256][(address - ADDRESS_ENV) % 256] = 1'b1;
    end else if (address >= ADDRESS_WGT && address < ADDRESS_CMD) begin
      weight_shadow[(address - ADDRESS_WGT) / 256][(address - ADDRESS_WGT) % 256] = value;
      weight_known[(address - ADDRESS_WGT) / 256][(address - ADDRESS_WGT) % 256] = 1'b1;
    end
  endfunction

  task automatic push(int channel, logic [63:0] word);
    reg_write(ADDRESS_PUSH + 16'(channel), {64'd0, word});
  endtask

  // Random envelope words, with every sample bit in use
  task automatic fill_envelopes(int store, int first, int count);
    for (int w = first; w < first + count; w++) begin
      reg_write(ADDRESS_ENV + 16'(256 * store + (w % 256)), {plan_word(), plan_word()});
    end
  endtask

  // Weights with wI of at least 1024 and a small wQ, so that a biased sample fixes the sign of each term
  function automatic logic [127:0] biased_weight_word();
    logic [127:0] word;
    for (int m = 0; m < 4; m++) begin
      logic [15:0] weight_i;
      logic [15:0] weight_q;
      weight_i = 16'(1024 + plan_random(31744));
      weight_q = 16'(int'(plan_random(511)) - 255);
      word[32 * m +: 32] = {weight_q, weight_i};
    end
    return word;
  endfunction

  task automatic fill_weights(int feedline, int first, int count, bit biased);
    for (int w = first; w < first + count; w++) begin
      logic [127:0] word;
      word = biased ? biased_weight_word() : {plan_word(), plan_word()};
      reg_write(ADDRESS_WGT + 16'(256 * feedline + (w % 256)), word);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until(longint cycle);
    while (now < cycle) begin
      @(negedge core_clk);
    end
  endtask

  // Timer planning. After a sync in cycle s with preset P, T(n) = P + n - s - 1
  longint plan_sync_cycle;
  logic [47:0] plan_preset;

  function automatic logic [47:0] timer_of(longint cycle);
    return plan_preset + 48'(cycle - plan_sync_cycle - 1);
  endfunction

  // Choose a sync cycle at least margin cycles ahead, with T(n) of the same parity as n
  task automatic start_queues(logic [47:0] preset, int margin);
    longint s;
    reg_write(ADDRESS_TIMER_PRESET, {80'd0, preset});
    s = now + margin;
    if (((s + 1) % 2) != longint'(preset[0])) begin
      s = s + 1;
    end
    plan_sync_cycle = s;
    plan_preset = preset;
    request_sync(s);
    note($sformatf("sync in cycle %0d, timer 0x%012h from cycle %0d", s, preset, s + 1));
  endtask

  // First and last sample cycles of a window accepted in cycle accept
  function automatic longint first_sample(longint accept, int lane);
    longint n;
    n = accept + 1;
    while (n[0] != ddc_phase[lane] || n == ddc_drop[lane]) begin
      n = n + 1;
    end
    return n;
  endfunction

  function automatic longint last_sample(longint accept, int lane, int samples);
    return first_sample(accept, lane) + 2 * (samples - 1);
  endfunction

  // Bring both clock domains out of reset, the pins released between clock edges
  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    model_on = 1'b1;
    #(20.3);
    ring_rst_n = 1'b1;
    #(3.1);
    core_rst_n = 1'b1;
    wait_cycles(8);
    while (ring_in_reset) begin
      @(negedge ring_clk);
    end
    repeat (2) @(negedge ring_clk);
  endtask

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // Checks shared by the tests

  task automatic check_identity();
    logic [127:0] value;
    longint low_cycle;
    longint high_cycle;
    reg_read(ADDRESS_ID, value, low_cycle, high_cycle);
    expect_equal(value, {92'd0, 4'(NUM_LANES_BUILT), 32'h5053_4551}, "ID register");
  endtask

  // Channel status, with the sticky bits cleared after the check
  task automatic check_channel(int channel, string what);
    reg_check(ADDRESS_CH_STATUS + 16'(channel), $sformatf("%s, channel %0d status", what, channel));
  endtask

  task automatic clear_channel_flags(int channel);
    reg_write(ADDRESS_CH_STATUS + 16'(channel), {116'd0, 12'h700});
  endtask

  task automatic check_lane(int lane, string what);
    reg_check(ADDRESS_SUM + 16'(lane), $sformatf("%s, lane %0d sum", what, lane));
  endtask

  // Wait until every channel has played out and no command is left
  task automatic wait_quiet(int limit);
    int waited;
    bit busy;
    waited = 0;
    busy = 1'b1;
    while (busy && waited < limit) begin
      busy = 1'b0;
      for (int c = 0; c < 8; c++) begin
        busy = busy | (model_queue[c].size() > 0) | channel_plays(c, now);
      end
      busy = busy | (window_state[0] != 0) | (window_state[1] != 0) | (model_updates.size() > 0) | (model_lane_events.size() > 0);
      wait_cycles(1);
      waited = waited + 1;
    end
    expect_true(!busy, "queues empty and channels idle");
  endtask

  function automatic int released_count(int channel);
    return model_release_cycle[channel].size();
  endfunction

  `include "pseq_tb_tests.svh"

  // Test selection and watchdog

  int test_go;
  bit test_done;

  initial begin
    test_go = 0;
    test_done = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    plan_seed = 64'h5EED_0000_0000_0001;
    sample_seed = 64'h0DDC_5A3B_1E00_0001;
    for (int i = 0; i < test_name.len(); i++) begin
      plan_seed = plan_seed ^ (64'(test_name[i]) << (8 * (i % 7)));
    end
    plan_seed = xorshift(plan_seed);
    $display("PSEQ testbench, run %s, core clock %0.3f ns", test_name, period_ns);
    power_up();
    check_identity();
    case (test_name)
      "workload": test_go = 1;
      "reset_core": test_go = 2;
      "reset_ring": test_go = 3;
      "frames": test_go = 4;
      "feedback": test_go = 5;
      "ring_atomic": test_go = 6;
      "stores": test_go = 7;
      "timer": test_go = 8;
      "phase_wait": test_go = 9;
      "acquire": test_go = 10;
      "model_vectors": test_go = 11;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_done = 1'b1;
      end
    endcase
    while (!test_done) begin
      @(negedge core_clk);
    end
    while (ring_busy || ring_requests.size() > 0) begin
      @(negedge ring_clk);
    end
    repeat (20) @(negedge ring_clk);
    ring_expect_nothing_else("end of run");
    finish_bench();
  end

  // Each run is its own process
  initial begin
    while (test_go != 1) begin
      @(negedge core_clk);
    end
    test_workload();
    test_done = 1'b1;
  end

  initial begin
    while (test_go != 2) begin
      @(negedge core_clk);
    end
    test_reset_core();
    test_done = 1'b1;
  end

  initial begin
    while (test_go != 3) begin
      @(negedge core_clk);
    end
    test_reset_ring();
    test_done = 1'b1;
  end

  initial begin
    while (test_go != 4) begin
      @(negedge core_clk);
    end
    test_frames();
    test_done = 1'b1;
  end

  initial begin
    while (test_go != 5) begin
      @(negedge core_clk);
    end
    test_feedback();
    test_done = 1'b1;
  end

  initial begin
    while (test_go != 6) begin
      @(negedge core_clk);
    end
    test_ring_atomic();
    test_done = 1'b1;
  end

  initial begin
    while (test_go != 7) begin
      @(negedge core_clk);
    end
    test_stores();
    test_done = 1'b1;
  end

  initial begin
    while (test_go != 8) begin
      @(negedge core_clk);
    end
    test_timer();
    test_done = 1'b1;
  end

  initial begin
    while (test_go != 9) begin
      @(negedge core_clk);
    end
    test_phase_wait();
    test_done = 1'b1;
  end

  initial begin
    while (test_go != 10) begin
      @(negedge core_clk);
    end
    test_acquire();
    test_done = 1'b1;
  end

  initial begin
    while (test_go != 11) begin
      @(negedge core_clk);
    end
    test_model_vectors();
    test_done = 1'b1;
  end

  initial begin
    #(1000.0 * 300.0);
    $display("ERROR watchdog: run %s did not finish in 300 us at cycle %0d", test_name, now);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
