--- a/tb/az_focuser_tb.sv
+++ b/tb/az_focuser_tb.sv
@@ -11,7 +11,7 @@
   // Limits and register map
   // ==========================================================================
 
-  localparam int     MAX_STRIPS      = 16;
+  localparam int     MAX_STRIPS      = 48;
   localparam int     MAX_INPUT       = 32768;
   localparam int     MAX_OUTPUT      = 131072;
   localparam int     MAX_BINS        = MAX_OUTPUT / 128;
@@ -41,7 +41,8 @@
   localparam logic [31:0] STRIP_DONE  = 32'h0000_0100;
   localparam logic [31:0] OVERRUN     = 32'h0000_0200;
   localparam logic [31:0] TLAST_ERROR = 32'h0000_0400;
-  localparam logic [31:0] FLAGS       = 32'h0000_0700;
+  localparam logic [31:0] DONE_LOST   = 32'h0000_0800;
+  localparam logic [31:0] FLAGS       = 32'h0000_0F00;
 
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -435,6 +436,9 @@
   int          output_align_beat  = -1;
   int          output_align_phase = 0;
   int          output_align_seen  = -1;
+  int          release_beat       = -1;
+  longint      release_edge       = -1;
+  longint      release_seen       = -1;
   logic [31:0] output_random      = 32'h8765_4321;
 
   int          output_index       = 0;
@@ -446,6 +450,7 @@
   int          closed_list [MAX_BINS];
   int          closed_kept [MAX_BINS];
   longint      bin_first_edge [MAX_BINS];
+  longint      strip_end_edge [MAX_STRIPS];
   bit          after_closing      = 1'b0;
   int          vanished_bins      = 0;
   int          strips_ended       = 0;
@@ -482,6 +487,10 @@
       ready = 1'b0;
     if (output_align_beat >= 0 && output_index == output_align_beat)
       ready = (m_axis_tvalid === 1'b1) && (next_edge % 2 == longint'(output_align_phase));
+
+    // held until the release edge, -1 while it is not yet chosen
+    if (release_beat >= 0 && output_index == release_beat)
+      ready = release_edge >= 0 && next_edge >= release_edge;
     m_axis_tready <= ready;
   end
 
@@ -507,7 +516,11 @@
     strips_ended      = 0;
     output_align_beat = -1;
     output_align_seen = -1;
+    release_beat      = -1;
+    release_edge      = -1;
+    release_seen      = -1;
     foreach (bin_first_edge[i]) bin_first_edge[i] = -1;
+    foreach (strip_end_edge[i]) strip_end_edge[i] = -1;
     foreach (tlast_seen[i]) tlast_seen[i] = 0;
   endtask
 
@@ -520,8 +533,10 @@
 
   // A strip has ended once the beat that closes its last bin is received.
   task automatic count_strip_ends();
-    while (strips_ended < strip_count && output_index >= strip_output_end[strips_ended])
+    while (strips_ended < strip_count && output_index >= strip_output_end[strips_ended]) begin
+      strip_end_edge[strips_ended] = next_edge;
       strips_ended = strips_ended + 1;
+    end
   endtask
 
   // After a closing beat, a first beat that belongs to a later bin means that
@@ -551,6 +566,8 @@
       bin_first_edge[bin] = next_edge;
     if (output_index == output_align_beat)
       output_align_seen = int'(next_edge % 2);
+    if (output_index == release_beat)
+      release_seen = next_edge;
     expected = output_beats[output_index];
 
     // closing beat after an overrun
@@ -853,7 +870,7 @@
                      address, response_name(response), response_name(expected)));
   endtask
 
-  // IRQ_ENABLE bits outside the three flags are not defined, so they are not compared
+  // IRQ_ENABLE bits outside the four flags are not defined, so they are not compared
   task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
     logic [31:0] data;
     logic [31:0] compared;
@@ -946,8 +963,10 @@
     note($sformatf("case %s: %0d beats checked, %0d bins closed", case_name, received_beats, closed_bins));
   endtask
 
+  // The runs that take these flags never clear STRIP_DONE, so every strip
+  // after the first ends with STRIP_DONE set.
   function automatic logic [31:0] case_flags();
