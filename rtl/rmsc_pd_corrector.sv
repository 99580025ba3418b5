// Phase-detect correction of one pair of row n-1 per cycle. The first stage looks up the
// four pixels of the pair's two quad rows in the tile; the second replaces each site by
// the weighted mean of its quad mates that are not sites themselves, and sends a tap beat
// with the original values for every pair that holds a site. Latency is two cycles.
module rmsc_pd_corrector (
  input  logic                clk,
  input  logic                rst,
  input  rmsc_pkg::rmsc_cfg_t cfg,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic [13:0]         in_row,
  input  logic [11:0]         in_col,
  input  logic [19:0]         in_pair,
  input  logic [19:0]         in_mate,
  output logic                out_valid,
  output logic [19:0]         out_pair,
  output logic                pdaf_valid,
  output logic [31:0]         pdaf_data
);

  import rmsc_pkg::*;

  // site lookup
  logic [13:0] mate_row;
  logic [11:0] odd_col;
  logic [3:0]  site;
  logic [3:0]  tile_row;
  logic [3:0]  tile_col;

  assign mate_row = in_row ^ 14'd1;
  assign odd_col = in_col | 12'd1;
  assign site[0] = cfg.pd_enable && pd_site(cfg.pd_tile, cfg.pd_row_off, cfg.pd_col_off, in_row, in_col);
  assign site[1] = cfg.pd_enable && pd_site(cfg.pd_tile, cfg.pd_row_off, cfg.pd_col_off, in_row, odd_col);
  assign site[2] = cfg.pd_enable && pd_site(cfg.pd_tile, cfg.pd_row_off, cfg.pd_col_off, mate_row, in_col);
  assign site[3] = cfg.pd_enable && pd_site(cfg.pd_tile, cfg.pd_row_off, cfg.pd_col_off, mate_row, odd_col);
  assign tile_row = in_row[3:0] + cfg.pd_row_off;
  assign tile_col = in_col[3:0] + cfg.pd_col_off;

  // first stage
  logic        lookup_valid;
  logic        lookup_first;
  logic [3:0]  lookup_site;
  logic [19:0] lookup_pair;
  logic [19:0] lookup_mate;
  logic [3:0]  lookup_tile_row;
  logic [2:0]  lookup_tile_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_first <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
      lookup_first <= in_valid && in_first;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      lookup_site <= site;
      lookup_pair <= in_pair;
      lookup_mate <= in_mate;
      lookup_tile_row <= tile_row;
      lookup_tile_pair <= tile_col[3:1];
    end
  end

  // weighted mean of the mates that are not sites
  function automatic logic [9:0] corrected(
    input logic [9:0] own,
    input logic [9:0] h,
    input logic [9:0] v,
    input logic [9:0] d,
    input logic       use_h,
    input logic       use_v,
    input logic       use_d
  );
    logic [11:0] sum;
    logic [9:0]  result;
    sum = 12'd0;
    result = own;
    case ({use_h, use_v, use_d})
      3'b111: begin
        sum = {1'b0, h, 1'b0} + {2'b0, v} + {2'b0, d} + 12'd2;
        result = sum[11:2];
      end
      3'b110: begin
        sum = {2'b0, h} + {2'b0, v} + 12'd1;
        result = sum[10:1];
      end
      3'b101: begin
        sum = {2'b0, h} + {2'b0, d} + 12'd1;
        result = sum[10:1];
      end
      3'b011: begin
        sum = {2'b0, v} + {2'b0, d} + 12'd1;
        result = sum[10:1];
      end
      3'b100: result = h;
      3'b010: result = v;
      3'b001: result = d;
      default: result = own;
    endcase
    return result;
  endfunction

  // second stage
  logic [9:0] pixel0;
  logic [9:0] pixel1;
  logic [9:0] mate0;
  logic [9:0] mate1;
  logic [9:0] fixed0;
  logic [9:0] fixed1;
  logic       tap;
  logic       tap_first;
  logic       first_pending;
  logic        tap_word_first;
  logic [28:0] tap_word;

  assign pixel0 = lookup_pair[9:0];
  assign pixel1 = lookup_pair[19:10];
  assign mate0 = lookup_mate[9:0];
  assign mate1 = lookup_mate[19:10];
  assign fixed0 = corrected(pixel0, pixel1, mate0, mate1, !lookup_site[1], !lookup_site[2], !lookup_site[3]);
  assign fixed1 = corrected(pixel1, pixel0, mate1, mate0, !lookup_site[0], !lookup_site[3], !lookup_site[2]);
  assign tap = lookup_valid && (lookup_site[0] || lookup_site[1]);
  assign tap_first = lookup_first || first_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      pdaf_valid <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      out_valid <= lookup_valid;
      pdaf_valid <= tap;
      if (lookup_valid) begin
        first_pending <= tap_first && !tap;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      out_pair[9:0] <= lookup_site[0] ? fixed0 : pixel0;
      out_pair[19:10] <= lookup_site[1] ? fixed1 : pixel1;
    end
  end

  always_ff @(posedge clk) begin
    if (tap) begin
      tap_word <= {lookup_tile_pair, lookup_tile_row, lookup_site[1:0], lookup_pair};
      tap_word_first <= tap_first;
    end
  end

  assign pdaf_data = {tap_word_first, 2'b00, tap_word};

  tap_with_pair: assert property (@(posedge clk) disable iff (rst)
    pdaf_valid |-> out_valid);

endmodule
