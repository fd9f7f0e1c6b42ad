// One local copy of the synchronized core reset

// The top gives each unit its own copy of the synchronized core reset, one
// core cycle after the synchronizer, so that no reset net spans the core.
// Run 9's sign-off missed setup by 198.5 ps at SS on the single reset net:
// from the synchronizer's output a chain of eleven buffers crossed the die
// to the units' reset inputs, and timing repair could not rebuffer it.
// Every unit sees the same single cycle of delay, so the units leave reset
// together, as before. A separate module per copy keeps synthesis, which
// keeps the hierarchy, from merging the copies into one flop.

module rst_copy (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The flop has no reset: it carries the reset as data.
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
