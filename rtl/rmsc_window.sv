// Window former: 9 rows by 10 columns, border copies and raw-site replacement
//
// The eight bank streams are registered here in window row order next to the input
// row n, and each step shifts one pair into every row. Missing rows are copied from
// four rows further in, and missing columns are mirrored at the line start and on the
// two drain steps. Rows n - 1 and n are not corrected yet, so we keep them raw with
// site flags and rebuild their visible rows with the sites replaced.
module rmsc_window (
  input  logic                clk,
  input  logic                rst,
  input  rmsc_pkg::rmsc_cfg_t cfg,

  input  logic                step_valid,
  input  logic [19:0]         step_pair,
  input  logic [14:0]         step_row,
  input  logic [10:0]         step_index,
  input  logic                step_left,
  input  logic                step_drain,
  input  logic                step_last,
  input  logic                step_produce,
  input  logic                step_correct,
  input  logic [2:0]          step_bottom,
  input  logic                step_sof,
  input  logic                step_eof,
  input  logic [159:0]        bank_streams,

  output logic                win_valid,
  output logic [899:0]        win_pixels,
  output logic [13:0]         win_row,
  output logic [11:0]         win_col,
  output logic                win_sof,
  output logic                win_eol,
  output logic                win_eof,
  output logic [23:0]         win_cfg_dir,
  output logic [11:0]         win_restart,

  output logic                pd_in_valid,
  output logic                pd_in_first,
  output logic [13:0]         pd_in_row,
  output logic [11:0]         pd_in_col,
  output logic [19:0]         pd_in_pair,
  output logic [19:0]         pd_in_mate
);

  typedef logic [9:0][10:0] row_t;

  // one step of a row: shift by a pair, mirror at the line start and the drain steps
  function automatic row_t row_step(
    input row_t        current,
    input logic [21:0] pair,
    input logic        left,
    input logic        drain,
    input logic        last
  );
    row_t next;
    for (int j = 0; j < 8; j++) begin
      next[j] = current[j + 2];
    end
    if (last) begin
      next[8] = current[3];
      next[9] = current[2];
    end else if (drain) begin
      next[8] = current[7];
      next[9] = current[6];
    end else begin
      next[8] = pair[10:0];
      next[9] = pair[21:11];
    end
    if (left) begin
      next[0] = pair[21:11];
      next[1] = pair[10:0];
      next[2] = current[9];
      next[3] = current[8];
    end
    return next;
  endfunction

  // a site takes its horizontal mate, or the pixel four columns inwards
  function automatic row_t replace_sites(input row_t raw);
    row_t result;
    for (int j = 0; j < 10; j++) begin
      if (raw[j][10] & raw[j ^ 1][10]) begin
        result[j] = {1'b0, raw[(j < 5) ? j + 4 : j - 4][9:0]};
      end else if (raw[j][10]) begin
        result[j] = {1'b0, raw[j ^ 1][9:0]};
      end else begin
        result[j] = {1'b0, raw[j][9:0]};
      end
    end
    return result;
  endfunction

  // step record, held until the bank streams are registered
  logic        early_valid;
  logic [19:0] early_pair;
  logic [14:0] early_row;
  logic [10:0] early_index;
  logic        early_left;
  logic        early_drain;
  logic        early_last;
  logic        early_produce;
  logic        early_correct;
  logic [2:0]  early_bottom;
  logic        early_sof;
  logic        early_eof;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    early_pair <= step_pair;
    early_row <= step_row;
    early_index <= step_index;
    early_left <= step_left;
    early_drain <= step_drain;
    early_last <= step_last;
    early_produce <= step_produce;
    early_correct <= step_correct;
    early_bottom <= step_bottom;
    early_sof <= step_sof;
    early_eof <= step_eof;
  end

  // bank streams in window row order
  logic [19:0] nominal [9];
  logic [2:0]  rotation;

  assign rotation = early_row[2:0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      nominal[i] <= bank_streams[20 * 3'(rotation + 3'(i)) +: 20];
    end
    nominal[8] <= early_pair;
  end

  // Sites of rows n - 1 and n at the incoming pair. The tile offsets are added one
  // stage ahead, so the lookup itself is a plain selection from registers.
  logic [3:0] tile_row_above;
  logic [3:0] tile_row_current;
  logic [3:0] tile_column [2];
  logic       raw_above;
  logic       raw_current;
  logic [1:0] site_above;
  logic [1:0] site_current;

  always_ff @(posedge clk) begin
    tile_row_above <= step_row[3:0] - 4'd1 + cfg.pd_row_off;
    tile_row_current <= step_row[3:0] + cfg.pd_row_off;
    tile_column[0] <= {step_index[2:0], 1'b0} + cfg.pd_col_off;
    tile_column[1] <= {step_index[2:0], 1'b1} + cfg.pd_col_off;
  end

  assign raw_above = cfg.pd_enable & (early_bottom <= 3'd1);
  assign raw_current = cfg.pd_enable & (early_bottom == 3'd0);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      site_above[k] <= raw_above & rmsc_pkg::pd_site(cfg.pd_tile, 4'd0, 4'd0,
                                                     {10'd0, tile_row_above},
                                                     {8'd0, tile_column[k]});
      site_current[k] <= raw_current & rmsc_pkg::pd_site(cfg.pd_tile, 4'd0, 4'd0,
                                                         {10'd0, tile_row_current},
                                                         {8'd0, tile_column[k]});
    end
  end

  // step controls
  logic        valid;
  logic        produce;
  logic        correct;
  logic        last;
  logic [10:0] row_valid;
  logic [10:0] row_left;
  logic [10:0] row_drain;
  logic [10:0] row_last;
  logic        sof;
  logic        eof;
  logic [13:0] row;
  logic [10:0] index;
  logic [3:0]  copy_below;
  logic [8:5]  copy_above;
  logic        row3_from_row7;
  logic        mate_below;
  logic        first;

  // The step controls are kept once per window row, because each copy steers a row
  // of 100 or 110 register bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      row_valid <= '0;
    end else begin
      valid <= early_valid;
      row_valid <= {11{early_valid}};
    end
  end

  always_ff @(posedge clk) begin
    produce <= early_produce;
    correct <= early_correct;
    last <= early_last;
    row_left <= {11{early_left}};
    row_drain <= {11{early_drain}};
    row_last <= {11{early_last}};
    sof <= early_sof;
    eof <= early_eof;
    row <= early_row[13:0];
    index <= early_index;
    for (int i = 0; i < 4; i++) begin
      copy_below[i] <= (early_row < 15'(8 - i));
    end
    for (int i = 5; i < 9; i++) begin
      copy_above[i] <= ({1'b0, early_bottom} >= 4'(9 - i));
    end
    row3_from_row7 <= (early_row == 15'd4);
    mate_below <= early_row[0];
    first <= (early_row == 15'd1) & (early_index == 11'd0);
  end

  // row sources with border copies
  logic [21:0] source [9];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      source[i] = {1'b0, nominal[i][19:10], 1'b0, nominal[i][9:0]};
    end
    for (int i = 0; i < 4; i++) begin
      if (copy_below[i]) begin
        source[i] = {1'b0, nominal[i + 4][19:10], 1'b0, nominal[i + 4][9:0]};
      end
    end
    for (int i = 5; i < 9; i++) begin
      if (copy_above[i]) begin
        source[i] = {1'b0, nominal[i - 4][19:10], 1'b0, nominal[i - 4][9:0]};
      end
    end
    source[7][21] = site_above[1];
    source[7][10] = site_above[0];
    source[8][21] = site_current[1];
    source[8][10] = site_current[0];
  end

  // window registers
  logic [9:0][9:0] shown [9];
  row_t            shown_wide [9];
  row_t            raw_above_row;
  row_t            raw_current_row;
  row_t            shown_next [9];
  row_t            raw_above_next;
  row_t            raw_current_next;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      for (int j = 0; j < 10; j++) begin
        shown_wide[i][j] = {1'b0, shown[i][j]};
      end
      shown_next[i] = row_step(shown_wide[i], source[i], row_left[i], row_drain[i], row_last[i]);
    end
    raw_above_next = row_step(raw_above_row, source[7], row_left[9], row_drain[9], row_last[9]);
    raw_current_next = row_step(raw_current_row, source[8], row_left[10], row_drain[10],
                                row_last[10]);
    shown_next[7] = replace_sites(raw_above_next);
    shown_next[8] = replace_sites(raw_current_next);
    if (row3_from_row7) begin
      shown_next[3] = shown_next[7];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 9; i++) begin
      if (row_valid[i]) begin
        for (int j = 0; j < 10; j++) begin
          shown[i][j] <= shown_next[i][j][9:0];
        end
      end
    end
    if (row_valid[9]) begin
      raw_above_row <= raw_above_next;
    end
    if (row_valid[10]) begin
      raw_current_row <= raw_current_next;
    end
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      for (int j = 0; j < 10; j++) begin
        win_pixels[10 * (10 * i + j) +: 10] = shown[i][j];
      end
    end
  end

  // window bus
  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= valid & produce;
    end
  end

  always_ff @(posedge clk) begin
    win_row <= row - 14'd4;
    win_col <= {index - 11'd2, 1'b0};
    win_sof <= sof;
    win_eol <= last;
    win_eof <= eof;
  end

  assign win_cfg_dir = {cfg.conf_shift, cfg.vbias, cfg.dir_margin};
  assign win_restart = cfg.restart;

  // corrector input: row n - 1 and its mates in row n (n - 1 even) or row n - 2
  always_ff @(posedge clk) begin
    if (rst) begin
      pd_in_valid <= 1'b0;
    end else begin
      pd_in_valid <= valid & correct;
    end
  end

  always_ff @(posedge clk) begin
    pd_in_first <= first;
    pd_in_row <= row - 14'd1;
    pd_in_col <= {index, 1'b0};
    pd_in_pair <= nominal[7];
    pd_in_mate <= mate_below ? nominal[8] : nominal[6];
  end

endmodule
