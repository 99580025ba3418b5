// Gradient unit: eight direction scores for each pixel of the pair.
// Every score is the sum of GRAD_TERMS absolute differences between window pixels four
// rows or columns apart along the direction. The first stage takes the differences and
// adds them in pairs, the second reduces the pairs to two halves and the third adds the
// halves, so the scores leave three cycles after the window.
module rmsc_gradient #(
  parameter int GRAD_TERMS = 10
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           win_valid,
  input  logic [899:0]   win_pixels,
  output logic           grad_valid,
  output logic [111:0]   grad_score0,
  output logic [111:0]   grad_score1
);

  if (GRAD_TERMS < 6 || GRAD_TERMS > 10) begin : g_terms_check
    $error("GRAD_TERMS must lie between 6 and 10");
  end

  localparam int PAIRS = (GRAD_TERMS + 1) / 2;
  localparam int FIRST_HALF = (PAIRS + 1) / 2;

  // anchor lists of east and south-east, turned for the other directions
  localparam int EAST_ROW [10] = '{0, 0, -1, 1, -1, 1, -2, 2, -2, 2};
  localparam int EAST_COLUMN [10] = '{0, -1, 0, 0, -1, -1, 0, 0, -1, -1};
  localparam int DIAGONAL_ROW [10] = '{0, -1, 0, -1, -1, -2, -2, -3, 0, -2};
  localparam int DIAGONAL_COLUMN [10] = '{0, -1, -1, 0, -2, -1, -2, -3, -2, 0};

  // window index of offset (row, column) from the pixel, turned clockwise
  function automatic int window_index(int pixel, int row, int column, int quarters);
    int turned_row;
    int turned_column;
    int previous_row;
    turned_row = row;
    turned_column = column;
    for (int n = 0; n < quarters; n++) begin
      previous_row = turned_row;
      turned_row = turned_column;
      turned_column = -previous_row;
    end
    return (4 + turned_row) * 10 + 4 + pixel + turned_column;
  endfunction

  // window index of either end of term t of direction k
  function automatic int term_end(int pixel, int direction, int term, bit far);
    int row;
    int column;
    int reach;
    if (direction % 2 == 0) begin
      row = EAST_ROW[term];
      column = EAST_COLUMN[term];
    end else begin
      row = DIAGONAL_ROW[term];
      column = DIAGONAL_COLUMN[term];
    end
    reach = far ? 4 : 0;
    if (direction % 2 == 0) begin
      column = column + reach;
    end else begin
      row = row + reach;
      column = column + reach;
    end
    return window_index(pixel, row, column, direction / 2);
  endfunction

  function automatic logic [9:0] absolute_difference(logic [9:0] a, logic [9:0] b);
    logic [10:0] forward;
    logic [9:0]  backward;
    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    return forward[10] ? backward : forward[9:0];
  endfunction

  logic valid_s1;
  logic valid_s2;
  logic valid_s3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
    end else begin
      valid_s1 <= win_valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
    end
  end

  assign grad_valid = valid_s3;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
    for (genvar direction = 0; direction < 8; direction++) begin : g_direction
      logic [9:0]  difference [2 * PAIRS];
      logic [10:0] pair_sum_s1 [PAIRS];
      logic [12:0] first_half;
      logic [12:0] second_half;
      logic [12:0] first_half_s2;
      logic [12:0] second_half_s2;
      logic [13:0] score_s3;

      // absolute differences
      for (genvar term = 0; term < 2 * PAIRS; term++) begin : g_term
        if (term < GRAD_TERMS) begin : g_used
          localparam int NEAR = term_end(pixel, direction, term, 1'b0);
          localparam int FAR = term_end(pixel, direction, term, 1'b1);
          assign difference[term] = absolute_difference(win_pixels[10 * NEAR +: 10], win_pixels[10 * FAR +: 10]);
        end else begin : g_pad
          assign difference[term] = '0;
        end
      end

      // stage 1: sums of two terms
      always_ff @(posedge clk) begin
        if (win_valid) begin
          for (int n = 0; n < PAIRS; n++) begin
            pair_sum_s1[n] <= {1'b0, difference[2 * n]} + {1'b0, difference[2 * n + 1]};
          end
        end
      end

      // stage 2: two halves
      always_comb begin
        first_half = '0;
        second_half = '0;
        for (int n = 0; n < PAIRS; n++) begin
          if (n < FIRST_HALF) begin
            first_half = first_half + 13'(pair_sum_s1[n]);
          end else begin
            second_half = second_half + 13'(pair_sum_s1[n]);
          end
        end
      end

      always_ff @(posedge clk) begin
        if (valid_s1) begin
          first_half_s2 <= first_half;
          second_half_s2 <= second_half;
        end
      end

      // stage 3: score
      always_ff @(posedge clk) begin
        if (valid_s2) begin
          score_s3 <= {1'b0, first_half_s2} + {1'b0, second_half_s2};
        end
      end

      if (pixel == 0) begin : g_first
        assign grad_score0[14 * direction +: 14] = score_s3;
      end else begin : g_second
        assign grad_score1[14 * direction +: 14] = score_s3;
      end
    end
  end

endmodule
