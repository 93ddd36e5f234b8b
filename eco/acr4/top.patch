--- a/rtl/acr_top.sv
+++ b/rtl/acr_top.sv
@@ -1,8 +1,8 @@
 // gmunden-acr top level: lanes, register access, TAP and memory BIST
 module acr_top #(
-  parameter int          LANES = 3,
-  parameter int          SCAN_CHAINS = 40,
-  parameter logic [31:0] IDCODE = 32'h10AC_5001
+  parameter int          LANES = 4,
+  parameter int          SCAN_CHAINS = 52,
+  parameter logic [31:0] IDCODE = 32'h10AC_4001
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
