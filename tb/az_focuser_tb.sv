// ----------------------------------------------------------------------------
// az_focuser_tb.sv
// Self-checking testbench of the azimuth focuser
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module az_focuser_tb;

  // ==========================================================================
  // Limits and register map
  // ==========================================================================

  localparam int     MAX_STRIPS      = 48;
  localparam int     MAX_INPUT       = 32768;
  localparam int     MAX_OUTPUT      = 131072;
  localparam int     MAX_BINS        = MAX_OUTPUT / 128;
  localparam int     PARAMETERS      = 12;
  localparam int     REGS_WORDS      = 3 + PARAMETERS * MAX_STRIPS;
  localparam longint WATCHDOG_CYCLES = 60000;
  localparam int     AXIL_TIMEOUT    = 4000;

  localparam logic [7:0] CTRL                  = 8'h00;
  localparam logic [7:0] STATUS                = 8'h04;
  localparam logic [7:0] IRQ_ENABLE            = 8'h08;
  localparam logic [7:0] TILES                 = 8'h0C;
  localparam logic [7:0] DERAMP_PHASE          = 8'h10;
  localparam logic [7:0] DERAMP_FREQ           = 8'h14;
  localparam logic [7:0] DERAMP_RATE           = 8'h18;
  localparam logic [7:0] RERAMP_PHASE          = 8'h1C;
  localparam logic [7:0] RERAMP_PHASE_STEP     = 8'h20;
  localparam logic [7:0] RERAMP_FREQ           = 8'h24;
  localparam logic [7:0] RERAMP_FREQ_STEP      = 8'h28;
  localparam logic [7:0] RERAMP_RATE           = 8'h2C;
  localparam logic [7:0] RERAMP_RATE_STEP      = 8'h30;
  localparam logic [7:0] RERAMP_BIN_PHASE      = 8'h34;
  localparam logic [7:0] RERAMP_BIN_PHASE_STEP = 8'h38;

  localparam logic [31:0] BUSY        = 32'h0000_0001;
  localparam logic [31:0] QUEUE_FULL  = 32'h0000_0002;
  localparam logic [31:0] STRIP_DONE  = 32'h0000_0100;
  localparam logic [31:0] OVERRUN     = 32'h0000_0200;
  localparam logic [31:0] TLAST_ERROR = 32'h0000_0400;
  localparam logic [31:0] DONE_LOST   = 32'h0000_0800;
  localparam logic [31:0] FLAGS       = 32'h0000_0F00;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // order of the per-strip words in regs.hex
  localparam logic [7:0] PARAMETER_ADDRESS [PARAMETERS] = '{
    TILES, DERAMP_PHASE, DERAMP_FREQ, DERAMP_RATE, RERAMP_PHASE, RERAMP_PHASE_STEP, RERAMP_FREQ,
    RERAMP_FREQ_STEP, RERAMP_RATE, RERAMP_RATE_STEP, RERAMP_BIN_PHASE, RERAMP_BIN_PHASE_STEP};

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real SHIFT_PERIOD_NS = 50.0;

  real     period_ns    = 7.52;
  longint  next_edge    = 0;
  realtime last_fall    = 0.0;
  bit      shift_clocks = 1'b0;
  logic    core_clk     = 1'b0;
  logic    cfg_clk      = 1'b0;
  logic    core_rst_n   = 1'b0;
  logic    cfg_rst_n    = 1'b0;

  // next_edge numbers the coming core_clk rising edge. cfg_clk rises on the
  // even ones, so both clocks come from this one process. At the shift rate
  // both clocks have one waveform.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.52;
    forever begin
      #((shift_clocks ? SHIFT_PERIOD_NS : period_ns) / 2.0);
      cfg_clk  = shift_clocks || (next_edge % 2 == 0);
      core_clk = 1'b1;
      #((shift_clocks ? SHIFT_PERIOD_NS : period_ns) / 2.0);
      next_edge = next_edge + 1;
      last_fall = $realtime;
      core_clk  = 1'b0;
      if (shift_clocks)
        cfg_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [95:0] s_axis_tdata   = '0;
  logic        s_axis_tvalid  = 1'b0;
  logic        s_axis_tlast   = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire  [3:0]  m_axis_tuser;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready  = 1'b0;

  logic [7:0]  s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready  = 1'b0;
  logic [7:0]  s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;
  wire         s_axil_irq;

  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [7:0]  scan_in        = '0;
  wire  [7:0]  scan_out;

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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out));

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string test_name   = "";
  int    error_count = 0;

  task automatic fail(input string message);
    error_count = error_count + 1;
    $display("BENCH FAIL %s: %s", test_name, message);
    $error("%s", message);
  endtask

  task automatic note(input string message);
    $display("[%0d] %s", next_edge, message);
  endtask

  always @(posedge core_clk) begin
    if (next_edge > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no verdict after %0d core cycles", WATCHDOG_CYCLES));
      $finish;
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] regs_words   [REGS_WORDS];
  logic [99:0] input_beats  [MAX_INPUT];
  logic [39:0] output_beats [MAX_OUTPUT];

  string case_name    = "";
  string cases_dir    = "tests/cases";
  int    strip_count  = 0;
  int    input_total  = 0;
  int    output_total = 0;
  int    total_tiles  = 0;
  int    tlast_events = 0;

  logic [31:0] strip_parameter [MAX_STRIPS][PARAMETERS];
  int          strip_input_end   [MAX_STRIPS];
  int          strip_event_beat  [MAX_STRIPS];
  int          strip_output_end  [MAX_STRIPS];

  // A missing or short file leaves the all-ones fill in place, which no
  // vector line can hold because its top three bits are zero.
  task automatic load_case(input string name);
    int    tiles;
    int    pulses;
    int    beat;
    int    found;
    string path;

    case_name = name;
    foreach (regs_words[i])   regs_words[i]   = '1;
    foreach (input_beats[i])  input_beats[i]  = '1;
    foreach (output_beats[i]) output_beats[i] = '1;

    path = {cases_dir, "/", name};
    $readmemh({path, "/regs.hex"},   regs_words);
    $readmemh({path, "/input.hex"},  input_beats);
    $readmemh({path, "/output.hex"}, output_beats);

    strip_count  = regs_words[0];
    input_total  = regs_words[1];
    output_total = regs_words[2];
    if (regs_words[0] == '1 || strip_count < 1 || strip_count > MAX_STRIPS ||
        input_total < 1 || input_total > MAX_INPUT ||
        output_total < 1 || output_total > MAX_OUTPUT) begin
      fail($sformatf("case %s: regs.hex missing or out of range (%0d strips, %0d in, %0d out)",
                     name, strip_count, input_total, output_total));
      finish_run();
    end

    // regs.hex holds the three header words and a full set per strip
    if (regs_words[3 + PARAMETERS * strip_count - 1] == '1 ||
        (3 + PARAMETERS * strip_count < REGS_WORDS && regs_words[3 + PARAMETERS * strip_count] != '1)) begin
      fail($sformatf("case %s: regs.hex does not hold %0d words per strip for %0d strips",
                     name, PARAMETERS, strip_count));
      finish_run();
    end

    // strips and their output spans
    total_tiles = 0;
    for (int s = 0; s < strip_count; s++) begin
      for (int k = 0; k < PARAMETERS; k++)
        strip_parameter[s][k] = regs_words[3 + PARAMETERS * s + k];
      if (strip_parameter[s][0] == '1 || strip_parameter[s][0] < 1 || strip_parameter[s][0] > 255)
        fail($sformatf("case %s: strip %0d has tile count %0d", name, s, strip_parameter[s][0]));
      total_tiles = total_tiles + int'(strip_parameter[s][0]);
      strip_output_end[s] = 512 * total_tiles;
    end
    if (output_total != 512 * total_tiles)
      fail($sformatf("case %s: %0d output beats for %0d tiles", name, output_total, total_tiles));

    // file lengths
    if (input_beats[input_total - 1][99:97] != 3'b000 ||
        (input_total < MAX_INPUT && input_beats[input_total] != '1))
      fail($sformatf("case %s: input.hex does not hold %0d beats", name, input_total));
    if (output_beats[output_total - 1][39:37] != 3'b000 ||
        (output_total < MAX_OUTPUT && output_beats[output_total] != '1))
      fail($sformatf("case %s: output.hex does not hold %0d beats", name, output_total));

    // input span of every strip, with its early or late TLAST
    beat = 0;
    tlast_events = 0;
    for (int s = 0; s < strip_count; s++) begin
      tiles  = int'(strip_parameter[s][0]);
      pulses = 64 + 128 * tiles;
      strip_event_beat[s]  = -1;
      found = -1;
      for (int p = 0; p < pulses && beat + p < input_total; p++) begin
        if (input_beats[beat + p][96]) begin
          found = p;
          break;
        end
      end
      if (found >= 0 && found < pulses - 1) begin
        strip_event_beat[s] = beat + found;
        strip_input_end[s]  = beat + found + 1;
      end else if (found == pulses - 1) begin
        strip_input_end[s] = beat + pulses;
      end else begin
        strip_event_beat[s] = beat + pulses - 1;
        found = beat + pulses;
        while (found < input_total && !input_beats[found][96])
          found++;
        strip_input_end[s] = found + 1;
      end
      if (strip_event_beat[s] >= 0)
        tlast_events++;
      beat = strip_input_end[s];
    end
    if (beat != input_total)
      fail($sformatf("case %s: strips take %0d input beats, file has %0d", name, beat, input_total));

    note($sformatf("case %s: %0d strips, %0d tiles, %0d input beats, %0d output beats, %0d TLAST events",
                   name, strip_count, total_tiles, input_total, output_total, tlast_events));
    reset_stream_state();
  endtask

  logic [99:0] input_copy  [MAX_INPUT];
  logic [39:0] output_copy [MAX_OUTPUT];

  // The loaded strips are replayed in the given order, each with its own input
  // and expected output, so a run can start more strips than its case holds.
  task automatic arrange_strips(input int order []);
    logic [31:0] parameter_copy [MAX_STRIPS][PARAMETERS];
    int          input_end_copy  [MAX_STRIPS];
    int          output_end_copy [MAX_STRIPS];
    int          event_copy      [MAX_STRIPS];
    int          source;
    int          input_first;
    int          output_first;
    int          input_next;
    int          output_next;

    input_copy      = input_beats;
    output_copy     = output_beats;
    parameter_copy  = strip_parameter;
    input_end_copy  = strip_input_end;
    output_end_copy = strip_output_end;
    event_copy      = strip_event_beat;
    if (order.size() > MAX_STRIPS)
      fail($sformatf("%0d strips arranged, at most %0d", order.size(), MAX_STRIPS));

    input_next   = 0;
    output_next  = 0;
    total_tiles  = 0;
    tlast_events = 0;
    for (int i = 0; i < order.size() && i < MAX_STRIPS; i++) begin
      source       = order[i];
      input_first  = (source == 0) ? 0 : input_end_copy[source - 1];
      output_first = (source == 0) ? 0 : output_end_copy[source - 1];
      if (input_next + input_end_copy[source] - input_first > MAX_INPUT ||
          output_next + output_end_copy[source] - output_first > MAX_OUTPUT) begin
        fail("arranged strips exceed the vector memories");
        break;
      end
      strip_event_beat[i] = (event_copy[source] < 0) ? -1 : input_next + event_copy[source] - input_first;
      for (int beat = input_first; beat < input_end_copy[source]; beat++)
        input_beats[input_next++] = input_copy[beat];
      for (int beat = output_first; beat < output_end_copy[source]; beat++)
        output_beats[output_next++] = output_copy[beat];
      strip_input_end[i]  = input_next;
      strip_output_end[i] = output_next;
      strip_parameter[i]  = parameter_copy[source];
      total_tiles = total_tiles + int'(parameter_copy[source][0]);
      if (event_copy[source] >= 0)
        tlast_events++;
    end
    strip_count  = order.size();
    input_total  = input_next;
    output_total = output_next;
    note($sformatf("case %s arranged as %0d strips, %0d input beats, %0d output beats",
                   case_name, strip_count, input_total, output_total));
    reset_stream_state();
  endtask

  // ==========================================================================
  // Stream input
  // ==========================================================================

  bit     input_enable       = 1'b0;
  int     input_index        = 0;
  int     input_offered      = -1;
  int     input_limit        = 0;
  int     input_gap_percent  = 0;
  int     input_align_beat   = -1;
  int     input_align_phase  = 0;
  int     input_align_seen   = -1;
  longint input_first_edge   = -1;
  longint input_last_edge    = -1;
  logic [31:0] input_random  = 32'h1234_5678;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (input_index == input_align_beat)
        input_align_seen = int'(next_edge % 2);
      if (input_first_edge < 0)
        input_first_edge = next_edge;
      input_last_edge = next_edge;
      input_index = input_index + 1;
    end
  end

  // A beat once offered stays offered until it is taken. The beat chosen for
  // alignment is held back until the port is ready on the wanted phase.
  always @(negedge core_clk) begin
    bit offer;
    input_random = xorshift(input_random);
    if (!input_enable || input_index >= input_limit)
      offer = 1'b0;
    else if (s_axis_tvalid && input_offered == input_index)
      offer = 1'b1;
    else if (input_index == input_align_beat)
      offer = (s_axis_tready === 1'b1) && (next_edge % 2 == longint'(input_align_phase));
    else if (input_gap_percent > 0)
      offer = (input_random % 100) >= input_gap_percent;
    else
      offer = 1'b1;

    s_axis_tvalid <= offer;
    if (offer) begin
      s_axis_tdata  <= input_beats[input_index][95:0];
      s_axis_tlast  <= input_beats[input_index][96];
      input_offered  = input_index;
    end else begin
      s_axis_tlast  <= 1'b0;
    end
  end

  // ==========================================================================
  // Stream output
  // ==========================================================================

  typedef enum int {READY_ALWAYS, READY_AFTER_VALID} ready_mode_t;

  bit          output_enable      = 1'b0;
  ready_mode_t output_mode        = READY_ALWAYS;
  bit          output_stalls      = 1'b0;
  bit          output_hold        = 1'b0;
  int          stall_left         = 0;
  int          stall_bin          = -1;
  int          stall_used         = 0;
  int          stall_budget       = 56;
  int          stall_total        = 0;
  int          output_throttle    = 0;
  int          output_align_beat  = -1;
  int          output_align_phase = 0;
  int          output_align_seen  = -1;
  int          release_beat       = -1;
  longint      release_edge       = -1;
  longint      release_seen       = -1;
  logic [31:0] output_random      = 32'h8765_4321;

  int          output_index       = 0;
  int          received_beats     = 0;
  int          closings_allowed   = 0;
  int          closed_bins        = 0;
  int          closed_bin         = -1;
  int          closed_prefix      = -1;
  int          closed_list [MAX_BINS];
  int          closed_kept [MAX_BINS];
  longint      bin_first_edge [MAX_BINS];
  longint      strip_end_edge [MAX_STRIPS];
  bit          after_closing      = 1'b0;
  int          vanished_bins      = 0;
  int          strips_ended       = 0;
  int          tlast_seen [MAX_STRIPS];

  // Random stalls are bounded per received bin, so no output window sees
  // more than twice the budget of low ready cycles.
  always @(negedge core_clk) begin
    bit ready;
    output_random = xorshift(output_random);
    ready = (output_mode == READY_AFTER_VALID) ? (m_axis_tvalid === 1'b1) : 1'b1;

    if (output_stalls) begin
      if (output_index / 128 != stall_bin) begin
        stall_bin  = output_index / 128;
        stall_used = 0;
      end
      if (stall_left == 0 && m_axis_tvalid === 1'b1 && output_random[4:0] == 0 &&
          stall_used < stall_budget)
        stall_left = 1 + int'(output_random[12:8]) % 24;
      if (stall_left > 0) begin
        ready       = 1'b0;
        stall_left  = stall_left - 1;
        stall_used  = stall_used + 1;
        stall_total = stall_total + 1;
        if (stall_used >= stall_budget)
          stall_left = 0;
      end
    end

    if (output_throttle > 0 && next_edge % output_throttle != 0)
      ready = 1'b0;
    if (output_hold || !output_enable)
      ready = 1'b0;
    if (output_align_beat >= 0 && output_index == output_align_beat)
      ready = (m_axis_tvalid === 1'b1) && (next_edge % 2 == longint'(output_align_phase));

    // held until the release edge, -1 while it is not yet chosen
    if (release_beat >= 0 && output_index == release_beat)
      ready = release_edge >= 0 && next_edge >= release_edge;
    m_axis_tready <= ready;
  end

  // ==========================================================================
  // Output checker
  // ==========================================================================

  task automatic reset_stream_state();
    input_index       = 0;
    input_offered     = -1;
    input_limit       = input_total;
    input_align_beat  = -1;
    input_align_seen  = -1;
    input_first_edge  = -1;
    input_last_edge   = -1;
    output_index      = 0;
    received_beats    = 0;
    closed_bins       = 0;
    closed_bin        = -1;
    closed_prefix     = -1;
    after_closing     = 1'b0;
    vanished_bins     = 0;
    strips_ended      = 0;
    output_align_beat = -1;
    output_align_seen = -1;
    release_beat      = -1;
    release_edge      = -1;
    release_seen      = -1;
    foreach (bin_first_edge[i]) bin_first_edge[i] = -1;
    foreach (strip_end_edge[i]) strip_end_edge[i] = -1;
    foreach (tlast_seen[i]) tlast_seen[i] = 0;
  endtask

  function automatic int strip_of_bin(input int bin);
    for (int s = 0; s < strip_count; s++)
      if (bin * 128 < strip_output_end[s])
        return s;
    return strip_count - 1;
  endfunction

  // A strip has ended once the beat that closes its last bin is received.
  task automatic count_strip_ends();
    while (strips_ended < strip_count && output_index >= strip_output_end[strips_ended]) begin
      strip_end_edge[strips_ended] = next_edge;
      strips_ended = strips_ended + 1;
    end
  endtask

  // After a closing beat, a first beat that belongs to a later bin means that
  // the bins in between were dropped without a TLAST. The checker reports them
  // and resumes at the bin that arrived, so that one fault is reported once.
  function automatic int arrived_bin(input int bin, input logic [39:0] beat);
    for (int later = bin + 1; later < bin + 32 && later < output_total / 128; later++)
      if (beat === output_beats[later * 128])
        return later;
    return -1;
  endfunction

  task automatic receive_beat(input logic [39:0] beat);
    int          bin;
    int          sample;
    int          later;
    logic [39:0] expected;

    received_beats = received_beats + 1;
    if (output_index >= output_total) begin
      fail($sformatf("beat %010h after the last expected beat", beat));
      return;
    end
    bin    = output_index / 128;
    sample = output_index % 128;
    if (sample == 0)
      bin_first_edge[bin] = next_edge;
    if (output_index == output_align_beat)
      output_align_seen = int'(next_edge % 2);
    if (output_index == release_beat)
      release_seen = next_edge;
    expected = output_beats[output_index];

    // closing beat after an overrun
    if (beat[35] === 1'b1) begin
      if (closed_bins < MAX_BINS) begin
        closed_list[closed_bins] = bin;
        closed_kept[closed_bins] = sample;
      end
      closed_bins   = closed_bins + 1;
      closed_bin    = bin;
      closed_prefix = sample;
      note($sformatf("bin %0d closed after %0d beats", bin, sample));
      if (closed_bins > closings_allowed)
        fail($sformatf("unexpected closing beat in bin %0d after %0d beats", bin, sample));
      if (beat !== {3'b000, 1'b1, 1'b1, output_beats[bin * 128][34:32], 32'h0})
        fail($sformatf("closing beat of bin %0d is %010h, expected exponent %0d, zero data and TLAST",
                       bin, beat, output_beats[bin * 128][34:32]));
      tlast_seen[strip_of_bin(bin)]++;
      after_closing = 1'b1;
      output_index  = (bin + 1) * 128;
      count_strip_ends();
      return;
    end

    // bins lost after a closing beat
    if (beat !== expected && after_closing && sample == 0 && closings_allowed > 0) begin
      later = arrived_bin(bin, beat);
      if (later >= 0) begin
        fail($sformatf("bins %0d to %0d dropped without a closing beat; bin %0d follows bin %0d",
                       bin, later - 1, later, bin - 1));
        vanished_bins = vanished_bins + later - bin;
        bin           = later;
        output_index  = later * 128;
        expected      = output_beats[output_index];
        bin_first_edge[bin] = next_edge;
      end
    end
    after_closing = 1'b0;

    if (beat !== expected)
      fail($sformatf("bin %0d sample %0d (beat %0d): expected %010h, got %010h",
                     bin, sample, output_index, expected, beat));
    if (beat[36] === 1'b1)
      tlast_seen[strip_of_bin(bin)]++;
    output_index = output_index + 1;
    count_strip_ends();
  endtask

  always @(posedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      receive_beat({3'b000, m_axis_tlast, m_axis_tuser, m_axis_tdata});
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  bit          xcheck_on          = 1'b0;
  bit          stream_rules_on    = 1'b0;
  bit          stream_blocked     = 1'b0;
  bit          axil_blocked       = 1'b0;
  bit          irq_blocked        = 1'b0;
  bit          output_pending     = 1'b0;
  logic [36:0] output_pending_beat = '0;

  // control outputs are never unknown after reset
  always @(posedge core_clk) begin
    if (xcheck_on && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
                                 s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                                 s_axil_arready, s_axil_rvalid, s_axil_rresp, s_axil_irq}))
      fail($sformatf("unknown control output: tready %b tvalid %b tlast %b tuser %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b irq %b",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, s_axil_awready,
                     s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                     s_axil_rresp, s_axil_irq));
  end

  // output beat held while stalled
  always @(posedge core_clk) begin
    if (stream_rules_on && output_pending &&
        (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== output_pending_beat))
      fail($sformatf("output beat %09h withdrawn or changed while m_axis_tready was low",
                     output_pending_beat));
    output_pending      = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    output_pending_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
  end

  // stream ports closed during core reset
  always @(posedge core_clk) begin
    if (stream_blocked && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail($sformatf("s_axis_tready %b or m_axis_tvalid %b high during core reset",
                     s_axis_tready, m_axis_tvalid));
  end

  // AXI4-Lite closed during either reset
  always @(posedge cfg_clk) begin
    if (axil_blocked && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
      fail($sformatf("AXI4-Lite ready during reset: awready %b wready %b arready %b",
                     s_axil_awready, s_axil_wready, s_axil_arready));
    if (irq_blocked && s_axil_irq !== 1'b0)
      fail("s_axil_irq high during cfg reset");
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit     write_busy          = 1'b0;
  bit     read_busy           = 1'b0;
  longint write_address_edge  = -1;
  longint write_data_edge     = -1;
  longint read_address_edge   = -1;

  logic [31:0] shadow [16];

  task automatic align_to_fall();
    if ($realtime != last_fall)
      @(negedge core_clk);
  endtask

  // Channels are driven on core_clk falling edges and sampled on cfg_clk
  // rising edges. The delays hold one channel back by whole cfg_clk cycles.
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [1:0] response,
                            input int address_delay = 0, input int data_delay = 0);
    bit address_done;
    bit data_done;
    int cycles;

    while (write_busy)
      @(negedge core_clk);
    write_busy = 1'b1;
    align_to_fall();
    address_done = 1'b0;
    data_done    = 1'b0;
    cycles       = 0;
    response     = 2'bxx;
    s_axil_bready <= 1'b1;

    // address and data
    while (!(address_done && data_done)) begin
      if (!address_done && cycles >= address_delay) begin
        s_axil_awaddr  <= address;
        s_axil_awvalid <= 1'b1;
      end
      if (!data_done && cycles >= data_delay) begin
        s_axil_wdata  <= data;
        s_axil_wstrb  <= strobe;
        s_axil_wvalid <= 1'b1;
      end
      @(posedge cfg_clk);
      if (address_done && s_axil_awready === 1'b1)
        fail("awready high while a write address is held");
      if (data_done && s_axil_wready === 1'b1)
        fail("wready high while write data are held");
      if (s_axil_bvalid === 1'b1)
        fail("write response before address and data were both accepted");
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        address_done       = 1'b1;
        write_address_edge = next_edge;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        data_done       = 1'b1;
        write_data_edge = next_edge;
      end
      cycles = cycles + 1;
      @(negedge core_clk);
      if (address_done) s_axil_awvalid <= 1'b0;
      if (data_done)    s_axil_wvalid  <= 1'b0;
      if (cycles > AXIL_TIMEOUT) begin
        fail($sformatf("write to 0x%02h not accepted", address));
        break;
      end
    end

    // response
    cycles = 0;
    while (address_done && data_done) begin
      @(posedge cfg_clk);
      if (s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        if (s_axil_awready === 1'b1 || s_axil_wready === 1'b1)
          fail("awready or wready high while the write response is pending");
        if (cycles != 0)
          fail($sformatf("write response to 0x%02h came %0d cfg_clk cycles late", address, cycles));
        break;
      end
      cycles = cycles + 1;
      if (cycles > AXIL_TIMEOUT) begin
        fail($sformatf("no write response for 0x%02h", address));
        break;
      end
    end
    @(negedge core_clk);
    s_axil_bready <= 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data,
                           output logic [1:0] response);
    int cycles;

    while (read_busy)
      @(negedge core_clk);
    read_busy = 1'b1;
    align_to_fall();
    data     = 'x;
    response = 2'bxx;
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready  <= 1'b1;

    // address
    cycles = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_rvalid === 1'b1)
        fail("read response before the read address was accepted");
      if (s_axil_arready === 1'b1) begin
        read_address_edge = next_edge;
        break;
      end
      cycles = cycles + 1;
      if (cycles > AXIL_TIMEOUT) begin
        fail($sformatf("read of 0x%02h not accepted", address));
        break;
      end
    end
    @(negedge core_clk);
    s_axil_arvalid <= 1'b0;

    // data
    cycles = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_rvalid === 1'b1) begin
        data     = s_axil_rdata;
        response = s_axil_rresp;
        if (s_axil_arready === 1'b1)
          fail("arready high while the read response is pending");
        break;
      end
      cycles = cycles + 1;
      if (cycles > AXIL_TIMEOUT) begin
        fail($sformatf("no read data for 0x%02h", address));
        break;
      end
    end
    @(negedge core_clk);
    s_axil_rready <= 1'b0;
    read_busy = 1'b0;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  function automatic logic [31:0] stored_bits(input logic [7:0] address);
    logic [7:0] word;
    word = address & 8'hFC;
    case (word)
      IRQ_ENABLE: return FLAGS;
      TILES:      return 32'h0000_FFFF;
      default:    return (word >= DERAMP_PHASE && word <= RERAMP_BIN_PHASE_STEP) ? '1 : '0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_bits(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY:    return "OKAY";
      SLVERR:  return "SLVERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF,
                                input logic [1:0] expected = OKAY,
                                input int address_delay = 0, input int data_delay = 0);
    logic [1:0]  response;
    logic [31:0] mask;
    axil_write(address, data, strobe, response, address_delay, data_delay);
    if (response !== expected)
      fail($sformatf("write of %08h to 0x%02h answered %s, expected %s",
                     data, address, response_name(response), response_name(expected)));
    mask = strobe_bits(strobe) & stored_bits(address);
    if (expected == OKAY)
      shadow[address[5:2]] = (shadow[address[5:2]] & ~mask) | (data & mask);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== expected)
      fail($sformatf("read of 0x%02h answered %s, expected %s",
                     address, response_name(response), response_name(expected)));
  endtask

  // IRQ_ENABLE bits outside the four flags are not defined, so they are not compared
  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [31:0] compared;
    compared = (address == IRQ_ENABLE) ? FLAGS : '1;
    read_register(address, data);
    if ((data & compared) !== (expected & compared))
      fail($sformatf("register 0x%02h reads %08h, expected %08h", address, data, expected));
  endtask

  task automatic reset_shadow();
    foreach (shadow[i]) shadow[i] = '0;
    shadow[TILES[5:2]] = 32'h0000_0001;
  endtask

  task automatic expect_pending_set();
    expect_register(IRQ_ENABLE, shadow[IRQ_ENABLE[5:2]]);
    for (int k = 0; k < PARAMETERS; k++)
      expect_register(PARAMETER_ADDRESS[k], shadow[PARAMETER_ADDRESS[k][5:2]]);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS, status);
  endtask

  // ==========================================================================
  // Strip control
  // ==========================================================================

  task automatic program_strip(input int strip, input int address_delay = 0);
    for (int k = 0; k < PARAMETERS; k++)
      write_register(PARAMETER_ADDRESS[k], strip_parameter[strip][k], 4'hF, OKAY, address_delay);
  endtask

  task automatic start_strip(input logic [1:0] expected = OKAY);
    write_register(CTRL, 32'h1, 4'b0001, expected);
  endtask

  task automatic wait_queue_free();
    logic [31:0] status;
    int          polls;
    polls = 0;
    read_status(status);
    while ((status & QUEUE_FULL) != 0) begin
      repeat (16) @(posedge cfg_clk);
      read_status(status);
      polls = polls + 1;
      if (polls > 2000) begin
        fail("QUEUE_FULL never cleared");
        break;
      end
    end
  endtask

  task automatic start_strips(input int first, input int last);
    for (int s = first; s <= last; s++) begin
      program_strip(s);
      wait_queue_free();
      start_strip();
    end
  endtask

  task automatic wait_output(input int target, input longint limit);
    longint deadline;
    deadline = next_edge + limit;
    while (output_index < target) begin
      @(posedge core_clk);
      if (next_edge > deadline) begin
        fail($sformatf("output stopped at beat %0d of %0d", output_index, target));
        return;
      end
    end
  endtask

  function automatic longint output_limit();
    return 20000 + 4 * longint'(output_total) + 16 * longint'(input_total);
  endfunction

  // all output, nothing after it, and the core idle with the given flags
  task automatic finish_case(input logic [31:0] expected_flags);
    logic [31:0] status;
    wait_output(output_total, output_limit());
    repeat (1500) @(posedge core_clk);
    if (input_index != input_total)
      fail($sformatf("%0d of %0d input beats taken", input_index, input_total));
    read_status(status);
    if ((status & (BUSY | QUEUE_FULL)) != 0)
      fail($sformatf("STATUS %08h: core still holds a strip", status));
    if ((status & FLAGS) != expected_flags)
      fail($sformatf("STATUS flags %03h, expected %03h", status & FLAGS, expected_flags));
    note($sformatf("case %s: %0d beats checked, %0d bins closed", case_name, received_beats, closed_bins));
  endtask

  // The runs that take these flags never clear STRIP_DONE, so every strip
  // after the first ends with STRIP_DONE set.
  function automatic logic [31:0] case_flags();
    return STRIP_DONE | ((tlast_events > 0) ? TLAST_ERROR : 32'h0) | ((strip_count > 1) ? DONE_LOST : 32'h0);
  endfunction

  // largest interval between first beats of consecutive bins, from the second bin on
  function automatic longint bin_interval();
    longint worst;
    worst = 0;
    for (int b = 1; b + 1 < output_total / 128; b++)
      if (bin_first_edge[b + 1] - bin_first_edge[b] > worst)
        worst = bin_first_edge[b + 1] - bin_first_edge[b];
    return worst;
  endfunction

  task automatic wait_cfg_edge_fall();
    do @(negedge core_clk); while (next_edge % 2 != 0);
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Both resets are asserted, released for two cfg_clk cycles and asserted
  // again, so that the synchronizer outputs fall at least once. A flop whose
  // asynchronous reset is low from time zero sees no edge and, on a gated
  // clock, would keep a random start value.
  task automatic power_on_reset();
    int cycles;
    reset_shadow();
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (16) @(negedge core_clk);
    core_rst_n      = 1'b1;
    cfg_rst_n       = 1'b1;
    xcheck_on       = 1'b1;
    stream_rules_on = 1'b1;
    output_enable   = 1'b1;
    cycles = 0;
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1 && s_axil_arready === 1'b1)) begin
      @(posedge cfg_clk);
      cycles = cycles + 1;
      if (cycles > 64) begin
        fail("AXI4-Lite never ready after reset");
        break;
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_plain(input string name);
    load_case(name);
    input_enable = 1'b1;
    fork
      start_strips(0, strip_count - 1);
    join_none
    finish_case(case_flags());
  endtask

  // sustained workload
  task automatic test_workload();
    longint interval;
    load_case("workload");
    if (total_tiles < 3)
      fail($sformatf("workload has %0d tiles, at least 3 needed", total_tiles));
    input_enable = 1'b1;
    fork
      start_strips(0, strip_count - 1);
    join_none
    finish_case(case_flags());
    interval = bin_interval();
    $display("FIGURE cycles_per_bin %0d", interval);
    if (interval != 256)
      fail($sformatf("bins every %0d cycles, expected 256", interval));
  endtask

  // receiver that waits for TVALID, with stalls inside the limit
  task automatic test_ready_after_valid();
    output_mode   = READY_AFTER_VALID;
    output_stalls = 1'b1;
    run_plain("workload");
    note($sformatf("%0d stall cycles over %0d bins", stall_total, output_total / 128));
    if (stall_total == 0)
      fail("no output stall was applied");
  endtask

  // OVERRUN set and raising the interrupt, then cleared
  task automatic expect_overrun();
    logic [31:0] status;
    read_status(status);
    if ((status & OVERRUN) == 0)
      fail($sformatf("STATUS %08h without OVERRUN", status));
    repeat (4) @(posedge cfg_clk);
    if (s_axil_irq !== 1'b1)
      fail("s_axil_irq low with OVERRUN set and enabled");
    write_register(STATUS, OVERRUN, 4'b0010);
    repeat (4) @(posedge cfg_clk);
    if (s_axil_irq !== 1'b0)
      fail("s_axil_irq high after OVERRUN was cleared");
  endtask

  function automatic logic [2:0] bin_exponent(input int bin);
    return output_beats[bin * 128][34:32];
  endfunction

  // One short and one long stall far past the limit, then a throttled output
  // that keeps samples of the read bin in flight when it is overwritten, so
  // that its closing beat is made from one of them rather than queued.
  task automatic test_overrun();
    int     short_bin;
    int     short_beats;
    int     long_bin;
    int     long_beats;
    int     long_hold;
    int     long_closed;
    int     slow_bin;
    int     slow_beats;
    int     slow_first;
    longint slow_start;
    longint deadline;

    load_case("workload");
    short_bin   = 3;
    short_beats = 24;
    long_bin    = 8;
    long_beats  = 40;
    long_hold   = 750;
    slow_bin    = 12;
    slow_beats  = 16;
    if (output_total / 128 < slow_bin + 4)
      fail("workload too short for the overrun run");

    // A closing beat that carries another bin's exponent shows only when
    // neighbouring closed bins differ.
    if (bin_exponent(long_bin) == bin_exponent(short_bin) ||
        bin_exponent(long_bin + 1) == bin_exponent(long_bin) ||
        bin_exponent(long_bin + 2) == bin_exponent(long_bin + 1))
      fail($sformatf("workload exponents %0d, %0d, %0d, %0d of bins %0d and %0d to %0d do not alternate",
                     bin_exponent(short_bin), bin_exponent(long_bin), bin_exponent(long_bin + 1),
                     bin_exponent(long_bin + 2), short_bin, long_bin, long_bin + 2));
    if (bin_exponent(slow_bin) == bin_exponent(slow_bin - 1) ||
        bin_exponent(slow_bin) == bin_exponent(slow_bin + 1))
      fail($sformatf("workload exponents %0d, %0d, %0d of bins %0d to %0d do not alternate",
                     bin_exponent(slow_bin - 1), bin_exponent(slow_bin), bin_exponent(slow_bin + 1),
                     slow_bin - 1, slow_bin + 1));

    write_register(IRQ_ENABLE, OVERRUN);
    closings_allowed = 4;
    input_enable = 1'b1;
    fork
      start_strips(0, strip_count - 1);
    join_none

    // short stall: one bin closed
    wait_output(short_bin * 128 + short_beats, output_limit());
    output_hold = 1'b1;
    if (s_axil_irq !== 1'b0)
      fail("s_axil_irq high before the overrun");
    repeat (320) @(posedge core_clk);
    output_hold = 1'b0;

    wait_output((short_bin + 2) * 128, output_limit());
    if (closed_bins != 1 || closed_bin != short_bin)
      fail($sformatf("%0d bins closed, last %0d; expected bin %0d alone", closed_bins, closed_bin, short_bin));
    if (closed_prefix < short_beats)
      fail($sformatf("closed bin kept %0d beats, %0d had been taken", closed_prefix, short_beats));
    expect_overrun();

    // long stall: bins from bin 8 on closed while the output is held
    wait_output(long_bin * 128 + long_beats, output_limit());
    output_hold = 1'b1;
    if (s_axil_irq !== 1'b0)
      fail("s_axil_irq high before the second overrun");
    repeat (long_hold) @(posedge core_clk);
    output_hold = 1'b0;

    wait_output((slow_bin - 1) * 128, output_limit());
    long_closed = closed_bins - 1;
    note($sformatf("long stall of %0d cycles closed %0d bins", long_hold, long_closed));
    expect_closed_run(1, closed_bins, long_bin);
    if (long_closed > 0 && closed_kept[1] < long_beats)
      fail($sformatf("bin %0d kept %0d beats, %0d had been taken", long_bin, closed_kept[1], long_beats));
    expect_overrun();

    // throttled output: m_axis_tready high in one cycle of four until a bin closes
    wait_output(slow_bin * 128 + slow_beats, output_limit());
    if (s_axil_irq !== 1'b0)
      fail("s_axil_irq high before the third overrun");
    closings_allowed = closed_bins + 3;
    slow_first       = closed_bins;
    slow_start       = next_edge;
    deadline         = next_edge + 4000;
    output_throttle  = 4;
    while (closed_bins == slow_first && next_edge < deadline)
      @(posedge core_clk);
    output_throttle = 0;
    if (closed_bins == slow_first)
      fail($sformatf("no bin closed in %0d cycles of throttled output", next_edge - slow_start));
    else
      note($sformatf("throttled output closed bin %0d after %0d beats, %0d cycles from the throttle",
                     closed_list[slow_first], closed_kept[slow_first], next_edge - slow_start));

    wait_output(output_total, output_limit());
    expect_closed_run(slow_first, closed_bins, slow_bin);
    if (closed_bins > slow_first && closed_kept[slow_first] < slow_beats)
      fail($sformatf("bin %0d kept %0d beats, %0d had been taken", slow_bin, closed_kept[slow_first],
                     slow_beats));
    expect_overrun();
    finish_case(case_flags());
    expect_whole_strips();
  endtask

  // The closings of one stall, entries first to last - 1 of the closed list,
  // must be consecutive bins from the stalled one, one to three of them.
  task automatic expect_closed_run(input int first, input int last, input int bin);
    int count;
    count = last - first;
    if (count < 1 || count > 3)
      fail($sformatf("stall at bin %0d closed %0d bins, expected 1 to 3", bin, count));
    for (int i = 0; i < count && first + i < MAX_BINS; i++)
      if (closed_list[first + i] != bin + i)
        fail($sformatf("closing beat %0d of the stall at bin %0d is in bin %0d, expected bin %0d",
                       i, bin, closed_list[first + i], bin + i));
    if (vanished_bins != 0)
      fail($sformatf("%0d bins dropped without a closing beat", vanished_bins));
  endtask

  // every strip ends 4 T bins with a TLAST
  task automatic expect_whole_strips();
    for (int s = 0; s < strip_count; s++)
      if (tlast_seen[s] != 4 * int'(strip_parameter[s][0]))
        fail($sformatf("strip %0d gave %0d beats with TLAST, expected %0d",
                       s, tlast_seen[s], 4 * int'(strip_parameter[s][0])));
  endtask

  // first bin from the given one whose exponent differs from the next bin's
  // and that one's from the bin after it
  function automatic int alternating_bin(input int first, input int last);
    for (int bin = first; bin <= last; bin++)
      if (bin_exponent(bin) != bin_exponent(bin + 1) && bin_exponent(bin + 1) != bin_exponent(bin + 2))
        return bin;
    return -1;
  endfunction

  // Output held from the end of the bin before the given one, so that no beat
  // of it is taken, for the given number of cycles from its first beat.
  task automatic hold_bin(input int bin, input int cycles, output longint first_edge,
                          output longint ready_edge);
    longint deadline;

    wait_output(bin * 128, output_limit());
    output_hold = 1'b1;
    deadline = next_edge + 2000;
    @(posedge core_clk);
    while (m_axis_tvalid !== 1'b1 && next_edge < deadline)
      @(posedge core_clk);
    if (m_axis_tvalid !== 1'b1)
      fail($sformatf("first beat of bin %0d never offered", bin));
    first_edge = next_edge;
    ready_edge = -1;
    repeat (cycles) begin
      @(posedge core_clk);
      if (s_axis_tready === 1'b1)
        ready_edge = next_edge;
    end
    output_hold = 1'b0;
  endtask

  // One stall far past the limit at the given bin, with OVERRUN and the
  // interrupt checked and cleared after it. A stall longer than 2,000 cycles
  // must back the input up through the banks.
  task automatic stall_output(input int bin, input int cycles);
    int     remaining;
    longint first_edge;
    longint ready_edge;

    wait_output(bin * 128, output_limit());
    if (s_axil_irq !== 1'b0)
      fail($sformatf("s_axil_irq high before the stall at bin %0d", bin));
    hold_bin(bin, cycles, first_edge, ready_edge);
    remaining = input_total - input_index;
    note($sformatf("stall of %0d cycles at bin %0d (exponents %0d, %0d, %0d), %0d input beats left at its end",
                   cycles, bin, bin_exponent(bin), bin_exponent(bin + 1), bin_exponent(bin + 2), remaining));
    if (ready_edge < 0)
      note("s_axis_tready low through the whole stall");
    else
      note($sformatf("s_axis_tready last high %0d cycles into the stall", ready_edge - first_edge));

    // The sequencer issues nothing while a closing beat waits, so the banks
    // fill and the input stops.
    if (cycles > 2000) begin
      if (remaining == 0)
        fail("input complete during the stall, it did not back up");
      if (ready_edge > first_edge + cycles / 2)
        fail($sformatf("s_axis_tready high %0d cycles into a stall of %0d", ready_edge - first_edge, cycles));
    end
    expect_overrun();
  endtask

  // Two stalls far past the limit, with bins back to back and input always
  // offered. The workload is played three times, so the banks always hold
  // input of a strip that is already started. The 900-cycle stall goes into
  // the last bins of the first strip, where three closed bins reach into the
  // second. The 5,001-cycle stall goes into the second block of the second
  // strip and must back the third strip's input up. Each stall must close no
  // more bins than were issued when it began to overrun. The two stalls differ
  // in parity, so queued closing beats wait both odd and even numbers of
  // cycles, which shows a queue entry that does not hold its value.
  task automatic test_long_stalls();
    int strip_bins;
    int short_bin;
    int long_bin;
    int short_closed;

    load_case("workload");
    if (strip_count != 1 || total_tiles < 3)
      fail($sformatf("workload has %0d strips and %0d tiles, one strip of 3 or more needed",
                     strip_count, total_tiles));
    arrange_strips('{0, 0, 0});
    strip_bins = strip_output_end[0] / 128;
    short_bin  = alternating_bin(strip_bins - 2, strip_bins - 1);
    long_bin   = alternating_bin(strip_bins + 4, strip_bins + 7);
    if (short_bin < 0 || long_bin < 0) begin
      fail("workload has no three bins with alternating exponents where a stall goes");
      finish_run();
    end

    write_register(IRQ_ENABLE, OVERRUN);
    closings_allowed = 3;
    input_enable     = 1'b1;
    fork
      start_strips(0, strip_count - 1);
    join_none

    // 900 cycles across the end of the first strip
    stall_output(short_bin, 900);
    wait_output(long_bin * 128, output_limit());
    short_closed = closed_bins;
    note($sformatf("stall of 900 cycles closed %0d bins from bin %0d, the first after %0d beats",
                   short_closed, short_bin, short_closed > 0 ? closed_kept[0] : 0));
    expect_closed_run(0, short_closed, short_bin);

    // 5,001 cycles in the second strip, with the third one queued
    closings_allowed = short_closed + 3;
    stall_output(long_bin, 5001);
    wait_output(output_total, output_limit());
    note($sformatf("stall of 5001 cycles closed %0d bins from bin %0d, the first after %0d beats",
                   closed_bins - short_closed, long_bin,
                   closed_bins > short_closed ? closed_kept[short_closed] : 0));
    expect_closed_run(short_closed, closed_bins, long_bin);
    finish_case(case_flags());
    expect_whole_strips();
  endtask

  // three strips back to back on sets 0, 1 and 0, queued starts and a refused one
  task automatic test_strips();
    logic [31:0] status;
    longint      interval;
    bit          same;

    load_case("strips");
    if (strip_count < 3) begin
      fail("case strips has fewer than three strips");
    end else begin
      for (int s = 0; s < 3; s++) begin
        same = 1'b1;
        for (int k = 1; k < PARAMETERS; k++)
          same = same && strip_parameter[s][k] == strip_parameter[(s + 1) % 3][k];
        if (same)
          fail($sformatf("case strips uses one parameter set for strips %0d and %0d", s, (s + 1) % 3));
      end
    end
    input_enable = 1'b1;

    program_strip(0);
    start_strip();
    wait (input_index >= 16);
    program_strip(1);
    start_strip();
    read_status(status);
    if ((status & (BUSY | QUEUE_FULL)) != (BUSY | QUEUE_FULL))
      fail($sformatf("STATUS %08h with two strips held", status));
    start_strip(SLVERR);

    // pending set changes under the held strips
    for (int k = 1; k < PARAMETERS; k++)
      write_register(PARAMETER_ADDRESS[k], strip_parameter[1][k] ^ 32'h5A5A_A5A5);
    write_register(TILES, 32'h0000_0002);

    // third strip, queued once the first has left
    program_strip(2);
    wait_queue_free();
    read_status(status);
    if (output_index < strip_output_end[1] && (status & (BUSY | QUEUE_FULL)) != BUSY)
      fail($sformatf("STATUS %08h with the second strip alone held", status));
    start_strip();
    read_status(status);
    if (output_index < strip_output_end[1] && (status & (BUSY | QUEUE_FULL)) != (BUSY | QUEUE_FULL))
      fail($sformatf("STATUS %08h with the second and third strips held", status));

    // end of the second strip frees its set only
    wait_output(strip_output_end[1] + 64, output_limit());
    read_status(status);
    if (output_index < strip_output_end[2] && (status & (BUSY | QUEUE_FULL)) != BUSY)
      fail($sformatf("STATUS %08h with the third strip alone held", status));
    if (strip_count > 3)
      fork
        start_strips(3, strip_count - 1);
      join_none

    wait_output(output_total, output_limit());
    interval = bin_interval();
    note($sformatf("largest bin interval across the strips: %0d cycles", interval));
    if (interval != 256)
      fail($sformatf("bins every %0d cycles across the strip boundaries, expected 256", interval));
    finish_case(case_flags());
    expect_pending_set();
  endtask

  int accepted_starts = 0;

  task automatic counted_start(input logic [1:0] expected);
    logic [1:0] response;
    axil_write(CTRL, 32'h1, 4'b0001, response);
    if (response === OKAY)
      accepted_starts++;
    if (response !== expected)
      fail($sformatf("START answered %s, expected %s with %0d strips started and %0d ended",
                     response_name(response), response_name(expected), accepted_starts, strips_ended));
  endtask

  // Completed strips are the accepted STARTs less the strips held. The count
  // must lie between the strips seen to end before and after the read.
  task automatic check_completions(input string point, output logic [31:0] status);
    int ended_before;
    int ended_after;
    int held;
    int completed;

    ended_before = strips_ended;
    read_status(status);
    ended_after = strips_ended;
    held = ((status & QUEUE_FULL) != 0) ? 2 : ((status & BUSY) != 0) ? 1 : 0;
    completed = accepted_starts - held;
    note($sformatf("%s: STATUS %08h, %0d STARTs accepted, %0d held, %0d completed, %0d seen to end",
                   point, status, accepted_starts, held, completed, ended_after));
    if ((status & (BUSY | QUEUE_FULL)) == QUEUE_FULL)
      fail($sformatf("%s: STATUS %08h shows QUEUE_FULL without BUSY", point, status));
    if (completed < ended_before || completed > ended_after)
      fail($sformatf("%s: %0d strips completed by STATUS, %0d seen to end", point, completed, ended_after));
  endtask

  task automatic expect_irq_level(input logic level, input string condition);
    repeat (4) @(posedge cfg_clk);
    if (s_axil_irq !== level)
      fail($sformatf("s_axil_irq %b %s", s_axil_irq, condition));
  endtask

  // a pending set that differs from both strips of the case
  task automatic program_other_set();
    write_register(TILES, 32'h0000_0003);
    for (int k = 1; k < PARAMETERS; k++)
      write_register(PARAMETER_ADDRESS[k], ~(strip_parameter[0][k] ^ strip_parameter[1][k]));
  endtask

  // Two strips of one tile end before STATUS is read, so DONE_LOST is set.
  // Then the same strips again with its interrupt enabled, counted at every
  // start and end, with a START refused while two are held and one accepted
  // on the last beat of the first. Last, the flag clears are swept across
  // the last beat of a strip.
  task automatic test_short_strips();
    logic [31:0] status;
    bit          same;

    load_case("short_strips");
    if (strip_count != 2 || strip_parameter[0][0] != 1 || strip_parameter[1][0] != 1) begin
      fail("case short_strips must hold two strips of one tile");
      finish_run();
    end
    same = 1'b1;
    for (int k = 1; k < PARAMETERS; k++)
      same = same && strip_parameter[0][k] == strip_parameter[1][k];
    if (same)
      fail("case short_strips uses one parameter set for both strips");
    arrange_strips('{0, 1, 0, 1, 0});
    accepted_starts = 0;
    input_enable    = 1'b1;

    // both strips over before STATUS is read
    program_strip(0);
    counted_start(OKAY);
    program_strip(1);
    counted_start(OKAY);
    program_other_set();
    counted_start(SLVERR);
    if (strips_ended != 0)
      fail("first strip ended before the refused START was answered");
    wait_output(strip_output_end[1], output_limit());
    repeat (64) @(posedge core_clk);
    note($sformatf("strips 0 and 1 ended %0d cycles apart",
                   strip_end_edge[1] - strip_end_edge[0]));
    check_completions("two strips ended, STATUS first read", status);
    if ((status & (BUSY | QUEUE_FULL | FLAGS)) != (STRIP_DONE | DONE_LOST))
      fail($sformatf("STATUS %08h after two strips, expected STRIP_DONE and DONE_LOST", status));
    expect_irq_level(1'b0, "with every enable 0");

    // DONE_LOST enabled alone, and kept over the STRIP_DONE clear
    write_register(IRQ_ENABLE, DONE_LOST);
    expect_register(IRQ_ENABLE, DONE_LOST);
    expect_irq_level(1'b1, "with DONE_LOST set and enabled");
    write_register(STATUS, STRIP_DONE, 4'b0010);
    read_status(status);
    if ((status & FLAGS) != DONE_LOST)
      fail($sformatf("STATUS %08h after the STRIP_DONE clear, expected DONE_LOST alone", status));
    expect_irq_level(1'b1, "with DONE_LOST set and enabled");
    write_register(STATUS, DONE_LOST, 4'b0010);
    read_status(status);
    if ((status & FLAGS) != 0)
      fail($sformatf("STATUS %08h after the DONE_LOST clear, expected no flag", status));
    expect_irq_level(1'b0, "after DONE_LOST was cleared");

    // counted at every start and end
    program_strip(2);
    counted_start(OKAY);
    check_completions("third strip started", status);
    program_strip(3);
    counted_start(OKAY);
    check_completions("fourth strip started", status);
    if (strips_ended == 2 && (status & (BUSY | QUEUE_FULL)) != (BUSY | QUEUE_FULL))
      fail($sformatf("STATUS %08h with two strips held", status));
    program_other_set();
    counted_start(SLVERR);
    if (strips_ended != 2)
      fail("third strip ended before the refused START was answered");
    check_completions("START refused", status);

    // The set is free on the edge of the last beat, so the START goes at once.
    program_strip(4);
    wait_output(strip_output_end[2], output_limit());
    counted_start(OKAY);
    check_completions("START after the third strip's last beat", status);
    if (strips_ended == 3) begin
      if ((status & FLAGS) != STRIP_DONE)
        fail($sformatf("STATUS %08h after one strip since the clears, expected STRIP_DONE alone", status));
      expect_irq_level(1'b0, "with STRIP_DONE alone set and DONE_LOST enabled");
    end
    finish_case(STRIP_DONE | DONE_LOST);
    check_completions("all strips ended", status);
    if (accepted_starts != 5)
      fail($sformatf("%0d STARTs accepted, expected 5", accepted_starts));
    expect_whole_strips();
    expect_irq_level(1'b1, "with DONE_LOST set and enabled");
    write_register(STATUS, DONE_LOST, 4'b0010);
    read_status(status);
    if ((status & FLAGS) != STRIP_DONE)
      fail($sformatf("STATUS %08h after the DONE_LOST clear, expected STRIP_DONE alone", status));
    expect_irq_level(1'b0, "after DONE_LOST was cleared");

    sweep_clears();
  endtask

  // ==========================================================================
  // Flag clears against the last beat of a strip
  // ==========================================================================

  typedef enum int {PLAIN_END, FIRST_DONE, SECOND_DONE, LOST_CLEAR, BOTH_CLEAR} collision_t;

  localparam int SWEEP_STRIPS = 40;
  localparam int SWEEP_FIRST  = -4;
  localparam int SWEEP_LAST   = 12;

  int          sweep_started = 0;
  logic [31:0] sweep_flags   = '0;

  function automatic string collision_name(input collision_t kind);
    case (kind)
      FIRST_DONE:  return "first completion against the STRIP_DONE clear";
      SECOND_DONE: return "second completion against the STRIP_DONE clear";
      LOST_CLEAR:  return "DONE_LOST raised against its clear";
      BOTH_CLEAR:  return "second completion against the clear of both flags";
      default:     return "strip end";
    endcase
  endfunction

  // flags that some order of the two events gives
  function automatic bit allowed_outcome(input collision_t kind, input logic [31:0] flags);
    case (kind)
      FIRST_DONE:  return flags == 0 || flags == STRIP_DONE;
      SECOND_DONE: return flags == DONE_LOST || flags == STRIP_DONE;
      LOST_CLEAR:  return flags == STRIP_DONE || flags == (STRIP_DONE | DONE_LOST);
      BOTH_CLEAR:  return flags == 0 || flags == STRIP_DONE;
      default:     return 1'b1;
    endcase
  endfunction

  // Starts the strip after the one that ends next, so that strips end about
  // 1,024 cycles apart, and offers its input.
  task automatic queue_next_strip();
    int strip;
    strip = strips_ended + 1;
    if (strip >= strip_count || sweep_started > strip)
      return;
    program_strip(strip);
    start_strip();
    sweep_started = strip + 1;
    input_limit   = strip_input_end[strip];
  endtask

  // One strip end. Its last beat is held and released the given number of
  // core cycles after the edge where a STATUS write of the given bits is
  // accepted. The write is driven just before a cfg_clk edge with the slave
  // idle, so its edge is known before it is issued and the release can come
  // before it. The flags that the strip starts from are set up by clears
  // well before its end.
  task automatic collide(input collision_t kind, input int offset, input logic [31:0] clear,
                         input logic [31:0] prepare, output logic [31:0] flags);
    int          strip;
    logic [31:0] status;
    logic [31:0] expected;
    logic [1:0]  response;
    longint      write_edge;
    longint      deadline;

    strip = strips_ended;
    if (strip >= sweep_started) begin
      fail("no strip left for the sweep");
      finish_run();
    end
    release_beat = (kind == PLAIN_END) ? -1 : strip_output_end[strip] - 1;
    release_edge = -1;
    release_seen = -1;
    queue_next_strip();

    // starting flags
    if (prepare != 0) begin
      write_register(STATUS, prepare, 4'b0010);
      sweep_flags = sweep_flags & ~prepare;
    end
    read_status(status);
    if ((status & FLAGS) != sweep_flags)
      fail($sformatf("STATUS %08h before the %s, expected flags %03h", status, collision_name(kind), sweep_flags));
    if (output_index >= strip_output_end[strip] - 128)
      fail($sformatf("strip %0d in its last bin before the %s was set up", strip, collision_name(kind)));

    if (kind == PLAIN_END) begin
      wait_output(strip_output_end[strip], output_limit());
    end else begin
      wait_output(release_beat, output_limit());
      deadline = next_edge + 2000;
      while (m_axis_tvalid !== 1'b1 && next_edge < deadline)
        @(posedge core_clk);
      if (m_axis_tvalid !== 1'b1)
        fail($sformatf("last beat of strip %0d never offered", strip));

      @(negedge core_clk);
      write_edge   = next_edge + 4 + ((offset < 0) ? -offset : 0);
      write_edge   = write_edge + write_edge % 2;
      release_edge = write_edge + offset;
      while (next_edge < write_edge)
        @(negedge core_clk);
      axil_write(STATUS, clear, 4'b0010, response);
      if (response !== OKAY || write_address_edge != write_edge || write_data_edge != write_edge)
        fail($sformatf("STATUS write answered %s, accepted on edges %0d and %0d, planned for %0d",
                       response_name(response), write_address_edge, write_data_edge, write_edge));
      deadline = next_edge + 200;
      while (release_seen < 0 && next_edge < deadline)
        @(posedge core_clk);
      if (release_seen != release_edge)
        fail($sformatf("last beat of strip %0d taken on edge %0d, planned for %0d", strip, release_seen, release_edge));
      release_beat = -1;
    end

    repeat (48) @(posedge core_clk);
    read_status(status);
    flags = status & FLAGS;
    if (kind == PLAIN_END)
      note($sformatf("strip %0d: %s, flags %03h", strip, collision_name(kind), flags));
    else
      note($sformatf("strip %0d: %s, last beat %0d cycles after the write, flags %03h",
                     strip, collision_name(kind), offset, flags));
    if ((flags & (OVERRUN | TLAST_ERROR)) != 0)
      fail($sformatf("STATUS %08h after strip %0d", status, strip));
    if (kind == PLAIN_END) begin
      expected = STRIP_DONE | (sweep_flags & DONE_LOST) | (((sweep_flags & STRIP_DONE) != 0) ? DONE_LOST : 32'h0);
      if (flags != expected)
        fail($sformatf("flags %03h after a strip end from %03h, expected %03h", flags, sweep_flags, expected));
    end else if (!allowed_outcome(kind, flags)) begin
      fail($sformatf("%s, %0d cycles after the write: flags %03h are no outcome of the collision table",
                     collision_name(kind), offset, flags));
    end
    expect_irq_level(|(flags & shadow[IRQ_ENABLE[5:2]]), $sformatf("with flags %03h and IRQ_ENABLE %08h",
                                                                  flags, shadow[IRQ_ENABLE[5:2]]));
    sweep_flags = flags;
  endtask

  // One collision, after the strip ends that it needs: STRIP_DONE set for
  // all but the first completion, and DONE_LOST set for the clear of both.
  task automatic sweep_point(input collision_t kind, input int offset, output logic [31:0] flags);
    logic [31:0] clear;
    logic [31:0] prepare;

    while ((kind != FIRST_DONE && (sweep_flags & STRIP_DONE) == 0) ||
           (kind == BOTH_CLEAR && (sweep_flags & DONE_LOST) == 0))
      collide(PLAIN_END, 0, 32'h0, 32'h0, flags);
    case (kind)
      FIRST_DONE:  begin clear = STRIP_DONE;             prepare = sweep_flags; end
      SECOND_DONE: begin clear = STRIP_DONE;             prepare = sweep_flags & DONE_LOST; end
      LOST_CLEAR:  begin clear = DONE_LOST;              prepare = sweep_flags & DONE_LOST; end
      default:     begin clear = STRIP_DONE | DONE_LOST; prepare = 32'h0; end
    endcase
    collide(kind, offset, clear, prepare, flags);
  endtask

  task automatic expect_outcome(input collision_t kind, input int offset, input int same_edge,
                                input logic [31:0] flags, input logic [31:0] expected);
    if (flags != expected)
      fail($sformatf("%s, %0d cycles after the write (same edge at %0d): flags %03h, expected %03h",
                     collision_name(kind), offset, same_edge, flags, expected));
  endtask

  // Strips of one tile back to back, each ending in one collision. The
  // first completion against the STRIP_DONE clear finds the offset where
  // the clear arrives on the edge of the last beat, by the rule that a flag
  // raised on the edge of its clear stays set. The other collisions must
  // change outcome exactly there, since every flag clear takes as long.
  task automatic sweep_clears();
    int          order [];
    int          same_edge;
    int          remaining;
    logic [31:0] status;
    logic [31:0] flags;

    load_case("short_strips");
    order = new[SWEEP_STRIPS];
    foreach (order[i])
      order[i] = i % 2;
    arrange_strips(order);
    write_register(IRQ_ENABLE, DONE_LOST);
    read_status(status);
    sweep_flags   = status & FLAGS;
    input_limit   = 0;
    input_enable  = 1'b1;
    program_strip(0);
    start_strip();
    sweep_started = 1;
    input_limit   = strip_input_end[0];

    // first completion, from STRIP_DONE clear
    same_edge = SWEEP_FIRST - 1;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      sweep_point(FIRST_DONE, offset, flags);
      if (!allowed_outcome(FIRST_DONE, flags))
        continue;
      if (flags == 0 && same_edge >= SWEEP_FIRST)
        fail($sformatf("STRIP_DONE cleared by a write %0d cycles before the last beat, kept at %0d",
                       offset, same_edge));
      if (flags == STRIP_DONE && same_edge < SWEEP_FIRST)
        same_edge = offset;
      if (same_edge >= SWEEP_FIRST && offset > same_edge)
        break;
    end
    if (same_edge <= SWEEP_FIRST) begin
      fail($sformatf("no offset from %0d to %0d where the STRIP_DONE clear meets the last beat",
                     SWEEP_FIRST, SWEEP_LAST));
      finish_run();
    end
    note($sformatf("a last beat %0d core cycles after the STATUS write meets the clear", same_edge));

    // second completion against the STRIP_DONE clear
    for (int offset = same_edge + 2; offset >= same_edge - 2; offset--) begin
      sweep_point(SECOND_DONE, offset, flags);
      expect_outcome(SECOND_DONE, offset, same_edge, flags, (offset < same_edge) ? DONE_LOST : STRIP_DONE);
    end

    // DONE_LOST raised against its own clear
    for (int offset = same_edge - 2; offset <= same_edge + 2; offset++) begin
      sweep_point(LOST_CLEAR, offset, flags);
      expect_outcome(LOST_CLEAR, offset, same_edge, flags,
                     (offset < same_edge) ? STRIP_DONE : (STRIP_DONE | DONE_LOST));
    end

    // both clears in one write
    for (int offset = same_edge + 1; offset >= same_edge - 1; offset--) begin
      sweep_point(BOTH_CLEAR, offset, flags);
      expect_outcome(BOTH_CLEAR, offset, same_edge, flags, (offset < same_edge) ? 32'h0 : STRIP_DONE);
    end

    // the strips started so far end the case
    remaining    = sweep_started - strips_ended;
    strip_count  = sweep_started;
    input_total  = strip_input_end[strip_count - 1];
    output_total = strip_output_end[strip_count - 1];
    input_limit  = input_total;
    note($sformatf("sweep used %0d strips", strip_count));
    finish_case((remaining == 0) ? sweep_flags :
                STRIP_DONE | (sweep_flags & DONE_LOST) | (((sweep_flags & STRIP_DONE) != 0) ? DONE_LOST : 32'h0));
    expect_whole_strips();
  endtask

  // input below the consumed rate
  task automatic test_slow_input();
    real rate;
    input_gap_percent = 90;
    run_plain("workload");
    rate = real'(input_total) / real'(input_last_edge - input_first_edge + 1);
    note($sformatf("input rate %.4f beats per cycle", rate));
    if (rate >= 0.125)
      fail($sformatf("input rate %.4f is not below one beat per 8 cycles", rate));
  endtask

  // Saturation after the exponent shift at DC and at k = 192, then a deramp
  // rate with bit 1 set on parameter set 1 and the clamp on both sides of I
  // and Q. Sets alternate from set 0 at every START after reset, so the
  // deramp_rate case must follow an odd number of strips. STRIP_DONE of each
  // case is cleared before the next one starts.
  task automatic test_fullscale();
    int started;

    run_plain("fullscale");
    started = strip_count;

    load_case("deramp_rate");
    if (strip_count != 1 || strip_parameter[0][3][1] !== 1'b1)
      fail("case deramp_rate must hold one strip with bit 1 of DERAMP_RATE set");
    if (started % 2 != 1)
      fail($sformatf("case deramp_rate follows %0d strips and would run on parameter set 0", started));
    write_register(STATUS, STRIP_DONE, 4'b0010);
    input_enable = 1'b1;
    fork
      start_strips(0, strip_count - 1);
    join_none
    finish_case(case_flags());

    write_register(STATUS, STRIP_DONE, 4'b0010);
    run_plain("clamp");
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    longint      release_edge;
    longint      accept_edge;
    bit          input_flowing;
    int          polls;

    load_case("workload");
    input_enable = 1'b1;
    program_strip(0);
    start_strip();
    if (strip_count > 1) begin
      program_strip(1);
      start_strip();
    end
    wait_output(40, output_limit());
    input_flowing = input_index < input_total;
    note($sformatf("core reset at output beat %0d, input beat %0d", output_index, input_index));
    if (!input_flowing)
      fail("input already complete at the core reset");

    // assertion
    @(negedge core_clk);
    core_rst_n      = 1'b0;
    input_enable    = 1'b0;
    stream_rules_on = 1'b0;
    repeat (3) @(posedge core_clk);
    stream_blocked = 1'b1;
    repeat (2) @(posedge cfg_clk);
    axil_blocked = 1'b1;

    // access during reset, and access in the first cycle after it
    fork
      axil_write(IRQ_ENABLE, FLAGS, 4'hF, write_response);
      begin
        repeat (24) @(posedge core_clk);
        wait_cfg_edge_fall();
        core_rst_n   = 1'b1;
        axil_blocked = 1'b0;
        release_edge = next_edge;
        axil_read(TILES, data, read_response);
      end
    join
    // The synchronizer holds the reset for two more edges of its own clock
    // after the release, and the slave must not accept before then.
    accept_edge = (write_address_edge < write_data_edge) ? write_address_edge : write_data_edge;
    note($sformatf("write issued in core reset accepted %0d core_clk edges after the release",
                   accept_edge - release_edge));
    if (accept_edge < release_edge + 2)
      fail($sformatf("write accepted at edge %0d, before the core reset synchronizer released at %0d",
                     accept_edge, release_edge + 2));
    if (write_response !== OKAY)
      fail($sformatf("write issued in core reset answered %s", response_name(write_response)));
    shadow[IRQ_ENABLE[5:2]] = FLAGS;
    if (read_response !== OKAY || data !== shadow[TILES[5:2]])
      fail($sformatf("read in the first cycle after core reset: %08h %s, expected %08h OKAY",
                     data, response_name(read_response), shadow[TILES[5:2]]));

    // registers kept, core emptied
    expect_pending_set();
    read_status(status);
    if (status != 0)
      fail($sformatf("STATUS %08h after core reset, expected 0", status));
    repeat (4) @(posedge cfg_clk);
    if (s_axil_irq !== 1'b0)
      fail("s_axil_irq high after core reset cleared the flags");
    repeat (200) @(posedge core_clk);
    write_register(IRQ_ENABLE, 32'h0);
    restart_after_core_reset();

    // An odd bin near the end is held late in its window, so the reader
    // still has samples of it to issue when the next bin completes in the
    // other half.
    hold_and_reset(output_total / 128 - 3, 100, 296);
    restart_after_core_reset();

    // The next-to-last bin is held until the last one is complete. With no
    // bin after it, nothing overruns the held one.
    hold_and_reset(output_total / 128 - 2, 32, 320);
    restart_after_core_reset();
    finish_case(case_flags());

    // Two strips of one tile leave STRIP_DONE and DONE_LOST set and enabled.
    // A third is held in its second bin until it overruns, and the core is
    // reset while it is still held.
    load_case("short_strips");
    arrange_strips('{0, 1, 0});
    write_register(IRQ_ENABLE, STRIP_DONE | DONE_LOST);
    start_strips(0, 1);
    wait_output(strip_output_end[1], output_limit());
    repeat (64) @(posedge core_clk);
    read_status(status);
    if ((status & FLAGS) != (STRIP_DONE | DONE_LOST))
      fail($sformatf("STATUS %08h after two strips, expected STRIP_DONE and DONE_LOST", status));
    expect_irq_level(1'b1, "with STRIP_DONE and DONE_LOST set and enabled");
    program_strip(2);
    start_strip();
    wait_output(strip_output_end[1] + 168, output_limit());
    output_hold = 1'b1;
    polls = 0;
    read_status(status);
    while ((status & OVERRUN) == 0 && polls < 40) begin
      repeat (64) @(posedge core_clk);
      read_status(status);
      polls = polls + 1;
    end
    if ((status & (BUSY | FLAGS)) != (BUSY | STRIP_DONE | OVERRUN | DONE_LOST))
      fail($sformatf("STATUS %08h in the held strip, expected BUSY, STRIP_DONE, OVERRUN and DONE_LOST", status));
    note($sformatf("core reset at output beat %0d, %0d cycles into the hold", output_index, 64 * polls));

    @(negedge core_clk);
    core_rst_n      = 1'b0;
    input_enable    = 1'b0;
    stream_rules_on = 1'b0;
    repeat (3) @(posedge core_clk);
    stream_blocked = 1'b1;
    repeat (2) @(posedge cfg_clk);
    axil_blocked = 1'b1;
    repeat (24) @(posedge core_clk);
    wait_cfg_edge_fall();
    core_rst_n   = 1'b1;
    axil_blocked = 1'b0;
    output_hold  = 1'b0;

    read_status(status);
    if (status != 0)
      fail($sformatf("STATUS %08h after the core reset in the held strip, expected 0", status));
    expect_pending_set();
    expect_irq_level(1'b0, "after the core reset cleared the flags");
    restart_after_core_reset();
    finish_case(STRIP_DONE | DONE_LOST);
    expect_irq_level(1'b1, "with STRIP_DONE and DONE_LOST set and enabled");

    test_mode_reset();
  endtask

  // A core reset pulse in test mode at the shift rate, between two clock
  // edges, while bin 1 of a one-tile strip is held late in its window and
  // bin 2 waits complete in the other reorder half. Nothing may come out
  // after it, STATUS must read 0 with IRQ_ENABLE and the pending set kept,
  // and the strip started again must match from its first beat.
  task automatic test_mode_reset();
    logic [31:0] status;
    longint      edge_before;
    longint      deadline;
    realtime     pulse_start;

    load_case("short_strips");
    arrange_strips('{0});
    start_strips(0, 0);
    wait_output(128 + 100, output_limit());
    output_hold = 1'b1;
    while (next_edge < bin_first_edge[1] + 280)
      @(posedge core_clk);
    read_status(status);
    if ((status & (BUSY | OVERRUN)) != BUSY)
      fail($sformatf("STATUS %08h before the test-mode reset, expected BUSY without OVERRUN", status));
    while (next_edge < bin_first_edge[1] + 296)
      @(posedge core_clk);

    // test mode at the shift rate
    @(negedge core_clk);
    input_enable    = 1'b0;
    stream_rules_on = 1'b0;
    shift_clocks    = 1'b1;
    test_mode       = 1'b1;
    repeat (2) @(negedge core_clk);

    // Pulse inside one low phase of both clocks
    edge_before = next_edge;
    #(SHIFT_PERIOD_NS / 10.0);
    pulse_start = $realtime;
    core_rst_n  = 1'b0;
    #(SHIFT_PERIOD_NS / 5.0);
    core_rst_n  = 1'b1;
    note($sformatf("core reset pulse of %0.1f ns in test mode at output beat %0d, %0d cycles after bin 1 began",
                   $realtime - pulse_start, output_index, edge_before - bin_first_edge[1]));
    if (next_edge != edge_before || core_clk !== 1'b0 || cfg_clk !== 1'b0)
      fail("a clock edge fell inside the test-mode reset pulse");

    // back to the functional mode
    repeat (2) @(negedge core_clk);
    test_mode    = 1'b0;
    @(negedge core_clk);
    shift_clocks = 1'b0;

    deadline = next_edge + 300;
    while (next_edge < deadline) begin
      @(posedge core_clk);
      if (m_axis_tvalid !== 1'b0 || s_axis_tready !== 1'b0) begin
        fail($sformatf("m_axis_tvalid %b and s_axis_tready %b after the test-mode reset with no strip held",
                       m_axis_tvalid, s_axis_tready));
        break;
      end
    end
    read_status(status);
    if (status != 0)
      fail($sformatf("STATUS %08h after the test-mode reset, expected 0", status));
    expect_pending_set();
    expect_irq_level(1'b0, "after the test-mode reset cleared the flags");

    output_hold = 1'b0;
    restart_after_core_reset();
    finish_case(STRIP_DONE);
    expect_irq_level(1'b1, "with STRIP_DONE set and enabled");
  endtask

  // Output held from a beat of a bin, then core reset the given number of
  // cycles after the bin began, before the bin two slots on can overrun it.
  task automatic hold_and_reset(input int bin, input int beats, input int cycles);
    logic [31:0] status;

    wait_output(bin * 128 + beats, output_limit());
    output_hold = 1'b1;
    while (next_edge < bin_first_edge[bin] + cycles - 16)
      @(posedge core_clk);
    read_status(status);
    if ((status & (BUSY | OVERRUN)) != BUSY)
      fail($sformatf("STATUS %08h before the core reset in bin %0d, expected BUSY without OVERRUN", status, bin));
    while (next_edge < bin_first_edge[bin] + cycles)
      @(posedge core_clk);
    note($sformatf("core reset at output beat %0d, %0d cycles after bin %0d began",
                   output_index, next_edge - bin_first_edge[bin], bin));

    @(negedge core_clk);
    core_rst_n      = 1'b0;
    input_enable    = 1'b0;
    stream_rules_on = 1'b0;
    repeat (3) @(posedge core_clk);
    stream_blocked = 1'b1;
    repeat (2) @(posedge cfg_clk);
    axil_blocked = 1'b1;
    repeat (24) @(posedge core_clk);
    wait_cfg_edge_fall();
    core_rst_n   = 1'b1;
    axil_blocked = 1'b0;
    output_hold  = 1'b0;

    read_status(status);
    if (status != 0)
      fail($sformatf("STATUS %08h after the core reset in bin %0d, expected 0", status, bin));
    repeat (200) @(posedge core_clk);
  endtask

  // stream state cleared and the case started from its first beat
  task automatic restart_after_core_reset();
    @(posedge core_clk);
    reset_stream_state();
    stream_blocked  = 1'b0;
    stream_rules_on = 1'b1;
    input_enable    = 1'b1;
    fork
      start_strips(0, strip_count - 1);
    join_none
  endtask

  // cfg reset alone in mid-traffic
  task automatic test_cfg_reset();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    longint      release_edge;
    longint      accept_edge;
    int          held;

    // Input at a quarter beat per cycle, still ahead of the consumed rate,
    // keeps it flowing when the reset comes.
    load_case("strips");
    input_gap_percent = 75;
    input_enable      = 1'b1;
    held = (strip_count > 1) ? 2 : 1;
    start_strips(0, held - 1);
    wait_output(40, output_limit());
    note($sformatf("cfg reset at output beat %0d, input beat %0d", output_index, input_index));
    if (input_index >= input_total)
      fail("input already complete at the cfg reset");

    // assertion
    @(negedge core_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    axil_blocked = 1'b1;
    irq_blocked  = 1'b1;

    fork
      axil_write(IRQ_ENABLE, STRIP_DONE, 4'hF, write_response);
      begin
        repeat (12) @(posedge cfg_clk);
        wait_cfg_edge_fall();
        cfg_rst_n    = 1'b1;
        axil_blocked = 1'b0;
        irq_blocked  = 1'b0;
        release_edge = next_edge;
        axil_read(TILES, data, read_response);
      end
    join
    accept_edge = (write_address_edge < write_data_edge) ? write_address_edge : write_data_edge;
    note($sformatf("write issued in cfg reset accepted %0d core_clk edges after the release",
                   accept_edge - release_edge));
    if (accept_edge < release_edge + 4)
      fail($sformatf("write accepted at edge %0d, before the cfg reset synchronizer released at %0d",
                     accept_edge, release_edge + 4));
    if (write_response !== OKAY)
      fail($sformatf("write issued in cfg reset answered %s", response_name(write_response)));
    if (read_response !== OKAY || data !== 32'h1)
      fail($sformatf("TILES read in the first cycle after cfg reset: %08h %s, expected 00000001 OKAY",
                     data, response_name(read_response)));

    // reset values, core still busy
    reset_shadow();
    shadow[IRQ_ENABLE[5:2]] = STRIP_DONE;
    expect_register(CTRL, 32'h0);
    expect_pending_set();
    read_status(status);
    if ((status & BUSY) == 0 && output_index < output_total)
      fail($sformatf("STATUS %08h: core dropped its strips at cfg reset", status));

    if (strip_count > held)
      fork
        start_strips(held, strip_count - 1);
      join_none
    finish_case(case_flags());
    repeat (4) @(posedge cfg_clk);
    if (s_axil_irq !== 1'b1)
      fail("s_axil_irq low with STRIP_DONE set and enabled");

    // Flags kept over a second cfg reset in mid-strip, with DONE_LOST
    // enabled before it.
    write_register(IRQ_ENABLE, DONE_LOST);
    expect_irq_level(1'b1, "with DONE_LOST set and enabled");
    load_case("short_strips");
    arrange_strips('{0});
    start_strips(0, 0);
    wait_output(40, output_limit());
    read_status(status);
    if ((status & (BUSY | FLAGS)) != (BUSY | STRIP_DONE | DONE_LOST))
      fail($sformatf("STATUS %08h before the second cfg reset, expected BUSY, STRIP_DONE and DONE_LOST", status));
    note($sformatf("second cfg reset at output beat %0d", output_index));

    @(negedge core_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    axil_blocked = 1'b1;
    irq_blocked  = 1'b1;
    repeat (12) @(posedge cfg_clk);
    wait_cfg_edge_fall();
    cfg_rst_n    = 1'b1;
    axil_blocked = 1'b0;
    irq_blocked  = 1'b0;

    reset_shadow();
    expect_pending_set();
    read_status(status);
    if ((status & (BUSY | FLAGS)) != (BUSY | STRIP_DONE | DONE_LOST))
      fail($sformatf("STATUS %08h after the second cfg reset, expected BUSY, STRIP_DONE and DONE_LOST", status));
    expect_irq_level(1'b0, "after the cfg reset cleared IRQ_ENABLE");
    finish_case(STRIP_DONE | DONE_LOST);
    expect_irq_level(1'b0, "with every enable 0");

    test_mode_cfg_reset();
  endtask

  // A cfg reset pulse in test mode at the shift rate, in the low phase right
  // after the core edge that copies a START's pending set. The core keeps the
  // strip and the set that it copied, and the cfg registers read their reset
  // values. The START is driven on the ports, because its write response is
  // still pending when the pulse clears the slave.
  task automatic test_mode_cfg_reset();
    logic [31:0] status;
    longint      write_edge;
    longint      edge_before;
    realtime     pulse_start;

    input_enable      = 1'b0;
    input_gap_percent = 0;
    load_case("short_strips");
    arrange_strips('{0});
    write_register(STATUS, FLAGS);
    write_register(IRQ_ENABLE, FLAGS);
    program_strip(0);

    // START on a cfg edge
    while (write_busy)
      @(negedge core_clk);
    write_busy = 1'b1;
    wait_cfg_edge_fall();
    s_axil_awaddr  <= CTRL;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata   <= 32'h1;
    s_axil_wstrb   <= 4'b0001;
    s_axil_wvalid  <= 1'b1;
    s_axil_bready  <= 1'b0;
    @(posedge cfg_clk);
    if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1)
      fail("START address and data not accepted together on an idle slave");
    write_edge = next_edge;

    // Shift rate from the falling edge after the copy edge
    @(posedge core_clk);
    if (next_edge != write_edge + 1)
      fail($sformatf("copy edge %0d, expected %0d", next_edge, write_edge + 1));
    shift_clocks = 1'b1;
    @(negedge core_clk);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    test_mode      = 1'b1;

    // Pulse inside the first low phase of both clocks
    edge_before = next_edge;
    #(SHIFT_PERIOD_NS / 10.0);
    pulse_start = $realtime;
    cfg_rst_n   = 1'b0;
    #(SHIFT_PERIOD_NS / 5.0);
    cfg_rst_n   = 1'b1;
    note($sformatf("cfg reset pulse of %0.1f ns in test mode after the copy edge %0d of a START",
                   $realtime - pulse_start, write_edge + 1));
    if (next_edge != edge_before || core_clk !== 1'b0 || cfg_clk !== 1'b0)
      fail("a clock edge fell inside the test-mode cfg reset pulse");

    // back to the functional mode
    repeat (2) @(negedge core_clk);
    test_mode    = 1'b0;
    @(negedge core_clk);
    shift_clocks = 1'b0;
    write_busy   = 1'b0;

    if (s_axil_bvalid !== 1'b0)
      fail("write response still pending after the test-mode cfg reset");
    reset_shadow();
    expect_pending_set();
    expect_irq_level(1'b0, "after the test-mode cfg reset cleared IRQ_ENABLE");
    read_status(status);
    if ((status & BUSY) == 0)
      fail($sformatf("STATUS %08h after the test-mode cfg reset: the strip copied before it is not held", status));
    input_enable = 1'b1;
    finish_case(case_flags());
  endtask

  // irq against STATUS and IRQ_ENABLE. A flag that rises during the check
  // makes it start again.
  task automatic expect_irq();
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] enable;
    logic        irq;
    for (int attempt = 0; attempt < 4; attempt++) begin
      read_status(status_before);
      repeat (4) @(posedge cfg_clk);
      irq = s_axil_irq;
      read_status(status_after);
      if ((status_before & FLAGS) == (status_after & FLAGS))
        break;
    end
    enable = shadow[IRQ_ENABLE[5:2]];
    if (irq !== |(status_after & enable & FLAGS))
      fail($sformatf("s_axil_irq %b with STATUS %08h and IRQ_ENABLE %08h", irq, status_after, enable));
  endtask

  // flag seen once, interrupt, clear with byte strobes, no second rise
  task automatic exercise_flag(input logic [31:0] flag, input string name);
    logic [31:0] status;
    int          polls;

    polls = 0;
    read_status(status);
    while ((status & flag) == 0 && polls < 200) begin
      read_status(status);
      polls = polls + 1;
    end
    if ((status & flag) == 0) begin
      fail($sformatf("%s never set", name));
      return;
    end
    expect_irq();
    write_register(IRQ_ENABLE, 32'h0);
    expect_irq();
    write_register(IRQ_ENABLE, FLAGS);
    expect_irq();

    // strobe without the flag byte, then a zero in the flag bit
    write_register(STATUS, flag, 4'b1101);
    read_status(status);
    if ((status & flag) == 0)
      fail($sformatf("%s cleared by a write without its byte strobe", name));
    write_register(STATUS, 32'h0);
    read_status(status);
    if ((status & flag) == 0)
      fail($sformatf("%s cleared by writing 0 to it", name));

    write_register(STATUS, flag, 4'b0010);
    read_status(status);
    if ((status & flag) != 0)
      fail($sformatf("%s still set after write 1 to clear", name));
    expect_irq();
    repeat (8) begin
      read_status(status);
      if ((status & flag) != 0)
        fail($sformatf("%s raised a second time", name));
    end
  endtask

  // events on both core_clk phases against cfg_clk
  task automatic test_events();
    logic [31:0] status;
    int          event_number;
    int          phases_tlast [2];
    int          phases_done  [2];
    int          first_beat;
    int          pulses;
    int          early;
    int          late;

    load_case("tlast");
    if (strip_count < 2 || tlast_events < 2)
      fail($sformatf("case tlast has %0d strips and %0d TLAST events, two of each needed",
                     strip_count, tlast_events));

    // one strip ends early and one late
    early = 0;
    late  = 0;
    for (int s = 0; s < strip_count; s++) begin
      first_beat = (s == 0) ? 0 : strip_input_end[s - 1];
      pulses     = 64 + 128 * int'(strip_parameter[s][0]);
      if (strip_input_end[s] - first_beat < pulses)
        early++;
      if (strip_input_end[s] - first_beat > pulses)
        late++;
    end
    if (early == 0 || late == 0)
      fail($sformatf("case tlast has %0d early and %0d late TLAST events, one of each needed", early, late));

    phases_tlast = '{0, 0};
    phases_done  = '{0, 0};
    event_number = 0;
    write_register(IRQ_ENABLE, FLAGS);

    for (int s = 0; s < strip_count; s++) begin
      program_strip(s);
      start_strip();
      read_status(status);
      if ((status & BUSY) == 0)
        fail($sformatf("STATUS %08h without BUSY after start", status));

      @(posedge core_clk);
      input_limit        = strip_input_end[s];
      input_align_beat   = strip_event_beat[s];
      input_align_phase  = event_number % 2;
      input_align_seen   = -1;
      output_align_beat  = strip_output_end[s] - 1;
      output_align_phase = s % 2;
      output_align_seen  = -1;
      input_enable       = 1'b1;

      // TLAST_ERROR
      if (strip_event_beat[s] >= 0) begin
        while (input_align_seen < 0 && input_index <= strip_event_beat[s])
          @(posedge core_clk);
        if (input_align_seen != input_align_phase)
          fail($sformatf("TLAST event beat taken on phase %0d, wanted %0d", input_align_seen, input_align_phase));
        else
          phases_tlast[input_align_seen]++;
        note($sformatf("strip %0d: TLAST event on core phase %0d", s, input_align_seen));
        exercise_flag(TLAST_ERROR, "TLAST_ERROR");
        event_number++;
      end
      while (input_index < strip_input_end[s])
        @(posedge core_clk);
      repeat (64) @(posedge core_clk);
      read_status(status);
      if ((status & TLAST_ERROR) != 0)
        fail($sformatf("TLAST_ERROR set again by strip %0d after its clear", s));

      // STRIP_DONE
      wait_output(strip_output_end[s], output_limit());
      if (output_align_seen != output_align_phase)
        fail($sformatf("last beat of strip %0d taken on phase %0d, wanted %0d", s, output_align_seen, output_align_phase));
      else
        phases_done[output_align_seen]++;
      note($sformatf("strip %0d: last beat on core phase %0d", s, output_align_seen));
      exercise_flag(STRIP_DONE, "STRIP_DONE");
    end

    if (phases_tlast[0] == 0 || phases_tlast[1] == 0 || phases_done[0] == 0 || phases_done[1] == 0)
      fail("events not raised on both core phases");
    finish_case(32'h0);

    // both strips again, back to back with input always offered
    load_case("tlast");
    input_enable = 1'b1;
    fork
      start_strips(0, strip_count - 1);
    join_none
    finish_case(STRIP_DONE | TLAST_ERROR | DONE_LOST);
    exercise_flag(DONE_LOST, "DONE_LOST");
  endtask

  // every register, byte strobes, errors and collisions
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] expected;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [7:0]  address;
    logic [7:0]  other;
    logic [7:0]  unmapped [7];
    logic [7:0]  writable [PARAMETERS + 1];
    longint      write_edge;

    unmapped = '{8'h3C, 8'h40, 8'h44, 8'h80, 8'hC4, 8'hF8, 8'hFC};
    writable[0] = IRQ_ENABLE;
    for (int k = 0; k < PARAMETERS; k++)
      writable[k + 1] = PARAMETER_ADDRESS[k];

    // reset values
    expect_register(CTRL, 32'h0);
    expect_register(STATUS, 32'h0);
    expect_pending_set();

    // byte strobes
    foreach (writable[r]) begin
      address = writable[r];
      write_register(address, 32'h0);
      expected = 32'h0;
      for (int lane = 0; lane < 4; lane++) begin
        write_register(address, 32'hFFFF_FFFF, 4'(1 << lane));
        expected = expected | (32'hFF << (8 * lane));
        expect_register(address, expected & stored_bits(address));
      end
      pattern = 32'hA5C3_9617 ^ {4{address}};
      write_register(address, pattern);
      expected = pattern & stored_bits(address);
      expect_register(address, expected);
      for (int lane = 0; lane < 4; lane++) begin
        write_register(address, ~pattern, 4'(1 << lane));
        expected = (expected & ~(32'hFF << (8 * lane))) | (~pattern & (32'hFF << (8 * lane)));
        expect_register(address, expected & stored_bits(address));
      end
    end

    // START without its byte strobe, STATUS bits that do not write
    write_register(TILES, 32'h1);
    write_register(CTRL, 32'hFFFF_FFFF, 4'b1110);
    write_register(STATUS, 32'hFFFF_FFFF);
    repeat (32) @(posedge core_clk);
    expect_register(STATUS, 32'h0);
    expect_register(CTRL, 32'h0);
    if (s_axis_tready !== 1'b0)
      fail("s_axis_tready high with no strip started");

    // START with TILES = 0
    write_register(TILES, 32'h0);
    start_strip(SLVERR);
    repeat (32) @(posedge core_clk);
    expect_register(STATUS, 32'h0);
    if (s_axis_tready !== 1'b0)
      fail("s_axis_tready high after a refused start");

    // unmapped addresses
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data, SLVERR);
      if (data !== 32'h0)
        fail($sformatf("unmapped 0x%02h reads %08h", unmapped[i], data));
      write_register(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    expect_pending_set();

    // address bits 1 and 0
    write_register(DERAMP_FREQ | 8'h3, 32'h1357_9BDF);
    expect_register(DERAMP_FREQ | 8'h2, 32'h1357_9BDF);

    // address before data, then data before address, each read in the gap
    fork
      axil_write(RERAMP_FREQ, 32'h0BAD_F00D, 4'hF, write_response, 0, 6);
      begin
        repeat (3) @(posedge cfg_clk);
        expect_register(RERAMP_FREQ, shadow[RERAMP_FREQ[5:2]]);
      end
    join
    if (write_response !== OKAY)
      fail("address-first write not answered OKAY");
    shadow[RERAMP_FREQ[5:2]] = 32'h0BAD_F00D;
    expect_register(RERAMP_FREQ, 32'h0BAD_F00D);
    fork
      axil_write(RERAMP_RATE, 32'hFACE_0FF5, 4'hF, write_response, 6, 0);
      begin
        repeat (3) @(posedge cfg_clk);
        expect_register(RERAMP_RATE, shadow[RERAMP_RATE[5:2]]);
      end
    join
    if (write_response !== OKAY)
      fail("data-first write not answered OKAY");
    shadow[RERAMP_RATE[5:2]] = 32'hFACE_0FF5;
    expect_register(RERAMP_RATE, 32'hFACE_0FF5);

    // write and read of one register on one edge
    write_register(TILES, 32'h5);
    @(negedge core_clk);
    fork
      axil_write(TILES, 32'h9, 4'hF, write_response);
      axil_read(TILES, data, read_response);
    join
    write_edge = (write_address_edge > write_data_edge) ? write_address_edge : write_data_edge;
    if (write_edge != read_address_edge)
      fail($sformatf("write at edge %0d and read at %0d were not on one edge", write_edge, read_address_edge));
    if (data !== 32'h5 || read_response !== OKAY)
      fail($sformatf("read on the write edge returned %08h %s, expected old value 00000005",
                     data, response_name(read_response)));
    shadow[TILES[5:2]] = 32'h9;
    expect_register(TILES, 32'h9);

    // While one channel waits, the other still shows the previous write's
    // address or data, and only the addressed register may change.
    foreach (writable[r]) begin
      address = writable[r];
      other   = writable[(r + 1) % $size(writable)];
      write_register(address, 32'h6C93_A55A ^ {4{address}});
      write_register(other, ~shadow[address[5:2]], 4'hF, OKAY, 3, 0);
      write_register(address, ~shadow[other[5:2]], 4'b0001, OKAY, 0, 3);
      expect_pending_set();
    end

    // case programmed with every address behind its data
    load_case("small");
    input_enable = 1'b1;
    program_strip(0, 3);
    expect_pending_set();
    start_strip();
    finish_case(case_flags());
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    logic [31:0] seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("cases=%s", cases_dir))
      $display("vectors from %s", cases_dir);
    if ($value$plusargs("seed=%d", seed) && seed != 0) begin
      input_random  = seed;
      output_random = ~seed;
    end
    power_on_reset();

    case (test_name)
      "workload":          test_workload();
      "ready_after_valid": test_ready_after_valid();
      "overrun":           test_overrun();
      "long_stalls":       test_long_stalls();
      "strips":            test_strips();
      "short_strips":      test_short_strips();
      "slow_input":        test_slow_input();
      "fullscale":         test_fullscale();
      "core_reset":        test_core_reset();
      "cfg_reset":         test_cfg_reset();
      "events":            test_events();
      "registers":         test_registers();
      default:             fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
