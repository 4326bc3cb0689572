// ==========================================================================
// ogee_wpe_tb.sv : Ogee-WPE block testbench
// ==========================================================================

`timescale 1ns / 1ps

module ogee_wpe_tb;

  import wpe_tb_picture::*;

  // ========================================================================
  // Constants
  // ========================================================================

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_JOB          = 12'h00C;
  localparam logic [11:0] REG_SEARCH       = 12'h010;
  localparam logic [11:0] REG_FIT          = 12'h014;
  localparam logic [11:0] REG_STRIP_CYCLES = 12'h018;
  localparam logic [11:0] REG_JOB_CYCLES   = 12'h01C;
  localparam logic [11:0] REG_STRIPS_DONE  = 12'h020;

  localparam logic [31:0] ID_VALUE         = 32'h5750_4502;
  localparam logic [31:0] SEARCH_DEFAULT   = 32'h0008_0200;
  localparam logic [31:0] FIT_DEFAULT      = 32'h0066_0040;
  localparam logic [31:0] JOB_MASK         = 32'h003F_3FFF;
  localparam logic [31:0] SEARCH_MASK      = 32'h000F_FFFF;
  localparam logic [31:0] FIT_MASK         = 32'h0077_FFFF;

  localparam logic [31:0] STATUS_BUSY       = 32'h01;
  localparam logic [31:0] STATUS_DONE       = 32'h02;
  localparam logic [31:0] STATUS_ABORTED    = 32'h04;
  localparam logic [31:0] STATUS_REJECTED   = 32'h08;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h10;
  localparam logic [31:0] STATUS_STICKY     = 32'h0E;

  localparam logic [31:0] CTRL_START        = 32'h1;
  localparam logic [31:0] CTRL_IRQ_EN       = 32'h2;
  localparam logic [31:0] CTRL_DONE_MASK    = 32'h4;

  localparam logic [2:0]  SIZE_WORD        = 3'd2;
  localparam logic [1:0]  TRANS_IDLE       = 2'd0;
  localparam logic [1:0]  TRANS_NONSEQ     = 2'd2;
  localparam logic [1:0]  TRANS_SEQ        = 2'd3;

  localparam int          RESPONSE_DELAY   = 12;
  localparam int          RETURN_BUFFER    = 16;
  localparam int          EXP_WORDS        = 1 << 18;
  localparam int          SATURATE         = 1 << 20;

  localparam int          UNWEIGHTED_STRIP_REQUESTS = 8192 + 8192 + 11520;
  localparam int          WEIGHTED_STRIP_REQUESTS   = 8192 + 3840 + 15;

  // ========================================================================
  // Clocks
  // ========================================================================

  real core_period_ns = 1.176;

  logic clk_core = 1'b0;
  logic clk_ahb  = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.176;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The AHB clock starts at an odd offset so that its edges never meet the
  // core clock's edges.
  initial begin
    #0.3;
    forever #1.25 clk_ahb = ~clk_ahb;
  end

  // ========================================================================
  // Device under test
  // ========================================================================

  logic         rst_core_n = 1'b0;
  logic         rst_ahb_n  = 1'b0;

  logic         rc_req_valid;
  logic         rc_req_ready = 1'b0;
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

  logic         res_valid;
  logic         res_ready    = 1'b0;
  logic [63:0]  res_data;

  logic         ahb_hsel     = 1'b0;
  logic [11:0]  ahb_haddr    = '0;
  logic [1:0]   ahb_htrans   = TRANS_IDLE;
  logic         ahb_hwrite   = 1'b0;
  logic [2:0]   ahb_hsize    = SIZE_WORD;
  logic [31:0]  ahb_hwdata   = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;

  logic         scan_en      = 1'b0;
  logic         test_mode    = 1'b0;
  logic [7:0]   scan_in      = '0;
  logic [7:0]   scan_out;

  // Another slave on the bus can stretch its data phase
  logic         foreign_phase = 1'b0;
  logic         foreign_ready = 1'b1;

  assign ahb_hready = foreign_phase ? foreign_ready : ahb_hreadyout;

  ogee_wpe dut (.*);

  // ========================================================================
  // Failure and small functions
  // ========================================================================

  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      $finish;
    end
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int saturate(int value);
    return (value >= SATURATE) ? SATURATE : value + 1;
  endfunction

  // ========================================================================
  // Scenario state shared with the port models
  // ========================================================================

  // Picture and register shadows
  picture_t    picture       = PICTURE_WORKLOAD;
  logic [31:0] search_shadow = SEARCH_DEFAULT;
  logic [31:0] fit_shadow    = FIT_DEFAULT;
  bit          irq_enable    = 1'b0;

  // Expected stream
  logic [63:0] exp_words [EXP_WORDS];
  int          exp_position  = 0;

  // Running job, as the result sink and request checks see it
  bit          job_open      = 1'b0;
  bit          job_abort_armed = 1'b0;
  int          job_index     = 0;
  int          job_quadrant  = 0;
  int          job_reference = 0;
  int          job_pass      = 0;
  int          job_count     = 0;
  int          job_base      = 0;
  int          job_total     = 0;
  int          job_received  = 0;
  int          job_tag       = -1;
  bit          job_record_seen = 1'b0;
  logic [31:0] job_record_cycles = '0;
  longint      job_record_at = 0;
  int          job_requests  = 0;
  longint      job_stall_cycles = 0;

  int          expected_requests [int];
  int          expected_request_total = 0;

  // First vectors of the unweighted pass, as the encoder keeps them
  logic [13:0] vector_plane [int];
  int          vector_misses = 0;

  // Port model controls
  int          req_ready_percent = 100;
  int          req_ready_burst   = 1;
  int          res_ready_percent = 100;
  int          res_ready_burst   = 1;
  bit          res_hold          = 1'b0;
  int          stale_delay       = 0;
  bit          junk_bits         = 1'b0;
  bit          ahb_noise         = 1'b0;

  // Throughput marks
  longint      vector_end_cycle [1:2][34];
  longint      last_first_vector_cycle = -1;
  longint      fit_cycles        = -1;
  longint      strip_figure      = -1;

  // Cycle counts of the last job that ended normally. The exact counts of
  // the scenarios hold for the design's own parameters, so a build with other
  // parameters runs with +exact_cycles=0 and only prints them.
  bit          exact_cycles      = 1'b1;
  bit          job_counts_known  = 1'b0;
  logic [31:0] job_counted_cycles = '0;
  logic [31:0] job_counted_strip  = '0;

  // Port activity statistics
  int          first_cycle_beats = 0;
  int          request_run       = 0;
  int          request_run_max   = 0;
  int          record_pairs      = 0;
  bit          record_last_cycle = 1'b0;

  // ========================================================================
  // Core domain: reset window
  // ========================================================================

  longint core_cycle        = 0;
  int     core_low_edges    = 0;
  int     core_high_edges   = 0;
  bit     core_long_reset   = 1'b0;
  bit     core_checks       = 1'b0;

  // The internal reset asserts and releases at the third edge after the pin
  // falls or rises, and the handshake registers clear on the asserting edge.
  // A transfer is forbidden from the fourth edge after the fall up to the
  // third edge after the rise.
  function automatic bit core_in_reset();
    if (!rst_core_n)
      return core_low_edges >= 3;
    return core_long_reset && core_high_edges <= 2;
  endfunction

  // ========================================================================
  // Reference cache model
  // ========================================================================

  typedef struct {
    longint       due;
    logic [1:0]   tag;
    logic [255:0] data;
    bit           stale;
  } beat_t;

  beat_t  beats [$];
  int     flush_state       = 0;
  longint beats_hold_until  = 0;
  int     req_burst_left    = 0;
  bit     req_ready_level   = 1'b1;
  int     res_burst_left    = 0;
  bit     res_ready_level   = 1'b1;

  function automatic int request_key(int kind, int comp, int row, int group);
    return (((kind * 4 + comp) * 2048 + row) * 128) + group;
  endfunction

  function automatic int plane_key(int quadrant, int reference, int strip, int block);
    return ((quadrant * 16 + reference) * 34 + strip) * 240 + block;
  endfunction

  function automatic void add_request(int kind, int comp, int row, int group);
    int key;
    key = request_key(kind, comp, clamp(row, 0, 1079), group);
    if (expected_requests.exists(key))
      expected_requests[key] = expected_requests[key] + 1;
    else
      expected_requests[key] = 1;
    expected_request_total++;
  endfunction

  // Fetch plan sizes are variables, so that the loops below stay loops
  int window_rows   = 128;
  int luma_groups   = 64;
  int chroma_groups = 32;
  int strip_rows    = 64;
  int block_columns = 60;
  int vector_beats  = 15;

  // Every beat a strip pass fetches, with the edge clamps of the fill
  function automatic void add_strip_requests(int strip, bit weighted);
    int half;
    int top;
    int row;
    half = strip / 17;
    top  = 64 * (strip % 17);

    // reference window
    for (int v = 0; v < window_rows; v++) begin
      row = top - 32 + v;
      for (int g = 0; g < luma_groups; g++)
        add_request(0, 0, row, clamp(60 * half + g - 2, 0, 119));
      if (!weighted) begin
        for (int h = 0; h < chroma_groups; h++) begin
          add_request(0, 1, row, clamp(30 * half + h - 1, 0, 59));
          add_request(0, 2, row, clamp(30 * half + h - 1, 0, 59));
        end
      end
    end

    // current blocks
    for (int y = 0; y < strip_rows; y++) begin
      row = top + y;
      for (int c = 0; c < block_columns; c++) begin
        add_request(1, 0, row, 60 * half + c);
        if (!weighted) begin
          add_request(1, 1, row, 30 * half + c / 2);
          add_request(1, 2, row, 30 * half + c / 2);
        end
      end
    end

    // first vectors
    if (weighted) begin
      for (int b = 0; b < vector_beats; b++)
        add_request(2, 0, strip, b);
    end
  endfunction

  function automatic logic [5:0] junk();
    return junk_bits ? 6'($urandom) : 6'h0;
  endfunction

  function automatic logic [255:0] make_beat(int kind, int quadrant, int reference, int comp,
                                             int row, int group);
    logic [255:0] data;
    logic [13:0]  vector;
    logic [5:0]   spare;
    int           key;
    data = '0;
    for (int i = 0; i < 16; i++) begin
      spare = junk();
      if (kind == 2) begin
        key = plane_key(quadrant, reference, row, 16 * group + i);
        if (vector_plane.exists(key)) begin
          vector = vector_plane[key];
        end else begin
          vector = 14'($urandom);
          vector_misses++;
        end
        data[16 * i +: 16] = {spare[1], vector[13:7], spare[0], vector[6:0]};
      end else begin
        data[16 * i +: 16] = {spare, 10'(sample(picture, kind, quadrant, reference, comp,
                                                16 * group + i, row))};
      end
    end
    return data;
  endfunction

  function automatic void check_request();
    int kind;
    int comp;
    int row;
    int group;
    int key;
    string where;
    kind  = int'(rc_req_kind);
    comp  = int'(rc_req_comp);
    row   = int'(rc_req_row);
    group = int'(rc_req_group);
    where = $sformatf("tag %0d kind %0d ref %0d quadrant %0d comp %0d row %0d group %0d",
                      rc_req_tag, kind, rc_req_ref, rc_req_quadrant, comp, row, group);

    // flush
    if (rc_req_tag == 2'd0) begin
      if (flush_state != 1)
        fail({"flush request outside the flush: ", where});
      if (kind != 0 || rc_req_ref != 0 || comp != 0 || row != 0 || group != 0)
        fail({"flush request not at reference 0, luma, row 0, group 0: ", where});
      flush_state = 2;
      return;
    end

    // job requests
    if (flush_state != 0)
      fail({"job request before the flush beat returned: ", where});
    if (!job_open)
      fail({"request with no job running: ", where});
    if (job_tag < 0)
      job_tag = int'(rc_req_tag);
    else if (int'(rc_req_tag) != job_tag)
      fail($sformatf("tag changed within a job (was %0d): %s", job_tag, where));
    if (int'(rc_req_quadrant) != job_quadrant)
      fail({"request for another quadrant: ", where});

    // legal addresses
    case (kind)
      0, 1: begin
        if (comp > 2 || row > 1079 || group > ((comp == 0) ? 119 : 59))
          fail({"illegal picture address: ", where});
        if (kind == 1 && rc_req_ref != 0)
          fail({"current-picture request with a reference index: ", where});
        if (kind == 0 && int'(rc_req_ref) != job_reference)
          fail({"request for another reference: ", where});
      end
      2: begin
        if (comp != 0 || row > 33 || group > 14)
          fail({"illegal vector address: ", where});
        if (int'(rc_req_ref) != job_reference)
          fail({"vector request for another reference: ", where});
        if (job_pass != 1)
          fail({"vector request in the unweighted pass: ", where});
      end
      default: fail({"illegal request kind: ", where});
    endcase

    // fetch plan of the job's strips
    key = request_key(kind, comp, row, group);
    if (!expected_requests.exists(key) || expected_requests[key] == 0)
      fail({"request outside the job's fetch plan or repeated: ", where});
    expected_requests[key] = expected_requests[key] - 1;
    expected_request_total--;
    job_requests++;
  endfunction

  function automatic int outstanding_beats();
    int count;
    count = 0;
    foreach (beats[i])
      if (!beats[i].stale)
        count++;
    return count;
  endfunction

  function automatic void accept_request();
    beat_t beat;
    int    outstanding;
    check_request();
    beat.due   = core_cycle + RESPONSE_DELAY;
    beat.tag   = rc_req_tag;
    beat.stale = 1'b0;
    beat.data  = make_beat(int'(rc_req_kind), int'(rc_req_quadrant), int'(rc_req_ref),
                           int'(rc_req_comp), int'(rc_req_row), int'(rc_req_group));
    beats.push_back(beat);
    outstanding = outstanding_beats();
    if (outstanding > RETURN_BUFFER)
      fail($sformatf("%0d requests outstanding", outstanding));
  endfunction

  function automatic bit next_ready(int percent, int burst, ref int left, ref bit level);
    if (percent >= 100)
      return 1'b1;
    if (left <= 0) begin
      level = ($urandom_range(99) < percent);
      left  = (burst < 1) ? 1 : burst;
    end
    left--;
    return level;
  endfunction

  // ========================================================================
  // Result sink
  // ========================================================================

  function automatic void accept_record(logic [63:0] record);
    logic [63:0] expected;
    logic [63:0] mask;
    int          kind;
    int          strip;
    int          block;
    kind = int'(record[63:60]);
    if (!job_open)
      fail($sformatf("record %h with no job running", record));
    if (job_received >= job_total)
      fail($sformatf("record %h beyond the %0d expected for job %0d", record, job_total,
                     job_index));

    expected = exp_words[job_base + job_received];
    mask = (expected[63:60] == 4'd4) ? {32'hFFFF_FFFF, 32'h0} : '1;
    if ((record & mask) != (expected & mask))
      fail($sformatf("job %0d record %0d is %h, expected %h", job_index, job_received,
                     record, expected));
    job_received++;

    strip = int'(record[59:54]);
    block = int'(record[53:46]);
    case (kind)
      1: begin
        vector_plane[plane_key(job_quadrant, job_reference, strip, block)] =
          {record[38:32], record[45:39]};
        last_first_vector_cycle = core_cycle;
        if (block == 239)
          vector_end_cycle[1][strip] = core_cycle;
      end
      2: begin
        if (block == 239)
          vector_end_cycle[2][strip] = core_cycle;
      end
      3: begin
        if (record[59:58] == 2'd2)
          fit_cycles = core_cycle - last_first_vector_cycle;
      end
      4: begin
        job_record_seen   = 1'b1;
        job_record_cycles = record[31:0];
        job_record_at     = core_cycle;
        if (job_tag >= 0 && int'(record[59:58]) != job_tag)
          fail($sformatf("job record tag %0d, requests used tag %0d", record[59:58], job_tag));
      end
      default: ;
    endcase
  endfunction

  // ========================================================================
  // Core domain: cache, sink and port checks
  // ========================================================================

  bit           request_held = 1'b0;
  logic [29:0]  request_held_fields = '0;
  bit           record_held  = 1'b0;
  logic [63:0]  record_held_data = '0;

  always @(posedge clk_core) begin : core_ports
    bit           in_reset;
    bit           stable;
    beat_t        head;
    bit           present;
    logic [29:0]  request_fields;

    in_reset = core_in_reset();
    stable   = core_checks && rst_core_n && !in_reset;
    request_fields = {rc_req_tag, rc_req_kind, rc_req_ref, rc_req_quadrant, rc_req_comp,
                      rc_req_row, rc_req_group};

    // handshake outputs
    if (core_checks && $isunknown({rc_req_valid, rc_rsp_ready, res_valid}))
      fail("core handshake output unknown after reset");
    if (core_checks && rst_core_n && core_long_reset && core_high_edges == 3 && rc_req_valid)
      fail("request offered in the first cycle after the core reset");

    // request side
    if (stable && request_held &&
        !(rc_req_valid && request_fields == request_held_fields))
      fail("request withdrawn or changed before it was accepted");
    if (core_checks && rc_req_valid && rc_req_ready) begin
      if (in_reset)
        fail("request transferred in core reset");
      accept_request();
      request_run++;
      if (request_run > request_run_max)
        request_run_max = request_run;
    end else begin
      request_run = 0;
    end
    request_held        = stable && rc_req_valid && !rc_req_ready;
    request_held_fields = request_fields;

    // beat side
    if (core_checks && rc_rsp_valid) begin
      if (rc_rsp_ready) begin
        if (in_reset)
          fail("beat transferred in core reset");
        head = beats.pop_front();
        if (!head.stale && head.tag == 2'd0 && flush_state == 2)
          flush_state = 0;
        if (rst_core_n && core_long_reset && core_high_edges == 3)
          first_cycle_beats++;
      end else if (!(in_reset || (!rst_core_n && core_low_edges >= 2))) begin
        fail("beat refused outside core reset");
      end
    end

    // result side
    if (stable && record_held && !(res_valid && res_data == record_held_data))
      fail("record withdrawn or changed before it was accepted");
    if (core_checks && res_valid && res_ready) begin
      if (in_reset)
        fail("record transferred in core reset");
      accept_record(res_data);
      if (record_last_cycle)
        record_pairs++;
      record_last_cycle = 1'b1;
    end else begin
      record_last_cycle = 1'b0;
    end
    record_held      = stable && res_valid && !res_ready;
    if (record_held)
      job_stall_cycles++;
    record_held_data = res_data;

    // reset window bookkeeping
    if (!rst_core_n) begin
      if (core_low_edges == 0)
        core_long_reset = 1'b0;
      if (core_low_edges >= 2 && !core_long_reset) begin
        core_long_reset = 1'b1;
        core_checks     = 1'b1;
        flush_state     = 1;
        foreach (beats[i])
          beats[i].stale = 1'b1;
      end
      if (job_abort_armed && core_low_edges >= 3) begin
        job_open        = 1'b0;
        job_abort_armed = 1'b0;
      end
      core_low_edges  = saturate(core_low_edges);
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0 && core_long_reset)
        beats_hold_until = core_cycle + 1 + stale_delay;
      core_high_edges = saturate(core_high_edges);
      core_low_edges  = 0;
    end

    // drive the next cycle
    rc_req_ready <= next_ready(req_ready_percent, req_ready_burst, req_burst_left, req_ready_level);
    res_ready    <= !res_hold &&
                    next_ready(res_ready_percent, res_ready_burst, res_burst_left, res_ready_level);
    present = beats.size() > 0 && beats[0].due <= core_cycle + 1 &&
              core_cycle + 1 >= beats_hold_until;
    if (present) begin
      rc_rsp_valid <= 1'b1;
      rc_rsp_tag   <= beats[0].tag;
      rc_rsp_data  <= beats[0].data;
    end else begin
      rc_rsp_valid <= 1'b0;
    end
    core_cycle++;
  end

  // ========================================================================
  // AHB domain: reset window and master
  // ========================================================================

  int  ahb_low_edges  = 0;
  int  ahb_high_edges = 0;
  bit  ahb_long_reset = 1'b0;
  bit  ahb_checks     = 1'b0;

  function automatic bit ahb_in_reset();
    if (!rst_ahb_n)
      return ahb_low_edges >= 3;
    return ahb_long_reset && ahb_high_edges <= 1;
  endfunction

  typedef struct {
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] data;
    int          reset_edge;     // sampled at this edge after the reset pin rises
    int          foreign_waits;
  } ahb_op_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
  } ahb_result_t;

  ahb_op_t     ahb_ops [$];
  ahb_result_t ahb_results [$];

  bit          address_busy = 1'b0;
  ahb_op_t     address_op;
  bit          data_busy    = 1'b0;
  ahb_op_t     data_op;
  bit          dut_data_phase = 1'b0;
  bit          error_first_cycle = 1'b0;
  int          data_phase_waits  = 0;
  longint      start_write_cycle = 0;
  int          foreign_left = 0;

  // DONE_MASK check samples
  bit          ctrl_wait_allowed = 1'b0;
  bit          data_ended     = 1'b0;
  int          data_end_waits = 0;
  logic        data_end_irq   = 1'b0;
  logic        irq_after_data = 1'b0;
  bit          irq_watch      = 1'b0;
  bit          irq_rose       = 1'b0;

  always @(posedge clk_ahb) begin : ahb_master
    bit          in_reset;
    bit          ready;
    bit          dut_transfer;
    ahb_op_t     next_op;
    ahb_result_t result;

    in_reset = ahb_in_reset();
    ready    = ahb_hready;

    // slave response rules
    if (ahb_checks) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
        fail("AHB output unknown after reset");
      if (in_reset && (!ahb_hreadyout || ahb_hresp || ahb_irq))
        fail("AHB slave not idle with OKAY in AHB reset");
      if (!in_reset) begin
        if (!dut_data_phase && (!ahb_hreadyout || ahb_hresp))
          fail("AHB response outside a transfer");
        // START is only seen in the write data, so its ERROR may follow
        // one wait state. Every OKAY response has none, except a CTRL write
        // with START clear while BUSY, which has one; only the DONE_MASK
        // checks make that write, and they flag it.
        if (dut_data_phase && ahb_hreadyout && !ahb_hresp &&
            data_phase_waits > (ctrl_wait_allowed ? 1 : 0))
          fail("AHB wait state on an OKAY transfer");
        if (data_phase_waits > 2)
          fail("AHB slave holds the bus");
        if (dut_data_phase && ahb_hreadyout && ahb_hresp && !error_first_cycle)
          fail("AHB ERROR response without its first cycle");
        if (error_first_cycle && !(ahb_hreadyout && ahb_hresp))
          fail("AHB ERROR response without its second cycle");
      end
    end

    // samples at each data phase end
    if (data_ended)
      irq_after_data = ahb_irq;
    data_ended = dut_data_phase && ahb_hreadyout;
    if (data_ended) begin
      data_end_irq   = ahb_irq;
      data_end_waits = data_phase_waits;
    end
    if (irq_watch && ahb_irq === 1'b1)
      irq_rose = 1'b1;

    error_first_cycle = dut_data_phase && !in_reset && !ahb_hreadyout && ahb_hresp;
    if (dut_data_phase && !in_reset && !ahb_hreadyout && !ahb_hresp)
      data_phase_waits++;
    else if (ahb_hreadyout)
      data_phase_waits = 0;

    // data phase
    if (data_busy && ready) begin
      result.rdata = ahb_hrdata;
      result.error = data_op.select && ahb_hresp;
      ahb_results.push_back(result);
      data_busy = 1'b0;
      if (data_op.select && data_op.write && data_op.addr == REG_CTRL && data_op.data[0])
        start_write_cycle = core_cycle;
    end
    if (dut_data_phase && ahb_hreadyout)
      dut_data_phase = 1'b0;

    // foreign slave wait states
    if (foreign_phase && ready)
      foreign_phase <= 1'b0;
    if (foreign_phase && !ready) begin
      foreign_left--;
      foreign_ready <= (foreign_left <= 0);
    end

    // address phase
    if (ready) begin
      dut_transfer = ahb_hsel && ahb_htrans[1];
      if (dut_transfer)
        dut_data_phase = 1'b1;
      if (address_busy) begin
        data_busy  = 1'b1;
        data_op    = address_op;
        ahb_hwdata <= address_op.write ? address_op.data : 32'($urandom);
        if (!address_op.select && address_op.trans[1]) begin
          foreign_phase <= 1'b1;
          foreign_left   = address_op.foreign_waits;
          foreign_ready <= (address_op.foreign_waits == 0);
        end
      end else begin
        ahb_hwdata <= ahb_noise ? 32'($urandom) : 32'h0;
      end
      address_busy = 1'b0;

      if (ahb_ops.size() > 0 &&
          (ahb_ops[0].reset_edge == 0 ||
           (rst_ahb_n && ahb_long_reset && ahb_high_edges == ahb_ops[0].reset_edge - 2))) begin
        next_op      = ahb_ops.pop_front();
        address_busy = 1'b1;
        address_op   = next_op;
        ahb_hsel    <= next_op.select;
        ahb_haddr   <= next_op.addr;
        ahb_htrans  <= next_op.trans;
        ahb_hwrite  <= next_op.write;
        ahb_hsize   <= next_op.size;
      end else if (ahb_noise) begin
        ahb_hsel    <= 1'($urandom);
        ahb_haddr   <= 12'($urandom);
        ahb_htrans  <= TRANS_IDLE;
        ahb_hwrite  <= 1'($urandom);
        ahb_hsize   <= 3'($urandom);
      end else begin
        ahb_hsel    <= 1'b0;
        ahb_htrans  <= TRANS_IDLE;
      end
    end

    // reset window bookkeeping
    if (!rst_ahb_n) begin
      if (ahb_low_edges == 0)
        ahb_long_reset = 1'b0;
      if (ahb_low_edges >= 2) begin
        ahb_long_reset = 1'b1;
        ahb_checks     = 1'b1;
      end
      ahb_low_edges  = saturate(ahb_low_edges);
      ahb_high_edges = 0;
    end else begin
      ahb_high_edges = saturate(ahb_high_edges);
      ahb_low_edges  = 0;
    end
  end

  // ========================================================================
  // Register access tasks
  // ========================================================================

  task automatic bus_op(input bit select, input logic [1:0] trans, input bit write,
                        input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size,
                        output ahb_result_t result);
    ahb_op_t op;
    int      waited;
    op.select        = select;
    op.trans         = trans;
    op.write         = write;
    op.addr          = addr;
    op.data          = data;
    op.size          = size;
    op.reset_edge    = 0;
    op.foreign_waits = 0;
    ahb_ops.push_back(op);
    waited = 0;
    while (ahb_results.size() == 0) begin
      @(posedge clk_ahb);
      waited++;
      if (waited > 2000)
        fail($sformatf("AHB access to %h never completed", addr));
    end
    result = ahb_results.pop_front();
  endtask

  task automatic collect_results(int count, output ahb_result_t results [$]);
    int waited;
    results = {};
    waited  = 0;
    while (ahb_results.size() < count) begin
      @(posedge clk_ahb);
      waited++;
      if (waited > 2000)
        fail("AHB accesses never completed");
    end
    repeat (count)
      results.push_back(ahb_results.pop_front());
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    ahb_result_t result;
    bus_op(1'b1, TRANS_NONSEQ, 1'b1, addr, data, SIZE_WORD, result);
    if (result.error)
      fail($sformatf("ERROR response to a write of %h to %h", data, addr));
    if (addr == REG_CTRL)
      irq_enable = data[1];
  endtask

  task automatic reg_write_error(logic [11:0] addr, logic [31:0] data, logic [2:0] size);
    ahb_result_t result;
    bus_op(1'b1, TRANS_NONSEQ, 1'b1, addr, data, size, result);
    if (!result.error)
      fail($sformatf("OKAY response to a write of %h to %h size %0d, ERROR expected", data, addr,
                     size));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ahb_result_t result;
    bus_op(1'b1, TRANS_NONSEQ, 1'b0, addr, 32'h0, SIZE_WORD, result);
    if (result.error)
      fail($sformatf("ERROR response to a read of %h", addr));
    data = result.rdata;
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  // JOB_CYCLES and STRIP_CYCLES still give the last completed job and strip pass
  task automatic expect_counters_kept(string what);
    if (!counters_known)
      fail({what, ": no completed job to compare the counters with"});
    reg_expect(REG_JOB_CYCLES, job_counted_cycles, {what, ": JOB_CYCLES of the last completed job"});
    reg_expect(REG_STRIP_CYCLES, job_counted_strip, {what, ": STRIP_CYCLES of the last completed strip pass"});
  endtask

  task automatic ahb_idle(int cycles);
    repeat (cycles) @(posedge clk_ahb);
  endtask

  task automatic core_idle(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // ========================================================================
  // Scenario state
  // ========================================================================

  int  reset_cycles        = 16;
  bit  busy_write_armed    = 1'b0;
  bit  flush_at_start      = 1'b0;
  int  ahb_reset_mid_cycles = -1;
  int  abort_records       = -1;
  int  abort_cycles        = -1;
  bit  abort_hold_result   = 1'b0;
  bit  abort_without_beats = 1'b0;
  int  abort_wait_cycles   = 0;
  bit  abort_counters_kept = 1'b0;
  bit  counters_known      = 1'b0;
  int  jobs_run            = 0;
  string mask_plan         = "";
  int  mask_level          = 0;
  int  mask_checks         = 0;
  int  mask_failures       = 0;

  // ========================================================================
  // Resets
  // ========================================================================

  task automatic drop_core_reset_pin();
    @(posedge clk_core);
    #(core_period_ns * 0.37);
    rst_core_n = 1'b0;
  endtask

  task automatic raise_core_reset_pin();
    @(posedge clk_core);
    #(core_period_ns * 0.37);
    rst_core_n = 1'b1;
  endtask

  // Poll STATUS until (value & mask) == want
  task automatic wait_status(logic [31:0] mask, logic [31:0] want, int polls, string what,
                             output logic [31:0] status);
    for (int i = 0; i < polls; i++) begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == want)
        return;
      ahb_idle(2);
    end
    fail($sformatf("%s: STATUS stayed %h", what, status));
  endtask

  task automatic core_reset(bit during_job, logic [31:0] job_value);
    logic [31:0] status;
    longint      fall_cycle;

    drop_core_reset_pin();
    fall_cycle = core_cycle;
    if (during_job) begin
      while (core_low_edges < 3)
        @(posedge clk_core);
      res_hold = 1'b0;
      wait_status(STATUS_CORE_RESET | STATUS_ABORTED | STATUS_BUSY | STATUS_DONE,
                  STATUS_CORE_RESET | STATUS_ABORTED, 100, "core reset during a job", status);
    end else begin
      wait_status(STATUS_CORE_RESET | STATUS_STICKY | STATUS_BUSY, STATUS_CORE_RESET, 100,
                  "idle core reset", status);
    end
    while (core_cycle < fall_cycle + reset_cycles)
      @(posedge clk_core);
    raise_core_reset_pin();

    wait_status(STATUS_CORE_RESET, 32'h0, 100, "core leaving reset", status);
    if (during_job && status != STATUS_ABORTED)
      fail($sformatf("STATUS %h after the aborted job, ABORTED alone expected", status));
    if (!during_job && status != 32'h0)
      fail($sformatf("STATUS %h after an idle core reset", status));

    // the AHB registers keep their values
    reg_expect(REG_JOB, job_value, "JOB after a core reset");
    reg_expect(REG_SEARCH, search_shadow, "SEARCH after a core reset");
    reg_expect(REG_FIT, fit_shadow, "FIT after a core reset");
    reg_expect(REG_CTRL, {30'h0, irq_enable, 1'b0}, "CTRL after a core reset");
    if (during_job) begin
      if (irq_enable) begin
        ahb_idle(2);
        if (!ahb_irq)
          fail("no interrupt for ABORTED");
      end
      reg_write(REG_STATUS, STATUS_ABORTED);
      reg_expect(REG_STATUS, 32'h0, "STATUS after clearing ABORTED");
    end
  endtask

  // A write is offered at the last edge of the AHB reset and a read in the
  // first cycle after it. The write must be ignored, and the read must see
  // the reset value.
  task automatic ahb_reset(bit during_job, bit restore);
    ahb_op_t     op;
    ahb_result_t results [$];
    bit          irq_wanted;

    irq_wanted = irq_enable;
    @(posedge clk_ahb);
    #0.9;
    rst_ahb_n = 1'b0;
    ahb_idle(6);
    reg_write(REG_SEARCH, 32'h000F_0123);
    ahb_idle(reset_cycles);

    op.select        = 1'b1;
    op.trans         = TRANS_NONSEQ;
    op.write         = 1'b1;
    op.addr          = REG_FIT;
    op.data          = 32'h0012_0077;
    op.size          = SIZE_WORD;
    op.reset_edge    = 2;
    op.foreign_waits = 0;
    ahb_ops.push_back(op);
    op.write         = 1'b0;
    op.addr          = REG_FIT;
    op.reset_edge    = 3;
    ahb_ops.push_back(op);
    @(posedge clk_ahb);
    #0.9;
    rst_ahb_n = 1'b1;
    collect_results(2, results);
    if (results[0].error || results[1].error)
      fail("ERROR response around the AHB reset");
    if (results[1].rdata !== FIT_DEFAULT)
      fail($sformatf("FIT reads %h in the first cycle after the AHB reset, expected %h",
                     results[1].rdata, FIT_DEFAULT));

    irq_enable = 1'b0;
    counters_known = 1'b0;
    reg_expect(REG_ID, ID_VALUE, "ID after an AHB reset");
    reg_expect(REG_CTRL, 32'h0, "CTRL after an AHB reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS after an AHB reset");
    reg_expect(REG_JOB, 32'h0, "JOB after an AHB reset");
    reg_expect(REG_SEARCH, SEARCH_DEFAULT, "SEARCH after an AHB reset");
    reg_expect(REG_FIT, FIT_DEFAULT, "FIT after an AHB reset");
    if (!during_job) begin
      reg_expect(REG_STRIP_CYCLES, 32'h0, "STRIP_CYCLES after an AHB reset");
      reg_expect(REG_JOB_CYCLES, 32'h0, "JOB_CYCLES after an AHB reset");
      reg_expect(REG_STRIPS_DONE, 32'h0, "STRIPS_DONE after an AHB reset");
    end

    if (restore) begin
      if (search_shadow != SEARCH_DEFAULT)
        reg_write(REG_SEARCH, search_shadow);
      if (fit_shadow != FIT_DEFAULT)
        reg_write(REG_FIT, fit_shadow);
    end else begin
      search_shadow = SEARCH_DEFAULT;
      fit_shadow    = FIT_DEFAULT;
    end
    if (irq_wanted && !during_job)
      reg_write(REG_CTRL, 32'h2);
  endtask

  // In test mode the pin drives the internal reset directly, so a pulse over
  // one edge clears the registers at that edge, and a read two cycles later
  // sees the defaults. Through the synchronizer the read would meet the reset.
  task automatic test_mode_reset();
    logic [31:0] data;
    reg_write(REG_SEARCH, 32'h000A_1234);
    ahb_idle(2);
    #0.9;
    test_mode = 1'b1;
    @(posedge clk_ahb);
    #0.9;
    rst_ahb_n = 1'b0;
    @(posedge clk_ahb);
    #0.9;
    rst_ahb_n = 1'b1;
    reg_read(REG_SEARCH, data);
    if (data !== SEARCH_DEFAULT)
      fail($sformatf("SEARCH reads %h after a reset pulse in test mode, expected %h", data,
                     SEARCH_DEFAULT));

    // the core, its pin high, stays out of reset in test mode
    ahb_idle(8);
    reg_expect(REG_STATUS, 32'h0, "STATUS in test mode");
    if (!rc_rsp_ready)
      fail("core refuses beats in test mode with its reset pin high");

    // the core's pin reaches its ports at the next edge in test mode, where
    // the synchronizer would take three
    drop_core_reset_pin();
    @(posedge clk_core);
    #0.1;
    if (rc_rsp_ready)
      fail("core reset pin does not bypass its synchronizer in test mode");

    // leave test mode with the pin still low, so the domain stays in reset
    // and leaves it through the synchronizer as usual
    repeat (4) @(posedge clk_core);
    #0.3;
    test_mode = 1'b0;
    repeat (reset_cycles) @(posedge clk_core);
    raise_core_reset_pin();
    wait_status(STATUS_CORE_RESET, 32'h0, 100, "core leaving reset after test mode", data);
    reg_expect(REG_CTRL, 32'h0, "CTRL after a reset pulse in test mode");
    reg_write(REG_SEARCH, search_shadow);
    reg_write(REG_FIT, fit_shadow);
    if (irq_enable)
      reg_write(REG_CTRL, 32'h2);
    $display("reset pulse in test mode cleared the registers");
  endtask

  // ========================================================================
  // Register map checks
  // ========================================================================

  task automatic register_test();
    ahb_op_t     op;
    ahb_result_t single;
    ahb_result_t results [$];
    bit          irq_wanted;

    // The counters read their reset values only before the first job
    if (jobs_run != 0 || search_shadow != SEARCH_DEFAULT || fit_shadow != FIT_DEFAULT)
      fail("register checks must come before any job or setting");
    irq_wanted = irq_enable;
    reg_write(REG_CTRL, 32'h0);

    // identity and defaults
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL default");
    reg_expect(REG_STATUS, 32'h0, "STATUS default");
    reg_expect(REG_JOB, 32'h0, "JOB default");
    reg_expect(REG_SEARCH, SEARCH_DEFAULT, "SEARCH default");
    reg_expect(REG_FIT, FIT_DEFAULT, "FIT default");
    reg_expect(REG_STRIP_CYCLES, 32'h0, "STRIP_CYCLES default");
    reg_expect(REG_JOB_CYCLES, 32'h0, "JOB_CYCLES default");
    reg_expect(REG_STRIPS_DONE, 32'h0, "STRIPS_DONE default");

    // field widths
    reg_write(REG_JOB, 32'hFFFF_FFFF);
    reg_expect(REG_JOB, JOB_MASK, "JOB fields");
    reg_write(REG_SEARCH, 32'hFFFF_FFFF);
    reg_expect(REG_SEARCH, SEARCH_MASK, "SEARCH fields");
    reg_write(REG_FIT, 32'hFFFF_FFFF);
    reg_expect(REG_FIT, FIT_MASK, "FIT fields");
    reg_write(REG_JOB, 32'h0015_2A5A);
    reg_expect(REG_JOB, 32'h0015_2A5A, "JOB pattern");
    reg_write(REG_SEARCH, 32'h000A_5A5A);
    reg_expect(REG_SEARCH, 32'h000A_5A5A, "SEARCH pattern");
    reg_write(REG_FIT, 32'h0052_A5A5);
    reg_expect(REG_FIT, 32'h0052_A5A5, "FIT pattern");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h6, "CTRL fields");
    ahb_idle(2);
    if (ahb_irq)
      fail("interrupt with no status bit set");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL cleared");

    // read-only and sticky registers
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STRIP_CYCLES, 32'hFFFF_FFFF);
    reg_write(REG_JOB_CYCLES, 32'hFFFF_FFFF);
    reg_write(REG_STRIPS_DONE, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STRIP_CYCLES, 32'h0, "STRIP_CYCLES after a write");
    reg_expect(REG_JOB_CYCLES, 32'h0, "JOB_CYCLES after a write");
    reg_expect(REG_STRIPS_DONE, 32'h0, "STRIPS_DONE after a write");
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");

    // unmapped addresses, including aliases of mapped ones
    reg_write(12'h024, 32'hFFFF_FFFF);
    reg_write(12'h10C, 32'h0000_0001);
    reg_write(12'h810, 32'h0000_0000);
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    reg_expect(12'h024, 32'h0, "unmapped 024");
    reg_expect(12'h10C, 32'h0, "unmapped 10C");
    reg_expect(12'h810, 32'h0, "unmapped 810");
    reg_expect(12'hFFC, 32'h0, "unmapped FFC");
    reg_expect(REG_JOB, 32'h0015_2A5A, "JOB after writes to unmapped aliases");
    reg_expect(REG_SEARCH, 32'h000A_5A5A, "SEARCH after writes to unmapped aliases");

    // size and alignment errors
    reg_write_error(REG_JOB, 32'h0, 3'd0);
    reg_write_error(REG_JOB, 32'h0, 3'd1);
    reg_write_error(REG_JOB, 32'h0, 3'd3);
    reg_write_error(REG_JOB + 12'd1, 32'h0, SIZE_WORD);
    reg_write_error(REG_SEARCH + 12'd2, 32'h0, SIZE_WORD);
    reg_write_error(REG_FIT + 12'd3, 32'h0, SIZE_WORD);
    reg_write_error(12'h026, 32'h0, SIZE_WORD);
    reg_expect(REG_JOB, 32'h0015_2A5A, "JOB after refused writes");
    reg_expect(REG_SEARCH, 32'h000A_5A5A, "SEARCH after refused writes");
    reg_expect(REG_FIT, 32'h0052_A5A5, "FIT after refused writes");
    bus_op(1'b1, TRANS_NONSEQ, 1'b0, REG_ID, 32'h0, 3'd1, single);
    if (!single.error)
      fail("OKAY response to a halfword read");
    bus_op(1'b1, TRANS_NONSEQ, 1'b0, REG_ID + 12'd2, 32'h0, SIZE_WORD, single);
    if (!single.error)
      fail("OKAY response to an unaligned read");

    // idle transfers and transfers to another slave
    bus_op(1'b1, TRANS_IDLE, 1'b1, REG_JOB, 32'h0, SIZE_WORD, single);
    bus_op(1'b1, TRANS_IDLE, 1'b1, REG_SEARCH, 32'h0, 3'd0, single);
    bus_op(1'b0, TRANS_NONSEQ, 1'b1, REG_FIT, 32'h0, SIZE_WORD, single);
    reg_expect(REG_JOB, 32'h0015_2A5A, "JOB after an IDLE transfer");
    reg_expect(REG_SEARCH, 32'h000A_5A5A, "SEARCH after an IDLE transfer");
    reg_expect(REG_FIT, 32'h0052_A5A5, "FIT after a transfer to another slave");

    // The other slave stretches its write, so the write to SEARCH waits in
    // its address phase while the bus carries the other slave's data.
    op.select        = 1'b0;
    op.trans         = TRANS_NONSEQ;
    op.write         = 1'b1;
    op.addr          = REG_SEARCH;
    op.data          = 32'h0001_1111;
    op.size          = SIZE_WORD;
    op.reset_edge    = 0;
    op.foreign_waits = 3;
    ahb_ops.push_back(op);
    op.select        = 1'b1;
    op.data          = 32'h0002_2222;
    op.foreign_waits = 0;
    ahb_ops.push_back(op);
    op.select        = 1'b0;
    op.write         = 1'b0;
    op.foreign_waits = 2;
    ahb_ops.push_back(op);
    op.select        = 1'b1;
    op.foreign_waits = 0;
    ahb_ops.push_back(op);
    collect_results(4, results);
    if (results[1].error || results[3].error)
      fail("ERROR response next to another slave's transfers");
    if (results[3].rdata !== 32'h0002_2222)
      fail($sformatf("SEARCH reads %h after a write behind wait states, expected 00022222",
                     results[3].rdata));

    // back-to-back writes and reads, a SEQ beat among them
    op.select        = 1'b1;
    op.size          = SIZE_WORD;
    op.trans         = TRANS_NONSEQ;
    op.write         = 1'b1;
    op.addr          = REG_SEARCH;
    op.data          = 32'h0003_0303;
    ahb_ops.push_back(op);
    op.trans         = TRANS_SEQ;
    op.addr          = REG_FIT;
    op.data          = 32'h0034_0404;
    ahb_ops.push_back(op);
    op.trans         = TRANS_NONSEQ;
    op.write         = 1'b0;
    op.addr          = REG_FIT;
    ahb_ops.push_back(op);
    op.addr          = REG_SEARCH;
    ahb_ops.push_back(op);
    op.write         = 1'b1;
    op.addr          = REG_JOB;
    op.data          = 32'h0021_1111;
    ahb_ops.push_back(op);
    op.write         = 1'b0;
    ahb_ops.push_back(op);
    op.write         = 1'b1;
    op.data          = 32'h0012_2222;
    ahb_ops.push_back(op);
    op.write         = 1'b0;
    ahb_ops.push_back(op);
    op.size          = 3'd0;
    op.write         = 1'b1;
    op.data          = 32'h0;
    ahb_ops.push_back(op);
    op.size          = SIZE_WORD;
    op.write         = 1'b0;
    ahb_ops.push_back(op);
    collect_results(10, results);
    foreach (results[i])
      if (results[i].error != (i == 8))
        fail($sformatf("back-to-back access %0d: wrong response", i));
    if (results[2].rdata !== 32'h0034_0404 || results[3].rdata !== 32'h0003_0303)
      fail("back-to-back reads after a SEQ write return stale data");
    if (results[5].rdata !== 32'h0021_1111 || results[7].rdata !== 32'h0012_2222)
      fail("read directly after a write returns stale data");
    if (results[9].rdata !== 32'h0012_2222)
      fail("a refused byte write changed JOB");

    // restore the model's view
    reg_write(REG_SEARCH, search_shadow);
    reg_write(REG_FIT, fit_shadow);
    reg_write(REG_JOB, 32'h0);
    reg_write(REG_CTRL, {30'h0, irq_wanted, 1'b0});
    $display("register map checks passed");
  endtask

  // ========================================================================
  // Jobs
  // ========================================================================

  function automatic int request_budget(int count, int pass);
    int per_strip;
    per_strip = (pass == 1) ? WEIGHTED_STRIP_REQUESTS : UNWEIGHTED_STRIP_REQUESTS;
    return count * (80000 + per_strip * 100 / ((req_ready_percent < 10) ? 10 : req_ready_percent))
           + 60000;
  endfunction

  task automatic open_job(int quadrant, int reference, int pass, int fit, int first, int count);
    logic [63:0] marker;
    marker = exp_words[exp_position];
    if (marker[63:16] != 48'hF000_0000_0000)
      fail($sformatf("expected-stream marker for job %0d is %h", jobs_run, marker));
    job_index       = jobs_run;
    job_quadrant    = quadrant;
    job_reference   = reference;
    job_pass        = pass;
    job_count       = count;
    job_base        = exp_position + 1;
    job_total       = int'(marker[15:0]);
    job_received    = 0;
    job_tag         = -1;
    job_record_seen = 1'b0;
    job_requests    = 0;
    job_stall_cycles = 0;
    job_counts_known = 1'b0;
    exp_position    = exp_position + 1 + job_total;
    expected_requests.delete();
    expected_request_total = 0;
    if (job_total > 0 && first + count <= 34) begin
      for (int s = first; s < first + count; s++)
        add_strip_requests(s, pass == 1);
    end
    job_open = 1'b1;
  endtask

  // START while BUSY and job-register writes while BUSY are refused
  task automatic busy_writes(logic [31:0] job_value);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (!status[0])
      fail($sformatf("STATUS %h right after START, BUSY expected", status));
    reg_write_error(REG_JOB, job_value ^ 32'h0001_0101, SIZE_WORD);
    reg_write_error(REG_SEARCH, search_shadow ^ 32'h0001_0001, SIZE_WORD);
    reg_write_error(REG_FIT, fit_shadow ^ 32'h0010_0001, SIZE_WORD);
    reg_write_error(REG_CTRL, {30'h0, irq_enable, 1'b1}, SIZE_WORD);
    reg_expect(REG_JOB, job_value, "JOB after a write while BUSY");
    reg_expect(REG_SEARCH, search_shadow, "SEARCH after a write while BUSY");
    reg_expect(REG_FIT, fit_shadow, "FIT after a write while BUSY");
    reg_expect(REG_CTRL, {30'h0, irq_enable, 1'b0}, "CTRL after START while BUSY");
    $display("writes while BUSY refused");
  endtask

  // Wait for the sticky bits, by interrupt or by polling
  task automatic wait_job_status(longint deadline, output logic [31:0] status);
    forever begin
      if (irq_enable) begin
        while (!ahb_irq) begin
          @(posedge clk_ahb);
          if (core_cycle > deadline)
            fail("job never raised the interrupt");
        end
        reg_read(REG_STATUS, status);
        if ((status & STATUS_STICKY) == 0)
          fail($sformatf("interrupt with STATUS %h", status));
        return;
      end
      reg_read(REG_STATUS, status);
      if ((status & STATUS_STICKY) != 0)
        return;
      if (!status[0])
        fail($sformatf("STATUS %h while the job runs, BUSY expected", status));
      if (core_cycle > deadline)
        fail($sformatf("job %0d never finished (%0d of %0d records)", job_index, job_received,
                       job_total));
      ahb_idle(16);
    end
  endtask

  task automatic wait_records(longint deadline);
    while (job_received < job_total) begin
      @(posedge clk_core);
      if (core_cycle > deadline)
        fail($sformatf("job %0d delivered %0d of %0d records", job_index, job_received, job_total));
    end
  endtask

  task automatic run_job(int quadrant, int reference, int pass, int fit, int first, int count,
                         bit abort);
    logic [31:0] job_value;
    logic [31:0] status;
    logic [31:0] data;
    longint      start_cycle;
    longint      deadline;
    longint      elapsed;
    int          trigger;
    bit          irq_wanted;

    open_job(quadrant, reference, pass, fit, first, count);
    job_value = 32'(quadrant) | (32'(reference) << 2) | (32'(pass) << 6) | (32'(fit) << 7) |
                (32'(first) << 8) | (32'(count) << 16);
    reg_write(REG_JOB, job_value);

    // DONE_MASK plans drive START and the end of the job themselves
    if (mask_plan != "") begin
      mask_job(count, pass, abort);
      mask_plan = "";
      return;
    end

    reg_write(REG_CTRL, {30'h0, irq_enable, 1'b1});
    start_cycle = start_write_cycle;
    if (flush_at_start && flush_state == 0)
      fail("START came after the flush, not during it");
    flush_at_start = 1'b0;
    deadline    = start_cycle + request_budget(count, pass);

    if (busy_write_armed && job_total > 0) begin
      busy_writes(job_value);
      busy_write_armed = 1'b0;
    end

    // mid-job AHB reset: the job runs on and its record still goes out
    if (ahb_reset_mid_cycles >= 0 && job_total > 0) begin
      while (core_cycle < start_cycle + ahb_reset_mid_cycles)
        @(posedge clk_core);
      if (job_record_seen)
        fail("job ended before its AHB reset");
      irq_wanted = irq_enable;
      ahb_reset(1'b1, 1'b1);
      ahb_reset_mid_cycles = -1;
      wait_records(deadline);
      core_idle(400);
      reg_expect(REG_STATUS, 32'h0, "STATUS after a job across an AHB reset");
      if (expected_request_total != 0)
        fail($sformatf("job %0d left %0d beats of its fetch plan unrequested", job_index,
                       expected_request_total));
      if (!job_record_seen)
        fail("no job record after an AHB reset");
      if (irq_wanted)
        reg_write(REG_CTRL, 32'h2);
      job_open = 1'b0;
      $display("job %0d (q%0d r%0d pass %0d strips %0d+%0d) ran across an AHB reset, %0d records",
               job_index, quadrant, reference, pass, first, count, job_received);
      return;
    end

    // core reset part-way through the job
    if (abort) begin
      if (job_total == 0)
        fail("abort of a job that the expected stream rejects");
      trigger = (abort_records >= 0) ? abort_records : job_total / 2;
      if (abort_cycles >= 0) begin
        while (core_cycle < start_cycle + abort_cycles)
          @(posedge clk_core);
      end else begin
        while (job_received < trigger) begin
          @(posedge clk_core);
          if (core_cycle > deadline)
            fail("job stalled before its abort point");
        end
      end
      if (abort_counters_kept)
        expect_counters_kept("before the abort");
      if (abort_hold_result) begin
        res_hold = 1'b1;
        while (!res_valid) begin
          @(posedge clk_core);
          if (core_cycle > deadline)
            fail("no record offered before the abort");
        end
      end
      repeat (abort_wait_cycles) @(posedge clk_core);

      // the reset must meet beats in flight, unless the job has fetched all
      while (!abort_without_beats && outstanding_beats() < 2) begin
        @(posedge clk_core);
        if (core_cycle > deadline)
          fail("no beats outstanding before the abort");
      end
      if (job_record_seen)
        fail("job ended before its abort point");
      job_abort_armed = 1'b1;
      core_reset(1'b1, job_value);
      if (job_open)
        fail("job still open after its core reset");
      if (job_record_seen)
        fail("job record of an aborted job");
      $display("job %0d (q%0d r%0d pass %0d strips %0d+%0d) aborted after %0d of %0d records",
               job_index, quadrant, reference, pass, first, count, job_received, job_total);
      abort_records       = -1;
      abort_cycles        = -1;
      abort_hold_result   = 1'b0;
      abort_without_beats = 1'b0;
      abort_wait_cycles   = 0;
      abort_counters_kept = 1'b0;
      return;
    end

    // rejected job: no request, no record
    if (job_total == 0) begin
      wait_job_status(deadline, status);
      if (status != STATUS_REJECTED)
        fail($sformatf("STATUS %h for a job the expected stream rejects", status));
      core_idle(600);
      if (job_requests != 0 || job_received != 0)
        fail("rejected job made requests or records");
      reg_write(REG_STATUS, STATUS_REJECTED);
      reg_expect(REG_STATUS, 32'h0, "STATUS after clearing REJECTED");
      job_open = 1'b0;
      $display("job %0d (q%0d r%0d pass %0d strips %0d+%0d) rejected", job_index, quadrant,
               reference, pass, first, count);
      return;
    end

    // normal end
    wait_job_status(deadline, status);
    if (status != STATUS_DONE)
      fail($sformatf("STATUS %h at the end of job %0d, DONE alone expected", status, job_index));
    wait_records(deadline);
    core_idle(8);
    if (expected_request_total != 0)
      fail($sformatf("job %0d left %0d beats of its fetch plan unrequested", job_index,
                     expected_request_total));
    if (!job_record_seen)
      fail("no job record");
    elapsed = job_record_at - start_cycle;
    if (longint'(job_record_cycles) > elapsed ||
        longint'(job_record_cycles) + 24 + job_stall_cycles < elapsed)
      fail($sformatf("job record counts %0d cycles, the bench saw %0d from START",
                     job_record_cycles, elapsed));
    reg_expect(REG_STRIPS_DONE, 32'(count), "STRIPS_DONE after the job");
    reg_expect(REG_JOB_CYCLES, job_record_cycles, "JOB_CYCLES after the job");
    reg_read(REG_STRIP_CYCLES, data);
    if (count > 0) begin
      if (data > job_record_cycles ||
          data < ((pass == 1) ? WEIGHTED_STRIP_REQUESTS : UNWEIGHTED_STRIP_REQUESTS))
        fail($sformatf("STRIP_CYCLES %0d does not fit a strip pass of a %0d-cycle job", data,
                       job_record_cycles));
      if (count == 1 && fit == 0 && data + 400 < job_record_cycles)
        fail($sformatf("STRIP_CYCLES %0d is short of the one-strip job's %0d cycles", data,
                       job_record_cycles));
    end
    if (irq_enable && !ahb_irq)
      fail("interrupt low with DONE set");
    job_counts_known   = 1'b1;
    counters_known     = 1'b1;
    job_counted_cycles = job_record_cycles;
    job_counted_strip  = data;
    reg_write(REG_STATUS, STATUS_DONE);
    reg_expect(REG_STATUS, 32'h0, "STATUS after clearing DONE");
    ahb_idle(2);
    if (ahb_irq)
      fail("interrupt still high after clearing DONE");
    job_open = 1'b0;
    $display("job %0d (q%0d r%0d pass %0d fit %0d strips %0d+%0d) done: %0d records, %0d cycles",
             job_index, quadrant, reference, pass, fit, first, count, job_received,
             job_record_cycles);
    $display("  %0d cycles from START, last strip pass %0d cycles", elapsed, data);
  endtask

  // ========================================================================
  // DONE_MASK checks
  // ========================================================================

  // A check prints its line and the run goes on, so that one run lists every
  // check that fails; the end of the scenario fails the run if any did.
  function automatic void report_check(string name, bit passed, string detail);
    mask_checks++;
    if (passed) begin
      $display("check %s: pass", name);
    end else begin
      mask_failures++;
      $display("check %s: FAIL (%s)", name, detail);
    end
  endfunction

  function automatic string response(bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  // CTRL write, read next cycle
  task automatic ctrl_write_read(logic [31:0] value, output logic [31:0] data, output bit error);
    ahb_op_t     op;
    ahb_result_t results [$];
    op.select        = 1'b1;
    op.trans         = TRANS_NONSEQ;
    op.write         = 1'b1;
    op.addr          = REG_CTRL;
    op.data          = value;
    op.size          = SIZE_WORD;
    op.reset_edge    = 0;
    op.foreign_waits = 0;
    ahb_ops.push_back(op);
    op.write         = 1'b0;
    ahb_ops.push_back(op);
    collect_results(2, results);
    data       = results[1].rdata;
    error      = results[0].error || results[1].error;
    irq_enable = value[1];
  endtask

  task automatic mask_registers();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    bit          first_error;
    bit          second_error;

    if (jobs_run != 0)
      fail("DONE_MASK register checks must come before any job");
    reg_read(REG_CTRL, data);
    report_check("reset_ctrl", data === 32'h0, $sformatf("CTRL reads %h after reset", data));
    reg_read(REG_ID, data);
    report_check("id_revision", data === ID_VALUE,
                 $sformatf("ID reads %h, expected %h", data, ID_VALUE));

    ctrl_write_read(CTRL_IRQ_EN | CTRL_DONE_MASK, first, first_error);
    ctrl_write_read(CTRL_DONE_MASK, second, second_error);
    report_check("masked_readback", !first_error && !second_error &&
                 first === (CTRL_IRQ_EN | CTRL_DONE_MASK) && second === CTRL_DONE_MASK,
                 $sformatf("CTRL reads %h after a write of 6 and %h after a write of 4", first,
                           second));

    ctrl_write_read(CTRL_IRQ_EN, first, first_error);
    ctrl_write_read(32'h0, second, second_error);
    report_check("unmasked_readback", !first_error && !second_error &&
                 first === CTRL_IRQ_EN && second === 32'h0,
                 $sformatf("CTRL reads %h after a write of 2 and %h after a write of 0", first,
                           second));
  endtask

  task automatic close_mask_job(longint deadline);
    if (job_total == 0)
      core_idle(600);
    wait_records(deadline);
    core_idle(8);
    if (job_total == 0 && (job_requests != 0 || job_received != 0))
      fail("rejected job made requests or records");
    if (expected_request_total != 0)
      fail($sformatf("job %0d left %0d beats of its fetch plan unrequested", job_index,
                     expected_request_total));
    if (job_total > 0 && !job_record_seen)
      fail("no job record");
    job_open = 1'b0;
    $display("job %0d (%s plan) ended, %0d records", job_index, mask_plan, job_received);
  endtask

  task automatic mask_job(int count, int pass, bit abort);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] ctrl;
    ahb_result_t result;
    longint      start_cycle;
    longint      deadline;
    longint      fall_cycle;
    logic        during;
    logic        after;
    logic        level;
    bit          done_pending;
    int          waits;

    if (abort != (mask_plan == "aborted"))
      fail({"scenario: job line does not suit the DONE_MASK plan ", mask_plan});
    ctrl = (mask_level != 0 && (mask_plan == "rejected" || mask_plan == "aborted")) ?
           (CTRL_IRQ_EN | CTRL_DONE_MASK) : CTRL_IRQ_EN;
    reg_read(REG_STATUS, status);
    done_pending = status[1];
    reg_write(REG_CTRL, ctrl | CTRL_START);
    start_cycle = start_write_cycle;
    deadline    = start_cycle + request_budget(count, pass);

    case (mask_plan)
      "done_pending": begin
        wait_status(STATUS_STICKY | STATUS_BUSY, STATUS_DONE, 4000, "DONE_MASK job", status);
        close_mask_job(deadline);
        ahb_idle(2);
        report_check("unmasked_irq_done", ahb_irq === 1'b1,
                     "ahb_irq low with DONE set and DONE_MASK 0");

        // mask toggled with DONE set
        reg_write(REG_CTRL, CTRL_IRQ_EN | CTRL_DONE_MASK);
        ahb_idle(2);
        during = data_end_irq;
        after  = irq_after_data;
        reg_read(REG_STATUS, status);
        report_check("masked_done_pending",
                     during === 1'b1 && after === 1'b0 && status == STATUS_DONE,
                     $sformatf("ahb_irq %b in the data phase of the write, %b after it, STATUS %h",
                               during, after, status));
        reg_write(REG_CTRL, CTRL_IRQ_EN);
        ahb_idle(2);
        after = irq_after_data;
        reg_read(REG_STATUS, status);
        report_check("unmasked_done_pending", after === 1'b1 && status == STATUS_DONE,
                     $sformatf("ahb_irq %b after DONE_MASK cleared, STATUS %h", after, status));
        reg_write(REG_STATUS, STATUS_DONE);
        reg_expect(REG_STATUS, 32'h0, "STATUS after clearing DONE");
      end

      "busy": begin
        reg_read(REG_STATUS, status);
        if (!status[0])
          fail($sformatf("STATUS %h right after START, BUSY expected", status));

        // refused with START set
        bus_op(1'b1, TRANS_NONSEQ, 1'b1, REG_CTRL, CTRL_START | CTRL_DONE_MASK, SIZE_WORD,
               result);
        reg_read(REG_CTRL, data);
        report_check("busy_refused", result.error && data === CTRL_IRQ_EN,
                     $sformatf("%s response, CTRL then reads %h", response(result.error),
                               data));

        // accepted after one wait state
        ctrl_wait_allowed = 1'b1;
        bus_op(1'b1, TRANS_NONSEQ, 1'b1, REG_CTRL, CTRL_IRQ_EN | CTRL_DONE_MASK, SIZE_WORD,
               result);
        ctrl_wait_allowed = 1'b0;
        waits     = data_end_waits;
        irq_rose  = 1'b0;
        irq_watch = 1'b1;
        reg_read(REG_CTRL, data);
        report_check("busy_wait_state", !result.error && waits == 1,
                     $sformatf("%s response, wait states %0d", response(result.error),
                               waits));
        report_check("masked_busy_write", data === (CTRL_IRQ_EN | CTRL_DONE_MASK),
                     $sformatf("CTRL reads %h after the write", data));

        // DONE under the mask
        wait_status(STATUS_STICKY | STATUS_BUSY, STATUS_DONE, 4000, "DONE_MASK job", status);
        ahb_idle(2);
        irq_watch = 1'b0;
        close_mask_job(deadline);
        report_check("masked_done_sets", !irq_rose,
                     "ahb_irq rose as DONE set with DONE_MASK 1");
      end

      "rejected": begin
        if (mask_level != 0 && !done_pending)
          fail("scenario: REJECTED under the mask is checked with DONE set");
        wait_status(STATUS_REJECTED | STATUS_BUSY, STATUS_REJECTED, 400, "rejected job",
                    status);
        ahb_idle(2);
        level = ahb_irq;
        close_mask_job(deadline);
        report_check((mask_level != 0) ? "errors_rejected" : "unmasked_irq_rejected",
                     level === 1'b1, $sformatf("ahb_irq low with REJECTED set, DONE_MASK %0d",
                                               mask_level != 0));
        reg_write(REG_STATUS, STATUS_REJECTED);
        ahb_idle(2);
        level = ahb_irq;
        reg_read(REG_STATUS, status);
        if (done_pending)
          report_check("masked_rejected_cleared", level === 1'b0 && status == STATUS_DONE,
                       $sformatf("ahb_irq %b after REJECTED cleared, STATUS %h", level, status));
        reg_write(REG_STATUS, STATUS_STICKY);
        reg_expect(REG_STATUS, 32'h0, "STATUS after clearing REJECTED");
      end

      "aborted": begin
        // reset with beats in flight
        while (core_cycle < start_cycle + 2000 || outstanding_beats() < 2) begin
          @(posedge clk_core);
          if (core_cycle > deadline)
            fail("no beats outstanding before the abort");
        end
        if (job_record_seen)
          fail("job ended before its abort point");
        job_abort_armed = 1'b1;
        drop_core_reset_pin();
        fall_cycle = core_cycle;
        wait_status(STATUS_CORE_RESET | STATUS_ABORTED | STATUS_BUSY | STATUS_DONE,
                    STATUS_CORE_RESET | STATUS_ABORTED, 100, "core reset during a job", status);
        ahb_idle(2);
        level = ahb_irq;
        while (core_cycle < fall_cycle + reset_cycles)
          @(posedge clk_core);
        raise_core_reset_pin();
        wait_status(STATUS_CORE_RESET, 32'h0, 100, "core leaving reset", status);
        if (job_open)
          fail("job still open after its core reset");
        report_check((mask_level != 0) ? "errors_aborted" : "unmasked_irq_aborted",
                     level === 1'b1, $sformatf("ahb_irq low with ABORTED set, DONE_MASK %0d",
                                               mask_level != 0));
        reg_write(REG_STATUS, STATUS_ABORTED);
        reg_expect(REG_STATUS, 32'h0, "STATUS after clearing ABORTED");
        $display("job %0d (aborted plan) aborted after %0d of %0d records", job_index,
                 job_received, job_total);
      end

      default: fail({"unknown DONE_MASK plan ", mask_plan});
    endcase
  endtask

  // AHB reset among CTRL accesses
  task automatic mask_ahb_reset();
    ahb_op_t     op;
    ahb_result_t results [$];

    reg_write(REG_CTRL, CTRL_IRQ_EN | CTRL_DONE_MASK);
    op.select        = 1'b1;
    op.trans         = TRANS_NONSEQ;
    op.addr          = REG_CTRL;
    op.data          = CTRL_IRQ_EN | CTRL_DONE_MASK;
    op.size          = SIZE_WORD;
    op.reset_edge    = 0;
    op.foreign_waits = 0;
    for (int i = 0; i < 12; i++) begin
      op.write = (i % 2 == 0);
      ahb_ops.push_back(op);
    end
    ahb_idle(3);
    #0.9;
    rst_ahb_n = 1'b0;
    collect_results(12, results);
    report_check("masked_before_reset", !results[1].error &&
                 results[1].rdata === (CTRL_IRQ_EN | CTRL_DONE_MASK),
                 $sformatf("CTRL reads %h before the AHB reset", results[1].rdata));
    ahb_idle(reset_cycles);

    // read in the first cycle after the reset
    op.write      = 1'b0;
    op.reset_edge = 3;
    ahb_ops.push_back(op);
    @(posedge clk_ahb);
    #0.9;
    rst_ahb_n = 1'b1;
    collect_results(1, results);
    irq_enable = 1'b0;
    report_check("ahb_reset_first_access", !results[0].error && results[0].rdata === 32'h0,
                 $sformatf("%s response, CTRL reads %h in the first cycle after the AHB reset",
                           response(results[0].error), results[0].rdata));
    ahb_idle(2);
    reg_expect(REG_STATUS, 32'h0, "STATUS after an AHB reset");
  endtask

  // ========================================================================
  // Throughput figure
  // ========================================================================

  task automatic report_figure(int strip);
    longint unweighted;
    longint weighted;
    if (strip < 1 || strip > 33)
      fail("figure needs a second strip of 1 to 33");
    if (vector_end_cycle[1][strip - 1] < 0 || vector_end_cycle[1][strip] < 0 ||
        vector_end_cycle[2][strip - 1] < 0 || vector_end_cycle[2][strip] < 0 || fit_cycles < 0)
      fail("figure requested before both passes and the fit were seen");
    unweighted = vector_end_cycle[1][strip] - vector_end_cycle[1][strip - 1];
    weighted   = vector_end_cycle[2][strip] - vector_end_cycle[2][strip - 1];
    $display("unweighted pass %0d cycles, weighted pass %0d cycles, fit %0d cycles", unweighted,
             weighted, fit_cycles);
    strip_figure = unweighted + weighted + fit_cycles;
    $display("FIGURE strip_cycles %0d", strip_figure);
    if (unweighted + weighted + fit_cycles > 75000)
      fail("strip takes more than 75,000 core cycles");
  endtask

  // ========================================================================
  // Scenario
  // ========================================================================

  // Words of a scenario line, without its comment
  function automatic void split_line(string line, ref string words [$]);
    string word;
    words = {};
    word  = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#")
        break;
      // Carriage return by its code, since not every simulator reads "\r"
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == 8'h0D) begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  function automatic int number(string words [$], int index);
    if (index >= words.size())
      fail($sformatf("scenario line '%s ...' lacks argument %0d", words[0], index));
    for (int i = 0; i < words[index].len(); i++)
      if (words[index][i] < "0" || words[index][i] > "9")
        fail({"not a number in the scenario: ", words[index]});
    return words[index].atoi();
  endfunction

  task automatic bench_command(string words [$]);
    int a;
    if (words.size() < 2)
      fail("bench line without a word");
    a = (words.size() > 2) ? number(words, 2) : 0;
    case (words[1])
      "req_ready": begin
        req_ready_percent = a;
        req_ready_burst   = (words.size() > 3) ? number(words, 3) : 1;
      end
      "res_ready": begin
        res_ready_percent = a;
        res_ready_burst   = (words.size() > 3) ? number(words, 3) : 1;
      end
      "irq": begin
        irq_enable = (a != 0);
        reg_write(REG_CTRL, {30'h0, irq_enable, 1'b0});
      end
      "reset_cycles":      reset_cycles = a;
      "stale_delay":       stale_delay = a;
      "junk_bits":         junk_bits = (a != 0);
      "ahb_noise":         ahb_noise = (a != 0);
      "busy_write":        busy_write_armed = 1'b1;
      "expect_flush_at_start": flush_at_start = 1'b1;
      "ahb_reset_mid":     ahb_reset_mid_cycles = a;
      "abort_records":     abort_records = a;
      "abort_cycles":      abort_cycles = a;
      "abort_hold_result": abort_hold_result = 1'b1;
      "abort_without_beats": abort_without_beats = 1'b1;
      "abort_wait":        abort_wait_cycles = a;
      "abort_counters_kept": abort_counters_kept = 1'b1;
      "counters_kept":     expect_counters_kept("counters_kept");
      "register_test":     register_test();
      "test_mode_reset":   test_mode_reset();
      "figure":            report_figure(a);
      "mask_registers":    mask_registers();
      "mask_done_pending": mask_plan = "done_pending";
      "mask_busy":         mask_plan = "busy";
      "mask_rejected": begin
        mask_plan  = "rejected";
        mask_level = a;
      end
      "mask_aborted": begin
        mask_plan  = "aborted";
        mask_level = a;
      end
      "mask_ahb_reset":    mask_ahb_reset();
      "expect_first_beat": begin
        if (first_cycle_beats == 0)
          fail("no beat was offered in the first cycle after a core reset");
      end
      "expect_record_pairs": begin
        if (record_pairs == 0)
          fail("no two records were accepted in consecutive cycles");
      end
      "expect_request_run": begin
        if (request_run_max < a)
          fail($sformatf("longest request run %0d, at least %0d expected", request_run_max, a));
      end
      "expect_figure": begin
        if (strip_figure < 0)
          fail("exact figure given before the figure was taken");
        if (!exact_cycles)
          $display("note: strip figure %0d cycles not compared with %0d", strip_figure, a);
        else if (strip_figure != a)
          fail($sformatf("strip figure %0d cycles, exactly %0d expected", strip_figure, a));
      end
      "expect_cycles": begin
        if (!job_counts_known)
          fail("exact cycles given for a job that did not end normally");
        if (!exact_cycles)
          $display("note: job %0d cycles not compared", job_index);
        else if (job_counted_cycles != 32'(a) || job_counted_strip != 32'(number(words, 3)))
          fail($sformatf("job %0d took %0d cycles with a last strip pass of %0d, %0d and %0d expected",
                         job_index, job_counted_cycles, job_counted_strip, a, number(words, 3)));
      end
      default: fail({"unknown bench word: ", words[1]});
    endcase
  endtask

  initial begin : scenario
    string       case_name;
    string       case_dir;
    string       scenario_file;
    string       expected_file;
    string       line;
    string       words [$];
    int          fd;
    longint      watchdog_cycles;
    logic [31:0] job_word;
    int          exact_setting;

    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if ($value$plusargs("exact_cycles=%d", exact_setting))
      exact_cycles = (exact_setting != 0);
    scenario_file = {case_dir, "/", case_name, ".scn"};
    expected_file = {case_dir, "/", case_name, ".exp"};

    for (int t = 1; t <= 2; t++)
      for (int s = 0; s < 34; s++)
        vector_end_cycle[t][s] = -1;

    // expected stream, padded so that its end is seen
    fd = $fopen(expected_file, "r");
    if (fd == 0)
      fail({"cannot open ", expected_file});
    $fclose(fd);
    foreach (exp_words[i])
      exp_words[i] = '1;
    $readmemh(expected_file, exp_words);

    // watchdog from the scenario's strips
    fd = $fopen(scenario_file, "r");
    if (fd == 0)
      fail({"cannot open ", scenario_file});
    watchdog_cycles = 100000;
    while ($fgets(line, fd) != 0) begin
      split_line(line, words);
      if (words.size() == 7 && (words[0] == "job" || words[0] == "abort"))
        watchdog_cycles += 100000 + 200000 * longint'(number(words, 6));
      else if (words.size() > 0)
        watchdog_cycles += 20000;
    end
    $fclose(fd);
    fork
      begin
        while (core_cycle < watchdog_cycles)
          @(posedge clk_core);
        fail($sformatf("watchdog after %0d core cycles", watchdog_cycles));
      end
    join_none

    // power-on reset
    core_idle(reset_cycles);
    ahb_idle(reset_cycles);
    raise_core_reset_pin();
    @(posedge clk_ahb);
    #0.9;
    rst_ahb_n = 1'b1;
    ahb_idle(4);
    $display("case %s, core clock %0.3f ns", case_name, core_period_ns);

    fd = $fopen(scenario_file, "r");
    while ($fgets(line, fd) != 0) begin
      split_line(line, words);
      if (words.size() == 0)
        continue;
      case (words[0])
        "picture": begin
          if (words.size() != 2)
            fail({"bad line: ", line});
          case (words[1])
            "workload": picture = PICTURE_WORKLOAD;
            "scenecut": picture = PICTURE_SCENECUT;
            "flat":     picture = PICTURE_FLAT;
            default:    fail({"unknown picture ", words[1]});
          endcase
        end
        "search": begin
          if (words.size() != 3)
            fail({"bad line: ", line});
          search_shadow = (32'(number(words, 2)) << 16) | 32'(number(words, 1));
          reg_write(REG_SEARCH, search_shadow);
        end
        "fit": begin
          if (words.size() != 4)
            fail({"bad line: ", line});
          fit_shadow = (32'(number(words, 3)) << 20) | (32'(number(words, 2)) << 16) |
                       32'(number(words, 1));
          reg_write(REG_FIT, fit_shadow);
        end
        "job", "abort": begin
          if (words.size() != 7)
            fail({"bad line: ", line});
          run_job(number(words, 1), number(words, 2), number(words, 3), number(words, 4),
                  number(words, 5), number(words, 6), words[0] == "abort");
          jobs_run++;
        end
        "core_reset": begin
          reg_read(REG_JOB, job_word);
          core_reset(1'b0, job_word);
        end
        "ahb_reset":  ahb_reset(1'b0, 1'b0);
        "bench":      bench_command(words);
        default:      fail({"unknown command: ", line});
      endcase
    end
    $fclose(fd);

    // nothing may follow the last job
    core_idle(500);
    if (exp_words[exp_position] !== '1)
      fail($sformatf("expected stream has more jobs than the scenario (word %0d)", exp_position));
    if (job_open)
      fail("job still open at the end");
    if (flush_state != 0)
      fail("flush never completed after the last core reset");
    if (vector_misses != 0)
      $display("note: %0d vectors were served without a first-vector record", vector_misses);
    $display("%0d jobs, %0d core cycles, longest request run %0d, %0d record pairs", jobs_run,
             core_cycle, request_run_max, record_pairs);
    if (mask_checks > 0)
      $display("%0d DONE_MASK checks, %0d failed", mask_checks, mask_failures);
    if (mask_failures > 0)
      fail($sformatf("%0d of %0d DONE_MASK checks failed", mask_failures, mask_checks));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
