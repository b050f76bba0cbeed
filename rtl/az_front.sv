// ----------------------------------------------------------------------------
// az_front.sv
// Input, corner turn, reader and deramp
// ----------------------------------------------------------------------------

module az_front #(
  parameter int PHASOR_W = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [95:0]        s_axis_tdata,
  input  logic               s_axis_tvalid,
  input  logic               s_axis_tlast,
  output logic               s_axis_tready,

  input  logic [1:0][15:0]   set_tiles,
  input  logic [1:0][31:0]   set_deramp_phase,
  input  logic [1:0][31:0]   set_deramp_freq,
  input  logic [1:0][31:0]   set_deramp_rate,
  input  logic               writer_active,
  input  logic               writer_parity,
  output logic               writer_done,
  input  logic               seq_active,
  input  logic               seq_parity,
  output logic               seq_done,
  input  logic               issue_hold,
  output logic               tlast_error,

  output logic [7:0]         fft_count,
  output logic signed [12:0] fft_re,
  output logic signed [12:0] fft_im,
  output logic [5:0]         fft_tag,
  output logic [2:0]         frame_exponent
);

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------

  logic        pulse_valid;
  logic [95:0] pulse_data;
  logic        pulse_ready;

  az_input_stage u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .set_tiles     (set_tiles),
    .writer_active (writer_active),
    .writer_parity (writer_parity),
    .writer_done   (writer_done),
    .tlast_error   (tlast_error),
    .pulse_valid   (pulse_valid),
    .pulse_data    (pulse_data),
    .pulse_ready   (pulse_ready)
  );

  // --------------------------------------------------------------------------
  // Corner-turn writer
  // --------------------------------------------------------------------------

  logic             write_slot;
  logic [8:0]       oldest_word;
  logic             write_commit;
  logic [7:0]       write_address;
  logic [8:0]       write_pointer;
  logic [3:0][47:0] write_data;

  az_ct_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pulse_valid   (pulse_valid),
    .pulse_data    (pulse_data),
    .pulse_ready   (pulse_ready),
    .write_slot    (write_slot),
    .oldest_word   (oldest_word),
    .write_commit  (write_commit),
    .write_address (write_address),
    .write_pointer (write_pointer),
    .write_data    (write_data)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [3:0]      bank_enable;
  logic [3:0]      bank_write;
  logic [3:0][7:0] bank_address;
  logic [1:0]      mux_bank;
  logic            select_high;
  logic            select_valid;
  logic            deramp_enable;
  logic            deramp_restart;
  logic            deramp_parity;

  az_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .set_tiles      (set_tiles),
    .seq_active     (seq_active),
    .seq_parity     (seq_parity),
    .seq_done       (seq_done),
    .issue_hold     (issue_hold),
    .write_pointer  (write_pointer),
    .write_commit   (write_commit),
    .write_address  (write_address),
    .write_slot     (write_slot),
    .oldest_word    (oldest_word),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .mux_bank       (mux_bank),
    .select_high    (select_high),
    .select_valid   (select_valid),
    .deramp_enable  (deramp_enable),
    .deramp_restart (deramp_restart),
    .deramp_parity  (deramp_parity),
    .fft_count      (fft_count),
    .fft_tag        (fft_tag)
  );

  // --------------------------------------------------------------------------
  // Corner-turn banks
  // --------------------------------------------------------------------------

  logic [3:0][47:0] bank_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    az_sram_1p_256x48 u_bank (
      .clk          (clk),
      .enable       (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   (write_data[bank]),
      .read_data    (bank_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Bank mux
  // --------------------------------------------------------------------------

  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;

  az_bank_mux u_bank_mux (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bank_enable  (bank_enable),
    .bank_write   (bank_write),
    .bank_data    (bank_data),
    .mux_bank     (mux_bank),
    .select_high  (select_high),
    .select_valid (select_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q)
  );

  // --------------------------------------------------------------------------
  // Deramp
  // --------------------------------------------------------------------------

  az_deramp #(
    .PHASOR_W (PHASOR_W)
  ) u_deramp (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (deramp_enable),
    .restart      (deramp_restart),
    .parity       (deramp_parity),
    .deramp_phase (set_deramp_phase),
    .deramp_freq  (set_deramp_freq),
    .deramp_rate  (set_deramp_rate),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .deramped_re  (fft_re),
    .deramped_im  (fft_im)
  );

  // --------------------------------------------------------------------------
  // Block exponent
  // --------------------------------------------------------------------------

  az_exponent u_exponent (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fft_re         (fft_re),
    .fft_im         (fft_im),
    .fft_count      (fft_count),
    .frame_exponent (frame_exponent)
  );

endmodule
