// ----------------------------------------------------------------------------
// az_deramp.sv
// Deramp phase recursion, phasor and complex multiply
// ----------------------------------------------------------------------------

module az_deramp #(
  parameter int PHASOR_W = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                enable,
  input  logic                restart,
  input  logic                parity,
  input  logic [1:0][31:0]    deramp_phase,
  input  logic [1:0][31:0]    deramp_freq,
  input  logic [1:0][31:0]    deramp_rate,

  input  logic signed [11:0]  sample_i,
  input  logic signed [11:0]  sample_q,
  output logic signed [12:0]  deramped_re,
  output logic signed [12:0]  deramped_im
);

  // --------------------------------------------------------------------------
  // Phase recursion
  // --------------------------------------------------------------------------

  // The whole deramp loads only in the window of an issued frame. Its output
  // must then hold the zero product of the first pad sample, which the FFT
  // and the exponent read as data until the next frame.
  logic recursion_clk;

  az_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (recursion_clk)
  );

  // The rate is read from its set on every sample, so a set must not change
  // while frames of its strip are in the deramp.
  logic [31:0] phase;
  logic [31:0] freq;

  always_ff @(posedge recursion_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      freq  <= '0;
    end else if (restart) begin
      phase <= deramp_phase[parity];
      freq  <= deramp_freq[parity];
    end else begin
      phase <= phase + freq;
      freq  <= freq + deramp_rate[parity];
    end
  end

  // --------------------------------------------------------------------------
  // Phasor
  // --------------------------------------------------------------------------

  logic signed [PHASOR_W-1:0] cosine;
  logic signed [PHASOR_W-1:0] sine;

  az_cordic #(
    .PHASOR_W(PHASOR_W)
  ) u_cordic (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .enable (enable),
    .phase  (phase[31:16]),
    .cos_out(cosine),
    .sin_out(sine)
  );

  // --------------------------------------------------------------------------
  // Complex multiply
  // --------------------------------------------------------------------------

  az_cmul #(
    .A_W     (12),
    .B_W     (PHASOR_W),
    .OUT_W   (13),
    .SATURATE(0),
    .GATED   (1)
  ) u_cmul (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .enable (enable),
    .a_re   (sample_i),
    .a_im   (sample_q),
    .b_re   (cosine),
    .b_im   (sine),
    .p_re   (deramped_re),
    .p_im   (deramped_im)
  );

endmodule
