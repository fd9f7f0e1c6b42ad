// Core half of the ring crossing

module ring_bridge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Ring half, held while its request is open
  input  logic         req,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [127:0] req_wdata,
  output logic         ack,
  output logic         ack_error,
  output logic [127:0] ack_rdata,
  output logic         core_idle,
  output logic         core_reset,
  input  logic         ring_reset,
  output logic         ring_in_reset,

  // Register bus
  output logic         acc_valid,
  output logic         acc_write,
  output logic [15:0]  acc_addr,
  output logic [127:0] acc_wdata,
  input  logic         acc_done,
  input  logic         acc_error,
  input  logic [127:0] acc_rdata,
  output logic         acc_abort,
  input  logic         acc_idle
);

  logic req_seen;
  logic req_low_seen;
  logic busy;
  logic start;
  logic withdraw;
  logic complete;
  logic load_data;
  logic gclk_address;
  logic gclk_data;

  // Ring half, seen through synchronizers
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  sync_2ff u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset),
    .q   (ring_in_reset)
  );

  always_ff @(posedge clk) begin
    core_reset <= rst;
  end

  // A request still open from before a core reset is withdrawn, not executed
  always_ff @(posedge clk) begin
    if (rst) begin
      req_low_seen <= 1'b0;
    end else if (!req_seen) begin
      req_low_seen <= 1'b1;
    end
  end

  assign start = req_seen & req_low_seen & !ack & !busy & !rst & !ring_in_reset;
  assign withdraw = req_seen & !req_low_seen & !ack & !busy & !ring_in_reset;
  assign complete = busy & acc_done;

  // One access on the register bus
  always_ff @(posedge clk) begin
    if (rst || ring_in_reset) begin
      busy <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (acc_done) begin
        busy <= 1'b0;
      end
    end
  end

  assign acc_abort = ring_in_reset & busy & !acc_done;

  // Take address and data from the ring half
  clock_gate u_gate_address (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (gclk_address)
  );

  always_ff @(posedge gclk_address) begin
    acc_write <= req_write;
    acc_addr <= req_addr;
  end

  // Write data, then the read data for the ring half
  assign load_data = start | (complete & !acc_write);

  clock_gate u_gate_data (
    .clk     (clk),
    .en      (load_data),
    .test_en (scan_en),
    .gclk    (gclk_data)
  );

  always_ff @(posedge gclk_data) begin
    if (start) begin
      acc_wdata <= req_wdata;
    end else begin
      acc_wdata <= acc_rdata;
    end
  end

  assign ack_rdata = acc_wdata;

  // Acknowledge, kept through a core reset so that a finished access keeps its answer
  always_ff @(posedge clk) begin
    if (ring_in_reset || !req_seen) begin
      ack <= 1'b0;
      ack_error <= 1'b0;
    end else if (withdraw) begin
      ack <= 1'b1;
      ack_error <= 1'b1;
    end else if (complete && !rst) begin
      ack <= 1'b1;
      ack_error <= acc_error;
    end
  end

  // Idle for the ring half
  always_ff @(posedge clk) begin
    if (rst) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= !busy & !ack & !req_seen & acc_idle;
    end
  end

endmodule
