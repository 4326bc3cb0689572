// ==========================================================================
// wpe_vector_store.sv : first vectors in the two 64x28 macros
// ==========================================================================

module wpe_vector_store (
  input  logic         clk,
  input  logic         rst,

  // fetched-back vectors, four blocks a cycle
  input  logic         vbeat_valid,
  output logic         vbeat_ready,
  input  logic [3:0]   vbeat_index,
  input  logic [223:0] vbeat_data,

  // one vector, unweighted pass
  input  logic         write_valid,
  input  logic [7:0]   write_block,
  input  logic [13:0]  write_vector,

  // read, data two cycles later
  input  logic         read_valid,
  input  logic [7:0]   read_block,
  output logic [13:0]  read_vector,

  // bottom row held for the next strip, with the strip, quadrant and
  // reference it came from
  input  logic         held_set,
  input  logic         held_clear,
  input  logic [5:0]   held_strip_in,
  input  logic [1:0]   held_quadrant_in,
  input  logic [3:0]   held_reference_in,
  output logic         held_valid,
  output logic [5:0]   held_strip,
  output logic [1:0]   held_quadrant,
  output logic [3:0]   held_reference
);

  // Block b is in macro b[1], word b[7:2], half b[0]. A beat takes four
  // cycles, one block column into each macro a cycle.
  logic [1:0]  beat_word;
  logic [5:0]  beat_address;
  logic [27:0] macro_data [2];
  logic [1:0]  select_q [2];

  assign beat_address = {vbeat_index, beat_word};
  assign vbeat_ready  = vbeat_valid & (beat_word == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_word <= '0;
    end else if (vbeat_valid) begin
      beat_word <= beat_word + 2'd1;
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    logic        beat_write;
    logic        single_write;
    logic        write;
    logic        read;
    logic [5:0]  address;
    logic [27:0] write_data;

    assign beat_write   = vbeat_valid;
    assign single_write = write_valid & (write_block[1] == 1'(macro));
    assign write        = beat_write | single_write;
    assign read         = read_valid & (read_block[1] == 1'(macro));

    always_comb begin
      if (beat_write) begin
        address    = beat_address;
        write_data = vbeat_data[56*beat_word + 28*macro +: 28];
      end else if (single_write) begin
        // The other half of the word is cleared; unweighted strips keep
        // only the bottom row and never read it
        address    = write_block[7:2];
        write_data = write_block[0] ? {write_vector, 14'd0} : {14'd0, write_vector};
      end else begin
        address    = read_block[7:2];
        write_data = '0;
      end
    end

    wpe_sram_64x28 u_macro (
      .clk        (clk),
      .rst        (rst),
      .enable     (write | read),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (macro_data[macro])
    );
  end

  always_ff @(posedge clk) begin
    select_q[0] <= read_block[1:0];
    select_q[1] <= select_q[0];
  end

  always_comb begin
    case (select_q[1])
      2'd0:    read_vector = macro_data[0][13:0];
      2'd1:    read_vector = macro_data[0][27:14];
      2'd2:    read_vector = macro_data[1][13:0];
      default: read_vector = macro_data[1][27:14];
    endcase
  end

  // ------------------------------------------------------------------------
  // Held bottom row
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid     <= 1'b0;
      held_strip     <= '0;
      held_quadrant  <= '0;
      held_reference <= '0;
    end else if (held_set) begin
      held_valid     <= 1'b1;
      held_strip     <= held_strip_in;
      held_quadrant  <= held_quadrant_in;
      held_reference <= held_reference_in;
    end else if (held_clear) begin
      held_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  single_port : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0({vbeat_valid, write_valid, read_valid}));

endmodule
