// ----------------------------------------------------------------------------
// az_reorder.sv
// Reorder buffer, exponent scaling and overrun detection
// ----------------------------------------------------------------------------

module az_reorder (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // FFT output
  input  logic [7:0]         fft_count,
  input  logic signed [20:0] fft_re,
  input  logic signed [20:0] fft_im,
  input  logic [5:0]         fft_tag,
  input  logic [2:0]         frame_exponent,

  // Block phase of the frame being written
  output logic               frame_step,
  output logic               frame_store,
  output logic [4:1]         frame_tag,
  output logic               frame_half,

  // Reramp start and advance
  output logic               bin_start,
  output logic               bin_parity,
  output logic [1:0]         bin_index,
  output logic               bin_half,
  input  logic               bin_ready,
  output logic               advance,
  output logic               sample_in_flight,

  // Output flow control
  input  logic               issue_allowed,
  output logic               issue,

  // Samples at the capture stage
  output logic [31:0]        sample_data,
  output logic [1:0]         sample_kind,
  output logic               sample_last,
  output logic               sample_bin_last,
  output logic [2:0]         sample_exponent,

  output logic               overrun
);

  // Token kinds
  localparam logic [1:0] KIND_NONE   = 2'd0;
  localparam logic [1:0] KIND_SAMPLE = 2'd1;
  localparam logic [1:0] KIND_CLOSE  = 2'd2;
  localparam logic [1:0] KIND_NULL   = 2'd3;

  // Token stages: 0 is the issue register, READ_STAGE drives the read port
  // and CAPTURE_STAGE holds the read data. The phase of a sample reaches the
  // CORDIC one cycle after issue and its phasor leaves nine cycles later,
  // together with the captured data.
  localparam int READ_STAGE    = 8;
  localparam int CAPTURE_STAGE = 10;
  localparam int SAFE_STAGE    = READ_STAGE - 2;

  localparam int CLOSE_QUEUE = 4;

  localparam logic [7:0] READ_NONE = 8'd128;

  // --------------------------------------------------------------------------
  // FFT output registers
  // --------------------------------------------------------------------------

  logic [7:0]         count_q;
  logic signed [20:0] re_q;
  logic signed [20:0] im_q;
  logic [5:0]         tag_q;
  logic [2:0]         exponent_q;

  // The data registers load only the kept positions of a valid frame, two
  // of every four.
  logic next_valid;
  logic next_keep;
  logic input_clk;

  assign next_valid = (fft_count == 8'd0) ? fft_tag[0] : tag_q[0];
  assign next_keep  = next_valid & (fft_count[0] == fft_count[1]);

  az_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (next_keep),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      re_q <= '0;
      im_q <= '0;
    end else begin
      re_q <= fft_re;
      im_q <= fft_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q    <= '0;
      tag_q      <= '0;
      exponent_q <= '0;
    end else begin
      count_q <= fft_count;
      if (fft_count == 8'd0) begin
        tag_q      <= fft_tag;
        exponent_q <= frame_exponent;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Kept outputs and write address
  // --------------------------------------------------------------------------

  // Position p carries bin k = bitrev8(p). Bins 192..255 and 0..63 are kept,
  // which is k[7] == k[6], and go to offset (k + 64) mod 256 = {~k[6], k[5:0]}.
  logic       frame_valid;
  logic       keep0;
  logic [6:0] offset0;
  logic       frame_first0;
  logic       frame_end0;
  logic       write_half;

  assign frame_valid  = tag_q[0];
  assign keep0        = frame_valid & (count_q[0] == count_q[1]);
  assign offset0      = {~count_q[1], count_q[2], count_q[3], count_q[4], count_q[5], count_q[6], count_q[7]};
  assign frame_first0 = frame_valid & (count_q == 8'd0);
  assign frame_end0   = frame_valid & (count_q == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b0;
    end else begin
      write_half <= write_half ^ frame_end0;
    end
  end

  assign frame_step  = frame_first0;
  assign frame_store = frame_end0;
  assign frame_tag   = tag_q[4:1];
  assign frame_half  = write_half;

  // --------------------------------------------------------------------------
  // Overrun detection
  // --------------------------------------------------------------------------

  // read_next[h] counts the samples of half h that are read before the write
  // of the current position lands two cycles later. READ_NONE marks a half
  // with nothing left to protect.
  logic [1:0][7:0] read_next;
  logic            overrun_hit;
  logic            overrun_q;
  logic            kill_half;

  assign overrun_hit = keep0
                     & ({1'b0, offset0} >= read_next[write_half])
                     & !(overrun_q & (kill_half == write_half));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_q <= 1'b0;
      kill_half <= 1'b0;
    end else begin
      overrun_q <= overrun_hit;
      kill_half <= write_half;
    end
  end

  assign overrun = overrun_q;

  // --------------------------------------------------------------------------
  // Exponent scaling
  // --------------------------------------------------------------------------

  // (v + 2^(e-1)) >>> e is (v >>> e) plus bit e-1 of v.
  function automatic logic round_bit(logic [4:0] value, logic [2:0] exponent);
    logic result;
    case (exponent)
      3'd1:    result = value[0];
      3'd2:    result = value[1];
      3'd3:    result = value[2];
      3'd4:    result = value[3];
      3'd5:    result = value[4];
      default: result = 1'b0;
    endcase
    return result;
  endfunction

  function automatic logic [15:0] clamp(logic signed [21:0] value);
    logic [15:0] result;
    if (value > 22'sd32767) begin
      result = 16'h7FFF;
    end else if (value < -22'sd32767) begin
      result = 16'h8001;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  logic               keep1;
  logic [7:0]         address1;
  logic               end1;
  logic signed [20:0] re_shift1;
  logic signed [20:0] im_shift1;
  logic               re_round1;
  logic               im_round1;
  logic [6:0]         done_info1;
  logic               scale_clk;

  az_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (keep0),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      re_shift1 <= '0;
      im_shift1 <= '0;
      re_round1 <= 1'b0;
      im_round1 <= 1'b0;
    end else begin
      re_shift1 <= re_q >>> exponent_q;
      im_shift1 <= im_q >>> exponent_q;
      re_round1 <= round_bit(re_q[4:0], exponent_q);
      im_round1 <= round_bit(im_q[4:0], exponent_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep1      <= 1'b0;
      address1   <= '0;
      end1       <= 1'b0;
      done_info1 <= '0;
    end else begin
      keep1     <= keep0;
      address1  <= {write_half, offset0};
      end1      <= frame_end0;
      if (frame_end0) begin
        done_info1 <= {tag_q[1], tag_q[3:2], tag_q[5], exponent_q};
      end
    end
  end

  logic               write_enable;
  logic [7:0]         write_address;
  logic [31:0]        write_data;
  logic               end2;
  logic signed [21:0] re_sum1;
  logic signed [21:0] im_sum1;

  logic               clamp_clk;

  assign re_sum1 = 22'(re_shift1) + 22'(re_round1);
  assign im_sum1 = 22'(im_shift1) + 22'(im_round1);

  az_clock_gate u_clamp_gate (
    .clk         (clk),
    .enable      (keep1),
    .test_enable (scan_en),
    .gated_clk   (clamp_clk)
  );

  always_ff @(posedge clamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= {clamp(im_sum1), clamp(re_sum1)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable  <= 1'b0;
      write_address <= '0;
      end2          <= 1'b0;
    end else begin
      write_enable  <= keep1;
      write_address <= address1;
      end2          <= end1;
    end
  end

  // --------------------------------------------------------------------------
  // Half state
  // --------------------------------------------------------------------------

  // half_info: parity, bin r, last bin of the strip, exponent
  logic [1:0]      ready;
  logic [1:0][6:0] half_info;
  logic            complete_half;

  assign complete_half = write_address[7];

  // --------------------------------------------------------------------------
  // Reader
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    READER_IDLE,
    READER_PREP,
    READER_READ
  } reader_state_t;

  reader_state_t reader_state;
  logic          read_half;
  logic [6:0]    read_index;
  logic [2:0]    current_exponent;
  logic          current_bin_last;

  logic [1:0] tok_kind     [CAPTURE_STAGE+1];
  logic       tok_last     [CAPTURE_STAGE+1];
  logic       tok_bin_last [CAPTURE_STAGE+1];
  logic [2:0] tok_exponent [CAPTURE_STAGE+1];
  logic [7:0] tok_address  [READ_STAGE+1];

  logic [CLOSE_QUEUE-1:0][2:0] queue_exponent;
  logic [CLOSE_QUEUE-1:0]      queue_bin_last;
  logic [1:0]                  queue_head;
  logic [1:0]                  queue_tail;
  logic [2:0]                  queue_count;
  logic                        queue_ready;

  logic                  reader_hit;
  logic                  close_issue;
  logic                  sample_issue;
  logic [READ_STAGE-1:0] killed;
  logic [READ_STAGE-1:0] close_at;
  logic                  queue_push;

  // A kill acts on the samples of the overwritten half that are not read by
  // the write edge. The oldest of them becomes the closing beat and the rest
  // are dropped as nulls, which still release their place in the output
  // FIFO. With none in flight the closing beat waits in the queue.
  always_comb begin
    logic older_killed;
    older_killed = 1'b0;
    for (int s = READ_STAGE - 1; s >= 0; s--) begin
      killed[s]      = overrun_q & (tok_kind[s] == KIND_SAMPLE) & (tok_address[s][7] == kill_half);
      close_at[s]    = killed[s] & !older_killed;
      older_killed = older_killed | killed[s];
    end
  end

  assign queue_push  = overrun_q & !(|killed);
  assign queue_ready = queue_count != 3'd0;

  assign reader_hit   = overrun_q & (read_half == kill_half);
  assign close_issue  = issue_allowed & queue_ready;
  assign sample_issue = issue_allowed & !queue_ready & (reader_state == READER_READ) & !reader_hit;
  assign issue        = close_issue | sample_issue;
  assign advance      = sample_issue & (read_index != 7'd0);

  assign bin_start  = (reader_state == READER_IDLE) & ready[read_half] & !reader_hit;
  assign bin_parity = half_info[read_half][6];
  assign bin_index  = half_info[read_half][5:4];
  assign bin_half   = read_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_state     <= READER_IDLE;
      read_half        <= 1'b0;
      read_index       <= '0;
      current_exponent <= '0;
      current_bin_last <= 1'b0;
    end else if (reader_hit) begin
      reader_state <= READER_IDLE;
      read_half    <= !read_half;
      read_index   <= '0;
    end else begin
      case (reader_state)
        READER_IDLE: begin
          if (bin_start) begin
            reader_state     <= READER_PREP;
            current_exponent <= half_info[read_half][2:0];
            current_bin_last <= half_info[read_half][3];
          end
        end
        READER_PREP: begin
          if (bin_ready) begin
            reader_state <= READER_READ;
          end
        end
        default: begin
          if (sample_issue) begin
            read_index <= read_index + 7'd1;
            if (read_index == 7'd127) begin
              reader_state <= READER_IDLE;
              read_half    <= !read_half;
            end
          end
        end
      endcase
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic complete;
    logic started;
    logic kill;

    assign complete = end2 & (complete_half == h);
    assign started  = bin_start & (read_half == h);
    assign kill     = overrun_q & (kill_half == h);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready[h]     <= 1'b0;
        read_next[h] <= READ_NONE;
        half_info[h] <= '0;
      end else begin
        if (complete) begin
          ready[h]     <= 1'b1;
          read_next[h] <= '0;
          half_info[h] <= done_info1;
        end else begin
          if (started | kill) begin
            ready[h] <= 1'b0;
          end
          if (kill) begin
            read_next[h] <= READ_NONE;
          end else if ((tok_kind[SAFE_STAGE] == KIND_SAMPLE) && (tok_address[SAFE_STAGE][7] == h)) begin
            read_next[h] <= {1'b0, tok_address[SAFE_STAGE][6:0]} + 8'd1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Close queue
  // --------------------------------------------------------------------------

  // The queue only fills while the output is stalled. No bin is issued
  // while a closing beat is open, so at most three closes wait here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_exponent <= '0;
      queue_bin_last <= '0;
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
    end else begin
      if (queue_push) begin
        queue_exponent[queue_tail] <= half_info[kill_half][2:0];
        queue_bin_last[queue_tail] <= half_info[kill_half][3];
        queue_tail                 <= queue_tail + 2'd1;
      end
      if (close_issue) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(close_issue);
    end
  end

  // --------------------------------------------------------------------------
  // Token pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s <= CAPTURE_STAGE; s++) begin
        tok_kind[s]     <= KIND_NONE;
        tok_last[s]     <= 1'b0;
        tok_bin_last[s] <= 1'b0;
        tok_exponent[s] <= '0;
      end
      for (int s = 0; s <= READ_STAGE; s++) begin
        tok_address[s] <= '0;
      end
    end else begin
      if (close_issue) begin
        tok_kind[0]     <= KIND_CLOSE;
        tok_last[0]     <= 1'b1;
        tok_bin_last[0] <= queue_bin_last[queue_head];
        tok_exponent[0] <= queue_exponent[queue_head];
      end else begin
        tok_kind[0]     <= sample_issue ? KIND_SAMPLE : KIND_NONE;
        tok_last[0]     <= read_index == 7'd127;
        tok_bin_last[0] <= current_bin_last;
        tok_exponent[0] <= current_exponent;
      end
      tok_address[0] <= {read_half, read_index};

      for (int s = 0; s < CAPTURE_STAGE; s++) begin
        if (s < READ_STAGE && killed[s]) begin
          tok_kind[s+1] <= close_at[s] ? KIND_CLOSE : KIND_NULL;
          tok_last[s+1] <= close_at[s];
        end else begin
          tok_kind[s+1] <= tok_kind[s];
          tok_last[s+1] <= tok_last[s];
        end
        tok_bin_last[s+1] <= tok_bin_last[s];
        tok_exponent[s+1] <= tok_exponent[s];
      end
      for (int s = 0; s < READ_STAGE; s++) begin
        tok_address[s+1] <= tok_address[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reorder buffer
  // --------------------------------------------------------------------------

  logic        read_enable;
  logic [31:0] read_data;

  assign read_enable = tok_kind[READ_STAGE] == KIND_SAMPLE;

  az_sram_2p_256x32 u_buffer (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (tok_address[READ_STAGE]),
    .read_data     (read_data)
  );

  // The read data arrives late in the cycle, so it goes straight into the
  // capture register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= '0;
    end else begin
      sample_data <= read_data;
    end
  end

  // The reramp's CORDIC and multiply hold while no sample token is in
  // stages 1 to CAPTURE_STAGE, where its phase and data travel.
  always_comb begin
    sample_in_flight = 1'b0;
    for (int s = 1; s <= CAPTURE_STAGE; s++) begin
      sample_in_flight = sample_in_flight | (tok_kind[s] == KIND_SAMPLE);
    end
  end

  assign sample_kind     = tok_kind[CAPTURE_STAGE];
  assign sample_last     = tok_last[CAPTURE_STAGE];
  assign sample_bin_last = tok_bin_last[CAPTURE_STAGE];
  assign sample_exponent = tok_exponent[CAPTURE_STAGE];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  a_no_collision : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(write_enable & read_enable & (write_address == tok_address[READ_STAGE])));

  a_kill_reader : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (overrun_q & (read_half == kill_half) & (reader_state == READER_IDLE)) |-> ready[kill_half]);

  a_queue_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queue_push |-> (queue_count < 3'(CLOSE_QUEUE)) | close_issue);

  a_queue_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (overrun_q & (|killed)) |-> !queue_ready);

endmodule
