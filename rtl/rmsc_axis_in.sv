// Pixel input and frame sequencer
//
// The stream is registered at the pins and accepted beats wait in a four-entry skid
// buffer. From here we run the window former's steps (W / 2 + 2 per line, four flush
// lines per frame), each taken only when its input pair or zero fill and, for a
// producing step, an output credit are there. Framing errors are repaired on the way,
// so every frame keeps its size, and each step leaves as a registered record.
module rmsc_axis_in (
  input  logic                clk,
  input  logic                rst,

  input  logic [31:0]         s_axis_tdata,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,
  input  logic                s_axis_tuser,
  input  logic                s_axis_tlast,

  input  rmsc_pkg::rmsc_cfg_t cfg_fetched,
  input  logic                cfg_ready,
  output rmsc_pkg::rmsc_cfg_t cfg_frame,

  input  logic                credit_return,

  output logic                step_valid,
  output logic [19:0]         step_pair,
  output logic [14:0]         step_row,
  output logic [10:0]         step_index,
  output logic [2:0]          step_slot,
  output logic [7:0]          step_word,
  output logic                step_input,
  output logic                step_shift,
  output logic                step_left,
  output logic                step_drain,
  output logic                step_last,
  output logic                step_last_pair,
  output logic                step_produce,
  output logic                step_correct,
  output logic [2:0]          step_bottom,
  output logic                step_sof,
  output logic                step_eof,
  output logic                step_read,
  output logic [7:0]          step_read_addr,

  output logic                ev_sof_early,
  output logic                ev_sof_missing,
  output logic                ev_eol_early,
  output logic                ev_eol_missing
);

  localparam int SKID_DEPTH = 4;

  // port registers
  logic        port_valid;
  logic [19:0] port_pair;
  logic        port_user;
  logic        port_last;

  always_ff @(posedge clk) begin
    port_pair <= {s_axis_tdata[25:16], s_axis_tdata[9:0]};
    port_user <= s_axis_tuser;
    port_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  // skid buffer
  logic [21:0] skid_entry [SKID_DEPTH];
  logic [1:0]  skid_write;
  logic [1:0]  skid_read;
  logic [2:0]  skid_count;
  logic        pop;
  logic        head_valid;
  logic [19:0] head_pair;
  logic        head_user;
  logic        head_last;

  always_ff @(posedge clk) begin
    if (port_valid) begin
      skid_entry[skid_write] <= {port_last, port_user, port_pair};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      if (port_valid) begin
        skid_write <= skid_write + 2'd1;
      end
      if (pop) begin
        skid_read <= skid_read + 2'd1;
      end
      skid_count <= skid_count + 3'(port_valid) - 3'(pop);
    end
  end

  assign head_valid = (skid_count != 3'd0);
  assign {head_last, head_user, head_pair} = skid_entry[skid_read];

  // frame copy
  logic [11:0] width_clamped;
  logic [13:0] height_clamped;
  logic [10:0] half;
  logic [10:0] half_minus_one;
  logic [10:0] half_plus_one;
  logic [13:0] height_minus_one;

  always_comb begin
    if (cfg_fetched.width < 12'(rmsc_pkg::MIN_WIDTH)) begin
      width_clamped = 12'(rmsc_pkg::MIN_WIDTH);
    end else if (cfg_fetched.width > 12'(rmsc_pkg::MAX_WIDTH)) begin
      width_clamped = 12'(rmsc_pkg::MAX_WIDTH);
    end else begin
      width_clamped = {cfg_fetched.width[11:1], 1'b0};
    end
    if (cfg_fetched.height < 14'(rmsc_pkg::MIN_HEIGHT)) begin
      height_clamped = 14'(rmsc_pkg::MIN_HEIGHT);
    end else if (cfg_fetched.height > 14'(rmsc_pkg::MAX_HEIGHT)) begin
      height_clamped = 14'(rmsc_pkg::MAX_HEIGHT);
    end else begin
      height_clamped = {cfg_fetched.height[13:1], 1'b0};
    end
  end

  rmsc_pkg::rmsc_cfg_t cfg_clamped;

  always_comb begin
    cfg_clamped = cfg_fetched;
    cfg_clamped.width = width_clamped;
    cfg_clamped.height = height_clamped;
  end

  // The copy is taken when the frame's first beat enters the input buffer, not when the frame
  // starts: the beat can wait there while the previous frame flushes, and a commit made after
  // the beat was accepted must not reach its frame.
  rmsc_pkg::rmsc_cfg_t cfg_pending;

  always_ff @(posedge clk) begin
    if (port_valid && port_user) begin
      cfg_pending <= cfg_clamped;
    end
  end

  logic idle;
  logic start;

  always_ff @(posedge clk) begin
    if (start) begin
      cfg_frame <= cfg_pending;
      half <= cfg_pending.width[11:1];
      half_minus_one <= cfg_pending.width[11:1] - 11'd1;
      half_plus_one <= cfg_pending.width[11:1] + 11'd1;
      height_minus_one <= cfg_pending.height - 14'd1;
    end
  end

  // sequencer state
  logic        config_seen;
  logic [14:0] row;
  logic [10:0] index;
  logic [2:0]  slot;
  logic [7:0]  word;
  logic        line_input;
  logic [2:0]  line_bottom;
  logic        fill_line;
  logic        fill_frame;
  logic        dropping;
  logic [5:0]  credits;

  // Positions within the line. At the frame start the old frame copy is still in
  // place, so every comparison with it is masked by idle.
  logic at_shift;
  logic at_last_pair;
  logic at_drain;
  logic at_last;
  logic at_left;
  logic at_output_column;
  logic line_produce;
  logic line_correct;
  logic next_line_input;

  assign at_shift = idle | (index < half);
  assign at_last_pair = ~idle & (index == half_minus_one);
  assign at_drain = ~idle & (index == half);
  assign at_last = ~idle & (index == half_plus_one);
  assign at_left = ~idle & (index == 11'd2);
  assign at_output_column = (index >= 11'd2);
  assign line_produce = ~idle & (row >= 15'd4);
  assign line_correct = ~idle & (row != 15'd0) & (line_bottom <= 3'd1);
  assign next_line_input = (row < {1'b0, height_minus_one});

  // step decision
  logic input_step;
  logic produce;
  logic credit_ok;
  logic sof_early_now;
  logic use_zero;
  logic take_beat;
  logic drop;
  logic step;

  assign input_step = idle | (line_input & at_shift);
  assign produce = line_produce & at_output_column;
  assign credit_ok = ~produce | (credits != 6'd0);
  assign sof_early_now = ~idle & input_step & ~fill_line & ~fill_frame & head_valid & head_user;
  assign use_zero = ~idle & input_step & (fill_line | fill_frame | sof_early_now);
  assign take_beat = input_step & ~use_zero & head_valid & (head_user | ~idle);
  assign drop = idle & head_valid & ~head_user;
  assign step = credit_ok & (take_beat | use_zero | ~input_step);
  assign start = idle & take_beat;
  assign pop = (step & take_beat) | drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
      row <= '0;
      index <= '0;
      slot <= '0;
      word <= '0;
      line_input <= 1'b1;
      line_bottom <= '0;
      fill_line <= 1'b0;
      fill_frame <= 1'b0;
    end else if (step) begin
      idle <= 1'b0;

      if (take_beat & head_last & ~at_last_pair) begin
        fill_line <= 1'b1;
      end
      if (sof_early_now) begin
        fill_frame <= 1'b1;
      end

      if (at_last) begin
        index <= '0;
        slot <= '0;
        word <= '0;
        fill_line <= 1'b0;
        if (line_bottom == 3'd4) begin
          idle <= 1'b1;
          row <= '0;
          line_input <= 1'b1;
          line_bottom <= '0;
          fill_frame <= 1'b0;
        end else begin
          row <= row + 15'd1;
          line_input <= line_input & next_line_input;
          if (~(line_input & next_line_input)) begin
            line_bottom <= line_bottom + 3'd1;
          end
        end
      end else begin
        index <= index + 11'd1;
        if (slot == 3'd5) begin
          slot <= '0;
          word <= word + 8'd1;
        end else begin
          slot <= slot + 3'd1;
        end
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 6'(rmsc_pkg::OUT_FIFO_DEPTH);
    end else begin
      credits <= credits - 6'(step & produce) + 6'(credit_return);
    end
  end

  // input ready
  // A beat accepted now reaches the skid buffer two edges later, so room is kept for
  // the port register, the beat of this cycle and the next one, without counting pops.
  logic room;

  assign room = (skid_count + 3'(port_valid) + 3'(s_axis_tready)) < 3'(SKID_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      config_seen <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      config_seen <= config_seen | cfg_ready;
      s_axis_tready <= config_seen & (credits != 6'd0) & (line_bottom == 3'd0) & room;
    end
  end

  // step record
  always_ff @(posedge clk) begin
    step_pair <= take_beat ? head_pair : 20'd0;
    step_row <= row;
    step_index <= index;
    step_slot <= slot;
    step_word <= word;
    step_input <= input_step;
    step_shift <= at_shift;
    step_left <= at_left;
    step_drain <= at_drain;
    step_last <= at_last;
    step_last_pair <= at_last_pair;
    step_produce <= produce;
    step_correct <= line_correct & at_shift;
    step_bottom <= line_bottom;
    step_sof <= line_produce & (row == 15'd4) & at_left;
    step_eof <= (line_bottom == 3'd4) & at_last;
    step_read <= ~idle & (((slot == 3'd5) & (index < half_minus_one)) | at_last);
    step_read_addr <= at_last ? 8'd0 : word + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= step;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b0;
      ev_sof_early <= 1'b0;
      ev_sof_missing <= 1'b0;
      ev_eol_early <= 1'b0;
      ev_eol_missing <= 1'b0;
    end else begin
      if (drop) begin
        dropping <= 1'b1;
      end else if (start) begin
        dropping <= 1'b0;
      end
      ev_sof_early <= step & sof_early_now;
      ev_sof_missing <= drop & ~dropping;
      ev_eol_early <= step & take_beat & head_last & ~at_last_pair;
      ev_eol_missing <= step & take_beat & at_last_pair & ~head_last;
    end
  end

endmodule
