// Sequencer timer

module seq_timer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // North pin
  input  logic        sync_pin,

  // A channel plays or a window is open in this cycle
  input  logic        busy,

  // Register bus
  input  logic        preset_we,
  input  logic [47:0] preset_wdata,
  input  logic        ignored_clear,
  output logic [47:0] preset,
  output logic        ignored,

  // Timer of this cycle, and the next cycle's value when no sync is accepted in this one
  output logic [47:0] timer,
  output logic [27:0] timer_ahead,
  output logic        sync_accepted,
  output logic        run
);

  logic        sync_refused;
  logic [47:0] count;
  logic        preset_clk;

  // The sync pin and the busy state of its cycle decide at one edge, so acceptance, refusal and
  // the run bit are flop outputs. Each takes the pin through a single gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_accepted <= 1'b0;
      sync_refused <= 1'b0;
      run <= 1'b0;
    end else begin
      sync_accepted <= sync_pin & ~busy;
      sync_refused <= sync_pin & busy;
      run <= run | (sync_pin & ~busy);
    end
  end

  // Timer, with the sync select after the increments
  assign timer = sync_accepted ? preset : count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 48'd0;
    end else if (sync_accepted) begin
      count <= preset + 48'd1;
    end else begin
      count <= count + 48'd1;
    end
  end

  // Count plus one from a register, which keeps the sync select and an increment out of the
  // channels' due compares
  always_ff @(posedge clk) begin
    if (rst) begin
      timer_ahead <= 28'd1;
    end else if (sync_accepted) begin
      timer_ahead <= preset[27:0] + 28'd2;
    end else begin
      timer_ahead <= count[27:0] + 28'd2;
    end
  end

  // Sync ignored, a new refusal wins over the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      ignored <= 1'b0;
    end else if (sync_refused) begin
      ignored <= 1'b1;
    end else if (ignored_clear) begin
      ignored <= 1'b0;
    end
  end

  // Preset register
  clock_gate u_gate_preset (
    .clk     (clk),
    .en      (preset_we | rst),
    .test_en (scan_en),
    .gclk    (preset_clk)
  );

  always_ff @(posedge preset_clk) begin
    if (rst) begin
      preset <= 48'd0;
    end else begin
      preset <= preset_wdata;
    end
  end

endmodule
