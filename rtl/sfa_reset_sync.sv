// Three-flop reset synchronizer with an early output for port handshakes
module sfa_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst,
  output logic ready_rst,
  output logic released
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // The handshake registers see the reset one edge before the rest of the
  // domain and leave it together with them, so no port completes a transfer
  // at an edge where the logic behind it is in reset.
  assign rst       = ~stage3;
  assign ready_rst = ~stage2 | ~stage3;

  // High while the domain is out of reset, straight from the last flop, for
  // the other domain to synchronize.
  assign released  = stage3;

endmodule
