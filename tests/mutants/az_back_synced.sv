// ----------------------------------------------------------------------------
// az_back_synced.sv
// Output side behind the core reset synchronizer
// ----------------------------------------------------------------------------

module az_back_synced #(
  parameter int PHASOR_W = 10
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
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

  logic core_reset_n;

  az_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  az_back #(
    .PHASOR_W (PHASOR_W)
  ) u_back (
    .clk                       (clk),
    .rst_n                     (core_reset_n),
    .scan_en                   (scan_en),
    .fft_count                 (fft_count),
    .fft_re                    (fft_re),
    .fft_im                    (fft_im),
    .fft_tag                   (fft_tag),
    .frame_exponent            (frame_exponent),
    .set_reramp_phase          (set_reramp_phase),
    .set_reramp_phase_step     (set_reramp_phase_step),
    .set_reramp_freq           (set_reramp_freq),
    .set_reramp_freq_step      (set_reramp_freq_step),
    .set_reramp_rate           (set_reramp_rate),
    .set_reramp_rate_step      (set_reramp_rate_step),
    .set_reramp_bin_phase      (set_reramp_bin_phase),
    .set_reramp_bin_phase_step (set_reramp_bin_phase_step),
    .out_done                  (out_done),
    .overrun                   (overrun),
    .close_pending             (close_pending),
    .m_axis_tdata              (m_axis_tdata),
    .m_axis_tuser              (m_axis_tuser),
    .m_axis_tvalid             (m_axis_tvalid),
    .m_axis_tlast              (m_axis_tlast),
    .m_axis_tready             (m_axis_tready)
  );

endmodule
