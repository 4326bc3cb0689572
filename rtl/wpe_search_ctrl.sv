// ==========================================================================
// wpe_search_ctrl.sv : rood search sequencing, reads, items and records
// ==========================================================================

module wpe_search_ctrl
  import wpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // strip command
  input  logic         strip_start,
  input  strip_cfg_t   strip_cfg,
  output logic         strip_done,

  // window and buffer flow
  input  logic         lwin_wreq,
  input  logic [6:0]   luma_groups_written,
  input  logic [6:0]   current_columns_written,
  output logic [6:0]   luma_groups_released,
  output logic [6:0]   current_columns_released,

  // luma patch read, into the window address register
  output logic         read_valid,
  output logic [6:0]   read_row,
  output logic [6:0]   read_column,

  // current buffer read
  output logic         cur_read_valid,
  output logic         cur_read_buffer,
  output logic [5:0]   cur_read_address,

  // search read at the absolute-difference stage
  output logic         sad_valid,
  output logic         sad_first,
  output logic         sad_last,
  output logic         sad_block_first,
  output logic [2:0]   sad_candidate,

  // candidate results
  input  logic         result_valid,
  input  logic         result_better,
  input  logic         result_stop,
  input  logic [2:0]   result_candidate,
  input  logic [15:0]  best_cost,

  // vector store
  input  logic         vbeat_taken,
  output logic         store_write_valid,
  output logic [7:0]   store_write_block,
  output logic [13:0]  store_write_vector,
  output logic         store_read_valid,
  output logic [7:0]   store_read_block,
  input  logic [13:0]  store_read_vector,
  output logic         held_set,
  output logic         held_clear,
  input  logic         held_valid,
  input  logic [5:0]   held_strip,
  input  logic [1:0]   held_quadrant,
  input  logic [3:0]   held_reference,

  // moment item fields other than the pixels
  output logic         item_valid,
  output logic         item_chroma,
  output logic [2:0]   item_word,
  output logic         item_last,
  output logic [5:0]   item_column,
  output logic [1:0]   item_row,
  output logic [13:0]  item_vector,
  input  logic         item_credit,

  // vector records
  output logic         record_valid,
  output logic [63:0]  record,
  input  logic         record_ready,

  // reads between the address register and the difference stage
  output logic         busy
);

  typedef struct packed {
    logic [6:0] y;
    logic [6:0] x;
  } vector_t;

  typedef enum logic [2:0] {
    S_IDLE,
    S_PREFETCH,
    S_START,
    S_SEARCH,
    S_END,
    S_FINISH
  } state_t;

  typedef struct packed {
    logic       search;
    logic       item;
    logic       chroma;
    logic [2:0] candidate;
    logic       first;
    logic       last;
    logic       block_first;
    logic       dependent;
    logic       buffer;
    logic [5:0] address;
    logic [2:0] item_word;
    logic       item_last;
    logic       item_entry;
  } read_tag_t;

  localparam vector_t ZERO_VECTOR = '0;
  localparam int      PLAN_L      = 0;
  localparam int      PLAN_B      = 1;

  // ------------------------------------------------------------------------
  // Vector arithmetic
  // ------------------------------------------------------------------------
  // Unit rood directions in candidate order: up, down, right, left
  function automatic vector_t unit_step(vector_t centre, logic [1:0] direction);
    vector_t moved;
    moved = centre;
    case (direction)
      2'd0:    moved.y = centre.y - 7'd1;
      2'd1:    moved.y = centre.y + 7'd1;
      2'd2:    moved.x = centre.x + 7'd1;
      default: moved.x = centre.x - 7'd1;
    endcase
    return moved;
  endfunction

  function automatic logic unit_in_range(vector_t centre, logic [1:0] direction);
    case (direction)
      2'd0:    return centre.y != 7'h60;
      2'd1:    return centre.y != 7'h20;
      2'd2:    return centre.x != 7'h20;
      default: return centre.x != 7'h60;
    endcase
  endfunction

  // Window row of the patch's top row and window column of its left pixel
  function automatic logic [6:0] patch_row(logic [6:0] y, logic [1:0] block_row, logic [1:0] quad);
    return 7'd32 + {block_row, 4'd0} + {3'd0, quad, 2'd0} + y;
  endfunction

  function automatic logic [6:0] patch_column(logic [6:0] x, logic [2:0] block_column, logic half);
    return {block_column, 4'd0} + {3'd0, half, 3'd0} + 7'd32 + x;
  endfunction

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------
  logic        start_block;
  vector_t     start_vector;
  state_t      state;
  logic        pass;
  logic [5:0]  column;
  logic [1:0]  row;
  logic        above_use;
  logic [6:0]  released;
  logic [3:0]  beats;
  logic [1:0]  prefetch_count;

  vector_t     left_vector    [4];
  vector_t     current_vector [4];
  vector_t     above_vector   [4];   // columns c-1, c, c+1, c+2 of the strip above
  logic [3:0]  above_present;
  vector_t     next_first;
  logic        next_first_valid;

  // Vector store reads in flight and their destination
  logic [1:0]  store_pending;
  logic [1:0]  store_target [2];

  // ARP set-up
  logic [1:0]  setup_count;
  logic signed [6:0] ros_max_x;
  logic signed [6:0] ros_min_x;
  logic signed [6:0] ros_max_y;
  logic signed [6:0] ros_min_y;
  logic        ros_any;

  // Current step; the sixth ARP candidate is always the origin
  vector_t     candidate_vector [5];
  logic [5:0]  candidate_live;
  logic [2:0]  last_live;
  logic        list_ready;
  vector_t     centre;
  logic        first_step;
  logic        step_improved;
  logic [3:0]  urp_steps;
  vector_t     best_vector;
  logic        resolving;
  logic        resolve_better;

  vector_t     candidate [8];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      candidate[index] = (index < 5) ? candidate_vector[index % 5] : ZERO_VECTOR;
    end
  end

  // Read requests
  logic        send_active;
  logic [2:0]  send_index;
  logic [2:0]  send_patch;
  vector_t     send_vector;
  logic        block_first_pending;
  logic        dependent_pending;

  // Next-step planner
  logic        plan_busy;
  logic        plan_target;
  vector_t     plan_centre;
  logic [1:0]  plan_direction;
  logic [3:0]  plan_live_work;
  logic        plan_l_request;
  logic        plan_b_request;
  logic        plan_ready       [2];
  logic [3:0]  plan_live        [2];
  logic [1:0]  plan_first_index [2];
  logic [1:0]  plan_last_index  [2];
  vector_t     plan_first_vector[2];

  // Moment jobs, two deep so that a block seldom waits for the items of
  // the one before
  logic [1:0]  job_valid;
  logic [1:0]  job_pending;
  logic [5:0]  job_column [2];
  logic [1:0]  job_row    [2];
  vector_t     job_vector [2];
  logic        job_push;
  logic        job_send;
  logic        job_tail;
  logic [3:0]  job_luma;
  logic [3:0]  job_chroma;
  logic [2:0]  credits;

  logic        tag_valid_q [5];
  read_tag_t   tag_q       [5];

  // ------------------------------------------------------------------------
  // Step resolution
  // ------------------------------------------------------------------------
  logic        searching;
  logic        threshold_stop;
  logic        resolve_now;
  logic        pending;
  logic        better;
  logic        plan_select;
  logic        plan_ok;
  logic        step_end;
  logic        launch;
  logic        block_done;
  vector_t     next_centre;
  vector_t     final_vector;

  assign searching      = state == S_SEARCH;
  assign threshold_stop = searching & result_valid & result_stop;
  assign resolve_now    = searching & list_ready & result_valid & ~result_stop
                        & (result_candidate == last_live);
  assign pending        = resolve_now | resolving;
  assign better         = resolving ? resolve_better : result_better;
  assign plan_select    = better ? 1'(PLAN_L) : 1'(PLAN_B);
  assign plan_ok        = plan_ready[plan_select];

  // The unit rood ends once its centre stays best or the step limit is met;
  // a plan with no live candidate would change nothing either.
  assign step_end       = pending
                        & ( (urp_steps == strip_cfg.urp_limit)
                          | (~first_step & ~better & ~step_improved)
                          | (plan_ok & (plan_live[plan_select] == 4'd0)) );
  assign launch         = pending & ~step_end & plan_ok;
  assign block_done     = threshold_stop | step_end;

  assign next_centre    = better ? candidate[last_live] : best_vector;
  assign final_vector   = (result_valid & result_better) ? candidate[result_candidate]
                                                         : best_vector;

  // ------------------------------------------------------------------------
  // Read requests
  // ------------------------------------------------------------------------
  logic        effective_active;
  logic [2:0]  effective_index;
  logic [2:0]  effective_patch;
  logic        effective_block_first;
  logic        effective_dependent;
  logic        drop;
  logic        search_send;
  logic        item_steal_taken;
  logic        advance;
  logic        next_found;
  logic [2:0]  next_index;

  // A new block reads its prediction, and a launched step its first
  // candidate, in the same cycle as they are decided
  assign effective_active      = launch | start_block | send_active;
  assign effective_index       = launch      ? {1'b0, plan_first_index[plan_select]}
                               : start_block ? 3'd0
                               :               send_index;
  assign effective_patch       = (launch | start_block) ? 3'd0 : send_patch;
  assign effective_block_first = start_block | (~launch & block_first_pending);
  assign effective_dependent   = launch | dependent_pending;

  // Reads of an abandoned candidate not yet sent are dropped
  assign drop         = ~launch & send_active & result_valid & ~result_better
                      & (result_candidate == send_index);
  assign search_send = (searching | start_block) & effective_active & ~drop & ~lwin_wreq & ~block_done
                      & ~item_steal_taken;
  assign advance      = drop | (search_send & (effective_patch == 3'd7));

  always_comb begin
    next_found = 1'b0;
    next_index = send_index;
    for (int index = 5; index >= 0; index--) begin
      if (candidate_live[index] && 3'(index) > send_index) begin
        next_found = 1'b1;
        next_index = 3'(index);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Moment items
  // ------------------------------------------------------------------------
  // Chroma items need no window read, so they take the cycles lost to window
  // writes; luma items go first otherwise. Once both jobs wait and the
  // moments have drained, an item may take a search slot that is not the
  // first read of a block or step.
  logic        item_ready;
  logic        item_send;
  logic        item_chroma_next;
  logic        item_last_next;
  logic        item_steal;
  logic [2:0]  item_word_next;
  logic        search_want;

  assign item_ready       = job_pending[job_send] & (credits != 3'd0);
  assign item_chroma_next = (job_luma == 4'd8) | (lwin_wreq & (job_chroma != 4'd8));
  assign item_word_next   = item_chroma_next ? job_chroma[2:0] : job_luma[2:0];
  assign item_last_next   = (4'(job_luma) + 4'(job_chroma)) == 4'd15;
  assign search_want      = (searching | start_block) & effective_active & ~drop & ~block_done;
  assign item_steal       = (job_valid == 2'b11) & (credits == 3'd4)
                          & ~effective_block_first & ~effective_dependent;
  assign item_send       = item_ready & (~search_want | lwin_wreq | item_steal)
                          & (item_chroma_next | ~lwin_wreq);
  assign item_steal_taken = item_ready & item_steal & ~lwin_wreq;

  // ------------------------------------------------------------------------
  // Window read request
  // ------------------------------------------------------------------------
  // Each source's address is formed in parallel so that the late launch
  // and send decisions only steer the final select.
  logic [6:0]  row_send;
  logic [6:0]  row_plan_l;
  logic [6:0]  row_plan_b;
  logic [6:0]  row_item;
  logic [6:0]  row_start;
  logic [6:0]  column_start;
  logic [6:0]  column_send;
  logic [6:0]  column_plan_l;
  logic [6:0]  column_plan_b;
  logic [6:0]  column_item;

  assign row_send     = patch_row(send_vector.y, row, send_patch[2:1]);
  assign row_plan_l    = patch_row(plan_first_vector[PLAN_L].y, row, 2'd0);
  assign row_plan_b    = patch_row(plan_first_vector[PLAN_B].y, row, 2'd0);
  assign row_item      = patch_row(job_vector[job_send].y, job_row[job_send], job_luma[2:1]);
  assign row_start     = patch_row(start_vector.y, row, 2'd0);
  assign column_start  = patch_column(start_vector.x, column[2:0], 1'b0);
  assign column_send  = patch_column(send_vector.x, column[2:0], send_patch[0]);
  assign column_plan_l = patch_column(plan_first_vector[PLAN_L].x, column[2:0], 1'b0);
  assign column_plan_b = patch_column(plan_first_vector[PLAN_B].x, column[2:0], 1'b0);
  assign column_item   = patch_column(job_vector[job_send].x, job_column[job_send][2:0], job_luma[0]);

  always_comb begin
    if (launch) begin
      read_row    = better ? row_plan_l : row_plan_b;
      read_column = better ? column_plan_l : column_plan_b;
    end else if (start_block) begin
      read_row    = row_start;
      read_column = column_start;
    end else if (search_send) begin
      read_row    = row_send;
      read_column = column_send;
    end else begin
      read_row    = row_item;
      read_column = column_item;
    end
  end

  assign read_valid = search_send | (item_send & ~item_chroma_next);

  // ------------------------------------------------------------------------
  // Read tags
  // ------------------------------------------------------------------------
  logic      tag_valid_next;
  read_tag_t tag_next;

  assign tag_valid_next = search_send | item_send;

  always_comb begin
    tag_next             = '0;
    tag_next.search      = search_send;
    tag_next.item        = item_send;
    tag_next.chroma      = item_send & item_chroma_next;
    tag_next.candidate   = effective_index;
    tag_next.first       = effective_patch == 3'd0;
    tag_next.last        = effective_patch == 3'd7;
    tag_next.block_first = effective_block_first;
    tag_next.dependent   = effective_dependent;
    tag_next.item_word   = item_word_next;
    tag_next.item_last   = item_last_next;
    tag_next.item_entry  = job_send;
    if (search_send) begin
      tag_next.buffer  = column[0];
      tag_next.address = {row, 1'b0, effective_patch};
    end else begin
      tag_next.buffer  = job_column[job_send][0];
      tag_next.address = {job_row[job_send], item_chroma_next, item_word_next};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 5; stage++) begin
        tag_valid_q[stage] <= 1'b0;
      end
    end else begin
      tag_valid_q[0] <= tag_valid_next;
      for (int stage = 1; stage < 5; stage++) begin
        tag_valid_q[stage] <= tag_valid_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= tag_next;
    for (int stage = 1; stage < 5; stage++) begin
      tag_q[stage] <= tag_q[stage-1];
    end
  end

  // Current words are read two cycles after the window so that both reach
  // the difference stage together
  assign cur_read_valid   = tag_valid_q[2];
  assign cur_read_buffer  = tag_q[2].buffer;
  assign cur_read_address = tag_q[2].address;

  assign sad_valid       = tag_valid_q[4] & tag_q[4].search;
  assign sad_first       = tag_q[4].first;
  assign sad_last        = tag_q[4].last;
  assign sad_block_first = tag_q[4].block_first;
  assign sad_candidate   = tag_q[4].candidate;

  assign item_valid  = tag_valid_q[4] & tag_q[4].item;
  assign item_chroma = tag_q[4].chroma;
  assign item_word   = tag_q[4].item_word;
  assign item_last   = tag_q[4].item_last;
  assign item_column = job_column[tag_q[4].item_entry];
  assign item_row    = job_row[tag_q[4].item_entry];
  assign item_vector = job_vector[tag_q[4].item_entry];

  assign busy = tag_valid_q[2] | tag_valid_q[3] | tag_valid_q[4];

  // ------------------------------------------------------------------------
  // Block sequencing
  // ------------------------------------------------------------------------
  logic        data_present;
  logic        finish_ready;
  logic        finish_block;
  logic        last_block;
  logic [7:0]  block_index;
  vector_t     left_candidate;
  vector_t     done_vector;

  assign block_index    = {column, row};
  assign last_block     = (column == 6'd59) & (row == 2'd3);
  assign data_present   = (luma_groups_written >= 7'(column) + 7'd5)
                        & (current_columns_written >= 7'(column) + 7'd1);
  assign start_block    = (state == S_START) & data_present & (store_pending == 2'd0)
                        & (~pass | next_first_valid);
  assign left_candidate = (column != 6'd0) ? left_vector[row] : ZERO_VECTOR;
  assign start_vector   = pass ? next_first : left_candidate;

  assign finish_ready   = ~record_valid & (pass | (job_valid != 2'b11));
  assign finish_block   = ((searching & block_done) | (state == S_END)) & finish_ready;
  assign done_vector    = (state == S_END) ? best_vector : final_vector;

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= S_IDLE;
      pass             <= 1'b0;
      column           <= '0;
      row              <= '0;
      above_use        <= 1'b0;
      beats            <= '0;
      prefetch_count   <= '0;
      above_present    <= '0;
      next_first_valid <= 1'b0;
    end else begin
      if (vbeat_taken) begin
        beats <= beats + 4'd1;
      end

      case (state)
        S_IDLE: begin
          if (strip_start) begin
            state            <= S_PREFETCH;
            pass             <= strip_cfg.pass;
            column           <= '0;
            row              <= '0;
            beats            <= '0;
            prefetch_count   <= '0;
            next_first_valid <= 1'b0;
            above_use        <= ~strip_cfg.pass & strip_cfg.above_valid & held_valid
                              & (held_strip + 6'd1 == strip_cfg.strip)
                              & (held_quadrant == strip_cfg.quadrant)
                              & (held_reference == strip_cfg.reference);
            above_present    <= '0;
          end
        end

        // Strip above (columns 0 and 1), or the first block's first vector
        S_PREFETCH: begin
          if (pass) begin
            if (beats == 4'd15) begin
              state <= S_START;
            end
          end else if (~above_use) begin
            state <= S_START;
          end else begin
            prefetch_count <= prefetch_count + 2'd1;
            if (prefetch_count == 2'd1) begin
              state         <= S_START;
              above_present <= 4'b0110;
            end
          end
        end

        S_START: begin
          if (start_block) begin
            state <= S_SEARCH;
            if (pass) begin
              next_first_valid <= 1'b0;
            end
            if (~pass & above_use & (row == 2'd1) & (column < 6'd58)) begin
              above_present[3] <= 1'b1;
            end
          end
        end

        S_SEARCH: begin
          if (block_done & ~finish_ready) begin
            state <= S_END;
          end
        end

        S_FINISH: begin
          if (~record_valid & (job_valid == 2'b00) & (released == 7'd60)) begin
            state <= S_IDLE;
          end
        end

        default: ;
      endcase

      if (store_pending[1] & (store_target[1] == 2'd0)) begin
        next_first_valid <= 1'b1;
      end

      if (finish_block) begin
        state <= last_block ? S_FINISH : S_START;
        row   <= row + 2'd1;
        if (row == 2'd3) begin
          column        <= column + 6'd1;
          above_present <= {1'b0, above_present[3:1]};
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Neighbour vectors
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (finish_block) begin
      current_vector[row] <= done_vector;
      if (row == 2'd3) begin
        left_vector[0] <= current_vector[0];
        left_vector[1] <= current_vector[1];
        left_vector[2] <= current_vector[2];
        left_vector[3] <= done_vector;
        above_vector[0] <= above_vector[1];
        above_vector[1] <= above_vector[2];
        above_vector[2] <= above_vector[3];
      end
    end
    if (store_pending[1]) begin
      case (store_target[1])
        2'd0:    next_first      <= store_read_vector;
        2'd1:    above_vector[1] <= store_read_vector;
        2'd2:    above_vector[2] <= store_read_vector;
        default: above_vector[3] <= store_read_vector;
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Vector store access
  // ------------------------------------------------------------------------
  logic       first_vector_read;
  logic       above_read;
  logic [1:0] read_target;

  always_comb begin
    first_vector_read = 1'b0;
    above_read        = 1'b0;
    store_read_block  = '0;
    read_target       = 2'd0;
    if (state == S_PREFETCH && pass && beats == 4'd15) begin
      first_vector_read = 1'b1;
    end else if (state == S_PREFETCH && !pass && above_use) begin
      above_read       = 1'b1;
      store_read_block = {5'd0, prefetch_count[0], 2'd3};
      read_target      = prefetch_count[0] ? 2'd2 : 2'd1;
    end else if (start_block && pass && block_index != 8'd239) begin
      first_vector_read = 1'b1;
      store_read_block  = block_index + 8'd1;
    end else if (start_block && !pass && above_use && row == 2'd1 && column < 6'd58) begin
      above_read       = 1'b1;
      store_read_block = {column + 6'd2, 2'd3};
      read_target      = 2'd3;
    end
  end

  assign store_read_valid   = first_vector_read | above_read;
  assign store_write_valid  = finish_block & ~pass & (row == 2'd3);
  assign store_write_block  = block_index;
  assign store_write_vector = done_vector;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_pending <= '0;
    end else begin
      store_pending <= {store_pending[0], store_read_valid};
    end
  end

  always_ff @(posedge clk) begin
    store_target[0] <= read_target;
    store_target[1] <= store_target[0];
  end

  assign held_clear = (state == S_IDLE) & strip_start & strip_cfg.pass;

  // ------------------------------------------------------------------------
  // Region of support and ARP candidates
  // ------------------------------------------------------------------------
  vector_t     ros_vector  [4];
  logic [3:0]  ros_present;

  // Left, above, above-left, then above-right (row 0) or below-left (rows 1, 2)
  always_comb begin
    ros_vector[0]  = left_vector[row];
    ros_present[0] = column != 6'd0;
    if (row == 2'd0) begin
      ros_vector[1]  = above_vector[1];
      ros_present[1] = above_present[1];
      ros_vector[2]  = above_vector[0];
      ros_present[2] = above_present[0];
      ros_vector[3]  = above_vector[2];
      ros_present[3] = above_present[2];
    end else begin
      ros_vector[1]  = current_vector[row - 2'd1];
      ros_present[1] = 1'b1;
      ros_vector[2]  = left_vector[row - 2'd1];
      ros_present[2] = column != 6'd0;
      ros_vector[3]  = left_vector[row + 2'd1];
      ros_present[3] = (column != 6'd0) & (row != 2'd3);
    end
  end

  // Absent blocks take values outside the range so they never set an extreme
  logic signed [6:0] max_x;
  logic signed [6:0] min_x;
  logic signed [6:0] max_y;
  logic signed [6:0] min_y;

  always_comb begin
    max_x = -7'sd64;
    min_x =  7'sd63;
    max_y = -7'sd64;
    min_y =  7'sd63;
    for (int slot = 0; slot < 4; slot++) begin
      if (ros_present[slot]) begin
        if (signed'(ros_vector[slot].x) > max_x) begin
          max_x = signed'(ros_vector[slot].x);
        end
        if (signed'(ros_vector[slot].x) < min_x) begin
          min_x = signed'(ros_vector[slot].x);
        end
        if (signed'(ros_vector[slot].y) > max_y) begin
          max_y = signed'(ros_vector[slot].y);
        end
        if (signed'(ros_vector[slot].y) < min_y) begin
          min_y = signed'(ros_vector[slot].y);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ros_max_x <= max_x;
    ros_min_x <= min_x;
    ros_max_y <= max_y;
    ros_min_y <= min_y;
    ros_any   <= |ros_present;
  end

  logic [7:0]  arm_x;
  logic [7:0]  arm_y;
  logic signed [7:0] prediction_x;
  logic signed [7:0] prediction_y;
  logic signed [7:0] arp_up;
  logic signed [7:0] arp_right;
  logic signed [7:0] arp_down;
  logic signed [7:0] arp_left;
  vector_t     arp_vector [6];
  logic [5:0]  arp_live;

  assign arm_x        = ros_any ? 8'((9'(ros_max_x) - 9'(ros_min_x) + 9'sd1) >>> 1) : 8'd2;
  assign arm_y        = ros_any ? 8'((9'(ros_max_y) - 9'(ros_min_y) + 9'sd1) >>> 1) : 8'd2;
  assign prediction_x = 8'(signed'(candidate_vector[0].x));
  assign prediction_y = 8'(signed'(candidate_vector[0].y));
  assign arp_up       = prediction_y - signed'(arm_y);
  assign arp_right    = prediction_x + signed'(arm_x);
  assign arp_down     = prediction_y + signed'(arm_y);
  assign arp_left     = prediction_x - signed'(arm_x);

  always_comb begin
    arp_vector[0] = candidate_vector[0];
    arp_vector[1] = '{y: arp_up[6:0],   x: candidate_vector[0].x};
    arp_vector[2] = '{y: candidate_vector[0].y, x: arp_right[6:0]};
    arp_vector[3] = '{y: arp_down[6:0], x: candidate_vector[0].x};
    arp_vector[4] = '{y: candidate_vector[0].y, x: arp_left[6:0]};
    arp_vector[5] = ZERO_VECTOR;
    arp_live[0]   = 1'b1;
    arp_live[1]   = (arm_y != 8'd0) & (arp_up    >= -8'sd32);
    arp_live[2]   = (arm_x != 8'd0) & (arp_right <=  8'sd32);
    arp_live[3]   = (arm_y != 8'd0) & (arp_down  <=  8'sd32);
    arp_live[4]   = (arm_x != 8'd0) & (arp_left  >= -8'sd32);
    // The origin is dropped when an earlier candidate already covers it
    arp_live[5]   = 1'b1;
    for (int index = 0; index < 5; index++) begin
      if (arp_live[index] && arp_vector[index] == ZERO_VECTOR) begin
        arp_live[5] = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Next-step planner
  // ------------------------------------------------------------------------
  // One rood direction a cycle: range, the step's centre and its evaluated
  // candidates. Plan L assumes the step's last candidate wins, plan B the
  // best so far; the launch picks one when the last candidate resolves.
  vector_t     plan_point;
  logic        plan_hit;
  logic        plan_point_live;
  logic [3:0]  plan_live_done;
  logic [1:0]  plan_first_done;
  logic [1:0]  plan_last_done;
  logic        plan_start_l;
  logic        plan_start_b;
  logic        plan_finish;

  assign plan_point = unit_step(plan_centre, plan_direction);

  always_comb begin
    plan_hit = plan_point == centre;
    for (int index = 0; index < 6; index++) begin
      if (candidate_live[index] && plan_point == candidate[index]) begin
        plan_hit = 1'b1;
      end
    end
  end

  assign plan_point_live = unit_in_range(plan_centre, plan_direction) & ~plan_hit;
  assign plan_finish     = plan_busy & (plan_direction == 2'd3);
  assign plan_start_l    = ~plan_busy & plan_l_request;
  assign plan_start_b    = ~plan_busy & ~plan_l_request & plan_b_request;

  always_comb begin
    plan_live_done = plan_live_work;
    plan_live_done[plan_direction] = plan_point_live;
    plan_first_done = 2'd0;
    plan_last_done  = 2'd0;
    for (int direction = 3; direction >= 0; direction--) begin
      if (plan_live_done[direction]) begin
        plan_first_done = 2'(direction);
      end
    end
    for (int direction = 0; direction < 4; direction++) begin
      if (plan_live_done[direction]) begin
        plan_last_done = 2'(direction);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Search state
  // ------------------------------------------------------------------------
  logic arp_ready;

  assign arp_ready = setup_count == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_count         <= '0;
      candidate_live      <= '0;
      last_live           <= '0;
      list_ready          <= 1'b0;
      first_step          <= 1'b1;
      step_improved       <= 1'b0;
      urp_steps           <= '0;
      resolving           <= 1'b0;
      resolve_better      <= 1'b0;
      send_active        <= 1'b0;
      send_index         <= '0;
      send_patch         <= '0;
      block_first_pending <= 1'b0;
      dependent_pending   <= 1'b0;
      plan_busy           <= 1'b0;
      plan_target         <= 1'b0;
      plan_direction      <= '0;
      plan_live_work      <= '0;
      plan_l_request      <= 1'b0;
      plan_b_request      <= 1'b0;
      plan_ready[PLAN_L]  <= 1'b0;
      plan_ready[PLAN_B]  <= 1'b0;
    end else begin
      // ARP candidates follow the prediction's first read
      if (setup_count != 2'd0) begin
        setup_count <= setup_count + 2'd1;
      end
      if (arp_ready) begin
        setup_count    <= 2'd0;
        candidate_live <= arp_live;
        list_ready     <= 1'b1;
        plan_l_request <= 1'b1;
        last_live      <= 3'd0;
        for (int index = 1; index < 6; index++) begin
          if (arp_live[index]) begin
            last_live <= 3'(index);
          end
        end
      end

      // Results
      if (searching & result_valid & result_better) begin
        step_improved <= 1'b1;
        if (result_candidate != last_live) begin
          plan_b_request     <= 1'b1;
          plan_ready[PLAN_B] <= 1'b0;
        end
      end
      if (resolve_now & ~step_end & ~launch) begin
        resolving      <= 1'b1;
        resolve_better <= result_better;
      end

      // Planner
      if (plan_start_l | plan_start_b) begin
        plan_busy      <= 1'b1;
        plan_target    <= plan_start_b;
        plan_direction <= 2'd0;
        plan_live_work <= 4'd0;
        if (plan_start_l) begin
          plan_l_request <= 1'b0;
        end else begin
          plan_b_request <= 1'b0;
        end
      end else if (plan_busy) begin
        plan_direction <= plan_direction + 2'd1;
        plan_live_work <= plan_live_done;
      end
      if (plan_finish) begin
        plan_busy <= 1'b0;
        if (plan_target == 1'(PLAN_L) || !(plan_b_request || (searching && result_valid
            && result_better && result_candidate != last_live))) begin
          plan_ready[plan_target] <= 1'b1;
        end
      end

      // Send pointer
      if (advance) begin
        dependent_pending   <= 1'b0;
        block_first_pending <= 1'b0;
        send_patch         <= 3'd0;
        if (next_found) begin
          send_index <= next_index;
        end else begin
          send_active <= 1'b0;
        end
      end else begin
        send_active <= effective_active;
        send_index  <= effective_index;
        if (search_send) begin
          send_patch         <= effective_patch + 3'd1;
          dependent_pending   <= 1'b0;
          block_first_pending <= 1'b0;
        end else begin
          send_patch         <= effective_patch;
          dependent_pending   <= effective_dependent;
          block_first_pending <= effective_block_first;
        end
      end

      // Launch of the next unit rood step
      if (launch) begin
        resolving          <= 1'b0;
        first_step         <= 1'b0;
        step_improved      <= 1'b0;
        urp_steps          <= urp_steps + 4'd1;
        candidate_live     <= {2'b00, plan_live[plan_select]};
        last_live          <= {1'b0, plan_last_index[plan_select]};
        plan_busy          <= 1'b0;
        plan_l_request     <= 1'b1;
        plan_b_request     <= 1'b0;
        plan_ready[PLAN_L] <= 1'b0;
        plan_ready[PLAN_B] <= 1'b0;
      end

      if (block_done) begin
        resolving    <= 1'b0;
        send_active <= 1'b0;
      end

      // New block: the prediction (or first vector) is read at once
      if (start_block) begin
        setup_count         <= pass ? 2'd0 : 2'd1;
        candidate_live      <= 6'b000001;
        last_live           <= 3'd0;
        list_ready          <= pass;
        first_step          <= 1'b1;
        step_improved       <= 1'b0;
        urp_steps           <= 4'd0;
        resolving           <= 1'b0;
        send_active        <= 1'b1;
        send_index         <= 3'd0;
        send_patch         <= search_send ? 3'd1 : 3'd0;
        block_first_pending <= ~search_send;
        dependent_pending   <= 1'b0;
        plan_busy           <= 1'b0;
        plan_l_request      <= pass;
        plan_b_request      <= 1'b0;
        plan_ready[PLAN_L]  <= 1'b0;
        plan_ready[PLAN_B]  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (searching & result_valid & result_better) begin
      best_vector <= candidate[result_candidate];
    end

    if (advance & next_found) begin
      send_vector <= candidate[next_index];
    end else if (launch) begin
      send_vector <= plan_first_vector[plan_select];
    end

    if (arp_ready) begin
      for (int index = 1; index < 5; index++) begin
        candidate_vector[index] <= arp_vector[index];
      end
    end

    if (launch) begin
      centre <= next_centre;
      for (int direction = 0; direction < 4; direction++) begin
        candidate_vector[direction] <= unit_step(next_centre, 2'(direction));
      end
    end

    if (plan_start_l) begin
      plan_centre <= candidate[last_live];
    end else if (plan_start_b) begin
      plan_centre <= best_vector;
    end

    if (plan_finish) begin
      plan_live[plan_target]         <= plan_live_done;
      plan_first_index[plan_target]  <= plan_first_done;
      plan_last_index[plan_target]   <= plan_last_done;
      plan_first_vector[plan_target] <= unit_step(plan_centre, plan_first_done);
    end

    if (start_block) begin
      candidate_vector[0] <= start_vector;
      centre              <= start_vector;
      send_vector        <= start_vector;
    end
  end

  // ------------------------------------------------------------------------
  // Moment job
  // ------------------------------------------------------------------------
  // Jobs form a two-entry ring; an entry frees once its last item has left
  // the pipeline.
  assign job_push = finish_block & ~pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid   <= '0;
      job_pending <= '0;
      job_send   <= 1'b0;
      job_tail    <= 1'b0;
      job_luma    <= '0;
      job_chroma  <= '0;
      credits     <= 3'd4;
    end else begin
      credits <= credits - 3'(item_send) + 3'(item_credit);
      if (item_send) begin
        if (item_chroma_next) begin
          job_chroma <= job_chroma + 4'd1;
        end else begin
          job_luma <= job_luma + 4'd1;
        end
        if (item_last_next) begin
          job_pending[job_send] <= 1'b0;
          job_send              <= ~job_send;
          job_luma               <= '0;
          job_chroma             <= '0;
        end
      end
      if (tag_valid_q[4] & tag_q[4].item & tag_q[4].item_last) begin
        job_valid[tag_q[4].item_entry] <= 1'b0;
      end
      if (job_push) begin
        job_valid[job_tail]   <= 1'b1;
        job_pending[job_tail] <= 1'b1;
        job_tail              <= ~job_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_column[job_tail] <= column;
      job_row[job_tail]    <= row;
      job_vector[job_tail] <= done_vector;
    end
  end

  // ------------------------------------------------------------------------
  // Release counts and strip end
  // ------------------------------------------------------------------------
  // A column is released once its last read, items included, has also read
  // its current word, so the fill can never overwrite a word still wanted.
  logic release_column;
  logic release_busy;

  always_comb begin
    release_busy = 1'b0;
    for (int entry = 0; entry < 2; entry++) begin
      if (job_pending[entry] && job_column[entry] == released[5:0]) begin
        release_busy = 1'b1;
      end
    end
    for (int stage = 0; stage < 3; stage++) begin
      if (tag_valid_q[stage] && tag_q[stage].buffer == released[0]) begin
        release_busy = 1'b1;
      end
    end
  end

  assign release_column = (state != S_IDLE) & (released < 7'(column)) & ~release_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      released   <= '0;
      strip_done <= 1'b0;
    end else begin
      strip_done <= (state == S_FINISH) & ~record_valid & (job_valid == 2'b00) & (released == 7'd60);
      if (state == S_IDLE && strip_start) begin
        released <= '0;
      end else if (release_column) begin
        released <= released + 7'd1;
      end
    end
  end

  assign luma_groups_released     = released;
  assign current_columns_released = released;
  assign held_set                 = strip_done & ~pass;

  // ------------------------------------------------------------------------
  // Vector record
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else if (finish_block) begin
      record_valid <= 1'b1;
    end else if (record_ready) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_block) begin
      record <= {pass ? RECORD_SECOND : RECORD_FIRST, strip_cfg.strip, block_index,
                 done_vector.x, done_vector.y, best_cost, 16'd0};
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  logic [7:0] abandoned;
  logic       search_read;

  always_ff @(posedge clk) begin
    if (rst || launch || start_block) begin
      abandoned <= '0;
    end else if (searching && result_valid && !result_better) begin
      abandoned[result_candidate] <= 1'b1;
    end
  end

  assign search_read = tag_valid_q[0] & tag_q[0].search;

  abandoned_reads_dropped : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    search_send && !launch && !start_block |-> !abandoned[effective_index]
      && !(result_valid && !result_better && result_candidate == effective_index));

  dependent_step_gap : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    search_read && tag_q[0].dependent |->
      $past(search_read, 1) || $past(search_read, 2) || $past(search_read, 3)
      || $past(search_read, 4) || $past(search_read, 5) || $past(search_read, 6)
      || $past(search_read, 7) || $past(search_read, 8) || $past(search_read, 9)
      || $past(search_read, 10));

  candidates_listed : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    advance |-> list_ready);

  planner_free : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    plan_busy && plan_target == 1'(PLAN_L) |-> !(searching && result_valid && result_better
      && result_candidate != last_live));

  strip_start_idle : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    strip_start |-> state == S_IDLE);

endmodule
