// Directed and random test of the queues and the dequeue arbiter, with the egress credit counters.
module tb_ntb_queue;
  import ntb_pkg::*;

  localparam int DOMAINS = DOMAINS_DEFAULT;
  localparam int QUEUES = 3 * DOMAINS;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // ENQUEUE
  logic         enq_valid;
  logic [3:0]   enq_domain;
  logic [1:0]   enq_class;
  logic [7:0]   enq_entry;
  logic [127:0] enq_hdr;
  logic [7:0]   enq_first_slot;
  logic [3:0]   enq_beats;
  logic [7:0]   enq_route;

  // ARBITER AND CREDITS
  logic [QUEUES-1:0]      grant_hit;
  logic [QUEUES-1:0]      grant_sel;
  logic [QUEUES-1:0]      head_valid_next;
  logic [QUEUES-1:0][3:0] head_beats_next;
  logic [QUEUES-1:0]      order_ok_next;
  logic [QUEUES-1:0][3:0] head_beats;
  logic [QUEUES-1:0][7:0] ecrd_hdr;
  logic [QUEUES-1:0][9:0] ecrd_data;
  logic [QUEUES-1:0]      ecrd_take_hit;
  logic                   tx_grant_ready;
  logic [DOMAINS-1:0]     dom_contained;
  logic [QUEUES-1:0]      queue_credit_blocked;
  logic [DOMAINS-1:0]     dom_empty;
  logic                   tx_crd_valid;
  logic [3:0]             tx_crd_domain;
  logic [1:0]             tx_crd_class;
  logic [7:0]             tx_crd_hdr;
  logic [8:0]             tx_crd_data;
  logic                   tx_crd_active;

  // GRANT BUNDLE
  logic         gnt_valid;
  logic [3:0]   gnt_domain;
  logic [1:0]   gnt_class;
  logic         gnt_flush;
  logic [7:0]   gnt_entry;
  logic [127:0] gnt_hdr;
  logic [7:0]   gnt_first_slot;
  logic [3:0]   gnt_beats;
  logic [7:0]   gnt_route;

  ntb_queue #(.DOMAINS(DOMAINS)) u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enq_valid       (enq_valid),
    .enq_domain      (enq_domain),
    .enq_class       (enq_class),
    .enq_entry       (enq_entry),
    .enq_hdr         (enq_hdr),
    .enq_first_slot  (enq_first_slot),
    .enq_beats       (enq_beats),
    .enq_route       (enq_route),
    .grant_hit       (grant_hit),
    .grant_sel       (grant_sel),
    .head_valid_next (head_valid_next),
    .head_beats_next (head_beats_next),
    .order_ok_next   (order_ok_next),
    .head_beats      (head_beats),
    .gnt_entry       (gnt_entry),
    .gnt_hdr         (gnt_hdr),
    .gnt_first_slot  (gnt_first_slot),
    .gnt_beats       (gnt_beats),
    .gnt_route       (gnt_route),
    .dom_empty       (dom_empty)
  );

  ntb_arbiter #(.DOMAINS(DOMAINS)) u_arbiter (
    .clk                  (clk),
    .rst_n                (rst_n),
    .head_valid_next      (head_valid_next),
    .head_beats_next      (head_beats_next),
    .order_ok_next        (order_ok_next),
    .ecrd_hdr             (ecrd_hdr),
    .ecrd_data            (ecrd_data),
    .ecrd_take_hit        (ecrd_take_hit),
    .tx_grant_ready       (tx_grant_ready),
    .grant_hit            (grant_hit),
    .grant_sel            (grant_sel),
    .gnt_valid            (gnt_valid),
    .gnt_domain           (gnt_domain),
    .gnt_class            (gnt_class),
    .gnt_flush            (gnt_flush),
    .dom_contained        (dom_contained),
    .queue_credit_blocked (queue_credit_blocked)
  );

  ntb_egress_credit #(.DOMAINS(DOMAINS)) u_credit (
    .clk             (clk),
    .rst_n           (rst_n),
    .tx_crd_valid    (tx_crd_valid),
    .tx_crd_domain   (tx_crd_domain),
    .tx_crd_class    (tx_crd_class),
    .tx_crd_hdr      (tx_crd_hdr),
    .tx_crd_data     (tx_crd_data),
    .tx_crd_active   (tx_crd_active),
    .ecrd_hdr        (ecrd_hdr),
    .ecrd_data       (ecrd_data),
    .ecrd_take_hit   (ecrd_take_hit),
    .ecrd_take_beats (head_beats)
  );

  // REFERENCE MODEL
  typedef struct {
    int           queue;
    logic [7:0]   entry;
    logic [127:0] hdr;
    logic [7:0]   first;
    logic [3:0]   beats;
    logic [7:0]   route;
    int           seq;
    int           departures;   // posted departures of its domain when it arrived
  } tlp_t;

  typedef struct {
    int         seq;
    logic [15:0] id;
  } posted_t;

  typedef struct {
    logic [7:0] entry;
    int         due;
  } release_t;

  tlp_t     model_queue[QUEUES][$];
  int       queued[QUEUES];
  posted_t  posted[DOMAINS][$];
  int       posted_departures[DOMAINS];
  tlp_t     requests[$];
  int       free_entries[$];
  release_t releases[$];
  int       hdr_level[QUEUES];
  int       data_level[QUEUES];
  int       hdr_budget[QUEUES];   // header credits still to send, or -1 for no limit

  int errors;
  int cycle;
  int seq_counter;
  int grants;
  int flushes;
  int last_grant_seq;
  int last_grant_queue;
  int expected_flush;
  logic pending_grant;
  int pending_queue;

  // DRIVER POLICY
  int ready_mode;             // 0 never, 1 random, 2 every other cycle, 3 three cycles after a grant
  int ready_percent;
  int credit_percent;
  logic [QUEUES-1:0] withhold;
  int random_percent;
  int random_domains;         // random traffic uses domains below this
  logic [2:0] random_classes;
  int enq_extra_gap;
  int release_delay;
  logic ready_last;
  logic scripted;             // enqueues and grant ready cycle by cycle from a directed case
  logic script_enq;
  logic script_ready;
  int since_grant;
  int since_enq;

  // COVERAGE OF THE PIPELINE RULES
  int cover_head_patch_grant;
  int cover_refill_data_patch;
  int cover_refill_read_patch;
  int cover_collision;
  int cover_direct;
  int cover_buffer_bypass;
  int cover_buffer_used;
  int cover_blocked;
  int cover_epoch_enqueue;
  int cover_aged_refill;
  int order_checks;
  int order_misses;

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $error("%0t cycle %0d: %s", $time, cycle, what);
    end
  endtask

  // A wrong ordering bit repeats in every cycle that the head waits, so only the first ones are shown.
  task automatic order_miss(input string what);
    errors++;
    order_misses++;
    if (order_misses <= 10)
      $error("%0t cycle %0d: %s", $time, cycle, what);
  endtask

  function automatic logic [15:0] pick_id();
    logic [15:0] ids[6];
    ids = '{16'h0100, 16'h0001, 16'h0205, 16'h3412, 16'h0a0b, 16'h1234};
    return ids[$urandom_range(5)];
  endfunction

  function automatic tlp_t make_tlp(input int domain, input int class_code);
    tlp_t tlp;
    tlp.queue = 3 * domain + class_code;
    tlp.entry = 8'd0;
    tlp.hdr = {$urandom, $urandom, $urandom, $urandom};
    tlp.hdr[63:48] = pick_id();
    tlp.first = 8'($urandom_range(255));
    tlp.route = 8'($urandom_range(255));
    tlp.seq = 0;
    tlp.departures = 0;
    case (class_code)
      0: tlp.beats = 4'($urandom_range(8, 1));
      1: tlp.beats = 4'd0;
      default: tlp.beats = 4'($urandom_range(8));
    endcase
    return tlp;
  endfunction

  function automatic void model_reset();
    for (int q = 0; q < QUEUES; q++) begin
      model_queue[q].delete();
      queued[q] = 0;
      hdr_level[q] = 0;
      data_level[q] = 0;
      hdr_budget[q] = -1;
    end
    for (int d = 0; d < DOMAINS; d++) begin
      posted[d].delete();
      posted_departures[d] = 0;
    end
    releases.delete();
    free_entries.delete();
    for (int e = 0; e < 256; e++)
      free_entries.push_back(e);
    pending_grant = 1'b0;
  endfunction

  // MONITOR
  // Samples the values of the cycle that ends at this edge.
  always @(posedge clk) begin
    if (rst_n) begin
      int granted;
      granted = -1;
      for (int q = 0; q < QUEUES; q++)
        if (grant_hit[q])
          granted = q;

      // domain empty, before this cycle's changes
      for (int d = 0; d < DOMAINS; d++) begin
        logic expect_empty;
        expect_empty = queued[3 * d] == 0 && queued[3 * d + 1] == 0 && queued[3 * d + 2] == 0
                       && !(enq_valid && enq_domain == 4'(d));
        check(dom_empty[d] == expect_empty, $sformatf("dom_empty[%0d] is %0b", d, dom_empty[d]));
      end

      // grant bundle of the last cycle's grant
      check(gnt_valid == pending_grant, "grant bundle without a grant, or a grant without bundle");
      if (gnt_valid) begin
        int   q;
        tlp_t tlp;
        q = 3 * int'(gnt_domain) + int'(gnt_class);
        check(q == pending_queue, $sformatf("bundle names queue %0d, grant was %0d", q, pending_queue));
        check(gnt_flush == 1'(expected_flush), "flush flag differs from containment at the grant");
        if (model_queue[q].size() == 0) begin
          check(1'b0, $sformatf("grant of empty queue %0d", q));
        end else begin
          tlp = model_queue[q].pop_front();
          check(gnt_entry == tlp.entry, $sformatf("queue %0d entry %0d, expected %0d", q, gnt_entry, tlp.entry));
          check(gnt_hdr == tlp.hdr, $sformatf("queue %0d entry %0d header differs", q, tlp.entry));
          check(gnt_beats == tlp.beats, $sformatf("queue %0d beats %0d, expected %0d", q, gnt_beats, tlp.beats));
          check(gnt_first_slot == (q % 3 == 1 ? 8'd0 : tlp.first), $sformatf("queue %0d first slot differs", q));
          check(gnt_route == (q % 3 == 2 ? 8'd0 : tlp.route), $sformatf("queue %0d route differs", q));

          // ordering inside the domain
          if (!gnt_flush && q % 3 != 0) begin
            logic        ido;
            logic        ro;
            logic [15:0] id;
            int          earlier;
            int          same;
            ido = tlp.hdr[18];
            ro = tlp.hdr[13];
            id = tlp.hdr[63:48];
            earlier = 0;
            same = 0;
            for (int k = 0; k < posted[q / 3].size(); k++) begin
              if (posted[q / 3][k].seq < tlp.seq) begin
                earlier++;
                if (posted[q / 3][k].id == id)
                  same++;
              end
            end
            check(earlier == 0 || (q % 3 == 2 && ro) || (ido && same == 0),
                  $sformatf("queue %0d seq %0d passed %0d earlier posted TLPs (ido %0b ro %0b, %0d same ID)",
                            q, tlp.seq, earlier, ido, ro, same));
          end
          if (q % 3 == 0) begin
            for (int k = 0; k < posted[q / 3].size(); k++) begin
              if (posted[q / 3][k].seq == tlp.seq) begin
                posted[q / 3].delete(k);
                break;
              end
            end
          end
          last_grant_seq = tlp.seq;
          last_grant_queue = q;
          releases.push_back('{tlp.entry, cycle + release_delay + int'($urandom_range(6))});
          grants++;
          if (gnt_flush)
            flushes++;
        end
      end

      // this cycle's grant
      pending_grant = granted >= 0;
      pending_queue = granted;
      if (granted >= 0 && granted % 3 == 0) begin
        if (enq_valid && enq_class != CLASS_P && int'(enq_domain) == granted / 3
            && posted_departures[granted / 3] % 256 == 255)
          cover_epoch_enqueue++;
        posted_departures[granted / 3]++;
      end
      if (granted >= 0) begin
        check(tx_grant_ready, "grant while tx_grant_ready is low");
        check(queued[granted] > 0, $sformatf("grant of queue %0d with nothing queued", granted));
        queued[granted]--;
        expected_flush = dom_contained[granted / 3];
        if (!expected_flush) begin
          hdr_level[granted] -= 1;
          data_level[granted] -= int'(head_beats[granted]);
          check(ecrd_take_hit[granted], "credit not taken at a grant");
        end else begin
          check(ecrd_take_hit == '0, "credit taken by a flush");
        end
      end else begin
        check(ecrd_take_hit == '0, "credit taken without a grant");
      end

      // this cycle's enqueue
      if (enq_valid) begin
        tlp_t tlp;
        tlp.queue = 3 * int'(enq_domain) + int'(enq_class);
        tlp.entry = enq_entry;
        tlp.hdr = enq_hdr;
        tlp.first = enq_first_slot;
        tlp.beats = enq_beats;
        tlp.route = enq_route;
        tlp.seq = ++seq_counter;
        tlp.departures = posted_departures[enq_domain];
        model_queue[tlp.queue].push_back(tlp);
        queued[tlp.queue]++;
        if (enq_class == CLASS_P)
          posted[enq_domain].push_back('{tlp.seq, enq_hdr[63:48]});
      end

      // ordering of every request and completion head in the next cycle
      for (int q = 0; q < QUEUES; q++) begin
        if (q % 3 != 0 && head_valid_next[q] && !dom_contained[q / 3]) begin
          logic [7:0] entry;
          int         found;
          int         earlier;
          logic       exempt;
          if (u_queue.load_refill[q])
            entry = u_queue.load_entry;
          else if (u_queue.load_direct[q])
            entry = enq_entry;
          else
            entry = u_queue.head_entry[q];
          found = -1;
          for (int k = 0; k < model_queue[q].size(); k++)
            if (model_queue[q][k].entry == entry)
              found = k;
          if (found < 0) begin
            check(1'b0, $sformatf("next head of queue %0d is entry %0d, which is not queued", q, entry));
          end else begin
            earlier = 0;
            for (int k = 0; k < posted[q / 3].size(); k++)
              if (posted[q / 3][k].seq < model_queue[q][found].seq)
                earlier++;
            exempt = model_queue[q][found].hdr[18] || (q % 3 == 2 && model_queue[q][found].hdr[13]);
            order_checks++;
            if (u_queue.load_refill[q] && posted_departures[q / 3] - model_queue[q][found].departures >= 768)
              cover_aged_refill++;
            if (earlier == 0 && order_ok_next[q] !== 1'b1)
              order_miss($sformatf("queue %0d seq %0d held with no earlier posted TLP queued",
                                   q, model_queue[q][found].seq));
            if (earlier > 0 && !exempt && order_ok_next[q] !== 1'b0)
              order_miss($sformatf("queue %0d seq %0d free with %0d earlier posted TLPs queued",
                                   q, model_queue[q][found].seq, earlier));
          end
        end
      end

      // credits that reach the counters
      if (tx_crd_valid && tx_crd_active) begin
        hdr_level[3 * tx_crd_domain + tx_crd_class] += int'(tx_crd_hdr);
        data_level[3 * tx_crd_domain + tx_crd_class] += int'(tx_crd_data);
      end

      // pipeline events
      for (int q = 0; q < QUEUES; q++)
        if (u_queue.head_patch[q] && grant_hit[q])
          cover_head_patch_grant++;
      if (|u_queue.load_queue && u_queue.tail_write_valid && u_queue.tail_write_entry == u_queue.load_entry)
        cover_refill_data_patch++;
      if (|u_queue.load_queue && u_queue.load_patch)
        cover_refill_read_patch++;
      if (u_queue.refill_valid && u_queue.refill_from_enq)
        cover_collision++;
      if (|u_queue.load_direct)
        cover_direct++;
      if (|u_queue.load_queue && u_queue.load_from_buffer)
        cover_buffer_bypass++;
      if (u_queue.buffer_load)
        cover_buffer_used++;
      if (|queue_credit_blocked)
        cover_blocked++;
    end
  end

  // DRIVER
  task automatic drive();
    logic send;
    int   queue;
    int   allowed[$];

    // enqueues at least two cycles apart
    enq_valid = 1'b0;
    since_enq++;
    if (requests.size() == 0 && random_percent > 0 && int'($urandom_range(99)) < random_percent) begin
      int class_code;
      do
        class_code = $urandom_range(2);
      while (!random_classes[class_code]);
      requests.push_back(make_tlp($urandom_range(random_domains - 1), class_code));
    end
    if (rst_n && requests.size() > 0 && free_entries.size() > 0
        && (scripted ? script_enq : since_enq >= 2 + enq_extra_gap)) begin
      tlp_t tlp;
      int   pick;
      tlp = requests.pop_front();
      pick = $urandom_range(free_entries.size() - 1);
      enq_valid = 1'b1;
      enq_domain = 4'(tlp.queue / 3);
      enq_class = 2'(tlp.queue % 3);
      enq_entry = 8'(free_entries[pick]);
      free_entries.delete(pick);
      enq_hdr = tlp.hdr;
      enq_first_slot = tlp.first;
      enq_beats = tlp.beats;
      enq_route = tlp.route;
      since_enq = 0;
    end

    // entries come back some cycles after their grant
    for (int k = releases.size() - 1; k >= 0; k--) begin
      if (releases[k].due <= cycle) begin
        free_entries.push_back(int'(releases[k].entry));
        releases.delete(k);
      end
    end

    // grant ready, never two cycles running
    since_grant = pending_grant ? 1 : since_grant + 1;
    if (scripted)
      ready_mode = 4;
    case (ready_mode)
      1: tx_grant_ready = !ready_last && int'($urandom_range(99)) < ready_percent;
      2: tx_grant_ready = !ready_last;
      3: tx_grant_ready = !ready_last && since_grant >= 3;
      4: tx_grant_ready = script_ready;
      default: tx_grant_ready = 1'b0;
    endcase
    tx_grant_ready &= rst_n;
    ready_last = tx_grant_ready;

    // egress credits within the counters' range, to queues that are not withheld
    allowed.delete();
    for (int q = 0; q < QUEUES; q++)
      if (!withhold[q] && (hdr_budget[q] < 0 || (hdr_budget[q] > 0 && tx_crd_active))
          && (hdr_level[q] < 200 || data_level[q] < 900))
        allowed.push_back(q);
    send = allowed.size() > 0 && int'($urandom_range(99)) < credit_percent;
    queue = send ? allowed[$urandom_range(allowed.size() - 1)] : 0;
    tx_crd_valid = send;
    tx_crd_domain = 4'(queue / 3);
    tx_crd_class = 2'(queue % 3);
    tx_crd_hdr = hdr_level[queue] < 200 ? 8'($urandom_range(4, 1)) : 8'd0;
    tx_crd_data = queue % 3 != 1 && data_level[queue] < 900 ? 9'($urandom_range(24, 1)) : 9'd0;
    if (send && hdr_budget[queue] >= 0) begin
      if (int'(tx_crd_hdr) > hdr_budget[queue])
        tx_crd_hdr = 8'(hdr_budget[queue]);
      hdr_budget[queue] -= int'(tx_crd_hdr);
    end
  endtask

  task automatic step(input int count);
    repeat (count) begin
      drive();
      @(posedge clk);
      #1;
      cycle++;
    end
  endtask

  function automatic int total_queued();
    int total;
    total = requests.size();
    for (int q = 0; q < QUEUES; q++)
      total += queued[q];
    return total;
  endfunction

  // Runs with plenty of credits until every queue is empty.
  task automatic drain(input string what);
    int saved_random;
    int waited;
    saved_random = random_percent;
    random_percent = 0;
    withhold = '0;
    credit_percent = 100;
    if (ready_mode == 0)
      ready_mode = 2;
    waited = 0;
    while ((total_queued() > 0 || enq_valid || pending_grant) && waited < 20000) begin
      step(1);
      waited++;
    end
    check(total_queued() == 0, $sformatf("%s: %0d TLPs still queued after %0d cycles", what, total_queued(), waited));
    if (total_queued() > 0) begin
      for (int q = 0; q < QUEUES; q++)
        if (queued[q] > 0)
          $display("queue %0d: %0d queued, head valid %0b, eligible %0b, order %0b, credits %0d/%0d, beats %0d, record %0d, posted %0d/%0d",
                   q, queued[q], u_queue.head_valid[q], u_arbiter.eligible[q], order_ok_next[q], ecrd_hdr[q],
                   ecrd_data[q], head_beats_next[q], u_queue.head_record[q], u_queue.posted_enq[q / 3],
                   u_queue.posted_dep[q / 3]);
    end
    step(4);
    random_percent = saved_random;
  endtask

  task automatic reset_for(input int count);
    rst_n = 1'b0;
    enq_valid = 1'b0;
    tx_grant_ready = 1'b0;
    tx_crd_valid = 1'b0;
    requests.delete();
    repeat (count) begin
      @(posedge clk);
      #1;
      cycle++;
    end
    model_reset();
    rst_n = 1'b1;
    ready_last = 1'b0;
    since_grant = 100;
    since_enq = 100;
  endtask

  task automatic enqueue(input int domain, input int class_code, input logic [15:0] id, input logic ido,
                         input logic ro);
    tlp_t tlp;
    tlp = make_tlp(domain, class_code);
    tlp.hdr[63:48] = id;
    tlp.hdr[18] = ido;
    tlp.hdr[13] = ro;
    requests.push_back(tlp);
  endtask

  // ORDERING CASES
  // A posted write waits for credits, and a read or completion of the same domain comes behind it.
  task automatic ordering_case(input string name, input int class_code, input logic [15:0] posted_id,
                               input logic [15:0] id, input logic ido, input logic ro, input logic may_pass);
    int domain;
    int waited;
    domain = 5;
    reset_for(16);
    ready_mode = 2;
    random_percent = 0;
    credit_percent = 60;
    withhold = '1;
    withhold[3 * domain + 1] = 1'b0;
    withhold[3 * domain + 2] = 1'b0;
    enqueue(domain, 0, posted_id, 1'b0, 1'b0);
    enqueue(domain, class_code, id, ido, ro);
    last_grant_queue = -1;
    waited = 0;
    while (last_grant_queue != 3 * domain + class_code && waited < 300) begin
      step(1);
      waited++;
    end
    check((last_grant_queue == 3 * domain + class_code) == may_pass,
          $sformatf("%s: passed the posted write %0b, expected %0b", name, last_grant_queue == 3 * domain + class_code,
                    may_pass));
    check(queue_credit_blocked[3 * domain], $sformatf("%s: waiting posted head not reported as credit blocked", name));
    drain(name);
  endtask

  // SINGLE QUEUE RATE
  task automatic single_queue_rate();
    int spacing_sum;
    int spacing_count;
    int previous;
    reset_for(16);
    ready_mode = 3;
    credit_percent = 100;
    withhold = '1;
    withhold[3 * 7 + 2] = 1'b0;
    random_percent = 0;
    step(200);
    for (int k = 0; k < 40; k++)
      enqueue(7, 2, 16'h0100, 1'b0, 1'b0);
    previous = -1;
    spacing_sum = 0;
    spacing_count = 0;
    for (int k = 0; k < 200; k++) begin
      step(1);
      if (pending_grant && pending_queue == 3 * 7 + 2) begin
        if (previous >= 0) begin
          spacing_sum += cycle - previous;
          spacing_count++;
        end
        previous = queued[3 * 7 + 2] > 0 ? cycle : -1;
      end
    end
    check(spacing_count > 10, "single queue stream granted too rarely");
    check(spacing_sum == 3 * spacing_count,
          $sformatf("single queue granted every %0d/%0d cycles, expected 3", spacing_sum, spacing_count));
    $display("single queue: %0d grants, %0d cycles apart on average", spacing_count, spacing_sum / spacing_count);
    drain("single queue");
  endtask

  // POSTED COUNTER RANGE
  // A read behind two waiting posted writes waits for both. A read held by its own credits then
  // watches more posted departures than the counter's range, and must still leave afterwards.
  task automatic counter_range();
    int domain;
    int waited;
    domain = 1;
    reset_for(16);
    ready_mode = 2;
    random_percent = 0;
    credit_percent = 80;
    withhold = '1;
    withhold[3 * domain + 1] = 1'b0;
    enqueue(domain, 0, 16'h0100, 1'b0, 1'b0);
    enqueue(domain, 0, 16'h0100, 1'b0, 1'b0);
    enqueue(domain, 1, 16'h0203, 1'b0, 1'b0);
    step(150);
    check(queued[3 * domain + 1] == 1, "read passed two posted writes that wait for credits");
    drain("two posted writes");

    reset_for(16);
    withhold = '1;
    withhold[3 * domain] = 1'b0;
    enqueue(domain, 0, 16'h0100, 1'b0, 1'b0);
    enqueue(domain, 1, 16'h0203, 1'b0, 1'b0);
    for (int k = 0; k < 600; k++)
      enqueue(domain, 0, pick_id(), 1'b0, 1'b0);
    waited = 0;
    while ((requests.size() > 0 || queued[3 * domain] > 0) && waited < 5000) begin
      step(1);
      waited++;
    end
    check(queued[3 * domain] == 0, "posted stream did not drain");
    check(queued[3 * domain + 1] == 1, "read left without credits");
    withhold[3 * domain + 1] = 1'b0;
    waited = 0;
    while (queued[3 * domain + 1] > 0 && waited < 300) begin
      step(1);
      waited++;
    end
    check(queued[3 * domain + 1] == 0, "read never became eligible after 601 posted departures");
    drain("counter range");
  endtask

  // POSTED DEPARTURES PAST A WAITING ENTRY
  // A request or completion waits for its own credits while posted writes of its domain, all of
  // them later than it, pass it and leave. Twenty more writes then wait for credits, and the entry
  // must leave as soon as its own credits come. With a front entry ahead of it, which passes the
  // writes on IDO or RO, the entry waits in the list and reaches the head through a refill.
  task automatic posted_past_waiting(input int class_code, input logic behind, input int departures);
    int    domain;
    int    queue;
    int    waited;
    string name;
    domain = 2;
    queue = 3 * domain + class_code;
    name = $sformatf("%s %s, %0d posted departures", class_code == 1 ? "request" : "completion",
                     behind ? "behind another" : "at the head", departures);
    reset_for(16);
    ready_mode = 2;
    random_percent = 0;
    credit_percent = 100;
    withhold = '1;
    withhold[3 * domain] = 1'b0;
    hdr_budget[3 * domain] = departures;
    if (behind)
      enqueue(domain, class_code, 16'h3412, class_code == 1, class_code == 2);
    enqueue(domain, class_code, 16'h0203, 1'b0, 1'b0);
    for (int k = 0; k < departures + 20; k++) begin
      tlp_t tlp;
      tlp = make_tlp(domain, 0);
      tlp.hdr[63:48] = 16'h0100;
      tlp.beats = 4'd1;
      requests.push_back(tlp);
    end

    waited = 0;
    while ((requests.size() > 0 || queued[3 * domain] > 20) && waited < 10 * departures) begin
      step(1);
      waited++;
    end
    step(20);
    check(requests.size() == 0 && queued[3 * domain] == 20,
          $sformatf("%s: %0d posted writes wait, expected 20", name, queued[3 * domain] + requests.size()));
    check(hdr_level[3 * domain] == 0, $sformatf("%s: %0d posted header credits left", name, hdr_level[3 * domain]));
    check(queued[queue] == (behind ? 2 : 1), $sformatf("%s: entry left without credits", name));

    withhold[queue] = 1'b0;
    waited = 0;
    while (queued[queue] > 0 && waited < 100) begin
      step(1);
      waited++;
    end
    check(queued[queue] == 0, $sformatf("%s: entry still held %0d cycles after its credits", name, waited));
    check(queued[3 * domain] == 20, $sformatf("%s: posted writes left without credits", name));
    hdr_budget[3 * domain] = -1;
    drain(name);
  endtask

  // A request aged two epochs is granted while a younger one behind it, one epoch old, still has
  // ten earlier posted writes waiting. The younger one must keep waiting for them.
  task automatic younger_behind_aged();
    int domain;
    int waited;
    domain = 3;
    reset_for(16);
    ready_mode = 2;
    random_percent = 0;
    credit_percent = 100;
    withhold = '1;
    withhold[3 * domain] = 1'b0;
    hdr_budget[3 * domain] = 300;
    enqueue(domain, 1, 16'h0203, 1'b0, 1'b0);
    for (int k = 0; k < 540; k++) begin
      tlp_t tlp;
      tlp = make_tlp(domain, 0);
      tlp.beats = 4'd1;
      requests.push_back(tlp);
    end
    enqueue(domain, 1, 16'h0203, 1'b0, 1'b0);
    waited = 0;
    while ((requests.size() > 0 || queued[3 * domain] > 240) && waited < 5000) begin
      step(1);
      waited++;
    end
    step(20);
    check(queued[3 * domain] == 240, $sformatf("younger behind aged: %0d posted writes wait, expected 240",
                                               queued[3 * domain]));

    hdr_budget[3 * domain] = 230;
    waited = 0;
    while (queued[3 * domain] > 10 && waited < 2000) begin
      step(1);
      waited++;
    end
    step(20);
    check(queued[3 * domain] == 10, $sformatf("younger behind aged: %0d posted writes wait, expected 10",
                                              queued[3 * domain]));

    withhold[3 * domain + 1] = 1'b0;
    step(100);
    check(queued[3 * domain + 1] == 1, $sformatf("younger behind aged: %0d requests left, expected 1",
                                                 2 - queued[3 * domain + 1]));
    hdr_budget[3 * domain] = -1;
    drain("younger behind aged");
  endtask

  // ENQUEUES AT AN EPOCH END
  // Mixed traffic on one domain, with request and completion credits held back in turns so that a
  // queue holds entries of several epochs. It runs until a request or completion has arrived in the
  // cycle of a 256th posted departure.
  task automatic epoch_enqueue_mix();
    int domain;
    int hits;
    int chunks;
    int waited;
    domain = 4;
    reset_for(16);
    ready_mode = 1;
    ready_percent = 70;
    random_percent = 0;
    credit_percent = 100;
    hits = cover_epoch_enqueue;
    chunks = 0;
    while ((cover_epoch_enqueue == hits || chunks < 12) && chunks < 60) begin
      withhold = '1;
      withhold[3 * domain] = 1'b0;
      withhold[3 * domain + 1] = 1'(chunks % 6 < 4);
      withhold[3 * domain + 2] = 1'(chunks % 6 >= 2);
      for (int k = 0; k < 256; k++) begin
        tlp_t tlp;
        int   class_code;
        class_code = $urandom_range(9) < 8 ? 0 : $urandom_range(2, 1);
        tlp = make_tlp(domain, class_code);
        if (class_code == 0)
          tlp.beats = 4'd1;
        requests.push_back(tlp);
      end
      waited = 0;
      while (requests.size() > 0 && waited < 5000) begin
        step(1);
        waited++;
      end
      chunks++;
    end
    check(cover_epoch_enqueue > hits, "epoch mix: no request or completion arrived at an epoch end");
    drain("epoch mix");
  endtask

  // CONTAINMENT
  task automatic containment();
    int domain;
    int flushed;
    domain = DOMAINS - 1;
    reset_for(16);
    ready_mode = 1;
    ready_percent = 70;
    random_percent = 0;
    credit_percent = 50;
    withhold = '0;
    for (int c = 0; c < 3; c++)
      withhold[3 * domain + c] = 1'b1;
    for (int k = 0; k < 12; k++)
      enqueue(domain, k % 3, pick_id(), 1'b0, 1'b0);
    for (int k = 0; k < 12; k++)
      enqueue((domain + 1 + $urandom_range(DOMAINS - 2)) % DOMAINS, $urandom_range(2), pick_id(), 1'b0, 1'b0);
    step(100);
    check(queued[3 * domain] + queued[3 * domain + 1] + queued[3 * domain + 2] == 12,
          "contained domain granted without credits");
    flushed = flushes;
    dom_contained[domain] = 1'b1;
    step(100);
    check(dom_empty[domain], "contained domain not flushed");
    check(flushes - flushed == 12, $sformatf("%0d flushes, expected 12", flushes - flushed));
    dom_contained[domain] = 1'b0;
    drain("containment");
  endtask

  // PIPELINE CASES
  // Each case places enqueues and grants on exact cycles. The model checks every grant that
  // follows, so a stale next field or header shows up as a wrong entry or header.
  task automatic tick(input int queue, input logic ready);
    if (queue >= 0)
      enqueue(queue / 3, queue % 3, pick_id(), 1'b0, 1'b0);
    script_enq = queue >= 0;
    script_ready = ready;
    step(1);
    script_enq = 1'b0;
  endtask

  // Credits are filled up first for the queues that the case uses.
  task automatic pipeline_start(input int first, input int second);
    reset_for(16);
    random_percent = 0;
    withhold = '1;
    withhold[first] = 1'b0;
    withhold[second] = 1'b0;
    credit_percent = 100;
    ready_mode = 0;
    step(150);
    scripted = 1'b1;
  endtask

  task automatic pipeline_finish(input string name);
    scripted = 1'b0;
    ready_mode = 2;
    drain(name);
  endtask

  // The old tail is the head, and it is granted in the cycle that its next field is written.
  task automatic tail_bypass();
    int queue;
    int patched;
    queue = 3 * 4;
    pipeline_start(queue, queue);
    tick(queue, 1'b0);
    tick(-1, 1'b0);
    tick(queue, 1'b0);
    patched = cover_head_patch_grant;
    tick(-1, 1'b1);
    check(pending_grant && pending_queue == queue, "tail bypass: head not granted in the next-field cycle");
    check(cover_head_patch_grant == patched + 1, "tail bypass: next field not forwarded at the grant");
    repeat (6) tick(-1, 1'b0);
    pipeline_finish("tail bypass");
  endtask

  // The refill read of the second entry falls around the third entry's next-field write.
  task automatic refill_while_linking(input int gap, input int offset);
    int queue;
    int data_patches;
    int read_patches;
    queue = 3 * 6 + 2;
    pipeline_start(queue, queue);
    data_patches = cover_refill_data_patch;
    read_patches = cover_refill_read_patch;
    tick(queue, 1'b0);
    tick(-1, 1'b0);
    tick(queue, 1'b0);
    tick(-1, 1'b0);
    for (int k = 0; k < gap; k++)
      tick(-1, offset == k - gap);
    for (int k = 0; k < 8; k++)
      tick(k == 0 ? queue : -1, offset == k);
    repeat (8) tick(-1, 1'b0);
    if (offset == -1 && gap > 0)
      check(cover_refill_data_patch == data_patches + 1, "refill while linking: refill data missed the next field");
    if (offset == 0)
      check(cover_refill_read_patch == read_patches + 1, "refill while linking: refill read missed the next field");
    pipeline_finish($sformatf("refill while linking, gap %0d offset %0d", gap, offset));
  endtask

  // A new entry enqueues in the cycle that grants its queue's only entry.
  task automatic last_entry_grant_and_enqueue();
    int queue;
    int collisions;
    queue = 3 * (DOMAINS - 1) + 1;
    pipeline_start(queue, queue);
    tick(queue, 1'b0);
    tick(-1, 1'b0);
    collisions = cover_collision;
    tick(queue, 1'b1);
    check(pending_grant && pending_queue == queue, "last entry: head not granted with the enqueue");
    tick(-1, 1'b0);
    check(cover_collision == collisions + 1, "last entry: new entry not read back after the grant");
    repeat (8) tick(-1, 1'b0);
    pipeline_finish("last entry grant and enqueue");
  endtask

  // A header waits in the write buffer behind a refill read, and the next grant reads it back.
  // This needs grants in two cycles running, which the beat scheduler never asks for.
  task automatic header_in_buffer();
    int first;
    int second;
    int reads;
    first = 3 * 1;
    second = 3 * 2;
    pipeline_start(first, second);
    tick(first, 1'b0);
    tick(-1, 1'b0);
    tick(first, 1'b0);
    tick(-1, 1'b0);
    tick(second, 1'b0);
    tick(-1, 1'b0);
    tick(-1, 1'b0);
    reads = cover_buffer_bypass;
    tick(-1, 1'b1);
    tick(second, 1'b1);
    tick(-1, 1'b0);
    tick(-1, 1'b0);
    check(cover_buffer_bypass == reads + 1, "header in buffer: refill did not read the write buffer");
    repeat (8) tick(-1, 1'b0);
    pipeline_finish("header in buffer");
  endtask

  // RANDOM TRAFFIC
  task automatic random_phase(input string name, input int cycles, input int domains, input logic [2:0] classes,
                              input int traffic, input int credits, input int ready);
    random_domains = domains;
    random_classes = classes;
    random_percent = traffic;
    credit_percent = credits;
    ready_mode = 1;
    ready_percent = ready;
    for (int k = 0; k < cycles / 500; k++) begin
      withhold = '0;
      if (k % 3 == 1)
        for (int q = 0; q < QUEUES; q++)
          withhold[q] = 1'($urandom_range(3) == 0);
      enq_extra_gap = $urandom_range(2);
      release_delay = $urandom_range(1, 12);
      step(500);
    end
    drain(name);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    seq_counter = 0;
    grants = 0;
    flushes = 0;
    enq_extra_gap = 0;
    release_delay = 2;
    ready_mode = 0;
    ready_percent = 100;
    credit_percent = 0;
    withhold = '0;
    random_percent = 0;
    random_domains = DOMAINS;
    random_classes = 3'b111;
    dom_contained = '0;
    scripted = 1'b0;
    script_enq = 1'b0;
    script_ready = 1'b0;
    enq_valid = 1'b0;
    enq_domain = 4'd0;
    enq_class = 2'd0;
    enq_entry = 8'd0;
    enq_hdr = '0;
    enq_first_slot = 8'd0;
    enq_beats = 4'd0;
    enq_route = 8'd0;
    tx_crd_valid = 1'b0;
    tx_crd_domain = 4'd0;
    tx_crd_class = 2'd0;
    tx_crd_hdr = 8'd0;
    tx_crd_data = 9'd0;
    cover_head_patch_grant = 0;
    cover_refill_data_patch = 0;
    cover_refill_read_patch = 0;
    cover_collision = 0;
    cover_direct = 0;
    cover_buffer_bypass = 0;
    cover_buffer_used = 0;
    cover_blocked = 0;
    cover_epoch_enqueue = 0;
    cover_aged_refill = 0;
    order_checks = 0;
    order_misses = 0;
    model_reset();

    // basic enqueue, grant and refill on every class of one domain
    reset_for(16);
    ready_mode = 2;
    credit_percent = 100;
    for (int k = 0; k < 9; k++)
      enqueue(3, k % 3, 16'h0100, 1'b0, 1'b0);
    drain("basic");
    check(grants == 9, $sformatf("basic: %0d grants, expected 9", grants));

    single_queue_rate();

    // ordering exemptions
    ordering_case("IDO read, own requester", 1, 16'h0100, 16'h0100, 1'b1, 1'b0, 1'b0);
    ordering_case("IDO read, other bucket", 1, 16'h0100, 16'h3412, 1'b1, 1'b0, 1'b1);
    ordering_case("IDO read, other requester in the same bucket", 1, 16'h0100, 16'h0001, 1'b1, 1'b0, 1'b0);
    ordering_case("RO read", 1, 16'h0100, 16'h0203, 1'b0, 1'b1, 1'b0);
    ordering_case("plain read", 1, 16'h0100, 16'h0203, 1'b0, 1'b0, 1'b0);
    ordering_case("RO completion", 2, 16'h0100, 16'h0100, 1'b0, 1'b1, 1'b1);
    ordering_case("IDO completion, completer is the writer", 2, 16'h0100, 16'h0100, 1'b1, 1'b0, 1'b0);
    ordering_case("IDO completion, other completer", 2, 16'h0100, 16'h3412, 1'b1, 1'b0, 1'b1);
    ordering_case("plain completion", 2, 16'h0100, 16'h0203, 1'b0, 1'b0, 1'b0);

    counter_range();
    for (int departures = 500; departures < 512; departures++)
      posted_past_waiting(1, 1'b0, departures);
    posted_past_waiting(1, 1'b0, 1012);
    posted_past_waiting(1, 1'b0, 2040);
    posted_past_waiting(1, 1'b1, 500);
    posted_past_waiting(1, 1'b1, 511);
    posted_past_waiting(1, 1'b1, 1012);
    posted_past_waiting(2, 1'b0, 505);
    posted_past_waiting(2, 1'b0, 1012);
    posted_past_waiting(2, 1'b1, 511);
    posted_past_waiting(2, 1'b1, 1012);
    younger_behind_aged();
    epoch_enqueue_mix();
    containment();

    tail_bypass();
    for (int gap = 0; gap < 4; gap++)
      for (int offset = -3; offset < 4; offset++)
        refill_while_linking(gap, offset);
    last_entry_grant_and_enqueue();
    header_in_buffer();

    // one or two queues, where the pipeline rules meet
    reset_for(16);
    random_phase("one queue", 6000, 1, 3'b001, 60, 60, 60);
    random_phase("one domain", 6000, 1, 3'b111, 60, 50, 60);
    random_phase("two domains", 6000, 2, 3'b111, 70, 50, 70);

    // every domain, with a core reset in mid-traffic
    random_phase("all domains", 20000, DOMAINS, 3'b111, 80, 40, 80);
    random_domains = DOMAINS;
    random_percent = 80;
    step(300);
    reset_for(16);
    random_phase("after reset", 6000, DOMAINS, 3'b111, 80, 40, 80);

    $display("queue: %0d grants, %0d flushes", grants, flushes);
    $display("rules: head patch at grant %0d, refill data patch %0d, refill read patch %0d, collision %0d",
             cover_head_patch_grant, cover_refill_data_patch, cover_refill_read_patch, cover_collision);
    $display("rules: direct loads %0d, write buffer used %0d, buffer read %0d, credit blocked cycles %0d",
             cover_direct, cover_buffer_used, cover_buffer_bypass, cover_blocked);
    $display("ordering: %0d head cycles checked, %0d wrong", order_checks, order_misses);
    $display("ordering: %0d enqueues at an epoch end, %0d refills after 768 posted departures", cover_epoch_enqueue,
             cover_aged_refill);
    check(cover_aged_refill > 0, "no entry was refilled after 768 posted departures");
    check(cover_head_patch_grant > 0, "no grant met the head's next-field forward");
    check(cover_refill_data_patch > 0, "no refill data took a next field");
    check(cover_refill_read_patch > 0, "no refill read took a next field");
    check(cover_collision > 0, "no enqueue met the grant of its queue's last entry");
    check(cover_buffer_used > 0, "the header write buffer was never used");
    check(cover_buffer_bypass > 0, "no refill read a header from the write buffer");
    if (errors == 0)
      $display("TEST PASS");
    else
      $fatal(1, "TEST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
