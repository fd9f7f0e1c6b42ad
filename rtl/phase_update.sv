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

  // Frame file port
  output logic [3:0]       rf_index,
  input  logic [23:0]      rf_offset,
  output logic             rf_we,
  output logic [23:0]      rf_wdata,

  // Written offset, one cycle after the write
  output logic             written_valid,
  output logic [3:0]       written_frame,
  output logic [23:0]      written_offset
);

  logic [7:0]       slot_valid;
  logic [3:0]       slot_frame [8];
  logic [23:0]      slot_step [8];
  logic [7:0]       older [8];
  logic [7:0]       slot_clk;

  logic [7:0]       pick;
  logic             slot_any;
  logic [7:0]       direct;
  logic [7:0]       enter;
  logic [7:0]       remain;

  logic             next_valid;
  logic [3:0]       next_frame;
  logic [23:0]      next_step;

  logic             execute_valid;
  logic [3:0]       execute_frame;
  logic [23:0]      execute_step;
  logic             execute_clk;
  logic             written_clk;

  // Oldest waiting update
  assign slot_any = |slot_valid;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pick[i] = slot_valid[i] & ~|(slot_valid & older[i]);
    end
  end

  // With no update waiting, the lowest released update goes straight to execution
  always_comb begin
    direct = 8'd0;
    if (!slot_any) begin
      for (int c = 7; c >= 0; c--) begin
        if (release_valid[c]) begin
          direct = 8'd1 << c;
        end
      end
    end
  end

  assign enter = release_valid & ~direct;
  assign remain = slot_valid & ~pick;
  assign full = remain;

  always_comb begin
    next_valid = slot_any | (|release_valid);
    next_frame = 4'd0;
    next_step = 24'd0;
    for (int c = 0; c < 8; c++) begin
      if (pick[c]) begin
        next_frame = next_frame | slot_frame[c];
        next_step = next_step | slot_step[c];
      end
      if (direct[c]) begin
        next_frame = next_frame | release_frame[c];
        next_step = next_step | release_step[c];
      end
    end
  end

  // Waiting updates, one slot a channel
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 8'd0;
    end else begin
      slot_valid <= remain | enter;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : gen_slot
    clock_gate u_gate_slot (
      .clk     (clk),
      .en      (enter[c]),
      .test_en (scan_en),
      .gclk    (slot_clk[c])
    );

    logic [3:0]  frame_value;
    logic [23:0] step_value;

    always_ff @(posedge slot_clk[c]) begin
      frame_value <= release_frame[c];
      step_value <= release_step[c];
    end

    assign slot_frame[c] = frame_value;
    assign slot_step[c] = step_value;
  end

  // Age order, where older[i][j] means slot j goes before slot i
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 8; i++) begin
        older[i] <= 8'd0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          if (enter[i]) begin
            older[i][j] <= remain[j] | (enter[j] & (j < i));
          end else if (enter[j]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // Execute register
  always_ff @(posedge clk) begin
    if (rst) begin
      execute_valid <= 1'b0;
    end else begin
      execute_valid <= next_valid;
    end
  end

  clock_gate u_gate_execute (
    .clk     (clk),
    .en      (next_valid),
    .test_en (scan_en),
    .gclk    (execute_clk)
  );

  always_ff @(posedge execute_clk) begin
    execute_frame <= next_frame;
    execute_step <= next_step;
  end

  // Pending frames
  always_comb begin
    pending = 16'd0;
    if (execute_valid) begin
      pending[execute_frame] = 1'b1;
    end
    for (int c = 0; c < 8; c++) begin
      if (slot_valid[c]) begin
        pending[slot_frame[c]] = 1'b1;
      end
    end
  end

  // Read, add and write back in one cycle
  assign rf_index = execute_frame;
  assign rf_we = execute_valid;
  assign rf_wdata = rf_offset + execute_step;

  // Written offset for the candidates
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
