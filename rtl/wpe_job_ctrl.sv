// ==========================================================================
// wpe_job_ctrl.sv : job and strip sequencing, context and job record
// ==========================================================================

module wpe_job_ctrl
  import wpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        job_start,
  input  job_cfg_t    job_cfg,
  output logic        job_end,
  output logic        job_rejected,

  input  logic        fill_ready,
  output logic        strip_start,
  output strip_cfg_t  strip_cfg,
  input  logic        fill_strip_done,
  input  logic        search_strip_done,
  input  logic        moments_strip_done,

  output logic        store_clear_start,
  input  logic        store_clear_done,

  output logic        fit_start,
  output fit_cfg_t    fit_cfg,
  input  logic        fit_done,
  input  luma_param_t fit_luma,

  output logic        record_valid,
  output logic [63:0] record,
  input  logic        record_ready,
  input  logic        records_sent,

  output logic        strip_counted,
  output logic        job_counted,

  output logic [31:0] strip_cycles,
  output logic [31:0] job_cycles,
  output logic [5:0]  strips_done
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    CLEAR,
    STRIP,
    RUN,
    FIT,
    RECORD,
    DRAIN
  } state_t;

  state_t      state;
  job_cfg_t    job;
  logic [1:0]  tag;
  logic [5:0]  strip;
  logic [5:0]  remaining;
  logic        first;
  logic        continues;
  logic        above_valid;
  logic        fill_seen;
  logic        search_seen;
  logic        moments_seen;
  luma_param_t luma;
  logic [31:0] job_counter;
  logic [31:0] strip_counter;

  // Context
  logic        context_valid;
  logic [1:0]  context_quadrant;
  logic [3:0]  context_reference;
  logic [5:0]  context_next;
  logic        fit_valid;

  // ------------------------------------------------------------------------
  // Job checks
  // ------------------------------------------------------------------------
  logic [6:0] strip_end;
  logic       same_target;
  logic       out_of_range;
  logic       reject;
  logic       job_continues;
  logic       clear_needed;
  logic [1:0] next_tag;

  assign strip_end     = {1'b0, job.first_strip} + {1'b0, job.strip_count};
  assign same_target   = (context_quadrant == job.quadrant) & (context_reference == job.reference);
  assign out_of_range  = strip_end > 7'(STRIPS);
  assign reject        = out_of_range | (job.pass & ~(fit_valid & same_target));
  assign job_continues = ~job.pass & context_valid & same_target & (context_next == job.first_strip);
  assign clear_needed  = ~reject & ~job.pass & ~job_continues;
  assign next_tag      = (tag == 2'd3) ? 2'd1 : tag + 2'd1;

  // ------------------------------------------------------------------------
  // Strip completion
  // ------------------------------------------------------------------------
  logic fill_finished;
  logic search_finished;
  logic moments_finished;
  logic strip_finished;
  logic strip_has_above;

  assign fill_finished    = fill_seen | fill_strip_done;
  assign search_finished  = search_seen | search_strip_done;
  assign moments_finished = moments_seen | moments_strip_done | job.pass;
  assign strip_finished   = fill_finished & search_finished & moments_finished;
  assign strip_has_above  = (continues | ~first) & (strip != 6'd0) & (strip != 6'd17);

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= IDLE;
      tag               <= 2'd0;
      job_end           <= 1'b0;
      job_rejected      <= 1'b0;
      strip_start       <= 1'b0;
      store_clear_start <= 1'b0;
      fit_start         <= 1'b0;
      record_valid      <= 1'b0;
      strip_cycles      <= '0;
      job_cycles        <= '0;
      strip_counted     <= 1'b0;
      job_counted       <= 1'b0;
      strips_done       <= '0;
      context_valid     <= 1'b0;
      fit_valid         <= 1'b0;
    end else begin
      job_end           <= 1'b0;
      strip_start       <= 1'b0;
      store_clear_start <= 1'b0;
      fit_start         <= 1'b0;

      case (state)
        IDLE: begin
          if (job_start) begin
            strips_done <= '0;
            state       <= CHECK;
          end
        end

        CHECK: begin
          if (reject) begin
            job_end      <= 1'b1;
            job_rejected <= 1'b1;
            state        <= IDLE;
          end else if (clear_needed) begin
            store_clear_start <= 1'b1;
            context_valid     <= 1'b1;
            fit_valid         <= 1'b0;
            tag               <= next_tag;
            state             <= CLEAR;
          end else begin
            tag   <= next_tag;
            state <= STRIP;
          end
        end

        CLEAR: begin
          if (store_clear_done) begin
            state <= STRIP;
          end
        end

        STRIP: begin
          if (remaining == 6'd0) begin
            if (job.fit) begin
              fit_start <= 1'b1;
              state     <= FIT;
            end else begin
              record_valid <= 1'b1;
              job_cycles   <= job_counter;
              job_counted  <= 1'b1;
              state        <= RECORD;
            end
          end else if (fill_ready) begin
            strip_start <= 1'b1;
            state       <= RUN;
          end
        end

        RUN: begin
          if (strip_finished) begin
            strips_done   <= strips_done + 6'd1;
            strip_cycles  <= strip_counter;
            strip_counted <= 1'b1;
            state         <= STRIP;
          end
        end

        FIT: begin
          if (fit_done) begin
            fit_valid    <= 1'b1;
            record_valid <= 1'b1;
            job_cycles   <= job_counter;
            job_counted  <= 1'b1;
            state        <= RECORD;
          end
        end

        // The job ends once its job record, the last record it gives, has
        // left the output stage on the result stream
        RECORD: begin
          if (record_ready) begin
            record_valid <= 1'b0;
            state        <= DRAIN;
          end
        end

        DRAIN: begin
          if (records_sent) begin
            job_end      <= 1'b1;
            job_rejected <= 1'b0;
            state        <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Job, strip and context fields
  // ------------------------------------------------------------------------
  // These need no reset: each is written before it is read in a job, and the
  // context is guarded by context_valid and fit_valid. The job is captured on
  // job_start alone to keep the state decode off its 62 enables, because
  // job_start never arrives while a job runs.
  always_ff @(posedge clk) begin
    if (job_start) begin
      job <= job_cfg;
    end

    if (state == CHECK) begin
      strip     <= job.first_strip;
      remaining <= job.strip_count;
      first     <= 1'b1;
      continues <= job_continues;
    end
    if ((state == CHECK) & clear_needed) begin
      context_quadrant  <= job.quadrant;
      context_reference <= job.reference;
      context_next      <= job.first_strip;
    end

    if ((state == STRIP) & (remaining != 6'd0)) begin
      above_valid  <= strip_has_above;
      fill_seen    <= 1'b0;
      search_seen  <= 1'b0;
      moments_seen <= 1'b0;
    end
    if (state == RUN) begin
      fill_seen    <= fill_finished;
      search_seen  <= search_finished;
      moments_seen <= moments_seen | moments_strip_done;
    end
    if ((state == RUN) & strip_finished) begin
      strip     <= strip + 6'd1;
      remaining <= remaining - 6'd1;
      first     <= 1'b0;
    end
    if ((state == RUN) & strip_finished & ~job.pass) begin
      context_next <= strip + 6'd1;
    end

    if ((state == FIT) & fit_done) begin
      luma <= fit_luma;
    end
  end

  // ------------------------------------------------------------------------
  // Cycle counters
  // ------------------------------------------------------------------------
  // Each counter is split into halves with a registered carry, so that no
  // path ripples through 32 bits. job_counter reads N + 1 in the Nth cycle
  // after job_start, which is the job record's count when it is loaded, and
  // strip_counter reads N in the Nth cycle after strip_start.
  logic [15:0] job_count_low;
  logic [15:0] job_count_high;
  logic        job_carry;
  logic [15:0] strip_count_low;
  logic [15:0] strip_count_high;
  logic        strip_carry;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      job_count_low  <= 16'd2;
      job_count_high <= '0;
      job_carry      <= 1'b0;
    end else begin
      job_count_low  <= job_count_low + 16'd1;
      job_count_high <= job_count_high + {15'd0, job_carry};
      job_carry      <= (job_count_low == 16'hFFFE);
    end

    if (state == RUN) begin
      strip_count_low  <= strip_count_low + 16'd1;
      strip_count_high <= strip_count_high + {15'd0, strip_carry};
      strip_carry      <= (strip_count_low == 16'hFFFE);
    end else begin
      strip_count_low  <= '0;
      strip_count_high <= '0;
      strip_carry      <= 1'b0;
    end
  end

  assign job_counter   = {job_count_high, job_count_low};
  assign strip_counter = {strip_count_high, strip_count_low};

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------
  assign strip_cfg.tag         = tag;
  assign strip_cfg.quadrant    = job.quadrant;
  assign strip_cfg.reference   = job.reference;
  assign strip_cfg.strip       = strip;
  assign strip_cfg.pass        = job.pass;
  assign strip_cfg.above_valid = above_valid;
  assign strip_cfg.threshold   = job.threshold;
  assign strip_cfg.urp_limit   = job.urp_limit;
  assign strip_cfg.luma_weight = luma.weight;
  assign strip_cfg.luma_offset = luma.offset;
  assign strip_cfg.luma_denom  = luma.denom;

  assign fit_cfg.quadrant     = job.quadrant;
  assign fit_cfg.reference    = job.reference;
  assign fit_cfg.limit        = job.limit;
  assign fit_cfg.luma_denom   = job.luma_denom;
  assign fit_cfg.chroma_denom = job.chroma_denom;

  assign record = {RECORD_JOB, tag, job.quadrant, job.reference, job.pass, job.fit,
                   job.first_strip, strips_done, 6'd0, job_cycles};

endmodule
