// Shared sizes and the configuration bus
package rmsc_pkg;

  localparam int PIXEL_BITS = 10;
  localparam int MAX_WIDTH = 3072;
  localparam int MIN_WIDTH = 64;
  localparam int MIN_HEIGHT = 4;
  localparam int MAX_HEIGHT = 16382;

  // output buffer entries, and so the credits that the window former starts with
  localparam int OUT_FIFO_DEPTH = 32;

  // event bits, in IRQ_STATUS order
  localparam int EV_FRAME_DONE = 0;
  localparam int EV_SOF_EARLY = 1;
  localparam int EV_SOF_MISSING = 2;
  localparam int EV_EOL_EARLY = 3;
  localparam int EV_EOL_MISSING = 4;
  localparam int EVENTS = 5;

  typedef struct packed {
    logic [255:0] pd_tile;      // bit 16*row + column
    logic [3:0]   pd_col_off;
    logic [3:0]   pd_row_off;
    logic [11:0]  restart;
    logic [3:0]   conf_shift;
    logic [7:0]   vbias;
    logic [11:0]  dir_margin;
    logic [13:0]  height;
    logic [11:0]  width;
    logic         pd_enable;
  } rmsc_cfg_t;

  localparam int CFG_BITS = $bits(rmsc_cfg_t);

  // phase-detect site of pixel (row, column) in the repeating 16x16 tile
  function automatic logic pd_site(
    input logic [255:0] tile,
    input logic [3:0]   row_off,
    input logic [3:0]   col_off,
    input logic [13:0]  row,
    input logic [11:0]  col
  );
    logic [3:0] tile_row;
    logic [3:0] tile_col;
    tile_row = row[3:0] + row_off;
    tile_col = col[3:0] + col_off;
    return tile[{tile_row, tile_col}];
  endfunction

endpackage
