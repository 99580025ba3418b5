// Two-flip-flop synchronizer for one bit
module rmsc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // There is no reset, because the chain must keep following its source through a reset
  // of its own domain. The handshake logic then sees the true level when it restarts.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
