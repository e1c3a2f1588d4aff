// Beat scheduler that reads granted TLPs out of the slots and drives the north boundary.
module ntb_tx #(
  parameter int DOMAINS = ntb_pkg::DOMAINS_DEFAULT
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // grant bundle
  input  logic                         gnt_valid,
  input  logic [3:0]                   gnt_domain,
  input  logic [1:0]                   gnt_class,
  input  logic                         gnt_flush,
  input  logic [7:0]                   gnt_entry,
  input  logic [127:0]                 gnt_hdr,
  input  logic [7:0]                   gnt_first_slot,
  input  logic [3:0]                   gnt_beats,
  input  logic [7:0]                   gnt_route,
  output logic                         tx_grant_ready,

  // slot reads
  output logic                         rd_valid,
  output logic [7:0]                   rd_slot,
  input  logic [7:0]                   rd_next,
  input  logic [511:0]                 rd_data,

  // releases
  output logic                         rel_valid,
  output logic [3:0]                   rel_domain,
  output logic [1:0]                   rel_class,
  output logic [3:0]                   rel_beats,
  output logic                         entry_release,
  output logic [7:0]                   entry_release_id,

  // configuration
  input  logic [2*DOMAINS-1:0][5:0]    win_size_log2,
  input  logic [3:0]                   src_domain,

  // switch core
  input  logic                         tx_ready_q,
  output logic                         tx_valid,
  output logic                         tx_sop,
  output logic                         tx_eop,
  output logic [511:0]                 tx_data,
  output logic [127:0]                 tx_hdr,
  output logic [3:0]                   tx_domain,

  // lookup
  output logic                         lut_valid,
  output logic [7:0]                   lut_addr_index,
  output logic [7:0]                   lut_rid_index,
  output logic [5:0]                   lut_seg_bits,
  output logic                         lut_is_cpl
);

  // Back-pressure. The switch core drops tx_ready in cycle T. The top and the
  // partition each register it, so tx_ready_q is first low in T+2 and the last
  // slot read is issued in T+1. A read in cycle R leaves the top's pins in
  // R+4, which puts the reads of T-4 to T+1 on the pins from T on: 6 beats
  // after the drop against the 8 that the switch core accepts. Headers and sop
  // beats start only while tx_ready_q is high, so a grant that meets a low
  // tx_ready_q waits in the parked stage and adds no beat.

  // current TLP, being read
  logic [3:0] cur_left;
  logic [7:0] cur_slot;
  logic       cur_flush;
  logic [3:0] cur_domain;
  logic [1:0] cur_class;
  logic [3:0] cur_beats;
  logic [7:0] cur_entry;

  // parked TLP, header loaded and waiting to start
  logic       park_valid;
  logic       park_flush;
  logic [7:0] park_first_slot;
  logic [3:0] park_beats;
  logic [3:0] park_domain;
  logic [1:0] park_class;
  logic [7:0] park_entry;

  // start candidate
  logic       start_valid;
  logic       start_flush;
  logic [7:0] start_first_slot;
  logic [3:0] start_beats;
  logic [3:0] start_domain;
  logic [1:0] start_class;
  logic [7:0] start_entry;
  logic       start_zero;
  logic [3:0] start_total;

  logic       start;
  logic       follow;
  logic       last_beat;
  logic       park;
  logic [3:0] left_next;
  logic       park_valid_next;
  logic       grant_room;

  logic       beat_valid;
  logic       beat_sop;
  logic       beat_eop;
  logic       beat_zero;

  logic       header_load;
  logic       header_clk;
  logic       data_clk;
  logic [4:0] window;
  logic [5:0] window_size;

  // START SELECTION
  // A parked TLP and a new grant never meet, because tx_grant_ready stays low
  // while one is parked.
  assign start_valid = park_valid || gnt_valid;
  assign start_flush = park_valid ? park_flush : gnt_flush;
  assign start_first_slot = park_valid ? park_first_slot : gnt_first_slot;
  assign start_beats = park_valid ? park_beats : gnt_beats;
  assign start_domain = park_valid ? park_domain : gnt_domain;
  assign start_class = park_valid ? park_class : gnt_class;
  assign start_entry = park_valid ? park_entry : gnt_entry;
  assign start_zero = start_beats == 4'd0;
  assign start_total = start_zero ? 4'd1 : start_beats;

  assign start = start_valid && cur_left == 4'd0 && (start_flush || tx_ready_q);
  assign follow = cur_left != 4'd0 && (cur_flush || tx_ready_q);
  assign park = gnt_valid && !start;
  assign last_beat = (follow && cur_left == 4'd1) || (start && start_total == 4'd1);

  // SLOT READS
  assign rd_valid = follow || (start && !start_zero);
  assign rd_slot = follow ? cur_slot : start_first_slot;

  always_comb begin
    left_next = cur_left;
    if (start)
      left_next = start_total - 4'd1;
    else if (follow)
      left_next = cur_left - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cur_left <= '0;
    else
      cur_left <= left_next;
  end

  always_ff @(posedge clk) begin
    if (rd_valid)
      cur_slot <= rd_next;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cur_flush <= start_flush;
      cur_domain <= start_domain;
      cur_class <= start_class;
      cur_beats <= start_beats;
      cur_entry <= start_entry;
    end
  end

  // PARKED STAGE
  assign park_valid_next = park || (park_valid && !start);

  always_ff @(posedge clk) begin
    if (!rst_n)
      park_valid <= 1'b0;
    else
      park_valid <= park_valid_next;
  end

  always_ff @(posedge clk) begin
    if (park) begin
      park_flush <= gnt_flush;
      park_first_slot <= gnt_first_slot;
      park_beats <= gnt_beats;
      park_domain <= gnt_domain;
      park_class <= gnt_class;
      park_entry <= gnt_entry;
    end
  end

  // GRANT READY
  // A grant arrives a cycle after the arbiter makes it, so the ready is taken
  // back in that cycle by the arriving grant itself.
  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_room <= 1'b0;
    else
      grant_room <= tx_ready_q && !park_valid_next && left_next <= 4'd1;
  end

  assign tx_grant_ready = grant_room && !gnt_valid;

  // RELEASES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      entry_release <= 1'b0;
    end else begin
      rel_valid <= last_beat;
      entry_release <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (last_beat) begin
      rel_domain <= follow ? cur_domain : start_domain;
      rel_class <= follow ? cur_class : start_class;
      rel_beats <= follow ? cur_beats : start_beats;
      entry_release_id <= follow ? cur_entry : start_entry;
    end
  end

  // HEADER AND LOOKUP REGISTERS
  assign header_load = gnt_valid && !gnt_flush;
  assign window = {gnt_domain, gnt_route[3]};

  // Windows past the last domain read as window 0, since no request can name them.
  assign window_size = 32'(window) < 2 * DOMAINS ? win_size_log2[window] : win_size_log2[0];

  ntb_clock_gate u_header_gate (
    .clk_in      (clk),
    .enable      (header_load || !rst_n),
    .test_enable (scan_en),
    .clk_out     (header_clk)
  );

  always_ff @(posedge header_clk) begin
    tx_hdr <= gnt_hdr;
    tx_domain <= gnt_domain;
    lut_addr_index <= {gnt_domain, gnt_route[3:0]};
    lut_rid_index <= gnt_class == ntb_pkg::CLASS_CPL ? gnt_hdr[87:80] : {src_domain, gnt_route[7:4]};
    lut_seg_bits <= window_size - 6'd3;
    lut_is_cpl <= gnt_class == ntb_pkg::CLASS_CPL;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lut_valid <= 1'b0;
    else
      lut_valid <= start && !start_flush;
  end

  // BEAT PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sop <= 1'b0;
      beat_eop <= 1'b0;
      beat_zero <= 1'b0;
    end else begin
      beat_valid <= (follow && !cur_flush) || (start && !start_flush);
      beat_sop <= start && !start_flush;
      beat_eop <= last_beat && (follow ? !cur_flush : !start_flush);
      beat_zero <= start && start_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_sop <= 1'b0;
      tx_eop <= 1'b0;
    end else begin
      tx_valid <= beat_valid;
      tx_sop <= beat_sop;
      tx_eop <= beat_eop;
    end
  end

  ntb_clock_gate u_data_gate (
    .clk_in      (clk),
    .enable      (beat_valid || !rst_n),
    .test_enable (scan_en),
    .clk_out     (data_clk)
  );

  always_ff @(posedge data_clk) begin
    tx_data <= beat_zero ? '0 : rd_data;
  end

  // CHECKS
  // The checks start at the first reset, since a netlist or a random start begins anywhere.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (rst_n == 1'b0) checks_on <= 1'b1;

  grant_while_parked: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !gnt_valid || !park_valid);
  grant_unasked: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !gnt_valid || $past(tx_grant_ready));
  start_too_soon: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !lut_valid || !(start && !start_flush));

endmodule
