// A slice netlist cut off inside an instance.
module rnf_slice(clk, a, y);
  input clk;
  input a;
  output y;
  DFFHQNx1_ASAP7_75t_R \y_q_reg  (.CLK(clk), .D(a), .QN(y))
  INVx1_ASAP7_75t_R _1_ (.A(a), .Y(y));
endmodule
