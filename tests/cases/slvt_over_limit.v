module slvt_over_limit (a, b, c, y);
  input a, b, c;
  output y;
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_SL u_inv_a (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv_b (.A(b), .Y(n2));
  NAND2x1_ASAP7_75t_R u_nand (.A(n1), .B(n2), .Y(n3));
  NOR2x1_ASAP7_75t_L u_nor (.A(n3), .B(c), .Y(n4));
  BUFx2_ASAP7_75t_R u_buf (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
