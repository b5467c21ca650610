// Shared definitions of the Sawatch-RNF testbench
`timescale 1ns/1ps

package rnf_tb_pkg;

  // request classes
  localparam int CLASS_READ = 0;
  localparam int CLASS_ACKED = 1;
  localparam int CLASS_DATALESS = 2;
  localparam int CLASS_WRITE = 3;

  // RSP opcodes
  localparam bit [4:0] RSP_SNPRESP = 5'h01;
  localparam bit [4:0] RSP_COMPACK = 5'h02;
  localparam bit [4:0] RSP_RETRYACK = 5'h03;
  localparam bit [4:0] RSP_COMP = 5'h04;
  localparam bit [4:0] RSP_COMPDBIDRESP = 5'h05;
  localparam bit [4:0] RSP_DBIDRESP = 5'h06;
  localparam bit [4:0] RSP_PCRDGRANT = 5'h07;
  localparam bit [4:0] RSP_READRECEIPT = 5'h08;
  localparam bit [4:0] RSP_SNPRESPFWDED = 5'h09;
  localparam bit [4:0] RSP_RESPSEPDATA = 5'h0B;

  // DAT opcodes
  localparam bit [3:0] DAT_COMPDATA = 4'h4;
  localparam bit [3:0] DAT_DATASEPRESP = 4'hB;

  // cluster opcodes
  localparam bit [3:0] OP_READNOSNP = 4'd0;
  localparam bit [3:0] OP_READONCE = 4'd1;
  localparam bit [3:0] OP_READCLEAN = 4'd2;
  localparam bit [3:0] OP_READSHARED = 4'd3;
  localparam bit [3:0] OP_READUNIQUE = 4'd4;
  localparam bit [3:0] OP_CLEANUNIQUE = 4'd5;
  localparam bit [3:0] OP_MAKEUNIQUE = 4'd6;
  localparam bit [3:0] OP_EVICT = 4'd7;
  localparam bit [3:0] OP_CLEANSHARED = 4'd8;
  localparam bit [3:0] OP_CLEANINVALID = 4'd9;
  localparam bit [3:0] OP_MAKEINVALID = 4'd10;
  localparam bit [3:0] OP_WRITENOSNPFULL = 4'd11;
  localparam bit [3:0] OP_WRITEUNIQUEFULL = 4'd12;
  localparam bit [3:0] OP_WRITEBACKFULL = 4'd13;
  localparam bit [3:0] OP_WRITECLEANFULL = 4'd14;
  localparam bit [3:0] OP_WRITEEVICTFULL = 4'd15;

  // ERROR register bits
  localparam bit [3:0] ERROR_UNEXPECTED = 4'b0001;
  localparam bit [3:0] ERROR_OPCODE = 4'b0010;
  localparam bit [3:0] ERROR_POOL = 4'b0100;
  localparam bit [3:0] ERROR_SNPRSP_TAG = 4'b1000;

  // register offsets
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_NODE = 12'h004;
  localparam bit [11:0] REG_HNMAP = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_ERROR = 12'h010;
  localparam bit [11:0] REG_OCCUPANCY = 12'h020;

  function automatic bit [6:0] chi_opcode(input bit [3:0] op);
    case (op)
      4'd0: return 7'h04;
      4'd1: return 7'h03;
      4'd2: return 7'h02;
      4'd3: return 7'h01;
      4'd4: return 7'h07;
      4'd5: return 7'h0B;
      4'd6: return 7'h0C;
      4'd7: return 7'h0D;
      4'd8: return 7'h08;
      4'd9: return 7'h09;
      4'd10: return 7'h0A;
      4'd11: return 7'h1D;
      4'd12: return 7'h19;
      4'd13: return 7'h1B;
      4'd14: return 7'h17;
      default: return 7'h15;
    endcase
  endfunction

  function automatic int op_class(input bit [3:0] op);
    if (op <= 4'd4) return CLASS_READ;
    if (op <= 4'd6) return CLASS_ACKED;
    if (op <= 4'd10) return CLASS_DATALESS;
    return CLASS_WRITE;
  endfunction

  // class of a CHI request opcode, -1 when the engine never sends it
  function automatic int chi_class(input bit [6:0] opcode);
    for (int op = 0; op < 16; op++) begin
      if (chi_opcode(4'(op)) == opcode) return op_class(4'(op));
    end
    return -1;
  endfunction

  function automatic bit exp_comp_ack(input bit [3:0] op);
    return op <= 4'd6;
  endfunction

  function automatic bit snp_attr(input bit [3:0] op);
    return !(op == OP_READNOSNP || op == OP_WRITENOSNPFULL);
  endfunction

  // address hashes
  function automatic bit [2:0] slice_hash(input bit [41:0] line);
    bit [2:0] hash = 3'b000;
    for (int k = 0; k < 14; k++) hash ^= line[3*k +: 3];
    return hash;
  endfunction

  function automatic bit [13:0] line_hash(input bit [41:0] line);
    return line[13:0] ^ line[27:14] ^ line[41:28];
  endfunction

  function automatic bit [3:0] home_index(input bit [41:0] line);
    bit [3:0] hash = 4'h0;
    for (int k = 0; k < 10; k++) hash ^= line[4*k +: 4];
    return hash ^ {2'b00, line[41:40]};
  endfunction

  function automatic bit [16:0] group_of(input bit [41:0] line);
    return {slice_hash(line), line_hash(line)};
  endfunction

  // Moves a line into a slice by its three low bits, which form group 0 of the slice hash.
  function automatic bit [41:0] steer_to_slice(input bit [41:0] line, input bit [2:0] slice);
    bit [41:0] moved = {line[41:3], 3'b000};
    moved[2:0] = slice ^ slice_hash(moved);
    return moved;
  endfunction

  // Flipping bit i of A[13:0] together with bit i of A[27:14] keeps the line hash,
  // and three such pairs with i = 3k to 3k+2 also keep the slice hash.
  function automatic bit [41:0] colliding_line(input bit [41:0] line, input int k);
    bit [41:0] pattern = 42'h0;
    pattern[3*k +: 3] = 3'b111;
    pattern[14 + 3*k +: 3] = 3'b111;
    return line ^ pattern;
  endfunction

  // Memory contents of a line, so that a beat can be traced to the line it came from.
  function automatic bit [255:0] line_data(input bit [41:0] line, input bit beat);
    bit [255:0] value;
    bit [63:0] mix = {21'h0, line, beat} * 64'h9E37_79B9_7F4A_7C15;
    for (int k = 0; k < 4; k++) begin
      mix = mix ^ (mix >> 29);
      mix = mix * 64'hBF58_476D_1CE4_E5B9;
      value[64*k +: 64] = mix ^ (mix >> 32);
    end
    return value;
  endfunction

  // times of one request and of one snoop, -1 until they happen
  typedef struct {
    int txnid;
    int t_accept;
    int t_issue;
    int t_retry;
    int t_reissue;
    int t_first_data;
    int t_beat0_valid;
    int t_beat0;
    int t_beat1;
    int t_comp_in;
    int t_comp_out;
    int t_response;
    int t_ack;
    int t_done;
  } line_history_t;

  typedef struct {
    int slot;
    int t_arrive;
    int t_forward;
    int t_taken;
    int t_done;
  } snoop_history_t;

  // outcome of one AHB-Lite access
  typedef struct {
    bit [31:0] data;
    bit        error;
    bit        taken;
    int        completion_edge;
  } ahb_result_t;

  // xorshift64* generator, so that a seed gives the same run in every simulator
  class rnf_random;
    bit [63:0] state;

    function new(input bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'h0) state = 64'h1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(input int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] wide();
      bit [255:0] value;
      for (int k = 0; k < 8; k++) value[32*k +: 32] = next();
      return value;
    endfunction

    function bit [41:0] line();
      return {next(), next()} >> 22;
    endfunction
  endclass

endpackage
