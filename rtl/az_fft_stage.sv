// ----------------------------------------------------------------------------
// az_fft_stage.sv
// One radix-2^2 SDF stage with its twiddle multiply
// ----------------------------------------------------------------------------

module az_fft_stage #(
  parameter int STAGE    = 1,
  parameter int PHASOR_W = 12,
  parameter int IN_W     = 13 + 2 * (STAGE - 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [7:0]             in_index,
  input  logic signed [IN_W-1:0] in_re,
  input  logic signed [IN_W-1:0] in_im,
  output logic [7:0]             out_index,
  output logic signed [IN_W+1:0] out_re,
  output logic signed [IN_W+1:0] out_im
);

  localparam int POSITION_W  = 8 - 2 * (STAGE - 1);
  localparam int FIRST_DELAY  = 1 << (POSITION_W - 1);
  localparam int SECOND_DELAY = 1 << (POSITION_W - 2);

  // --------------------------------------------------------------------------
  // Position counters
  // --------------------------------------------------------------------------

  // Each counter holds the frame position of the sample that enters the next
  // element. A butterfly with a loop of D samples delays its stream by D + 1.
  logic [7:0] second_index;
  logic [7:0] product_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_index  <= '0;
      product_index <= '0;
    end else begin
      second_index  <= in_index - 8'(FIRST_DELAY);
      product_index <= second_index - 8'(SECOND_DELAY);
    end
  end

  // --------------------------------------------------------------------------
  // Butterflies
  // --------------------------------------------------------------------------

  logic signed [IN_W:0]   first_re;
  logic signed [IN_W:0]   first_im;
  logic signed [IN_W+1:0] second_re;
  logic signed [IN_W+1:0] second_im;

  az_fft_bf2i #(
    .IN_W  (IN_W),
    .DELAY (FIRST_DELAY)
  ) u_bf2i (
    .clk    (clk),
    .rst_n  (rst_n),
    .half   (in_index[POSITION_W-1]),
    .in_re  (in_re),
    .in_im  (in_im),
    .out_re (first_re),
    .out_im (first_im)
  );

  az_fft_bf2ii #(
    .IN_W  (IN_W + 1),
    .DELAY (SECOND_DELAY)
  ) u_bf2ii (
    .clk    (clk),
    .rst_n  (rst_n),
    .half   (second_index[POSITION_W-2]),
    .rotate (second_index[POSITION_W-1] & second_index[POSITION_W-2]),
    .in_re  (first_re),
    .in_im  (first_im),
    .out_re (second_re),
    .out_im (second_im)
  );

  // --------------------------------------------------------------------------
  // Twiddle multiply
  // --------------------------------------------------------------------------

  if (STAGE < 4) begin : g_twiddle
    az_fft_twiddle #(
      .STAGE    (STAGE),
      .DATA_W   (IN_W + 2),
      .PHASOR_W (PHASOR_W)
    ) u_twiddle (
      .clk    (clk),
      .rst_n  (rst_n),
      .index  (product_index),
      .in_re  (second_re),
      .in_im  (second_im),
      .out_re (out_re),
      .out_im (out_im)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_index <= '0;
      end else begin
        out_index <= product_index - 8'd1;
      end
    end
  end else begin : g_last
    assign out_index = product_index;
    assign out_re    = second_re;
    assign out_im    = second_im;
  end

endmodule
