// Envelope channel

module env_channel (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Released pulse
  input  logic         pulse_valid,
  input  logic [23:0]  pulse_offset,
  input  logic [23:0]  pulse_product,
  input  logic [11:0]  pulse_amp,
  input  logic [7:0]   pulse_start,
  input  logic [7:0]   pulse_length,

  // Envelope store
  input  logic         slot,
  output logic         read,
  output logic [7:0]   read_addr,
  input  logic [127:0] store_rdata,

  // East pins
  output logic [63:0]  duc_sample,
  output logic [23:0]  duc_phase,
  output logic [11:0]  duc_amp,
  output logic         duc_valid
);

  // Start register and reader
  logic         start_valid;
  logic [23:0]  start_phase;
  logic [11:0]  start_amp;
  logic [7:0]   start_length;
  logic         reading;
  logic [7:0]   read_left;
  logic         start_clk;
  logic         reader_clk;

  // Store data
  logic         data_ready;
  logic [127:0] hold;
  logic         hold_clk;

  // Delay to the output
  logic         delay_valid;
  logic         output_due;
  logic [23:0]  delay_phase;
  logic [11:0]  delay_amp;
  logic [7:0]   delay_length;
  logic         delay_clk;

  // Output sequence
  logic [8:0]   output_left;
  logic         output_second;
  logic         output_active;
  logic         output_next_second;
  logic [63:0]  sample_next;
  logic         sample_clk;
  logic         phase_clk;

  // Start register, with the phase added here so that release only selects
  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= pulse_valid;
    end
  end

  clock_gate u_gate_start (
    .clk     (clk),
    .en      (pulse_valid),
    .test_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_phase <= pulse_offset + pulse_product;
    start_amp <= pulse_amp;
    start_length <= pulse_length;
  end

  // Reader, one word in each of the channel's slots. The last read of a pulse can fall on the
  // edge that starts the next one, which then takes over the address.
  assign read = reading & slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (pulse_valid) begin
      reading <= 1'b1;
    end else if (read) begin
      reading <= read_left != 8'd0;
    end
  end

  clock_gate u_gate_reader (
    .clk     (clk),
    .en      (pulse_valid | read),
    .test_en (scan_en),
    .gclk    (reader_clk)
  );

  always_ff @(posedge reader_clk) begin
    if (pulse_valid) begin
      read_addr <= pulse_start;
      read_left <= pulse_length;
    end else begin
      read_addr <= read_addr + 8'd1;
      read_left <= read_left - 8'd1;
    end
  end

  // Read hold register, loaded at the edge after each read
  always_ff @(posedge clk) begin
    if (rst) begin
      data_ready <= 1'b0;
    end else begin
      data_ready <= read;
    end
  end

  clock_gate u_gate_hold (
    .clk     (clk),
    .en      (data_ready),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= store_rdata;
  end

  // Phase and amplitude wait two edges, so the output starts at a fixed edge after release
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= 1'b0;
      output_due <= 1'b0;
    end else begin
      delay_valid <= start_valid;
      output_due <= delay_valid;
    end
  end

  clock_gate u_gate_delay (
    .clk     (clk),
    .en      (start_valid),
    .test_en (scan_en),
    .gclk    (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_phase <= start_phase;
    delay_amp <= start_amp;
    delay_length <= start_length;
  end

  // Output sequence, two cycles a word
  assign output_active = output_due | (output_left != 9'd0);
  assign output_next_second = ~output_due & ~output_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_left <= 9'd0;
      output_second <= 1'b0;
      duc_valid <= 1'b0;
    end else if (output_due) begin
      output_left <= {delay_length, 1'b1};
      output_second <= 1'b0;
      duc_valid <= 1'b1;
    end else if (output_left != 9'd0) begin
      output_left <= output_left - 9'd1;
      output_second <= ~output_second;
      duc_valid <= 1'b1;
    end else begin
      output_second <= 1'b0;
      duc_valid <= 1'b0;
    end
  end

  // A word read at the late slot edge comes straight from the store, one read at the early
  // edge from the hold register, and the second half always from the hold register.
  always_comb begin
    if (output_next_second) begin
      sample_next = hold[127:64];
    end else if (data_ready) begin
      sample_next = store_rdata[63:0];
    end else begin
      sample_next = hold[63:0];
    end
  end

  // East output registers
  clock_gate u_gate_sample (
    .clk     (clk),
    .en      (output_active | duc_valid | rst),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (rst || !output_active) begin
      duc_sample <= 64'd0;
    end else begin
      duc_sample <= sample_next;
    end
  end

  clock_gate u_gate_phase (
    .clk     (clk),
    .en      (output_due | (duc_valid & ~output_active) | rst),
    .test_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (rst || !output_due) begin
      duc_phase <= 24'd0;
      duc_amp <= 12'd0;
    end else begin
      duc_phase <= delay_phase;
      duc_amp <= delay_amp;
    end
  end

endmodule
