// ==========================================================================
// wpe_fill_tb.sv : fill unit return buffer held full
// ==========================================================================

`timescale 1ns / 1ps

module wpe_fill_tb;

  import wpe_pkg::*;

  // ========================================================================
  // Constants
  // ========================================================================

  localparam logic [1:0] JOB_TAG        = 2'd1;
  localparam int         RESPONSE_DELAY = 12;
  localparam int         VECTOR_BEATS   = 15;
  localparam int         TAKEN_AHEAD    = 4;
  localparam int         IDLE_CYCLES    = 8;
  localparam int         LUMA_QUADS     = 96;
  localparam int         REPORT_LIMIT   = 10;

  // A vector beat takes two entries, so eight of them fill the buffer
  localparam int         HELD_BEATS     = RETURN_DEPTH / 2;

  // ========================================================================
  // Clock and fill unit
  // ========================================================================

  logic clk = 1'b0;

  always #0.588 clk = ~clk;

  logic         rst      = 1'b1;
  logic         rst_port = 1'b1;

  logic         rc_req_valid;
  logic [1:0]   rc_req_tag;
  logic [1:0]   rc_req_kind;
  logic [3:0]   rc_req_ref;
  logic [1:0]   rc_req_quadrant;
  logic [1:0]   rc_req_comp;
  logic [10:0]  rc_req_row;
  logic [6:0]   rc_req_group;
  logic         rc_rsp_valid = 1'b0;
  logic         rc_rsp_ready;
  logic [1:0]   rc_rsp_tag   = 2'd0;
  logic [255:0] rc_rsp_data  = '0;

  logic         ready;
  logic         strip_start  = 1'b0;
  strip_cfg_t   strip_cfg;
  logic         strip_done;

  logic         lwin_wreq;
  logic         lwin_we;
  logic [7:0]   lwin_addr;
  logic [511:0] lwin_wdata;
  logic         cwin_wreq;
  logic         cwin_we;
  logic [1:0]   cwin_bank;
  logic [7:0]   cwin_addr;
  logic [127:0] cwin_wdata;
  logic         cur_we;
  logic         cur_buffer;
  logic [5:0]   cur_addr;
  logic [255:0] cur_wdata;

  logic         vbeat_valid;
  logic         vbeat_ready;
  logic [3:0]   vbeat_index;
  logic [223:0] vbeat_data;

  logic [6:0]   luma_groups_written;
  logic [5:0]   chroma_groups_written;
  logic [6:0]   current_columns_written;

  wpe_fill u_fill (
    .clk                      (clk),
    .rst                      (rst),
    .rst_port                 (rst_port),
    .scan_en                  (1'b0),
    .rc_req_valid             (rc_req_valid),
    .rc_req_ready             (1'b1),
    .rc_req_tag               (rc_req_tag),
    .rc_req_kind              (rc_req_kind),
    .rc_req_ref               (rc_req_ref),
    .rc_req_quadrant          (rc_req_quadrant),
    .rc_req_comp              (rc_req_comp),
    .rc_req_row               (rc_req_row),
    .rc_req_group             (rc_req_group),
    .rc_rsp_valid             (rc_rsp_valid),
    .rc_rsp_ready             (rc_rsp_ready),
    .rc_rsp_tag               (rc_rsp_tag),
    .rc_rsp_data              (rc_rsp_data),
    .ready                    (ready),
    .strip_start              (strip_start),
    .strip_cfg                (strip_cfg),
    .strip_done               (strip_done),
    .lwin_wreq                (lwin_wreq),
    .lwin_we                  (lwin_we),
    .lwin_addr                (lwin_addr),
    .lwin_wdata               (lwin_wdata),
    .cwin_wreq                (cwin_wreq),
    .cwin_we                  (cwin_we),
    .cwin_bank                (cwin_bank),
    .cwin_addr                (cwin_addr),
    .cwin_wdata               (cwin_wdata),
    .cur_we                   (cur_we),
    .cur_buffer               (cur_buffer),
    .cur_addr                 (cur_addr),
    .cur_wdata                (cur_wdata),
    .vbeat_valid              (vbeat_valid),
    .vbeat_ready              (vbeat_ready),
    .vbeat_index              (vbeat_index),
    .vbeat_data               (vbeat_data),
    .luma_groups_written      (luma_groups_written),
    .chroma_groups_written    (chroma_groups_written),
    .current_columns_written  (current_columns_written),
    .luma_groups_released     (7'd0),
    .chroma_groups_released   (6'd0),
    .current_columns_released (7'd0)
  );

  // Weighted pass of strip 0 at unit weight, so the window gets the samples
  // unchanged
  always_comb begin
    strip_cfg             = '0;
    strip_cfg.tag         = JOB_TAG;
    strip_cfg.pass        = 1'b1;
    strip_cfg.luma_weight = 9'd1;
  end

  // ========================================================================
  // Reference cache
  // ========================================================================

  typedef struct {
    logic [1:0] tag;
    logic [1:0] kind;
    logic [1:0] comp;
    int         due;
  } request_t;

  request_t     requests [$];
  logic [255:0] vector_beats [$];
  logic [255:0] luma_beats [$];
  int           cycle          = 0;
  int           vector_count   = 0;
  int           vector_sent    = 0;
  int           last_beat      = 0;
  int           errors         = 0;

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int word = 0; word < 8; word++)
      beat[32*word +: 32] = $urandom;
    return beat;
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("fill: %s at cycle %0d", message, cycle);
  endtask

  // Requests are taken in every cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && rc_req_valid) begin
      requests.push_back('{tag: rc_req_tag, kind: rc_req_kind, comp: rc_req_comp,
                           due: cycle + RESPONSE_DELAY});
      if (rc_req_tag == JOB_TAG && rc_req_kind == KIND_VECTORS) begin
        if (rc_req_group != 7'(vector_count))
          report($sformatf("vector request for beat %0d, expected %0d", rc_req_group,
                           vector_count));
        vector_count <= vector_count + 1;
      end
    end
  end

  // One beat a cycle in request order, with random data between beats
  always @(negedge clk) begin
    rc_rsp_valid = 1'b0;
    rc_rsp_data  = random_beat();
    if (requests.size() != 0 && requests[0].due <= cycle) begin
      request_t request;
      request      = requests.pop_front();
      rc_rsp_valid = 1'b1;
      rc_rsp_tag   = request.tag;
      last_beat    = cycle;
      if (rc_rsp_ready !== 1'b1)
        report("beat refused");
      if (request.tag == JOB_TAG && request.kind == KIND_VECTORS) begin
        vector_beats.push_back(rc_rsp_data);
        vector_sent++;
      end
      if (request.tag == JOB_TAG && request.kind == KIND_REFERENCE && request.comp == COMP_Y)
        luma_beats.push_back(rc_rsp_data);
    end
  end

  // ========================================================================
  // Vector store
  // ========================================================================

  // Each record is taken in its fourth cycle, as the vector store does,
  // until the stall holds the next one
  logic [1:0] record_word = 2'd0;
  bit         stalled     = 1'b0;
  int         records     = 0;

  assign vbeat_ready = vbeat_valid && record_word == 2'd3 && !stalled;

  always @(posedge clk) begin
    if (rst)
      record_word <= 2'd0;
    else if (vbeat_valid && !stalled)
      record_word <= record_word + 2'd1;
  end

  // Container i of a vector beat gives x in bits [6:0] and y in bits [14:8]
  function automatic logic [223:0] vector_record(logic [255:0] beat);
    logic [223:0] record;
    for (int block = 0; block < 16; block++)
      record[14*block +: 14] = {beat[16*block + 8 +: 7], beat[16*block +: 7]};
    return record;
  endfunction

  always @(posedge clk) begin
    if (!rst && vbeat_valid && vbeat_ready) begin
      if (records >= vector_beats.size()) begin
        report("vector record with no beat");
      end else begin
        if (vbeat_index !== 4'(records))
          report($sformatf("vector record index %0d, expected %0d", vbeat_index, records));
        if (vbeat_data !== vector_record(vector_beats[records]))
          report($sformatf("vector record %0d is %h, expected %h", records, vbeat_data,
                           vector_record(vector_beats[records])));
      end
      records <= records + 1;
    end
  end

  // ========================================================================
  // Luma window
  // ========================================================================

  // Luma group g holds strip columns 16(g-2) onwards, so groups 0 and 1 of
  // a left-half strip repeat sample 0 of their beat
  function automatic logic [127:0] luma_row(logic [255:0] beat, int beat_number);
    logic [127:0] row;
    for (int sample = 0; sample < 16; sample++) begin
      if (beat_number / 128 < 2)
        row[8*sample +: 8] = beat[9:2];
      else
        row[8*sample +: 8] = beat[16*sample + 2 +: 8];
    end
    return row;
  endfunction

  int luma_quads = 0;

  always @(posedge clk) begin
    if (!rst && lwin_we) begin
      if (records != VECTOR_BEATS)
        report("luma window written before the last vector record");
      if (luma_beats.size() < 4 * (luma_quads + 1)) begin
        report("luma window write with no beat");
      end else begin
        for (int row = 0; row < 4; row++) begin
          int beat_number;
          beat_number = 4 * luma_quads + row;
          if (lwin_wdata[128*row +: 128] !== luma_row(luma_beats[beat_number], beat_number))
            report($sformatf("luma beat %0d is %h, expected %h", beat_number,
                             lwin_wdata[128*row +: 128],
                             luma_row(luma_beats[beat_number], beat_number)));
        end
      end
      luma_quads <= luma_quads + 1;
    end
  end

  // ========================================================================
  // Sequence
  // ========================================================================

  initial begin
    int held;

    // Reset, the port registers leaving it a cycle ahead of the rest
    repeat (4) @(negedge clk);
    rst_port = 1'b0;
    @(negedge clk);
    rst = 1'b0;

    wait (ready === 1'b1);
    @(negedge clk);
    strip_start = 1'b1;
    @(negedge clk);
    strip_start = 1'b0;

    // Stall on the record after the first few, then let the buffer fill and
    // wait out several cycles with neither request nor beat
    wait (records == TAKEN_AHEAD);
    stalled = 1'b1;
    while (requests.size() != 0 || cycle - last_beat <= IDLE_CYCLES)
      @(negedge clk);

    // The stalled record's beat has left the buffer
    held = vector_sent - TAKEN_AHEAD - 1;
    $display("fill: %0d vector beats held while stalled, %0d requests", held, vector_count);
    if (held != HELD_BEATS)
      report($sformatf("%0d vector beats held, expected %0d", held, HELD_BEATS));
    if (records != TAKEN_AHEAD)
      report("vector record taken in the stall");

    stalled = 1'b0;
    wait (records == VECTOR_BEATS && luma_quads == LUMA_QUADS);
    repeat (4) @(negedge clk);

    $display("fill: %0d vector records and %0d luma window writes checked", records,
             luma_quads);
    if (errors != 0)
      $display("fill: fail, %0d wrong words", errors);
    else
      $display("fill: pass");
    $finish;
  end

  initial begin
    #20000;
    $error("fill: watchdog");
    $display("fill: fail, watchdog at cycle %0d, %0d vector records, %0d luma window writes",
             cycle, records, luma_quads);
    $finish;
  end

endmodule
