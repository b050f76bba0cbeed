// ----------------------------------------------------------------------------
// az_fft.sv
// Radix-2^2 single-path delay feedback FFT, 256 points
// ----------------------------------------------------------------------------

module az_fft #(
  parameter int PHASOR_W = 12,
  parameter int TAG_W    = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         in_count,
  input  logic signed [12:0] in_re,
  input  logic signed [12:0] in_im,
  input  logic [TAG_W-1:0]   in_tag,
  output logic [7:0]         out_count,
  output logic signed [20:0] out_re,
  output logic signed [20:0] out_im,
  output logic [TAG_W-1:0]   out_tag
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic [7:0]         input_index;
  logic signed [12:0] input_re;
  logic signed [12:0] input_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_index <= '0;
      input_re    <= '0;
      input_im    <= '0;
    end else begin
      input_index <= in_count;
      input_re    <= in_re;
      input_im    <= in_im;
    end
  end

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------

  logic [7:0]         stage1_index;
  logic signed [14:0] stage1_re;
  logic signed [14:0] stage1_im;
  logic [7:0]         stage2_index;
  logic signed [16:0] stage2_re;
  logic signed [16:0] stage2_im;
  logic [7:0]         stage3_index;
  logic signed [18:0] stage3_re;
  logic signed [18:0] stage3_im;

  az_fft_stage #(
    .STAGE    (1),
    .PHASOR_W (PHASOR_W)
  ) u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_index  (input_index),
    .in_re     (input_re),
    .in_im     (input_im),
    .out_index (stage1_index),
    .out_re    (stage1_re),
    .out_im    (stage1_im)
  );

  az_fft_stage #(
    .STAGE    (2),
    .PHASOR_W (PHASOR_W)
  ) u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_index  (stage1_index),
    .in_re     (stage1_re),
    .in_im     (stage1_im),
    .out_index (stage2_index),
    .out_re    (stage2_re),
    .out_im    (stage2_im)
  );

  az_fft_stage #(
    .STAGE    (3),
    .PHASOR_W (PHASOR_W)
  ) u_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_index  (stage2_index),
    .in_re     (stage2_re),
    .in_im     (stage2_im),
    .out_index (stage3_index),
    .out_re    (stage3_re),
    .out_im    (stage3_im)
  );

  az_fft_stage #(
    .STAGE    (4),
    .PHASOR_W (PHASOR_W)
  ) u_stage4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_index  (stage3_index),
    .in_re     (stage3_re),
    .in_im     (stage3_im),
    .out_index (out_count),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  // --------------------------------------------------------------------------
  // Frame tag
  // --------------------------------------------------------------------------

  // The latency lies between one and two frames, so the tag waits in a second
  // register while the next frame enters.
  logic [TAG_W-1:0] entering_tag;
  logic [TAG_W-1:0] waiting_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entering_tag <= '0;
      waiting_tag  <= '0;
    end else if (in_count == 8'd0) begin
      entering_tag <= in_tag;
      waiting_tag  <= entering_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tag <= '0;
    end else if (out_count == 8'd255) begin
      out_tag <= waiting_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // An assertion that reads the edge before its own is armed only when that
  // edge came after the last reset of every register that it reads. A reset
  // pulse that holds no clock edge (the test-mode resets of the specification,
  // section 5.2) clears its registers between two edges, so their values one
  // edge earlier are from before it. past_valid covers the core reset, the
  // only reset of the registers read here. The arming register and the
  // assertions that it arms are for simulation alone, so the netlist stays
  // without them.
`ifndef SYNTHESIS
  logic past_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      past_valid <= 1'b0;
    end else begin
      past_valid <= 1'b1;
    end
  end

  a_count_steps: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    past_valid |-> in_count == 8'($past(in_count) + 8'd1));

  a_tag_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    past_valid & (out_count != 8'd0) |-> $stable(out_tag));
`endif

endmodule
