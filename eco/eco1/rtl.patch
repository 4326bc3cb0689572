--- a/rtl/wpe_ahb_regs.sv
+++ b/rtl/wpe_ahb_regs.sv
@@ -45,7 +45,7 @@
   localparam logic [3:0]  REG_JOB_CYCLES   = 4'd7;
   localparam logic [3:0]  REG_STRIPS_DONE  = 4'd8;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5750_4501;
+  localparam logic [31:0] ID_VALUE         = 32'h5750_4502;
   localparam logic [2:0]  SIZE_WORD        = 3'b010;
 
   // ------------------------------------------------------------------------
@@ -138,10 +138,12 @@
   // Register next values
   // ------------------------------------------------------------------------
   logic     irq_enable;
+  logic     done_mask;
   logic     status_done;
   logic     status_aborted;
   logic     status_rejected;
   logic     irq_enable_next;
+  logic     done_mask_next;
   logic     done_next;
   logic     aborted_next;
   logic     rejected_next;
@@ -156,10 +158,11 @@
   assign clear_rejected = write_status & ahb_hwdata[3];
 
   assign irq_enable_next = ctrl_accept ? ahb_hwdata[1] : irq_enable;
+  assign done_mask_next  = ctrl_accept ? ahb_hwdata[2] : done_mask;
   assign done_next       = (status_done & ~clear_done) | done_event;
   assign aborted_next    = (status_aborted & ~clear_aborted) | aborted_event;
   assign rejected_next   = (status_rejected & ~clear_rejected) | rejected_event;
-  assign interrupt_next  = irq_enable_next & (done_next | aborted_next | rejected_next);
+  assign interrupt_next  = irq_enable_next & ((done_next & ~done_mask_next) | aborted_next | rejected_next);
 
   always_comb begin
     job_cfg_next = job_cfg;
@@ -193,7 +196,7 @@
     if (mapped) begin
       case (index)
         REG_ID:           read_value = ID_VALUE;
-        REG_CTRL:         read_value = {30'd0, irq_enable_next, 1'b0};
+        REG_CTRL:         read_value = {29'd0, done_mask_next, irq_enable_next, 1'b0};
         REG_STATUS:       read_value = {27'd0, core_in_reset, rejected_next, aborted_next,
                                         done_next, busy_now};
         REG_JOB:          read_value = {10'd0, job_cfg_next.strip_count, 2'd0,
@@ -226,6 +229,7 @@
       write_fit              <= 1'b0;
       start                  <= 1'b0;
       irq_enable             <= 1'b0;
+      done_mask              <= 1'b0;
       status_done            <= 1'b0;
       status_aborted         <= 1'b0;
       status_rejected        <= 1'b0;
@@ -251,6 +255,7 @@
       write_fit       <= accept & ahb_hwrite & fit_target;
       start           <= start_issue;
       irq_enable      <= irq_enable_next;
+      done_mask       <= done_mask_next;
       status_done     <= done_next;
       status_aborted  <= aborted_next;
       status_rejected <= rejected_next;
