// ==========================================================================
// plan_reach.sv : search core driven through its first strip blocks
// ==========================================================================

// One reset cycle, then a strip that is always asked for, with every window
// group and current column already written and no fill traffic. The strip
// configuration is an arbitrary constant, and the SRAM read data stays free.
module wpe_search_reach
  import wpe_pkg::*;
(
  input logic clk
);

  logic         rst = 1'b1;
  strip_cfg_t   strip_cfg;
  logic         strip_done;
  logic         vbeat_ready;
  logic [6:0]   luma_groups_released;
  logic [6:0]   current_columns_released;
  logic [255:0] crd_data_cb;
  logic [255:0] crd_data_cr;
  logic         crd_data_valid;
  logic         mom_item_valid;
  moment_item_t mom_item;
  logic         record_valid;
  logic [63:0]  record;

  // An undriven register that holds its value is a free constant
  always_ff @(posedge clk) begin
    rst       <= 1'b0;
    strip_cfg <= strip_cfg;
  end

  wpe_search_core u_search (
    .clk                      (clk),
    .rst                      (rst),
    .scan_en                  (1'b0),
    .strip_start              (1'b1),
    .strip_cfg                (strip_cfg),
    .strip_done               (strip_done),
    .lwin_wreq                (1'b0),
    .lwin_we                  (1'b0),
    .lwin_addr                ('0),
    .lwin_wdata               ('0),
    .cwin_we                  (1'b0),
    .cwin_bank                ('0),
    .cwin_addr                ('0),
    .cwin_wdata               ('0),
    .cur_we                   (1'b0),
    .cur_buffer               (1'b0),
    .cur_addr                 ('0),
    .cur_wdata                ('0),
    .vbeat_valid              (1'b0),
    .vbeat_ready              (vbeat_ready),
    .vbeat_index              ('0),
    .vbeat_data               ('0),
    .luma_groups_written      (7'd127),
    .current_columns_written  (7'd127),
    .luma_groups_released     (luma_groups_released),
    .current_columns_released (current_columns_released),
    .crd_valid                (1'b0),
    .crd_row                  ('0),
    .crd_col                  ('0),
    .crd_data_cb              (crd_data_cb),
    .crd_data_cr              (crd_data_cr),
    .crd_data_valid           (crd_data_valid),
    .mom_item_valid           (mom_item_valid),
    .mom_item                 (mom_item),
    .mom_item_credit          (1'b0),
    .record_valid             (record_valid),
    .record                   (record),
    .record_ready             (1'b1)
  );

endmodule
