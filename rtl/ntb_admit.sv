// Admission of TLPs into the buffer, with quotas, credit return and containment.
module ntb_admit
  import ntb_pkg::*;
#(
  parameter int DOMAINS = DOMAINS_DEFAULT,
  localparam int QUEUES = 3 * DOMAINS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       mts_valid,
  output logic                       mts_ready,
  input  logic                       mts_sop,
  input  logic                       mts_eop,
  input  logic [511:0]               mts_data,
  input  logic [127:0]               mts_hdr,
  input  logic [1:0]                 mts_class,
  input  logic [3:0]                 mts_beats,
  input  logic [2:0]                 mts_discard,
  input  logic [3:0]                 mts_domain,
  input  logic [7:0]                 mts_route,

  input  logic [7:0]                 slot_head,
  input  logic [8:0]                 slot_free_count,
  output logic                       slot_push_valid,
  output logic [511:0]               slot_write_data,

  input  logic [7:0]                 entry_head,
  input  logic [8:0]                 entry_free_count,
  output logic                       entry_take,

  output logic                       enq_valid,
  output logic [3:0]                 enq_domain,
  output logic [1:0]                 enq_class,
  output logic [7:0]                 enq_entry,
  output logic [127:0]               enq_hdr,
  output logic [7:0]                 enq_first_slot,
  output logic [3:0]                 enq_beats,
  output logic [7:0]                 enq_route,

  input  logic                       rel_valid,
  input  logic [3:0]                 rel_domain,
  input  logic [1:0]                 rel_class,
  input  logic [3:0]                 rel_beats,

  output logic [DOMAINS-1:0]         dom_contained,
  input  logic [QUEUES-1:0]          queue_credit_blocked,
  input  logic [QUEUES-1:0]          queue_granted,
  input  logic [DOMAINS-1:0]         dom_empty,
  input  logic                       tx_ready_q,

  input  logic [QUEUES-1:0][7:0]     quota_hdr,
  input  logic [QUEUES-1:0][8:0]     quota_data,
  input  logic [15:0]                contain_timeout,
  input  logic [DOMAINS-1:0]         release_pulse,
  output logic [4:0]                 discard_count_inc,

  output logic                       crd_valid,
  output logic [1:0]                 crd_class,
  output logic [7:0]                 crd_hdr,
  output logic [8:0]                 crd_data,
  output logic                       crd_active
);

  localparam int RECORD_BITS = 128 + 4 + 2 + 8 + 8 + 4 + 8;

  // TLP STATE
  logic         hold_valid;
  logic         hold_load;
  logic         hold_clk;
  logic         hold_sop;
  logic         hold_eop;
  logic [127:0] hold_hdr;
  logic [511:0] hold_data;
  logic [1:0]   hold_class;
  logic [3:0]   hold_beats;
  logic [3:0]   hold_domain;
  logic [7:0]   hold_route;
  logic [2:0]   hold_discard;
  logic         hold_quota_hdr;     // header entry charged to the quota
  logic [3:0]   hold_quota_data;    // data slots charged to the quota
  logic [1:0]   hold_credit_class;
  logic         hold_with_data;

  logic         start;

  // QUOTA DECISION
  logic [QUEUES-1:0][7:0] hdr_used;
  logic [QUEUES-1:0][8:0] data_used;
  logic [QUEUES-1:0][1:0] room_hdr;     // free header entries, clamped at 3
  logic [QUEUES-1:0][4:0] room_data;    // free data slots, clamped at 3 * MAX_BEATS
  logic [1:0]             select_room_hdr;
  logic [4:0]             select_room_data;
  logic                   select_contained;
  logic                   pending_now;
  logic                   pending_q1;
  logic                   pending_q2;
  logic                   pending_q3;
  logic [2:0]             pending_hdr;
  logic [5:0]             pending_data;
  logic [6:0]             data_room_left;
  logic                   quota_hdr_take;
  logic [3:0]             quota_data_take;
  logic [2:0]             decision_discard;
  logic                   with_data;
  logic [4:0]             tlp_type;
  logic [1:0]             credit_class;

  logic                   charge_valid_q;
  logic [3:0]             charge_domain_q;
  logic [1:0]             charge_class_q;
  logic                   charge_hdr_q;
  logic [3:0]             charge_data_q;
  logic [3:0]             charge_pool_data_q;
  logic                   charge_valid_q2;
  logic [3:0]             charge_domain_q2;
  logic [1:0]             charge_class_q2;
  logic                   charge_hdr_q2;
  logic [3:0]             charge_data_q2;
  logic                   charge_valid_q3;
  logic [3:0]             charge_domain_q3;
  logic [1:0]             charge_class_q3;
  logic                   charge_hdr_q3;
  logic [3:0]             charge_data_q3;

  always_comb begin
    select_room_hdr = 2'd0;
    select_room_data = 5'd0;
    select_contained = 1'b0;
    for (int d = 0; d < DOMAINS; d++) begin
      select_contained |= dom_contained[d] & (mts_domain == 4'(d));
      for (int c = 0; c < 3; c++) begin
        logic match;
        match = mts_domain == 4'(d) && mts_class == 2'(c);
        select_room_hdr |= {2{match}} & room_hdr[3*d+c];
        select_room_data |= {5{match}} & room_data[3*d+c];
      end
    end
  end

  // The room counts miss the quota charges of the last four cycles, so those charges to the same
  // queue are taken off the room here. Starts are two cycles apart, so at most two are pending.
  assign pending_now = start && hold_domain == mts_domain && hold_class == mts_class;
  assign pending_q1 = charge_valid_q && charge_domain_q == mts_domain && charge_class_q == mts_class;
  assign pending_q2 = charge_valid_q2 && charge_domain_q2 == mts_domain && charge_class_q2 == mts_class;
  assign pending_q3 = charge_valid_q3 && charge_domain_q3 == mts_domain && charge_class_q3 == mts_class;
  assign pending_hdr = 3'(pending_now & hold_quota_hdr) + 3'(pending_q1 & charge_hdr_q)
                       + 3'(pending_q2 & charge_hdr_q2) + 3'(pending_q3 & charge_hdr_q3);
  assign pending_data = (pending_now ? 6'(hold_quota_data) : 6'd0) + (pending_q1 ? 6'(charge_data_q) : 6'd0)
                        + (pending_q2 ? 6'(charge_data_q2) : 6'd0) + (pending_q3 ? 6'(charge_data_q3) : 6'd0);

  // The quota takes what it has room for, and the rest of the TLP is charged to the pool.
  assign data_room_left = 7'(select_room_data) - 7'(pending_data);
  assign quota_hdr_take = 3'(select_room_hdr) > pending_hdr;

  always_comb begin
    if (data_room_left[6])
      quota_data_take = 4'd0;
    else if (data_room_left < 7'(mts_beats))
      quota_data_take = data_room_left[3:0];
    else
      quota_data_take = mts_beats;
  end

  always_comb begin
    if (mts_discard != DISCARD_NONE)
      decision_discard = mts_discard;
    else if (select_contained)
      decision_discard = DISCARD_CONTAINED;
    else
      decision_discard = DISCARD_NONE;
  end

  // Credits of a discarded TLP go back to the class that its type spends.
  assign with_data = mts_hdr[30];
  assign tlp_type = hdr_type(mts_hdr);

  always_comb begin
    if (tlp_type[4:3] == 2'b10 || (tlp_type == 5'b00000 && with_data))
      credit_class = CLASS_P;
    else if (tlp_type[4:1] == 4'b0101)
      credit_class = CLASS_CPL;
    else
      credit_class = CLASS_NP;
  end

  // HOLD STAGE
  assign hold_load = mts_valid & mts_ready;

  ntb_clock_gate u_hold_gate (
    .clk_in     (clk),
    .enable     (hold_load | ~rst_n),
    .test_enable(scan_en),
    .clk_out    (hold_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else if (mts_ready)
      hold_valid <= mts_valid;
  end

  always_ff @(posedge hold_clk) begin
    hold_sop <= mts_sop;
    hold_eop <= mts_eop;
    hold_hdr <= mts_hdr;
    hold_data <= mts_data;
    hold_class <= mts_class;
    hold_beats <= mts_beats;
    hold_domain <= mts_domain;
    hold_route <= mts_route;
    hold_discard <= decision_discard;
    hold_quota_hdr <= quota_hdr_take;
    hold_quota_data <= quota_data_take;
    hold_credit_class <= credit_class;
    hold_with_data <= with_data;
  end

  // BEAT PROCESSING
  logic       beat_go;
  logic       space_ok;
  logic       start_admitted;
  logic       beat_admitted;
  logic       finish;
  logic       discard_finish;
  logic       sop_last;
  logic       tlp_admitted;
  logic       tlp_payload;
  logic       tlp_with_data;
  logic [1:0] tlp_credit_class;
  logic [6:0] tlp_beat_count;
  logic [6:0] beat_count;
  logic [1:0] finish_credit_class;
  logic [6:0] discard_data;
  logic [1:0] record_busy;
  logic [1:0] record_done;
  logic       alloc_ptr;
  logic       enq_ptr;
  logic       enq_last;
  logic       finish_record;

  assign start_admitted = hold_discard == DISCARD_NONE;
  assign space_ok = entry_free_count != 9'd0 && slot_free_count >= 9'(hold_beats) && !record_busy[alloc_ptr];

  // Starts stay two cycles apart here too, because stalls can close the gaps upstream.
  assign beat_go = hold_valid & (~hold_sop | (~sop_last & (~start_admitted | space_ok)));
  assign mts_ready = ~hold_valid | beat_go;

  assign beat_admitted = hold_sop ? start_admitted : tlp_admitted;
  assign start = beat_go & hold_sop & start_admitted;
  assign finish = beat_go & hold_eop & beat_admitted;
  assign discard_finish = beat_go & hold_eop & ~beat_admitted;
  assign finish_record = hold_sop ? alloc_ptr : ~alloc_ptr;

  assign slot_push_valid = beat_go & beat_admitted & (hold_sop ? hold_beats != 4'd0 : tlp_payload);
  assign slot_write_data = hold_data;
  assign entry_take = start;

  assign beat_count = hold_sop ? 7'd1 : tlp_beat_count + 7'd1;
  assign finish_credit_class = hold_sop ? hold_credit_class : tlp_credit_class;
  assign discard_data = (hold_sop ? hold_with_data : tlp_with_data) ? beat_count : 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sop_last <= 1'b0;
      tlp_admitted <= 1'b0;
      tlp_payload <= 1'b0;
      tlp_with_data <= 1'b0;
      tlp_credit_class <= CLASS_P;
      tlp_beat_count <= 7'd0;
    end else begin
      sop_last <= beat_go & hold_sop;
      if (beat_go) begin
        tlp_beat_count <= beat_count;
        if (hold_sop) begin
          tlp_admitted <= start_admitted;
          tlp_payload <= hold_beats != 4'd0;
          tlp_with_data <= hold_with_data;
          tlp_credit_class <= hold_credit_class;
        end
      end
    end
  end

  // ENQUEUE RECORDS
  // Two records cover one TLP being received and one waiting for its enqueue slot.
  logic [1:0][RECORD_BITS-1:0] record;
  logic [RECORD_BITS-1:0]      record_out;

  for (genvar r = 0; r < 2; r++) begin : g_record
    logic                   record_clk;
    logic [RECORD_BITS-1:0] stored;

    ntb_clock_gate u_record_gate (
      .clk_in     (clk),
      .enable     ((start & (alloc_ptr == 1'(r))) | ~rst_n),
      .test_enable(scan_en),
      .clk_out    (record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored <= {hold_hdr, hold_domain, hold_class, entry_head, slot_head, hold_beats, hold_route};
    end

    assign record[r] = stored;
  end

  assign record_out = record[enq_ptr];
  assign enq_valid = record_done[enq_ptr] & ~enq_last;
  assign {enq_hdr, enq_domain, enq_class, enq_entry, enq_first_slot, enq_beats, enq_route} = record_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_busy <= 2'b00;
      record_done <= 2'b00;
      alloc_ptr <= 1'b0;
      enq_ptr <= 1'b0;
      enq_last <= 1'b0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (start && alloc_ptr == 1'(r))
          record_busy[r] <= 1'b1;
        else if (enq_valid && enq_ptr == 1'(r))
          record_busy[r] <= 1'b0;
        if (finish && finish_record == 1'(r))
          record_done[r] <= 1'b1;
        else if (enq_valid && enq_ptr == 1'(r))
          record_done[r] <= 1'b0;
      end
      if (start)
        alloc_ptr <= ~alloc_ptr;
      if (enq_valid)
        enq_ptr <= ~enq_ptr;
      enq_last <= enq_valid;
    end
  end

  // QUOTA COUNTERS
  // Charges and releases are registered before they reach the 48 counters.
  logic       release_valid_q;
  logic [3:0] release_domain_q;
  logic [1:0] release_class_q;
  logic [3:0] release_beats_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charge_valid_q <= 1'b0;
      charge_valid_q2 <= 1'b0;
      charge_valid_q3 <= 1'b0;
      release_valid_q <= 1'b0;
    end else begin
      charge_valid_q <= start;
      charge_valid_q2 <= charge_valid_q;
      charge_valid_q3 <= charge_valid_q2;
      release_valid_q <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    charge_domain_q <= hold_domain;
    charge_class_q <= hold_class;
    charge_hdr_q <= hold_quota_hdr;
    charge_data_q <= hold_quota_data;
    charge_pool_data_q <= hold_beats - hold_quota_data;
    charge_domain_q2 <= charge_domain_q;
    charge_class_q2 <= charge_class_q;
    charge_hdr_q2 <= charge_hdr_q;
    charge_data_q2 <= charge_data_q;
    charge_domain_q3 <= charge_domain_q2;
    charge_class_q3 <= charge_class_q2;
    charge_hdr_q3 <= charge_hdr_q2;
    charge_data_q3 <= charge_data_q2;
    release_domain_q <= rel_domain;
    release_class_q <= rel_class;
    release_beats_q <= rel_beats;
  end

  // POOL-FIRST RELEASE
  // A release gives back the pool share of its queue first and only the rest to the quota. The
  // pool share of a queue therefore moves onto its quota as the queue drains, without any record
  // of which TLP holds what.
  logic [QUEUES-1:0][4:0] pool_hdr_held;     // up to a header pool of 16
  logic [QUEUES-1:0][5:0] pool_data_held;    // up to a data pool of 60
  logic [QUEUES-1:0]      increment;
  logic [QUEUES-1:0]      decrement;
  logic [QUEUES-1:0]      release_pool_hdr;
  logic [QUEUES-1:0][3:0] release_pool_data;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      increment[q] = charge_valid_q && charge_domain_q == 4'(q / 3) && charge_class_q == 2'(q % 3);
      decrement[q] = release_valid_q && release_domain_q == 4'(q / 3) && release_class_q == 2'(q % 3);
      release_pool_hdr[q] = decrement[q] && pool_hdr_held[q] != 5'd0;
      if (!decrement[q])
        release_pool_data[q] = 4'd0;
      else if (pool_data_held[q] < 6'(release_beats_q))
        release_pool_data[q] = pool_data_held[q][3:0];
      else
        release_pool_data[q] = release_beats_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_hdr_held <= '0;
      pool_data_held <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        pool_hdr_held[q] <= pool_hdr_held[q] + 5'(increment[q] && !charge_hdr_q) - 5'(release_pool_hdr[q]);
        pool_data_held[q] <= pool_data_held[q] + (increment[q] ? 6'(charge_pool_data_q) : 6'd0)
                             - 6'(release_pool_data[q]);
      end
    end
  end

  // Each counter's change is decoded and registered a cycle ahead, so the
  // counter itself sees a two-input add.
  logic [QUEUES-1:0][1:0] hdr_delta;
  logic [QUEUES-1:0][4:0] data_delta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_delta <= '0;
      data_delta <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        logic quota_hdr_release;
        quota_hdr_release = decrement[q] && !release_pool_hdr[q];
        hdr_delta[q] <= 2'(increment[q] & charge_hdr_q) - 2'(quota_hdr_release);
        data_delta[q] <= (increment[q] ? 5'(charge_data_q) : 5'd0)
                         - (decrement[q] ? 5'(release_beats_q - release_pool_data[q]) : 5'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_used <= '0;
      data_used <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        hdr_used[q] <= hdr_used[q] + {{6{hdr_delta[q][1]}}, hdr_delta[q]};
        data_used[q] <= data_used[q] + {{4{data_delta[q][4]}}, data_delta[q]};
      end
    end
  end

  // QUOTA ROOM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_hdr <= '0;
      room_data <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        logic [8:0] free_hdr;
        logic [9:0] free;
        free_hdr = 9'(quota_hdr[q]) - 9'(hdr_used[q]);
        free = 10'(quota_data[q]) - 10'(data_used[q]);
        if (free_hdr[8])
          room_hdr[q] <= 2'd0;
        else if (free_hdr > 9'd3)
          room_hdr[q] <= 2'd3;
        else
          room_hdr[q] <= free_hdr[1:0];
        if (free[9])
          room_data[q] <= 5'd0;
        else if (free > 10'(3 * MAX_BEATS))
          room_data[q] <= 5'(3 * MAX_BEATS);
        else
          room_data[q] <= free[4:0];
      end
    end
  end

  // CREDIT RETURN
  logic                   event_valid;
  logic [1:0]             event_class;
  logic                   event_hdr;
  logic [6:0]             event_data;
  logic [2:0]             returned_hdr;     // pool share of a release, by class
  logic [2:0][3:0]        returned_data;
  logic [2:0][7:0]        credit_hdr;
  logic [2:0][8:0]        credit_data;
  logic [2:0]             credit_pending;
  logic [2:0][7:0]        added_hdr;
  logic [2:0][8:0]        added_data;
  logic                   active_q;
  logic [1:0]             last_class;
  logic                   emit;
  logic [1:0]             emit_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_class <= CLASS_P;
      event_hdr <= 1'b0;
      event_data <= 7'd0;
    end else begin
      event_valid <= start | discard_finish;
      event_class <= start ? hold_class : finish_credit_class;
      event_hdr <= start ? hold_quota_hdr : 1'b1;
      event_data <= start ? 7'(hold_quota_data) : discard_data;
    end
  end

  // The pool share is registered once more, because it follows the queue's counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_hdr <= '0;
      returned_data <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        logic       class_hdr;
        logic [3:0] class_data;
        class_hdr = 1'b0;
        class_data = 4'd0;
        for (int d = 0; d < DOMAINS; d++) begin
          class_hdr |= release_pool_hdr[3 * d + c];
          class_data |= release_pool_data[3 * d + c];
        end
        returned_hdr[c] <= class_hdr;
        returned_data[c] <= class_data;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic from_event;
      from_event = event_valid && event_class == 2'(c);
      added_hdr[c] = 8'(from_event & event_hdr) + 8'(returned_hdr[c]);
      added_data[c] = (from_event ? 9'(event_data) : 9'd0) + 9'(returned_data[c]);
      credit_pending[c] = |{credit_hdr[c], credit_data[c]};
    end
  end

  always_comb begin
    emit_class = last_class;
    for (int k = 2; k >= 0; k--) begin
      logic [1:0] candidate;
      candidate = last_class == 2'd2 ? 2'(k) : (last_class == 2'd1 ? 2'((k + 2) % 3) : 2'((k + 1) % 3));
      if (credit_pending[candidate])
        emit_class = candidate;
    end
  end

  assign emit = active_q & |credit_pending;

  // The pool sizes wait in the accumulators through reset and leave as the first returns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        credit_hdr[c] <= pool_hdr(2'(c));
        credit_data[c] <= pool_data(2'(c));
      end
      active_q <= 1'b0;
      last_class <= CLASS_CPL;
      crd_valid <= 1'b0;
      crd_class <= CLASS_P;
      crd_hdr <= 8'd0;
      crd_data <= 9'd0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        logic emitted;
        emitted = emit && emit_class == 2'(c);
        // The sums do not wait for the pick, which only selects between them.
        credit_hdr[c] <= emitted ? added_hdr[c] : credit_hdr[c] + added_hdr[c];
        credit_data[c] <= emitted ? added_data[c] : credit_data[c] + added_data[c];
      end
      active_q <= 1'b1;
      if (emit)
        last_class <= emit_class;
      crd_valid <= emit;
      crd_class <= emit_class;
      crd_hdr <= emit_class == CLASS_P ? credit_hdr[0] : (emit_class == CLASS_NP ? credit_hdr[1] : credit_hdr[2]);
      crd_data <= emit_class == CLASS_P ? credit_data[0] : (emit_class == CLASS_NP ? credit_data[1] : credit_data[2]);
    end
  end

  assign crd_active = active_q;

  // CONTAINMENT
  // One timer per queue, because a grant of one queue must not clear the wait of another.
  logic [QUEUES-1:0][15:0] contain_timer;
  logic [QUEUES-1:0]       waiting;

  always_comb begin
    for (int q = 0; q < QUEUES; q++)
      waiting[q] = queue_credit_blocked[q] & ~queue_granted[q] & ~dom_contained[q / 3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contain_timer <= '0;
      dom_contained <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (!waiting[q])
          contain_timer[q] <= 16'd0;
        else if (tx_ready_q)
          contain_timer[q] <= contain_timer[q] + 16'd1;
      end
      for (int d = 0; d < DOMAINS; d++) begin
        logic expired;
        expired = 1'b0;
        for (int c = 0; c < 3; c++)
          expired |= waiting[3 * d + c] & (contain_timer[3 * d + c] >= contain_timeout);
        if (dom_contained[d])
          dom_contained[d] <= ~(release_pulse[d] & dom_empty[d]);
        else
          dom_contained[d] <= expired;
      end
    end
  end

  // DISCARD COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_count_inc <= 5'd0;
    end else begin
      for (int i = 0; i < 5; i++)
        discard_count_inc[i] <= beat_go && hold_sop && hold_discard == 3'(i + 1);
    end
  end

endmodule
