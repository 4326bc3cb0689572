--- a/tb/ogee_wpe_tb.sv
+++ b/tb/ogee_wpe_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [11:0] REG_JOB_CYCLES   = 12'h01C;
   localparam logic [11:0] REG_STRIPS_DONE  = 12'h020;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5750_4501;
+  localparam logic [31:0] ID_VALUE         = 32'h5750_4502;
   localparam logic [31:0] SEARCH_DEFAULT   = 32'h0008_0200;
   localparam logic [31:0] FIT_DEFAULT      = 32'h0066_0040;
   localparam logic [31:0] JOB_MASK         = 32'h003F_3FFF;
@@ -36,6 +36,10 @@
   localparam logic [31:0] STATUS_CORE_RESET = 32'h10;
   localparam logic [31:0] STATUS_STICKY     = 32'h0E;
 
+  localparam logic [31:0] CTRL_START        = 32'h1;
+  localparam logic [31:0] CTRL_IRQ_EN       = 32'h2;
+  localparam logic [31:0] CTRL_DONE_MASK    = 32'h4;
+
   localparam logic [2:0]  SIZE_WORD        = 3'd2;
   localparam logic [1:0]  TRANS_IDLE       = 2'd0;
   localparam logic [1:0]  TRANS_NONSEQ     = 2'd2;
@@ -665,6 +669,15 @@
   longint      start_write_cycle = 0;
   int          foreign_left = 0;
 
+  // DONE_MASK check samples
+  bit          ctrl_wait_allowed = 1'b0;
+  bit          data_ended     = 1'b0;
+  int          data_end_waits = 0;
+  logic        data_end_irq   = 1'b0;
+  logic        irq_after_data = 1'b0;
+  bit          irq_watch      = 1'b0;
+  bit          irq_rose       = 1'b0;
+
   always @(posedge clk_ahb) begin : ahb_master
     bit          in_reset;
     bit          ready;
@@ -685,8 +698,11 @@
         if (!dut_data_phase && (!ahb_hreadyout || ahb_hresp))
           fail("AHB response outside a transfer");
         // START is only seen in the write data, so its ERROR may follow
-        // one wait state. Every OKAY response has none.
-        if (dut_data_phase && ahb_hreadyout && !ahb_hresp && data_phase_waits > 0)
+        // one wait state. Every OKAY response has none, except a CTRL write
+        // with START clear while BUSY, which has one; only the DONE_MASK
+        // checks make that write, and they flag it.
+        if (dut_data_phase && ahb_hreadyout && !ahb_hresp &&
+            data_phase_waits > (ctrl_wait_allowed ? 1 : 0))
           fail("AHB wait state on an OKAY transfer");
         if (data_phase_waits > 2)
           fail("AHB slave holds the bus");
@@ -696,6 +712,18 @@
           fail("AHB ERROR response without its second cycle");
       end
     end
