diff -ruN a/rtl/top/axi_config.v b/rtl/top/axi_config.v
--- a/rtl/top/axi_config.v
+++ b/rtl/top/axi_config.v
@@ -32,6 +32,12 @@
   input  wire [15:0] busy_drops,
   input  wire [15:0] resync_count,
 
+  // the counter write as the pins registered it, for the counts taken out
+  output reg         write_done,
+  output reg  [9:0]  write_word,
+  output reg  [15:0] write_value,
+  output reg  [1:0]  write_strobe,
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
@@ -67,11 +73,7 @@
   // write channel: address and data are registered at the pins, and ready rises
   // one cycle after both valids, so the accepting edge uses registered values
   reg        write_ready;
-  reg        write_done;
   reg        write_error;
-  reg [9:0]  write_word;
-  reg [11:0] write_value;
-  reg [1:0]  write_strobe;
 
   wire write_accept = write_ready & axi_awvalid & axi_wvalid;
   wire write_mapped = (write_word == ID_WORD) | (write_word == CONTROL_WORD) | (write_word == NOISE_WORD) |
@@ -86,7 +88,7 @@
       write_done <= 1'b0;
       write_error <= 1'b0;
       write_word <= 10'd0;
-      write_value <= 12'd0;
+      write_value <= 16'd0;
       write_strobe <= 2'd0;
       axi_bvalid <= 1'b0;
     end else begin
@@ -96,7 +98,7 @@
         write_error <= ~write_mapped;
       end
       write_word <= axi_awaddr[11:2];
-      write_value <= axi_wdata[11:0];
+      write_value <= axi_wdata[15:0];
       write_strobe <= axi_wstrb[1:0];
       axi_bvalid <= write_done | response_waiting;
     end
diff -ruN a/rtl/top/bullace_mrx.v b/rtl/top/bullace_mrx.v
--- a/rtl/top/bullace_mrx.v
+++ b/rtl/top/bullace_mrx.v
@@ -212,6 +212,16 @@
   wire [15:0] cut_drops;
   wire [15:0] busy_drops;
   wire [15:0] resync_count;
+  wire [2:0]  cut_increment;
+  wire        write_done;
+  wire [9:0]  write_word;
+  wire [15:0] write_value;
+  wire [1:0]  write_strobe;
+  wire        cut_taking;
+  wire        busy_taking;
+  wire        resync_taking;
+  wire [15:0] taken;
+  wire [15:0] taken_counted;
 
   sample_input u_sample_input (
     .clk                 (core_clk),
@@ -235,7 +245,12 @@
     .rotation            (pilot_count),
     .symbol_count        (symbol_count),
     .cut_drops           (cut_drops),
-    .resync_count        (resync_count)
+    .resync_count        (resync_count),
+    .cut_increment       (cut_increment),
+    .cut_taking          (cut_taking),
+    .resync_taking       (resync_taking),
+    .taken               (taken),
+    .taken_counted       (taken_counted)
   );
 
   fft u_fft (
@@ -296,6 +311,9 @@
     .queue_push          (queue_push),
     .queue_number        (queue_number),
     .busy_drops          (busy_drops),
+    .busy_taking         (busy_taking),
+    .taken               (taken),
+    .taken_counted       (taken_counted),
     .tone_valid          (tone_valid),
     .tone_first          (tone_first),
     .tone_pilot          (tone_pilot),
@@ -437,6 +455,24 @@
     .result_data   (result_data)
   );
 
