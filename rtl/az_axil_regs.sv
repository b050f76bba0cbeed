// ----------------------------------------------------------------------------
// az_axil_regs.sv
// AXI4-Lite slave and configuration registers
// ----------------------------------------------------------------------------

module az_axil_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        s_axil_irq,

  // Pending parameter set and commands
  output logic [15:0] pending_tiles,
  output logic [31:0] pending_deramp_phase,
  output logic [31:0] pending_deramp_freq,
  output logic [31:0] pending_deramp_rate,
  output logic [31:0] pending_reramp_phase,
  output logic [31:0] pending_reramp_phase_step,
  output logic [31:0] pending_reramp_freq,
  output logic [31:0] pending_reramp_freq_step,
  output logic [31:0] pending_reramp_rate,
  output logic [31:0] pending_reramp_rate_step,
  output logic [31:0] pending_reramp_bin_phase,
  output logic [31:0] pending_reramp_bin_phase_step,
  output logic        start_level,
  output logic [3:0]  clear_level,

  // Core status, read as timed paths
  input  logic [1:0]  held,
  input  logic [3:0]  flags
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int PARAMETERS = 11;

  // Word addresses
  localparam logic [5:0] ADDR_CTRL       = 6'h00;
  localparam logic [5:0] ADDR_STATUS     = 6'h01;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h02;
  localparam logic [5:0] ADDR_TILES      = 6'h03;
  localparam logic [5:0] ADDR_PARAMETER  = 6'h04;

  // --------------------------------------------------------------------------
  // Reset gating of the ready signals
  // --------------------------------------------------------------------------

  // core_alive holds the ready signals low for one more cfg cycle after the
  // synchronized core reset ends, so the core edge detectors have settled.
  logic core_alive;
  logic port_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= core_rst_n;
    end
  end

  assign port_enable = core_rst_n & core_alive;

  // --------------------------------------------------------------------------
  // Write channels
  // --------------------------------------------------------------------------

  logic        aw_take;
  logic        w_take;
  logic        aw_full;
  logic        w_full;
  logic [5:0]  aw_word_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        aw_have;
  logic        w_have;
  logic        write_exec;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        bvalid_next;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take  = s_axil_wvalid & s_axil_wready;
  assign aw_have = aw_full | aw_take;
  assign w_have  = w_full | w_take;

  // The register is written on the edge that takes the later of the two.
  assign write_exec = aw_have & w_have;
  assign write_word = aw_full ? aw_word_q : s_axil_awaddr[7:2];
  assign write_data = w_full ? w_data_q : s_axil_wdata;
  assign write_strb = w_full ? w_strb_q : s_axil_wstrb;

  assign bvalid_next = write_exec | (s_axil_bvalid & !s_axil_bready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_full        <= 1'b0;
      w_full         <= 1'b0;
      aw_word_q      <= '0;
      w_data_q       <= '0;
      w_strb_q       <= '0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
    end else begin
      aw_full        <= aw_have & !write_exec;
      w_full         <= w_have & !write_exec;
      s_axil_awready <= port_enable & !(aw_have & !write_exec) & !bvalid_next;
      s_axil_wready  <= port_enable & !(w_have & !write_exec) & !bvalid_next;
      s_axil_bvalid  <= bvalid_next;
      if (aw_take) begin
        aw_word_q <= s_axil_awaddr[7:2];
      end
      if (w_take) begin
        w_data_q <= s_axil_wdata;
        w_strb_q <= s_axil_wstrb;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic                  queue_full;
  logic                  busy;
  logic                  hit_ctrl;
  logic                  hit_status;
  logic                  hit_irq_enable;
  logic                  hit_tiles;
  logic [PARAMETERS-1:0] hit_parameter;
  logic                  write_mapped;
  logic                  start_request;
  logic                  start_refused;
  logic [1:0]            write_resp;

  assign busy       = held[0] | held[1];
  assign queue_full = held[0] & held[1];

  assign hit_ctrl       = write_word == ADDR_CTRL;
  assign hit_status     = write_word == ADDR_STATUS;
  assign hit_irq_enable = write_word == ADDR_IRQ_ENABLE;
  assign hit_tiles      = write_word == ADDR_TILES;

  for (genvar k = 0; k < PARAMETERS; k++) begin : g_hit
    assign hit_parameter[k] = write_word == ADDR_PARAMETER + 6'(k);
  end

  assign write_mapped  = hit_ctrl | hit_status | hit_irq_enable | hit_tiles | (|hit_parameter);
  assign start_request = hit_ctrl & write_strb[0] & write_data[0];
  assign start_refused = queue_full | (pending_tiles == 16'd0);

  always_comb begin
    if (!write_mapped) begin
      write_resp = SLVERR;
    end else if (start_request & start_refused) begin
      write_resp = SLVERR;
    end else begin
      write_resp = OKAY;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_bresp <= OKAY;
      start_level  <= 1'b0;
      clear_level  <= '0;
    end else begin
      if (write_exec) begin
        s_axil_bresp <= write_resp;
      end
      start_level <= write_exec & start_request & !start_refused;
      clear_level <= {4{write_exec & hit_status & write_strb[1]}} & write_data[11:8];
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  // Every byte lane of a register has its own clock gate, so a strobed byte
  // loads the write data with no hold multiplexer.
  logic [PARAMETERS-1:0][31:0] parameter_q;
  logic [3:0]                  irq_enable;

  // TILES resets to one. It is stored as TILES ^ TILES_RESET, because no
  // approved flop has a set input.
  localparam logic [15:0] TILES_RESET = 16'd1;

  logic [15:0] tiles_q;

  for (genvar lane = 0; lane < 2; lane++) begin : g_tiles
    logic       lane_clk;
    logic [7:0] stored;

    az_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_exec & hit_tiles & write_strb[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= write_data[8*lane +: 8] ^ TILES_RESET[8*lane +: 8];
      end
    end

    assign tiles_q[8*lane +: 8] = stored;
  end

  assign pending_tiles = tiles_q ^ TILES_RESET;

  for (genvar k = 0; k < PARAMETERS; k++) begin : g_parameter
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic       lane_clk;
      logic [7:0] stored;

      az_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_exec & hit_parameter[k] & write_strb[lane]),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= write_data[8*lane +: 8];
        end
      end

      assign parameter_q[k][8*lane +: 8] = stored;
    end
  end

  assign pending_deramp_phase          = parameter_q[0];
  assign pending_deramp_freq           = parameter_q[1];
  assign pending_deramp_rate           = parameter_q[2];
  assign pending_reramp_phase          = parameter_q[3];
  assign pending_reramp_phase_step     = parameter_q[4];
  assign pending_reramp_freq           = parameter_q[5];
  assign pending_reramp_freq_step      = parameter_q[6];
  assign pending_reramp_rate           = parameter_q[7];
  assign pending_reramp_rate_step      = parameter_q[8];
  assign pending_reramp_bin_phase      = parameter_q[9];
  assign pending_reramp_bin_phase_step = parameter_q[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write_exec & hit_irq_enable & write_strb[1]) begin
      irq_enable <= write_data[11:8];
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        ar_take;
  logic        rvalid_next;
  logic [5:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;

  assign ar_take     = s_axil_arvalid & s_axil_arready;
  assign rvalid_next = ar_take | (s_axil_rvalid & !s_axil_rready);
  assign read_word   = s_axil_araddr[7:2];

  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    case (read_word)
      ADDR_CTRL:       read_value = '0;
      ADDR_STATUS:     read_value = {20'd0, flags, 6'd0, queue_full, busy};
      ADDR_IRQ_ENABLE: read_value = {20'd0, irq_enable, 8'd0};
      ADDR_TILES:      read_value = {16'd0, pending_tiles};
      default: begin
        read_mapped = 1'b0;
        for (int k = 0; k < PARAMETERS; k++) begin
          if (read_word == ADDR_PARAMETER + 6'(k)) begin
            read_value  = parameter_q[k];
            read_mapped = 1'b1;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      s_axil_rdata   <= '0;
      s_axil_rresp   <= OKAY;
    end else begin
      s_axil_arready <= port_enable & !rvalid_next;
      s_axil_rvalid  <= rvalid_next;
      if (ar_take) begin
        s_axil_rdata <= read_value;
        s_axil_rresp <= read_mapped ? OKAY : SLVERR;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_irq <= 1'b0;
    end else begin
      s_axil_irq <= |(flags & irq_enable);
    end
  end

endmodule
