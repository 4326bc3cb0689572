// ==========================================================================
// wpe_ahb_regs.sv : AHB-Lite slave, register file and interrupt
// ==========================================================================

module wpe_ahb_regs
  import wpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  output job_cfg_t    job_cfg,
  output logic        start,
  input  logic        busy,
  input  logic        done_event,
  input  logic        aborted_event,
  input  logic        rejected_event,
  input  logic        core_in_reset,
  input  logic [31:0] strip_cycles,
  input  logic [31:0] job_cycles,
  input  logic [5:0]  strips_done
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------
  localparam logic [3:0]  REG_ID           = 4'd0;
  localparam logic [3:0]  REG_CTRL         = 4'd1;
  localparam logic [3:0]  REG_STATUS       = 4'd2;
  localparam logic [3:0]  REG_JOB          = 4'd3;
  localparam logic [3:0]  REG_SEARCH       = 4'd4;
  localparam logic [3:0]  REG_FIT          = 4'd5;
  localparam logic [3:0]  REG_STRIP_CYCLES = 4'd6;
  localparam logic [3:0]  REG_JOB_CYCLES   = 4'd7;
  localparam logic [3:0]  REG_STRIPS_DONE  = 4'd8;

  localparam logic [31:0] ID_VALUE         = 32'h5750_4502;
  localparam logic [2:0]  SIZE_WORD        = 3'b010;

  // ------------------------------------------------------------------------
  // Address phase decode
  // ------------------------------------------------------------------------
  logic       transfer;
  logic [3:0] index;
  logic       mapped;
  logic       bad_access;
  logic       ctrl_target;
  logic       status_target;
  logic       job_target;
  logic       search_target;
  logic       fit_target;
  logic       config_target;

  assign transfer      = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign index         = ahb_haddr[5:2];
  assign mapped        = (ahb_haddr[11:6] == '0) & (index <= REG_STRIPS_DONE);
  assign bad_access    = (ahb_hsize != SIZE_WORD) | (ahb_haddr[1:0] != 2'b00);
  assign ctrl_target   = mapped & (index == REG_CTRL);
  assign status_target = mapped & (index == REG_STATUS);
  assign job_target    = mapped & (index == REG_JOB);
  assign search_target = mapped & (index == REG_SEARCH);
  assign fit_target    = mapped & (index == REG_FIT);
  assign config_target = job_target | search_target | fit_target;

  // ------------------------------------------------------------------------
  // Data phase state
  // ------------------------------------------------------------------------
  logic write_ctrl;
  logic write_status;
  logic write_job;
  logic write_search;
  logic write_fit;
  logic error_first;
  logic ctrl_wait;

  // The response registers double as the data phase state
  assign error_first = ahb_hresp & ~ahb_hreadyout;
  assign ctrl_wait   = ~ahb_hresp & ~ahb_hreadyout;

  // ------------------------------------------------------------------------
  // Start and busy
  // ------------------------------------------------------------------------
  // START is in the write data, so a CTRL write addressed while busy is held
  // for one wait state until the data shows whether it must be refused.
  logic busy_held;
  logic ctrl_refuse;
  logic ctrl_accept;
  logic start_issue;
  logic busy_now;

  assign busy_held   = busy | start;
  assign ctrl_refuse = ctrl_wait & ahb_hwdata[0] & busy_held;
  assign ctrl_accept = write_ctrl | (ctrl_wait & ~ctrl_refuse);
  assign start_issue = ctrl_accept & ahb_hwdata[0];
  assign busy_now    = busy_held | start_issue;

  // ------------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------------
  logic refuse;
  logic hold_ctrl;
  logic accept;
  logic hreadyout_next;
  logic hresp_next;

  assign refuse    = bad_access | (ahb_hwrite & config_target & busy_now);
  assign hold_ctrl = ahb_hwrite & ctrl_target & busy_now;
  assign accept    = transfer & ~refuse & ~hold_ctrl;

  always_comb begin
    hreadyout_next = 1'b1;
    hresp_next     = 1'b0;
    if (error_first) begin
      hresp_next = 1'b1;
    end else if (ctrl_wait) begin
      hreadyout_next = ~ctrl_refuse;
      hresp_next     = ctrl_refuse;
    end else if (transfer & refuse) begin
      hreadyout_next = 1'b0;
      hresp_next     = 1'b1;
    end else if (transfer & hold_ctrl) begin
      hreadyout_next = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Register next values
  // ------------------------------------------------------------------------
  logic     irq_enable;
  logic     done_mask;
  logic     status_done;
  logic     status_aborted;
  logic     status_rejected;
  logic     irq_enable_next;
  logic     done_mask_next;
  logic     done_next;
  logic     aborted_next;
  logic     rejected_next;
  logic     interrupt_next;
  logic     clear_done;
  logic     clear_aborted;
  logic     clear_rejected;
  job_cfg_t job_cfg_next;

  assign clear_done     = write_status & ahb_hwdata[1];
  assign clear_aborted  = write_status & ahb_hwdata[2];
  assign clear_rejected = write_status & ahb_hwdata[3];

  assign irq_enable_next = ctrl_accept ? ahb_hwdata[1] : irq_enable;
  assign done_mask_next  = ctrl_accept ? ahb_hwdata[2] : done_mask;
  assign done_next       = (status_done & ~clear_done) | done_event;
  assign aborted_next    = (status_aborted & ~clear_aborted) | aborted_event;
  assign rejected_next   = (status_rejected & ~clear_rejected) | rejected_event;
  assign interrupt_next  = irq_enable_next & ((done_next & ~done_mask_next) | aborted_next | rejected_next);

  always_comb begin
    job_cfg_next = job_cfg;
    if (write_job) begin
      job_cfg_next.quadrant    = ahb_hwdata[1:0];
      job_cfg_next.reference   = ahb_hwdata[5:2];
      job_cfg_next.pass        = ahb_hwdata[6];
      job_cfg_next.fit         = ahb_hwdata[7];
      job_cfg_next.first_strip = ahb_hwdata[13:8];
      job_cfg_next.strip_count = ahb_hwdata[21:16];
    end
    if (write_search) begin
      job_cfg_next.threshold = ahb_hwdata[15:0];
      job_cfg_next.urp_limit = ahb_hwdata[19:16];
    end
    if (write_fit) begin
      job_cfg_next.limit        = ahb_hwdata[15:0];
      job_cfg_next.luma_denom   = ahb_hwdata[18:16];
      job_cfg_next.chroma_denom = ahb_hwdata[22:20];
    end
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------
  // A read addressed as a write completes sees the written value
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (mapped) begin
      case (index)
        REG_ID:           read_value = ID_VALUE;
        REG_CTRL:         read_value = {29'd0, done_mask_next, irq_enable_next, 1'b0};
        REG_STATUS:       read_value = {27'd0, core_in_reset, rejected_next, aborted_next,
                                        done_next, busy_now};
        REG_JOB:          read_value = {10'd0, job_cfg_next.strip_count, 2'd0,
                                        job_cfg_next.first_strip, job_cfg_next.fit,
                                        job_cfg_next.pass, job_cfg_next.reference,
                                        job_cfg_next.quadrant};
        REG_SEARCH:       read_value = {12'd0, job_cfg_next.urp_limit, job_cfg_next.threshold};
        REG_FIT:          read_value = {9'd0, job_cfg_next.chroma_denom, 1'b0,
                                        job_cfg_next.luma_denom, job_cfg_next.limit};
        REG_STRIP_CYCLES: read_value = strip_cycles;
        REG_JOB_CYCLES:   read_value = job_cycles;
        REG_STRIPS_DONE:  read_value = {26'd0, strips_done};
        default:          read_value = '0;
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_hreadyout          <= 1'b1;
      ahb_hresp              <= 1'b0;
      ahb_irq                <= 1'b0;
      write_ctrl             <= 1'b0;
      write_status           <= 1'b0;
      write_job              <= 1'b0;
      write_search           <= 1'b0;
      write_fit              <= 1'b0;
      start                  <= 1'b0;
      irq_enable             <= 1'b0;
      done_mask              <= 1'b0;
      status_done            <= 1'b0;
      status_aborted         <= 1'b0;
      status_rejected        <= 1'b0;
      job_cfg.quadrant       <= '0;
      job_cfg.reference      <= '0;
      job_cfg.pass           <= 1'b0;
      job_cfg.fit            <= 1'b0;
      job_cfg.first_strip    <= '0;
      job_cfg.strip_count    <= '0;
      job_cfg.threshold      <= 16'd512;
      job_cfg.urp_limit      <= 4'd8;
      job_cfg.limit          <= 16'd64;
      job_cfg.luma_denom     <= 3'd6;
      job_cfg.chroma_denom   <= 3'd6;
    end else begin
      ahb_hreadyout   <= hreadyout_next;
      ahb_hresp       <= hresp_next;
      ahb_irq         <= interrupt_next;
      write_ctrl      <= accept & ahb_hwrite & ctrl_target;
      write_status    <= accept & ahb_hwrite & status_target;
      write_job       <= accept & ahb_hwrite & job_target;
      write_search    <= accept & ahb_hwrite & search_target;
      write_fit       <= accept & ahb_hwrite & fit_target;
      start           <= start_issue;
      irq_enable      <= irq_enable_next;
      done_mask       <= done_mask_next;
      status_done     <= done_next;
      status_aborted  <= aborted_next;
      status_rejected <= rejected_next;
      job_cfg         <= job_cfg_next;
    end
  end

  // Read data needs no reset. It is loaded on refused reads too, because
  // the master ignores it there and the error decode stays off this path.
  always_ff @(posedge clk) begin
    if (transfer & ~ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
