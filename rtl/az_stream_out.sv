// ----------------------------------------------------------------------------
// az_stream_out.sv
// Output FIFO and AXI4-Stream master
// ----------------------------------------------------------------------------

module az_stream_out #(
  parameter int DEPTH = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Reader flow control
  input  logic               issue,
  output logic               issue_allowed,

  // Token at the capture stage
  input  logic [1:0]         sample_kind,
  input  logic               sample_last,
  input  logic               sample_bin_last,
  input  logic [2:0]         sample_exponent,

  // Product, two cycles after the capture stage
  input  logic signed [15:0] product_re,
  input  logic signed [15:0] product_im,
  output logic               product_pending,

  output logic               out_done,

  // Closing beats not yet transferred
  input  logic               overrun,
  output logic               close_pending,

  // AXI4-Stream master
  output logic [31:0]        m_axis_tdata,
  output logic [3:0]         m_axis_tuser,
  output logic               m_axis_tvalid,
  output logic               m_axis_tlast,
  input  logic               m_axis_tready
);

  localparam logic [1:0] KIND_NONE   = 2'd0;
  localparam logic [1:0] KIND_SAMPLE = 2'd1;
  localparam logic [1:0] KIND_CLOSE  = 2'd2;
  localparam logic [1:0] KIND_NULL   = 2'd3;

  localparam int POINTER_W = $clog2(DEPTH);

  // The FIFO entries and the output register hold every token that the
  // reader may have in flight. When m_axis_tready is low for the second
  // half of every bin window, the beats issued before a window closes must
  // cover the latency from a bin's completion to its first beat. That takes
  // about 20 entries, and DEPTH 24 leaves a margin.
  localparam int CAPACITY  = DEPTH + 1;
  localparam int CLAIMED_W = $clog2(CAPACITY + 1);

  // Entry: strip end, last, closing beat, exponent, data
  localparam int ENTRY_W = 38;

  // --------------------------------------------------------------------------
  // Multiply stages
  // --------------------------------------------------------------------------

  logic [1:0] kind_q     [2];
  logic       last_q     [2];
  logic       bin_last_q [2];
  logic [2:0] exponent_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        kind_q[s]     <= KIND_NONE;
        last_q[s]     <= 1'b0;
        bin_last_q[s] <= 1'b0;
        exponent_q[s] <= '0;
      end
    end else begin
      kind_q[0]     <= sample_kind;
      last_q[0]     <= sample_last;
      bin_last_q[0] <= sample_bin_last;
      exponent_q[0] <= sample_exponent;
      kind_q[1]     <= kind_q[0];
      last_q[1]     <= last_q[0];
      bin_last_q[1] <= bin_last_q[0];
      exponent_q[1] <= exponent_q[0];
    end
  end

  logic               push;
  logic               drop;
  logic               closing;
  logic [31:0]        push_data;
  logic [ENTRY_W-1:0] push_entry;

  assign product_pending = kind_q[0] == KIND_SAMPLE;

  assign closing    = kind_q[1] == KIND_CLOSE;
  assign push       = (kind_q[1] == KIND_SAMPLE) | closing;
  assign drop       = kind_q[1] == KIND_NULL;
  assign push_data  = closing ? 32'd0 : {product_im, product_re};
  assign push_entry = {last_q[1] & bin_last_q[1], last_q[1], closing, exponent_q[1], push_data};

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------

  // Pointers run over DEPTH entries and carry a lap bit, so equal pointers
  // with equal laps mean empty.
  logic [POINTER_W-1:0]          write_pointer;
  logic [POINTER_W-1:0]          read_pointer;
  logic                          write_lap;
  logic                          read_lap;
  logic [DEPTH-1:0][ENTRY_W-1:0] entry;
  logic                          fifo_empty;

  function automatic logic [POINTER_W-1:0] next_pointer(logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign fifo_empty = (write_pointer == read_pointer) & (write_lap == read_lap);

  // Each entry has its own clock gate, so a write needs no hold multiplexer.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    az_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_W'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= push_entry;
      end
    end

    assign entry[k] = stored;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // m_axis_tready reaches only the read side: the output register, the read
  // pointer and the registered copies of the transfer.
  logic               transfer;
  logic               load_output;
  logic [ENTRY_W-1:0] head;
  logic               head_strip_end;

  assign transfer    = m_axis_tvalid & m_axis_tready;
  assign load_output = (!m_axis_tvalid | m_axis_tready) & !fifo_empty;

  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_pointer == POINTER_W'(k)) begin
        head = entry[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      write_lap      <= 1'b0;
      read_lap       <= 1'b0;
      m_axis_tvalid  <= 1'b0;
      m_axis_tdata   <= '0;
      m_axis_tuser   <= '0;
      m_axis_tlast   <= 1'b0;
      head_strip_end <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
        write_lap     <= write_lap ^ (write_pointer == POINTER_W'(DEPTH - 1));
      end
      if (load_output) begin
        read_pointer   <= next_pointer(read_pointer);
        read_lap       <= read_lap ^ (read_pointer == POINTER_W'(DEPTH - 1));
        m_axis_tvalid  <= 1'b1;
        m_axis_tdata   <= head[31:0];
        m_axis_tuser   <= head[35:32];
        m_axis_tlast   <= head[36];
        head_strip_end <= head[37];
      end else if (transfer) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transfer records
  // --------------------------------------------------------------------------

  logic transfer_q;
  logic close_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_q <= 1'b0;
      out_done   <= 1'b0;
      close_sent <= 1'b0;
    end else begin
      transfer_q <= transfer;
      out_done   <= transfer & head_strip_end;
      close_sent <= transfer & m_axis_tuser[3];
    end
  end

  // --------------------------------------------------------------------------
  // Open closing beats
  // --------------------------------------------------------------------------

  // Every overrun makes exactly one closing beat. While one is open the
  // sequencer issues no bin, so a stall of any length overwrites only the
  // bins already issued, three at most.
  logic [1:0] closes_open;
  logic [1:0] closes_next;

  assign closes_next = closes_open + 2'(overrun) - 2'(close_sent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closes_open   <= '0;
      close_pending <= 1'b0;
    end else begin
      closes_open   <= closes_next;
      close_pending <= closes_next != 2'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Reader credit
  // --------------------------------------------------------------------------

  // claimed counts the tokens issued and not yet released by a transfer or
  // a dropped null. It uses the registered transfer, so it may stay one too
  // high for a cycle, which only holds the reader back.
  logic [CLAIMED_W-1:0] claimed;
  logic [CLAIMED_W-1:0] claimed_next;

  assign claimed_next = claimed + CLAIMED_W'(issue) - CLAIMED_W'(transfer_q) - CLAIMED_W'(drop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed       <= '0;
      issue_allowed <= 1'b0;
    end else begin
      claimed       <= claimed_next;
      issue_allowed <= claimed_next < CLAIMED_W'(CAPACITY);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> !((write_pointer == read_pointer) & (write_lap != read_lap)));

  a_issue_allowed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    issue |-> issue_allowed);

  a_closes_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    overrun |-> (closes_open != 2'd3) | close_sent);

  a_closes_sent : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    close_sent |-> (closes_open != 2'd0) | overrun);

  a_claimed_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    claimed <= CLAIMED_W'(CAPACITY));

endmodule
