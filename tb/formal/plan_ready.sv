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
  input logic       plan_b_request,
  input logic       resolving,
  input logic       send_active,
  input logic [2:0] state,
  input logic       dropping,
  input logic       halted,
  input logic [1:0] setup_count,
  input logic [5:0] candidate_live,
  input logic [2:0] send_index,
  input logic [1:0] plan_ready_bits,
  input logic [3:0] plan_live_l,
  input logic [3:0] plan_live_b,
  input logic [1:0] plan_first_l,
  input logic [1:0] plan_first_b,
  input logic [1:0] plan_last_l,
  input logic [1:0] plan_last_b,
  input logic       launch,
  input logic       start_block,
  input logic [2:0] tag_candidate [5],
  input logic [2:0] sad_candidate [3]
);

  localparam logic [2:0] S_SEARCH = 3'd3;   // the search state of wpe_search_ctrl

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
  // Step resolution
  // ------------------------------------------------------------------------
  // Once the last live candidate has its result, nothing more is sent
  // until the next step is launched or the block ends.
  always_comb begin
    if (reset_seen) begin
      resolving_sent : assert (!resolving || !send_active);
    end
  end

  // ------------------------------------------------------------------------
  // Candidate lists
  // ------------------------------------------------------------------------
  // The last live candidate is the highest of the list, and a plan that is
  // ready names its first and last live directions.
  always_comb begin
    if (reset_seen) begin
      last_is_highest : assert ((candidate_live == '0 && last_live == '0)
                                || (last_live <= 3'd5 && (candidate_live >> last_live) == 6'd1));
      send_is_live    : assert (!send_active || (send_index <= last_live && candidate_live[send_index]));
      plan_l_list     : assert (!plan_ready_bits[0] || plan_live_l == '0
                                || ((plan_live_l >> plan_last_l) == 4'd1 && plan_live_l[plan_first_l]
                                    && (plan_live_l & ((4'd1 << plan_first_l) - 4'd1)) == '0));
      plan_b_list     : assert (!plan_ready_bits[1] || plan_live_b == '0
                                || ((plan_live_b >> plan_last_b) == 4'd1 && plan_live_b[plan_first_b]
                                    && (plan_live_b & ((4'd1 << plan_first_b) - 4'd1)) == '0));
    end
  end

  // ------------------------------------------------------------------------
  // Reads that can no longer give a result
  // ------------------------------------------------------------------------
  // Positions 1 to 8 as for last_at. A search read is dead, that is gives
  // no result, when the difference stage is dropping its candidate and no
  // first read stands at or ahead of it, or has halted the block and no
  // block's first read stands at or ahead of it.
  logic [8:1] search_at, first_at, block_first_at, dead_at;
  logic [8:1] first_ahead, block_first_ahead;
  assign search_at[5:1]      = tag_valid & tag_search;
  assign search_at[8:6]      = sad_valid;
  assign first_at[5:1]       = tag_first;
  assign first_at[8:6]       = sad_first;
  assign block_first_at[5:1] = tag_block_first;
  assign block_first_at[8:6] = sad_block_first;
  always_comb begin
    first_ahead[8] = 1'b0;
    block_first_ahead[8] = 1'b0;
    for (int p = 7; p >= 1; p--) begin
      first_ahead[p]       = first_ahead[p+1] | (search_at[p+1] & first_at[p+1]);
      block_first_ahead[p] = block_first_ahead[p+1] | (search_at[p+1] & block_first_at[p+1]);
    end
    for (int p = 1; p <= 8; p++) begin
      dead_at[p] = (dropping & ~first_ahead[p] & ~(search_at[p] & first_at[p]))
                 | (halted & ~block_first_ahead[p] & ~(search_at[p] & block_first_at[p]));
    end
  end

  // ------------------------------------------------------------------------
  // Steps
  // ------------------------------------------------------------------------
  // A step starts where a block starts or a unit rood step is launched.
  // Each read carries the parity of the step that sent it, and step_age
  // counts the cycles since the step started (its first read stands at
  // position 1 one cycle after the start at the earliest).
  logic       step_start;
  logic       step_parity;
  logic       send_parity;
  logic [8:1] parity_at;
  logic [3:0] step_age;
  assign step_start  = launch | start_block;
  assign send_parity = step_parity ^ step_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_parity <= 1'b0;
      step_age    <= 4'd15;
    end else begin
      step_parity <= send_parity;
      if (step_start) begin
        step_age <= 4'd1;
      end else if (step_age != 4'd15) begin
        step_age <= step_age + 4'd1;
      end
    end
    parity_at <= {parity_at[7:1], send_parity};
  end

  logic [2:0] candidate_at [1:8];
  always_comb begin
    for (int p = 1; p <= 5; p++) candidate_at[p] = tag_candidate[p-1];
    for (int p = 6; p <= 8; p++) candidate_at[p] = sad_candidate[p-6];
  end

  logic [8:1] current_at;
  assign current_at = search_at & ~(parity_at ^ {8{step_parity}});

  // Reads of an earlier step are dead; those of the present step stand no
  // further than its age, name no candidate beyond the last live one, and
  // follow one another by candidate
  for (genvar p = 1; p <= 8; p++) begin : g_position
    always_comb begin
      if (reset_seen) begin
        old_dead      : assert (!(search_at[p] && !current_at[p]) || dead_at[p]);
        current_young : assert (!current_at[p] || p <= step_age);
        current_live  : assert (!current_at[p] || candidate_at[p] <= last_live);
      end
    end
    for (genvar q = 1; q < p; q++) begin : g_behind
      // q stands behind p with no read of the step between them
      logic nearest;
      always_comb begin
        nearest = current_at[p] && current_at[q];
        for (int r = q + 1; r < p; r++) begin
          if (current_at[r]) nearest = 1'b0;
        end
        if (reset_seen) begin
          order_first : assert (!(nearest && first_at[q]) || candidate_at[q] > candidate_at[p]);
          order_same  : assert (!(nearest && !first_at[q])
                                || (candidate_at[q] == candidate_at[p] && !last_at[p]));
        end
      end
    end
  end

  // Between blocks and while a step waits for its plan every read in flight
  // is dead. Plan L is asked for and made within the first cycles of a step
  // (three after a block's start at most, then four), and so ends before a
  // read of the step reaches a result; a block's set-up stays ahead of any
  // plan.
  logic all_dead;
  assign all_dead = (search_at & ~dead_at) == '0;
  always_comb begin
    if (reset_seen) begin
      dead_resolving : assert (!resolving || all_dead);
      dead_between   : assert (state == S_SEARCH || all_dead);
      plan_l_young   : assert (!plan_l_request || (!plan_busy && step_age <= 4'd3));
      plan_l_busy    : assert (!(plan_busy && !plan_target) || step_age <= 4'd4 + 4'(plan_direction));
      setup_young    : assert (setup_count == 2'd0
                               || (4'(setup_count) == step_age && !plan_busy && !plan_l_request && !plan_b_request));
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
  .plan_b_request   (u_ctrl.plan_b_request),
  .resolving        (u_ctrl.resolving),
  .send_active      (u_ctrl.send_active),
  .state            (u_ctrl.state),
  .dropping         (u_sad.dropping),
  .halted           (u_sad.halted),
  .setup_count      (u_ctrl.setup_count),
  .candidate_live   (u_ctrl.candidate_live),
  .send_index       (u_ctrl.send_index),
  .plan_ready_bits  ({u_ctrl.plan_ready[1], u_ctrl.plan_ready[0]}),
  .plan_live_l      (u_ctrl.plan_live[0]),
  .plan_live_b      (u_ctrl.plan_live[1]),
  .plan_first_l     (u_ctrl.plan_first_index[0]),
  .plan_first_b     (u_ctrl.plan_first_index[1]),
  .plan_last_l      (u_ctrl.plan_last_index[0]),
  .plan_last_b      (u_ctrl.plan_last_index[1]),
  .launch           (u_ctrl.launch),
  .start_block      (u_ctrl.start_block),
  .tag_candidate    ('{u_ctrl.tag_q[0].candidate, u_ctrl.tag_q[1].candidate, u_ctrl.tag_q[2].candidate,
                       u_ctrl.tag_q[3].candidate, u_ctrl.tag_q[4].candidate}),
  .sad_candidate    ('{u_sad.tag_q[0].candidate, u_sad.tag_q[1].candidate, u_sad.tag_q[2].candidate})
);
