False-color suppression behind the interpolator, its two registers and revision 2.

The new unit rmsc_fcs pulls a rebuilt red or blue pixel halfway towards its reference quad's
average when 16 * |V - G| > K * D. FCS_THRESH (0x050, K in bits 7:0) and FCS_CTRL (0x054, bypass
in bit 0) become configuration registers: they read back their field bits, travel in the
committed copy and the frame copy, and the unit takes its own copy at the frame's first output
pair. ID reads 0x524D0002. The unit adds two stages in front of the output stage, so the output
buffer and its credits grow from 32 to 34 entries, and the buffer's pointers now wrap at a depth
that is no power of two. With K = 0 the output is the base revision's, bit for bit. The unit's
copy is taken at a frame's first pair on the window bus, at least four lines of steps after the
frame before has left the unit (132 cycles apart in the framing run's back-to-back frames), and an
assertion holds that no pair is inside the unit then.

diff -ruN a/rtl/rmsc.sv b/rtl/rmsc.sv
--- a/rtl/rmsc.sv	2026-12-23 11:59:11.469077785 +0000
+++ b/rtl/rmsc.sv	2026-12-23 11:59:11.476873534 +0000
@@ -3,8 +3,9 @@
 // A Quad-Bayer stripe enters on s_axis, two pixels a cycle, and is stored in eight line SRAMs
 // while the window former builds a 9x10 window for each output pair. The window feeds the
 // phase-detect corrector, the gradient unit and the interpolator side by side; the direction
-// choice picks one of eight interpolated candidates per pixel and the Bayer pair leaves on
-// m_axis. The register bank runs on pclk and hands its committed configuration to the core.
+// choice picks one of eight interpolated candidates per pixel, the false-color suppression can
+// pull a rebuilt red or blue pixel towards its quad, and the Bayer pair leaves on m_axis. The
+// register bank runs on pclk and hands its committed configuration to the core.
 module rmsc #(
   parameter int GRAD_TERMS = 10
 ) (
@@ -380,11 +381,11 @@
     .dir_eof     (dir_eof)
   );
 
-  logic        out_valid;
-  logic [19:0] out_data;
-  logic        out_sof;
-  logic        out_eol;
-  logic        out_eof;
+  logic        interp_valid;
+  logic [19:0] interp_data;
+  logic        interp_sof;
+  logic        interp_eol;
+  logic        interp_eof;
 
   rmsc_interp u_interp (
     .clk        (clk),
@@ -399,11 +400,45 @@
     .dir_sof    (dir_sof),
     .dir_eol    (dir_eol),
     .dir_eof    (dir_eof),
-    .out_valid  (out_valid),
-    .out_data   (out_data),
-    .out_sof    (out_sof),
-    .out_eol    (out_eol),
-    .out_eof    (out_eof)
+    .out_valid  (interp_valid),
+    .out_data   (interp_data),
+    .out_sof    (interp_sof),
+    .out_eol    (interp_eol),
+    .out_eof    (interp_eof)
+  );
+
+  // false-color suppression, with the frame copy's FCS_CTRL.bypass and FCS_THRESH
+  logic [8:0]  win_cfg_fcs;
+  logic        out_valid;
+  logic [19:0] out_data;
+  logic        out_sof;
+  logic        out_eol;
+  logic        out_eof;
+
+  assign win_cfg_fcs = {cfg_frame.fcs_bypass, cfg_frame.fcs_thresh};
+
+  rmsc_fcs u_fcs (
+    .clk         (clk),
+    .rst         (rst),
+    .win_valid   (win_valid),
+    .win_pixels  (win_pixels),
+    .win_row     (win_row),
+    .win_col     (win_col),
+    .win_sof     (win_sof),
+    .win_cfg_fcs (win_cfg_fcs),
+    .dir_valid   (dir_valid),
+    .dir_final0  (dir_final0),
+    .dir_final1  (dir_final1),
+    .in_valid    (interp_valid),
+    .in_data     (interp_data),
+    .in_sof      (interp_sof),
+    .in_eol      (interp_eol),
+    .in_eof      (interp_eof),
+    .out_valid   (out_valid),
+    .out_data    (out_data),
+    .out_sof     (out_sof),
+    .out_eol     (out_eol),
+    .out_eof     (out_eof)
   );
 
   // output stage
