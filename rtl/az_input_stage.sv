// ----------------------------------------------------------------------------
// az_input_stage.sv
// Stream input, skid buffer and strip pulse count
// ----------------------------------------------------------------------------

module az_input_stage (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [95:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  input  logic             s_axis_tlast,
  output logic             s_axis_tready,

  input  logic [1:0][15:0] set_tiles,
  input  logic             writer_active,
  input  logic             writer_parity,
  output logic             writer_done,
  output logic             tlast_error,

  output logic             pulse_valid,
  output logic [95:0]      pulse_data,
  input  logic             pulse_ready
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FILL,
    DROP
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [22:0] pulses_left;
  logic        skid_valid;
  logic [95:0] skid_data;

  // --------------------------------------------------------------------------
  // Strip pulse count
  // --------------------------------------------------------------------------

  logic        beat_taken;
  logic        keep;
  logic        fill;
  logic        push;
  logic [95:0] push_data;
  logic        last_pulse;
  logic        last_push;
  logic        early;
  logic        late;
  logic        take;

  assign beat_taken = s_axis_tvalid & s_axis_tready;
  assign keep       = beat_taken & (state == RUN);
  assign fill       = (state == FILL) & !skid_valid;
  assign push       = keep | fill;
  assign push_data  = (state == FILL) ? '0 : s_axis_tdata;
  assign last_pulse = (pulses_left == '0);
  assign last_push  = push & last_pulse;
  assign early      = keep & s_axis_tlast & !last_pulse;
  assign late       = keep & !s_axis_tlast & last_pulse;

  // writer_done is registered, so writer_active still shows the finished
  // strip while writer_done is high.
  assign take = (state == IDLE) & writer_active & !writer_done;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (late) begin
          state_next = DROP;
        end else if (last_push) begin
          state_next = IDLE;
        end else if (early) begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (last_push) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (beat_taken & s_axis_tlast) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      pulses_left <= '0;
      writer_done <= 1'b0;
      tlast_error <= 1'b0;
    end else begin
      state       <= state_next;
      writer_done <= last_push;
      tlast_error <= early | late;
      if (take) begin
        pulses_left <= {set_tiles[writer_parity], 7'd63};
      end else if (push & !last_pulse) begin
        pulses_left <= pulses_left - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  // Both data registers load on enables made of registers alone, so that
  // s_axis_tvalid drives only the valid bits and the pulse count.
  logic pop;
  logic main_open;
  logic skid_load;
  logic skid_valid_next;

  assign pop             = pulse_valid & pulse_ready;
  assign main_open       = !pulse_valid | pop;
  assign skid_load       = s_axis_tready | fill;
  assign skid_valid_next = !main_open & (skid_valid | push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_valid <= 1'b0;
      pulse_data  <= '0;
      skid_valid  <= 1'b0;
      skid_data   <= '0;
    end else begin
      skid_valid <= skid_valid_next;
      if (skid_load) begin
        skid_data <= push_data;
      end
      if (main_open) begin
        pulse_valid <= skid_valid | push;
        pulse_data  <= skid_valid ? skid_data : push_data;
      end
    end
  end

  // Beats are dropped without buffer space, so tready stays up while dropping.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= (state_next == DROP) | ((state_next == RUN) & !skid_valid_next);
    end
  end

endmodule
