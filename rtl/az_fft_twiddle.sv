// ----------------------------------------------------------------------------
// az_fft_twiddle.sv
// Twiddle multiply between radix-2^2 stages
// ----------------------------------------------------------------------------

module az_fft_twiddle #(
  parameter int STAGE    = 1,
  parameter int DATA_W   = 15,
  parameter int PHASOR_W = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [7:0]               index,
  input  logic signed [DATA_W-1:0] in_re,
  input  logic signed [DATA_W-1:0] in_im,
  output logic signed [DATA_W-1:0] out_re,
  output logic signed [DATA_W-1:0] out_im
);

  localparam int SHIFT      = 2 * (STAGE - 1);
  localparam int POSITION_W = 8 - SHIFT;
  localparam int OFFSET_W   = POSITION_W - 2;

  // --------------------------------------------------------------------------
  // Exponent and phasor
  // --------------------------------------------------------------------------

  // Position m of a block of L = 2^POSITION_W, with quarter q and offset r,
  // takes the exponent r * {0, 2, 1, 3}[q] * 4^(STAGE-1). The factor is the
  // bit reversal of q. The exponent is formed two cycles ahead of the data.
  logic [7:0]                 ahead_index;
  logic [1:0]                 ahead_quarter;
  logic [OFFSET_W-1:0]        ahead_offset;
  logic [POSITION_W-1:0]      ahead_exponent;
  logic [POSITION_W-1:0]      exponent;
  logic [7:0]                 table_exponent;
  logic signed [PHASOR_W-1:0] table_cos;
  logic signed [PHASOR_W-1:0] table_sin;
  logic signed [PHASOR_W-1:0] phasor_cos;
  logic signed [PHASOR_W-1:0] phasor_sin;

  assign ahead_index    = index + 8'd2;
  assign ahead_quarter  = ahead_index[POSITION_W-1:POSITION_W-2];
  assign ahead_offset   = ahead_index[OFFSET_W-1:0];
  assign ahead_exponent = (ahead_quarter[1] ? POSITION_W'(ahead_offset) : '0)
                        + (ahead_quarter[0] ? POSITION_W'({ahead_offset, 1'b0}) : '0);
  assign table_exponent = 8'(exponent) << SHIFT;

  az_twiddle_rom #(
    .PHASOR_W (PHASOR_W)
  ) u_rom (
    .exponent  (table_exponent),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent   <= '0;
      phasor_cos <= '0;
      phasor_sin <= '0;
    end else begin
      exponent   <= ahead_exponent;
      phasor_cos <= table_cos;
      phasor_sin <= table_sin;
    end
  end

  // --------------------------------------------------------------------------
  // Multiply and bypass
  // --------------------------------------------------------------------------

  // Quarter 0 is passed unchanged. Its exponent 0 would scale by
  // (2^(PHASOR_W-1) - 1) / 2^(PHASOR_W-1), not by one.
  logic signed [DATA_W-1:0] product_re;
  logic signed [DATA_W-1:0] product_im;
  logic signed [DATA_W-1:0] bypass_re [2];
  logic signed [DATA_W-1:0] bypass_im [2];
  logic [7:0]               behind_index;
  logic                     bypass;

  az_cmul #(
    .A_W      (DATA_W),
    .B_W      (PHASOR_W),
    .OUT_W    (DATA_W),
    .SATURATE (1'b0)
  ) u_multiply (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .enable  (1'b1),
    .a_re    (in_re),
    .a_im    (in_im),
    .b_re    (phasor_cos),
    .b_im    (phasor_sin),
    .p_re    (product_re),
    .p_im    (product_im)
  );

  assign behind_index = index - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_re[0] <= '0;
      bypass_im[0] <= '0;
      bypass_re[1] <= '0;
      bypass_im[1] <= '0;
      bypass       <= 1'b0;
    end else begin
      bypass_re[0] <= in_re;
      bypass_im[0] <= in_im;
      bypass_re[1] <= bypass_re[0];
      bypass_im[1] <= bypass_im[0];
      bypass       <= behind_index[POSITION_W-1:POSITION_W-2] == 2'd0;
    end
  end

  assign out_re = bypass ? bypass_re[1] : product_re;
  assign out_im = bypass ? bypass_im[1] : product_im;

endmodule
