diff -ru a/rtl/top/axi_config.v b/rtl/top/axi_config.v
--- a/rtl/top/axi_config.v
+++ b/rtl/top/axi_config.v
@@ -32,6 +32,12 @@
   input  wire [15:0] busy_drops,
   input  wire [15:0] resync_count,
 
+  // counts taken out by a write, on the core edge where the AXI clock falls
+  output wire [15:0] take_value,
+  output wire        take_cut_drops,
+  output wire        take_busy_drops,
+  output wire        take_resync_count,
+
   // shadow copies in the core domain
   input  wire        shadow_load,
   output reg  [11:0] shadow_noise,
@@ -40,7 +46,7 @@
   output reg         shadow_enable
 );
 
-  localparam IDENTIFIER = 32'h4d525801;
+  localparam IDENTIFIER = 32'h4d525802;
   localparam ENABLE_RESET = 1'b1;
   localparam NOISE_RESET = 12'h006;
   localparam GAIN_RESET = 8'hf0;
@@ -70,7 +76,7 @@
   reg        write_done;
   reg        write_error;
   reg [9:0]  write_word;
-  reg [11:0] write_value;
+  reg [15:0] write_value;
   reg [1:0]  write_strobe;
 
   wire write_accept = write_ready & axi_awvalid & axi_wvalid;
@@ -86,7 +92,7 @@
       write_done <= 1'b0;
       write_error <= 1'b0;
       write_word <= 10'd0;
-      write_value <= 12'd0;
+      write_value <= 16'd0;
       write_strobe <= 2'd0;
       axi_bvalid <= 1'b0;
     end else begin
@@ -96,7 +102,7 @@
         write_error <= ~write_mapped;
       end
       write_word <= axi_awaddr[11:2];
-      write_value <= axi_wdata[11:0];
+      write_value <= axi_wdata[15:0];
       write_strobe <= axi_wstrb[1:0];
       axi_bvalid <= write_done | response_waiting;
     end
