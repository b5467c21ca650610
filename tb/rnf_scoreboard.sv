// Transaction-level reference model and scoreboard of the engine
`timescale 1ns/1ps

// The model watches every port at each rising edge. From the cluster's requests, the
// register writes and the fabric's messages it predicts every flit field the engine
// sends, every transfer the cluster sees, the order rules between lines, responses and
// snoops, and the ERROR bits, and compares. The fabric's messages are taken as sent at
// the edge where the engine samples them, and order is judged on those edges.
module rnf_scoreboard
  import rnf_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,

  input  logic         cl_req_valid,
  input  logic         cl_req_ready,
  input  logic [127:0] cl_req_payload,
  input  logic         cl_rdat_valid,
  input  logic         cl_rdat_ready,
  input  logic [255:0] cl_rdat_data,
  input  logic [10:0]  cl_rdat_tag,
  input  logic         cl_rdat_beat,
  input  logic [2:0]   cl_rdat_resp,
  input  logic [1:0]   cl_rdat_resperr,
  input  logic         cl_rdat_rsp_valid,
  input  logic         cl_rdat_rsp_ready,
  input  logic [10:0]  cl_rdat_rsp_tag,
  input  logic [1:0]   cl_rdat_rsp_kind,
  input  logic [2:0]   cl_rdat_rsp_resp,
  input  logic [1:0]   cl_rdat_rsp_resperr,
  input  logic [11:0]  cl_rdat_rsp_dbid,
  input  logic [6:0]   cl_rdat_rsp_srcid,
  input  logic         cl_snp_valid,
  input  logic         cl_snp_ready,
  input  logic [2:0]   cl_snp_tag,
  input  logic [4:0]   cl_snp_opcode,
  input  logic [44:0]  cl_snp_addr,
  input  logic         cl_snp_ns,
  input  logic         cl_snp_donotgotosd,
  input  logic         cl_snp_rettosrc,
  input  logic [6:0]   cl_snp_fwdnid,
  input  logic [11:0]  cl_snp_fwdtxnid,
  input  logic         cl_snprsp_valid,
  input  logic         cl_snprsp_ready,
  input  logic [2:0]   cl_snprsp_tag,
  input  logic [2:0]   cl_snprsp_resp,
  input  logic [2:0]   cl_snprsp_fwdstate,
  input  logic         cl_snprsp_fwded,
  input  logic         cl_snprsp_datasent,

  input  logic         chi_txlinkactivereq,
  input  logic         chi_txlinkactiveack,
  input  logic         chi_rxlinkactivereq,
  input  logic         chi_rxlinkactiveack,
  input  logic         chi_txreq_flitv,
  input  logic [99:0]  chi_txreq_flit,
  input  logic         chi_txrsp_flitv,
  input  logic [58:0]  chi_txrsp_flit,
  input  logic         chi_rxrsp_flitv,
  input  logic [58:0]  chi_rxrsp_flit,
  input  logic         chi_rxrsp_lcrdv,
  input  logic         chi_rxdat_flitv,
  input  logic [317:0] chi_rxdat_flit,
  input  logic         chi_rxdat_lcrdv,
  input  logic         chi_rxsnp_flitv,
  input  logic [94:0]  chi_rxsnp_flit,
  input  logic         chi_rxsnp_lcrdv,
  input  logic         chi_txreq_lcrdv,
  input  logic         chi_txrsp_lcrdv,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  input  logic         ahb_hreadyout,
  input  logic         ahb_hresp,
  input  logic [31:0]  ahb_hrdata
);

  // A fabric message counts in the order rules only when it is this many cycles
  // ahead of the other, because the engine's RXDAT and RXSNP paths differ in depth.
  localparam int MARGIN = 8;

  typedef struct {
    int              id;
    bit [10:0]       tag;
    bit [63:0]       record;
    bit [3:0]        op;
    int              kind;
    bit [41:0]       line;
    bit [16:0]       group;
    int              t_accept;
    bit              issued;
    bit [8:0]        txnid;
    int              t_issue;
    bit              waiting_retry;
    bit              reissued;
    bit [6:0]        retry_source;
    bit [3:0]        retry_type;
    bit [1:0]        beats_in;
    bit [1:0][255:0] data;
    bit [1:0][2:0]   resp;
    bit [1:0][1:0]   resperr;
    int              t_first_data;
    int              t_line_in;
    bit              separate;
    bit              compdata;
    bit              got_response;
    int              t_response;
    int              beats_out;
    int              t_beat0_valid;
    int              t_beat1;
    int              rsp_in;
    int              rsp_out;
    bit [1:0][1:0]   rsp_kind;
    bit [1:0][2:0]   rsp_resp;
    bit [1:0][1:0]   rsp_resperr;
    bit [1:0][11:0]  rsp_dbid;
    bit [1:0][6:0]   rsp_srcid;
    bit [1:0][31:0]  rsp_time;
    bit              got_dbid;
    bit              got_comp;
    int              t_comp_in;
    int              t_comp_out;
    bit              ack_expected;
    bit              ack_keyed;
    bit [18:0]       ack_key;
    bit              ack_seen;
    bit              cluster_done;
    int              t_cluster_done;
  } request_t;

  typedef struct {
    int        id;
    bit [94:0] flit;
    bit [18:0] key;
    bit [2:0]  slice;
    bit [16:0] group;
    int        t_arrive;
    int        t_head;
    int        t_forward;
    int        t_taken;
    bit [2:0]  slot;
    bit        answered;
    bit [2:0]  resp;
    bit [2:0]  fwdstate;
    bit        fwded;
  } snoop_t;

  int errors;
  bit reset_acted;
  int reset_edges;
  bit check_memory;

  // configuration, from the register writes seen
  bit [6:0] node_id;
  bit       node_ns;
  bit [3:0] node_qos;
  bit [6:0] hn_base;
  bit [3:0] hn_mask;
  bit [3:0] predicted_error;
  bit [3:0] fresh_error;
  int error_change;
  bit       ahb_phase;
  bit [11:0] ahb_phase_address;
  bit       ahb_phase_write;
  bit [2:0] ahb_phase_size;

  // requests
  request_t requests[int];
  int next_request;
  int tag_owner[2048];
  int txn_owner[512];
  int ack_owner[bit [18:0]];
  int group_members[bit [16:0]][$];

  // snoops
  snoop_t snoops[int];
  int next_snoop;
  int slice_waiting[8][$];
  int group_snoops[bit [16:0]][$];
  int slot_owner[8];
  int snpresp_owner[bit [18:0]];

  // protocol credit pool
  int pool[bit [10:0]];
  int pool_waiting[bit [10:0]];
  int pool_rows;
  int granted_total[bit [10:0]];
  int reissued_total[bit [10:0]];
  int grants_lost;

  // presentation of the cluster channels
  bit rdat_showing;
  bit [276:0] rdat_shown;
  bit beat1_expected;
  bit [10:0] beat1_tag;
  bit rsp_showing;
  bit [37:0] rsp_shown;
  bit snp_showing;
  bit [88:0] snp_shown;
  int snp_shown_id;
  bit snprsp_showing;
  bit [11:0] snprsp_shown;
  bit req_showing;
  bit [127:0] req_shown;

  // histories for directed tests
  line_history_t request_history[int];
  int line_requests[bit [41:0]][$];
  snoop_history_t snoop_history[bit [18:0]];

  // statistics
  int accepted_count;
  int read_accepted_count;
  int read_beat_count;
  int response_count;
  int snoop_forward_count;
  int snoop_arrival_count;
  int latency_worst;
  int latency_count;
  int latency_sum;
  int window_start;
  int window_end;
  int round_trip_count;
  longint round_trip_sum;
  int round_trip_worst;
  int round_trip_best;
  int last_txreq;
  int last_txrsp;
  int last_rxrsp;
  int last_rxdat;
  int last_rxsnp;
  int last_rdat;
  int last_rsp;
  int last_snp;
  int last_progress;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR scoreboard cycle %0d: %s", cycle, message);
  endfunction

  function automatic void clear_state();
    node_id = 7'h01;
    node_ns = 0;
    node_qos = 4'h0;
    hn_base = 7'h20;
    hn_mask = 4'h3;
    predicted_error = 4'h0;
    fresh_error = 4'h0;
    error_change = -1000;
    ahb_phase = 0;
    requests.delete();
    for (int tag = 0; tag < 2048; tag++) tag_owner[tag] = -1;
    for (int txnid = 0; txnid < 512; txnid++) txn_owner[txnid] = -1;
    ack_owner.delete();
    group_members.delete();
    snoops.delete();
    for (int slice = 0; slice < 8; slice++) slice_waiting[slice].delete();
    group_snoops.delete();
    for (int slot = 0; slot < 8; slot++) slot_owner[slot] = -1;
    snpresp_owner.delete();
    pool.delete();
    pool_waiting.delete();
    pool_rows = 0;
    granted_total.delete();
    reissued_total.delete();
    grants_lost = 0;
    rdat_showing = 0;
    beat1_expected = 0;
    rsp_showing = 0;
    snp_showing = 0;
    snp_shown_id = -1;
    snprsp_showing = 0;
    req_showing = 0;
  endfunction

  initial begin
    errors = 0;
    reset_acted = 0;
    reset_edges = 0;
    check_memory = 0;
    next_request = 0;
    next_snoop = 0;
    accepted_count = 0;
    read_accepted_count = 0;
    read_beat_count = 0;
    response_count = 0;
    snoop_forward_count = 0;
    snoop_arrival_count = 0;
    latency_worst = 0;
    latency_count = 0;
    latency_sum = 0;
    window_start = 0;
    window_end = 0;
    round_trip_count = 0;
    round_trip_sum = 0;
    round_trip_worst = 0;
    round_trip_best = 1 << 30;
    last_txreq = -1;
    last_txrsp = -1;
    last_rxrsp = -1;
    last_rxdat = -1;
    last_rxsnp = -1;
    last_rdat = -1;
    last_rsp = -1;
    last_snp = -1;
    last_progress = 0;
    clear_state();
  end

  // Reads a request without creating it: Verilator may evaluate both sides of ||.
  function automatic bit fetch(input int id, output request_t request);
    request = '{default: 0};
    if (id < 0) return 0;
    if (!requests.exists(id)) return 0;
    request = requests[id];
    return 1;
  endfunction

  // queries for tests
  function automatic int outstanding_requests();
    return requests.num();
  endfunction

  function automatic int outstanding_snoops();
    return snoops.num();
  endfunction

  function automatic void live_by_slice(output int counts[8]);
    foreach (counts[slice]) counts[slice] = 0;
    foreach (requests[id]) counts[requests[id].group[16:14]]++;
  endfunction

  function automatic int live_in_slice(input int slice);
    int count = 0;
    foreach (requests[id]) if (requests[id].group[16:14] == 3'(slice)) count++;
    return count;
  endfunction

  function automatic bit pool_balanced();
    foreach (granted_total[key]) begin
      if (reissued_total[key] != granted_total[key]) return 0;
    end
    foreach (reissued_total[key]) begin
      if (reissued_total[key] != granted_total[key]) return 0;
    end
    return 1;
  endfunction

  // the index-th request to a line since the histories were last cleared
  function automatic line_history_t history_of(input bit [41:0] line, input int index);
    line_history_t none;
    none = '{txnid: -1, t_accept: -1, t_issue: -1, t_retry: -1, t_reissue: -1, t_first_data: -1,
             t_beat0_valid: -1, t_beat0: -1, t_beat1: -1, t_comp_in: -1, t_comp_out: -1, t_response: -1,
             t_ack: -1, t_done: -1};
    if (line_requests.exists(line)) begin
      if (index < line_requests[line].size()) return request_history[line_requests[line][index]];
    end
    return none;
  endfunction

  function automatic int requests_to(input bit [41:0] line);
    if (line_requests.exists(line)) return line_requests[line].size();
    return 0;
  endfunction

  function automatic snoop_history_t snoop_of(input bit [18:0] key);
    snoop_history_t none;
    none = '{slot: -1, t_arrive: -1, t_forward: -1, t_taken: -1, t_done: -1};
    if (snoop_history.exists(key)) return snoop_history[key];
    return none;
  endfunction

  function automatic void forget_histories();
    request_history.delete();
    line_requests.delete();
    snoop_history.delete();
  endfunction

  function automatic void report_outstanding();
    int shown = 0;
    foreach (requests[id]) begin
      if (shown++ >= 8) break;
      $display("  request %0d tag %0d op %0d line %h accepted %0d txnid %h issued %0d retry %0d beats in %b out %0d rsp %0d/%0d ack %0d/%0d done %0d",
               id, requests[id].tag, requests[id].op, requests[id].line, requests[id].t_accept, requests[id].txnid,
               requests[id].issued,
               requests[id].waiting_retry, requests[id].beats_in, requests[id].beats_out, requests[id].rsp_out,
               requests[id].rsp_in, requests[id].ack_expected, requests[id].ack_seen, requests[id].cluster_done);
    end
    shown = 0;
    foreach (snoops[id]) begin
      if (shown++ >= 8) break;
      $display("  snoop %0d key %h line %h arrived %0d forwarded %0d taken %0d answered %0d", id, snoops[id].key,
               snoops[id].flit[91:50], snoops[id].t_arrive, snoops[id].t_forward, snoops[id].t_taken,
               snoops[id].answered);
    end
  endfunction

  // history
  function automatic void note_line(input int id);
    line_history_t entry;
    if (!request_history.exists(id)) begin
      entry = '{txnid: -1, t_accept: -1, t_issue: -1, t_retry: -1, t_reissue: -1, t_first_data: -1,
                t_beat0_valid: -1, t_beat0: -1, t_beat1: -1, t_comp_in: -1, t_comp_out: -1, t_response: -1,
                t_ack: -1, t_done: -1};
      line_requests[requests[id].line].push_back(id);
    end else entry = request_history[id];
    entry.txnid = requests[id].issued ? int'(requests[id].txnid) : -1;
    entry.t_accept = requests[id].t_accept;
    entry.t_issue = requests[id].issued ? requests[id].t_issue : -1;
    entry.t_first_data = requests[id].beats_in != 0 ? requests[id].t_first_data : -1;
    entry.t_beat0_valid = requests[id].t_beat0_valid;
    entry.t_beat1 = requests[id].t_beat1;
    entry.t_comp_in = requests[id].t_comp_in;
    entry.t_comp_out = requests[id].t_comp_out;
    entry.t_response = requests[id].t_response;
    request_history[id] = entry;
  endfunction

  function automatic void note_snoop(input int id, input bit done);
    snoop_history_t entry;
    entry.slot = snoops[id].t_taken >= 0 ? int'(snoops[id].slot) : -1;
    entry.t_arrive = snoops[id].t_arrive;
    entry.t_forward = snoops[id].t_forward;
    entry.t_taken = snoops[id].t_taken;
    entry.t_done = done ? cycle : -1;
    snoop_history[snoops[id].key] = entry;
  endfunction

  // Retires a request once the cluster has everything and its CompAck has left.
  function automatic void try_retire(input int id);
    request_t request = requests[id];
    int index;
    if (!request.cluster_done || (request.ack_expected && !request.ack_seen)) return;
    note_line(id);
    request_history[id].t_done = cycle;
    index = -1;
    foreach (group_members[request.group][position]) if (group_members[request.group][position] == id) index = position;
    if (index >= 0) group_members[request.group].delete(index);
    if (group_members[request.group].size() == 0) group_members.delete(request.group);
    if (request.issued && txn_owner[request.txnid] == id) txn_owner[request.txnid] = -1;
    if (tag_owner[request.tag] == id) tag_owner[request.tag] = -1;
    if (request.ack_keyed && ack_owner.exists(request.ack_key)) begin
      if (ack_owner[request.ack_key] == id) ack_owner.delete(request.ack_key);
    end
    requests.delete(id);
  endfunction

  function automatic void mark_cluster_done(input int id);
    requests[id].cluster_done = 1;
    requests[id].t_cluster_done = cycle;
    last_progress = cycle;
    if (tag_owner[requests[id].tag] == id) tag_owner[requests[id].tag] = -1;
    note_line(id);
    try_retire(id);
  endfunction

  // registers
  function automatic void ahb_edge();
    if (ahb_phase && ahb_hreadyout === 1'b1) begin
      if (ahb_hresp === 1'b0 && ahb_phase_write && ahb_phase_size == 3'd2) begin
        case (ahb_phase_address)
          REG_NODE: {node_qos, node_ns, node_id} = ahb_hwdata[11:0];
          REG_HNMAP: begin
            hn_base = ahb_hwdata[6:0];
            hn_mask = ahb_hwdata[11:8];
          end
          REG_ERROR: predicted_error = predicted_error & ~(ahb_hwdata[3:0] & ~fresh_error);
          default: ;
        endcase
      end
      if (ahb_hresp === 1'b0 && !ahb_phase_write && ahb_phase_size == 3'd2) begin
        bit [31:0] expected;
        bit known = 1;
        case (ahb_phase_address)
          REG_ID: expected = 32'h524E_4601;
          REG_NODE: expected = {20'h0, node_qos, node_ns, node_id};
          REG_HNMAP: expected = {20'h0, hn_mask, 1'b0, hn_base};
          REG_ERROR: expected = {28'h0, predicted_error};
          default: known = 0;
        endcase
        // An ERROR bit may still be on its way within a few cycles of the message that sets it.
        if (known && ahb_hrdata !== expected &&
            !(ahb_phase_address == REG_ERROR && ahb_hrdata === {28'h0, predicted_error & ~fresh_error}))
          fail($sformatf("register 0x%03h read 0x%08h, model has 0x%08h", ahb_phase_address, ahb_hrdata, expected));
      end
      ahb_phase = 0;
    end
    if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) begin
      ahb_phase = 1;
      ahb_phase_address = ahb_haddr;
      ahb_phase_write = ahb_hwrite;
      ahb_phase_size = ahb_hsize;
    end
  endfunction

  // cluster requests
  function automatic void request_edge();
    if (cl_req_valid === 1'b1) begin
      if (req_showing && cl_req_payload !== req_shown) fail("bench changed cl_req_payload before the transfer");
      req_showing = 1;
      req_shown = cl_req_payload;
    end else req_showing = 0;
    if (cl_req_valid === 1'b1 && cl_req_ready === 1'b1) begin
      request_t request;
      bit [63:0] record = cl_req_payload[63:0];
      request = '{default: 0};
      request.id = next_request++;
      request.tag = record[10:0];
      request.record = record;
      request.op = record[14:11];
      request.kind = op_class(request.op);
      request.line = record[63:22];
      request.group = group_of(request.line);
      request.t_accept = cycle;
      request.t_beat0_valid = -1;
      request.t_beat1 = -1;
      request.t_comp_in = -1;
      request.t_comp_out = -1;
      request.t_response = -1;
      request.ack_expected = exp_comp_ack(request.op);
      if (tag_owner[request.tag] >= 0) fail($sformatf("bench reused tag %0d while outstanding", request.tag));
      tag_owner[request.tag] = request.id;
      requests[request.id] = request;
      group_members[request.group].push_back(request.id);
      accepted_count++;
      if (request.kind == CLASS_READ) read_accepted_count++;
      req_showing = 0;
      last_progress = cycle;
      note_line(request.id);
    end
  endfunction

  // request flits
  function automatic void txreq_edge();
    request_t request;
    bit [99:0] flit = chi_txreq_flit;
    bit [41:0] line = flit[87:46];
    bit [16:0] group = group_of(line);
    bit [11:0] txnid = flit[29:18];
    int id = -1;
    if (chi_txreq_flitv !== 1'b1) return;
    last_txreq = cycle;
    last_progress = cycle;
    if (flit[3:0] != node_qos) fail($sformatf("TXREQ QoS %0d, NODE.qos is %0d", flit[3:0], node_qos));
    if (flit[17:11] != node_id) fail($sformatf("TXREQ SrcID 0x%02h, NODE.node_id is 0x%02h", flit[17:11], node_id));
    if (flit[88] != node_ns) fail($sformatf("TXREQ NS %0d, NODE.ns is %0d", flit[88], node_ns));
    if (flit[45:40] != 6'h00) fail($sformatf("TXREQ Addr[5:0] is 0x%02h", flit[45:40]));
    if (txnid[11:9] != 3'b000) fail($sformatf("TXREQ TxnID 0x%03h has bits [11:9] set", txnid));
    if (txnid[8:6] != slice_hash(line)) fail($sformatf("TXREQ TxnID 0x%03h from slice %0d for a line of slice %0d",
                                                       txnid, txnid[8:6], slice_hash(line)));

    if (flit[89]) begin
      // first issue: the oldest waiting request of the line's group, after all before it have finished
      if (group_members.exists(group)) begin
        foreach (group_members[group][position]) begin
          int member = group_members[group][position];
          if (!requests[member].issued) begin
            id = member;
            break;
          end
          if (!requests[member].cluster_done)
            fail($sformatf("TXREQ for line %h while request tag %0d to line %h of its group is still outstanding",
                           line, requests[member].tag, requests[member].line));
        end
      end
      if (id < 0) begin
        fail($sformatf("TXREQ for line %h, which has no request waiting", line));
        return;
      end
      if (requests[id].line != line) begin
        fail($sformatf("TXREQ for line %h ahead of the earlier request tag %0d to colliding line %h", line,
                       requests[id].tag, requests[id].line));
        return;
      end
      if (flit[10:4] != 7'(hn_base + 7'(home_index(line) & hn_mask)))
        fail($sformatf("TXREQ TgtID 0x%02h for line %h, HNMAP gives 0x%02h", flit[10:4], line,
                       7'(hn_base + 7'(home_index(line) & hn_mask))));
      if (flit[93:90] != 4'h0) fail("TXREQ first issue with PCrdType not 0");
      if (txn_owner[txnid[8:0]] >= 0) begin
        int other = txn_owner[txnid[8:0]];
        if (!requests[other].cluster_done)
          fail($sformatf("TXREQ TxnID 0x%03h still in use by tag %0d", txnid, requests[other].tag));
        else if (requests[other].separate && !requests[other].got_response)
          fail($sformatf("TXREQ TxnID 0x%03h reused while the RespSepData of tag %0d is on its way", txnid,
                         requests[other].tag));
      end
      txn_owner[txnid[8:0]] = id;
      requests[id].issued = 1;
      requests[id].txnid = txnid[8:0];
      requests[id].t_issue = cycle;
      latency_worst = (cycle - requests[id].t_accept) > latency_worst ? cycle - requests[id].t_accept : latency_worst;
      latency_sum += cycle - requests[id].t_accept;
      latency_count++;
    end else begin
      // reissue of an entry in retry, to the RetryAck's SrcID with its PCrdType
      bit [10:0] key;
      id = txn_owner[txnid[8:0]];
      if (!fetch(id, request) || !request.waiting_retry) begin
        fail($sformatf("TXREQ reissue with TxnID 0x%03h, which is not in retry", txnid));
        return;
      end
      if (requests[id].line != line) fail($sformatf("TXREQ reissue of TxnID 0x%03h for line %h, not %h", txnid,
                                                    line, requests[id].line));
      if (flit[10:4] != requests[id].retry_source)
        fail($sformatf("TXREQ reissue TgtID 0x%02h, RetryAck came from 0x%02h", flit[10:4], requests[id].retry_source));
      if (flit[93:90] != requests[id].retry_type)
        fail($sformatf("TXREQ reissue PCrdType %0d, RetryAck gave %0d", flit[93:90], requests[id].retry_type));
      key = {requests[id].retry_source, requests[id].retry_type};
      reissued_total[key] = reissued_total[key] + 1;
      if (reissued_total[key] > granted_total[key])
        fail($sformatf("reissue %0d for key (0x%02h, %0d) with only %0d grants sent", reissued_total[key],
                       requests[id].retry_source, requests[id].retry_type,
                       granted_total[key]));
      requests[id].waiting_retry = 0;
      requests[id].reissued = 1;
      note_line(id);
      request_history[id].t_reissue = cycle;
    end

    if (flit[36:30] != chi_opcode(requests[id].op))
      fail($sformatf("TXREQ Opcode 0x%02h for request opcode %0d", flit[36:30], requests[id].op));
    if (flit[39:37] != 3'd6)
      fail($sformatf("TXREQ Size %0d for a request of size %0d, not 6 (a whole line)", flit[39:37],
                     requests[id].record[17:15]));
    if (flit[97:94] != requests[id].record[21:18])
      fail($sformatf("TXREQ MemAttr 0x%01h, request has 0x%01h", flit[97:94], requests[id].record[21:18]));
    if (flit[98] != snp_attr(requests[id].op)) fail($sformatf("TXREQ SnpAttr %0d for opcode %0d", flit[98],
                                                              requests[id].op));
    if (flit[99] != exp_comp_ack(requests[id].op)) fail($sformatf("TXREQ ExpCompAck %0d for opcode %0d", flit[99],
                                                                  requests[id].op));
    note_line(id);
  endfunction

  // Bits raised in the last 12 cycles are fresh: a read may not show them yet, and a
  // write of ERROR may land before them, so it does not clear them.
  function automatic void raise_error(input bit [3:0] bits);
    fresh_error |= bits;
    error_change = cycle;
    predicted_error |= bits;
  endfunction

  // pool model, for the prediction of ERROR.pool_overflow
  function automatic void pool_grant(input bit [10:0] key);
    if (pool_waiting[key] > 0) begin
      pool_waiting[key] = pool_waiting[key] - 1;
      granted_total[key] = granted_total[key] + 1;
      return;
    end
    if (pool[key] == 0) begin
      if (pool_rows == 16) begin
        raise_error(ERROR_POOL);
        grants_lost++;
        return;
      end
      pool_rows++;
    end
    pool[key] = pool[key] + 1;
    granted_total[key] = granted_total[key] + 1;
  endfunction

  function automatic void pool_retry(input bit [10:0] key);
    if (pool[key] > 0) begin
      pool[key] = pool[key] - 1;
      if (pool[key] == 0) pool_rows--;
    end else pool_waiting[key] = pool_waiting[key] + 1;
  endfunction

  function automatic void unexpected(input string what);
    raise_error(ERROR_UNEXPECTED);
    $display("note: cycle %0d: %s, so ERROR.unexpected is predicted", cycle, what);
  endfunction

  // fabric responses
  function automatic void rxrsp_edge();
    request_t request;
    bit [58:0] flit = chi_rxrsp_flit;
    bit [4:0] opcode = flit[34:30];
    bit [11:0] txnid = flit[29:18];
    int id = -1;
    if (chi_rxrsp_flitv !== 1'b1) return;
    last_rxrsp = cycle;
    if (opcode == RSP_PCRDGRANT) begin
      pool_grant({flit[17:11], flit[58:55]});
      return;
    end
    if (opcode == 5'h00 || (opcode > RSP_SNPRESPFWDED && opcode != RSP_RESPSEPDATA)) begin
      raise_error(ERROR_OPCODE);
      return;
    end
    if (txnid[11:9] == 3'b000) id = txn_owner[txnid[8:0]];
    // The RespSepData of a read may come after the cluster has taken the line.
    if (!fetch(id, request) || !request.issued ||
        (request.cluster_done && !(opcode == RSP_RESPSEPDATA && request.separate && !request.got_response))) begin
      unexpected($sformatf("RSP opcode 0x%02h for TxnID 0x%03h with no entry expecting it", opcode, txnid));
      return;
    end
    case (opcode)
      RSP_RETRYACK: begin
        if (requests[id].reissued || requests[id].waiting_retry || requests[id].beats_in != 0 ||
            requests[id].rsp_in != 0 || requests[id].got_response) begin
          unexpected("RetryAck to a reissue or after a response");
          return;
        end
        requests[id].waiting_retry = 1;
        requests[id].retry_source = flit[17:11];
        requests[id].retry_type = flit[58:55];
        pool_retry({flit[17:11], flit[58:55]});
        note_line(id);
        request_history[id].t_retry = cycle;
        return;
      end
      RSP_COMP, RSP_COMPDBIDRESP, RSP_DBIDRESP: begin
        int kind = requests[id].kind;
        int index = requests[id].rsp_in;
        bit [1:0] code = opcode == RSP_COMP ? 2'd0 : (opcode == RSP_DBIDRESP ? 2'd1 : 2'd2);
        bit fits;
        if (requests[id].waiting_retry) fits = 0;
        else if (kind == CLASS_ACKED || kind == CLASS_DATALESS) fits = opcode == RSP_COMP && index == 0;
        else if (kind == CLASS_WRITE)
          fits = opcode == RSP_COMPDBIDRESP ? !requests[id].got_dbid && !requests[id].got_comp :
                 opcode == RSP_DBIDRESP ? !requests[id].got_dbid : !requests[id].got_comp;
        else fits = 0;
        if (!fits) begin
          unexpected($sformatf("RSP opcode 0x%02h that tag %0d does not expect", opcode, requests[id].tag));
          return;
        end
        if (opcode == RSP_DBIDRESP) requests[id].got_dbid = 1;
        if (opcode == RSP_COMP) requests[id].got_comp = 1;
        if (opcode == RSP_COMPDBIDRESP) begin
          requests[id].got_dbid = 1;
          requests[id].got_comp = 1;
        end
        begin
          request_t request = requests[id];
          request.rsp_kind[index] = code;
          request.rsp_resp[index] = flit[39:37];
          request.rsp_resperr[index] = flit[36:35];
          request.rsp_dbid[index] = flit[54:43];
          request.rsp_srcid[index] = flit[17:11];
          request.rsp_time[index] = 32'(cycle);
          request.rsp_in++;
          requests[id] = request;
        end
        if (index == 0) requests[id].t_comp_in = cycle;
        if (kind == CLASS_ACKED) begin
          requests[id].ack_keyed = 1;
          requests[id].ack_key = {flit[17:11], flit[54:43]};
          if (ack_owner.exists(requests[id].ack_key))
            fail($sformatf("bench error: CompAck key %h given twice", requests[id].ack_key));
          ack_owner[requests[id].ack_key] = id;
        end
        note_line(id);
      end
      RSP_RESPSEPDATA: begin
        if (requests[id].kind != CLASS_READ || requests[id].waiting_retry || requests[id].got_response ||
            requests[id].compdata) begin
          unexpected($sformatf("RespSepData that tag %0d does not expect", requests[id].tag));
          return;
        end
        requests[id].separate = 1;
        requests[id].got_response = 1;
        requests[id].t_response = cycle;
        requests[id].ack_keyed = 1;
        requests[id].ack_key = {flit[17:11], flit[54:43]};
        if (ack_owner.exists(requests[id].ack_key))
          fail($sformatf("bench error: CompAck key %h given twice", requests[id].ack_key));
        ack_owner[requests[id].ack_key] = id;
        note_line(id);
      end
      default: unexpected($sformatf("RSP opcode 0x%02h to TxnID 0x%03h", opcode, txnid));
    endcase
  endfunction

  // fabric data
  function automatic void rxdat_edge();
    request_t request;
    bit [317:0] flit = chi_rxdat_flit;
    bit [11:0] txnid = flit[29:18];
    bit beat = flit[61];
    int id = -1;
    if (chi_rxdat_flitv !== 1'b1) return;
    last_rxdat = cycle;
    if (flit[40:37] != DAT_COMPDATA && flit[40:37] != DAT_DATASEPRESP) begin
      raise_error(ERROR_OPCODE);
      return;
    end
    if (txnid[11:9] == 3'b000) id = txn_owner[txnid[8:0]];
    if (!fetch(id, request) || !request.issued || request.kind != CLASS_READ || request.waiting_retry ||
        request.beats_in[beat] || request.cluster_done) begin
      unexpected($sformatf("data for TxnID 0x%03h with no read expecting it", txnid));
      return;
    end
    // One read takes either CompData or DataSepResp with RespSepData, never a mix.
    if (flit[40:37] == DAT_DATASEPRESP ? request.compdata : request.separate) begin
      unexpected($sformatf("DAT opcode 0x%01h for TxnID 0x%03h after the other kind of data", flit[40:37], txnid));
      return;
    end
    if (flit[40:37] == DAT_DATASEPRESP) requests[id].separate = 1;
    else requests[id].compdata = 1;
    if (requests[id].beats_in == 2'b00) requests[id].t_first_data = cycle;
    if (requests[id].beats_in == 2'b00 && requests[id].compdata) begin
      requests[id].ack_keyed = 1;
      requests[id].ack_key = {flit[36:30], flit[57:46]};
      if (ack_owner.exists(requests[id].ack_key))
        fail($sformatf("bench error: CompAck key %h given twice", requests[id].ack_key));
      ack_owner[requests[id].ack_key] = id;
    end
    begin
      request_t request = requests[id];
      request.beats_in[beat] = 1;
      request.data[beat] = flit[317:62];
      request.resp[beat] = flit[45:43];
      request.resperr[beat] = flit[42:41];
      requests[id] = request;
    end
    if (requests[id].beats_in == 2'b11) requests[id].t_line_in = cycle;
    note_line(id);
  endfunction

  // snoops from the fabric
  function automatic void rxsnp_edge();
    snoop_t snoop;
    bit [41:0] line;
    if (chi_rxsnp_flitv !== 1'b1) return;
    last_rxsnp = cycle;
    line = chi_rxsnp_flit[91:50];
    snoop = '{default: 0};
    snoop.id = next_snoop++;
    snoop.flit = chi_rxsnp_flit;
    snoop.key = {chi_rxsnp_flit[10:4], chi_rxsnp_flit[22:11]};
    snoop.slice = slice_hash(line);
    snoop.group = group_of(line);
    snoop.t_arrive = cycle;
    snoop.t_head = slice_waiting[snoop.slice].size() == 0 ? cycle : -1;
    snoop.t_forward = -1;
    snoop.t_taken = -1;
    if (snpresp_owner.exists(snoop.key)) fail($sformatf("bench error: snoop key %h reused", snoop.key));
    snoops[snoop.id] = snoop;
    slice_waiting[snoop.slice].push_back(snoop.id);
    group_snoops[snoop.group].push_back(snoop.id);
    snoop_arrival_count++;
    note_snoop(snoop.id, 0);
  endfunction

  // engine responses: CompAck and snoop responses
  function automatic void txrsp_edge();
    bit [58:0] flit = chi_txrsp_flit;
    bit [4:0] opcode = flit[34:30];
    bit [18:0] key = {flit[10:4], flit[29:18]};
    if (chi_txrsp_flitv !== 1'b1) return;
    last_txrsp = cycle;
    last_progress = cycle;
    if (flit[17:11] != node_id) fail($sformatf("TXRSP SrcID 0x%02h, NODE.node_id is 0x%02h", flit[17:11], node_id));
    if (flit[3:0] != 4'h0 && flit[3:0] != node_qos) fail($sformatf("TXRSP QoS %0d", flit[3:0]));
    if (flit[58:55] != 4'h0) fail("TXRSP PCrdType not 0");
    if (flit[36:35] != 2'b00) fail("TXRSP RespErr not 0");
    if (flit[54:43] != 12'h000) fail("TXRSP DBID not 0");
    if (opcode == RSP_COMPACK) begin
      int id;
      if (flit[42:37] != 6'h00) fail("CompAck with Resp or FwdState not 0");
      if (!ack_owner.exists(key)) begin
        fail($sformatf("CompAck to 0x%02h TxnID 0x%03h, which matches no CompData or Comp", flit[10:4], flit[29:18]));
        return;
      end
      id = ack_owner[key];
      if (requests[id].kind == CLASS_READ && !(requests[id].beats_out == 2 && requests[id].t_beat1 < cycle))
        fail($sformatf("CompAck for tag %0d before the cluster took its line", requests[id].tag));
      if (requests[id].separate && !(requests[id].got_response && requests[id].t_response < cycle))
        fail($sformatf("CompAck for tag %0d before its RespSepData", requests[id].tag));
      if (requests[id].kind == CLASS_ACKED && !(requests[id].rsp_out == 1 && requests[id].t_comp_out < cycle))
        fail($sformatf("CompAck for tag %0d before the cluster took its Comp", requests[id].tag));
      ack_owner.delete(key);
      requests[id].ack_seen = 1;
      note_line(id);
      request_history[id].t_ack = cycle;
      try_retire(id);
    end else if (opcode == RSP_SNPRESP || opcode == RSP_SNPRESPFWDED) begin
      int id;
      if (!snpresp_owner.exists(key)) begin
        fail($sformatf("snoop response to 0x%02h TxnID 0x%03h, which matches no answered snoop", flit[10:4],
                       flit[29:18]));
        return;
      end
      id = snpresp_owner[key];
      if (opcode != (snoops[id].fwded ? RSP_SNPRESPFWDED : RSP_SNPRESP))
        fail($sformatf("snoop response opcode 0x%02h, cluster answered fwded %0d", opcode, snoops[id].fwded));
      if (flit[39:37] != snoops[id].resp) fail($sformatf("snoop response Resp %0d, cluster gave %0d", flit[39:37],
                                                         snoops[id].resp));
      if (flit[42:40] != snoops[id].fwdstate) fail($sformatf("snoop response FwdState %0d, cluster gave %0d",
                                                             flit[42:40], snoops[id].fwdstate));
      snpresp_owner.delete(key);
      note_snoop(id, 1);
      snoops.delete(id);
    end else fail($sformatf("engine sent RSP opcode 0x%02h", opcode));
  endfunction

  // read data to the cluster
  function automatic void rdat_edge();
    request_t request;
    bit [276:0] shown = {cl_rdat_data, cl_rdat_tag, cl_rdat_beat, cl_rdat_resp, cl_rdat_resperr};
    int id;
    if (beat1_expected && !(cl_rdat_valid === 1'b1 && cl_rdat_beat === 1'b1 && cl_rdat_tag === beat1_tag))
      fail($sformatf("beat 1 of tag %0d does not follow beat 0 at once", beat1_tag));
    beat1_expected = 0;
    if (cl_rdat_valid !== 1'b1) begin
      if (rdat_showing) fail("cl_rdat_valid fell before the transfer");
      rdat_showing = 0;
      return;
    end
    if (rdat_showing && shown !== rdat_shown) fail("cl_rdat payload changed while waiting for ready");
    id = tag_owner[cl_rdat_tag];
    if (!rdat_showing) begin
      last_rdat = cycle;
      if (!fetch(id, request) || request.kind != CLASS_READ) begin
        fail($sformatf("cl_rdat beat for tag %0d, which has no read outstanding", cl_rdat_tag));
      end else if (requests[id].beats_out != int'(cl_rdat_beat)) begin
        fail($sformatf("cl_rdat beat %0d of tag %0d out of turn", cl_rdat_beat, cl_rdat_tag));
      end else if (requests[id].beats_in != 2'b11 || requests[id].t_line_in >= cycle) begin
        fail($sformatf("cl_rdat beat of tag %0d before both CompData beats came in", cl_rdat_tag));
      end else if (cl_rdat_beat === 1'b0) begin
        requests[id].t_beat0_valid = cycle;
        check_line_after_snoops(id);
        note_line(id);
      end
    end
    rdat_showing = 1;
    rdat_shown = shown;
    if (cl_rdat_ready !== 1'b1) return;

    rdat_showing = 0;
    last_progress = cycle;
    if (!fetch(id, request) || request.kind != CLASS_READ || request.beats_out != int'(cl_rdat_beat)) return;
    if (cl_rdat_data !== requests[id].data[cl_rdat_beat])
      fail($sformatf("cl_rdat data of tag %0d beat %0d differs from CompData", cl_rdat_tag, cl_rdat_beat));
    if (check_memory && cl_rdat_data !== line_data(requests[id].line, cl_rdat_beat))
      fail($sformatf("cl_rdat beat %0d of tag %0d does not hold line %h", cl_rdat_beat, cl_rdat_tag,
                     requests[id].line));
    if (cl_rdat_resp !== requests[id].resp[cl_rdat_beat])
      fail($sformatf("cl_rdat_resp %0d of tag %0d beat %0d, CompData had %0d", cl_rdat_resp, cl_rdat_tag,
                     cl_rdat_beat, requests[id].resp[cl_rdat_beat]));
    if (cl_rdat_resperr !== requests[id].resperr[cl_rdat_beat])
      fail($sformatf("cl_rdat_resperr %0d of tag %0d beat %0d, CompData had %0d", cl_rdat_resperr, cl_rdat_tag,
                     cl_rdat_beat, requests[id].resperr[cl_rdat_beat]));
    requests[id].beats_out++;
    read_beat_count++;
    if (cl_rdat_beat === 1'b0) begin
      beat1_expected = 1;
      beat1_tag = cl_rdat_tag;
      note_line(id);
      request_history[id].t_beat0 = cycle;
    end else begin
      requests[id].t_beat1 = cycle;
      if (cycle >= window_start && cycle < window_end) begin
        int trip = cycle - requests[id].t_accept;
        round_trip_count++;
        round_trip_sum += trip;
        if (trip > round_trip_worst) round_trip_worst = trip;
        if (trip < round_trip_best) round_trip_best = trip;
      end
      mark_cluster_done(id);
    end
  endfunction

  // A line must reach the cluster after a snoop of its group that the fabric sent well
  // before its data, unless an earlier snoop of the slice still held the slice's decision.
  function automatic void check_line_after_snoops(input int id);
    bit [16:0] group = requests[id].group;
    if (!group_snoops.exists(group)) return;
    foreach (group_snoops[group][position]) begin
      int snoop = group_snoops[group][position];
      if (snoops[snoop].t_head >= 0 && snoops[snoop].t_head + MARGIN <= requests[id].t_first_data)
        fail($sformatf("line %h of tag %0d reached cl_rdat before the snoop that arrived at cycle %0d was taken",
                       requests[id].line, requests[id].tag, snoops[snoop].t_arrive));
    end
  endfunction

  // responses to the cluster
  function automatic void rsp_edge();
    request_t request;
    bit [37:0] shown = {cl_rdat_rsp_tag, cl_rdat_rsp_kind, cl_rdat_rsp_resp, cl_rdat_rsp_resperr, cl_rdat_rsp_dbid,
                        cl_rdat_rsp_srcid};
    int id;
    int index;
    if (cl_rdat_rsp_valid !== 1'b1) begin
      if (rsp_showing) fail("cl_rdat_rsp_valid fell before the transfer");
      rsp_showing = 0;
      return;
    end
    if (rsp_showing && shown !== rsp_shown) fail("cl_rdat_rsp payload changed while waiting for ready");
    if (!rsp_showing) last_rsp = cycle;
    rsp_showing = 1;
    rsp_shown = shown;
    if (cl_rdat_rsp_ready !== 1'b1) return;

    rsp_showing = 0;
    last_progress = cycle;
    response_count++;
    id = tag_owner[cl_rdat_rsp_tag];
    if (!fetch(id, request) || request.kind == CLASS_READ) begin
      fail($sformatf("cl_rdat_rsp for tag %0d, which has no dataless request or write outstanding", cl_rdat_rsp_tag));
      return;
    end
    index = requests[id].rsp_out;
    if (index >= requests[id].rsp_in || int'(requests[id].rsp_time[index]) >= cycle) begin
      fail($sformatf("cl_rdat_rsp for tag %0d before the fabric sent it", cl_rdat_rsp_tag));
      return;
    end
    if (cl_rdat_rsp_kind !== requests[id].rsp_kind[index])
      fail($sformatf("cl_rdat_rsp_kind %0d for tag %0d, fabric sent kind %0d", cl_rdat_rsp_kind, cl_rdat_rsp_tag,
                     requests[id].rsp_kind[index]));
    if (cl_rdat_rsp_resp !== requests[id].rsp_resp[index] || cl_rdat_rsp_resperr !== requests[id].rsp_resperr[index])
      fail($sformatf("cl_rdat_rsp Resp/RespErr %0d/%0d for tag %0d, fabric sent %0d/%0d", cl_rdat_rsp_resp,
                     cl_rdat_rsp_resperr, cl_rdat_rsp_tag, requests[id].rsp_resp[index],
                     requests[id].rsp_resperr[index]));
    if (cl_rdat_rsp_dbid !== requests[id].rsp_dbid[index] || cl_rdat_rsp_srcid !== requests[id].rsp_srcid[index])
      fail($sformatf("cl_rdat_rsp DBID/SrcID 0x%03h/0x%02h for tag %0d, fabric sent 0x%03h/0x%02h", cl_rdat_rsp_dbid,
                     cl_rdat_rsp_srcid, cl_rdat_rsp_tag, requests[id].rsp_dbid[index], requests[id].rsp_srcid[index]));
    requests[id].rsp_out++;
    if (index == 0) requests[id].t_comp_out = cycle;
    if (requests[id].kind != CLASS_WRITE ||
        (requests[id].rsp_out == requests[id].rsp_in && requests[id].got_dbid && requests[id].got_comp))
      mark_cluster_done(id);
    else note_line(id);
  endfunction

  // snoops to the cluster
  function automatic void snp_edge();
    bit [88:0] shown = {cl_snp_tag, cl_snp_opcode, cl_snp_addr, cl_snp_ns, cl_snp_donotgotosd, cl_snp_rettosrc,
                        cl_snp_fwdnid, cl_snp_fwdtxnid};
    if (cl_snp_valid !== 1'b1) begin
      if (snp_showing) fail("cl_snp_valid fell before the transfer");
      snp_showing = 0;
      return;
    end
    if (snp_showing && shown !== snp_shown) fail("cl_snp payload changed while waiting for ready");
    if (!snp_showing) begin
      bit [2:0] slice = slice_hash(cl_snp_addr[44:3]);
      int id;
      last_snp = cycle;
      if (slice_waiting[slice].size() == 0) begin
        fail($sformatf("cl_snp for address %h, which no waiting snoop has", cl_snp_addr));
        snp_showing = 1;
        snp_shown = shown;
        snp_shown_id = -1;
        return;
      end
      id = slice_waiting[slice].pop_front();
      snp_shown_id = id;
      if (slice_waiting[slice].size() > 0) snoops[slice_waiting[slice][0]].t_head = cycle;
      begin
        bit [94:0] flit = snoops[id].flit;
        if (cl_snp_addr !== flit[91:47] || cl_snp_opcode !== flit[46:42] || cl_snp_ns !== flit[92] ||
            cl_snp_donotgotosd !== flit[93] || cl_snp_rettosrc !== flit[94] || cl_snp_fwdnid !== flit[29:23] ||
            cl_snp_fwdtxnid !== flit[41:30])
          fail($sformatf("cl_snp fields differ from the oldest snoop of slice %0d (TxnID 0x%03h, address %h)", slice,
                         flit[22:11], flit[91:47]));
      end
      snoops[id].t_forward = cycle;
      check_snoop_after_lines(id);
      note_snoop(id, 0);
      snoop_forward_count++;
    end
    snp_showing = 1;
    snp_shown = shown;
    if (cl_snp_ready !== 1'b1) return;

    snp_showing = 0;
    last_progress = cycle;
    begin
      int id = snp_shown_id;
      if (id < 0) return;
      if (slot_owner[cl_snp_tag] >= 0) fail($sformatf("cl_snp_tag %0d still holds an unanswered snoop", cl_snp_tag));
      slot_owner[cl_snp_tag] = id;
      snoops[id].slot = cl_snp_tag;
      snoops[id].t_taken = cycle;
      foreach (group_snoops[snoops[id].group][position]) begin
        if (group_snoops[snoops[id].group][position] == id) begin
          group_snoops[snoops[id].group].delete(position);
          break;
        end
      end
      if (group_snoops[snoops[id].group].size() == 0) group_snoops.delete(snoops[id].group);
      note_snoop(id, 0);
    end
  endfunction

  // A snoop must not pass a line whose first CompData beat came well before it, nor the
  // Comp of a CleanUnique or MakeUnique, until the cluster has taken them.
  function automatic void check_snoop_after_lines(input int snoop);
    bit [16:0] group = snoops[snoop].group;
    if (!group_members.exists(group)) return;
    foreach (group_members[group][position]) begin
      int id = group_members[group][position];
      if (requests[id].kind == CLASS_READ && requests[id].beats_in != 2'b00 &&
          requests[id].t_first_data + MARGIN <= snoops[snoop].t_arrive &&
          !(requests[id].beats_out == 2 && requests[id].t_beat1 < cycle))
        fail($sformatf("snoop of cycle %0d reached cl_snp before line %h of tag %0d, whose data came first",
                       snoops[snoop].t_arrive, requests[id].line, requests[id].tag));
      if (requests[id].kind == CLASS_ACKED && requests[id].rsp_in > 0 &&
          requests[id].t_comp_in + MARGIN <= snoops[snoop].t_arrive &&
          !(requests[id].rsp_out > 0 && requests[id].t_comp_out < cycle))
        fail($sformatf("snoop of cycle %0d reached cl_snp before the Comp of tag %0d, which came first",
                       snoops[snoop].t_arrive, requests[id].tag));
    end
  endfunction

  // snoop answers from the cluster
  function automatic void snprsp_edge();
    bit [11:0] shown = {cl_snprsp_tag, cl_snprsp_resp, cl_snprsp_fwdstate, cl_snprsp_fwded, cl_snprsp_datasent};
    int id;
    if (cl_snprsp_valid !== 1'b1) begin
      snprsp_showing = 0;
      return;
    end
    if (snprsp_showing && shown !== snprsp_shown) fail("bench changed cl_snprsp before the transfer");
    snprsp_showing = 1;
    snprsp_shown = shown;
    if (cl_snprsp_ready !== 1'b1) return;
    snprsp_showing = 0;
    id = slot_owner[cl_snprsp_tag];
    if (id < 0) begin
      raise_error(ERROR_SNPRSP_TAG);
      return;
    end
    slot_owner[cl_snprsp_tag] = -1;
    snoops[id].answered = 1;
    snoops[id].resp = cl_snprsp_resp;
    snoops[id].fwdstate = cl_snprsp_fwdstate;
    snoops[id].fwded = cl_snprsp_fwded;
    if (cl_snprsp_datasent) begin
      note_snoop(id, 1);
      snoops.delete(id);
    end else snpresp_owner[snoops[id].key] = id;
  endfunction

  // outputs while rst_n is low
  function automatic void reset_edge();
    if (cl_req_ready !== 1'b0) fail("cl_req_ready not low in reset");
    if (cl_snprsp_ready !== 1'b0) fail("cl_snprsp_ready not low in reset");
    if (cl_rdat_valid !== 1'b0) fail("cl_rdat_valid not low in reset");
    if (cl_rdat_rsp_valid !== 1'b0) fail("cl_rdat_rsp_valid not low in reset");
    if (cl_snp_valid !== 1'b0) fail("cl_snp_valid not low in reset");
    if (chi_txreq_flitv !== 1'b0) fail("chi_txreq_flitv not low in reset");
    if (chi_txrsp_flitv !== 1'b0) fail("chi_txrsp_flitv not low in reset");
    if (chi_rxrsp_lcrdv !== 1'b0) fail("chi_rxrsp_lcrdv not low in reset");
    if (chi_rxdat_lcrdv !== 1'b0) fail("chi_rxdat_lcrdv not low in reset");
    if (chi_rxsnp_lcrdv !== 1'b0) fail("chi_rxsnp_lcrdv not low in reset");
    if (chi_txlinkactivereq !== 1'b0) fail("chi_txlinkactivereq not low in reset");
    if (chi_rxlinkactiveack !== 1'b0) fail("chi_rxlinkactiveack not low in reset");
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("ahb_hreadyout not high with OKAY in reset");
  endfunction

  // control outputs known after reset, which only a four-state simulator can see fail
  function automatic void known_edge();
    if ($isunknown({cl_req_ready, cl_snprsp_ready, cl_rdat_valid, cl_rdat_rsp_valid, cl_snp_valid, chi_txreq_flitv,
                    chi_txrsp_flitv, chi_rxrsp_lcrdv, chi_rxdat_lcrdv, chi_rxsnp_lcrdv, chi_txlinkactivereq,
                    chi_rxlinkactiveack, ahb_hreadyout, ahb_hresp}))
      fail("a control output is unknown after reset");
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges >= 2) reset_edge();
      if (reset_edges == 1) clear_state();
      reset_acted = 1;
    end else if (reset_acted) begin
      reset_edges = 0;
      if (cycle - error_change >= 12) fresh_error = 4'h0;
      known_edge();
      ahb_edge();
      request_edge();
      rxsnp_edge();
      rxrsp_edge();
      rxdat_edge();
      txreq_edge();
      txrsp_edge();
      rdat_edge();
      rsp_edge();
      snp_edge();
      snprsp_edge();
    end
  end

endmodule
