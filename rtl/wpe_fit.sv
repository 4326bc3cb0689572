// ==========================================================================
// wpe_fit.sv : weight and offset fit with outlier rejection
// ==========================================================================

module wpe_fit
  import wpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  fit_cfg_t     cfg,
  output logic         done,
  output luma_param_t  luma,
  output logic         store_re,
  output logic [8:0]   store_index,
  input  logic [383:0] store_word,
  input  logic         store_valid,
  output logic         record_valid,
  output logic [63:0]  record,
  input  logic         record_ready
);

  // ------------------------------------------------------------------------
  // Types and constants
  // ------------------------------------------------------------------------
  typedef enum logic [2:0] {
    ST_IDLE,
    ST_PASS1,
    ST_SOLVE,
    ST_CONST,
    ST_PASS2,
    ST_RECORD
  } state_t;

  typedef enum logic [2:0] {
    SV_START,
    SV_PROD,
    SV_WAIT,
    SV_ABS,
    SV_SHIFT,
    SV_STEP,
    SV_END
  } solve_t;

  // Multiplier operand selections
  typedef enum logic [4:0] {
    OP_NONE,
    OP_XX_LOW,
    OP_XX_HIGH,
    OP_XY_LOW,
    OP_XY_HIGH,
    OP_X0_X,
    OP_X1_X,
    OP_X2_X,
    OP_X3_X,
    OP_X0_Y,
    OP_X1_Y,
    OP_X2_Y,
    OP_X3_Y,
    OP_UNIT_Y,
    OP_WEIGHT_X,
    OP_UNIT_N,
    OP_OO,
    OP_RES_X,
    OP_RES_XX,
    OP_RES_Y,
    OP_RES_SLOPE
  } op_t;

  // Where a product goes
  typedef enum logic [2:0] {
    DST_NONE,
    DST_R,
    DST_D,
    DST_SQUARE,
    DST_CROSS,
    DST_LEVEL,
    DST_DECIDE
  } dest_t;

  typedef enum logic [2:0] {
    SH_0,
    SH_8,
    SH_11,
    SH_16,
    SH_19,
    SH_24
  } shift_t;

  typedef struct packed {
    dest_t  dest;
    logic   load;
    logic   subtract;
    shift_t shift;
  } tag_t;

  typedef enum logic [1:0] {
    RD_SUM,
    RD_FOR_X,
    RD_FOR_XX,
    RD_FOR_Y
  } read_kind_t;

  localparam int   LANES     = 3;
  localparam int   PASS1_END = REGIONS + 2;
  localparam int   PASS2_END = 4 * (REGIONS + 1) + 2;
  localparam int   CONST_END = 2;
  localparam tag_t TAG_IDLE  = '{dest: DST_NONE, load: 1'b0, subtract: 1'b0, shift: SH_0};

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------
  state_t state;
  logic   fit_clk;
  logic   clock_enable;

  // Enabled in reset so that the synchronous reset reaches every register
  assign clock_enable = rst | start | (state != ST_IDLE) | done;

  wpe_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (fit_clk)
  );

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------
  solve_t      solve_state;
  logic [11:0] count;
  logic [1:0]  lane_index;
  logic        second_fit;
  logic        offset_phase;
  logic        sums_clear;
  logic        rejected_clear;

  logic [1:0]  quadrant;
  logic [3:0]  reference_index;
  logic [15:0] limit;
  logic [2:0]  luma_denom;
  logic [2:0]  chroma_denom;

  read_kind_t  read_kind;
  read_kind_t  kind_pipe [2];
  logic        slope_pending;
  tag_t        tag_pipe  [2];

  logic [68:0] solve_r;
  logic [59:0] solve_d;
  logic [9:0]  quotient;
  logic        saturated;
  logic        negative;
  logic        flat;
  logic        weight_clamped;

  logic [8:0]  result_weight  [LANES];
  logic [7:0]  result_offset  [LANES];
  logic        result_clamped [LANES];
  logic        result_flat    [LANES];
  logic        result_empty   [LANES];

  logic signed [47:0] lane_product  [LANES];
  logic [8:0]         lane_regions  [LANES];
  logic [8:0]         lane_rejected [LANES];

  // ------------------------------------------------------------------------
  // Product selection
  // ------------------------------------------------------------------------
  op_t        multiply_op;
  tag_t       multiply_tag;
  read_kind_t arrival_kind;
  logic       second_pass;

  assign arrival_kind = kind_pipe[1];
  assign second_pass  = (state == ST_PASS2);

  always_comb begin
    multiply_op  = OP_NONE;
    multiply_tag = TAG_IDLE;

    unique case (state)
      ST_SOLVE: begin
        if ((solve_state == SV_PROD) && !offset_phase) begin
          // den into D and num into R, eight bits of Sx at a time
          unique case (count[3:0])
            4'd0: begin
              multiply_op        = OP_XX_LOW;
              multiply_tag.dest  = DST_D;
              multiply_tag.load  = 1'b1;
              multiply_tag.shift = SH_11;
            end
            4'd1: begin
              multiply_op        = OP_XX_HIGH;
              multiply_tag.dest  = DST_D;
              multiply_tag.shift = SH_19;
            end
            4'd2: begin
              multiply_op           = OP_X0_X;
              multiply_tag.dest     = DST_D;
              multiply_tag.subtract = 1'b1;
            end
            4'd3: begin
              multiply_op           = OP_X1_X;
              multiply_tag.dest     = DST_D;
              multiply_tag.subtract = 1'b1;
              multiply_tag.shift    = SH_8;
            end
            4'd4: begin
              multiply_op           = OP_X2_X;
              multiply_tag.dest     = DST_D;
              multiply_tag.subtract = 1'b1;
              multiply_tag.shift    = SH_16;
            end
            4'd5: begin
              multiply_op           = OP_X3_X;
              multiply_tag.dest     = DST_D;
              multiply_tag.subtract = 1'b1;
              multiply_tag.shift    = SH_24;
            end
            4'd6: begin
              multiply_op        = OP_XY_LOW;
              multiply_tag.dest  = DST_R;
              multiply_tag.load  = 1'b1;
              multiply_tag.shift = SH_11;
            end
            4'd7: begin
              multiply_op        = OP_XY_HIGH;
              multiply_tag.dest  = DST_R;
              multiply_tag.shift = SH_19;
            end
            4'd8: begin
              multiply_op           = OP_X0_Y;
              multiply_tag.dest     = DST_R;
              multiply_tag.subtract = 1'b1;
            end
            4'd9: begin
              multiply_op           = OP_X1_Y;
              multiply_tag.dest     = DST_R;
              multiply_tag.subtract = 1'b1;
              multiply_tag.shift    = SH_8;
            end
            4'd10: begin
              multiply_op           = OP_X2_Y;
              multiply_tag.dest     = DST_R;
              multiply_tag.subtract = 1'b1;
              multiply_tag.shift    = SH_16;
            end
            default: begin
              multiply_op           = OP_X3_Y;
              multiply_tag.dest     = DST_R;
              multiply_tag.subtract = 1'b1;
              multiply_tag.shift    = SH_24;
            end
          endcase
        end else if (solve_state == SV_PROD) begin
          // (Sy << d) - w*Sx into R and N << d into D
          unique case (count[1:0])
            2'd0: begin
              multiply_op       = OP_UNIT_Y;
              multiply_tag.dest = DST_R;
              multiply_tag.load = 1'b1;
            end
            2'd1: begin
              multiply_op           = OP_WEIGHT_X;
              multiply_tag.dest     = DST_R;
              multiply_tag.subtract = 1'b1;
            end
            default: begin
              multiply_op       = OP_UNIT_N;
              multiply_tag.dest = DST_D;
              multiply_tag.load = 1'b1;
            end
          endcase
        end
      end

      ST_CONST: begin
        if (count == '0) begin
          multiply_op       = OP_OO;
          multiply_tag.dest = DST_SQUARE;
        end
      end

      // Four products a slot: o*Sx, w*Sxx, o*Sy, then w*slope
      ST_PASS2: begin
        if (slope_pending) begin
          multiply_op       = OP_RES_SLOPE;
          multiply_tag.dest = DST_DECIDE;
        end else if (store_valid) begin
          unique case (arrival_kind)
            RD_FOR_X: begin
              multiply_op       = OP_RES_X;
              multiply_tag.dest = DST_CROSS;
            end
            RD_FOR_XX: begin
              multiply_op = OP_RES_XX;
            end
            RD_FOR_Y: begin
              multiply_op       = OP_RES_Y;
              multiply_tag.dest = DST_LEVEL;
            end
            default: begin
            end
          endcase
        end
      end

      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Component lanes
  // ------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // Region size n is 2048 << UNIT_SHIFT
    localparam int UNIT_SHIFT = (lane == 0) ? 1 : 0;

    logic [127:0] word;
    logic [19:0]  in_x;
    logic [19:0]  in_y;
    logic [27:0]  in_xx;
    logic [27:0]  in_yy;
    logic [27:0]  in_xy;
    logic         in_measured;
    logic         unused_word;
    logic [2:0]   denom;

    assign word        = store_word[128*lane +: 128];
    assign in_x        = word[19:0];
    assign in_y        = word[39:20];
    assign in_xx       = word[67:40];
    assign in_yy       = word[95:68];
    assign in_xy       = word[123:96];
    assign in_measured = word[124];
    assign unused_word = ^word[127:125];
    assign denom       = (lane == 0) ? luma_denom : chroma_denom;

    // Region sums
    logic [28:0] sum_x;
    logic [28:0] sum_y;
    logic [36:0] sum_xx;
    logic [36:0] sum_xy;
    logic [8:0]  regions;
    logic [8:0]  rejected;
    logic        reject;
    logic        take_region;

    assign take_region = store_valid & (arrival_kind == RD_SUM) & in_measured;

    always_ff @(posedge fit_clk) begin
      if (sums_clear) begin
        sum_x   <= '0;
        sum_y   <= '0;
        sum_xx  <= '0;
        sum_xy  <= '0;
        regions <= '0;
      end else if (take_region & ~(second_pass & reject)) begin
        sum_x   <= sum_x + 29'(in_x);
        sum_y   <= sum_y + 29'(in_y);
        sum_xx  <= sum_xx + 37'(in_xx);
        sum_xy  <= sum_xy + 37'(in_xy);
        regions <= regions + 9'd1;
      end
    end

    always_ff @(posedge fit_clk) begin
      if (rejected_clear) begin
        rejected <= '0;
      end else if (take_region & second_pass & reject) begin
        rejected <= rejected + 9'd1;
      end
    end

    // Operand selection
    logic signed [8:0]  weight;
    logic signed [7:0]  offset;
    logic [9:0]         scaled_regions;
    logic [7:0]         unit;
    logic signed [39:0] slope_term;
    logic signed [8:0]  next_a;
    logic signed [39:0] next_b;
    logic signed [47:0] product;
    logic signed [29:0] cross_sum;

    assign weight         = result_weight[lane];
    assign offset         = result_offset[lane];
    assign scaled_regions = 10'(regions) << UNIT_SHIFT;
    assign unit           = 8'd1 << denom;
    assign slope_term     = 40'(product) - (40'(cross_sum) <<< (4'(denom) + 4'd1));

    always_comb begin
      unique case (multiply_op)
        OP_XX_LOW,
        OP_XY_LOW:    next_a = $signed({1'b0, scaled_regions[7:0]});
        OP_XX_HIGH,
        OP_XY_HIGH:   next_a = $signed({7'b0, scaled_regions[9:8]});
        OP_X0_X,
        OP_X0_Y:      next_a = $signed({1'b0, sum_x[7:0]});
        OP_X1_X,
        OP_X1_Y:      next_a = $signed({1'b0, sum_x[15:8]});
        OP_X2_X,
        OP_X2_Y:      next_a = $signed({1'b0, sum_x[23:16]});
        OP_X3_X,
        OP_X3_Y:      next_a = $signed({4'b0, sum_x[28:24]});
        OP_UNIT_Y,
        OP_UNIT_N:    next_a = $signed({1'b0, unit});
        OP_WEIGHT_X,
        OP_RES_XX,
        OP_RES_SLOPE: next_a = weight;
        OP_OO,
        OP_RES_X,
        OP_RES_Y:     next_a = 9'(offset);
        default:      next_a = '0;
      endcase
    end

    always_comb begin
      unique case (multiply_op)
        OP_XX_LOW,
        OP_XX_HIGH:   next_b = $signed({3'b0, sum_xx});
        OP_XY_LOW,
        OP_XY_HIGH:   next_b = $signed({3'b0, sum_xy});
        OP_X0_X,
        OP_X1_X,
        OP_X2_X,
        OP_X3_X,
        OP_WEIGHT_X:  next_b = $signed({11'b0, sum_x});
        OP_X0_Y,
        OP_X1_Y,
        OP_X2_Y,
        OP_X3_Y,
        OP_UNIT_Y:    next_b = $signed({11'b0, sum_y});
        OP_UNIT_N:    next_b = $signed(40'({regions, (11 + UNIT_SHIFT)'(0)}));
        OP_OO:        next_b = 40'(offset);
        OP_RES_X:     next_b = $signed({20'b0, in_x});
        OP_RES_XX:    next_b = $signed({12'b0, in_xx});
        OP_RES_Y:     next_b = $signed({20'b0, in_y});
        OP_RES_SLOPE: next_b = slope_term;
        default:      next_b = '0;
      endcase
    end

    // Multiplier, one product a cycle
    logic signed [8:0]  mul_a;
    logic signed [39:0] mul_b;

    always_ff @(posedge fit_clk) begin
      mul_a   <= next_a;
      mul_b   <= next_b;
      product <= mul_a * mul_b;
    end

    // Residual terms
    // The residual is regrouped so that the multiplier only needs w and o as
    // constants: E - ((LIMIT*n) << 2d) = (level << 2d) + w*slope, with
    // cross = Sxy - o*Sx, slope = w*Sxx - (cross << (d+1)) and
    // level = Syy + (o*o - LIMIT)*n - 2*o*Sy.
    logic signed [16:0] square_term;
    logic signed [29:0] level_base;
    logic signed [30:0] level_term;
    logic signed [47:0] excess;

    assign excess = (48'(level_term) <<< {denom, 1'b0}) + product;

    always_ff @(posedge fit_clk) begin
      if (tag_pipe[1].dest == DST_SQUARE) begin
        square_term <= $signed({2'b0, product[14:0]}) - $signed({1'b0, limit});
      end
      if (store_valid & (arrival_kind == RD_FOR_XX)) begin
        level_base <= $signed({2'b0, in_yy}) + 30'($signed({square_term, (11 + UNIT_SHIFT)'(0)}));
      end
      if (tag_pipe[1].dest == DST_CROSS) begin
        cross_sum <= $signed({2'b0, in_xy}) - product[29:0];
      end
      if (tag_pipe[1].dest == DST_LEVEL) begin
        level_term <= 31'(level_base) - 31'(product <<< 1);
      end
    end

    // E above the limit: positive and not zero
    always_ff @(posedge fit_clk) begin
      if (tag_pipe[1].dest == DST_DECIDE) begin
        reject <= ~excess[47] & (excess != '0);
      end
    end

    assign lane_product[lane]  = product;
    assign lane_regions[lane]  = regions;
    assign lane_rejected[lane] = rejected;
  end

  // ------------------------------------------------------------------------
  // Lane selection
  // ------------------------------------------------------------------------
  logic [2:0]         solve_denom;
  logic signed [47:0] solve_product;
  logic [8:0]         solve_regions;
  logic [8:0]         solve_rejected;
  logic [8:0]         solve_weight;
  logic [7:0]         solve_offset;
  logic               solve_clamped;
  logic               solve_flat;
  logic               solve_empty;

  always_comb begin
    unique case (lane_index)
      2'd0: begin
        solve_product  = lane_product[0];
        solve_regions  = lane_regions[0];
        solve_rejected = lane_rejected[0];
        solve_weight   = result_weight[0];
        solve_offset   = result_offset[0];
        solve_clamped  = result_clamped[0];
        solve_flat     = result_flat[0];
        solve_empty    = result_empty[0];
      end
      2'd1: begin
        solve_product  = lane_product[1];
        solve_regions  = lane_regions[1];
        solve_rejected = lane_rejected[1];
        solve_weight   = result_weight[1];
        solve_offset   = result_offset[1];
        solve_clamped  = result_clamped[1];
        solve_flat     = result_flat[1];
        solve_empty    = result_empty[1];
      end
      default: begin
        solve_product  = lane_product[2];
        solve_regions  = lane_regions[2];
        solve_rejected = lane_rejected[2];
        solve_weight   = result_weight[2];
        solve_offset   = result_offset[2];
        solve_clamped  = result_clamped[2];
        solve_flat     = result_flat[2];
        solve_empty    = result_empty[2];
      end
    endcase
  end

  assign solve_denom = (lane_index == 2'd0) ? luma_denom : chroma_denom;

  // ------------------------------------------------------------------------
  // Solve datapath
  // ------------------------------------------------------------------------
  logic [59:0] shifted_product;
  logic [59:0] accumulate_base;
  logic [59:0] accumulate_sum;
  logic [59:0] magnitude;
  logic [58:0] step_difference;
  logic        step_take;
  logic [68:0] step_remainder;
  logic        flat_divisor;
  logic        solve_abs;
  logic        solve_shift;
  logic        solve_step;

  always_comb begin
    unique case (tag_pipe[1].shift)
      SH_8:    shifted_product = {{4{solve_product[47]}}, solve_product, 8'b0};
      SH_11:   shifted_product = {solve_product[47], solve_product, 11'b0};
      SH_16:   shifted_product = {solve_product[43:0], 16'b0};
      SH_19:   shifted_product = {solve_product[40:0], 19'b0};
      SH_24:   shifted_product = {solve_product[35:0], 24'b0};
      default: shifted_product = 60'(solve_product);
    endcase
  end

  always_comb begin
    if (tag_pipe[1].load) begin
      accumulate_base = '0;
    end else if (tag_pipe[1].dest == DST_D) begin
      accumulate_base = solve_d;
    end else begin
      accumulate_base = solve_r[59:0];
    end
    if (tag_pipe[1].subtract) begin
      accumulate_sum = accumulate_base - shifted_product;
    end else begin
      accumulate_sum = accumulate_base + shifted_product;
    end
  end

  // Restoring division
  // Eleven steps find k = floor(2|p|/q) if it is below 1024, or that it is
  // not, and rnd(p, q) is then sign(p) * ((k + 1) >> 1).
  assign magnitude       = solve_r[59] ? -solve_r[59:0] : solve_r[59:0];
  assign step_difference = solve_r[68:10] - solve_d[58:0];
  assign step_take       = (solve_r[68:10] >= solve_d[58:0]);
  assign step_remainder  = step_take ? {step_difference[58:0], solve_r[9:0]} : solve_r;
  assign flat_divisor    = ~offset_phase & ($signed(solve_d) <= 0);
  assign solve_abs       = (state == ST_SOLVE) & (solve_state == SV_ABS) & ~flat_divisor;
  assign solve_shift     = (state == ST_SOLVE) & (solve_state == SV_SHIFT);
  assign solve_step      = (state == ST_SOLVE) & (solve_state == SV_STEP);

  always_ff @(posedge fit_clk) begin
    if (tag_pipe[1].dest == DST_D) begin
      solve_d <= accumulate_sum;
    end
    if (tag_pipe[1].dest == DST_R) begin
      solve_r <= 69'($signed(accumulate_sum));
    end else if (solve_abs) begin
      negative <= solve_r[59];
      solve_r  <= 69'({magnitude, 1'b0});
    end else if (solve_shift) begin
      solve_r <= solve_r << 1;
    end else if (solve_step) begin
      solve_r <= step_remainder << 1;
      // Saturation step
      if (count == '0) begin
        saturated <= step_take;
      end else begin
        quotient <= {quotient[8:0], step_take};
      end
    end
  end

  // Round half away from zero, then clamp
  logic [10:0]        rounded;
  logic signed [10:0] quotient_value;
  logic signed [10:0] weight_unit;
  logic signed [10:0] weight_low;
  logic signed [10:0] weight_high;
  logic [8:0]         weight_clamp;
  logic               weight_clamp_hit;
  logic [7:0]         offset_clamp;
  logic               offset_clamp_hit;

  assign rounded        = saturated ? 11'd1023 : ((11'(quotient) + 11'd1) >> 1);
  assign quotient_value = negative ? -$signed(rounded) : $signed(rounded);
  assign weight_unit    = $signed(11'd1 << solve_denom);
  assign weight_low     = weight_unit - 11'sd128;
  assign weight_high    = weight_unit + 11'sd127;

  always_comb begin
    weight_clamp_hit = 1'b1;
    if (quotient_value < weight_low) begin
      weight_clamp = weight_low[8:0];
    end else if (quotient_value > weight_high) begin
      weight_clamp = weight_high[8:0];
    end else begin
      weight_clamp     = quotient_value[8:0];
      weight_clamp_hit = 1'b0;
    end
    offset_clamp_hit = 1'b1;
    if (quotient_value < -11'sd128) begin
      offset_clamp = 8'h80;
    end else if (quotient_value > 11'sd127) begin
      offset_clamp = 8'h7f;
    end else begin
      offset_clamp     = quotient_value[7:0];
      offset_clamp_hit = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------
  logic       lane_last;
  logic [8:0] pass2_period;
  logic [1:0] pass2_position;

  assign lane_last      = (lane_index == 2'd2);
  assign pass2_period   = count[10:2];
  assign pass2_position = count[1:0];

  always_ff @(posedge fit_clk) begin
    if (rst) begin
      state           <= ST_IDLE;
      solve_state     <= SV_START;
      count           <= '0;
      lane_index      <= '0;
      second_fit      <= 1'b0;
      offset_phase    <= 1'b0;
      flat            <= 1'b0;
      weight_clamped  <= 1'b0;
      store_re        <= 1'b0;
      store_index     <= '0;
      read_kind       <= RD_SUM;
      record_valid    <= 1'b0;
      done            <= 1'b0;
      sums_clear      <= 1'b0;
      rejected_clear  <= 1'b0;
      quadrant        <= '0;
      reference_index <= '0;
      limit           <= '0;
      luma_denom      <= '0;
      chroma_denom    <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        result_weight[lane]  <= '0;
        result_offset[lane]  <= '0;
        result_clamped[lane] <= 1'b0;
        result_flat[lane]    <= 1'b0;
        result_empty[lane]   <= 1'b0;
      end
    end else begin
      done           <= 1'b0;
      store_re       <= 1'b0;
      sums_clear     <= 1'b0;
      rejected_clear <= 1'b0;

      unique case (state)
        ST_IDLE: begin
          if (start) begin
            state           <= ST_PASS1;
            count           <= '0;
            second_fit      <= 1'b0;
            sums_clear      <= 1'b1;
            rejected_clear  <= 1'b1;
            quadrant        <= cfg.quadrant;
            reference_index <= cfg.reference;
            limit           <= cfg.limit;
            luma_denom      <= cfg.luma_denom;
            chroma_denom    <= cfg.chroma_denom;
          end
        end

        // One read a slot, every measured region summed
        ST_PASS1: begin
          if (count < 12'(REGIONS)) begin
            store_re    <= 1'b1;
            store_index <= count[8:0];
            read_kind   <= RD_SUM;
          end
          if (count == 12'(PASS1_END)) begin
            state       <= ST_SOLVE;
            solve_state <= SV_START;
            lane_index  <= '0;
            count       <= '0;
          end else begin
            count <= count + 12'd1;
          end
        end

        ST_SOLVE: begin
          unique case (solve_state)
            SV_START: begin
              offset_phase <= 1'b0;
              flat         <= 1'b0;
              count        <= '0;
              if (solve_regions != '0) begin
                solve_state <= SV_PROD;
              end else begin
                // Nothing measured, or nothing kept so the first result stays
                if (!second_fit) begin
                  result_weight[lane_index]  <= weight_unit[8:0];
                  result_offset[lane_index]  <= '0;
                  result_clamped[lane_index] <= 1'b0;
                  result_flat[lane_index]    <= 1'b0;
                  result_empty[lane_index]   <= 1'b1;
                end
                if (lane_last) begin
                  state        <= second_fit ? ST_RECORD : ST_CONST;
                  record_valid <= second_fit;
                  sums_clear   <= ~second_fit;
                  lane_index   <= '0;
                end else begin
                  lane_index <= lane_index + 2'd1;
                end
              end
            end

            SV_PROD: begin
              if (count == (offset_phase ? 12'd2 : 12'd11)) begin
                solve_state <= SV_WAIT;
                count       <= '0;
              end else begin
                count <= count + 12'd1;
              end
            end

            SV_WAIT: begin
              if (count == 12'd1) begin
                solve_state <= SV_ABS;
                count       <= '0;
              end else begin
                count <= count + 12'd1;
              end
            end

            SV_ABS: begin
              if (flat_divisor) begin
                // Zero divisor: unity weight. A negative one cannot come from real
                // pixel sums and is taken alike.
                flat                      <= 1'b1;
                weight_clamped            <= 1'b0;
                result_weight[lane_index] <= weight_unit[8:0];
                offset_phase              <= 1'b1;
                solve_state               <= SV_PROD;
              end else if (!offset_phase && (solve_denom != '0)) begin
                solve_state <= SV_SHIFT;
              end else begin
                solve_state <= SV_STEP;
              end
            end

            SV_SHIFT: begin
              if (count == 12'(solve_denom - 3'd1)) begin
                solve_state <= SV_STEP;
                count       <= '0;
              end else begin
                count <= count + 12'd1;
              end
            end

            SV_STEP: begin
              if (count == 12'd10) begin
                solve_state <= SV_END;
                count       <= '0;
              end else begin
                count <= count + 12'd1;
              end
            end

            SV_END: begin
              if (!offset_phase) begin
                result_weight[lane_index] <= weight_clamp;
                weight_clamped            <= weight_clamp_hit;
                offset_phase              <= 1'b1;
                solve_state               <= SV_PROD;
              end else begin
                result_offset[lane_index]  <= offset_clamp;
                result_clamped[lane_index] <= weight_clamped | offset_clamp_hit;
                result_flat[lane_index]    <= flat;
                result_empty[lane_index]   <= 1'b0;
                solve_state                <= SV_START;
                if (lane_last) begin
                  state        <= second_fit ? ST_RECORD : ST_CONST;
                  record_valid <= second_fit;
                  sums_clear   <= ~second_fit;
                  lane_index   <= '0;
                end else begin
                  lane_index <= lane_index + 2'd1;
                end
              end
            end

            default: begin
              solve_state <= SV_START;
            end
          endcase
        end

        // o^2 - LIMIT of each lane
        ST_CONST: begin
          if (count == 12'(CONST_END)) begin
            state <= ST_PASS2;
            count <= '0;
          end else begin
            count <= count + 12'd1;
          end
        end

        // Three reads of slot p feed its products, and a fourth reads slot p-1
        // again to sum it if kept. Its decision is registered one cycle before
        // that read returns, so the pattern cannot be shortened.
        ST_PASS2: begin
          if ((pass2_position != 2'd3) && (pass2_period < 9'(REGIONS))) begin
            store_re    <= 1'b1;
            store_index <= pass2_period;
            read_kind   <= read_kind_t'(pass2_position + 2'd1);
          end else if ((pass2_position == 2'd3) && (pass2_period != '0)) begin
            store_re    <= 1'b1;
            store_index <= pass2_period - 9'd1;
            read_kind   <= RD_SUM;
          end
          if (count == 12'(PASS2_END)) begin
            state       <= ST_SOLVE;
            solve_state <= SV_START;
            second_fit  <= 1'b1;
            lane_index  <= '0;
            count       <= '0;
          end else begin
            count <= count + 12'd1;
          end
        end

        ST_RECORD: begin
          if (record_ready) begin
            if (lane_last) begin
              record_valid <= 1'b0;
              done         <= 1'b1;
              state        <= ST_IDLE;
              lane_index   <= '0;
            end else begin
              lane_index <= lane_index + 2'd1;
            end
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Read and product pipelines
  // ------------------------------------------------------------------------
  always_ff @(posedge fit_clk) begin
    if (rst) begin
      kind_pipe[0] <= RD_SUM;
      kind_pipe[1] <= RD_SUM;
      slope_pending    <= 1'b0;
      tag_pipe[0]  <= TAG_IDLE;
      tag_pipe[1]  <= TAG_IDLE;
    end else begin
      kind_pipe[0] <= read_kind;
      kind_pipe[1] <= kind_pipe[0];
      slope_pending    <= second_pass & store_valid & (arrival_kind == RD_FOR_Y);
      tag_pipe[0]  <= multiply_tag;
      tag_pipe[1]  <= tag_pipe[0];
    end
  end

  // ------------------------------------------------------------------------
  // Parameter records and luma result
  // ------------------------------------------------------------------------
  logic record_all_rejected;

  assign record_all_rejected = (solve_regions == '0) & (solve_rejected != '0);

  always_comb begin
    record        = '0;
    record[63:60] = RECORD_PARAM;
    record[59:58] = lane_index;
    record[57:56] = quadrant;
    record[55:52] = reference_index;
    record[51:49] = solve_denom;
    record[48:40] = solve_weight;
    record[39:32] = solve_offset;
    record[31:22] = 10'(record_all_rejected ? solve_rejected : solve_regions);
    record[21:12] = 10'(solve_rejected);
    record[11]    = solve_clamped;
    record[10]    = record_all_rejected;
    record[9]     = solve_flat;
    record[8]     = solve_empty;
  end

  assign luma.weight = result_weight[0];
  assign luma.offset = result_offset[0];
  assign luma.denom  = luma_denom;

endmodule
