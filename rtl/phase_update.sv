// Phase update unit

module phase_update (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Updates released by the channels
  input  logic [7:0]       release_valid,
  input  logic [7:0][3:0]  release_frame,
  input  logic [7:0][23:0] release_step,
  output logic [7:0]       full,
  output logic [15:0]      pending,

  // Frame file port, one-hot entry select
  output logic [15:0]      rf_select,
  input  logic [23:0]      rf_offset,
  output logic             rf_we,
  output logic [23:0]      rf_wdata,

  // Written offset, one cycle after the write
  output logic             written_valid,
  output logic [3:0]       written_frame,
  output logic [23:0]      written_offset
);

  logic [15:0]      place_valid;
  logic [3:0]       place_frame [16];
  logic [23:0]      place_step [16];
  logic [3:0]       place_rank [16];
  logic [15:0]      place_hot [16];
  logic [15:0]      place_clk;
  logic [4:0]       queued;

  logic [15:0]      release_hot [8];
  logic [3:0]       release_ahead [8];
  logic [3:0]       release_count;

  logic [15:0]      pick;
  logic [15:0]      remain;
  logic             place_any;
  logic [7:0]       direct;
  logic [15:0]      load;
  logic [15:0]      enter;

  logic             next_valid;
  logic [15:0]      next_hot;
  logic [23:0]      next_step;
  logic [15:0]      next_pending;

  logic             execute_valid;
  logic [15:0]      execute_hot;
  logic [3:0]       execute_frame;
  logic [23:0]      execute_step;
  logic             execute_clk;
  logic             written_clk;

  // Decoded frames
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      place_hot[i] = 16'd1 << place_frame[i];
    end
    for (int c = 0; c < 8; c++) begin
      release_hot[c] = 16'd1 << release_frame[c];
    end
  end

  // Rank 0 is the oldest waiting update, which executes next
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pick[i] = place_valid[i] & (place_rank[i] == 4'd0);
      remain[i] = place_valid[i] & (place_rank[i] != 4'd0);
    end
  end

  assign place_any = queued != 5'd0;

  // With no update waiting, the lowest released update goes straight to execution
  always_comb begin
    direct = 8'd0;
    if (!place_any) begin
      for (int c = 7; c >= 0; c--) begin
        if (release_valid[c]) begin
          direct = 8'd1 << c;
        end
      end
    end
  end

  // Places 2c and 2c+1 of channel c. A released update loads its free place even when it goes
  // straight to execution, which keeps the priority select off the place clock gates. Only the
  // valid bit leaves that update out.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      load[2 * c] = release_valid[c] & ~remain[2 * c];
      load[2 * c + 1] = release_valid[c] & remain[2 * c];
      enter[2 * c] = load[2 * c] & ~direct[c];
      enter[2 * c + 1] = load[2 * c + 1];
      full[c] = remain[2 * c] & remain[2 * c + 1];
    end
  end

  // Updates ahead of each released one, the waiting ones and those of lower channels, less the
  // one that executes next
  always_comb begin
    release_count = 4'd0;
    for (int c = 0; c < 8; c++) begin
      release_ahead[c] = 4'(queued) + release_count - 4'd1;
      release_count = release_count + 4'(release_valid[c]);
    end
  end

  // Next update to execute
  always_comb begin
    next_valid = place_any | (|release_valid);
    next_hot = 16'd0;
    next_step = 24'd0;
    for (int i = 0; i < 16; i++) begin
      if (pick[i]) begin
        next_hot = next_hot | place_hot[i];
        next_step = next_step | place_step[i];
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (direct[c]) begin
        next_hot = next_hot | release_hot[c];
        next_step = next_step | release_step[c];
      end
    end
  end

  // Waiting updates and their count
  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid <= 16'd0;
      queued <= 5'd0;
    end else begin
      place_valid <= remain | enter;
      if (place_any || release_count != 4'd0) begin
        queued <= queued + 5'(release_count) - 5'd1;
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : gen_place
    clock_gate u_gate_place (
      .clk     (clk),
      .en      (load[i]),
      .test_en (scan_en),
      .gclk    (place_clk[i])
    );

    logic [3:0]  frame_value;
    logic [23:0] step_value;

    always_ff @(posedge place_clk[i]) begin
      frame_value <= release_frame[i / 2];
      step_value <= release_step[i / 2];
    end

    assign place_frame[i] = frame_value;
    assign place_step[i] = step_value;

    // Each cycle with a waiting update executes one, so every rank that stays drops by one
    always_ff @(posedge clk) begin
      if (rst) begin
        place_rank[i] <= 4'd0;
      end else if (load[i]) begin
        place_rank[i] <= release_ahead[i / 2];
      end else if (remain[i]) begin
        place_rank[i] <= place_rank[i] - 4'd1;
      end
    end
  end

  // Pending frames, released in an earlier cycle and not yet written
  always_comb begin
    next_pending = 16'd0;
    for (int i = 0; i < 16; i++) begin
      if (place_valid[i]) begin
        next_pending = next_pending | place_hot[i];
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (release_valid[c]) begin
        next_pending = next_pending | release_hot[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 16'd0;
    end else begin
      pending <= next_pending;
    end
  end

  // Execute register. The entry select is a flop output, so the frame file write enables and
  // its read select come straight from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      execute_valid <= 1'b0;
      execute_hot <= 16'd0;
    end else begin
      execute_valid <= next_valid;
      execute_hot <= next_hot;
    end
  end

  clock_gate u_gate_execute (
    .clk     (clk),
    .en      (next_valid),
    .test_en (scan_en),
    .gclk    (execute_clk)
  );

  always_ff @(posedge execute_clk) begin
    execute_step <= next_step;
  end

  // Read, add and write back in one cycle
  assign rf_select = execute_hot;
  assign rf_we = execute_valid;
  assign rf_wdata = rf_offset + execute_step;

  // Written offset for the candidates
  always_comb begin
    execute_frame = 4'd0;
    for (int e = 0; e < 16; e++) begin
      if (execute_hot[e]) begin
        execute_frame = 4'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= execute_valid;
    end
  end

  clock_gate u_gate_written (
    .clk     (clk),
    .en      (execute_valid),
    .test_en (scan_en),
    .gclk    (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_frame <= execute_frame;
    written_offset <= rf_wdata;
  end

endmodule
