Line buffer: every bank builds and writes its own words.

The line controller sent each finished 120-bit write word with its address to all eight banks
on one bus, which must cross the macro wall to every bank once the bank logic is fenced into the
pin channels (run pnr_freeze2 in the run records). The controller now drives one registered
stream per bank with the pair, its slot in the word and the line end, and keeps only the read
schedule. Each bank assembles its pairs, moves a finished word into the macro's data register and
writes it in the first cycle without a read. The assembly holds a second finished word while the
data register still waits, which the short last word of a line can need, and the bank counts its
word addresses itself, so the step record drops its word field.

The window bus and the corrector's input are those of the base revision at every cycle. A word
now reaches its macro one cycle later, and the pixels past a line's last pair in its short word
hold other values, which no step selects.

diff -ruN a/rtl/rmsc.sv b/rtl/rmsc.sv
--- a/rtl/rmsc.sv	2026-12-23 08:47:18.000000000 +0000
+++ b/rtl/rmsc.sv	2026-12-23 09:07:16.370639629 +0000
@@ -120,7 +120,6 @@
   logic [14:0] step_row;
   logic [10:0] step_index;
   logic [2:0]  step_slot;
-  logic [7:0]  step_word;
   logic        step_input;
   logic        step_shift;
   logic        step_left;
@@ -157,7 +156,6 @@
     .step_row       (step_row),
     .step_index     (step_index),
     .step_slot      (step_slot),
-    .step_word      (step_word),
     .step_input     (step_input),
     .step_shift     (step_shift),
     .step_left      (step_left),
@@ -186,10 +184,10 @@
   // line buffer
   logic         bank_read;
   logic [7:0]   bank_read_addr;
-  logic [7:0]   bank_write;
-  logic [7:0]   bank_write_load;
-  logic [7:0]   bank_write_addr;
-  logic [119:0] bank_write_data;
+  logic [7:0]   bank_stream_valid;
+  logic [159:0] bank_stream_pair;
+  logic [23:0]  bank_stream_slot;
+  logic [7:0]   bank_stream_end;
   logic         bank_select_valid;
   logic [2:0]   bank_select_index;
   logic [159:0] bank_streams;
@@ -216,7 +214,6 @@
     .step_row          (step_row),
     .step_index        (step_index),
     .step_slot         (step_slot),
-    .step_word         (step_word),
     .step_input        (step_input),
     .step_shift        (step_shift),
     .step_left         (step_left),
@@ -232,10 +229,10 @@
     .step_read_addr    (step_read_addr),
     .bank_read         (bank_read),
     .bank_read_addr    (bank_read_addr),
-    .bank_write        (bank_write),
-    .bank_write_load   (bank_write_load),
-    .bank_write_addr   (bank_write_addr),
-    .bank_write_data   (bank_write_data),
+    .bank_stream_valid (bank_stream_valid),
+    .bank_stream_pair  (bank_stream_pair),
+    .bank_stream_slot  (bank_stream_slot),
+    .bank_stream_end   (bank_stream_end),
     .bank_select_valid (bank_select_valid),
     .bank_select_index (bank_select_index),
     .pd_out_valid      (pd_out_valid),
@@ -260,10 +257,10 @@
       .rst          (rst),
       .read         (bank_read),
       .read_addr    (bank_read_addr),
-      .write        (bank_write[bank]),
-      .write_load   (bank_write_load[bank]),
-      .write_addr   (bank_write_addr),
-      .write_data   (bank_write_data),
+      .write_valid  (bank_stream_valid[bank]),
+      .write_pair   (bank_stream_pair[20*bank +: 20]),
+      .write_slot   (bank_stream_slot[3*bank +: 3]),
+      .write_end    (bank_stream_end[bank]),
       .select_valid (bank_select_valid),
       .select_index (bank_select_index),
       .stream       (bank_streams[20*bank +: 20])
diff -ruN a/rtl/rmsc_axis_in.sv b/rtl/rmsc_axis_in.sv
--- a/rtl/rmsc_axis_in.sv	2026-12-23 08:47:18.000000000 +0000
+++ b/rtl/rmsc_axis_in.sv	2026-12-23 09:07:16.370941515 +0000
@@ -26,7 +26,6 @@
   output logic [14:0]         step_row,
   output logic [10:0]         step_index,
   output logic [2:0]          step_slot,
-  output logic [7:0]          step_word,
   output logic                step_input,
   output logic                step_shift,
   output logic                step_left,
@@ -301,7 +300,6 @@
     step_row <= row;
     step_index <= index;
     step_slot <= slot;
-    step_word <= word;
     step_input <= input_step;
     step_shift <= at_shift;
     step_left <= at_left;
