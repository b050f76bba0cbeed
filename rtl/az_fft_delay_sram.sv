// ----------------------------------------------------------------------------
// az_fft_delay_sram.sv
// FFT feedback delay line in a single-port SRAM
// ----------------------------------------------------------------------------

module az_fft_delay_sram #(
  parameter int WIDTH = 14,
  parameter int DELAY = 128
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int WORDS     = DELAY / 2;
  localparam int POINTER_W = $clog2(WORDS);
  localparam int USED_W    = 4 * WIDTH;

  // --------------------------------------------------------------------------
  // Slot control
  // --------------------------------------------------------------------------

  // Samples are paired into one word. The second sample of a pair sets up the
  // write and the first sets up the read, so the macro alternates write and
  // read cycles. Reading two words ahead of the write pointer gives a delay of
  // exactly DELAY - 1 cycles from in to out with WORDS = DELAY / 2.
  logic                 second;
  logic [POINTER_W-1:0] write_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else begin
      second <= ~second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (second) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Macro input registers
  // --------------------------------------------------------------------------

  logic signed [WIDTH-1:0] hold_re;
  logic signed [WIDTH-1:0] hold_im;
  logic                    sram_enable;
  logic                    sram_write;
  logic [5:0]              sram_address;
  logic [USED_W-1:0]       write_word;
  logic [63:0]             sram_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_re         <= '0;
      hold_im         <= '0;
      sram_enable     <= 1'b0;
      sram_write      <= 1'b0;
      sram_address    <= '0;
      write_word      <= '0;
    end else begin
      hold_re         <= in_re;
      hold_im         <= in_im;
      sram_enable     <= 1'b1;
      sram_write      <= second;
      sram_address    <= second ? 6'(write_pointer) : 6'(POINTER_W'(write_pointer + 2'd2));
      write_word      <= {in_im, in_re, hold_im, hold_re};
    end
  end

  az_sram_1p_64x64 u_sram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (64'(write_word)),
    .read_data    (sram_read_data)
  );

  // --------------------------------------------------------------------------
  // Read capture and unpacking
  // --------------------------------------------------------------------------

  // The capture register loads every cycle with no logic in front, because the
  // macro's clock-to-output leaves little of the period. The macro holds its
  // read data through the write cycle that follows, so the second load
  // repeats the word.
  logic [USED_W-1:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= sram_read_data[USED_W-1:0];
    end
  end

  assign out_re = second ? capture[WIDTH-1:0] : capture[3*WIDTH-1:2*WIDTH];
  assign out_im = second ? capture[2*WIDTH-1:WIDTH] : capture[4*WIDTH-1:3*WIDTH];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // An assertion that reads the edge before its own is armed only when that
  // edge came after the last reset of every register that it reads. A reset
  // pulse that holds no clock edge (the test-mode resets of the specification,
  // section 5.2) clears its registers between two edges, so their values one
  // edge earlier are from before it. past_valid covers the core reset, the
  // only reset of the registers read here. The arming register and the
  // assertions that it arms are for simulation alone, so the netlist stays
  // without them.
`ifndef SYNTHESIS
  logic past_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      past_valid <= 1'b0;
    end else begin
      past_valid <= 1'b1;
    end
  end

  a_slot_alternates: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    past_valid & $past(sram_enable) |-> sram_write != $past(sram_write));
`endif

endmodule
