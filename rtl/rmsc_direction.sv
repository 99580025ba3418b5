// Direction choice: the final direction of each pixel of the pair, and the direction SRAM.
// Scores are adjusted by the direction and confidence of the pixel above, read from the
// SRAM once per word, then best, second, conf and keep are found in two stages. The loop
// stage applies the consistency rule to both pixels in one cycle, and each finished word of
// directions goes to the SRAM through a two-entry write buffer.
module rmsc_direction (
  input  logic           clk,
  input  logic           rst,
  input  logic           win_valid,
  input  logic [13:0]    win_row,
  input  logic [11:0]    win_col,
  input  logic           win_sof,
  input  logic           win_eol,
  input  logic           win_eof,
  input  logic [23:0]    win_cfg_dir,
  input  logic [11:0]    win_restart,
  input  logic           grad_valid,
  input  logic [111:0]   grad_score0,
  input  logic [111:0]   grad_score1,
  output logic           dir_valid,
  output logic [2:0]     dir_final0,
  output logic [2:0]     dir_final1,
  output logic           dir_sof,
  output logic           dir_eol,
  output logic           dir_eof
);

  localparam int LAST_SLOT = 5;

  // configuration copy
  logic [11:0] restart_col;
  logic [7:0]  vbias;
  logic [9:0]  vbias_triple;
  logic [11:0] margin;
  logic [3:0]  conf_shift;

  // word and slot of the pair on the window bus
  logic       line_start;
  logic [2:0] slot_now;
  logic [7:0] word_now;
  logic [2:0] slot_last;
  logic [7:0] word_last;
  logic       read_request;
  logic       restart_now;

  assign line_start = (win_col == '0);

  always_comb begin
    if (line_start) begin
      slot_now = '0;
      word_now = '0;
    end else if (slot_last == 3'(LAST_SLOT)) begin
      slot_now = '0;
      word_now = word_last + 8'd1;
    end else begin
      slot_now = slot_last + 3'd1;
      word_now = word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_last <= '0;
      word_last <= '0;
    end else if (win_valid) begin
      slot_last <= slot_now;
      word_last <= word_now;
    end
  end

  // The first row of a frame has no row above, so it reads nothing.
  assign read_request = win_valid && (slot_now == '0) && (win_row != '0);
  assign restart_now = line_start || (win_col == restart_col);

  // pipeline control
  logic       valid_s1;
  logic       valid_s2;
  logic       valid_s4;
  logic       valid_s5;
  logic       valid_s6;
  logic       valid_s7;
  logic [2:0] slot_s1;
  logic [2:0] slot_s2;
  logic [2:0] slot_s3;
  logic [2:0] slot_s4;
  logic [2:0] slot_s5;
  logic [2:0] slot_s6;
  logic [2:0] slot_s7;
  logic [5:0] flags_s1;
  logic [5:0] flags_s2;
  logic [5:0] flags_s3;
  logic [5:0] flags_s4;
  logic [5:0] flags_s5;
  logic [5:0] flags_s6;
  logic       line_start_s7;
  logic       eol_s7;
  logic       first_row_s3;
  logic       restart_s6;

  // flag bits
  localparam int FLAG_FIRST_ROW = 0;
  localparam int FLAG_RESTART = 1;
  localparam int FLAG_LINE_START = 2;
  localparam int FLAG_SOF = 3;
  localparam int FLAG_EOL = 4;
  localparam int FLAG_EOF = 5;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
      valid_s7 <= 1'b0;
    end else begin
      valid_s1 <= win_valid;
      valid_s2 <= valid_s1;
      valid_s4 <= grad_valid;
      valid_s5 <= valid_s4;
      valid_s6 <= valid_s5;
      valid_s7 <= valid_s6;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      slot_s1 <= slot_now;
      flags_s1 <= {win_eof, win_eol, win_sof, line_start, restart_now, win_row == '0};
    end
    if (valid_s1) begin
      slot_s2 <= slot_s1;
      flags_s2 <= flags_s1;
    end
    if (valid_s2) begin
      slot_s3 <= slot_s2;
      flags_s3 <= flags_s2;
    end
    if (grad_valid) begin
      slot_s4 <= slot_s3;
      flags_s4 <= flags_s3;
    end
    if (valid_s4) begin
      slot_s5 <= slot_s4;
      flags_s5 <= flags_s4;
    end
    if (valid_s5) begin
      slot_s6 <= slot_s5;
      flags_s6 <= flags_s5;
    end
    if (valid_s6) begin
      slot_s7 <= slot_s6;
      line_start_s7 <= flags_s6[FLAG_LINE_START];
      eol_s7 <= flags_s6[FLAG_EOL];
    end
  end

  // Each part of the configuration copy is loaded when the first pair of a frame reaches
  // the stage that uses it, so the last pairs of the previous frame keep their own values.
  // The window bus holds the frame copy for far longer than these four cycles.
  always_ff @(posedge clk) begin
    if (win_valid && win_sof) begin
      restart_col <= win_restart;
    end
    if (valid_s2 && flags_s2[FLAG_SOF]) begin
      vbias <= win_cfg_dir[19:12];
      vbias_triple <= 10'(win_cfg_dir[19:12]) + 10'({win_cfg_dir[19:12], 1'b0});
    end
    if (valid_s4 && flags_s4[FLAG_SOF]) begin
      margin <= win_cfg_dir[11:0];
      conf_shift <= win_cfg_dir[23:20];
    end
  end

  assign first_row_s3 = flags_s3[FLAG_FIRST_ROW];
  assign restart_s6 = flags_s6[FLAG_RESTART];

  // direction SRAM port, every input from a flip-flop
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [59:0] sram_wdata;
  logic [59:0] sram_rdata;
  logic        read_returning;
  logic [59:0] above_word;

  logic [59:0] buffer_data [2];
  logic [7:0]  buffer_addr [2];
  logic [1:0]  buffer_count;
  logic        buffer_pop;

  assign buffer_pop = !read_request && (buffer_count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= read_request || (buffer_count != '0);
      sram_we <= buffer_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      sram_addr <= word_now;
    end else if (buffer_pop) begin
      sram_addr <= buffer_addr[0];
    end
    if (buffer_pop) begin
      sram_wdata <= buffer_data[0];
    end
  end

  rmsc_dir_sram u_dir_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Read data last one cycle, so the word is captured for the six pairs that use it.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_returning <= 1'b0;
    end else begin
      read_returning <= sram_ce && !sram_we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_returning) begin
      above_word <= sram_rdata;
    end
  end

  // stage 4: adjusted scores
  logic [14:0] adjusted_s4 [2][8];
  logic [9:0]  above_pair;

  always_comb begin
    above_pair = '0;
    for (int n = 0; n <= LAST_SLOT; n++) begin
      if (slot_s3 == 3'(n)) begin
        above_pair = above_word[10 * n +: 10];
      end
    end
  end

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_adjust
    logic [4:0]   above_entry;
    logic [2:0]   above_direction;
    logic [1:0]   above_conf;
    logic [9:0]   penalty;
    logic [111:0] scores;

    assign scores = (pixel == 0) ? grad_score0 : grad_score1;
    assign above_entry = above_pair[5 * pixel +: 5];
    assign above_direction = above_entry[2:0];
    assign above_conf = first_row_s3 ? 2'd0 : above_entry[4:3];

    always_comb begin
      case (above_conf)
        2'd0: penalty = '0;
        2'd1: penalty = 10'(vbias);
        2'd2: penalty = 10'({vbias, 1'b0});
        default: penalty = vbias_triple;
      endcase
    end

    always_ff @(posedge clk) begin
      if (grad_valid) begin
        for (int k = 0; k < 8; k++) begin
          if (3'(k) == above_direction) begin
            adjusted_s4[pixel][k] <= 15'(scores[14 * k +: 14]);
          end else begin
            adjusted_s4[pixel][k] <= 15'(scores[14 * k +: 14]) + 15'(penalty);
          end
        end
      end
    end
  end

  // stage 5: best and second by comparing every pair of directions
  logic [14:0] adjusted_s5 [2][8];
  logic [7:0]  best_onehot_s5 [2];
  logic [7:0]  second_onehot_s5 [2];

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_order
    logic [7:0] beaten_by [8];
    logic [7:0] best_onehot;
    logic [7:0] second_onehot;

    // Direction j beats k when its score is lower, or equal with the lower index.
    always_comb begin
      for (int k = 0; k < 8; k++) begin
        for (int j = 0; j < 8; j++) begin
          if (j < k) begin
            beaten_by[k][j] = adjusted_s4[pixel][j] <= adjusted_s4[pixel][k];
          end else if (j > k) begin
            beaten_by[k][j] = adjusted_s4[pixel][j] < adjusted_s4[pixel][k];
          end else begin
            beaten_by[k][j] = 1'b0;
          end
        end
      end
    end

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        best_onehot[k] = (beaten_by[k] == '0);
      end
      for (int k = 0; k < 8; k++) begin
        second_onehot[k] = !best_onehot[k] && ((beaten_by[k] & ~best_onehot) == '0);
      end
    end

    always_ff @(posedge clk) begin
      if (valid_s4) begin
        adjusted_s5[pixel] <= adjusted_s4[pixel];
        best_onehot_s5[pixel] <= best_onehot;
        second_onehot_s5[pixel] <= second_onehot;
      end
    end
  end

  // stage 6: best index, conf and keep
  logic [2:0] best_s6 [2];
  logic [1:0] conf_s6 [2];
  logic [7:0] keep_s6 [2];

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_summary
    logic [14:0] best_score;
    logic [14:0] second_score;
    logic [14:0] lead;
    logic [14:0] lead_shifted;
    logic [1:0]  conf;
    logic [2:0]  best;
    logic [7:0]  keep;
    logic [14:0] keep_limit;

    always_comb begin
      best_score = '0;
      second_score = '0;
      best = '0;
      for (int k = 0; k < 8; k++) begin
        if (best_onehot_s5[pixel][k]) begin
          best_score = best_score | adjusted_s5[pixel][k];
          best = best | 3'(k);
        end
        if (second_onehot_s5[pixel][k]) begin
          second_score = second_score | adjusted_s5[pixel][k];
        end
      end
    end

    assign lead = second_score - best_score;
    assign lead_shifted = lead >> conf_shift;
    assign conf = (lead_shifted > 15'd3) ? 2'd3 : lead_shifted[1:0];

    // Scores reach 10,230 and penalties 765, so the limit never passes 2^15.
    assign keep_limit = best_score + 15'(margin);

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        keep[k] = adjusted_s5[pixel][k] <= keep_limit;
      end
    end

    always_ff @(posedge clk) begin
      if (valid_s5) begin
        best_s6[pixel] <= best;
        conf_s6[pixel] <= conf;
        keep_s6[pixel] <= keep;
      end
    end
  end

  // stage 7: consistency loop, final1_s7 is the left neighbour of the next pair
  logic [2:0] final0;
  logic [2:0] final1;
  logic [2:0] final0_s7;
  logic [2:0] final1_s7;
  logic [2:0] best_s7 [2];
  logic [1:0] conf_s7 [2];

  always_comb begin
    if (restart_s6 || !keep_s6[0][final1_s7]) begin
      final0 = best_s6[0];
    end else begin
      final0 = final1_s7;
    end
    if (keep_s6[1][final0]) begin
      final1 = final0;
    end else begin
      final1 = best_s6[1];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s6) begin
      final0_s7 <= final0;
      final1_s7 <= final1;
      best_s7 <= best_s6;
      conf_s7 <= conf_s6;
    end
  end

  assign dir_valid = valid_s6;
  assign dir_final0 = final0;
  assign dir_final1 = final1;
  assign dir_sof = flags_s6[FLAG_SOF];
  assign dir_eol = flags_s6[FLAG_EOL];
  assign dir_eof = flags_s6[FLAG_EOF];

  // direction words for the row below
  logic [4:0]  entry0;
  logic [4:0]  entry1;
  logic [49:0] assembly;
  logic [59:0] finished_word;
  logic [7:0]  write_word;
  logic [7:0]  write_word_last;
  logic        buffer_push;

  // A pixel that left its best direction stores conf 0, so it adds no penalty below.
  assign entry0 = {(final0_s7 == best_s7[0]) ? conf_s7[0] : 2'd0, final0_s7};
  assign entry1 = {(final1_s7 == best_s7[1]) ? conf_s7[1] : 2'd0, final1_s7};

  always_comb begin
    for (int n = 0; n < LAST_SLOT; n++) begin
      if (slot_s7 == 3'(n)) begin
        finished_word[10 * n +: 10] = {entry1, entry0};
      end else begin
        finished_word[10 * n +: 10] = assembly[10 * n +: 10];
      end
    end
    finished_word[10 * LAST_SLOT +: 10] = {entry1, entry0};
  end

  always_comb begin
    if (line_start_s7) begin
      write_word = '0;
    end else if (slot_s7 == '0) begin
      write_word = write_word_last + 8'd1;
    end else begin
      write_word = write_word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s7) begin
      assembly <= finished_word[49:0];
      write_word_last <= write_word;
    end
  end

  // The short last word of a line can finish one pair after the full word before it.
  assign buffer_push = valid_s7 && ((slot_s7 == 3'(LAST_SLOT)) || eol_s7);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      buffer_data[0] <= buffer_data[1];
      buffer_addr[0] <= buffer_addr[1];
    end
    if (buffer_push) begin
      if (buffer_count == 2'd0 || (buffer_count == 2'd1 && buffer_pop)) begin
        buffer_data[0] <= finished_word;
        buffer_addr[0] <= write_word;
      end else begin
        buffer_data[1] <= finished_word;
        buffer_addr[1] <= write_word;
      end
    end
  end

endmodule
