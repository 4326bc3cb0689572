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
  logic delayed;

  // Assertion is synchronized too, so that the handshake outputs fall on a
  // clock edge and never inside a neighbour's setup window.
  always_ff @(posedge clk) begin
    stage   <= ~rst_pin_n;
    synced  <= stage;
    delayed <= synced;
  end

  // Scan test drives both resets from the pin. The pin's term is kept as its
  // own gate, so that test_mode at 0 blocks it in every netlist and the pin
  // reaches nothing but the first stage in functional mode.
  (* keep *) logic pin_term;
  (* keep *) logic port_term;
  (* keep *) logic domain_term;

  assign pin_term    = test_mode & ~rst_pin_n;
  assign port_term   = ~test_mode & synced;
  assign domain_term = ~test_mode & delayed;

  // The port handshake registers take the synchronized reset one edge ahead
  // of the rest of the domain, so that they are low from the edge on which
  // the domain enters reset, and the return port is ready again in the first
  // cycle after the domain leaves it.
  assign rst_port = pin_term | port_term;
  assign rst      = pin_term | domain_term;

endmodule
