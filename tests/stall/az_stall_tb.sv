// ----------------------------------------------------------------------------
// az_stall_tb.sv
// Output stalls at the limit, swept over every phase
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module az_stall_tb #(
  parameter int FIFO_DEPTH = 24
);

  localparam real CORE_HALF   = 3.335;
  localparam int  WINDOW      = 256;
  localparam int  LOW_CYCLES  = 128;
  localparam int  STRIPS      = 2;
  localparam int  PARAMETERS  = 12;
  localparam int  MAX_INPUT   = 4096;
  localparam int  MAX_OUTPUT  = 16384;
  localparam int  MAX_BINS    = STRIPS * MAX_OUTPUT / 128;
  localparam int  PHASE_LIMIT = 60000;
  localparam int  SHOWN       = 4;

  localparam logic [7:0]  CTRL    = 8'h00;
  localparam logic [7:0]  STATUS  = 8'h04;
  localparam logic [7:0]  TILES   = 8'h0C;
  localparam logic [31:0] BUSY    = 32'h0000_0001;
  localparam logic [31:0] OVERRUN = 32'h0000_0200;

  // DEPTH is not a parameter of the top, so the FIFO is sized in place.
  defparam dut.u_back.u_stream_out.DEPTH = FIFO_DEPTH;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic   core_clk = 1'b0;
  logic   cfg_clk  = 1'b0;
  longint cycle    = 0;

  // cfg_clk rises with every second core_clk rising edge.
  initial begin
    forever begin
      #(CORE_HALF) core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CORE_HALF) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        core_rst_n     = 1'b0;
  logic        cfg_rst_n      = 1'b0;
  logic [95:0] s_axis_tdata   = '0;
  logic        s_axis_tvalid  = 1'b0;
  logic        s_axis_tlast   = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready  = 1'b0;
  logic [7:0]  s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 1'b0;
  logic [7:0]  s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;
  logic        s_axil_irq;
  logic [7:0]  scan_out;

  az_focuser dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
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
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_irq     (s_axil_irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] regs_words   [3 + PARAMETERS];
  logic [99:0] input_beats  [MAX_INPUT];
  logic [39:0] output_beats [MAX_OUTPUT];

  string case_dir     = "tests/cases/workload";
  int    input_total  = 0;
  int    output_total = 0;
  int    errors       = 0;

  task automatic fail(input string message);
    errors++;
    $display("stall: FAIL %s", message);
  endtask

  // The case must hold one strip, which is started STRIPS times.
  task automatic load_case();
    void'($value$plusargs("case=%s", case_dir));
    foreach (regs_words[i])   regs_words[i]   = '1;
    foreach (input_beats[i])  input_beats[i]  = '1;
    foreach (output_beats[i]) output_beats[i] = '1;
    $readmemh({case_dir, "/regs.hex"},   regs_words);
    $readmemh({case_dir, "/input.hex"},  input_beats);
    $readmemh({case_dir, "/output.hex"}, output_beats);
    input_total  = regs_words[1];
    output_total = regs_words[2];
    if (regs_words[0] !== 32'd1 || input_total < 1 || input_total > MAX_INPUT ||
        output_total < 128 || output_total > MAX_OUTPUT || output_total != 512 * int'(regs_words[3]) ||
        input_beats[input_total - 1][99:97] !== 3'b000 || output_beats[output_total - 1][39:37] !== 3'b000) begin
      fail($sformatf("case %s cannot be read as one strip", case_dir));
      $fatal(1, "STALL FAIL");
    end
  endtask

  // ==========================================================================
  // Stream input
  // ==========================================================================

  int input_index = 0;
  int input_limit = 0;

  always @(posedge core_clk)
    if (s_axis_tvalid && s_axis_tready === 1'b1)
      input_index <= input_index + 1;

  // Input is offered on every cycle, so the core is never short of pulses.
  always @(negedge core_clk) begin
    s_axis_tvalid = input_index < input_limit;
    if (s_axis_tvalid)
      {s_axis_tlast, s_axis_tdata} = input_beats[input_index % input_total][96:0];
  end

  // ==========================================================================
  // Stream output
  // ==========================================================================

  // m_axis_tready is low in the first LOW_CYCLES of every window that starts
  // at stall_origin, and high otherwise.
  bit     pattern_on   = 1'b0;
  longint stall_origin = 0;

  always @(negedge core_clk)
    m_axis_tready = pattern_on && ((cycle - stall_origin) % WINDOW + WINDOW) % WINDOW >= LOW_CYCLES;

  // ==========================================================================
  // Output checker
  // ==========================================================================

  // A bin is complete on the cycle that holds its last FFT output position
  // in the reorder stage. The backlog at a completion counts the beats of
  // the earlier bins that the port has not taken by that edge. Each of them
  // holds a place in the output FIFO or its register, so the reader can start
  // the new bin at once only while the backlog is within DEPTH + 1.
  int     output_index  = 0;
  int     received      = 0;
  int     closings      = 0;
  int     mismatches    = 0;
  int     completions   = 0;
  int     worst_backlog = 0;
  int     current_phase;
  longint completion_edge [MAX_BINS];

  always @(posedge core_clk) begin
    logic [39:0] beat;
    logic [39:0] expected;
    int          bin;

    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beat     = {3'b000, m_axis_tlast, m_axis_tuser, m_axis_tdata};
      bin      = output_index / 128;
      expected = output_beats[output_index % output_total];
      if (output_index >= STRIPS * output_total) begin
        fail($sformatf("phase %0d: beat %010h after the last expected beat", current_phase, beat));
      end else if (m_axis_tuser[3] === 1'b1) begin
        closings++;
        if (closings <= SHOWN)
          fail($sformatf("phase %0d: bin %0d closed by an overrun after %0d beats",
                         current_phase, bin, output_index % 128));
        output_index = (bin + 1) * 128;
      end else begin
        received++;
        if (beat !== expected) begin
          mismatches++;
          if (mismatches <= SHOWN)
            fail($sformatf("phase %0d: bin %0d sample %0d expected %010h, got %010h",
                           current_phase, bin, output_index % 128, expected, beat));
        end
        output_index++;
      end
    end

    if (core_rst_n && dut.u_back.u_reorder.frame_store === 1'b1) begin
      if (completions == 0)
        current_phase = int'((stall_origin - cycle) % WINDOW + WINDOW) % WINDOW;
      if (completions < MAX_BINS)
        completion_edge[completions] = cycle;
      if (128 * completions - output_index > worst_backlog)
        worst_backlog = 128 * completions - output_index;
      completions++;
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    @(negedge core_clk);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    for (int cycles = 0; !(address_done && data_done); cycles++) begin
      @(posedge cfg_clk);
      address_done |= s_axil_awready === 1'b1;
      data_done    |= s_axil_wready === 1'b1;
      @(negedge core_clk);
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done)    s_axil_wvalid  = 1'b0;
      if (cycles > 100) begin
        fail($sformatf("write to 0x%02h not accepted", address));
        $fatal(1, "STALL FAIL");
      end
    end
    do @(posedge cfg_clk); while (s_axil_bvalid !== 1'b1);
    if (s_axil_bresp !== 2'b00)
      fail($sformatf("write of %08h to 0x%02h answered %b", data, address, s_axil_bresp));
    @(negedge core_clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge core_clk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    do @(posedge cfg_clk); while (s_axil_arready !== 1'b1);
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    do @(posedge cfg_clk); while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
    @(negedge core_clk);
    s_axil_rready = 1'b0;
  endtask

  // ==========================================================================
  // One phase
  // ==========================================================================

  // Both resets are pulsed twice, so that the synchronizer outputs fall at
  // least once even in the first run.
  task automatic reset_device();
    pattern_on  = 1'b0;
    input_limit = 0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (16) @(negedge core_clk);
  endtask

  longint run_start = 0;

  always @(posedge core_clk)
    if (cycle - run_start > PHASE_LIMIT + 4 * WINDOW) begin
      fail($sformatf("offset run started at cycle %0d gave no verdict", run_start));
      $fatal(1, "STALL FAIL");
    end

  int phase_of_run [WINDOW];
  int spare_of_run [WINDOW];
  bit pass_of_run  [WINDOW];

  // The offset places the stall pattern against the reset. The phase is
  // measured as the cycles from a bin's completion to the next fall of
  // m_axis_tready, and is the same for every bin since both repeat every
  // WINDOW cycles.
  task automatic run_phase(input int offset);
    logic [31:0] status;
    longint      deadline;
    longint      interval;
    int          bin_count;
    int          errors_before;
    int          spare;

    run_start     = cycle;
    errors_before = errors;
    bin_count     = STRIPS * output_total / 128;
    reset_device();
    input_index   = 0;
    output_index  = 0;
    received      = 0;
    closings      = 0;
    mismatches    = 0;
    completions   = 0;
    worst_backlog = 0;
    current_phase = -1;
    stall_origin  = cycle + offset;
    pattern_on    = 1'b1;

    // The parameter registers follow TILES in the order of regs.hex.
    for (int k = 0; k < PARAMETERS; k++)
      axil_write(TILES + 8'(4 * k), regs_words[3 + k]);
    input_limit = STRIPS * input_total;
    repeat (STRIPS) axil_write(CTRL, 32'h1);

    deadline = cycle + PHASE_LIMIT;
    while (output_index < STRIPS * output_total && cycle < deadline)
      @(posedge core_clk);
    repeat (WINDOW) @(posedge core_clk);
    axil_read(STATUS, status);

    // throughput
    if (completions != bin_count)
      fail($sformatf("phase %0d: %0d bins completed, expected %0d", current_phase, completions, bin_count));
    interval = 0;
    for (int b = 1; b < completions && b < bin_count; b++)
      if (completion_edge[b] - completion_edge[b - 1] > interval)
        interval = completion_edge[b] - completion_edge[b - 1];
    if (interval != WINDOW)
      fail($sformatf("phase %0d: bins complete up to %0d cycles apart, expected %0d",
                     current_phase, interval, WINDOW));

    // beats and flags
    if (received != STRIPS * output_total || output_index != STRIPS * output_total)
      fail($sformatf("phase %0d: %0d of %0d beats received",
                     current_phase, received, STRIPS * output_total));
    if (mismatches > 0)
      fail($sformatf("phase %0d: %0d beats differ from the reference", current_phase, mismatches));
    if (closings > 0)
      fail($sformatf("phase %0d: %0d bins closed by an overrun", current_phase, closings));
    if ((status & OVERRUN) != 0)
      fail($sformatf("phase %0d: STATUS %08h has OVERRUN set", current_phase, status));
    if ((status & BUSY) != 0)
      fail($sformatf("phase %0d: STATUS %08h, the core still holds a strip", current_phase, status));

    spare = dut.u_back.u_stream_out.CAPACITY - worst_backlog;
    phase_of_run[offset] = current_phase;
    spare_of_run[offset] = spare;
    pass_of_run[offset]  = errors == errors_before;
    $write("phase %3d  offset %3d  beats %4d of %4d  closed %0d  overrun %0d", current_phase, offset,
           received, STRIPS * output_total, closings, (status & OVERRUN) != 0);
    $display("  bins %0d every %0d  backlog %3d  spare %3d  %s", completions, interval, worst_backlog, spare,
             pass_of_run[offset] ? "pass" : "FAIL");
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  initial begin
    int first_offset;
    int last_offset;
    int passed;
    int fewest;
    int fewest_phase;
    int shift;

    first_offset = 0;
    last_offset  = WINDOW - 1;
    void'($value$plusargs("first=%d", first_offset));
    void'($value$plusargs("last=%d", last_offset));
    if (first_offset < 0 || last_offset >= WINDOW || first_offset > last_offset) begin
      fail($sformatf("offsets %0d to %0d outside 0 to %0d", first_offset, last_offset, WINDOW - 1));
      $fatal(1, "STALL FAIL");
    end
    load_case();
    $display("stall: FIFO depth %0d, %s started %0d times, %0d bins, offsets %0d to %0d",
             dut.u_back.u_stream_out.DEPTH, case_dir, STRIPS, STRIPS * output_total / 128,
             first_offset, last_offset);

    for (int offset = first_offset; offset <= last_offset; offset++)
      run_phase(offset);

    // The phase must follow the offset one for one, so that consecutive
    // offsets cover as many distinct phases.
    passed       = 0;
    fewest       = MAX_OUTPUT;
    fewest_phase = -1;
    shift        = (phase_of_run[first_offset] - first_offset + WINDOW) % WINDOW;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      if (phase_of_run[offset] < 0 || (phase_of_run[offset] - offset + WINDOW) % WINDOW != shift)
        fail($sformatf("offset %0d gives phase %0d, expected %0d", offset, phase_of_run[offset],
                       (offset + shift) % WINDOW));
      if (pass_of_run[offset])
        passed++;
      if (spare_of_run[offset] < fewest) begin
        fewest       = spare_of_run[offset];
        fewest_phase = phase_of_run[offset];
      end
    end
    $display("stall: phases %0d to %0d, %0d of %0d pass, fewest spare entries %0d at phase %0d",
             phase_of_run[first_offset], phase_of_run[last_offset], passed, last_offset - first_offset + 1,
             fewest, fewest_phase);
    if (errors == 0) begin
      $display("STALL PASS");
      $finish;
    end else begin
      $fatal(1, "STALL FAIL: %0d errors", errors);
    end
  end

endmodule
