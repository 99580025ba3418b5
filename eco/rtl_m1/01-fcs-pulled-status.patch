Frame-level suppression status: IRQ_STATUS and IRQ_ENABLE bit 5 fcs_pulled, and revision 3.

The suppression keeps a frame flag that any pulled pixel of a valid pair sets. With the pair that
carries out_eof it sends the flag to the core as a one-cycle event and clears it. The event
becomes pending bit 5 and event word bit 5 in the crossing unit, which move with bits 0 to 4, and
the bank ORs word bit 5 into IRQ_STATUS bit 5. irq covers bits 0 to 5, and ID reads 0x524D0003.
The change is laid out by metal only, on the final revision's spare cells.

diff -ru a/rtl/rmsc.sv b/rtl/rmsc.sv
--- a/rtl/rmsc.sv
+++ b/rtl/rmsc.sv
@@ -70,9 +70,9 @@
   logic        fetch_ack;
   logic        fetch_due;
   logic        event_req_sync;
-  logic [4:0]  event_word;
+  logic [5:0]  event_word;
   logic        event_ack;
-  logic [4:0]  events;
+  logic [5:0]  events;
   logic        apb_pready_q;
 
   rmsc_apb_regs u_regs (
@@ -139,6 +139,7 @@
   logic        ev_sof_missing;
   logic        ev_eol_early;
   logic        ev_eol_missing;
+  logic        ev_fcs_pulled;
 
   rmsc_axis_in u_axis_in (
     .clk            (clk),
@@ -181,6 +182,7 @@
   assign events[EV_SOF_MISSING] = ev_sof_missing;
   assign events[EV_EOL_EARLY] = ev_eol_early;
   assign events[EV_EOL_MISSING] = ev_eol_missing;
+  assign events[EV_FCS_PULLED] = ev_fcs_pulled;
 
   // line buffer
   logic         bank_read;
@@ -438,7 +440,8 @@
     .out_data    (out_data),
     .out_sof     (out_sof),
     .out_eol     (out_eol),
-    .out_eof     (out_eof)
+    .out_eof     (out_eof),
+    .ev_pulled   (ev_fcs_pulled)
   );
 
   // output stage
diff -ru a/rtl/rmsc_apb_regs.sv b/rtl/rmsc_apb_regs.sv
--- a/rtl/rmsc_apb_regs.sv
+++ b/rtl/rmsc_apb_regs.sv
@@ -22,7 +22,7 @@
   output rmsc_pkg::rmsc_cfg_t cfg_committed,
 
   input  logic                event_req_sync,
-  input  logic [4:0]          event_word,
+  input  logic [5:0]          event_word,
   output logic                event_ack
 );
 
@@ -45,7 +45,7 @@
   localparam logic [9:0] ADDR_FCS_CTRL = 10'h015;
   localparam logic [9:0] ADDR_LAST = 10'h015;
 
-  localparam logic [31:0] BLOCK_ID = 32'h524D_0002;
+  localparam logic [31:0] BLOCK_ID = 32'h524D_0003;
 
   // reset values, without the bits that always read zero
   localparam logic [10:0] RESET_WIDTH = 11'd1536;
@@ -255,23 +255,23 @@
   end
 
   // interrupt status and enable
-  logic [4:0] irq_status;
-  logic [4:0] irq_enable;
-  logic [4:0] status_set;
-  logic [4:0] status_clear;
+  logic [5:0] irq_status;
+  logic [5:0] irq_enable;
+  logic [5:0] status_set;
+  logic [5:0] status_clear;
 
-  assign status_set = (event_serve && event_req_low_seen) ? event_word : 5'd0;
-  assign status_clear = (write && word == ADDR_IRQ_STATUS) ? apb_pwdata[4:0] : 5'd0;
+  assign status_set = (event_serve && event_req_low_seen) ? event_word : 6'd0;
+  assign status_clear = (write && word == ADDR_IRQ_STATUS) ? apb_pwdata[5:0] : 6'd0;
 
   always_ff @(posedge pclk) begin
     if (prst) begin
-      irq_status <= 5'd0;
-      irq_enable <= 5'd0;
+      irq_status <= 6'd0;
+      irq_enable <= 6'd0;
       irq <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~status_clear) | status_set;
       if (write && word == ADDR_IRQ_ENABLE) begin
