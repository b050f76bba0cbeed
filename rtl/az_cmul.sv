// ----------------------------------------------------------------------------
// az_cmul.sv
// Two-stage pipelined complex multiplier with rounding
// ----------------------------------------------------------------------------

module az_cmul #(
  parameter int A_W      = 13,
  parameter int B_W      = 12,
  parameter int OUT_W    = 13,
  parameter bit SATURATE = 0,
  parameter bit GATED    = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic signed [A_W-1:0]   a_re,
  input  logic signed [A_W-1:0]   a_im,
  input  logic signed [B_W-1:0]   b_re,
  input  logic signed [B_W-1:0]   b_im,
  output logic signed [OUT_W-1:0] p_re,
  output logic signed [OUT_W-1:0] p_im
);

  localparam int SUM_W   = A_W + B_W + 1;
  localparam int SHIFT_W = SUM_W - (B_W - 1);
  localparam bit WRAP    = !SATURATE && OUT_W < SHIFT_W;
  localparam int KEEP_W  = WRAP ? OUT_W : SHIFT_W;

  localparam logic signed [SUM_W-1:0] ROUND = SUM_W'(1) <<< (B_W - 2);

  // --------------------------------------------------------------------------
  // Stage clock
  // --------------------------------------------------------------------------

  logic stage_clk;

  if (GATED) begin : g_gate
    az_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );
  end else begin : g_free
    assign stage_clk = clk;
  end

  // --------------------------------------------------------------------------
  // Stage 1: products, sum and rounding
  // --------------------------------------------------------------------------

  // Both products and the rounding constant are written as one expression so
  // that synthesis builds a single adder tree with one carry network. Only
  // the bits that the shift and the resize keep are registered.
  logic signed [SUM_W-1:0]  sum_re;
  logic signed [SUM_W-1:0]  sum_im;
  logic signed [KEEP_W-1:0] shift_re;
  logic signed [KEEP_W-1:0] shift_im;

  assign sum_re = SUM_W'(a_re) * SUM_W'(b_re) - SUM_W'(a_im) * SUM_W'(b_im) + ROUND;
  assign sum_im = SUM_W'(a_re) * SUM_W'(b_im) + SUM_W'(a_im) * SUM_W'(b_re) + ROUND;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_re <= '0;
      shift_im <= '0;
    end else begin
      shift_re <= sum_re[B_W-1 +: KEEP_W];
      shift_im <= sum_im[B_W-1 +: KEEP_W];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: saturation or wrap to the output width
  // --------------------------------------------------------------------------

  logic signed [OUT_W-1:0] next_re;
  logic signed [OUT_W-1:0] next_im;

  if (WRAP) begin : g_wrap
    assign next_re = shift_re;
    assign next_im = shift_im;
  end else if (OUT_W >= SHIFT_W) begin : g_extend
    assign next_re = OUT_W'(shift_re);
    assign next_im = OUT_W'(shift_im);
  end else begin : g_saturate
    localparam logic signed [SHIFT_W-1:0] MAX_POS = SHIFT_W'((1 << (OUT_W - 1)) - 1);
    localparam logic signed [SHIFT_W-1:0] MAX_NEG = -MAX_POS;

    always_comb begin
      if (shift_re > MAX_POS) begin
        next_re = MAX_POS[OUT_W-1:0];
      end else if (shift_re < MAX_NEG) begin
        next_re = MAX_NEG[OUT_W-1:0];
      end else begin
        next_re = shift_re[OUT_W-1:0];
      end
    end

    always_comb begin
      if (shift_im > MAX_POS) begin
        next_im = MAX_POS[OUT_W-1:0];
      end else if (shift_im < MAX_NEG) begin
        next_im = MAX_NEG[OUT_W-1:0];
      end else begin
        next_im = shift_im[OUT_W-1:0];
      end
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      p_re <= '0;
      p_im <= '0;
    end else begin
      p_re <= next_re;
      p_im <= next_im;
    end
  end

endmodule
