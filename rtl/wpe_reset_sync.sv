// ==========================================================================
// wpe_reset_sync.sv : reset synchronizer, both edges on the clock
// ==========================================================================

module wpe_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_port
);

  logic stage;
  logic synced;

  // Assertion is synchronized too, so that the handshake outputs fall on a
  // clock edge and never inside a neighbour's setup window.
  always_ff @(posedge clk) begin
    stage  <= ~rst_pin_n;
    synced <= stage;
  end

  // Scan test drives the reset straight from the pin
  assign rst = test_mode ? ~rst_pin_n : synced;

  // The port handshake registers take the first stage, so that they are low
  // from the edge on which the rest of the domain enters reset, and the
  // return port is ready again in the first cycle after the domain leaves it.
  assign rst_port = test_mode ? ~rst_pin_n : stage;

endmodule
