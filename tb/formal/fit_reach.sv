// ==========================================================================
// fit_reach.sv : fit driven to its first parameter records
// ==========================================================================

// One reset cycle, then a fit that is always asked for, finds no measured
// region and has its records taken at once. The inputs are tied rather than
// assumed, so that the deep reach run keeps only the sequencer.
module wpe_fit_reach
  import wpe_pkg::*;
(
  input logic         clk,
  input fit_cfg_t     cfg,
  input logic [383:0] store_word
);

  logic        rst = 1'b1;
  logic        done;
  luma_param_t luma;
  logic        store_re;
  logic [8:0]  store_index;
  logic        record_valid;
  logic [63:0] record;

  always_ff @(posedge clk) begin
    rst <= 1'b0;
  end

  wpe_fit u_fit (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .start        (1'b1),
    .cfg          (cfg),
    .done         (done),
    .luma         (luma),
    .store_re     (store_re),
    .store_index  (store_index),
    .store_word   (store_word),
    .store_valid  (1'b0),
    .record_valid (record_valid),
    .record       (record),
    .record_ready (1'b1)
  );

endmodule
