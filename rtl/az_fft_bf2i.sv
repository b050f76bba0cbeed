// ----------------------------------------------------------------------------
// az_fft_bf2i.sv
// First feedback butterfly of a radix-2^2 stage
// ----------------------------------------------------------------------------

module az_fft_bf2i #(
  parameter int IN_W  = 13,
  parameter int DELAY = 128
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   half,
  input  logic signed [IN_W-1:0] in_re,
  input  logic signed [IN_W-1:0] in_im,
  output logic signed [IN_W:0]   out_re,
  output logic signed [IN_W:0]   out_im
);

  localparam int OUT_W = IN_W + 1;

  logic signed [OUT_W-1:0] wide_re;
  logic signed [OUT_W-1:0] wide_im;
  logic signed [OUT_W-1:0] delayed_re;
  logic signed [OUT_W-1:0] delayed_im;
  logic signed [OUT_W-1:0] sum_re;
  logic signed [OUT_W-1:0] sum_im;
  logic signed [OUT_W-1:0] difference_re;
  logic signed [OUT_W-1:0] difference_im;
  logic signed [OUT_W-1:0] feedback_re;
  logic signed [OUT_W-1:0] feedback_im;

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  assign wide_re       = OUT_W'(in_re);
  assign wide_im       = OUT_W'(in_im);
  assign sum_re        = delayed_re + wide_re;
  assign sum_im        = delayed_im + wide_im;
  assign difference_re = delayed_re - wide_re;
  assign difference_im = delayed_im - wide_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_re <= '0;
      feedback_im <= '0;
      out_re      <= '0;
      out_im      <= '0;
    end else begin
      feedback_re <= half ? difference_re : wide_re;
      feedback_im <= half ? difference_im : wide_im;
      out_re      <= half ? sum_re : delayed_re;
      out_im      <= half ? sum_im : delayed_im;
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
