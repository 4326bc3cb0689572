// ==========================================================================
// scan_shift_tb.sv : shift test of the eight scan chains
// ==========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // ========================================================================
  // Chains and run lengths
  // ========================================================================

  localparam int  CHAINS      = 8;
  localparam int  CORE_CHAINS = 7;
  localparam int  MAX_BITS    = 8192;
  localparam int  MARGIN      = 64;
  localparam real HALF_NS     = 5.0;

  int length [CHAINS];
  bit invert [CHAINS];

  // ========================================================================
  // Clocks, stopped low
  // ========================================================================

  logic clk_core = 1'b0;
  logic clk_ahb  = 1'b0;
  bit   core_running;
  bit   ahb_running;

  always begin
    #(HALF_NS);
    if (core_running || clk_core)
      clk_core = ~clk_core;
  end

  // The AHB clock keeps a 2 ns offset, so that no edges of the two meet
  initial begin
    #2.0;
    forever begin
      #(HALF_NS);
      if (ahb_running || clk_ahb)
        clk_ahb = ~clk_ahb;
    end
  end

  // ========================================================================
  // Device under test, in shift mode
  // ========================================================================

  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        rc_req_valid;
  logic [1:0]  rc_req_tag;
  logic [1:0]  rc_req_kind;
  logic [3:0]  rc_req_ref;
  logic [1:0]  rc_req_quadrant;
  logic [1:0]  rc_req_comp;
  logic [10:0] rc_req_row;
  logic [6:0]  rc_req_group;
  logic        rc_rsp_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  // Resets stay released: in test mode the pins drive the resets directly
  // and shift ignores them.
  ogee_wpe dut (
    .clk_core        (clk_core),
    .rst_core_n      (1'b1),
    .clk_ahb         (clk_ahb),
    .rst_ahb_n       (1'b1),
    .rc_req_valid    (rc_req_valid),
    .rc_req_ready    (1'b0),
    .rc_req_tag      (rc_req_tag),
    .rc_req_kind     (rc_req_kind),
    .rc_req_ref      (rc_req_ref),
    .rc_req_quadrant (rc_req_quadrant),
    .rc_req_comp     (rc_req_comp),
    .rc_req_row      (rc_req_row),
    .rc_req_group    (rc_req_group),
    .rc_rsp_valid    (1'b0),
    .rc_rsp_ready    (rc_rsp_ready),
    .rc_rsp_tag      (2'b00),
    .rc_rsp_data     ('0),
    .res_valid       (res_valid),
    .res_ready       (1'b0),
    .res_data        (res_data),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'b000),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ========================================================================
  // Streams
  // ========================================================================

  // Each chain shifts its own random stream. After n edges of its clock the
  // chain's output must be stream bit n - length, inverted where the chain
  // inverts.
  bit   pattern  [CHAINS][MAX_BITS];
  logic observed [CHAINS][MAX_BITS];
  int   edges    [CHAINS];

  task automatic step(int chain);
    edges[chain]++;
    if (edges[chain] >= MAX_BITS)
      $fatal(1, "scan shift: chain %0d ran past %0d bits", chain, MAX_BITS);
    observed[chain][edges[chain]] = scan_out[chain];
    scan_in[chain] = pattern[chain][edges[chain]];
  endtask

  always @(negedge clk_core)
    for (int chain = 0; chain < CORE_CHAINS; chain++)
      step(chain);

  always @(negedge clk_ahb)
    for (int chain = CORE_CHAINS; chain < CHAINS; chain++)
      step(chain);

  // ========================================================================
  // Checks
  // ========================================================================

  function automatic int mismatches(int chain, int delay, bit flip);
    int count = 0;
    for (int n = delay; n <= edges[chain]; n++)
      if (observed[chain][n] !== (pattern[chain][n - delay] ^ flip))
        count++;
    return count;
  endfunction

  function automatic bit agrees(int chain, int delay, bit flip);
    for (int n = delay; n <= edges[chain]; n++)
      if (observed[chain][n] !== (pattern[chain][n - delay] ^ flip))
        return 1'b0;
    return 1'b1;
  endfunction

  // The delay and polarity that the output follows, or -1
  function automatic int follows(int chain, output bit flip);
    for (int delay = 1; delay + MARGIN <= edges[chain]; delay++)
      for (int polarity = 0; polarity < 2; polarity++)
        if (agrees(chain, delay, polarity[0])) begin
          flip = polarity[0];
          return delay;
        end
    return -1;
  endfunction

  // ========================================================================
  // Run
  // ========================================================================

  int chains_given;
  int core_bits;
  int ahb_bits;
  int total_flops;
  int failures;
  bit flip;
  int delay;
  string text;

  initial begin
    if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS)
      $fatal(1, "scan shift: the netlist's chain count is not %0d", CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "scan shift: no length or inversion given for chain %0d", chain);
      if (length[chain] < 1 || 2 * (length[chain] + MARGIN) >= MAX_BITS)
        $fatal(1, "scan shift: chain %0d length %0d out of range", chain, length[chain]);
      for (int n = 0; n < MAX_BITS; n++)
        pattern[chain][n] = $urandom_range(1);
      scan_in[chain] = pattern[chain][0];
      total_flops += length[chain];
    end
    for (int chain = 0; chain < CORE_CHAINS; chain++)
      core_bits = (length[chain] > core_bits) ? length[chain] : core_bits;
    ahb_bits = length[CORE_CHAINS];

    // Core clock alone: a core chain with an AHB flop stops
    core_running = 1'b1;
    repeat (core_bits + MARGIN) @(posedge clk_core);
    core_running = 1'b0;
    #(4 * HALF_NS);

    // Both clocks at 100 MHz
    core_running = 1'b1;
    ahb_running  = 1'b1;
    repeat (ahb_bits + MARGIN) @(posedge clk_ahb);
    core_running = 1'b0;
    ahb_running  = 1'b0;
    #(4 * HALF_NS);

    // AHB clock alone: an AHB chain with a core flop stops
    ahb_running = 1'b1;
    repeat (ahb_bits + MARGIN) @(posedge clk_ahb);
    ahb_running = 1'b0;
    #(4 * HALF_NS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches(chain, length[chain], invert[chain]) == 0) begin
        $display("scan shift: chain %0d  %4d flops  %4d shifts  %s  pass", chain,
                 length[chain], edges[chain], invert[chain] ? "inverting" : "in phase");
        continue;
      end
      failures++;
      delay = follows(chain, flip);
      if (delay < 0)
        text = "the output follows no delay of the input";
      else
        text = $sformatf("the output follows the input after %0d shifts%s", delay,
                         flip ? ", inverted" : "");
      $error("scan shift: chain %0d of %0d flops %s fails, %0d of %0d bits wrong, %s", chain,
             length[chain], invert[chain] ? "inverting" : "in phase",
             mismatches(chain, length[chain], invert[chain]),
             edges[chain] - length[chain] + 1, text);
    end

    if (failures == 0)
      $display("scan shift: pass, %0d chains, %0d flops, %.1f us shifted", CHAINS, total_flops,
               $realtime / 1000.0);
    else
      $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
