// ==========================================================================
// wpe_moment_store.sv : region moment SRAMs and their clear
// ==========================================================================

module wpe_moment_store (
  input  logic         clk,
  input  logic         rst,

  // clear
  input  logic         clear_start,
  output logic         clear_done,

  // region writes from the moments
  input  logic         region_we,
  input  logic [8:0]   region_index,
  input  logic [383:0] region_word,

  // reads for the fit
  input  logic         read_enable,
  input  logic [8:0]   read_index,
  output logic [383:0] read_word,
  output logic         read_valid
);

  // ------------------------------------------------------------------------
  // Clear sequence
  // ------------------------------------------------------------------------
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing      <= 1'b0;
      clear_address <= '0;
      clear_done    <= 1'b0;
    end else begin
      clear_done <= clearing & (clear_address == 8'd255);
      if (clear_start) begin
        clearing      <= 1'b1;
        clear_address <= '0;
      end else if (clearing) begin
        clearing      <= (clear_address != 8'd255);
        clear_address <= clear_address + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Bank access
  // ------------------------------------------------------------------------
  // Clear, region write and fit read never overlap in normal sequencing;
  // should they meet, the clear wins, then the write.
  logic       bank_write;
  logic       read_accept;
  logic       access_half;
  logic [7:0] bank_address;

  assign bank_write   = clearing | region_we;
  assign read_accept  = read_enable & ~bank_write;
  assign access_half  = region_we ? region_index[8] : read_index[8];
  assign bank_address = clearing ? clear_address : (region_we ? region_index[7:0] : read_index[7:0]);

  logic [127:0] bank_read_data [6];

  for (genvar k = 0; k < 3; k++) begin : g_component
    logic [127:0] write_data;

    assign write_data = clearing ? 128'b0 : region_word[128*k +: 128];

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic enable;

      assign enable = clearing | ((region_we | read_accept) & (access_half == half[0]));

      wpe_sram_256x128 u_bank (
        .clk        (clk),
        .rst        (rst),
        .enable     (enable),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (write_data),
        .read_data  (bank_read_data[2*k + half])
      );
    end
  end

  // ------------------------------------------------------------------------
  // Read return
  // ------------------------------------------------------------------------
  logic read_pending;
  logic pending_half;
  logic return_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= read_accept;
      read_valid   <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    pending_half <= read_index[8];
    return_half  <= pending_half;
  end

  for (genvar k = 0; k < 3; k++) begin : g_return
    assign read_word[128*k +: 128] = return_half ? bank_read_data[2*k + 1] : bank_read_data[2*k];
  end

endmodule
