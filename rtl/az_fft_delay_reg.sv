// ----------------------------------------------------------------------------
// az_fft_delay_reg.sv
// FFT feedback delay line in registers
// ----------------------------------------------------------------------------

module az_fft_delay_reg #(
  parameter int WIDTH  = 16,
  parameter int LENGTH = 31
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  if (LENGTH == 0) begin : g_through
    assign out_re = in_re;
    assign out_im = in_im;
  end else begin : g_shift
    logic signed [WIDTH-1:0] line_re [LENGTH];
    logic signed [WIDTH-1:0] line_im [LENGTH];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < LENGTH; i++) begin
          line_re[i] <= '0;
          line_im[i] <= '0;
        end
      end else begin
        line_re[0] <= in_re;
        line_im[0] <= in_im;
        for (int i = 1; i < LENGTH; i++) begin
          line_re[i] <= line_re[i-1];
          line_im[i] <= line_im[i-1];
        end
      end
    end

    assign out_re = line_re[LENGTH-1];
    assign out_im = line_im[LENGTH-1];
  end

endmodule
