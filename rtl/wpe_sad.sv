// ==========================================================================
// wpe_sad.sv : absolute differences, adder tree, accumulate and compare
// ==========================================================================

module wpe_sad (
  input  logic         clk,
  input  logic         data_clk,
  input  logic         rst,
  input  logic [15:0]  threshold,

  // search read at the absolute-difference stage
  input  logic         read_valid,
  input  logic         read_first,
  input  logic         read_last,
  input  logic         read_block_first,
  input  logic [2:0]   read_candidate,
  input  logic [255:0] reference,
  input  logic [255:0] current,

  // candidate result, in candidate order
  output logic         result_valid,
  output logic         result_better,
  output logic         result_stop,
  output logic [2:0]   result_candidate,
  output logic [15:0]  best_cost,
  output logic         busy
);

  typedef struct packed {
    logic       first;
    logic       last;
    logic       block_first;
    logic [2:0] candidate;
  } sad_tag_t;

  logic     valid_q [3];
  sad_tag_t tag_q   [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 3; stage++) begin
        valid_q[stage] <= 1'b0;
      end
    end else begin
      valid_q[0] <= read_valid;
      valid_q[1] <= valid_q[0];
      valid_q[2] <= valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= '{first: read_first, last: read_last, block_first: read_block_first,
                  candidate: read_candidate};
    tag_q[1] <= tag_q[0];
    tag_q[2] <= tag_q[1];
  end

  assign busy = valid_q[0] | valid_q[1];

  // ------------------------------------------------------------------------
  // Absolute differences
  // ------------------------------------------------------------------------
  logic [7:0] difference_q [32];

  always_ff @(posedge data_clk) begin
    for (int pixel = 0; pixel < 32; pixel++) begin
      if (reference[8*pixel +: 8] > current[8*pixel +: 8]) begin
        difference_q[pixel] <= reference[8*pixel +: 8] - current[8*pixel +: 8];
      end else begin
        difference_q[pixel] <= current[8*pixel +: 8] - reference[8*pixel +: 8];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Adder tree
  // ------------------------------------------------------------------------
  logic [10:0] quarter_q [4];
  logic [12:0] partial_q;

  always_ff @(posedge data_clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_q[quarter] <= 11'(difference_q[8*quarter])     + 11'(difference_q[8*quarter + 1])
                          + 11'(difference_q[8*quarter + 2]) + 11'(difference_q[8*quarter + 3])
                          + 11'(difference_q[8*quarter + 4]) + 11'(difference_q[8*quarter + 5])
                          + 11'(difference_q[8*quarter + 6]) + 11'(difference_q[8*quarter + 7]);
    end
  end

  always_ff @(posedge data_clk) begin
    partial_q <= 13'(quarter_q[0]) + 13'(quarter_q[1]) + 13'(quarter_q[2]) + 13'(quarter_q[3]);
  end

  // ------------------------------------------------------------------------
  // Accumulate and compare
  // ------------------------------------------------------------------------
  // A block's first read starts from an empty best; no cost reaches 16'hFFFF.
  logic [15:0] accumulator;
  logic        dropping;
  logic        halted;
  logic        live;
  logic [15:0] base;
  logic [15:0] bound;
  logic [15:0] sum;
  logic        reaches;

  assign live    = valid_q[2]
                 & (tag_q[2].block_first | ~halted)
                 & (tag_q[2].first | ~dropping);
  assign base    = tag_q[2].first ? 16'd0 : accumulator;
  assign bound   = tag_q[2].block_first ? 16'hFFFF : best_cost;
  assign sum     = base + 16'(partial_q);
  assign reaches = sum >= bound;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropping      <= 1'b0;
      halted        <= 1'b0;
      result_valid  <= 1'b0;
      result_better <= 1'b0;
      result_stop   <= 1'b0;
      best_cost     <= 16'hFFFF;
    end else begin
      result_valid  <= live & (reaches | tag_q[2].last);
      result_better <= live & ~reaches & tag_q[2].last;
      result_stop   <= live & ~reaches & tag_q[2].last & (sum < threshold);
      if (valid_q[2] & tag_q[2].block_first) begin
        halted   <= 1'b0;
        dropping <= 1'b0;
      end
      if (live) begin
        dropping <= reaches;
        if (~reaches & tag_q[2].last) begin
          best_cost <= sum;
          halted    <= sum < threshold;
        end else if (tag_q[2].block_first) begin
          best_cost <= 16'hFFFF;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (live) begin
      accumulator <= sum;
    end
    result_candidate <= tag_q[2].candidate;
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  // Accumulate and compare finish in the cycle after the tree output
  abandon_in_one_cycle : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    live && reaches |=> result_valid && !result_better && dropping);

  better_in_one_cycle : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    live && !reaches && tag_q[2].last |=> result_valid && result_better && best_cost == $past(sum));

  dropped_reads_ignored : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    valid_q[2] && dropping && !tag_q[2].first |-> !live);

endmodule
