// Entry control of the slice: a state machine per entry, the free list, the same-line wait chain,
// response and delivery handling, and freeing. A request behind a chain tail waits until that
// predecessor is freed; an entry then issues, keeps what its responses carry in its own flops,
// and is freed, one entry a cycle, once the cluster has taken everything and any CompAck is loaded.
module rnf_entry (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // allocation
  input  wire         request_valid,
  input  wire [3:0]   request_opcode,
  input  wire [10:0]  request_tag,
  input  wire [63:0]  entry_valid,
  input  wire         request_wait,
  input  wire [5:0]   request_predecessor,
  output wire         alloc_valid,
  output wire [63:0]  alloc_select,
  output wire [5:0]   alloc_index,

  // issue
  output wire [63:0]  issue_request,
  input  wire [63:0]  issue_select,
  input  wire         bypass_taken,

  // RXRSP
  input  wire         rsp_valid,
  input  wire [5:0]   rsp_entry,
  input  wire [4:0]   rsp_opcode,
  input  wire [6:0]   rsp_srcid,
  input  wire [11:0]  rsp_dbid,
  input  wire [2:0]   rsp_resp,
  input  wire [1:0]   rsp_resperr,

  // RXDAT
  input  wire         dat_valid,
  input  wire [5:0]   dat_entry,
  input  wire [3:0]   dat_opcode,
  input  wire         dat_beat,
  input  wire [6:0]   dat_homenid,
  input  wire [11:0]  dat_dbid,
  input  wire [2:0]   dat_resp,
  input  wire [1:0]   dat_resperr,
  input  wire         dat_beat_seen,
  output wire         dat_accept,
  output wire [63:0]  dat_arrive,

  // retry
  input  wire [63:0]  retried,
  output wire         retry_accept,

  // deliveries to the cluster
  input  wire         delivered_line_valid,
  input  wire [5:0]   delivered_line_entry,
  input  wire         delivered_rsp_valid,
  input  wire [5:0]   delivered_rsp_entry,

  // response lane
  output wire [63:0]  response_request,
  input  wire [63:0]  response_grant,
  output reg  [10:0]  response_tag,
  output reg  [1:0]   response_kind,
  output reg  [2:0]   response_resp,
  output reg  [1:0]   response_resperr,
  output reg  [11:0]  response_dbid,
  output reg  [6:0]   response_srcid,

  // CompAck lane
  output wire [63:0]  ack_request,
  input  wire [63:0]  ack_grant,
  output reg  [11:0]  ack_dbid,
  output reg  [6:0]   ack_target,

  // line return
  input  wire [5:0]   return_entry,
  input  wire         return_beat,
  output wire [10:0]  return_tag,
  output wire [2:0]   return_resp,
  output wire [1:0]   return_resperr,

  // CAM, freeing and status
  output wire [63:0]  defer_set,
  output wire [63:0]  freeing,
  output reg          credit_out_entry,
  output reg  [6:0]   stat_occupancy,
  output reg          stat_unexpected,
  output reg          stat_opcode
);

  localparam ENTRIES = 64;

  // NEW lasts one cycle for a request that can go straight out and for as long as a chained one waits.
  localparam [2:0] FREE    = 3'd0;
  localparam [2:0] NEW     = 3'd1;
  localparam [2:0] ISSUE   = 3'd2;
  localparam [2:0] ACTIVE  = 3'd3;
  localparam [2:0] RETRY   = 3'd4;
  localparam [2:0] ACK     = 3'd5;
  localparam [2:0] DONE    = 3'd6;
  localparam [2:0] FREEING = 3'd7;

  localparam [1:0] CLASS_READ     = 2'd0;
  localparam [1:0] CLASS_ACKED    = 2'd1;
  localparam [1:0] CLASS_DATALESS = 2'd2;
  localparam [1:0] CLASS_WRITE    = 2'd3;

  localparam [1:0] KIND_COMP         = 2'd0;
  localparam [1:0] KIND_DBIDRESP     = 2'd1;
  localparam [1:0] KIND_COMPDBIDRESP = 2'd2;

  localparam [4:0] RSP_RETRYACK     = 5'h03;
  localparam [4:0] RSP_COMP         = 5'h04;
  localparam [4:0] RSP_COMPDBIDRESP = 5'h05;
  localparam [4:0] RSP_DBIDRESP     = 5'h06;
  localparam [3:0] DAT_COMPDATA     = 4'h4;

  // Per-entry registers
  reg  [ENTRIES*3-1:0]  state;
  wire [ENTRIES*2-1:0]  categories;
  wire [ENTRIES*11-1:0] tag;
  wire [ENTRIES*6-1:0]  predecessor;
  wire [ENTRIES-1:0]    chained;
  reg  [ENTRIES-1:0]    responded;
  reg  [ENTRIES-1:0]    have_comp;
  reg  [ENTRIES-1:0]    have_dbid;
  reg  [ENTRIES-1:0]    pending_a;
  reg  [ENTRIES-1:0]    pending_b;
  reg  [ENTRIES*2-1:0]  outstanding;
  wire [ENTRIES*2-1:0]  kind_a;
  wire [ENTRIES-1:0]    first_beat;

  // Slot A holds the first response or CompData beat, slot B the second: {Resp, RespErr, DBID, node}.
  // The node is the SrcID of a response or the HomeNID of CompData.
  wire [ENTRIES*24-1:0] slot_a;
  wire [ENTRIES*24-1:0] slot_b;

  reg  [ENTRIES-1:0]    response_read;
  reg  [ENTRIES-1:0]    response_read_a;
  reg  [ENTRIES-1:0]    ack_read;
  reg                   free_valid;
  reg  [5:0]            free_index;

  wire [ENTRIES-1:0]    rsp_select;
  wire [ENTRIES-1:0]    dat_select;
  wire [ENTRIES-1:0]    line_select;
  wire [ENTRIES-1:0]    delivered_select;
  wire [ENTRIES-1:0]    rsp_ok;
  wire [ENTRIES-1:0]    retry_ok;
  wire [ENTRIES-1:0]    dat_ok;
  wire [ENTRIES-1:0]    done;
  wire [ENTRIES-1:0]    free_pick;
  wire [5:0]            free_pick_index;

  // Allocation: lowest free entry
  wire any_free;

  rnf_first_entry u_free_entry (
    .request (~entry_valid),
    .first   (alloc_select),
    .index   (alloc_index),
    .any     (any_free)
  );

  assign alloc_valid = request_valid & any_free;

  // Message decode
  wire is_retryack     = rsp_opcode == RSP_RETRYACK;
  wire is_comp         = rsp_opcode == RSP_COMP;
  wire is_compdbidresp = rsp_opcode == RSP_COMPDBIDRESP;
  wire is_dbidresp     = rsp_opcode == RSP_DBIDRESP;
  wire rsp_known       = (rsp_opcode != 5'h00) & (rsp_opcode <= 5'h09);
  wire is_compdata     = dat_opcode == DAT_COMPDATA;
  wire rsp_store       = is_comp | is_compdbidresp | is_dbidresp;

  wire [1:0] request_category = (request_opcode <= 4'd4)  ? CLASS_READ :
                                (request_opcode <= 4'd6)  ? CLASS_ACKED :
                                (request_opcode <= 4'd10) ? CLASS_DATALESS : CLASS_WRITE;

  wire [1:0] rsp_kind = is_comp ? KIND_COMP : (is_dbidresp ? KIND_DBIDRESP : KIND_COMPDBIDRESP);

  assign rsp_select       = {{(ENTRIES-1){1'b0}}, rsp_valid} << rsp_entry;
  assign dat_select       = {{(ENTRIES-1){1'b0}}, dat_valid & is_compdata} << dat_entry;
  assign line_select      = {{(ENTRIES-1){1'b0}}, delivered_line_valid} << delivered_line_entry;
  assign delivered_select = {{(ENTRIES-1){1'b0}}, delivered_rsp_valid} << delivered_rsp_entry;

  // Freeing, one entry a cycle, in round robin
  wire any_done;

  rnf_entry_arbiter u_done_entry (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (done),
    .advance     (any_done),
    .grant       (free_pick),
    .grant_index (free_pick_index),
    .grant_valid (any_done)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= any_done;
    end
  end

  always @(posedge clk) begin
    free_index <= free_pick_index;
  end

  // Entries
  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      wire [2:0] current    = state[e*3 +: 3];
      wire [1:0] category   = categories[e*2 +: 2];
      wire       allocate   = alloc_valid & alloc_select[e];
      wire       active     = current == ACTIVE;
      wire       second     = responded[e];
      wire       finished   = have_comp[e] & ((category != CLASS_WRITE) | have_dbid[e])
                              & ~pending_a[e] & ~pending_b[e] & (outstanding[e*2 +: 2] == 2'd0);
      wire       released   = free_valid & (predecessor[e*6 +: 6] == free_index);
      wire       leave      = chained[e] ? released : 1'b1;
      wire       go         = ~chained[e] & bypass_taken;
      wire       expect_retry    = active & ~retried[e] & ~responded[e];
      wire       expect_comp     = active & (category != CLASS_READ) & ~have_comp[e];
      wire       expect_dbid     = active & (category == CLASS_WRITE) & ~have_dbid[e];
      wire       expect_compdbid = expect_dbid & ~have_comp[e];
      wire       store      = rsp_ok[e] & rsp_store;
      wire       arrive     = store | dat_ok[e];
      wire       alloc_clk;
      wire       slot_a_clk;
      wire       slot_b_clk;
      wire       sent       = response_grant[e];
      wire       delivered  = delivered_select[e];

      assign retry_ok[e] = rsp_select[e] & is_retryack & expect_retry;
      assign rsp_ok[e]   = retry_ok[e]
                         | rsp_select[e] & is_comp & expect_comp
                         | rsp_select[e] & is_dbidresp & expect_dbid
                         | rsp_select[e] & is_compdbidresp & expect_compdbid;
      assign dat_ok[e]   = dat_select[e] & active & (category == CLASS_READ) & ~dat_beat_seen;

      assign defer_set[e]        = dat_ok[e] | (store & is_comp & (category == CLASS_ACKED));
      assign issue_request[e]    = current == ISSUE;
      assign response_request[e] = pending_a[e] | pending_b[e];
      assign ack_request[e]      = current == ACK;
      assign done[e]             = current == DONE;
      assign freeing[e]          = current == FREEING;

      // State
      always @(posedge clk) begin
        if (!rst_n) begin
          state[e*3 +: 3] <= FREE;
        end else begin
          case (current)
            FREE: begin
              if (allocate) begin
                state[e*3 +: 3] <= NEW;
              end
            end
            NEW: begin
              if (leave) begin
                state[e*3 +: 3] <= go ? ACTIVE : ISSUE;
              end
            end
            ISSUE: begin
              if (issue_select[e]) begin
                state[e*3 +: 3] <= ACTIVE;
              end
            end
            ACTIVE: begin
              if (retry_ok[e]) begin
                state[e*3 +: 3] <= RETRY;
              end else if (category == CLASS_READ) begin
                if (line_select[e]) begin
                  state[e*3 +: 3] <= ACK;
                end
              end else if (finished) begin
                state[e*3 +: 3] <= (category == CLASS_ACKED) ? ACK : DONE;
              end
            end
            RETRY: begin
              if (issue_select[e]) begin
                state[e*3 +: 3] <= ACTIVE;
              end
            end
            ACK: begin
              if (ack_grant[e]) begin
                state[e*3 +: 3] <= DONE;
              end
            end
            DONE: begin
              if (free_pick[e]) begin
                state[e*3 +: 3] <= FREEING;
              end
            end
            FREEING: begin
              state[e*3 +: 3] <= FREE;
            end
          endcase
        end
      end

      // Request fields
      rnf_clkgate u_alloc_gate (
        .clk       (clk),
        .enable    (allocate),
        .scan_en   (scan_en),
        .gated_clk (alloc_clk)
      );

      reg [10:0] tag_q;
      reg [5:0]  predecessor_q;
      reg        chained_q;
      reg [1:0]  category_q;

      always @(posedge alloc_clk) begin
        tag_q         <= request_tag;
        predecessor_q <= request_predecessor;
        chained_q     <= request_wait;
        category_q    <= request_category;
      end

      assign tag[e*11 +: 11]       = tag_q;
      assign predecessor[e*6 +: 6] = predecessor_q;
      assign chained[e]            = chained_q;
      assign categories[e*2 +: 2]  = category_q;

      // Response progress
      always @(posedge clk) begin
        if (!rst_n) begin
          responded[e] <= 1'b0;
          have_comp[e] <= 1'b0;
          have_dbid[e] <= 1'b0;
        end else if (allocate) begin
          responded[e] <= 1'b0;
          have_comp[e] <= 1'b0;
          have_dbid[e] <= 1'b0;
        end else begin
          if (store || dat_ok[e]) begin
            responded[e] <= 1'b1;
          end
          if (store && !is_dbidresp) begin
            have_comp[e] <= 1'b1;
          end
          if (store && !is_comp) begin
            have_dbid[e] <= 1'b1;
          end
        end
      end

      // Responses waiting for the lane, and sent ones waiting for delivery
      always @(posedge clk) begin
        if (!rst_n) begin
          pending_a[e] <= 1'b0;
          pending_b[e] <= 1'b0;
        end else begin
          if (store && !second) begin
            pending_a[e] <= 1'b1;
          end else if (sent && pending_a[e]) begin
            pending_a[e] <= 1'b0;
          end
          if (store && second) begin
            pending_b[e] <= 1'b1;
          end else if (sent && !pending_a[e]) begin
            pending_b[e] <= 1'b0;
          end
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          outstanding[e*2 +: 2] <= 2'd0;
        end else if (sent && !delivered) begin
          outstanding[e*2 +: 2] <= outstanding[e*2 +: 2] + 2'd1;
        end else if (delivered && !sent) begin
          outstanding[e*2 +: 2] <= outstanding[e*2 +: 2] - 2'd1;
        end
      end

      // Response slots, filled in arrival order
      // A read takes its fields from the data channel and every other request from the response
      // channel, so one source mux per entry serves both slots.
      wire [23:0] incoming = (category == CLASS_READ) ? {dat_resp, dat_resperr, dat_dbid, dat_homenid}
                                                      : {rsp_resp, rsp_resperr, rsp_dbid, rsp_srcid};

      rnf_clkgate u_slot_a_gate (
        .clk       (clk),
        .enable    (arrive & ~second),
        .scan_en   (scan_en),
        .gated_clk (slot_a_clk)
      );

      reg [23:0] slot_a_q;
      reg [1:0]  kind_a_q;
      reg        first_beat_q;

      always @(posedge slot_a_clk) begin
        slot_a_q     <= incoming;
        kind_a_q     <= rsp_kind;
        first_beat_q <= dat_beat;
      end

      assign slot_a[e*24 +: 24] = slot_a_q;
      assign kind_a[e*2 +: 2]   = kind_a_q;
      assign first_beat[e]      = first_beat_q;

      rnf_clkgate u_slot_b_gate (
        .clk       (clk),
        .enable    (arrive & second),
        .scan_en   (scan_en),
        .gated_clk (slot_b_clk)
      );

      reg [23:0] slot_b_q;

      always @(posedge slot_b_clk) begin
        slot_b_q <= incoming;
      end

      assign slot_b[e*24 +: 24] = slot_b_q;
    end
  endgenerate

  assign retry_accept = |retry_ok;
  assign dat_accept   = |dat_ok;
  assign dat_arrive   = dat_ok;

  // Response lane fields, read in the cycle after the grant, slot A before slot B
  // The slots of a granted response stay put until it is delivered, so the read can trail the grant.
  always @(posedge clk) begin
    response_read   <= response_grant;
    response_read_a <= response_grant & pending_a;
  end

  // The second response of a write is the kind that the first was not.
  always @(*) begin : p_response
    integer k;
    response_tag     = 11'd0;
    response_kind    = 2'd0;
    response_resp    = 3'd0;
    response_resperr = 2'd0;
    response_dbid    = 12'd0;
    response_srcid   = 7'd0;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      if (response_read[k]) begin
        response_tag = response_tag | tag[k*11 +: 11];
      end
      if (response_read_a[k]) begin
        response_kind    = response_kind | kind_a[k*2 +: 2];
        response_resp    = response_resp | slot_a[k*24+21 +: 3];
        response_resperr = response_resperr | slot_a[k*24+19 +: 2];
        response_dbid    = response_dbid | slot_a[k*24+7 +: 12];
        response_srcid   = response_srcid | slot_a[k*24 +: 7];
      end
      if (response_read[k] && !response_read_a[k]) begin
        response_kind    = response_kind | ((kind_a[k*2 +: 2] == KIND_DBIDRESP) ? KIND_COMP : KIND_DBIDRESP);
        response_resp    = response_resp | slot_b[k*24+21 +: 3];
        response_resperr = response_resperr | slot_b[k*24+19 +: 2];
        response_dbid    = response_dbid | slot_b[k*24+7 +: 12];
        response_srcid   = response_srcid | slot_b[k*24 +: 7];
      end
    end
  end

  // CompAck fields, read in the cycle after the grant like the response lane
  always @(posedge clk) begin
    ack_read <= ack_grant;
  end

  always @(*) begin : p_ack
    integer k;
    ack_dbid   = 12'd0;
    ack_target = 7'd0;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      if (ack_read[k]) begin
        ack_dbid   = ack_dbid | slot_a[k*24+7 +: 12];
        ack_target = ack_target | slot_a[k*24 +: 7];
      end
    end
  end

  // Line return fields
  wire from_slot_a = return_beat == first_beat[return_entry];

  assign return_tag     = tag[return_entry*11 +: 11];
  assign return_resp    = from_slot_a ? slot_a[return_entry*24+21 +: 3] : slot_b[return_entry*24+21 +: 3];
  assign return_resperr = from_slot_a ? slot_a[return_entry*24+19 +: 2] : slot_b[return_entry*24+19 +: 2];

  // Credits and status
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_out_entry <= 1'b0;
      stat_occupancy   <= 7'd0;
      stat_unexpected  <= 1'b0;
      stat_opcode      <= 1'b0;
    end else begin
      credit_out_entry <= free_valid;
      stat_occupancy   <= stat_occupancy + {6'd0, alloc_valid} - {6'd0, free_valid};
      stat_unexpected  <= (rsp_valid & rsp_known & ~(|rsp_ok)) | (dat_valid & is_compdata & ~dat_accept);
      stat_opcode      <= (rsp_valid & ~rsp_known) | (dat_valid & ~is_compdata);
    end
  end

endmodule