+  // counts taken out by a write
+  count_take u_count_take (
+    .axi_clock_high (axi_clock_high),
+    .write_done     (write_done),
+    .write_word     (write_word),
+    .write_value    (write_value),
+    .write_strobe   (write_strobe),
+    .cut_drops      (cut_drops),
+    .cut_increment  (cut_increment),
+    .busy_drops     (busy_drops),
+    .resync_count   (resync_count),
+    .cut_taking     (cut_taking),
+    .busy_taking    (busy_taking),
+    .resync_taking  (resync_taking),
+    .taken          (taken),
+    .taken_counted  (taken_counted)
+  );
+
   // configuration
   axi_config u_axi_config (
     .axi_clock      (axi_clock),
@@ -467,6 +503,10 @@
     .cut_drops      (cut_drops),
     .busy_drops     (busy_drops),
     .resync_count   (resync_count),
+    .write_done     (write_done),
+    .write_word     (write_word),
+    .write_value    (write_value),
+    .write_strobe   (write_strobe),
     .shadow_load    (shadow_load),
     .shadow_noise   (shadow_noise),
     .shadow_gain    (shadow_gain),
diff -ruN a/rtl/top/corner_turn.v b/rtl/top/corner_turn.v
--- a/rtl/top/corner_turn.v
+++ b/rtl/top/corner_turn.v
@@ -31,6 +31,9 @@
   output reg  [7:0]   queue_number,
 
   output reg  [15:0]  busy_drops,
+  input  wire         busy_taking,
+  input  wire [15:0]  taken,
+  input  wire [15:0]  taken_counted,
 
   // partitions, partition p in the p-th field of each bus
   output wire [3:0]   tone_valid,
@@ -206,8 +209,26 @@
     end
   end
 
-  // drops
-  wire [2:0] lost = waiting_symbols + {2'd0, write_active};
+  // drops, and the value that a take puts in their place
+  wire [2:0]  lost = waiting_symbols + {2'd0, write_active};
+  wire [15:0] busy_kept = (busy_drop && busy_drops != 16'hffff) ? busy_drops + 16'd1 : busy_drops;
+  wire [15:0] busy_picked;
+  wire [15:0] busy_next;
+
+  take_pick u_busy_pick (
+    .count_low     (busy_drops[0]),
+    .kept          (busy_kept),
+    .taken         (taken),
+    .taken_counted (taken_counted),
+    .picked        (busy_picked)
+  );
+
+  take_replace u_busy_take (
+    .taking (busy_taking),
+    .kept   (busy_kept),
+    .taken  (busy_picked),
+    .next   (busy_next)
+  );
 
   always @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -215,9 +236,7 @@
       abandoned_valid <= 1'b0;
       abandoned_count <= 2'd0;
     end else begin
-      if (busy_drop && busy_drops != 16'hffff) begin
-        busy_drops <= busy_drops + 16'd1;
-      end
+      busy_drops <= busy_next;
       abandoned_valid <= fft_clear;
       abandoned_count <= lost[2] ? 2'd3 : lost[1:0];
     end
diff -ruN a/rtl/top/count_take.v b/rtl/top/count_take.v
--- a/rtl/top/count_take.v
+++ b/rtl/top/count_take.v
@@ -0,0 +1,56 @@
+module count_take (
+  input  wire        axi_clock_high,
+  input  wire        write_done,
+  input  wire [9:0]  write_word,
+  input  wire [15:0] write_value,
+  input  wire [1:0]  write_strobe,
+  input  wire [15:0] cut_drops,
+  input  wire [2:0]  cut_increment,
+  input  wire [15:0] busy_drops,
+  input  wire [15:0] resync_count,
+  output wire        cut_taking,
+  output wire        busy_taking,
+  output wire        resync_taking,
+  output wire [15:0] taken,
+  output wire [15:0] taken_counted
+);
+
+  localparam CUT_DROPS_WORD = 10'h00a;
+  localparam BUSY_DROPS_WORD = 10'h00b;
+  localparam RESYNC_COUNT_WORD = 10'h00c;
+
+  // A counter write is taken out on the core edge where the AXI clock next rises after the accepting
+  // edge, while the write registers still hold it. The counters use these registers only on such
+  // edges, a whole AXI cycle after they were loaded.
+  wire take_edge = ~axi_clock_high;
+  wire cut_selected = write_done & (write_word == CUT_DROPS_WORD);
+  wire busy_selected = write_done & (write_word == BUSY_DROPS_WORD);
+  wire resync_selected = write_done & (write_word == RESYNC_COUNT_WORD);
+
+  assign cut_taking = take_edge & cut_selected;
+  assign busy_taking = take_edge & busy_selected;
+  assign resync_taking = take_edge & resync_selected;
+
+  // the written value, a byte taken as zero where its strobe is low
+  wire [15:0] value = {write_strobe[1] ? write_value[15:8] : 8'd0, write_strobe[0] ? write_value[7:0] : 8'd0};
+
+  // A write takes from one counter at a time, so the three share the subtraction. taken_counted is
+  // for a counter that also counts one on the edge of the take.
+  wire [15:0] count = cut_selected ? cut_drops : busy_selected ? busy_drops : resync_count;
+  wire [2:0]  increment = cut_selected ? cut_increment : 3'd0;
+
+  count_update u_taken (
+    .count     (count),
+    .increment (increment),
+    .value     (value),
+    .next      (taken)
+  );
+
+  count_update u_taken_counted (
+    .count     (count),
+    .increment (3'd1),
+    .value     (value),
+    .next      (taken_counted)
+  );
+
+endmodule
diff -ruN a/rtl/top/count_update.v b/rtl/top/count_update.v
--- a/rtl/top/count_update.v
+++ b/rtl/top/count_update.v
@@ -0,0 +1,50 @@
+module count_update (
+  input  wire [15:0] count,
+  input  wire [2:0]  increment,
+  input  wire [15:0] value,
+  output wire [15:0] next
+);
+
+  // The increment is added first and held at 65,535, then the value is taken out, stopping at zero.
+  // An increment of at most seven passes 65,535 only from a count whose upper bits are all ones.
+  wire saturated = (&count[15:3]) & (({1'b0, count[2:0]} + {1'b0, increment}) > 4'd7);
+
+  // count plus increment less value, the three terms first reduced to two by a carry-save stage
+  wire [17:0] term_count = {2'd0, count};
+  wire [17:0] term_increment = {15'd0, increment};
+  wire [17:0] term_value = ~{2'd0, value};
+  wire [17:0] partial_sum = term_count ^ term_increment ^ term_value;
+  wire [17:0] partial_carry = {(term_count[16:0] & term_increment[16:0]) | (term_count[16:0] & term_value[16:0]) |
+                               (term_increment[16:0] & term_value[16:0]), 1'b0};
+
+  // Parallel-prefix sum of the two, with the carry in of one that completes the value's two's
+  // complement, so that a carry crosses the word in five levels of logic rather than one per bit.
+  reg  [17:0] carry_generate [0:5];
+  reg  [17:0] carry_propagate [0:5];
+  integer level;
+  integer position;
+
+  always @(*) begin
+    carry_generate[0] = partial_sum & partial_carry;
+    carry_propagate[0] = partial_sum ^ partial_carry;
+    carry_generate[0][0] = partial_sum[0] | partial_carry[0];
+    for (level = 1; level <= 5; level = level + 1) begin
+      for (position = 0; position < 18; position = position + 1) begin
+        if (position >= (1 << (level - 1))) begin
+          carry_generate[level][position] = carry_generate[level - 1][position] |
+              (carry_propagate[level - 1][position] & carry_generate[level - 1][position - (1 << (level - 1))]);
+          carry_propagate[level][position] = carry_propagate[level - 1][position] &
+              carry_propagate[level - 1][position - (1 << (level - 1))];
+        end else begin
+          carry_generate[level][position] = carry_generate[level - 1][position];
+          carry_propagate[level][position] = carry_propagate[level - 1][position];
+        end
+      end
+    end
+  end
+
+  wire [17:0] total = partial_sum ^ partial_carry ^ {carry_generate[5][16:0], 1'b1};
+
+  assign next = saturated ? ~value : total[17] ? 16'd0 : total[15:0];
+
+endmodule
diff -ruN a/rtl/top/sample_input.v b/rtl/top/sample_input.v
--- a/rtl/top/sample_input.v
+++ b/rtl/top/sample_input.v
@@ -30,7 +30,14 @@
   output reg  [1:0]  rotation,
   output reg  [31:0] symbol_count,
   output reg  [15:0] cut_drops,
-  output reg  [15:0] resync_count
+  output reg  [15:0] resync_count,
+  output reg  [2:0]  cut_increment,
+
+  // counts taken out by software
+  input  wire        cut_taking,
+  input  wire        resync_taking,
+  input  wire [15:0] taken,
+  input  wire [15:0] taken_counted
 );
 
   localparam LAST_POSITION = 9'd287;
@@ -295,11 +302,37 @@
     end
   end
 
-  // counters, the drops added a cycle late
-  reg  [2:0]  cut_increment;
+  // counters, the drops added a cycle late, and the values that a take puts in their place
   wire        cut_here = (misplaced_sync & partial) | collides | (stop & partial);
   wire [1:0]  abandoned = abandoned_valid ? abandoned_count : 2'd0;
   wire [16:0] cut_sum = {1'b0, cut_drops} + {14'd0, cut_increment};
+  wire [15:0] cut_kept = cut_sum[16] ? 16'hffff : cut_sum[15:0];
+  wire [15:0] resync_kept = (resync && resync_count != 16'hffff) ? resync_count + 16'd1 : resync_count;
+  wire [15:0] cut_next;
+  wire [15:0] resync_picked;
+  wire [15:0] resync_next;
+
+  take_replace u_cut_take (
+    .taking (cut_taking),
+    .kept   (cut_kept),
+    .taken  (taken),
+    .next   (cut_next)
+  );
+
+  take_pick u_resync_pick (
+    .count_low     (resync_count[0]),
+    .kept          (resync_kept),
+    .taken         (taken),
+    .taken_counted (taken_counted),
+    .picked        (resync_picked)
+  );
+
+  take_replace u_resync_take (
+    .taking (resync_taking),
+    .kept   (resync_kept),
+    .taken  (resync_picked),
+    .next   (resync_next)
+  );
 
   always @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -308,15 +341,8 @@
       resync_count <= 16'd0;
     end else begin
       cut_increment <= {1'b0, abandoned} + {2'd0, cut_here};
-      if (cut_sum[16]) begin
-        cut_drops <= 16'hffff;
-      end else begin
-        cut_drops <= cut_sum[15:0];
-      end
-
-      if (resync && resync_count != 16'hffff) begin
-        resync_count <= resync_count + 16'd1;
-      end
+      cut_drops <= cut_next;
+      resync_count <= resync_next;
     end
   end
 
diff -ruN a/rtl/top/take_pick.v b/rtl/top/take_pick.v
--- a/rtl/top/take_pick.v
+++ b/rtl/top/take_pick.v
@@ -0,0 +1,15 @@
+module take_pick (
+  input  wire        count_low,
+  input  wire [15:0] kept,
+  input  wire [15:0] taken,
+  input  wire [15:0] taken_counted,
+  output wire [15:0] picked
+);
+
+  // The count that the edge would keep without a take differs from the count in its lowest bit exactly
+  // when the edge counts one, since a count that is held at 65,535 counts nothing.
+  wire counted = kept[0] ^ count_low;
+
+  assign picked = counted ? taken_counted : taken;
+
+endmodule
diff -ruN a/rtl/top/take_replace.v b/rtl/top/take_replace.v
--- a/rtl/top/take_replace.v
+++ b/rtl/top/take_replace.v
@@ -0,0 +1,10 @@
+module take_replace (
+  input  wire        taking,
+  input  wire [15:0] kept,
+  input  wire [15:0] taken,
+  output wire [15:0] next
+);
+
+  assign next = taking ? taken : kept;
+
+endmodule
