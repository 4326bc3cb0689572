// ==========================================================================
// wpe_aligner.sv : wire register and 4x8 patch selection
// ==========================================================================

module wpe_aligner (
  input  logic         clk,
  input  logic [511:0] bank_data,
  input  logic [1:0]   row_phase,
  input  logic [3:0]   column_phase,
  output logic [255:0] patch
);

  // ------------------------------------------------------------------------
  // Wire register
  // ------------------------------------------------------------------------
  logic [511:0] bank_q;
  logic [1:0]   row_phase_q;
  logic [3:0]   column_phase_q;

  always_ff @(posedge clk) begin
    bank_q         <= bank_data;
    row_phase_q    <= row_phase;
    column_phase_q <= column_phase;
  end

  // ------------------------------------------------------------------------
  // Column rotation within each bank row
  // ------------------------------------------------------------------------
  // Both words of a bank row form a ring of 16 pixels indexed by window
  // column mod 16; the patch starts at the column phase.
  logic [7:0] ring    [4][16];
  logic [7:0] shift_8 [4][15];
  logic [7:0] shift_4 [4][11];
  logic [7:0] shift_2 [4][9];
  logic [7:0] shift_1 [4][8];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int pixel = 0; pixel < 16; pixel++) begin
        ring[row][pixel] = bank_q[128*row + 8*pixel +: 8];
      end
      for (int pixel = 0; pixel < 15; pixel++) begin
        shift_8[row][pixel] = column_phase_q[3] ? ring[row][(pixel + 8) % 16] : ring[row][pixel];
      end
      for (int pixel = 0; pixel < 11; pixel++) begin
        shift_4[row][pixel] = column_phase_q[2] ? shift_8[row][pixel + 4] : shift_8[row][pixel];
      end
      for (int pixel = 0; pixel < 9; pixel++) begin
        shift_2[row][pixel] = column_phase_q[1] ? shift_4[row][pixel + 2] : shift_4[row][pixel];
      end
      for (int pixel = 0; pixel < 8; pixel++) begin
        shift_1[row][pixel] = column_phase_q[0] ? shift_2[row][pixel + 1] : shift_2[row][pixel];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Row order and output register
  // ------------------------------------------------------------------------
  logic [255:0] patch_next;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int pixel = 0; pixel < 8; pixel++) begin
        patch_next[64*row + 8*pixel +: 8] = shift_1[2'(row_phase_q + 2'(row))][pixel];
      end
    end
  end

  always_ff @(posedge clk) begin
    patch <= patch_next;
  end

endmodule
