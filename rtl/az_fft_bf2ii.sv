// ----------------------------------------------------------------------------
// az_fft_bf2ii.sv
// Second feedback butterfly of a stage, with -j rotation
// ----------------------------------------------------------------------------

module az_fft_bf2ii #(
  parameter int IN_W  = 14,
  parameter int DELAY = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   half,
  input  logic                   rotate,
  input  logic signed [IN_W-1:0] in_re,
  input  logic signed [IN_W-1:0] in_im,
  output logic signed [IN_W:0]   out_re,
  output logic signed [IN_W:0]   out_im
);

  localparam int OUT_W = IN_W + 1;

  logic signed [OUT_W-1:0] wide_re;
  logic signed [OUT_W-1:0] wide_im;
  logic signed [OUT_W-1:0] operand_re;
  logic signed [OUT_W-1:0] operand_im;
  logic signed [OUT_W-1:0] delayed_re;
  logic signed [OUT_W-1:0] delayed_im;
  logic signed [OUT_W-1:0] upper_re;
  logic signed [OUT_W-1:0] upper_im;
  logic signed [OUT_W-1:0] lower_re;
  logic signed [OUT_W-1:0] lower_im;
  logic signed [OUT_W-1:0] feedback_re;
  logic signed [OUT_W-1:0] feedback_im;

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  // Multiplying by -j maps (re, im) to (im, -re). The negation is folded into
  // the imaginary adders by swapping their sum and difference.
  assign wide_re    = OUT_W'(in_re);
  assign wide_im    = OUT_W'(in_im);
  assign operand_re = rotate ? wide_im : wide_re;
  assign operand_im = rotate ? wide_re : wide_im;
  assign upper_re   = delayed_re + operand_re;
  assign upper_im   = delayed_im + operand_im;
  assign lower_re   = delayed_re - operand_re;
  assign lower_im   = delayed_im - operand_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_re <= '0;
      feedback_im <= '0;
      out_re      <= '0;
      out_im      <= '0;
    end else if (!half) begin
      feedback_re <= wide_re;
      feedback_im <= wide_im;
      out_re      <= delayed_re;
      out_im      <= delayed_im;
    end else begin
      feedback_re <= lower_re;
      feedback_im <= rotate ? upper_im : lower_im;
      out_re      <= upper_re;
      out_im      <= rotate ? lower_im : upper_im;
    end
  end

  // --------------------------------------------------------------------------
  // Feedback delay line
  // --------------------------------------------------------------------------

  // The feedback register is the first of the DELAY samples of the loop
  if (DELAY >= 64) begin : g_sram
    az_fft_delay_sram #(
      .WIDTH (OUT_W),
      .DELAY (DELAY)
    ) u_delay (
      .clk    (clk),
      .rst_n  (rst_n),
      .in_re  (feedback_re),
      .in_im  (feedback_im),
      .out_re (delayed_re),
      .out_im (delayed_im)
    );
  end else begin : g_registers
    az_fft_delay_reg #(
      .WIDTH  (OUT_W),
      .LENGTH (DELAY - 1)
    ) u_delay (
      .clk    (clk),
      .rst_n  (rst_n),
      .in_re  (feedback_re),
      .in_im  (feedback_im),
      .out_re (delayed_re),
      .out_im (delayed_im)
    );
  end

endmodule
