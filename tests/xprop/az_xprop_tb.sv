// ----------------------------------------------------------------------------
// az_xprop_tb.sv
// Unknown control outputs after reset, four-state RTL
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module az_xprop_tb;

  localparam real CORE_HALF    = 3.76;
  localparam int  RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  TAIL_CYCLES  = 100;
  localparam int  IRQ_ENABLE   = 8'h08;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  bit   skip_reset;

  // cfg_clk rises with every second core_clk rising edge.
  initial begin
    core_clk = 1'b0;
    cfg_clk  = 1'b0;
    forever begin
      #(CORE_HALF) core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CORE_HALF) core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;

  logic [7:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_irq;
  logic [7:0]  scan_out;

  az_focuser dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (96'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_irq     (s_axil_irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  wire [14:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
                         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                         s_axil_arready, s_axil_rvalid, s_axil_rresp, s_axil_irq};

  bit checking;
  int checks;
  int unknown;

  always @(negedge core_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(control)) begin
        if (unknown < 4)
          $display("xprop: %0t: unknown control output, tready %b tvalid %b tlast %b tuser %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b irq %b",
                   $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, s_axil_awready,
                   s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                   s_axil_rresp, s_axil_irq);
        unknown++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hf;
    s_axil_wvalid  = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      bit address_taken;
      bit data_taken;
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken    = s_axil_wvalid && s_axil_wready === 1'b1;
      @(posedge cfg_clk);
      @(negedge cfg_clk);
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken)    s_axil_wvalid  = 1'b0;
    end
    while (s_axil_bvalid !== 1'b1) @(posedge cfg_clk);
    if (s_axil_bresp !== 2'b00) $display("xprop: write to 0x%02h answered %b", address, s_axil_bresp);
  endtask

  initial begin
    skip_reset     = $test$plusargs("skip_reset");
    core_rst_n     = skip_reset;
    cfg_rst_n      = skip_reset;
    s_axil_awaddr  = 8'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = 32'd0;
    s_axil_wstrb   = 4'd0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    checks         = 0;
    unknown        = 0;

    // Both synchronizers take two edges to pass the assertion, so checking
    // starts four cfg_clk edges into the reset.
    repeat (4) @(posedge cfg_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);
    axil_write(IRQ_ENABLE, 32'h0000_0700);
    repeat (TAIL_CYCLES) @(posedge core_clk);

    $display("xprop: %0d cycles checked, %0d with an unknown control output", checks, unknown);
    if (unknown != 0 || checks < IDLE_CYCLES) begin
      $error("xprop: control outputs unknown after reset");
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  initial begin
    #100us;
    $error("xprop: watchdog");
    $display("XPROP FAIL");
    $finish;
  end

endmodule
