--- a/rtl/dnr.v
+++ b/rtl/dnr.v
@@ -101,6 +101,7 @@
   wire [15:0]  stat_early_sof;
   wire [15:0]  stat_abandoned;
   wire [15:0]  stat_taken;
+  wire         stat_out_ready;
 
   dnr_regs u_regs (
     .hclk             (hclk),
@@ -132,7 +133,8 @@
     .stat_long_lines  (stat_long_lines),
     .stat_early_sof   (stat_early_sof),
     .stat_abandoned   (stat_abandoned),
-    .stat_taken       (stat_taken)
+    .stat_taken       (stat_taken),
+    .stat_out_ready   (stat_out_ready)
   );
 
   // memory bist controller
@@ -214,6 +216,7 @@
     .stat_early_sof   (stat_early_sof),
     .stat_abandoned   (stat_abandoned),
     .stat_taken       (stat_taken),
+    .stat_out_ready   (stat_out_ready),
     .mbist_quiesce    (mbist_quiesce),
     .core_idle        (core_idle),
     .lb_ce            (lb_ce),
--- a/rtl/dnr_core.v
+++ b/rtl/dnr_core.v
@@ -36,6 +36,7 @@
   output wire [15:0]   stat_early_sof,
   output wire [15:0]   stat_abandoned,
   output wire [15:0]   stat_taken,
+  output wire          stat_out_ready,
 
   input  wire          mbist_quiesce,
   output wire          core_idle,
@@ -351,6 +352,7 @@
     .ev_early_sof     (ev_early_sof),
     .ev_abandon       (ev_abandon),
     .ev_set_taken     (set_taken),
+    .out_ready        (m_axis_tready),
     .stat_req         (stat_req),
     .stat_ack         (stat_ack),
     .stat_fresh       (stat_fresh),
@@ -358,7 +360,8 @@
     .stat_long_lines  (stat_long_lines),
     .stat_early_sof   (stat_early_sof),
     .stat_abandoned   (stat_abandoned),
-    .stat_taken       (stat_taken)
+    .stat_taken       (stat_taken),
+    .stat_out_ready   (stat_out_ready)
   );
 
 endmodule
--- a/rtl/dnr_regs.v
+++ b/rtl/dnr_regs.v
@@ -9,7 +9,7 @@
   input  wire         hwrite,
   input  wire [19:0]  hwdata,
   input  wire         hready,
-  output reg  [31:0]  hrdata,
+  output wire [31:0]  hrdata,
   output wire         hreadyout,
   output wire         hresp,
   output wire         irq,
@@ -31,7 +31,8 @@
   input  wire [15:0]  stat_long_lines,
   input  wire [15:0]  stat_early_sof,
   input  wire [15:0]  stat_abandoned,
-  input  wire [15:0]  stat_taken
+  input  wire [15:0]  stat_taken,
+  input  wire         stat_out_ready
 );
 
   localparam [9:0] ADDR_ID         = 10'h000;
@@ -48,7 +49,7 @@
   localparam [9:0] ADDR_EARLY      = 10'h016;
   localparam [9:0] ADDR_ABANDONED  = 10'h017;
 
-  localparam [31:0] BLOCK_ID = 32'h444E5201;
+  localparam [31:0] BLOCK_ID = 32'h444E5202;
 
   // revision: bits 7:0 of the block ID, set in metal
   wire [7:0] revision;
@@ -344,6 +345,17 @@
     end
   end
 
+  // output ready as the core sampled it at the last snapshot, for the metal-only ECO rehearsal
+  reg         out_ready_copy;
+
+  always @(posedge hclk) begin
+    if (hrst) begin
+      out_ready_copy <= 1'b0;
+    end else if (stat_take) begin
+      out_ready_copy <= stat_out_ready;
+    end
+  end
+
   // interrupt sources
   // The first snapshot after a core reset is compared with zero, because the core
   // counters restarted there. The first one after hresetn only loads the copies.
@@ -374,29 +386,52 @@
   wire commit_busy = copy_busy | held_valid;
   wire commit_held = copy_busy & held_valid;
 
+  reg  [31:0] read_data;
+
   always @(*) begin
     case (dphase_addr)
