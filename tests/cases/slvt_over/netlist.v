// Netlist with too many SLVT cells
module slvt_over (a, b, c, y, z);
  input a;
  input b;
  input c;
  output y;
  output z;

  wire ab;
  wire abc;
  wire n1;

  NAND2xp33_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(ab));
  NOR2xp33_ASAP7_75t_SL u_nor (.A(ab), .B(c), .Y(abc));
  INVx1_ASAP7_75t_L u_inv (.A(abc), .Y(n1));
  BUFx2_ASAP7_75t_L u_buf (.A(n1), .Y(y));
  INVx1_ASAP7_75t_R u_out (.A(ab), .Y(z));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
