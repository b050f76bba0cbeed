--- a/rtl/az_axil_regs.sv
+++ b/rtl/az_axil_regs.sv
@@ -43,11 +43,11 @@
   output logic [31:0] pending_reramp_bin_phase,
   output logic [31:0] pending_reramp_bin_phase_step,
   output logic        start_level,
-  output logic [2:0]  clear_level,
+  output logic [3:0]  clear_level,
 
   // Core status, read as timed paths
   input  logic [1:0]  held,
-  input  logic [2:0]  flags
+  input  logic [3:0]  flags
 );
 
   localparam logic [1:0] OKAY   = 2'b00;
@@ -191,7 +191,7 @@
         s_axil_bresp <= write_resp;
       end
       start_level <= write_exec & start_request & !start_refused;
-      clear_level <= {3{write_exec & hit_status & write_strb[1]}} & write_data[10:8];
+      clear_level <= {4{write_exec & hit_status & write_strb[1]}} & write_data[11:8];
     end
   end
 
@@ -202,7 +202,7 @@
   // Every byte lane of a register has its own clock gate, so a strobed byte
   // loads the write data with no hold multiplexer.
   logic [PARAMETERS-1:0][31:0] parameter_q;
-  logic [2:0]                  irq_enable;
+  logic [3:0]                  irq_enable;
 
   // TILES resets to one. It is stored as TILES ^ TILES_RESET, because no
   // approved flop has a set input.
@@ -274,7 +274,7 @@
     if (!rst_n) begin
       irq_enable <= '0;
     end else if (write_exec & hit_irq_enable & write_strb[1]) begin
-      irq_enable <= write_data[10:8];
+      irq_enable <= write_data[11:8];
     end
   end
 
@@ -297,8 +297,8 @@
     read_mapped = 1'b1;
     case (read_word)
       ADDR_CTRL:       read_value = '0;
-      ADDR_STATUS:     read_value = {21'd0, flags, 6'd0, queue_full, busy};
-      ADDR_IRQ_ENABLE: read_value = {21'd0, irq_enable, 8'd0};
+      ADDR_STATUS:     read_value = {20'd0, flags, 6'd0, queue_full, busy};
+      ADDR_IRQ_ENABLE: read_value = {20'd0, irq_enable, 8'd0};
       ADDR_TILES:      read_value = {16'd0, pending_tiles};
       default: begin
         read_mapped = 1'b0;
--- a/rtl/az_focuser.sv
+++ b/rtl/az_focuser.sv
@@ -89,9 +89,9 @@
   logic [31:0]      pending_reramp_bin_phase;
   logic [31:0]      pending_reramp_bin_phase_step;
   logic             start_level;
-  logic [2:0]       clear_level;
+  logic [3:0]       clear_level;
   logic [1:0]       held;
-  logic [2:0]       flags;
+  logic [3:0]       flags;
 
   az_axil_regs u_regs (
     .clk                           (cfg_clk),
--- a/rtl/az_strip_ctrl.sv
+++ b/rtl/az_strip_ctrl.sv
@@ -10,7 +10,7 @@
 
   // Commands and pending set from the cfg domain
   input  logic              start_level,
-  input  logic [2:0]        clear_level,
+  input  logic [3:0]        clear_level,
   input  logic [15:0]       pending_tiles,
   input  logic [31:0]       pending_deramp_phase,
   input  logic [31:0]       pending_deramp_freq,
@@ -51,7 +51,7 @@
   output logic              seq_active,
   output logic              seq_parity,
   output logic [1:0]        held,
-  output logic [2:0]        flags
+  output logic [3:0]        flags
 );
 
   // --------------------------------------------------------------------------
@@ -61,9 +61,9 @@
   // The cfg levels last two core cycles. The detectors remember a low level,
   // so a level that is still high when the core reset ends is not taken.
   logic       start_was_low;
-  logic [2:0] clear_was_low;
+  logic [3:0] clear_was_low;
   logic       start_edge;
-  logic [2:0] clear_edge;
+  logic [3:0] clear_edge;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -192,9 +192,13 @@
   // Sticky flags
   // --------------------------------------------------------------------------
 
-  logic [2:0] flag_set;
+  logic [3:0] flag_set;
+  logic       done_lost;
 
-  assign flag_set = {tlast_error, overrun, out_done};
+  // A completion merged into STRIP_DONE, unless software cleared STRIP_DONE
+  // on the same edge and so took the earlier one
+  assign done_lost = out_done & flags[0] & !clear_edge[0];
+  assign flag_set  = {done_lost, tlast_error, overrun, out_done};
 
   // A flag raised in the cycle of its clear stays set.
   always_ff @(posedge clk or negedge rst_n) begin
