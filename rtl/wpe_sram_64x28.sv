// ==========================================================================
// wpe_sram_64x28.sv : fakeram7_64x28 wrapper with registered read data
// ==========================================================================

module wpe_sram_64x28 (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [27:0]  write_data,
  output logic [27:0]  read_data
);

  logic         read_pending;
  logic [27:0]  macro_data;

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Output register next to the macro, loaded only after a read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & ~write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
