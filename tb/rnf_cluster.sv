// Cluster model: request source, ready policies and snoop answers
`timescale 1ns/1ps

// Requests that a test queues are offered on cl_req with a free tag each, and a tag
// is free again once the cluster has taken everything that its request returns.
// Every ready is drawn per cycle from its own percentage, or held low by a test.
// Each snoop taken is answered after a random delay with random fields.
module rnf_cluster
  import rnf_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,

  output logic         cl_req_valid,
  input  logic         cl_req_ready,
  output logic [127:0] cl_req_payload,

  input  logic         cl_rdat_valid,
  output logic         cl_rdat_ready,
  input  logic [10:0]  cl_rdat_tag,
  input  logic         cl_rdat_beat,

  input  logic         cl_rdat_rsp_valid,
  output logic         cl_rdat_rsp_ready,
  input  logic [10:0]  cl_rdat_rsp_tag,
  input  logic [1:0]   cl_rdat_rsp_kind,

  input  logic         cl_snp_valid,
  output logic         cl_snp_ready,
  input  logic [2:0]   cl_snp_tag,

  output logic         cl_snprsp_valid,
  input  logic         cl_snprsp_ready,
  output logic [2:0]   cl_snprsp_tag,
  output logic [2:0]   cl_snprsp_resp,
  output logic [2:0]   cl_snprsp_fwdstate,
  output logic         cl_snprsp_fwded,
  output logic         cl_snprsp_datasent
);

  typedef struct {
    bit [2:0] tag;
    int       due;
    bit [2:0] resp;
    bit [2:0] fwdstate;
    bit       fwded;
    bit       datasent;
  } answer_t;

  rnf_random rng;
  int errors;
  bit in_reset;

  // knobs
  int offer_percent;
  int rdat_ready_percent;
  int rsp_ready_percent;
  int snp_ready_percent;
  bit rdat_stop;
  bit rsp_stop;
  bit snp_stop;
  int snp_tokens;
  int answer_delay_min;
  int answer_delay_max;
  int datasent_percent;
  int fwded_percent;
  bit answers_paused;
  bit auto_answer;

  // requests
  bit [127:0] request_queue[$];
  int request_tag[$];
  bit req_pending;
  bit [127:0] req_payload;
  logic req_valid_q;
  logic [127:0] req_payload_q;
  bit tag_busy[2048];
  int tag_class[2048];
  bit [1:0] tag_rsp_seen[2048];
  int next_tag;
  int outstanding;

  // snoops
  answer_t answers[$];
  bit snprsp_pending;
  answer_t snprsp;
  logic snprsp_valid_q;
  answer_t snprsp_q;

  logic rdat_ready_q;
  logic rsp_ready_q;
  logic snp_ready_q;

  assign cl_req_valid = rst_n & req_valid_q;
  assign cl_req_payload = req_payload_q;
  assign cl_rdat_ready = rdat_ready_q;
  assign cl_rdat_rsp_ready = rsp_ready_q;
  assign cl_snp_ready = snp_ready_q;
  assign cl_snprsp_valid = rst_n & snprsp_valid_q;
  assign cl_snprsp_tag = snprsp_q.tag;
  assign cl_snprsp_resp = snprsp_q.resp;
  assign cl_snprsp_fwdstate = snprsp_q.fwdstate;
  assign cl_snprsp_fwded = snprsp_q.fwded;
  assign cl_snprsp_datasent = snprsp_q.datasent;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cluster cycle %0d: %s", cycle, message);
  endfunction

  function automatic void set_defaults();
    offer_percent = 100;
    rdat_ready_percent = 100;
    rsp_ready_percent = 100;
    snp_ready_percent = 100;
    rdat_stop = 0;
    rsp_stop = 0;
    snp_stop = 0;
    snp_tokens = -1;
    answer_delay_min = 1;
    answer_delay_max = 12;
    datasent_percent = 20;
    fwded_percent = 25;
    answers_paused = 0;
    auto_answer = 1;
  endfunction

  function automatic void clear_state();
    request_queue.delete();
    request_tag.delete();
    req_pending = 0;
    req_payload = '0;
    for (int tag = 0; tag < 2048; tag++) begin
      tag_busy[tag] = 0;
      tag_class[tag] = 0;
      tag_rsp_seen[tag] = 2'b00;
    end
    outstanding = 0;
    answers.delete();
    snprsp_pending = 0;
    snprsp = '{default: 0};
  endfunction

  initial begin
    rng = new(64'hC1C1_0001);
    errors = 0;
    in_reset = 0;
    next_tag = 0;
    rdat_ready_q = 1;
    rsp_ready_q = 1;
    snp_ready_q = 1;
    set_defaults();
    clear_state();
    req_valid_q = 0;
    req_payload_q = '0;
    snprsp_valid_q = 0;
    snprsp_q = '{default: 0};
  end

  function automatic void seed(input int value);
    rng = new(64'(value) * 64'h1_0000_0001 + 64'hC1);
  endfunction

  // test controls
  function automatic void push(input bit [3:0] op, input bit [41:0] line);
    push_full(op, line, 3'd6, 4'(rng.below(16)));
  endfunction

  function automatic void push_full(input bit [3:0] op, input bit [41:0] line, input bit [2:0] size,
                                    input bit [3:0] memattr);
    request_queue.push_back({rng.next(), rng.next(), line, memattr, size, op, 11'h000});
    request_tag.push_back(-1);
  endfunction

  // A request with the given tag, offered once that tag is free.
  function automatic void push_tagged(input bit [3:0] op, input bit [41:0] line, input bit [10:0] tag);
    request_queue.push_back({64'h0, line, 4'h0, 3'd6, op, tag});
    request_tag.push_back(int'(tag));
  endfunction

  function automatic void answer_snoop(input bit [2:0] tag, input bit [2:0] resp, input bit [2:0] fwdstate,
                                       input bit fwded, input bit datasent);
    answer_t answer;
    answer.tag = tag;
    answer.due = cycle;
    answer.resp = resp;
    answer.fwdstate = fwdstate;
    answer.fwded = fwded;
    answer.datasent = datasent;
    answers.push_back(answer);
  endfunction

  function automatic void inject_snprsp(input bit [2:0] tag);
    answer_t answer;
    answer.tag = tag;
    answer.due = cycle;
    answer.resp = 3'(rng.below(8));
    answer.fwdstate = 3'(rng.below(8));
    answer.fwded = 1'(rng.below(2));
    answer.datasent = 1'(rng.below(2));
    answers.push_back(answer);
  endfunction

  function automatic int waiting();
    return request_queue.size() + (req_pending ? 1 : 0);
  endfunction

  // requests not yet taken on cl_req whose line belongs to the slice
  function automatic int waiting_for_slice(input int slice);
    int count = (req_pending && slice_hash(req_payload[63:22]) == 3'(slice)) ? 1 : 0;
    foreach (request_queue[index]) if (slice_hash(request_queue[index][63:22]) == 3'(slice)) count++;
    return count;
  endfunction

  function automatic int busy();
    return waiting() + outstanding + answers.size() + (snprsp_pending ? 1 : 0);
  endfunction

  function automatic bit take_tag(output bit [10:0] tag);
    for (int step = 0; step < 2048; step++) begin
      int candidate = (next_tag + step) % 2048;
      if (!tag_busy[candidate]) begin
        tag = 11'(candidate);
        next_tag = (candidate + 1) % 2048;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void free_tag(input bit [10:0] tag);
    if (!tag_busy[tag]) fail($sformatf("delivery for tag %0d, which has no request outstanding", tag));
    tag_busy[tag] = 0;
    tag_rsp_seen[tag] = 2'b00;
    outstanding--;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (!in_reset) clear_state();
      in_reset = 1;
    end else begin
      in_reset = 0;

      // request handshake
      if (req_pending && cl_req_ready === 1'b1) begin
        bit [10:0] tag;
        tag = req_payload[10:0];
        tag_busy[tag] = 1;
        tag_class[tag] = op_class(req_payload[14:11]);
        tag_rsp_seen[tag] = 2'b00;
        outstanding++;
        req_pending = 0;
      end

      // deliveries
      if (cl_rdat_valid === 1'b1 && rdat_ready_q && cl_rdat_beat === 1'b1) free_tag(cl_rdat_tag);
      if (cl_rdat_rsp_valid === 1'b1 && rsp_ready_q) begin
        bit [10:0] tag;
        tag = cl_rdat_rsp_tag;
        if (tag_class[tag] == CLASS_WRITE && cl_rdat_rsp_kind != 2'd2) begin
          tag_rsp_seen[tag] = tag_rsp_seen[tag] | (cl_rdat_rsp_kind == 2'd0 ? 2'b01 : 2'b10);
          if (tag_rsp_seen[tag] == 2'b11) free_tag(tag);
        end else free_tag(tag);
      end

      // snoops
      if (cl_snp_valid === 1'b1 && snp_ready_q && auto_answer) begin
        answer_t answer;
        answer.tag = cl_snp_tag;
        answer.due = cycle + rng.range(answer_delay_min, answer_delay_max);
        answer.resp = 3'(rng.below(8));
        answer.fwdstate = 3'(rng.below(8));
        answer.fwded = rng.chance(fwded_percent);
        answer.datasent = rng.chance(datasent_percent);
        answers.push_back(answer);
      end
      if (cl_snp_valid === 1'b1 && snp_ready_q && snp_tokens > 0) snp_tokens--;
      if (snprsp_pending && cl_snprsp_ready === 1'b1) snprsp_pending = 0;
    end

    // Loads the next request even in reset, so that it is offered from the cycle in which rst_n rises.
    if (!req_pending && request_queue.size() > 0 && rng.chance(offer_percent)) begin
      bit [10:0] tag;
      if (request_tag[0] >= 0) begin
        if (!tag_busy[request_tag[0]]) begin
          req_payload = request_queue.pop_front();
          void'(request_tag.pop_front());
          req_pending = 1;
        end
      end else if (take_tag(tag)) begin
        req_payload = request_queue.pop_front();
        void'(request_tag.pop_front());
        req_payload[10:0] = tag;
        req_pending = 1;
      end
    end

    if (!snprsp_pending && !answers_paused) begin
      foreach (answers[index]) begin
        if (answers[index].due <= cycle) begin
          snprsp = answers[index];
          snprsp_pending = 1;
          answers.delete(index);
          break;
        end
      end
    end

    req_valid_q <= req_pending;
    req_payload_q <= req_payload;
    snprsp_valid_q <= snprsp_pending;
    snprsp_q <= snprsp;

    rdat_ready_q <= !rdat_stop && rng.chance(rdat_ready_percent);
    rsp_ready_q <= !rsp_stop && rng.chance(rsp_ready_percent);
    // A test may ration snoop transfers, one for each token it hands over.
    snp_ready_q <= !snp_stop && snp_tokens != 0 && rng.chance(snp_ready_percent);
  end

endmodule
