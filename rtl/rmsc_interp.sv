// Interpolator: eight directional candidates per pixel, selected by the final direction.
// The same-color pixel S and the own-color pixel H of each direction sit at one of eight
// window positions, chosen by the pixel's row and column phase. The candidates are built in
// two stages beside the gradients, wait for the direction choice, and the final direction of
// each pixel picks one of them.
module rmsc_interp (
  input  logic           clk,
  input  logic           rst,
  input  logic           win_valid,
  input  logic [899:0]   win_pixels,
  input  logic [13:0]    win_row,
  input  logic [11:0]    win_col,
  input  logic           dir_valid,
  input  logic [2:0]     dir_final0,
  input  logic [2:0]     dir_final1,
  input  logic           dir_sof,
  input  logic           dir_eol,
  input  logic           dir_eof,
  output logic           out_valid,
  output logic [19:0]    out_data,
  output logic           out_sof,
  output logic           out_eol,
  output logic           out_eof
);

  localparam int GREEN = 0;
  localparam int RED = 1;
  localparam int BLUE = 2;
  localparam int CENTRE = 4 * 10 + 4;

  // the final directions come six cycles after the window
  localparam int SELECT_STAGE = 6;

  function automatic int color_of(int row_bit, int column_bit);
    if (row_bit == column_bit) begin
      return GREEN;
    end
    return (column_bit == 1) ? RED : BLUE;
  endfunction

  function automatic int quad_color(int row, int column);
    return color_of(((row % 4 + 4) % 4) / 2, ((column % 4 + 4) % 4) / 2);
  endfunction

  function automatic int bayer_color(int row, int column);
    return color_of(row % 2, column % 2);
  endfunction

  // Window index of S (same color) or H (own color) for direction k. The sector is
  // searched in its order: distance, distance from the axis, then positive cross product.
  // A pixel that keeps its color takes the centre for both, and a green target takes the
  // centre for H, so that one formula serves every phase.
  function automatic int match_index(int pixel, int row_phase, int column_phase, int direction, bit same);
    int own;
    int target;
    int wanted;
    int unit_row;
    int unit_column;
    int previous;
    int dot;
    int side;
    int key;
    int best_key;
    int best_row;
    int best_column;
    own = quad_color(row_phase, column_phase);
    target = bayer_color(row_phase, column_phase);
    if (own == target || (!same && target == GREEN)) begin
      return CENTRE + pixel;
    end
    wanted = same ? target : own;
    unit_row = (direction % 2 == 0) ? 0 : 1;
    unit_column = 1;
    for (int n = 0; n < direction / 2; n++) begin
      previous = unit_row;
      unit_row = unit_column;
      unit_column = -previous;
    end
    best_key = 1 << 20;
    best_row = 0;
    best_column = 0;
    for (int row = -4; row <= 4; row++) begin
      for (int column = -4; column <= 4; column++) begin
        dot = row * unit_row + column * unit_column;
        side = row * unit_column - column * unit_row;
        if (dot > 0 && 2 * dot * dot >= (row * row + column * column) * (unit_row * unit_row + unit_column * unit_column)) begin
          if (quad_color(row_phase + row, column_phase + column) == wanted) begin
            key = (row * row + column * column) * 64 + ((side < 0) ? -side : side) * 2 + ((side > 0) ? 0 : 1);
            if (key < best_key) begin
              best_key = key;
              best_row = row;
              best_column = column;
            end
          end
        end
      end
    end
    return (4 + best_row) * 10 + 4 + pixel + best_column;
  endfunction

  logic [2:0] phase;
  logic       valid_s [1:SELECT_STAGE - 1];

  assign phase = {win_row[1:0], win_col[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 1; n < SELECT_STAGE; n++) begin
        valid_s[n] <= 1'b0;
      end
    end else begin
      valid_s[1] <= win_valid;
      for (int n = 2; n < SELECT_STAGE; n++) begin
        valid_s[n] <= valid_s[n - 1];
      end
    end
  end

  logic [9:0] candidate_s6 [2][8];

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
    for (genvar direction = 0; direction < 8; direction++) begin : g_direction
      logic [9:0]  same_choice [8];
      logic [9:0]  own_choice [8];
      logic [9:0]  same;
      logic [9:0]  own;
      logic [10:0] difference;
      logic [9:0]  same_s1;
      logic [9:0]  half_s1;
      logic [11:0] sum;
      logic [9:0]  clamped;
      logic [9:0]  candidate_s [2:SELECT_STAGE];

      for (genvar code = 0; code < 8; code++) begin : g_phase
        localparam int ROW_PHASE = code / 2;
        localparam int COLUMN_PHASE = 2 * (code % 2) + pixel;
        localparam int SAME_AT = match_index(pixel, ROW_PHASE, COLUMN_PHASE, direction, 1'b1);
        localparam int OWN_AT = match_index(pixel, ROW_PHASE, COLUMN_PHASE, direction, 1'b0);
        assign same_choice[code] = win_pixels[10 * SAME_AT +: 10];
        assign own_choice[code] = win_pixels[10 * OWN_AT +: 10];
      end

      // stage 1: S and half the centre's step from H
      assign same = same_choice[phase];
      assign own = own_choice[phase];
      assign difference = {1'b0, win_pixels[10 * (CENTRE + pixel) +: 10]} - {1'b0, own};

      always_ff @(posedge clk) begin
        if (win_valid) begin
          same_s1 <= same;
          half_s1 <= difference[10:1];
        end
      end

      // stage 2: candidate clamped to the pixel range
      assign sum = {2'b00, same_s1} + {{2{half_s1[9]}}, half_s1};

      always_comb begin
        if (sum[11]) begin
          clamped = '0;
        end else if (sum[10]) begin
          clamped = '1;
        end else begin
          clamped = sum[9:0];
        end
      end

      always_ff @(posedge clk) begin
        if (valid_s[1]) begin
          candidate_s[2] <= clamped;
        end
        for (int n = 3; n <= SELECT_STAGE; n++) begin
          if (valid_s[n - 1]) begin
            candidate_s[n] <= candidate_s[n - 1];
          end
        end
      end

      assign candidate_s6[pixel][direction] = candidate_s[SELECT_STAGE];
    end
  end

  // selection by the final directions, which arrive late in the cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_eol <= 1'b0;
      out_eof <= 1'b0;
    end else begin
      out_valid <= dir_valid;
      out_sof <= dir_valid && dir_sof;
      out_eol <= dir_valid && dir_eol;
      out_eof <= dir_valid && dir_eof;
    end
  end

  always_ff @(posedge clk) begin
    if (dir_valid) begin
      out_data <= {candidate_s6[1][dir_final1], candidate_s6[0][dir_final0]};
    end
  end

endmodule
