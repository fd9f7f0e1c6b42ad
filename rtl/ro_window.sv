// Readout window control

module ro_window #(
  parameter int BUILT_LANES = 4
) (
  input  logic             clk,
  input  logic             rst,

  // Channels
  input  logic [7:0]       acq_req,
  input  logic [7:0][20:0] acq_payload,
  output logic [7:0]       acq_grant,
  output logic             win_open,
  input  logic             timer_bit0,
  output logic             strobe_phase,

  // Lanes of the feedline
  input  logic [3:0]       lane_strobe,
  output logic [3:0]       lane_accept,
  output logic [3:0]       lane_sample,
  output logic             sample_first,
  output logic             sample_last,
  output logic             weight_load,

  // Ring port of the weight store
  input  logic             ring_req,
  input  logic             ring_we,
  input  logic [7:0]       ring_addr,
  input  logic [127:0]     ring_wdata,
  output logic             ring_gnt,
  output logic             ring_rvalid,
  output logic [127:0]     ring_rdata,

  // Weight store pins
  output logic             wgt_ce,
  output logic             wgt_we,
  output logic [7:0]       wgt_addr,
  output logic [127:0]     wgt_wd,
  input  logic [127:0]     wgt_rd
);

  localparam logic [3:0] BUILT_MASK = 4'((5'd1 << BUILT_LANES) - 5'd1);

  logic        open;
  logic        arming;
  logic [3:0]  mask;
  logic [3:0]  counted_lane;
  logic [7:0]  length;
  logic [7:0]  count;
  logic [7:0]  next_addr;
  logic        previous_sample;
  logic        timer_bit0_delayed;

  logic        counted_strobe;
  logic        sample_cycle;
  logic        last_sample;
  logic        accept_ok;
  logic [7:0]  request_first;
  logic        grant_valid;
  logic [20:0] granted;
  logic [7:0]  granted_next_addr;
  logic [7:0]  payload_next_addr [8];
  logic [3:0]  granted_mask;
  logic [3:0]  granted_lowest;
  logic        granted_start;
  logic        prefetch;
  logic        window_read;

  // Sample cycles of the open window
  assign counted_strobe = |(lane_strobe & counted_lane);
  assign sample_cycle = open & !arming & counted_strobe & !previous_sample;
  assign sample_first = count == 8'd0;
  assign sample_last = count == length;
  assign last_sample = sample_cycle & sample_last;
  assign lane_sample = mask & {4{sample_cycle}};

  // Accept the lowest requesting channel
  assign accept_ok = !open | last_sample;
  assign request_first = acq_req & ~(acq_req - 8'd1);
  assign grant_valid = accept_ok & (|acq_req);
  assign acq_grant = accept_ok ? request_first : 8'd0;

  // Each channel's second weight address is formed ahead of the select
  for (genvar channel = 0; channel < 8; channel++) begin : gen_next_addr
    assign payload_next_addr[channel] = acq_payload[channel][20:13] + 8'd1;
  end

  always_comb begin
    granted = 21'd0;
    granted_next_addr = 8'd0;
    for (int channel = 0; channel < 8; channel++) begin
      granted = granted | (acq_payload[channel] & {21{request_first[channel]}});
      granted_next_addr = granted_next_addr | (payload_next_addr[channel] & {8{request_first[channel]}});
    end
  end

  // A mask with no built lane opens nothing
  assign granted_mask = granted[4:1] & BUILT_MASK;
  assign granted_lowest = granted_mask & ~(granted_mask - 4'd1);
  assign granted_start = grant_valid & (|granted_mask);
  assign lane_accept = granted_mask & {4{grant_valid}};
  assign win_open = open | granted_start;

  // Window state
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      arming <= 1'b0;
      mask <= 4'd0;
      counted_lane <= 4'd0;
      length <= 8'd0;
      count <= 8'd0;
    end else if (granted_start) begin
      open <= 1'b1;
      arming <= 1'b1;
      mask <= granted_mask;
      counted_lane <= granted_lowest;
      length <= granted[12:5];
      count <= 8'd0;
    end else begin
      arming <= 1'b0;
      if (last_sample) begin
        open <= 1'b0;
      end
      if (sample_cycle) begin
        count <= count + 8'd1;
      end
    end
  end

  // Ignore a strobe in the cycle after a sample, the multiplier is still busy
  always_ff @(posedge clk) begin
    if (rst) begin
      previous_sample <= 1'b0;
    end else begin
      previous_sample <= sample_cycle;
    end
  end

  // Prefetch the next sample's weights
  assign prefetch = sample_cycle & !sample_last;
  assign window_read = grant_valid | prefetch;

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      next_addr <= granted_next_addr;
    end else if (prefetch) begin
      next_addr <= next_addr + 8'd1;
    end
  end

  // Weight store port, the ring takes the free cycles
  assign ring_gnt = ring_req & !window_read;
  assign wgt_ce = window_read | ring_req;
  assign wgt_we = ring_gnt & ring_we;
  assign wgt_wd = ring_wdata;
  assign ring_rdata = wgt_rd;

  always_comb begin
    if (grant_valid) begin
      wgt_addr = granted[20:13];
    end else if (prefetch) begin
      wgt_addr = next_addr;
    end else begin
      wgt_addr = ring_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_load <= 1'b0;
      ring_rvalid <= 1'b0;
    end else begin
      weight_load <= window_read;
      ring_rvalid <= ring_gnt & !ring_we;
    end
  end

  // Timer parity of the latest counted strobe
  always_ff @(posedge clk) begin
    if (rst) begin
      timer_bit0_delayed <= 1'b0;
      strobe_phase <= 1'b0;
    end else begin
      timer_bit0_delayed <= timer_bit0;
      if (sample_cycle) begin
        strobe_phase <= timer_bit0_delayed;
      end
    end
  end

endmodule