-    return STRIP_DONE | ((tlast_events > 0) ? TLAST_ERROR : 32'h0);
+    return STRIP_DONE | ((tlast_events > 0) ? TLAST_ERROR : 32'h0) | ((strip_count > 1) ? DONE_LOST : 32'h0);
   endfunction
 
   // largest interval between first beats of consecutive bins, from the second bin on
@@ -1404,6 +1423,12 @@
       fail($sformatf("%s: %0d strips completed by STATUS, %0d seen to end", point, completed, ended_after));
   endtask
 
+  task automatic expect_irq_level(input logic level, input string condition);
+    repeat (4) @(posedge cfg_clk);
+    if (s_axil_irq !== level)
+      fail($sformatf("s_axil_irq %b %s", s_axil_irq, condition));
+  endtask
+
   // a pending set that differs from both strips of the case
   task automatic program_other_set();
     write_register(TILES, 32'h0000_0003);
@@ -1411,9 +1436,11 @@
       write_register(PARAMETER_ADDRESS[k], ~(strip_parameter[0][k] ^ strip_parameter[1][k]));
   endtask
 
-  // Two strips of one tile end before STATUS is read. Then the same strips
-  // again, counted at every start and end, with a START refused while two
-  // are held and one accepted on the last beat of the first.
+  // Two strips of one tile end before STATUS is read, so DONE_LOST is set.
+  // Then the same strips again with its interrupt enabled, counted at every
+  // start and end, with a START refused while two are held and one accepted
+  // on the last beat of the first. Last, the flag clears are swept across
+  // the last beat of a strip.
   task automatic test_short_strips();
     logic [31:0] status;
     bit          same;
@@ -1443,10 +1470,27 @@
       fail("first strip ended before the refused START was answered");
     wait_output(strip_output_end[1], output_limit());
     repeat (64) @(posedge core_clk);
+    note($sformatf("strips 0 and 1 ended %0d cycles apart",
+                   strip_end_edge[1] - strip_end_edge[0]));
     check_completions("two strips ended, STATUS first read", status);
-    if ((status & (BUSY | QUEUE_FULL | FLAGS)) != STRIP_DONE)
-      fail($sformatf("STATUS %08h after two strips, expected STRIP_DONE alone", status));
+    if ((status & (BUSY | QUEUE_FULL | FLAGS)) != (STRIP_DONE | DONE_LOST))
+      fail($sformatf("STATUS %08h after two strips, expected STRIP_DONE and DONE_LOST", status));
+    expect_irq_level(1'b0, "with every enable 0");
+
+    // DONE_LOST enabled alone, and kept over the STRIP_DONE clear
+    write_register(IRQ_ENABLE, DONE_LOST);
+    expect_register(IRQ_ENABLE, DONE_LOST);
+    expect_irq_level(1'b1, "with DONE_LOST set and enabled");
     write_register(STATUS, STRIP_DONE, 4'b0010);
+    read_status(status);
+    if ((status & FLAGS) != DONE_LOST)
+      fail($sformatf("STATUS %08h after the STRIP_DONE clear, expected DONE_LOST alone", status));
+    expect_irq_level(1'b1, "with DONE_LOST set and enabled");
+    write_register(STATUS, DONE_LOST, 4'b0010);
+    read_status(status);
+    if ((status & FLAGS) != 0)
+      fail($sformatf("STATUS %08h after the DONE_LOST clear, expected no flag", status));
+    expect_irq_level(1'b0, "after DONE_LOST was cleared");
 
     // counted at every start and end
     program_strip(2);
@@ -1468,11 +1512,262 @@
     wait_output(strip_output_end[2], output_limit());
     counted_start(OKAY);
     check_completions("START after the third strip's last beat", status);
-    finish_case(STRIP_DONE);
+    if (strips_ended == 3) begin
+      if ((status & FLAGS) != STRIP_DONE)
+        fail($sformatf("STATUS %08h after one strip since the clears, expected STRIP_DONE alone", status));
+      expect_irq_level(1'b0, "with STRIP_DONE alone set and DONE_LOST enabled");
+    end
+    finish_case(STRIP_DONE | DONE_LOST);
     check_completions("all strips ended", status);
     if (accepted_starts != 5)
       fail($sformatf("%0d STARTs accepted, expected 5", accepted_starts));
     expect_whole_strips();
+    expect_irq_level(1'b1, "with DONE_LOST set and enabled");
+    write_register(STATUS, DONE_LOST, 4'b0010);
+    read_status(status);
+    if ((status & FLAGS) != STRIP_DONE)
+      fail($sformatf("STATUS %08h after the DONE_LOST clear, expected STRIP_DONE alone", status));
+    expect_irq_level(1'b0, "after DONE_LOST was cleared");
+
+    sweep_clears();
+  endtask
+
+  // ==========================================================================
+  // Flag clears against the last beat of a strip
+  // ==========================================================================
+
+  typedef enum int {PLAIN_END, FIRST_DONE, SECOND_DONE, LOST_CLEAR, BOTH_CLEAR} collision_t;
+
+  localparam int SWEEP_STRIPS = 40;
+  localparam int SWEEP_FIRST  = -4;
+  localparam int SWEEP_LAST   = 12;
+
+  int          sweep_started = 0;
+  logic [31:0] sweep_flags   = '0;
+
+  function automatic string collision_name(input collision_t kind);
+    case (kind)
+      FIRST_DONE:  return "first completion against the STRIP_DONE clear";
+      SECOND_DONE: return "second completion against the STRIP_DONE clear";
+      LOST_CLEAR:  return "DONE_LOST raised against its clear";
+      BOTH_CLEAR:  return "second completion against the clear of both flags";
+      default:     return "strip end";
+    endcase
+  endfunction
+
+  // flags that some order of the two events gives
+  function automatic bit allowed_outcome(input collision_t kind, input logic [31:0] flags);
+    case (kind)
+      FIRST_DONE:  return flags == 0 || flags == STRIP_DONE;
+      SECOND_DONE: return flags == DONE_LOST || flags == STRIP_DONE;
+      LOST_CLEAR:  return flags == STRIP_DONE || flags == (STRIP_DONE | DONE_LOST);
+      BOTH_CLEAR:  return flags == 0 || flags == STRIP_DONE;
+      default:     return 1'b1;
+    endcase
+  endfunction
+
+  // Starts the strip after the one that ends next, so that strips end about
+  // 1,024 cycles apart, and offers its input.
+  task automatic queue_next_strip();
+    int strip;
+    strip = strips_ended + 1;
+    if (strip >= strip_count || sweep_started > strip)
+      return;
+    program_strip(strip);
+    start_strip();
+    sweep_started = strip + 1;
+    input_limit   = strip_input_end[strip];
+  endtask
+
+  // One strip end. Its last beat is held and released the given number of
+  // core cycles after the edge where a STATUS write of the given bits is
+  // accepted. The write is driven just before a cfg_clk edge with the slave
+  // idle, so its edge is known before it is issued and the release can come
+  // before it. The flags that the strip starts from are set up by clears
+  // well before its end.
+  task automatic collide(input collision_t kind, input int offset, input logic [31:0] clear,
+                         input logic [31:0] prepare, output logic [31:0] flags);
+    int          strip;
+    logic [31:0] status;
+    logic [31:0] expected;
+    logic [1:0]  response;
+    longint      write_edge;
+    longint      deadline;
+
+    strip = strips_ended;
+    if (strip >= sweep_started) begin
+      fail("no strip left for the sweep");
+      finish_run();
+    end
+    release_beat = (kind == PLAIN_END) ? -1 : strip_output_end[strip] - 1;
+    release_edge = -1;
+    release_seen = -1;
+    queue_next_strip();
+
+    // starting flags
+    if (prepare != 0) begin
+      write_register(STATUS, prepare, 4'b0010);
+      sweep_flags = sweep_flags & ~prepare;
+    end
+    read_status(status);
+    if ((status & FLAGS) != sweep_flags)
+      fail($sformatf("STATUS %08h before the %s, expected flags %03h", status, collision_name(kind), sweep_flags));
+    if (output_index >= strip_output_end[strip] - 128)
+      fail($sformatf("strip %0d in its last bin before the %s was set up", strip, collision_name(kind)));
+
+    if (kind == PLAIN_END) begin
+      wait_output(strip_output_end[strip], output_limit());
+    end else begin
+      wait_output(release_beat, output_limit());
+      deadline = next_edge + 2000;
+      while (m_axis_tvalid !== 1'b1 && next_edge < deadline)
+        @(posedge core_clk);
+      if (m_axis_tvalid !== 1'b1)
+        fail($sformatf("last beat of strip %0d never offered", strip));
+
+      @(negedge core_clk);
+      write_edge   = next_edge + 4 + ((offset < 0) ? -offset : 0);
+      write_edge   = write_edge + write_edge % 2;
+      release_edge = write_edge + offset;
+      while (next_edge < write_edge)
+        @(negedge core_clk);
+      axil_write(STATUS, clear, 4'b0010, response);
+      if (response !== OKAY || write_address_edge != write_edge || write_data_edge != write_edge)
+        fail($sformatf("STATUS write answered %s, accepted on edges %0d and %0d, planned for %0d",
+                       response_name(response), write_address_edge, write_data_edge, write_edge));
+      deadline = next_edge + 200;
+      while (release_seen < 0 && next_edge < deadline)
+        @(posedge core_clk);
+      if (release_seen != release_edge)
+        fail($sformatf("last beat of strip %0d taken on edge %0d, planned for %0d", strip, release_seen, release_edge));
+      release_beat = -1;
+    end
+
+    repeat (48) @(posedge core_clk);
+    read_status(status);
+    flags = status & FLAGS;
+    if (kind == PLAIN_END)
+      note($sformatf("strip %0d: %s, flags %03h", strip, collision_name(kind), flags));
+    else
+      note($sformatf("strip %0d: %s, last beat %0d cycles after the write, flags %03h",
+                     strip, collision_name(kind), offset, flags));
+    if ((flags & (OVERRUN | TLAST_ERROR)) != 0)
+      fail($sformatf("STATUS %08h after strip %0d", status, strip));
+    if (kind == PLAIN_END) begin
+      expected = STRIP_DONE | (sweep_flags & DONE_LOST) | (((sweep_flags & STRIP_DONE) != 0) ? DONE_LOST : 32'h0);
+      if (flags != expected)
+        fail($sformatf("flags %03h after a strip end from %03h, expected %03h", flags, sweep_flags, expected));
+    end else if (!allowed_outcome(kind, flags)) begin
+      fail($sformatf("%s, %0d cycles after the write: flags %03h are no outcome of the collision table",
+                     collision_name(kind), offset, flags));
+    end
+    expect_irq_level(|(flags & shadow[IRQ_ENABLE[5:2]]), $sformatf("with flags %03h and IRQ_ENABLE %08h",
+                                                                  flags, shadow[IRQ_ENABLE[5:2]]));
+    sweep_flags = flags;
+  endtask
+
+  // One collision, after the strip ends that it needs: STRIP_DONE set for
+  // all but the first completion, and DONE_LOST set for the clear of both.
+  task automatic sweep_point(input collision_t kind, input int offset, output logic [31:0] flags);
+    logic [31:0] clear;
+    logic [31:0] prepare;
+
+    while ((kind != FIRST_DONE && (sweep_flags & STRIP_DONE) == 0) ||
+           (kind == BOTH_CLEAR && (sweep_flags & DONE_LOST) == 0))
+      collide(PLAIN_END, 0, 32'h0, 32'h0, flags);
+    case (kind)
+      FIRST_DONE:  begin clear = STRIP_DONE;             prepare = sweep_flags; end
+      SECOND_DONE: begin clear = STRIP_DONE;             prepare = sweep_flags & DONE_LOST; end
+      LOST_CLEAR:  begin clear = DONE_LOST;              prepare = sweep_flags & DONE_LOST; end
+      default:     begin clear = STRIP_DONE | DONE_LOST; prepare = 32'h0; end
+    endcase
+    collide(kind, offset, clear, prepare, flags);
+  endtask
+
+  task automatic expect_outcome(input collision_t kind, input int offset, input int same_edge,
+                                input logic [31:0] flags, input logic [31:0] expected);
+    if (flags != expected)
+      fail($sformatf("%s, %0d cycles after the write (same edge at %0d): flags %03h, expected %03h",
+                     collision_name(kind), offset, same_edge, flags, expected));
+  endtask
+
+  // Strips of one tile back to back, each ending in one collision. The
+  // first completion against the STRIP_DONE clear finds the offset where
+  // the clear arrives on the edge of the last beat, by the rule that a flag
+  // raised on the edge of its clear stays set. The other collisions must
+  // change outcome exactly there, since every flag clear takes as long.
+  task automatic sweep_clears();
+    int          order [];
+    int          same_edge;
+    int          remaining;
+    logic [31:0] status;
+    logic [31:0] flags;
+
+    load_case("short_strips");
+    order = new[SWEEP_STRIPS];
+    foreach (order[i])
+      order[i] = i % 2;
+    arrange_strips(order);
+    write_register(IRQ_ENABLE, DONE_LOST);
+    read_status(status);
+    sweep_flags   = status & FLAGS;
+    input_limit   = 0;
+    input_enable  = 1'b1;
+    program_strip(0);
+    start_strip();
+    sweep_started = 1;
+    input_limit   = strip_input_end[0];
+
+    // first completion, from STRIP_DONE clear
+    same_edge = SWEEP_FIRST - 1;
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      sweep_point(FIRST_DONE, offset, flags);
+      if (!allowed_outcome(FIRST_DONE, flags))
+        continue;
+      if (flags == 0 && same_edge >= SWEEP_FIRST)
+        fail($sformatf("STRIP_DONE cleared by a write %0d cycles before the last beat, kept at %0d",
+                       offset, same_edge));
+      if (flags == STRIP_DONE && same_edge < SWEEP_FIRST)
+        same_edge = offset;
+      if (same_edge >= SWEEP_FIRST && offset > same_edge)
+        break;
+    end
+    if (same_edge <= SWEEP_FIRST) begin
+      fail($sformatf("no offset from %0d to %0d where the STRIP_DONE clear meets the last beat",
+                     SWEEP_FIRST, SWEEP_LAST));
+      finish_run();
+    end
+    note($sformatf("a last beat %0d core cycles after the STATUS write meets the clear", same_edge));
+
+    // second completion against the STRIP_DONE clear
+    for (int offset = same_edge + 2; offset >= same_edge - 2; offset--) begin
+      sweep_point(SECOND_DONE, offset, flags);
+      expect_outcome(SECOND_DONE, offset, same_edge, flags, (offset < same_edge) ? DONE_LOST : STRIP_DONE);
+    end
+
+    // DONE_LOST raised against its own clear
+    for (int offset = same_edge - 2; offset <= same_edge + 2; offset++) begin
+      sweep_point(LOST_CLEAR, offset, flags);
+      expect_outcome(LOST_CLEAR, offset, same_edge, flags,
+                     (offset < same_edge) ? STRIP_DONE : (STRIP_DONE | DONE_LOST));
+    end
+
+    // both clears in one write
+    for (int offset = same_edge + 1; offset >= same_edge - 1; offset--) begin
+      sweep_point(BOTH_CLEAR, offset, flags);
+      expect_outcome(BOTH_CLEAR, offset, same_edge, flags, (offset < same_edge) ? 32'h0 : STRIP_DONE);
+    end
+
+    // the strips started so far end the case
+    remaining    = sweep_started - strips_ended;
+    strip_count  = sweep_started;
+    input_total  = strip_input_end[strip_count - 1];
+    output_total = strip_output_end[strip_count - 1];
+    input_limit  = input_total;
+    note($sformatf("sweep used %0d strips", strip_count));
+    finish_case((remaining == 0) ? sweep_flags :
+                STRIP_DONE | (sweep_flags & DONE_LOST) | (((sweep_flags & STRIP_DONE) != 0) ? DONE_LOST : 32'h0));
+    expect_whole_strips();
   endtask
 
   // input below the consumed rate
@@ -1495,6 +1790,7 @@
     longint      release_edge;
     longint      accept_edge;
     bit          input_flowing;
+    int          polls;
 
     load_case("workload");
     input_enable = 1'b1;
@@ -1570,6 +1866,57 @@
     hold_and_reset(output_total / 128 - 2, 32, 320);
     restart_after_core_reset();
     finish_case(case_flags());
+
+    // Two strips of one tile leave STRIP_DONE and DONE_LOST set and enabled.
+    // A third is held in its second bin until it overruns, and the core is
+    // reset while it is still held.
+    load_case("short_strips");
+    arrange_strips('{0, 1, 0});
+    write_register(IRQ_ENABLE, STRIP_DONE | DONE_LOST);
+    start_strips(0, 1);
+    wait_output(strip_output_end[1], output_limit());
+    repeat (64) @(posedge core_clk);
+    read_status(status);
+    if ((status & FLAGS) != (STRIP_DONE | DONE_LOST))
+      fail($sformatf("STATUS %08h after two strips, expected STRIP_DONE and DONE_LOST", status));
+    expect_irq_level(1'b1, "with STRIP_DONE and DONE_LOST set and enabled");
+    program_strip(2);
+    start_strip();
+    wait_output(strip_output_end[1] + 168, output_limit());
+    output_hold = 1'b1;
+    polls = 0;
+    read_status(status);
+    while ((status & OVERRUN) == 0 && polls < 40) begin
+      repeat (64) @(posedge core_clk);
+      read_status(status);
+      polls = polls + 1;
+    end
+    if ((status & (BUSY | FLAGS)) != (BUSY | STRIP_DONE | OVERRUN | DONE_LOST))
+      fail($sformatf("STATUS %08h in the held strip, expected BUSY, STRIP_DONE, OVERRUN and DONE_LOST", status));
+    note($sformatf("core reset at output beat %0d, %0d cycles into the hold", output_index, 64 * polls));
+
+    @(negedge core_clk);
+    core_rst_n      = 1'b0;
+    input_enable    = 1'b0;
+    stream_rules_on = 1'b0;
+    repeat (3) @(posedge core_clk);
+    stream_blocked = 1'b1;
+    repeat (2) @(posedge cfg_clk);
+    axil_blocked = 1'b1;
+    repeat (24) @(posedge core_clk);
+    wait_cfg_edge_fall();
+    core_rst_n   = 1'b1;
+    axil_blocked = 1'b0;
+    output_hold  = 1'b0;
+
+    read_status(status);
+    if (status != 0)
+      fail($sformatf("STATUS %08h after the core reset in the held strip, expected 0", status));
+    expect_pending_set();
+    expect_irq_level(1'b0, "after the core reset cleared the flags");
+    restart_after_core_reset();
+    finish_case(STRIP_DONE | DONE_LOST);
+    expect_irq_level(1'b1, "with STRIP_DONE and DONE_LOST set and enabled");
   endtask
 
   // Output held from a beat of a bin, then core reset the given number of
@@ -1691,6 +2038,39 @@
     repeat (4) @(posedge cfg_clk);
     if (s_axil_irq !== 1'b1)
       fail("s_axil_irq low with STRIP_DONE set and enabled");
+
+    // Flags kept over a second cfg reset in mid-strip, with DONE_LOST
+    // enabled before it.
+    write_register(IRQ_ENABLE, DONE_LOST);
+    expect_irq_level(1'b1, "with DONE_LOST set and enabled");
+    load_case("short_strips");
+    arrange_strips('{0});
+    start_strips(0, 0);
+    wait_output(40, output_limit());
+    read_status(status);
+    if ((status & (BUSY | FLAGS)) != (BUSY | STRIP_DONE | DONE_LOST))
+      fail($sformatf("STATUS %08h before the second cfg reset, expected BUSY, STRIP_DONE and DONE_LOST", status));
+    note($sformatf("second cfg reset at output beat %0d", output_index));
+
+    @(negedge core_clk);
+    cfg_rst_n = 1'b0;
+    repeat (3) @(posedge cfg_clk);
+    axil_blocked = 1'b1;
+    irq_blocked  = 1'b1;
+    repeat (12) @(posedge cfg_clk);
+    wait_cfg_edge_fall();
+    cfg_rst_n    = 1'b1;
+    axil_blocked = 1'b0;
+    irq_blocked  = 1'b0;
+
+    reset_shadow();
+    expect_pending_set();
+    read_status(status);
+    if ((status & (BUSY | FLAGS)) != (BUSY | STRIP_DONE | DONE_LOST))
+      fail($sformatf("STATUS %08h after the second cfg reset, expected BUSY, STRIP_DONE and DONE_LOST", status));
+    expect_irq_level(1'b0, "after the cfg reset cleared IRQ_ENABLE");
+    finish_case(STRIP_DONE | DONE_LOST);
+    expect_irq_level(1'b0, "with every enable 0");
   endtask
 
   // irq against STATUS and IRQ_ENABLE. A flag that rises during the check
@@ -1847,7 +2227,8 @@
     fork
       start_strips(0, strip_count - 1);
     join_none
-    finish_case(STRIP_DONE | TLAST_ERROR);
+    finish_case(STRIP_DONE | TLAST_ERROR | DONE_LOST);
+    exercise_flag(DONE_LOST, "DONE_LOST");
   endtask
 
   // every register, byte strobes, errors and collisions
