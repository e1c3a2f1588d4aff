// Directed and random test of the beat scheduler with a slot memory and switch core model.
module tb_ntb_tx;

  localparam int DOMAINS = ntb_pkg::DOMAINS_DEFAULT;

  logic                      clk = 1'b0;
  logic                      rst_n;
  logic                      scan_en;
  logic                      gnt_valid;
  logic [3:0]                gnt_domain;
  logic [1:0]                gnt_class;
  logic                      gnt_flush;
  logic [7:0]                gnt_entry;
  logic [127:0]              gnt_hdr;
  logic [7:0]                gnt_first_slot;
  logic [3:0]                gnt_beats;
  logic [7:0]                gnt_route;
  logic                      tx_grant_ready;
  logic                      rd_valid;
  logic [7:0]                rd_slot;
  logic [7:0]                rd_next;
  logic [511:0]              rd_data;
  logic                      rel_valid;
  logic [3:0]                rel_domain;
  logic [1:0]                rel_class;
  logic [3:0]                rel_beats;
  logic                      entry_release;
  logic [7:0]                entry_release_id;
  logic [2*DOMAINS-1:0][5:0] win_size_log2;
  logic [3:0]                src_domain;
  logic                      tx_ready_q;
  logic                      tx_valid;
  logic                      tx_sop;
  logic                      tx_eop;
  logic [511:0]              tx_data;
  logic [127:0]              tx_hdr;
  logic [3:0]                tx_domain;
  logic                      lut_valid;
  logic [7:0]                lut_addr_index;
  logic [7:0]                lut_rid_index;
  logic [5:0]                lut_seg_bits;
  logic                      lut_is_cpl;

  ntb_tx dut (.*);

  always #5 clk = ~clk;

  // SWITCH CORE READY, REGISTERED AT THE TOP AND IN THE PARTITION
  logic core_ready;
  logic tx_ready_top;

  always_ff @(posedge clk) begin
    tx_ready_top <= core_ready;
    tx_ready_q <= tx_ready_top;
  end

  // SLOT MEMORY MODEL
  logic [7:0]   next_mem[256];
  logic [511:0] data_mem[256];
  int unsigned  free_slots[$];

  assign rd_next = next_mem[rd_slot];

  always_ff @(posedge clk) begin
    if (rd_valid)
      rd_data <= data_mem[rd_slot];
  end

  // EXPECTATIONS
  typedef struct {
    logic [3:0]   domain;
    logic [1:0]   class_code;
    logic [3:0]   beats;
    logic [7:0]   entry;
    int           reads_before;      // reads of every earlier TLP and this one
  } release_t;

  typedef struct {
    logic [127:0] hdr;
    logic [3:0]   domain;
    logic [7:0]   addr_index;
    logic [7:0]   rid_index;
    logic [5:0]   seg_bits;
    logic         is_cpl;
    longint       grant_edge;
  } lookup_t;

  typedef struct {
    logic         sop;
    logic         eop;
    logic [511:0] data;
    longint       grant_edge;
  } beat_t;

  int unsigned expected_reads[$];
  release_t    expected_releases[$];
  lookup_t     expected_lookups[$];
  beat_t       expected_beats[$];

  int     errors;
  longint edge_count;
  int     reads_done;
  int     reads_planned;
  int     beats_seen;
  int     tlps_granted;
  int     drop_beats;
  int     worst_drop_beats;
  logic   strict_latency;
  int     grant_bias;
  int     flush_bias;
  int     min_beats;
  int     max_beats;
  logic   top_valid_1;
  logic   top_valid_2;
  logic   ready_last;

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $error("%0t %s", $time, what);
    end
  endtask

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int word = 0; word < 16; word++)
      beat[32*word +: 32] = $urandom;
    return beat;
  endfunction

  // GRANTS
  // A grant in the cycle where tx_grant_ready is high, the bundle in the next.
  always @(posedge clk) begin
    logic [3:0]   beats;
    logic [3:0]   domain;
    logic [1:0]   class_code;
    logic [7:0]   route;
    logic [127:0] hdr;
    logic         flush;
    int unsigned  slots[$];
    lookup_t      lookup;
    beat_t        beat;
    release_t     release_item;

    gnt_valid <= 1'b0;
    edge_count++;
    if (rst_n && tx_grant_ready && int'($urandom_range(99)) < grant_bias) begin
      beats = 4'($urandom_range(max_beats, min_beats));
      if (beats <= free_slots.size()) begin
        domain = 4'($urandom_range(DOMAINS - 1));
        class_code = 2'($urandom_range(2));
        if (class_code == ntb_pkg::CLASS_NP && min_beats != 0)
          class_code = ntb_pkg::CLASS_P;
        if (class_code == ntb_pkg::CLASS_NP)
          beats = 4'd0;
        route = 8'($urandom);
        hdr = {$urandom, $urandom, $urandom, $urandom};
        flush = int'($urandom_range(99)) < flush_bias;

        slots.delete();
        for (int index = 0; index < int'(beats); index++) begin
          slots.push_back(free_slots.pop_front());
          data_mem[slots[index]] = random_beat();
          if (index > 0)
            next_mem[slots[index - 1]] = 8'(slots[index]);
        end
        if (beats != 0)
          next_mem[slots[beats - 1]] = 8'($urandom);

        gnt_valid <= 1'b1;
        gnt_domain <= domain;
        gnt_class <= class_code;
        gnt_flush <= flush;
        gnt_entry <= 8'($urandom);
        gnt_hdr <= hdr;
        gnt_first_slot <= beats != 0 ? 8'(slots[0]) : 8'($urandom);
        gnt_beats <= beats;
        gnt_route <= route;
        tlps_granted++;

        foreach (slots[index])
          expected_reads.push_back(slots[index]);
        reads_planned += beats;

        if (!flush) begin
          lookup.hdr = hdr;
          lookup.domain = domain;
          lookup.addr_index = {domain, route[3:0]};
          lookup.rid_index = class_code == ntb_pkg::CLASS_CPL ? hdr[87:80] : {src_domain, route[7:4]};
          lookup.seg_bits = win_size_log2[{domain, route[3]}] - 6'd3;
          lookup.is_cpl = class_code == ntb_pkg::CLASS_CPL;
          lookup.grant_edge = edge_count + 1;
          expected_lookups.push_back(lookup);
          for (int index = 0; index < (beats == 0 ? 1 : int'(beats)); index++) begin
            beat.sop = index == 0;
            beat.eop = index == (beats == 0 ? 0 : int'(beats) - 1);
            beat.data = beats == 0 ? '0 : data_mem[slots[index]];
            beat.grant_edge = edge_count + 1;
            expected_beats.push_back(beat);
          end
        end
      end
    end
  end

  // the release entry is queued in the cycle that the bundle is presented
  always @(posedge clk) begin
    release_t release_item;
    if (rst_n && gnt_valid) begin
      release_item.domain = gnt_domain;
      release_item.class_code = gnt_class;
      release_item.beats = gnt_beats;
      release_item.entry = gnt_entry;
      release_item.reads_before = (expected_releases.size() == 0 ? reads_done : expected_releases[$].reads_before)
                                  + int'(gnt_beats);
      expected_releases.push_back(release_item);
    end
  end

  // MONITORS
  always @(posedge clk) begin
    lookup_t  lookup;
    beat_t    beat;
    release_t release_item;

    if (rst_n) begin
      check(!(tx_grant_ready && gnt_valid), "tx_grant_ready high while a grant arrives");

      // a release follows its last read by a cycle, so it is checked ahead of this cycle's read
      if (rel_valid) begin
        check(entry_release, "rel_valid without entry_release");
        check(expected_releases.size() != 0, "release with none expected");
        if (expected_releases.size() != 0) begin
          release_item = expected_releases.pop_front();
          check(rel_domain == release_item.domain && rel_class == release_item.class_code
                && rel_beats == release_item.beats
                && entry_release_id == release_item.entry, "release fields differ");
          check(reads_done == release_item.reads_before, $sformatf("release after %0d reads, expected %0d",
                reads_done, release_item.reads_before));
        end
      end else begin
        check(!entry_release, "entry_release without rel_valid");
      end

      if (rd_valid) begin
        check(expected_reads.size() != 0, "slot read with none expected");
        if (expected_reads.size() != 0)
          check(rd_slot == 8'(expected_reads.pop_front()), $sformatf("read of slot %0d out of order", rd_slot));
        free_slots.push_back(rd_slot);
        reads_done++;
      end

      if (lut_valid) begin
        check(expected_lookups.size() != 0, "lookup with none expected");
        if (expected_lookups.size() != 0) begin
          lookup = expected_lookups.pop_front();
          check(tx_hdr == lookup.hdr && tx_domain == lookup.domain, "header differs");
          check(lut_addr_index == lookup.addr_index, "lut_addr_index differs");
          check(lut_rid_index == lookup.rid_index, "lut_rid_index differs");
          check(lut_seg_bits == lookup.seg_bits, "lut_seg_bits differs");
          check(lut_is_cpl == lookup.is_cpl, "lut_is_cpl differs");
          if (strict_latency)
            check(edge_count == lookup.grant_edge + 1, "header later than G+1");
        end
      end

      if (tx_valid) begin
        beats_seen++;
        check(expected_beats.size() != 0, "beat with none expected");
        if (expected_beats.size() != 0) begin
          beat = expected_beats.pop_front();
          check(tx_sop == beat.sop && tx_eop == beat.eop, "sop or eop differs");
          check(tx_data == beat.data, "beat data differs");
          if (strict_latency && beat.sop)
            check(edge_count == beat.grant_edge + 2, "sop beat later than G+2");
        end
      end else begin
        check(!tx_sop && !tx_eop, "sop or eop without a beat");
      end
    end
    ready_last <= rst_n && tx_grant_ready;
  end

  // beats reaching the top's pins after the switch core dropped tx_ready
  always @(posedge clk) begin
    top_valid_1 <= tx_valid;
    top_valid_2 <= top_valid_1;
    if (core_ready)
      drop_beats = 0;
    else if (top_valid_2)
      drop_beats++;
    if (drop_beats > worst_drop_beats)
      worst_drop_beats = drop_beats;
  end

  // back-pressure pattern
  int low_left;
  logic pressure;
  always @(posedge clk) begin
    if (!pressure) begin
      core_ready <= 1'b1;
    end else if (low_left > 0) begin
      low_left--;
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      if ($urandom_range(9) == 0)
        low_left = $urandom_range(24, 1);
    end
  end

  task automatic settle();
    grant_bias = 0;
    repeat (40) @(posedge clk);
    check(expected_reads.size() == 0 && expected_beats.size() == 0 && expected_lookups.size() == 0
          && expected_releases.size() == 0, "work left over");
  endtask

  task automatic measure(input int cycles, input string name, output real beat_rate, output real tlp_rate);
    int beats_start;
    int tlps_start;
    beats_start = beats_seen;
    tlps_start = tlps_granted;
    repeat (cycles) @(posedge clk);
    beat_rate = real'(beats_seen - beats_start) / cycles;
    tlp_rate = real'(tlps_granted - tlps_start) / cycles;
    $display("%s: %.3f beats and %.3f TLPs a cycle", name, beat_rate, tlp_rate);
  endtask

  real beat_rate;
  real tlp_rate;

  initial begin
    errors = 0;
    edge_count = 0;
    reads_done = 0;
    reads_planned = 0;
    beats_seen = 0;
    tlps_granted = 0;
    drop_beats = 0;
    worst_drop_beats = 0;
    strict_latency = 1'b1;
    grant_bias = 0;
    flush_bias = 0;
    min_beats = 0;
    max_beats = 8;
    pressure = 1'b0;
    low_left = 0;
    ready_last = 1'b0;
    core_ready = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    src_domain = 4'($urandom);
    for (int window = 0; window < 2 * DOMAINS; window++)
      win_size_log2[window] = 6'($urandom_range(48, 12));
    for (int slot = 0; slot < 256; slot++)
      free_slots.push_back(slot);
    repeat (16) @(posedge clk);
    check(!tx_grant_ready && !lut_valid && !tx_valid && !rd_valid && !rel_valid, "outputs active in reset");
    #1;
    rst_n = 1'b1;

    // full rate, exact latency
    grant_bias = 100;
    min_beats = 2;
    measure(2000, "two to eight beats", beat_rate, tlp_rate);
    check(beat_rate > 0.99, "multi-beat TLPs leave a gap");
    min_beats = 1;
    max_beats = 1;
    measure(2000, "one beat", beat_rate, tlp_rate);
    check(tlp_rate > 0.49, "one-beat TLPs slower than one every two cycles");
    min_beats = 0;
    max_beats = 8;
    repeat (2000) @(posedge clk);

    // flushes mixed in
    flush_bias = 25;
    repeat (3000) @(posedge clk);
    grant_bias = 40;
    repeat (2000) @(posedge clk);
    settle();

    // back-pressure
    strict_latency = 1'b0;
    pressure = 1'b1;
    grant_bias = 100;
    repeat (8000) @(posedge clk);
    flush_bias = 0;
    repeat (8000) @(posedge clk);
    grant_bias = 30;
    flush_bias = 40;
    repeat (4000) @(posedge clk);
    pressure = 1'b0;
    settle();

    // reset in mid-traffic
    grant_bias = 100;
    pressure = 1'b1;
    repeat (300) @(posedge clk);
    rst_n = 1'b0;
    grant_bias = 0;
    repeat (16) @(posedge clk);
    check(!tx_grant_ready && !lut_valid && !tx_valid && !rd_valid && !rel_valid, "outputs active in reset");
    expected_reads.delete();
    expected_beats.delete();
    expected_lookups.delete();
    expected_releases.delete();
    free_slots.delete();
    for (int slot = 0; slot < 256; slot++)
      free_slots.push_back(slot);
    #1;
    rst_n = 1'b1;
    pressure = 1'b0;
    grant_bias = 100;
    strict_latency = 1'b1;
    repeat (2000) @(posedge clk);
    settle();

    check(worst_drop_beats <= 8, $sformatf("%0d beats after tx_ready dropped", worst_drop_beats));
    $display("beat scheduler: %0d TLPs, %0d beats, %0d reads, at most %0d beats after tx_ready dropped",
             tlps_granted, beats_seen, reads_done, worst_drop_beats);
    if (errors == 0)
      $display("TEST PASS");
    else
      $fatal(1, "TEST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
