// ----------------------------------------------------------------------------
// az_focuser.sv
// Azimuth deramp-and-mosaic focuser, top level
// ----------------------------------------------------------------------------

module az_focuser #(
  parameter int PHASOR_W = 10
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  // Stream input
  input  logic [95:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // Stream output
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // AXI4-Lite slave
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        s_axil_irq,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic cfg_reset_n;

  az_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  az_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_reset_n)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [15:0]      pending_tiles;
  logic [31:0]      pending_deramp_phase;
  logic [31:0]      pending_deramp_freq;
  logic [31:0]      pending_deramp_rate;
  logic [31:0]      pending_reramp_phase;
  logic [31:0]      pending_reramp_phase_step;
  logic [31:0]      pending_reramp_freq;
  logic [31:0]      pending_reramp_freq_step;
  logic [31:0]      pending_reramp_rate;
  logic [31:0]      pending_reramp_rate_step;
  logic [31:0]      pending_reramp_bin_phase;
  logic [31:0]      pending_reramp_bin_phase_step;
  logic             start_level;
  logic [3:0]       clear_level;
  logic [1:0]       held;
  logic [3:0]       flags;

  az_axil_regs u_regs (
    .clk                           (cfg_clk),
    .rst_n                         (cfg_reset_n),
    .core_rst_n                    (core_reset_n),
    .scan_en                       (scan_en),
    .s_axil_awaddr                 (s_axil_awaddr),
    .s_axil_awvalid                (s_axil_awvalid),
    .s_axil_awready                (s_axil_awready),
    .s_axil_wdata                  (s_axil_wdata),
    .s_axil_wstrb                  (s_axil_wstrb),
    .s_axil_wvalid                 (s_axil_wvalid),
    .s_axil_wready                 (s_axil_wready),
    .s_axil_bresp                  (s_axil_bresp),
    .s_axil_bvalid                 (s_axil_bvalid),
    .s_axil_bready                 (s_axil_bready),
    .s_axil_araddr                 (s_axil_araddr),
    .s_axil_arvalid                (s_axil_arvalid),
    .s_axil_arready                (s_axil_arready),
    .s_axil_rdata                  (s_axil_rdata),
    .s_axil_rresp                  (s_axil_rresp),
    .s_axil_rvalid                 (s_axil_rvalid),
    .s_axil_rready                 (s_axil_rready),
    .s_axil_irq                    (s_axil_irq),
    .pending_tiles                 (pending_tiles),
    .pending_deramp_phase          (pending_deramp_phase),
    .pending_deramp_freq           (pending_deramp_freq),
    .pending_deramp_rate           (pending_deramp_rate),
    .pending_reramp_phase          (pending_reramp_phase),
    .pending_reramp_phase_step     (pending_reramp_phase_step),
    .pending_reramp_freq           (pending_reramp_freq),
    .pending_reramp_freq_step      (pending_reramp_freq_step),
    .pending_reramp_rate           (pending_reramp_rate),
    .pending_reramp_rate_step      (pending_reramp_rate_step),
    .pending_reramp_bin_phase      (pending_reramp_bin_phase),
    .pending_reramp_bin_phase_step (pending_reramp_bin_phase_step),
    .start_level                   (start_level),
    .clear_level                   (clear_level),
    .held                          (held),
    .flags                         (flags)
  );

  // ==========================================================================
  // Strip control
  // ==========================================================================

  logic [1:0][15:0] set_tiles;
  logic [1:0][31:0] set_deramp_phase;
  logic [1:0][31:0] set_deramp_freq;
  logic [1:0][31:0] set_deramp_rate;
  logic [1:0][31:0] set_reramp_phase;
  logic [1:0][31:0] set_reramp_phase_step;
  logic [1:0][31:0] set_reramp_freq;
  logic [1:0][31:0] set_reramp_freq_step;
  logic [1:0][31:0] set_reramp_rate;
  logic [1:0][31:0] set_reramp_rate_step;
  logic [1:0][31:0] set_reramp_bin_phase;
  logic [1:0][31:0] set_reramp_bin_phase_step;
  logic             writer_active;
  logic             writer_parity;
  logic             writer_done;
  logic             seq_active;
  logic             seq_parity;
  logic             seq_done;
  logic             out_done;
  logic             overrun;
  logic             close_pending;
  logic             tlast_error;

  az_strip_ctrl u_strip (
    .clk                           (core_clk),
    .rst_n                         (core_reset_n),
    .cfg_rst_n                     (cfg_reset_n),
    .scan_en                       (scan_en),
    .start_level                   (start_level),
    .clear_level                   (clear_level),
    .pending_tiles                 (pending_tiles),
    .pending_deramp_phase          (pending_deramp_phase),
    .pending_deramp_freq           (pending_deramp_freq),
    .pending_deramp_rate           (pending_deramp_rate),
    .pending_reramp_phase          (pending_reramp_phase),
    .pending_reramp_phase_step     (pending_reramp_phase_step),
    .pending_reramp_freq           (pending_reramp_freq),
    .pending_reramp_freq_step      (pending_reramp_freq_step),
    .pending_reramp_rate           (pending_reramp_rate),
    .pending_reramp_rate_step      (pending_reramp_rate_step),
    .pending_reramp_bin_phase      (pending_reramp_bin_phase),
    .pending_reramp_bin_phase_step (pending_reramp_bin_phase_step),
    .writer_done                   (writer_done),
    .seq_done                      (seq_done),
    .out_done                      (out_done),
    .overrun                       (overrun),
    .tlast_error                   (tlast_error),
    .set_tiles                     (set_tiles),
    .set_deramp_phase              (set_deramp_phase),
    .set_deramp_freq               (set_deramp_freq),
    .set_deramp_rate               (set_deramp_rate),
    .set_reramp_phase              (set_reramp_phase),
    .set_reramp_phase_step         (set_reramp_phase_step),
    .set_reramp_freq               (set_reramp_freq),
    .set_reramp_freq_step          (set_reramp_freq_step),
    .set_reramp_rate               (set_reramp_rate),
    .set_reramp_rate_step          (set_reramp_rate_step),
    .set_reramp_bin_phase          (set_reramp_bin_phase),
    .set_reramp_bin_phase_step     (set_reramp_bin_phase_step),
    .writer_active                 (writer_active),
    .writer_parity                 (writer_parity),
    .seq_active                    (seq_active),
    .seq_parity                    (seq_parity),
    .held                          (held),
    .flags                         (flags)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic [7:0]         front_count;
  logic signed [12:0] front_re;
  logic signed [12:0] front_im;
  logic [5:0]         front_tag;
  logic [2:0]         frame_exponent;
  logic [7:0]         fft_count;
  logic signed [20:0] fft_re;
  logic signed [20:0] fft_im;
  logic [5:0]         fft_tag;

  az_front #(
    .PHASOR_W (PHASOR_W)
  ) u_front (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .set_tiles        (set_tiles),
    .set_deramp_phase (set_deramp_phase),
    .set_deramp_freq  (set_deramp_freq),
    .set_deramp_rate  (set_deramp_rate),
    .writer_active    (writer_active),
    .writer_parity    (writer_parity),
    .writer_done      (writer_done),
    .seq_active       (seq_active),
    .seq_parity       (seq_parity),
    .seq_done         (seq_done),
    .issue_hold       (close_pending),
    .tlast_error      (tlast_error),
    .fft_count        (front_count),
    .fft_re           (front_re),
    .fft_im           (front_im),
    .fft_tag          (front_tag),
    .frame_exponent   (frame_exponent)
  );

  az_fft #(
    .PHASOR_W (PHASOR_W),
    .TAG_W    (6)
  ) u_fft (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_count  (front_count),
    .in_re     (front_re),
    .in_im     (front_im),
    .in_tag    (front_tag),
    .out_count (fft_count),
    .out_re    (fft_re),
    .out_im    (fft_im),
    .out_tag   (fft_tag)
  );

  az_back #(
    .PHASOR_W (PHASOR_W)
  ) u_back (
    .clk                       (core_clk),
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

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The flow stitches the chains and rewires scan_out, so scan_in is left
  // unread here.
  assign scan_out = '0;

endmodule
