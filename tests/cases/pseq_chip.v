// PSEQ chip-side top for the view check

module pseq_chip (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire [191:0] ddc_sample,
  input  wire [7:0]   ddc_strobe,
  output wire [511:0] duc_sample,
  output wire [191:0] duc_phase,
  output wire [95:0]  duc_amp,
  output wire [7:0]   duc_valid,
  input  wire [7:0]   nbr_result_in,
  output wire [7:0]   nbr_result_out,
  input  wire         nbr_timer_sync,
  input  wire [15:0]  ring_in_data,
  input  wire         ring_in_valid,
  output wire [15:0]  ring_out_data,
  output wire         ring_out_valid,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  pseq u_pseq (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ddc_sample     (ddc_sample),
    .ddc_strobe     (ddc_strobe),
    .duc_sample     (duc_sample),
    .duc_phase      (duc_phase),
    .duc_amp        (duc_amp),
    .duc_valid      (duc_valid),
    .nbr_result_in  (nbr_result_in),
    .nbr_result_out (nbr_result_out),
    .nbr_timer_sync (nbr_timer_sync),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
