// AHB-Lite register slave. An address phase is captured at any edge, also
// while the engine is still in reset; such a transfer is held with wait
// states until the slices are out of reset and then completes as usual. Word
// accesses to a listed register get OKAY, all others the two-cycle ERROR.
module rnf_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_edge_n,
  input  wire        live,

  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  // HTRANS[1] tells a transfer from IDLE or BUSY, and no register has
  // write bits above 11
  // verilator lint_off UNUSEDSIGNAL
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output wire [31:0] ahb_hrdata,

  input  wire        tx_running,
  input  wire        rx_running,
  input  wire [7:0]  stat_unexpected,
  input  wire [7:0]  stat_opcode,
  input  wire        pool_overflow,
  input  wire        snprsp_tag,
  input  wire [55:0] occupancy,

  output wire [6:0]  cfg_node_id,
  output wire        cfg_ns,
  output wire [3:0]  cfg_qos,
  output wire [6:0]  cfg_hn_base,
  output wire [3:0]  cfg_hn_mask
);

  localparam [31:0] IDENTITY = 32'h524E4601;
  localparam [3:0] ID = 4'd0;
  localparam [3:0] NODE = 4'd1;
  localparam [3:0] HNMAP = 4'd2;
  localparam [3:0] STATUS = 4'd3;
  localparam [3:0] ERROR = 4'd4;

  // address phase
  wire        capture;
  wire        listed;
  reg  [3:0]  word;
  reg         writing;
  reg         legal;

  // data phase
  reg         early;
  reg         earlier;
  reg         release_hold;
  reg         waiting;
  reg         data_phase;
  reg         error_first;
  reg         ready_out;
  reg         resp_out;
  wire        held;
  wire        resume;
  wire        waiting_next;
  wire        data_next;
  wire        error_next;
  wire        write_now;

  // registers
  reg  [6:0]  node_id;
  reg         ns;
  reg  [3:0]  qos;
  reg  [6:0]  hn_base;
  reg  [3:0]  hn_mask;
  reg  [3:0]  error;
  reg  [3:0]  raised;
  reg  [1:0]  status;
  reg  [55:0] occupancy_seen;
  reg         read_id;
  reg         read_node;
  reg         read_hnmap;
  reg         read_status;
  reg         read_error;
  reg         read_occupancy;
  reg  [6:0]  read_count;
  wire        reading;
  reg  [31:0] read_value;
  wire [3:0]  word_next;
  wire        writing_next;

  assign capture = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign listed = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0) & (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[5] | (ahb_haddr[4:2] <= 3'd4));

  always @(posedge clk) begin
    if (capture) begin
      word <= ahb_haddr[5:2];
      writing <= ahb_hwrite;
      legal <= listed;
    end
  end

  // A transfer captured before the slices run waits until live rises. The
  // capture flags take no reset, since an address phase may be captured at
  // the two edges after rst_n rises while the top is still in reset. They
  // count only while rst_n is high, so their unknown value at power-up never
  // reaches the port. In the cycle after the second of those edges no
  // register has seen the release yet, so a transfer captured at the first
  // is held there past the ready register, by rst_edge_n: released with
  // rst_n but asserted only at a clock edge, so the port changes only just
  // after an edge.
  always @(posedge clk) begin
    early <= capture & !live;
    earlier <= early;
    release_hold <= early & !live;
    waiting <= waiting_next;
    ready_out <= !(waiting_next | (rst_n & error_next));
    resp_out <= rst_n & (error_next | error_first);
  end

  assign waiting_next = (capture & !live) | (rst_n & !live & (early | earlier));
  assign held = rst_edge_n & release_hold;
  assign resume = waiting & live;
  assign data_next = (capture & live & listed) | (resume & legal);
  assign error_next = (capture & live & !listed) | (resume & !legal);

  always @(posedge clk) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
      error_first <= 1'b0;
    end else begin
      data_phase <= data_next;
      error_first <= error_next;
    end
  end

  assign ahb_hreadyout = ready_out & !held;
  assign ahb_hresp = resp_out;

  // writes complete at the end of the data phase
  assign write_now = data_phase & writing;

  always @(posedge clk) begin
    if (!rst_n) begin
      node_id <= 7'd1;
      ns <= 1'b0;
      qos <= 4'd0;
      hn_base <= 7'h20;
      hn_mask <= 4'h3;
    end else begin
      if (write_now & (word == NODE)) begin
        node_id <= ahb_hwdata[6:0];
        ns <= ahb_hwdata[7];
        qos <= ahb_hwdata[11:8];
      end
      if (write_now & (word == HNMAP)) begin
        hn_base <= ahb_hwdata[6:0];
        hn_mask <= ahb_hwdata[11:8];
      end
    end
  end

  // error flags: sticky, write 1 to clear, a new raised wins over the clear
  always @(posedge clk) begin
    raised <= {snprsp_tag, pool_overflow, |stat_opcode, |stat_unexpected};
    status <= {rx_running, tx_running};
    occupancy_seen <= occupancy;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      error <= 4'd0;
    end else if (write_now & (word == ERROR)) begin
      error <= (error & ~ahb_hwdata[3:0]) | raised;
    end else begin
      error <= error | raised;
    end
  end

  // The register of a read is decoded as its data phase starts, so that the
  // read data is one AND-OR level after the flops. The occupancy counts come
  // from every slice and stand far from the port, so the count at the
  // address is taken at that edge too, whatever the access.
  assign word_next = capture ? ahb_haddr[5:2] : word;
  assign writing_next = capture ? ahb_hwrite : writing;
  assign reading = data_next & !writing_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_id <= 1'b0;
      read_node <= 1'b0;
      read_hnmap <= 1'b0;
      read_status <= 1'b0;
      read_error <= 1'b0;
      read_occupancy <= 1'b0;
    end else begin
      read_id <= reading & (word_next == ID);
      read_node <= reading & (word_next == NODE);
      read_hnmap <= reading & (word_next == HNMAP);
      read_status <= reading & (word_next == STATUS);
      read_error <= reading & (word_next == ERROR);
      read_occupancy <= reading & word_next[3];
    end
  end

  // A waiting transfer's address is held in word, every other one is at the port.
  always @(posedge clk) begin
    read_count <= occupancy_seen[7*(waiting ? word[2:0] : ahb_haddr[4:2]) +: 7];
  end

  // read data
  always @(*) begin
    read_value = IDENTITY & {32{read_id}};
    read_value = read_value | ({20'd0, qos, ns, node_id} & {32{read_node}});
    read_value = read_value | ({20'd0, hn_mask, 1'b0, hn_base} & {32{read_hnmap}});
    read_value = read_value | ({30'd0, status} & {32{read_status}});
    read_value = read_value | ({28'd0, error} & {32{read_error}});
    read_value = read_value | ({25'd0, read_count} & {32{read_occupancy}});
  end

  assign ahb_hrdata = read_value;
  assign cfg_node_id = node_id;
  assign cfg_ns = ns;
  assign cfg_qos = qos;
  assign cfg_hn_base = hn_base;
  assign cfg_hn_mask = hn_mask;

endmodule
