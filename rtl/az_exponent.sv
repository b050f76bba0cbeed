// ----------------------------------------------------------------------------
// az_exponent.sv
// Frame magnitude sum and block exponent
// ----------------------------------------------------------------------------

module az_exponent (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic signed [12:0] fft_re,
  input  logic signed [12:0] fft_im,
  input  logic [7:0]         fft_count,

  output logic [2:0]         frame_exponent
);

  localparam int         SAMPLES    = 192;
  localparam logic [7:0] LOAD_COUNT = 8'd193;

  // --------------------------------------------------------------------------
  // Sum clock
  // --------------------------------------------------------------------------

  // Magnitude and sum load from the first sample to the last addition. The
  // sum then takes one stray addition at magnitude count 255, which the load of
  // the next frame overwrites, so it needs no hold.
  logic sum_clk;

  az_clock_gate u_gate (
    .clk         (clk),
    .enable      (fft_count <= 8'(SAMPLES)),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // --------------------------------------------------------------------------
  // Magnitude
  // --------------------------------------------------------------------------

  logic [12:0] abs_re;
  logic [12:0] abs_im;
  logic [13:0] magnitude;
  logic [7:0]  magnitude_count;

  assign abs_re = fft_re[12] ? 13'(-fft_re) : 13'(fft_re);
  assign abs_im = fft_im[12] ? 13'(-fft_im) : 13'(fft_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_count <= '0;
    end else begin
      magnitude_count <= fft_count;
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else begin
      magnitude <= 14'(abs_re) + 14'(abs_im);
    end
  end

  // --------------------------------------------------------------------------
  // Sum
  // --------------------------------------------------------------------------

  // Wide enough for 192 samples at full scale, so the exponent follows the
  // bit length of any frame.
  logic [20:0] sum;

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (magnitude_count == '0) begin
      sum <= 21'(magnitude);
    end else begin
      sum <= sum + 21'(magnitude);
    end
  end

  // --------------------------------------------------------------------------
  // Exponent
  // --------------------------------------------------------------------------

  logic [2:0] exponent_next;

  always_comb begin
    if (sum[20]) begin
      exponent_next = 3'd6;
    end else if (sum[19]) begin
      exponent_next = 3'd5;
    end else if (sum[18]) begin
      exponent_next = 3'd4;
    end else if (sum[17]) begin
      exponent_next = 3'd3;
    end else if (sum[16]) begin
      exponent_next = 3'd2;
    end else if (sum[15]) begin
      exponent_next = 3'd1;
    end else begin
      exponent_next = 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_exponent <= '0;
    end else if (fft_count == LOAD_COUNT) begin
      frame_exponent <= exponent_next;
    end
  end

endmodule
