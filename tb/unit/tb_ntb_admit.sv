// Self-checking bench of admission, quotas, credit return and containment.
module tb_ntb_admit;
  import ntb_pkg::*;

  localparam int DOMAINS = DOMAINS_DEFAULT;
  localparam int QUEUES = 3 * DOMAINS;

  // A release reaches the quota room four cycles after rel_valid, so the choice at a sop beat
  // counts the releases of four or more cycles before it.
  localparam int RELEASE_LAG = 4;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;

  logic                     mts_valid = 1'b0;
  logic                     mts_ready;
  logic                     mts_sop = 1'b0;
  logic                     mts_eop = 1'b0;
  logic [511:0]             mts_data = '0;
  logic [127:0]             mts_hdr = '0;
  logic [1:0]               mts_class = '0;
  logic [3:0]               mts_beats = '0;
  logic [2:0]               mts_discard = '0;
  logic [3:0]               mts_domain = '0;
  logic [7:0]               mts_route = '0;

  logic [7:0]               slot_head;
  logic [8:0]               slot_free_count;
  logic                     slot_push_valid;
  logic [511:0]             slot_write_data;
  logic [7:0]               entry_head;
  logic [8:0]               entry_free_count;
  logic                     entry_take;

  logic                     enq_valid;
  logic [3:0]               enq_domain;
  logic [1:0]               enq_class;
  logic [7:0]               enq_entry;
  logic [127:0]             enq_hdr;
  logic [7:0]               enq_first_slot;
  logic [3:0]               enq_beats;
  logic [7:0]               enq_route;

  logic                     rel_valid = 1'b0;
  logic [3:0]               rel_domain = '0;
  logic [1:0]               rel_class = '0;
  logic [3:0]               rel_beats = '0;

  logic [DOMAINS-1:0]       dom_contained;
  logic [QUEUES-1:0]        queue_credit_blocked = '0;
  logic [QUEUES-1:0]        queue_granted = '0;
  logic [DOMAINS-1:0]       dom_empty = '1;
  logic                     tx_ready_q = 1'b1;

  logic [QUEUES-1:0][7:0]   quota_hdr;
  logic [QUEUES-1:0][8:0]   quota_data;
  logic [15:0]              contain_timeout = CONTAIN_TIMEOUT_RESET;
  logic [DOMAINS-1:0]       release_pulse = '0;
  logic [4:0]               discard_count_inc;

  logic                     crd_valid;
  logic [1:0]               crd_class;
  logic [7:0]               crd_hdr;
  logic [8:0]               crd_data;
  logic                     crd_active;

  ntb_admit #(.DOMAINS(DOMAINS)) dut (
    .clk, .rst_n, .scan_en(1'b0),
    .mts_valid, .mts_ready, .mts_sop, .mts_eop, .mts_data, .mts_hdr, .mts_class, .mts_beats,
    .mts_discard, .mts_domain, .mts_route,
    .slot_head, .slot_free_count, .slot_push_valid, .slot_write_data,
    .entry_head, .entry_free_count, .entry_take,
    .enq_valid, .enq_domain, .enq_class, .enq_entry, .enq_hdr, .enq_first_slot, .enq_beats, .enq_route,
    .rel_valid, .rel_domain, .rel_class, .rel_beats,
    .dom_contained, .queue_credit_blocked, .queue_granted, .dom_empty, .tx_ready_q,
    .quota_hdr, .quota_data, .contain_timeout, .release_pulse, .discard_count_inc,
    .crd_valid, .crd_class, .crd_hdr, .crd_data, .crd_active
  );

  always #5 clk = ~clk;

  initial begin
    for (int q = 0; q < QUEUES; q++) begin
      quota_hdr[q] = hdr_quota_reset(DOMAINS);
      quota_data[q] = data_quota_reset(DOMAINS, 2'(q % 3));
    end
  end

  // TLP RECORDS
  typedef struct {
    logic [127:0] hdr;
    logic [1:0]   klass;
    logic [1:0]   credit_class;
    logic [3:0]   beats;
    int           wire_beats;
    logic [2:0]   discard;
    logic [3:0]   domain;
    logic [7:0]   route;
    logic [7:0]   entry;
    logic [7:0]   first_slot;
  } tlp_t;

  typedef struct {
    int hdr;
    int data;
  } split_t;

  typedef struct {
    int cycle;
    int queue;
    int hdr;
    int data;
  } quota_release_t;

  tlp_t           sent[$];
  tlp_t           started[$];
  tlp_t           queued[$];
  logic           sop_admitted[$];
  split_t         splits[$];
  quota_release_t quota_releases[$];
  logic [511:0]   beats_expected[$];

  int cycle = 0;
  int errors = 0;
  int enqueued = 0;
  int split_count = 0;
  int pool_count = 0;
  logic sending = 1'b0;
  logic credit_wait = 1'b0;
  logic reset_seen = 1'b0;

  task automatic fail(input string message);
    $error("%s (cycle %0d)", message, cycle);
    errors++;
  endtask

  // BUFFER SPACE MODEL
  // Slots and entries are handed out in order, so the head is the count of takes.
  int slot_taken = 0;
  int entry_taken = 0;
  int slots_free = SLOTS;
  int entries_free = ENTRIES;
  int slot_limit = SLOTS;

  // The model changes at the rising edge, so the store's outputs follow at the falling edge.
  always @(negedge clk) begin
    slot_head <= 8'(slot_taken);
    entry_head <= 8'(entry_taken);
    slot_free_count <= 9'(slots_free < slot_limit ? slots_free : slot_limit);
    entry_free_count <= 9'(entries_free);
  end

  // QUOTA AND CREDIT MODEL
  // The split of a TLP between its quota and its pool is fixed at its sop beat. The quota takes
  // one header entry if it has one free and as many data slots as it has free, counting every
  // earlier start and the quota share of releases four or more cycles back. A release gives back
  // its queue's pool share first, as it stands after the starts of earlier cycles.
  int charged_hdr[QUEUES];
  int charged_data[QUEUES];
  int pool_hdr_held[QUEUES];
  int pool_data_held[QUEUES];
  int credits_hdr[3];
  int credits_data[3];
  int crd_sequence[$];
  int discards_seen[5];
  int discards_sent[5];
  int last_start = -10;
  int last_enq = -10;

  task automatic clear_model();
    for (int q = 0; q < QUEUES; q++) begin
      charged_hdr[q] = 0;
      charged_data[q] = 0;
      pool_hdr_held[q] = 0;
      pool_data_held[q] = 0;
    end
    for (int c = 0; c < 3; c++) begin
      credits_hdr[c] = 0;
      credits_data[c] = 0;
    end
    quota_releases.delete();
    splits.delete();
    sop_admitted.delete();
  endtask

  initial begin
    clear_model();
    for (int i = 0; i < 5; i++) begin
      discards_seen[i] = 0;
      discards_sent[i] = 0;
    end
  end

  function automatic int queue_of(input logic [3:0] domain, input logic [1:0] klass);
    return 3 * int'(domain) + int'(klass);
  endfunction

  function automatic int pool_held_hdr(input int klass);
    int total;
    total = 0;
    for (int d = 0; d < DOMAINS; d++)
      total += pool_hdr_held[3 * d + klass];
    return total;
  endfunction

  function automatic int pool_held_data(input int klass);
    int total;
    total = 0;
    for (int d = 0; d < DOMAINS; d++)
      total += pool_data_held[3 * d + klass];
    return total;
  endfunction

  function automatic split_t quota_split(input int q, input int beats);
    split_t split;
    int used_hdr;
    int used_data;
    int free_data;
    used_hdr = charged_hdr[q];
    used_data = charged_data[q];
    foreach (quota_releases[i]) begin
      if (quota_releases[i].queue == q && quota_releases[i].cycle <= cycle - RELEASE_LAG) begin
        used_hdr -= quota_releases[i].hdr;
        used_data -= quota_releases[i].data;
      end
    end
    free_data = int'(quota_data[q]) - used_data;
    split.hdr = int'(quota_hdr[q]) > used_hdr;
    split.data = free_data < 0 ? 0 : (free_data < beats ? free_data : beats);
    return split;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    reset_seen <= !rst_n;
    if (!rst_n && reset_seen) begin
      if (crd_valid || crd_active || enq_valid || entry_take || slot_push_valid)
        fail("output active in reset");
    end else if (rst_n) begin
      // credit returns
      if (crd_valid) begin
        if (!crd_active)
          fail("credit return while inactive");
        credits_hdr[crd_class] += crd_hdr;
        credits_data[crd_class] += crd_data;
        crd_sequence.push_back(crd_class);
        if (credits_hdr[crd_class] > int'(pool_hdr(crd_class)) || credits_data[crd_class] > int'(pool_data(crd_class)))
          fail($sformatf("class %0d holds %0d/%0d credits, above its pool", crd_class, credits_hdr[crd_class], credits_data[crd_class]));
      end

      // releases, ahead of the starts of the same cycle
      if (rel_valid) begin
        int q;
        int pool_hdr_part;
        int pool_data_part;
        quota_release_t item;
        q = queue_of(rel_domain, rel_class);
        pool_hdr_part = pool_hdr_held[q] != 0;
        pool_data_part = pool_data_held[q] < int'(rel_beats) ? pool_data_held[q] : int'(rel_beats);
        pool_hdr_held[q] -= pool_hdr_part;
        pool_data_held[q] -= pool_data_part;
        item.cycle = cycle;
        item.queue = q;
        item.hdr = 1 - pool_hdr_part;
        item.data = int'(rel_beats) - pool_data_part;
        quota_releases.push_back(item);
        slots_free += int'(rel_beats);
        entries_free++;
      end

      // starts and space
      if (entry_take) begin
        tlp_t t;
        split_t split;
        int q;
        if (sent.size() == 0 || splits.size() == 0) begin
          fail("start with nothing sent");
        end else begin
          t = sent.pop_front();
          split = splits.pop_front();
          q = queue_of(t.domain, t.klass);
          if (cycle - last_start < 2)
            fail("starts closer than two cycles");
          last_start = cycle;
          if (slot_free_count < 9'(t.beats) || entry_free_count == 9'd0)
            fail("start without physical space");
          t.entry = entry_head;
          t.first_slot = slot_head;
          charged_hdr[q] += split.hdr;
          charged_data[q] += split.data;
          pool_hdr_held[q] += 1 - split.hdr;
          pool_data_held[q] += int'(t.beats) - split.data;
          if (split.hdr == 0 || split.data < int'(t.beats))
            pool_count++;
          if (split.data != 0 && split.data < int'(t.beats))
            split_count++;
          started.push_back(t);
          entry_taken++;
          entries_free--;
        end
      end

      // quota choice, after this cycle's start
      if (mts_valid && mts_ready && mts_sop) begin
        if (sop_admitted.size() == 0) begin
          fail("sop beat with nothing sent");
        end else if (sop_admitted.pop_front()) begin
          splits.push_back(quota_split(queue_of(mts_domain, mts_class), int'(mts_beats)));
        end
      end

      if (slot_push_valid) begin
        if (beats_expected.size() == 0 || beats_expected[0] !== slot_write_data)
          fail("slot written with the wrong beat");
        else
          void'(beats_expected.pop_front());
        slot_taken++;
        slots_free--;
      end

      // enqueue
      if (enq_valid) begin
        tlp_t t;
        if (cycle - last_enq < 2)
          fail("enqueues closer than two cycles");
        last_enq = cycle;
        if (started.size() == 0) begin
          fail("enqueue without a start");
        end else begin
          t = started.pop_front();
          if (enq_domain !== t.domain || enq_class !== t.klass || enq_hdr !== t.hdr || enq_beats !== t.beats
              || enq_route !== t.route || enq_entry !== t.entry || enq_first_slot !== t.first_slot)
            fail($sformatf("enqueue %0d/%0d %0d/%0d beats %0d/%0d route %h/%h entry %0d/%0d slot %0d/%0d hdr %0d",
                           enq_domain, t.domain, enq_class, t.klass, enq_beats, t.beats, enq_route, t.route,
                           enq_entry, t.entry, enq_first_slot, t.first_slot, enq_hdr === t.hdr));
          enqueued++;
          queued.push_back(t);
        end
      end

      for (int i = 0; i < 5; i++)
        if (discard_count_inc[i])
          discards_seen[i]++;
    end
  end

  // STREAM DRIVER
  function automatic logic [127:0] header(input logic [1:0] klass, input int beats);
    logic [127:0] value;
    value = '0;
    value[127:96] = $urandom;
    value[95:64] = $urandom;
    case (klass)
      CLASS_P: begin
        value[31:29] = 3'b011;
        value[9:0] = 10'(16 * beats);
      end
      CLASS_NP: value[31:29] = 3'b001;
      default: begin
        value[31:29] = beats == 0 ? 3'b000 : 3'b010;
        value[28:24] = 5'b01010;
        value[9:0] = 10'(16 * beats);
      end
    endcase
    return value;
  endfunction

  function automatic logic [1:0] type_credit_class(input logic [127:0] hdr);
    if (hdr[28:27] == 2'b10 || (hdr[28:24] == 5'b00000 && hdr[30]))
      return CLASS_P;
    if (hdr[28:25] == 4'b0101)
      return CLASS_CPL;
    return CLASS_NP;
  endfunction

  task automatic wait_credits(input logic [1:0] klass, input int beats);
    credit_wait = 1'b1;
    while (credits_hdr[klass] < 1 || credits_data[klass] < beats)
      @(posedge clk);
    credit_wait = 1'b0;
  endtask

  task automatic send(input logic [127:0] hdr, input logic [1:0] klass, input int beats, input logic [2:0] discard,
                      input logic [3:0] domain, input int wire_beats, input logic [2:0] expected);
    tlp_t t;
    logic [1:0] spend;
    int spend_data;
    spend = type_credit_class(hdr);
    spend_data = hdr[30] ? wire_beats : 0;
    wait_credits(spend, spend_data);
    credits_hdr[spend] -= 1;
    credits_data[spend] -= spend_data;
    t.hdr = hdr;
    t.klass = klass;
    t.credit_class = spend;
    t.beats = 4'(beats);
    t.wire_beats = wire_beats;
    t.discard = expected;
    t.domain = domain;
    t.route = 8'($urandom);
    if (expected == DISCARD_NONE)
      sent.push_back(t);
    else
      discards_sent[expected - 1]++;
    sop_admitted.push_back(expected == DISCARD_NONE);
    for (int b = 0; b < wire_beats; b++) begin
      logic [511:0] data;
      data = {16{$urandom}};
      mts_valid <= 1'b1;
      mts_sop <= b == 0;
      mts_eop <= b == wire_beats - 1;
      mts_data <= data;
      mts_hdr <= hdr;
      mts_class <= klass;
      mts_beats <= 4'(beats);
      mts_discard <= discard;
      mts_domain <= domain;
      mts_route <= t.route;
      if (expected == DISCARD_NONE && b < beats)
        beats_expected.push_back(data);
      @(posedge clk);
      while (!mts_ready)
        @(posedge clk);
    end
    mts_valid <= 1'b0;
  endtask

  task automatic send_good(input logic [1:0] klass, input logic [3:0] domain, input int beats);
    int wire_beats;
    wire_beats = beats == 0 ? 1 : beats;
    send(header(klass, beats), klass, beats, DISCARD_NONE, domain, wire_beats, DISCARD_NONE);
  endtask

  // RELEASE DRIVER
  // A queue releases its TLPs in order, so the release picked by index is the oldest of its queue.
  task automatic release_one(input int index);
    tlp_t t;
    for (int i = 0; i < index; i++) begin
      if (queued[i].domain == queued[index].domain && queued[i].klass == queued[index].klass) begin
        index = i;
        break;
      end
    end
    t = queued[index];
    queued.delete(index);
    rel_valid <= 1'b1;
    rel_domain <= t.domain;
    rel_class <= t.klass;
    rel_beats <= t.beats;
    @(posedge clk);
    rel_valid <= 1'b0;
  endtask

  task automatic release_all();
    while (queued.size() != 0)
      release_one($urandom % queued.size());
  endtask

  // Credits held by the transaction layer plus the pool shares held in the buffer must equal the
  // pools once returns have settled.
  task automatic check_credits(input string where);
    repeat (12) @(posedge clk);
    for (int c = 0; c < 3; c++) begin
      if (credits_hdr[c] + pool_held_hdr(c) != int'(pool_hdr(2'(c)))
          || credits_data[c] + pool_held_data(c) != int'(pool_data(2'(c))))
        fail($sformatf("%s: class %0d has %0d/%0d credits with %0d/%0d in the pool", where, c,
                       credits_hdr[c], credits_data[c], pool_held_hdr(c), pool_held_data(c)));
    end
  endtask

  // The credits that the transaction layer holds after settling, against explicit figures.
  task automatic expect_credits(input string where, input logic [1:0] klass, input int hdr, input int data);
    repeat (12) @(posedge clk);
    if (credits_hdr[klass] != hdr || credits_data[klass] != data)
      fail($sformatf("%s: class %0d holds %0d/%0d credits, expected %0d/%0d", where, klass,
                     credits_hdr[klass], credits_data[klass], hdr, data));
  endtask

  task automatic drain();
    repeat (10) @(posedge clk);
    while (started.size() != 0 || sent.size() != 0)
      @(posedge clk);
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > 100000) begin
      $error("tb_ntb_admit FAIL (stalled at cycle %0d)", cycle);
      $finish;
    end
  end

  // TESTS
  int hdr_quota;
  int data_quota;
  int quota_used;
  int pool_held;

  // Expected split of one queue in the directed cases, with every release long settled.
  task automatic expect_charge(input int beats);
    int on_quota;
    on_quota = data_quota - quota_used < beats ? data_quota - quota_used : beats;
    quota_used += on_quota;
    pool_held += beats - on_quota;
  endtask

  task automatic expect_release(input int beats);
    int from_pool;
    from_pool = pool_held < beats ? pool_held : beats;
    pool_held -= from_pool;
    quota_used -= beats - from_pool;
  endtask

  initial begin
    hdr_quota = int'(hdr_quota_reset(DOMAINS));
    data_quota = int'(data_quota_reset(DOMAINS, CLASS_P));
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;

    // INITIAL CREDITS
    // The pool sizes leave after reset, one class a cycle in round-robin order from P.
    repeat (6) @(posedge clk);
    if (crd_sequence.size() != 3 || crd_sequence[0] != 0 || crd_sequence[1] != 1 || crd_sequence[2] != 2)
      fail("initial credits not given P, NP, Cpl in turn");
    check_credits("after reset");
    expect_credits("after reset", CLASS_P, POOL_HDR_P, POOL_DATA_P);

    // QUOTA AND POOL
    // One-beat posted TLPs to one domain: the header quota's worth fit, the next one's header
    // lands in the pool and so does its data once the data quota is full.
    for (int i = 0; i <= hdr_quota; i++) begin
      send_good(CLASS_P, 4'd3, 1);
      repeat (8) @(posedge clk);
    end
    drain();
    expect_credits("header quota full", CLASS_P, POOL_HDR_P - 1,
                   POOL_DATA_P - (hdr_quota + 1 > data_quota ? hdr_quota + 1 - data_quota : 0));
    check_credits("quota and pool");
    release_all();
    check_credits("after releases");
    expect_credits("after releases", CLASS_P, POOL_HDR_P, POOL_DATA_P);

    // SPLIT CHARGE AND POOL-FIRST RELEASE
    // A TLP larger than its free data quota charges the quota what it can take and the pool the
    // rest. A release of the queue then gives back the pool share first.
    quota_used = 0;
    pool_held = 0;
    send_good(CLASS_P, 4'd4, 3);
    expect_charge(3);
    drain();
    expect_credits("3 beats", CLASS_P, POOL_HDR_P, POOL_DATA_P - pool_held);
    send_good(CLASS_P, 4'd4, MAX_BEATS);
    expect_charge(MAX_BEATS);
    drain();
    expect_credits("full TLP on a part-used quota", CLASS_P, POOL_HDR_P, POOL_DATA_P - pool_held);
    release_one(0);
    expect_release(3);
    expect_credits("release of the first TLP", CLASS_P, POOL_HDR_P, POOL_DATA_P - pool_held);
    send_good(CLASS_P, 4'd4, 1);
    expect_charge(1);
    drain();
    expect_credits("one beat on a full quota", CLASS_P, POOL_HDR_P, POOL_DATA_P - pool_held);
    release_one(0);
    expect_release(MAX_BEATS);
    expect_credits("release of the full TLP", CLASS_P, POOL_HDR_P, POOL_DATA_P - pool_held);
    release_all();
    check_credits("split charge");
    expect_credits("split charge released", CLASS_P, POOL_HDR_P, POOL_DATA_P);

    // A completion beyond the header quota puts only its header in the pool.
    for (int i = 0; i < hdr_quota; i++) begin
      send_good(CLASS_CPL, 4'd5, 0);
      repeat (8) @(posedge clk);
    end
    send_good(CLASS_CPL, 4'd5, 2);
    drain();
    expect_credits("header quota full, data on quota", CLASS_CPL, POOL_HDR_CPL - 1, POOL_DATA_CPL);
    release_one(0);
    expect_credits("header back from the pool first", CLASS_CPL, POOL_HDR_CPL, POOL_DATA_CPL);
    release_all();
    check_credits("header split");

    // BACK-TO-BACK CHARGES
    // A TLP of 1 to 4 beats, then at once a second one to the same queue, on 3 slots already used.
    // The pending charges of the first must take only its quota share off the room.
    for (int first = 1; first <= 4; first++) begin
      for (int second = MAX_BEATS - first; second <= MAX_BEATS + 1 - first; second++) begin
        quota_used = 0;
        pool_held = 0;
        send_good(CLASS_P, 4'd4, 3);
        expect_charge(3);
        repeat (12) @(posedge clk);
        send_good(CLASS_P, 4'd4, first);
        send_good(CLASS_P, 4'd4, second);
        expect_charge(first);
        expect_charge(second);
        drain();
        expect_credits($sformatf("%0d-beat TLP behind a %0d-beat one", second, first), CLASS_P, POOL_HDR_P,
                       POOL_DATA_P - pool_held);
        release_all();
        repeat (8) @(posedge clk);
      end
    end
    check_credits("back-to-back charges");

    // A release that the room counts between two starts of its queue. The first TLP goes to the
    // pool whole and the second sees the release, so its room must lose nothing for the first.
    // Its start is pending in the cycle of the second choice, or a cycle before.
    for (int first = 1; first <= 2; first++) begin
      send_good(CLASS_P, 4'd4, data_quota);
      drain();
      repeat (12) @(posedge clk);
      release_one(0);
      repeat (2) @(posedge clk);
      send_good(CLASS_P, 4'd4, first);
      send_good(CLASS_P, 4'd4, data_quota);
      drain();
      expect_credits($sformatf("release between two starts, %0d-beat first", first), CLASS_P, POOL_HDR_P,
                     POOL_DATA_P - first);
      release_all();
      repeat (8) @(posedge clk);
    end
    check_credits("release between two starts");

    // RANDOM TRAFFIC
    for (int round = 0; round < 6; round++) begin
      sending = 1'b1;
      fork
        begin
          for (int t = 0; t < 60; t++) begin
            logic [1:0] klass;
            klass = 2'($urandom % 3);
            case (klass)
              CLASS_P: send_good(klass, 4'($urandom % 4), 1 + $urandom % 8);
              CLASS_NP: send_good(klass, 4'($urandom % 4), 0);
              default: send_good(klass, 4'($urandom % 4), $urandom % 9);
            endcase
          end
          sending = 1'b0;
        end
        // Pool shares can hold a whole pool with few TLPs queued, so the sender waiting
        // for credits also triggers releases.
        while (sending) begin
          @(posedge clk);
          if ((queued.size() > 6 || (credit_wait && queued.size() != 0)) && $urandom % 3 == 0)
            release_one($urandom % queued.size());
        end
      join
      drain();
      check_credits($sformatf("random round %0d", round));
      release_all();
      check_credits($sformatf("random round %0d released", round));
    end

    // PHYSICAL SPACE WAIT
    slot_limit = 2;
    fork
      send_good(CLASS_P, 4'd7, 4);
      begin
        repeat (20) @(posedge clk);
        if (started.size() != 0)
          fail("TLP admitted without free slots");
        slot_limit = SLOTS;
      end
    join
    drain();
    if (queued.size() != 1)
      fail("waiting TLP never admitted");
    release_all();

    // DISCARDS
    begin
      logic [127:0] io_read;
      io_read = header(CLASS_NP, 0);
      io_read[28:24] = 5'b00010;
      send(header(CLASS_P, 2), CLASS_P, 2, DISCARD_NOWIN, 4'd1, 2, DISCARD_NOWIN);
      send(header(CLASS_NP, 0), CLASS_NP, 0, DISCARD_NOREQ, 4'd1, 1, DISCARD_NOREQ);
      send(io_read, CLASS_NONE, 0, DISCARD_TYPE, 4'd1, 1, DISCARD_TYPE);
      send(header(CLASS_P, 8), CLASS_P, 8, DISCARD_MALFORMED, 4'd1, 8, DISCARD_MALFORMED);
      send(header(CLASS_CPL, 3), CLASS_CPL, 3, DISCARD_NOWIN, 4'd0, 3, DISCARD_NOWIN);
    end
    repeat (20) @(posedge clk);
    if (started.size() != 0 || queued.size() != 0)
      fail("a discarded TLP was stored");
    check_credits("discards");

    // CONTAINMENT TIMER
    contain_timeout <= 16'd40;
    queue_credit_blocked[queue_of(4'd5, CLASS_P)] <= 1'b1;
    begin
      int counted;
      counted = 0;
      while (!dom_contained[5] && counted < 80) begin
        @(posedge clk);
        // every fourth cycle tx_ready is low and the timer holds
        tx_ready_q <= (cycle % 4) != 0;
        if (tx_ready_q && queue_credit_blocked[queue_of(4'd5, CLASS_P)])
          counted++;
      end
      tx_ready_q <= 1'b1;
      if (counted < 40 || counted > 48)
        fail($sformatf("domain contained after %0d counted cycles", counted));
    end
    queue_credit_blocked[queue_of(4'd5, CLASS_P)] <= 1'b0;

    queue_credit_blocked[queue_of(4'd6, CLASS_P)] <= 1'b1;
    tx_ready_q <= 1'b0;
    repeat (120) @(posedge clk);
    if (dom_contained[6])
      fail("timer ran while tx_ready was low");
    tx_ready_q <= 1'b1;
    repeat (20) @(posedge clk);
    queue_granted[queue_of(4'd6, CLASS_P)] <= 1'b1;
    @(posedge clk);
    queue_granted[queue_of(4'd6, CLASS_P)] <= 1'b0;
    repeat (30) @(posedge clk);
    if (dom_contained[6])
      fail("grant did not clear the timer");
    queue_credit_blocked[queue_of(4'd6, CLASS_P)] <= 1'b0;

    // Queues that take turns waiting, each for less than the timeout, contain nobody.
    for (int turn = 0; turn < 6; turn++) begin
      queue_credit_blocked[queue_of(4'd7, CLASS_P)] <= turn % 2 == 0;
      queue_credit_blocked[queue_of(4'd7, CLASS_CPL)] <= turn % 2 == 1;
      repeat (30) @(posedge clk);
    end
    queue_credit_blocked[queue_of(4'd7, CLASS_P)] <= 1'b0;
    queue_credit_blocked[queue_of(4'd7, CLASS_CPL)] <= 1'b0;
    @(posedge clk);
    if (dom_contained[7])
      fail("queues waiting in turn contained their domain");

    // The posted head of domain 2 waits while its completions are granted every 50 cycles.
    // Those grants must not clear the posted timer.
    contain_timeout <= 16'd100;
    queue_credit_blocked[queue_of(4'd2, CLASS_P)] <= 1'b1;
    begin
      int counted;
      counted = 0;
      while (!dom_contained[2] && counted < 300) begin
        @(posedge clk);
        queue_granted[queue_of(4'd2, CLASS_CPL)] <= counted % 50 == 49;
        counted++;
      end
      queue_granted[queue_of(4'd2, CLASS_CPL)] <= 1'b0;
      if (counted < 100 || counted > 108)
        fail($sformatf("domain with its completions granted contained after %0d cycles of posted wait", counted));
    end
    queue_credit_blocked[queue_of(4'd2, CLASS_P)] <= 1'b0;
    release_pulse[2] <= 1'b1;
    @(posedge clk);
    release_pulse[2] <= 1'b0;
    repeat (3) @(posedge clk);
    if (dom_contained[2])
      fail("domain 2 not released");

    // CONTAINED DOMAIN
    send(header(CLASS_P, 1), CLASS_P, 1, DISCARD_NONE, 4'd5, 1, DISCARD_CONTAINED);
    repeat (10) @(posedge clk);
    if (started.size() != 0)
      fail("TLP to a contained domain was stored");
    check_credits("contained discard");

    // RELEASE ONLY WHEN EMPTY
    dom_empty[5] <= 1'b0;
    release_pulse[5] <= 1'b1;
    @(posedge clk);
    release_pulse[5] <= 1'b0;
    repeat (3) @(posedge clk);
    if (!dom_contained[5])
      fail("release took effect with queues not empty");
    dom_empty[5] <= 1'b1;
    release_pulse[5] <= 1'b1;
    @(posedge clk);
    release_pulse[5] <= 1'b0;
    repeat (3) @(posedge clk);
    if (dom_contained[5])
      fail("release ignored with queues empty");
    send_good(CLASS_P, 4'd5, 1);
    drain();
    release_all();

    // DISCARD COUNTS
    repeat (4) @(posedge clk);
    for (int i = 0; i < 5; i++)
      if (discards_seen[i] != discards_sent[i])
        fail($sformatf("discard counter %0d pulsed %0d times for %0d discards", i, discards_seen[i], discards_sent[i]));
    check_credits("end");

    // RESET IN MID-TRAFFIC
    fork
      for (int t = 0; t < 4; t++)
        send_good(CLASS_CPL, 4'd2, 2);
      begin
        repeat (5) @(posedge clk);
        rst_n <= 1'b0;
      end
    join_any
    disable fork;
    mts_valid <= 1'b0;
    repeat (16) @(posedge clk);
    sent.delete();
    started.delete();
    queued.delete();
    beats_expected.delete();
    crd_sequence.delete();
    clear_model();
    slots_free = SLOTS;
    entries_free = ENTRIES;
    if (dom_contained != '0)
      fail("containment survived reset");
    rst_n <= 1'b1;
    repeat (6) @(posedge clk);
    if (crd_sequence.size() != 3)
      fail("initial credits not given again after reset");
    check_credits("after second reset");
    send_good(CLASS_P, 4'd0, 3);
    drain();
    if (queued.size() != 1)
      fail("first TLP after reset not stored");
    expect_credits("first TLP after reset", CLASS_P, POOL_HDR_P, POOL_DATA_P);

    if (errors == 0)
      $display("tb_ntb_admit PASS (%0d TLPs stored, %0d with a pool share, %0d of them split)",
               enqueued, pool_count, split_count);
    else
      $error("tb_ntb_admit FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
