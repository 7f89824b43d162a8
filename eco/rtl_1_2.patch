# ==============================================================================
# rtl_1_2.patch
# Deselect edge for every SRAM macro
# ==============================================================================
# Applied by make to a copy of rtl/ (eco/patch.mk). The RTL of release 1.1 in
# rtl/ stays as it is, so that the flow rebuilds the routed base that the
# functional ECO starts from.

diff --git a/rtl/nleq.sv b/rtl/nleq.sv
index d54bd63..1d4eb1a 100644
--- a/rtl/nleq.sv
+++ b/rtl/nleq.sv
@@ -238,6 +238,7 @@ module nleq #(
       .vssd1   (vssd1),
 `endif
       .clk     (clk),
+      .rst_n   (rst_core_n),
       .scan_en (scan_en),
       .csb     (burst_csb[b]),
       .web     (burst_web[b]),
@@ -352,6 +353,7 @@ module nleq #(
       .vssd1   (vssd1),
 `endif
       .clk     (clk),
+      .rst_n   (rst_core_n),
       .scan_en (scan_en),
       .csb     (kernel_csb[b]),
       .web     (kernel_web),
diff --git a/rtl/nleq_sram_256x32.sv b/rtl/nleq_sram_256x32.sv
index 71e21f7..c3f2865 100644
--- a/rtl/nleq_sram_256x32.sv
+++ b/rtl/nleq_sram_256x32.sv
@@ -9,6 +9,7 @@ module nleq_sram_256x32 (
   inout  wire         vssd1,
 `endif
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        scan_en,
   input  logic        csb,
   input  logic        web,
@@ -21,17 +22,28 @@ module nleq_sram_256x32 (
   logic [31:0] macro_dout;
   logic [31:0] unused_dout;
   logic        read_pending;
+  logic        selected;
   logic        macro_clk;
   logic        capture_clk;
 
   // Macro clock
-  // Port 0 is clocked only in the cycles that select it. The test enable
-  // stays low because the macro is in no scan chain. Port 1 is unused, and
-  // its clock follows port 0's, since a clock pin tied low would leave the
-  // timing checks of its tied inputs without a clock.
+  // Port 0 is clocked in the cycles that select it and in the cycle after,
+  // whose edge latches the deselect, so that no word line stays on while the
+  // clock rests low. The core reset sets the select flag, which clocks the
+  // macro in every reset cycle with both selects high. The test enable stays
+  // low because the macro is in no scan chain. Port 1 is unused, and its
+  // clock follows port 0's, since a clock pin tied low would leave the timing
+  // checks of its tied inputs without a clock.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      selected <= 1'b1;
+    else
+      selected <= ~csb;
+  end
+
   nleq_clock_gate u_gate_macro (
     .clk         (clk),
-    .enable      (~csb),
+    .enable      (~csb | selected),
     .test_enable (1'b0),
     .gated_clk   (macro_clk)
   );
diff --git a/rtl/nleq_sram_512x32.sv b/rtl/nleq_sram_512x32.sv
index defcd99..3cc4701 100644
--- a/rtl/nleq_sram_512x32.sv
+++ b/rtl/nleq_sram_512x32.sv
@@ -9,6 +9,7 @@ module nleq_sram_512x32 (
   inout  wire         vssd1,
 `endif
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        scan_en,
   input  logic        csb,
   input  logic        web,
@@ -21,17 +22,28 @@ module nleq_sram_512x32 (
   logic [31:0] macro_dout;
   logic [31:0] unused_dout;
   logic        read_pending;
+  logic        selected;
   logic        macro_clk;
   logic        capture_clk;
 
   // Macro clock
-  // Port 0 is clocked only in the cycles that select it. The test enable
-  // stays low because the macro is in no scan chain. Port 1 is unused, and
-  // its clock follows port 0's, since a clock pin tied low would leave the
-  // timing checks of its tied inputs without a clock.
+  // Port 0 is clocked in the cycles that select it and in the cycle after,
+  // whose edge latches the deselect, so that no word line stays on while the
+  // clock rests low. The core reset sets the select flag, which clocks the
+  // macro in every reset cycle with both selects high. The test enable stays
+  // low because the macro is in no scan chain. Port 1 is unused, and its
+  // clock follows port 0's, since a clock pin tied low would leave the timing
+  // checks of its tied inputs without a clock.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      selected <= 1'b1;
+    else
+      selected <= ~csb;
+  end
+
   nleq_clock_gate u_gate_macro (
     .clk         (clk),
-    .enable      (~csb),
+    .enable      (~csb | selected),
     .test_enable (1'b0),
     .gated_clk   (macro_clk)
   );
