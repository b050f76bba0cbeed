// ----------------------------------------------------------------------------
// az_sequencer.sv
// Frame slot sequencer and bank port registers
// ----------------------------------------------------------------------------

module az_sequencer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0][15:0] set_tiles,
  input  logic             seq_active,
  input  logic             seq_parity,
  output logic             seq_done,
  input  logic             issue_hold,

  input  logic [8:0]       write_pointer,
  input  logic             write_commit,
  input  logic [7:0]       write_address,
  output logic             write_slot,
  output logic [8:0]       oldest_word,

  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0][7:0]  bank_address,

  output logic [1:0]       mux_bank,
  output logic             select_high,
  output logic             select_valid,

  output logic             deramp_enable,
  output logic             deramp_restart,
  output logic             deramp_parity,

  output logic [7:0]       fft_count,
  output logic [5:0]       fft_tag
);

  // A slot is decided at ISSUE_COUNT and read at counts 0 to 190. Sample n
  // reaches the FFT input register at count n + 7, and its deramp phase
  // enters the CORDIC at count n - 5, so the recursion restarts at 250. The
  // deramp of an issued slot is clocked from the restart until its output has
  // taken the zero product of the first pad sample at count 197.
  localparam logic [7:0] ISSUE_COUNT   = 8'd247;
  localparam logic [7:0] RESTART_COUNT = 8'd249;
  localparam logic [7:0] DERAMP_LAST   = 8'd197;
  localparam logic [7:0] LAST_READ     = 8'd190;
  localparam logic [7:0] TAG_COUNT     = 8'd255;
  localparam logic [7:0] FFT_OFFSET    = 8'd6;
  localparam int         SAMPLES       = 192;

  // --------------------------------------------------------------------------
  // Frame counter
  // --------------------------------------------------------------------------

  logic [7:0] count;
  logic [7:0] next_count;

  assign next_count = count + 1'b1;
  assign write_slot = !count[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      fft_count <= -FFT_OFFSET;
    end else begin
      count     <= next_count;
      fft_count <= fft_count + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Bin issue
  // --------------------------------------------------------------------------

  logic        first_block;
  logic [15:0] blocks_left;
  logic [1:0]  bin;
  logic [8:0]  block_start;

  logic        slot_issued;
  logic [1:0]  slot_bin;
  logic        slot_parity;
  logic        slot_first;
  logic        slot_last;
  logic [7:0]  slot_base;

  logic [8:0]  written;
  logic        block_written;
  logic [15:0] tiles;
  logic        last_block;
  logic        last_bin;
  logic        issue;

  // Strips hold exactly 32 + 64 T words, zero fill included, so the first
  // word of the next strip follows the last block at block_start + 96.
  assign written       = write_pointer - block_start;
  assign block_written = written[8] | (written[7:0] >= 8'd96);
  assign tiles         = set_tiles[seq_parity];
  assign last_block    = first_block ? (tiles == 16'd1) : (blocks_left == '0);
  assign last_bin      = last_block & (bin == 2'd3);
  assign issue         = (count == ISSUE_COUNT) & seq_active & block_written & !issue_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_block <= 1'b1;
      blocks_left <= '0;
      bin         <= '0;
      block_start <= '0;
    end else if (issue) begin
      bin <= bin + 1'b1;
      if (last_bin) begin
        first_block <= 1'b1;
        block_start <= block_start + 9'd96;
      end else if (bin == 2'd3) begin
        first_block <= 1'b0;
        block_start <= block_start + 9'd64;
        blocks_left <= first_block ? tiles - 16'd2 : blocks_left - 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_done <= 1'b0;
    end else begin
      seq_done <= issue & last_bin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_issued <= 1'b0;
      slot_bin    <= '0;
      slot_parity <= 1'b0;
      slot_first  <= 1'b0;
      slot_last   <= 1'b0;
      slot_base   <= '0;
    end else if (count == ISSUE_COUNT) begin
      slot_issued <= issue;
      slot_bin    <= issue ? bin : '0;
      slot_parity <= issue & seq_parity;
      slot_first  <= issue & first_block;
      slot_last   <= issue & last_bin;
      slot_base   <= block_start[7:0];
    end
  end

  // The writer may reuse a block's words once its last bin has been read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_word <= '0;
    end else if ((count == LAST_READ) & slot_issued & (slot_bin == 2'd3)) begin
      oldest_word <= block_start;
    end
  end

  // --------------------------------------------------------------------------
  // Bank port registers
  // --------------------------------------------------------------------------

  logic       read_next;
  logic [7:0] read_address;

  assign read_next    = slot_issued & !next_count[0] & (next_count < 8'(SAMPLES));
  assign read_address = slot_base + {1'b0, next_count[7:1]};

  for (genvar k = 0; k < 4; k++) begin : g_port
    logic read_here;

    assign read_here = read_next & (slot_bin == 2'(k));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[k]  <= 1'b0;
        bank_write[k]   <= 1'b0;
        bank_address[k] <= '0;
      end else begin
        bank_enable[k] <= read_here | write_commit;
        bank_write[k]  <= write_commit;
        if (read_here) begin
          bank_address[k] <= read_address;
        end else if (write_commit) begin
          bank_address[k] <= write_address;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank mux and deramp control
  // --------------------------------------------------------------------------

  // The sample register of the bank mux loads sample count - 3. Its selects
  // are registered here a count ahead, for sample count - 2.
  logic [7:0] select_sample;

  assign select_sample = count - 8'd2;
  assign mux_bank      = slot_bin;
  assign deramp_parity = slot_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_high    <= 1'b0;
      select_valid   <= 1'b0;
      deramp_enable  <= 1'b0;
      deramp_restart <= 1'b0;
      fft_tag        <= '0;
    end else begin
      select_high    <= select_sample[0];
      select_valid   <= slot_issued & (select_sample < 8'(SAMPLES));
      deramp_restart <= (count == RESTART_COUNT);
      if (count == RESTART_COUNT) begin
        deramp_enable <= slot_issued;
      end else if (count == DERAMP_LAST) begin
        deramp_enable <= 1'b0;
      end
      if (fft_count == TAG_COUNT) begin
        fft_tag <= {slot_last, slot_first, slot_bin, slot_parity, slot_issued};
      end
    end
  end

endmodule
