// Reset synchronizers: asynchronous assertion, release two edges after rst_n rises
// rst_sync_n falls with rst_n. rst_edge_n is released at the same edge but
// falls only at the first edge after rst_n falls, so logic that it drives
// changes only at clock edges.
module rnf_sync (
  input  wire clk,
  input  wire rst_n,
  output wire rst_sync_n,
  output wire rst_edge_n
);

  wire stage1_qn;
  wire edge_stage1_qn;

  // QN of the kit cell is the inverse of D, and RESETN forces QN high while
  // SETN forces it low, so the two stages use opposite pins and no inverter
  // sits in the chain.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (rst_sync_n)
  );

  // The second chain's last stage has no asynchronous pin in use.
  DFFASRHQNx1_ASAP7_75t_R u_edge_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (edge_stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_edge_stage2 (
    .CLK    (clk),
    .D      (edge_stage1_qn),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (rst_edge_n)
  );

endmodule