+
+    // samples at each data phase end
+    if (data_ended)
+      irq_after_data = ahb_irq;
+    data_ended = dut_data_phase && ahb_hreadyout;
+    if (data_ended) begin
+      data_end_irq   = ahb_irq;
+      data_end_waits = data_phase_waits;
+    end
+    if (irq_watch && ahb_irq === 1'b1)
+      irq_rose = 1'b1;
+
     error_first_cycle = dut_data_phase && !in_reset && !ahb_hreadyout && ahb_hresp;
     if (dut_data_phase && !in_reset && !ahb_hreadyout && !ahb_hresp)
       data_phase_waits++;
@@ -874,6 +902,10 @@
   int  abort_cycles        = -1;
   bit  abort_hold_result   = 1'b0;
   int  jobs_run            = 0;
+  string mask_plan         = "";
+  int  mask_level          = 0;
+  int  mask_checks         = 0;
+  int  mask_failures       = 0;
 
   // ========================================================================
   // Resets
@@ -1101,7 +1133,7 @@
     reg_write(REG_FIT, 32'h0052_A5A5);
     reg_expect(REG_FIT, 32'h0052_A5A5, "FIT pattern");
     reg_write(REG_CTRL, 32'hFFFF_FFFE);
-    reg_expect(REG_CTRL, 32'h2, "CTRL fields");
+    reg_expect(REG_CTRL, 32'h6, "CTRL fields");
     ahb_idle(2);
     if (ahb_irq)
       fail("interrupt with no status bit set");
@@ -1347,6 +1379,14 @@
     job_value = 32'(quadrant) | (32'(reference) << 2) | (32'(pass) << 6) | (32'(fit) << 7) |
                 (32'(first) << 8) | (32'(count) << 16);
     reg_write(REG_JOB, job_value);
+
+    // DONE_MASK plans drive START and the end of the job themselves
+    if (mask_plan != "") begin
+      mask_job(count, pass, abort);
+      mask_plan = "";
+      return;
+    end
+
     reg_write(REG_CTRL, {30'h0, irq_enable, 1'b1});
     start_cycle = start_write_cycle;
     if (flush_at_start && flush_state == 0)
@@ -1492,6 +1532,283 @@
   endtask
 
   // ========================================================================
+  // DONE_MASK checks
+  // ========================================================================
+
+  // A check prints its line and the run goes on, so that one run lists every
+  // check that fails; the end of the scenario fails the run if any did.
+  function automatic void report_check(string name, bit passed, string detail);
+    mask_checks++;
+    if (passed) begin
+      $display("check %s: pass", name);
+    end else begin
+      mask_failures++;
+      $display("check %s: FAIL (%s)", name, detail);
+    end
+  endfunction
+
+  function automatic string response(bit error);
+    if (error)
+      return "ERROR";
+    return "OKAY";
+  endfunction
+
+  // CTRL write, read next cycle
+  task automatic ctrl_write_read(logic [31:0] value, output logic [31:0] data, output bit error);
+    ahb_op_t     op;
+    ahb_result_t results [$];
+    op.select        = 1'b1;
+    op.trans         = TRANS_NONSEQ;
+    op.write         = 1'b1;
+    op.addr          = REG_CTRL;
+    op.data          = value;
+    op.size          = SIZE_WORD;
+    op.reset_edge    = 0;
+    op.foreign_waits = 0;
+    ahb_ops.push_back(op);
+    op.write         = 1'b0;
+    ahb_ops.push_back(op);
+    collect_results(2, results);
+    data       = results[1].rdata;
+    error      = results[0].error || results[1].error;
+    irq_enable = value[1];
+  endtask
+
+  task automatic mask_registers();
+    logic [31:0] data;
+    logic [31:0] first;
+    logic [31:0] second;
+    bit          first_error;
+    bit          second_error;
+
+    if (jobs_run != 0)
+      fail("DONE_MASK register checks must come before any job");
+    reg_read(REG_CTRL, data);
+    report_check("reset_ctrl", data === 32'h0, $sformatf("CTRL reads %h after reset", data));
+    reg_read(REG_ID, data);
+    report_check("id_revision", data === ID_VALUE,
+                 $sformatf("ID reads %h, expected %h", data, ID_VALUE));
+
+    ctrl_write_read(CTRL_IRQ_EN | CTRL_DONE_MASK, first, first_error);
+    ctrl_write_read(CTRL_DONE_MASK, second, second_error);
+    report_check("masked_readback", !first_error && !second_error &&
+                 first === (CTRL_IRQ_EN | CTRL_DONE_MASK) && second === CTRL_DONE_MASK,
+                 $sformatf("CTRL reads %h after a write of 6 and %h after a write of 4", first,
+                           second));
+
+    ctrl_write_read(CTRL_IRQ_EN, first, first_error);
+    ctrl_write_read(32'h0, second, second_error);
+    report_check("unmasked_readback", !first_error && !second_error &&
+                 first === CTRL_IRQ_EN && second === 32'h0,
+                 $sformatf("CTRL reads %h after a write of 2 and %h after a write of 0", first,
+                           second));
+  endtask
+
+  task automatic close_mask_job(longint deadline);
+    if (job_total == 0)
+      core_idle(600);
+    wait_records(deadline);
+    core_idle(8);
+    if (job_total == 0 && (job_requests != 0 || job_received != 0))
+      fail("rejected job made requests or records");
+    if (expected_request_total != 0)
+      fail($sformatf("job %0d left %0d beats of its fetch plan unrequested", job_index,
+                     expected_request_total));
+    if (job_total > 0 && !job_record_seen)
+      fail("no job record");
+    job_open = 1'b0;
+    $display("job %0d (%s plan) ended, %0d records", job_index, mask_plan, job_received);
+  endtask
+
+  task automatic mask_job(int count, int pass, bit abort);
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [31:0] ctrl;
+    ahb_result_t result;
+    longint      start_cycle;
+    longint      deadline;
+    longint      fall_cycle;
+    logic        during;
+    logic        after;
+    logic        level;
+    bit          done_pending;
+    int          waits;
+
+    if (abort != (mask_plan == "aborted"))
+      fail({"scenario: job line does not suit the DONE_MASK plan ", mask_plan});
+    ctrl = (mask_level != 0 && (mask_plan == "rejected" || mask_plan == "aborted")) ?
+           (CTRL_IRQ_EN | CTRL_DONE_MASK) : CTRL_IRQ_EN;
+    reg_read(REG_STATUS, status);
+    done_pending = status[1];
+    reg_write(REG_CTRL, ctrl | CTRL_START);
+    start_cycle = start_write_cycle;
+    deadline    = start_cycle + request_budget(count, pass);
+
+    case (mask_plan)
+      "done_pending": begin
+        wait_status(STATUS_STICKY | STATUS_BUSY, STATUS_DONE, 4000, "DONE_MASK job", status);
+        close_mask_job(deadline);
+        ahb_idle(2);
+        report_check("unmasked_irq_done", ahb_irq === 1'b1,
+                     "ahb_irq low with DONE set and DONE_MASK 0");
+
+        // mask toggled with DONE set
+        reg_write(REG_CTRL, CTRL_IRQ_EN | CTRL_DONE_MASK);
+        ahb_idle(2);
+        during = data_end_irq;
+        after  = irq_after_data;
+        reg_read(REG_STATUS, status);
+        report_check("masked_done_pending",
+                     during === 1'b1 && after === 1'b0 && status == STATUS_DONE,
+                     $sformatf("ahb_irq %b in the data phase of the write, %b after it, STATUS %h",
+                               during, after, status));
+        reg_write(REG_CTRL, CTRL_IRQ_EN);
+        ahb_idle(2);
+        after = irq_after_data;
+        reg_read(REG_STATUS, status);
+        report_check("unmasked_done_pending", after === 1'b1 && status == STATUS_DONE,
+                     $sformatf("ahb_irq %b after DONE_MASK cleared, STATUS %h", after, status));
+        reg_write(REG_STATUS, STATUS_DONE);
+        reg_expect(REG_STATUS, 32'h0, "STATUS after clearing DONE");
+      end
+
+      "busy": begin
+        reg_read(REG_STATUS, status);
+        if (!status[0])
+          fail($sformatf("STATUS %h right after START, BUSY expected", status));
+
+        // refused with START set
+        bus_op(1'b1, TRANS_NONSEQ, 1'b1, REG_CTRL, CTRL_START | CTRL_DONE_MASK, SIZE_WORD,
+               result);
+        reg_read(REG_CTRL, data);
+        report_check("busy_refused", result.error && data === CTRL_IRQ_EN,
+                     $sformatf("%s response, CTRL then reads %h", response(result.error),
+                               data));
+
+        // accepted after one wait state
+        ctrl_wait_allowed = 1'b1;
+        bus_op(1'b1, TRANS_NONSEQ, 1'b1, REG_CTRL, CTRL_IRQ_EN | CTRL_DONE_MASK, SIZE_WORD,
+               result);
+        ctrl_wait_allowed = 1'b0;
+        waits     = data_end_waits;
+        irq_rose  = 1'b0;
+        irq_watch = 1'b1;
+        reg_read(REG_CTRL, data);
+        report_check("busy_wait_state", !result.error && waits == 1,
+                     $sformatf("%s response, wait states %0d", response(result.error),
+                               waits));
+        report_check("masked_busy_write", data === (CTRL_IRQ_EN | CTRL_DONE_MASK),
+                     $sformatf("CTRL reads %h after the write", data));
+
+        // DONE under the mask
+        wait_status(STATUS_STICKY | STATUS_BUSY, STATUS_DONE, 4000, "DONE_MASK job", status);
+        ahb_idle(2);
+        irq_watch = 1'b0;
+        close_mask_job(deadline);
+        report_check("masked_done_sets", !irq_rose,
+                     "ahb_irq rose as DONE set with DONE_MASK 1");
+      end
+
+      "rejected": begin
+        if (mask_level != 0 && !done_pending)
+          fail("scenario: REJECTED under the mask is checked with DONE set");
+        wait_status(STATUS_REJECTED | STATUS_BUSY, STATUS_REJECTED, 400, "rejected job",
+                    status);
+        ahb_idle(2);
+        level = ahb_irq;
+        close_mask_job(deadline);
+        report_check((mask_level != 0) ? "errors_rejected" : "unmasked_irq_rejected",
+                     level === 1'b1, $sformatf("ahb_irq low with REJECTED set, DONE_MASK %0d",
+                                               mask_level != 0));
+        reg_write(REG_STATUS, STATUS_REJECTED);
+        ahb_idle(2);
+        level = ahb_irq;
+        reg_read(REG_STATUS, status);
+        if (done_pending)
+          report_check("masked_rejected_cleared", level === 1'b0 && status == STATUS_DONE,
+                       $sformatf("ahb_irq %b after REJECTED cleared, STATUS %h", level, status));
+        reg_write(REG_STATUS, STATUS_STICKY);
+        reg_expect(REG_STATUS, 32'h0, "STATUS after clearing REJECTED");
+      end
+
+      "aborted": begin
+        // reset with beats in flight
+        while (core_cycle < start_cycle + 2000 || outstanding_beats() < 2) begin
+          @(posedge clk_core);
+          if (core_cycle > deadline)
+            fail("no beats outstanding before the abort");
+        end
+        if (job_record_seen)
+          fail("job ended before its abort point");
+        job_abort_armed = 1'b1;
+        drop_core_reset_pin();
+        fall_cycle = core_cycle;
+        wait_status(STATUS_CORE_RESET | STATUS_ABORTED | STATUS_BUSY | STATUS_DONE,
+                    STATUS_CORE_RESET | STATUS_ABORTED, 100, "core reset during a job", status);
+        ahb_idle(2);
+        level = ahb_irq;
+        while (core_cycle < fall_cycle + reset_cycles)
+          @(posedge clk_core);
+        raise_core_reset_pin();
+        wait_status(STATUS_CORE_RESET, 32'h0, 100, "core leaving reset", status);
+        if (job_open)
+          fail("job still open after its core reset");
+        report_check((mask_level != 0) ? "errors_aborted" : "unmasked_irq_aborted",
+                     level === 1'b1, $sformatf("ahb_irq low with ABORTED set, DONE_MASK %0d",
+                                               mask_level != 0));
+        reg_write(REG_STATUS, STATUS_ABORTED);
+        reg_expect(REG_STATUS, 32'h0, "STATUS after clearing ABORTED");
+        $display("job %0d (aborted plan) aborted after %0d of %0d records", job_index,
+                 job_received, job_total);
+      end
+
+      default: fail({"unknown DONE_MASK plan ", mask_plan});
+    endcase
+  endtask
+
+  // AHB reset among CTRL accesses
+  task automatic mask_ahb_reset();
+    ahb_op_t     op;
+    ahb_result_t results [$];
+
+    reg_write(REG_CTRL, CTRL_IRQ_EN | CTRL_DONE_MASK);
+    op.select        = 1'b1;
+    op.trans         = TRANS_NONSEQ;
+    op.addr          = REG_CTRL;
+    op.data          = CTRL_IRQ_EN | CTRL_DONE_MASK;
+    op.size          = SIZE_WORD;
+    op.reset_edge    = 0;
+    op.foreign_waits = 0;
+    for (int i = 0; i < 12; i++) begin
+      op.write = (i % 2 == 0);
+      ahb_ops.push_back(op);
+    end
+    ahb_idle(3);
+    #0.9;
+    rst_ahb_n = 1'b0;
+    collect_results(12, results);
+    report_check("masked_before_reset", !results[1].error &&
+                 results[1].rdata === (CTRL_IRQ_EN | CTRL_DONE_MASK),
+                 $sformatf("CTRL reads %h before the AHB reset", results[1].rdata));
+    ahb_idle(reset_cycles);
+
+    // read in the first cycle after the reset
+    op.write      = 1'b0;
+    op.reset_edge = 3;
+    ahb_ops.push_back(op);
+    @(posedge clk_ahb);
+    #0.9;
+    rst_ahb_n = 1'b1;
+    collect_results(1, results);
+    irq_enable = 1'b0;
+    report_check("ahb_reset_first_access", !results[0].error && results[0].rdata === 32'h0,
+                 $sformatf("%s response, CTRL reads %h in the first cycle after the AHB reset",
+                           response(results[0].error), results[0].rdata));
+    ahb_idle(2);
+    reg_expect(REG_STATUS, 32'h0, "STATUS after an AHB reset");
+  endtask
+
+  // ========================================================================
   // Throughput figure
   // ========================================================================
 
@@ -1578,6 +1895,18 @@
       "register_test":     register_test();
       "test_mode_reset":   test_mode_reset();
       "figure":            report_figure(a);
+      "mask_registers":    mask_registers();
+      "mask_done_pending": mask_plan = "done_pending";
+      "mask_busy":         mask_plan = "busy";
+      "mask_rejected": begin
+        mask_plan  = "rejected";
+        mask_level = a;
+      end
+      "mask_aborted": begin
+        mask_plan  = "aborted";
+        mask_level = a;
+      end
+      "mask_ahb_reset":    mask_ahb_reset();
       "expect_first_beat": begin
         if (first_cycle_beats == 0)
           fail("no beat was offered in the first cycle after a core reset");
@@ -1735,6 +2064,10 @@
       $display("note: %0d vectors were served without a first-vector record", vector_misses);
     $display("%0d jobs, %0d core cycles, longest request run %0d, %0d record pairs", jobs_run,
              core_cycle, request_run_max, record_pairs);
+    if (mask_checks > 0)
+      $display("%0d DONE_MASK checks, %0d failed", mask_checks, mask_failures);
+    if (mask_failures > 0)
+      fail($sformatf("%0d of %0d DONE_MASK checks failed", mask_failures, mask_checks));
     if (!failed)
       $display("BENCH PASS");
     $finish;
--- a/tb/xprop_tb.sv
+++ b/tb/xprop_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [11:0] REG_FIT         = 12'h014;
   localparam logic [11:0] REG_STRIPS_DONE = 12'h020;
 
-  localparam logic [31:0] ID_VALUE        = 32'h5750_4501;
+  localparam logic [31:0] ID_VALUE        = 32'h5750_4502;
   localparam logic [31:0] CTRL_START      = 32'h1;
   localparam logic [31:0] CTRL_IRQ_EN     = 32'h2;
   localparam logic [31:0] STATUS_BUSY     = 32'h01;
@@ -355,6 +355,9 @@
     read(REG_ID, value);
     if (value !== ID_VALUE)
       $error("xprop: ID reads %h", value);
+    read(REG_CTRL, value);
+    if (value[2] !== 1'b0)
+      $error("xprop: DONE_MASK reads %b after reset", value[2]);
     access(REG_STATUS, 1'b0, SIZE_BYTE, 'x, ignored, error);
     if (!error)
       $error("xprop: byte read accepted");
--- a/tests/cases/done_mask.scn
+++ b/tests/cases/done_mask.scn
@@ -0,0 +1,25 @@
+# DONE_MASK after reset, written and read back, and the revision in ID
+bench mask_registers
+
+# DONE with the mask clear, then the mask set and cleared while DONE is set
+bench mask_done_pending
+job 0 0 0 0 0 0
+
+# CTRL writes while BUSY, then DONE sets under the mask and stays set
+bench mask_busy
+job 0 0 0 1 0 0
+
+# REJECTED under the mask with DONE set, then with the mask clear
+bench mask_rejected 1
+job 0 0 0 0 30 5
+bench mask_rejected 0
+job 0 0 0 0 30 5
+
+# ABORTED with the mask clear, then set
+bench mask_aborted 0
+abort 0 0 0 0 0 1
+bench mask_aborted 1
+abort 0 0 0 0 0 1
+
+# AHB reset among CTRL accesses with the mask set
+bench mask_ahb_reset
--- a/tests/cases/done_mask.exp
+++ b/tests/cases/done_mask.exp
@@ -0,0 +1,494 @@
+// Generated by model/expected.py from done_mask.scn; do not edit
+f000000000000001
+4400000000000000
+f000000000000004
+300c400000000100
+340c400000000100
+380c400000000100
+4804000000000000
+f000000000000000
+f000000000000000
+f0000000000000f1
+1000000003100000
+10007e80061e0000
+1000800404ef0000
+1000c07e047f0000
+1001007e03280000
+10017c0503800000
+1001800403d00000
+1001c07d03150000
+1002007e034e0000
+10027e8503b50000
+1002be8302e80000
+1002c00102b30000
+1003017e02d90000
+10037d85035f0000
+1003be8301fe0000
+1003c10102a40000
+10040001028b0000
+1004400002f80000
+1004be8203130000
+1004ff8004f10000
+1005000304320000
+1005400202a40000
+1005be8202a80000
+1005fe8004f10000
+1006000304d70000
+10067e8201930000
+1006be81031d0000
+1006feff0a1d0000
+10073e8503dd0000
+10077d0203bc0000
+1007beff02ce0000
+1007c00304c30000
+10083e8601890000
+1008400103170000
+1008807f02b90000
+1008c002037c0000
+10093e86010d0000
+1009400102050000
+1009800202360000
+1009c00102d30000
+100a3e8501820000
+100a407f03040000
+100a800306ca0000
+100aff8303550000
+100b3e84036c0000
+100b407d01e40000
+100b800406b00000
+100bfe8302b60000
+100c3e8403c50000
+100c407c01d00000
+100cbe88030e0000
+100cfd0305370000
+100d3e8404780000
+100d400001fe0000
+100dbe8801f00000
+100dc00102a00000
+100e3e8201b10000
+100e410102e90000
+100ebd0801ee0000
+100ec00101fd0000
+100f3e8201fe0000
+100f7e8103130000
+100fbd8402d90000
+100ffe8002bd0000
+10103e8202a50000
+10107d02038e0000
+1010bd0402670000
+1010feff02c20000
+1011007e03380000
+10117c05032e0000
+1011be8402f20000
+1011fefe026b0000
+1012007e032e0000
+10127e8503a50000
+1012be8302e00000
+1012fe8002cf0000
+1013007d04e10000
+10137d85038f0000
+1013be8301fe0000
+1013fe8101910000
+1014000102a80000
+1014400002f60000
+1014be82030a0000
+1014fe8102a40000
+10150003042e0000
+1015400202dc0000
+1015be8202b00000
+1015fe8004fc0000
+1016000304900000
+10167e82018c0000
+1016be81031b0000
+1016feff0a140000
+10173e8503da0000
+10177d0203500000
+1017beff02da0000
+1017c00304f80000
+10183e86018c0000
+10184001037d0000
+1018807f03180000
+1018c00203820000
+10193e8601120000
+1019400101ce0000
+1019800102190000
+1019c00102e60000
+101a3e8501770000
+101a407f02ce0000
+101a800306660000
+101ac00203330000
+101b3e84035e0000
+101b407d01d00000
+101bbe8404bf0000
+101bfe8302bf0000
+101c3e8403c70000
+101c407c01de0000
+101cbe88031d0000
+101cfe8305bb0000
+101d3e8404830000
+101d400002080000
+101dbe8801e40000
+101dc00102aa0000
+101e3e8301ff0000
+101e410102d80000
+101ebd0801e30000
+101ec00102760000
+101f3e8201ec0000
+101f7e81031a0000
+101fbd8402850000
+101ffe8002b70000
+10203e8202a20000
+10207d0203600000
+1020bd0402500000
+1020feff02c70000
+10213e81032b0000
+10217c05036e0000
+1021be8402e30000
+1021fefe02620000
+10223eff03130000
+10227c0803fd0000
+1022be8302e90000
+1022fe8002e30000
+1023007e04940000
+10237c0702bb0000
+1023be8201740000
+1023fe81018c0000
+10240001029b0000
+10244000030b0000
+1024be8203180000
+1024fe8102aa0000
+10250003042a0000
+1025400202a50000
+1025be8202a90000
+1025fe8004fb0000
+1026000304850000
+10267e8201ac0000
+1026be8003200000
+1026feff0a290000
+10273e8503d80000
+10277d0203b80000
+1027beff02ed0000
+1027c00305020000
+10283e8601940000
+1028400103210000
+1028807f02bb0000
+1028c00203540000
+10293e86011a0000
+1029400101fd0000
+1029800102160000
+1029c00102e20000
+102a3e8501770000
+102a407f03190000
+102a800306c60000
+102ac002038f0000
+102b3e84036e0000
+102b407d01eb0000
+102b800406b60000
+102bfe8402b70000
+102c3e8403d40000
+102c407c01840000
+102cbe88031b0000
+102cfd8304d70000
+102d3e8404730000
+102d400002360000
+102dbe8801ef0000
+102dc00102a10000
+102e3e8201a70000
+102e410102e30000
+102ebd0801c80000
+102ec00102780000
+102f3e8201ec0000
+102f7e8103190000
+102fbd8402f40000
+102ffe8002c40000
+10303e8202b20000
+10307d02037a0000
+1030bd04024e0000
+1030feff02c30000
+1031007e035a0000
+10317c05031a0000
+1031be8402eb0000
+1031fefe02670000
+1032007e03310000
+10327e8503c10000
+1032be8302d20000
+1032fe8002d10000
+1033017e02ce0000
+10337d0603620000
+1033be82017c0000
+1033fe81018f0000
+1034000102940000
+1034400003150000
+1034be8203080000
+1034fe8102aa0000
+10350003040a0000
+10354002029c0000
+1035be8202a80000
+1035fe8004fb0000
+10360003047b0000
+10367e8201ae0000
+1036be8003320000
+1036feff0a2c0000
+10373e8503d70000
+10377d8203ab0000
+1037beff02eb0000
+1037c00305250000
+10383e8601800000
+10384001031a0000
+1038807f02ba0000
+1038c00203990000
+10393e8601210000
+10394001022e0000
+10398002027a0000
+1039c00103230000
+103a3e8501690000
+103a407f032e0000
+103a800306710000
+103ac00203460000
+103b3e84036b0000
+103b407d01de0000
+103bbe8404c30000
+103bfe8302ab0000
+4c00004000000000
+f0000000000000f1
+1000000003100000
+10007e80061e0000
+1000800404ef0000
+1000c07e047f0000
+1001007e03280000
+10017c0503800000
+1001800403d00000
+1001c07d03150000
+1002007e034e0000
+10027e8503b50000
+1002be8302e80000
+1002c00102b30000
+1003017e02d90000
+10037d85035f0000
+1003be8301fe0000
+1003c10102a40000
+10040001028b0000
+1004400002f80000
+1004be8203130000
+1004ff8004f10000
+1005000304320000
+1005400202a40000
+1005be8202a80000
+1005fe8004f10000
+1006000304d70000
+10067e8201930000
+1006be81031d0000
+1006feff0a1d0000
+10073e8503dd0000
+10077d0203bc0000
+1007beff02ce0000
+1007c00304c30000
+10083e8601890000
+1008400103170000
+1008807f02b90000
+1008c002037c0000
+10093e86010d0000
+1009400102050000
+1009800202360000
+1009c00102d30000
+100a3e8501820000
+100a407f03040000
+100a800306ca0000
+100aff8303550000
+100b3e84036c0000
+100b407d01e40000
+100b800406b00000
+100bfe8302b60000
+100c3e8403c50000
+100c407c01d00000
+100cbe88030e0000
+100cfd0305370000
+100d3e8404780000
+100d400001fe0000
+100dbe8801f00000
+100dc00102a00000
+100e3e8201b10000
+100e410102e90000
+100ebd0801ee0000
+100ec00101fd0000
+100f3e8201fe0000
+100f7e8103130000
+100fbd8402d90000
+100ffe8002bd0000
+10103e8202a50000
+10107d02038e0000
+1010bd0402670000
+1010feff02c20000
+1011007e03380000
+10117c05032e0000
+1011be8402f20000
+1011fefe026b0000
+1012007e032e0000
+10127e8503a50000
+1012be8302e00000
+1012fe8002cf0000
+1013007d04e10000
+10137d85038f0000
+1013be8301fe0000
+1013fe8101910000
+1014000102a80000
+1014400002f60000
+1014be82030a0000
+1014fe8102a40000
+10150003042e0000
+1015400202dc0000
+1015be8202b00000
+1015fe8004fc0000
+1016000304900000
+10167e82018c0000
+1016be81031b0000
+1016feff0a140000
+10173e8503da0000
+10177d0203500000
+1017beff02da0000
+1017c00304f80000
+10183e86018c0000
+10184001037d0000
+1018807f03180000
+1018c00203820000
+10193e8601120000
+1019400101ce0000
+1019800102190000
+1019c00102e60000
+101a3e8501770000
+101a407f02ce0000
+101a800306660000
+101ac00203330000
+101b3e84035e0000
+101b407d01d00000
+101bbe8404bf0000
+101bfe8302bf0000
+101c3e8403c70000
+101c407c01de0000
+101cbe88031d0000
+101cfe8305bb0000
+101d3e8404830000
+101d400002080000
+101dbe8801e40000
+101dc00102aa0000
+101e3e8301ff0000
+101e410102d80000
+101ebd0801e30000
+101ec00102760000
+101f3e8201ec0000
+101f7e81031a0000
+101fbd8402850000
+101ffe8002b70000
+10203e8202a20000
+10207d0203600000
+1020bd0402500000
+1020feff02c70000
+10213e81032b0000
+10217c05036e0000
+1021be8402e30000
+1021fefe02620000
+10223eff03130000
+10227c0803fd0000
+1022be8302e90000
+1022fe8002e30000
+1023007e04940000
+10237c0702bb0000
+1023be8201740000
+1023fe81018c0000
+10240001029b0000
+10244000030b0000
+1024be8203180000
+1024fe8102aa0000
+10250003042a0000
+1025400202a50000
+1025be8202a90000
+1025fe8004fb0000
+1026000304850000
+10267e8201ac0000
+1026be8003200000
+1026feff0a290000
+10273e8503d80000
+10277d0203b80000
+1027beff02ed0000
+1027c00305020000
+10283e8601940000
+1028400103210000
+1028807f02bb0000
+1028c00203540000
+10293e86011a0000
+1029400101fd0000
+1029800102160000
+1029c00102e20000
+102a3e8501770000
+102a407f03190000
+102a800306c60000
+102ac002038f0000
+102b3e84036e0000
+102b407d01eb0000
+102b800406b60000
+102bfe8402b70000
+102c3e8403d40000
+102c407c01840000
+102cbe88031b0000
+102cfd8304d70000
+102d3e8404730000
+102d400002360000
+102dbe8801ef0000
+102dc00102a10000
+102e3e8201a70000
+102e410102e30000
+102ebd0801c80000
+102ec00102780000
+102f3e8201ec0000
+102f7e8103190000
+102fbd8402f40000
+102ffe8002c40000
+10303e8202b20000
+10307d02037a0000
+1030bd04024e0000
+1030feff02c30000
+1031007e035a0000
+10317c05031a0000
+1031be8402eb0000
+1031fefe02670000
+1032007e03310000
+10327e8503c10000
+1032be8302d20000
+1032fe8002d10000
+1033017e02ce0000
+10337d0603620000
+1033be82017c0000
+1033fe81018f0000
+1034000102940000
+1034400003150000
+1034be8203080000
+1034fe8102aa0000
+10350003040a0000
+10354002029c0000
+1035be8202a80000
+1035fe8004fb0000
+10360003047b0000
+10367e8201ae0000
+1036be8003320000
+1036feff0a2c0000
+10373e8503d70000
+10377d8203ab0000
+1037beff02eb0000
+1037c00305250000
+10383e8601800000
+10384001031a0000
+1038807f02ba0000
+1038c00203990000
+10393e8601210000
+10394001022e0000
+10398002027a0000
+1039c00103230000
+103a3e8501690000
+103a407f032e0000
+103a800306710000
+103ac00203460000
+103b3e84036b0000
+103b407d01de0000
+103bbe8404c30000
+103bfe8302ab0000
+4400004000000000
