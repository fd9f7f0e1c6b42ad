// Result router

module res_router #(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  // Sources
  input  logic [NUM_LANES-1:0] lane_result,
  input  logic [NUM_LANES-1:0] lane_fresh,
  input  logic [7:0]           nbr_result_in,

  // Select registers
  input  logic [7:0]           sel_we,
  input  logic [3:0]           sel_wdata,
  output logic [7:0][3:0]      sel,

  // Routed result of each channel
  output logic [7:0]           ch_result,
  output logic [7:0]           ch_fresh
);

  logic [15:0] result_source;
  logic [15:0] fresh_source;

  // Lanes that are not built read 0 and never fresh
  always_comb begin
    result_source = {nbr_result_in, 8'd0};
    fresh_source = {8'hFF, 8'd0};
    result_source[NUM_LANES-1:0] = lane_result;
    fresh_source[NUM_LANES-1:0] = lane_fresh;
  end

  for (genvar channel = 0; channel < 8; channel++) begin : gen_channel

    // Source select
    always_ff @(posedge clk) begin
      if (rst) begin
        sel[channel] <= 4'd0;
      end else if (sel_we[channel]) begin
        sel[channel] <= sel_wdata;
      end
    end

    // Router register, the only one to take nbr_result_in
    always_ff @(posedge clk) begin
      if (rst) begin
        ch_result[channel] <= 1'b0;
        ch_fresh[channel] <= 1'b0;
      end else begin
        ch_result[channel] <= result_source[sel[channel]];
        ch_fresh[channel] <= fresh_source[sel[channel]];
      end
    end

  end

endmodule
