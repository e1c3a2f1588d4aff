// Sustained beat rate of one partition at 8 and 16 domains with late credit use.
module tb_ntb_port_rate;

  logic clk = 1'b0;
  logic done_8;
  logic done_16;
  int   errors_8;
  int   errors_16;

  always #5 clk = ~clk;

  tb_ntb_port_rate_harness #(.DOMAINS(8)) harness_8 (.clk, .done(done_8), .errors(errors_8));
  tb_ntb_port_rate_harness #(.DOMAINS(16)) harness_16 (.clk, .done(done_16), .errors(errors_16));

  initial begin
    wait (done_8 && done_16);
    if (errors_8 + errors_16 == 0)
      $display("TEST PASS");
    else
      $fatal(1, "TEST FAIL: %0d errors at 8 domains, %0d at 16 domains", errors_8, errors_16);
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (40000) @(posedge clk);
    $fatal(1, "TEST FAIL: no verdict after 40000 cycles");
  end

endmodule

// One partition with its transaction layer, switch core and scoreboard.
module tb_ntb_port_rate_harness #(
  parameter int DOMAINS = 8
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  // WORKLOAD
  localparam int CREDIT_DELAY = 24;          // cycles from a return on crd to the first beat using it
  localparam int BEATS = 8;                  // 512-byte TLPs
  localparam int SEND_CYCLES = 2900;
  localparam int WARMUP = 400;
  localparam int MEASURE = 2500;
  localparam real MIN_RATE = 0.99;
  localparam int KIND_CPLD = 0;
  localparam int KIND_MWR = 1;
  localparam logic [15:0] REQUESTER = 16'h0100;
  localparam logic [15:0] COMPLETER = 16'h0200;

  // Landing pools, which are also the transaction layer's credits
  function automatic int pool_hdr(input int class_code);
    return class_code < 3 ? 16 : 0;
  endfunction

  function automatic int pool_data(input int class_code);
    case (class_code)
      0: return 60;
      1: return 8;
      2: return 60;
      default: return 0;
    endcase
  endfunction

  // DUT
  logic         rst_n;
  logic [7:0]   scan_out;
  logic         rx_valid;
  logic         rx_sop;
  logic         rx_eop;
  logic [511:0] rx_data;
  logic [127:0] rx_hdr;
  logic         rx_ready;
  logic         crd_valid;
  logic [1:0]   crd_class;
  logic [7:0]   crd_hdr;
  logic [8:0]   crd_data;
  logic         crd_active;
  logic         tx_valid;
  logic         tx_sop;
  logic         tx_eop;
  logic [511:0] tx_data;
  logic [127:0] tx_hdr;
  logic [3:0]   tx_domain;
  logic         tx_ready;
  logic         tx_crd_valid;
  logic [3:0]   tx_crd_domain;
  logic [1:0]   tx_crd_class;
  logic [7:0]   tx_crd_hdr;
  logic [8:0]   tx_crd_data;
  logic         tx_crd_active;
  logic         lut_valid;
  logic [7:0]   lut_addr_index;
  logic [7:0]   lut_rid_index;
  logic [5:0]   lut_seg_bits;
  logic         lut_is_cpl;
  logic         cfg_req_valid;
  logic         cfg_req_write;
  logic [9:0]   cfg_req_addr;
  logic [31:0]  cfg_req_wdata;
  logic         cfg_rsp_valid;
  logic [31:0]  cfg_rsp_rdata;
  logic         cfg_rsp_error;

  ntb_port #(.DOMAINS(DOMAINS)) dut (
    .clk, .rst_n, .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out,
    .rx_valid, .rx_sop, .rx_eop, .rx_data, .rx_hdr, .rx_ready,
    .crd_valid, .crd_class, .crd_hdr, .crd_data, .crd_active,
    .tx_valid, .tx_sop, .tx_eop, .tx_data, .tx_hdr, .tx_domain, .tx_ready,
    .tx_crd_valid, .tx_crd_domain, .tx_crd_class, .tx_crd_hdr, .tx_crd_data, .tx_crd_active,
    .lut_valid, .lut_addr_index, .lut_rid_index, .lut_seg_bits, .lut_is_cpl,
    .cfg_req_valid, .cfg_req_write, .cfg_req_addr, .cfg_req_wdata,
    .cfg_rsp_valid, .cfg_rsp_rdata, .cfg_rsp_error
  );

  // TLP CONTENTS
  // A tag holds the kind in bit 20 and a running number below it.
  function automatic logic [127:0] header(input int tag, input int domain);
    logic [127:0] hdr;
    hdr = '0;
    hdr[9:0] = 10'd128;
    if (tag[20]) begin
      hdr[31:29] = 3'b011;
      hdr[63:48] = REQUESTER;
      hdr[47:40] = tag[7:0];
      hdr[39:32] = 8'hFF;
      hdr[95:64] = 32'(domain + 1);
      hdr[127:96] = 32'(tag[19:0]) << 9;
    end else begin
      hdr[31:29] = 3'b010;
      hdr[28:24] = 5'b01010;
      hdr[63:48] = COMPLETER;
      hdr[43:32] = 12'd512;
      hdr[95:80] = {8'h00, 4'(domain), tag[3:0]};
      hdr[79:72] = tag[7:0];
    end
    return hdr;
  endfunction

  function automatic logic [511:0] payload(input int tag, input int beat);
    logic [511:0] data;
    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = {4'(word), 4'(beat), 24'(tag)};
    return data;
  endfunction

  // MODEL STATE
  typedef struct {
    int cycle;
    int class_code;
    int hdr;
    int data;
  } credit_return_t;

  typedef struct {
    int domain;
    int class_code;
    int hdr;
    int data;
  } egress_credit_t;

  typedef struct {
    int           domain;
    logic [127:0] hdr;
  } lookup_t;

  int             cycle;
  int             held_hdr[3];               // returned and not yet spent
  int             held_data[3];
  logic           over_pool[3];
  int             usable_hdr[3];             // past the credit delay
  int             usable_data[3];
  credit_return_t returns[$];
  egress_credit_t egress_credits[$];
  lookup_t        lookups[$];
  int             expected[DOMAINS][$];      // tags in arrival order, per destination domain
  logic           credits_started;
  logic           egress_started;

  logic sending;
  int   kind;
  int   number;
  int   rx_beat;                             // beat on rx, -1 when idle
  int   rx_domain;
  int   rx_class;
  int   rx_tag;
  int   tx_beat;                             // beat on tx, -1 between TLPs
  int   tx_tag;
  int   tx_out_domain;
  int   sent;
  int   left;
  int   measure_start;
  int   rx_beats;
  int   tx_beats;

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $error("DOMAINS %0d cycle %0d: %s", DOMAINS, cycle, what);
    end
  endtask

  function automatic logic measuring();
    return cycle > measure_start && cycle <= measure_start + MEASURE;
  endfunction

  // ONE CYCLE
  // Outputs are sampled at the edge, and inputs for the next cycle are driven after it.
  task automatic step();
    @(posedge clk);
    cycle++;

    // ingress beat
    if (rx_valid && rx_ready) begin
      if (rx_sop) begin
        usable_hdr[rx_class] -= 1;
        usable_data[rx_class] -= BEATS;
        held_hdr[rx_class] -= 1;
        held_data[rx_class] -= BEATS;
        expected[rx_domain].push_back(rx_tag);
        sent++;
      end
      if (measuring())
        rx_beats++;
      rx_beat = rx_eop ? -1 : rx_beat + 1;
    end

    // credit return
    // Outputs are undefined until the reset reaches them, so both credit partners ignore them in reset.
    if (rst_n && crd_active)
      credits_started = 1'b1;
    check(crd_active || !credits_started, "crd_active fell");
    if (!rst_n || !crd_active) begin
      for (int class_code = 0; class_code < 3; class_code++) begin
        held_hdr[class_code] = 0;
        held_data[class_code] = 0;
        usable_hdr[class_code] = 0;
        usable_data[class_code] = 0;
      end
      returns.delete();
    end else if (crd_valid) begin
      check(crd_class != 2'd3, "credits returned for class 3");
      returns.push_back('{cycle, int'(crd_class), int'(crd_hdr), int'(crd_data)});
      held_hdr[crd_class] += int'(crd_hdr);
      held_data[crd_class] += int'(crd_data);
    end
    while (returns.size() > 0 && returns[0].cycle + CREDIT_DELAY <= cycle + 1) begin
      usable_hdr[returns[0].class_code] += returns[0].hdr;
      usable_data[returns[0].class_code] += returns[0].data;
      void'(returns.pop_front());
    end
    // An excess is reported once for each class to keep the log short.
    for (int class_code = 0; class_code < 3; class_code++)
      if (!over_pool[class_code]
          && (held_hdr[class_code] > pool_hdr(class_code) || held_data[class_code] > pool_data(class_code))) begin
        over_pool[class_code] = 1'b1;
        check(1'b0, $sformatf("class %0d holds %0d header and %0d data credits", class_code,
                              held_hdr[class_code], held_data[class_code]));
      end

    // egress
    if (lut_valid)
      lookups.push_back('{int'(tx_domain), tx_hdr});
    if (tx_valid) begin
      if (tx_sop) begin
        lookup_t lookup;
        check(tx_beat < 0, "sop inside a TLP");
        check(lookups.size() > 0, "sop without a lookup");
        lookup = '{0, '0};
        if (lookups.size() > 0)
          lookup = lookups.pop_front();
        check(lookup.domain < DOMAINS, $sformatf("egress to domain %0d", lookup.domain));
        if (lookup.domain < DOMAINS && expected[lookup.domain].size() > 0) begin
          tx_tag = expected[lookup.domain].pop_front();
          check(lookup.hdr == header(tx_tag, lookup.domain),
                $sformatf("domain %0d header %h, expected %h", lookup.domain, lookup.hdr,
                          header(tx_tag, lookup.domain)));
        end else begin
          tx_tag = -1;
          check(1'b0, $sformatf("TLP to domain %0d that none was sent to", lookup.domain));
        end
        tx_out_domain = lookup.domain;
        tx_beat = 0;
      end
      check(tx_beat >= 0, "beat outside a TLP");
      if (tx_tag >= 0 && tx_beat >= 0)
        check(tx_data == payload(tx_tag, tx_beat), $sformatf("tag %0h beat %0d corrupted", tx_tag, tx_beat));
      if (measuring())
        tx_beats++;
      if (tx_eop) begin
        check(tx_beat == BEATS - 1, $sformatf("eop on beat %0d", tx_beat));
        if (tx_tag >= 0) begin
          left++;
          egress_credits.push_back('{tx_out_domain, tx_tag[20] ? 0 : 2, 1, BEATS});
        end
        tx_beat = -1;
      end else if (tx_beat >= 0) begin
        tx_beat++;
      end
    end

    // switch core credits, initial ones once active
    if (rst_n && tx_crd_active && !egress_started) begin
      egress_started = 1'b1;
      for (int domain = 0; domain < DOMAINS; domain++)
        for (int class_code = 0; class_code < 3; class_code++) begin
          egress_credits.push_back('{domain, class_code, 255, 511});
          egress_credits.push_back('{domain, class_code, 0, 511});
          egress_credits.push_back('{domain, class_code, 0, 1});
        end
    end
    check(tx_crd_active || !egress_started, "tx_crd_active fell");
    if (egress_started && egress_credits.size() > 0) begin
      egress_credit_t credit;
      credit = egress_credits.pop_front();
      tx_crd_valid <= 1'b1;
      tx_crd_domain <= 4'(credit.domain);
      tx_crd_class <= 2'(credit.class_code);
      tx_crd_hdr <= 8'(credit.hdr);
      tx_crd_data <= 9'(credit.data);
    end else begin
      tx_crd_valid <= 1'b0;
    end

    // next ingress beat
    if (rx_beat < 0 && sending)
      rx_class = kind == KIND_CPLD ? 2 : 0;
    if (rx_beat < 0 && sending && usable_hdr[rx_class] >= 1 && usable_data[rx_class] >= BEATS) begin
      rx_domain = $urandom_range(DOMAINS - 1);
      rx_tag = (kind << 20) | number;
      number++;
      rx_beat = 0;
    end
    rx_valid <= rx_beat >= 0;
    rx_sop <= rx_beat == 0;
    rx_eop <= rx_beat == BEATS - 1;
    rx_hdr <= rx_beat == 0 ? header(rx_tag, rx_domain) : {$urandom, $urandom, $urandom, $urandom};
    rx_data <= payload(rx_tag, rx_beat < 0 ? 0 : rx_beat);
  endtask

  // CONFIGURATION BUS
  task automatic configure(input logic write, input int address, input logic [31:0] value,
                           output logic [31:0] read_data);
    int wait_cycles;
    cfg_req_valid <= 1'b1;
    cfg_req_write <= write;
    cfg_req_addr <= 10'(address);
    cfg_req_wdata <= value;
    step();
    cfg_req_valid <= 1'b0;
    wait_cycles = 0;
    do begin
      step();
      wait_cycles++;
    end while (!cfg_rsp_valid && wait_cycles < 8);
    check(cfg_rsp_valid && wait_cycles <= 4,
          $sformatf("register %0h answered after %0d cycles", address, wait_cycles));
    check(!cfg_rsp_error, $sformatf("register %0h unmapped", address));
    read_data = cfg_rsp_rdata;
  endtask

  task automatic write_register(input int address, input logic [31:0] value);
    logic [31:0] unused;
    configure(1'b1, address, value, unused);
  endtask

  // WORKLOAD RUN
  task automatic run_workload(input int workload, input string name);
    int start;
    int drain_cycles;
    int sent_before;
    real rx_rate;
    real tx_rate;
    logic [31:0] count;

    kind = workload;
    sending = 1'b1;
    start = cycle;
    measure_start = start + WARMUP;
    rx_beats = 0;
    tx_beats = 0;
    sent_before = sent;
    repeat (SEND_CYCLES) step();
    sending = 1'b0;

    // drain
    drain_cycles = 0;
    while ((rx_beat >= 0 || left < sent) && drain_cycles < 4000) begin
      step();
      drain_cycles++;
    end
    repeat (100) step();

    // figures
    rx_rate = real'(rx_beats) / real'(MEASURE);
    tx_rate = real'(tx_beats) / real'(MEASURE);
    $display("DOMAINS %0d %s: rx %.3f, tx %.3f beats per cycle, %0d TLPs, drained in %0d cycles",
             DOMAINS, name, rx_rate, tx_rate, sent - sent_before, drain_cycles);
    check(rx_rate >= MIN_RATE, $sformatf("%s rx rate %.3f below %.2f", name, rx_rate, MIN_RATE));
    check(tx_rate >= MIN_RATE, $sformatf("%s tx rate %.3f below %.2f", name, tx_rate, MIN_RATE));

    // at rest
    check(left == sent, $sformatf("%s: %0d TLPs sent, %0d left", name, sent, left));
    for (int class_code = 0; class_code < 3; class_code++)
      check(held_hdr[class_code] == pool_hdr(class_code) && held_data[class_code] == pool_data(class_code),
            $sformatf("%s: at rest class %0d holds %0d header and %0d data credits, pool %0d and %0d", name,
                      class_code, held_hdr[class_code], held_data[class_code], pool_hdr(class_code),
                      pool_data(class_code)));
    for (int address = 4; address <= 8; address++) begin
      configure(1'b0, address, 32'd0, count);
      check(count == 0, $sformatf("%s: discard counter %0h reads %0d", name, address, count));
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] quota;

    done = 1'b0;
    errors = 0;
    cycle = 0;
    credits_started = 1'b0;
    egress_started = 1'b0;
    sending = 1'b0;
    kind = KIND_CPLD;
    number = 0;
    rx_beat = -1;
    rx_domain = 0;
    rx_class = 0;
    rx_tag = 0;
    tx_beat = -1;
    tx_tag = -1;
    tx_out_domain = 0;
    sent = 0;
    left = 0;
    measure_start = 1 << 30;
    for (int class_code = 0; class_code < 3; class_code++) begin
      held_hdr[class_code] = 0;
      held_data[class_code] = 0;
      usable_hdr[class_code] = 0;
      usable_data[class_code] = 0;
      over_pool[class_code] = 1'b0;
    end
    rst_n = 1'b0;
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_eop = 1'b0;
    rx_data = '0;
    rx_hdr = '0;
    tx_ready = 1'b1;
    tx_crd_valid = 1'b0;
    tx_crd_domain = '0;
    tx_crd_class = '0;
    tx_crd_hdr = '0;
    tx_crd_data = '0;
    cfg_req_valid = 1'b0;
    cfg_req_write = 1'b0;
    cfg_req_addr = '0;
    cfg_req_wdata = '0;

    // reset
    repeat (20) step();
    rst_n <= 1'b1;
    repeat (20) step();
    check(crd_active && tx_crd_active, "credit interfaces inactive after reset");

    // one window per domain, 4 GB at (domain + 1) << 32, and the requester
    write_register('h010, {15'd0, 1'b1, REQUESTER});
    for (int domain = 0; domain < DOMAINS; domain++) begin
      write_register('h040 + 8 * domain, 32'd0);
      write_register('h041 + 8 * domain, 32'(domain + 1));
      write_register('h042 + 8 * domain, 32'h100 | 32'd32);
    end
    configure(1'b0, 'h100, 32'd0, quota);
    $display("DOMAINS %0d: reset quota of domain 0, class P, %0d header entries and %0d data slots",
             DOMAINS, quota[7:0], quota[24:16]);

    run_workload(KIND_CPLD, "CplD");
    run_workload(KIND_MWR, "MWr");
    done = 1'b1;
  end

endmodule
