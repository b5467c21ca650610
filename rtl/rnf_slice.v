// Tracker slice: 64 entries for the lines whose slice hash it owns. Requests are registered at the pins,
// compared against the CAM and allocated in the next cycle, and issued from the flit register one cycle
// later. Responses and read data are kept per entry and returned on credited lanes, and snoops are held
// until no entry for their line defers them.
module rnf_slice (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   scan_out,

  input  wire [6:0]   cfg_node_id,
  input  wire         cfg_ns,
  input  wire [3:0]   cfg_qos,
  input  wire [6:0]   cfg_hn_base,
  input  wire [3:0]   cfg_hn_mask,

  input  wire         req_in_valid,
  input  wire [63:0]  req_in_record,
  input  wire [13:0]  req_in_hash,

  input  wire         snp_in_valid,
  input  wire [2:0]   snp_in_slot,
  input  wire [13:0]  snp_in_hash,

  input  wire         rsp_in_valid,
  input  wire [5:0]   rsp_in_entry,
  input  wire [4:0]   rsp_in_opcode,
  input  wire [6:0]   rsp_in_srcid,
  input  wire [11:0]  rsp_in_dbid,
  input  wire [3:0]   rsp_in_pcrdtype,
  input  wire [2:0]   rsp_in_resp,
  input  wire [1:0]   rsp_in_resperr,

  input  wire         dat_in_valid,
  input  wire [5:0]   dat_in_entry,
  input  wire [3:0]   dat_in_opcode,
  input  wire         dat_in_beat,
  input  wire [6:0]   dat_in_homenid,
  input  wire [11:0]  dat_in_dbid,
  input  wire [2:0]   dat_in_resp,
  input  wire [1:0]   dat_in_resperr,
  input  wire [255:0] dat_in_data,

  output wire         pcrd_out_valid,
  output wire [5:0]   pcrd_out_entry,
  output wire [6:0]   pcrd_out_srcid,
  output wire [3:0]   pcrd_out_pcrdtype,
  input  wire         pcrd_in_valid,
  input  wire [5:0]   pcrd_in_entry,
  input  wire         pcrd_in_grant,

  output wire         req_out_valid,
  output wire [99:0]  req_out_flit,

  output reg          rsp_out_valid,
  output wire [58:0]  rsp_out_flit,

  output wire         ret_out_dat_valid,
  output wire [5:0]   ret_out_dat_entry,
  output wire [10:0]  ret_out_dat_tag,
  output wire         ret_out_dat_beat,
  output wire [2:0]   ret_out_dat_resp,
  output wire [1:0]   ret_out_dat_resperr,
  output wire [255:0] ret_out_dat_data,

  output reg          ret_out_rsp_valid,
  output reg  [5:0]   ret_out_rsp_entry,
  output reg  [10:0]  ret_out_rsp_tag,
  output reg  [1:0]   ret_out_rsp_kind,
  output reg  [2:0]   ret_out_rsp_resp,
  output reg  [1:0]   ret_out_rsp_resperr,
  output reg  [11:0]  ret_out_rsp_dbid,
  output reg  [6:0]   ret_out_rsp_srcid,

  output wire         snp_out_valid,
  output wire [2:0]   snp_out_slot,

  input  wire         delivered_in_line_valid,
  input  wire [5:0]   delivered_in_line_entry,
  input  wire         delivered_in_rsp_valid,
  input  wire [5:0]   delivered_in_rsp_entry,
  input  wire         delivered_in_snp_valid,

  input  wire         credit_in_req,
  input  wire         credit_in_rsp,
  input  wire         credit_in_ret_dat,
  input  wire         credit_in_ret_rsp,
  input  wire         credit_in_snp,

  output wire         credit_out_entry,
  output wire         credit_out_snp,

  output wire [6:0]   stat_occupancy,
  output wire         stat_unexpected,
  output wire         stat_opcode
);

  localparam [4:0] RSP_COMPACK = 5'h02;

  // Reset, registered once more here because it fans out to every control register of the slice;
  // the slice therefore leaves reset one cycle after its pin does.
  reg reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  // Configuration registers
  reg [6:0] node_id;
  reg       ns;
  reg [3:0] qos;
  reg [6:0] hn_base;
  reg [3:0] hn_mask;

  always @(posedge clk) begin
    node_id <= cfg_node_id;
    ns      <= cfg_ns;
    qos     <= cfg_qos;
    hn_base <= cfg_hn_base;
    hn_mask <= cfg_hn_mask;
  end

  // Input registers, payloads on gated clocks
  reg         req_valid;
  reg [63:0]  req_record;
  reg [13:0]  req_hash;
  reg         rsp_valid;
  reg [5:0]   rsp_entry;
  reg [4:0]   rsp_opcode;
  reg [6:0]   rsp_srcid;
  reg [11:0]  rsp_dbid;
  reg [3:0]   rsp_pcrdtype;
  reg [2:0]   rsp_resp;
  reg [1:0]   rsp_resperr;
  reg         dat_valid;
  reg [5:0]   dat_entry;
  reg [3:0]   dat_opcode;
  reg         dat_beat;
  reg [6:0]   dat_homenid;
  reg [11:0]  dat_dbid;
  reg [2:0]   dat_resp;
  reg [1:0]   dat_resperr;
  reg [255:0] dat_data;
  reg         line_valid;
  reg [5:0]   line_entry;
  reg         delivered_valid;
  reg [5:0]   delivered_entry;
  reg         snoop_delivered;
  reg         credit_req;
  reg         credit_rsp;
  reg         credit_ret_dat;
  reg         credit_ret_rsp;
  wire        req_clk;
  wire        rsp_clk;
  wire        dat_clk;

  always @(posedge clk) begin
    if (!reset_n) begin
      req_valid       <= 1'b0;
      rsp_valid       <= 1'b0;
      dat_valid       <= 1'b0;
      line_valid      <= 1'b0;
      delivered_valid <= 1'b0;
      snoop_delivered <= 1'b0;
      credit_req      <= 1'b0;
      credit_rsp      <= 1'b0;
      credit_ret_dat  <= 1'b0;
      credit_ret_rsp  <= 1'b0;
    end else begin
      req_valid       <= req_in_valid;
      rsp_valid       <= rsp_in_valid;
      dat_valid       <= dat_in_valid;
      line_valid      <= delivered_in_line_valid;
      delivered_valid <= delivered_in_rsp_valid;
      snoop_delivered <= delivered_in_snp_valid;
      credit_req      <= credit_in_req;
      credit_rsp      <= credit_in_rsp;
      credit_ret_dat  <= credit_in_ret_dat;
      credit_ret_rsp  <= credit_in_ret_rsp;
    end
  end

  // Entry numbers that select entry flops
  // These are reset and loaded only with their valid, because a shift of a valid by an unknown
  // entry number is unknown in every bit and would stall or corrupt entries in four-state simulation.
  always @(posedge clk) begin
    if (!reset_n) begin
      line_entry      <= 6'd0;
      delivered_entry <= 6'd0;
      rsp_entry       <= 6'd0;
      dat_entry       <= 6'd0;
    end else begin
      if (delivered_in_line_valid) begin
        line_entry <= delivered_in_line_entry;
      end
      if (delivered_in_rsp_valid) begin
        delivered_entry <= delivered_in_rsp_entry;
      end
      if (rsp_in_valid) begin
        rsp_entry <= rsp_in_entry;
      end
      if (dat_in_valid) begin
        dat_entry <= dat_in_entry;
      end
    end
  end

  rnf_clkgate u_req_gate (
    .clk       (clk),
    .enable    (req_in_valid),
    .scan_en   (scan_en),
    .gated_clk (req_clk)
  );

  always @(posedge req_clk) begin
    req_record <= req_in_record;
    req_hash   <= req_in_hash;
  end

  rnf_clkgate u_rsp_gate (
    .clk       (clk),
    .enable    (rsp_in_valid),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  always @(posedge rsp_clk) begin
    rsp_opcode   <= rsp_in_opcode;
    rsp_srcid    <= rsp_in_srcid;
    rsp_dbid     <= rsp_in_dbid;
    rsp_pcrdtype <= rsp_in_pcrdtype;
    rsp_resp     <= rsp_in_resp;
    rsp_resperr  <= rsp_in_resperr;
  end

  rnf_clkgate u_dat_gate (
    .clk       (clk),
    .enable    (dat_in_valid),
    .scan_en   (scan_en),
    .gated_clk (dat_clk)
  );

  always @(posedge dat_clk) begin
    dat_opcode  <= dat_in_opcode;
    dat_beat    <= dat_in_beat;
    dat_homenid <= dat_in_homenid;
    dat_dbid    <= dat_in_dbid;
    dat_resp    <= dat_in_resp;
    dat_resperr <= dat_in_resperr;
    dat_data    <= dat_in_data;
  end

  // Conflict CAM and snoop decision
  wire        alloc_valid;
  wire [63:0] alloc_select;
  wire [5:0]  alloc_index;
  wire [63:0] freeing;
  wire [63:0] defer_set;
  wire [63:0] entry_valid;
  wire        request_wait;
  wire [5:0]  request_predecessor;
  wire [55:0] snoop_hash;
  wire [63:0] snoop_hit;

  rnf_cam u_cam (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .alloc_valid         (alloc_valid),
    .alloc_select        (alloc_select),
    .request_hash        (req_hash),
    .freeing             (freeing),
    .defer_set           (defer_set),
    .snoop_hash          (snoop_hash),
    .entry_valid         (entry_valid),
    .request_wait        (request_wait),
    .request_predecessor (request_predecessor),
    .snoop_hit           (snoop_hit)
  );

  rnf_snoop u_snoop (
    .clk            (clk),
    .rst_n          (reset_n),
    .snp_in_valid   (snp_in_valid),
    .snp_in_slot    (snp_in_slot),
    .snp_in_hash    (snp_in_hash),
    .credit_in_snp  (credit_in_snp),
    .snoop_hit      (snoop_hit),
    .snoop_hash     (snoop_hash),
    .snp_out_valid  (snp_out_valid),
    .snp_out_slot   (snp_out_slot),
    .credit_out_snp (credit_out_snp)
  );

  // Entry control
  wire [63:0] issue_request;
  wire [63:0] issue_select;
  wire        bypass_taken;
  wire        dat_beat_seen;
  wire        dat_accept;
  wire [63:0] dat_arrive;
  wire [63:0] retried;
  wire        retry_accept;
  wire [63:0] response_request;
  wire [63:0] response_grant;
  wire [10:0] response_tag;
  wire [1:0]  response_kind;
  wire [2:0]  response_resp;
  wire [1:0]  response_resperr;
  wire [11:0] response_dbid;
  wire [6:0]  response_srcid;
  wire [63:0] ack_request;
  wire [63:0] ack_grant;
  wire [11:0] ack_dbid;
  wire [6:0]  ack_target;
  wire [5:0]  return_entry;
  wire        return_beat;
  wire [10:0] return_tag;
  wire [2:0]  return_resp;
  wire [1:0]  return_resperr;

  rnf_entry u_entry (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .request_valid        (req_valid),
    .request_opcode       (req_record[14:11]),
    .request_tag          (req_record[10:0]),
    .entry_valid          (entry_valid),
    .request_wait         (request_wait),
    .request_predecessor  (request_predecessor),
    .alloc_valid          (alloc_valid),
    .alloc_select         (alloc_select),
    .alloc_index          (alloc_index),
    .issue_request        (issue_request),
    .issue_select         (issue_select),
    .bypass_taken         (bypass_taken),
    .rsp_valid            (rsp_valid),
    .rsp_entry            (rsp_entry),
    .rsp_opcode           (rsp_opcode),
    .rsp_srcid            (rsp_srcid),
    .rsp_dbid             (rsp_dbid),
    .rsp_resp             (rsp_resp),
    .rsp_resperr          (rsp_resperr),
    .dat_valid            (dat_valid),
    .dat_entry            (dat_entry),
    .dat_opcode           (dat_opcode),
    .dat_beat             (dat_beat),
    .dat_homenid          (dat_homenid),
    .dat_dbid             (dat_dbid),
    .dat_resp             (dat_resp),
    .dat_resperr          (dat_resperr),
    .dat_beat_seen        (dat_beat_seen),
    .dat_accept           (dat_accept),
    .dat_arrive           (dat_arrive),
    .retried              (retried),
    .retry_accept         (retry_accept),
    .delivered_line_valid (line_valid),
    .delivered_line_entry (line_entry),
    .delivered_rsp_valid  (delivered_valid),
    .delivered_rsp_entry  (delivered_entry),
    .response_request     (response_request),
    .response_grant       (response_grant),
    .response_tag         (response_tag),
    .response_kind        (response_kind),
    .response_resp        (response_resp),
    .response_resperr     (response_resperr),
    .response_dbid        (response_dbid),
    .response_srcid       (response_srcid),
    .ack_request          (ack_request),
    .ack_grant            (ack_grant),
    .ack_dbid             (ack_dbid),
    .ack_target           (ack_target),
    .return_entry         (return_entry),
    .return_beat          (return_beat),
    .return_tag           (return_tag),
    .return_resp          (return_resp),
    .return_resperr       (return_resperr),
    .defer_set            (defer_set),
    .freeing              (freeing),
    .credit_out_entry     (credit_out_entry),
    .stat_occupancy       (stat_occupancy),
    .stat_unexpected      (stat_unexpected),
    .stat_opcode          (stat_opcode)
  );

  // Tracker and issue
  wire        read_valid;
  wire [5:0]  read_entry;
  wire        record_valid;
  wire [5:0]  record_entry;
  wire [63:11] record;
  wire        reissue_valid;
  wire [5:0]  reissue_entry;
  wire [6:0]  reissue_srcid;
  wire [3:0]  reissue_pcrdtype;
  wire        reissue_taken;

  rnf_tracker u_tracker (
    .clk          (clk),
    .rst_n        (reset_n),
    .write_valid  (alloc_valid),
    .write_entry  (alloc_index),
    .write_record (req_record),
    .read_valid   (read_valid),
    .read_entry   (read_entry),
    .record_valid (record_valid),
    .record_entry (record_entry),
    .record       (record)
  );

  rnf_issue u_issue (
    .clk              (clk),
    .rst_n            (reset_n),
    .cfg_node_id      (node_id),
    .cfg_ns           (ns),
    .cfg_qos          (qos),
    .cfg_hn_base      (hn_base),
    .cfg_hn_mask      (hn_mask),
    .alloc_valid      (alloc_valid),
    .alloc_index      (alloc_index),
    .alloc_wait       (request_wait),
    .alloc_record     (req_record[63:11]),
    .bypass_taken     (bypass_taken),
    .issue_request    (issue_request),
    .reissue_valid    (reissue_valid),
    .reissue_entry    (reissue_entry),
    .reissue_srcid    (reissue_srcid),
    .reissue_pcrdtype (reissue_pcrdtype),
    .reissue_taken    (reissue_taken),
    .issue_select     (issue_select),
    .read_valid       (read_valid),
    .read_entry       (read_entry),
    .record_valid     (record_valid),
    .record_entry     (record_entry),
    .record           (record),
    .credit_in_req    (credit_req),
    .req_out_valid    (req_out_valid),
    .req_out_flit     (req_out_flit)
  );

  // Retry and protocol credits
  rnf_retry u_retry (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .retry_accept      (retry_accept),
    .retry_entry       (rsp_entry),
    .retry_srcid       (rsp_srcid),
    .retry_pcrdtype    (rsp_pcrdtype),
    .freeing           (freeing),
    .retried           (retried),
    .pcrd_out_valid    (pcrd_out_valid),
    .pcrd_out_entry    (pcrd_out_entry),
    .pcrd_out_srcid    (pcrd_out_srcid),
    .pcrd_out_pcrdtype (pcrd_out_pcrdtype),
    .pcrd_in_valid     (pcrd_in_valid),
    .pcrd_in_entry     (pcrd_in_entry),
    .pcrd_in_grant     (pcrd_in_grant),
    .reissue_valid     (reissue_valid),
    .reissue_entry     (reissue_entry),
    .reissue_srcid     (reissue_srcid),
    .reissue_pcrdtype  (reissue_pcrdtype),
    .reissue_taken     (reissue_taken)
  );

  // Read-data buffer and line return
  rnf_rdb u_rdb (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .dat_entry           (dat_entry),
    .dat_beat            (dat_beat),
    .dat_data            (dat_data),
    .dat_accept          (dat_accept),
    .dat_arrive          (dat_arrive),
    .dat_beat_seen       (dat_beat_seen),
    .freeing             (freeing),
    .snoop_forwarded     (snp_out_valid),
    .snoop_delivered     (snoop_delivered),
    .credit_in_ret_dat   (credit_ret_dat),
    .return_entry        (return_entry),
    .return_beat         (return_beat),
    .return_tag          (return_tag),
    .return_resp         (return_resp),
    .return_resperr      (return_resperr),
    .ret_out_dat_valid   (ret_out_dat_valid),
    .ret_out_dat_entry   (ret_out_dat_entry),
    .ret_out_dat_tag     (ret_out_dat_tag),
    .ret_out_dat_beat    (ret_out_dat_beat),
    .ret_out_dat_resp    (ret_out_dat_resp),
    .ret_out_dat_resperr (ret_out_dat_resperr),
    .ret_out_dat_data    (ret_out_dat_data)
  );

  // Response lane to the cluster
  wire [63:0] response_pick;
  wire [5:0]  response_index;
  wire        response_any;
  wire        response_send;
  reg  [2:0]  response_credit;

  // Round robin, so that entries refilled after they are freed can't hold back a response that waits.
  rnf_entry_arbiter u_response_pick (
    .clk         (clk),
    .rst_n       (reset_n),
    .request     (response_request),
    .advance     (response_send),
    .grant       (response_pick),
    .grant_index (response_index),
    .grant_valid (response_any)
  );

  assign response_send  = response_any & (response_credit != 3'd0);
  assign response_grant = response_pick & {64{response_send}};

  // The entry fields are read in the cycle after the grant, so the lane register trails it by one.
  reg       response_sent;
  reg [5:0] response_sent_index;

  always @(posedge clk) begin
    if (!reset_n) begin
      response_credit   <= 3'd4;
      response_sent     <= 1'b0;
      ret_out_rsp_valid <= 1'b0;
    end else begin
      response_credit   <= response_credit - {2'd0, response_send} + {2'd0, credit_ret_rsp};
      response_sent     <= response_send;
      ret_out_rsp_valid <= response_sent;
    end
  end

  always @(posedge clk) begin
    if (response_send) begin
      response_sent_index <= response_index;
    end
  end

  always @(posedge clk) begin
    if (response_sent) begin
      ret_out_rsp_entry   <= response_sent_index;
      ret_out_rsp_tag     <= response_tag;
      ret_out_rsp_kind    <= response_kind;
      ret_out_rsp_resp    <= response_resp;
      ret_out_rsp_resperr <= response_resperr;
      ret_out_rsp_dbid    <= response_dbid;
      ret_out_rsp_srcid   <= response_srcid;
    end
  end

  // CompAck lane to TXRSP
  wire [63:0] ack_pick;
  wire        ack_any;
  wire        ack_send;
  reg  [2:0]  ack_credit;
  reg  [6:0]  ack_target_q;
  reg  [11:0] ack_txnid_q;
  reg  [6:0]  ack_srcid_q;
  reg  [3:0]  ack_qos_q;

  // Round robin, as in the response lane
  rnf_entry_arbiter u_ack_pick (
    .clk         (clk),
    .rst_n       (reset_n),
    .request     (ack_request),
    .advance     (ack_send),
    .grant       (ack_pick),
    /* verilator lint_off PINCONNECTEMPTY */
    .grant_index (),
    /* verilator lint_on PINCONNECTEMPTY */
    .grant_valid (ack_any)
  );

  assign ack_send  = ack_any & (ack_credit != 3'd0);
  assign ack_grant = ack_pick & {64{ack_send}};

  // The flit register trails the grant by one cycle, as the entry fields are read after it.
  reg ack_sent;

  always @(posedge clk) begin
    if (!reset_n) begin
      ack_credit    <= 3'd4;
      ack_sent      <= 1'b0;
      rsp_out_valid <= 1'b0;
    end else begin
      ack_credit    <= ack_credit - {2'd0, ack_send} + {2'd0, credit_rsp};
      ack_sent      <= ack_send;
      rsp_out_valid <= ack_sent;
    end
  end

  always @(posedge clk) begin
    if (ack_sent) begin
      ack_qos_q    <= qos;
      ack_target_q <= ack_target;
      ack_srcid_q  <= node_id;
      ack_txnid_q  <= ack_dbid;
    end
  end

  // CompAck carries no DBID, Resp, FwdState or PCrdType, so those fields are constant zero.
  assign rsp_out_flit = {4'd0, 12'd0, 3'd0, 3'd0, 2'd0, RSP_COMPACK, ack_txnid_q, ack_srcid_q, ack_target_q, ack_qos_q};

endmodule