diff -ruN a/rtl/rmsc_line_bank.sv b/rtl/rmsc_line_bank.sv
--- a/rtl/rmsc_line_bank.sv	2026-12-23 08:47:18.000000000 +0000
+++ b/rtl/rmsc_line_bank.sv	2026-12-23 09:53:32.675842653 +0000
@@ -1,28 +1,91 @@
-// Line SRAM with its input registers, read capture and pair selection
+// Line SRAM with its input registers, write assembly and staging, read capture and pair
+// selection
 //
-// Placed in the pin channel beside its macro. Every macro input comes from a register
-// here, and a read always wins over a write in the same cycle. The read word is
-// captured in the cycle after the read, and each step then sends one pair of it
-// through the stream register towards the window.
+// Placed in the pin channel beside its macro. The bank's stream brings the pairs of its
+// write words one at a time, which are assembled here and written in the first cycle in
+// which the macro is not read. The read word is captured in the cycle after the read, and
+// each step then sends one pair of it through the stream register towards the window.
 module rmsc_line_bank (
-  input  logic         clk,
-  input  logic         rst,
-  input  logic         read,
-  input  logic [7:0]   read_addr,
-  input  logic         write,
-  input  logic         write_load,
-  input  logic [7:0]   write_addr,
-  input  logic [119:0] write_data,
-  input  logic         select_valid,
-  input  logic [2:0]   select_index,
-  output logic [19:0]  stream
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        read,
+  input  logic [7:0]  read_addr,
+  input  logic        write_valid,
+  input  logic [19:0] write_pair,
+  input  logic [2:0]  write_slot,
+  input  logic        write_end,
+  input  logic        select_valid,
+  input  logic [2:0]  select_index,
+  output logic [19:0] stream
 );
 
