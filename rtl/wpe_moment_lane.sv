// ==========================================================================
// wpe_moment_lane.sv : moment terms of one pixel pair
// ==========================================================================

module wpe_moment_lane (
  input  logic        clk,
  input  logic [7:0]  reference_sample,
  input  logic [7:0]  current_sample,
  output logic [7:0]  x,
  output logic [7:0]  y,
  output logic [15:0] x_squared,
  output logic [15:0] y_squared,
  output logic [15:0] xy
);

  logic [15:0] reference_wide;
  logic [15:0] current_wide;

  assign reference_wide = {8'b0, reference_sample};
  assign current_wide   = {8'b0, current_sample};

  always_ff @(posedge clk) begin
    x         <= reference_sample;
    y         <= current_sample;
    x_squared <= reference_wide * reference_wide;
    y_squared <= current_wide * current_wide;
    xy        <= reference_wide * current_wide;
  end

endmodule
