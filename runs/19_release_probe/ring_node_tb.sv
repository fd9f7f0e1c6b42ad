// Ring node access window probe

`timescale 1ns/1ps

module ring_node_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [15:0] in_data = '0;
  logic in_valid = 1'b0;
  logic [15:0] out_data;
  logic out_valid;
  logic req;
  logic req_write;
  logic [15:0] req_addr;
  logic [127:0] req_wdata;
  logic ack = 1'b0;
  logic ring_reset;
  int cycle = 0;
  int second_at;
  int flits = 0;

  ring_node u_node (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .ring_in_data   (in_data),
    .ring_in_valid  (in_valid),
    .ring_out_data  (out_data),
    .ring_out_valid (out_valid),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_error      (1'b0),
    .ack_rdata      (128'h1111_2222_3333_4444_5555_6666_7777_8888),
    .core_idle      (1'b1),
    .core_reset     (1'b0),
    .ring_reset     (ring_reset)
  );

  always #2.5 clk = ~clk;

  // Core half that answers each request at once
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (req && !ack) begin
      ack <= 1'b1;
    end else if (!req) begin
      ack <= 1'b0;
    end
  end

  // Print each output flit with its cycle; the first flit of a packet is its header
  always @(negedge clk) begin
    if (out_valid) begin
      $display("RING cycle %0d flit %0d %h", cycle, flits, out_data);
      flits <= flits + 1;
    end else begin
      flits <= 0;
    end
  end

  // Send a read request of address 1 with a tag
  task automatic send_read(int tag);
    in_valid = 1'b1;
    in_data = {4'd0, 2'd0, 1'b0, 9'(tag)};
    @(negedge clk);
    in_data = 16'h0001;
    @(negedge clk);
    in_valid = 1'b0;
    in_data = '0;
  endtask

  initial begin
    if (!$value$plusargs("second=%d", second_at)) begin
      second_at = -1;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    send_read(5);
    while (cycle < 200) begin
      if (cycle == second_at) begin
        $display("RING cycle %0d second header", cycle);
        send_read(6);
      end else begin
        @(negedge clk);
      end
    end
    $finish;
  end

endmodule
