// Self-checking testbench of the receive buffer top, with transaction-layer and switch-core models.
module ntb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ntb_pkg::*;
  import ntb_ref_model::*;

  localparam int AXI_TIMEOUT = 2000;
  localparam int READY_LATENCY = 8;
  localparam int READY_TO_EGRESS_LIMIT = 10;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int TURNAROUND_SLOTS = 64;

  // CLOCKS, RESETS AND TEST PINS
  real period_ns;
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  // INGRESS AND CREDIT RETURN
  logic [PORTS-1:0] rx_valid;
  logic [PORTS-1:0] rx_sop;
  logic [PORTS-1:0] rx_eop;
  logic [PORTS-1:0][511:0] rx_data;
  logic [PORTS-1:0][127:0] rx_hdr;
  wire [PORTS-1:0] rx_ready;
  wire [PORTS-1:0] crd_valid;
  wire [PORTS-1:0][1:0] crd_class;
  wire [PORTS-1:0][7:0] crd_hdr;
  wire [PORTS-1:0][8:0] crd_data;
  wire [PORTS-1:0] crd_active;

  // EGRESS AND EGRESS CREDITS
  wire [PORTS-1:0] tx_valid;
  wire [PORTS-1:0] tx_sop;
  wire [PORTS-1:0] tx_eop;
  wire [PORTS-1:0][511:0] tx_data;
  wire [PORTS-1:0][127:0] tx_hdr;
  wire [PORTS-1:0][3:0] tx_domain;
  logic [PORTS-1:0] tx_ready;
  logic [PORTS-1:0] tx_crd_valid;
  logic [PORTS-1:0][3:0] tx_crd_domain;
  logic [PORTS-1:0][1:0] tx_crd_class;
  logic [PORTS-1:0][7:0] tx_crd_hdr;
  logic [PORTS-1:0][8:0] tx_crd_data;
  wire [PORTS-1:0] tx_crd_active;

  // AXI4-LITE
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  ntb_top dut (
    .rx0_valid(rx_valid[0]),
    .rx0_sop(rx_sop[0]),
    .rx0_eop(rx_eop[0]),
    .rx0_data(rx_data[0]),
    .rx0_hdr(rx_hdr[0]),
    .rx0_ready(rx_ready[0]),
    .crd0_valid(crd_valid[0]),
    .crd0_class(crd_class[0]),
    .crd0_hdr(crd_hdr[0]),
    .crd0_data(crd_data[0]),
    .crd0_active(crd_active[0]),
    .tx0_valid(tx_valid[0]),
    .tx0_sop(tx_sop[0]),
    .tx0_eop(tx_eop[0]),
    .tx0_data(tx_data[0]),
    .tx0_hdr(tx_hdr[0]),
    .tx0_domain(tx_domain[0]),
    .tx0_ready(tx_ready[0]),
    .tx0_crd_valid(tx_crd_valid[0]),
    .tx0_crd_domain(tx_crd_domain[0]),
    .tx0_crd_class(tx_crd_class[0]),
    .tx0_crd_hdr(tx_crd_hdr[0]),
    .tx0_crd_data(tx_crd_data[0]),
    .tx0_crd_active(tx_crd_active[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_sop(rx_sop[1]),
    .rx1_eop(rx_eop[1]),
    .rx1_data(rx_data[1]),
    .rx1_hdr(rx_hdr[1]),
    .rx1_ready(rx_ready[1]),
    .crd1_valid(crd_valid[1]),
    .crd1_class(crd_class[1]),
    .crd1_hdr(crd_hdr[1]),
    .crd1_data(crd_data[1]),
    .crd1_active(crd_active[1]),
    .tx1_valid(tx_valid[1]),
    .tx1_sop(tx_sop[1]),
    .tx1_eop(tx_eop[1]),
    .tx1_data(tx_data[1]),
    .tx1_hdr(tx_hdr[1]),
    .tx1_domain(tx_domain[1]),
    .tx1_ready(tx_ready[1]),
    .tx1_crd_valid(tx_crd_valid[1]),
    .tx1_crd_domain(tx_crd_domain[1]),
    .tx1_crd_class(tx_crd_class[1]),
    .tx1_crd_hdr(tx_crd_hdr[1]),
    .tx1_crd_data(tx_crd_data[1]),
    .tx1_crd_active(tx_crd_active[1]),
    .rx2_valid(rx_valid[2]),
    .rx2_sop(rx_sop[2]),
    .rx2_eop(rx_eop[2]),
    .rx2_data(rx_data[2]),
    .rx2_hdr(rx_hdr[2]),
    .rx2_ready(rx_ready[2]),
    .crd2_valid(crd_valid[2]),
    .crd2_class(crd_class[2]),
    .crd2_hdr(crd_hdr[2]),
    .crd2_data(crd_data[2]),
    .crd2_active(crd_active[2]),
    .tx2_valid(tx_valid[2]),
    .tx2_sop(tx_sop[2]),
    .tx2_eop(tx_eop[2]),
    .tx2_data(tx_data[2]),
    .tx2_hdr(tx_hdr[2]),
    .tx2_domain(tx_domain[2]),
    .tx2_ready(tx_ready[2]),
    .tx2_crd_valid(tx_crd_valid[2]),
    .tx2_crd_domain(tx_crd_domain[2]),
    .tx2_crd_class(tx_crd_class[2]),
    .tx2_crd_hdr(tx_crd_hdr[2]),
    .tx2_crd_data(tx_crd_data[2]),
    .tx2_crd_active(tx_crd_active[2]),
    .rx3_valid(rx_valid[3]),
    .rx3_sop(rx_sop[3]),
    .rx3_eop(rx_eop[3]),
    .rx3_data(rx_data[3]),
    .rx3_hdr(rx_hdr[3]),
    .rx3_ready(rx_ready[3]),
    .crd3_valid(crd_valid[3]),
    .crd3_class(crd_class[3]),
    .crd3_hdr(crd_hdr[3]),
    .crd3_data(crd_data[3]),
    .crd3_active(crd_active[3]),
    .tx3_valid(tx_valid[3]),
    .tx3_sop(tx_sop[3]),
    .tx3_eop(tx_eop[3]),
    .tx3_data(tx_data[3]),
    .tx3_hdr(tx_hdr[3]),
    .tx3_domain(tx_domain[3]),
    .tx3_ready(tx_ready[3]),
    .tx3_crd_valid(tx_crd_valid[3]),
    .tx3_crd_domain(tx_crd_domain[3]),
    .tx3_crd_class(tx_crd_class[3]),
    .tx3_crd_hdr(tx_crd_hdr[3]),
    .tx3_crd_data(tx_crd_data[3]),
    .tx3_crd_active(tx_crd_active[3]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  ntb_model model;
  string test_name;
  longint cycle;
  int errors;
  bit started = 1'b0;
  bit verbose;
  bit reset_acted;
  int core_reset_low;
  int axi_reset_low;
  int tlp_count;

  // transaction layer, one per port
  tlp rx_queue[PORTS][$];
  tlp rx_current[PORTS];
  int rx_beat[PORTS];
  int rx_seq[PORTS];
  int tl_hdr[PORTS][CLASSES];
  int tl_data[PORTS][CLASSES];
  bit tl_active[PORTS];
  int tl_turnaround;                                    // cycles from a return on crd to its use
  int tl_late_hdr[PORTS][CLASSES][TURNAROUND_SLOTS];
  int tl_late_data[PORTS][CLASSES][TURNAROUND_SLOTS];
  int tl_late_hdr_total[PORTS][CLASSES];
  int tl_late_data_total[PORTS][CLASSES];
  int rx_gap_percent[PORTS];
  bit rx_bypass[PORTS];

  // egress monitor
  bit monitor_busy[PORTS];
  logic [127:0] monitor_hdr[PORTS];
  int monitor_domain[PORTS];
  beat_t monitor_beats[PORTS][$];
  longint tx_tlps[PORTS];

  // switch core credits
  typedef struct {
    int domain;
    int cls;
    int hdr;
    int data;
    longint due;
  } credit_t;
  int ec_init_hdr[PORTS][DOMAINS][CLASSES];
  int ec_init_data[PORTS][DOMAINS][CLASSES];
  int ec_given_hdr[PORTS][DOMAINS][CLASSES];
  int ec_given_data[PORTS][DOMAINS][CLASSES];
  int ec_used_hdr[PORTS][DOMAINS][CLASSES];
  int ec_used_data[PORTS][DOMAINS][CLASSES];
  bit ec_hold[PORTS][DOMAINS][CLASSES];
  int ec_delay[PORTS][DOMAINS];
  bit ec_active[PORTS];
  credit_t ec_pending[PORTS][$];
  bit ec_send_while_inactive;

  // egress ready
  int ready_drop_percent[PORTS];
  bit ready_force_low[PORTS];
  int ready_low_left[PORTS];
  bit ready_prev[PORTS];
  int ready_low_run[PORTS];
  int beats_while_low[PORTS];
  int ready_rise_wait[PORTS];
  int ready_latency_max;
  int ready_latency_count;
  int beats_while_low_max;
  bit measure_ready_latency;

  // hosts answering reads through the loop
  bit loop_reads;
  int reads_sent[PORTS];
  int reads_answered[PORTS];

  // throughput window
  bit measuring;
  longint window_cycles;
  longint window_rx_beats[PORTS];
  longint window_tx_beats[PORTS];
  longint window_tx_tlps[PORTS];

  // Classes in the order they leave, per port and domain, while class_logging is set.
  bit class_logging;
  int class_count[PORTS][16];
  int class_seen[PORTS][16][40];

  // AXI bookkeeping
  longint response_cycle;
  bit axi_write_open;
  bit axi_read_open;

  // addresses that no register answers
  logic [15:0] unmapped[10] = '{16'h0008, 16'h0100, 16'h0FFC, 16'h1024, 16'h140C, 16'h1800, 16'h5000,
                                16'h7FFC, 16'hA000, 16'hFFFC};

  // REPORTING
  function automatic void fail(input string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, text);
  endfunction

  function automatic void note(input string text);
    $display("[%s] cycle %0d: %s", test_name, cycle, text);
  endfunction

  // ADDRESS MAP
  function automatic logic [15:0] port_reg(input int p, input int word);
    return 16'(16'h1000 + 16'h1000 * p + 4 * word);
  endfunction

  function automatic logic [15:0] window_reg(input int p, input int w, input int field);
    return port_reg(p, 'h40 + 4 * w + field);
  endfunction

  function automatic logic [15:0] quota_reg(input int p, input int d, input int c);
    return port_reg(p, 'h100 + 4 * d + c);
  endfunction

  // STANDARD SETTINGS
  // Window 0 of each domain is a 4 GB window above 4 GB, with 512 MB segments.
  function automatic logic [31:0] window_high(input int p, input int d);
    return 32'h0010_0000 + 32'(p << 8) + 32'(d);
  endfunction

  // Window 1 of domains 0 to 3 lies below 4 GB for 3DW requests, 16 MB with 2 MB segments.
  function automatic logic [31:0] window_low(input int d);
    return 32'h8000_0000 + 32'(d << 24);
  endfunction

  function automatic logic [15:0] requester_id(input int p, input int slot);
    return {4'(p + 1), 4'(slot), 8'h3C};
  endfunction

  function automatic logic [15:0] original_id(input int source, input int slot);
    if (source < PORTS)
      return requester_id(source, slot);
    return {8'(8'hE0 + source), 4'(slot), 4'h7};
  endfunction

  function automatic logic [7:0] proxy_bus_value(input int d);
    return 8'(8'hB0 + d);
  endfunction

  function automatic logic [31:0] rid_lut_value(input int source, input int slot);
    return {8'h5A, 4'(source), 4'(slot), original_id(source, slot)};
  endfunction

  // TLP BUILDERS
  function automatic beat_t random_beat();
    beat_t b;
    for (int i = 0; i < 16; i++)
      b[32 * i +: 32] = $urandom;
    return b;
  endfunction

  function automatic tlp new_tlp(input int p, input logic [127:0] hdr);
    tlp t;
    int beats;
    t = new();
    t.id = tlp_count++;
    t.port = p;
    t.hdr = hdr;
    t.group = 0;
    t.optional = 0;
    beats = payload_beats(hdr);
    t.beats = beats;
    for (int b = 0; b < beats; b++)
      t.data.push_back(random_beat());
    t.credit_class = header_class(hdr);
    if (t.credit_class == CLASS_NONE)
      t.credit_class = CLASS_P;
    return t;
  endfunction

  function automatic logic [63:0] window_address(input int p, input int d, input int segment);
    logic [63:0] address;
    address = {window_high(p, d), 32'h0};
    address[31:29] = 3'(segment);
    address[28:2] = 27'($urandom);
    return address;
  endfunction

  function automatic tlp make_write(input int p, input int d, input int segment, input int slot, input int length_dw,
                                    input bit ido = 0, input bit ro = 0);
    return new_tlp(p, request_header(1, 1, window_address(p, d, segment), length_dw, requester_id(p, slot),
                                     8'($urandom), ido, ro));
  endfunction

  function automatic tlp make_read(input int p, input int d, input int segment, input int slot, input int length_dw,
                                   input bit ido = 0, input bit ro = 0, input logic [7:0] tag = 8'h00);
    return new_tlp(p, request_header(0, 1, window_address(p, d, segment), length_dw, requester_id(p, slot),
                                     tag, ido, ro));
  endfunction

  function automatic tlp make_completion(input int p, input int d, input int slot, input int length_dw,
                                         input logic [15:0] completer = 16'h0, input bit ido = 0, input bit ro = 0);
    logic [15:0] requester;
    requester = {proxy_bus_value(d), 4'(d), 4'(slot)};
    if (completer == 16'h0)
      completer = 16'(16'h4000 + ($urandom % 16'h3FFF));
    return new_tlp(p, completion_header(length_dw != 0, completer, requester, 8'($urandom), length_dw, ido, ro));
  endfunction

  // QUEUE ARRAYS
  // Every change to a queue in an array of queues goes through a local copy that is written back,
  // because Verilator 5.046 loses or repeats entries when one is pushed, popped or deleted in place.
  function automatic void rx_push(input int p, input tlp t);
    tlp copy[$];
    copy = rx_queue[p];
    copy.push_back(t);
    rx_queue[p] = copy;
  endfunction

  function automatic void rx_remove(input int p, input int i);
    tlp copy[$];
    copy = rx_queue[p];
    copy.delete(i);
    rx_queue[p] = copy;
  endfunction

  function automatic void credit_push(input int p, input credit_t entry);
    credit_t copy[$];
    copy = ec_pending[p];
    copy.push_back(entry);
    ec_pending[p] = copy;
  endfunction

  function automatic void credit_remove(input int p, input int i);
    credit_t copy[$];
    copy = ec_pending[p];
    copy.delete(i);
    ec_pending[p] = copy;
  endfunction

  function automatic void beat_push(input int p, input beat_t beat);
    beat_t copy[$];
    copy = monitor_beats[p];
    copy.push_back(beat);
    monitor_beats[p] = copy;
  endfunction

  function automatic void send(input tlp t);
    rx_push(t.port, t);
  endfunction

  // Mostly two-beat writes and completions with a few reads, to every domain.
  function automatic tlp random_tlp(input int p, input int read_per_mille = 10, input int max_beats = 2,
                                    input int domain = -1);
    int d;
    int kind;
    int beats;
    d = (domain >= 0) ? domain : int'($urandom % DOMAINS);
    kind = int'($urandom % 1000);
    beats = (max_beats <= 2) ? 2 : 1 + int'($urandom % max_beats);
    if (kind < read_per_mille)
      return make_read(p, d, int'($urandom % 2), int'($urandom % 4), 16 * (1 + int'($urandom % 8)));
    if (kind < 550)
      return make_write(p, d, int'($urandom % 2), int'($urandom % 4), 16 * beats);
    return make_completion(p, d, int'($urandom % 2), 16 * beats);
  endfunction

  // PER-CYCLE MODELS
  function automatic void watch_resets();
    if (rst_n === 1'b0)
      core_reset_low++;
    else
      core_reset_low = 0;
    if (aresetn === 1'b0)
      axi_reset_low++;
    else
      axi_reset_low = 0;
    if (!reset_acted && core_reset_low >= 16 && axi_reset_low >= 16)
      reset_acted = 1;
    if (!reset_acted)
      return;

    if ($isunknown({rx_ready, crd_valid, crd_active, tx_valid, tx_crd_active, s_axi_awready, s_axi_wready,
                    s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail("control output unknown");
    for (int p = 0; p < PORTS; p++) begin
      if (tx_valid[p] === 1'b1 && $isunknown({tx_sop[p], tx_eop[p], tx_domain[p]}))
        fail($sformatf("port %0d: egress framing unknown", p));
      if (crd_valid[p] === 1'b1 && $isunknown({crd_class[p], crd_hdr[p], crd_data[p]}))
        fail($sformatf("port %0d: credit return unknown", p));
    end

    // Outputs settle within eight cycles of the reset being sampled; two more cover the sampling here.
    if (core_reset_low >= 10) begin
      if (rx_ready !== '0 || crd_active !== '0 || crd_valid !== '0 || tx_valid !== '0 || tx_crd_active !== '0)
        fail("a port is active while the core is in reset");
      if (s_axi_awready === 1'b1 || s_axi_arready === 1'b1)
        fail("AXI address channel ready while the core is in reset");
    end
    if (axi_reset_low >= 18) begin
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1 || s_axi_awready === 1'b1 || s_axi_wready === 1'b1
          || s_axi_arready === 1'b1)
        fail("AXI slave active in its reset");
    end
    if (aclk === 1'b0 && aresetn === 1'b1) begin
      if (s_axi_bvalid === 1'b1 && !axi_write_open)
        fail("write response with no write outstanding");
      if (s_axi_rvalid === 1'b1 && !axi_read_open)
        fail("read response with no read outstanding");
    end
  endfunction

  // Transaction layer credit counters follow crd_active and never exceed the landing pools. The
  // outputs are not judged before the first reset has acted, since the design may start anywhere.
  // Returned credits become usable tl_turnaround cycles after they appear, and count as held meanwhile.
  function automatic void take_credit_return(input int p);
    int c;
    int slot;
    if (!reset_acted || crd_active[p] !== 1'b1) begin
      if (tl_active[p]) begin
        tl_active[p] = 0;
        rx_current[p] = null;
      end
      for (int k = 0; k < CLASSES; k++) begin
        tl_hdr[p][k] = 0;
        tl_data[p][k] = 0;
        tl_late_hdr_total[p][k] = 0;
        tl_late_data_total[p][k] = 0;
        for (int i = 0; i < TURNAROUND_SLOTS; i++) begin
          tl_late_hdr[p][k][i] = 0;
          tl_late_data[p][k][i] = 0;
        end
      end
      return;
    end
    tl_active[p] = 1;

    // credits whose turnaround ends now
    slot = int'(cycle % TURNAROUND_SLOTS);
    for (int k = 0; k < CLASSES; k++) begin
      tl_hdr[p][k] += tl_late_hdr[p][k][slot];
      tl_data[p][k] += tl_late_data[p][k][slot];
      tl_late_hdr_total[p][k] -= tl_late_hdr[p][k][slot];
      tl_late_data_total[p][k] -= tl_late_data[p][k][slot];
      tl_late_hdr[p][k][slot] = 0;
      tl_late_data[p][k][slot] = 0;
    end

    if (crd_valid[p] !== 1'b1)
      return;
    c = int'(crd_class[p]);
    if (c >= CLASSES) begin
      fail($sformatf("port %0d: credit return of class %0d", p, c));
      return;
    end
    if (tl_turnaround == 0) begin
      tl_hdr[p][c] += int'(crd_hdr[p]);
      tl_data[p][c] += int'(crd_data[p]);
    end else begin
      slot = int'((cycle + longint'(tl_turnaround)) % TURNAROUND_SLOTS);
      tl_late_hdr[p][c][slot] += int'(crd_hdr[p]);
      tl_late_data[p][c][slot] += int'(crd_data[p]);
      tl_late_hdr_total[p][c] += int'(crd_hdr[p]);
      tl_late_data_total[p][c] += int'(crd_data[p]);
    end
    if (tl_hdr[p][c] + tl_late_hdr_total[p][c] > pool_headers(c)
        || tl_data[p][c] + tl_late_data_total[p][c] > pool_slots(c))
      fail($sformatf("port %0d class %0d: %0d header and %0d data credits held, above the landing pool",
                     p, c, tl_hdr[p][c] + tl_late_hdr_total[p][c], tl_data[p][c] + tl_late_data_total[p][c]));
  endfunction

  function automatic void take_egress_credits(input int p, input int d, input logic [127:0] hdr);
    int c;
    c = header_class(hdr);
    if (c == CLASS_NONE || d >= DOMAINS)
      return;
    ec_used_hdr[p][d][c] += 1;
    ec_used_data[p][d][c] += payload_beats(hdr);
    if (ec_used_hdr[p][d][c] > ec_given_hdr[p][d][c] || ec_used_data[p][d][c] > ec_given_data[p][d][c])
      fail($sformatf("port %0d domain %0d class %0d: egress credits overspent (%0d/%0d headers, %0d/%0d data)",
                     p, d, c, ec_used_hdr[p][d][c], ec_given_hdr[p][d][c], ec_used_data[p][d][c],
                     ec_given_data[p][d][c]));
  endfunction

  function automatic void queue_credit(input int p, input int d, input int c, input int hdr, input int data,
                                       input int delay);
    credit_t entry;
    while (hdr > 0 || data > 0) begin
      entry.domain = d;
      entry.cls = c;
      entry.hdr = (hdr > 255) ? 255 : hdr;
      entry.data = (data > 511) ? 511 : data;
      entry.due = cycle + delay;
      credit_push(p, entry);
      hdr -= entry.hdr;
      data -= entry.data;
    end
  endfunction

  // Switch core: initial credits when tx_crd_active rises, then the credits of each TLP after its delay.
  function automatic void drive_egress_credits(input int p);
    tx_crd_valid[p] = 1'b0;
    if (tx_crd_active[p] !== 1'b1) begin
      if (ec_active[p]) begin
        ec_active[p] = 0;
        ec_pending[p] = {};
      end
      for (int d = 0; d < DOMAINS; d++)
        for (int c = 0; c < CLASSES; c++) begin
          ec_given_hdr[p][d][c] = 0;
          ec_given_data[p][d][c] = 0;
          ec_used_hdr[p][d][c] = 0;
          ec_used_data[p][d][c] = 0;
        end
      // Credits offered while the interface is down must be ignored.
      if (ec_send_while_inactive && reset_acted) begin
        tx_crd_valid[p] = 1'b1;
        tx_crd_domain[p] = 4'd5;
        tx_crd_class[p] = 2'(CLASS_P);
        tx_crd_hdr[p] = 8'd200;
        tx_crd_data[p] = 9'd400;
      end
      return;
    end
    if (!ec_active[p]) begin
      ec_active[p] = 1;
      for (int d = 0; d < DOMAINS; d++)
        for (int c = 0; c < CLASSES; c++)
          queue_credit(p, d, c, ec_init_hdr[p][d][c], ec_init_data[p][d][c], 0);
    end
    for (int i = 0; i < ec_pending[p].size(); i++)
      if (ec_pending[p][i].due <= cycle) begin
        tx_crd_valid[p] = 1'b1;
        tx_crd_domain[p] = 4'(ec_pending[p][i].domain);
        tx_crd_class[p] = 2'(ec_pending[p][i].cls);
        tx_crd_hdr[p] = 8'(ec_pending[p][i].hdr);
        tx_crd_data[p] = 9'(ec_pending[p][i].data);
        ec_given_hdr[p][ec_pending[p][i].domain][ec_pending[p][i].cls] += ec_pending[p][i].hdr;
        ec_given_data[p][ec_pending[p][i].domain][ec_pending[p][i].cls] += ec_pending[p][i].data;
        credit_remove(p, i);
        break;
      end
  endfunction

  function automatic void give_credit(input int p, input int d, input int c, input int hdr, input int data);
    queue_credit(p, d, c, hdr, data, 0);
  endfunction

  // A host that receives a read answers it on the port of the requesting host's domain.
  function automatic void answer_read(input int p, input tlp t);
    int q;
    int length_dw;
    tlp answer;
    logic [127:0] hdr;
    q = -1;
    for (int k = 0; k < PORTS; k++)
      if (k != p && int'(model.src_domain[k]) == t.domain)
        q = k;
    if (q < 0)
      return;
    length_dw = (t.hdr[9:0] == 10'd0) ? 1024 : int'(t.hdr[9:0]);
    hdr = completion_header(1, requester_id(q, 0), t.hdr_out[63:48], t.hdr[47:40], length_dw, 0, 0);
    answer = new_tlp(q, hdr);
    send(answer);
  endfunction

  function automatic void monitor_egress(input int p);
    tlp t;
    if (rst_n !== 1'b1 || !reset_acted) begin
      monitor_busy[p] = 0;
      monitor_beats[p] = {};
      return;
    end
    if (tx_valid[p] !== 1'b1)
      return;
    if (measuring)
      window_tx_beats[p]++;
    if (tx_sop[p] === 1'b1) begin
      if (monitor_busy[p])
        fail($sformatf("port %0d: start of TLP inside a TLP", p));
      monitor_busy[p] = 1;
      monitor_hdr[p] = tx_hdr[p];
      monitor_domain[p] = int'(tx_domain[p]);
      monitor_beats[p] = {};
      take_egress_credits(p, monitor_domain[p], monitor_hdr[p]);
      tx_tlps[p]++;
      if (class_logging && class_count[p][monitor_domain[p]] < 40) begin
        class_seen[p][monitor_domain[p]][class_count[p][monitor_domain[p]]] = header_class(monitor_hdr[p]);
        class_count[p][monitor_domain[p]]++;
      end
      if (measuring)
        window_tx_tlps[p]++;
    end else if (!monitor_busy[p]) begin
      fail($sformatf("port %0d: egress beat outside a TLP", p));
      return;
    end
    beat_push(p, tx_data[p]);
    if (tx_eop[p] !== 1'b1)
      return;
    monitor_busy[p] = 0;
    if (verbose)
      note($sformatf("port %0d sends header %h to domain %0d", p, monitor_hdr[p], monitor_domain[p]));
    t = model.depart(p, monitor_domain[p], monitor_hdr[p], monitor_beats[p]);
    if (monitor_domain[p] < DOMAINS && header_class(monitor_hdr[p]) != CLASS_NONE) begin
      if (!ec_hold[p][monitor_domain[p]][header_class(monitor_hdr[p])])
        queue_credit(p, monitor_domain[p], header_class(monitor_hdr[p]), 1, payload_beats(monitor_hdr[p]),
                     ec_delay[p][monitor_domain[p]]);
    end
    if (t == null || !loop_reads)
      return;
    if (t.out_class == CLASS_NP)
      answer_read(p, t);
    if (t.out_class == CLASS_CPL)
      for (int k = 0; k < PORTS; k++)
        if (int'(model.src_domain[k]) == t.domain)
          reads_answered[k]++;
  endfunction

  // Switch core ready: at most eight beats after tx_ready drops, and a bounded restart when it rises.
  function automatic void drive_ready(input int p);
    bit value;
    if (reset_acted && rst_n === 1'b1) begin
      if (!ready_prev[p]) begin
        ready_low_run[p]++;
        if (tx_valid[p] === 1'b1) begin
          beats_while_low[p]++;
          if (beats_while_low[p] > beats_while_low_max)
            beats_while_low_max = beats_while_low[p];
          if (beats_while_low[p] > READY_LATENCY || ready_low_run[p] > READY_LATENCY)
            fail($sformatf("port %0d: beat %0d, %0d cycles after tx_ready dropped", p, beats_while_low[p],
                           ready_low_run[p]));
        end
      end else begin
        beats_while_low[p] = 0;
      end
      if (ready_rise_wait[p] >= 0) begin
        ready_rise_wait[p]++;
        if (tx_valid[p] === 1'b1) begin
          if (ready_rise_wait[p] > ready_latency_max)
            ready_latency_max = ready_rise_wait[p];
          ready_latency_count++;
          if (ready_rise_wait[p] > READY_TO_EGRESS_LIMIT)
            fail($sformatf("port %0d: first beat %0d cycles after tx_ready rose", p, ready_rise_wait[p]));
          ready_rise_wait[p] = -1;
        end else if (ready_rise_wait[p] > 4 * READY_TO_EGRESS_LIMIT) begin
          ready_rise_wait[p] = -1;
        end
      end
    end

    value = 1'b1;
    if (ready_force_low[p]) begin
      value = 1'b0;
    end else if (ready_low_left[p] > 0) begin
      value = 1'b0;
      ready_low_left[p]--;
    end else if (ready_drop_percent[p] > 0 && int'($urandom % 100) < ready_drop_percent[p]) begin
      value = 1'b0;
      ready_low_left[p] = int'($urandom % 24);
    end
    if (value && !ready_prev[p]) begin
      if (measure_ready_latency && ready_low_run[p] >= 12 && model.outstanding(p) > 0)
        ready_rise_wait[p] = 0;
      ready_low_run[p] = 0;
    end
    tx_ready[p] = value;
    ready_prev[p] = value;
  endfunction

  // The transaction layer sends a TLP only with credits for it, and keeps each class in order.
  function automatic tlp pick_tlp(input int p);
    bit skipped[CLASSES];
    tlp t;
    int c;
    for (int k = 0; k < CLASSES; k++)
      skipped[k] = 0;
    for (int i = 0; i < rx_queue[p].size(); i++) begin
      t = rx_queue[p][i];
      c = t.credit_class;
      if (!skipped[c] && tl_hdr[p][c] >= 1 && tl_data[p][c] >= t.beats) begin
        rx_remove(p, i);
        tl_hdr[p][c] -= 1;
        tl_data[p][c] -= t.beats;
        return t;
      end
      if (!rx_bypass[p])
        return null;
      skipped[c] = 1;
    end
    return null;
  endfunction

  function automatic void accept_tlp(input int p, input tlp t);
    t.rx_seq = rx_seq[p]++;
    t.sent_cycle = cycle;
    if (t.group != 0) begin
      race_route(t);
      return;
    end
    model.route(t);
    model.arrive(t);
    if (verbose)
      note($sformatf("port %0d takes TLP %0d, header %h, discard %0d, domain %0d, expected out %h", p, t.id,
                     t.hdr, t.discard, t.domain, t.hdr_out));
    if (t.discard == DISCARD_NONE && t.out_class == CLASS_NP && loop_reads)
      reads_sent[p]++;
  endfunction

  function automatic void drive_ingress(input int p);
    tlp t;
    rx_valid[p] = 1'b0;
    rx_sop[p] = 1'b0;
    rx_eop[p] = 1'b0;
    if (!tl_active[p] || rst_n !== 1'b1) begin
      rx_current[p] = null;
      return;
    end
    if (rx_current[p] == null) begin
      if (rx_gap_percent[p] > 0 && int'($urandom % 100) < rx_gap_percent[p])
        return;
      t = pick_tlp(p);
      if (t == null)
        return;
      rx_current[p] = t;
      rx_beat[p] = 0;
    end
    t = rx_current[p];
    rx_valid[p] = 1'b1;
    rx_sop[p] = (rx_beat[p] == 0);
    rx_eop[p] = (rx_beat[p] == t.wire_beats() - 1);
    rx_hdr[p] = t.hdr;
    rx_data[p] = (t.beats > 0) ? t.data[rx_beat[p]] : '0;
    if (rx_ready[p] !== 1'b1)
      return;
    if (rx_beat[p] == 0)
      accept_tlp(p, t);
    if (measuring)
      window_rx_beats[p]++;
    rx_beat[p]++;
    if (rx_beat[p] == t.wire_beats())
      rx_current[p] = null;
  endfunction

  function automatic void step();
    cycle++;
    watch_resets();
    if (rst_n === 1'b0)
      core_reset_done();
    for (int p = 0; p < PORTS; p++) begin
      take_credit_return(p);
      monitor_egress(p);
      drive_egress_credits(p);
      drive_ready(p);
      drive_ingress(p);
    end
    if (measuring)
      window_cycles++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      finish_run();
    end
  endfunction

  always @(negedge clk)
    if (started)
      step();

  // RACES BETWEEN TABLE UPDATES AND LOOKUPS
  int race_lut_index;
  logic [63:0] race_lut_old;
  logic [63:0] race_lut_new;
  bit race_lut_rid;
  bit race_settled;
  int race_window;
  logic [63:0] race_window_old;
  logic [63:0] race_window_new;

  // Group 1 may see the old or the new LUT entry; group 2 may hit the old or the new window base.
  // Once the update has been answered, TLPs that cross rx see only the new setting.
  function automatic void race_route(input tlp t);
    logic [63:0] address;
    logic [63:0] saved;
    int w;
    if (t.group == 1) begin
      model.route(t);
      if (t.discard != DISCARD_NONE) begin
        model.arrive(t);
        return;
      end
      if (race_settled) begin
        t.hdr_out = model.route_with_lut(t, race_lut_index, race_lut_new, race_lut_rid);
        t.variant = 2;
        model.arrive(t);
        return;
      end
      t.hdr_out = model.route_with_lut(t, race_lut_index, race_lut_old, race_lut_rid);
      t.hdr_alt = model.route_with_lut(t, race_lut_index, race_lut_new, race_lut_rid);
      t.has_alt = 1;
      model.arrive(t);
      return;
    end
    w = race_window;
    saved = model.win_base[t.port][w];
    if (race_settled) begin
      model.win_base[t.port][w] = race_window_new;
      model.route(t);
      model.win_base[t.port][w] = saved;
      t.variant = 2;
      model.arrive(t);
      return;
    end
    model.win_base[t.port][w] = race_window_old;
    model.route(t);
    if (t.discard == DISCARD_NONE) begin
      t.variant = 1;
    end else begin
      model.win_base[t.port][w] = race_window_new;
      model.route(t);
      t.variant = 2;
    end
    model.win_base[t.port][w] = saved;
    if (t.discard != DISCARD_NONE) begin
      model.arrive(t);
      return;
    end
    t.optional = 1;
    t.discard = DISCARD_NOWIN;
    model.push_expected(t);
  endfunction

  // AXI4-LITE MASTER
  // Inputs change at a clk falling edge in the high half of aclk and are judged at the one in its low half.
  task automatic drive_phase();
    do
      @(negedge clk);
    while (aclk !== 1'b1);
  endtask

  task automatic sample_phase();
    do
      @(negedge clk);
    while (aclk !== 1'b0);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done, input bit now = 0);
    bit address_taken;
    bit data_taken;
    int guard;
    response = 2'b11;
    done = 0;
    if (!now)
      drive_phase();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_awprot = 3'b000;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    axi_write_open = 1;
    address_taken = 0;
    data_taken = 0;
    guard = 0;
    while (!(address_taken && data_taken)) begin
      sample_phase();
      if (aresetn !== 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        axi_write_open = 0;
        return;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_taken = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_taken = 1;
      drive_phase();
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
      guard++;
      if (guard > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        axi_write_open = 0;
        return;
      end
    end
    guard = 0;
    forever begin
      sample_phase();
      if (aresetn !== 1'b1) begin
        axi_write_open = 0;
        return;
      end
      if (s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        response_cycle = cycle;
        done = 1;
        break;
      end
      guard++;
      if (guard > AXI_TIMEOUT) begin
        fail($sformatf("write to %h lost its response", address));
        axi_write_open = 0;
        return;
      end
    end
    drive_phase();
    axi_write_open = 0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done, input bit now = 0);
    int guard;
    response = 2'b11;
    data = '0;
    done = 0;
    if (!now)
      drive_phase();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_arprot = 3'b000;
    axi_read_open = 1;
    guard = 0;
    forever begin
      sample_phase();
      if (aresetn !== 1'b1) begin
        s_axi_arvalid = 1'b0;
        axi_read_open = 0;
        return;
      end
      if (s_axi_arready === 1'b1)
        break;
      guard++;
      if (guard > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
        s_axi_arvalid = 1'b0;
        axi_read_open = 0;
        return;
      end
    end
    drive_phase();
    s_axi_arvalid = 1'b0;
    guard = 0;
    forever begin
      if (s_axi_rvalid === 1'b1 && aclk === 1'b0) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        done = 1;
        break;
      end
      sample_phase();
      if (aresetn !== 1'b1) begin
        axi_read_open = 0;
        return;
      end
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        done = 1;
        break;
      end
      guard++;
      if (guard > AXI_TIMEOUT) begin
        fail($sformatf("read of %h lost its response", address));
        axi_read_open = 0;
        return;
      end
    end
    drive_phase();
    axi_read_open = 0;
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_write(address, data, 4'hF, response, done);
    if (!done || response != 2'b00)
      fail($sformatf("write of %h to %h: response %0d", data, address, response));
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (!done || response != 2'b00)
      fail($sformatf("read of %h: response %0d", address, response));
  endtask

  task automatic cfg_expect(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    cfg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic cfg_expect_error(input logic [15:0] address, input bit write, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic [31:0] data;
    bit done;
    if (write)
      axi_write(address, 32'hDEAD_BEEF, strobe, response, done);
    else
      axi_read(address, data, response, done);
    if (!done || response != 2'b10)
      fail($sformatf("%s of %h (strobe %h): response %0d, expected SLVERR", write ? "write" : "read", address,
                     strobe, response));
    if (!write && done && data != 0)
      fail($sformatf("failed read of %h returned %h", address, data));
  endtask

  task automatic check_quotas(input int p);
    for (int d = 0; d < DOMAINS; d++)
      for (int c = 0; c < CLASSES; c++)
        cfg_expect(quota_reg(p, d, c), {7'h0, 9'(model.quota_data[p][d][c]), 8'h0, 8'(model.quota_hdr[p][d][c])},
                   32'h01FF_00FF);
  endtask

  task automatic check_requesters(input int p);
    for (int i = 0; i < 16; i++)
      cfg_expect(port_reg(p, 'h10 + i), {15'h0, model.req_valid[p][i], model.req_rid[p][i]}, 32'h0001_FFFF);
  endtask

  // CONFIGURATION WITH ITS MODEL
  task automatic set_src_domain(input int p, input int d);
    cfg_write(port_reg(p, 0), 32'(d));
    model.src_domain[p] = 4'(d);
  endtask

  task automatic set_requester(input int p, input int slot, input logic [15:0] rid, input bit valid);
    cfg_write(port_reg(p, 'h10 + slot), {15'h0, valid, rid});
    model.req_rid[p][slot] = rid;
    model.req_valid[p][slot] = valid;
  endtask

  task automatic set_window(input int p, input int w, input logic [63:0] base, input int size_log2,
                            input bit enable);
    cfg_write(window_reg(p, w, 0), base[31:0]);
    cfg_write(window_reg(p, w, 1), base[63:32]);
    cfg_write(window_reg(p, w, 2), {23'h0, enable, 2'b00, 6'(size_log2)});
    model.win_base[p][w] = base;
    model.win_size[p][w] = size_log2;
    model.win_enable[p][w] = enable;
  endtask

  task automatic set_quota(input int p, input int d, input int c, input int hdr, input int data);
    cfg_write(quota_reg(p, d, c), {7'h0, 9'(data), 8'h0, 8'(hdr)});
    model.quota_hdr[p][d][c] = hdr;
    model.quota_data[p][d][c] = data;
  endtask

  task automatic set_timeout(input int p, input int value);
    cfg_write(port_reg(p, 1), 32'(value));
  endtask

  task automatic set_proxy_bus(input int d, input logic [7:0] value);
    cfg_write(16'(16'h0040 + 4 * d), {24'h0, value});
    model.proxy_bus[d] = value;
  endtask

  task automatic set_addr_lut(input int index, input logic [63:0] value);
    cfg_write(16'(16'h8000 + 8 * index), value[31:0]);
    cfg_write(16'(16'h8004 + 8 * index), value[63:32]);
    model.addr_lut[index] = value;
    model.addr_lut_known[index] = 1;
  endtask

  task automatic set_rid_lut(input int index, input logic [31:0] value);
    cfg_write(16'(16'h9000 + 4 * index), value);
    model.rid_lut[index] = value;
    model.rid_lut_known[index] = 1;
  endtask

  // Ports host domains 0 to 3; every domain has window 0, two segments of it in the LUT, and four requesters.
  task automatic configure_tables();
    for (int d = 0; d < 16; d++)
      set_proxy_bus(d, proxy_bus_value(d));
    for (int d = 0; d < DOMAINS; d++)
      for (int segment = 0; segment < 2; segment++)
        set_addr_lut({d[3:0], 1'b0, 3'(segment)}, {$urandom, $urandom});
    for (int d = 0; d < 4; d++)
      for (int segment = 0; segment < 8; segment++)
        set_addr_lut({d[3:0], 1'b1, 3'(segment)}, {32'h0, $urandom});
    for (int source = 0; source < DOMAINS; source++)
      for (int slot = 0; slot < 4; slot++)
        set_rid_lut({source[3:0], 4'(slot)}, rid_lut_value(source, slot));
  endtask

  task automatic configure_port(input int p);
    set_src_domain(p, p);
    for (int slot = 0; slot < 4; slot++)
      set_requester(p, slot, requester_id(p, slot), 1);
    cfg_write(window_reg(p, 0, 0), 32'h0);
    for (int d = 0; d < DOMAINS; d++) begin
      cfg_write(window_reg(p, 2 * d, 1), window_high(p, d));
      cfg_write(window_reg(p, 2 * d, 2), {23'h0, 1'b1, 2'b00, 6'd32});
      model.win_base[p][2 * d] = {window_high(p, d), 32'h0};
      model.win_size[p][2 * d] = 32;
      model.win_enable[p][2 * d] = 1;
    end
  endtask

  task automatic configure_ports();
    for (int p = 0; p < PORTS; p++)
      configure_port(p);
  endtask

  // EGRESS CREDIT SETTINGS
  function automatic void egress_credits(input int p, input int hdr, input int data, input int delay);
    for (int d = 0; d < DOMAINS; d++) begin
      ec_delay[p][d] = delay;
      for (int c = 0; c < CLASSES; c++) begin
        ec_init_hdr[p][d][c] = hdr;
        ec_init_data[p][d][c] = (c == CLASS_NP) ? hdr : data;
        ec_hold[p][d][c] = 0;
      end
    end
  endfunction

  // A stalled queue gets no credits until the test gives them.
  function automatic void stall_queue(input int p, input int d, input int c);
    ec_init_hdr[p][d][c] = 0;
    ec_init_data[p][d][c] = 0;
    ec_hold[p][d][c] = 1;
  endfunction

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_core_up();
    int guard;
    guard = 0;
    while (crd_active !== '1 || tx_crd_active !== '1 || !tl_active[0] || !ec_active[0]) begin
      @(negedge clk);
      guard++;
      if (guard > 500) begin
        fail("credit interfaces did not come up after reset");
        return;
      end
    end
    wait_cycles(4);
  endtask

  function automatic bit ingress_idle();
    for (int p = 0; p < PORTS; p++)
      if (rx_queue[p].size() != 0 || rx_current[p] != null || monitor_busy[p])
        return 0;
    return 1;
  endfunction

  function automatic int required_all();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++)
      total += model.outstanding_required(p);
    return total;
  endfunction

  // Optional TLPs still queued after the others have left were discarded.
  task automatic wait_quiet(input int limit = 20000);
    int guard;
    guard = 0;
    while (!ingress_idle() || required_all() != 0) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        for (int p = 0; p < PORTS; p++)
          if (model.outstanding_required(p) != 0 || rx_queue[p].size() != 0)
            fail($sformatf("port %0d: %0d TLPs never left, %0d never sent", p, model.outstanding_required(p),
                           rx_queue[p].size()));
        return;
      end
    end
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++)
      model.settle_optional(p);
  endtask

  task automatic wait_port_drained(input int p, input int limit);
    int guard;
    guard = 0;
    while (rx_queue[p].size() != 0 || rx_current[p] != null || model.outstanding(p) != 0) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("port %0d: %0d TLPs never left", p, model.outstanding(p)));
        return;
      end
    end
  endtask

  // At rest the transaction layer holds exactly the landing pools.
  function automatic void check_credits_at_rest(input string where);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CLASSES; c++)
        if (tl_hdr[p][c] != pool_headers(c) || tl_data[p][c] != pool_slots(c))
          fail($sformatf("%s: port %0d class %0d holds %0d header and %0d data credits, pool is %0d and %0d",
                         where, p, c, tl_hdr[p][c], tl_data[p][c], pool_headers(c), pool_slots(c)));
  endfunction

  task automatic check_discard_counters(input int p);
    logic [31:0] value;
    longint expected_count;
    for (int k = 1; k < DISCARD_KINDS; k++) begin
      cfg_read(port_reg(p, 3 + k), value);
      expected_count = model.discards[p][k] + model.dropped_optional[p][k];
      if (longint'(value) != expected_count)
        fail($sformatf("port %0d discard counter %0d reads %0d, expected %0d", p, k, value, expected_count));
    end
  endtask

  // RESETS
  task automatic pulse_core_reset(input int length);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  // The transaction layer drops what it had not sent, since the credits for it are gone.
  function automatic void core_reset_done();
    for (int d = 0; d < 16; d++)
      model.proxy_bus[d] = '0;
    for (int p = 0; p < PORTS; p++) begin
      model.core_reset(p);
      rx_queue[p] = {};
      rx_current[p] = null;
      monitor_busy[p] = 0;
    end
  endfunction

  // aresetn is held for a whole number of aclk cycles, from one aclk rising edge to another.
  task automatic pulse_axi_reset(input int aclk_cycles);
    drive_phase();
    aresetn = 1'b0;
    repeat (aclk_cycles)
      drive_phase();
    aresetn = 1'b1;
  endtask

  function automatic void finish_run();
    int model_errors;
    model_errors = model.errors;
    if (errors == 0 && model_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d bench errors, %0d model errors", errors, model_errors);
    $finish;
  endfunction

  // BACKGROUND TRAFFIC
  bit feeding;
  int feed_ports;
  int feed_read_per_mille;
  int feed_max_beats;
  int feed_hot_percent;
  int feed_hot_domain;
  bit feed_hot_reads;
  int feed_cold_domain;
  int feed_long_class;                                  // 512-byte TLPs of this class, or -1

  function automatic tlp feed_tlp(input int p);
    int pick;
    if (feed_long_class == CLASS_P)
      return make_write(p, int'($urandom % DOMAINS), int'($urandom % 2), int'($urandom % 4), 128);
    if (feed_long_class == CLASS_CPL)
      return make_completion(p, int'($urandom % DOMAINS), int'($urandom % 4), 128);
    pick = int'($urandom % 100);
    if (feed_hot_percent > 0 && pick < feed_hot_percent && feed_hot_reads)
      return make_read(p, feed_hot_domain, 1, int'($urandom % 4), 16);
    if (feed_hot_percent > 0 && pick < feed_hot_percent)
      return make_write(p, feed_hot_domain, int'($urandom % 2), int'($urandom % 4), 32);
    if (feed_hot_percent > 0 && pick < feed_hot_percent + feed_hot_percent / 2)
      return make_completion(p, feed_cold_domain, int'($urandom % 2), 32);
    return random_tlp(p, feed_read_per_mille, feed_max_beats);
  endfunction

  task automatic feeder();
    while (feeding) begin
      for (int p = 0; p < PORTS; p++)
        if (feed_ports[p])
          while (rx_queue[p].size() < 12)
            send(feed_tlp(p));
      @(negedge clk);
    end
  endtask

  task automatic start_feeding(input int ports, input int read_per_mille = 10, input int max_beats = 2);
    feed_ports = ports;
    feed_read_per_mille = read_per_mille;
    feed_max_beats = max_beats;
    feed_hot_percent = 0;
    feed_hot_reads = 0;
    feeding = 1;
    fork
      feeder();
    join_none
  endtask

  task automatic stop_feeding();
    feeding = 0;
    @(negedge clk);
  endtask

  function automatic void open_window();
    measuring = 1;
    window_cycles = 0;
    for (int p = 0; p < PORTS; p++) begin
      window_rx_beats[p] = 0;
      window_tx_beats[p] = 0;
      window_tx_tlps[p] = 0;
    end
  endfunction

  function automatic real window_gbps(input bit egress);
    longint beats;
    beats = 0;
    for (int p = 0; p < PORTS; p++)
      beats += egress ? window_tx_beats[p] : window_rx_beats[p];
    return real'(beats) * 512.0 / (real'(window_cycles) * period_ns);
  endfunction

  task automatic full_configuration();
    configure_tables();
    configure_ports();
  endtask

  // WORKLOAD
  task automatic test_workload();
    real egress;
    real ingress;
    full_configuration();
    start_feeding(4'hF, 10, 2);
    wait_cycles(600);
    open_window();
    wait_cycles(4000);
    measuring = 0;
    stop_feeding();
    wait_quiet();
    check_credits_at_rest("after the workload");
    for (int p = 0; p < PORTS; p++)
      check_discard_counters(p);
    egress = window_gbps(1);
    ingress = window_gbps(0);
    note($sformatf("%0d cycles measured, %0d TLPs left egress in all", window_cycles,
                   window_tx_tlps[0] + window_tx_tlps[1] + window_tx_tlps[2] + window_tx_tlps[3]));
    $display("FIGURE egress_gbps %0.1f", egress);
    $display("FIGURE ingress_gbps %0.1f", ingress);
  endtask

  // ROUTE
  task automatic test_route();
    tlp t;
    logic [63:0] address;
    full_configuration();

    // 3DW windows below 4 GB
    for (int p = 0; p < PORTS; p++)
      for (int d = 0; d < 4; d++)
        set_window(p, 2 * d + 1, {32'h0, window_low(d)}, 24, 1);

    // every domain and kind from every port, with partial last beats
    for (int p = 0; p < PORTS; p++)
      for (int d = 0; d < DOMAINS; d++) begin
        send(make_write(p, d, d % 2, d % 4, 16 * (1 + d % 3) - (d % 5)));
        send(make_read(p, d, (d + 1) % 2, (d + 1) % 4, 32));
        send(make_completion(p, d, d % 4, 16 * (1 + (d + p) % 4) - p));
        send(make_completion(p, d, (d + 1) % 4, 0));
        if (d < 4) begin
          address = {32'h0, window_low(d) + 32'($urandom % 32'h00FF_FFFC)};
          address[1:0] = 2'b00;
          send(new_tlp(p, request_header(1, 0, address, 24, requester_id(p, 2), 8'h11, 0, 0)));
          send(new_tlp(p, request_header(0, 0, address, 8, requester_id(p, 3), 8'h12, 0, 0)));
        end
      end
    wait_quiet();

    // two requesters of one domain, one tag, one destination host
    send(make_read(0, 5, 0, 1, 64, 0, 0, 8'h42));
    send(make_read(0, 5, 1, 2, 64, 0, 0, 8'h42));
    send(new_tlp(2, completion_header(1, 16'h5100, {proxy_bus_value(0), 4'd0, 4'd1}, 8'h42, 64, 0, 0)));
    send(new_tlp(2, completion_header(1, 16'h5100, {proxy_bus_value(0), 4'd0, 4'd2}, 8'h42, 64, 0, 0)));
    wait_quiet();

    // one proxy bus for each destination domain
    set_proxy_bus(6, 8'h77);
    set_proxy_bus(7, 8'h78);
    for (int p = 0; p < PORTS; p++) begin
      send(make_read(p, 6, 0, 0, 16));
      send(make_read(p, 7, 0, 0, 16));
    end
    wait_quiet();

    // the lowest-numbered window wins: window 9 covers the last domain's window 0
    set_addr_lut({4'd4, 1'b1, 3'd0}, {$urandom, $urandom});
    set_addr_lut({4'd4, 1'b1, 3'd1}, {$urandom, $urandom});
    set_window(1, 9, {window_high(1, DOMAINS - 1), 32'h0}, 32, 1);
    for (int i = 0; i < 4; i++)
      send(make_write(1, DOMAINS - 1, i % 2, 0, 16));
    wait_quiet();
    set_window(1, 9, {window_high(1, DOMAINS - 1), 32'h0}, 32, 0);

    // discards of every reason
    for (int p = 0; p < PORTS; p++) begin
      send(new_tlp(p, request_header(1, 1, 64'h0000_7777_0000_1000, 16, requester_id(p, 0), 8'h01, 0, 0)));
      send(new_tlp(p, request_header(0, 1, 64'h0000_7777_0000_2000, 16, requester_id(p, 0), 8'h02, 0, 0)));
      send(new_tlp(p, request_header(1, 1, window_address(p, 3, 0), 16, 16'hFFFF, 8'h03, 0, 0)));
      send(new_tlp(p, message_header(requester_id(p, 0), 8'h04)));
      send(make_write(p, 2, 0, 1, 144));
      send(make_write(p, 2, 0, 1, 16));
    end
    set_requester(2, 3, requester_id(2, 3), 0);
    send(make_write(2, 4, 0, 3, 16));
    send(make_read(2, 4, 0, 3, 16));
    set_window(3, WINDOWS - 2, {window_high(3, DOMAINS - 1), 32'h0}, 32, 0);
    send(make_write(3, DOMAINS - 1, 0, 0, 16));
    for (int d = DOMAINS; d < 16; d++)
      send(make_completion(d % PORTS, d, 0, 16));
    wait_quiet();

    // largest legal TLPs and one beat beyond
    for (int p = 0; p < PORTS; p++) begin
      send(make_write(p, 2, 1, 0, 128));
      send(make_completion(p, 2, 0, 128));
      send(make_write(p, 3, 0, 0, 132));
      send(make_completion(p, 3, 0, 129));
    end
    wait_quiet();
    check_credits_at_rest("after the route cases");
    for (int p = 0; p < PORTS; p++)
      check_discard_counters(p);
  endtask

  // ORDERING
  task automatic hold_check(input int d, input int posted, input int others, input string what);
    wait_cycles(150);
    held_check(0, d, posted, others, what);
  endtask

  function automatic void held_check(input int p, input int d, input int posted, input int others, input string what);
    int waiting;
    waiting = model.expected[p][d][CLASS_NP].size() + model.expected[p][d][CLASS_CPL].size();
    if (model.expected[p][d][CLASS_P].size() != posted || waiting != others)
      fail($sformatf("port %0d domain %0d, %s: %0d posted and %0d others queued, expected %0d and %0d", p, d, what,
                     model.expected[p][d][CLASS_P].size(), waiting, posted, others));
  endfunction

  // Domains whose posted queue the ordering run stalls, one per port.
  int held_domain[PORTS] = '{2, 5, 1, 5};

  // Flips bit 2 of two nibbles, which the requester hash folds together.
  function automatic logic [15:0] hash_twin(input int k);
    logic [15:0] twin;
    twin = '0;
    twin[4 * k + 2] = 1'b1;
    twin[4 * ((k + 1) % 4) + 2] = 1'b1;
    return twin;
  endfunction

  task automatic release_posted(input int d, input int count);
    give_credit(0, d, CLASS_P, count, count);
    wait_port_drained(0, 2000);
  endtask

  // LATER WRITES PAST A WAITING REQUEST
  // Domain 0 of every port gets egress credits only from the test.
  localparam int LATE_DOMAIN = 0;
  localparam int LATE_WAIT_LIMIT = 50;
  int late_wait_max;

  // Waits until a TLP of the queue leaves, and returns the cycles waited or -1.
  task automatic wait_departure(input int p, input int d, input int c, input int limit, output int waited);
    int queued;
    queued = model.expected[p][d][c].size();
    waited = 0;
    while (model.expected[p][d][c].size() == queued) begin
      if (waited >= limit) begin
        waited = -1;
        return;
      end
      @(negedge clk);
      waited++;
    end
  endtask

  // A read (kind 0), two reads (kind 1) or a completion without RO (kind 2) waits for its own credits
  // while `count` later writes of its domain cross rx and leave. Twenty more writes then wait without
  // posted credits, and nothing that arrived before the held TLPs is left, so each must leave soon after
  // its credit.
  task automatic late_writes(input int p, input int kind, input int count);
    string what;
    int d;
    int c;
    int held;
    int sent;
    int batch;
    int guard;
    int waited;
    int given;
    d = LATE_DOMAIN;
    c = (kind == 2) ? CLASS_CPL : CLASS_NP;
    held = (kind == 1) ? 2 : 1;
    what = (kind == 0) ? "read" : (kind == 1) ? "queued read" : "completion";
    if (kind == 2)
      send(make_completion(p, d, 1, 16));
    else
      for (int i = 0; i < held; i++)
        send(make_read(p, d, i, i, 16));

    // batches stay within the switch core's 255 outstanding header credits
    sent = 0;
    while (sent < count) begin
      batch = (count - sent > 200) ? 200 : count - sent;
      for (int i = 0; i < batch; i++)
        send(make_write(p, d, i % 2, (sent + i) % 4, 16));
      give_credit(p, d, CLASS_P, batch, batch);
      guard = 0;
      while (rx_queue[p].size() != 0 || rx_current[p] != null || model.expected[p][d][CLASS_P].size() != 0) begin
        @(negedge clk);
        guard++;
        if (guard > 3000) begin
          fail($sformatf("port %0d: posted TLPs behind a held %s did not leave", p, what));
          break;
        end
      end
      sent += batch;
    end

    for (int i = 0; i < 20; i++)
      send(make_write(p, d, i % 2, i % 4, 16));
    wait_ingress_empty(p);
    wait_cycles(60);
    if (model.expected[p][d][c].size() != held)
      fail($sformatf("port %0d: a %s left without egress credits", p, what));

    given = 0;
    while (given < held) begin
      give_credit(p, d, c, 1, (kind == 2) ? 1 : 0);
      given++;
      wait_departure(p, d, c, LATE_WAIT_LIMIT, waited);
      if (waited < 0) begin
        fail($sformatf("port %0d: %s %0d did not leave within %0d cycles of its credit, with %0d later writes gone",
                       p, what, given, LATE_WAIT_LIMIT, count));
        break;
      end
      if (waited > late_wait_max)
        late_wait_max = waited;
      wait_cycles(20);
    end

    // the writes that wait go, and any held TLP after them
    give_credit(p, d, CLASS_P, 20, 20);
    if (given < held)
      give_credit(p, d, c, held - given, (kind == 2) ? held - given : 0);
    wait_port_drained(p, 2000);
  endtask

  // The held TLPs see from 500 to 511 departures past them, and 1,023 on one port, while 20 writes wait.
  task automatic late_writes_sweep();
    int counts[PORTS] = '{500, 505, 511, 1023};
    for (int p = 0; p < PORTS; p++)
      set_timeout(p, 16'hFFFF);
    late_wait_max = 0;
    for (int kind = 0; kind < 3; kind++)
      fork
        late_writes(0, kind, counts[kind % PORTS]);
        late_writes(1, kind, counts[(kind + 1) % PORTS]);
        late_writes(2, kind, counts[(kind + 2) % PORTS]);
        late_writes(3, kind, counts[(kind + 3) % PORTS]);
      join
    for (int p = 0; p < PORTS; p++)
      set_timeout(p, 4096);
    $display("FIGURE late_writes_wait_cycles %0d", late_wait_max);
  endtask

  // CREDITS HELD FOR THE FIRST CASE
  // Runs whose first case needs every queue without egress credits start that way, and the credits
  // of their own set-up are given once that case is done.
  int saved_init_hdr[PORTS][DOMAINS][CLASSES];
  int saved_init_data[PORTS][DOMAINS][CLASSES];
  bit saved_hold[PORTS][DOMAINS][CLASSES];

  function automatic void hold_every_queue();
    for (int p = 0; p < PORTS; p++)
      for (int d = 0; d < DOMAINS; d++)
        for (int c = 0; c < CLASSES; c++) begin
          saved_init_hdr[p][d][c] = ec_init_hdr[p][d][c];
          saved_init_data[p][d][c] = ec_init_data[p][d][c];
          saved_hold[p][d][c] = ec_hold[p][d][c];
          stall_queue(p, d, c);
        end
  endfunction

  function automatic void restore_credits();
    for (int p = 0; p < PORTS; p++)
      for (int d = 0; d < DOMAINS; d++)
        for (int c = 0; c < CLASSES; c++) begin
          ec_init_hdr[p][d][c] = saved_init_hdr[p][d][c];
          ec_init_data[p][d][c] = saved_init_data[p][d][c];
          ec_hold[p][d][c] = saved_hold[p][d][c];
          if (!saved_hold[p][d][c])
            give_credit(p, d, c, saved_init_hdr[p][d][c], saved_init_data[p][d][c]);
        end
  endfunction

  // LONG WAIT IN EVERY DOMAIN
  // A read of every domain waits for its non-posted credits while 1,015 to 1,023 later writes of its
  // domain leave and nine more wait. The departure count then ends 1 to 9 short of the read's record
  // modulo 1,024, within the backlog, so only the age of the read tells that no earlier write is left.
  localparam int LONG_BATCH = 100;
  int long_wait_max;

  function automatic int long_waiting();
    int room;
    room = (POOL_HEADERS_P + DOMAINS * reset_header_quota()) / DOMAINS;
    return (room > 9) ? 9 : room;
  endfunction

  task automatic long_wait_port(input int p);
    int count[DOMAINS];
    int sent[DOMAINS];
    int waiting;
    int batch;
    int guard;
    int waited;
    bit more;
    bit held;
    waiting = long_waiting();
    for (int d = 0; d < DOMAINS; d++) begin
      count[d] = 1023 - (d + p) % waiting;
      sent[d] = 0;
      send(make_read(p, d, 0, d % 4, 16));
    end

    // batches stay within the switch core's 255 outstanding header credits
    do begin
      more = 0;
      for (int i = 0; i < LONG_BATCH; i++)
        for (int d = 0; d < DOMAINS; d++)
          if (sent[d] + i < count[d])
            send(make_write(p, d, i % 2, (sent[d] + i) % 4, 16));
      for (int d = 0; d < DOMAINS; d++) begin
        batch = (count[d] - sent[d] > LONG_BATCH) ? LONG_BATCH : count[d] - sent[d];
        give_credit(p, d, CLASS_P, batch, batch);
        sent[d] += batch;
        if (sent[d] < count[d])
          more = 1;
      end
      guard = 0;
      held = 1;
      while (held) begin
        held = rx_queue[p].size() != 0 || rx_current[p] != null;
        for (int d = 0; d < DOMAINS; d++)
          if (model.expected[p][d][CLASS_P].size() != 0)
            held = 1;
        if (held) begin
          @(negedge clk);
          guard++;
          if (guard > 4000) begin
            fail($sformatf("port %0d: posted TLPs behind the held reads did not leave", p));
            break;
          end
        end
      end
    end while (more);

    for (int i = 0; i < waiting; i++)
      for (int d = 0; d < DOMAINS; d++)
        send(make_write(p, d, i % 2, i % 4, 16));
    wait_ingress_empty(p);
    wait_cycles(60);
    for (int d = 0; d < DOMAINS; d++) begin
      if (model.expected[p][d][CLASS_NP].size() != 1)
        fail($sformatf("port %0d domain %0d: a read left without egress credits", p, d));
      give_credit(p, d, CLASS_NP, 1, 0);
    end

    // every read must leave soon after its credit
    waited = 0;
    held = 1;
    while (held && waited < LATE_WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
      held = 0;
      for (int d = 0; d < DOMAINS; d++)
        if (model.expected[p][d][CLASS_NP].size() != 0)
          held = 1;
    end
    for (int d = 0; d < DOMAINS; d++)
      if (model.expected[p][d][CLASS_NP].size() != 0)
        fail($sformatf("port %0d domain %0d: read did not leave within %0d cycles of its credit, with %0d later %s",
                       p, d, LATE_WAIT_LIMIT, count[d], "writes gone"));
    if (!held && waited > long_wait_max)
      long_wait_max = waited;

    for (int d = 0; d < DOMAINS; d++)
      give_credit(p, d, CLASS_P, waiting, waiting);
    wait_port_drained(p, 3000);
  endtask

  task automatic long_wait_every_domain();
    for (int p = 0; p < PORTS; p++)
      set_timeout(p, 16'hFFFF);
    long_wait_max = 0;
    fork
      long_wait_port(0);
      long_wait_port(1);
      long_wait_port(2);
      long_wait_port(3);
    join
    for (int p = 0; p < PORTS; p++)
      set_timeout(p, 4096);
    $display("FIGURE long_wait_read_cycles %0d", long_wait_max);
  endtask

  // YOUNG REQUESTS AFTER TWO EPOCHS
  // Every domain sends a read that leaves at once, then 520 posted TLPs, more than two epochs of 256
  // departures, before a read waits behind a stalled write. Every domain in turn then queues 36 writes
  // and a read behind them nine times, on the four ports at once. Each drain takes the backlog from
  // above 32 to zero, and nine rounds are enough for a backlog count that gains 64 a round to wrap past
  // 511 once.
  localparam int EPOCH_WRITES = 520;
  localparam int BACKLOG_WRITES = 36;
  localparam int BACKLOG_ROUNDS = 9;
  int young_wait_max;

  task automatic wait_posted_left(input int p, input int limit, input string what);
    int guard;
    bit held;
    guard = 0;
    held = 1;
    while (held) begin
      held = rx_queue[p].size() != 0 || rx_current[p] != null;
      for (int d = 0; d < DOMAINS; d++)
        if (model.expected[p][d][CLASS_P].size() != 0)
          held = 1;
      if (held) begin
        @(negedge clk);
        guard++;
        if (guard > limit) begin
          fail($sformatf("port %0d: posted TLPs %s did not leave", p, what));
          return;
        end
      end
    end
  endtask

  // Returns the cycles until no read of the domains in the mask is queued, or -1.
  task automatic wait_reads_left(input int p, input bit [DOMAINS-1:0] domains, output int waited);
    bit held;
    waited = 0;
    held = 1;
    while (held) begin
      held = 0;
      for (int d = 0; d < DOMAINS; d++)
        if (domains[d] && model.expected[p][d][CLASS_NP].size() != 0)
          held = 1;
      if (held) begin
        if (waited >= LATE_WAIT_LIMIT) begin
          waited = -1;
          return;
        end
        @(negedge clk);
        waited++;
      end
    end
  endtask

  task automatic young_requests_port(input int p);
    int sent;
    int batch;
    int waited;
    for (int d = 0; d < DOMAINS; d++) begin
      send(make_read(p, d, 0, d % 4, 16));
      give_credit(p, d, CLASS_NP, 1, 0);
    end
    wait_port_drained(p, 2000);

    // two epochs of posted departures in every domain
    sent = 0;
    while (sent < EPOCH_WRITES) begin
      batch = (EPOCH_WRITES - sent > LONG_BATCH) ? LONG_BATCH : EPOCH_WRITES - sent;
      for (int i = 0; i < batch; i++)
        for (int d = 0; d < DOMAINS; d++)
          send(make_write(p, d, i % 2, (sent + i) % 4, 16));
      for (int d = 0; d < DOMAINS; d++)
        give_credit(p, d, CLASS_P, batch, batch);
      wait_posted_left(p, 4000, "of the epochs");
      sent += batch;
    end

    // a read behind a stalled write in every domain
    for (int d = 0; d < DOMAINS; d++) begin
      send(make_write(p, d, 0, 0, 16));
      send(make_read(p, d, 0, 1, 16));
      give_credit(p, d, CLASS_NP, 1, 0);
    end
    wait_ingress_empty(p);
    wait_cycles(60);
    for (int d = 0; d < DOMAINS; d++) begin
      held_check(p, d, 1, 1, "read behind a stalled write two epochs after a read left");
      give_credit(p, d, CLASS_P, 1, 1);
    end
    wait_posted_left(p, 500, "ahead of the young reads");
    wait_reads_left(p, '1, waited);
    if (waited < 0)
      fail($sformatf("port %0d: young reads did not leave within %0d cycles of the last write ahead", p,
                     LATE_WAIT_LIMIT));
    else if (waited > young_wait_max)
      young_wait_max = waited;
    wait_port_drained(p, 2000);
  endtask

  // posted backlog through 32 and back to zero, nine times
  task automatic backlog_rounds(input int p, input int domain);
    int waited;
    for (int round = 0; round < BACKLOG_ROUNDS; round++) begin
      for (int i = 0; i < BACKLOG_WRITES; i++)
        send(make_write(p, domain, i % 2, i % 4, 16));
      send(make_read(p, domain, 0, round % 4, 16));
      give_credit(p, domain, CLASS_NP, 1, 0);
      wait_ingress_empty(p);
      wait_cycles(60);
      held_check(p, domain, BACKLOG_WRITES, 1, $sformatf("read behind %0d stalled writes in round %0d",
                                                          BACKLOG_WRITES, round));
      give_credit(p, domain, CLASS_P, BACKLOG_WRITES, BACKLOG_WRITES);
      wait_posted_left(p, 1000, "of the backlog");
      wait_reads_left(p, DOMAINS'(1) << domain, waited);
      if (waited < 0) begin
        fail($sformatf("port %0d domain %0d: read of round %0d did not leave within %0d cycles of the last write ahead",
                       p, domain, round, LATE_WAIT_LIMIT));
        break;
      end
      if (waited > young_wait_max)
        young_wait_max = waited;
    end
    wait_port_drained(p, 2000);
  endtask

  // The backlog domain's posted header quota takes the entries that the reset quotas leave free (16
  // at 8 and at 16 domains), so its quota and the pool hold the 36 writes. Only one domain per port
  // can have them, and the quotas are written between domains because the ports share the AXI port.
  task automatic young_requests_every_domain();
    int spare;
    young_wait_max = 0;
    fork
      young_requests_port(0);
      young_requests_port(1);
      young_requests_port(2);
      young_requests_port(3);
    join

    spare = ENTRIES - POOL_HEADERS_TOTAL - 3 * DOMAINS * reset_header_quota();
    for (int d = 0; d < DOMAINS; d++) begin
      for (int p = 0; p < PORTS; p++)
        set_quota(p, d, CLASS_P, reset_header_quota() + spare, reset_data_quota(CLASS_P));
      fork
        backlog_rounds(0, d);
        backlog_rounds(1, d);
        backlog_rounds(2, d);
        backlog_rounds(3, d);
      join
      for (int p = 0; p < PORTS; p++)
        set_quota(p, d, CLASS_P, reset_header_quota(), reset_data_quota(CLASS_P));
    end
    $display("FIGURE young_read_wait_cycles %0d", young_wait_max);
    restore_credits();
    wait_cycles(40);
  endtask

  task automatic test_ordering();
    tlp read;
    full_configuration();

    // every domain of every port first, while no queue has egress credits
    long_wait_every_domain();
    young_requests_every_domain();

    // a relaxed-ordering read waits for the stalled write
    send(make_write(0, 2, 0, 0, 16));
    send(make_read(0, 2, 0, 1, 16, 0, 1));
    hold_check(2, 1, 1, "RO read behind a stalled write");
    release_posted(2, 1);

    // a read of the same requester waits for both writes ahead of it
    send(make_write(0, 2, 0, 0, 16));
    send(make_write(0, 2, 0, 0, 32));
    send(make_read(0, 2, 0, 0, 16));
    hold_check(2, 2, 1, "read behind two writes of its requester");
    give_credit(0, 2, CLASS_P, 1, 1);
    hold_check(2, 1, 1, "read behind the second write");
    give_credit(0, 2, CLASS_P, 1, 2);
    wait_port_drained(0, 2000);

    // an IDO read waits for a write of its own requester deeper in the queue
    send(make_write(0, 2, 0, 1, 16));
    send(make_write(0, 2, 0, 2, 16));
    send(make_write(0, 2, 0, 0, 16));
    send(make_read(0, 2, 0, 0, 16, 1, 0));
    hold_check(2, 3, 1, "IDO read behind a write of its own requester");
    release_posted(2, 3);

    // an IDO read of another requester passes
    send(make_write(0, 2, 0, 2, 16));
    send(make_write(0, 2, 0, 3, 16));
    send(make_read(0, 2, 0, 1, 16, 1, 0));
    hold_check(2, 2, 0, "IDO read of another requester");
    release_posted(2, 2);

    // IDO completions compare their completer ID
    send(make_write(0, 2, 0, 1, 16));
    send(make_write(0, 2, 0, 0, 16));
    send(make_completion(0, 2, 0, 16, requester_id(0, 0), 1, 0));
    hold_check(2, 2, 1, "IDO completion from the posted requester");
    release_posted(2, 2);
    send(make_write(0, 2, 0, 0, 16));
    send(make_completion(0, 2, 0, 16, requester_id(0, 1), 1, 0));
    hold_check(2, 1, 0, "IDO completion from another completer");
    release_posted(2, 1);
    send(make_write(0, 2, 0, 0, 16));
    send(make_completion(0, 2, 1, 0, 16'h4321, 0, 1));
    hold_check(2, 1, 0, "RO completion");
    release_posted(2, 1);
    send(make_write(0, 2, 0, 0, 16));
    send(make_completion(0, 2, 1, 16, 16'h4321, 0, 0));
    hold_check(2, 1, 1, "plain completion");
    release_posted(2, 1);

    // A read held by non-posted credits watches 1,000 later posted departures, which leave the
    // departure count 24 short of its record modulo 1,024. By then the read is aged, and the distance
    // must not be taken for earlier writes once the backlog is empty.
    set_timeout(0, 16'hFFFF);
    send(make_write(0, 3, 0, 0, 16));
    send(make_read(0, 3, 0, 1, 16));
    for (int i = 0; i < 1000; i++)
      send(make_write(0, 3, i % 2, i % 4, 16));
    begin
      int guard;
      guard = 0;
      while (rx_queue[0].size() != 0 || rx_current[0] != null || model.expected[0][3][CLASS_P].size() != 0) begin
        @(negedge clk);
        guard++;
        if (guard > 10000) begin
          fail("posted TLPs behind the held read did not leave");
          break;
        end
      end
    end
    if (model.expected[0][3][CLASS_NP].size() != 1)
      fail("the read without non-posted credits did not wait");
    give_credit(0, 3, CLASS_NP, 1, 0);
    wait_port_drained(0, 200);
    set_timeout(0, 4096);

    // reads and completions held while posted TLPs that came after them leave past a wrap of the count
    late_writes_sweep();

    // IDO reads against the requester hash: IDs that fold to the same value wait
    for (int k = 0; k < 4; k++) begin
      set_requester(0, 4 + k, requester_id(0, 0) ^ hash_twin(k), 1);
      set_rid_lut({4'd0, 4'(4 + k)}, {8'h5A, 4'd0, 4'(4 + k), requester_id(0, 0) ^ hash_twin(k)});
    end
    set_requester(0, 8, requester_id(0, 0) ^ 16'h0400, 1);
    set_rid_lut({4'd0, 4'd8}, {8'h5A, 4'd0, 4'd8, requester_id(0, 0) ^ 16'h0400});
    for (int k = 0; k < 4; k++) begin
      send(make_write(0, 2, 0, 0, 16));
      send(new_tlp(0, request_header(0, 1, window_address(0, 2, 0), 16, requester_id(0, 0) ^ hash_twin(k),
                                     8'(k), 1, 0)));
      hold_check(2, 1, 1, $sformatf("IDO read whose ID folds onto the write's (%h)", hash_twin(k)));
      release_posted(2, 1);
    end
    send(make_write(0, 2, 0, 0, 16));
    send(new_tlp(0, request_header(0, 1, window_address(0, 2, 0), 16, requester_id(0, 0) ^ 16'h0400, 8'h10, 1, 0)));
    hold_check(2, 1, 0, "IDO read whose ID hashes apart by one bit");
    release_posted(2, 1);

    // one stalled posted queue per port: the backlog past 16 and the hash buckets after departures
    for (int i = 0; i < PORTS; i++)
      for (int n = 0; n < 18; n++)
        send(make_write(i, held_domain[i], n % 2, n % 4, 16));
    wait_cycles(150);
    for (int i = 0; i < PORTS; i++)
      give_credit(i, held_domain[i], CLASS_P, 1, 1);
    wait_cycles(50);
    for (int i = 0; i < PORTS; i++)
      send(make_read(i, held_domain[i], 0, 0, 16));
    wait_cycles(150);
    for (int i = 0; i < PORTS; i++) begin
      held_check(i, held_domain[i], 17, 1, "read behind 17 stalled writes");
      give_credit(i, held_domain[i], CLASS_P, 17, 17);
    end
    wait_quiet();
    for (int slot = 0; slot < 4; slot++) begin
      for (int i = 0; i < PORTS; i++) begin
        send(make_write(i, held_domain[i], 0, slot, 16));
        for (int other = 1; other < 4; other++) begin
          send(make_read(i, held_domain[i], 0, (slot + other) % 4, 16, 1, 0));
          send(make_completion(i, held_domain[i], other, 16, requester_id(i, (slot + other) % 4), 1, 0));
        end
      end
      wait_cycles(150);
      for (int i = 0; i < PORTS; i++)
        held_check(i, held_domain[i], 1, 0, $sformatf("IDO reads of other requesters than slot %0d", slot));
      for (int i = 0; i < PORTS; i++)
        send(make_read(i, held_domain[i], 0, slot, 16, 1, 0));
      wait_cycles(150);
      for (int i = 0; i < PORTS; i++) begin
        held_check(i, held_domain[i], 1, 1, $sformatf("IDO read of slot %0d behind its write", slot));
        give_credit(i, held_domain[i], CLASS_P, 1, 1);
      end
      wait_quiet();
    end

    // multi-beat TLPs to domains that drain at different rates
    for (int i = 0; i < 240; i++) begin
      send(make_write(0, 4 + i % 4, i % 2, i % 4, 16 * (1 + int'($urandom % 8)) - int'($urandom % 3)));
      send(make_completion(1, 4 + (i / 3) % 4, i % 4, 16 * (1 + int'($urandom % 8))));
    end
    wait_quiet(30000);
    check_credits_at_rest("after the ordering cases");
  endtask

  // QUOTA
  // Charges predicted for held queues, by account (quota) and by class (pool). They are module
  // variables and not task arguments, because Verilator 5.046 lost updates to inout array elements.
  int used_hdr[CLASSES];
  int used_data[CLASSES];
  int pool_used_hdr[CLASSES];
  int pool_used_data[CLASSES];

  function automatic void clear_charges();
    for (int c = 0; c < CLASSES; c++) begin
      used_hdr[c] = 0;
      used_data[c] = 0;
      pool_used_hdr[c] = 0;
      pool_used_data[c] = 0;
    end
  endfunction

  // A held queue's header and data charges beyond its quota sit in the landing pool of its class.
  function automatic void move_charge(input int p, input int d, input int c, input int headers, input int beats,
                                      input int account);
    pool_used_hdr[c] -= pool_share(used_hdr[account], model.quota_hdr[p][d][c]);
    pool_used_data[c] -= pool_share(used_data[account], model.quota_data[p][d][c]);
    used_hdr[account] += headers;
    used_data[account] += beats;
    pool_used_hdr[c] += pool_share(used_hdr[account], model.quota_hdr[p][d][c]);
    pool_used_data[c] += pool_share(used_data[account], model.quota_data[p][d][c]);
  endfunction

  function automatic void predict_charge(input int p, input int d, input int c, input int beats, input int account);
    move_charge(p, d, c, 1, beats, account);
  endfunction

  function automatic void predict_departure(input int p, input int d, input int c, input int beats,
                                            input int account);
    move_charge(p, d, c, -1, -beats, account);
  endfunction

  function automatic void check_posted_split(input int p, input string what);
    if (tl_hdr[p][CLASS_P] != POOL_HEADERS_P - pool_used_hdr[CLASS_P]
        || tl_data[p][CLASS_P] != POOL_SLOTS_P - pool_used_data[CLASS_P])
      fail($sformatf("%s: %0d header and %0d data posted credits held, expected %0d and %0d", what,
                     tl_hdr[p][CLASS_P], tl_data[p][CLASS_P], POOL_HEADERS_P - pool_used_hdr[CLASS_P],
                     POOL_SLOTS_P - pool_used_data[CLASS_P]));
  endfunction

  // CONTAINMENT OF EVERY QUEUE
  // Every port at once, one class at a time: a TLP to every domain waits without egress credits until
  // its domain is contained, is flushed, and after the release a second one leaves. A status read that
  // finds the bit set must end after the earliest time allowed, and one that finds it clear must start
  // before the latest. The latest allows the admission delay after the last beat, and the two cycles
  // between the bench's sample of the sop beat and the edge that takes it.
  localparam int SWEEP_TIMEOUT = 100;
  localparam int SWEEP_LIMIT = 800;
  localparam int SWEEP_ADMISSION = 8;
  int sweep_latest;

  function automatic tlp class_tlp(input int p, input int d, input int c);
    if (c == CLASS_P)
      return make_write(p, d, 0, d % 4, 16);
    if (c == CLASS_NP)
      return make_read(p, d, 0, d % 4, 16);
    return make_completion(p, d, d % 4, 16);
  endfunction

  task automatic contain_every_queue();
    string name[CLASSES] = '{"posted", "non-posted", "completion"};
    tlp first[PORTS][DOMAINS];
    tlp second;
    longint seen[PORTS][DOMAINS];
    longint clear_start[PORTS][DOMAINS];
    longint poll_start;
    longint sweep_start;
    longint earliest;
    longint latest;
    logic [31:0] status;
    logic [15:0] all_domains;
    bit pending;
    int tries;
    all_domains = 16'((1 << DOMAINS) - 1);
    sweep_latest = 0;
    for (int p = 0; p < PORTS; p++)
      set_timeout(p, SWEEP_TIMEOUT);

    for (int c = 0; c < CLASSES; c++) begin
      for (int d = 0; d < DOMAINS; d++)
        for (int p = 0; p < PORTS; p++) begin
          first[p][d] = class_tlp(p, d, c);
          seen[p][d] = -1;
          clear_start[p][d] = -1;
          send(first[p][d]);
        end

      // poll the ports in turn until every domain is contained
      sweep_start = cycle;
      do begin
        pending = 0;
        for (int p = 0; p < PORTS; p++) begin
          poll_start = cycle;
          cfg_read(port_reg(p, 2), status);
          for (int d = 0; d < DOMAINS; d++)
            if (seen[p][d] < 0) begin
              if (status[d] === 1'b1) begin
                seen[p][d] = cycle;
              end else begin
                clear_start[p][d] = poll_start;
                pending = 1;
              end
            end
        end
      end while (pending && cycle - sweep_start < SWEEP_LIMIT);

      for (int p = 0; p < PORTS; p++)
        for (int d = 0; d < DOMAINS; d++) begin
          earliest = first[p][d].sent_cycle + SWEEP_TIMEOUT;
          latest = first[p][d].sent_cycle + SWEEP_ADMISSION + SWEEP_TIMEOUT + 8 + 2;
          if (seen[p][d] < 0) begin
            fail($sformatf("port %0d domain %0d: not contained %0d cycles after its %s TLP crossed", p, d,
                           cycle - first[p][d].sent_cycle, name[c]));
            give_credit(p, d, c, 1, first[p][d].beats);
            continue;
          end
          if (seen[p][d] < earliest)
            fail($sformatf("port %0d domain %0d: contained %0d cycles after its %s TLP crossed, timeout %0d", p, d,
                           seen[p][d] - first[p][d].sent_cycle, name[c], SWEEP_TIMEOUT));
          if (clear_start[p][d] > latest)
            fail($sformatf("port %0d domain %0d: not yet contained %0d cycles after its %s TLP crossed, timeout %0d",
                           p, d, clear_start[p][d] - first[p][d].sent_cycle, name[c], SWEEP_TIMEOUT));
          if (clear_start[p][d] - first[p][d].sent_cycle > sweep_latest)
            sweep_latest = int'(clear_start[p][d] - first[p][d].sent_cycle);
          model.contained[p][d] = 1;
          model.flush_domain(p, d);
        end
      wait_quiet();
      check_credits_at_rest($sformatf("after the %s flush", name[c]));

      // release, then the domains take traffic again
      for (int p = 0; p < PORTS; p++) begin
        tries = 0;
        do begin
          cfg_write(port_reg(p, 3), 32'(all_domains));
          cfg_read(port_reg(p, 2), status);
          tries++;
        end while ((status[15:0] & all_domains) != 16'h0 && tries < 4);
        if (status[15:0] != 16'h0)
          fail($sformatf("port %0d: containment status %h after the %s flush and release", p, status[15:0], name[c]));
        for (int d = 0; d < DOMAINS; d++)
          model.contained[p][d] = 0;
      end
      for (int d = 0; d < DOMAINS; d++)
        for (int p = 0; p < PORTS; p++) begin
          second = class_tlp(p, d, c);
          give_credit(p, d, c, 1, second.beats);
          send(second);
        end
      wait_quiet();
    end

    for (int p = 0; p < PORTS; p++) begin
      check_discard_counters(p);
      set_timeout(p, 4096);
    end
    check_credits_at_rest("after containment of every queue");
    $display("FIGURE contain_every_queue_clear_cycles %0d", sweep_latest);
    restore_credits();
    wait_cycles(40);
  endtask

  task automatic test_quota();
    logic [31:0] status;
    longint first_cycle;
    longint contained_cycle;
    int guard;
    bit released_early;
    full_configuration();

    // reset quotas
    for (int c = 0; c < CLASSES; c++) begin
      cfg_expect(quota_reg(1, 0, c), {7'h0, 9'(reset_data_quota(c)), 8'h0, 8'(reset_header_quota())},
                 32'h01FF_00FF);
      cfg_expect(quota_reg(1, DOMAINS - 1, c),
                 {7'h0, 9'(reset_data_quota(c)), 8'h0, 8'(reset_header_quota())}, 32'h01FF_00FF);
    end

    // every domain and class of every port, while no queue has egress credits
    contain_every_queue();

    // a domain without egress credits fills its quotas and then the pools
    set_timeout(1, 600);
    clear_charges();
    for (int i = 0; i < 20; i++) begin
      send(make_write(1, 6, 0, i % 4, 16));
      send(make_read(1, 6, 0, i % 4, 16));
      send(make_completion(1, 6, i % 4, 16));
      for (int c = 0; c < CLASSES; c++)
        predict_charge(1, 6, c, (c == CLASS_NP) ? 0 : 1, c);
    end
    guard = 0;
    while (rx_queue[1].size() != 0 || rx_current[1] != null) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail("the stalled domain's TLPs were not all taken");
        break;
      end
    end
    first_cycle = cycle - guard;
    wait_cycles(60);
    for (int c = 0; c < CLASSES; c++)
      if (tl_hdr[1][c] != pool_headers(c) - pool_used_hdr[c]
          || tl_data[1][c] != pool_slots(c) - pool_used_data[c])
        fail($sformatf("class %0d: %0d header and %0d data credits held, expected %0d and %0d", c, tl_hdr[1][c],
                       tl_data[1][c], pool_headers(c) - pool_used_hdr[c],
                       pool_slots(c) - pool_used_data[c]));

    // another domain's traffic waits at the transaction layer, then flows
    for (int i = 0; i < 30; i++)
      send(random_tlp(1, 100, 4, 7));

    // containment after the timeout
    guard = 0;
    do begin
      cfg_read(port_reg(1, 2), status);
      guard++;
    end while (status[6] !== 1'b1 && guard < 400);
    contained_cycle = cycle;
    if (status[6] !== 1'b1)
      fail("the stalled domain was never contained");
    if (status[15:0] != 16'h0040)
      fail($sformatf("containment status %h, only domain 6 expected", status[15:0]));
    model.contained[1][6] = 1;
    model.flush_domain(1, 6);
    note($sformatf("domain 6 contained about %0d cycles after its TLPs arrived", contained_cycle - first_cycle));
    $display("FIGURE containment_cycles %0d", contained_cycle - first_cycle);
    if (contained_cycle - first_cycle < 600 || contained_cycle - first_cycle > 600 + 600)
      fail($sformatf("containment after %0d cycles with a timeout of 600", contained_cycle - first_cycle));

    // a release while the flush runs is ignored
    cfg_write(port_reg(1, 3), 32'h0040);
    cfg_read(port_reg(1, 2), status);
    released_early = (status[6] == 1'b0);
    if (released_early) begin
      note("the flush had ended before the release write");
      model.contained[1][6] = 0;
    end else begin
      for (int i = 0; i < 4; i++)
        send(make_write(1, 6, 0, 0, 16));
    end
    wait_quiet();
    check_credits_at_rest("after the flush");
    check_discard_counters(1);

    // release after the drain, then the domain works again
    cfg_write(port_reg(1, 3), 32'h0040);
    cfg_expect(port_reg(1, 2), 32'h0, 32'hFFFF);
    model.contained[1][6] = 0;
    for (int c = 0; c < CLASSES; c++) begin
      ec_hold[1][6][c] = 0;
      give_credit(1, 6, c, 16, 64);
    end
    for (int i = 0; i < 6; i++)
      send(random_tlp(1, 200, 4, 6));
    wait_quiet();

    // other domains keep flowing while one stays contained
    ec_hold[1][6][CLASS_P] = 1;
    for (int i = 0; i < 20; i++)
      send(make_write(1, 6, 0, i % 4, 16));
    guard = 0;
    do begin
      cfg_read(port_reg(1, 2), status);
      guard++;
    end while (status[6] !== 1'b1 && guard < 400);
    if (status[6] !== 1'b1)
      fail("domain 6 was not contained a second time");
    model.contained[1][6] = 1;
    model.flush_domain(1, 6);
    wait_cycles(100);
    for (int i = 0; i < 40; i++)
      send(random_tlp(1, 200, 4, 2 + i % 3));
    wait_quiet();
    check_discard_counters(1);
    cfg_expect(port_reg(1, 2), 32'h0040, 32'hFFFF);
    cfg_write(port_reg(1, 3), 32'h0040);
    cfg_expect(port_reg(1, 2), 32'h0, 32'hFFFF);
    model.contained[1][6] = 0;
    ec_hold[1][6][CLASS_P] = 0;
    give_credit(1, 6, CLASS_P, 16, 64);

    // a long tx_ready stall contains nobody, not even a domain short of credits
    ready_force_low[2] = 1;
    wait_cycles(4);
    for (int i = 0; i < 30; i++)
      send(random_tlp(2, 100, 4));
    send(make_write(2, 7, 0, 0, 16));
    wait_cycles(5000);
    ready_force_low[2] = 0;
    ec_hold[2][7][CLASS_P] = 0;
    give_credit(2, 7, CLASS_P, 8, 32);
    wait_port_drained(2, 3000);
    cfg_expect(port_reg(2, 2), 32'h0, 32'hFFFF);

    // a lowered and a raised quota move the split between quota and pool
    set_quota(3, 4, CLASS_P, 1, 1);
    set_quota(3, 5, CLASS_P, 8, 15);
    clear_charges();
    for (int i = 0; i < 3; i++) begin
      send(make_write(3, 4, 0, 0, 16));
      predict_charge(3, 4, CLASS_P, 1, 0);
    end
    for (int i = 0; i < 10; i++) begin
      send(make_write(3, 5, 0, 0, 16));
      predict_charge(3, 5, CLASS_P, 1, 1);
    end
    wait_cycles(200);
    check_posted_split(3, "changed quotas");

    // The first write of domain 4 took the quota. Its departure hands one of the two pool charges
    // behind it to the quota, so those pool credits come back.
    give_credit(3, 4, CLASS_P, 1, 1);
    predict_departure(3, 4, CLASS_P, 1, 0);
    wait_cycles(60);
    check_posted_split(3, "after a quota-charged write left");
    ec_hold[3][4][CLASS_P] = 0;
    ec_hold[3][5][CLASS_P] = 0;
    give_credit(3, 4, CLASS_P, 8, 32);
    give_credit(3, 5, CLASS_P, 16, 32);
    wait_quiet();
    check_credits_at_rest("after the quota changes");

    // A quota above the software rule lets one held domain fill the slots. With one slot left, a
    // departure frees a slot at every offset from the TLP that takes the last one.
    set_quota(0, 0, CLASS_P, 64, 400);
    for (int i = 0; i < 7; i++)
      send(make_write(0, 0, 0, 0, 16));
    for (int i = 0; i < 31; i++)
      send(make_write(0, 0, 0, 1, 128));
    wait_cycles(300);
    for (int offset = 0; offset < 7; offset++) begin
      send(make_write(0, 0, 1, 2, 16));
      wait_cycles(offset);
      give_credit(0, 0, CLASS_P, 1, 1);
      wait_cycles(20);
    end
    if (model.expected[0][0][CLASS_P].size() != 38)
      fail($sformatf("%0d TLPs held with one slot free, 38 expected", model.expected[0][0][CLASS_P].size()));
    ec_hold[0][0][CLASS_P] = 0;
    give_credit(0, 0, CLASS_P, 64, 400);
    wait_quiet();
    set_quota(0, 0, CLASS_P, reset_header_quota(), reset_data_quota(CLASS_P));
    check_credits_at_rest("after the full buffer");

    contain_with_grants();
  endtask

  // COMPLETION STREAM
  bit stream_on;
  int stream_port;
  int stream_domain;

  // One-beat RO completions every 50 cycles. They may leave, or be flushed or discarded once their
  // domain is contained, so the model takes them as optional.
  task automatic completion_stream();
    tlp t;
    while (stream_on) begin
      t = make_completion(stream_port, stream_domain, 0, 16, 16'h0, 0, 1);
      t.optional = 1;
      send(t);
      wait_cycles(50);
    end
  endtask

  localparam int STREAM_TIMEOUT = 100;
  localparam int STREAM_ADMISSION = 8;                  // from the last beat on rx to a waiting head
  localparam int STREAM_LIMIT = 2000;

  // Domain 2 of port 3 has no posted credits and fills its quota and the posted pool, so domain 6's
  // writes wait at the transaction layer. Grants of domain 2's completions must not put off its
  // containment, which frees the pool for domain 6.
  task automatic contain_with_grants();
    tlp first;
    logic [31:0] status;
    logic [31:0] value;
    longint poll_start;
    longint poll_cycles;
    longint contained_at;
    int dropped_earlier;
    int dropped;
    longint extra;
    set_timeout(3, STREAM_TIMEOUT);
    rx_bypass[3] = 1;
    first = make_write(3, 2, 0, 0, 16);
    send(first);
    for (int i = 1; i < 24; i++)
      send(make_write(3, 2, i % 2, i % 4, 16));
    for (int i = 0; i < 4; i++)
      send(make_write(3, 6, 0, i % 4, 16));
    dropped_earlier = model.dropped_optional[3][DISCARD_NONE];
    stream_port = 3;
    stream_domain = 2;
    stream_on = 1;
    fork
      completion_stream();
    join_none
    while (first.sent_cycle == 0)
      @(negedge clk);

    // poll the status until the domain is contained
    do begin
      poll_start = cycle;
      cfg_read(port_reg(3, 2), status);
      poll_cycles = cycle - poll_start;
    end while (status[2] !== 1'b1 && cycle - first.sent_cycle < STREAM_LIMIT);
    stream_on = 0;
    contained_at = cycle - first.sent_cycle;
    if (status[2] === 1'b1) begin
      model.contained[3][2] = 1;
      model.expected[3][2][CLASS_P] = {};
      note($sformatf("domain 2 contained %0d cycles after its first write crossed, status read in %0d cycles",
                     contained_at, poll_cycles));
      $display("FIGURE containment_with_grants_cycles %0d", contained_at);
      if (contained_at < STREAM_TIMEOUT || contained_at > STREAM_TIMEOUT + 8 + STREAM_ADMISSION + 2 * poll_cycles)
        fail($sformatf("domain 2 contained %0d cycles after its first write crossed, timeout %0d", contained_at,
                       STREAM_TIMEOUT));
    end else begin
      fail($sformatf("domain 2 not contained %0d cycles after its first write crossed, with its completions granted",
                     contained_at));
      give_credit(3, 2, CLASS_P, 24, 24);
    end
    wait_quiet();
    check_credits_at_rest("after containment with completions granted");

    // Completions that crossed just before the model saw the status may have been counted as discards.
    dropped = model.dropped_optional[3][DISCARD_NONE] - dropped_earlier;
    cfg_read(port_reg(3, 3 + DISCARD_CONTAINED), value);
    extra = longint'(value) - model.discards[3][DISCARD_CONTAINED] - model.dropped_optional[3][DISCARD_CONTAINED];
    if (extra < 0 || extra > dropped)
      fail($sformatf("DISCARD_CONTAINED reads %0d with %0d completions of the stream not sent", value, dropped));
    else
      model.discards[3][DISCARD_CONTAINED] += extra;
    check_discard_counters(3);

    cfg_write(port_reg(3, 3), 32'h0004);
    cfg_expect(port_reg(3, 2), 32'h0, 32'hFFFF);
    model.contained[3][2] = 0;
    set_timeout(3, 4096);
    rx_bypass[3] = 0;
    ec_hold[3][2][CLASS_P] = 0;
    give_credit(3, 2, CLASS_P, 16, 64);
  endtask

  // CREDIT TURNAROUND
  // The switch core holds 255 header and 1,023 data credits out for every domain and class.
  function automatic void top_up_egress_credits();
    for (int p = 0; p < PORTS; p++)
      for (int d = 0; d < DOMAINS; d++)
        for (int c = 0; c < CLASSES; c++)
          give_credit(p, d, c, 255 - (ec_given_hdr[p][d][c] - ec_used_hdr[p][d][c]),
                      1023 - (ec_given_data[p][d][c] - ec_used_data[p][d][c]));
  endfunction

  // Every port sends 512-byte TLPs of one class back to back to random domains, and the transaction
  // layer uses each returned credit 24 cycles after it appears. Each port must move at least 0.99 beats
  // a cycle in and out.
  task automatic turnaround_rate(input int c, input string name);
    real rate;
    real lowest_in;
    real lowest_out;
    wait_cycles(60);
    tl_turnaround = 24;
    feed_long_class = c;
    start_feeding(4'hF, 0, 8);
    wait_cycles(400);
    open_window();
    wait_cycles(2500);
    measuring = 0;
    stop_feeding();
    feed_long_class = -1;
    lowest_in = 1.0;
    lowest_out = 1.0;
    for (int p = 0; p < PORTS; p++) begin
      rate = real'(window_rx_beats[p]) / real'(window_cycles);
      if (rate < lowest_in)
        lowest_in = rate;
      if (rate < 0.99)
        fail($sformatf("%s: port %0d takes %0.3f beats a cycle", name, p, rate));
      rate = real'(window_tx_beats[p]) / real'(window_cycles);
      if (rate < lowest_out)
        lowest_out = rate;
      if (rate < 0.99)
        fail($sformatf("%s: port %0d sends %0.3f beats a cycle", name, p, rate));
    end
    $display("FIGURE %s_ingress_beats_per_cycle %0.3f", name, lowest_in);
    $display("FIGURE %s_egress_beats_per_cycle %0.3f", name, lowest_out);
    wait_quiet();
    tl_turnaround = 0;
    wait_cycles(30);
    check_credits_at_rest($sformatf("after the %s", name));
  endtask

  // CREDITS
  task automatic test_credits();
    full_configuration();

    // egress credits are spent exactly
    for (int i = 0; i < 4; i++)
      send(make_write(0, 5, 0, 0, 32));
    wait_cycles(100);
    if (model.expected[0][5][CLASS_P].size() != 4)
      fail("posted TLPs left without egress credits");
    give_credit(0, 5, CLASS_P, 3, 6);
    wait_cycles(100);
    if (model.expected[0][5][CLASS_P].size() != 1)
      fail($sformatf("%0d TLPs left on 3 header credits", 4 - model.expected[0][5][CLASS_P].size()));
    give_credit(0, 5, CLASS_P, 1, 2);
    wait_port_drained(0, 500);
    send(make_write(0, 5, 0, 0, 32));
    send(make_write(0, 5, 0, 0, 32));
    give_credit(0, 5, CLASS_P, 10, 3);
    wait_cycles(100);
    if (model.expected[0][5][CLASS_P].size() != 1)
      fail("data credits not counted per beat");
    give_credit(0, 5, CLASS_P, 0, 1);
    wait_port_drained(0, 500);
    ec_hold[0][5][CLASS_P] = 0;
    give_credit(0, 5, CLASS_P, 64, 256);

    // credits at rest after traffic
    start_feeding(4'hF, 50, 8);
    wait_cycles(1500);
    stop_feeding();
    wait_quiet();
    check_credits_at_rest("after traffic");

    // core reset alone in mid-traffic
    start_feeding(4'hF, 50, 4);
    wait_cycles(200 + int'($urandom % 200));
    stop_feeding();
    ec_send_while_inactive = 1;
    ec_init_hdr[0][5][CLASS_P] = 1;
    ec_init_data[0][5][CLASS_P] = 2;
    ec_hold[0][5][CLASS_P] = 1;
    pulse_core_reset(16);
    wait_core_up();
    ec_send_while_inactive = 0;
    wait_cycles(40);
    check_credits_at_rest("after a core reset");
    for (int d = 0; d < 16; d++)
      set_proxy_bus(d, proxy_bus_value(d));
    configure_ports();
    send(make_write(0, 5, 0, 0, 32));
    send(make_write(0, 5, 0, 0, 32));
    wait_cycles(120);
    if (model.expected[0][5][CLASS_P].size() != 1)
      fail("egress credits from before the reset, or sent while inactive, were used");
    ec_init_hdr[0][5][CLASS_P] = 64;
    ec_init_data[0][5][CLASS_P] = 256;
    ec_hold[0][5][CLASS_P] = 0;
    give_credit(0, 5, CLASS_P, 64, 256);
    start_feeding(4'hF, 50, 4);
    wait_cycles(600);
    stop_feeding();
    wait_quiet();
    check_credits_at_rest("after traffic following a core reset");

    // both resets, released in each order
    for (int order = 0; order < 2; order++) begin
      start_feeding(4'hF, 50, 4);
      wait_cycles(150 + int'($urandom % 100));
      stop_feeding();
      rst_n = 1'b0;
      aresetn = 1'b0;
      wait_cycles(16);
      if (order == 0) begin
        drive_phase();
        aresetn = 1'b1;
        wait_cycles(10);
        rst_n = 1'b1;
      end else begin
        rst_n = 1'b1;
        wait_cycles(10);
        drive_phase();
        aresetn = 1'b1;
      end
      wait_core_up();
      wait_cycles(40);
      check_credits_at_rest(order == 0 ? "after AXI then core release" : "after core then AXI release");
      for (int d = 0; d < 16; d++)
        set_proxy_bus(d, proxy_bus_value(d));
      configure_ports();
      start_feeding(4'hF, 50, 4);
      wait_cycles(400);
      stop_feeding();
      wait_quiet();
      check_credits_at_rest("after traffic following both resets");
    end

    // full rate with 512-byte TLPs at the longest credit turnaround
    top_up_egress_credits();
    turnaround_rate(CLASS_CPL, "completion_512");
    turnaround_rate(CLASS_P, "write_512");
  endtask

  // CONFIG
  task automatic test_config();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0] response;
    logic [1:0] read_response;
    bit done;
    bit read_done;
    int latency;
    int refused;
    longint start;
    logic [63:0] entry;

    // identity and reset values
    cfg_expect(16'h0000, 32'h4E54_4231);
    cfg_expect(16'h0004, 32'h0, 32'h1);
    for (int d = 0; d < 16; d++)
      cfg_expect(16'(16'h0040 + 4 * d), 32'h0, 32'hFF);
    for (int p = 0; p < PORTS; p++) begin
      cfg_expect(port_reg(p, 0), 32'h0, 32'hF);
      cfg_expect(port_reg(p, 1), 32'd4096, 32'hFFFF);
      cfg_expect(port_reg(p, 2), 32'h0, 32'hFFFF);
      for (int k = 4; k <= 8; k++)
        cfg_expect(port_reg(p, k), 32'h0);
      cfg_expect(window_reg(p, 0, 2), 32'h0, 32'h100);
      cfg_expect(window_reg(p, WINDOWS - 1, 2), 32'h0, 32'h100);
      cfg_expect(quota_reg(p, 3, CLASS_NP), {7'h0, 9'(reset_data_quota(CLASS_NP)), 8'h0,
                                             8'(reset_header_quota())}, 32'h01FF_00FF);
    end

    // every register kind written and read back
    for (int d = 0; d < 16; d++) begin
      set_proxy_bus(d, 8'($urandom));
      cfg_expect(16'(16'h0040 + 4 * d), {24'h0, model.proxy_bus[d]}, 32'hFF);
    end
    set_src_domain(2, 9);
    cfg_expect(port_reg(2, 0), 32'd9, 32'hF);
    set_requester(1, 7, 16'hABCD, 1);
    cfg_expect(port_reg(1, 'h17), 32'h0001_ABCD, 32'h0001_FFFF);
    set_timeout(3, 1234);
    cfg_expect(port_reg(3, 1), 32'd1234, 32'hFFFF);
    set_quota(0, DOMAINS - 1, CLASS_CPL, 7, 11);
    cfg_expect(quota_reg(0, DOMAINS - 1, CLASS_CPL), {7'h0, 9'd11, 8'h0, 8'd7}, 32'h01FF_00FF);
    cfg_expect_error(quota_reg(0, DOMAINS, CLASS_P), 0);
    cfg_expect_error(window_reg(0, WINDOWS, 2), 1);
    set_window(2, 5, 64'h1234_5678_9ABC_D000, 28, 1);
    cfg_expect(window_reg(2, 5, 1), 32'h1234_5678);
    cfg_expect(window_reg(2, 5, 2), 32'h0000_011C, 32'h0000_013F);
    cfg_write(window_reg(2, 5, 0), 32'h0FED_C000);
    cfg_expect(window_reg(2, 5, 0), 32'h0FED_C000, 32'hFFFF_F000);
    set_addr_lut(77, 64'h0123_4567_89AB_CDEF);
    cfg_expect(16'(16'h8000 + 8 * 77), 32'h89AB_CDEF);
    cfg_expect(16'(16'h8004 + 8 * 77), 32'h0123_4567);
    cfg_write(16'(16'h8000 + 8 * 77), 32'h5555_5555);
    cfg_expect(16'(16'h8000 + 8 * 77), 32'h89AB_CDEF);
    set_rid_lut(78, 32'hC0DE_F00D);
    cfg_expect(16'(16'h9000 + 4 * 78), 32'hC0DE_F00D);

    // writes to read-only registers change nothing
    cfg_write(16'h0000, 32'h1234_5678);
    cfg_expect(16'h0000, 32'h4E54_4231);
    cfg_write(port_reg(0, 4), 32'h0000_0055);
    cfg_expect(port_reg(0, 4), 32'h0);
    cfg_write(port_reg(0, 2), 32'h0000_FFFF);
    cfg_expect(port_reg(0, 2), 32'h0, 32'hFFFF);

    // partial strobes and unmapped addresses
    cfg_expect_error(16'h0048, 1, 4'h1);
    cfg_expect(16'h0048, {24'h0, model.proxy_bus[2]}, 32'hFF);
    cfg_expect_error(port_reg(3, 1), 1, 4'h3);
    cfg_expect(port_reg(3, 1), 32'd1234, 32'hFFFF);
    cfg_expect_error(16'(16'h9000 + 4 * 78), 1, 4'hE);
    cfg_expect(16'(16'h9000 + 4 * 78), 32'hC0DE_F00D);
    foreach (unmapped[i]) begin
      cfg_expect_error(unmapped[i], 1);
      cfg_expect_error(unmapped[i], 0);
    end

    // a write and a read in the same cycle: the read sees the write
    fork
      axi_write(16'h0054, 32'h0000_00A5, 4'hF, response, done);
      axi_read(16'h0054, read_value, read_response, read_done);
    join
    if (!done || !read_done || response != 2'b00 || read_response != 2'b00 || read_value[7:0] != 8'hA5)
      fail($sformatf("simultaneous write and read returned %h", read_value));
    model.proxy_bus[5] = 8'hA5;

    // every quota and requester entry holds its own value
    for (int p = 0; p < PORTS; p++) begin
      for (int d = 0; d < DOMAINS; d++)
        for (int c = 0; c < CLASSES; c++)
          set_quota(p, d, c, 1 + 3 * d + c + 16 * p, 40 + 5 * d + c + 60 * p);
      check_quotas(p);
      set_quota(p, p + 1, CLASS_NP, 200, 300);
      check_quotas(p);
      for (int i = 0; i < 16; i++)
        set_requester(p, i, 16'(16'h0100 * (p + 1) + 16'h1011 * i), 1'(i % 2));
      check_requesters(p);
      check_quotas(p);
    end

    // partial strobes and unmapped writes right behind a read
    for (int k = 0; k < 12; k++) begin
      logic [15:0] target;
      logic [15:0] source;
      logic [31:0] expected;
      target = (k % 2 == 0) ? 16'(16'h0040 + 4 * (k % 8)) : port_reg(k % PORTS, 1);
      cfg_read(target, value);
      case (k % 3)
        0: source = target;
        1: source = 16'h0000;
        default: source = unmapped[k % 10];
      endcase
      expected = (k % 3 == 0) ? value : (k % 3 == 1) ? 32'h4E54_4231 : 32'h0;
      fork
        axi_read(source, read_value, read_response, read_done);
        begin
          wait_cycles(2 * (k / 3));
          axi_write(target, ~value, 4'(4'h7 >> (k % 3)), response, done);
        end
      join
      if (!done || response != 2'b10)
        fail($sformatf("partial write to %h %0d cycles behind a read: response %0d", target, 2 * (k / 3), response));
      if (!read_done || read_response != (k % 3 == 2 ? 2'b10 : 2'b00) || read_value != expected)
        fail($sformatf("read of %h beside a partial write returned %h, response %0d", source, read_value,
                       read_response));
      cfg_expect(target, value);
      cfg_expect_error(unmapped[k % 10], 1);
      cfg_write(target, value);
      cfg_expect(target, value);
    end

    // LUT and window updates racing lookups
    core_reset_for_config();
    full_configuration();
    // a requester entry made invalid again stops matching
    for (int p = 0; p < PORTS; p++)
      set_requester(p, 3, requester_id(p, 3), 0);
    for (int p = 0; p < PORTS; p++) begin
      send(make_write(p, 1, 0, 3, 16));
      send(make_read(p, 2, 0, 3, 16));
      send(make_write(p, 1, 0, 2, 16));
    end
    wait_quiet();
    for (int p = 0; p < PORTS; p++) begin
      check_discard_counters(p);
      set_requester(p, 3, requester_id(p, 3), 1);
    end

    race_lut_index = {4'd4, 1'b0, 3'd0};
    race_lut_old = model.addr_lut[race_lut_index];
    race_lut_new = {$urandom, $urandom};
    race_lut_rid = 0;
    race_traffic_on(1);
    wait_cycles(50);
    set_addr_lut(race_lut_index, race_lut_new);
    wait_cycles(3);
    race_settled = 1;
    wait_cycles(80);
    race_traffic_off();
    note($sformatf("address LUT race: %0d lookups saw the old entry, %0d the new", model.group_old_count[1],
                   model.group_new_count[1]));
    if (model.group_new_count[1] == 0)
      fail("no lookup saw the new address LUT entry");
    race_lut_index = {4'd0, 4'd0};
    race_lut_old = {32'h0, model.rid_lut[race_lut_index]};
    race_lut_new = {32'h0, 32'h5A01_9876};
    race_lut_rid = 1;
    for (int p = 0; p < PORTS; p++)
      model.group_new_seen[p][1] = 0;
    race_settled = 0;
    race_traffic_on(2);
    wait_cycles(50);
    set_rid_lut(race_lut_index, race_lut_new[31:0]);
    wait_cycles(3);
    race_settled = 1;
    wait_cycles(80);
    race_traffic_off();
    race_settled = 0;
    race_window_test();

    // core reset in each cycle of a LUT write
    start = cycle;
    set_addr_lut(200, {$urandom, $urandom});
    latency = int'(cycle - start) / 2;
    note($sformatf("a LUT entry takes about %0d cycles per word", latency));
    for (int k = 0; k <= latency + 2; k++) begin
      entry = {$urandom, $urandom};
      cfg_write(16'(16'h8000 + 8 * 200), entry[31:0]);
      fork
        axi_write(16'(16'h8004 + 8 * 200), entry[63:32], 4'hF, response, done);
        begin
          wait_cycles(k);
          start = cycle;
          pulse_core_reset(16);
        end
      join
      if (!done)
        fail($sformatf("LUT write with a core reset %0d cycles in lost its response", k));
      else if (response == 2'b00 && response_cycle > start + 8)
        fail($sformatf("LUT write answered OKAY %0d cycles into a core reset", response_cycle - start));
      else if (response != 2'b00 && response != 2'b10)
        fail($sformatf("LUT write with a core reset answered %0d", response));
      wait_core_up();
    end
    model.addr_lut_known[200] = 0;

    // core reset in each cycle of a port register read
    set_timeout(2, 1500);
    start = cycle;
    cfg_expect(port_reg(2, 1), 32'd1500);
    latency = int'(cycle - start);
    note($sformatf("a port register read takes about %0d cycles", latency));
    refused = 0;
    for (int k = 0; k <= latency; k++) begin
      set_timeout(k % PORTS, 1500 + k);
      read_across_core_reset(port_reg(k % PORTS, 1), k, 32'(1500 + k), 32'd4096, read_response);
      if (read_response == 2'b10)
        refused++;
      wait_core_up();
      cfg_expect(port_reg(k % PORTS, 1), 32'd4096);
    end
    note($sformatf("%0d of %0d reads cut by a core reset answered SLVERR", refused, latency + 1));
    if (refused == 0)
      fail("no read cut by a core reset was answered SLVERR");

    // an access in the first cycle after each reset
    drive_phase();
    rst_n = 1'b0;
    wait_cycles(16);
    drive_phase();
    rst_n = 1'b1;
    axi_write(port_reg(1, 1), 32'd777, 4'hF, response, done, 1);
    first_access_check(done, response, port_reg(1, 1), 32'd777, 32'd4096);
    pulse_axi_reset(8);
    axi_write(16'h0064, 32'h0000_0039, 4'hF, response, done, 1);
    if (!done || response != 2'b00)
      fail($sformatf("write in the first cycle after an AXI reset: response %0d", response));
    cfg_expect(16'h0064, 32'h39, 32'hFF);
    pulse_axi_reset(8);
    axi_read(16'h0000, read_value, read_response, read_done, 1);
    if (!read_done || read_response != 2'b00 || read_value != 32'h4E54_4231)
      fail("read in the first cycle after an AXI reset");
  endtask

  task automatic core_reset_for_config();
    pulse_core_reset(16);
    wait_core_up();
  endtask

  task automatic first_access_check(input bit done, input logic [1:0] response, input logic [15:0] address,
                                    input logic [31:0] written, input logic [31:0] reset_value);
    if (!done) begin
      fail($sformatf("access to %h in the first cycle after a core reset got no response", address));
      return;
    end
    if (response == 2'b00)
      cfg_expect(address, written, 32'hFFFF);
    else if (response == 2'b10)
      cfg_expect(address, reset_value, 32'hFFFF);
    else
      fail($sformatf("access to %h after a core reset answered %0d", address, response));
    note($sformatf("write in the first cycle after a core reset answered %s", response == 2'b00 ? "OKAY" : "SLVERR"));
  endtask

  // The core reset falls `offset` cycles after the edge that takes the read's address and lasts the
  // minimum 16 cycles. OKAY is accepted only within 8 cycles of the fall, where the core may not yet be
  // in reset, and then with the value held before it. A second read of the address is offered once the
  // address channel must be closed, and must wait for the reset to end.
  task automatic read_across_core_reset(input logic [15:0] address, input int offset, input logic [31:0] held,
                                        input logic [31:0] reset_value, output logic [1:0] response);
    longint fall;
    longint rise;
    longint answered_at;
    longint second_taken;
    logic [31:0] data;
    logic [31:0] second_data;
    logic [1:0] second_response;
    bit answered;
    bit second_offered;
    bit second_answered;
    bit closed;
    int guard;
    response = 2'b11;
    data = '0;
    second_data = '0;
    second_response = 2'b11;
    fall = -1;
    rise = -1;
    answered_at = -1;
    second_taken = -1;
    answered = 0;
    second_offered = 0;
    second_answered = 0;

    // address handshake
    drive_phase();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_arprot = 3'b000;
    axi_read_open = 1;
    guard = 0;
    do begin
      sample_phase();
      guard++;
    end while (s_axi_arready !== 1'b1 && guard <= AXI_TIMEOUT);
    drive_phase();
    s_axi_arvalid = 1'b0;
    if (guard > AXI_TIMEOUT) begin
      fail($sformatf("read of %h not accepted", address));
      axi_read_open = 0;
      return;
    end

    // one pass a cycle: judge the last rising edge, then drive
    for (int t = 0; !(answered && rise >= 0 && (!second_offered || second_answered)); t++) begin
      if (!answered && s_axi_arready === 1'b1)
        fail($sformatf("read address ready while the read of %h waits for its response", address));
      closed = fall >= 0 && rise < 0 && cycle >= fall + 10;
      if (closed && (s_axi_arready === 1'b1 || s_axi_awready === 1'b1))
        fail($sformatf("address channel ready %0d cycles into a core reset", cycle - fall));
      if (aclk === 1'b0) begin
        if (!answered && s_axi_rvalid === 1'b1) begin
          answered = 1;
          answered_at = cycle;
          response = s_axi_rresp;
          data = s_axi_rdata;
        end else if (second_offered && second_taken < 0 && s_axi_arready === 1'b1) begin
          second_taken = cycle;
        end else if (second_taken >= 0 && !second_answered && s_axi_rvalid === 1'b1) begin
          second_answered = 1;
          second_response = s_axi_rresp;
          second_data = s_axi_rdata;
        end
      end

      if (t == offset) begin
        rst_n = 1'b0;
        fall = cycle;
      end
      if (t == offset + 16) begin
        rst_n = 1'b1;
        rise = cycle;
      end
      if (aclk === 1'b1) begin
        if (answered && !second_offered)
          axi_read_open = 0;
        if (answered && !second_offered && closed && cycle > answered_at + 2) begin
          s_axi_arvalid = 1'b1;
          axi_read_open = 1;
          second_offered = 1;
        end
        if (second_taken >= 0)
          s_axi_arvalid = 1'b0;
        if (second_answered)
          axi_read_open = 0;
      end

      if (t > 2 * AXI_TIMEOUT) begin
        fail($sformatf("read of %h with a core reset %0d cycles in lost its response", address, offset));
        s_axi_arvalid = 1'b0;
        axi_read_open = 0;
        rst_n = 1'b1;
        return;
      end
      @(negedge clk);
    end
    if (aclk !== 1'b1)
      drive_phase();
    axi_read_open = 0;

    if (verbose)
      note($sformatf("read of %h, core reset %0d cycles in: response %0d %0d cycles after the fall", address, offset,
                     response, answered_at - fall));

    // the read cut by the reset
    if (answered_at <= fall) begin
      if (response != 2'b00 || data !== held)
        fail($sformatf("read of %h answered before a core reset: response %0d, data %h", address, response, data));
    end else if (response == 2'b10) begin
      if (data !== '0)
        fail($sformatf("read of %h refused in a core reset returned %h", address, data));
    end else if (response == 2'b00) begin
      if (answered_at > fall + 8)
        fail($sformatf("read of %h answered OKAY %0d cycles into a core reset", address, answered_at - fall));
      else if (data !== held)
        fail($sformatf("read of %h answered OKAY at a core reset with %h, expected %h", address, data, held));
    end else begin
      fail($sformatf("read of %h with a core reset %0d cycles in answered %0d", address, offset, response));
    end

    // the read offered during the reset
    if (second_taken >= 0 && second_taken <= rise)
      fail($sformatf("read of %h taken while the core is in reset", address));
    if (second_response == 2'b10 && second_taken <= rise + 8) begin
      if (second_data !== '0)
        fail($sformatf("read of %h refused after a core reset returned %h", address, second_data));
    end else if (second_offered && (second_response != 2'b00 || second_data !== reset_value)) begin
      fail($sformatf("read of %h after a core reset: response %0d, data %h, expected %h", address,
                     second_response, second_data, reset_value));
    end
  endtask

  bit race_feeding;

  task automatic race_traffic_on(input int group);
    race_feeding = 1;
    fork
      while (race_feeding) begin
        for (int p = 0; p < PORTS; p++)
          if (rx_queue[p].size() < 4) begin
            tlp t;
            if (group == 1)
              t = make_write(p, 4, 0, int'($urandom % 4), 32);
            else
              t = make_read(p, int'($urandom % DOMAINS), 0, 0, 16);
            t.group = 1;
            send(t);
          end
        @(negedge clk);
      end
    join_none
  endtask

  task automatic race_traffic_off();
    race_feeding = 0;
    wait_quiet();
  endtask

  // Window 7 of port 0 moves between bases that differ in both words; torn bases must never hit.
  task automatic race_window_test();
    logic [63:0] torn_one;
    logic [63:0] torn_two;
    tlp t;
    race_window = 7;
    race_window_old = {32'h0000_0300, 32'h0450_0000};
    race_window_new = {32'h0000_0310, 32'h0980_0000};
    torn_one = {race_window_new[63:32], race_window_old[31:0]};
    torn_two = {race_window_old[63:32], race_window_new[31:0]};
    set_window(0, race_window, race_window_old, 20, 1);
    race_feeding = 1;
    fork
      while (race_feeding) begin
        if (rx_queue[0].size() < 4) begin
          case ($urandom % 4)
            0: t = new_tlp(0, request_header(1, 1, race_window_old + 64'(($urandom % 1024) * 64), 16,
                                             requester_id(0, 0), 8'h21, 0, 0));
            1: t = new_tlp(0, request_header(1, 1, race_window_new + 64'(($urandom % 1024) * 64), 16,
                                             requester_id(0, 0), 8'h22, 0, 0));
            2: t = new_tlp(0, request_header(0, 1, torn_one + 64'(($urandom % 1024) * 64), 16,
                                             requester_id(0, 1), 8'h23, 0, 0));
            default: t = new_tlp(0, request_header(0, 1, torn_two + 64'(($urandom % 1024) * 64), 16,
                                                   requester_id(0, 1), 8'h24, 0, 0));
          endcase
          t.group = 2;
          send(t);
        end
        @(negedge clk);
      end
    join_none
    wait_cycles(50);
    cfg_write(window_reg(0, race_window, 0), race_window_new[31:0]);
    wait_cycles(30);
    cfg_write(window_reg(0, race_window, 1), race_window_new[63:32]);
    race_settled = 1;
    model.win_base[0][race_window] = race_window_new;
    wait_cycles(80);
    race_traffic_off();
    race_settled = 0;
    note($sformatf("window race: %0d TLPs hit the old base, %0d the new", model.group_old_count[2],
                   model.group_new_count[2]));
    if (model.group_new_count[2] == 0 || model.group_old_count[2] == 0)
      fail("the window race did not see both bases");
    check_discard_counters(0);
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    full_configuration();
    measure_ready_latency = 1;
    for (int p = 0; p < PORTS; p++)
      ready_drop_percent[p] = 5;
    start_feeding(4'hF, 100, 8);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(400);
      ready_force_low[i % PORTS] = 1;
      wait_cycles(20 + int'($urandom % 20));
      ready_force_low[i % PORTS] = 0;
    end
    stop_feeding();
    for (int p = 0; p < PORTS; p++)
      ready_drop_percent[p] = 0;
    wait_quiet();
    check_credits_at_rest("after back-pressure");
    note($sformatf("%0d restarts seen, at most %0d beats after a drop", ready_latency_count, beats_while_low_max));
    $display("FIGURE ready_to_egress_cycles %0d", ready_latency_max);
    $display("FIGURE beats_after_ready_drop %0d", beats_while_low_max);
    if (ready_latency_count == 0)
      fail("no restart after a long tx_ready stall was seen");
    measure_ready_latency = 0;

    // every queue filled past its quota behind a stopped tx_ready, then drained, three times
    for (int round = 0; round < 3; round++)
      fill_behind_stall(round);
    check_credits_at_rest("after filling the header entries");

    // three backlogged classes in each of two domains take turns
    for (int p = 0; p < PORTS; p++) begin
      ready_force_low[p] = 1;
      for (int d = 0; d < 16; d++)
        class_count[p][d] = 0;
    end
    wait_cycles(16);
    for (int n = 0; n < 12; n++)
      for (int p = 0; p < PORTS; p++)
        for (int d = 3; d < 7; d += 3) begin
          send(make_write(p, d, 0, 0, 16));
          send(make_read(p, d, 0, 1, 16, 1, 0, 8'(n)));
          send(make_completion(p, d, 2, 16, 16'h0, 0, 1));
        end
    wait_cycles(200);
    class_logging = 1;
    for (int p = 0; p < PORTS; p++)
      ready_force_low[p] = 0;
    wait_quiet();
    class_logging = 0;
    for (int p = 0; p < PORTS; p++)
      for (int d = 3; d < 7; d += 3) begin
        if (class_count[p][d] != 36)
          fail($sformatf("port %0d: %0d TLPs of domain %0d seen, expected 36", p, class_count[p][d], d));
        for (int i = 2; i < class_count[p][d]; i++)
          if (class_seen[p][d][i] == class_seen[p][d][i - 1] || class_seen[p][d][i] == class_seen[p][d][i - 2]) begin
            fail($sformatf("port %0d: class %0d granted out of turn as TLP %0d of domain %0d", p,
                           class_seen[p][d][i], i, d));
            break;
          end
      end
  endtask

  // Each queue gets its header quota plus an equal share of its class pool, in one-beat TLPs.
  task automatic fill_behind_stall(input int round);
    int extra;
    int guard;
    int expected_hdr;
    int expected_data;
    extra = pool_headers(CLASS_P) / DOMAINS;
    for (int p = 0; p < PORTS; p++)
      ready_force_low[p] = 1;
    wait_cycles(16);
    for (int n = 0; n < reset_header_quota() + extra; n++)
      for (int d = 0; d < DOMAINS; d++) begin
        int domain;
        domain = (d + round * 3) % DOMAINS;
        for (int p = 0; p < PORTS; p++) begin
          send(make_write(p, domain, n % 2, (n + p) % 4, 16 - round));
          send(make_read(p, domain, n % 2, (n + d) % 4, 16, 0, 0, 8'(n)));
          send(make_completion(p, domain, n % 4, 16 - 2 * round));
        end
      end
    guard = 0;
    while (!ingress_idle() && guard < 4000) begin
      @(negedge clk);
      guard++;
    end
    if (!ingress_idle())
      fail($sformatf("round %0d: TLPs of a full quota plus pool share were not admitted", round));
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CLASSES; c++) begin
        expected_hdr = pool_headers(c) - DOMAINS * extra;
        expected_data = pool_slots(c) - (c == CLASS_NP ? 0 : DOMAINS * extra);
        if (tl_hdr[p][c] != expected_hdr || tl_data[p][c] != expected_data)
          fail($sformatf("round %0d port %0d class %0d: %0d header and %0d data credits held, expected %0d and %0d",
                         round, p, c, tl_hdr[p][c], tl_data[p][c], expected_hdr, expected_data));
      end
    for (int p = 0; p < PORTS; p++)
      ready_force_low[p] = 0;
    wait_quiet();
  endtask

  // QUEUE PIPELINE
  // The credits of one held queue arrive at every offset from the TLPs queued in it, so its grants
  // meet the enqueue, link write and refill of the TLPs behind them in every cycle. A completion to
  // another domain shares the header port.
  task automatic pipeline_sweep();
    for (int first = 0; first < 12; first++)
      for (int second = 0; second < 4; second++) begin
        send(make_write(0, 2, 0, 0, 16));
        send(make_write(0, 2, 0, 1, 32));
        send(make_completion(0, 3, 0, 16));
        send(make_write(0, 2, 0, 2, 16));
        wait_cycles(first);
        give_credit(0, 2, CLASS_P, 1, 1);
        wait_cycles(second);
        give_credit(0, 2, CLASS_P, 2, 3);
        wait_port_drained(0, 500);
      end

    // two-beat and one-beat TLPs in turn, so enqueues come as close as they can
    ec_hold[0][2][CLASS_P] = 0;
    give_credit(0, 2, CLASS_P, 64, 256);
    for (int i = 0; i < 40; i++) begin
      send(make_write(0, 2, 0, i % 4, 32));
      send(make_write(0, 2, 1, i % 4, 16));
    end
    wait_port_drained(0, 2000);
  endtask

  // UNEVEN
  task automatic test_uneven();
    real cycles_per_tlp;
    real rate;
    full_configuration();
    pipeline_sweep();

    // one queue alone, backlogged behind held credits first so that every grant needs a refill
    feed_ports = 4'h1;
    feed_hot_percent = 100;
    feed_hot_domain = 1;
    feed_cold_domain = 1;
    feeding = 1;
    fork
      feeder();
    join_none
    wait_cycles(300);
    ec_hold[0][1][CLASS_P] = 0;
    give_credit(0, 1, CLASS_P, 64, 256);
    wait_cycles(100);
    open_window();
    wait_cycles(1500);
    measuring = 0;
    stop_feeding();
    wait_quiet();
    cycles_per_tlp = real'(window_cycles) / real'(window_tx_tlps[0]);
    $display("FIGURE single_queue_cycles_per_tlp %0.2f", cycles_per_tlp);
    if (cycles_per_tlp > 3.05)
      fail($sformatf("one queue runs at one TLP every %0.2f cycles", cycles_per_tlp));

    // one non-posted queue alone, with header credits and no data credits, which reads never need
    feed_hot_domain = 4;
    feed_hot_reads = 1;
    feeding = 1;
    fork
      feeder();
    join_none
    wait_cycles(300);
    ec_hold[0][4][CLASS_NP] = 0;
    give_credit(0, 4, CLASS_NP, 64, 0);
    wait_cycles(100);
    open_window();
    wait_cycles(1500);
    measuring = 0;
    stop_feeding();
    feed_hot_reads = 0;
    wait_quiet();
    cycles_per_tlp = real'(window_cycles) / real'(window_tx_tlps[0]);
    $display("FIGURE single_read_queue_cycles_per_tlp %0.2f", cycles_per_tlp);
    if (cycles_per_tlp > 3.05)
      fail($sformatf("one read queue runs at one TLP every %0.2f cycles", cycles_per_tlp));

    // uneven load on every port
    feed_ports = 4'hF;
    feed_hot_percent = 40;
    feed_hot_domain = 0;
    feed_cold_domain = 1;
    feed_read_per_mille = 10;
    feed_max_beats = 2;
    feeding = 1;
    fork
      feeder();
    join_none
    wait_cycles(400);
    open_window();
    wait_cycles(2000);
    measuring = 0;
    stop_feeding();
    wait_quiet();
    rate = window_gbps(1);
    $display("FIGURE uneven_egress_gbps %0.1f", rate);
    if (rate < 0.9 * 4.0 * 512.0 / period_ns)
      fail($sformatf("uneven load leaves %0.1f Gb/s", rate));
    check_credits_at_rest("after uneven load");
  endtask

  // RESETS
  task automatic test_resets();
    logic [1:0] response;
    logic [31:0] value;
    logic [31:0] current;
    bit done;
    int latency;
    longint start;
    full_configuration();

    // core reset alone from random traffic, at its minimum length
    for (int i = 0; i < 3; i++) begin
      start_feeding(4'hF, 50, 8);
      wait_cycles(100 + int'($urandom % 300));
      stop_feeding();
      drive_phase();
      rst_n = 1'b0;
      wait_cycles(16);
      drive_phase();
      rst_n = 1'b1;
      axi_write(port_reg(0, 1), 32'(1000 + i), 4'hF, response, done, 1);
      first_access_check(done, response, port_reg(0, 1), 32'(1000 + i), 32'd4096);
      wait_core_up();
      wait_cycles(40);
      check_credits_at_rest("after a core reset");
      cfg_expect(window_reg(1, 0, 2), 32'h0, 32'h100);
      if (i == 0)
        for (int p = 0; p < PORTS; p++) begin
          for (int w = 0; w < WINDOWS; w++) begin
            cfg_expect(window_reg(p, w, 0), 32'h0, 32'hFFFF_F000);
            cfg_expect(window_reg(p, w, 1), 32'h0);
            cfg_expect(window_reg(p, w, 2), 32'd12, 32'h13F);
          end
          check_requesters(p);
          check_quotas(p);
        end
      send(make_write(1, 0, 0, 0, 16));
      wait_quiet();
      check_discard_counters(1);
      for (int d = 0; d < 16; d++)
        set_proxy_bus(d, proxy_bus_value(d));
      configure_ports();
      start_feeding(4'hF, 50, 8);
      wait_cycles(300);
      stop_feeding();
      wait_quiet();
      check_credits_at_rest("after traffic following a core reset");
    end

    // AXI reset alone leaves traffic running
    start_feeding(4'hF, 50, 8);
    wait_cycles(100);
    fork
      begin
        logic [1:0] read_response;
        bit read_done;
        for (int i = 0; i < 6; i++)
          axi_read(port_reg(i % PORTS, 4), value, read_response, read_done);
      end
      begin
        wait_cycles(30 + int'($urandom % 20));
        pulse_axi_reset(8);
        axi_write(16'h0064, 32'h0000_0039, 4'hF, response, done, 1);
        if (!done || response != 2'b00)
          fail("write in the first cycle after an AXI reset");
      end
    join
    wait_cycles(200);
    stop_feeding();
    wait_quiet();
    cfg_expect(16'h0064, 32'h39, 32'hFF);
    model.proxy_bus[9] = 8'h39;
    check_credits_at_rest("after an AXI reset");

    // both resets together from random traffic
    start_feeding(4'hF, 50, 8);
    wait_cycles(100 + int'($urandom % 200));
    stop_feeding();
    rst_n = 1'b0;
    aresetn = 1'b0;
    wait_cycles(16);
    drive_phase();
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_core_up();
    wait_cycles(40);
    check_credits_at_rest("after both resets");
    for (int d = 0; d < 16; d++)
      set_proxy_bus(d, proxy_bus_value(d));
    configure_ports();

    // each reset in each cycle of a register write that crosses from aclk to clk
    start = cycle;
    set_timeout(1, 2000);
    latency = int'(cycle - start);
    current = 2000;
    note($sformatf("a port register write takes %0d cycles", latency));
    for (int k = 0; k <= latency + 1; k++) begin
      fork
        axi_write(port_reg(1, 1), 32'(3000 + k), 4'hF, response, done);
        begin
          wait_cycles(k);
          aresetn = 1'b0;
          wait_cycles(16);
          drive_phase();
          aresetn = 1'b1;
        end
      join
      cfg_read(port_reg(1, 1), value);
      if (value[15:0] != current[15:0] && value[15:0] != 16'(3000 + k))
        fail($sformatf("AXI reset %0d cycles into a write left %0d", k, value[15:0]));
      current = value;
    end
    for (int k = 0; k <= latency + 1; k++) begin
      fork
        axi_write(port_reg(1, 1), 32'(5000 + k), 4'hF, response, done);
        begin
          wait_cycles(k);
          start = cycle;
          pulse_core_reset(16);
        end
      join
      if (!done)
        fail($sformatf("write with a core reset %0d cycles in got no response", k));
      else if (response == 2'b00 && response_cycle > start + 8)
        fail($sformatf("write answered OKAY %0d cycles into a core reset", response_cycle - start));
      wait_core_up();
      cfg_expect(port_reg(1, 1), 32'd4096, 32'hFFFF);
    end

    // an address LUT write cut by an AXI reset leaves the four copies alike
    for (int d = 0; d < 16; d++)
      set_proxy_bus(d, proxy_bus_value(d));
    for (int k = 0; k < 8; k++) begin
      logic [63:0] entry;
      entry = {$urandom, $urandom};
      race_lut_index = {4'd3, 1'b0, 3'd1};
      race_lut_old = model.addr_lut[race_lut_index];
      race_lut_new = entry;
      cfg_write(16'(16'h8000 + 8 * race_lut_index), entry[31:0]);
      fork
        axi_write(16'(16'h8004 + 8 * race_lut_index), entry[63:32], 4'hF, response, done);
        begin
          wait_cycles(k);
          aresetn = 1'b0;
          wait_cycles(16);
          drive_phase();
          aresetn = 1'b1;
        end
      join
      for (int p = 0; p < PORTS; p++)
        configure_port(p);
      for (int p = 0; p < PORTS; p++) begin
        tlp t;
        t = make_read(p, 3, 1, 0, 16);
        t.group = 1;
        send(t);
      end
      wait_quiet();
      for (int p = 1; p < PORTS; p++)
        if (model.last_variant[p][1] != model.last_variant[0][1])
          fail($sformatf("LUT copies differ after an AXI reset %0d cycles into the write", k));
      if (model.last_variant[0][1] == 2)
        model.addr_lut[race_lut_index] = entry;
      for (int p = 0; p < PORTS; p++)
        model.group_new_seen[p][1] = 0;
    end

    // test_mode passes the AXI reset pin straight to the slave
    drive_phase();
    test_mode = 1'b1;
    wait_cycles(8);
    cfg_expect(16'h0000, 32'h4E54_4231);
    set_proxy_bus(10, 8'h5C);
    cfg_expect(16'h0068, 32'h5C, 32'hFF);
    drive_phase();
    aresetn = 1'b0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 16'h0000;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 16'h0068;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0000_00C5;
    s_axi_wstrb = 4'hF;
    sample_phase();
    for (int k = 0; k < 12; k++) begin
      sample_phase();
      if (s_axi_arready === 1'b1 || s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_rvalid === 1'b1
          || s_axi_bvalid === 1'b1)
        fail($sformatf("AXI slave answered %0d cycles into a test_mode reset", k + 1));
    end
    drive_phase();
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    aresetn = 1'b1;
    wait_cycles(8);
    cfg_expect(16'h0068, 32'h5C, 32'hFF);
    drive_phase();
    test_mode = 1'b0;
    wait_cycles(8);
    cfg_expect(16'h0000, 32'h4E54_4231);
  endtask

  // DEADLOCK
  task automatic test_deadlock();
    int guard;
    full_configuration();

    // quotas of one entry and one slot, so most traffic lands in the pools
    for (int p = 0; p < 2; p++)
      for (int d = 0; d < 2; d++)
        for (int c = 0; c < CLASSES; c++)
          set_quota(p, d, c, 1, 1);
    loop_reads = 1;
    rx_bypass[0] = 1;
    rx_bypass[1] = 1;
    for (int i = 0; i < 150; i++) begin
      send(make_read(0, 1, i % 2, i % 4, 64 + 16 * (i % 5), 0, 0, 8'(i)));
      send(make_read(1, 0, i % 2, i % 4, 64 + 16 * (i % 5), 0, 0, 8'(i)));
      if (i % 3 == 0) begin
        send(make_write(0, 1, 0, i % 4, 32));
        send(make_write(1, 0, 0, i % 4, 32));
      end
    end
    guard = 0;
    while (reads_answered[0] < 150 || reads_answered[1] < 150) begin
      @(negedge clk);
      guard++;
      if (guard > 40000) begin
        fail($sformatf("hosts reading each other stopped: %0d and %0d of 150 reads answered", reads_answered[0],
                       reads_answered[1]));
        break;
      end
    end
    note($sformatf("all reads answered after %0d cycles", guard));
    wait_quiet();
    check_credits_at_rest("after hosts read each other");
  endtask

  // DOMAIN SWEEP
  // Every domain, window and queue of port 0, with credits, hash buckets and header bits tracked exactly.
  function automatic tlp sweep_tlp(input int d, input int c, input int n);
    if (c == CLASS_P)
      return make_write(0, d, n % 2, n % 4, 32);
    if (c == CLASS_NP)
      return make_read(0, d, n % 2, n % 4, 16);
    return make_completion(0, d, n % 4, 32);
  endfunction

  // Requester slot s of port 0 hashes to bucket s ^ 4'hE.
  function automatic int slot_of_bucket(input int bucket);
    return bucket ^ 4'hE;
  endfunction

  // A completer ID in the given bucket, different for each domain.
  function automatic logic [15:0] completer_in_bucket(input int d, input int bucket);
    return {4'h5, 4'(d), 4'h0, 4'(bucket ^ 5 ^ d)};
  endfunction

  function automatic tlp no_snoop(input tlp t);
    t.hdr[12] = 1'b1;
    return t;
  endfunction

  task automatic wait_ingress_empty(input int p);
    int guard;
    guard = 0;
    while (rx_queue[p].size() != 0 || rx_current[p] != null) begin
      @(negedge clk);
      guard++;
      if (guard > 5000) begin
        fail($sformatf("port %0d: ingress did not drain", p));
        return;
      end
    end
  endtask

  task automatic test_domains();
    int held_bucket[DOMAINS];
    int data_step;
    full_configuration();
    set_timeout(0, 16'hFFFF);
    for (int slot = 4; slot < 16; slot++) begin
      set_requester(0, slot, requester_id(0, slot), 1);
      set_rid_lut({4'd0, 4'(slot)}, rid_lut_value(0, slot));
    end

    // TLPs queued behind one that waits for a free slot
    set_quota(0, 0, CLASS_P, 64, 400);
    for (int i = 0; i < 7; i++)
      send(make_write(0, 0, 0, 0, 16));
    for (int i = 0; i < 31; i++)
      send(make_write(0, 0, 0, 1, 128));
    wait_ingress_empty(0);
    wait_cycles(50);
    for (int i = 0; i < 6; i++)
      send(make_write(0, 1, i % 2, i % 4, 16 * (1 + i % 3)));
    wait_cycles(100);
    give_credit(0, 0, CLASS_P, 38, 255);
    give_credit(0, 1, CLASS_P, 6, 12);
    wait_port_drained(0, 2000);
    set_quota(0, 0, CLASS_P, reset_header_quota(), reset_data_quota(CLASS_P));

    // credits of every queue arrive in two parts and bind exactly
    for (int c = 0; c < CLASSES; c++) begin
      data_step = (c == CLASS_NP) ? 0 : 40;
      for (int part = 0; part < 2; part++) begin
        for (int d = 0; d < DOMAINS; d++)
          give_credit(0, d, c, (c == CLASS_NP) ? 20 : 25, data_step);
        wait_cycles(20);
      end
      for (int n = 0; n < 41; n++)
        for (int d = 0; d < DOMAINS; d++)
          send(sweep_tlp(d, c, n));
      wait_ingress_empty(0);
      wait_cycles(200);
      for (int d = 0; d < DOMAINS; d++)
        if (model.expected[0][d][c].size() != 1)
          fail($sformatf("domain %0d class %0d: %0d of 41 TLPs held on credits for 40", d, c,
                         model.expected[0][d][c].size()));
      for (int d = 0; d < DOMAINS; d++)
        give_credit(0, d, c, (c == CLASS_NP) ? 1 : 0, (c == CLASS_NP) ? 0 : 2);
      wait_port_drained(0, 2000);
    end

    // posted TLPs held in every bucket, then released, and past 256 in domain 0
    for (int group = 0; group < 4; group++) begin
      for (int bucket = 4 * group; bucket < 4 * group + 4; bucket++)
        for (int d = 0; d < DOMAINS; d++)
          send(make_write(0, d, 0, slot_of_bucket(bucket), 16));
      wait_ingress_empty(0);
      wait_cycles(20);
      for (int d = 0; d < DOMAINS; d++)
        give_credit(0, d, CLASS_P, 4, 4);
      wait_port_drained(0, 2000);
    end
    for (int round = 0; round < 4; round++) begin
      give_credit(0, 0, CLASS_P, 60, 60);
      for (int n = 0; n < 60; n++)
        send(make_write(0, 0, n % 2, n % 16, 16));
      wait_port_drained(0, 2000);
    end

    // IDO completions pass a held write of another bucket
    for (int d = 0; d < DOMAINS; d++) begin
      held_bucket[d] = (5 * d + 3) % 16;
      send(make_write(0, d, 0, slot_of_bucket(held_bucket[d]), 16));
      give_credit(0, d, CLASS_CPL, 16, 16);
    end
    for (int bucket = 0; bucket < 16; bucket++)
      for (int d = 0; d < DOMAINS; d++)
        if (bucket != held_bucket[d])
          send(make_completion(0, d, bucket % 4, 16, completer_in_bucket(d, bucket), 1, 0));
    wait_ingress_empty(0);
    wait_cycles(150);
    for (int d = 0; d < DOMAINS; d++)
      held_check(0, d, 1, 0, "IDO completions of every other bucket");

    // the second IDO request of a queue is judged on its own bucket when it reaches the head
    for (int d = 0; d < DOMAINS; d++) begin
      send(make_read(0, d, 0, slot_of_bucket((held_bucket[d] + 1) % 16), 16, 1, 0));
      send(make_read(0, d, 1, slot_of_bucket(held_bucket[d]), 16, 1, 0));
      send(make_completion(0, d, 1, 16, completer_in_bucket(d, (held_bucket[d] + 7) % 16), 1, 0));
      send(make_completion(0, d, 2, 16, completer_in_bucket(d, held_bucket[d]), 1, 0));
    end
    wait_ingress_empty(0);
    wait_cycles(40);
    for (int d = 0; d < DOMAINS; d++) begin
      give_credit(0, d, CLASS_NP, 2, 0);
      give_credit(0, d, CLASS_CPL, 2, 2);
    end
    wait_cycles(150);
    for (int d = 0; d < DOMAINS; d++)
      held_check(0, d, 1, 2, "IDO request and completion of the held bucket behind another");
    for (int d = 0; d < DOMAINS; d++)
      give_credit(0, d, CLASS_P, 1, 1);
    wait_port_drained(0, 2000);

    // the low window of every domain, with No Snoop set
    for (int d = 0; d < DOMAINS; d++)
      for (int c = 0; c < CLASSES; c++) begin
        ec_hold[0][d][c] = 0;
        give_credit(0, d, c, 64, 256);
      end
    for (int d = 4; d < DOMAINS; d++)
      for (int segment = 0; segment < 8; segment++)
        set_addr_lut({d[3:0], 1'b1, 3'(segment)}, {32'h0, $urandom});
    for (int d = 0; d < DOMAINS; d++)
      set_window(0, 2 * d + 1, {32'h0, window_low(d)}, 24, 1);
    for (int n = 0; n < 4; n++)
      for (int d = 0; d < DOMAINS; d++) begin
        logic [63:0] address;
        address = {32'h0, window_low(d) + 32'($urandom % 32'h00FF_FFFC)};
        address[1:0] = 2'b00;
        send(no_snoop(new_tlp(0, request_header(1, 0, address, 8 + 8 * n, requester_id(0, n), 8'(n), 0, 0))));
        send(no_snoop(new_tlp(0, request_header(0, 0, address, 8, requester_id(0, n + 4), 8'(n), 0, 0))));
        send(no_snoop(make_write(0, d, n % 2, n, 16)));
        send(no_snoop(make_completion(0, d, n, 16)));
      end
    wait_quiet();
    check_credits_at_rest("after the domain sweep");
    check_discard_counters(0);
  endtask

  // SET-UP BEFORE RESET
  function automatic void prepare(input string name);
    for (int p = 0; p < PORTS; p++)
      egress_credits(p, 64, 256, 4);
    case (name)
      "ordering": begin
        stall_queue(0, 3, CLASS_NP);
        for (int p = 0; p < PORTS; p++)
          for (int c = 0; c < CLASSES; c++)
            stall_queue(p, LATE_DOMAIN, c);
        for (int p = 0; p < 2; p++)
          for (int d = 4; d < 8; d++) begin
            for (int c = 0; c < CLASSES; c++) begin
              ec_init_hdr[p][d][c] = 4;
              ec_init_data[p][d][c] = 12;
            end
            ec_delay[p][d] = (d - 4) * (d - 4) * 40;
          end
        for (int p = 0; p < PORTS; p++)
          stall_queue(p, held_domain[p], CLASS_P);
        hold_every_queue();
      end
      "quota": begin
        for (int c = 0; c < CLASSES; c++)
          stall_queue(1, 6, c);
        stall_queue(2, 7, CLASS_P);
        stall_queue(3, 4, CLASS_P);
        stall_queue(0, 0, CLASS_P);
        stall_queue(3, 5, CLASS_P);
        stall_queue(3, 2, CLASS_P);
        hold_every_queue();
      end
      "credits": stall_queue(0, 5, CLASS_P);
      "uneven": begin
        stall_queue(0, 1, CLASS_P);
        stall_queue(0, 2, CLASS_P);
        stall_queue(0, 4, CLASS_NP);
      end
      "domains":
        for (int d = 0; d < DOMAINS; d++)
          for (int c = 0; c < CLASSES; c++)
            stall_queue(0, d, c);
      "deadlock":
        for (int p = 0; p < 2; p++)
          egress_credits(p, 8, 32, 12);
      default: ;
    endcase
  endfunction

  // MAIN
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    period_ns = 0.869565;
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever begin
        #(period_ns / 2.0);
        clk = 1'b1;
        aclk = ~aclk;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
    join_none
  end

  initial begin
    int seed;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");

    rst_n = 1'b0;
    aresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rx_valid = '0;
    rx_sop = '0;
    rx_eop = '0;
    rx_data = '0;
    rx_hdr = '0;
    tx_ready = '1;
    tx_crd_valid = '0;
    tx_crd_domain = '0;
    tx_crd_class = '0;
    tx_crd_hdr = '0;
    tx_crd_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;

    model = new();
    cycle = 0;
    errors = 0;
    reset_acted = 0;
    core_reset_low = 0;
    axi_reset_low = 0;
    tlp_count = 0;
    feeding = 0;
    feed_hot_reads = 0;
    race_feeding = 0;
    race_settled = 0;
    class_logging = 0;
    measuring = 0;
    window_cycles = 0;
    loop_reads = 0;
    tl_turnaround = 0;
    feed_long_class = -1;
    stream_on = 0;
    ec_send_while_inactive = 0;
    measure_ready_latency = 0;
    ready_latency_max = 0;
    ready_latency_count = 0;
    beats_while_low_max = 0;
    axi_write_open = 0;
    axi_read_open = 0;
    response_cycle = 0;
    for (int p = 0; p < PORTS; p++) begin
      rx_current[p] = null;
      rx_beat[p] = 0;
      rx_seq[p] = 0;
      tl_active[p] = 0;
      rx_gap_percent[p] = 0;
      rx_bypass[p] = 0;
      monitor_busy[p] = 0;
      tx_tlps[p] = 0;
      ec_active[p] = 0;
      ready_drop_percent[p] = 0;
      ready_force_low[p] = 0;
      ready_low_left[p] = 0;
      ready_prev[p] = 1;
      ready_low_run[p] = 0;
      beats_while_low[p] = 0;
      ready_rise_wait[p] = -1;
      reads_sent[p] = 0;
      reads_answered[p] = 0;
      window_rx_beats[p] = 0;
      window_tx_beats[p] = 0;
      window_tx_tlps[p] = 0;
      for (int c = 0; c < CLASSES; c++) begin
        tl_hdr[p][c] = 0;
        tl_data[p][c] = 0;
        tl_late_hdr_total[p][c] = 0;
        tl_late_data_total[p][c] = 0;
        for (int i = 0; i < TURNAROUND_SLOTS; i++) begin
          tl_late_hdr[p][c][i] = 0;
          tl_late_data[p][c][i] = 0;
        end
      end
    end
    prepare(test_name);
    started = 1;

    // both resets from time zero, then the AXI side first
    wait_cycles(20);
    drive_phase();
    aresetn = 1'b1;
    wait_cycles(2);
    rst_n = 1'b1;
    wait_core_up();

    case (test_name)
      "workload": test_workload();
      "route": test_route();
      "ordering": test_ordering();
      "quota": test_quota();
      "credits": test_credits();
      "config": test_config();
      "backpressure": test_backpressure();
      "uneven": test_uneven();
      "resets": test_resets();
      "deadlock": test_deadlock();
      "domains": test_domains();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
