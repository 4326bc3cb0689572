// ==========================================================================
// wpe_out.sv : result record merge and output stage
// ==========================================================================

module wpe_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        scan_en,

  // record sources
  input  logic        vec_valid,
  input  logic [63:0] vec_record,
  output logic        vec_ready,
  input  logic        param_valid,
  input  logic [63:0] param_record,
  output logic        param_ready,
  input  logic        job_valid,
  input  logic [63:0] job_record,
  output logic        job_ready,
  output logic        empty,

  // result stream
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------
  logic gated_clk;
  logic spare_valid;
  logic clock_enable;

  assign clock_enable = rst | rst_port | vec_valid | param_valid | job_valid | res_valid | spare_valid;

  wpe_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ------------------------------------------------------------------------
  // Merge
  // ------------------------------------------------------------------------
  logic        input_ready;
  logic        input_take;
  logic [63:0] input_record;

  assign input_ready  = ~spare_valid;
  assign vec_ready    = input_ready;
  assign param_ready  = input_ready & ~vec_valid;
  assign job_ready    = input_ready & ~vec_valid & ~param_valid;
  assign input_take   = input_ready & (vec_valid | param_valid | job_valid);
  assign input_record = vec_valid ? vec_record : (param_valid ? param_record : job_record);

  // ------------------------------------------------------------------------
  // Output stage
  // ------------------------------------------------------------------------
  // The output register moves whenever the stream takes its record or it is
  // empty, so res_ready is the only port input on an enable. A record that
  // arrives while the output register is held waits in the spare register,
  // and the sources see only the spare register's state.
  logic        advance;
  logic [63:0] spare_record;

  assign advance = res_ready | ~res_valid;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      res_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      res_valid   <= spare_valid | input_take;
      spare_valid <= 1'b0;
    end else if (input_take) begin
      spare_valid <= 1'b1;
    end
    if (rst_port) begin
      res_valid <= 1'b0;
    end
  end

  // Nothing is held for the stream: every record taken has been transferred
  assign empty = ~res_valid & ~spare_valid;

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      res_data <= spare_valid ? spare_record : input_record;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (input_take) begin
      spare_record <= input_record;
    end
  end

endmodule
