// ----------------------------------------------------------------------------
// az_bank_mux.sv
// Bank read capture, bank mux and sample select
// ----------------------------------------------------------------------------

module az_bank_mux (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [3:0]          bank_enable,
  input  logic [3:0]          bank_write,
  input  logic [3:0][47:0]    bank_data,

  input  logic [1:0]          mux_bank,
  input  logic                select_high,
  input  logic                select_valid,

  output logic signed [11:0]  sample_i,
  output logic signed [11:0]  sample_q
);

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  // The macro output goes straight into a register, because its clock to
  // output leaves no time for logic in the same cycle.
  logic [3:0][47:0] capture;

  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    logic capture_enable;
    logic capture_clock;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_enable <= 1'b0;
      end else begin
        capture_enable <= bank_enable[bank] & !bank_write[bank];
      end
    end

    az_clock_gate u_gate (
      .clk        (clk),
      .enable     (capture_enable),
      .test_enable(scan_en),
      .gated_clk  (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
      if (!rst_n) begin
        capture[bank] <= '0;
      end else begin
        capture[bank] <= bank_data[bank];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank pairs
  // --------------------------------------------------------------------------

  logic [47:0] pair_01;
  logic [47:0] pair_23;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_01 <= '0;
      pair_23 <= '0;
    end else begin
      pair_01 <= mux_bank[0] ? capture[1] : capture[0];
      pair_23 <= mux_bank[0] ? capture[3] : capture[2];
    end
  end

  // --------------------------------------------------------------------------
  // Bank and sample select
  // --------------------------------------------------------------------------

  logic [47:0] word;
  logic [23:0] sample;

  assign word   = mux_bank[1] ? pair_23 : pair_01;
  assign sample = select_high ? word[47:24] : word[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= select_valid ? sample[11:0] : '0;
      sample_q <= select_valid ? sample[23:12] : '0;
    end
  end

endmodule
