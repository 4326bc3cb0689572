// ==========================================================================
// wpe_moments.sv : matched-block moments and region totals
// ==========================================================================

module wpe_moments
  import wpe_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // strip command
  input  logic         strip_start,
  // verilator lint_off UNUSEDSIGNAL
  input  strip_cfg_t   strip_cfg,
  // verilator lint_on UNUSEDSIGNAL
  output logic         strip_done,

  // items from the search datapath
  input  logic         item_valid,
  input  moment_item_t item,
  output logic         item_credit,

  // chroma window reads
  input  logic         cwin_wreq,
  output logic         crd_valid,
  output logic [6:0]   crd_row,
  output logic [5:0]   crd_col,
  // Samples 23 to 31 of a read are never selected, because a row of 8
  // starts at most 15 samples into the first slot.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] crd_data_cb,
  input  logic [255:0] crd_data_cr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         crd_data_valid,
  input  logic [5:0]   chroma_groups_written,
  output logic [5:0]   chroma_groups_released,

  // region writes
  output logic         region_we,
  output logic [8:0]   region_index,
  output logic [383:0] region_word
);

  localparam int ENTRIES    = 4;
  localparam int PHASES     = 32 / LANES;
  localparam int PHASE_BITS = (PHASES > 1) ? $clog2(PHASES) : 1;
  localparam int SUBTREES   = (LANES > 16) ? 2 : 1;
  localparam int TREE_LANES = LANES / SUBTREES;
  localparam int TREE_BITS  = $clog2(TREE_LANES);
  localparam int SUM_BITS   = 8 + TREE_BITS;
  localparam int SQUARE_SUM = 16 + TREE_BITS;

  if (LANES != 8 && LANES != 16 && LANES != 32) begin : g_lanes_check
    $error("LANES must be 8, 16 or 32");
  end

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------
  logic gated_clk;
  logic clock_enable;
  logic active;

  assign clock_enable = rst | strip_start | item_valid | active;

  wpe_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ------------------------------------------------------------------------
  // Item buffer
  // ------------------------------------------------------------------------
  logic [1:0]   write_pointer;
  logic [2:0]   held_items;
  logic [3:0]   entry_ready;
  logic [3:0]   entry_chroma;
  logic [3:0]   entry_column_end;
  logic [5:0]   entry_column    [ENTRIES];
  logic [6:0]   entry_read_row  [ENTRIES];
  logic [5:0]   entry_read_col  [ENTRIES];
  logic [255:0] entry_reference [ENTRIES];
  logic [255:0] entry_current   [ENTRIES];

  logic [6:0]   item_read_row;
  logic [5:0]   item_read_col;

  // Window row 16r + y + 2k + 32 and column 8c + (x >>> 1) + 16, both wrapping
  assign item_read_row = {1'b0, item.row, 4'b0000} + item.vector_y + {3'b000, item.word, 1'b0} + 7'd32;
  assign item_read_col = {item.column[2:0], 3'b000} + item.vector_x[6:1] + 6'd16;

  logic [2:0]   unread_items;
  logic         read_pass;
  logic [1:0]   head_pointer;
  logic         head_finish;
  logic [1:0]   return_entry;
  logic         return_half;
  logic [3:0]   return_offset;
  logic [63:0]  return_cb;
  logic [63:0]  return_cr;

  // Rows of 8 from the two returned slots
  assign return_cb = 64'(crd_data_cb[183:0] >> {return_offset, 3'b000});
  assign return_cr = 64'(crd_data_cr[183:0] >> {return_offset, 3'b000});

  // Entry contents
  always_ff @(posedge gated_clk) begin
    if (item_valid) begin
      entry_chroma[write_pointer]     <= item.chroma;
      entry_column_end[write_pointer] <= item.last & (item.row == 2'd3);
      entry_column[write_pointer]     <= item.column;
      entry_read_row[write_pointer]   <= item_read_row;
      entry_read_col[write_pointer]   <= item_read_col;
    end
  end

  // Each entry's current and reference words are written once an item, so
  // they have clock gates of their own on the ungated clock.  Every enable
  // holds the unit gate's, so that no clock passes two gates, and a returned
  // chroma half wins over the item's word written in the same cycle.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         item_write;
    logic         low_return;
    logic         high_return;
    logic         current_clk;
    logic         low_clk;
    logic         high_clk;
    logic [255:0] current_word;
    logic [127:0] low_word;
    logic [127:0] high_word;

    assign item_write  = clock_enable & item_valid & (write_pointer == 2'(e));
    assign low_return  = clock_enable & crd_data_valid & ~return_half & (return_entry == 2'(e));
    assign high_return = clock_enable & crd_data_valid & return_half & (return_entry == 2'(e));

    wpe_clock_gate u_current_gate (
      .clk       (clk),
      .enable    (item_write),
      .scan_en   (scan_en),
      .gated_clk (current_clk)
    );

    wpe_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (item_write | low_return),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    wpe_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (item_write | high_return),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge current_clk) begin
      current_word <= item.current;
    end

    // Low half: bits 63:0 and 191:128 of the word
    always_ff @(posedge low_clk) begin
      low_word <= low_return ? {return_cr, return_cb} : {item.reference[191:128], item.reference[63:0]};
    end

    // High half: bits 127:64 and 255:192 of the word
    always_ff @(posedge high_clk) begin
      high_word <= high_return ? {return_cr, return_cb} : {item.reference[255:192], item.reference[127:64]};
    end

    assign entry_current[e]   = current_word;
    assign entry_reference[e] = {high_word[127:64], low_word[127:64], high_word[63:0], low_word[63:0]};
  end

  // A luma item is ready at once, a chroma item when its second row returns
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      entry_ready <= '0;
    end else begin
      if (head_finish) begin
        entry_ready[head_pointer] <= 1'b0;
      end
      if (item_valid & ~item.chroma) begin
        entry_ready[write_pointer] <= 1'b1;
      end
      if (crd_data_valid & return_half) begin
        entry_ready[return_entry] <= 1'b1;
      end
    end
  end

  // Pointers and counts
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_pointer <= '0;
      held_items    <= '0;
      unread_items  <= '0;
    end else begin
      if (item_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      held_items   <= held_items + {2'b00, item_valid} - {2'b00, head_finish};
      unread_items <= unread_items + {2'b00, item_valid} - {2'b00, read_pass};
    end
  end

  // ------------------------------------------------------------------------
  // Chroma reads
  // ------------------------------------------------------------------------
  logic [1:0] read_pointer;
  logic       read_half;
  logic       read_chroma;
  logic [5:0] groups_needed;
  logic       read_send;

  // Block column c reads strip chroma columns 8c-16 to 8c+23, which lie in
  // groups c/2 to c/2+2. No read follows a cycle with cwin_wreq high.
  assign read_chroma   = entry_chroma[read_pointer];
  assign groups_needed = {1'b0, entry_column[read_pointer][5:1]} + 6'd3;
  assign read_send     = (unread_items != 3'd0) & read_chroma & (chroma_groups_written >= groups_needed) & ~cwin_wreq;
  assign read_pass     = (unread_items != 3'd0) & (~read_chroma | (read_send & read_half));

  logic [1:0] crd_entry;
  logic       crd_half;
  logic [1:0] flight_entry;
  logic       flight_half;
  logic [3:0] flight_offset;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_pointer <= '0;
      read_half    <= 1'b0;
      crd_valid    <= 1'b0;
    end else begin
      crd_valid <= read_send;
      if (read_send) begin
        read_half <= ~read_half;
      end
      if (read_pass) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_send) begin
      crd_row   <= entry_read_row[read_pointer] + {6'b000000, read_half};
      crd_col   <= entry_read_col[read_pointer];
      crd_entry <= read_pointer;
      crd_half  <= read_half;
    end
  end

  // Destination of the data, which returns two cycles after the read
  always_ff @(posedge gated_clk) begin
    flight_entry  <= crd_entry;
    flight_half   <= crd_half;
    flight_offset <= crd_col[3:0];
    return_entry  <= flight_entry;
    return_half   <= flight_half;
    return_offset <= flight_offset;
  end

  // Groups below the next block column are released once the last read
  // of a column is sent
  logic [4:0] groups_behind;

  assign groups_behind = entry_column[read_pointer][5:1] + {4'b0000, entry_column[read_pointer][0]};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      chroma_groups_released <= '0;
    end else if (strip_start) begin
      chroma_groups_released <= '0;
    end else if (read_pass & entry_column_end[read_pointer]) begin
      chroma_groups_released <= {1'b0, groups_behind};
    end
  end

  // ------------------------------------------------------------------------
  // Lane feed
  // ------------------------------------------------------------------------
  logic [PHASE_BITS-1:0] head_phase;
  logic                  head_go;
  logic [255:0]          head_reference;
  logic [255:0]          head_current;
  logic [LANES*8-1:0]    head_reference_slice;
  logic [LANES*8-1:0]    head_current_slice;
  logic [2:0]            head_select [SUBTREES];
  logic                  head_region_end;

  assign head_go         = entry_ready[head_pointer];
  assign head_finish     = head_go & (head_phase == PHASE_BITS'(PHASES - 1));
  assign head_reference  = entry_reference[head_pointer];
  assign head_current    = entry_current[head_pointer];
  assign head_region_end = head_finish & entry_column_end[head_pointer] & (entry_column[head_pointer][1:0] == 2'd3);

  if (PHASES == 1) begin : g_whole
    assign head_reference_slice = head_reference;
    assign head_current_slice   = head_current;
  end else begin : g_slice
    logic [PHASES-1:0][LANES*8-1:0] reference_phases;
    logic [PHASES-1:0][LANES*8-1:0] current_phases;
    assign reference_phases     = head_reference;
    assign current_phases       = head_current;
    assign head_reference_slice = reference_phases[head_phase];
    assign head_current_slice   = current_phases[head_phase];
  end

  // Component of each subtree, one-hot Y, Cb, Cr. Pixels 0 to 15 of a chroma
  // item are Cb and pixels 16 to 31 are Cr.
  always_comb begin
    for (int s = 0; s < SUBTREES; s++) begin
      head_select[s] = 3'b000;
      if (head_go) begin
        if (~entry_chroma[head_pointer]) begin
          head_select[s] = 3'b001;
        end else if (int'(head_phase) * LANES + s * TREE_LANES >= 16) begin
          head_select[s] = 3'b100;
        end else begin
          head_select[s] = 3'b010;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      head_pointer <= '0;
      head_phase   <= '0;
      item_credit  <= 1'b0;
    end else begin
      item_credit <= head_finish;
      if (head_finish) begin
        head_pointer <= head_pointer + 2'd1;
        head_phase   <= '0;
      end else if (head_go) begin
        head_phase <= head_phase + PHASE_BITS'(1);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Feed, lane and tree stages
  // ------------------------------------------------------------------------
  logic               feed_valid;
  logic [2:0]         feed_select [SUBTREES];
  logic               feed_region_end;
  logic [3:0]         feed_quad;
  logic [LANES*8-1:0] feed_reference;
  logic [LANES*8-1:0] feed_current;

  logic               lane_valid;
  logic [2:0]         lane_select [SUBTREES];
  logic               lane_region_end;
  logic [3:0]         lane_quad;

  logic               tree_valid;
  logic [2:0]         tree_select [SUBTREES];
  logic               tree_region_end;
  logic [3:0]         tree_quad;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      feed_valid      <= 1'b0;
      feed_region_end <= 1'b0;
      lane_valid      <= 1'b0;
      lane_region_end <= 1'b0;
      tree_valid      <= 1'b0;
      tree_region_end <= 1'b0;
      for (int s = 0; s < SUBTREES; s++) begin
        feed_select[s] <= 3'b000;
        lane_select[s] <= 3'b000;
        tree_select[s] <= 3'b000;
      end
    end else begin
      feed_valid      <= head_go;
      feed_region_end <= head_region_end;
      lane_valid      <= feed_valid;
      lane_region_end <= feed_region_end;
      tree_valid      <= lane_valid;
      tree_region_end <= lane_region_end;
      for (int s = 0; s < SUBTREES; s++) begin
        feed_select[s] <= head_select[s];
        lane_select[s] <= feed_select[s];
        tree_select[s] <= lane_select[s];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    feed_reference <= head_reference_slice;
    feed_current   <= head_current_slice;
    feed_quad      <= entry_column[head_pointer][5:2];
    lane_quad      <= feed_quad;
    tree_quad      <= lane_quad;
  end

  // Lanes
  logic [7:0]  lane_x  [LANES];
  logic [7:0]  lane_y  [LANES];
  logic [15:0] lane_xx [LANES];
  logic [15:0] lane_yy [LANES];
  logic [15:0] lane_xy [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    wpe_moment_lane u_lane (
      .clk              (gated_clk),
      .reference_sample (feed_reference[8*l +: 8]),
      .current_sample   (feed_current[8*l +: 8]),
      .x                (lane_x[l]),
      .y                (lane_y[l]),
      .x_squared        (lane_xx[l]),
      .y_squared        (lane_yy[l]),
      .xy               (lane_xy[l])
    );
  end

  // Adder trees, one for each group of up to 16 lanes
  logic [SUM_BITS-1:0]   sum_x  [SUBTREES];
  logic [SUM_BITS-1:0]   sum_y  [SUBTREES];
  logic [SQUARE_SUM-1:0] sum_xx [SUBTREES];
  logic [SQUARE_SUM-1:0] sum_yy [SUBTREES];
  logic [SQUARE_SUM-1:0] sum_xy [SUBTREES];
  logic [SUM_BITS-1:0]   tree_x  [SUBTREES];
  logic [SUM_BITS-1:0]   tree_y  [SUBTREES];
  logic [SQUARE_SUM-1:0] tree_xx [SUBTREES];
  logic [SQUARE_SUM-1:0] tree_yy [SUBTREES];
  logic [SQUARE_SUM-1:0] tree_xy [SUBTREES];

  always_comb begin
    for (int s = 0; s < SUBTREES; s++) begin
      sum_x[s]  = '0;
      sum_y[s]  = '0;
      sum_xx[s] = '0;
      sum_yy[s] = '0;
      sum_xy[s] = '0;
      for (int l = 0; l < TREE_LANES; l++) begin
        sum_x[s]  = sum_x[s] + SUM_BITS'(lane_x[s * TREE_LANES + l]);
        sum_y[s]  = sum_y[s] + SUM_BITS'(lane_y[s * TREE_LANES + l]);
        sum_xx[s] = sum_xx[s] + SQUARE_SUM'(lane_xx[s * TREE_LANES + l]);
        sum_yy[s] = sum_yy[s] + SQUARE_SUM'(lane_yy[s * TREE_LANES + l]);
        sum_xy[s] = sum_xy[s] + SQUARE_SUM'(lane_xy[s * TREE_LANES + l]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SUBTREES; s++) begin
      tree_x[s]  <= sum_x[s];
      tree_y[s]  <= sum_y[s];
      tree_xx[s] <= sum_xx[s];
      tree_yy[s] <= sum_yy[s];
      tree_xy[s] <= sum_xy[s];
    end
  end

  // ------------------------------------------------------------------------
  // Region totals
  // ------------------------------------------------------------------------
  for (genvar k = 0; k < 3; k++) begin : g_component
    localparam int LINEAR = (k == 0) ? 20 : 19;
    localparam int SQUARE = (k == 0) ? 28 : 27;

    logic [LINEAR-1:0] add_x;
    logic [LINEAR-1:0] add_y;
    logic [SQUARE-1:0] add_xx;
    logic [SQUARE-1:0] add_yy;
    logic [SQUARE-1:0] add_xy;
    logic [LINEAR-1:0] total_x;
    logic [LINEAR-1:0] total_y;
    logic [SQUARE-1:0] total_xx;
    logic [SQUARE-1:0] total_yy;
    logic [SQUARE-1:0] total_xy;

    always_comb begin
      add_x  = '0;
      add_y  = '0;
      add_xx = '0;
      add_yy = '0;
      add_xy = '0;
      for (int s = 0; s < SUBTREES; s++) begin
        if (tree_select[s][k]) begin
          add_x  = add_x + LINEAR'(tree_x[s]);
          add_y  = add_y + LINEAR'(tree_y[s]);
          add_xx = add_xx + SQUARE'(tree_xx[s]);
          add_yy = add_yy + SQUARE'(tree_yy[s]);
          add_xy = add_xy + SQUARE'(tree_xy[s]);
        end
      end
    end

    // The word on region_word is the total itself, so the next region
    // starts from zero in the cycle its predecessor is written.
    always_ff @(posedge gated_clk) begin
      if (rst) begin
        total_x  <= '0;
        total_y  <= '0;
        total_xx <= '0;
        total_yy <= '0;
        total_xy <= '0;
      end else if (region_we) begin
        total_x  <= add_x;
        total_y  <= add_y;
        total_xx <= add_xx;
        total_yy <= add_yy;
        total_xy <= add_xy;
      end else begin
        total_x  <= total_x + add_x;
        total_y  <= total_y + add_y;
        total_xx <= total_xx + add_xx;
        total_yy <= total_yy + add_yy;
        total_xy <= total_xy + add_xy;
      end
    end

    assign region_word[128*k +: 128] = {3'b000, 1'b1, 28'(total_xy), 28'(total_yy), 28'(total_xx), 20'(total_y), 20'(total_x)};
  end

  // ------------------------------------------------------------------------
  // Region write and strip done
  // ------------------------------------------------------------------------
  logic [8:0] strip_base;
  logic       region_final;

  assign strip_base = 9'({strip_cfg.strip, 4'b0000}) - 9'(strip_cfg.strip);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      region_we    <= 1'b0;
      region_final <= 1'b0;
      strip_done   <= 1'b0;
    end else begin
      region_we    <= tree_region_end;
      region_final <= tree_region_end & (tree_quad == 4'd14);
      strip_done   <= (region_we & region_final) | (strip_start & strip_cfg.pass);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tree_region_end) begin
      region_index <= strip_base + {5'b00000, tree_quad};
    end
  end

  // ------------------------------------------------------------------------
  // Clock enable
  // ------------------------------------------------------------------------
  assign active = (held_items != 3'd0) | crd_valid | feed_valid | lane_valid | tree_valid | region_we | strip_done | item_credit;

endmodule
