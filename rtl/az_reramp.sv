// ----------------------------------------------------------------------------
// az_reramp.sv
// Reramp phase recursion, phasor and complex multiply
// ----------------------------------------------------------------------------

module az_reramp #(
  parameter int PHASOR_W = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Parameter sets
  input  logic [1:0][31:0]   set_reramp_phase,
  input  logic [1:0][31:0]   set_reramp_phase_step,
  input  logic [1:0][31:0]   set_reramp_freq,
  input  logic [1:0][31:0]   set_reramp_freq_step,
  input  logic [1:0][31:0]   set_reramp_rate,
  input  logic [1:0][31:0]   set_reramp_rate_step,
  input  logic [1:0][31:0]   set_reramp_bin_phase,
  input  logic [1:0][31:0]   set_reramp_bin_phase_step,

  // Frame being written: tag bits 4..1 (first block, bin r, parity)
  input  logic               frame_step,
  input  logic               frame_store,
  input  logic [4:1]         frame_tag,
  input  logic               frame_half,

  // Bin start and advance
  input  logic               bin_start,
  input  logic               bin_parity,
  input  logic [1:0]         bin_index,
  input  logic               bin_half,
  output logic               bin_ready,
  input  logic               advance,
  input  logic               arith_enable,

  // Data at the capture stage, {Q, I}
  input  logic [31:0]        sample_data,
  output logic signed [15:0] product_re,
  output logic signed [15:0] product_im
);

  // Every 32-bit sum is split into halves. The low half is added in the
  // cycle of the operation and the high half one cycle later with the
  // registered carry, so the high halves trail by exactly one operation.

  // --------------------------------------------------------------------------
  // Block phase, bin step and bin start phase
  // --------------------------------------------------------------------------

  logic        block_load;
  logic        block_add;
  logic        bin_add;
  logic        block_load_q;
  logic        block_add_q;
  logic        bin_add_q;
  logic        block_parity;
  logic [15:0] block_lo;
  logic [15:0] block_hi;
  logic        block_carry;
  logic [16:0] block_lo_sum;
  logic [15:0] block_lo_next;
  logic [15:0] block_hi_next;
  logic [15:0] bin_step_lo;
  logic [15:0] bin_step_hi;
  logic        bin_step_carry;
  logic [16:0] bin_step_lo_sum;
  logic [15:0] start_lo;
  logic [15:0] start_hi;
  logic        start_carry;
  logic [16:0] start_lo_sum;

  // Bin 0 of a block sets the block phase and the bin step, restarting at the
  // strip's first block. Bins 1 to 3 add the bin step to the start phase.
  assign block_load = frame_step & (frame_tag[3:2] == 2'd0) & frame_tag[4];
  assign block_add  = frame_step & (frame_tag[3:2] == 2'd0) & !frame_tag[4];
  assign bin_add    = frame_step & (frame_tag[3:2] != 2'd0);

  assign block_lo_sum    = {1'b0, block_lo} + {1'b0, set_reramp_phase_step[frame_tag[1]][15:0]};
  assign bin_step_lo_sum = {1'b0, bin_step_lo} + {1'b0, set_reramp_bin_phase_step[frame_tag[1]][15:0]};
  assign start_lo_sum    = {1'b0, start_lo} + {1'b0, bin_step_lo};

  assign block_lo_next = block_load ? set_reramp_phase[frame_tag[1]][15:0] : block_lo_sum[15:0];
  assign block_hi_next = block_load_q ? set_reramp_phase[block_parity][31:16]
                                      : block_hi + set_reramp_phase_step[block_parity][31:16] + 16'(block_carry);

  logic block_lo_clk;
  logic block_hi_clk;
  logic start_lo_clk;
  logic start_hi_clk;

  az_clock_gate u_block_lo_gate (
    .clk         (clk),
    .enable      (block_load | block_add),
    .test_enable (scan_en),
    .gated_clk   (block_lo_clk)
  );

  az_clock_gate u_start_lo_gate (
    .clk         (clk),
    .enable      (frame_step),
    .test_enable (scan_en),
    .gated_clk   (start_lo_clk)
  );

  az_clock_gate u_block_hi_gate (
    .clk         (clk),
    .enable      (block_load_q | block_add_q),
    .test_enable (scan_en),
    .gated_clk   (block_hi_clk)
  );

  az_clock_gate u_start_hi_gate (
    .clk         (clk),
    .enable      (block_load_q | block_add_q | bin_add_q),
    .test_enable (scan_en),
    .gated_clk   (start_hi_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_load_q <= 1'b0;
      block_add_q  <= 1'b0;
      bin_add_q    <= 1'b0;
    end else begin
      block_load_q <= block_load;
      block_add_q  <= block_add;
      bin_add_q    <= bin_add;
    end
  end

  // Low halves
  always_ff @(posedge block_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_lo       <= '0;
      block_carry    <= 1'b0;
      bin_step_lo    <= '0;
      bin_step_carry <= 1'b0;
    end else begin
      block_lo    <= block_lo_next;
      block_carry <= block_lo_sum[16] & block_add;
      if (block_load) begin
        bin_step_lo    <= set_reramp_bin_phase[frame_tag[1]][15:0];
        bin_step_carry <= 1'b0;
      end else begin
        bin_step_lo    <= bin_step_lo_sum[15:0];
        bin_step_carry <= bin_step_lo_sum[16];
      end
    end
  end

  always_ff @(posedge start_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_parity <= 1'b0;
      start_lo     <= '0;
      start_carry  <= 1'b0;
    end else begin
      block_parity <= frame_tag[1];
      if (block_load | block_add) begin
        start_lo    <= block_lo_next;
        start_carry <= 1'b0;
      end else begin
        start_lo    <= start_lo_sum[15:0];
        start_carry <= start_lo_sum[16];
      end
    end
  end

  // High halves, one cycle behind
  always_ff @(posedge block_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_hi    <= '0;
      bin_step_hi <= '0;
    end else begin
      block_hi <= block_hi_next;
      if (block_load_q) begin
        bin_step_hi <= set_reramp_bin_phase[block_parity][31:16];
      end else begin
        bin_step_hi <= bin_step_hi + set_reramp_bin_phase_step[block_parity][31:16] + 16'(bin_step_carry);
      end
    end
  end

  always_ff @(posedge start_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_hi <= '0;
    end else if (block_load_q | block_add_q) begin
      start_hi <= block_hi_next;
    end else begin
      start_hi <= start_hi + bin_step_hi + 16'(start_carry);
    end
  end

  // Start phase of the bin held in each reorder half
  logic [1:0][31:0] half_phase;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic        store_clk;
    logic [31:0] stored;

    az_clock_gate u_gate (
      .clk         (clk),
      .enable      (frame_store & (frame_half == h)),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {start_hi, start_lo};
      end
    end

    assign half_phase[h] = stored;
  end

  // --------------------------------------------------------------------------
  // Bin preparation
  // --------------------------------------------------------------------------

  // The bin's frequency and rate start from the set's values and take the
  // range step once for every bin before r. Preparation always takes three
  // step slots, so every bin starts the same number of cycles after its
  // completion and bins leave exactly 256 cycles apart.
  logic       prep_active;
  logic [1:0] prep_count;
  logic [1:0] steps_left;
  logic       parity_q;
  logic       half_q;
  logic       step;

  assign step = prep_active & (steps_left != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_active <= 1'b0;
      prep_count  <= '0;
      steps_left  <= '0;
      parity_q    <= 1'b0;
      half_q      <= 1'b0;
      bin_ready   <= 1'b0;
    end else if (bin_start) begin
      prep_active <= 1'b1;
      prep_count  <= 2'd3;
      steps_left  <= bin_index;
      parity_q    <= bin_parity;
      half_q      <= bin_half;
      bin_ready   <= 1'b0;
    end else if (prep_active) begin
      if (steps_left != 2'd0) begin
        steps_left <= steps_left - 2'd1;
      end
      if (prep_count == 2'd0) begin
        prep_active <= 1'b0;
        bin_ready   <= 1'b1;
      end else begin
        prep_count <= prep_count - 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase recursion
  // --------------------------------------------------------------------------

  logic        load_q;
  logic        step_q;
  logic        advance_q;
  logic [15:0] phase_lo;
  logic [15:0] phase_hi;
  logic [15:0] freq_lo;
  logic [15:0] freq_hi;
  logic [15:0] rate_lo;
  logic [15:0] rate_hi;
  logic        phase_carry;
  logic        freq_carry;
  logic        rate_carry;
  logic [15:0] freq_addend_lo;
  logic [15:0] freq_addend_hi;
  logic [16:0] phase_lo_sum;
  logic [16:0] freq_lo_sum;
  logic [16:0] rate_lo_sum;

  assign freq_addend_lo = step ? set_reramp_freq_step[parity_q][15:0] : rate_lo;
  assign freq_addend_hi = step_q ? set_reramp_freq_step[parity_q][31:16] : rate_hi;

  assign phase_lo_sum = {1'b0, phase_lo} + {1'b0, freq_lo};
  assign freq_lo_sum  = {1'b0, freq_lo} + {1'b0, freq_addend_lo};
  assign rate_lo_sum  = {1'b0, rate_lo} + {1'b0, set_reramp_rate_step[parity_q][15:0]};

  // Each register group is clocked only by the operations that change it.
  logic phase_lo_clk;
  logic freq_lo_clk;
  logic rate_lo_clk;
  logic phase_hi_clk;
  logic freq_hi_clk;
  logic rate_hi_clk;

  az_clock_gate u_phase_lo_gate (
    .clk         (clk),
    .enable      (bin_start | advance),
    .test_enable (scan_en),
    .gated_clk   (phase_lo_clk)
  );

  az_clock_gate u_freq_lo_gate (
    .clk         (clk),
    .enable      (bin_start | step | advance),
    .test_enable (scan_en),
    .gated_clk   (freq_lo_clk)
  );

  az_clock_gate u_rate_lo_gate (
    .clk         (clk),
    .enable      (bin_start | step),
    .test_enable (scan_en),
    .gated_clk   (rate_lo_clk)
  );

  az_clock_gate u_phase_hi_gate (
    .clk         (clk),
    .enable      (load_q | advance_q),
    .test_enable (scan_en),
    .gated_clk   (phase_hi_clk)
  );

  az_clock_gate u_freq_hi_gate (
    .clk         (clk),
    .enable      (load_q | step_q | advance_q),
    .test_enable (scan_en),
    .gated_clk   (freq_hi_clk)
  );

  az_clock_gate u_rate_hi_gate (
    .clk         (clk),
    .enable      (load_q | step_q),
    .test_enable (scan_en),
    .gated_clk   (rate_hi_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q    <= 1'b0;
      step_q    <= 1'b0;
      advance_q <= 1'b0;
    end else begin
      load_q    <= bin_start;
      step_q    <= step;
      advance_q <= advance;
    end
  end

  // Low halves
  always_ff @(posedge phase_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_lo    <= '0;
      phase_carry <= 1'b0;
    end else if (bin_start) begin
      phase_lo    <= half_phase[bin_half][15:0];
      phase_carry <= 1'b0;
    end else begin
      phase_lo    <= phase_lo_sum[15:0];
      phase_carry <= phase_lo_sum[16];
    end
  end

  always_ff @(posedge freq_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_lo    <= '0;
      freq_carry <= 1'b0;
    end else if (bin_start) begin
      freq_lo    <= set_reramp_freq[bin_parity][15:0];
      freq_carry <= 1'b0;
    end else begin
      freq_lo    <= freq_lo_sum[15:0];
      freq_carry <= freq_lo_sum[16];
    end
  end

  always_ff @(posedge rate_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_lo    <= '0;
      rate_carry <= 1'b0;
    end else if (bin_start) begin
      rate_lo    <= set_reramp_rate[bin_parity][15:0];
      rate_carry <= 1'b0;
    end else begin
      rate_lo    <= rate_lo_sum[15:0];
      rate_carry <= rate_lo_sum[16];
    end
  end

  // High halves, one operation behind
  always_ff @(posedge phase_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_hi <= '0;
    end else if (load_q) begin
      phase_hi <= half_phase[half_q][31:16];
    end else begin
      phase_hi <= phase_hi + freq_hi + 16'(phase_carry);
    end
  end

  always_ff @(posedge freq_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_hi <= '0;
    end else if (load_q) begin
      freq_hi <= set_reramp_freq[parity_q][31:16];
    end else begin
      freq_hi <= freq_hi + freq_addend_hi + 16'(freq_carry);
    end
  end

  always_ff @(posedge rate_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_hi <= '0;
    end else if (load_q) begin
      rate_hi <= set_reramp_rate[parity_q][31:16];
    end else begin
      rate_hi <= rate_hi + set_reramp_rate_step[parity_q][31:16] + 16'(rate_carry);
    end
  end

  // --------------------------------------------------------------------------
  // Phasor and product
  // --------------------------------------------------------------------------

  logic signed [PHASOR_W-1:0] phasor_cos;
  logic signed [PHASOR_W-1:0] phasor_sin;

  az_cordic #(
    .PHASOR_W (PHASOR_W)
  ) u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (arith_enable),
    .phase   (phase_hi),
    .cos_out (phasor_cos),
    .sin_out (phasor_sin)
  );

  az_cmul #(
    .A_W      (16),
    .B_W      (PHASOR_W),
    .OUT_W    (16),
    .SATURATE (1'b1),
    .GATED    (1'b1)
  ) u_cmul (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (arith_enable),
    .a_re    (sample_data[15:0]),
    .a_im    (sample_data[31:16]),
    .b_re    (phasor_cos),
    .b_im    (phasor_sin),
    .p_re    (product_re),
    .p_im    (product_im)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  a_one_operation : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0({bin_start, step, advance}));

endmodule
