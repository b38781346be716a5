module tiny(clk, a, b, y);
  input clk;
  input [1:0] a;
  input b;
  output y;
  wire _1_;
  wire _2_;
  NAND2xp5_ASAP7_75t_R _3_ (
    .A(a[0]),
    .B(a[1]),
    .Y(_1_)
  );
  BUFx2_ASAP7_75t_R _4_ (
    .A(b),
    .Y(_2_)
  );
  DFFHQNx1_ASAP7_75t_R \r$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .QN(y)
  );
  TIELOx1_ASAP7_75t_R _5_ (
    .L(_6_)
  );
endmodule
