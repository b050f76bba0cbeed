// ----------------------------------------------------------------------------
// az_ct_writer.sv
// Corner-turn writer, pulse pairing and bank occupancy
// ----------------------------------------------------------------------------

module az_ct_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             pulse_valid,
  input  logic [95:0]      pulse_data,
  output logic             pulse_ready,

  input  logic             write_slot,
  input  logic [8:0]       oldest_word,
  output logic             write_commit,
  output logic [7:0]       write_address,
  output logic [8:0]       write_pointer,
  output logic [3:0][47:0] write_data
);

  // --------------------------------------------------------------------------
  // Word state
  // --------------------------------------------------------------------------

  // Word state 0 is empty, 1 holds the first pulse and 2 is full. The next
  // pulse may load the first half during the write itself, on the edge where
  // the bank samples the word, which leaves a hold path into the macro's data
  // pins for hold repair.
  logic [1:0] word_state;
  logic       writing;
  logic       accept;
  logic       load_first;
  logic       load_second;
  logic       full_next;
  logic [8:0] ahead;
  logic       room;

  assign pulse_ready   = (word_state != 2'd2) | writing;
  assign accept        = pulse_valid & pulse_ready;
  assign load_first    = accept & ((word_state == 2'd0) | writing);
  assign load_second   = accept & (word_state == 2'd1);
  assign full_next     = ((word_state == 2'd2) & !writing) | load_second;
  assign ahead         = write_pointer - oldest_word;
  assign room          = !ahead[8];
  assign write_commit  = write_slot & full_next & room;
  assign write_address = write_pointer[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_state    <= 2'd0;
      writing       <= 1'b0;
      write_pointer <= '0;
    end else begin
      writing <= write_commit;
      if (writing) begin
        word_state <= accept ? 2'd1 : 2'd0;
      end else if (accept) begin
        word_state <= word_state + 2'd1;
      end
      if (write_commit) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pairing registers
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic first_clock;
    logic second_clock;

    az_clock_gate u_first_gate (
      .clk        (clk),
      .enable     (load_first),
      .test_enable(scan_en),
      .gated_clk  (first_clock)
    );

    az_clock_gate u_second_gate (
      .clk        (clk),
      .enable     (load_second),
      .test_enable(scan_en),
      .gated_clk  (second_clock)
    );

    logic [23:0] first_half;
    logic [23:0] second_half;

    always_ff @(posedge first_clock or negedge rst_n) begin
      if (!rst_n) begin
        first_half <= '0;
      end else begin
        first_half <= pulse_data[24*bank +: 24];
      end
    end

    always_ff @(posedge second_clock or negedge rst_n) begin
      if (!rst_n) begin
        second_half <= '0;
      end else begin
        second_half <= pulse_data[24*bank +: 24];
      end
    end

    assign write_data[bank] = {second_half, first_half};
  end

endmodule
