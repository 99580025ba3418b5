// Previous row's directions: twelve 5-bit entries per word
module rmsc_dir_sram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [59:0] wdata,
  output logic [59:0] rdata
);

  logic [63:0] rd_out;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   ({4'd0, wdata}),
    .rd_out  (rd_out)
  );

  assign rdata = rd_out[59:0];

endmodule
