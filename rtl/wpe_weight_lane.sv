// ==========================================================================
// wpe_weight_lane.sv : weighting of one 8-bit sample
// ==========================================================================

module wpe_weight_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  sample,
  input  logic [8:0]  weight,
  input  logic [17:0] bias,
  input  logic [2:0]  denom,
  output logic [7:0]  result
);

  logic signed [17:0] sum;
  logic signed [17:0] shifted;

  // The bias carries the rounding term and the offset shifted up by denom,
  // so one shift after the sum gives both
  always_ff @(posedge clk) begin
    if (rst) begin
      sum <= 18'sd0;
    end else begin
      sum <= $signed({1'b0, sample}) * $signed(weight) + $signed(bias);
    end
  end

  // Shift and clip, with denom given a cycle after weight and bias
  assign shifted = sum >>> denom;

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= 8'd0;
    end else if (shifted < 0) begin
      result <= 8'd0;
    end else if (shifted > 18'sd255) begin
      result <= 8'd255;
    end else begin
      result <= shifted[7:0];
    end
  end

endmodule
