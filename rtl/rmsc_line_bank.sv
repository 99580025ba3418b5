// Line SRAM with its input registers, read capture and pair selection
//
// Placed in the pin channel beside its macro. Every macro input comes from a register
// here, and a read always wins over a write in the same cycle. The read word is
// captured in the cycle after the read, and each step then sends one pair of it
// through the stream register towards the window.
module rmsc_line_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         read,
  input  logic [7:0]   read_addr,
  input  logic         write,
  input  logic         write_load,
  input  logic [7:0]   write_addr,
  input  logic [119:0] write_data,
  input  logic         select_valid,
  input  logic [2:0]   select_index,
  output logic [19:0]  stream
);

  // macro inputs
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [119:0] macro_wdata;
  logic [119:0] macro_rdata;
  logic         read_issued;
  logic         capture_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
      read_issued <= 1'b0;
      capture_enable <= 1'b0;
    end else begin
      macro_ce <= read | write;
      macro_we <= write & ~read;
      read_issued <= read;
      capture_enable <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= read ? read_addr : write_addr;
  end

  // write staging
  always_ff @(posedge clk) begin
    if (write_load) begin
      macro_wdata <= write_data;
    end
  end

  rmsc_line_sram u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // read capture
  logic [119:0] capture;

  always_ff @(posedge clk) begin
    if (capture_enable) begin
      capture <= macro_rdata;
    end
  end

  // pair selection
  logic        select_valid_q;
  logic [2:0]  select_index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid_q <= 1'b0;
    end else begin
      select_valid_q <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_index_q <= select_index;
  end

  always_ff @(posedge clk) begin
    if (select_valid_q) begin
      case (select_index_q)
        3'd0: stream <= capture[19:0];
        3'd1: stream <= capture[39:20];
        3'd2: stream <= capture[59:40];
        3'd3: stream <= capture[79:60];
        3'd4: stream <= capture[99:80];
        default: stream <= capture[119:100];
      endcase
    end
  end

endmodule
