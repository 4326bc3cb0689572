// ==========================================================================
// plan_ready.sv : plan B never ends in the cycle of a better result
// ==========================================================================

module wpe_search_plan_ready (
  input logic       clk,
  input logic       rst,

  // read pipeline
  input logic       search_send,
  input logic [2:0] effective_patch,
  input logic [2:0] send_patch,
  input logic [4:0] tag_valid,
  input logic [4:0] tag_search,
  input logic [4:0] tag_last,
  input logic [4:0] tag_first,
  input logic [4:0] tag_block_first,
  input logic       block_first_pending,
  input logic [2:0] sad_valid,
  input logic [2:0] sad_last,
  input logic [2:0] sad_first,
  input logic [2:0] sad_block_first,

  // results
  input logic       searching,
  input logic       result_valid,
  input logic       result_better,
  input logic [2:0] result_candidate,
  input logic [2:0] last_live,

  // planner
  input logic       plan_busy,
  input logic       plan_target,
  input logic [1:0] plan_direction,
  input logic       plan_finish,
  input logic       plan_l_request,
  input logic       plan_b_request
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Last reads in flight
  // ------------------------------------------------------------------------
  // Bit p is set where the last read of a candidate stands p cycles after
  // it was sent: 0 at the send, 1 to 5 in the read tags, 6 to 8 in the
  // difference stages and 9 as a better result.
  logic [9:0] last_at;
  logic       better_moved;

  assign last_at[0]   = search_send & (effective_patch == 3'd7);
  assign last_at[5:1] = tag_valid & tag_search & tag_last;
  assign last_at[8:6] = sad_valid & sad_last;
  assign last_at[9]   = result_better;
  assign better_moved = searching & result_valid & result_better & (result_candidate != last_live);

  // ------------------------------------------------------------------------
  // Plan B end
  // ------------------------------------------------------------------------
  // The plan-ready condition reads the better-result term only when plan B
  // ends, so the term is never seen while this holds.
  always_comb begin
    if (reset_seen) begin
      plan_b_end_apart : assert (!(plan_finish && plan_target && searching
                                   && result_valid && result_better));
    end
  end

  // ------------------------------------------------------------------------
  // Read spacing
  // ------------------------------------------------------------------------
  // A candidate takes eight reads, so a last read leaves the send pointer
  // at most one patch further for every cycle since, and no two last reads
  // are fewer than eight cycles apart.
  for (genvar position = 1; position < 8; position++) begin : g_patch
    always_comb begin
      if (reset_seen) begin
        patch_since_last : assert (!last_at[position] || send_patch <= 3'(position - 1));
      end
    end
  end

  for (genvar later = 2; later < 10; later++) begin : g_later
    for (genvar earlier = (later > 8) ? later - 7 : 1; earlier < later; earlier++) begin : g_earlier
      always_comb begin
        if (reset_seen) begin
          last_reads_apart : assert (!(last_at[later] && last_at[earlier]));
        end
      end
    end
  end

  // A block's first read is the first patch of its candidate
  always_comb begin
    if (reset_seen) begin
      pending_at_patch_0 : assert (!block_first_pending || send_patch == '0);
      tag_first_apart    : assert ((tag_valid & tag_block_first & ~tag_first) == '0
                                && (tag_valid & tag_last & tag_first) == '0);
      sad_first_apart    : assert ((sad_valid & sad_block_first & ~sad_first) == '0
                                && (sad_valid & sad_last & sad_first) == '0);
    end
  end

  // ------------------------------------------------------------------------
  // Planner
  // ------------------------------------------------------------------------
  // Plan B starts in the cycle after the better result that asks for it,
  // and the next last read is then at least seven cycles behind.
  always_comb begin
    if (reset_seen) begin
      plan_b_at_once  : assert (!plan_b_request || (!plan_busy && !plan_l_request));
      plan_b_asked    : assert (!plan_b_request || last_at[9:3] == '0);
      plan_b_progress : assert (!(plan_busy && plan_target)
                                || (last_at >> (4 + plan_direction)) == '0);
      plan_l_free     : assert (!((plan_busy && !plan_target) || plan_l_request) || !better_moved);
    end
  end

  // ------------------------------------------------------------------------
  // Reach
  // ------------------------------------------------------------------------
  always_comb begin
    if (reset_seen) begin
      plan_b_ends : cover (plan_finish && plan_target);
    end
  end

endmodule

bind wpe_search_core wpe_search_plan_ready u_plan_ready (
  .clk              (clk),
  .rst              (rst),
  .search_send      (u_ctrl.search_send),
  .effective_patch  (u_ctrl.effective_patch),
  .send_patch       (u_ctrl.send_patch),
  .tag_valid        ({u_ctrl.tag_valid_q[4], u_ctrl.tag_valid_q[3], u_ctrl.tag_valid_q[2],
                      u_ctrl.tag_valid_q[1], u_ctrl.tag_valid_q[0]}),
  .tag_search       ({u_ctrl.tag_q[4].search, u_ctrl.tag_q[3].search, u_ctrl.tag_q[2].search,
                      u_ctrl.tag_q[1].search, u_ctrl.tag_q[0].search}),
  .tag_last         ({u_ctrl.tag_q[4].last, u_ctrl.tag_q[3].last, u_ctrl.tag_q[2].last,
                      u_ctrl.tag_q[1].last, u_ctrl.tag_q[0].last}),
  .tag_first        ({u_ctrl.tag_q[4].first, u_ctrl.tag_q[3].first, u_ctrl.tag_q[2].first, u_ctrl.tag_q[1].first, u_ctrl.tag_q[0].first}),
  .tag_block_first  ({u_ctrl.tag_q[4].block_first, u_ctrl.tag_q[3].block_first, u_ctrl.tag_q[2].block_first, u_ctrl.tag_q[1].block_first, u_ctrl.tag_q[0].block_first}),
  .block_first_pending (u_ctrl.block_first_pending),
  .sad_first        ({u_sad.tag_q[2].first, u_sad.tag_q[1].first, u_sad.tag_q[0].first}),
  .sad_block_first  ({u_sad.tag_q[2].block_first, u_sad.tag_q[1].block_first, u_sad.tag_q[0].block_first}),
  .sad_valid        ({u_sad.valid_q[2], u_sad.valid_q[1], u_sad.valid_q[0]}),
  .sad_last         ({u_sad.tag_q[2].last, u_sad.tag_q[1].last, u_sad.tag_q[0].last}),
  .searching        (u_ctrl.searching),
  .result_valid     (u_ctrl.result_valid),
  .result_better    (u_ctrl.result_better),
  .result_candidate (u_ctrl.result_candidate),
  .last_live        (u_ctrl.last_live),
  .plan_busy        (u_ctrl.plan_busy),
  .plan_target      (u_ctrl.plan_target),
  .plan_direction   (u_ctrl.plan_direction),
  .plan_finish      (u_ctrl.plan_finish),
  .plan_l_request   (u_ctrl.plan_l_request),
  .plan_b_request   (u_ctrl.plan_b_request)
);
