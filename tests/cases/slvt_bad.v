module slvt_bad (a, b, y);
  input a;
  input b;
  output y;
  wire n1;

  NAND2x1_ASAP7_75t_R u_nand (
    .A(a),
    .B(b),
    .Y(n1)
  );
  INVx2_ASAP7_75t_SL u_inv (
    .A(n1),
    .Y(y)
  );
endmodule
