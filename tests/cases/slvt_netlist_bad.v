// ==========================================================================
// slvt_netlist_bad.v : input for check_no_slvt.py that must fail
// ==========================================================================

module slvt_bad (
  input  a,
  input  b,
  output y
);

  wire n;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n));
  INVx1_ASAP7_75t_SL   u_inv  (.A(n), .Y(y));

endmodule
