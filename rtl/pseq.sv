// Measurement-conditioned pulse sequencer

module pseq #(
  parameter int NUM_LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // West, down-converter. The pins of lanes that are not built stay unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0] ddc_sample,
  input  logic [7:0]   ddc_strobe,
  /* verilator lint_on UNUSEDSIGNAL */

  // East, upconverter
  output logic [511:0] duc_sample,
  output logic [191:0] duc_phase,
  output logic [95:0]  duc_amp,
  output logic [7:0]   duc_valid,

  // North, other instances
  input  logic [7:0]   nbr_result_in,
  output logic [7:0]   nbr_result_out,
  input  logic         nbr_timer_sync,

  // South, register ring
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  // Test
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic                core_rst_n_sync;
  logic                ring_rst_n_sync;
  logic                rst_ring_bridge;
  logic                rst_reg_bus;
  logic                rst_timer;
  logic                rst_window0;
  logic                rst_window1;
  logic                rst_router;
  logic                rst_fetch0;
  logic                rst_fetch1;
  logic                rst_frame_rf;
  logic                rst_pulse_issue0;
  logic                rst_pulse_issue1;
  logic                rst_phase_update;
  logic                rst;
  logic                ring_rst;

  // Ring crossing
  logic                node_req;
  logic                node_req_write;
  logic [15:0]         node_req_addr;
  logic [127:0]        node_req_wdata;
  logic                node_ack;
  logic                node_ack_error;
  logic [127:0]        node_ack_rdata;
  logic                node_core_idle;
  logic                node_core_reset;
  logic                node_ring_reset;

  // Register bus
  logic                acc_valid;
  logic                acc_write;
  logic [15:0]         acc_addr;
  logic [127:0]        acc_wdata;
  logic                acc_done;
  logic                acc_error;
  logic [127:0]        acc_rdata;
  logic                acc_abort;
  logic                acc_idle;

  // Timer
  logic [47:0]         timer;
  logic [27:0]         timer_ahead;
  logic [47:0]         preset;
  logic                sync_accepted;
  logic                run;
  logic                sync_ignored;
  logic                preset_we;
  logic                ignored_clear;
  logic                busy;

  // Readout
  logic [7:0]          lane_strobe;
  logic [1:0]          sample_first;
  logic [1:0]          sample_last;
  logic [1:0]          weight_load;

  // Controls of lanes that are not built stay unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]          lane_accept;
  logic [7:0]          lane_sample;
  logic [7:0]          threshold_we;
  logic [7:0]          missed_clear;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [7:0][39:0]    threshold;
  logic [7:0][39:0]    sum;
  logic [7:0]          result;
  logic [7:0]          fresh;
  logic [7:0]          missed;
  logic [1:0]          window_open;
  logic [1:0]          strobe_phase;
  logic [1:0][7:0]     acquire_req_line;
  logic [1:0][7:0]     acquire_grant_line;

  // Weight stores
  logic [1:0]          weight_req;
  logic [1:0]          weight_we;
  logic [1:0][7:0]     weight_addr;
  logic [1:0][127:0]   weight_wdata;
  logic [1:0]          weight_grant;
  logic [1:0][127:0]   weight_rdata;
  logic [1:0]          wgt_ce;
  logic [1:0]          wgt_we;
  logic [1:0][7:0]     wgt_addr;
  logic [1:0][127:0]   wgt_wd;
  logic [1:0][127:0]   wgt_rd;

  // Router
  logic [7:0]          select_we;
  logic [7:0][3:0]     select;
  logic [7:0]          ch_result;
  logic [7:0]          ch_fresh;

  // Channels
  logic [7:0]          push;
  logic [7:0][5:0]     queue_tail;
  logic [7:0][6:0]     queue_count;
  logic [7:0]          fetch_req;
  logic [7:0][5:0]     fetch_pointer;
  logic [7:0]          fetch_grant;
  logic [7:0]          fill;
  logic [1:0][63:0]    fill_word;
  logic [7:0][1:0]     need;
  logic [7:0]          front;
  logic [7:0][1:0][3:0] frame;
  logic [7:0][1:0]     free;
  logic [7:0]          load_to;
  logic [7:0]          update_release;
  logic [7:0][3:0]     update_frame;
  logic [7:0][23:0]    update_step;
  logic [7:0]          update_full;
  logic [7:0]          acquire_req;
  logic [7:0][20:0]    acquire_payload;
  logic [7:0]          acquire_grant;
  logic [7:0]          pulse_valid;
  logic [7:0][23:0]    pulse_offset;
  logic [7:0][23:0]    pulse_product;
  logic [7:0][11:0]    pulse_amp;
  logic [7:0][7:0]     pulse_start;
  logic [7:0][7:0]     pulse_length;
  logic [7:0]          playing;
  logic [7:0]          pulse_release;
  logic [7:0]          late;
  logic [7:0]          bad;
  logic [7:0]          late_clear;
  logic [7:0]          bad_clear;

  // Command tables
  logic [1:0]          table_req;
  logic                table_we;
  logic [7:0]          table_addr;
  logic [1:0]          table_grant;
  logic [1:0][63:0]    table_rdata;
  logic [1:0]          cmd_ce;
  logic [1:0]          cmd_we;
  logic [1:0][7:0]     cmd_addr;
  logic [1:0][63:0]    cmd_wd;
  logic [1:0][63:0]    cmd_rd;

  // Frame region
  logic [1:0][3:0]     issue_index;
  logic [1:0][23:0]    issue_offset;
  logic [1:0][23:0]    issue_frequency;
  logic [1:0]          load_valid;
  logic [1:0][1:0]     load_channel;
  logic [1:0]          load_slot;
  logic [1:0][23:0]    load_offset;
  logic [1:0][23:0]    load_frequency;
  logic [1:0][23:0]    load_product;
  logic [15:0]         update_select;
  logic [23:0]         update_offset;
  logic                update_we;
  logic [23:0]         update_wdata;
  logic [15:0]         pending;
  logic                written_valid;
  logic [3:0]          written_frame;
  logic [23:0]         written_offset;
  logic [3:0]          frame_index;
  logic                frame_we;
  logic [47:0]         frame_rdata;
  logic                frame_write_done;

  // Envelope stores
  logic [3:0]          env_req;
  logic [3:0]          env_we;
  logic [3:0][7:0]     env_addr;
  logic [3:0][127:0]   env_wdata;
  logic [3:0]          env_grant;
  logic [3:0][127:0]   env_rdata;
  logic [3:0]          store_ce;
  logic [3:0]          store_we;
  logic [3:0][7:0]     store_addr;
  logic [3:0][127:0]   store_wdata;
  logic [7:0]          env_slot;
  logic [7:0]          env_read;
  logic [7:0][7:0]     env_read_addr;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Reset synchronizers
  sync_2ff u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  sync_2ff u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  assign rst = ~core_rst_n_sync;
  assign ring_rst = ~ring_rst_n_sync;

  // Local copies of the core reset
  // Each unit takes its reset from a copy of its own, one core cycle after
  // the synchronizer (see rst_copy), so that every unit leaves reset in the
  // same cycle and no reset net crosses the core. Units inside the generate
  // loops below take theirs there.
  rst_copy u_rst_ring_bridge (.clk (core_clk), .d (rst), .q (rst_ring_bridge));
  rst_copy u_rst_reg_bus (.clk (core_clk), .d (rst), .q (rst_reg_bus));
  rst_copy u_rst_timer (.clk (core_clk), .d (rst), .q (rst_timer));
  rst_copy u_rst_window0 (.clk (core_clk), .d (rst), .q (rst_window0));
  rst_copy u_rst_window1 (.clk (core_clk), .d (rst), .q (rst_window1));
  rst_copy u_rst_router (.clk (core_clk), .d (rst), .q (rst_router));
  rst_copy u_rst_fetch0 (.clk (core_clk), .d (rst), .q (rst_fetch0));
  rst_copy u_rst_fetch1 (.clk (core_clk), .d (rst), .q (rst_fetch1));
  rst_copy u_rst_frame_rf (.clk (core_clk), .d (rst), .q (rst_frame_rf));
  rst_copy u_rst_pulse_issue0 (.clk (core_clk), .d (rst), .q (rst_pulse_issue0));
  rst_copy u_rst_pulse_issue1 (.clk (core_clk), .d (rst), .q (rst_pulse_issue1));
  rst_copy u_rst_phase_update (.clk (core_clk), .d (rst), .q (rst_phase_update));

  // Register ring node and crossing
  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .req            (node_req),
    .req_write      (node_req_write),
    .req_addr       (node_req_addr),
    .req_wdata      (node_req_wdata),
    .ack            (node_ack),
    .ack_error      (node_ack_error),
    .ack_rdata      (node_ack_rdata),
    .core_idle      (node_core_idle),
    .core_reset     (node_core_reset),
    .ring_reset     (node_ring_reset)
  );

  ring_bridge u_ring_bridge (
    .clk           (core_clk),
    .rst           (rst_ring_bridge),
    .scan_en       (scan_en),
    .req           (node_req),
    .req_write     (node_req_write),
    .req_addr      (node_req_addr),
    .req_wdata     (node_req_wdata),
    .ack           (node_ack),
    .ack_error     (node_ack_error),
    .ack_rdata     (node_ack_rdata),
    .core_idle     (node_core_idle),
    .core_reset    (node_core_reset),
    .ring_reset    (node_ring_reset),
    .ring_in_reset (),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_error     (acc_error),
    .acc_rdata     (acc_rdata),
    .acc_abort     (acc_abort),
    .acc_idle      (acc_idle)
  );

  reg_bus #(
    .NUM_LANES (NUM_LANES)
  ) u_reg_bus (
    .clk              (core_clk),
    .rst              (rst_reg_bus),
    .scan_en          (scan_en),
    .acc_valid        (acc_valid),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_error        (acc_error),
    .acc_rdata        (acc_rdata),
    .acc_abort        (acc_abort),
    .acc_idle         (acc_idle),
    .timer            (timer),
    .preset           (preset),
    .run              (run),
    .sync_ignored     (sync_ignored),
    .preset_we        (preset_we),
    .ignored_clear    (ignored_clear),
    .strobe_phase     (strobe_phase),
    .window_open      (window_open),
    .threshold_we     (threshold_we),
    .missed_clear     (missed_clear),
    .threshold        (threshold),
    .sum              (sum),
    .result           (result),
    .fresh            (fresh),
    .missed           (missed),
    .select_we        (select_we),
    .select           (select),
    .queue_count      (queue_count),
    .queue_tail       (queue_tail),
    .late             (late),
    .bad              (bad),
    .playing          (playing),
    .late_clear       (late_clear),
    .bad_clear        (bad_clear),
    .push             (push),
    .table_req        (table_req),
    .table_we         (table_we),
    .table_addr       (table_addr),
    .table_grant      (table_grant),
    .table_rdata      (table_rdata),
    .frame_index      (frame_index),
    .frame_we         (frame_we),
    .frame_rdata      (frame_rdata),
    .frame_write_done (frame_write_done),
    .env_req          (env_req),
    .env_we           (env_we),
    .env_addr         (env_addr),
    .env_wdata        (env_wdata),
    .env_grant        (env_grant),
    .env_rdata        (env_rdata),
    .weight_req       (weight_req),
    .weight_we        (weight_we),
    .weight_addr      (weight_addr),
    .weight_wdata     (weight_wdata),
    .weight_grant     (weight_grant),
    .weight_rdata     (weight_rdata)
  );

  // Timer
  assign busy = (|playing) | (|pulse_release) | (|window_open);

  seq_timer u_timer (
    .clk           (core_clk),
    .rst           (rst_timer),
    .scan_en       (scan_en),
    .sync_pin      (nbr_timer_sync),
    .busy          (busy),
    .preset_we     (preset_we),
    .preset_wdata  (acc_wdata[47:0]),
    .ignored_clear (ignored_clear),
    .preset        (preset),
    .ignored       (sync_ignored),
    .timer         (timer),
    .timer_ahead   (timer_ahead),
    .sync_accepted (sync_accepted),
    .run           (run)
  );

  // Readout lanes, the first NUM_LANES / 2 of each feedline
  localparam int LANES_PER_FEEDLINE = NUM_LANES / 2;
  localparam int LANES_SKIPPED = 4 - LANES_PER_FEEDLINE;

  // Step from the last built lane of feedline 0 to lane 4
  for (genvar k = 0; k < 8; k = (k % 4 == LANES_PER_FEEDLINE - 1) ? k + 1 + LANES_SKIPPED : k + 1) begin : gen_lane
    logic rst_lane;
    rst_copy u_rst_lane (.clk (core_clk), .d (rst), .q (rst_lane));

    ro_lane u_lane (
      .clk          (core_clk),
      .rst          (rst_lane),
      .scan_en      (scan_en),
      .ddc_sample   (ddc_sample[24 * k +: 24]),
      .ddc_strobe   (ddc_strobe[k]),
      .strobe       (lane_strobe[k]),
      .accept       (lane_accept[k]),
      .sample_valid (lane_sample[k]),
      .sample_first (sample_first[k / 4]),
      .sample_last  (sample_last[k / 4]),
      .weight_load  (weight_load[k / 4]),
      .weight_word  (wgt_rd[k / 4][32 * (k % 4) +: 32]),
      .thr_we       (threshold_we[k]),
      .thr_wdata    (acc_wdata[39:0]),
      .miss_clear   (missed_clear[k]),
      .thr          (threshold[k]),
      .sum          (sum[k]),
      .result       (result[k]),
      .fresh        (fresh[k]),
      .missed       (missed[k])
    );
  end

  // Lanes that are not built read as zero and never become fresh
  for (genvar k = 0; k < 8; k++) begin : gen_absent
    if (k % 4 >= LANES_PER_FEEDLINE) begin : gen_zero
      assign lane_strobe[k] = 1'b0;
      assign threshold[k] = 40'd0;
      assign sum[k] = 40'd0;
      assign result[k] = 1'b0;
      assign fresh[k] = 1'b0;
      assign missed[k] = 1'b0;
    end
  end

  assign nbr_result_out = result;

  // Window controls and weight stores
  for (genvar c = 0; c < 8; c++) begin : gen_acquire
    assign acquire_req_line[0][c] = acquire_req[c] & ~acquire_payload[c][0];
    assign acquire_req_line[1][c] = acquire_req[c] & acquire_payload[c][0];
  end

  ro_window #(
    .BUILT_LANES (LANES_PER_FEEDLINE)
  ) u_window0 (
    .clk          (core_clk),
    .rst          (rst_window0),
    .acq_req      (acquire_req_line[0]),
    .acq_payload  (acquire_payload),
    .acq_grant    (acquire_grant_line[0]),
    .win_open     (window_open[0]),
    .timer_bit0   (timer[0]),
    .strobe_phase (strobe_phase[0]),
    .lane_strobe  (lane_strobe[3:0]),
    .lane_accept  (lane_accept[3:0]),
    .lane_sample  (lane_sample[3:0]),
    .sample_first (sample_first[0]),
    .sample_last  (sample_last[0]),
    .weight_load  (weight_load[0]),
    .ring_req     (weight_req[0]),
    .ring_we      (weight_we[0]),
    .ring_addr    (weight_addr[0]),
    .ring_wdata   (weight_wdata[0]),
    .ring_gnt     (weight_grant[0]),
    .ring_rvalid  (),
    .ring_rdata   (weight_rdata[0]),
    .wgt_ce       (wgt_ce[0]),
    .wgt_we       (wgt_we[0]),
    .wgt_addr     (wgt_addr[0]),
    .wgt_wd       (wgt_wd[0]),
    .wgt_rd       (wgt_rd[0])
  );

  ro_window #(
    .BUILT_LANES (LANES_PER_FEEDLINE)
  ) u_window1 (
    .clk          (core_clk),
    .rst          (rst_window1),
    .acq_req      (acquire_req_line[1]),
    .acq_payload  (acquire_payload),
    .acq_grant    (acquire_grant_line[1]),
    .win_open     (window_open[1]),
    .timer_bit0   (timer[0]),
    .strobe_phase (strobe_phase[1]),
    .lane_strobe  (lane_strobe[7:4]),
    .lane_accept  (lane_accept[7:4]),
    .lane_sample  (lane_sample[7:4]),
    .sample_first (sample_first[1]),
    .sample_last  (sample_last[1]),
    .weight_load  (weight_load[1]),
    .ring_req     (weight_req[1]),
    .ring_we      (weight_we[1]),
    .ring_addr    (weight_addr[1]),
    .ring_wdata   (weight_wdata[1]),
    .ring_gnt     (weight_grant[1]),
    .ring_rvalid  (),
    .ring_rdata   (weight_rdata[1]),
    .wgt_ce       (wgt_ce[1]),
    .wgt_we       (wgt_we[1]),
    .wgt_addr     (wgt_addr[1]),
    .wgt_wd       (wgt_wd[1]),
    .wgt_rd       (wgt_rd[1])
  );

  assign acquire_grant = acquire_grant_line[0] | acquire_grant_line[1];

  sram_256x128 u_wgt_store0 (
    .clk   (core_clk),
    .ce    (wgt_ce[0]),
    .we    (wgt_we[0]),
    .addr  (wgt_addr[0]),
    .wdata (wgt_wd[0]),
    .rdata (wgt_rd[0])
  );

  sram_256x128 u_wgt_store1 (
    .clk   (core_clk),
    .ce    (wgt_ce[1]),
    .we    (wgt_we[1]),
    .addr  (wgt_addr[1]),
    .wdata (wgt_wd[1]),
    .rdata (wgt_rd[1])
  );

  // Result router
  res_router u_router (
    .clk           (core_clk),
    .rst           (rst_router),
    .lane_result   (result),
    .lane_fresh    (fresh),
    .nbr_result_in (nbr_result_in),
    .sel_we        (select_we),
    .sel_wdata     (acc_wdata[3:0]),
    .sel           (select),
    .ch_result     (ch_result),
    .ch_fresh      (ch_fresh)
  );

  // Timed queues and envelope channels
  for (genvar c = 0; c < 8; c++) begin : gen_ch
    assign load_to[c] = load_valid[c / 4] & (load_channel[c / 4] == 2'(c % 4));

    logic rst_channel;
    logic rst_env;
    rst_copy u_rst_channel (.clk (core_clk), .d (rst), .q (rst_channel));
    rst_copy u_rst_env (.clk (core_clk), .d (rst), .q (rst_env));

    seq_channel #(
      .NUM_LANES (NUM_LANES)
    ) u_channel (
      .clk             (core_clk),
      .rst             (rst_channel),
      .scan_en         (scan_en),
      .timer           (timer[27:0]),
      .timer_ahead     (timer_ahead),
      .preset          (preset[27:0]),
      .sync_accepted   (sync_accepted),
      .run             (run),
      .result          (ch_result[c]),
      .fresh           (ch_fresh[c]),
      .push            (push[c]),
      .tail            (queue_tail[c]),
      .count           (queue_count[c]),
      .fetch_req       (fetch_req[c]),
      .fetch_pointer   (fetch_pointer[c]),
      .fetch_grant     (fetch_grant[c]),
      .fill            (fill[c]),
      .fill_word       (fill_word[c / 4]),
      .need            (need[c]),
      .front           (front[c]),
      .frame           (frame[c]),
      .free            (free[c]),
      .load_valid      (load_to[c]),
      .load_slot       (load_slot[c / 4]),
      .load_offset     (load_offset[c / 4]),
      .load_frequency  (load_frequency[c / 4]),
      .load_product    (load_product[c / 4]),
      .written_valid   (written_valid),
      .written_frame   (written_frame),
      .written_offset  (written_offset),
      .ring_valid      (frame_write_done),
      .ring_frame      (frame_index),
      .pending         (pending),
      .update_full     (update_full[c]),
      .update_release  (update_release[c]),
      .update_frame    (update_frame[c]),
      .update_step     (update_step[c]),
      .acquire_req     (acquire_req[c]),
      .acquire_payload (acquire_payload[c]),
      .acquire_grant   (acquire_grant[c]),
      .pulse_valid     (pulse_valid[c]),
      .pulse_offset    (pulse_offset[c]),
      .pulse_product   (pulse_product[c]),
      .pulse_amp       (pulse_amp[c]),
      .pulse_start     (pulse_start[c]),
      .pulse_length    (pulse_length[c]),
      .playing         (playing[c]),
      .pulse_release   (pulse_release[c]),
      .late            (late[c]),
      .bad             (bad[c]),
      .late_clear      (late_clear[c]),
      .bad_clear       (bad_clear[c])
    );

    // Envelope channel and its share of the east bus
    env_channel u_env (
      .clk           (core_clk),
      .rst           (rst_env),
      .scan_en       (scan_en),
      .pulse_valid   (pulse_valid[c]),
      .pulse_offset  (pulse_offset[c]),
      .pulse_product (pulse_product[c]),
      .pulse_amp     (pulse_amp[c]),
      .pulse_start   (pulse_start[c]),
      .pulse_length  (pulse_length[c]),
      .slot          (env_slot[c]),
      .read          (env_read[c]),
      .read_addr     (env_read_addr[c]),
      .store_rdata   (env_rdata[c / 2]),
      .duc_sample    (duc_sample[64 * c +: 64]),
      .duc_phase     (duc_phase[24 * c +: 24]),
      .duc_amp       (duc_amp[12 * c +: 12]),
      .duc_valid     (duc_valid[c])
    );
  end

  // Command tables
  seq_fetch u_fetch0 (
    .clk           (core_clk),
    .rst           (rst_fetch0),
    .fetch_req     (fetch_req[3:0]),
    .fetch_pointer (fetch_pointer[3:0]),
    .fetch_grant   (fetch_grant[3:0]),
    .fill          (fill[3:0]),
    .fill_word     (fill_word[0]),
    .ring_req      (table_req[0]),
    .ring_we       (table_we),
    .ring_addr     (table_addr),
    .ring_wdata    (acc_wdata[63:0]),
    .ring_grant    (table_grant[0]),
    .ring_rdata    (table_rdata[0]),
    .table_ce      (cmd_ce[0]),
    .table_we      (cmd_we[0]),
    .table_addr    (cmd_addr[0]),
    .table_wdata   (cmd_wd[0]),
    .table_rdata   (cmd_rd[0])
  );

  seq_fetch u_fetch1 (
    .clk           (core_clk),
    .rst           (rst_fetch1),
    .fetch_req     (fetch_req[7:4]),
    .fetch_pointer (fetch_pointer[7:4]),
    .fetch_grant   (fetch_grant[7:4]),
    .fill          (fill[7:4]),
    .fill_word     (fill_word[1]),
    .ring_req      (table_req[1]),
    .ring_we       (table_we),
    .ring_addr     (table_addr),
    .ring_wdata    (acc_wdata[63:0]),
    .ring_grant    (table_grant[1]),
    .ring_rdata    (table_rdata[1]),
    .table_ce      (cmd_ce[1]),
    .table_we      (cmd_we[1]),
    .table_addr    (cmd_addr[1]),
    .table_wdata   (cmd_wd[1]),
    .table_rdata   (cmd_rd[1])
  );

  sram_256x64 u_cmd_table0 (
    .clk   (core_clk),
    .ce    (cmd_ce[0]),
    .we    (cmd_we[0]),
    .addr  (cmd_addr[0]),
    .wdata (cmd_wd[0]),
    .rdata (cmd_rd[0])
  );

  sram_256x64 u_cmd_table1 (
    .clk   (core_clk),
    .ce    (cmd_ce[1]),
    .we    (cmd_we[1]),
    .addr  (cmd_addr[1]),
    .wdata (cmd_wd[1]),
    .rdata (cmd_rd[1])
  );

  // Frame register file and its execution units
  frame_rf u_frame_rf (
    .clk              (core_clk),
    .rst              (rst_frame_rf),
    .scan_en          (scan_en),
    .issue0_index     (issue_index[0]),
    .issue0_offset    (issue_offset[0]),
    .issue0_frequency (issue_frequency[0]),
    .issue1_index     (issue_index[1]),
    .issue1_offset    (issue_offset[1]),
    .issue1_frequency (issue_frequency[1]),
    .update_select    (update_select),
    .update_offset    (update_offset),
    .update_we        (update_we),
    .update_wdata     (update_wdata),
    .ring_index       (frame_index),
    .ring_rdata       (frame_rdata),
    .ring_we          (frame_we),
    .ring_wdata       (acc_wdata[47:0]),
    .ring_write_done  (frame_write_done)
  );

  pulse_issue u_pulse_issue0 (
    .clk            (core_clk),
    .rst            (rst_pulse_issue0),
    .scan_en        (scan_en),
    .timer          (timer[23:0]),
    .sync_accepted  (sync_accepted),
    .need           (need[3:0]),
    .front          (front[3:0]),
    .frame          (frame[3:0]),
    .free           (free[3:0]),
    .rf_index       (issue_index[0]),
    .rf_offset      (issue_offset[0]),
    .rf_frequency   (issue_frequency[0]),
    .update_valid   (written_valid),
    .update_frame   (written_frame),
    .update_offset  (written_offset),
    .ring_valid     (frame_write_done),
    .ring_frame     (frame_index),
    .load_valid     (load_valid[0]),
    .load_channel   (load_channel[0]),
    .load_slot      (load_slot[0]),
    .load_offset    (load_offset[0]),
    .load_frequency (load_frequency[0]),
    .load_product   (load_product[0])
  );

  pulse_issue u_pulse_issue1 (
    .clk            (core_clk),
    .rst            (rst_pulse_issue1),
    .scan_en        (scan_en),
    .timer          (timer[23:0]),
    .sync_accepted  (sync_accepted),
    .need           (need[7:4]),
    .front          (front[7:4]),
    .frame          (frame[7:4]),
    .free           (free[7:4]),
    .rf_index       (issue_index[1]),
    .rf_offset      (issue_offset[1]),
    .rf_frequency   (issue_frequency[1]),
    .update_valid   (written_valid),
    .update_frame   (written_frame),
    .update_offset  (written_offset),
    .ring_valid     (frame_write_done),
    .ring_frame     (frame_index),
    .load_valid     (load_valid[1]),
    .load_channel   (load_channel[1]),
    .load_slot      (load_slot[1]),
    .load_offset    (load_offset[1]),
    .load_frequency (load_frequency[1]),
    .load_product   (load_product[1])
  );

  phase_update u_phase_update (
    .clk            (core_clk),
    .rst            (rst_phase_update),
    .scan_en        (scan_en),
    .release_valid  (update_release),
    .release_frame  (update_frame),
    .release_step   (update_step),
    .full           (update_full),
    .pending        (pending),
    .rf_select      (update_select),
    .rf_offset      (update_offset),
    .rf_we          (update_we),
    .rf_wdata       (update_wdata),
    .written_valid  (written_valid),
    .written_frame  (written_frame),
    .written_offset (written_offset)
  );

  // Envelope stores, each shared by two channels
  for (genvar j = 0; j < 4; j++) begin : gen_env_port
    logic rst_env_port;
    rst_copy u_rst_env_port (.clk (core_clk), .d (rst), .q (rst_env_port));

    env_port u_env_port (
      .clk          (core_clk),
      .rst          (rst_env_port),
      .even_slot    (env_slot[2 * j]),
      .odd_slot     (env_slot[2 * j + 1]),
      .even_read    (env_read[2 * j]),
      .even_addr    (env_read_addr[2 * j]),
      .even_playing (playing[2 * j]),
      .odd_read     (env_read[2 * j + 1]),
      .odd_addr     (env_read_addr[2 * j + 1]),
      .odd_playing  (playing[2 * j + 1]),
      .ring_req     (env_req[j]),
      .ring_we      (env_we[j]),
      .ring_addr    (env_addr[j]),
      .ring_wdata   (env_wdata[j]),
      .ring_grant   (env_grant[j]),
      .store_ce     (store_ce[j]),
      .store_we     (store_we[j]),
      .store_addr   (store_addr[j]),
      .store_wdata  (store_wdata[j])
    );
  end

  sram_256x128 u_env_store0 (
    .clk   (core_clk),
    .ce    (store_ce[0]),
    .we    (store_we[0]),
    .addr  (store_addr[0]),
    .wdata (store_wdata[0]),
    .rdata (env_rdata[0])
  );

  sram_256x128 u_env_store1 (
    .clk   (core_clk),
    .ce    (store_ce[1]),
    .we    (store_we[1]),
    .addr  (store_addr[1]),
    .wdata (store_wdata[1]),
    .rdata (env_rdata[1])
  );

  sram_256x128 u_env_store2 (
    .clk   (core_clk),
    .ce    (store_ce[2]),
    .we    (store_we[2]),
    .addr  (store_addr[2]),
    .wdata (store_wdata[2]),
    .rdata (env_rdata[2])
  );

  sram_256x128 u_env_store3 (
    .clk   (core_clk),
    .ce    (store_ce[3]),
    .we    (store_we[3]),
    .addr  (store_addr[3]),
    .wdata (store_wdata[3]),
    .rdata (env_rdata[3])
  );

endmodule
