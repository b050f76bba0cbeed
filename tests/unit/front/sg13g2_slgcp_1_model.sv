// ----------------------------------------------------------------------------
// sg13g2_slgcp_1_model.sv
// Behavioural clock gate cell for Verilator runs
// ----------------------------------------------------------------------------

// The kit's own model needs a UDP and inputs delayed by its specify block,
// neither of which the simulator evaluates, so the unit benches use this one.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
