// Dequeue arbiter that picks one queue head a cycle by domain, then by class.
module ntb_arbiter #(
  parameter int DOMAINS = ntb_pkg::DOMAINS_DEFAULT,
  localparam int QUEUES = 3 * DOMAINS
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // queue heads as they stand in the next cycle, before this cycle's grant
  input  logic [QUEUES-1:0]         head_valid_next,
  input  logic [QUEUES-1:0][3:0]    head_beats_next,
  input  logic [QUEUES-1:0]         order_ok_next,

  // egress credits
  input  logic [QUEUES-1:0][7:0]    ecrd_hdr,
  input  logic [QUEUES-1:0][9:0]    ecrd_data,
  output logic [QUEUES-1:0]         ecrd_take_hit,

  // grant, in the decision cycle and registered
  input  logic                      tx_grant_ready,
  output logic [QUEUES-1:0]         grant_hit,
  output logic [QUEUES-1:0]         grant_sel,
  output logic                      gnt_valid,
  output logic [3:0]                gnt_domain,
  output logic [1:0]                gnt_class,
  output logic                      gnt_flush,

  // admission and containment
  input  logic [DOMAINS-1:0]        dom_contained,
  output logic [QUEUES-1:0]         queue_credit_blocked
);

  // ELIGIBILITY
  // A contained domain flushes, so its heads skip the credit and ordering checks.
  logic [QUEUES-1:0]  eligible;
  logic [QUEUES-1:0]  eligible_next;
  logic [QUEUES-1:0]  blocked_next;
  logic [DOMAINS-1:0] domain_eligible;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic credit_ok;
      logic present;
      credit_ok = ecrd_hdr[q] != 8'd0 && ecrd_data[q] >= 10'(head_beats_next[q]);
      present = head_valid_next[q] && !grant_hit[q];
      eligible_next[q] = present && (dom_contained[q / 3] || (credit_ok && order_ok_next[q]));
      blocked_next[q] = present && !dom_contained[q / 3] && !credit_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
      domain_eligible <= '0;
      queue_credit_blocked <= '0;
    end else begin
      eligible <= eligible_next;
      queue_credit_blocked <= blocked_next;
      for (int d = 0; d < DOMAINS; d++)
        domain_eligible[d] <= |eligible_next[3 * d +: 3];
    end
  end

  // DOMAIN PICK
  // The domain granted in the last cycle sits out, because its eligibility was computed before
  // that grant took its credits and moved its posted departure count.
  logic [DOMAINS-1:0] last_granted;
  logic [DOMAINS-1:0] priority_mask;    // domains after the last one granted
  logic [DOMAINS-1:0] request;
  logic [DOMAINS-1:0] upper;
  logic [DOMAINS-1:0] upper_first;
  logic [DOMAINS-1:0] request_first;
  logic [DOMAINS-1:0] domain_pick;
  logic [DOMAINS-1:0] domain_grant;

  assign request = domain_eligible & ~last_granted;
  assign upper = request & priority_mask;

  always_comb begin
    logic seen_upper;
    logic seen_request;
    seen_upper = 1'b0;
    seen_request = 1'b0;
    for (int d = 0; d < DOMAINS; d++) begin
      upper_first[d] = upper[d] && !seen_upper;
      request_first[d] = request[d] && !seen_request;
      seen_upper |= upper[d];
      seen_request |= request[d];
    end
  end

  assign domain_pick = |upper ? upper_first : request_first;
  assign domain_grant = tx_grant_ready ? domain_pick : '0;

  // CLASS PICK
  // Every domain picks its class at once from its own pointer, and the domain pick selects one.
  logic [DOMAINS-1:0][2:0] class_last;  // one-hot class of the domain's last grant
  logic [DOMAINS-1:0][2:0] class_pick;

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      logic [2:0] want;
      want = eligible[3 * d +: 3];
      class_pick[d] = 3'b000;
      if (class_last[d][0])
        class_pick[d] = want[1] ? 3'b010 : (want[2] ? 3'b100 : {2'b00, want[0]});
      else if (class_last[d][1])
        class_pick[d] = want[2] ? 3'b100 : (want[0] ? 3'b001 : {1'b0, want[1], 1'b0});
      else
        class_pick[d] = want[0] ? 3'b001 : (want[1] ? 3'b010 : {want[2], 2'b00});
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++)
      grant_hit[q] = domain_grant[q / 3] && class_pick[q / 3][q % 3];
  end

  // CREDIT TAKE
  always_comb begin
    for (int q = 0; q < QUEUES; q++)
      ecrd_take_hit[q] = grant_hit[q] && !dom_contained[q / 3];
  end

  // ROUND ROBIN STATE
  logic [DOMAINS-1:0] mask_next;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int d = 0; d < DOMAINS; d++) begin
      mask_next[d] = seen;
      seen |= domain_pick[d];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_granted <= '0;
      priority_mask <= '0;
      for (int d = 0; d < DOMAINS; d++)
        class_last[d] <= 3'b100;
    end else begin
      last_granted <= domain_grant;
      if (|domain_grant)
        priority_mask <= mask_next;
      for (int d = 0; d < DOMAINS; d++) begin
        if (domain_grant[d])
          class_last[d] <= class_pick[d];
      end
    end
  end

  // GRANT REGISTERS
  logic [3:0] domain_code;
  logic [1:0] class_code;
  logic       flush;

  always_comb begin
    domain_code = 4'd0;
    class_code = 2'd0;
    flush = 1'b0;
    for (int d = 0; d < DOMAINS; d++) begin
      if (domain_pick[d]) begin
        domain_code |= 4'(d);
        class_code |= {class_pick[d][2], class_pick[d][1]};
        flush |= dom_contained[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_sel <= '0;
      gnt_valid <= 1'b0;
      gnt_domain <= 4'd0;
      gnt_class <= 2'd0;
      gnt_flush <= 1'b0;
    end else begin
      grant_sel <= grant_hit;
      gnt_valid <= |domain_grant;
      gnt_domain <= domain_code;
      gnt_class <= class_code;
      gnt_flush <= flush;
    end
  end

  // CHECKS
  // The checks start at the first reset, since a netlist or a random start begins anywhere.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (rst_n == 1'b0) checks_on <= 1'b1;

  one_grant: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) $onehot0(grant_hit));
  grant_of_eligible: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) (grant_hit & ~eligible) == '0);

endmodule
