// Linked-list queues of every domain and class, with their heads in flops.
module ntb_queue
  import ntb_pkg::*;
#(
  parameter int DOMAINS = DOMAINS_DEFAULT,
  localparam int QUEUES = 3 * DOMAINS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // enqueue from admission
  input  logic                      enq_valid,
  input  logic [3:0]                enq_domain,
  input  logic [1:0]                enq_class,
  input  logic [7:0]                enq_entry,
  input  logic [127:0]              enq_hdr,
  input  logic [7:0]                enq_first_slot,
  input  logic [3:0]                enq_beats,
  input  logic [7:0]                enq_route,

  // grant, in the decision cycle and registered
  input  logic [QUEUES-1:0]         grant_hit,
  input  logic [QUEUES-1:0]         grant_sel,

  // heads as they stand in the next cycle, before this cycle's grant
  output logic [QUEUES-1:0]         head_valid_next,
  output logic [QUEUES-1:0][3:0]    head_beats_next,
  output logic [QUEUES-1:0]         order_ok_next,
  output logic [QUEUES-1:0][3:0]    head_beats,

  // grant bundle fields, from the granted head's flops
  output logic [7:0]                gnt_entry,
  output logic [127:0]              gnt_hdr,
  output logic [7:0]                gnt_first_slot,
  output logic [3:0]                gnt_beats,
  output logic [7:0]                gnt_route,

  output logic [DOMAINS-1:0]        dom_empty
);

  // HEAD FLOPS
  logic [QUEUES-1:0]              head_valid;
  logic [QUEUES-1:0][7:0]         head_entry;
  logic [QUEUES-1:0][127:0]       head_hdr;
  logic [QUEUES-1:0][7:0]         head_next;
  logic [QUEUES-1:0][7:0]         head_first;
  logic [QUEUES-1:0][7:0]         head_route;
  logic [QUEUES-1:0][9:0]         head_record;

  // QUEUE POINTERS
  logic [QUEUES-1:0][8:0]         count;
  logic [QUEUES-1:0][7:0]         tail;
  logic [QUEUES-1:0]              enq_hit;
  logic [QUEUES-1:0]              count_zero;
  logic [QUEUES-1:0]              count_one;
  logic [QUEUES-1:0]              load_direct;
  logic [QUEUES-1:0]              load_refill;
  logic [QUEUES-1:0]              head_patch;

  // ORDERING STATE
  logic [DOMAINS-1:0][9:0]        posted_enq;
  logic [DOMAINS-1:0][9:0]        posted_dep;
  logic [DOMAINS-1:0][8:0]        backlog;      // posted TLPs queued
  logic [DOMAINS-1:0][15:0][8:0]  bucket;
  logic [DOMAINS-1:0][15:0]       bucket_empty;
  logic [DOMAINS-1:0]             epoch_end;
  logic [QUEUES-1:0]              front_aged;

  // ENQUEUE DECODE
  logic [9:0] enq_record;
  logic [3:0] enq_hash;
  logic [3:0] posted_hash [DOMAINS];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      enq_hit[q] = enq_valid && enq_domain == 4'(q / 3) && enq_class == 2'(q % 3);
      count_zero[q] = count[q] == 9'd0;
      count_one[q] = count[q] == 9'd1;
    end
  end

  // Admission never enqueues a domain at or above DOMAINS; the guard keeps the read in range.
  assign enq_record = 32'(enq_domain) < DOMAINS ? posted_enq[enq_domain] : '0;
  assign enq_hash = id_hash(hdr_first_id(enq_hdr));

  // An enqueue to an empty queue loads the head flops at once. A queue whose last entry is granted
  // in the same cycle is not empty yet, so the new entry is read back like a refill instead, because
  // the granted head's flops still feed the grant bundle in the next cycle.
  assign load_direct = enq_hit & count_zero;

  logic       enq_count_one;
  logic       enq_count_many;
  logic       enq_granted;
  logic       enq_linked;
  logic [7:0] enq_old_tail;

  always_comb begin
    enq_count_one = 1'b0;
    enq_count_many = 1'b0;
    enq_granted = 1'b0;
    enq_old_tail = 8'd0;
    for (int q = 0; q < QUEUES; q++) begin
      if (enq_hit[q]) begin
        enq_count_one |= count_one[q];
        enq_count_many |= !count_zero[q] && !count_one[q];
        enq_old_tail |= tail[q];
      end
    end
    enq_granted = |(enq_hit & grant_hit);
  end

  // The entry is linked behind the old tail when the queue still holds one after this cycle's grant.
  assign enq_linked = enq_valid && (enq_count_many || (enq_count_one && !enq_granted));

  // COUNTS AND TAILS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (enq_hit[q] && !grant_hit[q])
          count[q] <= count[q] + 9'd1;
        else if (grant_hit[q] && !enq_hit[q])
          count[q] <= count[q] - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (enq_hit[q])
        tail[q] <= enq_entry;
    end
  end

  always_comb begin
    for (int d = 0; d < DOMAINS; d++)
      dom_empty[d] = count_zero[3 * d] && count_zero[3 * d + 1] && count_zero[3 * d + 2]
                     && !(enq_valid && enq_domain == 4'(d));
  end

  // OLD TAIL NEXT FIELD
  // The link macro takes one write a cycle, so the old tail's next field follows the new entry's
  // own write by one cycle. The write is forwarded to wherever the old tail sits in that cycle: the
  // head flops, the refill read issued in it, or the refill data loaded at its end.
  logic       tail_write_valid;
  logic [7:0] tail_write_entry;
  logic [7:0] tail_write_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_write_valid <= 1'b0;
      head_patch <= '0;
    end else begin
      tail_write_valid <= enq_linked;
      head_patch <= enq_hit & count_one & ~grant_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (enq_valid) begin
      tail_write_entry <= enq_old_tail;
      tail_write_next <= enq_entry;
    end
  end

  // REFILL REQUEST
  // A grant reads its queue's next entry, or the entry enqueued in the same cycle when the grant
  // took the last one.
  logic       refill_valid;
  logic       refill_from_enq;
  logic [7:0] refill_enq_entry;
  logic [QUEUES-1:0] refill_queue;
  logic [7:0] refill_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid <= 1'b0;
      refill_from_enq <= 1'b0;
    end else begin
      refill_valid <= |(grant_hit & (~count_zero & ~count_one | enq_hit));
      refill_from_enq <= |(grant_hit & enq_hit & count_one);
    end
  end

  always_ff @(posedge clk) begin
    if (enq_valid)
      refill_enq_entry <= enq_entry;
  end

  assign refill_queue = grant_sel;

  // GRANT BUNDLE
  // The grant register selects the granted head in the cycle after the grant. The head flops still
  // hold it then, because a refill loads them a cycle later and a direct load needs an empty queue.
  always_comb begin
    gnt_entry = 8'd0;
    gnt_hdr = '0;
    gnt_first_slot = 8'd0;
    gnt_beats = 4'd0;
    gnt_route = 8'd0;
    for (int q = 0; q < QUEUES; q++) begin
      if (grant_sel[q]) begin
        gnt_entry |= head_entry[q];
        gnt_hdr |= head_hdr[q];
        gnt_first_slot |= head_first[q];
        gnt_beats |= head_beats[q];
        gnt_route |= head_route[q];
      end
    end
  end

  logic [7:0] granted_next;

  always_comb begin
    granted_next = 8'd0;
    for (int q = 0; q < QUEUES; q++) begin
      if (grant_sel[q])
        granted_next |= head_next[q];
    end
  end

  assign refill_entry = refill_from_enq ? refill_enq_entry : granted_next;

  // HEADER MACRO
  // One port: the refill read takes it first, and an enqueue that finds it busy waits in the
  // write buffer, which drains in the next free cycle.
  logic         buffer_valid;
  logic [7:0]   buffer_entry;
  logic [127:0] buffer_hdr;
  logic         buffer_load;
  logic         header_enable;
  logic         header_write;
  logic [7:0]   header_addr;
  logic [127:0] header_write_data;
  logic [127:0] header_read_data;

  assign buffer_load = enq_valid && (refill_valid || buffer_valid);

  always_comb begin
    header_enable = 1'b0;
    header_write = 1'b0;
    header_addr = buffer_entry;
    header_write_data = buffer_hdr;
    if (refill_valid) begin
      header_enable = 1'b1;
      header_addr = refill_entry;
    end else if (buffer_valid) begin
      header_enable = 1'b1;
      header_write = 1'b1;
    end else if (enq_valid) begin
      header_enable = 1'b1;
      header_write = 1'b1;
      header_addr = enq_entry;
      header_write_data = enq_hdr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      buffer_valid <= 1'b0;
    else if (buffer_load)
      buffer_valid <= 1'b1;
    else if (!refill_valid)
      buffer_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_entry <= enq_entry;
      buffer_hdr <= enq_hdr;
    end
  end

  ntb_sram_256x128 u_header (
    .clk        (clk),
    .enable     (header_enable),
    .write      (header_write),
    .addr       (header_addr),
    .write_data (header_write_data),
    .read_data  (header_read_data)
  );

  // LINK MACRO
  // Two 32-bit entries to a row, selected by the write mask. The fields follow the class.
  logic [31:0] enq_link;
  logic        link_write;
  logic [6:0]  link_write_addr;
  logic [63:0] link_write_mask;
  logic [63:0] link_write_data;
  logic [63:0] link_read_data;

  always_comb begin
    enq_link = 32'd0;
    case (enq_class)
      CLASS_P: begin
        enq_link[16:9] = enq_first_slot;
        enq_link[20:17] = enq_beats;
        enq_link[28:21] = enq_route;
      end
      CLASS_NP: begin
        enq_link[18:9] = enq_record;
        enq_link[26:19] = enq_route;
      end
      default: begin
        enq_link[16:9] = enq_first_slot;
        enq_link[20:17] = enq_beats;
        enq_link[30:21] = enq_record;
      end
    endcase
  end

  always_comb begin
    if (tail_write_valid) begin
      link_write = 1'b1;
      link_write_addr = tail_write_entry[7:1];
      link_write_mask = tail_write_entry[0] ? {24'd0, 8'hff, 32'd0} : {56'd0, 8'hff};
      link_write_data = {24'd0, tail_write_next, 24'd0, tail_write_next};
    end else begin
      link_write = enq_valid;
      link_write_addr = enq_entry[7:1];
      link_write_mask = enq_entry[0] ? {32'hffffffff, 32'd0} : {32'd0, 32'hffffffff};
      link_write_data = {enq_link, enq_link};
    end
  end

  ntb_sram_2p_128x64 u_link (
    .clk          (clk),
    .write_enable (link_write),
    .write_addr   (link_write_addr),
    .write_mask   (link_write_mask),
    .write_data   (link_write_data),
    .read_enable  (refill_valid),
    .read_addr    (refill_entry[7:1]),
    .read_data    (link_read_data)
  );

  // REFILL DATA
  // The macros answer in the cycle after the read. A next field written in the read cycle is
  // missing from the answer, since the link macro returns the old row, so it is kept aside.
  logic [QUEUES-1:0] load_queue;
  logic [7:0]        load_entry;
  logic              load_from_buffer;
  logic              load_patch;
  logic [7:0]        load_patch_next;
  // Bit 8 and bit 31 of a link entry are never set.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       load_link;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]      load_hdr;
  logic [7:0]        load_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_queue <= '0;
    end else begin
      load_queue <= refill_valid ? refill_queue : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_valid) begin
      load_entry <= refill_entry;
      load_from_buffer <= buffer_valid && buffer_entry == refill_entry;
      load_patch <= tail_write_valid && tail_write_entry == refill_entry;
      load_patch_next <= tail_write_next;
    end
  end

  assign load_link = load_entry[0] ? link_read_data[63:32] : link_read_data[31:0];
  // A buffered header found by the read stays in the buffer for one more cycle, since the read
  // kept the port and a second enqueue cannot come that soon.
  assign load_hdr = load_from_buffer ? buffer_hdr : header_read_data;

  always_comb begin
    if (tail_write_valid && tail_write_entry == load_entry)
      load_next = tail_write_next;
    else if (load_patch)
      load_next = load_patch_next;
    else
      load_next = load_link[7:0];
  end

  assign load_refill = load_queue;

  // HEAD FLOPS
  // Each head has its own clock gate, open while reset is asserted, and a valid bit on plain flops.
  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= '0;
    else
      head_valid <= (head_valid & ~grant_hit) | load_direct | load_refill;
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_head
    localparam logic [1:0] CLASS = 2'(q % 3);

    logic         head_clk;
    logic [7:0]   entry;
    logic [127:0] hdr;
    logic [7:0]   next;

    ntb_clock_gate u_head_gate (
      .clk_in      (clk),
      .enable      (load_direct[q] | load_refill[q] | head_patch[q] | ~rst_n),
      .test_enable (scan_en),
      .clk_out     (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (load_refill[q]) begin
        entry <= load_entry;
        hdr <= load_hdr;
        next <= load_next;
      end else if (load_direct[q]) begin
        entry <= enq_entry;
        hdr <= enq_hdr;
      end else if (head_patch[q]) begin
        next <= tail_write_next;
      end
    end

    assign head_entry[q] = entry;
    assign head_hdr[q] = hdr;
    assign head_next[q] = next;

    if (CLASS == CLASS_P) begin : g_posted
      logic [7:0] first;
      logic [3:0] beats;
      logic [7:0] route;

      always_ff @(posedge head_clk) begin
        if (load_refill[q]) begin
          first <= load_link[16:9];
          beats <= load_link[20:17];
          route <= load_link[28:21];
        end else if (load_direct[q]) begin
          first <= enq_first_slot;
          beats <= enq_beats;
          route <= enq_route;
        end
      end

      assign head_first[q] = first;
      assign head_beats[q] = beats;
      assign head_route[q] = route;
      assign head_record[q] = 10'd0;
    end else if (CLASS == CLASS_NP) begin : g_request
      logic [9:0] record;
      logic [7:0] route;

      always_ff @(posedge head_clk) begin
        if (load_refill[q]) begin
          record <= load_link[18:9];
          route <= load_link[26:19];
        end else if (load_direct[q]) begin
          record <= enq_record;
          route <= enq_route;
        end
      end

      assign head_first[q] = 8'd0;
      assign head_beats[q] = 4'd0;
      assign head_route[q] = route;
      assign head_record[q] = record;
    end else begin : g_completion
      logic [7:0] first;
      logic [3:0] beats;
      logic [9:0] record;

      always_ff @(posedge head_clk) begin
        if (load_refill[q]) begin
          first <= load_link[16:9];
          beats <= load_link[20:17];
          record <= load_link[30:21];
        end else if (load_direct[q]) begin
          first <= enq_first_slot;
          beats <= enq_beats;
          record <= enq_record;
        end
      end

      assign head_first[q] = first;
      assign head_beats[q] = beats;
      assign head_route[q] = 8'd0;
      assign head_record[q] = record;
    end
  end

  // POSTED COUNTS
  // Flushed posted TLPs leave through the grant too, so they count as departures. The grant comes
  // late in the cycle, so it only selects between each counter and its sums. The backlog has its
  // own counter to keep a subtractor off the eligibility paths.
  //
  // A bucket counts a posted enqueue one cycle late, to take the ID hash off the enqueue path.
  // Nothing can miss it: the next enqueue is two cycles away, and every entry already queued is
  // older than the new posted TLP.
  logic [DOMAINS-1:0] bucket_arrive;
  logic [3:0]         bucket_hash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_arrive <= '0;
    end else begin
      for (int d = 0; d < DOMAINS; d++)
        bucket_arrive[d] <= enq_hit[3 * d];
    end
  end

  always_ff @(posedge clk) begin
    if (enq_valid)
      bucket_hash <= enq_hash;
  end

  always_comb begin
    for (int d = 0; d < DOMAINS; d++)
      posted_hash[d] = id_hash(hdr_first_id(head_hdr[3 * d]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_enq <= '0;
      posted_dep <= '0;
      backlog <= '0;
      bucket <= '0;
    end else begin
      for (int d = 0; d < DOMAINS; d++) begin
        logic arrive;
        logic leave;
        arrive = enq_hit[3 * d];
        leave = grant_hit[3 * d];
        if (arrive)
          posted_enq[d] <= posted_enq[d] + 10'd1;
        if (leave)
          posted_dep[d] <= posted_dep[d] + 10'd1;
        if (arrive && !leave)
          backlog[d] <= backlog[d] + 9'd1;
        else if (leave && !arrive)
          backlog[d] <= backlog[d] - 9'd1;
        for (int h = 0; h < 16; h++) begin
          logic up;
          logic down;
          up = bucket_arrive[d] && bucket_hash == 4'(h);
          down = leave && posted_hash[d] == 4'(h);
          if (up && !down)
            bucket[d][h] <= bucket[d][h] + 9'd1;
          else if (down && !up)
            bucket[d][h] <= bucket[d][h] - 9'd1;
        end
      end
    end
  end

  always_comb begin
    for (int d = 0; d < DOMAINS; d++)
      for (int h = 0; h < 16; h++)
        bucket_empty[d][h] = bucket[d][h] == 9'd0;
  end

  // ENTRY AGES
  // Each request and completion queue counts its entries by the epoch of 256 posted departures in
  // which they arrived. Entries leave oldest first, so the front one is aged, two or more epochs
  // old, while the aged count is not zero. An entry that arrives with the last departure of an
  // epoch is counted in the next one, which only ages it later.
  always_comb begin
    for (int d = 0; d < DOMAINS; d++)
      epoch_end[d] = grant_hit[3 * d] && posted_dep[d][7:0] == 8'hff;
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_age
    if (q % 3 == 0) begin : g_posted
      assign front_aged[q] = 1'b0;
    end else begin : g_waiting
      logic [8:0] aged;
      logic [8:0] previous;
      logic [8:0] current;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          aged <= '0;
          previous <= '0;
          current <= '0;
        end else begin
          logic take_aged;
          logic take_previous;
          logic take_current;
          take_aged = grant_hit[q] && aged != 9'd0;
          take_previous = grant_hit[q] && aged == 9'd0 && previous != 9'd0;
          take_current = grant_hit[q] && aged == 9'd0 && previous == 9'd0;
          if (epoch_end[q / 3]) begin
            aged <= aged + previous - 9'(take_aged) - 9'(take_previous);
            previous <= current - 9'(take_current);
            current <= 9'(enq_hit[q]);
          end else begin
            aged <= aged - 9'(take_aged);
            previous <= previous - 9'(take_previous);
            current <= current + 9'(enq_hit[q]) - 9'(take_current);
          end
        end
      end

      assign front_aged[q] = aged != 9'd0;
    end
  end

  // ORDERING
  // Earlier posted TLPs remain while the distance from the departure count to the record is
  // non-zero and within the backlog. IDO passes them only when the ID's bucket is empty.
  //
  // An aged entry has seen at least 257 posted departures, more than any backlog, so it has none
  // left to wait for. A younger one has seen at most 512, which the 10-bit distance still tells
  // apart from a backlog of up to 256.
  function automatic logic remain(input logic [9:0] record, input logic [9:0] departures,
                                  input logic [8:0] posted_backlog);
    logic [9:0] distance;
    distance = record - departures;
    return distance != 10'd0 && distance <= 10'(posted_backlog);
  endfunction

  function automatic logic order_ok(input logic [1:0] class_code, input logic [127:0] hdr,
                                    input logic earlier, input logic [15:0] empty);
    logic ido_pass;
    ido_pass = hdr_ido(hdr) && empty[id_hash(hdr_first_id(hdr))];
    if (class_code == CLASS_P)
      return 1'b1;
    if (class_code == CLASS_CPL)
      return !earlier || hdr_ro(hdr) || ido_pass;
    return !earlier || ido_pass;
  endfunction

  logic [QUEUES-1:0] order_ok_head;
  logic [QUEUES-1:0] order_ok_direct;
  logic              order_ok_refill;

  always_comb begin
    for (int q = 0; q < QUEUES; q++)
      order_ok_head[q] = order_ok(2'(q % 3), head_hdr[q],
                                  !front_aged[q] && remain(head_record[q], posted_dep[q / 3], backlog[q / 3]),
                                  bucket_empty[q / 3]);
  end

  // An entry that goes straight to the head flops was recorded at the current enqueue count, so
  // any backlog at all is earlier than it. Each domain looks up the new ID's bucket at once, which
  // keeps a domain multiplexer off the path.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic earlier;
      logic ido_pass;
      earlier = backlog[q / 3] != 9'd0;
      ido_pass = hdr_ido(enq_hdr) && bucket_empty[q / 3][enq_hash];
      if (q % 3 == 0)
        order_ok_direct[q] = 1'b1;
      else if (q % 3 == 2)
        order_ok_direct[q] = !earlier || hdr_ro(enq_hdr) || ido_pass;
      else
        order_ok_direct[q] = !earlier || ido_pass;
    end
  end

  // The refilled queue's domain is selected in the read cycle. Its counts cannot fall in that
  // cycle, since the domain sits out the pick after its grant, and a rise there comes from a later
  // posted TLP, which the entry need not wait for. The grant has already taken its own entry off
  // the ages, so the age sampled then is that of the entry being read.
  logic [3:0]  refill_domain;
  logic [1:0]  refill_class;
  logic [1:0]  load_class;
  logic        load_aged;
  logic [9:0]  load_dep;
  logic [8:0]  load_backlog;
  logic [15:0] load_empty;
  logic [9:0]  load_record;
  logic [3:0]  load_beats;

  always_comb begin
    refill_domain = 4'd0;
    refill_class = 2'd0;
    for (int q = 0; q < QUEUES; q++) begin
      if (refill_queue[q]) begin
        refill_domain |= 4'(q / 3);
        refill_class |= 2'(q % 3);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill_valid) begin
      load_class <= refill_class;
      load_aged <= |(refill_queue & front_aged);
      load_dep <= posted_dep[refill_domain];
      load_backlog <= backlog[refill_domain];
      load_empty <= bucket_empty[refill_domain];
    end
  end

  assign load_record = load_class == CLASS_NP ? load_link[18:9] : load_link[30:21];
  assign load_beats = load_class == CLASS_NP ? 4'd0 : load_link[20:17];
  assign order_ok_refill = order_ok(load_class, load_hdr, !load_aged && remain(load_record, load_dep, load_backlog),
                                    load_empty);

  // NEXT HEADS
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      head_valid_next[q] = head_valid[q] | load_direct[q] | load_refill[q];
      if (load_refill[q]) begin
        head_beats_next[q] = load_beats;
        order_ok_next[q] = order_ok_refill;
      end else if (load_direct[q]) begin
        head_beats_next[q] = enq_class == CLASS_NP ? 4'd0 : enq_beats;
        order_ok_next[q] = order_ok_direct[q];
      end else begin
        head_beats_next[q] = head_beats[q];
        order_ok_next[q] = order_ok_head[q];
      end
    end
  end

  // CHECKS
  // The checks start at the first reset, since a netlist or a random start begins anywhere.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (rst_n == 1'b0) checks_on <= 1'b1;

  enqueue_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) enq_valid |=> !enq_valid);
  header_buffer_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(enq_valid && refill_valid && buffer_valid));
  two_link_writes: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(enq_valid && tail_write_valid));
  refill_into_valid_head: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (load_refill & head_valid) == '0);
  direct_into_refill: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) (load_direct & load_refill) == '0);
  grant_of_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) (grant_hit & ~head_valid) == '0);

  for (genvar q = 0; q < QUEUES; q++) begin : g_age_check
    if (q % 3 != 0) begin : g_waiting
      age_total: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
        g_age[q].g_waiting.aged + g_age[q].g_waiting.previous + g_age[q].g_waiting.current == count[q]);
    end
  end

endmodule
