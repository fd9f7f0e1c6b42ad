// Two-flop synchronizer

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // The flops have no reset, so that a reset pin can pass through as data.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
