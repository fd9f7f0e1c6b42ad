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

  // Timer of this cycle and of the next
  output logic [47:0] timer,
  output logic [27:0] timer_next,
  output logic        sync_accepted,
  output logic        run
);

  logic        sync_seen;
  logic        busy_seen;
  logic [47:0] count;
  logic        run_held;
  logic        preset_clk;

  // The sync pin and the busy state of its cycle are registered together. The cycle after
  // the sync shows the preset through the select below, so the count register follows one
  // cycle behind and the pin drives a single flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_seen <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      sync_seen <= sync_pin;
      busy_seen <= busy;
    end
  end

  assign sync_accepted = sync_seen & ~busy_seen;

  // Timer
  assign timer = sync_accepted ? preset : count;
  assign timer_next = timer[27:0] + 28'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 48'd0;
    end else begin
      count <= timer + 48'd1;
    end
  end

  // Run bit
  assign run = run_held | sync_accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_held <= 1'b0;
    end else begin
      run_held <= run;
    end
  end

  // Sync ignored, a new refusal wins over the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      ignored <= 1'b0;
    end else if (sync_seen && busy_seen) begin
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
