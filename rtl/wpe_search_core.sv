// ==========================================================================
// wpe_search_core.sv : search datapath units and their clock gate
// ==========================================================================

module wpe_search_core
  import wpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // strip command
  input  logic         strip_start,
  input  strip_cfg_t   strip_cfg,
  output logic         strip_done,

  // window writes
  input  logic         lwin_wreq,
  input  logic         lwin_we,
  input  logic [7:0]   lwin_addr,
  input  logic [511:0] lwin_wdata,
  input  logic         cwin_we,
  input  logic [1:0]   cwin_bank,
  input  logic [7:0]   cwin_addr,
  input  logic [127:0] cwin_wdata,

  // current buffer writes
  input  logic         cur_we,
  input  logic         cur_buffer,
  input  logic [5:0]   cur_addr,
  input  logic [255:0] cur_wdata,

  // fetched-back first vectors
  input  logic         vbeat_valid,
  output logic         vbeat_ready,
  input  logic [3:0]   vbeat_index,
  input  logic [223:0] vbeat_data,

  // flow counts
  input  logic [6:0]   luma_groups_written,
  input  logic [6:0]   current_columns_written,
  output logic [6:0]   luma_groups_released,
  output logic [6:0]   current_columns_released,

  // chroma reads for the moments
  input  logic         crd_valid,
  input  logic [6:0]   crd_row,
  input  logic [5:0]   crd_col,
  output logic [255:0] crd_data_cb,
  output logic [255:0] crd_data_cr,
  output logic         crd_data_valid,

  // moment items
  output logic         mom_item_valid,
  output moment_item_t mom_item,
  input  logic         mom_item_credit,

  // vector records
  output logic         record_valid,
  output logic [63:0]  record,
  input  logic         record_ready
);

  // ------------------------------------------------------------------------
  // Datapath clock gate
  // ------------------------------------------------------------------------
  logic data_clk;
  logic ctrl_busy;
  logic sad_busy;

  // Open in reset so that every gated register sees the reset clock
  wpe_clock_gate u_gate (
    .clk       (clk),
    .enable    (rst | ctrl_busy | sad_busy),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------
  logic         read_valid;
  logic [6:0]   read_row;
  logic [6:0]   read_column;
  logic         cur_read_valid;
  logic         cur_read_buffer;
  logic [5:0]   cur_read_address;
  logic         sad_valid;
  logic         sad_first;
  logic         sad_last;
  logic         sad_block_first;
  logic [2:0]   sad_candidate;
  logic         result_valid;
  logic         result_better;
  logic         result_stop;
  logic [2:0]   result_candidate;
  logic [15:0]  best_cost;
  logic         store_write_valid;
  logic [7:0]   store_write_block;
  logic [13:0]  store_write_vector;
  logic         store_read_valid;
  logic [7:0]   store_read_block;
  logic [13:0]  store_read_vector;
  logic         held_set;
  logic         held_clear;
  logic         held_valid;
  logic [5:0]   held_strip;
  logic [1:0]   held_quadrant;
  logic [3:0]   held_reference;
  logic [13:0]  item_vector;
  logic [511:0] luma_data;
  logic [1:0]   luma_row_phase;
  logic [3:0]   luma_column_phase;
  logic [255:0] reference_patch;
  logic [255:0] current_word;

  wpe_search_ctrl u_ctrl (
    .clk                      (clk),
    .rst                      (rst),
    .strip_start              (strip_start),
    .strip_cfg                (strip_cfg),
    .strip_done               (strip_done),
    .lwin_wreq                (lwin_wreq),
    .luma_groups_written      (luma_groups_written),
    .current_columns_written  (current_columns_written),
    .luma_groups_released     (luma_groups_released),
    .current_columns_released (current_columns_released),
    .read_valid               (read_valid),
    .read_row                 (read_row),
    .read_column              (read_column),
    .cur_read_valid           (cur_read_valid),
    .cur_read_buffer          (cur_read_buffer),
    .cur_read_address         (cur_read_address),
    .sad_valid                (sad_valid),
    .sad_first                (sad_first),
    .sad_last                 (sad_last),
    .sad_block_first          (sad_block_first),
    .sad_candidate            (sad_candidate),
    .result_valid             (result_valid),
    .result_better            (result_better),
    .result_stop              (result_stop),
    .result_candidate         (result_candidate),
    .best_cost                (best_cost),
    .vbeat_taken              (vbeat_valid & vbeat_ready),
    .store_write_valid        (store_write_valid),
    .store_write_block        (store_write_block),
    .store_write_vector       (store_write_vector),
    .store_read_valid         (store_read_valid),
    .store_read_block         (store_read_block),
    .store_read_vector        (store_read_vector),
    .held_set                 (held_set),
    .held_clear               (held_clear),
    .held_valid               (held_valid),
    .held_strip               (held_strip),
    .held_quadrant            (held_quadrant),
    .held_reference           (held_reference),
    .item_valid               (mom_item_valid),
    .item_chroma              (mom_item.chroma),
    .item_word                (mom_item.word),
    .item_last                (mom_item.last),
    .item_column              (mom_item.column),
    .item_row                 (mom_item.row),
    .item_vector              (item_vector),
    .item_credit              (mom_item_credit),
    .record_valid             (record_valid),
    .record                   (record),
    .record_ready             (record_ready),
    .busy                     (ctrl_busy)
  );

  assign mom_item.vector_x  = item_vector[6:0];
  assign mom_item.vector_y  = item_vector[13:7];
  assign mom_item.reference = reference_patch;
  assign mom_item.current   = current_word;

  // ------------------------------------------------------------------------
  // Memories
  // ------------------------------------------------------------------------
  wpe_window u_window (
    .clk               (clk),
    .rst               (rst),
    .lwin_we           (lwin_we),
    .lwin_addr         (lwin_addr),
    .lwin_wdata        (lwin_wdata),
    .cwin_we           (cwin_we),
    .cwin_bank         (cwin_bank),
    .cwin_addr         (cwin_addr),
    .cwin_wdata        (cwin_wdata),
    .read_valid        (read_valid),
    .read_row          (read_row),
    .read_column       (read_column),
    .luma_data         (luma_data),
    .luma_row_phase    (luma_row_phase),
    .luma_column_phase (luma_column_phase),
    .crd_valid         (crd_valid),
    .crd_row           (crd_row),
    .crd_col           (crd_col),
    .crd_data_cb       (crd_data_cb),
    .crd_data_cr       (crd_data_cr),
    .crd_data_valid    (crd_data_valid)
  );

  wpe_current_buf u_current (
    .clk          (clk),
    .rst          (rst),
    .cur_we       (cur_we),
    .cur_buffer   (cur_buffer),
    .cur_addr     (cur_addr),
    .cur_wdata    (cur_wdata),
    .read_valid   (cur_read_valid),
    .read_buffer  (cur_read_buffer),
    .read_address (cur_read_address),
    .read_data    (current_word)
  );

  wpe_vector_store u_vectors (
    .clk           (clk),
    .rst           (rst),
    .vbeat_valid   (vbeat_valid),
    .vbeat_ready   (vbeat_ready),
    .vbeat_index   (vbeat_index),
    .vbeat_data    (vbeat_data),
    .write_valid   (store_write_valid),
    .write_block   (store_write_block),
    .write_vector  (store_write_vector),
    .read_valid    (store_read_valid),
    .read_block    (store_read_block),
    .read_vector   (store_read_vector),
    .held_set      (held_set),
    .held_clear    (held_clear),
    .held_strip_in     (strip_cfg.strip),
    .held_quadrant_in  (strip_cfg.quadrant),
    .held_reference_in (strip_cfg.reference),
    .held_valid        (held_valid),
    .held_strip        (held_strip),
    .held_quadrant     (held_quadrant),
    .held_reference    (held_reference)
  );

  // ------------------------------------------------------------------------
  // Aligner and SAD
  // ------------------------------------------------------------------------
  wpe_aligner u_aligner (
    .clk          (data_clk),
    .bank_data    (luma_data),
    .row_phase    (luma_row_phase),
    .column_phase (luma_column_phase),
    .patch        (reference_patch)
  );

  wpe_sad u_sad (
    .clk              (clk),
    .data_clk         (data_clk),
    .rst              (rst),
    .threshold        (strip_cfg.threshold),
    .read_valid       (sad_valid),
    .read_first       (sad_first),
    .read_last        (sad_last),
    .read_block_first (sad_block_first),
    .read_candidate   (sad_candidate),
    .reference        (reference_patch),
    .current          (current_word),
    .result_valid     (result_valid),
    .result_better    (result_better),
    .result_stop      (result_stop),
    .result_candidate (result_candidate),
    .best_cost        (best_cost),
    .busy             (sad_busy)
  );

endmodule
