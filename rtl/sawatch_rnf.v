// Sawatch-RNF engine top: eight tracker slices and the units between them and the ports.
// Requests enter in the south band and are dispatched to their slice by slice hash, the
// slices' fabric traffic is merged onto the CHI port in the north band, and read data,
// responses and snoops are merged back to the cluster in the south band. Every slice
// output is credited by a staging queue here, so no ready signal crosses the die.
module sawatch_rnf (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  // scan_in[35:32] feeds the top's own chains, which are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  wire [35:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [35:0]  scan_out,

  input  wire         cl_req_valid,
  output wire         cl_req_ready,
  // bits [127:64] are reserved
  // verilator lint_off UNUSEDSIGNAL
  input  wire [127:0] cl_req_payload,
  // verilator lint_on UNUSEDSIGNAL

  output wire         cl_rdat_valid,
  input  wire         cl_rdat_ready,
  output wire [255:0] cl_rdat_data,
  output wire [10:0]  cl_rdat_tag,
  output wire         cl_rdat_beat,
  output wire [2:0]   cl_rdat_resp,
  output wire [1:0]   cl_rdat_resperr,

  output wire         cl_rdat_rsp_valid,
  input  wire         cl_rdat_rsp_ready,
  output wire [10:0]  cl_rdat_rsp_tag,
  output wire [1:0]   cl_rdat_rsp_kind,
  output wire [2:0]   cl_rdat_rsp_resp,
  output wire [1:0]   cl_rdat_rsp_resperr,
  output wire [11:0]  cl_rdat_rsp_dbid,
  output wire [6:0]   cl_rdat_rsp_srcid,

  output wire         cl_snp_valid,
  input  wire         cl_snp_ready,
  output wire [2:0]   cl_snp_tag,
  output wire [4:0]   cl_snp_opcode,
  output wire [44:0]  cl_snp_addr,
  output wire         cl_snp_ns,
  output wire         cl_snp_donotgotosd,
  output wire         cl_snp_rettosrc,
  output wire [6:0]   cl_snp_fwdnid,
  output wire [11:0]  cl_snp_fwdtxnid,

  input  wire         cl_snprsp_valid,
  output wire         cl_snprsp_ready,
  input  wire [2:0]   cl_snprsp_tag,
  input  wire [2:0]   cl_snprsp_resp,
  input  wire [2:0]   cl_snprsp_fwdstate,
  input  wire         cl_snprsp_fwded,
  input  wire         cl_snprsp_datasent,

  output wire         chi_txlinkactivereq,
  input  wire         chi_txlinkactiveack,
  input  wire         chi_rxlinkactivereq,
  output wire         chi_rxlinkactiveack,

  output wire         chi_txreq_flitpend,
  output wire         chi_txreq_flitv,
  output wire [99:0]  chi_txreq_flit,
  input  wire         chi_txreq_lcrdv,

  output wire         chi_txrsp_flitpend,
  output wire         chi_txrsp_flitv,
  output wire [58:0]  chi_txrsp_flit,
  input  wire         chi_txrsp_lcrdv,

  // no flitpend is used: the receive payload registers load through clock
  // gates enabled by the flit's own flitv, which meets timing
  // verilator lint_off UNUSEDSIGNAL
  input  wire         chi_rxrsp_flitpend,
  // verilator lint_on UNUSEDSIGNAL
  input  wire         chi_rxrsp_flitv,
  input  wire [58:0]  chi_rxrsp_flit,
  output wire         chi_rxrsp_lcrdv,

  // verilator lint_off UNUSEDSIGNAL
  input  wire         chi_rxdat_flitpend,
  // verilator lint_on UNUSEDSIGNAL
  input  wire         chi_rxdat_flitv,
  input  wire [317:0] chi_rxdat_flit,
  output wire         chi_rxdat_lcrdv,

  // verilator lint_off UNUSEDSIGNAL
  input  wire         chi_rxsnp_flitpend,
  // verilator lint_on UNUSEDSIGNAL
  input  wire         chi_rxsnp_flitv,
  input  wire [94:0]  chi_rxsnp_flit,
  output wire         chi_rxsnp_lcrdv,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire [31:0]  ahb_hrdata
);

  // Scan chains are stitched in the layout
  assign scan_out = 36'd0;

  // Reset
  wire       top_rst_n;
  wire       top_rst_edge_n;
  reg  [7:0] slice_rst_n;
  reg        live;

  rnf_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (top_rst_n),
    .rst_edge_n (top_rst_edge_n)
  );

  // Each slice takes its reset from its own register, placed at the slice,
  // so the slices leave reset one cycle after the top. live is a copy for
  // the top: ports and link credits open only once every slice runs.
  always @(posedge clk) begin
    slice_rst_n[0] <= top_rst_n;
  end

  always @(posedge clk) begin
    slice_rst_n[1] <= top_rst_n;
  end

  always @(posedge clk) begin
    slice_rst_n[2] <= top_rst_n;
  end

  always @(posedge clk) begin
    slice_rst_n[3] <= top_rst_n;
  end

  always @(posedge clk) begin
    slice_rst_n[4] <= top_rst_n;
  end

  always @(posedge clk) begin
    slice_rst_n[5] <= top_rst_n;
  end

  always @(posedge clk) begin
    slice_rst_n[6] <= top_rst_n;
  end

  always @(posedge clk) begin
    slice_rst_n[7] <= top_rst_n;
  end

  always @(posedge clk) begin
    live <= top_rst_n;
  end

  // Slice connections: slice_PORT is the net of each slice's port PORT,
  // a vector by slice number where every slice has its own

  // slice chains end in the layout
  // verilator lint_off UNUSEDSIGNAL
  wire [31:0]        slice_scan_out;
  // verilator lint_on UNUSEDSIGNAL
  wire [6:0]         slice_cfg_node_id;
  wire               slice_cfg_ns;
  wire [3:0]         slice_cfg_qos;
  wire [6:0]         slice_cfg_hn_base;
  wire [3:0]         slice_cfg_hn_mask;
  wire [7:0]         slice_req_in_valid;
  wire [63:0]        slice_req_in_record;
  wire [13:0]        slice_req_in_hash;
  wire [7:0]         slice_snp_in_valid;
  wire [2:0]         slice_snp_in_slot;
  wire [13:0]        slice_snp_in_hash;
  wire [7:0]         slice_rsp_in_valid;
  wire [5:0]         slice_rsp_in_entry;
  wire [4:0]         slice_rsp_in_opcode;
  wire [6:0]         slice_rsp_in_srcid;
  wire [11:0]        slice_rsp_in_dbid;
  wire [3:0]         slice_rsp_in_pcrdtype;
  wire [2:0]         slice_rsp_in_resp;
  wire [1:0]         slice_rsp_in_resperr;
  wire [7:0]         slice_dat_in_valid;
  wire [5:0]         slice_dat_in_entry;
  wire [3:0]         slice_dat_in_opcode;
  wire               slice_dat_in_beat;
  wire [6:0]         slice_dat_in_homenid;
  wire [11:0]        slice_dat_in_dbid;
  wire [2:0]         slice_dat_in_resp;
  wire [1:0]         slice_dat_in_resperr;
  wire [255:0]       slice_dat_in_data;
  wire [7:0]         slice_pcrd_out_valid;
  wire [47:0]        slice_pcrd_out_entry;
  wire [55:0]        slice_pcrd_out_srcid;
  wire [31:0]        slice_pcrd_out_pcrdtype;
  wire [7:0]         slice_pcrd_in_valid;
  wire [5:0]         slice_pcrd_in_entry;
  wire               slice_pcrd_in_grant;
  wire [7:0]         slice_req_out_valid;
  wire [799:0]       slice_req_out_flit;
  wire [7:0]         slice_rsp_out_valid;
  wire [471:0]       slice_rsp_out_flit;
  wire [7:0]         slice_ret_out_dat_valid;
  wire [47:0]        slice_ret_out_dat_entry;
  wire [87:0]        slice_ret_out_dat_tag;
  wire [7:0]         slice_ret_out_dat_beat;
  wire [23:0]        slice_ret_out_dat_resp;
  wire [15:0]        slice_ret_out_dat_resperr;
  wire [2047:0]      slice_ret_out_dat_data;
  wire [7:0]         slice_ret_out_rsp_valid;
  wire [47:0]        slice_ret_out_rsp_entry;
  wire [87:0]        slice_ret_out_rsp_tag;
  wire [15:0]        slice_ret_out_rsp_kind;
  wire [23:0]        slice_ret_out_rsp_resp;
  wire [15:0]        slice_ret_out_rsp_resperr;
  wire [95:0]        slice_ret_out_rsp_dbid;
  wire [55:0]        slice_ret_out_rsp_srcid;
  wire [7:0]         slice_snp_out_valid;
  wire [23:0]        slice_snp_out_slot;
  wire [7:0]         slice_delivered_in_line_valid;
  wire [5:0]         slice_delivered_in_line_entry;
  wire [7:0]         slice_delivered_in_rsp_valid;
  wire [5:0]         slice_delivered_in_rsp_entry;
  wire [7:0]         slice_delivered_in_snp_valid;
  wire [7:0]         slice_credit_in_req;
  wire [7:0]         slice_credit_in_rsp;
  wire [7:0]         slice_credit_in_ret_dat;
  wire [7:0]         slice_credit_in_ret_rsp;
  wire [7:0]         slice_credit_in_snp;
  wire [7:0]         slice_credit_out_entry;
  wire [7:0]         slice_credit_out_snp;
  wire [55:0]        slice_stat_occupancy;
  wire [7:0]         slice_stat_unexpected;
  wire [7:0]         slice_stat_opcode;

  // Units between the slices and the ports
  wire         pcrd_grant_valid;
  wire         snoop_valid;
  wire [90:0]  snoop_record;
  wire [2:0]   snoop_slot;
  wire         snoop_slot_freed;
  wire         rxrsp_taken;
  wire         rxdat_taken;
  wire         txreq_ready;
  wire         txreq_sent;
  wire         txrsp_ready;
  wire         txrsp_sent;
  wire         response_valid;
  wire [6:0]   response_tgtid;
  wire [11:0]  response_txnid;
  wire         response_fwded;
  wire [2:0]   response_resp;
  wire [2:0]   response_fwdstate;
  wire         response_credit;
  wire         tx_running;
  wire         rx_running;
  wire         pool_overflow;
  wire         snprsp_tag_error;

  // south band: ingress, return merge, snoop path
  rnf_ingress u_ingress (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .live          (live),
    .cl_req_valid  (cl_req_valid),
    .cl_req_ready  (cl_req_ready),
    .cl_req_record (cl_req_payload[63:0]),
    .entry_freed   (slice_credit_out_entry),
    .req_valid     (slice_req_in_valid),
    .req_record    (slice_req_in_record),
    .req_hash      (slice_req_in_hash)
  );

  rnf_return_merge u_return_merge (
    .clk                  (clk),
    .rst_n                (top_rst_n),
    .scan_en              (scan_en),
    .dat_valid            (slice_ret_out_dat_valid),
    .dat_entry            (slice_ret_out_dat_entry),
    .dat_tag              (slice_ret_out_dat_tag),
    .dat_beat             (slice_ret_out_dat_beat),
    .dat_resp             (slice_ret_out_dat_resp),
    .dat_resperr          (slice_ret_out_dat_resperr),
    .dat_data             (slice_ret_out_dat_data),
    .dat_credit           (slice_credit_in_ret_dat),
    .rsp_valid            (slice_ret_out_rsp_valid),
    .rsp_entry            (slice_ret_out_rsp_entry),
    .rsp_tag              (slice_ret_out_rsp_tag),
    .rsp_kind             (slice_ret_out_rsp_kind),
    .rsp_resp             (slice_ret_out_rsp_resp),
    .rsp_resperr          (slice_ret_out_rsp_resperr),
    .rsp_dbid             (slice_ret_out_rsp_dbid),
    .rsp_srcid            (slice_ret_out_rsp_srcid),
    .rsp_credit           (slice_credit_in_ret_rsp),
    .cl_rdat_valid        (cl_rdat_valid),
    .cl_rdat_ready        (cl_rdat_ready),
    .cl_rdat_data         (cl_rdat_data),
    .cl_rdat_tag          (cl_rdat_tag),
    .cl_rdat_beat         (cl_rdat_beat),
    .cl_rdat_resp         (cl_rdat_resp),
    .cl_rdat_resperr      (cl_rdat_resperr),
    .cl_rdat_rsp_valid    (cl_rdat_rsp_valid),
    .cl_rdat_rsp_ready    (cl_rdat_rsp_ready),
    .cl_rdat_rsp_tag      (cl_rdat_rsp_tag),
    .cl_rdat_rsp_kind     (cl_rdat_rsp_kind),
    .cl_rdat_rsp_resp     (cl_rdat_rsp_resp),
    .cl_rdat_rsp_resperr  (cl_rdat_rsp_resperr),
    .cl_rdat_rsp_dbid     (cl_rdat_rsp_dbid),
    .cl_rdat_rsp_srcid    (cl_rdat_rsp_srcid),
    .delivered_line_valid (slice_delivered_in_line_valid),
    .delivered_line_entry (slice_delivered_in_line_entry),
    .delivered_rsp_valid  (slice_delivered_in_rsp_valid),
    .delivered_rsp_entry  (slice_delivered_in_rsp_entry)
  );

  rnf_snoop_path u_snoop_path (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .live               (live),
    .snoop_valid        (snoop_valid),
    .snoop_record       (snoop_record),
    .snoop_slot         (snoop_slot),
    .slot_freed         (snoop_slot_freed),
    .release_valid      (slice_snp_out_valid),
    .release_slot       (slice_snp_out_slot),
    .release_credit     (slice_credit_in_snp),
    .delivered          (slice_delivered_in_snp_valid),
    .cl_snp_valid       (cl_snp_valid),
    .cl_snp_ready       (cl_snp_ready),
    .cl_snp_tag         (cl_snp_tag),
    .cl_snp_opcode      (cl_snp_opcode),
    .cl_snp_addr        (cl_snp_addr),
    .cl_snp_ns          (cl_snp_ns),
    .cl_snp_donotgotosd (cl_snp_donotgotosd),
    .cl_snp_rettosrc    (cl_snp_rettosrc),
    .cl_snp_fwdnid      (cl_snp_fwdnid),
    .cl_snp_fwdtxnid    (cl_snp_fwdtxnid),
    .cl_snprsp_valid    (cl_snprsp_valid),
    .cl_snprsp_ready    (cl_snprsp_ready),
    .cl_snprsp_tag      (cl_snprsp_tag),
    .cl_snprsp_resp     (cl_snprsp_resp),
    .cl_snprsp_fwdstate (cl_snprsp_fwdstate),
    .cl_snprsp_fwded    (cl_snprsp_fwded),
    .cl_snprsp_datasent (cl_snprsp_datasent),
    .tag_error          (snprsp_tag_error),
    .response_valid     (response_valid),
    .response_tgtid     (response_tgtid),
    .response_txnid     (response_txnid),
    .response_fwded     (response_fwded),
    .response_resp      (response_resp),
    .response_fwdstate  (response_fwdstate),
    .response_credit    (response_credit)
  );

  // north band: link, receive side, transmit merges
  rnf_link u_link (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .live                (live),
    .chi_txlinkactivereq (chi_txlinkactivereq),
    .chi_txlinkactiveack (chi_txlinkactiveack),
    .chi_rxlinkactivereq (chi_rxlinkactivereq),
    .chi_rxlinkactiveack (chi_rxlinkactiveack),
    .chi_txreq_flitpend  (chi_txreq_flitpend),
    .chi_txrsp_flitpend  (chi_txrsp_flitpend),
    .chi_txreq_lcrdv     (chi_txreq_lcrdv),
    .chi_txrsp_lcrdv     (chi_txrsp_lcrdv),
    .txreq_sent          (txreq_sent),
    .txrsp_sent          (txrsp_sent),
    .txreq_ready         (txreq_ready),
    .txrsp_ready         (txrsp_ready),
    .rxrsp_taken         (rxrsp_taken),
    .rxdat_taken         (rxdat_taken),
    .rxsnp_freed         (snoop_slot_freed),
    .chi_rxrsp_lcrdv     (chi_rxrsp_lcrdv),
    .chi_rxdat_lcrdv     (chi_rxdat_lcrdv),
    .chi_rxsnp_lcrdv     (chi_rxsnp_lcrdv),
    .tx_running          (tx_running),
    .rx_running          (rx_running)
  );

  rnf_rx_demux u_rx_demux (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .chi_rxrsp_flitv   (chi_rxrsp_flitv),
    .chi_rxrsp_flit    (chi_rxrsp_flit),
    .chi_rxdat_flitv   (chi_rxdat_flitv),
    .chi_rxdat_flit    (chi_rxdat_flit),
    .chi_rxsnp_flitv   (chi_rxsnp_flitv),
    .chi_rxsnp_flit    (chi_rxsnp_flit),
    .rsp_taken         (rxrsp_taken),
    .dat_taken         (rxdat_taken),
    .rsp_valid         (slice_rsp_in_valid),
    .rsp_entry         (slice_rsp_in_entry),
    .rsp_opcode        (slice_rsp_in_opcode),
    .rsp_srcid         (slice_rsp_in_srcid),
    .rsp_dbid          (slice_rsp_in_dbid),
    .rsp_pcrdtype      (slice_rsp_in_pcrdtype),
    .rsp_resp          (slice_rsp_in_resp),
    .rsp_resperr       (slice_rsp_in_resperr),
    .pcrd_grant_valid  (pcrd_grant_valid),
    .dat_valid         (slice_dat_in_valid),
    .dat_entry         (slice_dat_in_entry),
    .dat_opcode        (slice_dat_in_opcode),
    .dat_beat          (slice_dat_in_beat),
    .dat_homenid       (slice_dat_in_homenid),
    .dat_dbid          (slice_dat_in_dbid),
    .dat_resp          (slice_dat_in_resp),
    .dat_resperr       (slice_dat_in_resperr),
    .dat_data          (slice_dat_in_data),
    .snoop_valid       (snoop_valid),
    .snoop_record      (snoop_record),
    .snoop_slot        (snoop_slot),
    .snp_credit_return (slice_credit_out_snp),
    .snp_valid         (slice_snp_in_valid),
    .snp_slot          (slice_snp_in_slot),
    .snp_hash          (slice_snp_in_hash)
  );

  rnf_txreq_merge u_txreq_merge (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .slice_valid     (slice_req_out_valid),
    .slice_flit      (slice_req_out_flit),
    .slice_credit    (slice_credit_in_req),
    .link_ready      (txreq_ready),
    .sent            (txreq_sent),
    .chi_txreq_flitv (chi_txreq_flitv),
    .chi_txreq_flit  (chi_txreq_flit)
  );

  rnf_txrsp_merge u_txrsp_merge (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .slice_valid     (slice_rsp_out_valid),
    .slice_flit      (slice_rsp_out_flit),
    .slice_credit    (slice_credit_in_rsp),
    .snoop_valid     (response_valid),
    .snoop_tgtid     (response_tgtid),
    .snoop_txnid     (response_txnid),
    .snoop_fwded     (response_fwded),
    .snoop_resp      (response_resp),
    .snoop_fwdstate  (response_fwdstate),
    .snoop_credit    (response_credit),
    .cfg_node_id     (slice_cfg_node_id),
    .cfg_qos         (slice_cfg_qos),
    .link_ready      (txrsp_ready),
    .sent            (txrsp_sent),
    .chi_txrsp_flitv (chi_txrsp_flitv),
    .chi_txrsp_flit  (chi_txrsp_flit)
  );

  // west band: registers and credit pool
  rnf_regs u_regs (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .rst_edge_n      (top_rst_edge_n),
    .live            (live),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .tx_running      (tx_running),
    .rx_running      (rx_running),
    .stat_unexpected (slice_stat_unexpected),
    .stat_opcode     (slice_stat_opcode),
    .pool_overflow   (pool_overflow),
    .snprsp_tag      (snprsp_tag_error),
    .occupancy       (slice_stat_occupancy),
    .cfg_node_id     (slice_cfg_node_id),
    .cfg_ns          (slice_cfg_ns),
    .cfg_qos         (slice_cfg_qos),
    .cfg_hn_base     (slice_cfg_hn_base),
    .cfg_hn_mask     (slice_cfg_hn_mask)
  );

  rnf_pcrd_pool u_pcrd_pool (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .grant_valid       (pcrd_grant_valid),
    .grant_srcid       (slice_rsp_in_srcid),
    .grant_pcrdtype    (slice_rsp_in_pcrdtype),
    .question_valid    (slice_pcrd_out_valid),
    .question_entry    (slice_pcrd_out_entry),
    .question_srcid    (slice_pcrd_out_srcid),
    .question_pcrdtype (slice_pcrd_out_pcrdtype),
    .answer_valid      (slice_pcrd_in_valid),
    .answer_entry      (slice_pcrd_in_entry),
    .answer_grant      (slice_pcrd_in_grant),
    .overflow          (pool_overflow)
  );

  // Tracker slices
  rnf_slice u_slice0 (
    .clk                     (clk),
    .rst_n                   (slice_rst_n[0]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[3:0]),
    .scan_out                (slice_scan_out[3:0]),
    .cfg_node_id             (slice_cfg_node_id),
    .cfg_ns                  (slice_cfg_ns),
    .cfg_qos                 (slice_cfg_qos),
    .cfg_hn_base             (slice_cfg_hn_base),
    .cfg_hn_mask             (slice_cfg_hn_mask),
    .req_in_valid            (slice_req_in_valid[0]),
    .req_in_record           (slice_req_in_record),
    .req_in_hash             (slice_req_in_hash),
    .snp_in_valid            (slice_snp_in_valid[0]),
    .snp_in_slot             (slice_snp_in_slot),
    .snp_in_hash             (slice_snp_in_hash),
    .rsp_in_valid            (slice_rsp_in_valid[0]),
    .rsp_in_entry            (slice_rsp_in_entry),
    .rsp_in_opcode           (slice_rsp_in_opcode),
    .rsp_in_srcid            (slice_rsp_in_srcid),
    .rsp_in_dbid             (slice_rsp_in_dbid),
    .rsp_in_pcrdtype         (slice_rsp_in_pcrdtype),
    .rsp_in_resp             (slice_rsp_in_resp),
    .rsp_in_resperr          (slice_rsp_in_resperr),
    .dat_in_valid            (slice_dat_in_valid[0]),
    .dat_in_entry            (slice_dat_in_entry),
    .dat_in_opcode           (slice_dat_in_opcode),
    .dat_in_beat             (slice_dat_in_beat),
    .dat_in_homenid          (slice_dat_in_homenid),
    .dat_in_dbid             (slice_dat_in_dbid),
    .dat_in_resp             (slice_dat_in_resp),
    .dat_in_resperr          (slice_dat_in_resperr),
    .dat_in_data             (slice_dat_in_data),
    .pcrd_out_valid          (slice_pcrd_out_valid[0]),
    .pcrd_out_entry          (slice_pcrd_out_entry[5:0]),
    .pcrd_out_srcid          (slice_pcrd_out_srcid[6:0]),
    .pcrd_out_pcrdtype       (slice_pcrd_out_pcrdtype[3:0]),
    .pcrd_in_valid           (slice_pcrd_in_valid[0]),
    .pcrd_in_entry           (slice_pcrd_in_entry),
    .pcrd_in_grant           (slice_pcrd_in_grant),
    .req_out_valid           (slice_req_out_valid[0]),
    .req_out_flit            (slice_req_out_flit[99:0]),
    .rsp_out_valid           (slice_rsp_out_valid[0]),
    .rsp_out_flit            (slice_rsp_out_flit[58:0]),
    .ret_out_dat_valid       (slice_ret_out_dat_valid[0]),
    .ret_out_dat_entry       (slice_ret_out_dat_entry[5:0]),
    .ret_out_dat_tag         (slice_ret_out_dat_tag[10:0]),
    .ret_out_dat_beat        (slice_ret_out_dat_beat[0]),
    .ret_out_dat_resp        (slice_ret_out_dat_resp[2:0]),
    .ret_out_dat_resperr     (slice_ret_out_dat_resperr[1:0]),
    .ret_out_dat_data        (slice_ret_out_dat_data[255:0]),
    .ret_out_rsp_valid       (slice_ret_out_rsp_valid[0]),
    .ret_out_rsp_entry       (slice_ret_out_rsp_entry[5:0]),
    .ret_out_rsp_tag         (slice_ret_out_rsp_tag[10:0]),
    .ret_out_rsp_kind        (slice_ret_out_rsp_kind[1:0]),
    .ret_out_rsp_resp        (slice_ret_out_rsp_resp[2:0]),
    .ret_out_rsp_resperr     (slice_ret_out_rsp_resperr[1:0]),
    .ret_out_rsp_dbid        (slice_ret_out_rsp_dbid[11:0]),
    .ret_out_rsp_srcid       (slice_ret_out_rsp_srcid[6:0]),
    .snp_out_valid           (slice_snp_out_valid[0]),
    .snp_out_slot            (slice_snp_out_slot[2:0]),
    .delivered_in_line_valid (slice_delivered_in_line_valid[0]),
    .delivered_in_line_entry (slice_delivered_in_line_entry),
    .delivered_in_rsp_valid  (slice_delivered_in_rsp_valid[0]),
    .delivered_in_rsp_entry  (slice_delivered_in_rsp_entry),
    .delivered_in_snp_valid  (slice_delivered_in_snp_valid[0]),
    .credit_in_req           (slice_credit_in_req[0]),
    .credit_in_rsp           (slice_credit_in_rsp[0]),
    .credit_in_ret_dat       (slice_credit_in_ret_dat[0]),
    .credit_in_ret_rsp       (slice_credit_in_ret_rsp[0]),
    .credit_in_snp           (slice_credit_in_snp[0]),
    .credit_out_entry        (slice_credit_out_entry[0]),
    .credit_out_snp          (slice_credit_out_snp[0]),
    .stat_occupancy          (slice_stat_occupancy[6:0]),
    .stat_unexpected         (slice_stat_unexpected[0]),
    .stat_opcode             (slice_stat_opcode[0])
  );

  rnf_slice u_slice1 (
    .clk                     (clk),
    .rst_n                   (slice_rst_n[1]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[7:4]),
    .scan_out                (slice_scan_out[7:4]),
    .cfg_node_id             (slice_cfg_node_id),
    .cfg_ns                  (slice_cfg_ns),
    .cfg_qos                 (slice_cfg_qos),
    .cfg_hn_base             (slice_cfg_hn_base),
    .cfg_hn_mask             (slice_cfg_hn_mask),
    .req_in_valid            (slice_req_in_valid[1]),
    .req_in_record           (slice_req_in_record),
    .req_in_hash             (slice_req_in_hash),
    .snp_in_valid            (slice_snp_in_valid[1]),
    .snp_in_slot             (slice_snp_in_slot),
    .snp_in_hash             (slice_snp_in_hash),
    .rsp_in_valid            (slice_rsp_in_valid[1]),
    .rsp_in_entry            (slice_rsp_in_entry),
    .rsp_in_opcode           (slice_rsp_in_opcode),
    .rsp_in_srcid            (slice_rsp_in_srcid),
    .rsp_in_dbid             (slice_rsp_in_dbid),
    .rsp_in_pcrdtype         (slice_rsp_in_pcrdtype),
    .rsp_in_resp             (slice_rsp_in_resp),
    .rsp_in_resperr          (slice_rsp_in_resperr),
    .dat_in_valid            (slice_dat_in_valid[1]),
    .dat_in_entry            (slice_dat_in_entry),
    .dat_in_opcode           (slice_dat_in_opcode),
    .dat_in_beat             (slice_dat_in_beat),
    .dat_in_homenid          (slice_dat_in_homenid),
    .dat_in_dbid             (slice_dat_in_dbid),
    .dat_in_resp             (slice_dat_in_resp),
    .dat_in_resperr          (slice_dat_in_resperr),
    .dat_in_data             (slice_dat_in_data),
    .pcrd_out_valid          (slice_pcrd_out_valid[1]),
    .pcrd_out_entry          (slice_pcrd_out_entry[11:6]),
    .pcrd_out_srcid          (slice_pcrd_out_srcid[13:7]),
    .pcrd_out_pcrdtype       (slice_pcrd_out_pcrdtype[7:4]),
    .pcrd_in_valid           (slice_pcrd_in_valid[1]),
    .pcrd_in_entry           (slice_pcrd_in_entry),
    .pcrd_in_grant           (slice_pcrd_in_grant),
    .req_out_valid           (slice_req_out_valid[1]),
    .req_out_flit            (slice_req_out_flit[199:100]),
    .rsp_out_valid           (slice_rsp_out_valid[1]),
    .rsp_out_flit            (slice_rsp_out_flit[117:59]),
    .ret_out_dat_valid       (slice_ret_out_dat_valid[1]),
    .ret_out_dat_entry       (slice_ret_out_dat_entry[11:6]),
    .ret_out_dat_tag         (slice_ret_out_dat_tag[21:11]),
    .ret_out_dat_beat        (slice_ret_out_dat_beat[1]),
    .ret_out_dat_resp        (slice_ret_out_dat_resp[5:3]),
    .ret_out_dat_resperr     (slice_ret_out_dat_resperr[3:2]),
    .ret_out_dat_data        (slice_ret_out_dat_data[511:256]),
    .ret_out_rsp_valid       (slice_ret_out_rsp_valid[1]),
    .ret_out_rsp_entry       (slice_ret_out_rsp_entry[11:6]),
    .ret_out_rsp_tag         (slice_ret_out_rsp_tag[21:11]),
    .ret_out_rsp_kind        (slice_ret_out_rsp_kind[3:2]),
    .ret_out_rsp_resp        (slice_ret_out_rsp_resp[5:3]),
    .ret_out_rsp_resperr     (slice_ret_out_rsp_resperr[3:2]),
    .ret_out_rsp_dbid        (slice_ret_out_rsp_dbid[23:12]),
    .ret_out_rsp_srcid       (slice_ret_out_rsp_srcid[13:7]),
    .snp_out_valid           (slice_snp_out_valid[1]),
    .snp_out_slot            (slice_snp_out_slot[5:3]),
    .delivered_in_line_valid (slice_delivered_in_line_valid[1]),
    .delivered_in_line_entry (slice_delivered_in_line_entry),
    .delivered_in_rsp_valid  (slice_delivered_in_rsp_valid[1]),
    .delivered_in_rsp_entry  (slice_delivered_in_rsp_entry),
    .delivered_in_snp_valid  (slice_delivered_in_snp_valid[1]),
    .credit_in_req           (slice_credit_in_req[1]),
    .credit_in_rsp           (slice_credit_in_rsp[1]),
    .credit_in_ret_dat       (slice_credit_in_ret_dat[1]),
    .credit_in_ret_rsp       (slice_credit_in_ret_rsp[1]),
    .credit_in_snp           (slice_credit_in_snp[1]),
    .credit_out_entry        (slice_credit_out_entry[1]),
    .credit_out_snp          (slice_credit_out_snp[1]),
    .stat_occupancy          (slice_stat_occupancy[13:7]),
    .stat_unexpected         (slice_stat_unexpected[1]),
    .stat_opcode             (slice_stat_opcode[1])
  );

  rnf_slice u_slice2 (
    .clk                     (clk),
    .rst_n                   (slice_rst_n[2]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[11:8]),
    .scan_out                (slice_scan_out[11:8]),
    .cfg_node_id             (slice_cfg_node_id),
    .cfg_ns                  (slice_cfg_ns),
    .cfg_qos                 (slice_cfg_qos),
    .cfg_hn_base             (slice_cfg_hn_base),
    .cfg_hn_mask             (slice_cfg_hn_mask),
    .req_in_valid            (slice_req_in_valid[2]),
    .req_in_record           (slice_req_in_record),
    .req_in_hash             (slice_req_in_hash),
    .snp_in_valid            (slice_snp_in_valid[2]),
    .snp_in_slot             (slice_snp_in_slot),
    .snp_in_hash             (slice_snp_in_hash),
    .rsp_in_valid            (slice_rsp_in_valid[2]),
    .rsp_in_entry            (slice_rsp_in_entry),
    .rsp_in_opcode           (slice_rsp_in_opcode),
    .rsp_in_srcid            (slice_rsp_in_srcid),
    .rsp_in_dbid             (slice_rsp_in_dbid),
    .rsp_in_pcrdtype         (slice_rsp_in_pcrdtype),
    .rsp_in_resp             (slice_rsp_in_resp),
    .rsp_in_resperr          (slice_rsp_in_resperr),
    .dat_in_valid            (slice_dat_in_valid[2]),
    .dat_in_entry            (slice_dat_in_entry),
    .dat_in_opcode           (slice_dat_in_opcode),
    .dat_in_beat             (slice_dat_in_beat),
    .dat_in_homenid          (slice_dat_in_homenid),
    .dat_in_dbid             (slice_dat_in_dbid),
    .dat_in_resp             (slice_dat_in_resp),
    .dat_in_resperr          (slice_dat_in_resperr),
    .dat_in_data             (slice_dat_in_data),
    .pcrd_out_valid          (slice_pcrd_out_valid[2]),
    .pcrd_out_entry          (slice_pcrd_out_entry[17:12]),
    .pcrd_out_srcid          (slice_pcrd_out_srcid[20:14]),
    .pcrd_out_pcrdtype       (slice_pcrd_out_pcrdtype[11:8]),
    .pcrd_in_valid           (slice_pcrd_in_valid[2]),
    .pcrd_in_entry           (slice_pcrd_in_entry),
    .pcrd_in_grant           (slice_pcrd_in_grant),
    .req_out_valid           (slice_req_out_valid[2]),
    .req_out_flit            (slice_req_out_flit[299:200]),
    .rsp_out_valid           (slice_rsp_out_valid[2]),
    .rsp_out_flit            (slice_rsp_out_flit[176:118]),
    .ret_out_dat_valid       (slice_ret_out_dat_valid[2]),
    .ret_out_dat_entry       (slice_ret_out_dat_entry[17:12]),
    .ret_out_dat_tag         (slice_ret_out_dat_tag[32:22]),
    .ret_out_dat_beat        (slice_ret_out_dat_beat[2]),
    .ret_out_dat_resp        (slice_ret_out_dat_resp[8:6]),
    .ret_out_dat_resperr     (slice_ret_out_dat_resperr[5:4]),
    .ret_out_dat_data        (slice_ret_out_dat_data[767:512]),
    .ret_out_rsp_valid       (slice_ret_out_rsp_valid[2]),
    .ret_out_rsp_entry       (slice_ret_out_rsp_entry[17:12]),
    .ret_out_rsp_tag         (slice_ret_out_rsp_tag[32:22]),
    .ret_out_rsp_kind        (slice_ret_out_rsp_kind[5:4]),
    .ret_out_rsp_resp        (slice_ret_out_rsp_resp[8:6]),
    .ret_out_rsp_resperr     (slice_ret_out_rsp_resperr[5:4]),
    .ret_out_rsp_dbid        (slice_ret_out_rsp_dbid[35:24]),
    .ret_out_rsp_srcid       (slice_ret_out_rsp_srcid[20:14]),
    .snp_out_valid           (slice_snp_out_valid[2]),
    .snp_out_slot            (slice_snp_out_slot[8:6]),
    .delivered_in_line_valid (slice_delivered_in_line_valid[2]),
    .delivered_in_line_entry (slice_delivered_in_line_entry),
    .delivered_in_rsp_valid  (slice_delivered_in_rsp_valid[2]),
    .delivered_in_rsp_entry  (slice_delivered_in_rsp_entry),
    .delivered_in_snp_valid  (slice_delivered_in_snp_valid[2]),
    .credit_in_req           (slice_credit_in_req[2]),
    .credit_in_rsp           (slice_credit_in_rsp[2]),
    .credit_in_ret_dat       (slice_credit_in_ret_dat[2]),
    .credit_in_ret_rsp       (slice_credit_in_ret_rsp[2]),
    .credit_in_snp           (slice_credit_in_snp[2]),
    .credit_out_entry        (slice_credit_out_entry[2]),
    .credit_out_snp          (slice_credit_out_snp[2]),
    .stat_occupancy          (slice_stat_occupancy[20:14]),
    .stat_unexpected         (slice_stat_unexpected[2]),
    .stat_opcode             (slice_stat_opcode[2])
  );

  rnf_slice u_slice3 (
    .clk                     (clk),
    .rst_n                   (slice_rst_n[3]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[15:12]),
    .scan_out                (slice_scan_out[15:12]),
    .cfg_node_id             (slice_cfg_node_id),
    .cfg_ns                  (slice_cfg_ns),
    .cfg_qos                 (slice_cfg_qos),
    .cfg_hn_base             (slice_cfg_hn_base),
    .cfg_hn_mask             (slice_cfg_hn_mask),
    .req_in_valid            (slice_req_in_valid[3]),
    .req_in_record           (slice_req_in_record),
    .req_in_hash             (slice_req_in_hash),
    .snp_in_valid            (slice_snp_in_valid[3]),
    .snp_in_slot             (slice_snp_in_slot),
    .snp_in_hash             (slice_snp_in_hash),
    .rsp_in_valid            (slice_rsp_in_valid[3]),
    .rsp_in_entry            (slice_rsp_in_entry),
    .rsp_in_opcode           (slice_rsp_in_opcode),
    .rsp_in_srcid            (slice_rsp_in_srcid),
    .rsp_in_dbid             (slice_rsp_in_dbid),
    .rsp_in_pcrdtype         (slice_rsp_in_pcrdtype),
    .rsp_in_resp             (slice_rsp_in_resp),
    .rsp_in_resperr          (slice_rsp_in_resperr),
    .dat_in_valid            (slice_dat_in_valid[3]),
    .dat_in_entry            (slice_dat_in_entry),
    .dat_in_opcode           (slice_dat_in_opcode),
    .dat_in_beat             (slice_dat_in_beat),
    .dat_in_homenid          (slice_dat_in_homenid),
    .dat_in_dbid             (slice_dat_in_dbid),
    .dat_in_resp             (slice_dat_in_resp),
    .dat_in_resperr          (slice_dat_in_resperr),
    .dat_in_data             (slice_dat_in_data),
    .pcrd_out_valid          (slice_pcrd_out_valid[3]),
    .pcrd_out_entry          (slice_pcrd_out_entry[23:18]),
    .pcrd_out_srcid          (slice_pcrd_out_srcid[27:21]),
    .pcrd_out_pcrdtype       (slice_pcrd_out_pcrdtype[15:12]),
    .pcrd_in_valid           (slice_pcrd_in_valid[3]),
    .pcrd_in_entry           (slice_pcrd_in_entry),
    .pcrd_in_grant           (slice_pcrd_in_grant),
    .req_out_valid           (slice_req_out_valid[3]),
    .req_out_flit            (slice_req_out_flit[399:300]),
    .rsp_out_valid           (slice_rsp_out_valid[3]),
    .rsp_out_flit            (slice_rsp_out_flit[235:177]),
    .ret_out_dat_valid       (slice_ret_out_dat_valid[3]),
    .ret_out_dat_entry       (slice_ret_out_dat_entry[23:18]),
    .ret_out_dat_tag         (slice_ret_out_dat_tag[43:33]),
    .ret_out_dat_beat        (slice_ret_out_dat_beat[3]),
    .ret_out_dat_resp        (slice_ret_out_dat_resp[11:9]),
    .ret_out_dat_resperr     (slice_ret_out_dat_resperr[7:6]),
    .ret_out_dat_data        (slice_ret_out_dat_data[1023:768]),
    .ret_out_rsp_valid       (slice_ret_out_rsp_valid[3]),
    .ret_out_rsp_entry       (slice_ret_out_rsp_entry[23:18]),
    .ret_out_rsp_tag         (slice_ret_out_rsp_tag[43:33]),
    .ret_out_rsp_kind        (slice_ret_out_rsp_kind[7:6]),
    .ret_out_rsp_resp        (slice_ret_out_rsp_resp[11:9]),
    .ret_out_rsp_resperr     (slice_ret_out_rsp_resperr[7:6]),
    .ret_out_rsp_dbid        (slice_ret_out_rsp_dbid[47:36]),
    .ret_out_rsp_srcid       (slice_ret_out_rsp_srcid[27:21]),
    .snp_out_valid           (slice_snp_out_valid[3]),
    .snp_out_slot            (slice_snp_out_slot[11:9]),
    .delivered_in_line_valid (slice_delivered_in_line_valid[3]),
    .delivered_in_line_entry (slice_delivered_in_line_entry),
    .delivered_in_rsp_valid  (slice_delivered_in_rsp_valid[3]),
    .delivered_in_rsp_entry  (slice_delivered_in_rsp_entry),
    .delivered_in_snp_valid  (slice_delivered_in_snp_valid[3]),
    .credit_in_req           (slice_credit_in_req[3]),
    .credit_in_rsp           (slice_credit_in_rsp[3]),
    .credit_in_ret_dat       (slice_credit_in_ret_dat[3]),
    .credit_in_ret_rsp       (slice_credit_in_ret_rsp[3]),
    .credit_in_snp           (slice_credit_in_snp[3]),
    .credit_out_entry        (slice_credit_out_entry[3]),
    .credit_out_snp          (slice_credit_out_snp[3]),
    .stat_occupancy          (slice_stat_occupancy[27:21]),
    .stat_unexpected         (slice_stat_unexpected[3]),
    .stat_opcode             (slice_stat_opcode[3])
  );

  rnf_slice u_slice4 (
    .clk                     (clk),
    .rst_n                   (slice_rst_n[4]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[19:16]),
    .scan_out                (slice_scan_out[19:16]),
    .cfg_node_id             (slice_cfg_node_id),
    .cfg_ns                  (slice_cfg_ns),
    .cfg_qos                 (slice_cfg_qos),
    .cfg_hn_base             (slice_cfg_hn_base),
    .cfg_hn_mask             (slice_cfg_hn_mask),
    .req_in_valid            (slice_req_in_valid[4]),
    .req_in_record           (slice_req_in_record),
    .req_in_hash             (slice_req_in_hash),
    .snp_in_valid            (slice_snp_in_valid[4]),
    .snp_in_slot             (slice_snp_in_slot),
    .snp_in_hash             (slice_snp_in_hash),
    .rsp_in_valid            (slice_rsp_in_valid[4]),
    .rsp_in_entry            (slice_rsp_in_entry),
    .rsp_in_opcode           (slice_rsp_in_opcode),
    .rsp_in_srcid            (slice_rsp_in_srcid),
    .rsp_in_dbid             (slice_rsp_in_dbid),
    .rsp_in_pcrdtype         (slice_rsp_in_pcrdtype),
    .rsp_in_resp             (slice_rsp_in_resp),
    .rsp_in_resperr          (slice_rsp_in_resperr),
    .dat_in_valid            (slice_dat_in_valid[4]),
    .dat_in_entry            (slice_dat_in_entry),
    .dat_in_opcode           (slice_dat_in_opcode),
    .dat_in_beat             (slice_dat_in_beat),
    .dat_in_homenid          (slice_dat_in_homenid),
    .dat_in_dbid             (slice_dat_in_dbid),
    .dat_in_resp             (slice_dat_in_resp),
    .dat_in_resperr          (slice_dat_in_resperr),
    .dat_in_data             (slice_dat_in_data),
    .pcrd_out_valid          (slice_pcrd_out_valid[4]),
    .pcrd_out_entry          (slice_pcrd_out_entry[29:24]),
    .pcrd_out_srcid          (slice_pcrd_out_srcid[34:28]),
    .pcrd_out_pcrdtype       (slice_pcrd_out_pcrdtype[19:16]),
    .pcrd_in_valid           (slice_pcrd_in_valid[4]),
    .pcrd_in_entry           (slice_pcrd_in_entry),
    .pcrd_in_grant           (slice_pcrd_in_grant),
    .req_out_valid           (slice_req_out_valid[4]),
    .req_out_flit            (slice_req_out_flit[499:400]),
    .rsp_out_valid           (slice_rsp_out_valid[4]),
    .rsp_out_flit            (slice_rsp_out_flit[294:236]),
    .ret_out_dat_valid       (slice_ret_out_dat_valid[4]),
    .ret_out_dat_entry       (slice_ret_out_dat_entry[29:24]),
    .ret_out_dat_tag         (slice_ret_out_dat_tag[54:44]),
    .ret_out_dat_beat        (slice_ret_out_dat_beat[4]),
    .ret_out_dat_resp        (slice_ret_out_dat_resp[14:12]),
    .ret_out_dat_resperr     (slice_ret_out_dat_resperr[9:8]),
    .ret_out_dat_data        (slice_ret_out_dat_data[1279:1024]),
    .ret_out_rsp_valid       (slice_ret_out_rsp_valid[4]),
    .ret_out_rsp_entry       (slice_ret_out_rsp_entry[29:24]),
    .ret_out_rsp_tag         (slice_ret_out_rsp_tag[54:44]),
    .ret_out_rsp_kind        (slice_ret_out_rsp_kind[9:8]),
    .ret_out_rsp_resp        (slice_ret_out_rsp_resp[14:12]),
    .ret_out_rsp_resperr     (slice_ret_out_rsp_resperr[9:8]),
    .ret_out_rsp_dbid        (slice_ret_out_rsp_dbid[59:48]),
    .ret_out_rsp_srcid       (slice_ret_out_rsp_srcid[34:28]),
    .snp_out_valid           (slice_snp_out_valid[4]),
    .snp_out_slot            (slice_snp_out_slot[14:12]),
    .delivered_in_line_valid (slice_delivered_in_line_valid[4]),
    .delivered_in_line_entry (slice_delivered_in_line_entry),
    .delivered_in_rsp_valid  (slice_delivered_in_rsp_valid[4]),
    .delivered_in_rsp_entry  (slice_delivered_in_rsp_entry),
    .delivered_in_snp_valid  (slice_delivered_in_snp_valid[4]),
    .credit_in_req           (slice_credit_in_req[4]),
    .credit_in_rsp           (slice_credit_in_rsp[4]),
    .credit_in_ret_dat       (slice_credit_in_ret_dat[4]),
    .credit_in_ret_rsp       (slice_credit_in_ret_rsp[4]),
    .credit_in_snp           (slice_credit_in_snp[4]),
    .credit_out_entry        (slice_credit_out_entry[4]),
    .credit_out_snp          (slice_credit_out_snp[4]),
    .stat_occupancy          (slice_stat_occupancy[34:28]),
    .stat_unexpected         (slice_stat_unexpected[4]),
    .stat_opcode             (slice_stat_opcode[4])
  );

  rnf_slice u_slice5 (
    .clk                     (clk),
    .rst_n                   (slice_rst_n[5]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[23:20]),
    .scan_out                (slice_scan_out[23:20]),
    .cfg_node_id             (slice_cfg_node_id),
    .cfg_ns                  (slice_cfg_ns),
    .cfg_qos                 (slice_cfg_qos),
    .cfg_hn_base             (slice_cfg_hn_base),
    .cfg_hn_mask             (slice_cfg_hn_mask),
    .req_in_valid            (slice_req_in_valid[5]),
    .req_in_record           (slice_req_in_record),
    .req_in_hash             (slice_req_in_hash),
    .snp_in_valid            (slice_snp_in_valid[5]),
    .snp_in_slot             (slice_snp_in_slot),
    .snp_in_hash             (slice_snp_in_hash),
    .rsp_in_valid            (slice_rsp_in_valid[5]),
    .rsp_in_entry            (slice_rsp_in_entry),
    .rsp_in_opcode           (slice_rsp_in_opcode),
    .rsp_in_srcid            (slice_rsp_in_srcid),
    .rsp_in_dbid             (slice_rsp_in_dbid),
    .rsp_in_pcrdtype         (slice_rsp_in_pcrdtype),
    .rsp_in_resp             (slice_rsp_in_resp),
    .rsp_in_resperr          (slice_rsp_in_resperr),
    .dat_in_valid            (slice_dat_in_valid[5]),
    .dat_in_entry            (slice_dat_in_entry),
    .dat_in_opcode           (slice_dat_in_opcode),
    .dat_in_beat             (slice_dat_in_beat),
    .dat_in_homenid          (slice_dat_in_homenid),
    .dat_in_dbid             (slice_dat_in_dbid),
    .dat_in_resp             (slice_dat_in_resp),
    .dat_in_resperr          (slice_dat_in_resperr),
    .dat_in_data             (slice_dat_in_data),
    .pcrd_out_valid          (slice_pcrd_out_valid[5]),
    .pcrd_out_entry          (slice_pcrd_out_entry[35:30]),
    .pcrd_out_srcid          (slice_pcrd_out_srcid[41:35]),
    .pcrd_out_pcrdtype       (slice_pcrd_out_pcrdtype[23:20]),
    .pcrd_in_valid           (slice_pcrd_in_valid[5]),
    .pcrd_in_entry           (slice_pcrd_in_entry),
    .pcrd_in_grant           (slice_pcrd_in_grant),
    .req_out_valid           (slice_req_out_valid[5]),
    .req_out_flit            (slice_req_out_flit[599:500]),
    .rsp_out_valid           (slice_rsp_out_valid[5]),
    .rsp_out_flit            (slice_rsp_out_flit[353:295]),
    .ret_out_dat_valid       (slice_ret_out_dat_valid[5]),
    .ret_out_dat_entry       (slice_ret_out_dat_entry[35:30]),
    .ret_out_dat_tag         (slice_ret_out_dat_tag[65:55]),
    .ret_out_dat_beat        (slice_ret_out_dat_beat[5]),
    .ret_out_dat_resp        (slice_ret_out_dat_resp[17:15]),
    .ret_out_dat_resperr     (slice_ret_out_dat_resperr[11:10]),
    .ret_out_dat_data        (slice_ret_out_dat_data[1535:1280]),
    .ret_out_rsp_valid       (slice_ret_out_rsp_valid[5]),
    .ret_out_rsp_entry       (slice_ret_out_rsp_entry[35:30]),
    .ret_out_rsp_tag         (slice_ret_out_rsp_tag[65:55]),
    .ret_out_rsp_kind        (slice_ret_out_rsp_kind[11:10]),
    .ret_out_rsp_resp        (slice_ret_out_rsp_resp[17:15]),
    .ret_out_rsp_resperr     (slice_ret_out_rsp_resperr[11:10]),
    .ret_out_rsp_dbid        (slice_ret_out_rsp_dbid[71:60]),
    .ret_out_rsp_srcid       (slice_ret_out_rsp_srcid[41:35]),
    .snp_out_valid           (slice_snp_out_valid[5]),
    .snp_out_slot            (slice_snp_out_slot[17:15]),
    .delivered_in_line_valid (slice_delivered_in_line_valid[5]),
    .delivered_in_line_entry (slice_delivered_in_line_entry),
    .delivered_in_rsp_valid  (slice_delivered_in_rsp_valid[5]),
    .delivered_in_rsp_entry  (slice_delivered_in_rsp_entry),
    .delivered_in_snp_valid  (slice_delivered_in_snp_valid[5]),
    .credit_in_req           (slice_credit_in_req[5]),
    .credit_in_rsp           (slice_credit_in_rsp[5]),
    .credit_in_ret_dat       (slice_credit_in_ret_dat[5]),
    .credit_in_ret_rsp       (slice_credit_in_ret_rsp[5]),
    .credit_in_snp           (slice_credit_in_snp[5]),
    .credit_out_entry        (slice_credit_out_entry[5]),
    .credit_out_snp          (slice_credit_out_snp[5]),
    .stat_occupancy          (slice_stat_occupancy[41:35]),
    .stat_unexpected         (slice_stat_unexpected[5]),
    .stat_opcode             (slice_stat_opcode[5])
  );

  rnf_slice u_slice6 (
    .clk                     (clk),
    .rst_n                   (slice_rst_n[6]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[27:24]),
    .scan_out                (slice_scan_out[27:24]),
    .cfg_node_id             (slice_cfg_node_id),
    .cfg_ns                  (slice_cfg_ns),
    .cfg_qos                 (slice_cfg_qos),
    .cfg_hn_base             (slice_cfg_hn_base),
    .cfg_hn_mask             (slice_cfg_hn_mask),
    .req_in_valid            (slice_req_in_valid[6]),
    .req_in_record           (slice_req_in_record),
    .req_in_hash             (slice_req_in_hash),
    .snp_in_valid            (slice_snp_in_valid[6]),
    .snp_in_slot             (slice_snp_in_slot),
    .snp_in_hash             (slice_snp_in_hash),
    .rsp_in_valid            (slice_rsp_in_valid[6]),
    .rsp_in_entry            (slice_rsp_in_entry),
    .rsp_in_opcode           (slice_rsp_in_opcode),
    .rsp_in_srcid            (slice_rsp_in_srcid),
    .rsp_in_dbid             (slice_rsp_in_dbid),
    .rsp_in_pcrdtype         (slice_rsp_in_pcrdtype),
    .rsp_in_resp             (slice_rsp_in_resp),
    .rsp_in_resperr          (slice_rsp_in_resperr),
    .dat_in_valid            (slice_dat_in_valid[6]),
    .dat_in_entry            (slice_dat_in_entry),
    .dat_in_opcode           (slice_dat_in_opcode),
    .dat_in_beat             (slice_dat_in_beat),
    .dat_in_homenid          (slice_dat_in_homenid),
    .dat_in_dbid             (slice_dat_in_dbid),
    .dat_in_resp             (slice_dat_in_resp),
    .dat_in_resperr          (slice_dat_in_resperr),
    .dat_in_data             (slice_dat_in_data),
    .pcrd_out_valid          (slice_pcrd_out_valid[6]),
    .pcrd_out_entry          (slice_pcrd_out_entry[41:36]),
    .pcrd_out_srcid          (slice_pcrd_out_srcid[48:42]),
    .pcrd_out_pcrdtype       (slice_pcrd_out_pcrdtype[27:24]),
    .pcrd_in_valid           (slice_pcrd_in_valid[6]),
    .pcrd_in_entry           (slice_pcrd_in_entry),
    .pcrd_in_grant           (slice_pcrd_in_grant),
    .req_out_valid           (slice_req_out_valid[6]),
    .req_out_flit            (slice_req_out_flit[699:600]),
    .rsp_out_valid           (slice_rsp_out_valid[6]),
    .rsp_out_flit            (slice_rsp_out_flit[412:354]),
    .ret_out_dat_valid       (slice_ret_out_dat_valid[6]),
    .ret_out_dat_entry       (slice_ret_out_dat_entry[41:36]),
    .ret_out_dat_tag         (slice_ret_out_dat_tag[76:66]),
    .ret_out_dat_beat        (slice_ret_out_dat_beat[6]),
    .ret_out_dat_resp        (slice_ret_out_dat_resp[20:18]),
    .ret_out_dat_resperr     (slice_ret_out_dat_resperr[13:12]),
    .ret_out_dat_data        (slice_ret_out_dat_data[1791:1536]),
    .ret_out_rsp_valid       (slice_ret_out_rsp_valid[6]),
    .ret_out_rsp_entry       (slice_ret_out_rsp_entry[41:36]),
    .ret_out_rsp_tag         (slice_ret_out_rsp_tag[76:66]),
    .ret_out_rsp_kind        (slice_ret_out_rsp_kind[13:12]),
    .ret_out_rsp_resp        (slice_ret_out_rsp_resp[20:18]),
    .ret_out_rsp_resperr     (slice_ret_out_rsp_resperr[13:12]),
    .ret_out_rsp_dbid        (slice_ret_out_rsp_dbid[83:72]),
    .ret_out_rsp_srcid       (slice_ret_out_rsp_srcid[48:42]),
    .snp_out_valid           (slice_snp_out_valid[6]),
    .snp_out_slot            (slice_snp_out_slot[20:18]),
    .delivered_in_line_valid (slice_delivered_in_line_valid[6]),
    .delivered_in_line_entry (slice_delivered_in_line_entry),
    .delivered_in_rsp_valid  (slice_delivered_in_rsp_valid[6]),
    .delivered_in_rsp_entry  (slice_delivered_in_rsp_entry),
    .delivered_in_snp_valid  (slice_delivered_in_snp_valid[6]),
    .credit_in_req           (slice_credit_in_req[6]),
    .credit_in_rsp           (slice_credit_in_rsp[6]),
    .credit_in_ret_dat       (slice_credit_in_ret_dat[6]),
    .credit_in_ret_rsp       (slice_credit_in_ret_rsp[6]),
    .credit_in_snp           (slice_credit_in_snp[6]),
    .credit_out_entry        (slice_credit_out_entry[6]),
    .credit_out_snp          (slice_credit_out_snp[6]),
    .stat_occupancy          (slice_stat_occupancy[48:42]),
    .stat_unexpected         (slice_stat_unexpected[6]),
    .stat_opcode             (slice_stat_opcode[6])
  );

  rnf_slice u_slice7 (
    .clk                     (clk),
    .rst_n                   (slice_rst_n[7]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[31:28]),
    .scan_out                (slice_scan_out[31:28]),
    .cfg_node_id             (slice_cfg_node_id),
    .cfg_ns                  (slice_cfg_ns),
    .cfg_qos                 (slice_cfg_qos),
    .cfg_hn_base             (slice_cfg_hn_base),
    .cfg_hn_mask             (slice_cfg_hn_mask),
    .req_in_valid            (slice_req_in_valid[7]),
    .req_in_record           (slice_req_in_record),
    .req_in_hash             (slice_req_in_hash),
    .snp_in_valid            (slice_snp_in_valid[7]),
    .snp_in_slot             (slice_snp_in_slot),
    .snp_in_hash             (slice_snp_in_hash),
    .rsp_in_valid            (slice_rsp_in_valid[7]),
    .rsp_in_entry            (slice_rsp_in_entry),
    .rsp_in_opcode           (slice_rsp_in_opcode),
    .rsp_in_srcid            (slice_rsp_in_srcid),
    .rsp_in_dbid             (slice_rsp_in_dbid),
    .rsp_in_pcrdtype         (slice_rsp_in_pcrdtype),
    .rsp_in_resp             (slice_rsp_in_resp),
    .rsp_in_resperr          (slice_rsp_in_resperr),
    .dat_in_valid            (slice_dat_in_valid[7]),
    .dat_in_entry            (slice_dat_in_entry),
    .dat_in_opcode           (slice_dat_in_opcode),
    .dat_in_beat             (slice_dat_in_beat),
    .dat_in_homenid          (slice_dat_in_homenid),
    .dat_in_dbid             (slice_dat_in_dbid),
    .dat_in_resp             (slice_dat_in_resp),
    .dat_in_resperr          (slice_dat_in_resperr),
    .dat_in_data             (slice_dat_in_data),
    .pcrd_out_valid          (slice_pcrd_out_valid[7]),
    .pcrd_out_entry          (slice_pcrd_out_entry[47:42]),
    .pcrd_out_srcid          (slice_pcrd_out_srcid[55:49]),
    .pcrd_out_pcrdtype       (slice_pcrd_out_pcrdtype[31:28]),
    .pcrd_in_valid           (slice_pcrd_in_valid[7]),
    .pcrd_in_entry           (slice_pcrd_in_entry),
    .pcrd_in_grant           (slice_pcrd_in_grant),
    .req_out_valid           (slice_req_out_valid[7]),
    .req_out_flit            (slice_req_out_flit[799:700]),
    .rsp_out_valid           (slice_rsp_out_valid[7]),
    .rsp_out_flit            (slice_rsp_out_flit[471:413]),
    .ret_out_dat_valid       (slice_ret_out_dat_valid[7]),
    .ret_out_dat_entry       (slice_ret_out_dat_entry[47:42]),
    .ret_out_dat_tag         (slice_ret_out_dat_tag[87:77]),
    .ret_out_dat_beat        (slice_ret_out_dat_beat[7]),
    .ret_out_dat_resp        (slice_ret_out_dat_resp[23:21]),
    .ret_out_dat_resperr     (slice_ret_out_dat_resperr[15:14]),
    .ret_out_dat_data        (slice_ret_out_dat_data[2047:1792]),
    .ret_out_rsp_valid       (slice_ret_out_rsp_valid[7]),
    .ret_out_rsp_entry       (slice_ret_out_rsp_entry[47:42]),
    .ret_out_rsp_tag         (slice_ret_out_rsp_tag[87:77]),
    .ret_out_rsp_kind        (slice_ret_out_rsp_kind[15:14]),
    .ret_out_rsp_resp        (slice_ret_out_rsp_resp[23:21]),
    .ret_out_rsp_resperr     (slice_ret_out_rsp_resperr[15:14]),
    .ret_out_rsp_dbid        (slice_ret_out_rsp_dbid[95:84]),
    .ret_out_rsp_srcid       (slice_ret_out_rsp_srcid[55:49]),
    .snp_out_valid           (slice_snp_out_valid[7]),
    .snp_out_slot            (slice_snp_out_slot[23:21]),
    .delivered_in_line_valid (slice_delivered_in_line_valid[7]),
    .delivered_in_line_entry (slice_delivered_in_line_entry),
    .delivered_in_rsp_valid  (slice_delivered_in_rsp_valid[7]),
    .delivered_in_rsp_entry  (slice_delivered_in_rsp_entry),
    .delivered_in_snp_valid  (slice_delivered_in_snp_valid[7]),
    .credit_in_req           (slice_credit_in_req[7]),
    .credit_in_rsp           (slice_credit_in_rsp[7]),
    .credit_in_ret_dat       (slice_credit_in_ret_dat[7]),
    .credit_in_ret_rsp       (slice_credit_in_ret_rsp[7]),
    .credit_in_snp           (slice_credit_in_snp[7]),
    .credit_out_entry        (slice_credit_out_entry[7]),
    .credit_out_snp          (slice_credit_out_snp[7]),
    .stat_occupancy          (slice_stat_occupancy[55:49]),
    .stat_unexpected         (slice_stat_unexpected[7]),
    .stat_opcode             (slice_stat_opcode[7])
  );

endmodule
