// A netlist far below the planned size with most of its cells SLVT, for the size check's own test.
module sge (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
