// Self-checking top-level testbench of sawatch_rnf
`timescale 1ns/1ps

// One run per +test= name. Each run resets the engine, drives traffic through the
// cluster, fabric and AHB-Lite models, and ends with BENCH PASS when the scoreboard,
// the models' own checks and the run's directed checks found nothing. The figures of
// the specification are printed as FIGURE lines by the runs that measure them.
module tb;
  import rnf_tb_pkg::*;

  real period_ns;
  real high_ns;
  real low_ns;
  string test_name;
  int seed;
  int max_cycles;
  int corrupt_beat;
  int drain;

  logic clk;
  logic rst_n;
  int cycle;
  int errors;
  rnf_random rng;

  // scan
  logic        scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // cluster
  logic         cl_req_valid;
  logic         cl_req_ready;
  logic [127:0] cl_req_payload;
  logic         cl_rdat_valid;
  logic         cl_rdat_ready;
  logic [255:0] cl_rdat_data;
  logic [10:0]  cl_rdat_tag;
  logic         cl_rdat_beat;
  logic [2:0]   cl_rdat_resp;
  logic [1:0]   cl_rdat_resperr;
  logic         cl_rdat_rsp_valid;
  logic         cl_rdat_rsp_ready;
  logic [10:0]  cl_rdat_rsp_tag;
  logic [1:0]   cl_rdat_rsp_kind;
  logic [2:0]   cl_rdat_rsp_resp;
  logic [1:0]   cl_rdat_rsp_resperr;
  logic [11:0]  cl_rdat_rsp_dbid;
  logic [6:0]   cl_rdat_rsp_srcid;
  logic         cl_snp_valid;
  logic         cl_snp_ready;
  logic [2:0]   cl_snp_tag;
  logic [4:0]   cl_snp_opcode;
  logic [44:0]  cl_snp_addr;
  logic         cl_snp_ns;
  logic         cl_snp_donotgotosd;
  logic         cl_snp_rettosrc;
  logic [6:0]   cl_snp_fwdnid;
  logic [11:0]  cl_snp_fwdtxnid;
  logic         cl_snprsp_valid;
  logic         cl_snprsp_ready;
  logic [2:0]   cl_snprsp_tag;
  logic [2:0]   cl_snprsp_resp;
  logic [2:0]   cl_snprsp_fwdstate;
  logic         cl_snprsp_fwded;
  logic         cl_snprsp_datasent;

  // CHI
  logic         chi_txlinkactivereq;
  logic         chi_txlinkactiveack;
  logic         chi_rxlinkactivereq;
  logic         chi_rxlinkactiveack;
  logic         chi_txreq_flitpend;
  logic         chi_txreq_flitv;
  logic [99:0]  chi_txreq_flit;
  logic         chi_txreq_lcrdv;
  logic         chi_txrsp_flitpend;
  logic         chi_txrsp_flitv;
  logic [58:0]  chi_txrsp_flit;
  logic         chi_txrsp_lcrdv;
  logic         chi_rxrsp_flitpend;
  logic         chi_rxrsp_flitv;
  logic [58:0]  chi_rxrsp_flit;
  logic         chi_rxrsp_lcrdv;
  logic         chi_rxdat_flitpend;
  logic         chi_rxdat_flitv;
  logic [317:0] chi_rxdat_flit;
  logic [317:0] fabric_rxdat_flit;
  logic         chi_rxdat_lcrdv;
  logic         chi_rxsnp_flitpend;
  logic         chi_rxsnp_flitv;
  logic [94:0]  chi_rxsnp_flit;
  logic         chi_rxsnp_lcrdv;

  // AHB-Lite
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  assign scan_en = 1'b0;
  assign scan_in = 36'h0;

  // With +corrupt_beat=N the data of the Nth CompData beat is changed on its way to the
  // engine but not to the scoreboard, to show that the scoreboard catches it.
  int rxdat_beats_sent;
  assign chi_rxdat_flit = (corrupt_beat > 0 && rxdat_beats_sent == corrupt_beat - 1)
                          ? fabric_rxdat_flit ^ {1'b1, 317'h0} : fabric_rxdat_flit;

  sawatch_rnf dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .cl_req_valid        (cl_req_valid),
    .cl_req_ready        (cl_req_ready),
    .cl_req_payload      (cl_req_payload),
    .cl_rdat_valid       (cl_rdat_valid),
    .cl_rdat_ready       (cl_rdat_ready),
    .cl_rdat_data        (cl_rdat_data),
    .cl_rdat_tag         (cl_rdat_tag),
    .cl_rdat_beat        (cl_rdat_beat),
    .cl_rdat_resp        (cl_rdat_resp),
    .cl_rdat_resperr     (cl_rdat_resperr),
    .cl_rdat_rsp_valid   (cl_rdat_rsp_valid),
    .cl_rdat_rsp_ready   (cl_rdat_rsp_ready),
    .cl_rdat_rsp_tag     (cl_rdat_rsp_tag),
    .cl_rdat_rsp_kind    (cl_rdat_rsp_kind),
    .cl_rdat_rsp_resp    (cl_rdat_rsp_resp),
    .cl_rdat_rsp_resperr (cl_rdat_rsp_resperr),
    .cl_rdat_rsp_dbid    (cl_rdat_rsp_dbid),
    .cl_rdat_rsp_srcid   (cl_rdat_rsp_srcid),
    .cl_snp_valid        (cl_snp_valid),
    .cl_snp_ready        (cl_snp_ready),
    .cl_snp_tag          (cl_snp_tag),
    .cl_snp_opcode       (cl_snp_opcode),
    .cl_snp_addr         (cl_snp_addr),
    .cl_snp_ns           (cl_snp_ns),
    .cl_snp_donotgotosd  (cl_snp_donotgotosd),
    .cl_snp_rettosrc     (cl_snp_rettosrc),
    .cl_snp_fwdnid       (cl_snp_fwdnid),
    .cl_snp_fwdtxnid     (cl_snp_fwdtxnid),
    .cl_snprsp_valid     (cl_snprsp_valid),
    .cl_snprsp_ready     (cl_snprsp_ready),
    .cl_snprsp_tag       (cl_snprsp_tag),
    .cl_snprsp_resp      (cl_snprsp_resp),
    .cl_snprsp_fwdstate  (cl_snprsp_fwdstate),
    .cl_snprsp_fwded     (cl_snprsp_fwded),
    .cl_snprsp_datasent  (cl_snprsp_datasent),
    .chi_txlinkactivereq (chi_txlinkactivereq),
    .chi_txlinkactiveack (chi_txlinkactiveack),
    .chi_rxlinkactivereq (chi_rxlinkactivereq),
    .chi_rxlinkactiveack (chi_rxlinkactiveack),
    .chi_txreq_flitpend  (chi_txreq_flitpend),
    .chi_txreq_flitv     (chi_txreq_flitv),
    .chi_txreq_flit      (chi_txreq_flit),
    .chi_txreq_lcrdv     (chi_txreq_lcrdv),
    .chi_txrsp_flitpend  (chi_txrsp_flitpend),
    .chi_txrsp_flitv     (chi_txrsp_flitv),
    .chi_txrsp_flit      (chi_txrsp_flit),
    .chi_txrsp_lcrdv     (chi_txrsp_lcrdv),
    .chi_rxrsp_flitpend  (chi_rxrsp_flitpend),
    .chi_rxrsp_flitv     (chi_rxrsp_flitv),
    .chi_rxrsp_flit      (chi_rxrsp_flit),
    .chi_rxrsp_lcrdv     (chi_rxrsp_lcrdv),
    .chi_rxdat_flitpend  (chi_rxdat_flitpend),
    .chi_rxdat_flitv     (chi_rxdat_flitv),
    .chi_rxdat_flit      (chi_rxdat_flit),
    .chi_rxdat_lcrdv     (chi_rxdat_lcrdv),
    .chi_rxsnp_flitpend  (chi_rxsnp_flitpend),
    .chi_rxsnp_flitv     (chi_rxsnp_flitv),
    .chi_rxsnp_flit      (chi_rxsnp_flit),
    .chi_rxsnp_lcrdv     (chi_rxsnp_lcrdv),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata)
  );

  rnf_cluster cluster (
    .clk                (clk),
    .rst_n              (rst_n),
    .cycle              (cycle),
    .cl_req_valid       (cl_req_valid),
    .cl_req_ready       (cl_req_ready),
    .cl_req_payload     (cl_req_payload),
    .cl_rdat_valid      (cl_rdat_valid),
    .cl_rdat_ready      (cl_rdat_ready),
    .cl_rdat_tag        (cl_rdat_tag),
    .cl_rdat_beat       (cl_rdat_beat),
    .cl_rdat_rsp_valid  (cl_rdat_rsp_valid),
    .cl_rdat_rsp_ready  (cl_rdat_rsp_ready),
    .cl_rdat_rsp_tag    (cl_rdat_rsp_tag),
    .cl_rdat_rsp_kind   (cl_rdat_rsp_kind),
    .cl_snp_valid       (cl_snp_valid),
    .cl_snp_ready       (cl_snp_ready),
    .cl_snp_tag         (cl_snp_tag),
    .cl_snprsp_valid    (cl_snprsp_valid),
    .cl_snprsp_ready    (cl_snprsp_ready),
    .cl_snprsp_tag      (cl_snprsp_tag),
    .cl_snprsp_resp     (cl_snprsp_resp),
    .cl_snprsp_fwdstate (cl_snprsp_fwdstate),
    .cl_snprsp_fwded    (cl_snprsp_fwded),
    .cl_snprsp_datasent (cl_snprsp_datasent)
  );

  rnf_fabric fabric (
    .clk             (clk),
    .rst_n           (rst_n),
    .cycle           (cycle),
    .txlinkactivereq (chi_txlinkactivereq),
    .txlinkactiveack (chi_txlinkactiveack),
    .rxlinkactivereq (chi_rxlinkactivereq),
    .rxlinkactiveack (chi_rxlinkactiveack),
    .txreq_flitpend  (chi_txreq_flitpend),
    .txreq_flitv     (chi_txreq_flitv),
    .txreq_flit      (chi_txreq_flit),
    .txreq_lcrdv     (chi_txreq_lcrdv),
    .txrsp_flitpend  (chi_txrsp_flitpend),
    .txrsp_flitv     (chi_txrsp_flitv),
    .txrsp_flit      (chi_txrsp_flit),
    .txrsp_lcrdv     (chi_txrsp_lcrdv),
    .rxrsp_flitpend  (chi_rxrsp_flitpend),
    .rxrsp_flitv     (chi_rxrsp_flitv),
    .rxrsp_flit      (chi_rxrsp_flit),
    .rxrsp_lcrdv     (chi_rxrsp_lcrdv),
    .rxdat_flitpend  (chi_rxdat_flitpend),
    .rxdat_flitv     (chi_rxdat_flitv),
    .rxdat_flit      (fabric_rxdat_flit),
    .rxdat_lcrdv     (chi_rxdat_lcrdv),
    .rxsnp_flitpend  (chi_rxsnp_flitpend),
    .rxsnp_flitv     (chi_rxsnp_flitv),
    .rxsnp_flit      (chi_rxsnp_flit),
    .rxsnp_lcrdv     (chi_rxsnp_lcrdv)
  );

  rnf_ahb_master ahb (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  rnf_scoreboard scoreboard (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cycle               (cycle),
    .cl_req_valid        (cl_req_valid),
    .cl_req_ready        (cl_req_ready),
    .cl_req_payload      (cl_req_payload),
    .cl_rdat_valid       (cl_rdat_valid),
    .cl_rdat_ready       (cl_rdat_ready),
    .cl_rdat_data        (cl_rdat_data),
    .cl_rdat_tag         (cl_rdat_tag),
    .cl_rdat_beat        (cl_rdat_beat),
    .cl_rdat_resp        (cl_rdat_resp),
    .cl_rdat_resperr     (cl_rdat_resperr),
    .cl_rdat_rsp_valid   (cl_rdat_rsp_valid),
    .cl_rdat_rsp_ready   (cl_rdat_rsp_ready),
    .cl_rdat_rsp_tag     (cl_rdat_rsp_tag),
    .cl_rdat_rsp_kind    (cl_rdat_rsp_kind),
    .cl_rdat_rsp_resp    (cl_rdat_rsp_resp),
    .cl_rdat_rsp_resperr (cl_rdat_rsp_resperr),
    .cl_rdat_rsp_dbid    (cl_rdat_rsp_dbid),
    .cl_rdat_rsp_srcid   (cl_rdat_rsp_srcid),
    .cl_snp_valid        (cl_snp_valid),
    .cl_snp_ready        (cl_snp_ready),
    .cl_snp_tag          (cl_snp_tag),
    .cl_snp_opcode       (cl_snp_opcode),
    .cl_snp_addr         (cl_snp_addr),
    .cl_snp_ns           (cl_snp_ns),
    .cl_snp_donotgotosd  (cl_snp_donotgotosd),
    .cl_snp_rettosrc     (cl_snp_rettosrc),
    .cl_snp_fwdnid       (cl_snp_fwdnid),
    .cl_snp_fwdtxnid     (cl_snp_fwdtxnid),
    .cl_snprsp_valid     (cl_snprsp_valid),
    .cl_snprsp_ready     (cl_snprsp_ready),
    .cl_snprsp_tag       (cl_snprsp_tag),
    .cl_snprsp_resp      (cl_snprsp_resp),
    .cl_snprsp_fwdstate  (cl_snprsp_fwdstate),
    .cl_snprsp_fwded     (cl_snprsp_fwded),
    .cl_snprsp_datasent  (cl_snprsp_datasent),
    .chi_txlinkactivereq (chi_txlinkactivereq),
    .chi_txlinkactiveack (chi_txlinkactiveack),
    .chi_rxlinkactivereq (chi_rxlinkactivereq),
    .chi_rxlinkactiveack (chi_rxlinkactiveack),
    .chi_txreq_flitv     (chi_txreq_flitv),
    .chi_txreq_flit      (chi_txreq_flit),
    .chi_txrsp_flitv     (chi_txrsp_flitv),
    .chi_txrsp_flit      (chi_txrsp_flit),
    .chi_rxrsp_flitv     (chi_rxrsp_flitv),
    .chi_rxrsp_flit      (chi_rxrsp_flit),
    .chi_rxrsp_lcrdv     (chi_rxrsp_lcrdv),
    .chi_rxdat_flitv     (chi_rxdat_flitv),
    .chi_rxdat_flit      (fabric_rxdat_flit),
    .chi_rxdat_lcrdv     (chi_rxdat_lcrdv),
    .chi_rxsnp_flitv     (chi_rxsnp_flitv),
    .chi_rxsnp_flit      (chi_rxsnp_flit),
    .chi_rxsnp_lcrdv     (chi_rxsnp_lcrdv),
    .chi_txreq_lcrdv     (chi_txreq_lcrdv),
    .chi_txrsp_lcrdv     (chi_txrsp_lcrdv),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata)
  );

  always @(posedge clk) begin
    if (chi_rxdat_flitv === 1'b1) rxdat_beats_sent <= rxdat_beats_sent + 1;
    cycle <= cycle + 1;
  end

  localparam int AT_ACCEPT = 0;
  localparam int AT_ISSUE = 1;
  localparam int AT_REISSUE = 2;
  localparam int AT_FIRST_DATA = 3;
  localparam int AT_BEAT0 = 4;
  localparam int AT_BEAT1 = 5;
  localparam int AT_COMP_IN = 6;
  localparam int AT_COMP_OUT = 7;
  localparam int AT_DONE = 8;
  localparam int AT_RESPONSE = 9;
  localparam int AT_ACK = 10;

  // A snoop that is not deferred must reach cl_snp within this many cycles of its flit.
  localparam int FORWARD_LIMIT = 20;

  // cycles between snoops taken in the snoop turns
  localparam int SNOOP_TURN_GAP = 8;

  // A slice picks among its 64 entries round-robin, in two levels of eight. While one entry
  // waits, every other group is granted at most once between two grants of its group, and
  // its group at most seven times to other members, so it is passed over 7 + 8 * 7 = 63
  // times at most.
  localparam int PASS_LIMIT = 63;

  // reset
  task automatic assert_reset(input real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
  endtask

  task automatic release_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic power_on();
    #(low_ns * 0.4);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    release_reset();
    repeat (40) @(posedge clk);
  endtask

  // queries
  function automatic bit busy();
    return scoreboard.outstanding_requests() > 0 || scoreboard.outstanding_snoops() > 0 || cluster.busy() > 0 ||
           fabric.backlog() > 0;
  endfunction

  function automatic int line_time(input bit [41:0] line, input int index, input int what);
    line_history_t history = scoreboard.history_of(line, index);
    case (what)
      AT_ACCEPT: return history.t_accept;
      AT_ISSUE: return history.t_issue;
      AT_REISSUE: return history.t_reissue;
      AT_FIRST_DATA: return history.t_first_data;
      AT_BEAT0: return history.t_beat0_valid;
      AT_BEAT1: return history.t_beat1;
      AT_COMP_IN: return history.t_comp_in;
      AT_COMP_OUT: return history.t_comp_out;
      AT_RESPONSE: return history.t_response;
      AT_ACK: return history.t_ack;
      default: return history.t_done;
    endcase
  endfunction

  function automatic snoop_history_t snoop_times(input bit [18:0] key);
    snoop_history_t history = scoreboard.snoop_of(key);
    return history;
  endfunction

  function automatic bit [41:0] line_in(input int slice);
    return steer_to_slice(rng.line(), 3'(slice));
  endfunction

  // The index-th of up to 16,384 lines over a base, spread over the slices round robin,
  // with a line hash of its own within its slice.
  function automatic bit [41:0] spread_line(input bit [41:0] base, input int index);
    return steer_to_slice({base[41:14], 11'(index / 8), 3'b000}, 3'(index % 8));
  endfunction

  // waits
  task automatic wait_line(input bit [41:0] line, input int index, input int what, input int limit, input string name);
    int start = cycle;
    while (line_time(line, index, what) < 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: request %0d to line %h did not reach step %0d within %0d cycles", name, index, line, what,
                       limit));
        return;
      end
    end
  endtask

  task automatic wait_forward(input bit [18:0] key, input int limit, input string name);
    int start = cycle;
    while (snoop_times(key).t_forward < 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: snoop %h not on cl_snp within %0d cycles", name, key, limit));
        return;
      end
    end
  endtask

  task automatic wait_idle(input int limit);
    int start = cycle;
    while (busy()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        scoreboard.report_outstanding();
        return;
      end
    end
    repeat (40) @(posedge clk);
    if (fabric.rsp_credits != 15 || fabric.dat_credits != 15 || fabric.snp_credits != 8)
      fail($sformatf("idle engine gave back %0d RXRSP, %0d RXDAT and %0d RXSNP credits, not 15, 15 and 8",
                     fabric.rsp_credits, fabric.dat_credits, fabric.snp_credits));
  endtask

  // Checks that a snoop reaches cl_snp soon after its flit.
  task automatic expect_forwarded(input bit [18:0] key, input string name);
    snoop_history_t snoop;
    wait_forward(key, FORWARD_LIMIT + 10, name);
    snoop = snoop_times(key);
    if (snoop.t_forward >= 0 && snoop.t_forward - snoop.t_arrive > FORWARD_LIMIT)
      fail($sformatf("%s: snoop forwarded %0d cycles after its flit", name, snoop.t_forward - snoop.t_arrive));
  endtask

  task automatic expect_held_back(input bit [18:0] key, input int cycles, input string name);
    repeat (cycles) @(posedge clk);
    if (snoop_times(key).t_forward >= 0) fail($sformatf("%s: snoop reached cl_snp while deferred", name));
  endtask

  task automatic send_snoop_now(input bit [41:0] line, output bit [18:0] key);
    key = fabric.send_snoop(line, 0);
    while (snoop_times(key).t_arrive < 0) @(posedge clk);
  endtask

  // AHB-Lite register helpers
  task automatic check_error_register(input bit [3:0] expected, input string name);
    bit [31:0] value;
    repeat (20) @(posedge clk);
    ahb.read(REG_ERROR, value);
    if (value !== {28'h0, expected}) fail($sformatf("%s: ERROR reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  // first edges after a reset: ready and link activation exactly at edge 4
  task automatic check_first_edges(input bit request_offered, input bit answer_offered, input bit rx_request_high);
    int request_edge = -1;
    int answer_edge = -1;
    int rx_ack_edge = -1;
    for (int edge_number = 0; edge_number <= 6; edge_number++) begin
      @(posedge clk);
      if (cl_req_ready !== (edge_number >= 4))
        fail($sformatf("cl_req_ready is %b at edge %0d after reset", cl_req_ready, edge_number));
      if (cl_snprsp_ready !== (edge_number >= 4))
        fail($sformatf("cl_snprsp_ready is %b at edge %0d after reset", cl_snprsp_ready, edge_number));
      if (chi_txlinkactivereq !== (edge_number >= 4))
        fail($sformatf("chi_txlinkactivereq is %b at edge %0d after reset", chi_txlinkactivereq, edge_number));
      if (chi_rxlinkactiveack === 1'b1 && rx_ack_edge < 0) rx_ack_edge = edge_number;
      if (cl_req_valid === 1'b1 && cl_req_ready === 1'b1 && request_edge < 0) request_edge = edge_number;
      if (cl_snprsp_valid === 1'b1 && cl_snprsp_ready === 1'b1 && answer_edge < 0) answer_edge = edge_number;
    end
    if (request_offered && request_edge != 4) fail($sformatf("first cl_req transfer at edge %0d, not 4", request_edge));
    if (answer_offered && answer_edge != 4) fail($sformatf("first cl_snprsp transfer at edge %0d, not 4", answer_edge));
    if (rx_request_high && (rx_ack_edge < 4 || rx_ack_edge > 5))
      fail($sformatf("chi_rxlinkactiveack first high at edge %0d, expected edge 4 or 5", rx_ack_edge));
  endtask

  function automatic void finish_now();
    int total = all_errors();
    $display("cycles %0d", cycle);
    if (total == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // The ERROR register must hold exactly what the model predicted, and every protocol
  // credit granted must have been used.
  task automatic finish_run();
    bit [31:0] value;
    if (rst_n === 1'b1) begin
      repeat (20) @(posedge clk);
      ahb.read(REG_ERROR, value);
      if (value !== {28'h0, scoreboard.predicted_error})
        fail($sformatf("ERROR reads 0x%08h at the end, model predicts 0x%01h", value, scoreboard.predicted_error));
      if (!scoreboard.pool_balanced()) fail("PCrdGrants sent and reissues differ for some key");
    end
    finish_now();
  endtask

  // Progress watchdog: outstanding work must move at least every 4,000 cycles.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && cycle % 256 == 0 && scoreboard.outstanding_requests() > 0 &&
        cycle - scoreboard.last_progress > 4000) begin
      fail("no progress for 4,000 cycles with requests outstanding");
      scoreboard.report_outstanding();
      finish_now();
    end
  end

  // TXREQ turns: while a slice has a flit waiting at the merge, no other slice may send two
  localparam int TURN_ROUNDS = 3;
  bit turns_on = 1'b0;
  int turn_sent[8];

  always @(posedge clk) begin
    if (turns_on && rst_n === 1'b1 && chi_txreq_flitv === 1'b1) begin
      int slice;
      slice = int'(chi_txreq_flit[26:24]);
      for (int other = 0; other < 8; other++) begin
        if (other != slice && turn_sent[other] < TURN_ROUNDS && turn_sent[other] < turn_sent[slice])
          fail($sformatf("TXREQ flit %0d of slice %0d while slice %0d has sent %0d of its %0d waiting at the merge",
                         turn_sent[slice] + 1, slice, other, turn_sent[other], TURN_ROUNDS));
      end
      turn_sent[slice]++;
    end
  end

  // Snoop turns: while the slice under test has a forwarded snoop waiting, no other slice may
  // have two taken on cl_snp
  int snoop_turn_slice = -1;
  int snoop_turn_taken[8];

  always @(posedge clk) begin
    if (snoop_turn_slice >= 0 && rst_n === 1'b1 && cl_snp_valid === 1'b1 && cl_snp_ready === 1'b1) begin
      int slice;
      // Assigned apart from the declaration, whose initializer a static block runs only once.
      slice = int'(slice_hash(cl_snp_addr[44:3]));
      if (slice != snoop_turn_slice && snoop_turn_taken[slice] > 0)
        fail($sformatf("snoop %0d of slice %0d taken on cl_snp while slice %0d has one waiting",
                       snoop_turn_taken[slice] + 1, slice, snoop_turn_slice));
      snoop_turn_taken[slice]++;
      if (slice == snoop_turn_slice) snoop_turn_slice = -1;
    end
  end

  // While edge_watch is set, every change of a control output is logged, and each must come
  // within EDGE_WINDOW periods of the rising edge before it. The RTL has no delays, so a change
  // that an edge causes has that edge's own time.
  localparam real EDGE_WINDOW = 0.1;
  bit edge_watch = 1'b0;
  realtime rise_times[$];
  realtime change_times[$];
  string change_names[$];

  wire [15:0] control_outputs = {cl_req_ready, cl_snprsp_ready, cl_rdat_valid, cl_rdat_rsp_valid, cl_snp_valid,
                                 chi_txlinkactivereq, chi_rxlinkactiveack, chi_txreq_flitpend, chi_txreq_flitv,
                                 chi_txrsp_flitpend, chi_txrsp_flitv, chi_rxrsp_lcrdv, chi_rxdat_lcrdv,
                                 chi_rxsnp_lcrdv, ahb_hreadyout, ahb_hresp};
  logic [15:0] control_seen;

  always @(posedge clk) if (edge_watch) rise_times.push_back($realtime);

  always @(control_outputs) begin
    if (edge_watch) begin
      string names;
      names = "";
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (control_outputs[bit_index] !== control_seen[bit_index]) names = {names, " ", control_name(bit_index)};
      end
      change_times.push_back($realtime);
      change_names.push_back(names);
    end
    control_seen = control_outputs;
  end

  function automatic string control_name(input int bit_index);
    string names[16] = '{"ahb_hresp", "ahb_hreadyout", "chi_rxsnp_lcrdv", "chi_rxdat_lcrdv", "chi_rxrsp_lcrdv",
                         "chi_txrsp_flitv", "chi_txrsp_flitpend", "chi_txreq_flitv", "chi_txreq_flitpend",
                         "chi_rxlinkactiveack", "chi_txlinkactivereq", "cl_snp_valid", "cl_rdat_rsp_valid",
                         "cl_rdat_valid", "cl_snprsp_ready", "cl_req_ready"};
    return names[bit_index];
  endfunction

  // Starts the log at a rising edge, which it takes as its first.
  task automatic watch_edges();
    @(posedge clk);
    rise_times.delete();
    change_times.delete();
    change_names.delete();
    rise_times.push_back($realtime);
    edge_watch = 1;
  endtask

  task automatic check_edges(input string name);
    edge_watch = 0;
    foreach (change_times[change]) begin
      realtime since = -1.0;
      foreach (rise_times[rise]) begin
        if (rise_times[rise] <= change_times[change] + 1.0e-6) since = change_times[change] - rise_times[rise];
      end
      if (since < 0.0 || since > EDGE_WINDOW * period_ns)
        fail($sformatf("%s:%s changed at %0.3f ns, %0.3f ns after the last rising edge of clk", name,
                       change_names[change], change_times[change], since));
    end
  endtask

  // Sets the fabric's latency so that an uncontended read has the given round trip, from
  // one probe read, and returns the engine's own share.
  task automatic calibrate_round_trip(input int round_trip, output int share);
    bit [41:0] line = line_in(0);
    int trip;
    fabric.latency_min = 40;
    fabric.latency_max = 40;
    fabric.memory_percent = 100;
    fabric.beat_swap_percent = 0;
    fabric.beat_gap_max = 0;
    cluster.push(OP_READSHARED, line);
    wait_line(line, 0, AT_BEAT1, 400, "calibration");
    trip = line_time(line, 0, AT_BEAT1) - line_time(line, 0, AT_ACCEPT);
    share = trip - 40;
    fabric.latency_min = round_trip - share;
    fabric.latency_max = round_trip - share;
    $display("engine share of the round trip %0d cycles, fabric latency set to %0d", share, round_trip - share);
    wait_idle(200);
  endtask

  // Read stream over a steady window: beats per 1,000 cycles and the round trip.
  task automatic read_stream(input bit spread, input int warmup, input int window, output int beats_per_kcycle);
    int index = 0;
    int start;
    int beats_before;
    int round_trip_mean;
    int tokens;
    bit [41:0] base = rng.line();
    start = cycle;
    scoreboard.window_start = start + warmup;
    scoreboard.window_end = start + warmup + window;
    scoreboard.round_trip_count = 0;
    scoreboard.round_trip_sum = 0;
    scoreboard.round_trip_worst = 0;
    scoreboard.round_trip_best = 1 << 30;
    beats_before = -1;
    tokens = 0;
    while (cycle < start + warmup + window) begin
      // One line every two cycles, the rate of cl_rdat, with a little room to catch up.
      if (cycle % 2 == 0 && tokens < 4) tokens++;
      while (tokens > 0 && cluster.waiting() < 2) begin
        bit [41:0] line;
        bit [3:0] op = 4'(rng.below(5));
        if (spread) line = spread_line(base, index);
        else line = rng.line();
        cluster.push(op, line);
        index++;
        tokens--;
      end
      @(posedge clk);
      if (cycle == start + warmup) beats_before = scoreboard.read_beat_count;
    end
    beats_per_kcycle = (scoreboard.read_beat_count - beats_before) * 1000 / window;
    if (scoreboard.round_trip_count > 0) begin
      round_trip_mean = int'(scoreboard.round_trip_sum / scoreboard.round_trip_count);
      $display("round trip over the window: mean %0d, best %0d, worst %0d cycles, %0d lines", round_trip_mean,
               scoreboard.round_trip_best, scoreboard.round_trip_worst, scoreboard.round_trip_count);
    end
    $display("window cycles %0d to %0d: %0d read beats, %0d requests offered", start + warmup, start + warmup + window,
             scoreboard.read_beat_count - beats_before, index);
  endtask

  task automatic test_workload();
    int share;
    int beats_per_kcycle;
    power_on();
    calibrate_round_trip(1024, share);
    read_stream(1, 1300, 2048, beats_per_kcycle);
    $display("FIGURE read_beats_per_kcycle %0d", beats_per_kcycle);
    $display("FIGURE workload_round_trip_cycles %0d",
             scoreboard.round_trip_count > 0 ? int'(scoreboard.round_trip_sum / scoreboard.round_trip_count) : 0);
    $display("FIGURE workload_window_start_ns %0d", int'(real'(scoreboard.window_start) * period_ns));
    $display("FIGURE workload_window_end_ns %0d", int'(real'(scoreboard.window_end) * period_ns));

    // Snoops while the stream drains, to lines not in flight, load the snoop path.
    fabric.snoop_permille = 6;
    fabric.snoop_anywhere = 1;
    repeat (800) @(posedge clk);
    fabric.snoop_permille = 0;
    wait_idle(3000);
  endtask

  task automatic test_random();
    int share;
    int beats_per_kcycle;
    power_on();
    calibrate_round_trip(1024, share);
    read_stream(0, 1300, 3072, beats_per_kcycle);
    $display("FIGURE random_read_beats_per_kcycle %0d", beats_per_kcycle);
    wait_idle(3000);
  endtask

  // Half reads and half writes, one offered every cycle.
  task automatic test_mixed();
    int start;
    int accepted_before = -1;
    int beats_before = -1;
    int ready_low = 0;
    int index = 0;
    int requests_per_kcycle;
    int beats_per_kcycle;
    localparam int WARMUP = 400;
    localparam int WINDOW = 1024;
    power_on();
    fabric.latency_min = 100;
    fabric.latency_max = 140;
    fabric.beat_gap_max = 0;
    start = cycle;
    while (cycle < start + WARMUP + WINDOW) begin
      while (cluster.waiting() < 6) begin
        bit [3:0] op = index % 2 == 0 ? 4'(rng.below(5)) : 4'(11 + rng.below(5));
        cluster.push(op, rng.line());
        index++;
      end
      @(posedge clk);
      if (cycle == start + WARMUP) begin
        accepted_before = scoreboard.accepted_count;
        beats_before = scoreboard.read_beat_count;
      end
      if (cycle >= start + WARMUP && cl_req_ready !== 1'b1) ready_low++;
    end
    requests_per_kcycle = (scoreboard.accepted_count - accepted_before) * 1000 / WINDOW;
    beats_per_kcycle = (scoreboard.read_beat_count - beats_before) * 1000 / WINDOW;
    $display("mixed window: %0d requests, %0d read beats, cl_req_ready low in %0d cycles",
             scoreboard.accepted_count - accepted_before, scoreboard.read_beat_count - beats_before, ready_low);
    $display("FIGURE requests_per_kcycle %0d", requests_per_kcycle);
    if (ready_low > 0) fail($sformatf("cl_req_ready low in %0d cycles of the steady window", ready_low));
    if (beats_per_kcycle < 990) fail($sformatf("cl_rdat carried %0d beats per 1,000 cycles, not one a cycle",
                                               beats_per_kcycle));
    wait_idle(2000);
  endtask

  // Each opcode once in each slice, one at a time, with NODE and HNMAP changed.
  task automatic test_latency();
    int best = 1 << 30;
    int worst = 0;
    power_on();
    ahb.write(REG_NODE, 32'hFFFF_F9DA);
    ahb.write(REG_HNMAP, 32'h0000_0F7C);
    fabric.latency_min = 4;
    fabric.latency_max = 12;
    for (int pass = 0; pass < 2; pass++) begin
      for (int op = 0; op < 16; op++) begin
        bit [41:0] line = line_in((op + pass * 3) % 8);
        int latency;
        scoreboard.forget_histories();
        cluster.push(4'(op), line);
        wait_line(line, 0, AT_DONE, 300, "latency");
        latency = line_time(line, 0, AT_ISSUE) - line_time(line, 0, AT_ACCEPT);
        if (latency != 6) fail($sformatf("opcode %0d to slice %0d reached TXREQ %0d cycles after its handshake, not 6",
                                         op, slice_hash(line), latency));
        if (latency < best) best = latency;
        if (latency > worst) worst = latency;
        repeat (4) @(posedge clk);
      end
    end
    $display("request latency over 32 uncontended requests: best %0d, worst %0d cycles", best, worst);
    $display("FIGURE request_latency_cycles %0d", worst);
    ahb.write(REG_NODE, 32'h0000_0001);
    ahb.write(REG_HNMAP, 32'h0000_0320);
    for (int slice = 0; slice < 8; slice++) cluster.push(OP_READUNIQUE, line_in(slice));
    wait_idle(500);
    read_sizes();
  endtask

  // Snoops against every entry state of the specification's table.
  task automatic test_snoop();
    bit [41:0] line;
    bit [41:0] other;
    bit [41:0] third;
    bit [18:0] key;
    bit [18:0] second_key;
    bit [18:0] third_key;
    snoop_history_t snoop;

    // waiting to issue: no TXREQ credit from the start
    fabric.withhold_txreq = 1;
    power_on();
    fabric.latency_min = 20;
    fabric.latency_max = 20;
    cluster.answer_delay_min = 2;
    cluster.answer_delay_max = 6;
    line = line_in(1);
    cluster.push(OP_READUNIQUE, line);
    wait_line(line, 0, AT_ACCEPT, 100, "waiting to issue");
    repeat (10) @(posedge clk);
    send_snoop_now(line, key);
    expect_forwarded(key, "waiting to issue");
    if (line_time(line, 0, AT_ISSUE) >= 0) fail("waiting to issue: request issued without a TXREQ credit");
    fabric.withhold_txreq = 0;
    wait_idle(400);

    // free, and no entry with the line hash
    line = line_in(2);
    send_snoop_now(line, key);
    expect_forwarded(key, "no entry");
    cluster.push(OP_READSHARED, line);
    wait_idle(400);
    send_snoop_now(line, key);
    expect_forwarded(key, "entry freed");
    wait_idle(400);

    // issued
    scoreboard.forget_histories();
    line = line_in(3);
    fabric.hold(line, 1);
    cluster.push(OP_READSHARED, line);
    wait_line(line, 0, AT_ISSUE, 100, "issued");
    repeat (5) @(posedge clk);
    send_snoop_now(line, key);
    expect_forwarded(key, "issued");
    fabric.release_line(line);
    wait_idle(400);

    // allocated behind an earlier request to the line
    line = line_in(4);
    fabric.hold(line, 1);
    cluster.push(OP_READUNIQUE, line);
    cluster.push(OP_READCLEAN, line);
    wait_line(line, 1, AT_ACCEPT, 100, "chained");
    repeat (10) @(posedge clk);
    send_snoop_now(line, key);
    expect_forwarded(key, "allocated behind an earlier request");
    fabric.release_line(line);
    wait_idle(400);
    if (line_time(line, 1, AT_ISSUE) <= line_time(line, 0, AT_BEAT1))
      fail("chained: second request issued before the first was delivered");

    // in retry
    line = line_in(5);
    fabric.force_retry(line, 7'h31, 4'h3, 1);
    cluster.push(OP_READSHARED, line);
    wait_line(line, 0, AT_ISSUE, 100, "in retry");
    repeat (50) @(posedge clk);
    send_snoop_now(line, key);
    expect_forwarded(key, "in retry");
    if (line_time(line, 0, AT_REISSUE) >= 0) fail("in retry: reissued without a grant");
    fabric.send_grant(7'h31, 4'h3);
    wait_idle(400);

    // a read after its first CompData beat, with cl_rdat_ready held low
    line = line_in(6);
    fabric.hold(line, 2);
    cluster.push(OP_READUNIQUE, line);
    wait_line(line, 0, AT_FIRST_DATA, 100, "after first beat");
    repeat (30) @(posedge clk);
    send_snoop_now(line, key);
    expect_held_back(key, 100, "after first beat");
    cluster.rdat_stop = 1;
    fabric.release_line(line);
    expect_held_back(key, 100, "line in, cl_rdat_ready low");
    if (line_time(line, 0, AT_BEAT1) >= 0) fail("cl_rdat transfer while cl_rdat_ready was low");
    cluster.rdat_stop = 0;
    wait_forward(key, 60, "after the line");
    snoop = snoop_times(key);
    if (snoop.t_forward <= line_time(line, 0, AT_BEAT1)) fail("deferred snoop reached cl_snp before the line's beat 1");
    wait_idle(400);

    // CleanUnique and MakeUnique after their Comp, with cl_rdat_rsp_ready held low
    snoop_while_comp_waits();

    // writes and the other dataless requests never defer
    for (int op = OP_EVICT; op <= OP_WRITEEVICTFULL; op++) begin
      if (op == OP_MAKEINVALID + 1 || op == OP_WRITEUNIQUEFULL) begin
        line = line_in(op % 8);
        fabric.hold(line, 1);
        cluster.push(4'(op), line);
        wait_line(line, 0, AT_ISSUE, 100, "write issued");
        repeat (5) @(posedge clk);
        send_snoop_now(line, key);
        expect_forwarded(key, "write issued");
        fabric.release_line(line);
        wait_idle(400);
      end
      line = line_in(op % 8);
      cluster.rsp_stop = 1;
      cluster.push(4'(op), line);
      wait_line(line, 0, AT_COMP_IN, 100, "response in");
      repeat (20) @(posedge clk);
      send_snoop_now(line, key);
      expect_forwarded(key, $sformatf("opcode %0d with its response waiting", op));
      cluster.rsp_stop = 0;
      wait_idle(400);
    end

    // a snoop before CompData, with cl_snp_ready held low
    line = line_in(0);
    cluster.snp_stop = 1;
    fabric.hold(line, 1);
    cluster.push(OP_READSHARED, line);
    wait_line(line, 0, AT_ISSUE, 100, "before CompData");
    repeat (5) @(posedge clk);
    send_snoop_now(line, key);
    wait_forward(key, FORWARD_LIMIT + 10, "before CompData");
    repeat (20) @(posedge clk);
    fabric.release_line(line);
    repeat (100) @(posedge clk);
    if (line_time(line, 0, AT_FIRST_DATA) < 0) fail("before CompData: data did not arrive");
    if (line_time(line, 0, AT_BEAT0) >= 0) fail("line reached cl_rdat while an earlier snoop to it waited on cl_snp");
    cluster.snp_stop = 0;
    wait_line(line, 0, AT_BEAT1, 100, "before CompData");
    if (line_time(line, 0, AT_BEAT0) <= snoop_times(key).t_taken)
      fail("line reached cl_rdat before the snoop was taken");
    wait_idle(400);

    // a chain to one line hit by a snoop: deferred by the first, ahead of the second
    line = line_in(1);
    cluster.rdat_stop = 1;
    cluster.push(OP_READUNIQUE, line);
    wait_line(line, 0, AT_FIRST_DATA, 100, "chain");
    cluster.push(OP_READSHARED, line);
    wait_line(line, 1, AT_ACCEPT, 100, "chain");
    repeat (30) @(posedge clk);
    send_snoop_now(line, key);
    expect_held_back(key, 60, "chain");
    if (line_time(line, 1, AT_ISSUE) >= 0) fail("chain: second request issued while the first was outstanding");
    cluster.rdat_stop = 0;
    wait_idle(600);
    snoop = snoop_times(key);
    if (!(line_time(line, 0, AT_BEAT1) < snoop.t_forward && snoop.t_taken < line_time(line, 1, AT_BEAT0)))
      fail($sformatf("chain: first line at %0d, snoop at %0d to %0d, second line at %0d", line_time(line, 0, AT_BEAT1),
                     snoop.t_forward, snoop.t_taken, line_time(line, 1, AT_BEAT0)));

    // two lines of one slice with equal line hash
    line = line_in(2);
    other = colliding_line(line, 1);
    if (group_of(other) != group_of(line) || other == line) fail("bench error: colliding line");
    cluster.rdat_stop = 1;
    cluster.push(OP_READUNIQUE, line);
    wait_line(line, 0, AT_FIRST_DATA, 100, "colliding");
    cluster.push(OP_READSHARED, other);
    repeat (30) @(posedge clk);
    send_snoop_now(other, key);
    expect_held_back(key, 60, "colliding line");
    if (line_time(other, 0, AT_ISSUE) >= 0) fail("colliding: second line issued while the first was outstanding");
    cluster.rdat_stop = 0;
    wait_idle(600);
    snoop = snoop_times(key);
    if (!(line_time(line, 0, AT_BEAT1) < snoop.t_forward && snoop.t_taken < line_time(other, 0, AT_BEAT0)))
      fail("colliding: order of first line, snoop and second line");

    // later snoops of a slice wait behind a deferred one
    line = line_in(3);
    other = line_in(3);
    third = line_in(5);
    cluster.rdat_stop = 1;
    cluster.push(OP_READUNIQUE, line);
    wait_line(line, 0, AT_FIRST_DATA, 100, "slice order");
    repeat (30) @(posedge clk);
    send_snoop_now(line, key);
    send_snoop_now(other, second_key);
    send_snoop_now(third, third_key);
    expect_held_back(second_key, 60, "snoop behind a deferred one of its slice");
    cluster.rdat_stop = 0;
    wait_idle(600);
    if (!(snoop_times(key).t_taken < snoop_times(second_key).t_forward))
      fail("snoops of one slice out of the fabric's order");

    // snoops around the request's compare
    for (int delay = 0; delay <= 8; delay++) begin
      line = line_in(delay % 8);
      cluster.push(OP_READSHARED, line);
      key = fabric.send_snoop(line, delay);
      expect_forwarded(key, $sformatf("snoop %0d cycles after the request", delay));
      wait_idle(400);
    end

    // Every entry defers: all 512 hold a read with one beat in, and each round snoops one
    // line of every slice, which must wait until its line has been taken.
    begin
      bit [41:0] base = rng.line();
      bit [18:0] keys[8];
      fabric.latency_min = 5;
      fabric.latency_max = 10;
      for (int index = 0; index < 512; index++) begin
        fabric.hold(spread_line(base, index), 2);
        cluster.push(OP_READUNIQUE, spread_line(base, index));
        if (cluster.waiting() > 3) @(posedge clk);
      end
      for (int index = 0; index < 512; index++) wait_line(spread_line(base, index), 0, AT_FIRST_DATA, 1000, "deferral sweep");
      repeat (20) @(posedge clk);
      for (int round = 0; round < 64; round++) begin
        for (int slice = 0; slice < 8; slice++) keys[slice] = fabric.send_snoop(spread_line(base, round * 8 + slice), 0);
        repeat (16) @(posedge clk);
        for (int slice = 0; slice < 8; slice++) begin
          if (snoop_times(keys[slice]).t_forward >= 0)
            fail($sformatf("deferral sweep: snoop to a line with one beat in reached cl_snp, round %0d slice %0d", round,
                           slice));
          fabric.release_line(spread_line(base, round * 8 + slice));
        end
        for (int slice = 0; slice < 8; slice++) wait_forward(keys[slice], 200, "deferral sweep");
      end
      wait_idle(1000);
      fabric.latency_min = 20;
      fabric.latency_max = 20;
    end

    // two forwarded snoops queued per slice, eight in all, fill every slot
    for (int round = 0; round < 2; round++) begin
      cluster.snp_stop = 1;
      for (int index = 0; index < 10; index++) void'(fabric.send_snoop(line_in(round * 4 + index % 4), 0));
      repeat (60) @(posedge clk);
      if (scoreboard.outstanding_snoops() != 8) fail($sformatf("%0d snoops in the engine with eight credits",
                                                               scoreboard.outstanding_snoops()));
      cluster.snp_stop = 0;
      wait_idle(600);
    end

    snoop_turns();
  endtask

  // For each slice under test, with cl_snp_ready low, the next slice's snoop fills cl_snp and the
  // one after it is chosen to follow. Then a snoop of the slice under test and one of each other
  // slice wait behind them, all eight slots in use, and a refill for every other slice waits at
  // the fabric. The cluster takes one snoop every few cycles, which leaves time for each freed
  // slot to be answered and refilled, so the other slices keep snoops waiting.
  task automatic snoop_turns();
    bit [18:0] key;
    bit [18:0] key_under_test;
    int order[8];
    int start;
    int takes;
    int most_takes = 0;
    cluster.answer_delay_min = 1;
    cluster.answer_delay_max = 3;
    for (int slice = 0; slice < 8; slice++) begin
      foreach (order[step]) order[step] = (slice + 1 + step) % 8;
      cluster.snp_tokens = 0;
      repeat (2) @(posedge clk);

      // the snoop on cl_snp, then the one chosen next
      send_snoop_now(line_in(order[0]), key);
      wait_forward(key, FORWARD_LIMIT + 10, "snoop turns");
      if (slice_hash(cl_snp_addr[44:3]) != 3'(order[0])) fail("snoop turns: cl_snp does not hold the first snoop");
      send_snoop_now(line_in(order[1]), key);
      repeat (FORWARD_LIMIT) @(posedge clk);

      // the slice under test, the five others and the refills
      key_under_test = fabric.send_snoop(line_in(slice), 0);
      for (int step = 2; step < 7; step++) key = fabric.send_snoop(line_in(order[step]), 0);
      for (int step = 0; step < 7; step++) void'(fabric.send_snoop(line_in(order[step]), 0));
      while (snoop_times(key).t_arrive < 0) @(posedge clk);
      repeat (FORWARD_LIMIT) @(posedge clk);

      foreach (snoop_turn_taken[other]) snoop_turn_taken[other] = 0;
      snoop_turn_slice = slice;
      takes = 0;
      while (snoop_times(key_under_test).t_taken < 0 && takes < 16) begin
        cluster.snp_tokens = 1;
        start = cycle;
        while (cluster.snp_tokens > 0 && cycle - start < 50) @(posedge clk);
        takes++;
        repeat (SNOOP_TURN_GAP) @(posedge clk);
      end
      snoop_turn_slice = -1;
      cluster.snp_tokens = -1;
      if (snoop_times(key_under_test).t_taken < 0)
        fail($sformatf("snoop turns: the snoop of slice %0d not taken after %0d others", slice, takes));
      if (takes > most_takes) most_takes = takes;
      wait_idle(600);
    end
    $display("snoop turns: at most %0d snoops taken up to the one of the slice under test", most_takes);
  endtask

  // Retries from several home nodes, grants before their RetryAck, and grants for one
  // key in consecutive cycles while entries of several slices wait.
  task automatic test_retry();
    bit [41:0] lines[6];
    bit [41:0] line;
    int reissued;
    power_on();
    ahb.write(REG_HNMAP, 32'h0000_037E);
    fabric.latency_min = 10;
    fabric.latency_max = 40;
    fabric.retry_latency_max = 40;

    // a grant well before its RetryAck
    line = line_in(2);
    fabric.force_retry(line, 7'h7F, 4'h2, 1);
    fabric.retry_latency_max = 60;
    cluster.push(OP_READUNIQUE, line);
    wait_line(line, 0, AT_ISSUE, 100, "early grant");
    fabric.send_grant(7'h7F, 4'h2);
    wait_idle(400);
    if (line_time(line, 0, AT_REISSUE) < 0) fail("early grant: no reissue");
    fabric.retry_latency_max = 40;

    // RetryAck from a node other than the target
    line = line_in(4);
    fabric.force_retry(line, 7'h35, 4'h0, 0);
    cluster.push(OP_WRITEBACKFULL, line);
    wait_idle(400);

    // grants that wait in the pool for later RetryAcks
    fabric.send_grant(7'h00, 4'h1);
    fabric.send_grant(7'h00, 4'h1);
    repeat (20) @(posedge clk);
    for (int index = 0; index < 2; index++) begin
      lines[index] = line_in(index + 5);
      fabric.force_retry(lines[index], 7'h00, 4'h1, 1);
      cluster.push(OP_CLEANUNIQUE, lines[index]);
    end
    wait_idle(400);

    // six slices wait on one key, then grants come in consecutive cycles
    scoreboard.forget_histories();
    for (int index = 0; index < 6; index++) begin
      lines[index] = line_in(index);
      fabric.force_retry(lines[index], 7'h7F, 4'h1, 1);
      cluster.push(index % 2 ? OP_READSHARED : OP_WRITEUNIQUEFULL, lines[index]);
    end
    repeat (120) @(posedge clk);
    for (int index = 0; index < 6; index++)
      if (line_time(lines[index], 0, AT_ISSUE) < 0) fail("several slices: request not issued");
    for (int round = 0; round < 2; round++) begin
      for (int grant = 0; grant < 3; grant++) begin
        fabric.send_grant(7'h7F, 4'h1);
        @(posedge clk);
      end
      repeat (80) @(posedge clk);
      reissued = 0;
      for (int index = 0; index < 6; index++) if (line_time(lines[index], 0, AT_REISSUE) >= 0) reissued++;
      if (reissued != 3 * (round + 1))
        fail($sformatf("%0d entries reissued after %0d grants for their key", reissued, 3 * (round + 1)));
    end
    wait_idle(400);

    // a RetryAck to every free entry
    // An entry that took one would keep its retry state into its next request and ask for a key
    // that no home grants, so the sweep below would hang.
    for (int txnid = 0; txnid < 512; txnid++) begin
      fabric.send_rsp(7'h55, 12'(txnid), RSP_RETRYACK, 12'h000, 4'h6);
      @(posedge clk);
    end
    check_error_register(ERROR_UNEXPECTED, "RetryAck to every free entry");
    ahb.write(REG_ERROR, 32'h0000_0001);

    // every entry of every slice retried, with RetryAcks late enough that all are in use
    // PCrdTypes 8 and 9 exercise the top bit of each key, and each reissue gets a second
    // RetryAck at once, which the engine must refuse.
    begin
      bit [41:0] base = rng.line();
      fabric.retry_percent = 100;
      fabric.retry_latency_min = 650;
      fabric.retry_latency_max = 750;
      fabric.early_grant_percent = 30;
      fabric.alternate_retry_percent = 20;
      fabric.pcrd_types = 2;
      fabric.pcrd_type_high = 1;
      fabric.retry_reissue = 1;
      for (int index = 0; index < 512; index++) begin
        while (cluster.waiting() > 3) @(posedge clk);
        cluster.push(rng.chance(70) ? 4'(rng.below(5)) : 4'(5 + rng.below(11)), spread_line(base, index));
      end
      wait_idle(4000);
      fabric.retry_latency_min = 1;
      fabric.retry_latency_max = 40;
      fabric.pcrd_type_high = 0;
      fabric.retry_reissue = 0;
      ahb.write(REG_ERROR, 32'h0000_0001);
    end

    // random retries from eight keys, with early grants and snoops
    fabric.retry_percent = 40;
    fabric.early_grant_percent = 40;
    fabric.alternate_retry_percent = 20;
    fabric.pcrd_types = 2;
    fabric.snoop_permille = 20;
    cluster.rsp_ready_percent = 80;
    for (int index = 0; index < 300; index++) begin
      while (cluster.waiting() > 4) @(posedge clk);
      cluster.push(4'(rng.below(16)), rng.chance(30) ? colliding_line(lines[index % 6], index % 4) : rng.line());
    end
    fabric.snoop_permille = 0;
    wait_idle(2000);
    fabric.retry_percent = 0;
    $display("retry run: %0d RetryAcks and %0d PCrdGrants sent", fabric.retries_sent, fabric.grants_sent);
  endtask

  // TXREQ credits withheld, cl_rdat_ready low for 500 cycles, and the other channels
  // stopped in between, with nothing lost or duplicated.
  task automatic test_backpressure();
    int start;
    int low_cycles = 0;
    bit [41:0] pool[48];
    power_on();
    fabric.latency_min = 30;
    fabric.latency_max = 120;
    fabric.snoop_permille = 30;
    fabric.retry_percent = 5;
    for (int index = 0; index < 48; index++) pool[index] = index < 24 ? rng.line() : colliding_line(pool[index - 24], 2);
    start = cycle;
    while (cycle < start + 2200) begin
      while (cluster.waiting() < 4) begin
        int draw = rng.below(100);
        bit [3:0] op = draw < 50 ? 4'(rng.below(5)) : draw < 75 ? 4'(11 + rng.below(5)) : 4'(5 + rng.below(6));
        cluster.push(op, rng.chance(20) ? pool[rng.below(48)] : rng.line());
      end
      @(posedge clk);
      case (cycle - start)
        200: fabric.withhold_txreq = 1;
        400: fabric.withhold_txreq = 0;
        500: cluster.rdat_stop = 1;
        600: cluster.rsp_stop = 1;
        700: cluster.snp_stop = 1;
        750: fabric.withhold_txrsp = 1;
        900: begin
          cluster.rsp_stop = 0;
          cluster.snp_stop = 0;
        end
        950: fabric.withhold_txrsp = 0;
        1000: cluster.rdat_stop = 0;
        1300: begin
          fabric.txreq_credit_percent = 30;
          fabric.txrsp_credit_percent = 30;
          cluster.rdat_ready_percent = 40;
          cluster.rsp_ready_percent = 40;
          cluster.snp_ready_percent = 40;
        end
        default: ;
      endcase
      if (cycle - start >= 500 && cycle - start < 1000 && cl_rdat_valid === 1'b1) low_cycles++;
    end
    if (low_cycles == 0) fail("no line waited while cl_rdat_ready was low");
    fabric.snoop_permille = 0;
    fabric.txreq_credit_percent = 100;
    fabric.txrsp_credit_percent = 100;
    cluster.rdat_ready_percent = 100;
    cluster.rsp_ready_percent = 100;
    cluster.snp_ready_percent = 100;
    wait_idle(2000);
    $display("back-pressure run: %0d requests, %0d beats, %0d responses, %0d snoops", scoreboard.accepted_count,
             scoreboard.read_beat_count, scoreboard.response_count, scoreboard.snoop_forward_count);
    txreq_turns();
    response_passed_over();
    response_group_steps();
    compack_passed_over();
    compack_group_steps();
    request_passed_over();
    request_group_steps();
  endtask

  // Group steps for the CompAck pick, as for the response pick: every slice holds 8g + 4 reads,
  // CleanUniques and MakeUniques for g = 1 to 6 in turn while a TXRSP credit comes on 75% of the
  // cycles. In a full slice group 7 is the only group above a pointer in group 6, so the full
  // phase covers g = 7.
  task automatic compack_group_steps();
    // The TXRSP merge gives each slice one CompAck in eight, some 110 in a step.
    localparam int STEP = 1200;
    bit [41:0] base = rng.line();
    bit [41:0] lines[8][$];
    int total = 0;
    string mosts = "";

    fabric.latency_min = 2;
    fabric.latency_max = 2;
    fabric.beat_gap_max = 0;
    fabric.txrsp_credit_limit = 2;
    fabric.txrsp_credit_percent = 75;
    cluster.answer_delay_min = 0;
    cluster.answer_delay_max = 0;
    cluster.datasent_percent = 0;
    scoreboard.forget_histories();
    for (int group = 1; group < 7; group++) begin
      int start = cycle;
      while (cycle - start < STEP) begin
        if (cluster.waiting() < 2) refill_below(8 * group + 4, base, OP_READSHARED, 4, lines);
        @(posedge clk);
      end
    end
    fabric.txrsp_credit_percent = 100;
    fabric.txrsp_credit_limit = 15;
    wait_idle(2000);
    cluster.set_defaults();

    for (int slice = 0; slice < 8; slice++) begin
      int taken[$];
      int acked[$];
      int worst;
      int most;
      foreach (lines[slice][index]) begin
        int at_beat = line_time(lines[slice][index], 0, AT_BEAT1);
        taken.push_back(at_beat >= 0 ? at_beat : line_time(lines[slice][index], 0, AT_COMP_OUT));
        acked.push_back(line_time(lines[slice][index], 0, AT_ACK));
        if (acked[index] < 0) fail($sformatf("no CompAck for line %h", lines[slice][index]));
      end
      most = passed_over(taken, acked, worst);
      if (most > PASS_LIMIT)
        fail($sformatf("CompAck of line %h sent after %0d CompAcks of slice %0d whose lines or Comps were taken later (group steps)",
                       lines[slice][worst], most, slice));
      total += lines[slice].size();
      mosts = {mosts, $sformatf(" %0d", most)};
    end
    $display("CompAck group steps: %0d requests, most passes in slices 0 to 7:%s", total, mosts);
  endtask

  // Group steps for the issue pick: every slice holds 8g + 4 requests for g = 1 to 6 in turn while
  // a TXREQ credit comes on 70% of the cycles.
  task automatic request_group_steps();
    // The TXREQ merge gives each slice one issue in eight, some 100 in a step.
    localparam int STEP = 1200;
    bit [41:0] base = rng.line();
    bit [41:0] lines[8][$];
    int total = 0;
    string mosts = "";

    fabric.latency_min = 2;
    fabric.latency_max = 2;
    fabric.txreq_credit_percent = 70;
    fabric.txreq_credit_limit = 2;
    scoreboard.forget_histories();
    for (int group = 1; group < 7; group++) begin
      int start = cycle;
      while (cycle - start < STEP) begin
        if (cluster.waiting() < 2) refill_below(8 * group + 4, base, 0, 16, lines);
        @(posedge clk);
      end
    end
    fabric.txreq_credit_percent = 100;
    fabric.txreq_credit_limit = 15;
    wait_idle(2000);

    for (int slice = 0; slice < 8; slice++) begin
      int accepted[$];
      int issued[$];
      int worst;
      int most;
      foreach (lines[slice][index]) begin
        accepted.push_back(line_time(lines[slice][index], 0, AT_ACCEPT));
        issued.push_back(line_time(lines[slice][index], 0, AT_ISSUE));
      end
      most = passed_over(accepted, issued, worst);
      if (most > PASS_LIMIT)
        fail($sformatf("request to line %h issued after %0d requests of slice %0d that were taken later (group steps)",
                       lines[slice][worst], most, slice));
      total += lines[slice].size();
      mosts = {mosts, $sformatf(" %0d", most)};
    end
    $display("request group steps: %0d requests, most passes in slices 0 to 7:%s", total, mosts);
  endtask

  // Three reads of every slice wait at the TXREQ merge, and then the link credits come one at a
  // time with gaps of 0 to 7 cycles. The credits that the engine still holds go first, to reads
  // of their own.
  task automatic txreq_turns();
    bit [41:0] base = rng.line();
    int held;
    int start;
    fabric.txreq_tokens = 0;
    repeat (4) @(posedge clk);
    held = fabric.txreq_credits;
    for (int index = 0; index < held; index++) cluster.push(OP_READSHARED, spread_line(base, 64 + index));
    start = cycle;
    while (fabric.txreq_credits > 0 && cycle - start < 200) @(posedge clk);
    if (fabric.txreq_credits > 0) fail($sformatf("the engine still holds %0d TXREQ credits", fabric.txreq_credits));

    foreach (turn_sent[slice]) turn_sent[slice] = 0;
    for (int round = 0; round < TURN_ROUNDS; round++) begin
      for (int slice = 0; slice < 8; slice++) cluster.push(OP_READSHARED, spread_line(base, round * 8 + slice));
    end
    repeat (60) @(posedge clk);
    turns_on = 1;
    for (int flit = 0; flit < 8 * TURN_ROUNDS; flit++) begin
      int gap = rng.below(8);
      fabric.txreq_tokens = 1;
      start = cycle;
      while (turn_sent.sum() == flit && cycle - start < 50) @(posedge clk);
      repeat (gap) @(posedge clk);
    end
    turns_on = 0;
    if (turn_sent.sum() != 8 * TURN_ROUNDS)
      fail($sformatf("%0d TXREQ flits on %0d credits", turn_sent.sum(), 8 * TURN_ROUNDS));
    fabric.txreq_tokens = -1;
    wait_idle(2000);
    $display("TXREQ turns: %0d flits, %0d from each slice", turn_sent.sum(), TURN_ROUNDS);
  endtask

  // How often a request of a slice was passed over: by requests of the slice that started
  // after it and ended first. One that has not ended (-1) is passed by every later one that has.
  function automatic int passed_by(input int starts[$], input int ends[$], input int index);
    int count = 0;
    foreach (starts[other]) begin
      if (starts[other] > starts[index] && ends[other] >= 0 && (ends[index] < 0 || ends[other] < ends[index]))
        count++;
    end
    return count;
  endfunction

  // the request passed over most often, and how often
  function automatic int passed_over(input int starts[$], input int ends[$], output int worst);
    int most = -1;
    worst = -1;
    foreach (starts[index]) begin
      int count;
      if (starts[index] < 0) continue;
      count = passed_by(starts, ends, index);
      if (count > most) begin
        most = count;
        worst = index;
      end
    end
    return most;
  endfunction

  // Refills go to the slice with the fewest requests live or still queued at the cluster. The
  // cluster offers its requests in order, so one to a full slice would hold back the refills of
  // entries that other slices have freed.
  function automatic int emptiest_slice();
    int emptiest = 0;
    int fewest = -1;
    int live[8];
    scoreboard.live_by_slice(live);
    for (int slice = 0; slice < 8; slice++) begin
      int count = live[slice] + cluster.waiting_for_slice(slice);
      if (fewest < 0 || count < fewest) begin
        fewest = count;
        emptiest = slice;
      end
    end
    return emptiest;
  endfunction

  function automatic void refill(input bit [41:0] base, input bit [3:0] first_op, input int ops,
                                 ref bit [41:0] lines[8][$]);
    int slice = emptiest_slice();
    lines[slice].push_back(spread_line(base, 8 * lines[slice].size() + slice));
    cluster.push(4'(first_op + rng.below(ops)), lines[slice][lines[slice].size() - 1]);
  endfunction

  // A request to the emptiest slice, unless that slice already holds limit requests.
  function automatic void refill_below(input int limit, input bit [41:0] base, input bit [3:0] first_op,
                                       input int ops, ref bit [41:0] lines[8][$]);
    int live[8];
    int slice = emptiest_slice();
    scoreboard.live_by_slice(live);
    if (live[slice] + cluster.waiting_for_slice(slice) >= limit) return;
    lines[slice].push_back(spread_line(base, 8 * lines[slice].size() + slice));
    cluster.push(4'(first_op + rng.below(ops)), lines[slice][lines[slice].size() - 1]);
  endfunction

  // Dataless requests and writes fill all 64 entries of every slice with responses that wait on
  // cl_rdat_rsp_ready: 38, then A, then 25 more in each slice. The cluster then takes a response
  // every cycle for WINDOW cycles, and longer while some A still waits, while new requests refill
  // every freed entry.
  task automatic response_passed_over();
    localparam int AHEAD = 38;
    // The return merge gives each slice one response in eight cycles, so the window adds some 125
    // responses a slice to the 64 of the fill. A member that its group skips while others of the
    // group wait is passed by seven responses in eight. Only later ones count, so it is passed
    // more than 63 times once the 64 of the fill are out and some 75 more have gone.
    localparam int WINDOW = 1000;
    localparam int GIVE_UP = 2 * WINDOW;
    // At most the 38 ahead and 63 later responses of the slice go first, before each of them the
    // round-robin merge takes at most one response of every other slice, and the return path adds
    // a few cycles.
    localparam int DELIVERY_LIMIT = 8 * (AHEAD + PASS_LIMIT + 1) + 40;
    bit [41:0] base = rng.line();
    bit [41:0] lines[8][$];
    int start;
    int total = 0;
    int slowest = 0;
    string mosts = "";

    fabric.latency_min = 2;
    fabric.latency_max = 2;
    fabric.split_write_percent = 0;
    scoreboard.forget_histories();
    cluster.rsp_stop = 1;
    for (int index = 0; index < 64; index++) begin
      for (int slice = 0; slice < 8; slice++) begin
        lines[slice].push_back(spread_line(base, 8 * index + slice));
        cluster.push(4'(7 + rng.below(9)), lines[slice][index]);
      end
    end
    for (int slice = 0; slice < 8; slice++) begin
      foreach (lines[slice][index]) wait_line(lines[slice][index], 0, AT_COMP_IN, 800, "responses in full slices");
    end
    repeat (10) @(posedge clk);

    start = cycle;
    cluster.rsp_stop = 0;
    while (cycle - start < GIVE_UP) begin
      bit all_delivered = 1;
      for (int slice = 0; slice < 8; slice++)
        if (line_time(lines[slice][AHEAD], 0, AT_COMP_OUT) < 0) all_delivered = 0;
      if (all_delivered && cycle - start >= WINDOW) break;
      if (cluster.waiting() < 2) refill(base, 7, 9, lines);
      @(posedge clk);
    end
    wait_idle(2000);

    for (int slice = 0; slice < 8; slice++) begin
      int arrived[$];
      int delivered[$];
      int worst;
      int most;
      foreach (lines[slice][index]) begin
        arrived.push_back(line_time(lines[slice][index], 0, AT_COMP_IN));
        delivered.push_back(line_time(lines[slice][index], 0, AT_COMP_OUT));
      end
      if (delivered[AHEAD] < 0 || delivered[AHEAD] - start > GIVE_UP)
        fail($sformatf("response of A of slice %0d (line %h) not on cl_rdat_rsp within %0d cycles of ready", slice,
                       lines[slice][AHEAD], GIVE_UP));
      else if (delivered[AHEAD] - start > DELIVERY_LIMIT)
        fail($sformatf("response of A of slice %0d (line %h) on cl_rdat_rsp %0d cycles after ready, limit %0d",
                       slice, lines[slice][AHEAD], delivered[AHEAD] - start, DELIVERY_LIMIT));
      else if (delivered[AHEAD] - start > slowest) slowest = delivered[AHEAD] - start;
      most = passed_over(arrived, delivered, worst);
      if (most > PASS_LIMIT)
        fail($sformatf("response of line %h reached cl_rdat_rsp after %0d responses of slice %0d that arrived later",
                       lines[slice][worst], most, slice));
      total += lines[slice].size();
      mosts = {mosts, $sformatf(" %0d", most)};
    end
    $display("response passed over: %0d responses, each A delivered within %0d cycles, most passes in slices 0 to 7:%s",
             total, slowest, mosts);
  endtask

  // Responses wait in the low groups of every slice only. Each slice holds 8g + 4 requests for
  // g = 1 to 7 in turn, so group g is the highest group with waiting entries while the groups
  // below it are refilled as they drain. A group pick that misses group g when it is the only
  // group above its pointer falls back to the lowest group, and group g then waits for as long
  // as the groups below it have members. Full slices never show that.
  task automatic response_group_steps();
    // The cluster takes a response every other cycle, half the rate at which requests can come,
    // so responses queue in every slice. The return merge then gives each slice one response in
    // 16 cycles, some 100 in a step, and an entry of a skipped group is passed by every one of
    // them that arrived after it.
    localparam int STEP = 1600;
    bit [41:0] base = rng.line();
    bit [41:0] lines[8][$];
    int total = 0;
    string mosts = "";

    fabric.latency_min = 2;
    fabric.latency_max = 2;
    fabric.split_write_percent = 0;
    scoreboard.forget_histories();
    for (int group = 1; group < 8; group++) begin
      int start = cycle;
      while (cycle - start < STEP) begin
        if (cluster.waiting() < 2) refill_below(8 * group + 4, base, 7, 9, lines);
        cluster.rsp_stop = !cluster.rsp_stop;
        @(posedge clk);
      end
    end
    cluster.rsp_stop = 0;
    wait_idle(2000);

    for (int slice = 0; slice < 8; slice++) begin
      int arrived[$];
      int delivered[$];
      int worst;
      int most;
      foreach (lines[slice][index]) begin
        arrived.push_back(line_time(lines[slice][index], 0, AT_COMP_IN));
        delivered.push_back(line_time(lines[slice][index], 0, AT_COMP_OUT));
      end
      most = passed_over(arrived, delivered, worst);
      if (most > PASS_LIMIT)
        fail($sformatf("response of line %h reached cl_rdat_rsp after %0d responses of slice %0d that arrived later (group steps)",
                       lines[slice][worst], most, slice));
      total += lines[slice].size();
      mosts = {mosts, $sformatf(" %0d", most)};
    end
    $display("response group steps: %0d responses, most passes in slices 0 to 7:%s", total, mosts);
  endtask

  // Reads, CleanUniques and MakeUniques fill all 64 entries of every slice while the TXRSP credits
  // are held back. Credits then come on 75% of the cycles, at most two held, while new requests
  // refill every freed entry, and a snoop every 50 cycles adds snoop responses on TXRSP.
  task automatic compack_passed_over();
    // Lines return on cl_rdat at one in two cycles for all slices together, too slow to keep eight
    // CompAck lanes full. The Comps of CleanUnique and MakeUnique come back on cl_rdat_rsp beside
    // them, so the CompAcks outpace the credits.
    localparam int CREDIT_PERCENT = 75;
    // The TXRSP merge turns over the eight slices and the snoop responses, and the credits carry
    // some 600 CompAcks in the window and its drain, so each slice sends some 75 after the 64 of
    // the fill.
    localparam int CYCLES = 1000;
    // A CompAck waits for at most 63 others of its slice, and before each of them and before
    // itself the round-robin merge sends at most one flit of each of its other eight queues. That
    // is 576 flits at the credit rate, and the limit is twice that for the random credits.
    localparam int ACK_LIMIT = 2 * 9 * (PASS_LIMIT + 1) * 100 / CREDIT_PERCENT;
    bit [41:0] base = rng.line();
    bit [41:0] snooped = rng.line();
    bit [41:0] lines[8][$];
    int snoops = 0;
    int start;
    int total = 0;
    int slowest_slice = -1;
    int slowest = -1;
    int wait_cycles = 0;
    string mosts = "";

    fabric.latency_min = 2;
    fabric.latency_max = 2;
    fabric.beat_gap_max = 0;
    fabric.txrsp_credit_limit = 2;
    cluster.answer_delay_min = 0;
    cluster.answer_delay_max = 0;
    cluster.datasent_percent = 0;
    scoreboard.forget_histories();
    fabric.withhold_txrsp = 1;
    for (int index = 0; index < 64; index++) begin
      for (int slice = 0; slice < 8; slice++) begin
        lines[slice].push_back(spread_line(base, 8 * index + slice));
        cluster.push(4'(OP_READSHARED + rng.below(4)), lines[slice][index]);
      end
    end
    for (int slice = 0; slice < 8; slice++) begin
      foreach (lines[slice][index]) wait_line(lines[slice][index], 0, AT_ACCEPT, 800, "requests in full slices");
    end

    // credits on 75% of the cycles, and a new request as soon as the last is taken
    fabric.txrsp_credit_percent = CREDIT_PERCENT;
    fabric.withhold_txrsp = 0;
    start = cycle;
    while (cycle - start < CYCLES) begin
      if (cluster.waiting() < 2) refill(base, OP_READSHARED, 4, lines);
      if ((cycle - start) % 50 == 49) begin
        void'(fabric.send_snoop(spread_line(snooped, snoops), 0));
        snoops++;
      end
      @(posedge clk);
    end
    fabric.txrsp_credit_percent = 100;
    fabric.txrsp_credit_limit = 15;
    wait_idle(2000);
    cluster.set_defaults();

    // A CompAck waits from beat 1 of its line, or from its Comp, and not before the credits return.
    for (int slice = 0; slice < 8; slice++) begin
      int taken[$];
      int acked[$];
      int worst;
      int most;
      foreach (lines[slice][index]) begin
        int at_beat = line_time(lines[slice][index], 0, AT_BEAT1);
        int at_ack = line_time(lines[slice][index], 0, AT_ACK);
        int wait_here;
        taken.push_back(at_beat >= 0 ? at_beat : line_time(lines[slice][index], 0, AT_COMP_OUT));
        acked.push_back(at_ack);
        wait_here = at_ack - (taken[index] > start ? taken[index] : start);
        if (at_ack < 0) fail($sformatf("no CompAck for line %h", lines[slice][index]));
        else if (slowest < 0 || wait_here > wait_cycles) begin
          slowest_slice = slice;
          slowest = index;
          wait_cycles = wait_here;
        end
      end
      most = passed_over(taken, acked, worst);
      if (most > PASS_LIMIT)
        fail($sformatf("CompAck of line %h sent after %0d CompAcks of slice %0d whose lines or Comps were taken later",
                       lines[slice][worst], most, slice));
      total += lines[slice].size();
      mosts = {mosts, $sformatf(" %0d", most)};
    end
    if (slowest >= 0 && wait_cycles > ACK_LIMIT)
      fail($sformatf("CompAck of line %h sent %0d cycles after the cluster took its line or Comp, limit %0d",
                     lines[slowest_slice][slowest], wait_cycles, ACK_LIMIT));
    $display("CompAck passed over: %0d requests, longest wait %0d cycles, most passes in slices 0 to 7:%s", total,
             wait_cycles, mosts);
  endtask

  // Requests of random opcodes fill all 64 entries of every slice with no TXREQ credit held: 44,
  // then A, then 19 more in each slice. Credits then come on 70% of the cycles, at most two held,
  // for WINDOW cycles and longer while some A still waits, while new requests refill every freed
  // entry. The credits that the engine holds are spent first on reads of their own.
  task automatic request_passed_over();
    localparam int AHEAD = 44;
    localparam int CREDIT_PERCENT = 70;
    // The TXREQ merge gives each slice one issue in eight, and the credits carry about one
    // request in two cycles, so the window adds some 95 issues a slice to the 64 of the fill.
    localparam int WINDOW = 1500;
    localparam int GIVE_UP = 2 * WINDOW;
    bit [41:0] base = rng.line();
    bit [41:0] spent = rng.line();
    bit [41:0] lines[8][$];
    int held;
    int start;
    int total = 0;
    int slowest = 0;
    string mosts = "";

    fabric.latency_min = 2;
    fabric.latency_max = 2;
    fabric.withhold_txreq = 1;
    repeat (4) @(posedge clk);
    held = fabric.txreq_credits;
    for (int index = 0; index < held; index++) cluster.push(OP_READSHARED, spread_line(spent, 64 + index));
    start = cycle;
    while (fabric.txreq_credits > 0 && cycle - start < 200) @(posedge clk);
    if (fabric.txreq_credits > 0) fail($sformatf("the engine still holds %0d TXREQ credits", fabric.txreq_credits));

    scoreboard.forget_histories();
    for (int index = 0; index < 64; index++) begin
      for (int slice = 0; slice < 8; slice++) begin
        lines[slice].push_back(spread_line(base, 8 * index + slice));
        cluster.push(4'(rng.below(16)), lines[slice][index]);
      end
    end
    for (int slice = 0; slice < 8; slice++) begin
      for (int index = 0; index <= AHEAD; index++)
        wait_line(lines[slice][index], 0, AT_ACCEPT, 800, "requests ahead of A");
    end
    // A spent read that got a RetryAck keeps its entry until the credits return, so the last few
    // requests may still wait at the cluster here.
    start = cycle;
    while (cluster.waiting() > 0 && cycle - start < 200) @(posedge clk);
    repeat (20) @(posedge clk);

    // credits on 70% of the cycles, and a new request as soon as the last is taken
    fabric.txreq_credit_percent = CREDIT_PERCENT;
    fabric.txreq_credit_limit = 2;
    fabric.withhold_txreq = 0;
    start = cycle;
    while (cycle - start < GIVE_UP) begin
      bit all_issued = 1;
      for (int slice = 0; slice < 8; slice++) if (line_time(lines[slice][AHEAD], 0, AT_ISSUE) < 0) all_issued = 0;
      if (all_issued && cycle - start >= WINDOW) break;
      if (cluster.waiting() < 2) refill(base, 0, 16, lines);
      @(posedge clk);
    end
    fabric.txreq_credit_percent = 100;
    fabric.txreq_credit_limit = 15;
    wait_idle(2000);

    for (int slice = 0; slice < 8; slice++) begin
      int accepted[$];
      int issued[$];
      int worst;
      int most;
      foreach (lines[slice][index]) begin
        accepted.push_back(line_time(lines[slice][index], 0, AT_ACCEPT));
        issued.push_back(line_time(lines[slice][index], 0, AT_ISSUE));
      end
      if (issued[AHEAD] < 0 || issued[AHEAD] - start > GIVE_UP)
        fail($sformatf("request A of slice %0d (line %h) not issued within %0d cycles of the credits' return", slice,
                       lines[slice][AHEAD], GIVE_UP));
      else if (issued[AHEAD] - start > slowest) slowest = issued[AHEAD] - start;
      most = passed_over(accepted, issued, worst);
      if (most > PASS_LIMIT)
        fail($sformatf("request to line %h issued after %0d requests of slice %0d that were taken later",
                       lines[slice][worst], most, slice));
      total += lines[slice].size();
      mosts = {mosts, $sformatf(" %0d", most)};
    end
    $display("request passed over: %0d requests, each A issued within %0d cycles, most passes in slices 0 to 7:%s",
             total, slowest, mosts);
  endtask

  // Random traffic of every kind for the reset run.
  task automatic busy_traffic(input int cycles);
    int start = cycle;
    while (cycle < start + cycles) begin
      while (cluster.waiting() < 4) cluster.push(4'(rng.below(16)), rng.line());
      @(posedge clk);
    end
  endtask

  // rst_n in mid-traffic with flits on every channel, and an access on every port in
  // the first cycle after each reset.
  task automatic test_reset();
    bit [41:0] line;
    int access;
    ahb_result_t result;

    // power-on reset, with a write of NODE whose address phase is at edge 0
    #(low_ns * 0.4);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    fabric.latency_min = 0;
    fabric.latency_max = 0;
    line = line_in(3);
    cluster.push(OP_READSHARED, line);
    cluster.inject_snprsp(3'd5);
    access = ahb.queue(1, REG_NODE, 32'h0000_0311, 3'd2, 2'b10, 1, 0, 0, 0);
    repeat (2) @(posedge clk);
    release_reset();
    fabric.send_grant(7'h21, 4'h4);
    check_first_edges(1, 1, 1);
    ahb.wait_result(access, result);
    if (result.error) fail("write of NODE in the first cycle got ERROR");
    if (result.completion_edge != 4)
      fail($sformatf("write of NODE in the first cycle completed at edge %0d", result.completion_edge));
    fabric.latency_min = 5;
    fabric.latency_max = 40;
    ahb.check(REG_NODE, 32'h0000_0311, "NODE written in the first cycle");
    wait_idle(400);
    check_error_register(ERROR_SNPRSP_TAG, "answer with no snoop at edge 4");
    ahb.write(REG_ERROR, 32'h0000_000F);

    // the grant sent at once found its RetryAck now
    line = line_in(1);
    fabric.force_retry(line, 7'h21, 4'h4, 1);
    cluster.push(OP_READONCE, line);
    wait_idle(400);

    // mid-traffic reset once every channel carries flits
    fabric.latency_min = 2;
    fabric.latency_max = 30;
    fabric.snoop_permille = 150;
    cluster.answer_delay_max = 3;
    begin
      int start = cycle;
      bit all_busy = 0;
      busy_traffic(300);
      while (!all_busy && cycle < start + 3000) begin
        while (cluster.waiting() < 4) cluster.push(4'(rng.below(16)), rng.line());
        @(posedge clk);
        all_busy = cycle - scoreboard.last_txreq < 2 && cycle - scoreboard.last_txrsp < 2 &&
                   cycle - scoreboard.last_rxrsp < 2 && cycle - scoreboard.last_rxdat < 2 &&
                   cycle - scoreboard.last_rxsnp < 2 && scoreboard.outstanding_requests() > 20;
      end
      if (!all_busy) fail("no cycle with flits on every channel before the reset");
      $display("reset asserted at cycle %0d with %0d requests and %0d snoops outstanding", cycle,
               scoreboard.outstanding_requests(), scoreboard.outstanding_snoops());
    end
    assert_reset(0.37);
    fabric.snoop_permille = 0;
    repeat (5) @(posedge clk);

    // after it: a read of NODE at edge 0 returns the reset value
    line = line_in(6);
    cluster.push(OP_READUNIQUE, line);
    cluster.inject_snprsp(3'd2);
    access = ahb.queue(0, REG_NODE, 32'h0, 3'd2, 2'b10, 1, 0, 0, 0);
    repeat (2) @(posedge clk);
    release_reset();
    void'(fabric.send_snoop(line_in(2), 0));
    check_first_edges(1, 1, 1);
    ahb.wait_result(access, result);
    if (result.error || result.data !== 32'h0000_0001)
      fail($sformatf("read of NODE in the first cycle returned 0x%08h, error %0d", result.data, result.error));
    if (result.completion_edge != 4)
      fail($sformatf("read in the first cycle completed at edge %0d", result.completion_edge));
    busy_traffic(600);
    wait_idle(1000);
    check_error_register(ERROR_SNPRSP_TAG, "after the second reset");
    ahb.write(REG_ERROR, 32'h0000_0008);

    // a short reset while CompAcks wait for TXRSP credits, with a write of HNMAP whose
    // address phase is at edge 2; every slice must send CompAcks again afterwards
    fabric.latency_min = 2;
    fabric.latency_max = 10;
    for (int index = 0; index < 48; index++) cluster.push(OP_READSHARED, line_in(index % 8));
    repeat (20) @(posedge clk);
    fabric.withhold_txrsp = 1;
    repeat (120) @(posedge clk);
    assert_reset(0.61);
    fabric.withhold_txrsp = 0;
    repeat (4) @(posedge clk);
    access = ahb.queue(1, REG_HNMAP, 32'h0000_0130, 3'd2, 2'b10, 1, 0, 0, 2);
    release_reset();
    ahb.wait_result(access, result);
    if (result.error || result.completion_edge != 4)
      fail($sformatf("write of HNMAP at edge 2 completed at edge %0d, error %0d", result.completion_edge, result.error));
    ahb.check(REG_HNMAP, 32'h0000_0130, "HNMAP written at edge 2");
    ahb.write(REG_HNMAP, 32'h0000_0320);
    for (int index = 0; index < 64; index++) cluster.push(4'(rng.below(7)), line_in(index % 8));
    busy_traffic(300);
    wait_idle(1000);

    reset_cuts_held_transfer();
    reset_after_snoop_flit();
    reset_with_homes_running();
  endtask

  // rst_n falls in the cycle after a snoop flit crosses RXSNP, while the port register holds
  // it, and no other traffic runs. The reset drops the snoop, so after the release no snoop may
  // reach cl_snp and no flit may leave on TXRSP until a new snoop comes. The reset must also
  // leave every snoop slot and every slice's snoop credit free: one snoop to each slice, all
  // eight outstanding at once, must then each be forwarded and answered.
  task automatic reset_after_snoop_flit();
    localparam int WATCH = 300;
    int start;
    bit snp_seen = 0;
    bit txrsp_seen = 0;
    wait_idle(400);
    void'(fabric.send_snoop(line_in(5), 0));
    start = cycle;
    do begin
      @(posedge clk);
      #(period_ns * 0.37);
    end while (scoreboard.last_rxsnp != cycle - 1 && cycle < start + 100);
    if (scoreboard.last_rxsnp != cycle - 1) begin
      fail("bench error: the snoop flit did not cross RXSNP within 100 cycles");
      return;
    end
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    release_reset();
    start = cycle;
    while (cycle < start + WATCH) begin
      @(posedge clk);
      #(period_ns * 0.37);
      if (cl_snp_valid === 1'b1 && !snp_seen) begin
        fail($sformatf("cl_snp_valid high %0d cycles after a reset that came after the last snoop flit, address %h",
                       cycle - start, cl_snp_addr));
        snp_seen = 1;
      end
      if (chi_txrsp_flitv === 1'b1 && !txrsp_seen) begin
        fail($sformatf("TXRSP flit, opcode 0x%02h, %0d cycles after a reset with nothing outstanding",
                       chi_txrsp_flit[34:30], cycle - start));
        txrsp_seen = 1;
      end
    end
    for (int slice = 0; slice < 8; slice++) void'(fabric.send_snoop(line_in(slice), 0));
    wait_idle(400);
    if (scoreboard.outstanding_snoops() > 0)
      fail($sformatf("%0d of the eight snoops sent after the reset were not answered",
                     scoreboard.outstanding_snoops()));
  endtask

  // A write of NODE whose address phase is at edge 0 waits in its data phase, and rst_n falls
  // again 0.7 ns after edge 1. The AHB-Lite master and the other slaves of the segment are not
  // reset and sample HREADY at the clock, so ahb_hreadyout must rise just after edge 2, the first
  // edge after the fall, as every control output changes only just after an edge.
  task automatic reset_cuts_held_transfer();
    int access;
    ahb_result_t result;
    assert_reset(0.37);
    repeat (5) @(posedge clk);
    access = ahb.queue(1, REG_NODE, 32'h0000_0422, 3'd2, 2'b10, 1, 0, 0, 0);
    release_reset();

    // write taken at edge 0, reset 0.7 ns after edge 1
    watch_edges();
    #(high_ns * 0.5);
    if (ahb_hreadyout !== 1'b0) fail("write of NODE at edge 0 got no wait state");
    assert_reset(0.7 / period_ns);

    // ready from edge 2
    @(posedge clk);
    #(high_ns * 0.5);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("ahb_hreadyout %b, ahb_hresp %b after the first edge of the reset", ahb_hreadyout, ahb_hresp));
    repeat (6) @(posedge clk);
    check_edges("reset 0.7 ns after edge 1");

    // the master drops the transfer at the reset
    ahb.wait_result(access, result);
    release_reset();
    wait_idle(400);
    ahb.check(REG_NODE, 32'h0000_0001, "NODE after a reset that cut its write");
  endtask

  // One address phase of NODE with chosen qualifiers.
  task automatic ahb_poke(input bit select, input bit [1:0] kind, input bit block, input bit [31:0] data,
                          input bit expected);
    bit taken;
    ahb.poke(select, kind, block, data, taken);
    if (taken != expected) fail($sformatf("address phase with HSEL %0d, HTRANS %0d, HREADY %0d %s", select, kind,
                                          !block, taken ? "was taken" : "was not taken"));
    repeat (2) @(posedge clk);
  endtask

  // Registers, error responses, ERROR bits, occupancy and link bring-up.
  task automatic test_registers();
    bit [31:0] value;
    bit [41:0] line;
    bit [41:0] held_lines[$];
    bit [41:0] blocked_line;
    bit [41:0] behind_line;
    bit [41:0] waiting_line;
    bit [18:0] key;
    bit [2:0] slot;
    int rx_seen;
    int ack_edge;
    bit [11:0] bad_addresses[10] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC, 12'h006,
                                     12'h021};

    // links held back at first
    fabric.link_enable = 0;
    fabric.txack_delay = 16;
    #(low_ns * 0.4);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    release_reset();
    repeat (6) @(posedge clk);
    ahb.check(REG_STATUS, 32'h0, "STATUS before the links run");
    line = line_in(0);
    cluster.push(OP_READSHARED, line);
    repeat (30) @(posedge clk);
    ahb.check(REG_STATUS, 32'h1, "STATUS with the transmit link running");
    if (chi_rxlinkactiveack !== 1'b0) fail("chi_rxlinkactiveack high without chi_rxlinkactivereq");
    fabric.link_enable = 1;
    rx_seen = -1;
    ack_edge = -1;
    for (int step = 0; step < 6; step++) begin
      @(posedge clk);
      if (chi_rxlinkactivereq === 1'b1 && rx_seen < 0) rx_seen = cycle;
      if (chi_rxlinkactiveack === 1'b1 && ack_edge < 0) ack_edge = cycle;
    end
    if (rx_seen < 0 || ack_edge <= rx_seen || ack_edge > rx_seen + 2)
      fail($sformatf("chi_rxlinkactiveack first high at cycle %0d, chi_rxlinkactivereq at %0d", ack_edge, rx_seen));
    wait_idle(300);
    ahb.check(REG_STATUS, 32'h3, "STATUS with both links running");

    // reset values and read/write
    ahb.check(REG_ID, 32'h524E_4601, "ID");
    ahb.check(REG_NODE, 32'h0000_0001, "NODE reset value");
    ahb.check(REG_HNMAP, 32'h0000_0320, "HNMAP reset value");
    ahb.check(REG_ERROR, 32'h0, "ERROR reset value");
    for (int slice = 0; slice < 8; slice++) ahb.check(12'(REG_OCCUPANCY + 4 * slice), 32'h0, "OCCUPANCY reset value");
    ahb.write(REG_NODE, 32'hFFFF_FFFF);
    ahb.check(REG_NODE, 32'h0000_0FFF, "NODE all ones");
    ahb.write(REG_HNMAP, 32'hFFFF_FFFF);
    ahb.check(REG_HNMAP, 32'h0000_0F7F, "HNMAP all ones");
    ahb.write(REG_NODE, 32'h0000_0000);
    ahb.check(REG_NODE, 32'h0, "NODE zero");
    ahb.write(REG_HNMAP, 32'h0000_0000);
    ahb.check(REG_HNMAP, 32'h0, "HNMAP zero");
    ahb.write(REG_ID, 32'h0);
    ahb.write(REG_STATUS, 32'h0);
    ahb.write(REG_OCCUPANCY + 12'h8, 32'h7F);
    ahb.check(REG_ID, 32'h524E_4601, "ID after a write");
    ahb.check(REG_STATUS, 32'h3, "STATUS after a write");
    ahb.check(REG_OCCUPANCY + 12'h8, 32'h0, "OCCUPANCY after a write");
    ahb.write(REG_NODE, 32'h0000_0A42);
    ahb.write(REG_HNMAP, 32'h0000_0110);

    // error responses change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb.expect_error(1, REG_NODE, 3'(size));
      ahb.expect_error(0, REG_HNMAP, 3'(size));
    end
    foreach (bad_addresses[index]) begin
      ahb.expect_error(1, bad_addresses[index], 3'd2);
      ahb.expect_error(0, bad_addresses[index], 3'd2);
    end
    ahb.check(REG_NODE, 32'h0000_0A42, "NODE after refused writes");
    ahb.check(REG_HNMAP, 32'h0000_0110, "HNMAP after refused writes");

    // address phases that must not be taken, and one that must
    ahb_poke(0, 2'b10, 0, 32'h0000_0111, 0);
    ahb_poke(1, 2'b00, 0, 32'h0000_0222, 0);
    ahb_poke(1, 2'b01, 0, 32'h0000_0333, 0);
    ahb_poke(1, 2'b10, 1, 32'h0000_0444, 0);
    ahb.check(REG_NODE, 32'h0000_0A42, "NODE after address phases that were not taken");
    ahb_poke(1, 2'b11, 0, 32'h0000_0555, 1);
    ahb.check(REG_NODE, 32'h0000_0555, "NODE after a SEQ write");
    ahb.write(REG_NODE, 32'h0000_0001);
    ahb.write(REG_HNMAP, 32'h0000_0320);

    // occupancy: slice k holds k + 1 entries
    fabric.latency_min = 5;
    fabric.latency_max = 20;
    for (int slice = 0; slice < 8; slice++) begin
      for (int count = 0; count <= slice; count++) begin
        line = line_in(slice);
        fabric.hold(line, 1);
        held_lines.push_back(line);
        cluster.push(4'(rng.below(16)), line);
      end
    end
    repeat (80) @(posedge clk);
    for (int slice = 0; slice < 8; slice++) begin
      ahb.check(12'(REG_OCCUPANCY + 4 * slice), 32'(slice + 1), $sformatf("OCCUPANCY_%0d", slice));
      if (scoreboard.live_in_slice(slice) != slice + 1) fail("bench error: occupancy model");
    end

    // a full slice blocks the ingress head, and ready falls with both places taken
    for (int count = 0; count < 61; count++) begin
      line = line_in(2);
      fabric.hold(line, 1);
      held_lines.push_back(line);
      cluster.push(OP_READSHARED, line);
    end
    blocked_line = line_in(2);
    behind_line = line_in(4);
    waiting_line = line_in(5);
    cluster.push(OP_READSHARED, blocked_line);
    cluster.push(OP_READSHARED, behind_line);
    cluster.push(OP_READSHARED, waiting_line);
    repeat (100) @(posedge clk);
    ahb.check(REG_OCCUPANCY + 12'h8, 32'd64, "OCCUPANCY_2 of a full slice");
    ahb.check(REG_OCCUPANCY + 12'h10, 32'd5, "OCCUPANCY_4 behind a blocked head");
    if (cl_req_ready !== 1'b0) fail("cl_req_ready high with both ingress places taken");
    if (line_time(behind_line, 0, AT_ACCEPT) < 0) fail("second ingress place not taken");
    if (line_time(behind_line, 0, AT_ISSUE) >= 0) fail("request behind a blocked head went ahead of it");
    if (line_time(waiting_line, 0, AT_ACCEPT) >= 0) fail("third request taken with both ingress places full");
    foreach (held_lines[index]) fabric.release_line(held_lines[index]);
    wait_idle(600);
    for (int slice = 0; slice < 8; slice++) ahb.check(12'(REG_OCCUPANCY + 4 * slice), 32'h0, "OCCUPANCY after");

    // responses the cluster has not taken keep their entries
    // Each slice gets a CleanUnique, a write and a CleanShared while cl_rdat_rsp_ready is low. None may
    // be freed, and the CleanUnique may not send its CompAck, however long the responses wait.
    begin
      bit [3:0] waiting_ops[3] = '{OP_CLEANUNIQUE, OP_WRITEBACKFULL, OP_CLEANSHARED};
      bit [41:0] waiting_lines[$];
      bit [41:0] base = rng.line();
      cluster.rsp_stop = 1;
      for (int index = 0; index < 24; index++) begin
        line = spread_line(base, index);
        waiting_lines.push_back(line);
        cluster.push(waiting_ops[index / 8], line);
      end
      foreach (waiting_lines[index]) wait_line(waiting_lines[index], 0, AT_COMP_IN, 300, "responses waiting");
      repeat (40) @(posedge clk);
      for (int slice = 0; slice < 8; slice++)
        ahb.check(12'(REG_OCCUPANCY + 4 * slice), 32'd3, $sformatf("OCCUPANCY_%0d with its responses not taken", slice));
      cluster.rsp_stop = 0;
      wait_idle(400);
      for (int slice = 0; slice < 8; slice++)
        ahb.check(12'(REG_OCCUPANCY + 4 * slice), 32'h0, "OCCUPANCY after the responses were taken");
    end

    // unexpected messages, each with exactly its bit
    fabric.send_rsp(7'h20, 12'h0C5, RSP_COMP, 12'h010, 4'h0);
    check_error_register(ERROR_UNEXPECTED, "Comp for a free entry");
    ahb.write(REG_ERROR, 32'h0000_0000);
    check_error_register(ERROR_UNEXPECTED, "ERROR after writing 0");
    ahb.write(REG_ERROR, 32'h0000_0001);
    check_error_register(4'h0, "ERROR after clearing");
    fabric.send_rsp(7'h20, 12'h001, 5'h1F, 12'h000, 4'h0);
    check_error_register(ERROR_OPCODE, "unknown RSP opcode");
    ahb.write(REG_ERROR, 32'h0000_0002);
    fabric.send_dat(12'h001, 4'h7, 0);
    check_error_register(ERROR_OPCODE, "unknown DAT opcode");
    ahb.write(REG_ERROR, 32'h0000_000F);
    cluster.inject_snprsp(3'd6);
    check_error_register(ERROR_SNPRSP_TAG, "answer for an empty slot");
    ahb.write(REG_ERROR, 32'h0000_0008);

    // CompData for every free entry of every slice, each flagged on its own
    // The clear of one is queued as the next flit goes out, since it lands first.
    for (int txnid = 0; txnid < 512; txnid++) begin
      bit [31:0] value;
      int reads = 0;
      fabric.send_dat(12'(txnid), DAT_COMPDATA, 1'(txnid % 2));
      if (txnid > 0) ahb.write(REG_ERROR, 32'h0000_0001);
      do begin
        ahb.read(REG_ERROR, value);
        reads++;
      end while (value !== 32'h1 && reads < 6);
      if (value !== 32'h1) fail($sformatf("CompData for the free TxnID 0x%03h left ERROR at 0x%08h", txnid, value));
    end
    ahb.write(REG_ERROR, 32'h0000_0001);

    // messages that a live entry's state does not expect
    for (int step = 0; step < 5; step++) begin
      bit [3:0] op = step == 0 ? OP_READSHARED : step == 1 ? OP_WRITEBACKFULL : step == 2 ? OP_READUNIQUE :
                     step == 3 ? OP_CLEANSHARED : OP_READCLEAN;
      bit [11:0] txnid;
      line = line_in(step);
      fabric.hold(line, 1);
      if (step == 4) fabric.force_retry(line, 7'h22, 4'h1, 0);
      cluster.push(op, line);
      wait_line(line, 0, step == 4 ? AT_REISSUE : AT_ISSUE, 200, "unexpected");
      repeat (10) @(posedge clk);
      txnid = fabric.last_txnid[line];
      case (step)
        0: fabric.send_rsp(7'h20, txnid, RSP_READRECEIPT, 12'h000, 4'h0);
        1: fabric.send_dat(txnid, DAT_COMPDATA, 0);
        2: fabric.send_rsp(7'h20, txnid, RSP_COMP, 12'h000, 4'h0);
        3: fabric.send_dat(txnid, DAT_COMPDATA, 1);
        default: fabric.send_rsp(7'h22, txnid, RSP_RETRYACK, 12'h000, 4'h1);
      endcase
      check_error_register(ERROR_UNEXPECTED, $sformatf("unexpected message %0d", step));
      ahb.write(REG_ERROR, 32'h0000_0001);
      fabric.release_line(line);
      wait_idle(400);
    end

    read_receipts();

    // Every entry of every slice holds a request, and each gets a message its state does
    // not expect: Comp to reads, CompDBIDResp to writes after their Comp, and CompData to
    // writes and dataless requests. An entry that took one would pass something on.
    for (int sweep = 0; sweep < 3; sweep++) begin
      bit [41:0] lines[$];
      bit [41:0] base = rng.line();
      fabric.split_write_percent = 100;
      fabric.comp_first_percent = 100;
      fabric.latency_min = 5;
      fabric.latency_max = 20;
      for (int index = 0; index < 512; index++) begin
        bit [3:0] op = sweep == 0 ? 4'(rng.below(5)) : sweep == 1 ? 4'(11 + rng.below(5)) : 4'(5 + rng.below(11));
        line = spread_line(base, index);
        fabric.hold(line, sweep == 1 ? 2 : 1);
        lines.push_back(line);
        cluster.push(op, line);
        if (cluster.waiting() > 3) @(posedge clk);
      end
      foreach (lines[index]) wait_line(lines[index], 0, sweep == 1 ? AT_COMP_IN : AT_ISSUE, 2000, "live sweep");
      repeat (20) @(posedge clk);
      foreach (lines[index]) begin
        bit [11:0] txnid = fabric.last_txnid[lines[index]];
        case (sweep)
          0: fabric.send_rsp(7'h20, txnid, RSP_COMP, 12'h002, 4'h0);
          1: fabric.send_rsp(7'h20, txnid, RSP_COMPDBIDRESP, 12'h001, 4'h0);
          default: fabric.send_dat(txnid, DAT_COMPDATA, 1'(index % 2));
        endcase
        @(posedge clk);
      end
      check_error_register(ERROR_UNEXPECTED, $sformatf("live sweep %0d", sweep));
      ahb.write(REG_ERROR, 32'h0000_0001);
      foreach (lines[index]) fabric.release_line(lines[index]);
      wait_idle(3000);

      // both CompData beats to every entry freed from a read
      // Each entry still holds the read's opcode class, so only its free state refuses the data. One
      // that took both beats would return a line to the cluster.
      if (sweep == 0) begin
        for (int txnid = 0; txnid < 512; txnid++) begin
          fabric.send_dat(12'(txnid), DAT_COMPDATA, 0);
          fabric.send_dat(12'(txnid), DAT_COMPDATA, 1);
          repeat (2) @(posedge clk);
        end
        check_error_register(ERROR_UNEXPECTED, "CompData to entries freed from reads");
        ahb.write(REG_ERROR, 32'h0000_0001);
        wait_idle(400);
      end
    end
    fabric.comp_first_percent = 30;
    fabric.split_write_percent = 30;

    // every entry's Comp waits in the return path
    // All 512 entries take a CleanUnique or MakeUnique while cl_rdat_rsp_ready is low, so each slice
    // fills from entry 0 to 63. The cluster then takes one response in four cycles, so every entry's Comp
    // waits well after it leaves the entry, and its CompAck must wait for the transfer.
    begin
      bit [41:0] lines[$];
      bit [41:0] base = rng.line();
      cluster.rsp_stop = 1;
      for (int index = 0; index < 512; index++) begin
        line = spread_line(base, index);
        lines.push_back(line);
        cluster.push(4'(OP_CLEANUNIQUE + index / 8 % 2), line);
        if (cluster.waiting() > 3) @(posedge clk);
      end
      foreach (lines[index]) wait_line(lines[index], 0, AT_COMP_IN, 2000, "Comp sweep");
      cluster.rsp_ready_percent = 25;
      cluster.rsp_stop = 0;
      wait_idle(4000);
      cluster.rsp_ready_percent = 100;
    end

    // a second answer to a slot already answered
    cluster.answers_paused = 1;
    send_snoop_now(line_in(3), key);
    while (snoop_times(key).t_taken < 0) @(posedge clk);
    repeat (2) @(posedge clk);
    slot = cluster.answers[0].tag;
    cluster.answers_paused = 0;
    wait_idle(200);
    cluster.inject_snprsp(slot);
    check_error_register(ERROR_SNPRSP_TAG, "second answer for one snoop");
    ahb.write(REG_ERROR, 32'h0000_0008);

    // seventeen keys of unclaimed grants overflow the pool
    for (int node = 0; node < 17; node++) begin
      fabric.send_grant(7'(7'h40 + node), 4'h5);
      @(posedge clk);
    end
    check_error_register(ERROR_POOL, "pool overflow");
    assert_reset(0.5);
    repeat (6) @(posedge clk);
    release_reset();
    repeat (40) @(posedge clk);
    ahb.check(REG_ERROR, 32'h0, "ERROR after reset");
    ahb.check(REG_STATUS, 32'h3, "STATUS after reset");
    cluster.push(OP_READSHARED, line_in(1));
    wait_idle(300);
  endtask

  // Requests that meet on one line or on one line hash.
  task automatic test_ordering();
    bit [41:0] line;
    bit [41:0] other;
    bit [41:0] lines[4];
    bit [41:0] pool[32];
    bit [3:0] chain[4] = '{OP_READUNIQUE, OP_WRITEBACKFULL, OP_READSHARED, OP_CLEANUNIQUE};
    power_on();
    fabric.latency_min = 30;
    fabric.latency_max = 60;

    // a chain of four to one line, issued one after another in order
    line = line_in(3);
    foreach (chain[index]) cluster.push(chain[index], line);
    wait_idle(800);
    for (int index = 1; index < 4; index++)
      if (line_time(line, index, AT_ISSUE) <= line_time(line, index - 1, AT_ISSUE))
        fail($sformatf("chain: request %0d issued before request %0d", index, index - 1));

    // colliding lines serialize like one line
    lines[0] = line_in(6);
    for (int index = 1; index < 4; index++) lines[index] = colliding_line(lines[0], index - 1);
    foreach (lines[index]) cluster.push(index % 2 ? OP_READSHARED : OP_MAKEUNIQUE, lines[index]);
    wait_idle(800);
    for (int index = 1; index < 4; index++)
      if (line_time(lines[index], 0, AT_ISSUE) <= line_time(lines[index - 1], 0, AT_ISSUE))
        fail($sformatf("colliding lines: line %0d issued before line %0d", index, index - 1));

    // another hash in the slice, or the same hash in another slice, does not wait
    line = line_in(1);
    other = line_in(1);
    lines[0] = line ^ 42'h0_0000_4001;
    if (line_hash(lines[0]) != line_hash(line) || slice_hash(lines[0]) == slice_hash(line))
      fail("bench error: line of equal hash in another slice");
    fabric.hold(line, 1);
    cluster.push(OP_READUNIQUE, line);
    wait_line(line, 0, AT_ISSUE, 100, "independent");
    cluster.push(OP_READSHARED, other);
    cluster.push(OP_READSHARED, lines[0]);
    wait_line(lines[0], 0, AT_ISSUE, 100, "same hash, other slice");
    wait_line(other, 0, AT_ISSUE, 100, "other hash, same slice");
    if (line_time(other, 0, AT_ISSUE) - line_time(other, 0, AT_ACCEPT) > 8)
      fail("request to another line hash waited behind an outstanding one");
    if (line_time(lines[0], 0, AT_ISSUE) - line_time(lines[0], 0, AT_ACCEPT) > 8)
      fail("request in another slice waited behind an outstanding one");
    fabric.release_line(line);
    wait_idle(400);

    // the second request meets the first being freed, at every offset around it
    fabric.latency_min = 10;
    fabric.latency_max = 10;
    for (int offset = 0; offset < 12; offset++) begin
      line = line_in(offset % 8);
      cluster.rdat_stop = 1;
      cluster.push(OP_READUNIQUE, line);
      wait_line(line, 0, AT_FIRST_DATA, 100, "free sweep");
      repeat (10) @(posedge clk);
      cluster.rdat_stop = 0;
      repeat (offset) @(posedge clk);
      cluster.push(OP_READSHARED, line);
      wait_idle(300);
      if (line_time(line, 1, AT_ISSUE) < line_time(line, 0, AT_BEAT1))
        fail($sformatf("free sweep %0d: second request issued before the first was delivered", offset));
    end

    // random traffic on a few lines, most of them colliding
    for (int index = 0; index < 8; index++) begin
      pool[index] = line_in(index);
      pool[index + 8] = colliding_line(pool[index], 0);
      pool[index + 16] = colliding_line(pool[index], 3);
      pool[index + 24] = line_in(index);
    end
    fabric.latency_min = 2;
    fabric.latency_max = 50;
    fabric.snoop_permille = 40;
    fabric.retry_percent = 10;
    cluster.rdat_ready_percent = 70;
    cluster.rsp_ready_percent = 70;
    cluster.snp_ready_percent = 70;
    for (int index = 0; index < 250; index++) begin
      while (cluster.waiting() > 3 || scoreboard.outstanding_requests() > 24) @(posedge clk);
      cluster.push(4'(rng.below(16)), pool[rng.below(32)]);
    end
    fabric.snoop_permille = 0;
    wait_idle(2000);
    fabric.retry_percent = 0;
    cluster.rdat_ready_percent = 100;
    cluster.rsp_ready_percent = 100;
    cluster.snp_ready_percent = 100;

    chains_behind_entry_zero();

    // the protocol models' counterexamples
    replay("tests/cases/txnid_reuse.hex");
    replay("tests/cases/snoop_during_return.hex");
    replay("tests/cases/pcrd_two_keys.hex");
    replay("tests/cases/snoop_with_first_beat.hex");
    replay("tests/cases/free_at_compare.hex");
    wait_idle(200);
  endtask

  // Event scripts of tests/cases, each replaying a protocol model's counterexample at
  // the ports. The fabric and the cluster do only what the script says.
  typedef struct {
    bit [10:0] tag;
    bit [7:0]  arg;
    bit [11:0] id;
  } expectation_t;

  bit [41:0] script_line[2048];
  int script_index[2048];
  bit [6:0] script_node[4096];

  function automatic bit outstanding_at_fabric(input bit [10:0] tag);
    line_history_t history = scoreboard.history_of(script_line[tag], script_index[tag]);
    return history.t_issue >= 0 && (history.t_retry < 0 || history.t_reissue > history.t_retry);
  endfunction

  task automatic wait_outstanding(input bit [10:0] tag, input string file);
    int start = cycle;
    while (!outstanding_at_fabric(tag)) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: request tag %0d never outstanding at the fabric", file, tag));
        return;
      end
    end
  endtask

  function automatic bit [11:0] txnid_of_tag(input bit [10:0] tag);
    line_history_t history = scoreboard.history_of(script_line[tag], script_index[tag]);
    return 12'(history.txnid);
  endfunction

  task automatic answer_when_taken(input bit [18:0] key, input bit [2:0] resp);
    while (snoop_times(key).t_taken < 0) @(posedge clk);
    cluster.answer_snoop(3'(snoop_times(key).slot), resp, 3'b000, 0, 0);
  endtask

  task automatic replay(input string file);
    bit [127:0] script[0:511];
    expectation_t expectations[$];
    int per_line[bit [41:0]];
    int start;
    for (int index = 0; index < 512; index++) script[index] = '0;
    $readmemh(file, script);
    scoreboard.forget_histories();
    fabric.scripted = 1;
    cluster.auto_answer = 0;
    $display("replaying %s", file);

    foreach (script[index]) begin
      bit [15:0] delay = script[index][127:112];
      bit [7:0] kind = script[index][111:104];
      bit [10:0] tag = script[index][102:92];
      bit [7:0] op = script[index][91:84];
      bit [7:0] arg = script[index][83:76];
      bit [6:0] node = script[index][74:68];
      bit [11:0] id = script[index][67:56];
      bit [7:0] value = script[index][55:48];
      bit [41:0] line = script[index][41:0];
      repeat (delay) @(posedge clk);
      if (kind == 8'h00) break;
      if (kind == 8'h03 || (kind >= 8'h05 && kind <= 8'h08)) wait_outstanding(tag, file);
      case (kind)
        8'h01: begin
          script_line[tag] = line;
          script_index[tag] = per_line[line];
          per_line[line] = per_line[line] + 1;
          cluster.push_tagged(op[3:0], line, tag);
        end
        8'h02: begin
          script_node[id] = node;
          fabric.send_snoop_fields(line, op[4:0], node, id);
        end
        8'h03: fabric.send_rsp_fields(node, txnid_of_tag(tag), RSP_RETRYACK, 3'b000, 12'h000, arg[3:0]);
        8'h04: fabric.send_rsp_fields(node, 12'h000, RSP_PCRDGRANT, 3'b000, 12'h000, arg[3:0]);
        8'h05: fabric.send_dat_fields(node, txnid_of_tag(tag), op[2:0], id, arg[0], value);
        8'h06: fabric.send_rsp_fields(node, txnid_of_tag(tag), RSP_COMP, op[2:0], id, 4'h0);
        8'h07: fabric.send_rsp_fields(node, txnid_of_tag(tag), RSP_DBIDRESP, op[2:0], id, 4'h0);
        8'h08: fabric.send_rsp_fields(node, txnid_of_tag(tag), RSP_COMPDBIDRESP, op[2:0], id, 4'h0);
        8'h09: begin
          cluster.rdat_stop = arg == 8'h00;
          cluster.rsp_stop = arg == 8'h00;
        end
        8'h0A: cluster.snp_stop = arg == 8'h00;
        8'h0B: begin
          bit [18:0] key = {script_node[id], id};
          bit [2:0] resp = op[2:0];
          fork
            answer_when_taken(key, resp);
          join_none
        end
        8'h0C: expectations.push_back('{tag: tag, arg: arg, id: id});
        8'h0D: begin
          bit [18:0] key = {script_node[id], id};
          start = cycle;
          while (1) begin
            line_history_t history = scoreboard.history_of(script_line[tag], script_index[tag]);
            snoop_history_t snoop = snoop_times(key);
            if (arg == 0 && outstanding_at_fabric(tag)) break;
            if (arg == 1 && history.t_ack >= 0) break;
            if (arg == 2 && snoop.t_taken >= 0) break;
            if (arg == 3 && snoop.t_done >= 0) break;
            if (arg == 4 && history.t_beat1 >= 0) break;
            @(posedge clk);
            if (cycle - start > 2000) begin
              fail($sformatf("%s: event %0d waits on step %0d for ever", file, index, arg));
              break;
            end
          end
        end
        default: fail($sformatf("%s: event %0d has unknown kind 0x%02h", file, index, kind));
      endcase
    end

    // end of the script
    start = cycle;
    while (scoreboard.outstanding_requests() > 0 || scoreboard.outstanding_snoops() > 0) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("%s: requests or snoops still outstanding after 5,000 cycles", file));
        scoreboard.report_outstanding();
        break;
      end
    end
    foreach (expectations[index]) begin
      line_history_t history = scoreboard.history_of(script_line[expectations[index].tag],
                                                     script_index[expectations[index].tag]);
      snoop_history_t snoop = snoop_times({script_node[expectations[index].id], expectations[index].id});
      if (expectations[index].arg == 0 && !(snoop.t_taken >= 0 && history.t_beat0 > snoop.t_taken))
        fail($sformatf("%s: snoop 0x%03h taken at %0d, not before beat 0 of tag %0d at %0d", file,
                       expectations[index].id, snoop.t_taken, expectations[index].tag, history.t_beat0));
      if (expectations[index].arg == 1 && !(history.t_beat1 >= 0 && history.t_beat1 < snoop.t_taken))
        fail($sformatf("%s: beat 1 of tag %0d taken at %0d, not before snoop 0x%03h at %0d", file,
                       expectations[index].tag, history.t_beat1, expectations[index].id, snoop.t_taken));
    end
    $display("%s: %0d requests and %0d snoops so far, %0d expected orders checked", file, scoreboard.accepted_count,
             scoreboard.snoop_arrival_count, expectations.size());
    check_error_register(4'h0, file);
    fabric.scripted = 0;
    cluster.auto_answer = 1;
    cluster.rdat_stop = 0;
    cluster.rsp_stop = 0;
    cluster.snp_stop = 0;
    repeat (20) @(posedge clk);
  endtask

  // Everything at random, from the seed.
  task automatic test_stress();
    bit [41:0] pool[64];
    power_on();
    for (int index = 0; index < 64; index++)
      pool[index] = index < 32 ? rng.line() : colliding_line(pool[index - 32], rng.below(4));
    fabric.latency_min = 1;
    fabric.latency_max = 100;
    fabric.retry_percent = 20;
    fabric.alternate_retry_percent = 10;
    fabric.early_grant_percent = 30;
    fabric.snoop_permille = 25;
    fabric.beat_gap_max = 6;
    fabric.beat_swap_percent = 30;
    fabric.resperr_percent = 10;
    fabric.txreq_credit_percent = 70;
    fabric.txrsp_credit_percent = 70;
    cluster.offer_percent = 80;
    cluster.rdat_ready_percent = 85;
    cluster.rsp_ready_percent = 85;
    cluster.snp_ready_percent = 80;
    cluster.answer_delay_max = 30;

    // every entry of every slice in use at once, with every kind of request, in odd seeds
    if (seed % 2 == 1) begin
      fabric.latency_min = 500;
      fabric.latency_max = 700;
      fabric.retry_latency_max = 300;
      fabric.split_write_percent = 50;
      cluster.offer_percent = 100;
      cluster.rdat_ready_percent = 60;
      cluster.rsp_ready_percent = 60;
      for (int index = 0; index < 520; index++) begin
        while (cluster.waiting() > 3) @(posedge clk);
        cluster.push(4'(rng.below(16)), line_in(index % 8));
      end
      fabric.snoop_permille = 0;
      wait_idle(3000);
    end
    fabric.latency_min = 1;
    fabric.latency_max = 100;
    fabric.retry_latency_max = 30;
    fabric.split_write_percent = 30;
    cluster.offer_percent = 80;
    cluster.rdat_ready_percent = 85;
    cluster.rsp_ready_percent = 85;
    fabric.snoop_permille = 25;

    for (int index = 0; index < 900; index++) begin
      while (cluster.waiting() > 3) @(posedge clk);
      cluster.push(4'(rng.below(16)), rng.chance(60) ? pool[rng.below(64)] : rng.line());
      if (index % 300 == 150) begin
        cluster.rdat_stop = 1;
        repeat (rng.range(20, 150)) @(posedge clk);
        cluster.rdat_stop = 0;
      end
    end
    fabric.snoop_permille = 0;
    wait_idle(3000);
    $display("stress run: %0d requests, %0d beats, %0d responses, %0d snoops, %0d RetryAcks",
             scoreboard.accepted_count, scoreboard.read_beat_count, scoreboard.response_count,
             scoreboard.snoop_forward_count, fabric.retries_sent);
  endtask

  // An engine reset with reads outstanding at memory while the homes go on. The link partner
  // completes the earlier transactions before it raises the links, so the new requests, which
  // reuse their TxnIDs, must get only their own lines. With +drain=0 the partner raises the
  // links at once and passes the late messages on, and the scoreboard must catch stale data.
  task automatic reset_with_homes_running();
    bit [41:0] base = rng.line();
    bit [41:0] fresh = rng.line();
    bit old_txnid[int];
    int reused = 0;
    int link_up = -1;
    localparam int REQUESTS = 96;
    fabric.homes_survive = 1;
    fabric.memory_data = 1;
    scoreboard.check_memory = 1;
    fabric.retry_percent = 10;
    fabric.snoop_permille = 20;
    cluster.rdat_ready_percent = 50;

    // a few quick transactions in flight at the reset, the rest at memory
    for (int index = 0; index < REQUESTS; index++) begin
      int draw = rng.below(100);
      bit [3:0] op = draw < 70 ? 4'(rng.below(5)) : draw < 85 ? 4'(5 + rng.below(2)) : 4'(11 + rng.below(5));
      fabric.latency_min = index < 24 ? 20 : 700;
      fabric.latency_max = index < 24 ? 300 : 900;
      while (cluster.waiting() > 1) @(posedge clk);
      cluster.push(op, spread_line(base, index));
      @(posedge clk);
    end
    repeat (120) @(posedge clk);
    for (int index = 0; index < REQUESTS; index++) begin
      line_history_t history = scoreboard.history_of(spread_line(base, index), 0);
      if (history.txnid >= 0 && history.t_done < 0) old_txnid[history.txnid] = 1;
    end
    $display("reset at cycle %0d with %0d requests outstanding, %0d of them issued", cycle,
             scoreboard.outstanding_requests(), old_txnid.num());
    assert_reset(0.37);
    repeat (5) @(posedge clk);
    release_reset();

    // new lines in the same slices, so that they take the same entries
    fabric.latency_min = 100;
    fabric.latency_max = 300;
    fabric.retry_percent = 0;
    for (int index = 0; index < REQUESTS; index++) cluster.push(4'(rng.below(5)), spread_line(fresh, index));
    while (link_up < 0 && cycle < 20000) begin
      @(posedge clk);
      if (chi_txlinkactiveack === 1'b1 && chi_rxlinkactivereq === 1'b1) link_up = cycle;
      else if (fabric.reset_drain && !fabric.draining && fabric.drain_end >= 0 && cycle > fabric.drain_end + 8)
        fail("links still down after the drain");
    end
    if (fabric.reset_drain) begin
      $display("links up at cycle %0d, drain ended at cycle %0d", link_up, fabric.drain_end);
      if (fabric.drain_end < 0 || link_up <= fabric.drain_end) fail("links raised before the drain ended");
      if (fabric.drained_flits == 0 || fabric.drained_acks == 0) fail("bench error: nothing left to drain");
    end
    fabric.snoop_permille = 0;
    wait_idle(3000);
    for (int index = 0; index < REQUESTS; index++) begin
      line_history_t history = scoreboard.history_of(spread_line(fresh, index), 0);
      if (history.txnid >= 0 && old_txnid.exists(history.txnid)) begin
        reused++;
        old_txnid.delete(history.txnid);
      end
    end
    $display("%0d TxnIDs of the earlier transactions reused, %0d not", reused, old_txnid.num());
    if (fabric.reset_drain && old_txnid.num() > 0)
      fail("bench error: some TxnIDs of the earlier transactions were not reused");
  endtask

  // A CleanUnique or MakeUnique whose Comp waits on cl_rdat_rsp_ready for 1,000 cycles, hit by a
  // snoop to its line or to a colliding line soon after the Comp. A home that keeps the CHI rules
  // would not snoop then, but the engine defers the snoop until the entry is freed all the same.
  task automatic snoop_while_comp_waits();
    localparam int HOLD = 1000;
    for (int op = OP_CLEANUNIQUE; op <= OP_MAKEUNIQUE; op++) begin
      for (int target = 0; target < 2; target++) begin
        bit [41:0] line = line_in(op + 2 * target);
        bit [41:0] snooped = target == 0 ? line : colliding_line(line, 2);
        bit [18:0] key;
        string name = $sformatf("opcode %0d, snoop to the same line", op);
        snoop_history_t snoop;
        int start;
        if (target == 1) name = $sformatf("opcode %0d, snoop to a colliding line", op);
        scoreboard.forget_histories();
        cluster.rsp_stop = 1;
        cluster.push(4'(op), line);
        wait_line(line, 0, AT_COMP_IN, 200, name);
        repeat (10) @(posedge clk);
        send_snoop_now(snooped, key);
        start = cycle;
        while (cycle - start < HOLD) begin
          @(posedge clk);
          if (snoop_times(key).t_forward >= 0) begin
            fail($sformatf("%s: snoop on cl_snp while the Comp waited", name));
            break;
          end
          if (line_time(line, 0, AT_ACK) >= 0) begin
            fail($sformatf("%s: CompAck sent while the Comp waited", name));
            break;
          end
        end
        if (cl_rdat_rsp_valid !== 1'b1) fail($sformatf("%s: Comp not offered on cl_rdat_rsp", name));
        cluster.rsp_stop = 0;
        wait_forward(key, 60, name);
        wait_idle(400);
        snoop = snoop_times(key);
        $display("%s: Comp in at %0d, taken at %0d, CompAck at %0d, snoop in at %0d, on cl_snp at %0d", name,
                 line_time(line, 0, AT_COMP_IN), line_time(line, 0, AT_COMP_OUT), line_time(line, 0, AT_ACK),
                 snoop.t_arrive, snoop.t_forward);
        if (!(line_time(line, 0, AT_COMP_OUT) < line_time(line, 0, AT_ACK)))
          fail($sformatf("%s: CompAck not after the Comp was taken", name));
        if (!(line_time(line, 0, AT_ACK) <= snoop.t_forward))
          fail($sformatf("%s: snoop forwarded before the entry sent its CompAck", name));
        if (snoop.t_forward - line_time(line, 0, AT_DONE) > FORWARD_LIMIT)
          fail($sformatf("%s: snoop forwarded %0d cycles after the entry was freed", name,
                         snoop.t_forward - line_time(line, 0, AT_DONE)));
      end
    end
  endtask

  // Every read opcode with every size field, all 40 at once. Each request must go out for a
  // whole line and return two beats. A read sent with a Size of 5 or less gets a single beat
  // from the home, on which the engine would wait for ever.
  task automatic read_sizes();
    bit [41:0] lines[40];
    int beats_before = scoreboard.read_beat_count;
    fabric.latency_min = 10;
    fabric.latency_max = 30;
    foreach (lines[index]) begin
      lines[index] = line_in(index % 8);
      cluster.push_full(4'(index / 8), lines[index], 3'(index % 8), 4'(rng.below(16)));
    end
    foreach (lines[index]) begin
      wait_line(lines[index], 0, AT_DONE, 300, $sformatf("opcode %0d size %0d", index / 8, index % 8));
      if (line_time(lines[index], 0, AT_DONE) < 0) begin
        fail("stopped at the first read that did not complete");
        return;
      end
    end
    if (scoreboard.read_beat_count - beats_before != 80)
      fail($sformatf("%0d beats on cl_rdat for 40 reads", scoreboard.read_beat_count - beats_before));
    wait_idle(400);
  endtask

  // Every entry but 0 of every slice waits once behind a request in entry 0. While no entry is
  // being freed the slice's free index rests at 0, so an entry that took it for a free would
  // issue at once, and the scoreboard would see two requests of one line outstanding.
  task automatic chains_behind_entry_zero();
    bit [41:0] base = rng.line();
    bit [41:0] heads[8];
    bit [41:0] waiting[$];
    fabric.latency_min = 2;
    fabric.latency_max = 4;
    scoreboard.forget_histories();
    foreach (heads[slice]) begin
      heads[slice] = spread_line(base, slice);
      fabric.hold(heads[slice], 1);
      cluster.push(OP_READSHARED, heads[slice]);
    end
    for (int round = 1; round < 64; round++) begin
      foreach (heads[slice]) cluster.push(OP_READUNIQUE, heads[slice]);
      foreach (heads[slice]) wait_line(heads[slice], 1, AT_ACCEPT, 100, "behind entry 0");
      repeat (4) @(posedge clk);

      // The head completes and the one behind it is issued and held, so that it keeps its entry.
      foreach (heads[slice]) begin
        fabric.release_line(heads[slice]);
        fabric.hold(heads[slice], 1);
        waiting.push_back(heads[slice]);
      end
      foreach (heads[slice]) wait_line(heads[slice], 1, AT_ISSUE, 200, "behind entry 0");
      foreach (heads[slice]) begin
        heads[slice] = spread_line(base, round * 8 + slice);
        fabric.hold(heads[slice], 1);
        cluster.push(OP_READSHARED, heads[slice]);
      end
    end
    foreach (heads[slice]) waiting.push_back(heads[slice]);
    foreach (waiting[index]) fabric.release_line(waiting[index]);
    wait_idle(2000);
  endtask

  // Reads answered with DataSepResp from memory and RespSepData from the home, data first by
  // 30 cycles and then response first. The line goes to the cluster once both beats are in,
  // and the CompAck, to the RespSepData's SrcID with its DBID, waits for both beat 1 on cl_rdat
  // and the RespSepData. A request right behind each read, in the same slice, must not get
  // its TxnID before the RespSepData has arrived.
  task automatic test_separate_data();
    power_on();
    fabric.latency_min = 20;
    fabric.latency_max = 40;
    fabric.separate_percent = 100;
    fabric.memory_data = 1;
    scoreboard.check_memory = 1;
    for (int order = 0; order < 2; order++) begin
      fabric.response_lag = order == 0 ? 30 : -20;
      for (int op = 0; op < 5; op++) begin
        bit [41:0] line = line_in(op);
        string name = $sformatf("opcode %0d, data first", op);
        int beat0;
        if (order == 1) name = $sformatf("opcode %0d, response first", op);
        scoreboard.forget_histories();
        cluster.push(4'(op), line);
        wait_line(line, 0, AT_BEAT1, 300, name);
        cluster.push(OP_READSHARED, line_in(op));
        wait_line(line, 0, AT_DONE, 300, name);
        if (line_time(line, 0, AT_DONE) < 0) begin
          fail("stopped at the first read that did not complete");
          return;
        end
        beat0 = line_time(line, 0, AT_BEAT0);
        if (order == 0 && beat0 >= line_time(line, 0, AT_RESPONSE))
          fail($sformatf("%s: line held back until the RespSepData", name));
        if (line_time(line, 0, AT_ACK) <= line_time(line, 0, AT_RESPONSE))
          fail($sformatf("%s: CompAck before the RespSepData", name));
        wait_idle(400);
      end
    end
  endtask

  // A ReadReceipt to a live read, before its data, between its beats and with the line waiting
  // on cl_rdat_ready. The engine never sends an ordered request, so each sets ERROR.unexpected
  // and is dropped, and the read completes as usual.
  task automatic read_receipts();
    fabric.latency_min = 10;
    fabric.latency_max = 30;
    for (int step = 0; step < 3; step++) begin
      bit [41:0] lines[5];
      string when = "before its data";
      if (step == 1) when = "between its beats";
      if (step == 2) when = "with its line waiting";
      scoreboard.forget_histories();
      foreach (lines[op]) begin
        lines[op] = line_in(op + step);
        if (step < 2) fabric.hold(lines[op], step == 0 ? 1 : 2);
      end
      cluster.rdat_stop = step == 2;
      foreach (lines[op]) cluster.push(4'(op), lines[op]);
      foreach (lines[op]) wait_line(lines[op], 0, step == 0 ? AT_ISSUE : AT_FIRST_DATA, 200, when);
      repeat (20) @(posedge clk);

      // one at a time, each with its own ERROR bit
      foreach (lines[op]) begin
        string name = $sformatf("ReadReceipt to opcode %0d %s", op, when);
        fabric.send_rsp(7'h20, fabric.last_txnid[lines[op]], RSP_READRECEIPT, 12'h000, 4'h0);
        check_error_register(ERROR_UNEXPECTED, name);
        ahb.write(REG_ERROR, 32'h0000_0001);
        if (step < 2 && line_time(lines[op], 0, AT_BEAT0) >= 0) fail($sformatf("%s: line on cl_rdat early", name));
      end

      foreach (lines[op]) if (step < 2) fabric.release_line(lines[op]);
      cluster.rdat_stop = 0;
      foreach (lines[op]) wait_line(lines[op], 0, AT_DONE, 300, when);
      wait_idle(200);
    end
  endtask

  function automatic int all_errors();
    return errors + scoreboard.errors + fabric.errors + cluster.errors + ahb.errors;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR test cycle %0d: %s", cycle, message);
  endfunction

  // run
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    rst_n = 1'b1;
    cycle = 0;
    errors = 0;
    rxdat_beats_sent = 0;
    fork
      forever begin
        #(low_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
    join_none

    test_name = "workload";
    seed = 1;
    max_cycles = 25000;
    corrupt_beat = 0;
    drain = 1;
    void'($value$plusargs("test=%s", test_name));
    // backpressure runs some 33,000 cycles with its group steps
    if (test_name == "backpressure") max_cycles = 45000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("corrupt_beat=%d", corrupt_beat));
    void'($value$plusargs("drain=%d", drain));
    // The models set their own defaults at time 0, so the test starts a moment later.
    #(low_ns * 0.1);
    rng = new(64'(seed) * 64'h9E37 + 64'h7B);
    fabric.seed(seed);
    fabric.reset_drain = drain != 0;
    cluster.seed(seed);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    fork
      begin
        #(real'(max_cycles) * period_ns);
        $display("ERROR watchdog: test %s still running after %0d cycles", test_name, max_cycles);
        scoreboard.report_outstanding();
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "latency": test_latency();
      "random": test_random();
      "snoop": test_snoop();
      "retry": test_retry();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "registers": test_registers();
      "ordering": test_ordering();
      "stress": test_stress();
      "separate_data": test_separate_data();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
