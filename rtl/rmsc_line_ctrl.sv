// Line buffer control: read schedule, write staging and the step pipeline to the window
//
// All eight macros read the same word address, one step before the word's first pair
// is needed, and the last step of a line reads word 0 for the next one. Words of the
// new row and corrected words of row n - 1 are assembled here, each kind in a two-entry
// buffer, and go to their macro in the first cycle without a read. The step record is
// delayed to meet the bank streams at the window, and again to meet the corrector's
// result for the write-back.
module rmsc_line_ctrl (
  input  logic         clk,
  input  logic         rst,

  input  logic         step_valid,
  input  logic [19:0]  step_pair,
  input  logic [14:0]  step_row,
  input  logic [10:0]  step_index,
  input  logic [2:0]   step_slot,
  input  logic [7:0]   step_word,
  input  logic         step_input,
  input  logic         step_shift,
  input  logic         step_left,
  input  logic         step_drain,
  input  logic         step_last,
  input  logic         step_last_pair,
  input  logic         step_produce,
  input  logic         step_correct,
  input  logic [2:0]   step_bottom,
  input  logic         step_sof,
  input  logic         step_eof,
  input  logic         step_read,
  input  logic [7:0]   step_read_addr,

  output logic         bank_read,
  output logic [7:0]   bank_read_addr,
  output logic [7:0]   bank_write,
  output logic [7:0]   bank_write_load,
  output logic [7:0]   bank_write_addr,
  output logic [119:0] bank_write_data,
  output logic         bank_select_valid,
  output logic [2:0]   bank_select_index,

  input  logic         pd_out_valid,
  input  logic [19:0]  pd_out_pair,

  output logic         window_valid,
  output logic [19:0]  window_pair,
  output logic [14:0]  window_row,
  output logic [10:0]  window_index,
  output logic         window_left,
  output logic         window_drain,
  output logic         window_last,
  output logic         window_produce,
  output logic         window_correct,
  output logic [2:0]   window_bottom,
  output logic         window_sof,
  output logic         window_eof
);

  localparam int PD_LATENCY = 2;

  // reads
  assign bank_read = step_valid & step_read;
  assign bank_read_addr = step_read_addr;

  // pair selection, one cycle before the banks register it
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_select_valid <= 1'b0;
    end else begin
      bank_select_valid <= step_valid & step_shift;
    end
  end

  always_ff @(posedge clk) begin
    bank_select_index <= step_slot;
  end

  // step pipeline to the window
  typedef struct packed {
    logic [19:0] pair;
    logic [14:0] row;
    logic [10:0] index;
    logic [2:0]  slot;
    logic [7:0]  word;
    logic        left;
    logic        drain;
    logic        last;
    logic        last_pair;
    logic        produce;
    logic        correct;
    logic [2:0]  bottom;
    logic        sof;
    logic        eof;
  } record_t;

  record_t record_in;
  record_t record [2:3];
  logic    record_valid [2:3];

  assign record_in = '{
    pair:      step_pair,
    row:       step_row,
    index:     step_index,
    slot:      step_slot,
    word:      step_word,
    left:      step_left,
    drain:     step_drain,
    last:      step_last,
    last_pair: step_last_pair,
    produce:   step_produce,
    correct:   step_correct,
    bottom:    step_bottom,
    sof:       step_sof,
    eof:       step_eof
  };

  always_ff @(posedge clk) begin
    record[2] <= record_in;
    record[3] <= record[2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid[2] <= 1'b0;
      record_valid[3] <= 1'b0;
    end else begin
      record_valid[2] <= step_valid;
      record_valid[3] <= record_valid[2];
    end
  end

  assign window_valid = record_valid[3];
  assign window_pair = record[3].pair;
  assign window_row = record[3].row;
  assign window_index = record[3].index;
  assign window_left = record[3].left;
  assign window_drain = record[3].drain;
  assign window_last = record[3].last;
  assign window_produce = record[3].produce;
  assign window_correct = record[3].correct;
  assign window_bottom = record[3].bottom;
  assign window_sof = record[3].sof;
  assign window_eof = record[3].eof;

  // Write-back tags. The corrector's input is registered in the window three cycles
  // after the record leaves here, so its result comes PD_LATENCY + 3 cycles after it.
  localparam int TAG_STAGES = PD_LATENCY + 3;

  typedef struct packed {
    logic [2:0] slot;
    logic [7:0] word;
    logic       last_pair;
    logic [2:0] macro;
  } tag_t;

  tag_t tag [1:TAG_STAGES];

  always_ff @(posedge clk) begin
    tag[1] <= '{
      slot:      record[3].slot,
      word:      record[3].word,
      last_pair: record[3].last_pair,
      macro:     record[3].row[2:0] - 3'd1
    };
    for (int stage = 2; stage <= TAG_STAGES; stage++) begin
      tag[stage] <= tag[stage - 1];
    end
  end

  // write staging, two entries per kind
  logic [119:0] new_data [2];
  logic [7:0]   new_addr [2];
  logic [2:0]   new_macro [2];
  logic [1:0]   new_full;
  logic         new_fill;
  logic         new_drain;

  logic [119:0] back_data [2];
  logic [7:0]   back_addr [2];
  logic [2:0]   back_macro [2];
  logic [1:0]   back_full;
  logic         back_fill;
  logic         back_drain;

  logic new_put;
  logic new_done;
  logic back_put;
  logic back_done;

  assign new_put = step_valid & step_input;
  assign new_done = new_put & ((step_slot == 3'd5) | step_last_pair);
  assign back_put = pd_out_valid;
  assign back_done = back_put & ((tag[TAG_STAGES].slot == 3'd5) | tag[TAG_STAGES].last_pair);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 6; slot++) begin
      if (new_put & (step_slot == 3'(slot))) begin
        new_data[new_fill][20 * slot +: 20] <= step_pair;
      end
      if (back_put & (tag[TAG_STAGES].slot == 3'(slot))) begin
        back_data[back_fill][20 * slot +: 20] <= pd_out_pair;
      end
    end
    if (new_done) begin
      new_addr[new_fill] <= step_word;
      new_macro[new_fill] <= step_row[2:0];
    end
    if (back_done) begin
      back_addr[back_fill] <= tag[TAG_STAGES].word;
      back_macro[back_fill] <= tag[TAG_STAGES].macro;
    end
  end

  // write issue, write-back first, never in a read cycle
  // The choice of kind is kept in a register, computed from the next state, because
  // it steers all 120 data bits on their way to the wall.
  logic         choose_back;
  logic         waiting;
  logic         issue;
  logic [2:0]   issue_macro;

  assign waiting = choose_back | new_full[new_drain];
  assign issue = waiting & ~bank_read;

  always_comb begin
    if (choose_back) begin
      issue_macro = back_macro[back_drain];
      bank_write_addr = back_addr[back_drain];
      bank_write_data = back_data[back_drain];
    end else begin
      issue_macro = new_macro[new_drain];
      bank_write_addr = new_addr[new_drain];
      bank_write_data = new_data[new_drain];
    end
  end

  // The target bank takes the waiting word into its staging register in every cycle,
  // read or not, so that its 120 enables do not wait for the read decision.
  always_comb begin
    bank_write = '0;
    bank_write[issue_macro] = issue;
    bank_write_load = '0;
    bank_write_load[issue_macro] = waiting;
  end

  logic [1:0] new_full_next;
  logic       new_fill_next;
  logic       new_drain_next;
  logic [1:0] back_full_next;
  logic       back_fill_next;
  logic       back_drain_next;

  always_comb begin
    new_full_next = new_full;
    new_fill_next = new_fill;
    new_drain_next = new_drain;
    back_full_next = back_full;
    back_fill_next = back_fill;
    back_drain_next = back_drain;
    if (new_done) begin
      new_full_next[new_fill] = 1'b1;
      new_fill_next = ~new_fill;
    end
    if (back_done) begin
      back_full_next[back_fill] = 1'b1;
      back_fill_next = ~back_fill;
    end
    if (issue & choose_back) begin
      back_full_next[back_drain] = 1'b0;
      back_drain_next = ~back_drain;
    end
    if (issue & ~choose_back) begin
      new_full_next[new_drain] = 1'b0;
      new_drain_next = ~new_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      new_full <= '0;
      new_fill <= 1'b0;
      new_drain <= 1'b0;
      back_full <= '0;
      back_fill <= 1'b0;
      back_drain <= 1'b0;
      choose_back <= 1'b0;
    end else begin
      new_full <= new_full_next;
      new_fill <= new_fill_next;
      new_drain <= new_drain_next;
      back_full <= back_full_next;
      back_fill <= back_fill_next;
      back_drain <= back_drain_next;
      choose_back <= back_full_next[back_drain_next];
    end
  end

  // a single-port macro never sees a read and a write in one cycle
  read_write_apart: assert property (@(posedge clk) disable iff (rst)
    bank_read |-> bank_write == '0);

endmodule
