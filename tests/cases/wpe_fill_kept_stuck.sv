// ==========================================================================
// wpe_fill_kept_stuck.sv : mutated copy of wpe_fill for the fill test
// ==========================================================================

module wpe_fill
  import wpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         scan_en,

  // reference cache request
  output logic         rc_req_valid,
  input  logic         rc_req_ready,
  output logic [1:0]   rc_req_tag,
  output logic [1:0]   rc_req_kind,
  output logic [3:0]   rc_req_ref,
  output logic [1:0]   rc_req_quadrant,
  output logic [1:0]   rc_req_comp,
  output logic [10:0]  rc_req_row,
  output logic [6:0]   rc_req_group,

  // reference cache return
  input  logic         rc_rsp_valid,
  output logic         rc_rsp_ready,
  input  logic [1:0]   rc_rsp_tag,
  input  logic [255:0] rc_rsp_data,

  // strip command
  output logic         ready,
  input  logic         strip_start,
  input  strip_cfg_t   strip_cfg,
  output logic         strip_done,

  // luma window
  output logic         lwin_wreq,
  output logic         lwin_we,
  output logic [7:0]   lwin_addr,
  output logic [511:0] lwin_wdata,

  // chroma window
  output logic         cwin_wreq,
  output logic         cwin_we,
  output logic [1:0]   cwin_bank,
  output logic [7:0]   cwin_addr,
  output logic [127:0] cwin_wdata,

  // current-block buffers
  output logic         cur_we,
  output logic         cur_buffer,
  output logic [5:0]   cur_addr,
  output logic [255:0] cur_wdata,

  // first vectors
  output logic         vbeat_valid,
  input  logic         vbeat_ready,
  output logic [3:0]   vbeat_index,
  output logic [223:0] vbeat_data,

  // flow control
  output logic [6:0]   luma_groups_written,
  output logic [5:0]   chroma_groups_written,
  output logic [6:0]   current_columns_written,
  input  logic [6:0]   luma_groups_released,
  input  logic [5:0]   chroma_groups_released,
  input  logic [6:0]   current_columns_released
);

  // ------------------------------------------------------------------------
  // Types and constants
  // ------------------------------------------------------------------------
  localparam logic [1:0] STREAM_LUMA    = 2'd0;
  localparam logic [1:0] STREAM_CHROMA  = 2'd1;
  localparam logic [1:0] STREAM_CURRENT = 2'd2;
  localparam logic [1:0] STREAM_VECTOR  = 2'd3;

  localparam logic [3:0] VECTOR_BEATS   = 4'd15;

  typedef struct packed {
    logic [6:0] group;
    logic [6:0] row;
  } luma_position_t;

  typedef struct packed {
    logic [5:0] group;
    logic       cr;
    logic [6:0] row;
  } chroma_position_t;

  typedef struct packed {
    logic [6:0] column;
    logic       chroma;
    logic [6:0] row;
  } current_position_t;

  typedef struct packed {
    logic [1:0]  tag;
    logic [1:0]  kind;
    logic [3:0]  ref_index;
    logic [1:0]  quadrant;
    logic [1:0]  comp;
    logic [10:0] row;
    logic [6:0]  group;
  } request_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] stream;
    logic [1:0] slot;
    logic [7:0] address;
    logic [1:0] bank;
    logic       last;
  } beat_info_t;

  // Luma rows 0..63 of the column, then Cb 2p, Cb 2p+1, Cr 2p, Cr 2p+1
  // for each row pair p, or luma rows only in the weighted pass
  function automatic current_position_t current_next(current_position_t position,
                                                     logic              luma_only);
    current_position_t next;
    next     = position;
    next.row = position.row + 7'd1;
    if (!position.chroma && position.row == 7'd63) begin
      next.row = 7'd0;
      if (luma_only) begin
        next.column = position.column + 7'd1;
      end else begin
        next.chroma = 1'b1;
      end
    end else if (position.chroma && position.row == 7'd127) begin
      next.row    = 7'd0;
      next.chroma = 1'b0;
      next.column = position.column + 7'd1;
    end
    return next;
  endfunction

  // Strip row base plus offset, clamped to the picture rows
  function automatic logic [10:0] picture_row(logic [4:0] strip_row,
                                              logic [7:0] offset);
    logic signed [12:0] row;
    row = $signed({2'b00, strip_row, 6'd0}) + 13'($signed(offset));
    if (row < 0) begin
      return 11'd0;
    end else if (row > 13'sd1079) begin
      return 11'd1079;
    end
    return row[10:0];
  endfunction

  function automatic logic [6:0] clamp_group(logic signed [7:0] group,
                                             logic [6:0]        limit);
    if (group < 0) begin
      return 7'd0;
    end else if (group > $signed({1'b0, limit})) begin
      return limit;
    end
    return group[6:0];
  endfunction

  // ------------------------------------------------------------------------
  // Strip registers
  // ------------------------------------------------------------------------
  logic        running;
  logic [1:0]  job_tag;
  logic [1:0]  quadrant;
  logic [3:0]  reference_index;
  logic [5:0]  strip_index;
  logic        right_half;
  logic [4:0]  strip_row;
  logic        weighted_pass;
  logic [8:0]  lane_weight;
  logic [17:0] lane_bias;
  logic [2:0]  lane_denom;
  logic        all_written;
  logic [17:0] offset_shifted;
  logic [17:0] rounding;

  // Lane bias, the offset shifted up by the denominator plus the rounding
  // term, which sits below the offset's lowest bit and so needs no adder
  assign offset_shifted = 18'($signed(strip_cfg.luma_offset)) << strip_cfg.luma_denom;
  assign rounding       = (18'd1 << strip_cfg.luma_denom) >> 1;

  always_ff @(posedge clk) begin
    if (rst) begin
      running         <= 1'b0;
      job_tag         <= 2'd0;
      quadrant        <= 2'd0;
      reference_index <= 4'd0;
      strip_index     <= 6'd0;
      right_half      <= 1'b0;
      strip_row       <= 5'd0;
      weighted_pass   <= 1'b0;
      lane_weight     <= 9'd0;
      lane_bias       <= 18'd0;
      lane_denom      <= 3'd0;
    end else if (strip_start) begin
      running         <= 1'b1;
      job_tag         <= strip_cfg.tag;
      quadrant        <= strip_cfg.quadrant;
      reference_index <= strip_cfg.reference;
      strip_index     <= strip_cfg.strip;
      right_half      <= strip_cfg.strip >= 6'd17;
      strip_row       <= 5'(strip_cfg.strip >= 6'd17 ? strip_cfg.strip - 6'd17 : strip_cfg.strip);
      weighted_pass   <= strip_cfg.pass;
      lane_weight     <= strip_cfg.luma_weight;
      lane_bias       <= offset_shifted | rounding;
      lane_denom      <= strip_cfg.luma_denom;
    end else if (all_written) begin
      running         <= 1'b0;
    end
  end

  // Released counts. The copies are cleared with the strip start, so that
  // the last strip's counts never open a slot of the new strip.
  logic [6:0] luma_released;
  logic [5:0] chroma_released;
  logic [6:0] current_released;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      luma_released    <= 7'd0;
      chroma_released  <= 6'd0;
      current_released <= 7'd0;
    end else begin
      luma_released    <= luma_groups_released;
      chroma_released  <= chroma_groups_released;
      current_released <= current_columns_released;
    end
  end

  // ------------------------------------------------------------------------
  // Flush after reset
  // ------------------------------------------------------------------------
  logic flush_send;
  logic flushing;
  logic flush_return;
  logic push_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_send <= 1'b1;
      flushing   <= 1'b1;
      ready      <= 1'b0;
    end else begin
      if (push_flush) begin
        flush_send <= 1'b0;
      end
      if (flush_return) begin
        flushing <= 1'b0;
        ready    <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Request positions
  // ------------------------------------------------------------------------
  logic [3:0]        vector_sent;
  luma_position_t    luma_sent;
  chroma_position_t  chroma_sent;
  current_position_t current_sent;
  logic              push_vector;
  logic              push_luma;
  logic              push_chroma;
  logic              push_current;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      vector_sent  <= 4'd0;
      luma_sent    <= '0;
      chroma_sent  <= '0;
      current_sent <= '0;
    end else begin
      if (push_vector) begin
        vector_sent <= vector_sent + 4'd1;
      end
      if (push_luma) begin
        luma_sent <= luma_sent + 14'd1;
      end
      if (push_chroma) begin
        chroma_sent <= chroma_sent + 14'd1;
      end
      if (push_current) begin
        current_sent <= current_next(current_sent, weighted_pass);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Arbitration
  // ------------------------------------------------------------------------
  logic       skid_valid;
  logic [4:0] credits;
  logic       pop;
  logic [4:0] credits_open;
  logic       vectors_pending;
  logic       luma_open;
  logic       chroma_open;
  logic       current_open;
  logic [6:0] luma_key;
  logic [6:0] chroma_key;
  logic [6:0] current_key;
  logic       picture_turn;
  logic       push;
  logic [1:0] push_stream;
  logic [1:0] push_cost;
  logic [1:0] push_replicate;

  // A beat popped in this cycle frees its entry for a request in this cycle
  assign credits_open = credits + 5'(pop);

  assign vectors_pending = weighted_pass && vector_sent != VECTOR_BEATS;

  assign luma_open = !luma_sent.group[6]
                  && 8'(luma_sent.group) < 8'(luma_released) + 8'd8;

  assign chroma_open = !weighted_pass
                    && !chroma_sent.group[5]
                    && 7'(chroma_sent.group) < 7'(chroma_released) + 7'd4;

  assign current_open = current_sent.column != 7'd60
                     && 8'(current_sent.column) < 8'(current_released) + 8'd2;

  // Each key is the first block column that needs the item, plus four.
  // Luma group g is needed by column g - 4, current column k by column k and
  // chroma group h by the moments of column 2h - 4, and anything needed
  // earlier counts as column 0. Ties go to luma, then current.
  assign luma_key    = (luma_sent.group < 7'd4) ? 7'd4 : luma_sent.group;
  assign current_key = current_sent.column + 7'd4;
  assign chroma_key  = (chroma_sent.group < 6'd2) ? 7'd4 : {chroma_sent.group, 1'b0};

  assign push_flush   = flush_send && !skid_valid;
  assign picture_turn = !flush_send && !skid_valid && running && !vectors_pending
                     && credits_open != 5'd0;
  assign push_vector  = !flush_send && !skid_valid && running && vectors_pending
                     && credits_open >= 5'd2;

  assign push_luma = picture_turn && luma_open
                  && (!current_open || luma_key <= current_key)
                  && (!chroma_open || luma_key <= chroma_key);

  assign push_current = picture_turn && current_open && !push_luma
                     && (!chroma_open || current_key <= chroma_key);

  assign push_chroma = picture_turn && chroma_open && !push_luma && !push_current;

  assign push = push_flush || push_vector || push_luma || push_chroma || push_current;

  always_comb begin
    push_stream = STREAM_LUMA;
    if (push_vector) begin
      push_stream = STREAM_VECTOR;
    end else if (push_chroma) begin
      push_stream = STREAM_CHROMA;
    end else if (push_current) begin
      push_stream = STREAM_CURRENT;
    end
  end

  // Edge replication, right then left
  always_comb begin
    push_replicate = 2'b00;
    if (push_luma) begin
      push_replicate = {right_half && luma_sent.group[5:1] == 5'd31,
                        !right_half && luma_sent.group[5:1] == 5'd0};
    end else if (push_chroma) begin
      push_replicate = {right_half && chroma_sent.group[4:0] == 5'd31,
                        !right_half && chroma_sent.group[4:0] == 5'd0};
    end
  end

  // Vector beats take two entries, and the flush takes none
  always_comb begin
    push_cost = 2'd0;
    if (push_vector) begin
      push_cost = 2'd2;
    end else if (push_luma || push_chroma || push_current) begin
      push_cost = 2'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Request fields
  // ------------------------------------------------------------------------
  request_t   flush_request;
  request_t   vector_request;
  request_t   luma_request;
  request_t   chroma_request;
  request_t   current_request;
  request_t   push_request;
  logic [7:0] window_offset_luma;
  logic [7:0] window_offset_chroma;
  logic [7:0] current_offset;

  assign flush_request = '0;

  always_comb begin
    vector_request           = '0;
    vector_request.tag       = job_tag;
    vector_request.kind      = KIND_VECTORS;
    vector_request.ref_index = reference_index;
    vector_request.quadrant  = quadrant;
    vector_request.row       = 11'(strip_index);
    vector_request.group     = 7'(vector_sent);
  end

  // Window rows run from 32 above the strip to 32 below it
  assign window_offset_luma   = {1'b0, luma_sent.row} - 8'd32;
  assign window_offset_chroma = {1'b0, chroma_sent.row} - 8'd32;

  always_comb begin
    luma_request           = '0;
    luma_request.tag       = job_tag;
    luma_request.kind      = KIND_REFERENCE;
    luma_request.ref_index = reference_index;
    luma_request.quadrant  = quadrant;
    luma_request.comp      = COMP_Y;
    luma_request.row       = picture_row(strip_row, window_offset_luma);
    luma_request.group     = clamp_group((right_half ? 8'sd58 : -8'sd2) + $signed({2'b00, luma_sent.group[5:0]}),
                                         7'(LUMA_GROUPS_ROW - 1));
  end

  always_comb begin
    chroma_request           = '0;
    chroma_request.tag       = job_tag;
    chroma_request.kind      = KIND_REFERENCE;
    chroma_request.ref_index = reference_index;
    chroma_request.quadrant  = quadrant;
    chroma_request.comp      = chroma_sent.cr ? COMP_CR : COMP_CB;
    chroma_request.row       = picture_row(strip_row, window_offset_chroma);
    chroma_request.group     = clamp_group((right_half ? 8'sd29 : -8'sd1) + $signed({3'b000, chroma_sent.group[4:0]}),
                                           7'(CHROMA_GROUPS_ROW - 1));
  end

  // Chroma row of the current column is {p, parity} of the row counter
  always_comb begin
    current_offset = {2'b00, current_sent.row[5:0]};
    if (current_sent.chroma) begin
      current_offset = {2'b00, current_sent.row[6:2], current_sent.row[0]};
    end
  end

  always_comb begin
    current_request          = '0;
    current_request.tag      = job_tag;
    current_request.kind     = KIND_CURRENT;
    current_request.quadrant = quadrant;
    current_request.row      = picture_row(strip_row, current_offset);
    if (current_sent.chroma) begin
      current_request.comp  = current_sent.row[1] ? COMP_CR : COMP_CB;
      current_request.group = (right_half ? 7'd30 : 7'd0) + 7'(current_sent.column[5:1]);
    end else begin
      current_request.comp  = COMP_Y;
      current_request.group = (right_half ? 7'd60 : 7'd0) + current_sent.column;
    end
  end

  always_comb begin
    push_request = luma_request;
    if (push_flush) begin
      push_request = flush_request;
    end else if (push_vector) begin
      push_request = vector_request;
    end else if (push_chroma) begin
      push_request = chroma_request;
    end else if (push_current) begin
      push_request = current_request;
    end
  end

  // ------------------------------------------------------------------------
  // Request output stage
  // ------------------------------------------------------------------------
  request_t request;
  request_t skid;
  logic     stage_load;

  // The cache's ready moves the stage directly, so a request leaves every cycle
  assign stage_load = !rc_req_valid || rc_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rc_req_valid <= 1'b0;
      skid_valid   <= 1'b0;
      request      <= '0;
      skid         <= '0;
    end else begin
      if (stage_load) begin
        rc_req_valid <= skid_valid || push;
        skid_valid   <= 1'b0;
        request      <= skid_valid ? skid : push_request;
      end else if (push) begin
        skid_valid   <= 1'b1;
      end
      if (push) begin
        skid <= push_request;
      end
    end
    if (rst_port) begin
      rc_req_valid <= 1'b0;
    end
  end

  assign rc_req_tag      = request.tag;
  assign rc_req_kind     = request.kind;
  assign rc_req_ref      = request.ref_index;
  assign rc_req_quadrant = request.quadrant;
  assign rc_req_comp     = request.comp;
  assign rc_req_row      = request.row;
  assign rc_req_group    = request.group;

  // ------------------------------------------------------------------------
  // Return port
  // ------------------------------------------------------------------------
  logic              response_valid;
  logic [1:0]        response_tag;
  logic [15:0][14:0] response_data;
  logic              response_open;
  logic              beat_arrived;
  logic              beat_kept;

  // Boundary registers, with no logic ahead of them
  always_ff @(posedge clk) begin
    response_valid <= rc_rsp_valid;
    response_tag   <= rc_rsp_tag;
    for (int i = 0; i < 16; i++) begin
      response_data[i] <= rc_rsp_data[16*i +: 15];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      rc_rsp_ready <= 1'b0;
    end else begin
      rc_rsp_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_open <= 1'b0;
    end else begin
      response_open <= rc_rsp_ready;
    end
  end

  assign beat_arrived = response_valid && response_open;
  assign flush_return = beat_arrived && flushing && response_tag == 2'd0;
  assign beat_kept    = beat_arrived && !flushing && running && response_tag == job_tag;

  // ------------------------------------------------------------------------
  // Return buffer
  // ------------------------------------------------------------------------
  logic [15:0][127:0] entry_data;
  logic [15:0][1:0]   entry_stream;
  logic [15:0][1:0]   entry_replicate;
  logic [3:0]         request_pointer;
  logic [3:0]         write_pointer;
  logic [3:0]         read_pointer;
  logic [4:0]         filled;
  logic               arriving_vector;
  logic [1:0]         written_count;
  logic [127:0]       picture_word;
  logic [111:0]       vector_low;
  logic [111:0]       vector_high;
  logic [127:0]       low_word;
  logic [127:0]       high_word;
  logic [127:0]       even_word;
  logic [127:0]       odd_word;
  logic               pop_vector;
  logic               pop_picture;

  assign arriving_vector = entry_stream[write_pointer] == STREAM_VECTOR;

  always_comb begin
    written_count = 2'd0;
    if (beat_kept) begin
      written_count = arriving_vector ? 2'd2 : 2'd1;
    end
  end

  // An out-of-picture group repeats its edge sample, and a vector beat is
  // packed to 14 bits a vector and split over two entries
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      picture_word[8*i +: 8] = response_data[i][9:2];
      if (entry_replicate[write_pointer][0]) begin
        picture_word[8*i +: 8] = response_data[0][9:2];
      end else if (entry_replicate[write_pointer][1]) begin
        picture_word[8*i +: 8] = response_data[15][9:2];
      end
    end
    for (int i = 0; i < 8; i++) begin
      vector_low[14*i +: 14]  = {response_data[i][14:8], response_data[i][6:0]};
      vector_high[14*i +: 14] = {response_data[i+8][14:8], response_data[i+8][6:0]};
    end
  end

  assign low_word  = arriving_vector ? {picture_word[127:112], vector_low} : picture_word;
  assign high_word = {picture_word[127:112], vector_high};
  assign even_word = write_pointer[0] ? high_word : low_word;
  assign odd_word  = write_pointer[0] ? low_word : high_word;

  // Each entry is written once a beat at most, so it has a clock gate of its
  // own; the gate opens in reset too, so that the entry clears
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic         write;
    logic         entry_clk;
    logic [127:0] data;

    assign write = (e == 11 ? 1'b1 : beat_kept) && (4'(e) == write_pointer || (arriving_vector && 4'(e) == write_pointer + 4'd1));

    wpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst | write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= rst ? '0 : e[0] ? odd_word : even_word;
    end

    assign entry_data[e] = data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_stream    <= '0;
      entry_replicate <= '0;
      request_pointer <= 4'd0;
      write_pointer   <= 4'd0;
      read_pointer    <= 4'd0;
      filled          <= 5'd0;
      credits         <= 5'd16;
    end else begin
      if (push_cost != 2'd0) begin
        entry_stream[request_pointer]    <= push_stream;
        entry_replicate[request_pointer] <= push_replicate;
      end
      if (push_vector) begin
        entry_stream[request_pointer + 4'd1]    <= STREAM_VECTOR;
        entry_replicate[request_pointer + 4'd1] <= 2'b00;
      end
      request_pointer <= request_pointer + 4'(push_cost);
      write_pointer   <= write_pointer + 4'(written_count);
      read_pointer    <= read_pointer + 4'(pop);
      filled          <= filled + 5'(written_count) - 5'(pop);
      credits         <= credits_open - 5'(push_cost);
    end
  end

  // ------------------------------------------------------------------------
  // Pop
  // ------------------------------------------------------------------------
  logic              vector_half;
  logic [1:0]        head_stream;
  logic              head_filled;
  logic [127:0]      read_word;
  luma_position_t    luma_pop;
  chroma_position_t  chroma_pop;
  current_position_t current_pop;
  beat_info_t        popped_info;

  assign head_stream = entry_stream[read_pointer];
  assign head_filled = filled != 5'd0;
  assign read_word   = entry_data[read_pointer];

  // Picture beats wait while a vector beat is offered, so that every vector
  // beat is taken before the strip's first window write
  assign pop_vector  = head_filled && head_stream == STREAM_VECTOR && (vector_half || !vbeat_valid);
  assign pop_picture = head_filled && head_stream != STREAM_VECTOR && !vbeat_valid;
  assign pop         = pop_vector || pop_picture;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      luma_pop    <= '0;
      chroma_pop  <= '0;
      current_pop <= '0;
    end else if (pop_picture) begin
      if (head_stream == STREAM_LUMA) begin
        luma_pop <= luma_pop + 14'd1;
      end
      if (head_stream == STREAM_CHROMA) begin
        chroma_pop <= chroma_pop + 14'd1;
      end
      if (head_stream == STREAM_CURRENT) begin
        current_pop <= current_next(current_pop, weighted_pass);
      end
    end
  end

  // Destination of the popped beat
  always_comb begin
    popped_info        = '0;
    popped_info.valid  = pop_picture;
    popped_info.stream = head_stream;
    case (head_stream)
      STREAM_LUMA: begin
        popped_info.slot    = luma_pop.row[1:0];
        popped_info.address = {luma_pop.row[6:2], luma_pop.group[2:0]};
        popped_info.last    = luma_pop.row == 7'd127;
      end
      STREAM_CHROMA: begin
        popped_info.address = {chroma_pop.row, chroma_pop.group[1]};
        popped_info.bank    = {chroma_pop.cr, chroma_pop.group[0]};
        popped_info.last    = chroma_pop.cr && chroma_pop.row == 7'd127;
      end
      default: begin
        popped_info.slot = current_pop.row[1:0];
        popped_info.bank = {current_pop.chroma, current_pop.column[0]};
        if (current_pop.chroma) begin
          popped_info.address = {2'b00, current_pop.row[6:5], 1'b1, current_pop.row[4:2]};
          popped_info.last    = current_pop.row == 7'd127;
        end else begin
          popped_info.address = {2'b00, current_pop.row[5:4], 1'b0, current_pop.row[3:2], 1'b0};
          popped_info.last    = weighted_pass && current_pop.row == 7'd63;
        end
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Vector beats
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      vector_half <= 1'b0;
      vbeat_valid <= 1'b0;
      vbeat_index <= 4'd0;
    end else begin
      if (pop_vector) begin
        vector_half <= !vector_half;
      end
      if (pop_vector && vector_half) begin
        vbeat_valid <= 1'b1;
      end else if (vbeat_ready) begin
        vbeat_valid <= 1'b0;
      end
      if (strip_start) begin
        vbeat_index <= 4'd0;
      end else if (vbeat_valid && vbeat_ready) begin
        vbeat_index <= vbeat_index + 4'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Weighting lanes
  // ------------------------------------------------------------------------
  logic         lane_enable;
  logic         lane_clk;
  logic [127:0] beat_word;
  logic [127:0] lane_result;
  logic         popped_scaled;
  logic [8:0]   beat_weight;
  logic [17:0]  beat_bias;
  logic         beat_scaled;
  logic [2:0]   product_denom;
  beat_info_t   beat_info;
  beat_info_t   product_info;
  logic         result_valid;
  logic [1:0]   result_stream;
  logic [1:0]   result_slot;
  logic [1:0]   result_bank;

  // The gate stays open in reset so that the gated registers are reset too
  assign lane_enable = rst || pop_picture || beat_info.valid || product_info.valid;

  wpe_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // Unweighted beats pass with unit weight, zero bias and zero shift
  assign popped_scaled = weighted_pass && head_stream == STREAM_LUMA;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      beat_word     <= '0;
      beat_weight   <= 9'd0;
      beat_bias     <= 18'd0;
      beat_scaled   <= 1'b0;
      product_denom <= 3'd0;
    end else begin
      beat_word     <= read_word;
      beat_weight   <= popped_scaled ? lane_weight : 9'd1;
      beat_bias     <= popped_scaled ? lane_bias : 18'd0;
      beat_scaled   <= popped_scaled;
      product_denom <= beat_scaled ? lane_denom : 3'd0;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_lane
    wpe_weight_lane u_lane (
      .clk    (lane_clk),
      .rst    (rst),
      .sample (beat_word[8*i +: 8]),
      .weight (beat_weight),
      .bias   (beat_bias),
      .denom  (product_denom),
      .result (lane_result[8*i +: 8])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_info     <= '0;
      product_info  <= '0;
      result_valid  <= 1'b0;
      result_stream <= 2'd0;
      result_slot   <= 2'd0;
      result_bank   <= 2'd0;
    end else begin
      beat_info     <= popped_info;
      product_info  <= beat_info;
      result_valid  <= product_info.valid;
      result_stream <= product_info.stream;
      result_slot   <= product_info.slot;
      result_bank   <= product_info.bank;
    end
  end

  // ------------------------------------------------------------------------
  // Luma window
  // ------------------------------------------------------------------------
  logic [2:0][127:0] luma_rows;
  logic              luma_last;

  // Vector beats are held in the first two gather rows, which stay idle
  // until the strip's last vector beat has been taken
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_rows <= '0;
    end else begin
      if (result_valid && result_stream == STREAM_LUMA && result_slot != 2'd3) begin
        luma_rows[result_slot] <= lane_result;
      end
      if (pop_vector) begin
        luma_rows[vector_half][111:0] <= read_word[111:0];
      end
    end
  end

  assign vbeat_data = {luma_rows[1][111:0], luma_rows[0][111:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      lwin_wreq <= 1'b0;
      lwin_we   <= 1'b0;
      lwin_addr <= 8'd0;
      luma_last <= 1'b0;
    end else begin
      lwin_wreq <= beat_info.valid && beat_info.stream == STREAM_LUMA && beat_info.slot == 2'd3;
      lwin_we   <= product_info.valid && product_info.stream == STREAM_LUMA && product_info.slot == 2'd3;
      lwin_addr <= product_info.address;
      luma_last <= product_info.last;
    end
  end

  // Row r of the quad lands in banks 2r and 2r+1
  assign lwin_wdata = {lane_result, luma_rows[2], luma_rows[1], luma_rows[0]};

  // ------------------------------------------------------------------------
  // Chroma window
  // ------------------------------------------------------------------------
  logic chroma_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      cwin_wreq   <= 1'b0;
      cwin_we     <= 1'b0;
      cwin_bank   <= 2'd0;
      cwin_addr   <= 8'd0;
      chroma_last <= 1'b0;
    end else begin
      cwin_wreq   <= beat_info.valid && beat_info.stream == STREAM_CHROMA;
      cwin_we     <= product_info.valid && product_info.stream == STREAM_CHROMA;
      cwin_bank   <= product_info.bank;
      cwin_addr   <= product_info.address;
      chroma_last <= product_info.last;
    end
  end

  assign cwin_wdata = lane_result;

  // ------------------------------------------------------------------------
  // Current-block buffers
  // ------------------------------------------------------------------------
  logic [2:0][127:0] current_rows;
  logic [63:0]       current_upper;
  logic [63:0]       result_half;
  logic              current_write;
  logic              word_b_pending;
  logic              word_b_last;
  logic              word_b;
  logic              upper_half;
  logic              current_last;

  // A chroma beat keeps the half that belongs to the column
  assign result_half = (result_bank == 2'b11) ? lane_result[127:64] : lane_result[63:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      current_rows  <= '0;
      current_upper <= 64'd0;
    end else if (result_valid && result_stream == STREAM_CURRENT) begin
      if (result_slot != 2'd3) begin
        current_rows[result_slot] <= {lane_result[127:64], result_half};
      end else if (!result_bank[1]) begin
        current_upper <= lane_result[127:64];
      end
    end
  end

  assign current_write = product_info.valid && product_info.stream == STREAM_CURRENT
                      && product_info.slot == 2'd3;

  // A luma quad gives two patch words, the right one a cycle after the left
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_we         <= 1'b0;
      cur_buffer     <= 1'b0;
      cur_addr       <= 6'd0;
      word_b         <= 1'b0;
      upper_half     <= 1'b0;
      current_last   <= 1'b0;
      word_b_pending <= 1'b0;
      word_b_last    <= 1'b0;
    end else begin
      word_b_pending <= current_write && !product_info.bank[1];
      if (current_write) begin
        cur_we       <= 1'b1;
        cur_buffer   <= product_info.bank[0];
        cur_addr     <= product_info.address[5:0];
        word_b       <= 1'b0;
        upper_half   <= product_info.bank == 2'b11;
        current_last <= product_info.last && product_info.bank[1];
        word_b_last  <= product_info.last && !product_info.bank[1];
      end else if (word_b_pending) begin
        cur_we       <= 1'b1;
        cur_addr[0]  <= 1'b1;
        word_b       <= 1'b1;
        current_last <= word_b_last;
      end else begin
        cur_we       <= 1'b0;
      end
    end
  end

  always_comb begin
    if (word_b) begin
      cur_wdata = {current_upper, current_rows[2][127:64], current_rows[1][127:64], current_rows[0][127:64]};
    end else begin
      cur_wdata = {upper_half ? lane_result[127:64] : lane_result[63:0],
                   current_rows[2][63:0], current_rows[1][63:0], current_rows[0][63:0]};
    end
  end

  // ------------------------------------------------------------------------
  // Written counts and strip end
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      luma_groups_written     <= 7'd0;
      chroma_groups_written   <= 6'd0;
      current_columns_written <= 7'd0;
    end else begin
      luma_groups_written     <= luma_groups_written + 7'(lwin_we && luma_last);
      chroma_groups_written   <= chroma_groups_written + 6'(cwin_we && chroma_last);
      current_columns_written <= current_columns_written + 7'(cur_we && current_last);
    end
  end

  assign all_written = running
                    && luma_groups_written == 7'(LUMA_GROUPS)
                    && current_columns_written == 7'(STRIP_COLUMNS)
                    && (weighted_pass || chroma_groups_written == 6'(CHROMA_GROUPS));

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_done <= 1'b0;
    end else begin
      strip_done <= all_written;
    end
  end

endmodule
