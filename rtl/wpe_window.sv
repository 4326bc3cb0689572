// ==========================================================================
// wpe_window.sv : luma and chroma window banks
// ==========================================================================

module wpe_window (
  input  logic         clk,
  input  logic         rst,

  // fill writes
  input  logic         lwin_we,
  input  logic [7:0]   lwin_addr,
  input  logic [511:0] lwin_wdata,
  input  logic         cwin_we,
  input  logic [1:0]   cwin_bank,
  input  logic [7:0]   cwin_addr,
  input  logic [127:0] cwin_wdata,

  // luma patch read, registered here as the address register
  input  logic         read_valid,
  input  logic [6:0]   read_row,
  input  logic [6:0]   read_column,
  output logic [511:0] luma_data,
  output logic [1:0]   luma_row_phase,
  output logic [3:0]   luma_column_phase,

  // chroma read for the moments
  input  logic         crd_valid,
  input  logic [6:0]   crd_row,
  input  logic [5:0]   crd_col,
  output logic [255:0] crd_data_cb,
  output logic [255:0] crd_data_cr,
  output logic         crd_data_valid
);

  // ------------------------------------------------------------------------
  // Luma address register
  // ------------------------------------------------------------------------
  logic       read_q;
  logic [7:0] bank_address_q [8];
  logic [5:0] phase_q [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_valid;
    end
  end

  // Each bank reads the patch row of its own phase; a phase below that of
  // the first row lies one row group further down
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_address_q[bank][7:3] <= read_row[6:2] + 5'((bank >> 1) < int'(read_row[1:0]));
      if (bank[0]) begin
        bank_address_q[bank][2:0] <= read_column[6:4];
      end else begin
        bank_address_q[bank][2:0] <= read_column[6:4] + 3'(read_column[3]);
      end
    end
  end

  // Phases travel with the read to the bank output registers
  always_ff @(posedge clk) begin
    phase_q[0] <= {read_row[1:0], read_column[3:0]};
    phase_q[1] <= phase_q[0];
    phase_q[2] <= phase_q[1];
  end

  assign luma_row_phase    = phase_q[2][5:4];
  assign luma_column_phase = phase_q[2][3:0];

  // ------------------------------------------------------------------------
  // Luma banks
  // ------------------------------------------------------------------------
  for (genvar bank = 0; bank < 8; bank++) begin : g_luma
    wpe_sram_256x64 u_bank (
      .clk        (clk),
      .rst        (rst),
      .enable     (lwin_we | read_q),
      .write      (lwin_we),
      .address    (lwin_we ? lwin_addr : bank_address_q[bank]),
      .write_data (lwin_wdata[64*bank +: 64]),
      .read_data  (luma_data[64*bank +: 64])
    );
  end

  // ------------------------------------------------------------------------
  // Chroma banks {Cr, slot[0]}
  // ------------------------------------------------------------------------
  logic [1:0]   crd_slot;
  logic [7:0]   crd_address [2];
  logic [127:0] chroma_data [4];
  logic [1:0]   crd_valid_q;
  logic [1:0]   crd_odd_q;

  // Even bank serves slot s or s+1, whichever is even, and likewise odd
  assign crd_slot       = crd_col[5:4];
  assign crd_address[0] = {crd_row, crd_slot[1] ^ crd_slot[0]};
  assign crd_address[1] = {crd_row, crd_slot[1]};

  for (genvar bank = 0; bank < 4; bank++) begin : g_chroma
    logic bank_write;

    assign bank_write = cwin_we & (cwin_bank == 2'(bank));

    wpe_sram_256x128 u_bank (
      .clk        (clk),
      .rst        (rst),
      .enable     (bank_write | crd_valid),
      .write      (bank_write),
      .address    (bank_write ? cwin_addr : crd_address[bank % 2]),
      .write_data (cwin_wdata),
      .read_data  (chroma_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crd_valid_q <= '0;
    end else begin
      crd_valid_q <= {crd_valid_q[0], crd_valid};
    end
  end

  always_ff @(posedge clk) begin
    crd_odd_q <= {crd_odd_q[0], crd_slot[0]};
  end

  // Slot s first, then slot s+1
  assign crd_data_valid = crd_valid_q[1];
  assign crd_data_cb    = crd_odd_q[1] ? {chroma_data[0], chroma_data[1]}
                                       : {chroma_data[1], chroma_data[0]};
  assign crd_data_cr    = crd_odd_q[1] ? {chroma_data[2], chroma_data[3]}
                                       : {chroma_data[3], chroma_data[2]};

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  luma_write_read : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(lwin_we && read_q));

  chroma_write_read : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(cwin_we && crd_valid));

endmodule
