// ----------------------------------------------------------------------------
// az_fft_tb.sv
// Unit testbench of the azimuth FFT against model vectors
// ----------------------------------------------------------------------------

module az_fft_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int PHASOR_W   = 12;
  parameter int MAX_FRAMES = 32;

  localparam int TAG_W       = 6;
  localparam int MIN_LATENCY = 256;
  localparam int MAX_LATENCY = 400;

  logic               clk;
  logic               rst_n;
  logic [7:0]         in_count;
  logic signed [12:0] in_re;
  logic signed [12:0] in_im;
  logic [TAG_W-1:0]   in_tag;
  logic [7:0]         out_count;
  logic signed [20:0] out_re;
  logic signed [20:0] out_im;
  logic [TAG_W-1:0]   out_tag;

  az_fft #(
    .PHASOR_W (PHASOR_W),
    .TAG_W    (TAG_W)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_count  (in_count),
    .in_re     (in_re),
    .in_im     (in_im),
    .in_tag    (in_tag),
    .out_count (out_count),
    .out_re    (out_re),
    .out_im    (out_im),
    .out_tag   (out_tag)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [63:0] stimulus [MAX_FRAMES * 256];
  logic [63:0] expected [MAX_FRAMES * 256];
  string       folder;
  int          frames;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/fft/w12";
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 13;
    end
    for (int i = 0; i < MAX_FRAMES * 256; i++) begin
      stimulus[i] = 'x;
      expected[i] = 'x;
    end
    $readmemh({folder, "/in.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    if ($isunknown(stimulus[frames * 256 - 1]) || $isunknown(expected[frames * 256 - 1])) begin
      $display("BENCH FAIL vectors in %s hold fewer than %0d frames", folder, frames);
      $fatal(1);
    end
  end

  // --------------------------------------------------------------------------
  // Clock, reset and stimulus
  // --------------------------------------------------------------------------

  real period_ns;
  int  cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.52;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Driven like the sequencer's registers, one sample per cycle from reset.
  // in_count equals cycle mod 256, and the frame of cycle c is c / 256 - 1, so
  // a frame of zeros with tag 0 comes first.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= '0;
      in_re    <= '0;
      in_im    <= '0;
      in_tag   <= '0;
      cycle    <= 0;
    end else begin
      int next_cycle;
      int frame;
      int address;
      next_cycle = cycle + 1;
      frame      = next_cycle / 256 - 1;
      address    = frame * 256 + next_cycle % 256;
      cycle      <= next_cycle;
      in_count   <= 8'(next_cycle % 256);
      if (frame >= 0 && frame < frames) begin
        in_re  <= 13'(stimulus[address][55:28]);
        in_im  <= 13'(stimulus[address][27:0]);
        in_tag <= TAG_W'(stimulus[address][63:56]);
      end else begin
        in_re  <= '0;
        in_im  <= '0;
        in_tag <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  int errors;
  int checked_frames;
  int latency;
  int current_frame;

  initial begin
    errors = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked_frames = 0;
      latency        = -1;
      current_frame  = -1;
    end else begin
      if (out_count == 8'd0) begin
        current_frame = -1;
        if (out_tag >= 1 && int'(out_tag) <= frames) begin
          current_frame = int'(out_tag) - 1;
          if (latency < 0) begin
            latency = cycle - 256 * (current_frame + 1);
            $display("latency %0d cycles from input sample 0 to output position 0", latency);
            if (latency < MIN_LATENCY || latency > MAX_LATENCY) begin
              $display("BENCH FAIL latency %0d outside %0d to %0d", latency, MIN_LATENCY, MAX_LATENCY);
              errors++;
            end
          end else if (cycle - 256 * (current_frame + 1) != latency) begin
            $display("BENCH FAIL frame %0d latency %0d, first frame %0d", current_frame,
                     cycle - 256 * (current_frame + 1), latency);
            errors++;
          end
        end
      end

      if (current_frame >= 0) begin
        logic [63:0] word;
        logic signed [20:0] want_re;
        logic signed [20:0] want_im;
        word    = expected[current_frame * 256 + int'(out_count)];
        want_re = 21'(word[55:28]);
        want_im = 21'(word[27:0]);
        if (out_re !== want_re || out_im !== want_im || int'(out_tag) != current_frame + 1) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch frame %0d position %0d: (%0d, %0d) tag %0d, expected (%0d, %0d)",
                     current_frame, out_count, out_re, out_im, out_tag, want_re, want_im);
          end
        end
        if (out_count == 8'd255) begin
          checked_frames++;
          current_frame = -1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset and end of run
  // --------------------------------------------------------------------------

  // With +reset_at=N the reset is asserted again N cycles into the run, and
  // every frame must then come out right from the new start.
  int reset_at;

  initial begin
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      rst_n <= 1'b0;
      repeat (3) @(posedge clk);
      rst_n <= 1'b1;
      $display("reset again after %0d cycles", reset_at);
    end
    repeat ((frames + 2) * 256 + MAX_LATENCY) @(posedge clk);
    if (checked_frames != frames) begin
      $display("BENCH FAIL %0d of %0d frames seen at the output", checked_frames, frames);
      errors++;
    end
    $display("%0d frames checked, %0d mismatches, PHASOR_W=%0d", checked_frames, errors, PHASOR_W);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
