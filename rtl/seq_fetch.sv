// Command table port

module seq_fetch (
  input  logic            clk,
  input  logic            rst,

  // Channel fetches
  input  logic [3:0]      fetch_req,
  input  logic [3:0][5:0] fetch_pointer,
  output logic [3:0]      fetch_grant,
  output logic [3:0]      fill,
  output logic [63:0]     fill_word,

  // Ring pushes and reads
  input  logic            ring_req,
  input  logic            ring_we,
  input  logic [7:0]      ring_addr,
  input  logic [63:0]     ring_wdata,
  output logic            ring_grant,
  output logic [63:0]     ring_rdata,

  // Table pins
  output logic            table_ce,
  output logic            table_we,
  output logic [7:0]      table_addr,
  output logic [63:0]     table_wdata,
  input  logic [63:0]     table_rdata
);

  logic [4:0] request;
  logic [4:0] upper;
  logic [4:0] grant;
  logic [2:0] last;
  logic [2:0] index;
  logic [1:0] channel;

  // Round robin over four channels and the ring
  assign request = {ring_req, fetch_req};
  assign upper = request & ~((5'd2 << last) - 5'd1);

  always_comb begin
    index = 3'd0;
    for (int i = 4; i >= 0; i--) begin
      if (request[i]) begin
        index = 3'(i);
      end
    end
    for (int i = 4; i >= 0; i--) begin
      if (upper[i]) begin
        index = 3'(i);
      end
    end
  end

  assign grant = (|request) ? (5'd1 << index) : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 3'd4;
    end else if (|request) begin
      last <= index;
    end
  end

  assign fetch_grant = grant[3:0];
  assign ring_grant = grant[4];

  // Table access
  assign channel = index[1:0];
  assign table_ce = |request;
  assign table_we = ring_grant & ring_we;
  assign table_addr = ring_grant ? ring_addr : {channel, fetch_pointer[channel]};
  assign table_wdata = ring_wdata;

  // Fetched word reaches the channel in the cycle after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 4'd0;
    end else begin
      fill <= fetch_grant;
    end
  end

  assign fill_word = table_rdata;
  assign ring_rdata = table_rdata;

endmodule
