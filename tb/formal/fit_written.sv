// ==========================================================================
// fit_written.sv : clamp flags written before a parameter record
// ==========================================================================

module wpe_fit_written (
  input logic       clk,
  input logic       rst,
  input logic [2:0] state,
  input logic [2:0] solve_state,
  input logic [1:0] lane_index,
  input logic       second_fit,
  input logic       offset_phase,
  input logic [8:0] solve_regions,
  input logic       record_valid,
  input logic       record_ready,
  input logic       done
);

  localparam logic [2:0] ST_IDLE   = 3'd0;
  localparam logic [2:0] ST_PASS1  = 3'd1;
  localparam logic [2:0] ST_SOLVE  = 3'd2;
  localparam logic [2:0] ST_CONST  = 3'd3;
  localparam logic [2:0] ST_PASS2  = 3'd4;
  localparam logic [2:0] ST_RECORD = 3'd5;
  localparam logic [2:0] SV_START  = 3'd0;
  localparam logic [2:0] SV_END    = 3'd6;

  // ------------------------------------------------------------------------
  // Written-since-reset flags
  // ------------------------------------------------------------------------
  // The flags follow the two places where the sequencer assigns a lane's
  // result_clamped: a first solve that finds no region, and the end of an
  // offset solve.
  logic       reset_seen = 1'b0;
  logic [2:0] written;
  logic       clamp_write;

  assign clamp_write = (state == ST_SOLVE)
                     & ( ((solve_state == SV_START) & (solve_regions == '0) & ~second_fit)
                       | ((solve_state == SV_END) & offset_phase) );

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      written    <= '0;
    end else if (clamp_write) begin
      written[lane_index] <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Record leaves with its lane written
  // ------------------------------------------------------------------------
  always_comb begin
    if (reset_seen) begin
      record_lane_written : assert (!record_valid || (lane_index != 2'd3 && written[lane_index]));
    end
  end

  // ------------------------------------------------------------------------
  // Sequencer invariants
  // ------------------------------------------------------------------------
  // These make the property inductive in one step.
  always_comb begin
    if (reset_seen) begin
      state_legal         : assert (state <= ST_RECORD);
      solve_state_legal   : assert (solve_state <= SV_END);
      lane_legal          : assert (lane_index != 2'd3);
      record_in_record    : assert (record_valid == (state == ST_RECORD));
      first_fit_in_pass1  : assert (state != ST_PASS1 || !second_fit);
      written_after_solve : assert (!(state == ST_CONST || state == ST_PASS2 || state == ST_RECORD)
                                    || written == 3'b111);
      written_second_fit  : assert (!(state == ST_SOLVE && second_fit) || written == 3'b111);
      written_below_lane  : assert (!(state == ST_SOLVE && !second_fit)
                                    || ((lane_index == 2'd0 || written[0])
                                        && (lane_index != 2'd2 || written[1])));
    end
  end

  // ------------------------------------------------------------------------
  // Reach
  // ------------------------------------------------------------------------
  always_comb begin
    if (reset_seen) begin
      record_leaves : cover (record_valid && record_ready && lane_index == 2'd2);
    end
  end

endmodule

bind wpe_fit wpe_fit_written u_written (
  .state       (state),
  .solve_state (solve_state),
  .*
);
