module sdc_view_top (clk_core, scan_en, data_in, data_out);
 input clk_core;
 input scan_en;
 input [1:0] data_in;
 output data_out;
endmodule
