/* Synthesized netlist of the cell account test */
module tiny(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire gclk;
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk), .ENA(a), .SE(n3), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R \state[0]$_DFF_P_  (.CLK(gclk), .D(n1), .QN(n2));
  NAND2xp5_ASAP7_75t_R _1_ (.A(a), .B(n2), .Y(n1));
  INVx1_ASAP7_75t_R _2_ (.A(n2), .Y(y));
  TIELOx1_ASAP7_75t_R _3_ (.L(n3));
endmodule
