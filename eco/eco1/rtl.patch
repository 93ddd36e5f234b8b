--- a/rtl/acr_lane_regs.sv
+++ b/rtl/acr_lane_regs.sv
@@ -169,12 +169,31 @@
     end
   end
 
+  // ECO 1: STATUS.LOST_k, set when LOCK_k falls and cleared by writing 1 to bit 12 + k. The fall is
+  // seen against LOCK_k of the previous cycle; a fall in the cycle of a clearing write keeps the flag,
+  // and a read shows a fall of its own cycle at once.
+  logic [2:0] locked_previous;
+  logic [2:0] lost;
+  logic [2:0] lock_fall;
+
+  assign lock_fall = locked_previous & ~locked;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      locked_previous <= '0;
+      lost <= '0;
+    end else begin
+      locked_previous <= locked;
+      lost <= lock_fall | (lost & ~({3{write_status}} & data[14:12]));
+    end
+  end
+
   // Read
   logic [31:0] readable [0:WORDS-1];
   logic [31:0] read_value;
 
   assign readable[0] = {28'd0, comb_enable, tracker_enable};
-  assign readable[1] = {23'd0, overrun, 3'd0, stopped, 1'b0, locked};
+  assign readable[1] = {17'd0, lost | lock_fall, 3'd0, overrun, 3'd0, stopped, 1'b0, locked};
   assign readable[2] = {20'd0, delay};
   assign readable[3] = {20'd0, mu_weight, 4'd0, mu_amplitude};
   assign readable[4] = {15'd0, lock_threshold};