diff -ruN a/rtl/rmsc_apb_regs.sv b/rtl/rmsc_apb_regs.sv
--- a/rtl/rmsc_apb_regs.sv	2026-12-23 11:59:11.465163906 +0000
+++ b/rtl/rmsc_apb_regs.sv	2026-12-23 11:59:11.477265047 +0000
@@ -41,9 +41,11 @@
   localparam logic [9:0] ADDR_STATUS = 10'h011;
   localparam logic [9:0] ADDR_IRQ_STATUS = 10'h012;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h013;
+  localparam logic [9:0] ADDR_FCS_THRESH = 10'h014;
+  localparam logic [9:0] ADDR_FCS_CTRL = 10'h015;
   localparam logic [9:0] ADDR_LAST = 10'h015;
 
-  localparam logic [31:0] BLOCK_ID = 32'h524D_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h524D_0002;
 
   // reset values, without the bits that always read zero
   localparam logic [10:0] RESET_WIDTH = 11'd1536;
@@ -85,6 +87,8 @@
   logic [3:0]   work_pd_row_off;
   logic [3:0]   work_pd_col_off;
   logic [255:0] work_pd_tile;
+  logic [7:0]   work_fcs_thresh;
+  logic         work_fcs_bypass;
 
   always_ff @(posedge pclk) begin
     if (prst) begin
@@ -98,6 +102,8 @@
       work_pd_row_off <= 4'd0;
       work_pd_col_off <= 4'd0;
       work_pd_tile <= '0;
+      work_fcs_thresh <= 8'd0;
+      work_fcs_bypass <= 1'b0;
     end else if (write) begin
       if (word == ADDR_CTRL) begin
         work_pd_enable <= apb_pwdata[0];
@@ -127,6 +133,12 @@
           work_pd_tile[32*i +: 32] <= apb_pwdata;
         end
       end
+      if (word == ADDR_FCS_THRESH) begin
+        work_fcs_thresh <= apb_pwdata[7:0];
+      end
+      if (word == ADDR_FCS_CTRL) begin
+        work_fcs_bypass <= apb_pwdata[0];
+      end
     end
   end
 
@@ -141,6 +153,8 @@
   logic [3:0]   committed_pd_row_off;
   logic [3:0]   committed_pd_col_off;
   logic [255:0] committed_pd_tile;
+  logic [7:0]   committed_fcs_thresh;
+  logic         committed_fcs_bypass;
 
   always_ff @(posedge pclk) begin
     if (prst) begin
@@ -154,6 +168,8 @@
       committed_pd_row_off <= 4'd0;
       committed_pd_col_off <= 4'd0;
       committed_pd_tile <= '0;
+      committed_fcs_thresh <= 8'd0;
+      committed_fcs_bypass <= 1'b0;
     end else if (commit) begin
       committed_pd_enable <= work_pd_enable;
       committed_width <= work_width;
@@ -165,9 +181,13 @@
       committed_pd_row_off <= work_pd_row_off;
       committed_pd_col_off <= work_pd_col_off;
       committed_pd_tile <= work_pd_tile;
+      committed_fcs_thresh <= work_fcs_thresh;
+      committed_fcs_bypass <= work_fcs_bypass;
     end
   end
 
+  assign cfg_committed.fcs_bypass = committed_fcs_bypass;
+  assign cfg_committed.fcs_thresh = committed_fcs_thresh;
   assign cfg_committed.pd_tile = committed_pd_tile;
   assign cfg_committed.pd_col_off = committed_pd_col_off;
   assign cfg_committed.pd_row_off = committed_pd_row_off;
@@ -274,6 +294,8 @@
       ADDR_STATUS: read_data[0] = fetch_due;
       ADDR_IRQ_STATUS: read_data[4:0] = irq_status;
       ADDR_IRQ_ENABLE: read_data[4:0] = irq_enable;
+      ADDR_FCS_THRESH: read_data[7:0] = work_fcs_thresh;
+      ADDR_FCS_CTRL: read_data[0] = work_fcs_bypass;
       default: begin
         if (word >= ADDR_PD_TILE0 && word <= ADDR_PD_TILE7) begin
           read_data = work_pd_tile[32*word[2:0] +: 32];
