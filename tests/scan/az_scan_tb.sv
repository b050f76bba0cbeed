// ----------------------------------------------------------------------------
// az_scan_tb.sv
// Scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module az_scan_tb;

  localparam int    CHAINS     = 8;
  localparam int    TAIL       = 256;
  localparam real   PERIOD     = 50.0;
  localparam real   HALF       = PERIOD / 2.0;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic              clock;
  logic              core_clock;
  logic              cfg_clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  wire               s_axis_tready;
  wire  [31:0]       m_axis_tdata;
  wire  [3:0]        m_axis_tuser;
  wire               m_axis_tvalid;
  wire               m_axis_tlast;
  wire               s_axil_awready;
  wire               s_axil_wready;
  wire  [1:0]        s_axil_bresp;
  wire               s_axil_bvalid;
  wire               s_axil_arready;
  wire  [31:0]       s_axil_rdata;
  wire  [1:0]        s_axil_rresp;
  wire               s_axil_rvalid;
  wire               s_axil_irq;

  // Both clock ports take the one shift waveform, the later of them delayed
  // by the skew. The resets stay released, since test_mode hands the reset
  // ports straight to the flops.
  az_focuser dut (
    .core_clk       (core_clock),
    .cfg_clk        (cfg_clock),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .s_axis_tdata   (96'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_irq     (s_axil_irq),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int lengths  [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int cycles;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("scan: +chains must give %0d chains", CHAINS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $error("scan: no length for chain %0d", chain);
        $finish;
      end
      inverted[chain] = $value$plusargs($sformatf("inverted_%0d=%%d", chain), value) && value != 0;
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    cycles = longest + TAIL;
  end

  // ==========================================================================
  // Clock skew
  // ==========================================================================

  // +skew=NS delays core_clk behind cfg_clk, or cfg_clk behind core_clk where
  // it is negative. The outputs are sampled a quarter period after the
  // earlier edge, so the skew must stay below that.
  real skew;
  real core_delay;
  real cfg_delay;

  initial begin
    if (!$value$plusargs("skew=%f", skew)) skew = 0.0;
    if (skew >= HALF / 2.0 || skew <= -HALF / 2.0) begin
      $error("scan: skew %0.3f ns must stay within a quarter period", skew);
      $finish;
    end
    core_delay = skew > 0.0 ? skew : 0.0;
    cfg_delay  = skew < 0.0 ? -skew : 0.0;
    $display("scan: core_clk %0.3f ns after cfg_clk", skew);
  end

  always @(clock) core_clock <= #(core_delay) clock;
  always @(clock) cfg_clock  <= #(cfg_delay) clock;

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // A maximal-length LFSR of its own for each chain, so that a chain that is
  // one flop too long or too short, or that takes another chain's input,
  // disagrees within a few cycles.
  function automatic bit pattern_bit(int chain, int cycle);
    logic [15:0] state;
    state = 16'hace1 ^ (16'(chain) * 16'h3b7d);
    for (int step = 0; step < cycle; step++)
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  bit patterns [CHAINS][];

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    clock      = 1'b0;
    core_clock = 1'b0;
    cfg_clock  = 1'b0;
  end
  always #(HALF) clock = ~clock;

  int errors  [CHAINS];
  int checked [CHAINS];

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      patterns[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++)
        patterns[chain][cycle] = pattern_bit(chain, cycle);
      errors[chain]  = 0;
      checked[chain] = 0;
    end

    // The pattern bit of cycle n is on scan_in before rising edge n + 1, and
    // reaches scan_out of a chain of length L after edge n + L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = patterns[chain][cycle];
      @(posedge clock);
      #(HALF / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   sent;
        logic expected;
        sent = cycle + 1 - lengths[chain];
        if (sent < 0) continue;
        expected = patterns[chain][sent] ^ inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 4)
            $display("scan: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle + 1,
                     scan_out[chain], expected);
          errors[chain]++;
        end
      end
      @(negedge clock);
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    begin
      int failed;
      failed = 0;
      $display("%6s %8s %8s %8s", "chain", "length", "checked", "errors");
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("%6d %8d %8d %8d", chain, lengths[chain], checked[chain], errors[chain]);
        if (errors[chain] != 0 || checked[chain] < TAIL) failed++;
      end
      if (failed != 0) begin
        $error("scan: %0d of %0d chains fail to shift", failed, CHAINS);
        $display("SCAN FAIL");
      end else begin
        $display("SCAN PASS");
      end
    end
    $finish;
  end

endmodule
