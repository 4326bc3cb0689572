// ==========================================================================
// clock_gate_tie.v : gated scan chain for tie_gate_test_pin.py
// ==========================================================================

module clock_gate_tie (clk, scan_en, enable, scan_in, scan_out);
 input clk;
 input scan_en;
 input enable;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire gated;
 wire gated_spare;
 wire buffered;
 wire link;
 wire d0;
 wire d1;

 ICGx1_ASAP7_75t_R \u_bank.clockgate$_1  (.GCLK(gated),
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en));
 ICGx1_ASAP7_75t_R \u_bank.clockgate$_2  (.GCLK(gated_spare),
    .CLK(clk),
    .ENA(enable));
 BUFx2_ASAP7_75t_R u_clock_buffer (.A(gated),
    .Y(buffered));
 SDFHx1_ASAP7_75t_R \u_bank.word[0]$_DFFE_PP_  (.CLK(gated),
    .D(d0),
    .QN(link),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_bank.word[1]$_DFFE_PP_  (.CLK(buffered),
    .D(d1),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(link));
 TIELOx1_ASAP7_75t_R u_tie0 (.L(d0));
 TIELOx1_ASAP7_75t_R u_tie1 (.L(d1));
endmodule
