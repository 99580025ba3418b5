SRAM clock gates of the low-power level: each SRAM's clock passes through a clock gate of its own.

The gate sits in the SRAM wrapper and is enabled by the wrapper's ce input, which the line bank
and the direction unit drive from a register. The SRAM is clocked exactly at the edges where
ce_in is sampled high, so every write, read and stored word is that of release 1.2. Only the read
data after a deselected edge differs (unknown in the SRAM model, the last word once gated), and
no register loads it then. The test enable is tied low here and moves to scan_en with every
other gate after the floorplan. ID stays 0x524D0003.

diff -ru a/rtl/rmsc_dir_sram.sv b/rtl/rmsc_dir_sram.sv
--- a/rtl/rmsc_dir_sram.sv
+++ b/rtl/rmsc_dir_sram.sv
@@ -9,9 +9,19 @@
 );
 
   logic [63:0] rd_out;
+  logic        sram_clk;
+
+  // The macro is clocked only in the cycles that select it. Its select comes from a
+  // register, so the gate's enable is settled a whole cycle ahead of the edge.
+  rmsc_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (1'b0),
+    .gclk        (sram_clk)
+  );
 
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (sram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ru a/rtl/rmsc_line_sram.sv b/rtl/rmsc_line_sram.sv
--- a/rtl/rmsc_line_sram.sv
+++ b/rtl/rmsc_line_sram.sv
@@ -9,9 +9,19 @@
 );
 
   logic [127:0] rd_out;
+  logic         sram_clk;
+
+  // The macro is clocked only in the cycles that select it. Its select comes from a
+  // register, so the gate's enable is settled a whole cycle ahead of the edge.
+  rmsc_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (1'b0),
+    .gclk        (sram_clk)
+  );
 
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (sram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
