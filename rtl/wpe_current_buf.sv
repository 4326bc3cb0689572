// ==========================================================================
// wpe_current_buf.sv : double-buffered current-block words
// ==========================================================================

module wpe_current_buf (
  input  logic         clk,
  input  logic         rst,

  // fill writes
  input  logic         cur_we,
  input  logic         cur_buffer,
  input  logic [5:0]   cur_addr,
  input  logic [255:0] cur_wdata,

  // read, data two cycles later
  input  logic         read_valid,
  input  logic         read_buffer,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data
);

  logic [255:0] buffer_data [2];
  logic [1:0]   buffer_q;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic buffer_write;
    logic buffer_read;

    assign buffer_write = cur_we & (cur_buffer == 1'(buffer));
    assign buffer_read  = read_valid & (read_buffer == 1'(buffer));

    wpe_sram_64x256 u_buffer (
      .clk        (clk),
      .rst        (rst),
      .enable     (buffer_write | buffer_read),
      .write      (buffer_write),
      .address    (buffer_write ? cur_addr : read_address),
      .write_data (cur_wdata),
      .read_data  (buffer_data[buffer])
    );
  end

  always_ff @(posedge clk) begin
    buffer_q <= {buffer_q[0], read_buffer};
  end

  assign read_data = buffer_q[1] ? buffer_data[1] : buffer_data[0];

  // The flow counts keep the fill off the buffer being read
  write_read : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(cur_we && read_valid && cur_buffer == read_buffer));

endmodule
