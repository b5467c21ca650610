// A slice netlist without the snoop decision, with a cell of no library.
module rnf_entry(clk, d, q);
  input clk;
  input d;
  output q;
  wire n;
  INVx1_ASAP7_75t_R _1_ (.A(d), .Y(n));
  DFFHQNx1_ASAP7_75t_R _2_ (.CLK(clk), .D(n), .QN(q));
endmodule

module rnf_cam(a, y);
  input a;
  output y;
  BUFx2_ASAP7_75t_R _1_ (.A(a), .Y(y));
endmodule

module rnf_retry(a, y);
  input a;
  output y;
  NAND2x9_ASAP7_75t_R _1_ (.A(a), .B(a), .Y(y));
endmodule

module rnf_rdb(a, y);
  input a;
  output y;
  fakeregfile_128x64 \u_rdb_q0.u_macro  (.A(a), .Y(y));
endmodule

module rnf_issue(a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_L _1_ (.A(a), .Y(y));
endmodule

module rnf_tracker(a, y);
  input a;
  output y;
  fakeregfile_32x46 \u_trk_b0_lo.u_macro  (.A(a), .Y(y));
endmodule

module rnf_slice(clk, a, y);
  input clk;
  input a;
  output [5:0] y;
  wire b;
  rnf_entry u_entry (.clk(clk), .d(a), .q(b));
  rnf_cam u_cam (.a(b), .y(y[0]));
  rnf_retry u_retry (.a(b), .y(y[1]));
  rnf_rdb u_rdb (.a(b), .y(y[2]));
  rnf_issue u_issue (.a(b), .y(y[3]));
  rnf_tracker u_tracker (.a(b), .y(y[4]));
  DFFHQNx1_ASAP7_75t_R \y_q_reg[5]  (.CLK(clk), .D(b), .QN(y[5]));
endmodule
