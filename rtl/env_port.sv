// Envelope store port sharing

module env_port (
  input  logic         clk,
  input  logic         rst,

  // Slots of the two channels
  output logic         even_slot,
  output logic         odd_slot,
  input  logic         even_read,
  input  logic [7:0]   even_addr,
  input  logic         even_playing,
  input  logic         odd_read,
  input  logic [7:0]   odd_addr,
  input  logic         odd_playing,

  // Ring access
  input  logic         ring_req,
  input  logic         ring_we,
  input  logic [7:0]   ring_addr,
  input  logic [127:0] ring_wdata,
  output logic         ring_grant,

  // Store pins
  output logic         store_ce,
  output logic         store_we,
  output logic [7:0]   store_addr,
  output logic [127:0] store_wdata
);

  logic toggle;
  logic owner_read;
  logic owner_playing;

  // Free-running slot toggle, the even channel owns the edge after a cycle with toggle 0
  always_ff @(posedge clk) begin
    if (rst) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  assign even_slot = ~toggle;
  assign odd_slot = toggle;

  // The ring takes a slot whose channel does not play. A channel reads only while it plays,
  // so the ring never meets a channel read.
  assign owner_read = toggle ? odd_read : even_read;
  assign owner_playing = toggle ? odd_playing : even_playing;
  assign ring_grant = ring_req & ~owner_playing;

  assign store_ce = owner_read | ring_grant;
  assign store_we = ring_grant & ring_we;
  assign store_addr = ring_grant ? ring_addr : (toggle ? odd_addr : even_addr);
  assign store_wdata = ring_wdata;

endmodule
