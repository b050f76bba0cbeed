// ----------------------------------------------------------------------------
// az_strip_ctrl.sv
// Strip parameter sets, stage pointers and sticky flags
// ----------------------------------------------------------------------------

module az_strip_ctrl (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cfg_rst_n,      // the pending set's reset, read by assertions alone
  input  logic              scan_en,

  // Commands and pending set from the cfg domain
  input  logic              start_level,
  input  logic [3:0]        clear_level,
  input  logic [15:0]       pending_tiles,
  input  logic [31:0]       pending_deramp_phase,
  input  logic [31:0]       pending_deramp_freq,
  input  logic [31:0]       pending_deramp_rate,
  input  logic [31:0]       pending_reramp_phase,
  input  logic [31:0]       pending_reramp_phase_step,
  input  logic [31:0]       pending_reramp_freq,
  input  logic [31:0]       pending_reramp_freq_step,
  input  logic [31:0]       pending_reramp_rate,
  input  logic [31:0]       pending_reramp_rate_step,
  input  logic [31:0]       pending_reramp_bin_phase,
  input  logic [31:0]       pending_reramp_bin_phase_step,

  // Stage events
  input  logic              writer_done,
  input  logic              seq_done,
  input  logic              out_done,
  input  logic              overrun,
  input  logic              tlast_error,

  // Parameter sets
  output logic [1:0][15:0]  set_tiles,
  output logic [1:0][31:0]  set_deramp_phase,
  output logic [1:0][31:0]  set_deramp_freq,
  output logic [1:0][31:0]  set_deramp_rate,
  output logic [1:0][31:0]  set_reramp_phase,
  output logic [1:0][31:0]  set_reramp_phase_step,
  output logic [1:0][31:0]  set_reramp_freq,
  output logic [1:0][31:0]  set_reramp_freq_step,
  output logic [1:0][31:0]  set_reramp_rate,
  output logic [1:0][31:0]  set_reramp_rate_step,
  output logic [1:0][31:0]  set_reramp_bin_phase,
  output logic [1:0][31:0]  set_reramp_bin_phase_step,

  // Stage control and status
  output logic              writer_active,
  output logic              writer_parity,
  output logic              seq_active,
  output logic              seq_parity,
  output logic [1:0]        held,
  output logic [3:0]        flags
);

  // --------------------------------------------------------------------------
  // Command edges
  // --------------------------------------------------------------------------

  // The cfg levels last two core cycles. The detectors remember a low level,
  // so a level that is still high when the core reset ends is not taken.
  logic       start_was_low;
  logic [3:0] clear_was_low;
  logic       start_edge;
  logic [3:0] clear_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_was_low <= 1'b0;
      clear_was_low <= '0;
    end else begin
      start_was_low <= !start_level;
      clear_was_low <= ~clear_level;
    end
  end

  assign start_edge = start_level & start_was_low;
  assign clear_edge = clear_level & clear_was_low;

  // --------------------------------------------------------------------------
  // Parameter sets
  // --------------------------------------------------------------------------

  localparam int SET_W = 16 + 11 * 32;

  logic             next_set;
  logic [1:0]       load_set;
  logic [SET_W-1:0] pending_set;

  assign load_set[0] = start_edge & !next_set;
  assign load_set[1] = start_edge & next_set;

  assign pending_set = {pending_tiles,
                        pending_deramp_phase,
                        pending_deramp_freq,
                        pending_deramp_rate,
                        pending_reramp_phase,
                        pending_reramp_phase_step,
                        pending_reramp_freq,
                        pending_reramp_freq_step,
                        pending_reramp_rate,
                        pending_reramp_rate_step,
                        pending_reramp_bin_phase,
                        pending_reramp_bin_phase_step};

  for (genvar k = 0; k < 2; k++) begin : g_set
    logic             set_clk;
    logic [SET_W-1:0] stored;

    az_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_set[k]),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= pending_set;
      end
    end

    assign {set_tiles[k],
            set_deramp_phase[k],
            set_deramp_freq[k],
            set_deramp_rate[k],
            set_reramp_phase[k],
            set_reramp_phase_step[k],
            set_reramp_freq[k],
            set_reramp_freq_step[k],
            set_reramp_rate[k],
            set_reramp_rate_step[k],
            set_reramp_bin_phase[k],
            set_reramp_bin_phase_step[k]} = stored;
  end

  // --------------------------------------------------------------------------
  // Stage pointers and to-do bits
  // --------------------------------------------------------------------------

  logic       writer_ptr;
  logic       seq_ptr;
  logic       out_ptr;
  logic [1:0] writer_due;
  logic [1:0] seq_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_set   <= 1'b0;
      writer_ptr <= 1'b0;
      seq_ptr    <= 1'b0;
      out_ptr    <= 1'b0;
    end else begin
      next_set   <= next_set ^ start_edge;
      writer_ptr <= writer_ptr ^ writer_done;
      seq_ptr    <= seq_ptr ^ seq_done;
      out_ptr    <= out_ptr ^ out_done;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_stage
    logic writer_clear;
    logic seq_clear;
    logic out_clear;

    assign writer_clear = writer_done & (writer_ptr == k);
    assign seq_clear    = seq_done & (seq_ptr == k);
    assign out_clear    = out_done & (out_ptr == k);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        writer_due[k] <= 1'b0;
        seq_due[k]    <= 1'b0;
        held[k]        <= 1'b0;
      end else begin
        writer_due[k] <= load_set[k] | (writer_due[k] & !writer_clear);
        seq_due[k]    <= load_set[k] | (seq_due[k] & !seq_clear);
        held[k]        <= load_set[k] | (held[k] & !out_clear);
      end
    end
  end

  assign writer_active = writer_due[writer_ptr];
  assign writer_parity = writer_ptr;
  assign seq_active    = seq_due[seq_ptr];
  assign seq_parity    = seq_ptr;

  // --------------------------------------------------------------------------
  // Sticky flags
  // --------------------------------------------------------------------------

  logic [3:0] flag_set;
  logic       done_lost;

  // A completion merged into STRIP_DONE, unless software cleared STRIP_DONE
  // on the same edge and so took the earlier one
  assign done_lost = out_done & flags[0] & !clear_edge[0];
  assign flag_set  = {done_lost, tlast_error, overrun, out_done};

  // A flag raised in the cycle of its clear stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= flag_set | (flags & ~clear_edge);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // An assertion that reads the edge before its own is armed only when that
  // edge came after the last reset of every register that it reads. A reset
  // pulse that holds no clock edge (the test-mode resets of the specification,
  // section 5.2) clears its registers between two edges, so their values one
  // edge earlier are from before it. past_valid covers the core reset, which
  // clears load_set's registers; cfg_past_valid covers the cfg reset, which
  // clears the pending set. Both are set on every core_clk edge. The arming
  // registers and the assertions that they arm are for simulation alone, so
  // the netlist stays without them.
`ifndef SYNTHESIS
  logic past_valid;
  logic cfg_past_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      past_valid <= 1'b0;
    end else begin
      past_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_past_valid <= 1'b0;
    end else begin
      cfg_past_valid <= 1'b1;
    end
  end

  // The pending set never changes on the edge that copies it, which the
  // constraints rely on for the hold of the copy.
  a_load_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    past_valid & cfg_past_valid & $past(|load_set) |-> $stable(pending_set));
`endif

  a_start_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start_edge |-> !held[next_set]);

  a_writer_done : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    writer_done |-> writer_due[writer_ptr]);

  a_seq_done : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    seq_done |-> seq_due[seq_ptr]);

  a_out_done : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    out_done |-> held[out_ptr]);

endmodule
