// ==========================================================================
// ogee_wpe.sv : Ogee-WPE weighted-prediction estimator, top level
// ==========================================================================

module ogee_wpe
  import wpe_pkg::*;
#(
  parameter int MOMENT_LANES = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ahb,
  input  logic         rst_ahb_n,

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

  // result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------
  logic rst_core;
  logic rst_core_port;
  logic rst_ahb;

  wpe_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core),
    .rst_port  (rst_core_port)
  );

  wpe_reset_sync u_ahb_reset (
    .clk       (clk_ahb),
    .rst_pin_n (rst_ahb_n),
    .test_mode (test_mode),
    .rst       (rst_ahb),
    .rst_port  ()
  );

  // Chains are stitched after placement; the outputs are driven there.
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // AHB registers and crossings
  // ------------------------------------------------------------------------
  job_cfg_t    job_cfg_ahb;
  job_cfg_t    job_cfg_core;
  logic        start_ahb;
  logic        busy_ahb;
  logic        done_event_ahb;
  logic        aborted_event_ahb;
  logic        rejected_event_ahb;
  logic        core_in_reset_ahb;
  logic [31:0] strip_cycles_ahb;
  logic [31:0] job_cycles_ahb;
  logic [5:0]  strips_done_ahb;

  logic        job_start;
  logic        job_end;
  logic        job_rejected;
  logic [31:0] strip_cycles_core;
  logic [31:0] job_cycles_core;
  logic        strip_counted_core;
  logic        job_counted_core;
  logic [5:0]  strips_done_core;

  wpe_ahb_regs u_ahb_regs (
    .clk            (clk_ahb),
    .rst            (rst_ahb),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .job_cfg        (job_cfg_ahb),
    .start          (start_ahb),
    .busy           (busy_ahb),
    .done_event     (done_event_ahb),
    .aborted_event  (aborted_event_ahb),
    .rejected_event (rejected_event_ahb),
    .core_in_reset  (core_in_reset_ahb),
    .strip_cycles   (strip_cycles_ahb),
    .job_cycles     (job_cycles_ahb),
    .strips_done    (strips_done_ahb)
  );

  wpe_cdc u_cdc (
    .clk_ahb            (clk_ahb),
    .rst_ahb            (rst_ahb),
    .start              (start_ahb),
    .job_cfg_ahb        (job_cfg_ahb),
    .busy               (busy_ahb),
    .done_event         (done_event_ahb),
    .aborted_event      (aborted_event_ahb),
    .rejected_event     (rejected_event_ahb),
    .core_in_reset      (core_in_reset_ahb),
    .strip_cycles_ahb   (strip_cycles_ahb),
    .job_cycles_ahb     (job_cycles_ahb),
    .strips_done_ahb    (strips_done_ahb),
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .job_start          (job_start),
    .job_cfg_core       (job_cfg_core),
    .job_end            (job_end),
    .job_rejected       (job_rejected),
    .strip_cycles_core  (strip_cycles_core),
    .job_cycles_core    (job_cycles_core),
    .strip_counted_core (strip_counted_core),
    .job_counted_core   (job_counted_core),
    .strips_done_core   (strips_done_core)
  );

  // ------------------------------------------------------------------------
  // Job control
  // ------------------------------------------------------------------------
  logic        fill_ready;
  logic        strip_start;
  strip_cfg_t  strip_cfg;
  logic        fill_strip_done;
  logic        search_strip_done;
  logic        moments_strip_done;
  logic        store_clear_start;
  logic        store_clear_done;
  logic        fit_start;
  fit_cfg_t    fit_cfg;
  logic        fit_done;
  luma_param_t fit_luma;
  logic        job_record_valid;
  logic [63:0] job_record;
  logic        job_record_ready;
  logic        records_sent;

  wpe_job_ctrl u_job_ctrl (
    .clk                (clk_core),
    .rst                (rst_core),
    .job_start          (job_start),
    .job_cfg            (job_cfg_core),
    .job_end            (job_end),
    .job_rejected       (job_rejected),
    .fill_ready         (fill_ready),
    .strip_start        (strip_start),
    .strip_cfg          (strip_cfg),
    .fill_strip_done    (fill_strip_done),
    .search_strip_done  (search_strip_done),
    .moments_strip_done (moments_strip_done),
    .store_clear_start  (store_clear_start),
    .store_clear_done   (store_clear_done),
    .fit_start          (fit_start),
    .fit_cfg            (fit_cfg),
    .fit_done           (fit_done),
    .fit_luma           (fit_luma),
    .record_valid       (job_record_valid),
    .record             (job_record),
    .record_ready       (job_record_ready),
    .records_sent       (records_sent),
    .strip_counted      (strip_counted_core),
    .job_counted        (job_counted_core),
    .strip_cycles       (strip_cycles_core),
    .job_cycles         (job_cycles_core),
    .strips_done        (strips_done_core)
  );

  // ------------------------------------------------------------------------
  // Fill: requests, return buffer, weighting lanes, window writes
  // ------------------------------------------------------------------------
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
  logic [6:0]   luma_groups_released;
  logic [5:0]   chroma_groups_released;
  logic [6:0]   current_columns_released;

  wpe_fill u_fill (
    .clk                      (clk_core),
    .rst                      (rst_core),
    .rst_port                 (rst_core_port),
    .scan_en                  (scan_en),
    .rc_req_valid             (rc_req_valid),
    .rc_req_ready             (rc_req_ready),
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
    .ready                    (fill_ready),
    .strip_start              (strip_start),
    .strip_cfg                (strip_cfg),
    .strip_done               (fill_strip_done),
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
    .luma_groups_released     (luma_groups_released),
    .chroma_groups_released   (chroma_groups_released),
    .current_columns_released (current_columns_released)
  );

  // ------------------------------------------------------------------------
  // Search datapath: window, current buffers, vector store, aligner, SAD
  // ------------------------------------------------------------------------
  logic         crd_valid;
  logic [6:0]   crd_row;
  logic [5:0]   crd_col;
  logic [255:0] crd_data_cb;
  logic [255:0] crd_data_cr;
  logic         crd_data_valid;
  logic         mom_item_valid;
  moment_item_t mom_item;
  logic         mom_item_credit;
  logic         vec_record_valid;
  logic [63:0]  vec_record;
  logic         vec_record_ready;

  wpe_search_core u_search (
    .clk                      (clk_core),
    .rst                      (rst_core),
    .scan_en                  (scan_en),
    .strip_start              (strip_start),
    .strip_cfg                (strip_cfg),
    .strip_done               (search_strip_done),
    .lwin_wreq                (lwin_wreq),
    .lwin_we                  (lwin_we),
    .lwin_addr                (lwin_addr),
    .lwin_wdata               (lwin_wdata),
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
    .current_columns_written  (current_columns_written),
    .luma_groups_released     (luma_groups_released),
    .current_columns_released (current_columns_released),
    .crd_valid                (crd_valid),
    .crd_row                  (crd_row),
    .crd_col                  (crd_col),
    .crd_data_cb              (crd_data_cb),
    .crd_data_cr              (crd_data_cr),
    .crd_data_valid           (crd_data_valid),
    .mom_item_valid           (mom_item_valid),
    .mom_item                 (mom_item),
    .mom_item_credit          (mom_item_credit),
    .record_valid             (vec_record_valid),
    .record                   (vec_record),
    .record_ready             (vec_record_ready)
  );

  // ------------------------------------------------------------------------
  // Moments and region store
  // ------------------------------------------------------------------------
  logic         region_we;
  logic [8:0]   region_index;
  logic [383:0] region_word;
  logic         store_re;
  logic [8:0]   store_index;
  logic [383:0] store_word;
  logic         store_valid;

  wpe_moments #(
    .LANES (MOMENT_LANES)
  ) u_moments (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .scan_en                (scan_en),
    .strip_start            (strip_start),
    .strip_cfg              (strip_cfg),
    .strip_done             (moments_strip_done),
    .item_valid             (mom_item_valid),
    .item                   (mom_item),
    .item_credit            (mom_item_credit),
    .cwin_wreq              (cwin_wreq),
    .crd_valid              (crd_valid),
    .crd_row                (crd_row),
    .crd_col                (crd_col),
    .crd_data_cb            (crd_data_cb),
    .crd_data_cr            (crd_data_cr),
    .crd_data_valid         (crd_data_valid),
    .chroma_groups_written  (chroma_groups_written),
    .chroma_groups_released (chroma_groups_released),
    .region_we              (region_we),
    .region_index           (region_index),
    .region_word            (region_word)
  );

  wpe_moment_store u_moment_store (
    .clk          (clk_core),
    .rst          (rst_core),
    .clear_start  (store_clear_start),
    .clear_done   (store_clear_done),
    .region_we    (region_we),
    .region_index (region_index),
    .region_word  (region_word),
    .read_enable  (store_re),
    .read_index   (store_index),
    .read_word    (store_word),
    .read_valid   (store_valid)
  );

  // ------------------------------------------------------------------------
  // Fit
  // ------------------------------------------------------------------------
  logic        param_record_valid;
  logic [63:0] param_record;
  logic        param_record_ready;

  wpe_fit u_fit (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .start        (fit_start),
    .cfg          (fit_cfg),
    .done         (fit_done),
    .luma         (fit_luma),
    .store_re     (store_re),
    .store_index  (store_index),
    .store_word   (store_word),
    .store_valid  (store_valid),
    .record_valid (param_record_valid),
    .record       (param_record),
    .record_ready (param_record_ready)
  );

  // ------------------------------------------------------------------------
  // Result stream
  // ------------------------------------------------------------------------
  wpe_out u_out (
    .clk          (clk_core),
    .rst          (rst_core),
    .rst_port     (rst_core_port),
    .scan_en      (scan_en),
    .vec_valid    (vec_record_valid),
    .vec_record   (vec_record),
    .vec_ready    (vec_record_ready),
    .param_valid  (param_record_valid),
    .param_record (param_record),
    .param_ready  (param_record_ready),
    .job_valid    (job_record_valid),
    .job_record   (job_record),
    .job_ready    (job_record_ready),
    .empty        (records_sent),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data)
  );

endmodule
