// TXRSP merge. CompAck flits from the slices and snoop responses from the
// snoop path wait in staging queues of their own. A round-robin arbiter over
// the nine queues registers a one-hot grant, and in the next cycle the granted
// head goes over the AND-OR bus into the port register while a link credit is
// held.
module rnf_txrsp_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [7:0]   slice_valid,
  // only a CompAck's TxnID, SrcID, TgtID and QoS are staged; its opcode is
  // set at the port register and the fields above it are zero
  // verilator lint_off UNUSEDSIGNAL
  input  wire [471:0] slice_flit,
  // verilator lint_on UNUSEDSIGNAL
  output wire [7:0]   slice_credit,

  input  wire         snoop_valid,
  input  wire [6:0]   snoop_tgtid,
  input  wire [11:0]  snoop_txnid,
  input  wire         snoop_fwded,
  input  wire [2:0]   snoop_resp,
  input  wire [2:0]   snoop_fwdstate,
  output wire         snoop_credit,

  input  wire [6:0]   cfg_node_id,
  input  wire [3:0]   cfg_qos,

  input  wire         link_ready,
  output wire         sent,
  output wire         chi_txrsp_flitv,
  output wire [58:0]  chi_txrsp_flit
);

  localparam STAGED = 30;
  localparam SNOOP = 26;
  localparam [4:0] SNPRESP = 5'h01;
  localparam [4:0] SNPRESPFWDED = 5'h09;
  localparam [4:0] COMPACK = 5'h02;

  wire [8:0]          nonempty;
  wire [8:0]          request;
  wire [8:0]          grant;
  wire                free;
  wire [8*STAGED-1:0] feed;
  wire [8*STAGED-1:0] chain;
  wire [SNOOP-1:0]    snoop_head;
  wire [6:0]          head_tgtid;
  wire [11:0]         head_txnid;
  wire                head_fwded;
  wire [2:0]          head_resp;
  wire [2:0]          head_fwdstate;
  wire [58:0]         snoop_flit;
  wire [STAGED-1:0]   bus;
  reg  [8:0]          drive;
  reg                 flit_valid;
  reg  [58:0]         flit;
  reg  [8:0]          credit;
  wire                flit_clk;

  // The bus of the slices runs along the band in two chains, one from each
  // end of the die to the port register in the middle, and each queue ORs
  // its head into the chain as it passes its column (slices c and c + 4 in
  // column c).
  assign feed[STAGED*4 +: STAGED] = {STAGED{1'b0}};
  assign feed[STAGED*0 +: STAGED] = chain[STAGED*4 +: STAGED];
  assign feed[STAGED*5 +: STAGED] = chain[STAGED*0 +: STAGED];
  assign feed[STAGED*1 +: STAGED] = chain[STAGED*5 +: STAGED];
  assign feed[STAGED*7 +: STAGED] = {STAGED{1'b0}};
  assign feed[STAGED*3 +: STAGED] = chain[STAGED*7 +: STAGED];
  assign feed[STAGED*6 +: STAGED] = chain[STAGED*3 +: STAGED];
  assign feed[STAGED*2 +: STAGED] = chain[STAGED*6 +: STAGED];
  assign bus = chain[STAGED*1 +: STAGED] | chain[STAGED*2 +: STAGED];

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_slice
      rnf_queue #(
        .WIDTH (STAGED),
        .DEPTH (4),
        .GATED (1)
      ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (slice_valid[g]),
        .write_data (slice_flit[59*g+29:59*g]),
        .read       (sent & drive[g]),
        .select     (drive[g]),
        .bus_in     (feed[STAGED*g +: STAGED]),
        .nonempty   (nonempty[g]),
        .bus_out    (chain[STAGED*g +: STAGED])
      );
    end
  endgenerate

  rnf_queue #(
    .WIDTH (SNOOP),
    .DEPTH (2),
    .GATED (1)
  ) u_snoop_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (snoop_valid),
    .write_data ({snoop_tgtid, snoop_txnid, snoop_fwded, snoop_resp, snoop_fwdstate}),
    .read       (sent & drive[8]),
    .select     (drive[8]),
    .bus_in     ({SNOOP{1'b0}}),
    .nonempty   (nonempty[8]),
    .bus_out    (snoop_head)
  );

  // The queue on the bus while its head is sent does not bid, since its
  // next flit may not be there yet.
  assign request = nonempty & ~drive;
  assign sent = link_ready & (|drive);
  assign free = !(|drive) | link_ready;

  rnf_arbiter #(
    .WIDTH (9)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (free & (|request)),
    .grant   (grant)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      drive <= 9'd0;
    end else if (free) begin
      drive <= grant;
    end
  end

  // snoop response flit
  assign head_tgtid = snoop_head[25:19];
  assign head_txnid = snoop_head[18:7];
  assign head_fwded = snoop_head[6];
  assign head_resp = snoop_head[5:3];
  assign head_fwdstate = snoop_head[2:0];

  assign snoop_flit[3:0] = cfg_qos & {4{drive[8]}};
  assign snoop_flit[10:4] = head_tgtid;
  assign snoop_flit[17:11] = cfg_node_id & {7{drive[8]}};
  assign snoop_flit[29:18] = head_txnid;
  assign snoop_flit[34:30] = (head_fwded ? SNPRESPFWDED : SNPRESP) & {5{drive[8]}};
  assign snoop_flit[36:35] = 2'b00;
  assign snoop_flit[39:37] = head_resp;
  assign snoop_flit[42:40] = head_fwdstate;
  assign snoop_flit[58:43] = 16'd0;

  // port register
  always @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      credit <= 9'd0;
    end else begin
      flit_valid <= sent;
      credit <= sent ? drive : 9'd0;
    end
  end

  rnf_clkgate u_flit_gate (
    .clk       (clk),
    .enable    (sent),
    .scan_en   (scan_en),
    .gated_clk (flit_clk)
  );

  always @(posedge flit_clk) begin
    flit <= {24'd0, COMPACK & {5{|drive[7:0]}}, bus} | snoop_flit;
  end

  assign chi_txrsp_flitv = flit_valid;
  assign chi_txrsp_flit = flit;
  assign slice_credit = credit[7:0];
  assign snoop_credit = credit[8];

endmodule
