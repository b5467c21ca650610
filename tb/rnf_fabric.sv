// CHI fabric model: link partner, home nodes and memory
`timescale 1ns/1ps

// The model answers every request flit as a home node would, after a latency drawn
// per request: CompData from the home or from memory, Comp, DBIDResp and CompDBIDResp,
// or a RetryAck with its PCrdGrant. It keeps the link credits of all five channels,
// checks the engine's side of them, and sends snoops and any flit that a test asks for.
// By default the whole model is reset with the engine. With homes_survive set, only the
// link partner is: the home nodes and memory go on, and the partner completes the earlier
// transactions itself before it raises the links again (unless reset_drain is cleared).
module rnf_fabric
  import rnf_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,

  input  logic         txlinkactivereq,
  output logic         txlinkactiveack,
  output logic         rxlinkactivereq,
  input  logic         rxlinkactiveack,

  input  logic         txreq_flitpend,
  input  logic         txreq_flitv,
  input  logic [99:0]  txreq_flit,
  output logic         txreq_lcrdv,
  input  logic         txrsp_flitpend,
  input  logic         txrsp_flitv,
  input  logic [58:0]  txrsp_flit,
  output logic         txrsp_lcrdv,

  output logic         rxrsp_flitpend,
  output logic         rxrsp_flitv,
  output logic [58:0]  rxrsp_flit,
  input  logic         rxrsp_lcrdv,
  output logic         rxdat_flitpend,
  output logic         rxdat_flitv,
  output logic [317:0] rxdat_flit,
  input  logic         rxdat_lcrdv,
  output logic         rxsnp_flitpend,
  output logic         rxsnp_flitv,
  output logic [94:0]  rxsnp_flit,
  input  logic         rxsnp_lcrdv
);

  localparam int STALL_LIMIT = 32;
  localparam int HOLD_NONE = 0;
  localparam int HOLD_ALL = 1;
  localparam int HOLD_AFTER_FIRST = 2;

  typedef struct {
    bit         is_data;
    bit [317:0] flit;
    int         offset;
  } held_t;

  rnf_random rng;
  int errors;
  bit reset_seen;

  // knobs
  int latency_min;
  int latency_max;
  int retry_percent;
  int retry_latency_min;
  int retry_latency_max;
  int early_grant_percent;
  int alternate_retry_percent;
  int pcrd_types;
  bit manual_grants;
  int memory_percent;
  int split_write_percent;
  int comp_first_percent;
  int beat_swap_percent;
  int beat_gap_max;
  int resperr_percent;
  int snoop_permille;
  bit snoop_anywhere;
  int txreq_credit_percent;
  int txrsp_credit_percent;
  bit withhold_txreq;
  int txreq_tokens;
  bit withhold_txrsp;
  int txreq_credit_limit;
  int txrsp_credit_limit;
  bit link_enable;
  bit scripted;
  int txack_delay;
  bit [6:0] engine_node_id;
  bit homes_survive;
  bit reset_drain;
  bit memory_data;
  int separate_percent;
  int response_lag;
  bit pcrd_type_high;
  bit retry_reissue;

  // link state
  logic txlinkactiveack_q;
  logic rxlinkactivereq_q;
  logic txreq_lcrdv_q;
  logic txrsp_lcrdv_q;
  logic rsp_valid_q;
  logic dat_valid_q;
  logic snp_valid_q;
  logic [58:0] rsp_flit_q;
  logic [317:0] dat_flit_q;
  logic [94:0] snp_flit_q;
  int txack_count;
  bit txreq_seen_high;
  bit rxack_seen_high;
  int link_running_edges;

  // credits
  int txreq_credits;
  int txrsp_credits;
  int rsp_credits;
  int dat_credits;
  int snp_credits;
  int rsp_granted;
  int dat_granted;
  int snp_granted;
  int rsp_sent;
  int dat_sent;
  int snp_sent;
  int rsp_send_time[$];
  int dat_send_time[$];

  // messages
  bit [58:0] rsp_schedule[int][$];
  bit [317:0] dat_schedule[int][$];
  bit [94:0] snp_schedule[int][$];
  bit [58:0] rsp_queue[$];
  bit [317:0] dat_queue[$];
  bit [94:0] snp_queue[$];
  int scheduled_count;

  // directives
  int hold_mode[bit [41:0]];
  held_t held[bit [41:0]][$];
  bit [6:0] forced_source[bit [41:0]];
  bit [3:0] forced_type[bit [41:0]];
  bit forced_manual[bit [41:0]];
  bit [11:0] last_txnid[bit [41:0]];

  // drain of the earlier transactions after a reset
  bit in_reset;
  bit draining;
  int drain_start;
  int drain_end;
  int drained_flits;
  int drained_acks;
  int drained_snoops;
  bit ack_owed[bit [18:0]];

  // ids
  bit [11:0] next_dbid[128];
  bit [11:0] next_snoop_txnid;
  bit [41:0] recent_lines[64];
  int recent_count;
  bit [41:0] txn_line[4096];
  bit [41:0] data_lines[32];
  int data_count;
  int requests_seen;
  int retries_sent;
  int grants_sent;

  assign txlinkactiveack = rst_n & txlinkactiveack_q;
  assign rxlinkactivereq = rst_n & rxlinkactivereq_q;
  assign txreq_lcrdv = rst_n & txreq_lcrdv_q;
  assign txrsp_lcrdv = rst_n & txrsp_lcrdv_q;
  assign rxrsp_flitpend = rst_n & rxlinkactivereq_q;
  assign rxdat_flitpend = rst_n & rxlinkactivereq_q;
  assign rxsnp_flitpend = rst_n & rxlinkactivereq_q;
  assign rxrsp_flitv = rst_n & rsp_valid_q;
  assign rxdat_flitv = rst_n & dat_valid_q;
  assign rxsnp_flitv = rst_n & snp_valid_q;
  assign rxrsp_flit = rsp_flit_q;
  assign rxdat_flit = dat_flit_q;
  assign rxsnp_flit = snp_flit_q;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR fabric cycle %0d: %s", cycle, message);
  endfunction

  function automatic void set_defaults();
    latency_min = 20;
    latency_max = 60;
    retry_percent = 0;
    retry_latency_min = 1;
    retry_latency_max = 30;
    early_grant_percent = 30;
    alternate_retry_percent = 0;
    pcrd_types = 2;
    manual_grants = 0;
    memory_percent = 50;
    split_write_percent = 30;
    comp_first_percent = 30;
    beat_swap_percent = 25;
    beat_gap_max = 3;
    resperr_percent = 5;
    snoop_permille = 0;
    snoop_anywhere = 0;
    txreq_credit_percent = 100;
    txrsp_credit_percent = 100;
    withhold_txreq = 0;
    txreq_tokens = -1;
    withhold_txrsp = 0;
    txreq_credit_limit = 15;
    txrsp_credit_limit = 15;
    link_enable = 1;
    txack_delay = 1;
    engine_node_id = 7'h01;
    scripted = 0;
    homes_survive = 0;
    reset_drain = 1;
    memory_data = 0;
    separate_percent = 0;
    response_lag = 30;
    pcrd_type_high = 0;
    retry_reissue = 0;
  endfunction

  function automatic void clear_link();
    txlinkactiveack_q = 0;
    txreq_lcrdv_q = 0;
    txrsp_lcrdv_q = 0;
    rsp_valid_q = 0;
    dat_valid_q = 0;
    snp_valid_q = 0;
    rsp_flit_q = '0;
    dat_flit_q = '0;
    snp_flit_q = '0;
    txack_count = 0;
    txreq_seen_high = 0;
    rxack_seen_high = 0;
    link_running_edges = 0;
    txreq_credits = 0;
    txrsp_credits = 0;
    rsp_credits = 0;
    dat_credits = 0;
    snp_credits = 0;
    rsp_granted = 0;
    dat_granted = 0;
    snp_granted = 0;
    rsp_sent = 0;
    dat_sent = 0;
    snp_sent = 0;
    rsp_send_time.delete();
    dat_send_time.delete();
  endfunction

  function automatic void clear_homes();
    rsp_schedule.delete();
    dat_schedule.delete();
    snp_schedule.delete();
    rsp_queue.delete();
    dat_queue.delete();
    snp_queue.delete();
    scheduled_count = 0;
    hold_mode.delete();
    held.delete();
    forced_source.delete();
    forced_type.delete();
    forced_manual.delete();
    last_txnid.delete();
    for (int node = 0; node < 128; node++) next_dbid[node] = 12'(node * 32);
    recent_count = 0;
    data_count = 0;
    ack_owed.delete();
    draining = 0;
  endfunction

  function automatic void clear_state();
    clear_link();
    clear_homes();
  endfunction

  initial begin
    rng = new(64'h0F0F_1234);
    errors = 0;
    reset_seen = 0;
    in_reset = 0;
    drain_start = -1;
    drain_end = -1;
    drained_flits = 0;
    drained_acks = 0;
    drained_snoops = 0;
    next_snoop_txnid = 12'h000;
    requests_seen = 0;
    retries_sent = 0;
    grants_sent = 0;
    set_defaults();
    clear_state();
    rxlinkactivereq_q = 0;
  end

  function automatic void seed(input int value);
    rng = new(64'(value) * 64'h1_0000_0001 + 64'hFAB);
  endfunction

  // flit builders
  function automatic bit [58:0] make_rsp(input bit [6:0] source, input bit [11:0] txnid, input bit [4:0] opcode,
                                         input bit [1:0] resperr, input bit [2:0] resp, input bit [11:0] dbid,
                                         input bit [3:0] pcrdtype);
    return {pcrdtype, dbid, 3'(rng.below(8)), resp, resperr, opcode, txnid, source, engine_node_id, 4'(rng.below(16))};
  endfunction

  function automatic bit [317:0] make_dat(input bit [6:0] source, input bit [11:0] txnid, input bit [6:0] home,
                                          input bit [3:0] opcode, input bit [1:0] resperr, input bit [2:0] resp,
                                          input bit [11:0] dbid, input bit beat, input bit [255:0] data);
    return {data, beat, 1'b0, 2'(rng.below(4)), dbid, resp, resperr, opcode, home, txnid, source, engine_node_id,
            4'(rng.below(16))};
  endfunction

  // scheduling
  function automatic void schedule_rsp(input bit [58:0] flit, input int due);
    if (due <= cycle) rsp_queue.push_back(flit);
    else begin
      rsp_schedule[due].push_back(flit);
      scheduled_count++;
    end
  endfunction

  function automatic void schedule_dat(input bit [317:0] flit, input int due);
    if (due <= cycle) dat_queue.push_back(flit);
    else begin
      dat_schedule[due].push_back(flit);
      scheduled_count++;
    end
  endfunction

  function automatic void schedule_snp(input bit [94:0] flit, input int due);
    if (due <= cycle) snp_queue.push_back(flit);
    else begin
      snp_schedule[due].push_back(flit);
      scheduled_count++;
    end
  endfunction

  // Holds messages of a line by their offset from now, or schedules them.
  function automatic void deliver(input bit [41:0] line, input held_t message);
    int mode = HOLD_NONE;
    if (hold_mode.exists(line)) mode = hold_mode[line];
    if (mode == HOLD_ALL) begin
      held[line].push_back(message);
      return;
    end
    if (mode == HOLD_AFTER_FIRST) begin
      if (held.exists(line)) begin
        if (held[line].size() > 0) begin
          held[line].push_back(message);
          return;
        end
      end
    end
    if (mode == HOLD_AFTER_FIRST) begin
      held_t marker;
      marker.is_data = 0;
      marker.flit = '0;
      marker.offset = -1;
      held[line].push_back(marker);
    end
    if (message.is_data) schedule_dat(message.flit, cycle + message.offset);
    else schedule_rsp(message.flit[58:0], cycle + message.offset);
  endfunction

  function automatic held_t message_of(input bit is_data, input bit [317:0] flit, input int offset);
    held_t message;
    message.is_data = is_data;
    message.flit = flit;
    message.offset = offset;
    return message;
  endfunction

  // Messages of one request, sorted by offset before a hold sees them.
  held_t batch[$];

  function automatic void send_batch(input bit [41:0] line);
    batch.sort(item) with (item.offset);
    foreach (batch[index]) deliver(line, batch[index]);
    batch.delete();
    if (hold_mode.exists(line)) hold_mode.delete(line);
  endfunction

  function automatic bit [11:0] take_dbid(input bit [6:0] node);
    bit [11:0] dbid = next_dbid[node];
    next_dbid[node] = next_dbid[node] + 12'd1;
    return dbid;
  endfunction

  function automatic bit [1:0] draw_resperr();
    return rng.chance(resperr_percent) ? 2'(rng.range(1, 3)) : 2'b00;
  endfunction

  // Answers one TXREQ flit.
  function automatic void answer(input bit [99:0] flit);
    bit [6:0] home = flit[10:4];
    bit [11:0] txnid = flit[29:18];
    bit [6:0] opcode = flit[36:30];
    bit [41:0] line = flit[87:46];
    bit allow_retry = flit[89];
    int kind = chi_class(opcode);
    int latency = rng.range(latency_min, latency_max);
    bit forced = forced_source.exists(line) && allow_retry;

    last_txnid[line] = txnid;
    txn_line[txnid] = line;
    recent_lines[recent_count % 64] = line;
    recent_count++;
    requests_seen++;
    if (kind < 0 || scripted) return;

    // retry
    if (allow_retry && (forced || rng.chance(retry_percent))) begin
      bit [6:0] source = home;
      bit [3:0] pcrdtype = 4'(rng.below(pcrd_types)) | (pcrd_type_high ? 4'h8 : 4'h0);
      bit manual = manual_grants;
      int ack_due = cycle + rng.range(retry_latency_min, retry_latency_max);
      int grant_due;
      if (forced) begin
        source = forced_source[line];
        pcrdtype = forced_type[line];
        manual = forced_manual[line];
        forced_source.delete(line);
        forced_type.delete(line);
        forced_manual.delete(line);
      end else if (rng.chance(alternate_retry_percent)) begin
        source = home ^ 7'h48;
      end
      schedule_rsp(make_rsp(source, txnid, RSP_RETRYACK, 2'b00, 3'b000, 12'h000, pcrdtype), ack_due);
      retries_sent++;
      if (!manual) begin
        grant_due = rng.chance(early_grant_percent) ? rng.range(cycle, ack_due) : ack_due + rng.range(1, 60);
        schedule_rsp(make_rsp(source, 12'(rng.below(4096)), RSP_PCRDGRANT, 2'b00, 3'b000, 12'h000, pcrdtype), grant_due);
        grants_sent++;
      end
      return;
    end

    // A RetryAck to a reissue, which the engine must refuse. It jumps the RXRSP queue so that
    // it reaches the entry before any answer on RXDAT.
    if (!allow_retry && retry_reissue)
      rsp_queue.push_front(make_rsp(home, txnid, RSP_RETRYACK, 2'b00, 3'b000, 12'h000, flit[93:90]));

    batch.delete();
    case (kind)
      CLASS_READ: begin
        bit [11:0] dbid = take_dbid(home);
        bit [6:0] source = rng.chance(memory_percent) ? (home ^ 7'h40) : home;
        bit [2:0] resp = 3'(rng.below(8));
        bit [1:0] resperr = draw_resperr();
        bit swap = rng.chance(beat_swap_percent);
        int second = latency + 1 + rng.below(beat_gap_max + 1);
        bit separate = separate_percent > 0 && rng.chance(separate_percent);
        // A Size of 32 bytes or less fits one beat of the 256-bit data port.
        int beats = flit[39:37] <= 3'd5 ? 1 : 2;
        for (int beat = 0; beat < beats; beat++) begin
          bit [2:0] beat_resp = resp;
          bit [1:0] beat_resperr = resperr;
          bit [255:0] data;
          if (rng.chance(10)) beat_resp = 3'(rng.below(8));
          if (rng.chance(resperr_percent)) beat_resperr = draw_resperr();
          data = memory_data ? line_data(line, 1'(beat)) : rng.wide();
          // DataSepResp comes from memory, and its DBID is not the one that the CompAck takes.
          if (separate)
            batch.push_back(message_of(1, make_dat(home ^ 7'h40, txnid, home, DAT_DATASEPRESP, beat_resperr, beat_resp,
                                                   ~dbid, 1'(beat), data),
                                       ((beat == 1) ^ swap) ? second - 1 : latency - 1));
          else
            batch.push_back(message_of(1, make_dat(source, txnid, home, DAT_COMPDATA, beat_resperr, beat_resp, dbid,
                                                   1'(beat), data),
                                       ((beat == 1) ^ swap) ? second - 1 : latency - 1));
        end
        if (separate)
          batch.push_back(message_of(0, 318'(make_rsp(home, txnid, RSP_RESPSEPDATA, 2'b00, resp, dbid, 4'h0)),
                                     latency - 1 + response_lag));
        ack_owed[{home, dbid}] = 1;
      end
      CLASS_ACKED: begin
        bit [11:0] dbid = take_dbid(home);
        batch.push_back(message_of(0, 318'(make_rsp(home, txnid, RSP_COMP, draw_resperr(), 3'(rng.below(8)),
                                                    dbid, 4'h0)), latency - 1));
        ack_owed[{home, dbid}] = 1;
      end
      CLASS_DATALESS: begin
        batch.push_back(message_of(0, 318'(make_rsp(home, txnid, RSP_COMP, draw_resperr(), 3'(rng.below(8)),
                                                    12'(rng.below(4096)), 4'h0)), latency - 1));
      end
      default: begin
        bit [11:0] dbid = 12'(rng.below(4096));
        if (rng.chance(split_write_percent)) begin
          int gap = rng.range(1, 8);
          bit comp_first = rng.chance(comp_first_percent);
          batch.push_back(message_of(0, 318'(make_rsp(home, txnid, RSP_DBIDRESP, 2'b00, 3'b000, dbid, 4'h0)),
                                     comp_first ? latency - 1 + gap : latency - 1));
          batch.push_back(message_of(0, 318'(make_rsp(home, txnid, RSP_COMP, draw_resperr(), 3'(rng.below(8)),
                                                      12'(rng.below(4096)), 4'h0)),
                                     comp_first ? latency - 1 : latency - 1 + gap));
        end else begin
          batch.push_back(message_of(0, 318'(make_rsp(home, txnid, RSP_COMPDBIDRESP, draw_resperr(), 3'(rng.below(8)),
                                                      dbid, 4'h0)), latency - 1));
        end
      end
    endcase
    send_batch(line);
  endfunction

  // test controls
  function automatic void hold(input bit [41:0] line, input int mode);
    hold_mode[line] = mode;
    held.delete(line);
  endfunction

  // Sends what a line holds, and holds nothing more for it.
  function automatic void release_line(input bit [41:0] line);
    int base = -1;
    if (hold_mode.exists(line)) hold_mode.delete(line);
    if (!held.exists(line)) return;
    foreach (held[line][index]) begin
      if (held[line][index].offset < 0) continue;
      if (base < 0) base = held[line][index].offset;
      if (held[line][index].is_data) schedule_dat(held[line][index].flit, cycle + 1 + held[line][index].offset - base);
      else schedule_rsp(held[line][index].flit[58:0], cycle + 1 + held[line][index].offset - base);
    end
    held.delete(line);
  endfunction

  function automatic int held_count(input bit [41:0] line);
    int count = 0;
    if (!held.exists(line)) return 0;
    foreach (held[line][index]) if (held[line][index].offset >= 0) count++;
    return count;
  endfunction

  function automatic void force_retry(input bit [41:0] line, input bit [6:0] source, input bit [3:0] pcrdtype,
                                      input bit manual);
    forced_source[line] = source;
    forced_type[line] = pcrdtype;
    forced_manual[line] = manual;
  endfunction

  function automatic void send_grant(input bit [6:0] source, input bit [3:0] pcrdtype);
    schedule_rsp(make_rsp(source, 12'(rng.below(4096)), RSP_PCRDGRANT, 2'b00, 3'b000, 12'h000, pcrdtype), cycle);
    grants_sent++;
  endfunction

  function automatic void send_rsp(input bit [6:0] source, input bit [11:0] txnid, input bit [4:0] opcode,
                                   input bit [11:0] dbid, input bit [3:0] pcrdtype);
    schedule_rsp(make_rsp(source, txnid, opcode, 2'b00, 3'(rng.below(8)), dbid, pcrdtype), cycle);
  endfunction

  function automatic void send_dat(input bit [11:0] txnid, input bit [3:0] opcode, input bit beat);
    schedule_dat(make_dat(7'h22, txnid, 7'h22, opcode, 2'b00, 3'(rng.below(8)), 12'(rng.below(4096)), beat,
                          rng.wide()), cycle);
  endfunction

  // flits with every field given, for event scripts
  function automatic void send_rsp_fields(input bit [6:0] source, input bit [11:0] txnid, input bit [4:0] opcode,
                                          input bit [2:0] resp, input bit [11:0] dbid, input bit [3:0] pcrdtype);
    schedule_rsp(make_rsp(source, txnid, opcode, 2'b00, resp, dbid, pcrdtype), cycle);
  endfunction

  function automatic void send_dat_fields(input bit [6:0] node, input bit [11:0] txnid, input bit [2:0] resp,
                                          input bit [11:0] dbid, input bit beat, input bit [7:0] fill);
    schedule_dat(make_dat(node, txnid, node, DAT_COMPDATA, 2'b00, resp, dbid, beat, {32{fill}}), cycle);
  endfunction

  function automatic void send_snoop_fields(input bit [41:0] line, input bit [4:0] opcode, input bit [6:0] source,
                                            input bit [11:0] txnid);
    schedule_snp({3'b000, line, 3'b000, opcode, 12'h000, 7'h00, txnid, source, 4'h0}, cycle);
  endfunction

  // Sends a snoop with random pass-through fields and returns its {SrcID, TxnID}.
  function automatic bit [18:0] send_snoop(input bit [41:0] line, input int delay);
    bit [6:0] source = 7'h20 + 7'(rng.below(4));
    bit [11:0] txnid = next_snoop_txnid;
    bit [94:0] flit;
    next_snoop_txnid = next_snoop_txnid + 12'd1;
    flit = {1'(rng.below(2)), 1'(rng.below(2)), 1'(rng.below(2)), line, 3'(rng.below(8)), 5'(rng.range(1, 31)),
            12'(rng.below(4096)), 7'(rng.below(128)), txnid, source, 4'(rng.below(16))};
    schedule_snp(flit, cycle + delay);
    return {source, txnid};
  endfunction

  function automatic int backlog();
    int count = rsp_queue.size() + dat_queue.size() + snp_queue.size() + scheduled_count;
    foreach (held[line]) count += held_count(line);
    return count;
  endfunction

  function automatic bit link_running();
    return txlinkactivereq === 1'b1 && txlinkactiveack_q;
  endfunction

  // Takes back a credit from the engine, and checks that it never holds more than the channel's buffers.
  function automatic void take_credit(input string channel, input int limit, inout int credits, inout int granted,
                                      input int sent, inout int send_time[$]);
    if (rxlinkactiveack !== 1'b1) fail($sformatf("%s credit while chi_rxlinkactiveack is low", channel));
    credits++;
    granted++;
    if (granted - sent > limit) fail($sformatf("%s granted %0d credits beyond the %0d buffers", channel,
                                               granted - sent - limit, limit));
    if (granted > limit && send_time.size() > 0) void'(send_time.pop_front());
  endfunction

  function automatic void check_stall(input string channel, inout int send_time[$]);
    if (send_time.size() > 0 && cycle - send_time[0] > STALL_LIMIT) begin
      fail($sformatf("%s stalled: no credit came back within %0d cycles of the flit sent at cycle %0d", channel,
                     STALL_LIMIT, send_time[0]));
      void'(send_time.pop_front());
    end
  endfunction

  // The homes keep what they were sending, with any flit that the reset cut off, and a
  // line held by a test is let go.
  function automatic void keep_homes();
    bit [41:0] lines[$];
    if (rsp_valid_q) rsp_queue.push_front(rsp_flit_q);
    if (dat_valid_q) dat_queue.push_front(dat_flit_q);
    if (snp_valid_q) snp_queue.push_front(snp_flit_q);
    foreach (held[line]) lines.push_back(line);
    foreach (lines[index]) release_line(lines[index]);
    hold_mode.delete();
    if (reset_drain) begin
      draining = 1;
      drain_start = cycle;
    end
  endfunction

  // While the links are down the partner takes every message of the earlier transactions and
  // answers every snoop with SnpResp I. Once the homes have nothing more to send, it sends the
  // CompAcks still owed and lets the links come up.
  function automatic void drain_step();
    drained_flits += rsp_queue.size() + dat_queue.size();
    drained_snoops += snp_queue.size();
    rsp_queue.delete();
    dat_queue.delete();
    snp_queue.delete();
    if (scheduled_count > 0) return;
    drained_acks += ack_owed.num();
    ack_owed.delete();
    draining = 0;
    drain_end = cycle;
    $display("link partner took %0d flits, sent %0d CompAcks and answered %0d snoops from cycle %0d to %0d",
             drained_flits, drained_acks, drained_snoops, drain_start, drain_end);
  endfunction

  function automatic void take_due();
    if (rsp_schedule.exists(cycle)) begin
      foreach (rsp_schedule[cycle][index]) rsp_queue.push_back(rsp_schedule[cycle][index]);
      scheduled_count -= rsp_schedule[cycle].size();
      rsp_schedule.delete(cycle);
    end
    if (dat_schedule.exists(cycle)) begin
      foreach (dat_schedule[cycle][index]) dat_queue.push_back(dat_schedule[cycle][index]);
      scheduled_count -= dat_schedule[cycle].size();
      dat_schedule.delete(cycle);
    end
    if (snp_schedule.exists(cycle)) begin
      foreach (snp_schedule[cycle][index]) snp_queue.push_back(snp_schedule[cycle][index]);
      scheduled_count -= snp_schedule[cycle].size();
      snp_schedule.delete(cycle);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (homes_survive && reset_seen && !in_reset) keep_homes();
      in_reset = 1;
      reset_seen = 1;
      if (homes_survive) clear_link();
      else clear_state();
    end else if (reset_seen) begin
      bit running;
      in_reset = 0;
      running = link_running();

      // transmit link
      if (txreq_seen_high && txlinkactivereq !== 1'b1) fail("chi_txlinkactivereq fell");
      if (txlinkactivereq === 1'b1) txreq_seen_high = 1;
      if (rxack_seen_high && rxlinkactiveack !== 1'b1) fail("chi_rxlinkactiveack fell");
      if (rxlinkactiveack === 1'b1) rxack_seen_high = 1;
      link_running_edges = running ? link_running_edges + 1 : 0;
      if (link_running_edges > 2 && txreq_flitpend !== 1'b1) fail("chi_txreq_flitpend low while the link runs");
      if (link_running_edges > 2 && txrsp_flitpend !== 1'b1) fail("chi_txrsp_flitpend low while the link runs");
      if (txlinkactivereq === 1'b1 && !txlinkactiveack_q && !draining) begin
        txack_count++;
        if (txack_count >= txack_delay) txlinkactiveack_q <= 1;
      end

      // request flits
      if (txreq_flitv === 1'b1) begin
        if (!running) fail("TXREQ flit while the transmit link is not running");
        if (txreq_flitpend !== 1'b1) fail("TXREQ flit without chi_txreq_flitpend");
        if (txreq_credits == 0) fail("TXREQ flit without a link credit");
        else txreq_credits--;
        answer(txreq_flit);
      end
      if (txrsp_flitv === 1'b1) begin
        if (!running) fail("TXRSP flit while the transmit link is not running");
        if (txrsp_flitpend !== 1'b1) fail("TXRSP flit without chi_txrsp_flitpend");
        if (txrsp_credits == 0) fail("TXRSP flit without a link credit");
        else txrsp_credits--;
        if (txrsp_flit[34:30] == RSP_COMPACK) ack_owed.delete({txrsp_flit[10:4], txrsp_flit[29:18]});
      end

      // Credits count from the edge at which the engine samples them, so that a flit
      // sent on a credit still on the wire is caught.
      if (txreq_lcrdv_q) txreq_credits++;
      if (txrsp_lcrdv_q) txrsp_credits++;
      txreq_lcrdv_q <= 0;
      txrsp_lcrdv_q <= 0;
      // A test may ration TXREQ credits, one grant for each token it hands over, and may keep
      // the engine's stock of either channel below the 15 that the link allows.
      if (running && !withhold_txreq && txreq_tokens != 0 && txreq_credits < txreq_credit_limit &&
          rng.chance(txreq_credit_percent)) begin
        txreq_lcrdv_q <= 1;
        if (txreq_tokens > 0) txreq_tokens--;
      end
      if (running && !withhold_txrsp && txrsp_credits < txrsp_credit_limit && rng.chance(txrsp_credit_percent))
        txrsp_lcrdv_q <= 1;

      // credits from the engine
      if (rxrsp_lcrdv === 1'b1) take_credit("RXRSP", 15, rsp_credits, rsp_granted, rsp_sent, rsp_send_time);
      if (rxdat_lcrdv === 1'b1) take_credit("RXDAT", 15, dat_credits, dat_granted, dat_sent, dat_send_time);
      if (rxsnp_lcrdv === 1'b1) begin
        int unused[$];
        take_credit("RXSNP", 8, snp_credits, snp_granted, snp_sent, unused);
      end
      check_stall("RXRSP", rsp_send_time);
      check_stall("RXDAT", dat_send_time);
    end

    // due messages, which surviving homes send in reset too
    if (reset_seen && (rst_n === 1'b1 || homes_survive)) take_due();

    if (rst_n === 1'b1 && reset_seen) begin
      // random snoops
      if (snoop_permille > 0 && rng.below(1000) < snoop_permille && snp_queue.size() < 4) begin
        // Half aim at lines whose data has just gone out, so that the snoop meets a deferring entry.
        bit [41:0] line;
        int draw;
        draw = rng.below(100);
        if (snoop_anywhere) line = rng.line();
        else if (data_count > 0 && draw < 50) line = data_lines[rng.below(data_count < 32 ? data_count : 32)];
        else if (recent_count > 0 && draw < 85) line = recent_lines[rng.below(recent_count < 64 ? recent_count : 64)];
        else line = rng.line();
        void'(send_snoop(line, 0));
      end
    end

    if (draining) drain_step();

    if (rst_n === 1'b1 && reset_seen) begin
      // receive channels
      rsp_valid_q <= 0;
      dat_valid_q <= 0;
      snp_valid_q <= 0;
      if (rsp_credits > 0 && rsp_queue.size() > 0) begin
        rsp_flit_q <= rsp_queue.pop_front();
        rsp_valid_q <= 1;
        rsp_credits--;
        rsp_sent++;
        rsp_send_time.push_back(cycle + 1);
      end
      if (dat_credits > 0 && dat_queue.size() > 0) begin
        if (dat_queue[0][40:37] == DAT_COMPDATA && dat_queue[0][61] == 1'b0) begin
          data_lines[data_count % 32] = txn_line[dat_queue[0][29:18]];
          data_count++;
        end
        dat_flit_q <= dat_queue.pop_front();
        dat_valid_q <= 1;
        dat_credits--;
        dat_sent++;
        dat_send_time.push_back(cycle + 1);
      end
      if (snp_credits > 0 && snp_queue.size() > 0) begin
        snp_flit_q <= snp_queue.pop_front();
        snp_valid_q <= 1;
        snp_credits--;
        snp_sent++;
      end
    end
    rxlinkactivereq_q <= link_enable && !draining;
  end

endmodule
