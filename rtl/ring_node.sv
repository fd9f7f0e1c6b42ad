// Register ring node

module ring_node (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // South pins
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  // Crossing to the core half
  output logic         req,
  output logic         req_write,
  output logic [15:0]  req_addr,
  output logic [127:0] req_wdata,
  input  logic         ack,
  input  logic         ack_error,
  input  logic [127:0] ack_rdata,
  input  logic         core_idle,
  input  logic         core_reset,
  output logic         ring_reset
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_COLLECT,
    ACCESS_PENDING,
    ACCESS_REQUEST,
    ACCESS_RESPOND,
    ACCESS_SEND
  } access_t;

  localparam int DEPTH = 16;

  logic [15:0]  in_data;
  logic         in_valid;
  logic         previous_valid;
  logic         running;

  logic         ack_seen;
  logic         core_idle_seen;
  logic         core_in_reset;

  logic         forwarding;
  access_t      state;
  logic         refuse_address;

  logic         header;
  logic         request;
  logic         for_this_node;
  logic         take;
  logic         refuse;
  logic         collect_flit;

  logic [8:0]   tag;
  logic         error;
  logic [3:0]   flit_count;
  logic         wide;
  logic [3:0]   expected_count;
  logic         capture_read;
  logic [3:0]   send_index;
  logic [3:0]   send_last;
  logic [15:0]  send_flit;
  logic         send_start;

  logic         forward_valid;
  logic         forward_header;
  logic [15:0]  forward_flit;

  logic [16:0]  buffer [DEPTH];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [4:0]   buffer_count;
  logic         buffer_empty;
  logic [16:0]  buffer_head;
  logic         push;
  logic         pop;
  logic         gap;
  logic [15:0]  out_data_next;
  logic         out_valid_next;

  logic         gclk_header;
  logic         gclk_address;

  // South input register
  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    in_valid <= ring_in_valid;
    previous_valid <= in_valid;
  end

  // Core half, seen through synchronizers
  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_seen)
  );

  sync_2ff u_idle_sync (
    .clk (clk),
    .d   (core_idle),
    .q   (core_idle_seen)
  );

  sync_2ff u_core_reset_sync (
    .clk (clk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  always_ff @(posedge clk) begin
    ring_reset <= rst;
  end

  // Drop the input register's flit of the last reset cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Header decode, a header needs a cycle of idle input before it
  assign header = in_valid & !previous_valid & running;
  assign request = !in_data[11];
  assign for_this_node = request && in_data[15:12] == 4'd0;
  assign take = header & for_this_node & (state == ACCESS_IDLE) & !core_in_reset;
  assign refuse = header & for_this_node & !take;
  assign collect_flit = (state == ACCESS_COLLECT) & in_valid;

  // Mark the packets to forward
  always_ff @(posedge clk) begin
    if (rst) begin
      forwarding <= 1'b0;
      refuse_address <= 1'b0;
    end else begin
      refuse_address <= refuse;
      if (!in_valid) begin
        forwarding <= 1'b0;
      end else if (header) begin
        forwarding <= !for_this_node;
      end
    end
  end

  // Flits to forward
  // A refused request becomes its own error response in its place on the ring, so that a
  // refusal never waits for an idle ring and cannot pile up.
  always_comb begin
    forward_valid = 1'b0;
    forward_header = 1'b0;
    forward_flit = in_data;
    if (refuse_address) begin
      forward_valid = 1'b1;
      forward_flit = in_valid ? in_data : 16'd0;
    end else if (header && refuse) begin
      forward_valid = 1'b1;
      forward_header = 1'b1;
      forward_flit = {4'd0, 1'b1, in_data[10], 1'b1, in_data[8:0]};
    end else if (header && !for_this_node) begin
      forward_valid = 1'b1;
      forward_header = 1'b1;
      if (request) begin
        forward_flit[15:12] = in_data[15:12] - 4'd1;
      end
    end else if (in_valid && forwarding) begin
      forward_valid = 1'b1;
    end
  end

  // Access state
  assign wide = req_addr[15:11] == 5'b00010 && req_addr[10:9] != 2'b11;
  assign expected_count = !req_write ? 4'd2 : (wide ? 4'd10 : 4'd6);
  assign capture_read = (state == ACCESS_REQUEST) & ack_seen & !req_write;
  assign send_last = (req_write || error) ? 4'd1 : (wide ? 4'd9 : 4'd5);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ACCESS_IDLE;
      req <= 1'b0;
      error <= 1'b0;
      flit_count <= 4'd0;
      send_index <= 4'd0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (take) begin
            state <= ACCESS_COLLECT;
            flit_count <= 4'd1;
          end
        end
        ACCESS_COLLECT: begin
          if (in_valid) begin
            if (flit_count != 4'd15) begin
              flit_count <= flit_count + 4'd1;
            end
          end else if (flit_count != expected_count || core_in_reset) begin
            state <= ACCESS_RESPOND;
            error <= 1'b1;
          end else begin
            state <= ACCESS_PENDING;
          end
        end
        ACCESS_PENDING: begin
          if (core_in_reset) begin
            state <= ACCESS_RESPOND;
            error <= 1'b1;
          end else if (!ack_seen && core_idle_seen) begin
            state <= ACCESS_REQUEST;
            req <= 1'b1;
          end
        end
        ACCESS_REQUEST: begin
          if (ack_seen) begin
            state <= ACCESS_RESPOND;
            req <= 1'b0;
            error <= ack_error;
          end
        end
        ACCESS_RESPOND: begin
          if (send_start) begin
            state <= ACCESS_SEND;
            send_index <= 4'd0;
          end
        end
        ACCESS_SEND: begin
          if (send_index == send_last) begin
            state <= ACCESS_IDLE;
            error <= 1'b0;
          end else begin
            send_index <= send_index + 4'd1;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Request header and address
  clock_gate u_gate_header (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (gclk_header)
  );

  always_ff @(posedge gclk_header) begin
    tag <= in_data[8:0];
    req_write <= in_data[10];
  end

  // Clear the address at the header, for a request that ends without one
  clock_gate u_gate_address (
    .clk     (clk),
    .en      (take | (collect_flit && flit_count == 4'd1)),
    .test_en (scan_en),
    .gclk    (gclk_address)
  );

  always_ff @(posedge gclk_address) begin
    if (take) begin
      req_addr <= 16'd0;
    end else begin
      req_addr <= in_data;
    end
  end

  // Data slices, written by the request and then by the read data
  for (genvar slice = 0; slice < 8; slice++) begin : gen_slice
    logic        gclk_slice;
    logic [15:0] value;

    clock_gate u_gate_slice (
      .clk     (clk),
      .en      (capture_read | (collect_flit && flit_count == 4'(slice + 2))),
      .test_en (scan_en),
      .gclk    (gclk_slice)
    );

    always_ff @(posedge gclk_slice) begin
      if (capture_read) begin
        value <= ack_rdata[16*slice+15:16*slice];
      end else begin
        value <= in_data;
      end
    end

    assign req_wdata[16*slice+15:16*slice] = value;
  end

  // Response flits
  always_comb begin
    case (send_index)
      4'd0: send_flit = {4'd0, 1'b1, req_write, error, tag};
      4'd1: send_flit = req_addr;
      default: send_flit = req_wdata[16*(send_index-4'd2)+:16];
    endcase
  end

  // Insert the response into an idle ring
  assign send_start = (state == ACCESS_RESPOND) & !in_valid & !forward_valid & buffer_empty & !ring_out_valid;

  // Forwarding buffer
  assign buffer_empty = buffer_count == 5'd0;
  assign buffer_head = buffer[read_pointer];

  // Keep a cycle of idle output ahead of every header
  always_comb begin
    push = 1'b0;
    pop = 1'b0;
    gap = 1'b0;
    out_valid_next = 1'b0;
    out_data_next = 16'd0;
    if (state == ACCESS_SEND) begin
      push = forward_valid;
      out_valid_next = 1'b1;
      out_data_next = send_flit;
    end else if (!buffer_empty) begin
      push = forward_valid;
      gap = buffer_head[16] & ring_out_valid;
      pop = !gap;
      out_valid_next = !gap;
      out_data_next = gap ? 16'd0 : buffer_head[15:0];
    end else if (forward_valid) begin
      gap = forward_header & ring_out_valid;
      push = gap;
      out_valid_next = !gap;
      out_data_next = gap ? 16'd0 : forward_flit;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic        gclk_entry;
    logic [16:0] value;

    clock_gate u_gate_entry (
      .clk     (clk),
      .en      (push && write_pointer == 4'(entry)),
      .test_en (scan_en),
      .gclk    (gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
      value <= {forward_header, forward_flit};
    end

    assign buffer[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      buffer_count <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push && !pop) begin
        buffer_count <= buffer_count + 5'd1;
      end else if (pop && !push) begin
        buffer_count <= buffer_count - 5'd1;
      end
    end
  end

  // South output register
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= out_valid_next;
      ring_out_data <= out_data_next;
    end
  end

endmodule
