// ----------------------------------------------------------------------------
// tb_back.sv
// Unit bench of the output side
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_back;

  localparam int MAX_SLOTS = 64;
  localparam int MAX_BINS  = 64;
  localparam int SAMPLES   = 128;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.76 clk = !clk;

  logic [7:0]         fft_count = '0;
  logic signed [20:0] fft_re = '0;
  logic signed [20:0] fft_im = '0;
  logic [5:0]         fft_tag = '0;
  logic [2:0]         frame_exponent = '0;
  logic [1:0][31:0]   set_reramp_phase;
  logic [1:0][31:0]   set_reramp_phase_step;
  logic [1:0][31:0]   set_reramp_freq;
  logic [1:0][31:0]   set_reramp_freq_step;
  logic [1:0][31:0]   set_reramp_rate;
  logic [1:0][31:0]   set_reramp_rate_step;
  logic [1:0][31:0]   set_reramp_bin_phase;
  logic [1:0][31:0]   set_reramp_bin_phase_step;
  logic               out_done;
  logic               overrun;
  logic [31:0]        m_axis_tdata;
  logic [3:0]         m_axis_tuser;
  logic               m_axis_tvalid;
  logic               m_axis_tlast;
  logic               m_axis_tready = 1'b0;

  az_back #(.PHASOR_W(10)) dut (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (1'b0),
    .fft_count                 (fft_count),
    .fft_re                    (fft_re),
    .fft_im                    (fft_im),
    .fft_tag                   (fft_tag),
    .frame_exponent            (frame_exponent),
    .set_reramp_phase          (set_reramp_phase),
    .set_reramp_phase_step     (set_reramp_phase_step),
    .set_reramp_freq           (set_reramp_freq),
    .set_reramp_freq_step      (set_reramp_freq_step),
    .set_reramp_rate           (set_reramp_rate),
    .set_reramp_rate_step      (set_reramp_rate_step),
    .set_reramp_bin_phase      (set_reramp_bin_phase),
    .set_reramp_bin_phase_step (set_reramp_bin_phase_step),
    .out_done                  (out_done),
    .overrun                   (overrun),
    .m_axis_tdata              (m_axis_tdata),
    .m_axis_tuser              (m_axis_tuser),
    .m_axis_tvalid             (m_axis_tvalid),
    .m_axis_tlast              (m_axis_tlast),
    .m_axis_tready             (m_axis_tready)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [43:0] frames [MAX_SLOTS*257];
  logic [35:0] expected   [MAX_BINS*SAMPLES];
  logic [31:0] params [16];
  logic [31:0] counts [2];
  string       test;
  string       folder;
  int          slot_count;
  int          bin_count;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "order";
    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    if (!$value$plusargs("phase=%d", limit_phase)) limit_phase = 0;
    if (!$value$plusargs("low=%d", limit_low)) limit_low = 128;
    $readmemh({folder, "/back_frames.hex"}, frames);
    $readmemh({folder, "/back_bins.hex"}, expected);
    $readmemh({folder, "/back_params.hex"}, params);
    $readmemh({folder, "/back_counts.hex"}, counts);
    slot_count = counts[0];
    bin_count  = counts[1];
    for (int parity = 0; parity < 2; parity++) begin
      set_reramp_phase[parity]      = params[0 + parity];
      set_reramp_phase_step[parity] = params[2 + parity];
      set_reramp_freq[parity]       = params[4 + parity];
      set_reramp_freq_step[parity]  = params[6 + parity];
      set_reramp_rate[parity]       = params[8 + parity];
      set_reramp_rate_step[parity]  = params[10 + parity];
      set_reramp_bin_phase[parity]      = params[12 + parity];
      set_reramp_bin_phase_step[parity] = params[14 + parity];
    end
  end

  // ==========================================================================
  // FFT output driver
  // ==========================================================================

  // The exponent input carries noise away from count 0, where it is sampled.
  bit frames_done = 0;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int slot = 0; slot < slot_count; slot++) begin
      for (int p = 0; p < 256; p++) begin
        @(negedge clk);
        fft_count      = 8'(p);
        fft_tag        = frames[slot*257][8:3];
        frame_exponent = (p == 0) ? frames[slot*257][2:0] : 3'($urandom);
        fft_re         = frames[slot*257 + 1 + p][41:21];
        fft_im         = frames[slot*257 + 1 + p][20:0];
      end
    end
    frames_done = 1;
    forever begin
      @(negedge clk);
      fft_count = fft_count + 8'd1;
      fft_tag   = '0;
    end
  end

  // ==========================================================================
  // Output ready patterns
  // ==========================================================================

  int errors = 0;
  int packets = 0;
  int beat_in_packet = 0;
  int closes = 0;
  int overruns = 0;
  int strip_ends = 0;
  int done_pulses = 0;
  bit valid_during_stall = 0;
  bit done_expected = 0;
  int largest_gap = 0;
  int last_beat_cycle = 0;
  int first_beat_cycle = 0;
  int cycle = 0;
  int limit_phase = 0;
  int limit_low = 128;
  int stall_start = -1;
  int stall_length = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    case (test)
      "overrun": begin
        stall_length = 400;
      end
      "longstall": begin
        stall_length = 900;
      end
      default: ;
    endcase
  end

  // The long stalls start when the third bin begins to leave.
  always @(negedge clk) begin
    if (test == "limit") begin
      // 128 cycles low in every 256, the most that a bin window allows
      m_axis_tready <= ((cycle + limit_phase) % 256) >= limit_low;
    end else if (test == "stall") begin
      m_axis_tready <= ($urandom_range(0, 9) < 7) && !(cycle >= 2000 && cycle < 2100);
    end else if (stall_length > 0) begin
      if (stall_start < 0 && packets == 2 && m_axis_tvalid) begin
        stall_start = cycle;
      end
      m_axis_tready <= !(stall_start >= 0 && cycle < stall_start + stall_length);
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================


  logic        held_valid = 0;
  logic [31:0] held_data;
  logic [3:0]  held_user;
  logic        held_last;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, text);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (overrun) overruns++;

      if (out_done) begin
        done_pulses++;
        if (!done_expected) fail("out_done without a strip end");
      end
      done_expected = 0;

      // Data hold while not ready
      if (held_valid) begin
        if (!m_axis_tvalid) fail("tvalid fell before the transfer");
        else if (m_axis_tdata != held_data || m_axis_tuser != held_user || m_axis_tlast != held_last)
          fail("beat changed before the transfer");
      end
      held_valid = m_axis_tvalid & !m_axis_tready;
      held_data  = m_axis_tdata;
      held_user  = m_axis_tuser;
      held_last  = m_axis_tlast;

      if (m_axis_tvalid && !m_axis_tready && stall_start >= 0) valid_during_stall = 1;

      if (m_axis_tvalid && m_axis_tready) begin
        check_beat();
      end
    end
  end

  task automatic check_beat();
    logic [35:0] want;
    if (packets >= bin_count) begin
      fail($sformatf("beat after the last bin: %h", m_axis_tdata));
      return;
    end
    want = expected[packets*SAMPLES + beat_in_packet];
    if (beat_in_packet > 0 && cycle - last_beat_cycle > largest_gap) largest_gap = cycle - last_beat_cycle;
    if (beat_in_packet == 0) begin
      // Bins of back-to-back slots leave exactly one slot apart.
      if (test == "order" && packets > 0 && (cycle - first_beat_cycle) % 256 != 0)
        fail($sformatf("bin %0d starts %0d cycles after the previous one", packets, cycle - first_beat_cycle));
      first_beat_cycle = cycle;
    end
    last_beat_cycle = cycle;
    if (m_axis_tuser[3]) begin
      // Closing beat after an overrun
      $display("bin %0d closed after %0d samples", packets, beat_in_packet);
      if (m_axis_tdata != 0 || m_axis_tuser[2:0] != want[34:32] || !m_axis_tlast)
        fail($sformatf("bad closing beat of bin %0d: data %h user %h last %b",
                       packets, m_axis_tdata, m_axis_tuser, m_axis_tlast));
      closes++;
      end_packet(want[35]);
    end else begin
      if (m_axis_tdata != want[31:0] || m_axis_tuser[2:0] != want[34:32])
        fail($sformatf("bin %0d sample %0d: got %h/%h, expected %h/%h", packets, beat_in_packet,
                       m_axis_tdata, m_axis_tuser, want[31:0], want[34:32]));
      if (m_axis_tlast != (beat_in_packet == SAMPLES - 1))
        fail($sformatf("bin %0d sample %0d: tlast %b", packets, beat_in_packet, m_axis_tlast));
      if (beat_in_packet == SAMPLES - 1) end_packet(want[35]);
      else beat_in_packet++;
    end
  endtask

  task automatic end_packet(bit strip_end);
    if (strip_end) begin
      strip_ends++;
      done_expected = 1;
    end
    packets++;
    beat_in_packet = 0;
  endtask

  // ==========================================================================
  // End of test
  // ==========================================================================

  initial begin
    wait (frames_done);
    repeat (3000) @(posedge clk);
    if (packets != bin_count) fail($sformatf("%0d of %0d bins seen", packets, bin_count));
    if (overruns != closes) fail($sformatf("%0d overrun pulses for %0d closing beats", overruns, closes));
    if (done_pulses != strip_ends) fail($sformatf("%0d out_done pulses for %0d strip ends", done_pulses, strip_ends));
    if (test == "order" && largest_gap != 1) fail($sformatf("gap of %0d cycles inside a bin", largest_gap));
    if (test == "order" || test == "stall" || test == "limit") begin
      if (closes != 0) fail($sformatf("%0d unexpected overruns", closes));
    end else begin
      if (closes == 0) fail("no overrun");
      if (!valid_during_stall) fail("tvalid waited for tready");
    end
    $display("test %s: %0d bins, %0d closing beats, %0d strip ends", test, packets, closes, strip_ends);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
