// Output buffer and AXI4-Stream master. Pairs from the interpolator are written into a
// buffer of OUT_FIFO_DEPTH entries, which the credit scheme keeps from overflowing, and move
// from there into two staging slots, each move returning one credit. m_axis_tready only
// chooses whether the port registers hold or load the slot at the head, and the buffer's
// read and every pointer and count update run one cycle later from its registered copy.
module rmsc_axis_out (
  input  logic        clk,
  input  logic        rst,

  input  logic        out_valid,
  input  logic [19:0] out_data,
  input  logic        out_sof,
  input  logic        out_eol,
  input  logic        out_eof,
  output logic        credit_return,
  output logic        ev_frame_done,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  import rmsc_pkg::*;

  localparam int DEPTH = OUT_FIFO_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic        eof;
    logic        eol;
    logic        sof;
    logic [19:0] pair;
  } beat_t;

  // what happened at the last edge
  logic ready_last;
  logic available_last;
  logic shown_last;
  logic loaded;

  // The port registers took the head at the last edge if one was there and the sink was
  // ready or nothing was shown.
  assign loaded = available_last && (ready_last || !shown_last);

  // staging slots
  beat_t      stage [2];
  logic       stage_first;
  logic [1:0] stage_count;
  logic       head_slot;
  logic [1:0] waiting;
  logic       fill_slot;
  beat_t      head;
  logic       available;

  // A slot that the port registers empty at one edge is refilled at the next, so two slots
  // keep one beat per cycle going with the sink always ready.
  assign head_slot = stage_first ^ loaded;
  assign waiting = stage_count - {1'b0, loaded};
  assign head = stage[head_slot];
  assign available = waiting != 2'd0;
  assign fill_slot = head_slot ^ waiting[0];

  // buffer
  beat_t                 buffer [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic                  move;

  assign move = count != '0 && waiting != 2'd2;

  always_ff @(posedge clk) begin
    if (out_valid) begin
      buffer[write_index] <= '{eof: out_eof, eol: out_eol, sof: out_sof, pair: out_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (out_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (move) begin
        read_index <= read_index + 1'b1;
      end
      count <= count - {{INDEX_BITS{1'b0}}, move} + {{INDEX_BITS{1'b0}}, out_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      stage[fill_slot] <= buffer[read_index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_first <= 1'b0;
      stage_count <= '0;
    end else begin
      stage_first <= head_slot;
      stage_count <= waiting + {1'b0, move};
    end
  end

  // port registers
  logic [19:0] port_pair;
  logic        port_eof;
  beat_t       held;
  logic        held_valid;

  assign held = m_axis_tvalid ? '{eof: port_eof, eol: m_axis_tlast, sof: m_axis_tuser, pair: port_pair} : head;
  assign held_valid = m_axis_tvalid || available;

  // The ready pin drives these selects and its own register only (470 ps input delay).
  // Both sides of each select come from the slots and the port registers, never through
  // the buffer's read.
  always_ff @(posedge clk) begin
    if (m_axis_tready) begin
      port_pair <= head.pair;
    end else begin
      port_pair <= held.pair;
    end
  end

  // Reset goes into both sides of the select, so that the pin stays the last gate.
  logic [3:0] flags_next;
  logic [3:0] flags_held;

  assign flags_next = rst ? 4'd0 : {available, head.sof, head.eol, head.eof};
  assign flags_held = rst ? 4'd0 : {held_valid, held.sof, held.eol, held.eof};

  always_ff @(posedge clk) begin
    if (m_axis_tready) begin
      {m_axis_tvalid, m_axis_tuser, m_axis_tlast, port_eof} <= flags_next;
    end else begin
      {m_axis_tvalid, m_axis_tuser, m_axis_tlast, port_eof} <= flags_held;
    end
  end

  assign m_axis_tdata = {6'd0, port_pair[19:10], 6'd0, port_pair[9:0]};

  always_ff @(posedge clk) begin
    ready_last <= m_axis_tready;
  end

  // credits and frame end
  logic eof_shown;

  always_ff @(posedge clk) begin
    if (rst) begin
      available_last <= 1'b0;
      shown_last <= 1'b0;
      eof_shown <= 1'b0;
      credit_return <= 1'b0;
      ev_frame_done <= 1'b0;
    end else begin
      available_last <= available;
      shown_last <= m_axis_tvalid;
      eof_shown <= m_axis_tvalid && port_eof;
      credit_return <= move;
      ev_frame_done <= eof_shown && ready_last;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst)
    out_valid |-> count < (INDEX_BITS+1)'(DEPTH));

  beat_held: assert property (@(posedge clk) disable iff (rst)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tuser) && $stable(m_axis_tlast));

endmodule
