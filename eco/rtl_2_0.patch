# ==============================================================================
# rtl_2_0.patch
# Release 2.0 RTL from the RTL of record
# ==============================================================================
# Written by git diff -R from the RTL of record in rtl/ (release 2.1) to the RTL
# of release 2.0 (commit 57617a7). Applied to a copy of rtl/, it gives the RTL
# that the release 2.0 base is built from, which the metal-only change of
# release 2.1 then starts from.

diff --git b/rtl/nleq.sv a/rtl/nleq.sv
index 1d4eb1a..ff88962 100644
--- b/rtl/nleq.sv
+++ a/rtl/nleq.sv
@@ -239,6 +239,7 @@ module nleq #(
 `endif
       .clk     (clk),
       .rst_n   (rst_core_n),
+      .test_mode (test_mode),
       .scan_en (scan_en),
       .csb     (burst_csb[b]),
       .web     (burst_web[b]),
@@ -354,6 +355,7 @@ module nleq #(
 `endif
       .clk     (clk),
       .rst_n   (rst_core_n),
+      .test_mode (test_mode),
       .scan_en (scan_en),
       .csb     (kernel_csb[b]),
       .web     (kernel_web),
diff --git b/rtl/nleq_sram_256x32.sv a/rtl/nleq_sram_256x32.sv
index ddfb484..434418a 100644
--- b/rtl/nleq_sram_256x32.sv
+++ a/rtl/nleq_sram_256x32.sv
@@ -10,6 +10,7 @@ module nleq_sram_256x32 (
 `endif
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        scan_en,
   input  logic        csb,
   input  logic        web,
@@ -34,12 +35,11 @@ module nleq_sram_256x32 (
   // test_mode alone also bypasses the reset synchronizers with the block
   // running as in function, and the window then reads and writes the banks.
   // A scan test is told apart by its shift cycles: from the first one until
-  // a core reset is clocked, this register holds 1, whatever the order in
-  // which scan_en, test_mode and the resets leave the test. It is in no scan
-  // chain, so that neither shift nor capture can clear it, and the core reset
-  // that starts a bypass session or function clears its power-up value.
+  // test_mode falls or a core reset is clocked, this register holds 1. It is
+  // in no scan chain, so that neither shift nor capture can clear it, and
+  // the core reset that starts a bypass session clears its power-up value.
   always_ff @(posedge clk) begin
-    scan_seen <= scan_en | (scan_seen & rst_n);
+    scan_seen <= test_mode & (scan_en | (scan_seen & rst_n));
   end
 
   // Select at the macro pin
diff --git b/rtl/nleq_sram_512x32.sv a/rtl/nleq_sram_512x32.sv
index a2c59e3..93efcdc 100644
--- b/rtl/nleq_sram_512x32.sv
+++ a/rtl/nleq_sram_512x32.sv
@@ -10,6 +10,7 @@ module nleq_sram_512x32 (
 `endif
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        scan_en,
   input  logic        csb,
   input  logic        web,
@@ -34,12 +35,11 @@ module nleq_sram_512x32 (
   // test_mode alone also bypasses the reset synchronizers with the block
   // running as in function, and the window then reads and writes the banks.
   // A scan test is told apart by its shift cycles: from the first one until
-  // a core reset is clocked, this register holds 1, whatever the order in
-  // which scan_en, test_mode and the resets leave the test. It is in no scan
-  // chain, so that neither shift nor capture can clear it, and the core reset
-  // that starts a bypass session or function clears its power-up value.
+  // test_mode falls or a core reset is clocked, this register holds 1. It is
+  // in no scan chain, so that neither shift nor capture can clear it, and
+  // the core reset that starts a bypass session clears its power-up value.
   always_ff @(posedge clk) begin
-    scan_seen <= scan_en | (scan_seen & rst_n);
+    scan_seen <= test_mode & (scan_en | (scan_seen & rst_n));
   end
 
   // Select at the macro pin
