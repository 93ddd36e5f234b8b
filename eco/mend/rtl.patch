--- a/rtl/acr_comb.sv
+++ b/rtl/acr_comb.sv
@@ -358,19 +358,20 @@
   logic [3:0]  update;
   logic [15:0] source_i;
   logic [15:0] source_q;
-  logic [16:0] correction;
-  logic [24:0] next_step;
-  logic [24:0] step;
+  logic [17:0] correction;
+  logic [25:0] next_step;
+  logic [25:0] step;
   logic [23:0] state_old;
   logic [25:0] state_sum;
   logic [23:0] state_new;
 
   assign source_i = first_weight ? previous_i[0] : previous_i[1];
   assign source_q = first_weight ? previous_q[0] : previous_q[1];
-  assign correction = ({source_i[15], source_i} ^ {17{negate_first}})
-                    + ({source_q[15], source_q} ^ {17{negate_second}})
-                    + {16'd0, negate_first}
-                    + {16'd0, negate_second};
+  // Two terms of up to 32768 each: the exact sum reaches +65536 and needs 18 bits
+  assign correction = ({{2{source_i[15]}}, source_i} ^ {18{negate_first}})
+                    + ({{2{source_q[15]}}, source_q} ^ {18{negate_second}})
+                    + {17'd0, negate_first}
+                    + {17'd0, negate_second};
 
   // The step is shifted before its register, so that MU_W does not reach the state adder
   assign next_step = $signed({correction, 8'd0}) >>> mu;
--- a/rtl/acr_tap.sv
+++ b/rtl/acr_tap.sv
@@ -9,6 +9,8 @@
 ) (
   input  logic               tck,
   input  logic               trst_n,
+  input  logic               rst_n,
+  input  logic               core_rst_n,
   input  logic               tms,
   input  logic               tdi,
   output logic               tdo,
@@ -55,6 +57,7 @@
   logic               done_sync;
   logic               done_seen;
   logic               done_rise;
+  logic               core_ready;
   logic               valid;
   logic [4*LANES-1:0] result;
   logic               ctrl_update;
@@ -170,7 +173,13 @@
 
   // BIST request and result
   // The core holds its fail bits stable while done is high, so the copy on
-  // the synchronized done edge is safe.
+  // the synchronized done edge is safe while the core is out of reset. A core
+  // reset clears done and the fail bits at once, while a done edge may already
+  // be in the synchronizer. The raw rst_n therefore clears the core-ready
+  // status here at once, as it does in the APB slave, and a done edge seen
+  // while that status is low gives no result: the request stays and VALID
+  // stays 0. The status rises two tck edges after the core's reset releases,
+  // long before a run started after it can end.
   acr_sync u_done_sync (
     .clk   (tck),
     .rst_n (trst_n),
@@ -178,6 +187,13 @@
     .q     (done_sync)
   );
 
+  acr_sync u_ready_sync (
+    .clk   (tck),
+    .rst_n (rst_n),
+    .d     (core_rst_n),
+    .q     (core_ready)
+  );
+
   assign done_rise = done_sync && !done_seen;
   assign ctrl_update = (state == UPDATE_DR) && (ir == IR_MBIST_CTRL);
 
@@ -189,7 +205,7 @@
       result <= '0;
     end else begin
       done_seen <= done_sync;
-      if (done_rise && bist_request) begin
+      if (done_rise && bist_request && core_ready) begin
         result <= bist_fail;
         valid <= 1'b1;
         bist_request <= 1'b0;
--- a/rtl/acr_top.sv
+++ b/rtl/acr_top.sv
@@ -157,6 +157,8 @@
   ) u_tap (
     .tck          (tck),
     .trst_n       (trst_n),
+    .rst_n        (rst_n),
+    .core_rst_n   (core_rst_n),
     .tms          (tap_tms),
     .tdi          (tap_tdi),
     .tdo          (tap_tdo),
