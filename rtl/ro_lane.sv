// Readout lane

module ro_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // West pins
  input  logic [23:0] ddc_sample,
  input  logic        ddc_strobe,

  // Window control
  output logic        strobe,
  input  logic        accept,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic        weight_load,
  input  logic [31:0] weight_word,

  // Register bus
  input  logic        thr_we,
  input  logic [39:0] thr_wdata,
  input  logic        miss_clear,
  output logic [39:0] thr,
  output logic [39:0] sum,
  output logic        result,
  output logic        fresh,
  output logic        missed
);

  logic signed [11:0] sample_q;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [15:0] weight_i_next;
  logic signed [15:0] weight_q_next;

  logic               second_turn;
  logic               second_last;
  logic               second_tag;
  logic               tag;

  logic signed [11:0] operand_sample;
  logic signed [15:0] operand_weight;

  logic               stage1_valid;
  logic               stage1_subtract;
  logic               stage1_clear;
  logic               stage1_last;
  logic               stage1_tag;
  logic signed [19:0] part_low_next;
  logic signed [19:0] part_high_next;
  logic signed [19:0] part_low;
  logic signed [19:0] part_high;

  logic               stage2_valid;
  logic               stage2_subtract;
  logic               stage2_clear;
  logic               stage2_last;
  logic               stage2_tag;
  logic signed [27:0] product_next;
  logic signed [27:0] product;

  logic               window_end;
  logic               window_tag;
  logic signed [39:0] accumulator;
  logic signed [39:0] accumulator_base;
  logic [28:0]        low_sum;
  logic [11:0]        high_base;
  logic [11:0]        high_up;
  logic [11:0]        high_down;
  logic [11:0]        high_next;

  logic               multiply_active;
  logic               gclk_weight;
  logic               gclk_stage1;
  logic               gclk_stage2;
  logic               gclk_accumulator;
  logic               gclk_threshold;
  logic               gclk_sum;

  // West input register, loaded every cycle
  // The I half of the register takes its multiplier operand directly: Q of the sample
  // before in the cycle after that sample was valid, the new I otherwise. This keeps the
  // operand select out of the multiplier cycle at the same latency.
  always_ff @(posedge clk) begin
    sample_q <= ddc_sample[23:12];
    operand_sample <= sample_valid ? sample_q : ddc_sample[11:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe <= 1'b0;
    end else begin
      strobe <= ddc_strobe;
    end
  end

  // Weight register
  clock_gate u_gate_weight (
    .clk     (clk),
    .en      (weight_load),
    .test_en (scan_en),
    .gclk    (gclk_weight)
  );

  assign weight_i_next = weight_load ? weight_word[15:0] : weight_i;
  assign weight_q_next = weight_load ? weight_word[31:16] : weight_q;

  always_ff @(posedge gclk_weight) begin
    weight_i <= weight_word[15:0];
    weight_q <= weight_word[31:16];
  end

  // Select wI then wQ a cycle ahead of the multiplier
  always_ff @(posedge clk) begin
    operand_weight <= sample_valid ? weight_q_next : weight_i_next;
  end

  // Second turn of the multiplier
  always_ff @(posedge clk) begin
    if (rst) begin
      second_turn <= 1'b0;
      second_last <= 1'b0;
      second_tag <= 1'b0;
    end else begin
      second_turn <= sample_valid;
      second_last <= sample_valid & sample_last;
      second_tag <= tag;
    end
  end

  // Multiplier stage 1, two partial products
  assign multiply_active = sample_valid | second_turn;

  clock_gate u_gate_stage1 (
    .clk     (clk),
    .en      (multiply_active),
    .test_en (scan_en),
    .gclk    (gclk_stage1)
  );

  assign part_low_next = operand_sample * $signed({1'b0, operand_weight[7:0]});
  assign part_high_next = operand_sample * $signed(operand_weight[15:8]);

  always_ff @(posedge gclk_stage1) begin
    part_low <= part_low_next;
    part_high <= part_high_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_subtract <= 1'b0;
      stage1_clear <= 1'b0;
      stage1_last <= 1'b0;
      stage1_tag <= 1'b0;
    end else begin
      stage1_valid <= multiply_active;
      stage1_subtract <= second_turn;
      stage1_clear <= sample_valid & sample_first;
      stage1_last <= second_last;
      stage1_tag <= second_tag;
    end
  end

  // Multiplier stage 2, full product
  clock_gate u_gate_stage2 (
    .clk     (clk),
    .en      (stage1_valid),
    .test_en (scan_en),
    .gclk    (gclk_stage2)
  );

  assign product_next = (28'(part_high) <<< 8) + 28'(part_low);

  // Invert a product to be subtracted here, so the accumulate only adds it and a carry in
  always_ff @(posedge gclk_stage2) begin
    if (stage1_subtract) begin
      product <= ~product_next;
    end else begin
      product <= product_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_subtract <= 1'b0;
      stage2_clear <= 1'b0;
      stage2_last <= 1'b0;
      stage2_tag <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_subtract <= stage1_subtract;
      stage2_clear <= stage1_clear;
      stage2_last <= stage1_last;
      stage2_tag <= stage1_tag;
    end
  end

  // Accumulate, adding sI*wI and subtracting sQ*wQ
  assign accumulator_base = stage2_clear ? 40'sd0 : accumulator;
  assign low_sum = {1'b0, accumulator_base[27:0]} + {1'b0, product} + 29'(stage2_subtract);

  // The high part adds the product's sign extension and the low carry, so it moves by at most
  // one. Both neighbours are formed beside the low add, which leaves a 28-bit add and a select
  // in the accumulate cycle.
  assign high_base = accumulator_base[39:28];
  assign high_up = high_base + 12'd1;
  assign high_down = high_base - 12'd1;

  always_comb begin
    case ({product[27], low_sum[28]})
      2'b01: high_next = high_up;
      2'b10: high_next = high_down;
      default: high_next = high_base;
    endcase
  end

  clock_gate u_gate_accumulator (
    .clk     (clk),
    .en      (stage2_valid),
    .test_en (scan_en),
    .gclk    (gclk_accumulator)
  );

  always_ff @(posedge gclk_accumulator) begin
    accumulator <= {high_next, low_sum[27:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_end <= 1'b0;
      window_tag <= 1'b0;
    end else begin
      window_end <= stage2_valid & stage2_last;
      window_tag <= stage2_tag;
    end
  end

  // Threshold register
  clock_gate u_gate_threshold (
    .clk     (clk),
    .en      (thr_we | rst),
    .test_en (scan_en),
    .gclk    (gclk_threshold)
  );

  always_ff @(posedge gclk_threshold) begin
    if (rst) begin
      thr <= 40'd0;
    end else begin
      thr <= thr_wdata;
    end
  end

  // Sum latch at window end
  clock_gate u_gate_sum (
    .clk     (clk),
    .en      (window_end | rst),
    .test_en (scan_en),
    .gclk    (gclk_sum)
  );

  always_ff @(posedge gclk_sum) begin
    if (rst) begin
      sum <= 40'd0;
    end else begin
      sum <= accumulator;
    end
  end

  // Compare at window end, result register at the north pins
  always_ff @(posedge clk) begin
    if (rst) begin
      result <= 1'b0;
    end else if (window_end) begin
      result <= accumulator > $signed(thr);
    end
  end

  // Window tag, toggled by each accepted acquire
  always_ff @(posedge clk) begin
    if (rst) begin
      tag <= 1'b0;
    end else if (accept) begin
      tag <= ~tag;
    end
  end

  // Fresh only when the ending window is the latest acquire
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b0;
    end else if (accept) begin
      fresh <= 1'b0;
    end else if (window_end && window_tag == tag) begin
      fresh <= 1'b1;
    end
  end

  // Sticky missed strobe, a new miss wins over the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      missed <= 1'b0;
    end else if (sample_valid && !strobe) begin
      missed <= 1'b1;
    end else if (miss_clear) begin
      missed <= 1'b0;
    end
  end

endmodule
