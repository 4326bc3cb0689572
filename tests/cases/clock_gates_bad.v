// clock_gates_bad.v : a gate behind a gate, a test pin tied low, an enable from a port
module gates_top (clk, scan_en, load, d, q);
  input clk;
  input scan_en;
  input load;
  input [1:0] d;
  output [1:0] q;
  wire en, low, gclk, gclk2, qn0, qn1, en_n;
  TIELOx1_ASAP7_75t_R tie (.L(low));
  SDFHx1_ASAP7_75t_R en_reg (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(d[1]), .QN(en_n));
  NOR2x1_ASAP7_75t_R en_gate (.A(en_n), .B(load), .Y(en));
  ICGx1_ASAP7_75t_R unit_gate (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk));
  ICGx1_ASAP7_75t_R bank_gate (.CLK(gclk), .ENA(en), .SE(low), .GCLK(gclk2));
  SDFHx1_ASAP7_75t_R bank0 (.CLK(gclk2), .D(d[0]), .SE(scan_en), .SI(d[1]), .QN(qn0));
  SDFHx1_ASAP7_75t_R bank1 (.CLK(gclk2), .D(d[1]), .SE(scan_en), .SI(qn0), .QN(qn1));
  INVx1_ASAP7_75t_R out0 (.A(qn0), .Y(q[0]));
  INVx1_ASAP7_75t_R out1 (.A(qn1), .Y(q[1]));
endmodule
