// Issue stage of the slice: one TXREQ flit a cycle into req_out_. A record read from the tracker for a
// retried or waiting entry goes first; otherwise a new request is built straight from the allocation
// register. Each tracker read takes a req_out_ credit when it starts, so a record never stalls.
module rnf_issue (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [6:0]  cfg_node_id,
  input  wire        cfg_ns,
  input  wire [3:0]  cfg_qos,
  input  wire [6:0]  cfg_hn_base,
  input  wire [3:0]  cfg_hn_mask,

  input  wire        alloc_valid,
  input  wire [5:0]  alloc_index,
  input  wire        alloc_wait,
  input  wire [63:11] alloc_record,
  output wire        bypass_taken,

  input  wire [63:0] issue_request,
  input  wire        reissue_valid,
  input  wire [5:0]  reissue_entry,
  input  wire [6:0]  reissue_srcid,
  input  wire [3:0]  reissue_pcrdtype,
  output wire        reissue_taken,
  output wire [63:0] issue_select,
  output wire        read_valid,
  output wire [5:0]  read_entry,

  input  wire        record_valid,
  input  wire [5:0]  record_entry,
  input  wire [63:11] record,

  input  wire        credit_in_req,
  output reg         req_out_valid,
  output reg  [99:0] req_out_flit
);

  reg         new_valid;
  reg  [5:0]  new_entry;
  reg         new_wait;
  reg  [63:11] new_record;
  reg         read_retried;
  reg  [6:0]  read_srcid;
  reg  [3:0]  read_pcrdtype;
  reg         record_retried;
  reg  [6:0]  record_srcid;
  reg  [3:0]  record_pcrdtype;
  reg  [2:0]  credit;
  wire [63:0] pick;
  wire [5:0]  pick_index;
  wire        pick_valid;
  wire        launch;
  wire        launch_waiting;
  wire        bypass;

  // Allocation register
  always @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= alloc_valid;
    end
  end

  always @(posedge clk) begin
    if (alloc_valid) begin
      new_entry  <= alloc_index;
      new_wait   <= alloc_wait;
      new_record <= alloc_record;
    end
  end

  // Tracker reads, the reissue register before entries waiting to issue, and those in round robin
  wire credit_ready = credit != 3'd0;

  rnf_entry_arbiter u_read_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (issue_request),
    .advance     (pick_valid & launch_waiting),
    .grant       (pick),
    .grant_index (pick_index),
    .grant_valid (pick_valid)
  );

  // The select of a waiting entry needs no OR of all requests: its own pick bit says that one exists.

  assign launch         = (reissue_valid | pick_valid) & credit_ready;
  assign launch_waiting = ~reissue_valid & credit_ready;
  assign reissue_taken  = reissue_valid & credit_ready;
  assign read_valid     = launch;
  assign read_entry     = reissue_valid ? reissue_entry : pick_index;
  assign issue_select   = (pick & {64{launch_waiting}})
                        | ({{63{1'b0}}, reissue_taken} << reissue_entry);

  // Reissue fields, carried beside the read and then beside the record
  always @(posedge clk) begin
    if (launch) begin
      read_retried  <= reissue_valid;
      read_srcid    <= reissue_srcid;
      read_pcrdtype <= reissue_pcrdtype;
    end
  end

  always @(posedge clk) begin
    record_retried  <= read_retried;
    record_srcid    <= read_srcid;
    record_pcrdtype <= read_pcrdtype;
  end

  // A new request goes straight out only when no record is due and a credit is left after any read.
  assign bypass       = new_valid & ~new_wait & ~record_valid & (credit > {2'd0, launch});
  assign bypass_taken = bypass;

  // Credits for req_out_
  always @(posedge clk) begin
    if (!rst_n) begin
      credit <= 3'd4;
    end else begin
      credit <= credit - {2'd0, launch} - {2'd0, bypass} + {2'd0, credit_in_req};
    end
  end

  // Flit fields
  // verilator lint_off UNUSEDSIGNAL
  wire [63:11] source   = record_valid ? record : new_record;
  // verilator lint_on UNUSEDSIGNAL
  wire [5:0]  entry     = record_valid ? record_entry : new_entry;
  wire        reissue   = record_valid & record_retried;
  wire [3:0]  opcode    = source[14:11];
  wire [41:0] address   = source[63:22];
  wire [3:0]  home      = address[3:0] ^ address[7:4] ^ address[11:8] ^ address[15:12] ^ address[19:16]
                        ^ address[23:20] ^ address[27:24] ^ address[31:28] ^ address[35:32] ^ address[39:36]
                        ^ {2'b00, address[41:40]};
  wire [6:0]  home_node = cfg_hn_base + {3'd0, home & cfg_hn_mask};
  wire [6:0]  target    = reissue ? record_srcid : home_node;
  wire [3:0]  pcrdtype  = reissue ? record_pcrdtype : 4'd0;
  wire        snpattr   = (opcode != 4'd0) & (opcode != 4'd11);
  wire        expcompack = opcode <= 4'd6;
  reg  [6:0]  chi_opcode;

  always @(*) begin
    case (opcode)
      4'd0:    chi_opcode = 7'h04;
      4'd1:    chi_opcode = 7'h03;
      4'd2:    chi_opcode = 7'h02;
      4'd3:    chi_opcode = 7'h01;
      4'd4:    chi_opcode = 7'h07;
      4'd5:    chi_opcode = 7'h0B;
      4'd6:    chi_opcode = 7'h0C;
      4'd7:    chi_opcode = 7'h0D;
      4'd8:    chi_opcode = 7'h08;
      4'd9:    chi_opcode = 7'h09;
      4'd10:   chi_opcode = 7'h0A;
      4'd11:   chi_opcode = 7'h1D;
      4'd12:   chi_opcode = 7'h19;
      4'd13:   chi_opcode = 7'h1B;
      4'd14:   chi_opcode = 7'h17;
      default: chi_opcode = 7'h15;
    endcase
  end

  // Flit register
  always @(posedge clk) begin
    if (!rst_n) begin
      req_out_valid <= 1'b0;
    end else begin
      req_out_valid <= record_valid | bypass;
    end
  end

  always @(posedge clk) begin
    if (record_valid || bypass) begin
      req_out_flit[3:0]   <= cfg_qos;
      req_out_flit[10:4]  <= target;
      req_out_flit[17:11] <= cfg_node_id;
      req_out_flit[29:18] <= {6'd0, entry};
      req_out_flit[36:30] <= chi_opcode;
      // Every request is for a whole line, whatever the cluster's size field holds, because a read of
      // 32 bytes or less would return one beat where the read-data buffer waits for two.
      req_out_flit[39:37] <= 3'd6;
      req_out_flit[87:40] <= {address, 6'd0};
      req_out_flit[88]    <= cfg_ns;
      req_out_flit[89]    <= ~reissue;
      req_out_flit[93:90] <= pcrdtype;
      req_out_flit[97:94] <= source[21:18];
      req_out_flit[98]    <= snpattr;
      req_out_flit[99]    <= expcompack;
    end
  end

endmodule
