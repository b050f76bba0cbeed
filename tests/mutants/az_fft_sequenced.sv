// ----------------------------------------------------------------------------
// az_fft_sequenced.sv
// FFT count and tag, fed by the frame sequencer
// ----------------------------------------------------------------------------

module az_fft_sequenced #(
  parameter int PHASOR_W = 10
) (
  input  logic               clk,
  input  logic               rst_n,

  // Sequencer
  input  logic [1:0][15:0]   set_tiles,
  input  logic               seq_active,
  input  logic               seq_parity,
  input  logic               issue_hold,
  input  logic [8:0]         write_pointer,
  input  logic               write_commit,
  input  logic [7:0]         write_address,

  // FFT
  input  logic signed [12:0] in_re,
  input  logic signed [12:0] in_im,
  output logic [7:0]         out_count,
  output logic [5:0]         out_tag
);

  logic [7:0] count;
  logic [5:0] tag;

  az_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .set_tiles      (set_tiles),
    .seq_active     (seq_active),
    .seq_parity     (seq_parity),
    .seq_done       (),
    .issue_hold     (issue_hold),
    .write_pointer  (write_pointer),
    .write_commit   (write_commit),
    .write_address  (write_address),
    .write_slot     (),
    .oldest_word    (),
    .bank_enable    (),
    .bank_write     (),
    .bank_address   (),
    .mux_bank       (),
    .select_high    (),
    .select_valid   (),
    .deramp_enable  (),
    .deramp_restart (),
    .deramp_parity  (),
    .fft_count      (count),
    .fft_tag        (tag)
  );

  // The data outputs are left open, so the proof holds the tag path alone.
  az_fft #(
    .PHASOR_W (PHASOR_W),
    .TAG_W    (6)
  ) u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_count  (count),
    .in_re     (in_re),
    .in_im     (in_im),
    .in_tag    (tag),
    .out_count (out_count),
    .out_re    (),
    .out_im    (),
    .out_tag   (out_tag)
  );

endmodule
