-- Sawatch-RNF message model: the engine, the cluster, two home nodes and memory

-- Lines 0 and 1 collide (same slice hash and line hash) but have different
-- home indexes. Line 2 is in another slice and shares home node 1 with line
-- 1, so two entries can wait on one protocol-credit key at once. The one
-- snoop comes from home node 0 for line 0 (another agent's ReadUnique).

-- Slice 1 has one entry and the ingress one place, so that two requests can
-- fill a slice and hold cl_req_ready low behind it. The second place of the
-- real ingress only lets one more request in before that.

const
  REQS: 2;
  ENTRIES: 2;
  INGRESS: 1;

  -- broken variants, which make model requires to fail
  EARLY_COMPACK: false;
  LINE_WAITS_FOR_REQUEST: false;

type
  ReqId: 0..REQS-1;
  EntryId: 0..ENTRIES-1;
  LineId: 0..2;
  HomeId: 0..1;
  SliceId: 0..1;
  BeatId: 0..1;
  SlotId: 0..1;
  Value: 0..REQS+1;
  Dbid: 1..3;
  Count: 0..REQS;

  Op: enum { RS, RU, CU, MU, WU, EV };
  Cache: enum { CI, CSC, CUC };
  RspKind: enum { RETRYACK, COMP, DBIDRESP, COMPDBIDRESP };

  ClusterRequest: record
    phase: enum { IDLE, OUT, DONE };
    op: Op;
    line: LineId;
    dbid_taken: boolean;
    comp_taken: boolean;
  end;

  EntryState: enum { E_FREE, E_WAIT, E_READY, E_ISSUED, E_RETRY, E_GRANTED };

  Entry: record
    st: EntryState;
    tag: ReqId;
    op: Op;
    line: LineId;
    tail: boolean;
    pred: EntryId;
    first: boolean;
    key: HomeId;
    beat: array [BeatId] of boolean;
    value: array [BeatId] of Value;
    resp: Cache;
    homenid: HomeId;
    dbid: Dbid;
    got_comp: boolean;
    got_dbid: boolean;
    comp_taken: boolean;
    dbid_taken: boolean;
    delivered: boolean;
    ack_sent: boolean;
  end;

  LineItem: record
    ent: EntryId;
    tag: ReqId;
    value: array [BeatId] of Value;
    resp: Cache;
  end;

  RspItem: record
    ent: EntryId;
    kind: RspKind;
  end;

  ReqMsg: record
    present: boolean;
    first: boolean;
    tgt: HomeId;
  end;

  RspMsg: record
    present: boolean;
    kind: RspKind;
    src: HomeId;
    dbid: Dbid;
  end;

  DatMsg: record
    present: boolean;
    value: Value;
    resp: Cache;
    homenid: HomeId;
    dbid: Dbid;
  end;

  SnoopPhase: enum { S_NONE, S_NET, S_HELD, S_FWD, S_TAKEN, S_RSP, S_DONE };

  -- what a home node keeps for one of its lines
  HomeLine: record
    busy: enum { H_IDLE, H_OURS, H_PEER };
    ent: EntryId;
    wait_ack: boolean;
    wait_wdata: boolean;
    comp_after_data: boolean;
    peer: Cache;
    version: Value;
  end;

var
  -- cluster
  request: array [ReqId] of ClusterRequest;
  cache: array [LineId] of Cache;
  cache_value: array [LineId] of Value;
  cache_valid: array [LineId] of boolean;
  saw_snoop: boolean;

  -- engine
  ingress: array [0..INGRESS-1] of ReqId;
  ingress_count: 0..INGRESS;
  entry: array [EntryId] of Entry;
  pool: array [HomeId] of Count;
  return_queue: array [SliceId] of array [EntryId] of LineItem;
  return_count: array [SliceId] of 0..ENTRIES;
  line_out: boolean;
  line: LineItem;
  rsp_queue: array [0..3] of RspItem;
  rsp_count: 0..4;
  snoop: SnoopPhase;

  -- fabric; CompAck and write data are indexed by DBID
  req_net: array [EntryId] of ReqMsg;
  rsp_net: array [EntryId] of array [SlotId] of RspMsg;
  grant_net: array [HomeId] of Count;
  dat_net: array [EntryId] of array [BeatId] of DatMsg;
  ack_net: array [Dbid] of boolean;
  wdat_net: array [Dbid] of boolean;
  home: array [LineId] of HomeLine;
  owed: array [HomeId] of Count;
  credits: array [HomeId] of Count;
  peer_started: boolean;

  -- what the homes did, for the checks
  processed: array [ReqId] of boolean;
  after_snoop: array [ReqId] of boolean;
  sent_value: array [ReqId] of Value;

-- helpers

function home_of(l: LineId): HomeId;
begin
  if l = 0 then return 0; else return 1; endif;
end;

function slice_of(l: LineId): SliceId;
begin
  if l = 2 then return 1; else return 0; endif;
end;

function dbid_of(l: LineId): Dbid;
begin
  return l + 1;
end;

function is_read(op: Op): boolean;
begin
  return op = RS | op = RU;
end;

function acknowledged_dataless(op: Op): boolean;
begin
  return op = CU | op = MU;
end;

function slice_entries(k: SliceId): Count;
begin
  if k = 0 then return ENTRIES; else return 1; endif;
end;

function slice_full(k: SliceId): boolean;
var used: Count;
begin
  used := 0;
  for e: EntryId do
    if entry[e].st != E_FREE then
      if slice_of(entry[e].line) = k then
        used := used + 1;
      endif;
    endif;
  endfor;
  return used = slice_entries(k);
end;

function defers(e: EntryId): boolean;
begin
  return entry[e].st = E_ISSUED
       & ((is_read(entry[e].op) & (entry[e].beat[0] | entry[e].beat[1]))
          | (!EARLY_COMPACK & acknowledged_dataless(entry[e].op) & entry[e].got_comp));
end;

function outstanding_on(l: LineId; other_than_reads: boolean): boolean;
begin
  return exists r: ReqId do
    request[r].phase = OUT & request[r].line = l
    & (!other_than_reads | !is_read(request[r].op))
  endexists;
end;

procedure clear_entry(e: EntryId);
begin
  undefine entry[e];
  entry[e].st := E_FREE;
end;

procedure send_rsp(e: EntryId; s: SlotId; kind: RspKind; h: HomeId; dbid: Dbid);
begin
  assert !rsp_net[e][s].present "RSP slot reused";
  rsp_net[e][s].present := true;
  rsp_net[e][s].kind := kind;
  rsp_net[e][s].src := h;
  rsp_net[e][s].dbid := dbid;
end;

procedure push_rsp(e: EntryId; kind: RspKind);
begin
  assert rsp_count < 4 "response queue overflow";
  rsp_queue[rsp_count].ent := e;
  rsp_queue[rsp_count].kind := kind;
  rsp_count := rsp_count + 1;
end;

procedure home_idle(l: LineId);
begin
  home[l].busy := H_IDLE;
  undefine home[l].ent;
  home[l].wait_ack := false;
  home[l].wait_wdata := false;
  home[l].comp_after_data := false;
end;

startstate "reset"
begin
  undefine request;
  for r: ReqId do
    request[r].phase := IDLE;
  endfor;
  undefine cache_value;
  for l: LineId do
    cache[l] := CI;
    cache_valid[l] := false;
  endfor;
  saw_snoop := false;

  undefine ingress;
  ingress_count := 0;
  for e: EntryId do
    clear_entry(e);
  endfor;
  undefine return_queue;
  for k: SliceId do
    return_count[k] := 0;
  endfor;
  line_out := false;
  undefine line;
  undefine rsp_queue;
  rsp_count := 0;
  snoop := S_NONE;

  undefine req_net;
  undefine rsp_net;
  undefine dat_net;
  for e: EntryId do
    req_net[e].present := false;
    for s: SlotId do
      rsp_net[e][s].present := false;
    endfor;
    for b: BeatId do
      dat_net[e][b].present := false;
    endfor;
  endfor;
  for d: Dbid do
    ack_net[d] := false;
    wdat_net[d] := false;
  endfor;
  for h: HomeId do
    pool[h] := 0;
    grant_net[h] := 0;
    owed[h] := 0;
    credits[h] := 0;
  endfor;
  undefine home;
  for l: LineId do
    home_idle(l);
    home[l].peer := CI;
    home[l].version := 0;
  endfor;
  peer_started := false;

  for r: ReqId do
    processed[r] := false;
    after_snoop[r] := false;
  endfor;
  undefine sent_value;
end;

-- cluster

-- Tags are interchangeable, so request 0 is always sent first.
ruleset r: ReqId; op: Op; l: LineId do
  rule "cluster sends a request"
    request[r].phase = IDLE & (r = 0 | request[0].phase != IDLE)
    & ingress_count < INGRESS
    & !outstanding_on(l, true)
    & ((op = RS & cache[l] = CI)
     | (op = RU & cache[l] != CUC)
     | (op = CU & cache[l] = CSC & !outstanding_on(l, false))
     | (op = MU & cache[l] != CUC & !outstanding_on(l, false))
     | (op = WU & cache[l] = CI & !outstanding_on(l, false))
     | (op = EV & cache[l] != CI & !outstanding_on(l, false)))
  ==>
  begin
    request[r].phase := OUT;
    request[r].op := op;
    request[r].line := l;
    request[r].dbid_taken := false;
    request[r].comp_taken := false;
    if op = EV then
      cache[l] := CI;
      undefine cache_value[l];
      cache_valid[l] := false;
    endif;
    ingress[ingress_count] := r;
    ingress_count := ingress_count + 1;
  end;
endruleset;

-- The cluster takes a whole line in one step here. The cycle model moves it
-- beat by beat.
-- With LINE_WAITS_FOR_REQUEST the cluster holds cl_rdat_ready low until it
-- can hand a WriteBack of a dirty victim to cl_req. Only the handshake is
-- modeled, because it is all that the line waits for.
rule "cluster takes a line"
  line_out & (LINE_WAITS_FOR_REQUEST -> ingress_count < INGRESS)
==>
var r: ReqId; l: LineId;
begin
  r := line.tag;
  l := request[r].line;
  assert request[r].phase = OUT & is_read(request[r].op) "line for a request that expects none";
  assert line.value[0] = sent_value[r] & line.value[1] = sent_value[r] "line value differs from the one sent";
  if l = 0 & after_snoop[r] then
    assert saw_snoop "line ordered after the snoop reached the cluster first";
  endif;
  cache[l] := line.resp;
  cache_value[l] := line.value[1];
  cache_valid[l] := true;
  request[r].phase := DONE;
  entry[line.ent].delivered := true;
  line_out := false;
  undefine line;
end;

rule "cluster takes a response"
  rsp_count > 0
==>
var e: EntryId; r: ReqId; l: LineId; kind: RspKind;
begin
  e := rsp_queue[0].ent;
  kind := rsp_queue[0].kind;
  r := entry[e].tag;
  l := request[r].line;
  assert request[r].phase = OUT "response for a request that is not outstanding";
  switch kind
  case COMP:
    assert !is_read(request[r].op) & !request[r].comp_taken "unexpected Comp at the cluster";
    request[r].comp_taken := true;
    entry[e].comp_taken := true;
    if acknowledged_dataless(request[r].op) then
      if l = 0 & after_snoop[r] then
        assert saw_snoop "Comp ordered after the snoop reached the cluster first";
      endif;
      cache[l] := CUC;
    endif;
  case DBIDRESP, COMPDBIDRESP:
    assert request[r].op = WU & !request[r].dbid_taken "unexpected DBID at the cluster";
    request[r].dbid_taken := true;
    entry[e].dbid_taken := true;
    if kind = COMPDBIDRESP then
      assert !request[r].comp_taken "CompDBIDResp after Comp";
      request[r].comp_taken := true;
      entry[e].comp_taken := true;
    endif;
    assert entry[e].homenid = home_of(l) & !wdat_net[entry[e].dbid] "write data sent twice";
    wdat_net[entry[e].dbid] := true;
  else
    error "RetryAck passed to the cluster";
  endswitch;
  if request[r].comp_taken & (request[r].op != WU | request[r].dbid_taken) then
    request[r].phase := DONE;
  endif;
  for i: 0..2 do
    if i + 1 < rsp_count then
      rsp_queue[i] := rsp_queue[i + 1];
    else
      undefine rsp_queue[i];
    endif;
  endfor;
  undefine rsp_queue[3];
  rsp_count := rsp_count - 1;
end;

-- cl_snp_ready never waits on a line, so nothing holds this rule back.
-- With EARLY_COMPACK the order check is skipped, so that the run goes on to
-- the second owner that the late Comp makes.
rule "cluster takes the snoop"
  snoop = S_FWD
==>
begin
  for r: ReqId do
    if !EARLY_COMPACK & processed[r] & !after_snoop[r] & request[r].line = 0
       & (is_read(request[r].op) | acknowledged_dataless(request[r].op)) then
      assert request[r].phase = DONE
           | (acknowledged_dataless(request[r].op) & request[r].comp_taken)
        "snoop reached the cluster before a line or Comp ordered ahead of it";
    endif;
  endfor;
  saw_snoop := true;
  cache[0] := CI;
  undefine cache_value[0];
  cache_valid[0] := false;
  snoop := S_TAKEN;
end;

-- engine

rule "engine allocates an entry"
  ingress_count > 0 & exists e: EntryId do entry[e].st = E_FREE endexists
  & !slice_full(slice_of(request[ingress[0]].line))
==>
var e: EntryId; r: ReqId;
begin
  e := 0;
  while entry[e].st != E_FREE do
    e := e + 1;
  endwhile;
  r := ingress[0];
  entry[e].tag := r;
  entry[e].op := request[r].op;
  entry[e].line := request[r].line;
  entry[e].st := E_READY;
  for t: EntryId do
    if t != e & entry[t].st != E_FREE then
      if entry[t].tail & slice_of(entry[t].line) = slice_of(entry[e].line) then
        entry[t].tail := false;
        entry[e].st := E_WAIT;
        entry[e].pred := t;
      endif;
    endif;
  endfor;
  entry[e].tail := true;
  for b: BeatId do
    entry[e].beat[b] := false;
  endfor;
  entry[e].got_comp := false;
  entry[e].got_dbid := false;
  entry[e].comp_taken := false;
  entry[e].dbid_taken := false;
  entry[e].delivered := false;
  entry[e].ack_sent := false;
  for i: 0..INGRESS-1 do
    if i + 1 < ingress_count then
      ingress[i] := ingress[i + 1];
    else
      undefine ingress[i];
    endif;
  endfor;
  ingress_count := ingress_count - 1;
end;

ruleset e: EntryId do
  rule "engine issues a request"
    entry[e].st = E_READY | entry[e].st = E_GRANTED
  ==>
  begin
    assert !req_net[e].present "TXREQ slot reused";
    req_net[e].present := true;
    req_net[e].first := entry[e].st = E_READY;
    if entry[e].st = E_READY then
      req_net[e].tgt := home_of(entry[e].line);
    else
      req_net[e].tgt := entry[e].key;
    endif;
    entry[e].first := entry[e].st = E_READY;
    entry[e].st := E_ISSUED;
  end;

  rule "engine takes a protocol credit"
    entry[e].st = E_RETRY & pool[entry[e].key] > 0
  ==>
  begin
    pool[entry[e].key] := pool[entry[e].key] - 1;
    entry[e].st := E_GRANTED;
  end;

  -- With EARLY_COMPACK the engine acknowledges a Comp as it arrives and
  -- does not defer snoops on it.
  rule "engine sends CompAck"
    entry[e].st = E_ISSUED & !entry[e].ack_sent
    & ((is_read(entry[e].op) & entry[e].delivered)
     | (acknowledged_dataless(entry[e].op)
        & (entry[e].comp_taken | (EARLY_COMPACK & entry[e].got_comp))))
  ==>
  begin
    assert !ack_net[entry[e].dbid] "second CompAck for one DBID";
    ack_net[entry[e].dbid] := true;
    entry[e].ack_sent := true;
  end;

  rule "engine frees an entry"
    entry[e].st = E_ISSUED
    & ((is_read(entry[e].op) | acknowledged_dataless(entry[e].op)) -> entry[e].ack_sent)
    & (!is_read(entry[e].op) -> entry[e].comp_taken)
    & (entry[e].op = WU -> entry[e].dbid_taken)
  ==>
  begin
    clear_entry(e);
    for w: EntryId do
      if entry[w].st = E_WAIT then
        if entry[w].pred = e then
          entry[w].st := E_READY;
          undefine entry[w].pred;
        endif;
      endif;
    endfor;
  end;

  ruleset s: SlotId do
    rule "engine receives a response"
      rsp_net[e][s].present
    ==>
    var m: RspMsg;
    begin
      m := rsp_net[e][s];
      undefine rsp_net[e][s];
      rsp_net[e][s].present := false;
      switch m.kind
      case RETRYACK:
        assert entry[e].st = E_ISSUED & entry[e].first "unexpected RetryAck";
        entry[e].st := E_RETRY;
        entry[e].key := m.src;
      case COMP:
        assert entry[e].st = E_ISSUED & !entry[e].got_comp
             & !is_read(entry[e].op) "unexpected Comp";
        entry[e].got_comp := true;
        entry[e].homenid := m.src;
        entry[e].dbid := m.dbid;
        push_rsp(e, COMP);
      case DBIDRESP, COMPDBIDRESP:
        assert entry[e].st = E_ISSUED & entry[e].op = WU & !entry[e].got_dbid
             & (m.kind = DBIDRESP | !entry[e].got_comp) "unexpected DBIDResp";
        entry[e].got_dbid := true;
        entry[e].homenid := m.src;
        entry[e].dbid := m.dbid;
        if m.kind = COMPDBIDRESP then
          entry[e].got_comp := true;
        endif;
        push_rsp(e, m.kind);
      endswitch;
    end;
  endruleset;

  ruleset b: BeatId do
    rule "engine receives a data beat"
      dat_net[e][b].present
    ==>
    var m: DatMsg; k: SliceId;
    begin
      m := dat_net[e][b];
      undefine dat_net[e][b];
      dat_net[e][b].present := false;
      assert entry[e].st = E_ISSUED & is_read(entry[e].op) & !entry[e].beat[b] "unexpected CompData";
      entry[e].beat[b] := true;
      entry[e].value[b] := m.value;
      entry[e].resp := m.resp;
      entry[e].homenid := m.homenid;
      entry[e].dbid := m.dbid;
      if entry[e].beat[0] & entry[e].beat[1] then
        k := slice_of(entry[e].line);
        return_queue[k][return_count[k]].ent := e;
        return_queue[k][return_count[k]].tag := entry[e].tag;
        return_queue[k][return_count[k]].value := entry[e].value;
        return_queue[k][return_count[k]].resp := entry[e].resp;
        return_count[k] := return_count[k] + 1;
      endif;
    end;
  endruleset;
endruleset;

ruleset h: HomeId do
  rule "engine receives a PCrdGrant"
    grant_net[h] > 0
  ==>
  begin
    assert pool[h] < REQS "pool overflow";
    grant_net[h] := grant_net[h] - 1;
    pool[h] := pool[h] + 1;
  end;
endruleset;

-- Slice 0 forwarded the snoop, and holds its lines until the cluster has it.
ruleset k: SliceId do
  rule "engine starts a line return"
    return_count[k] > 0 & !line_out & (k = 0 -> snoop != S_FWD)
  ==>
  begin
    line_out := true;
    line := return_queue[k][0];
    for i: 0..ENTRIES-2 do
      if i + 1 < return_count[k] then
        return_queue[k][i] := return_queue[k][i + 1];
      else
        undefine return_queue[k][i];
      endif;
    endfor;
    undefine return_queue[k][ENTRIES-1];
    return_count[k] := return_count[k] - 1;
  end;
endruleset;

rule "engine receives the snoop"
  snoop = S_NET
==>
begin
  snoop := S_HELD;
end;

-- Every entry of slice 0 has the snoop's line hash.
rule "engine forwards the snoop"
  snoop = S_HELD
  & !exists e: EntryId do defers(e) & slice_of(entry[e].line) = 0 endexists
==>
begin
  snoop := S_FWD;
end;

rule "engine sends the snoop response"
  snoop = S_TAKEN
==>
begin
  snoop := S_RSP;
end;

-- home nodes and memory

ruleset e: EntryId do
  rule "home retries a request"
    req_net[e].present & req_net[e].first
  ==>
  var h: HomeId;
  begin
    h := req_net[e].tgt;
    undefine req_net[e];
    req_net[e].present := false;
    send_rsp(e, 0, RETRYACK, h, 1);
    undefine rsp_net[e][0].dbid;
    owed[h] := owed[h] + 1;
  end;

  ruleset unique: boolean; split: boolean; early_comp: boolean do
    rule "home accepts a request"
      req_net[e].present & home[entry[e].line].busy = H_IDLE
      & (unique -> entry[e].op = RS)
      & (split -> entry[e].op = WU)
      & (early_comp -> split)
    ==>
    var h: HomeId; l: LineId; r: ReqId; dbid: Dbid;
    begin
      l := entry[e].line;
      h := req_net[e].tgt;
      r := entry[e].tag;
      assert h = home_of(l) "request sent to the wrong home";
      if !req_net[e].first then
        assert credits[h] > 0 "reissue without a protocol credit";
        credits[h] := credits[h] - 1;
      endif;
      undefine req_net[e];
      req_net[e].present := false;

      dbid := dbid_of(l);
      processed[r] := true;
      after_snoop[r] := l = 0 & peer_started;
      sent_value[r] := home[l].version;

      switch entry[e].op
      case RS, RU:
        -- Each beat travels alone, from memory or from the home node; the
        -- engine sees only its HomeNID.
        for b: BeatId do
          dat_net[e][b].present := true;
          dat_net[e][b].value := home[l].version;
          dat_net[e][b].homenid := h;
          dat_net[e][b].dbid := dbid;
          if entry[e].op = RU | (unique & home[l].peer = CI) then
            dat_net[e][b].resp := CUC;
          else
            dat_net[e][b].resp := CSC;
          endif;
        endfor;
        if entry[e].op = RU then
          home[l].peer := CI;
        elsif home[l].peer = CUC then
          home[l].peer := CSC;
        endif;
        home[l].busy := H_OURS;
        home[l].ent := e;
        home[l].wait_ack := true;
      case CU, MU:
        home[l].peer := CI;
        send_rsp(e, 0, COMP, h, dbid);
        home[l].busy := H_OURS;
        home[l].ent := e;
        home[l].wait_ack := true;
      case WU:
        home[l].peer := CI;
        if split then
          send_rsp(e, 0, DBIDRESP, h, dbid);
          if early_comp then
            send_rsp(e, 1, COMP, h, dbid);
          endif;
        else
          send_rsp(e, 0, COMPDBIDRESP, h, dbid);
        endif;
        home[l].busy := H_OURS;
        home[l].ent := e;
        home[l].wait_wdata := true;
        home[l].comp_after_data := split & !early_comp;
      case EV:
        send_rsp(e, 0, COMP, h, dbid);
      endswitch;
    end;
  endruleset;
endruleset;

-- A grant may overtake its RetryAck, since the two travel apart.
ruleset h: HomeId do
  rule "home sends a PCrdGrant"
    owed[h] > 0
  ==>
  begin
    owed[h] := owed[h] - 1;
    grant_net[h] := grant_net[h] + 1;
    credits[h] := credits[h] + 1;
  end;
endruleset;

ruleset l: LineId do
  rule "home receives CompAck"
    ack_net[dbid_of(l)]
  ==>
  begin
    assert home[l].busy = H_OURS & home[l].wait_ack "unexpected CompAck";
    ack_net[dbid_of(l)] := false;
    home_idle(l);
  end;

  rule "home receives write data"
    wdat_net[dbid_of(l)]
  ==>
  var e: EntryId;
  begin
    assert home[l].busy = H_OURS & home[l].wait_wdata "unexpected write data";
    e := home[l].ent;
    wdat_net[dbid_of(l)] := false;
    home[l].version := home[l].version + 1;
    if home[l].comp_after_data then
      send_rsp(e, 1, COMP, home_of(l), dbid_of(l));
    endif;
    home_idle(l);
  end;
endruleset;

rule "home 0 snoops for another agent"
  !peer_started & home[0].busy = H_IDLE
==>
begin
  peer_started := true;
  home[0].busy := H_PEER;
  snoop := S_NET;
end;

rule "home 0 receives the snoop response"
  snoop = S_RSP
==>
begin
  assert home[0].busy = H_PEER "unexpected SnpResp";
  snoop := S_DONE;
  home[0].peer := CUC;
  home[0].version := home[0].version + 1;
  home_idle(0);
end;

rule "all done"
  snoop = S_DONE
  & forall r: ReqId do request[r].phase = DONE endforall
  & forall e: EntryId do entry[e].st = E_FREE endforall
  & forall l: LineId do home[l].busy = H_IDLE endforall
  & forall h: HomeId do grant_net[h] = 0 & owed[h] = 0 endforall
==>
begin
  for h: HomeId do
    assert pool[h] = 0 & credits[h] = 0 "a protocol credit was left over";
  endfor;
end;

-- checks

invariant "one owner"
  forall l: LineId do
    (cache[l] = CUC -> home[l].peer = CI)
    & (cache[l] = CSC -> home[l].peer != CUC)
  endforall;

invariant "cluster holds the current value"
  forall l: LineId do
    (cache[l] != CI & cache_valid[l]) -> cache_value[l] = home[l].version
  endforall;

-- coverage

cover "snoop deferred"
  snoop = S_HELD & exists e: EntryId do defers(e) endexists;

cover "snoop deferred by the other line"
  snoop = S_HELD & exists e: EntryId do defers(e) & entry[e].line = 1 endexists;

cover "grant in the pool before its RetryAck"
  exists e: EntryId do exists s: SlotId do
    rsp_net[e][s].present & rsp_net[e][s].kind = RETRYACK & pool[rsp_net[e][s].src] > 0
  endexists endexists;

cover "two entries wait on one key"
  entry[0].st = E_RETRY & entry[1].st = E_RETRY & entry[0].key = entry[1].key;

cover "line held for a forwarded snoop"
  return_count[0] > 0 & !line_out & snoop = S_FWD;

cover "request waits behind another"
  exists e: EntryId do entry[e].st = E_WAIT endexists;

cover "snoop ordered before a request to its line"
  exists r: ReqId do processed[r] & after_snoop[r] endexists;

cover "reissue"
  exists e: EntryId do entry[e].st = E_ISSUED & !entry[e].first endexists;

cover "Comp before DBIDResp"
  exists e: EntryId do
    entry[e].st = E_ISSUED & entry[e].op = WU & entry[e].got_comp & !entry[e].got_dbid
  endexists;

cover "MakeUnique without the line"
  exists r: ReqId do
    request[r].phase = OUT & request[r].op = MU & cache[request[r].line] = CI
  endexists;

cover "MakeUnique's Comp waits for the cluster"
  exists e: EntryId do
    entry[e].st = E_ISSUED & entry[e].op = MU & entry[e].got_comp & !entry[e].comp_taken
  endexists;

cover "snoop deferred by a MakeUnique to its line"
  snoop = S_HELD & exists e: EntryId do
    defers(e) & entry[e].op = MU & entry[e].line = 0
  endexists;

cover "full slice holds cl_req_ready low"
  ingress_count = INGRESS & slice_full(slice_of(request[ingress[0]].line));

cover "line waits while cl_req_ready is low"
  line_out & ingress_count = INGRESS;
