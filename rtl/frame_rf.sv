// Frame register file

module frame_rf (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Pulse issue read ports
  input  logic [3:0]  issue0_index,
  output logic [23:0] issue0_offset,
  output logic [23:0] issue0_frequency,
  input  logic [3:0]  issue1_index,
  output logic [23:0] issue1_offset,
  output logic [23:0] issue1_frequency,

  // Phase update read and write port, one-hot entry select
  input  logic [15:0] update_select,
  output logic [23:0] update_offset,
  input  logic        update_we,
  input  logic [23:0] update_wdata,

  // Ring read and write port
  input  logic [3:0]  ring_index,
  output logic [47:0] ring_rdata,
  input  logic        ring_we,
  input  logic [47:0] ring_wdata,
  output logic        ring_write_done
);

  logic [23:0] offset [16];
  logic [23:0] frequency [16];
  logic [15:0] update_hit;
  logic [15:0] ring_hit;
  logic [15:0] offset_clk;
  logic [15:0] frequency_clk;

  // Ring writes wait for a cycle without an update write
  assign ring_write_done = ring_we & ~update_we;

  // Entries
  for (genvar e = 0; e < 16; e++) begin : gen_entry
    assign update_hit[e] = update_select[e];
    assign ring_hit[e] = ring_write_done & (ring_index == 4'(e));

    clock_gate u_gate_offset (
      .clk     (clk),
      .en      (update_hit[e] | ring_hit[e] | rst),
      .test_en (scan_en),
      .gclk    (offset_clk[e])
    );

    clock_gate u_gate_frequency (
      .clk     (clk),
      .en      (ring_hit[e] | rst),
      .test_en (scan_en),
      .gclk    (frequency_clk[e])
    );

    logic [23:0] offset_value;
    logic [23:0] frequency_value;

    // The update sum is the last input of the data select, because it ends the read, add and
    // write path. The update port is idle while in reset.
    always_ff @(posedge offset_clk[e]) begin
      if (update_hit[e]) begin
        offset_value <= update_wdata;
      end else if (rst) begin
        offset_value <= 24'd0;
      end else begin
        offset_value <= ring_wdata[23:0];
      end
    end

    always_ff @(posedge frequency_clk[e]) begin
      if (rst) begin
        frequency_value <= 24'd0;
      end else begin
        frequency_value <= ring_wdata[47:24];
      end
    end

    assign offset[e] = offset_value;
    assign frequency[e] = frequency_value;
  end

  // Read ports
  assign issue0_offset = offset[issue0_index];
  assign issue0_frequency = frequency[issue0_index];
  assign issue1_offset = offset[issue1_index];
  assign issue1_frequency = frequency[issue1_index];

  // The update read is an AND-OR on the one-hot select, the first step of the read, add and
  // write path
  always_comb begin
    update_offset = 24'd0;
    for (int e = 0; e < 16; e++) begin
      if (update_select[e]) begin
        update_offset = update_offset | offset[e];
      end
    end
  end

  assign ring_rdata = {frequency[ring_index], offset[ring_index]};

endmodule
