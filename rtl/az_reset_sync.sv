// ----------------------------------------------------------------------------
// az_reset_sync.sv
// Two-stage reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module az_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Assertion and release both pass through the two stages, so the flops
  // carry no reset of their own.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
