// Result router

module res_router (
  input  logic            clk,
  input  logic            rst,

  // Sources, lanes that are not built tied to 0
  input  logic [7:0]      lane_result,
  input  logic [7:0]      lane_fresh,
  input  logic [7:0]      nbr_result_in,

  // Select registers
  input  logic [7:0]      sel_we,
  input  logic [3:0]      sel_wdata,
  output logic [7:0][3:0] sel,

  // Routed result of each channel
  output logic [7:0]      ch_result,
  output logic [7:0]      ch_fresh
);

  logic [15:0] fresh_source;

  // Remote sources are always fresh
  assign fresh_source = {8'hFF, lane_fresh};

  for (genvar channel = 0; channel < 8; channel++) begin : gen_channel
    logic [7:0] remote_hot;
    logic       remote_result;
    logic       local_result;

    // Source select, with a one-hot copy for the remote bits
    always_ff @(posedge clk) begin
      if (rst) begin
        sel[channel] <= 4'd0;
        remote_hot <= 8'd0;
      end else if (sel_we[channel]) begin
        sel[channel] <= sel_wdata;
        remote_hot <= sel_wdata[3] ? (8'd1 << sel_wdata[2:0]) : 8'd0;
      end
    end

    // The pins pass one AND and an OR tree on their way to the router register
    assign remote_result = |(remote_hot & nbr_result_in);
    assign local_result = ~sel[channel][3] & lane_result[sel[channel][2:0]];

    // Router register, the only one to take nbr_result_in
    always_ff @(posedge clk) begin
      if (rst) begin
        ch_result[channel] <= 1'b0;
        ch_fresh[channel] <= 1'b0;
      end else begin
        ch_result[channel] <= remote_result | local_result;
        ch_fresh[channel] <= fresh_source[sel[channel]];
      end
    end

  end

endmodule
