// ----------------------------------------------------------------------------
// tb_control.sv
// Unit bench of the register slave and strip control
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_control;

  localparam real CORE_HALF = 3.76;

  localparam logic [7:0] OP_WRITE       = 8'h00;
  localparam logic [7:0] OP_WRITE_AW    = 8'h01;
  localparam logic [7:0] OP_WRITE_W     = 8'h02;
  localparam logic [7:0] OP_READ        = 8'h03;
  localparam logic [7:0] OP_WRITE_READ  = 8'h04;
  localparam logic [7:0] OP_EVENT       = 8'h05;
  localparam logic [7:0] OP_CHECK_CORE  = 8'h06;
  localparam logic [7:0] OP_CHECK_SET   = 8'h07;
  localparam logic [7:0] OP_WAIT        = 8'h08;
  localparam logic [7:0] OP_CORE_RESET  = 8'h09;
  localparam logic [7:0] OP_CFG_RESET   = 8'h0A;
  localparam logic [7:0] OP_START_RESET = 8'h0B;
  localparam logic [7:0] OP_CLEAR_RACE  = 8'h0C;
  localparam logic [7:0] OP_CHECK_IRQ   = 8'h0D;
  localparam logic [7:0] OP_LEVEL       = 8'h0E;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // cfg_clk rises with every second core_clk edge, in the same time step.
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;

  initial begin
    #(CORE_HALF);
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF);
      core_clk = 1'b0;
      #(CORE_HALF);
    end
  end

  initial begin
    #(CORE_HALF);
    forever begin
      cfg_clk = 1'b1;
      #(2 * CORE_HALF);
      cfg_clk = 1'b0;
      #(2 * CORE_HALF);
    end
  end

  logic core_rst_raw = 1'b0;
  logic cfg_rst_raw  = 1'b0;
  logic core_rst_n;
  logic cfg_rst_n;

  az_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_raw),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  az_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_raw),
    .test_mode (1'b0),
    .rst_n_out (cfg_rst_n)
  );

  // ==========================================================================
  // DUT
  // ==========================================================================

  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        s_axil_irq;

  logic [15:0] pending_tiles;
  logic [10:0][31:0] pending;
  logic        start_level;
  logic [2:0]  clear_level;
  logic [1:0]  held;
  logic [2:0]  flags;

  // Levels driven by the bench on either core phase
  logic       direct = 1'b0;
  logic       direct_start = 1'b0;
  logic [2:0] direct_clear = '0;

  logic writer_done = 1'b0;
  logic seq_done    = 1'b0;
  logic out_done    = 1'b0;
  logic overrun     = 1'b0;
  logic tlast_error = 1'b0;

  logic [1:0][15:0] set_tiles;
  logic [10:0][1:0][31:0] set_parameter;
  logic writer_active;
  logic writer_parity;
  logic seq_active;
  logic seq_parity;

  az_axil_regs u_regs (
    .clk                           (cfg_clk),
    .rst_n                         (cfg_rst_n),
    .core_rst_n                    (core_rst_n),
    .scan_en                       (1'b0),
    .s_axil_awaddr                 (s_axil_awaddr),
    .s_axil_awvalid                (s_axil_awvalid),
    .s_axil_awready                (s_axil_awready),
    .s_axil_wdata                  (s_axil_wdata),
    .s_axil_wstrb                  (s_axil_wstrb),
    .s_axil_wvalid                 (s_axil_wvalid),
    .s_axil_wready                 (s_axil_wready),
    .s_axil_bresp                  (s_axil_bresp),
    .s_axil_bvalid                 (s_axil_bvalid),
    .s_axil_bready                 (s_axil_bready),
    .s_axil_araddr                 (s_axil_araddr),
    .s_axil_arvalid                (s_axil_arvalid),
    .s_axil_arready                (s_axil_arready),
    .s_axil_rdata                  (s_axil_rdata),
    .s_axil_rresp                  (s_axil_rresp),
    .s_axil_rvalid                 (s_axil_rvalid),
    .s_axil_rready                 (s_axil_rready),
    .s_axil_irq                    (s_axil_irq),
    .pending_tiles                 (pending_tiles),
    .pending_deramp_phase          (pending[0]),
    .pending_deramp_freq           (pending[1]),
    .pending_deramp_rate           (pending[2]),
    .pending_reramp_phase          (pending[3]),
    .pending_reramp_phase_step     (pending[4]),
    .pending_reramp_freq           (pending[5]),
    .pending_reramp_freq_step      (pending[6]),
    .pending_reramp_rate           (pending[7]),
    .pending_reramp_rate_step      (pending[8]),
    .pending_reramp_bin_phase      (pending[9]),
    .pending_reramp_bin_phase_step (pending[10]),
    .start_level                   (start_level),
    .clear_level                   (clear_level),
    .held                          (held),
    .flags                         (flags)
  );

  az_strip_ctrl u_strip (
    .clk                           (core_clk),
    .rst_n                         (core_rst_n),
    .scan_en                       (1'b0),
    .start_level                   (direct ? direct_start : start_level),
    .clear_level                   (direct ? direct_clear : clear_level),
    .pending_tiles                 (pending_tiles),
    .pending_deramp_phase          (pending[0]),
    .pending_deramp_freq           (pending[1]),
    .pending_deramp_rate           (pending[2]),
    .pending_reramp_phase          (pending[3]),
    .pending_reramp_phase_step     (pending[4]),
    .pending_reramp_freq           (pending[5]),
    .pending_reramp_freq_step      (pending[6]),
    .pending_reramp_rate           (pending[7]),
    .pending_reramp_rate_step      (pending[8]),
    .pending_reramp_bin_phase      (pending[9]),
    .pending_reramp_bin_phase_step (pending[10]),
    .writer_done                   (writer_done),
    .seq_done                      (seq_done),
    .out_done                      (out_done),
    .overrun                       (overrun),
    .tlast_error                   (tlast_error),
    .set_tiles                     (set_tiles),
    .set_deramp_phase              (set_parameter[0]),
    .set_deramp_freq               (set_parameter[1]),
    .set_deramp_rate               (set_parameter[2]),
    .set_reramp_phase              (set_parameter[3]),
    .set_reramp_phase_step         (set_parameter[4]),
    .set_reramp_freq               (set_parameter[5]),
    .set_reramp_freq_step          (set_parameter[6]),
    .set_reramp_rate               (set_parameter[7]),
    .set_reramp_rate_step          (set_parameter[8]),
    .set_reramp_bin_phase          (set_parameter[9]),
    .set_reramp_bin_phase_step     (set_parameter[10]),
    .writer_active                 (writer_active),
    .writer_parity                 (writer_parity),
    .seq_active                    (seq_active),
    .seq_parity                    (seq_parity),
    .held                          (held),
    .flags                         (flags)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;
  int cfg_cycle = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, text);
  endtask

  // Ready signals: low while either reset is asserted, and for one cfg
  // cycle after the synchronized core reset ends.
  logic core_sampled_low;
  logic core_sampled_low_q = 1'b1;
  int   start_edges = 0;

  always @(posedge cfg_clk) begin
    core_sampled_low = !core_rst_n;
    cfg_cycle <= cfg_cycle + 1;
    #0.1;
    if ((!cfg_rst_n || core_sampled_low || core_sampled_low_q)
        && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("ready high during a reset");
    if (s_axil_bvalid && (s_axil_awready || s_axil_wready)) fail("write ready while a response is pending");
    if (s_axil_rvalid && s_axil_arready) fail("read ready while a response is pending");
    core_sampled_low_q = core_sampled_low;
  end

  // The start level lasts one cfg cycle and is taken once.
  always @(posedge core_clk) begin
    if (core_rst_n && u_strip.start_edge) start_edges <= start_edges + 1;
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic response_delay(output int cycles);
    cycles = $urandom_range(0, 3);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int gap, output logic [1:0] resp, output int exec);
    bit aw_done = 0;
    bit w_done = 0;
    int waited = 0;
    int delay;
    @(posedge cfg_clk);
    #0.5;
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_awvalid = (order != 2);
    s_axil_wvalid  = (order != 1);
    while (!(aw_done && w_done)) begin
      @(posedge cfg_clk);
      if (s_axil_awvalid && s_axil_awready) aw_done = 1;
      if (s_axil_wvalid && s_axil_wready) w_done = 1;
      exec = cfg_cycle;
      #0.5;
      if (aw_done) s_axil_awvalid = 0;
      if (w_done) s_axil_wvalid = 0;
      if (order == 1 && aw_done && !w_done && !s_axil_wvalid) begin
        if (waited == gap) s_axil_wvalid = 1;
        waited++;
      end
      if (order == 2 && w_done && !aw_done && !s_axil_awvalid) begin
        if (waited == gap) s_axil_awvalid = 1;
        waited++;
      end
    end
    if (!s_axil_bvalid) fail("no write response in the cycle after the write");
    response_delay(delay);
    repeat (delay) begin
      @(posedge cfg_clk);
      #0.5;
      if (!s_axil_bvalid) fail("bvalid fell before bready");
    end
    s_axil_bready = 1'b1;
    @(posedge cfg_clk);
    resp = s_axil_bresp;
    #0.5;
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] resp);
    int delay;
    @(posedge cfg_clk);
    #0.5;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge cfg_clk);
    end while (!s_axil_arready);
    #0.5;
    s_axil_arvalid = 1'b0;
    if (!s_axil_rvalid) fail("no read data in the cycle after the address");
    response_delay(delay);
    repeat (delay) @(posedge cfg_clk);
    #0.5;
    s_axil_rready = 1'b1;
    @(posedge cfg_clk);
    data = s_axil_rdata;
    resp = s_axil_rresp;
    #0.5;
    s_axil_rready = 1'b0;
  endtask

  // Write and read of one register, both accepted on one edge
  task automatic axi_write_read(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] write_resp, output logic [31:0] read_data);
    @(posedge cfg_clk);
    #0.5;
    if (!(s_axil_awready && s_axil_wready && s_axil_arready)) fail("slave not idle before a write and read");
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_araddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_arvalid = 1'b1;
    @(posedge cfg_clk);
    #0.5;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    if (!s_axil_bvalid || !s_axil_rvalid) fail("write and read not taken on one edge");
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    @(posedge cfg_clk);
    write_resp = s_axil_bresp;
    read_data  = s_axil_rdata;
    #0.5;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // ==========================================================================
  // Core events
  // ==========================================================================

  task automatic core_pulse(input logic [4:0] mask);
    #0.5;
    {tlast_error, overrun, out_done, seq_done, writer_done} = mask;
    @(posedge core_clk);
    #0.5;
    {tlast_error, overrun, out_done, seq_done, writer_done} = '0;
  endtask

  // Phase 0 is the core cycle that starts with a cfg edge.
  task automatic core_event(input logic [4:0] mask, input int phase);
    @(posedge cfg_clk);
    if (phase != 0) @(posedge core_clk);
    core_pulse(mask);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  function automatic logic [31:0] set_value(int parity, int index);
    return (index == 0) ? 32'(set_tiles[parity]) : set_parameter[index-1][parity];
  endfunction

  initial begin
    string       folder;
    int          file;
    int          line_number = 0;
    logic [7:0]  op;
    logic [7:0]  address;
    logic [3:0]  strobe;
    logic [31:0] data;
    logic [31:0] expect_value;
    logic [1:0]  expect_resp;
    logic [15:0] arg;
    logic [31:0] got;
    logic [1:0]  resp;
    int          exec;
    int          starts_before;

    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    file = $fopen({folder, "/control_ops.txt"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL (no control_ops.txt)");
      $finish;
    end

    repeat (3) @(posedge cfg_clk);
    #0.5;
    core_rst_raw = 1'b1;
    cfg_rst_raw  = 1'b1;

    while ($fscanf(file, "%h %h %h %h %h %h %h", op, address, strobe, data, expect_value, expect_resp, arg) == 7) begin
      line_number++;
      case (op)
        OP_WRITE, OP_WRITE_AW, OP_WRITE_W: begin
          axi_write(address, data, strobe, int'(op), int'(arg), resp, exec);
          if (resp != expect_resp) fail($sformatf("op %0d: write %h resp %0d, expected %0d", line_number, address, resp, expect_resp));
        end
        OP_READ: begin
          axi_read(address, got, resp);
          if (got != expect_value || resp != expect_resp)
            fail($sformatf("op %0d: read %h gave %h/%0d, expected %h/%0d", line_number, address, got, resp, expect_value, expect_resp));
        end
        OP_WRITE_READ: begin
          axi_write_read(address, data, strobe, resp, got);
          if (got != expect_value || resp != expect_resp)
            fail($sformatf("op %0d: write and read %h gave %h/%0d, expected %h/%0d", line_number, address, got, resp, expect_value, expect_resp));
        end
        OP_EVENT: begin
          core_event(data[4:0], int'(arg));
        end
        OP_CHECK_CORE: begin
          got = {23'd0, held, writer_active, writer_parity, seq_active, seq_parity, flags};
          if (got != expect_value) fail($sformatf("op %0d: core state %h, expected %h", line_number, got, expect_value));
        end
        OP_CHECK_SET: begin
          got = set_value(int'(address), int'(arg));
          if (got != expect_value)
            fail($sformatf("op %0d: set %0d field %0d is %h, expected %h", line_number, address, arg, got, expect_value));
        end
        OP_WAIT: begin
          repeat (int'(arg)) @(posedge cfg_clk);
        end
        OP_CORE_RESET: begin
          @(posedge cfg_clk);
          if (strobe != 0) @(posedge core_clk);
          #0.5;
          core_rst_raw = 1'b0;
          repeat (int'(arg)) @(posedge core_clk);
          #0.5;
          core_rst_raw = 1'b1;
        end
        OP_CFG_RESET: begin
          @(posedge cfg_clk);
          #0.5;
          cfg_rst_raw = 1'b0;
          repeat (int'(arg)) @(posedge cfg_clk);
          #0.5;
          cfg_rst_raw = 1'b1;
        end
        OP_START_RESET: begin
          // The core reset falls right after the edge that takes the START.
          starts_before = start_edges;
          fork
            axi_write(address, data, strobe, 0, 0, resp, exec);
            begin
              @(posedge cfg_clk iff (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready));
              #0.5;
              core_rst_raw = 1'b0;
              repeat (4) @(posedge core_clk);
              #0.5;
              core_rst_raw = 1'b1;
            end
          join
          if (resp != expect_resp) fail($sformatf("op %0d: START before reset resp %0d", line_number, resp));
        end
        OP_CLEAR_RACE: begin
          // The write is taken on the second cfg edge from here. The event
          // pulse starts arg[15:8] core cycles from that edge.
          fork
            axi_write(address, data, strobe, 0, 0, resp, exec);
            begin
              int offset;
              offset = int'($signed(arg[15:8]));
              @(posedge cfg_clk);
              repeat (offset + 2) @(posedge core_clk);
              core_pulse(arg[4:0]);
            end
          join
        end
        OP_LEVEL: begin
          // A start (data[3]) or clear (data[2:0]) level of two core cycles
          // that rises on the core phase in arg.
          @(posedge cfg_clk);
          if (arg != 0) @(posedge core_clk);
          #0.5;
          direct       = 1'b1;
          direct_start = data[3];
          direct_clear = data[2:0];
          repeat (2) @(posedge core_clk);
          #0.5;
          direct_start = 1'b0;
          direct_clear = '0;
          repeat (2) @(posedge core_clk);
          #0.5;
          direct = 1'b0;
        end
        OP_CHECK_IRQ: begin
          repeat (2) @(posedge cfg_clk);
          if (s_axil_irq != expect_value[0]) fail($sformatf("op %0d: irq %b, expected %b", line_number, s_axil_irq, expect_value[0]));
        end
        default: fail($sformatf("op %0d: unknown operation %h", line_number, op));
      endcase
    end
    $fclose(file);

    $display("control: %0d operations, %0d start edges", line_number, start_edges);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