diff -ruN a/rtl/rmsc_axis_out.sv b/rtl/rmsc_axis_out.sv
--- a/rtl/rmsc_axis_out.sv	2026-12-23 11:59:11.465284061 +0000
+++ b/rtl/rmsc_axis_out.sv	2026-12-23 11:59:11.477548007 +0000
@@ -26,6 +26,7 @@
 
   localparam int DEPTH = OUT_FIFO_DEPTH;
   localparam int INDEX_BITS = $clog2(DEPTH);
+  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);
 
   typedef struct packed {
     logic        eof;
@@ -84,10 +85,10 @@
       count <= '0;
     end else begin
       if (out_valid) begin
-        write_index <= write_index + 1'b1;
+        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
       end
       if (move) begin
-        read_index <= read_index + 1'b1;
+        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
       end
       count <= count - {{INDEX_BITS{1'b0}}, move} + {{INDEX_BITS{1'b0}}, out_valid};
     end
diff -ruN a/rtl/rmsc_fcs.sv b/rtl/rmsc_fcs.sv
--- a/rtl/rmsc_fcs.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/rmsc_fcs.sv	2026-12-23 11:59:17.203768796 +0000
@@ -0,0 +1,493 @@
+// False-color suppression between the interpolator and the output stage
+//
+// A rebuilt red or blue pixel is pulled halfway towards the average of its reference quad
+// when 16 * |V - G| > K * D, with D the quad's spread and G the guided green. At most one
+// pixel of a pair can be suppressed (pixel 1 on even rows, pixel 0 on odd ones), so we
+// carry one lane per pair. The quad's average, K * D and the green candidates of the
+// sector are found from the window while the direction choice runs, the green of the final
+// direction is picked as it arrives, and two stages after the interpolator compare and pull.
+module rmsc_fcs (
+  input  logic         clk,
+  input  logic         rst,
+  input  logic         win_valid,
+  input  logic [899:0] win_pixels,
+  input  logic [13:0]  win_row,
+  input  logic [11:0]  win_col,
+  input  logic         win_sof,
+  input  logic [8:0]   win_cfg_fcs,
+  input  logic         dir_valid,
+  input  logic [2:0]   dir_final0,
+  input  logic [2:0]   dir_final1,
+  input  logic         in_valid,
+  input  logic [19:0]  in_data,
+  input  logic         in_sof,
+  input  logic         in_eol,
+  input  logic         in_eof,
+  output logic         out_valid,
+  output logic [19:0]  out_data,
+  output logic         out_sof,
+  output logic         out_eol,
+  output logic         out_eof
+);
+
+  localparam int GREEN = 0;
+  localparam int RED = 1;
+  localparam int BLUE = 2;
+  localparam int CENTRE = 4 * 10 + 4;
+
+  // the interpolator's pair and the final directions come seven and six cycles after the window
+  localparam int INPUT_STAGE = 7;
+
+  function automatic int color_of(int row_bit, int column_bit);
+    if (row_bit == column_bit) begin
+      return GREEN;
+    end
+    return (column_bit == 1) ? RED : BLUE;
+  endfunction
+
+  function automatic int quad_color(int row, int column);
+    return color_of(((row % 4 + 4) % 4) / 2, ((column % 4 + 4) % 4) / 2);
+  endfunction
+
+  function automatic int bayer_color(int row, int column);
+    return color_of(row % 2, column % 2);
+  endfunction
+
+  // A phase code is {row mod 4, column bit 1} of the pair. It names the lane's pixel and
+  // so its row and column phase.
+  function automatic int lane_pixel(int code);
+    return ((code / 2) % 2 == 0) ? 1 : 0;
+  endfunction
+
+  function automatic int row_phase(int code);
+    return code / 2;
+  endfunction
+
+  function automatic int column_phase(int code);
+    return 2 * (code % 2) + lane_pixel(code);
+  endfunction
+
+  function automatic bit suppressed(int code);
+    int target;
+    target = bayer_color(row_phase(code), column_phase(code));
+    return target != GREEN && target != quad_color(row_phase(code), column_phase(code));
+  endfunction
+
+  function automatic bit green_from_sector(int code);
+    return suppressed(code) && quad_color(row_phase(code), column_phase(code)) != GREEN;
+  endfunction
+
+  // Window index of pixel n (0 to 3, row by row) of the reference quad: the quad of the
+  // target color whose centre is nearest, with distances in half pixels.
+  function automatic int quad_index(int code, int n);
+    int target;
+    int distance;
+    int best_distance;
+    int best_row;
+    int best_column;
+    if (!suppressed(code)) begin
+      return CENTRE + lane_pixel(code);
+    end
+    target = bayer_color(row_phase(code), column_phase(code));
+    best_distance = 1 << 20;
+    best_row = 0;
+    best_column = 0;
+    for (int row = -4; row <= 3; row++) begin
+      for (int column = -4; column <= 3; column++) begin
+        if ((row_phase(code) + row) % 2 == 0 && (column_phase(code) + column) % 2 == 0 &&
+            quad_color(row_phase(code) + row, column_phase(code) + column) == target) begin
+          distance = (2 * row + 1) * (2 * row + 1) + (2 * column + 1) * (2 * column + 1);
+          if (distance < best_distance) begin
+            best_distance = distance;
+            best_row = row;
+            best_column = column;
+          end
+        end
+      end
+    end
+    return (4 + best_row + n / 2) * 10 + 4 + lane_pixel(code) + best_column + n % 2;
+  endfunction
+
+  // Window index of the first green pixel of the direction's sector, in the sector order of
+  // the interpolator. Where G is the pixel itself, every direction gives the centre.
+  function automatic int green_index(int code, int direction);
+    int unit_row;
+    int unit_column;
+    int previous;
+    int dot;
+    int side;
+    int key;
+    int best_key;
+    int best_row;
+    int best_column;
+    if (!green_from_sector(code)) begin
+      return CENTRE + lane_pixel(code);
+    end
+    unit_row = (direction % 2 == 0) ? 0 : 1;
+    unit_column = 1;
+    for (int n = 0; n < direction / 2; n++) begin
+      previous = unit_row;
+      unit_row = unit_column;
+      unit_column = -previous;
+    end
+    best_key = 1 << 20;
+    best_row = 0;
+    best_column = 0;
+    for (int row = -4; row <= 4; row++) begin
+      for (int column = -4; column <= 4; column++) begin
+        dot = row * unit_row + column * unit_column;
+        side = row * unit_column - column * unit_row;
+        if (dot > 0 && 2 * dot * dot >= (row * row + column * column) * (unit_row * unit_row + unit_column * unit_column)) begin
+          if (quad_color(row_phase(code) + row, column_phase(code) + column) == GREEN) begin
+            key = (row * row + column * column) * 64 + ((side < 0) ? -side : side) * 2 + ((side > 0) ? 0 : 1);
+            if (key < best_key) begin
+              best_key = key;
+              best_row = row;
+              best_column = column;
+            end
+          end
+        end
+      end
+    end
+    return (4 + best_row) * 10 + 4 + lane_pixel(code) + best_column;
+  endfunction
+
+  // Neighbouring sectors often share their first green, so each distinct position is
+  // carried once, in a slot numbered by the first direction that uses it.
+  function automatic int first_direction(int code, int direction);
+    int first;
+    first = direction;
+    for (int k = direction - 1; k >= 0; k--) begin
+      if (green_index(code, k) == green_index(code, direction)) begin
+        first = k;
+      end
+    end
+    return first;
+  endfunction
+
+  function automatic int green_slot(int code, int direction);
+    int slot;
+    slot = 0;
+    for (int k = 0; k < first_direction(code, direction); k++) begin
+      if (first_direction(code, k) == k) begin
+        slot++;
+      end
+    end
+    return slot;
+  endfunction
+
+  function automatic int slot_index(int code, int slot);
+    int index;
+    index = CENTRE + lane_pixel(code);
+    for (int k = 0; k < 8; k++) begin
+      if (first_direction(code, k) == k && green_slot(code, k) == slot) begin
+        index = green_index(code, k);
+      end
+    end
+    return index;
+  endfunction
+
+  function automatic int slot_count();
+    int count;
+    count = 1;
+    for (int code = 0; code < 8; code++) begin
+      for (int k = 0; k < 8; k++) begin
+        if (green_slot(code, k) + 1 > count) begin
+          count = green_slot(code, k) + 1;
+        end
+      end
+    end
+    return count;
+  endfunction
+
+  // the phase in which the lane of this pixel takes G from the sector
+  function automatic int sector_code(int pixel);
+    int found;
+    found = 0;
+    for (int code = 0; code < 8; code++) begin
+      if (green_from_sector(code) && lane_pixel(code) == pixel) begin
+        found = code;
+      end
+    end
+    return found;
+  endfunction
+
+  localparam int SLOTS = slot_count();
+
+  // window values of the lane by phase code
+  logic [2:0] code;
+  logic [9:0] quad_choice [8][4];
+  logic [9:0] green_choice [8][SLOTS];
+  logic [7:0] suppressed_code;
+
+  assign code = {win_row[1:0], win_col[1]};
+
+  for (genvar phase = 0; phase < 8; phase++) begin : g_phase
+    for (genvar n = 0; n < 4; n++) begin : g_quad
+      localparam int QUAD_AT = quad_index(phase, n);
+      assign quad_choice[phase][n] = win_pixels[10 * QUAD_AT +: 10];
+    end
+    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_green
+      localparam int GREEN_AT = slot_index(phase, slot);
+      assign green_choice[phase][slot] = win_pixels[10 * GREEN_AT +: 10];
+    end
+    assign suppressed_code[phase] = suppressed(phase);
+  end
+
+  // valid chain, one bit per stage
+  logic valid_s [1:INPUT_STAGE];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      for (int n = 1; n <= INPUT_STAGE; n++) begin
+        valid_s[n] <= 1'b0;
+      end
+    end else begin
+      valid_s[1] <= win_valid;
+      for (int n = 2; n <= INPUT_STAGE; n++) begin
+        valid_s[n] <= valid_s[n - 1];
+      end
+    end
+  end
+
+  // configuration copy
+  // Taken when the frame's first pair is on the window bus, which is at least four lines of
+  // steps after the previous frame's last pair has left this unit.
+  logic [7:0] thresh;
+  logic       enabled;
+
+  always_ff @(posedge clk) begin
+    if (win_valid && win_sof) begin
+      thresh <= win_cfg_fcs[7:0];
+      enabled <= (win_cfg_fcs[7:0] != 8'd0) && !win_cfg_fcs[8];
+    end
+  end
+
+  // stage 1: the lane's window values
+  logic [9:0] quad_s1 [4];
+  logic [2:0] code_s [1:INPUT_STAGE];
+  logic       suppressed_s [1:INPUT_STAGE];
+  logic [9:0] green_s [1:INPUT_STAGE - 1][SLOTS];
+
+  always_ff @(posedge clk) begin
+    if (win_valid) begin
+      for (int n = 0; n < 4; n++) begin
+        quad_s1[n] <= quad_choice[code][n];
+      end
+      for (int slot = 0; slot < SLOTS; slot++) begin
+        green_s[1][slot] <= green_choice[code][slot];
+      end
+      code_s[1] <= code;
+      suppressed_s[1] <= suppressed_code[code];
+    end
+    for (int n = 2; n <= INPUT_STAGE; n++) begin
+      if (valid_s[n - 1]) begin
+        code_s[n] <= code_s[n - 1];
+        suppressed_s[n] <= suppressed_s[n - 1];
+      end
+    end
+    for (int n = 2; n < INPUT_STAGE; n++) begin
+      if (valid_s[n - 1]) begin
+        green_s[n] <= green_s[n - 1];
+      end
+    end
+  end
+
+  // stage 2: pairwise smallest and largest, and the average of the quad
+  logic [11:0] quad_sum;
+  logic [9:0]  low_s2 [2];
+  logic [9:0]  high_s2 [2];
+  logic [9:0]  average_s [2:INPUT_STAGE];
+
+  assign quad_sum = 12'(quad_s1[0]) + 12'(quad_s1[1]) + 12'(quad_s1[2]) + 12'(quad_s1[3]) + 12'd2;
+
+  always_ff @(posedge clk) begin
+    if (valid_s[1]) begin
+      for (int n = 0; n < 2; n++) begin
+        low_s2[n] <= (quad_s1[2 * n] < quad_s1[2 * n + 1]) ? quad_s1[2 * n] : quad_s1[2 * n + 1];
+        high_s2[n] <= (quad_s1[2 * n] < quad_s1[2 * n + 1]) ? quad_s1[2 * n + 1] : quad_s1[2 * n];
+      end
+      average_s[2] <= quad_sum[11:2];
+    end
+    for (int n = 3; n <= INPUT_STAGE; n++) begin
+      if (valid_s[n - 1]) begin
+        average_s[n] <= average_s[n - 1];
+      end
+    end
+  end
+
+  // stage 3: smallest and largest
+  logic [9:0] low_s3;
+  logic [9:0] high_s3;
+
+  always_ff @(posedge clk) begin
+    if (valid_s[2]) begin
+      low_s3 <= (low_s2[0] < low_s2[1]) ? low_s2[0] : low_s2[1];
+      high_s3 <= (high_s2[0] < high_s2[1]) ? high_s2[1] : high_s2[0];
+    end
+  end
+
+  // stage 4: spread
+  logic [9:0] spread_s4;
+
+  always_ff @(posedge clk) begin
+    if (valid_s[3]) begin
+      spread_s4 <= high_s3 - low_s3;
+    end
+  end
+
+  // stages 5 and 6: K * D, from the products of the two halves of K
+  logic [13:0] product_low_s5;
+  logic [13:0] product_high_s5;
+  logic [17:0] product_s [6:INPUT_STAGE];
+
+  always_ff @(posedge clk) begin
+    if (valid_s[4]) begin
+      product_low_s5 <= 14'(thresh[3:0]) * 14'(spread_s4);
+      product_high_s5 <= 14'(thresh[7:4]) * 14'(spread_s4);
+    end
+    if (valid_s[5]) begin
+      product_s[6] <= 18'(product_low_s5) + {product_high_s5, 4'd0};
+    end
+    for (int n = 7; n <= INPUT_STAGE; n++) begin
+      if (valid_s[n - 1]) begin
+        product_s[n] <= product_s[n - 1];
+      end
+    end
+  end
+
+  // guided green
+  // The green of the final direction is picked as the direction arrives, late in the
+  // cycle, the way the interpolator picks its candidate. Only one phase of each lane takes
+  // G from the sector, and every slot holds P in the others.
+  logic [9:0] green_pick [2][8];
+  logic [9:0] green_s7 [2];
+
+  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pick
+    for (genvar direction = 0; direction < 8; direction++) begin : g_direction
+      localparam int SLOT = green_slot(sector_code(pixel), direction);
+      assign green_pick[pixel][direction] = green_s[INPUT_STAGE - 1][SLOT];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (dir_valid) begin
+      green_s7[0] <= green_pick[0][dir_final0];
+      green_s7[1] <= green_pick[1][dir_final1];
+    end
+  end
+
+  // pull stage 1: distance to the green and the pulled value, for both pixels
+  logic [9:0]  distance [2];
+  logic [9:0]  pulled [2];
+
+  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_distance
+    logic [9:0]  value;
+    logic [10:0] value_less_green;
+    logic [10:0] green_less_value;
+    logic [10:0] sum;
+
+    assign value = in_data[10 * pixel +: 10];
+    assign value_less_green = {1'b0, value} - {1'b0, green_s7[pixel]};
+    assign green_less_value = {1'b0, green_s7[pixel]} - {1'b0, value};
+    assign distance[pixel] = value_less_green[10] ? green_less_value[9:0] : value_less_green[9:0];
+    assign sum = {1'b0, value} + {1'b0, average_s[INPUT_STAGE]} + 11'd1;
+    assign pulled[pixel] = sum[10:1];
+  end
+
+  logic        valid_p1;
+  logic        sof_p1;
+  logic        eol_p1;
+  logic        eof_p1;
+  logic [19:0] data_p1;
+  logic        lane_p1;
+  logic        active_p1;
+  logic [9:0]  distance_p1 [2];
+  logic [9:0]  pulled_p1 [2];
+  logic [17:0] product_p1;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      valid_p1 <= 1'b0;
+      sof_p1 <= 1'b0;
+      eol_p1 <= 1'b0;
+      eof_p1 <= 1'b0;
+    end else begin
+      valid_p1 <= in_valid;
+      sof_p1 <= in_valid && in_sof;
+      eol_p1 <= in_valid && in_eol;
+      eof_p1 <= in_valid && in_eof;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (in_valid) begin
+      data_p1 <= in_data;
+      lane_p1 <= ~code_s[INPUT_STAGE][1];
+      active_p1 <= enabled && suppressed_s[INPUT_STAGE];
+      distance_p1 <= distance;
+      pulled_p1 <= pulled;
+      product_p1 <= product_s[INPUT_STAGE];
+    end
+  end
+
+  // pull stage 2: compare and replace the lane's pixel
+  // 16 * distance > K * D holds exactly when distance > (K * D) >> 4.
+  logic [1:0]  beyond;
+  logic        pull;
+  logic [19:0] result;
+
+  assign beyond[0] = {4'd0, distance_p1[0]} > product_p1[17:4];
+  assign beyond[1] = {4'd0, distance_p1[1]} > product_p1[17:4];
+  assign pull = active_p1 && beyond[lane_p1];
+
+  always_comb begin
+    result = data_p1;
+    if (pull && lane_p1) begin
+      result[19:10] = pulled_p1[1];
+    end
+    if (pull && !lane_p1) begin
+      result[9:0] = pulled_p1[0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      out_valid <= 1'b0;
+      out_sof <= 1'b0;
+      out_eol <= 1'b0;
+      out_eof <= 1'b0;
+    end else begin
+      out_valid <= valid_p1;
+      out_sof <= sof_p1;
+      out_eol <= eol_p1;
+      out_eof <= eof_p1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (valid_p1) begin
+      out_data <= result;
+    end
+  end
+
+  // A frame's copy is taken at its first pair on the window bus, so no pair of the frame
+  // before may still be inside the unit then.
+  logic pipeline_busy;
+
+  always_comb begin
+    pipeline_busy = in_valid || valid_p1 || out_valid;
+    for (int n = 1; n <= INPUT_STAGE; n++) begin
+      pipeline_busy = pipeline_busy || valid_s[n];
+    end
+  end
+
+  copy_after_drain: assert property (@(posedge clk) disable iff (rst)
+    (win_valid && win_sof) |-> !pipeline_busy);
+
+  // the window's pair meets its directions and its interpolated values
+  aligned: assert property (@(posedge clk) disable iff (rst)
+    dir_valid || in_valid || valid_s[INPUT_STAGE - 1] || valid_s[INPUT_STAGE] |->
+      (dir_valid == valid_s[INPUT_STAGE - 1]) && (in_valid == valid_s[INPUT_STAGE]));
+
+endmodule
diff -ruN a/rtl/rmsc_pkg.sv b/rtl/rmsc_pkg.sv
--- a/rtl/rmsc_pkg.sv	2026-12-23 11:59:11.465796170 +0000
+++ b/rtl/rmsc_pkg.sv	2026-12-23 11:59:11.478152108 +0000
@@ -7,8 +7,9 @@
   localparam int MIN_HEIGHT = 4;
   localparam int MAX_HEIGHT = 16382;
 
-  // output buffer entries, and so the credits that the window former starts with
-  localparam int OUT_FIFO_DEPTH = 32;
+  // Output buffer entries, and so the credits that the window former starts with: the base
+  // revision's 32 and one more for each of the two suppression stages.
+  localparam int OUT_FIFO_DEPTH = 34;
 
   // event bits, in IRQ_STATUS order
   localparam int EV_FRAME_DONE = 0;
@@ -19,6 +20,8 @@
   localparam int EVENTS = 5;
 
   typedef struct packed {
+    logic         fcs_bypass;
+    logic [7:0]   fcs_thresh;
     logic [255:0] pd_tile;      // bit 16*row + column
     logic [3:0]   pd_col_off;
     logic [3:0]   pd_row_off;