-      ADDR_ID:          hrdata = {BLOCK_ID[31:8], revision};
-      ADDR_WIDTH:       hrdata = {22'd0, width_reg};
-      ADDR_HEIGHT:      hrdata = {23'd0, height_reg};
-      ADDR_THRESH:      hrdata = {12'd0, thresh_reg};
-      ADDR_COMMIT:      hrdata = {count_taken, 14'd0, commit_held, commit_busy};
-      ADDR_GAIN:        hrdata = {16'd0, gain_reg[15:0]};
-      ADDR_GAIN + 1:    hrdata = {16'd0, gain_reg[31:16]};
-      ADDR_GAIN + 2:    hrdata = {16'd0, gain_reg[47:32]};
-      ADDR_GAIN + 3:    hrdata = {16'd0, gain_reg[63:48]};
-      ADDR_OFFSET:      hrdata = {16'd0, offset_reg[15:0]};
-      ADDR_OFFSET + 1:  hrdata = {16'd0, offset_reg[31:16]};
-      ADDR_OFFSET + 2:  hrdata = {16'd0, offset_reg[47:32]};
-      ADDR_OFFSET + 3:  hrdata = {16'd0, offset_reg[63:48]};
-      ADDR_IRQ_STATUS:  hrdata = {27'd0, irq_status};
-      ADDR_IRQ_ENABLE:  hrdata = {27'd0, irq_enable};
-      ADDR_SHORT:       hrdata = {16'd0, count_short};
-      ADDR_LONG:        hrdata = {16'd0, count_long};
-      ADDR_EARLY:       hrdata = {16'd0, count_early};
-      ADDR_ABANDONED:   hrdata = {16'd0, count_abandoned};
-      default:          hrdata = 32'd0;
+      ADDR_ID:          read_data = {BLOCK_ID[31:8], revision};
+      ADDR_WIDTH:       read_data = {22'd0, width_reg};
+      ADDR_HEIGHT:      read_data = {23'd0, height_reg};
+      ADDR_THRESH:      read_data = {12'd0, thresh_reg};
+      ADDR_COMMIT:      read_data = {count_taken, 14'd0, commit_held, commit_busy};
+      ADDR_GAIN:        read_data = {16'd0, gain_reg[15:0]};
+      ADDR_GAIN + 1:    read_data = {16'd0, gain_reg[31:16]};
+      ADDR_GAIN + 2:    read_data = {16'd0, gain_reg[47:32]};
+      ADDR_GAIN + 3:    read_data = {16'd0, gain_reg[63:48]};
+      ADDR_OFFSET:      read_data = {16'd0, offset_reg[15:0]};
+      ADDR_OFFSET + 1:  read_data = {16'd0, offset_reg[31:16]};
+      ADDR_OFFSET + 2:  read_data = {16'd0, offset_reg[47:32]};
+      ADDR_OFFSET + 3:  read_data = {16'd0, offset_reg[63:48]};
+      ADDR_IRQ_STATUS:  read_data = {27'd0, irq_status};
+      ADDR_IRQ_ENABLE:  read_data = {27'd0, irq_enable};
+      ADDR_SHORT:       read_data = {16'd0, count_short};
+      ADDR_LONG:        read_data = {16'd0, count_long};
+      ADDR_EARLY:       read_data = {16'd0, count_early};
+      ADDR_ABANDONED:   read_data = {16'd0, count_abandoned};
+      default:          read_data = 32'd0;
     endcase
   end
 
+  // The rehearsal register joins the read data in a module of its own, so that the bank's multiplexer keeps
+  // revision A's form and the metal change adds only the new term.
+  dnr_rehearsal_read u_rehearsal_read (
+    .addr       (dphase_addr),
+    .ready_copy (out_ready_copy),
+    .data_in    (read_data),
+    .data_out   (hrdata)
+  );
+
+endmodule
+
+(* keep_hierarchy *)
+module dnr_rehearsal_read (
+  input  wire [9:0]  addr,
+  input  wire        ready_copy,
+  input  wire [31:0] data_in,
+  output wire [31:0] data_out
+);
+
+  assign data_out = {data_in[31:1], data_in[0] | (addr == 10'h01A & ready_copy)};
+
 endmodule
--- a/rtl/dnr_status.v
+++ b/rtl/dnr_status.v
@@ -7,6 +7,7 @@
   input  wire        ev_early_sof,
   input  wire        ev_abandon,
   input  wire        ev_set_taken,
+  input  wire        out_ready,
 
   output reg         stat_req,
   input  wire        stat_ack,
@@ -15,7 +16,8 @@
   output reg  [15:0] stat_long_lines,
   output reg  [15:0] stat_early_sof,
   output reg  [15:0] stat_abandoned,
-  output reg  [15:0] stat_taken
+  output reg  [15:0] stat_taken,
+  output reg         stat_out_ready
 );
 
   // event counters
@@ -103,6 +105,7 @@
       stat_early_sof <= early_sof;
       stat_abandoned <= abandoned;
       stat_taken <= taken;
+      stat_out_ready <= out_ready;
     end
   end
 
--- a/rtl/dnr_tap.v
+++ b/rtl/dnr_tap.v
@@ -32,7 +32,7 @@
   localparam MBIST_RUN = 4'b1001;
   localparam MBIST_RESULT = 4'b1010;
 
-  localparam [31:0] ID_VALUE = 32'h1D0E1001;
+  localparam [31:0] ID_VALUE = 32'h2D0E1001;
 
   // version: bits 31:28 of the IDCODE, set in metal
   wire [3:0] version;