-        irq_enable <= apb_pwdata[4:0];
+        irq_enable <= apb_pwdata[5:0];
       end
       irq <= |(irq_status & irq_enable);
     end
@@ -292,8 +292,8 @@
       ADDR_RESTART: read_data[11:1] = work_restart;
       ADDR_PD_OFFSET: read_data[11:0] = {work_pd_col_off, 4'd0, work_pd_row_off};
       ADDR_STATUS: read_data[0] = fetch_due;
-      ADDR_IRQ_STATUS: read_data[4:0] = irq_status;
-      ADDR_IRQ_ENABLE: read_data[4:0] = irq_enable;
+      ADDR_IRQ_STATUS: read_data[5:0] = irq_status;
+      ADDR_IRQ_ENABLE: read_data[5:0] = irq_enable;
       ADDR_FCS_THRESH: read_data[7:0] = work_fcs_thresh;
       ADDR_FCS_CTRL: read_data[0] = work_fcs_bypass;
       default: begin
diff -ru a/rtl/rmsc_cdc.sv b/rtl/rmsc_cdc.sv
--- a/rtl/rmsc_cdc.sv
+++ b/rtl/rmsc_cdc.sv
@@ -8,7 +8,7 @@
   input  logic                rst,
   input  logic                pclk,
 
-  input  logic [4:0]          ev_in,
+  input  logic [5:0]          ev_in,
   output rmsc_pkg::rmsc_cfg_t cfg_fetched,
   output logic                cfg_ready,
 
@@ -18,7 +18,7 @@
   input  rmsc_pkg::rmsc_cfg_t cfg_committed,
 
   output logic                event_req_sync,
-  output logic [4:0]          event_word,
+  output logic [5:0]          event_word,
   input  logic                event_ack
 );
 
@@ -146,16 +146,16 @@
   } event_state_t;
 
   event_state_t event_state;
-  logic [4:0]   event_pending;
+  logic [5:0]   event_pending;
   logic         move;
 
-  assign move = event_state == EVENT_IDLE && event_pending != 5'd0;
+  assign move = event_state == EVENT_IDLE && event_pending != 6'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       event_state <= EVENT_SETTLE;
       event_req <= 1'b0;
-      event_pending <= 5'd0;
+      event_pending <= 6'd0;
     end else begin
       if (move) begin
         event_pending <= ev_in;
diff -ru a/rtl/rmsc_fcs.sv b/rtl/rmsc_fcs.sv
--- a/rtl/rmsc_fcs.sv
+++ b/rtl/rmsc_fcs.sv
@@ -27,7 +27,8 @@
   output logic [19:0]  out_data,
   output logic         out_sof,
   output logic         out_eol,
-  output logic         out_eof
+  output logic         out_eof,
+  output logic         ev_pulled
 );
 
   localparam int GREEN = 0;
@@ -471,6 +472,24 @@
     end
   end
 
+  // frame flag
+  // A pull is taken into the flag on the edge that moves its pair to the output register, so
+  // the flag already holds the last pair's pull while out_eof is high. The next frame's first
+  // pair may be pulled on that same edge, and it starts the new flag.
+  logic pulled_frame;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pulled_frame <= 1'b0;
+    end else if (out_eof) begin
+      pulled_frame <= valid_p1 && pull;
+    end else begin
+      pulled_frame <= pulled_frame || (valid_p1 && pull);
+    end
+  end
+
+  assign ev_pulled = out_eof && pulled_frame;
+
   // A frame's copy is taken at its first pair on the window bus, so no pair of the frame
   // before may still be inside the unit then.
   logic pipeline_busy;
diff -ru a/rtl/rmsc_pkg.sv b/rtl/rmsc_pkg.sv
--- a/rtl/rmsc_pkg.sv
+++ b/rtl/rmsc_pkg.sv
@@ -17,7 +17,8 @@
   localparam int EV_SOF_MISSING = 2;
   localparam int EV_EOL_EARLY = 3;
   localparam int EV_EOL_MISSING = 4;
-  localparam int EVENTS = 5;
+  localparam int EV_FCS_PULLED = 5;
+  localparam int EVENTS = 6;
 
   typedef struct packed {
     logic         fcs_bypass;
