// ----------------------------------------------------------------------------
// az_back.sv
// Output side: reorder, reramp and stream output
// ----------------------------------------------------------------------------

module az_back #(
  parameter int PHASOR_W = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [7:0]         fft_count,
  input  logic signed [20:0] fft_re,
  input  logic signed [20:0] fft_im,
  input  logic [5:0]         fft_tag,
  input  logic [2:0]         frame_exponent,
  input  logic [1:0][31:0]   set_reramp_phase,
  input  logic [1:0][31:0]   set_reramp_phase_step,
  input  logic [1:0][31:0]   set_reramp_freq,
  input  logic [1:0][31:0]   set_reramp_freq_step,
  input  logic [1:0][31:0]   set_reramp_rate,
  input  logic [1:0][31:0]   set_reramp_rate_step,
  input  logic [1:0][31:0]   set_reramp_bin_phase,
  input  logic [1:0][31:0]   set_reramp_bin_phase_step,
  output logic               out_done,
  output logic               overrun,
  output logic               close_pending,
  output logic [31:0]        m_axis_tdata,
  output logic [3:0]         m_axis_tuser,
  output logic               m_axis_tvalid,
  output logic               m_axis_tlast,
  input  logic               m_axis_tready
);

  logic               frame_step;
  logic               frame_store;
  logic [4:1]         frame_tag;
  logic               frame_half;
  logic               bin_start;
  logic               bin_parity;
  logic [1:0]         bin_index;
  logic               bin_half;
  logic               bin_ready;
  logic               advance;
  logic               sample_in_flight;
  logic               product_pending;
  logic               arith_enable;
  logic               issue;
  logic               issue_allowed;
  logic [31:0]        sample_data;
  logic [1:0]         sample_kind;
  logic               sample_last;
  logic               sample_bin_last;
  logic [2:0]         sample_exponent;
  logic signed [15:0] product_re;
  logic signed [15:0] product_im;

  // The reramp's arithmetic is clocked while a sample is in it, up to the
  // product that the output stage takes.
  assign arith_enable = sample_in_flight | product_pending;

  az_reorder u_reorder (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fft_count       (fft_count),
    .fft_re          (fft_re),
    .fft_im          (fft_im),
    .fft_tag         (fft_tag),
    .frame_exponent  (frame_exponent),
    .frame_step      (frame_step),
    .frame_store     (frame_store),
    .frame_tag       (frame_tag),
    .frame_half      (frame_half),
    .bin_start       (bin_start),
    .bin_parity      (bin_parity),
    .bin_index       (bin_index),
    .bin_half        (bin_half),
    .bin_ready       (bin_ready),
    .advance         (advance),
    .sample_in_flight(sample_in_flight),
    .issue_allowed   (issue_allowed),
    .issue           (issue),
    .sample_data     (sample_data),
    .sample_kind     (sample_kind),
    .sample_last     (sample_last),
    .sample_bin_last (sample_bin_last),
    .sample_exponent (sample_exponent),
    .overrun         (overrun)
  );

  az_reramp #(
    .PHASOR_W (PHASOR_W)
  ) u_reramp (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (scan_en),
    .set_reramp_phase          (set_reramp_phase),
    .set_reramp_phase_step     (set_reramp_phase_step),
    .set_reramp_freq           (set_reramp_freq),
    .set_reramp_freq_step      (set_reramp_freq_step),
    .set_reramp_rate           (set_reramp_rate),
    .set_reramp_rate_step      (set_reramp_rate_step),
    .set_reramp_bin_phase      (set_reramp_bin_phase),
    .set_reramp_bin_phase_step (set_reramp_bin_phase_step),
    .frame_step                (frame_step),
    .frame_store               (frame_store),
    .frame_tag                 (frame_tag),
    .frame_half                (frame_half),
    .bin_start                 (bin_start),
    .bin_parity                (bin_parity),
    .bin_index                 (bin_index),
    .bin_half                  (bin_half),
    .bin_ready                 (bin_ready),
    .advance                   (advance),
    .arith_enable              (arith_enable),
    .sample_data               (sample_data),
    .product_re                (product_re),
    .product_im                (product_im)
  );

  az_stream_out u_stream_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue           (issue),
    .issue_allowed   (issue_allowed),
    .sample_kind     (sample_kind),
    .sample_last     (sample_last),
    .sample_bin_last (sample_bin_last),
    .sample_exponent (sample_exponent),
    .product_re      (product_re),
    .product_im      (product_im),
    .product_pending (product_pending),
    .out_done        (out_done),
    .overrun         (overrun),
    .close_pending   (close_pending),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready)
  );

endmodule
