// ==========================================================================
// wpe_sram_256x64_unheld.sv : wrapper whose read data follows the macro
// ==========================================================================

module wpe_sram_256x64 (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic [63:0]  macro_data;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Output register loaded in every cycle, so a write's old word replaces
  // the last read
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
