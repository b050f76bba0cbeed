// ----------------------------------------------------------------------------
// az_front_tb.sv
// FFT-side check of az_front over three short strips
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module az_front_tb;

  localparam int PHASOR_W   = 12;
  localparam int STRIPS     = 3;
  localparam int MAX_BEATS  = 4096;
  localparam int MAX_FRAMES = 64;
  localparam int SAMPLES    = 192;
  localparam int WATCHDOG   = 40000;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #3.76 clk = ~clk;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic [95:0]        s_axis_tdata  = '0;
  logic               s_axis_tvalid = 1'b0;
  logic               s_axis_tlast  = 1'b0;
  logic               s_axis_tready;
  logic [1:0][15:0]   set_tiles;
  logic [1:0][31:0]   set_deramp_phase;
  logic [1:0][31:0]   set_deramp_freq;
  logic [1:0][31:0]   set_deramp_rate;
  logic               writer_active;
  logic               writer_parity;
  logic               writer_done;
  logic               seq_active;
  logic               seq_parity;
  logic               seq_done;
  logic               tlast_error;
  logic [7:0]         fft_count;
  logic signed [12:0] fft_re;
  logic signed [12:0] fft_im;
  logic [5:0]         fft_tag;
  logic [2:0]         frame_exponent;

  az_front #(
    .PHASOR_W(PHASOR_W)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .set_tiles       (set_tiles),
    .set_deramp_phase(set_deramp_phase),
    .set_deramp_freq (set_deramp_freq),
    .set_deramp_rate (set_deramp_rate),
    .writer_active   (writer_active),
    .writer_parity   (writer_parity),
    .writer_done     (writer_done),
    .seq_active      (seq_active),
    .seq_parity      (seq_parity),
    .seq_done        (seq_done),
    .tlast_error     (tlast_error),
    .fft_count       (fft_count),
    .fft_re          (fft_re),
    .fft_im          (fft_im),
    .fft_tag         (fft_tag),
    .frame_exponent  (frame_exponent)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [15:0]  strip_tiles [STRIPS];
  logic [31:0]  strip_phase [STRIPS];
  logic [31:0]  strip_freq  [STRIPS];
  logic [31:0]  strip_rate  [STRIPS];
  logic [95:0]  beat_data   [MAX_BEATS];
  logic         beat_last   [MAX_BEATS];
  logic [5:0]   frame_tag   [MAX_FRAMES];
  logic [2:0]   frame_exp   [MAX_FRAMES];
  logic [12:0]  frame_re    [MAX_FRAMES][SAMPLES];
  logic [12:0]  frame_im    [MAX_FRAMES][SAMPLES];
  int           beats;
  int           frames;
  string        folder;

  task automatic read_vectors();
    int file;
    int fields;

    file = $fopen({folder, "/front_strips.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open front_strips.hex");
    end
    for (int s = 0; s < STRIPS; s++) begin
      fields = $fscanf(file, "%h %h %h %h", strip_tiles[s], strip_phase[s], strip_freq[s], strip_rate[s]);
    end
    $fclose(file);

    file = $fopen({folder, "/front_beats.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open front_beats.hex");
    end
    beats = 0;
    while ($fscanf(file, "%h %h", beat_last[beats], beat_data[beats]) == 2) begin
      beats++;
    end
    $fclose(file);

    file = $fopen({folder, "/front_frames.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open front_frames.hex");
    end
    frames = 0;
    while ($fscanf(file, "%h %h", frame_tag[frames], frame_exp[frames]) == 2) begin
      for (int n = 0; n < SAMPLES; n++) begin
        fields = $fscanf(file, "%h %h", frame_re[frames][n], frame_im[frames][n]);
      end
      frames++;
    end
    $fclose(file);
  endtask

  // --------------------------------------------------------------------------
  // Strip control
  // --------------------------------------------------------------------------

  // Two parameter sets with one pointer and to-do bit a stage, as the strip
  // control keeps them.
  logic [1:0] writer_todo = '0;
  logic [1:0] seq_todo    = '0;
  logic       writer_ptr  = 1'b0;
  logic       seq_ptr     = 1'b0;
  logic       next_set    = 1'b0;

  assign writer_active = writer_todo[writer_ptr];
  assign writer_parity = writer_ptr;
  assign seq_active    = seq_todo[seq_ptr];
  assign seq_parity    = seq_ptr;

  int writer_done_count = 0;
  int seq_done_count    = 0;
  int tlast_error_count = 0;

  always @(posedge clk) begin
    if (writer_done) begin
      writer_todo[writer_ptr] <= 1'b0;
      writer_ptr              <= !writer_ptr;
      writer_done_count       <= writer_done_count + 1;
    end
    if (seq_done) begin
      seq_todo[seq_ptr] <= 1'b0;
      seq_ptr           <= !seq_ptr;
      seq_done_count    <= seq_done_count + 1;
    end
    if (tlast_error) begin
      tlast_error_count <= tlast_error_count + 1;
    end
  end

  task automatic start_strip(int s);
    @(negedge clk);
    set_tiles[next_set]        = strip_tiles[s];
    set_deramp_phase[next_set] = strip_phase[s];
    set_deramp_freq[next_set]  = strip_freq[s];
    set_deramp_rate[next_set]  = strip_rate[s];
    writer_todo[next_set]      = 1'b1;
    seq_todo[next_set]         = 1'b1;
    next_set                   = !next_set;
  endtask

  // --------------------------------------------------------------------------
  // Stream driver
  // --------------------------------------------------------------------------

  // Inputs change on the falling edge. tready is read there too, which is
  // the value the next rising edge samples.
  int  beat_index    = 0;
  bit  transfer      = 1'b0;
  int  idle_ready    = 0;
  int  valid_percent = 75;
  int  bank_full     = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (transfer) begin
        beat_index++;
      end
      if (beat_index < beats && rst_n) begin
        if (!s_axis_tvalid || transfer) begin
          s_axis_tvalid = ($urandom_range(99) < valid_percent);
        end
        s_axis_tdata = beat_data[beat_index];
        s_axis_tlast = beat_last[beat_index];
      end else begin
        s_axis_tvalid = 1'b0;
      end
      transfer = s_axis_tvalid & s_axis_tready;
      if (s_axis_tready && dut.u_input.state == 0) begin
        idle_ready++;
      end
      if (dut.u_writer.full_next && !dut.u_writer.room) begin
        bank_full++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // FFT-side monitor
  // --------------------------------------------------------------------------

  int errors        = 0;
  int frame_index   = 0;
  int empty_frames  = 0;
  int current       = -1;
  bit current_valid = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0t] %s", $time, message);
    end
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n) begin
        if (fft_count == 8'd0) begin
          current_valid = fft_tag[0];
          current       = -1;
          if (current_valid) begin
            if (frame_index >= frames) begin
              fail($sformatf("unexpected frame with tag %02x", fft_tag));
            end else begin
              current = frame_index;
              if (fft_tag !== frame_tag[current]) begin
                fail($sformatf("frame %0d: tag %02x, expected %02x", current, fft_tag, frame_tag[current]));
              end
              frame_index++;
            end
          end else begin
            empty_frames++;
          end
        end

        if (current_valid && current >= 0 && fft_count < 8'(SAMPLES)) begin
          if (fft_re !== frame_re[current][fft_count] || fft_im !== frame_im[current][fft_count]) begin
            fail($sformatf("frame %0d sample %0d: (%0d, %0d), expected (%0d, %0d)", current, fft_count,
                           fft_re, fft_im, $signed(frame_re[current][fft_count]),
                           $signed(frame_im[current][fft_count])));
          end
        end else if (fft_re !== '0 || fft_im !== '0) begin
          fail($sformatf("sample %0d of an empty slot or pad is not zero", fft_count));
        end

        if (fft_count == 8'd200) begin
          if (current_valid && current >= 0 && frame_exponent !== frame_exp[current]) begin
            fail($sformatf("frame %0d: exponent %0d, expected %0d", current, frame_exponent, frame_exp[current]));
          end else if (!current_valid && frame_exponent !== '0) begin
            fail("exponent of an empty slot is not zero");
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int cycles;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end
    void'($value$plusargs("valid_percent=%d", valid_percent));
    read_vectors();
    $display("%0d beats, %0d frames expected", beats, frames);

    set_tiles        = '0;
    set_deramp_phase = '0;
    set_deramp_freq  = '0;
    set_deramp_rate  = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    start_strip(0);
    start_strip(1);

    // The deramp reads its set until the last sample of the strip, so set 0
    // is loaded again only after that.
    cycles = 0;
    while (!(fft_count == 8'd200 && fft_tag[5] && !fft_tag[1]) && cycles < WATCHDOG) begin
      @(negedge clk);
      cycles++;
    end
    start_strip(2);

    while (frame_index < frames && cycles < WATCHDOG) begin
      @(negedge clk);
      cycles++;
    end
    repeat (600) @(negedge clk);

    if (cycles >= WATCHDOG) begin
      fail("watchdog: frames missing");
    end
    if (frame_index != frames) begin
      fail($sformatf("%0d frames seen, %0d expected", frame_index, frames));
    end
    if (beat_index != beats) begin
      fail($sformatf("%0d beats taken, %0d offered", beat_index, beats));
    end
    if (writer_done_count != STRIPS || seq_done_count != STRIPS) begin
      fail($sformatf("done pulses: writer %0d, sequencer %0d", writer_done_count, seq_done_count));
    end
    if (tlast_error_count != 2) begin
      fail($sformatf("%0d TLAST errors, expected 2", tlast_error_count));
    end
    if (idle_ready != 0) begin
      fail($sformatf("tready high in %0d cycles without a strip", idle_ready));
    end

    $display("input valid %0d%%: %0d frames checked, %0d empty slots, %0d cycles with the banks full, %0d errors",
             valid_percent, frame_index, empty_frames, bank_full, errors);
    if (errors != 0) begin
      $error("front check failed");
    end
    $finish;
  end

endmodule