@@ -106,6 +112,15 @@
   assign axi_wready = write_ready;
   assign axi_bresp = {write_error, 1'b0};
 
+  // A counter write is taken out in the cycle after it was accepted, while address and data still hold
+  // it. axi_clock_high picks the one core edge of that cycle on which the AXI clock falls.
+  wire take_edge = write_done & axi_clock_high;
+
+  assign take_value = {write_strobe[1] ? write_value[15:8] : 8'd0, write_strobe[0] ? write_value[7:0] : 8'd0};
+  assign take_cut_drops = take_edge & (write_word == CUT_DROPS_WORD);
+  assign take_busy_drops = take_edge & (write_word == BUSY_DROPS_WORD);
+  assign take_resync_count = take_edge & (write_word == RESYNC_COUNT_WORD);
+
   always @(posedge axi_clock or negedge axi_reset_n) begin
     if (!axi_reset_n) begin
       detect_enable <= ENABLE_RESET;
diff -ru a/rtl/top/bullace_mrx.v b/rtl/top/bullace_mrx.v
--- a/rtl/top/bullace_mrx.v
+++ b/rtl/top/bullace_mrx.v
@@ -212,6 +212,10 @@
   wire [15:0] cut_drops;
   wire [15:0] busy_drops;
   wire [15:0] resync_count;
+  wire [15:0] take_value;
+  wire        take_cut_drops;
+  wire        take_busy_drops;
+  wire        take_resync_count;
 
   sample_input u_sample_input (
     .clk                 (core_clk),
@@ -231,6 +235,9 @@
     .descriptor_drop     (descriptor_drop),
     .abandoned_valid     (abandoned_valid),
     .abandoned_count     (abandoned_count),
+    .take_value          (take_value),
+    .take_cut_drops      (take_cut_drops),
+    .take_resync_count   (take_resync_count),
     .framed              (framed),
     .rotation            (pilot_count),
     .symbol_count        (symbol_count),
@@ -296,6 +303,8 @@
     .queue_push          (queue_push),
     .queue_number        (queue_number),
     .busy_drops          (busy_drops),
+    .take_value          (take_value),
+    .take_busy_drops     (take_busy_drops),
     .tone_valid          (tone_valid),
     .tone_first          (tone_first),
     .tone_pilot          (tone_pilot),
@@ -467,6 +476,10 @@
     .cut_drops      (cut_drops),
     .busy_drops     (busy_drops),
     .resync_count   (resync_count),
+    .take_value     (take_value),
+    .take_cut_drops (take_cut_drops),
+    .take_busy_drops (take_busy_drops),
+    .take_resync_count (take_resync_count),
     .shadow_load    (shadow_load),
     .shadow_noise   (shadow_noise),
     .shadow_gain    (shadow_gain),
diff -ru a/rtl/top/corner_turn.v b/rtl/top/corner_turn.v
--- a/rtl/top/corner_turn.v
+++ b/rtl/top/corner_turn.v
@@ -31,6 +31,8 @@
   output reg  [7:0]   queue_number,
 
   output reg  [15:0]  busy_drops,
+  input  wire [15:0]  take_value,
+  input  wire         take_busy_drops,
 
   // partitions, partition p in the p-th field of each bus
   output wire [3:0]   tone_valid,
@@ -206,8 +208,10 @@
     end
   end
 
-  // drops
-  wire [2:0] lost = waiting_symbols + {2'd0, write_active};
+  // drops, less what software takes out, held within 0 and 65,535
+  wire [2:0]  lost = waiting_symbols + {2'd0, write_active};
+  wire [15:0] busy_take = take_busy_drops ? take_value : 16'd0;
+  wire [17:0] busy_next = {2'd0, busy_drops} + {17'd0, busy_drop} - {2'd0, busy_take};
 
   always @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -215,8 +219,12 @@
       abandoned_valid <= 1'b0;
       abandoned_count <= 2'd0;
     end else begin
-      if (busy_drop && busy_drops != 16'hffff) begin
-        busy_drops <= busy_drops + 16'd1;
+      if (busy_next[17]) begin
+        busy_drops <= 16'd0;
+      end else if (busy_next[16]) begin
+        busy_drops <= 16'hffff;
+      end else begin
+        busy_drops <= busy_next[15:0];
       end
       abandoned_valid <= fft_clear;
       abandoned_count <= lost[2] ? 2'd3 : lost[1:0];
diff -ru a/rtl/top/sample_input.v b/rtl/top/sample_input.v
--- a/rtl/top/sample_input.v
+++ b/rtl/top/sample_input.v
@@ -25,6 +25,11 @@
   input  wire        abandoned_valid,
   input  wire [1:0]  abandoned_count,
 
+  // counts taken out by software
+  input  wire [15:0] take_value,
+  input  wire        take_cut_drops,
+  input  wire        take_resync_count,
+
   // status
   output reg         framed,
   output reg  [1:0]  rotation,
@@ -299,7 +304,12 @@
   reg  [2:0]  cut_increment;
   wire        cut_here = (misplaced_sync & partial) | collides | (stop & partial);
   wire [1:0]  abandoned = abandoned_valid ? abandoned_count : 2'd0;
-  wire [16:0] cut_sum = {1'b0, cut_drops} + {14'd0, cut_increment};
+  wire [15:0] cut_take = take_cut_drops ? take_value : 16'd0;
+  wire [15:0] resync_take = take_resync_count ? take_value : 16'd0;
+
+  // counts and a taken value of one edge both apply, and the result is held within 0 and 65,535
+  wire [17:0] cut_next = {2'd0, cut_drops} + {15'd0, cut_increment} - {2'd0, cut_take};
+  wire [17:0] resync_next = {2'd0, resync_count} + {17'd0, resync} - {2'd0, resync_take};
 
   always @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -308,14 +318,20 @@
       resync_count <= 16'd0;
     end else begin
       cut_increment <= {1'b0, abandoned} + {2'd0, cut_here};
-      if (cut_sum[16]) begin
+      if (cut_next[17]) begin
+        cut_drops <= 16'd0;
+      end else if (cut_next[16]) begin
         cut_drops <= 16'hffff;
       end else begin
-        cut_drops <= cut_sum[15:0];
+        cut_drops <= cut_next[15:0];
       end
 
-      if (resync && resync_count != 16'hffff) begin
-        resync_count <= resync_count + 16'd1;
+      if (resync_next[17]) begin
+        resync_count <= 16'd0;
+      end else if (resync_next[16]) begin
+        resync_count <= 16'hffff;
+      end else begin
+        resync_count <= resync_next[15:0];
       end
     end
   end
