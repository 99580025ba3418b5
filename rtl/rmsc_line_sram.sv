// One line of raw pixels: twelve 10-bit pixels per word
module rmsc_line_sram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [119:0] wdata,
  output logic [119:0] rdata
);

  logic [127:0] rd_out;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   ({8'd0, wdata}),
    .rd_out  (rd_out)
  );

  assign rdata = rd_out[119:0];

endmodule
