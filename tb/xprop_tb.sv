// ==========================================================================
// xprop_tb.sv : unknown values on the block's outputs after reset
// ==========================================================================

`timescale 1ns / 1ps

module xprop_tb;

  // ========================================================================
  // Constants
  // ========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_JOB         = 12'h00C;
  localparam logic [11:0] REG_SEARCH      = 12'h010;
  localparam logic [11:0] REG_FIT         = 12'h014;
  localparam logic [11:0] REG_STRIPS_DONE = 12'h020;

  localparam logic [31:0] ID_VALUE        = 32'h5750_4502;
  localparam logic [31:0] CTRL_START      = 32'h1;
  localparam logic [31:0] CTRL_IRQ_EN     = 32'h2;
  localparam logic [31:0] STATUS_BUSY     = 32'h01;
  localparam logic [31:0] STATUS_DONE     = 32'h02;
  localparam logic [31:0] STATUS_ABORTED  = 32'h04;
  localparam logic [31:0] STATUS_REJECTED = 32'h08;
  localparam logic [31:0] STATUS_CORE_RST = 32'h10;
  localparam logic [31:0] STATUS_STICKY   = 32'h0E;

  localparam logic [2:0]  SIZE_BYTE       = 3'd0;
  localparam logic [2:0]  SIZE_WORD       = 3'd2;
  localparam logic [1:0]  TRANS_IDLE      = 2'd0;
  localparam logic [1:0]  TRANS_NONSEQ    = 2'd2;

  localparam int          RESPONSE_DELAY  = 12;
  localparam int          SETTLE          = 4;
  localparam int          REPORT_LIMIT    = 10;

  // ========================================================================
  // Clocks
  // ========================================================================

  logic clk_core = 1'b0;
  logic clk_ahb  = 1'b0;

  always #0.588 clk_core = ~clk_core;

  // Odd offset, so that no edges of the two clocks meet
  initial begin
    #0.3;
    forever #1.25 clk_ahb = ~clk_ahb;
  end

  // ========================================================================
  // Device under test
  // ========================================================================

  // Every input but the clocks, resets and mode pins starts unknown
  logic         rst_core_n   = 1'b0;
  logic         rst_ahb_n    = 1'b0;
  logic         rc_req_ready = 1'bx;
  logic         rc_rsp_valid = 1'bx;
  logic [1:0]   rc_rsp_tag   = 'x;
  logic [255:0] rc_rsp_data  = 'x;
  logic         res_ready    = 1'bx;
  logic         ahb_hsel     = 1'bx;
  logic [11:0]  ahb_haddr    = 'x;
  logic [1:0]   ahb_htrans   = 'x;
  logic         ahb_hwrite   = 1'bx;
  logic [2:0]   ahb_hsize    = 'x;
  logic [31:0]  ahb_hwdata   = 'x;
  logic [7:0]   scan_in      = 'x;

  logic         rc_req_valid;
  logic [1:0]   rc_req_tag;
  logic [1:0]   rc_req_kind;
  logic [3:0]   rc_req_ref;
  logic [1:0]   rc_req_quadrant;
  logic [1:0]   rc_req_comp;
  logic [10:0]  rc_req_row;
  logic [6:0]   rc_req_group;
  logic         rc_rsp_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [7:0]   scan_out;

  // The block is the only slave on its bus
  logic ahb_hready;
  assign ahb_hready = ahb_hreadyout;

  ogee_wpe dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_ahb         (clk_ahb),
    .rst_ahb_n       (rst_ahb_n),
    .rc_req_valid    (rc_req_valid),
    .rc_req_ready    (rc_req_ready),
    .rc_req_tag      (rc_req_tag),
    .rc_req_kind     (rc_req_kind),
    .rc_req_ref      (rc_req_ref),
    .rc_req_quadrant (rc_req_quadrant),
    .rc_req_comp     (rc_req_comp),
    .rc_req_row      (rc_req_row),
    .rc_req_group    (rc_req_group),
    .rc_rsp_valid    (rc_rsp_valid),
    .rc_rsp_ready    (rc_rsp_ready),
    .rc_rsp_tag      (rc_rsp_tag),
    .rc_rsp_data     (rc_rsp_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ========================================================================
  // Unknown value checks
  // ========================================================================

  // Each domain is checked from SETTLE cycles after its pin first rises,
  // through every later reset.
  int  core_cycles;
  int  ahb_cycles;
  int  core_released_at = -1;
  int  ahb_released_at  = -1;
  bit  core_armed;
  bit  ahb_armed;
  int  unknowns;
  int  checked_core;
  int  checked_ahb;

  task automatic unknown(string signal, string domain);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $error("xprop: %s unknown at %.3f ns, %s cycle %0d", signal, $realtime, domain,
             domain == "core" ? core_cycles : ahb_cycles);
  endtask

  always @(negedge clk_core) begin
    if (core_released_at < 0 && rst_core_n === 1'b1)
      core_released_at = core_cycles;
    core_armed = core_released_at >= 0 && core_cycles >= core_released_at + SETTLE;
    if (core_armed) begin
      checked_core++;
      if ($isunknown(rc_req_valid)) unknown("rc_req_valid", "core");
      if ($isunknown(rc_rsp_ready)) unknown("rc_rsp_ready", "core");
      if ($isunknown(res_valid))    unknown("res_valid", "core");
      if ($isunknown(scan_out))     unknown("scan_out", "core");
      if (rc_req_valid === 1'b1 && $isunknown({rc_req_tag, rc_req_kind, rc_req_ref, rc_req_quadrant,
                                               rc_req_comp, rc_req_row, rc_req_group}))
        unknown("request field", "core");
      if (res_valid === 1'b1 && $isunknown(res_data))
        unknown($sformatf("res_data %h", res_data), "core");
    end
  end

  always @(negedge clk_ahb) begin
    if (ahb_released_at < 0 && rst_ahb_n === 1'b1)
      ahb_released_at = ahb_cycles;
    ahb_armed = ahb_released_at >= 0 && ahb_cycles >= ahb_released_at + SETTLE;
    if (ahb_armed) begin
      checked_ahb++;
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", "AHB");
      if ($isunknown(ahb_hresp))     unknown("ahb_hresp", "AHB");
      if ($isunknown(ahb_irq))       unknown("ahb_irq", "AHB");
    end
  end

  // ========================================================================
  // Reference cache: in order, RESPONSE_DELAY cycles after the request
  // ========================================================================

  typedef struct {
    logic [1:0] tag;
    int         due;
  } beat_t;

  beat_t pending[$];
  int    requests;
  int    beats;

  // Only the ten sample bits of each container are defined
  function automatic logic [255:0] beat_data();
    logic [255:0] data = 'x;
    for (int sample = 0; sample < 16; sample++)
      data[16 * sample +: 10] = 10'($urandom);
    return data;
  endfunction

  always @(posedge clk_core) begin
    core_cycles++;
    if (rc_req_valid === 1'b1 && rc_req_ready === 1'b1) begin
      pending.push_back('{tag: rc_req_tag, due: core_cycles + RESPONSE_DELAY});
      requests++;
    end
    if (rc_rsp_valid === 1'b1 && rc_rsp_ready === 1'b1) begin
      void'(pending.pop_front());
      beats++;
    end
    if (core_released_at >= 0) begin
      rc_req_ready <= $urandom_range(3) != 0;
      if (pending.size() > 0 && pending[0].due <= core_cycles) begin
        if (rc_rsp_valid !== 1'b1 || rc_rsp_ready === 1'b1) begin
          rc_rsp_valid <= 1'b1;
          rc_rsp_tag   <= pending[0].tag;
          rc_rsp_data  <= beat_data();
        end
      end else begin
        rc_rsp_valid <= 1'b0;
        rc_rsp_tag   <= 'x;
        rc_rsp_data  <= 'x;
      end
    end
  end

  // ========================================================================
  // Result sink
  // ========================================================================

  int records [16];

  always @(posedge clk_core) begin
    if (res_valid === 1'b1 && res_ready === 1'b1 && !$isunknown(res_data[63:60]))
      records[res_data[63:60]]++;
    if (core_released_at >= 0)
      res_ready <= $urandom_range(3) != 0;
  end

  // ========================================================================
  // AHB master
  // ========================================================================

  always @(posedge clk_ahb)
    ahb_cycles++;

  // One transfer, started right after a clock edge; returns the read data
  // and whether the response was ERROR.
  task automatic access(input logic [11:0] address, input bit write, input logic [2:0] size,
                        input logic [31:0] write_data, output logic [31:0] read_data,
                        output bit error);
    int waited = 0;
    ahb_hsel   <= 1'b1;
    ahb_htrans <= TRANS_NONSEQ;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= size;
    @(posedge clk_ahb);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= TRANS_IDLE;
    ahb_haddr  <= 'x;
    ahb_hwrite <= 1'bx;
    ahb_hsize  <= 'x;
    ahb_hwdata <= write ? write_data : 'x;
    do begin
      @(posedge clk_ahb);
      waited++;
      if (waited > 8)
        $fatal(1, "xprop: transfer at %h never completed", address);
    end while (ahb_hreadyout !== 1'b1);
    error      = ahb_hresp === 1'b1;
    read_data  = ahb_hrdata;
    ahb_hwdata <= 'x;
    if (!write && !error && $isunknown(read_data))
      unknown($sformatf("ahb_hrdata %h from %h", read_data, address), "AHB");
  endtask

  logic [31:0] ignored;
  bit          error;

  task automatic write(input logic [11:0] address, input logic [31:0] data, input bit refused = 0);
    access(address, 1'b1, SIZE_WORD, data, ignored, error);
    if (error != refused)
      $error("xprop: write of %h to %h %s", data, address, error ? "refused" : "accepted");
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    access(address, 1'b0, SIZE_WORD, 'x, data, error);
    if (error)
      $error("xprop: read of %h refused", address);
  endtask

  // Polls STATUS until one of the bits reads 1
  task automatic wait_status(input logic [31:0] bits, input int polls);
    logic [31:0] status;
    for (int poll = 0; poll < polls; poll++) begin
      read(REG_STATUS, status);
      if ((status & bits) != 0)
        return;
    end
    $fatal(1, "xprop: STATUS %h never showed %h", status, bits);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
    @(posedge clk_ahb);
  endtask

  task automatic expect_records(input int kind, input int count, input int cycles);
    for (int cycle = 0; cycle < cycles && records[kind] < count; cycle++)
      @(posedge clk_core);
    if (records[kind] < count)
      $fatal(1, "xprop: %0d records of type %0d, %0d expected", records[kind], kind, count);
    @(posedge clk_ahb);
  endtask

  // ========================================================================
  // Scenario
  // ========================================================================

  logic [31:0] value;
  int          started_at;

  // The design's assertions are disabled by its reset, which is unknown
  // until the synchronizers have seen two edges, so they start after that.
  initial begin
    $assertoff(0, dut);
    repeat (3) @(posedge clk_core);
    $asserton(0, dut);
  end

  initial begin
    // Both pins low for eight AHB cycles, the port inputs unknown for most
    repeat (6) @(posedge clk_ahb);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= TRANS_IDLE;
    @(posedge clk_core);
    rc_req_ready <= 1'b0;
    rc_rsp_valid <= 1'b0;
    res_ready    <= 1'b0;
    repeat (2) @(posedge clk_ahb);
    rst_ahb_n <= 1'b1;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    @(posedge clk_ahb);

    // Registers and an ERROR response
    read(REG_ID, value);
    if (value !== ID_VALUE)
      $error("xprop: ID reads %h", value);
    read(REG_CTRL, value);
    if (value[2] !== 1'b0)
      $error("xprop: DONE_MASK reads %b after reset", value[2]);
    access(REG_STATUS, 1'b0, SIZE_BYTE, 'x, ignored, error);
    if (!error)
      $error("xprop: byte read accepted");
    write(REG_SEARCH, 32'h0008_0200);
    write(REG_FIT, 32'h0066_0040);
    for (int poll = 0; poll < 16; poll++) begin
      read(REG_STATUS, value);
      if ((value & STATUS_CORE_RST) == 0)
        break;
    end

    // A job of no strips: store clear and job record
    write(REG_JOB, 32'h0000_030D);
    write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    wait_status(STATUS_DONE, 400);
    expect_records(4, 1, 200);
    write(REG_STATUS, STATUS_STICKY);

    // A job past strip 33 is rejected
    write(REG_JOB, 32'h0008_1E00);
    write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    wait_status(STATUS_REJECTED, 100);
    write(REG_STATUS, STATUS_STICKY);

    // One strip with the fit; writes while busy are refused; a core reset
    // ends it after its first vector records
    write(REG_JOB, 32'h0001_0080);
    write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    started_at = core_cycles;
    write(REG_JOB, 32'h0001_0000, 1'b1);
    write(REG_CTRL, CTRL_START, 1'b1);
    read(REG_STRIPS_DONE, value);
    expect_records(1, 2, 20000);
    $display("xprop: first vector records %0d core cycles after start, %0d requests, %0d beats",
             core_cycles - started_at, requests, beats);
    rst_core_n <= 1'b0;
    wait_core(6);
    rst_core_n <= 1'b1;
    wait_status(STATUS_ABORTED, 100);
    if (ahb_irq !== 1'b1)
      $error("xprop: no interrupt on ABORTED");
    write(REG_STATUS, STATUS_STICKY);
    for (int poll = 0; poll < 16; poll++) begin
      read(REG_STATUS, value);
      if ((value & STATUS_CORE_RST) == 0)
        break;
    end

    // The fit alone: three parameter records and a job record
    write(REG_JOB, 32'h0000_0080);
    write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    started_at = core_cycles;
    wait_status(STATUS_DONE, 20000);
    expect_records(3, 3, 200);
    expect_records(4, 2, 200);
    $display("xprop: fit alone took %0d core cycles", core_cycles - started_at);

    // An AHB reset alone during a job of no strips; its record still goes out
    write(REG_JOB, 32'h0000_0104);
    write(REG_CTRL, CTRL_START);
    repeat (2) @(posedge clk_ahb);
    rst_ahb_n <= 1'b0;
    repeat (4) @(posedge clk_ahb);
    rst_ahb_n <= 1'b1;
    expect_records(4, 3, 2000);
    read(REG_STATUS, value);
    if ((value & (STATUS_BUSY | STATUS_DONE)) != 0)
      $error("xprop: STATUS reads %h after the AHB reset", value);
    read(REG_SEARCH, value);
    if (value !== 32'h0008_0200)
      $error("xprop: SEARCH reads %h after the AHB reset", value);
    repeat (SETTLE) @(posedge clk_ahb);

    $display("xprop: %0d core and %0d AHB cycles checked, %0d requests, %0d beats",
             checked_core, checked_ahb, requests, beats);
    $display("xprop: records: %0d first vector, %0d parameter, %0d job", records[1], records[3],
             records[4]);
    if (unknowns == 0)
      $display("xprop: pass, no unknown output in %0d core and %0d AHB cycles", checked_core,
               checked_ahb);
    else
      $error("xprop: FAIL, %0d unknown values on outputs", unknowns);
    $finish;
  end

endmodule