+  // word assembly
+  logic        finish;
+  logic [7:0]  word;
+  logic [19:0] assembly [6];
+
+  assign finish = write_valid & ((write_slot == 3'd5) | write_end);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      word <= '0;
+    end else if (finish) begin
+      word <= write_end ? 8'd0 : word + 8'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int slot = 0; slot < 6; slot++) begin
+      if (write_valid & (write_slot == 3'(slot))) begin
+        assembly[slot] <= write_pair;
+      end
+    end
+  end
+
+  // write staging, two entries
+  // A finished word waits in the assembly, marked ready, and moves into the macro's data
+  // register when that is free, in time for the first pair of the next word to overwrite
+  // it. A word is written from the data register in the first cycle without a read and
+  // stays there for one more cycle, in which the macro samples it. Only the short last word
+  // of a line can be ready while the register still holds the word before it, and no pair
+  // follows it before it has moved on.
+  logic         ready;
+  logic         staged;
+  logic [7:0]   ready_addr;
+  logic [7:0]   staged_addr;
+  logic         load;
+  logic         write;
+  logic [119:0] macro_wdata;
+
+  assign load = ready & ~staged;
+  assign write = (staged | load) & ~read;
+
+  always_ff @(posedge clk) begin
+    if (finish) begin
+      ready_addr <= word;
+    end
+    if (load) begin
+      staged_addr <= ready_addr;
+      for (int slot = 0; slot < 6; slot++) begin
+        macro_wdata[20 * slot +: 20] <= assembly[slot];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ready <= 1'b0;
+      staged <= 1'b0;
+    end else begin
+      ready <= finish | (ready & ~load);
+      staged <= (staged | load) & ~write;
+    end
+  end
+
   // macro inputs
   logic         macro_ce;
   logic         macro_we;
   logic [7:0]   macro_addr;
-  logic [119:0] macro_wdata;
   logic [119:0] macro_rdata;
   logic         read_issued;
   logic         capture_enable;
@@ -35,20 +98,19 @@
       capture_enable <= 1'b0;
     end else begin
       macro_ce <= read | write;
-      macro_we <= write & ~read;
+      macro_we <= write;
       read_issued <= read;
       capture_enable <= read_issued;
     end
   end
 
   always_ff @(posedge clk) begin
-    macro_addr <= read ? read_addr : write_addr;
-  end
-
-  // write staging
-  always_ff @(posedge clk) begin
-    if (write_load) begin
-      macro_wdata <= write_data;
+    if (read) begin
+      macro_addr <= read_addr;
+    end else if (load) begin
+      macro_addr <= ready_addr;
+    end else begin
+      macro_addr <= staged_addr;
     end
   end
 
@@ -99,4 +161,19 @@
     end
   end
 
+  // a single-port macro never sees a read and a write in one cycle
+  read_write_apart: assert property (@(posedge clk) disable iff (rst)
+    read |-> !write);
+
+  // no word is lost, and none is read before it has been written
+  assembly_free: assert property (@(posedge clk) disable iff (rst)
+    write_valid && ready |-> load);
+
+  ready_kept: assert property (@(posedge clk) disable iff (rst)
+    ready && !load |=> ready);
+
+  written_before_read: assert property (@(posedge clk) disable iff (rst)
+    read |-> !(finish && read_addr == word) && !(ready && read_addr == ready_addr) &&
+             !(staged && read_addr == staged_addr));
+
 endmodule
diff -ruN a/rtl/rmsc_line_ctrl.sv b/rtl/rmsc_line_ctrl.sv
--- a/rtl/rmsc_line_ctrl.sv	2026-12-23 08:47:18.000000000 +0000
+++ b/rtl/rmsc_line_ctrl.sv	2026-12-23 09:06:49.163213128 +0000
@@ -1,11 +1,11 @@
-// Line buffer control: read schedule, write staging and the step pipeline to the window
+// Line buffer control: read schedule, bank streams and the step pipeline to the window
 //
 // All eight macros read the same word address, one step before the word's first pair
-// is needed, and the last step of a line reads word 0 for the next one. Words of the
-// new row and corrected words of row n - 1 are assembled here, each kind in a two-entry
-// buffer, and go to their macro in the first cycle without a read. The step record is
-// delayed to meet the bank streams at the window, and again to meet the corrector's
-// result for the write-back.
+// is needed, and the last step of a line reads word 0 for the next one. Each bank has a
+// stream of its own, which carries the pairs of the new row to bank n mod 8 and the
+// corrected pairs of row n - 1 to bank (n - 1) mod 8, and the banks build and write
+// their words themselves. The step record is delayed to meet the bank streams at the
+// window, and again to meet the corrector's result for the write-back.
 module rmsc_line_ctrl (
   input  logic         clk,
   input  logic         rst,
@@ -15,7 +15,6 @@
   input  logic [14:0]  step_row,
   input  logic [10:0]  step_index,
   input  logic [2:0]   step_slot,
-  input  logic [7:0]   step_word,
   input  logic         step_input,
   input  logic         step_shift,
   input  logic         step_left,
@@ -32,10 +31,10 @@
 
   output logic         bank_read,
   output logic [7:0]   bank_read_addr,
-  output logic [7:0]   bank_write,
-  output logic [7:0]   bank_write_load,
-  output logic [7:0]   bank_write_addr,
-  output logic [119:0] bank_write_data,
+  output logic [7:0]   bank_stream_valid,
+  output logic [159:0] bank_stream_pair,
+  output logic [23:0]  bank_stream_slot,
+  output logic [7:0]   bank_stream_end,
   output logic         bank_select_valid,
   output logic [2:0]   bank_select_index,
 
@@ -81,7 +80,6 @@
     logic [14:0] row;
     logic [10:0] index;
     logic [2:0]  slot;
-    logic [7:0]  word;
     logic        left;
     logic        drain;
     logic        last;
@@ -102,7 +100,6 @@
     row:       step_row,
     index:     step_index,
     slot:      step_slot,
-    word:      step_word,
     left:      step_left,
     drain:     step_drain,
     last:      step_last,
@@ -148,7 +145,6 @@
 
   typedef struct packed {
     logic [2:0] slot;
-    logic [7:0] word;
     logic       last_pair;
     logic [2:0] macro;
   } tag_t;
@@ -158,7 +154,6 @@
   always_ff @(posedge clk) begin
     tag[1] <= '{
       slot:      record[3].slot,
-      word:      record[3].word,
       last_pair: record[3].last_pair,
       macro:     record[3].row[2:0] - 3'd1
     };
@@ -167,136 +162,43 @@
     end
   end
 
-  // write staging, two entries per kind
-  logic [119:0] new_data [2];
-  logic [7:0]   new_addr [2];
-  logic [2:0]   new_macro [2];
-  logic [1:0]   new_full;
-  logic         new_fill;
-  logic         new_drain;
-
-  logic [119:0] back_data [2];
-  logic [7:0]   back_addr [2];
-  logic [2:0]   back_macro [2];
-  logic [1:0]   back_full;
-  logic         back_fill;
-  logic         back_drain;
-
-  logic new_put;
-  logic new_done;
-  logic back_put;
-  logic back_done;
+  // bank streams
+  logic       new_put;
+  logic       back_put;
+  logic [2:0] new_bank;
+  logic [2:0] back_bank;
 
   assign new_put = step_valid & step_input;
-  assign new_done = new_put & ((step_slot == 3'd5) | step_last_pair);
   assign back_put = pd_out_valid;
-  assign back_done = back_put & ((tag[TAG_STAGES].slot == 3'd5) | tag[TAG_STAGES].last_pair);
+  assign new_bank = step_row[2:0];
+  assign back_bank = tag[TAG_STAGES].macro;
 
   always_ff @(posedge clk) begin
-    for (int slot = 0; slot < 6; slot++) begin
-      if (new_put & (step_slot == 3'(slot))) begin
-        new_data[new_fill][20 * slot +: 20] <= step_pair;
-      end
-      if (back_put & (tag[TAG_STAGES].slot == 3'(slot))) begin
-        back_data[back_fill][20 * slot +: 20] <= pd_out_pair;
-      end
-    end
-    if (new_done) begin
-      new_addr[new_fill] <= step_word;
-      new_macro[new_fill] <= step_row[2:0];
-    end
-    if (back_done) begin
-      back_addr[back_fill] <= tag[TAG_STAGES].word;
-      back_macro[back_fill] <= tag[TAG_STAGES].macro;
-    end
-  end
-
-  // write issue, write-back first, never in a read cycle
-  // The choice of kind is kept in a register, computed from the next state, because
-  // it steers all 120 data bits on their way to the wall.
-  logic         choose_back;
-  logic         waiting;
-  logic         issue;
-  logic [2:0]   issue_macro;
-
-  assign waiting = choose_back | new_full[new_drain];
-  assign issue = waiting & ~bank_read;
-
-  always_comb begin
-    if (choose_back) begin
-      issue_macro = back_macro[back_drain];
-      bank_write_addr = back_addr[back_drain];
-      bank_write_data = back_data[back_drain];
+    if (rst) begin
+      bank_stream_valid <= '0;
     end else begin
-      issue_macro = new_macro[new_drain];
-      bank_write_addr = new_addr[new_drain];
-      bank_write_data = new_data[new_drain];
-    end
-  end
-
-  // The target bank takes the waiting word into its staging register in every cycle,
-  // read or not, so that its 120 enables do not wait for the read decision.
-  always_comb begin
-    bank_write = '0;
-    bank_write[issue_macro] = issue;
-    bank_write_load = '0;
-    bank_write_load[issue_macro] = waiting;
-  end
-
-  logic [1:0] new_full_next;
-  logic       new_fill_next;
-  logic       new_drain_next;
-  logic [1:0] back_full_next;
-  logic       back_fill_next;
-  logic       back_drain_next;
-
-  always_comb begin
-    new_full_next = new_full;
-    new_fill_next = new_fill;
-    new_drain_next = new_drain;
-    back_full_next = back_full;
-    back_fill_next = back_fill;
-    back_drain_next = back_drain;
-    if (new_done) begin
-      new_full_next[new_fill] = 1'b1;
-      new_fill_next = ~new_fill;
-    end
-    if (back_done) begin
-      back_full_next[back_fill] = 1'b1;
-      back_fill_next = ~back_fill;
-    end
-    if (issue & choose_back) begin
-      back_full_next[back_drain] = 1'b0;
-      back_drain_next = ~back_drain;
-    end
-    if (issue & ~choose_back) begin
-      new_full_next[new_drain] = 1'b0;
-      new_drain_next = ~new_drain;
+      for (int bank = 0; bank < 8; bank++) begin
+        bank_stream_valid[bank] <= (new_put & (new_bank == 3'(bank))) | (back_put & (back_bank == 3'(bank)));
+      end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      new_full <= '0;
-      new_fill <= 1'b0;
-      new_drain <= 1'b0;
-      back_full <= '0;
-      back_fill <= 1'b0;
-      back_drain <= 1'b0;
-      choose_back <= 1'b0;
-    end else begin
-      new_full <= new_full_next;
-      new_fill <= new_fill_next;
-      new_drain <= new_drain_next;
-      back_full <= back_full_next;
-      back_fill <= back_fill_next;
-      back_drain <= back_drain_next;
-      choose_back <= back_full_next[back_drain_next];
+    for (int bank = 0; bank < 8; bank++) begin
+      if (new_put & (new_bank == 3'(bank))) begin
+        bank_stream_pair[20 * bank +: 20] <= step_pair;
+        bank_stream_slot[3 * bank +: 3] <= step_slot;
+        bank_stream_end[bank] <= step_last_pair;
+      end else if (back_put & (back_bank == 3'(bank))) begin
+        bank_stream_pair[20 * bank +: 20] <= pd_out_pair;
+        bank_stream_slot[3 * bank +: 3] <= tag[TAG_STAGES].slot;
+        bank_stream_end[bank] <= tag[TAG_STAGES].last_pair;
+      end
     end
   end
 
-  // a single-port macro never sees a read and a write in one cycle
-  read_write_apart: assert property (@(posedge clk) disable iff (rst)
-    bank_read |-> bank_write == '0);
+  // the new row and the write-back never share a bank
+  streams_apart: assert property (@(posedge clk) disable iff (rst)
+    new_put && back_put |-> new_bank != back_bank);
 
 endmodule
