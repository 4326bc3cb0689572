// ==========================================================================
// wpe_cdc.sv : start, done, status and counter crossings
// ==========================================================================

module wpe_cdc
  import wpe_pkg::*;
(
  input  logic        clk_ahb,
  input  logic        rst_ahb,
  input  logic        start,
  input  job_cfg_t    job_cfg_ahb,
  output logic        busy,
  output logic        done_event,
  output logic        aborted_event,
  output logic        rejected_event,
  output logic        core_in_reset,
  output logic [31:0] strip_cycles_ahb,
  output logic [31:0] job_cycles_ahb,
  output logic [5:0]  strips_done_ahb,

  input  logic        clk_core,
  input  logic        rst_core,
  output logic        job_start,
  output job_cfg_t    job_cfg_core,
  input  logic        job_end,
  input  logic        job_rejected,
  input  logic [31:0] strip_cycles_core,
  input  logic [31:0] job_cycles_core,
  input  logic        strip_counted_core,
  input  logic        job_counted_core,
  input  logic [5:0]  strips_done_core
);

  // Start runs a four-phase handshake from the AHB side to the core. The
  // report handshake runs the other way and repeats while a job is active,
  // each time carrying a snapshot of the counters. The last snapshot of a job
  // is marked final and carries the done or rejected outcome. A counter is
  // copied only once the core has completed a strip pass or a job since its
  // reset, so the AHB registers keep the last completed counts across a core
  // reset.

  logic        start_req;
  logic        start_ack;
  logic        report_req;
  logic        report_ack;

  logic [31:0] report_strip_cycles;
  logic [31:0] report_job_cycles;
  logic        report_strip_counted;
  logic        report_job_counted;
  logic [5:0]  report_strips_done;
  logic        report_final;
  logic        report_rejected;

  // ========================================================================
  // AHB side
  // ========================================================================
  logic     start_ack_ahb;
  logic     report_req_ahb;
  logic     started;
  logic     abort;
  logic     capture;
  logic     finish;
  logic     raise;
  job_cfg_t config_hold;

  wpe_sync u_start_ack_sync (
    .clk (clk_ahb),
    .d   (start_ack),
    .q   (start_ack_ahb)
  );

  wpe_sync u_report_req_sync (
    .clk (clk_ahb),
    .d   (report_req),
    .q   (report_req_ahb)
  );

  wpe_sync u_core_reset_sync (
    .clk (clk_ahb),
    .d   (rst_core),
    .q   (core_in_reset)
  );

  // Snapshots are taken only for a job this side started, so after an AHB
  // reset the job still running in the core is neither shown nor reported.
  assign abort   = busy & core_in_reset;
  assign capture = report_req_ahb & ~report_ack & busy & started;
  assign finish  = capture & report_final;
  assign raise   = busy & ~started & ~start_req & ~start_ack_ahb & ~core_in_reset;

  always_ff @(posedge clk_ahb) begin
    if (rst_ahb) begin
      busy             <= 1'b0;
      started          <= 1'b0;
      start_req        <= 1'b0;
      report_ack       <= 1'b0;
      done_event       <= 1'b0;
      aborted_event    <= 1'b0;
      rejected_event   <= 1'b0;
      strip_cycles_ahb <= '0;
      job_cycles_ahb   <= '0;
      strips_done_ahb  <= '0;
    end else begin
      report_ack     <= report_req_ahb;
      done_event     <= finish & ~report_rejected;
      rejected_event <= finish & report_rejected;
      aborted_event  <= abort & ~finish;

      if (start) begin
        busy <= 1'b1;
      end else if (finish | abort) begin
        busy <= 1'b0;
      end

      if (finish | abort) begin
        started <= 1'b0;
      end else if (start_req & start_ack_ahb) begin
        started <= 1'b1;
      end

      if (abort | start_ack_ahb) begin
        start_req <= 1'b0;
      end else if (raise) begin
        start_req <= 1'b1;
      end

      if (capture & report_strip_counted) begin
        strip_cycles_ahb <= report_strip_cycles;
      end
      if (capture & report_job_counted) begin
        job_cycles_ahb <= report_job_cycles;
      end
      if (capture) begin
        strips_done_ahb <= report_strips_done;
      end
    end
  end

  // Configuration hold
  // The registers may return to their defaults at an AHB reset while the
  // core is still about to sample the request, so the core samples this
  // copy instead. It changes only as the request rises, and writes to the
  // job registers are refused while busy.
  always_ff @(posedge clk_ahb) begin
    if (raise) begin
      config_hold <= job_cfg_ahb;
    end
  end

  // Qualified crossing: job control captures this on job_start, at least two
  // core cycles after the request that it qualifies rose.
  assign job_cfg_core = config_hold;

  // ========================================================================
  // Core side
  // ========================================================================
  logic start_req_core;
  logic report_ack_core;
  logic armed;
  logic job_active;
  logic final_pending;
  logic rejected_pending;
  logic accept;
  logic load;

  wpe_sync u_start_req_sync (
    .clk (clk_core),
    .d   (start_req),
    .q   (start_req_core)
  );

  wpe_sync u_report_ack_sync (
    .clk (clk_core),
    .d   (report_ack),
    .q   (report_ack_core)
  );

  // A request still high from before a core reset is not taken as new
  assign accept = armed & start_req_core & ~start_ack & ~job_active;

  // Snapshots wait for the start handshake to close, so the AHB side has
  // marked the job started before any final report can reach it.
  assign load = job_active & ~start_ack & ~report_req & ~report_ack_core;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      armed         <= 1'b0;
      start_ack     <= 1'b0;
      job_start     <= 1'b0;
      job_active    <= 1'b0;
      final_pending <= 1'b0;
      report_req    <= 1'b0;
    end else begin
      armed     <= armed | ~start_req_core;
      job_start <= accept;

      if (accept) begin
        start_ack <= 1'b1;
      end else if (~start_req_core) begin
        start_ack <= 1'b0;
      end

      if (accept) begin
        job_active <= 1'b1;
      end else if (report_req & report_ack_core & report_final) begin
        job_active <= 1'b0;
      end

      if (job_end) begin
        final_pending <= 1'b1;
      end else if (load) begin
        final_pending <= 1'b0;
      end

      if (load) begin
        report_req <= 1'b1;
      end else if (report_ack_core) begin
        report_req <= 1'b0;
      end
    end
  end

  // Report hold
  // No reset: the AHB side may be sampling the snapshot as a core reset
  // arrives, and no new snapshot is taken until the next job.
  always_ff @(posedge clk_core) begin
    if (job_end) begin
      rejected_pending <= job_rejected;
    end
    if (load) begin
      report_strip_cycles  <= strip_cycles_core;
      report_job_cycles    <= job_cycles_core;
      report_strip_counted <= strip_counted_core;
      report_job_counted   <= job_counted_core;
      report_strips_done   <= strips_done_core;
      report_final         <= final_pending;
      report_rejected      <= rejected_pending;
    end
  end

endmodule
