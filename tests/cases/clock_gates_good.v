// clock_gates_good.v : one bank gate on the scan enable, enable from a flop
module gates_top (clk, scan_en, d, q);
  input clk;
  input scan_en;
  input [1:0] d;
  output [1:0] q;
  wire en, gclk, se_buf, qn0, qn1, en_n;
  SDFHx1_ASAP7_75t_R en_reg (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(d[1]), .QN(en_n));
  INVx1_ASAP7_75t_R en_inv (.A(en_n), .Y(en));
  BUFx2_ASAP7_75t_R se_drive (.A(scan_en), .Y(se_buf));
  ICGx1_ASAP7_75t_R bank_gate (.CLK(clk), .ENA(en), .SE(se_buf), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R bank0 (.CLK(gclk), .D(d[0]), .SE(scan_en), .SI(d[1]), .QN(qn0));
  SDFHx1_ASAP7_75t_R bank1 (.CLK(gclk), .D(d[1]), .SE(scan_en), .SI(qn0), .QN(qn1));
  INVx1_ASAP7_75t_R out0 (.A(qn0), .Y(q[0]));
  INVx1_ASAP7_75t_R out1 (.A(qn1), .Y(q[1]));
endmodule
