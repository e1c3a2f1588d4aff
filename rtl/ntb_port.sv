// Receive-buffer partition serving one x16 port.
module ntb_port
  import ntb_pkg::*;
#(
  parameter int DOMAINS = DOMAINS_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,

  // TEST
  // The scan inputs reach the chains only when layout stitches them.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // INGRESS
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [511:0] rx_data,
  input  logic [127:0] rx_hdr,
  output logic         rx_ready,

  // CREDIT RETURN
  output logic         crd_valid,
  output logic [1:0]   crd_class,
  output logic [7:0]   crd_hdr,
  output logic [8:0]   crd_data,
  output logic         crd_active,

  // EGRESS
  output logic         tx_valid,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [511:0] tx_data,
  output logic [127:0] tx_hdr,
  output logic [3:0]   tx_domain,
  input  logic         tx_ready,

  // EGRESS CREDITS
  input  logic         tx_crd_valid,
  input  logic [3:0]   tx_crd_domain,
  input  logic [1:0]   tx_crd_class,
  input  logic [7:0]   tx_crd_hdr,
  input  logic [8:0]   tx_crd_data,
  output logic         tx_crd_active,

  // LOOKUP
  output logic         lut_valid,
  output logic [7:0]   lut_addr_index,
  output logic [7:0]   lut_rid_index,
  output logic [5:0]   lut_seg_bits,
  output logic         lut_is_cpl,

  // CONFIGURATION
  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic [9:0]   cfg_req_addr,
  input  logic [31:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic [31:0]  cfg_rsp_rdata,
  output logic         cfg_rsp_error
);

  localparam int QUEUES = 3 * DOMAINS;
  localparam int WINDOWS = 2 * DOMAINS;

  // RESET AND READY REGISTERS
  logic port_rst_n;
  logic tx_ready_q;

  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
    tx_ready_q <= tx_ready;
  end

  // Chains are stitched in layout.
  assign scan_out = '0;

  // CONFIGURATION
  logic [3:0]                    src_domain;
  logic [15:0]                   contain_timeout;
  logic [WINDOWS-1:0][63:0]      win_base;
  logic [WINDOWS-1:0][5:0]       win_size_log2;
  logic [WINDOWS-1:0]            win_enable;
  logic [15:0][15:0]             req_rid;
  logic [15:0]                   req_valid;
  logic [QUEUES-1:0][7:0]        quota_hdr;
  logic [QUEUES-1:0][8:0]        quota_data;
  logic [DOMAINS-1:0]            release_pulse;
  logic [DOMAINS-1:0]            contained;
  logic [4:0]                    discard_count_inc;

  ntb_port_cfg #(.DOMAINS(DOMAINS)) u_cfg (
    .clk               (clk),
    .rst_n             (port_rst_n),
    .scan_en           (scan_en),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_rdata     (cfg_rsp_rdata),
    .cfg_rsp_error     (cfg_rsp_error),
    .src_domain        (src_domain),
    .contain_timeout   (contain_timeout),
    .win_base          (win_base),
    .win_size_log2     (win_size_log2),
    .win_enable        (win_enable),
    .req_rid           (req_rid),
    .req_valid         (req_valid),
    .quota_hdr         (quota_hdr),
    .quota_data        (quota_data),
    .release_pulse     (release_pulse),
    .contained         (contained),
    .discard_count_inc (discard_count_inc)
  );

  // INGRESS STREAM
  logic         rxs_valid;
  logic         rxs_ready;
  logic         rxs_sop;
  logic         rxs_eop;
  logic [511:0] rxs_data;
  logic [127:0] rxs_hdr;
  logic [1:0]   rxs_class;
  logic [3:0]   rxs_beats;
  logic         rxs_malformed;
  logic [63:0]  rxs_addr;
  logic [15:0]  rxs_rid;
  logic [15:0]  rxs_cid;

  ntb_rx u_rx (
    .clk           (clk),
    .rst_n         (port_rst_n),
    .scan_en       (scan_en),
    .rx_valid      (rx_valid),
    .rx_sop        (rx_sop),
    .rx_eop        (rx_eop),
    .rx_data       (rx_data),
    .rx_hdr        (rx_hdr),
    .rx_ready      (rx_ready),
    .rxs_valid     (rxs_valid),
    .rxs_ready     (rxs_ready),
    .rxs_sop       (rxs_sop),
    .rxs_eop       (rxs_eop),
    .rxs_data      (rxs_data),
    .rxs_hdr       (rxs_hdr),
    .rxs_class     (rxs_class),
    .rxs_beats     (rxs_beats),
    .rxs_malformed (rxs_malformed),
    .rxs_addr      (rxs_addr),
    .rxs_rid       (rxs_rid),
    .rxs_cid       (rxs_cid)
  );

  // WINDOW MATCH
  logic         mts_valid;
  logic         mts_ready;
  logic         mts_sop;
  logic         mts_eop;
  logic [511:0] mts_data;
  logic [127:0] mts_hdr;
  logic [1:0]   mts_class;
  logic [3:0]   mts_beats;
  // Admission decides on the match results, not on these decoded fields.
  /* verilator lint_off UNUSEDSIGNAL */
  logic         mts_malformed;
  logic [63:0]  mts_addr;
  logic [15:0]  mts_rid;
  logic [15:0]  mts_cid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]   mts_discard;
  logic [3:0]   mts_domain;
  logic [7:0]   mts_route;

  ntb_window_match #(.DOMAINS(DOMAINS)) u_match (
    .clk           (clk),
    .rst_n         (port_rst_n),
    .scan_en       (scan_en),
    .rxs_valid     (rxs_valid),
    .rxs_ready     (rxs_ready),
    .rxs_sop       (rxs_sop),
    .rxs_eop       (rxs_eop),
    .rxs_data      (rxs_data),
    .rxs_hdr       (rxs_hdr),
    .rxs_class     (rxs_class),
    .rxs_beats     (rxs_beats),
    .rxs_malformed (rxs_malformed),
    .rxs_addr      (rxs_addr),
    .rxs_rid       (rxs_rid),
    .rxs_cid       (rxs_cid),
    .win_base      (win_base),
    .win_size_log2 (win_size_log2),
    .win_enable    (win_enable),
    .req_rid       (req_rid),
    .req_valid     (req_valid),
    .mts_valid     (mts_valid),
    .mts_ready     (mts_ready),
    .mts_sop       (mts_sop),
    .mts_eop       (mts_eop),
    .mts_data      (mts_data),
    .mts_hdr       (mts_hdr),
    .mts_class     (mts_class),
    .mts_beats     (mts_beats),
    .mts_malformed (mts_malformed),
    .mts_addr      (mts_addr),
    .mts_rid       (mts_rid),
    .mts_cid       (mts_cid),
    .mts_discard   (mts_discard),
    .mts_domain    (mts_domain),
    .mts_route     (mts_route)
  );

  // ADMISSION
  logic [7:0]   slot_head;
  logic [8:0]   slot_free_count;
  logic         slot_push_valid;
  logic [511:0] slot_write_data;
  logic [7:0]   entry_head;
  logic [8:0]   entry_free_count;
  logic         entry_take;
  logic         enq_valid;
  logic [3:0]   enq_domain;
  logic [1:0]   enq_class;
  logic [7:0]   enq_entry;
  logic [127:0] enq_hdr;
  logic [7:0]   enq_first_slot;
  logic [3:0]   enq_beats;
  logic [7:0]   enq_route;
  logic [QUEUES-1:0]  queue_credit_blocked;
  logic [QUEUES-1:0]  grant_sel;
  logic [DOMAINS-1:0] dom_empty;
  logic         rel_valid;
  logic [3:0]   rel_domain;
  logic [1:0]   rel_class;
  logic [3:0]   rel_beats;

  ntb_admit #(.DOMAINS(DOMAINS)) u_admit (
    .clk                  (clk),
    .rst_n                (port_rst_n),
    .scan_en              (scan_en),
    .mts_valid            (mts_valid),
    .mts_ready            (mts_ready),
    .mts_sop              (mts_sop),
    .mts_eop              (mts_eop),
    .mts_data             (mts_data),
    .mts_hdr              (mts_hdr),
    .mts_class            (mts_class),
    .mts_beats            (mts_beats),
    .mts_discard          (mts_discard),
    .mts_domain           (mts_domain),
    .mts_route            (mts_route),
    .quota_hdr            (quota_hdr),
    .quota_data           (quota_data),
    .contain_timeout      (contain_timeout),
    .release_pulse        (release_pulse),
    .discard_count_inc    (discard_count_inc),
    .slot_head            (slot_head),
    .slot_free_count      (slot_free_count),
    .slot_push_valid      (slot_push_valid),
    .slot_write_data      (slot_write_data),
    .entry_head           (entry_head),
    .entry_free_count     (entry_free_count),
    .entry_take           (entry_take),
    .enq_valid            (enq_valid),
    .enq_domain           (enq_domain),
    .enq_class            (enq_class),
    .enq_entry            (enq_entry),
    .enq_hdr              (enq_hdr),
    .enq_first_slot       (enq_first_slot),
    .enq_beats            (enq_beats),
    .enq_route            (enq_route),
    .dom_contained        (contained),
    .queue_credit_blocked (queue_credit_blocked),
    .queue_granted        (grant_sel),
    .dom_empty            (dom_empty),
    .tx_ready_q           (tx_ready_q),
    .rel_valid            (rel_valid),
    .rel_domain           (rel_domain),
    .rel_class            (rel_class),
    .rel_beats            (rel_beats),
    .crd_valid            (crd_valid),
    .crd_class            (crd_class),
    .crd_hdr              (crd_hdr),
    .crd_data             (crd_data),
    .crd_active           (crd_active)
  );

  // SLOT STORE AND ENTRY ALLOCATION
  logic         rd_valid;
  logic [7:0]   rd_slot;
  logic [7:0]   rd_next;
  logic [511:0] rd_data;
  logic         entry_release;
  logic [7:0]   entry_release_id;

  ntb_slot_store u_store (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .slot_head       (slot_head),
    .slot_free_count (slot_free_count),
    .slot_push_valid (slot_push_valid),
    .slot_write_data (slot_write_data),
    .rd_valid        (rd_valid),
    .rd_slot         (rd_slot),
    .rd_next         (rd_next),
    .rd_data         (rd_data)
  );

  ntb_entry_alloc u_entries (
    .clk              (clk),
    .rst_n            (port_rst_n),
    .entry_head       (entry_head),
    .entry_free_count (entry_free_count),
    .entry_take       (entry_take),
    .entry_release    (entry_release),
    .entry_release_id (entry_release_id)
  );

  // EGRESS CREDITS
  logic [QUEUES-1:0][7:0] ecrd_hdr;
  logic [QUEUES-1:0][9:0] ecrd_data;
  logic [QUEUES-1:0]      ecrd_take_hit;
  logic [QUEUES-1:0][3:0] head_beats;

  ntb_egress_credit #(.DOMAINS(DOMAINS)) u_credit (
    .clk             (clk),
    .rst_n           (port_rst_n),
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
  logic         tx_grant_ready;

  // QUEUES AND ARBITER
  logic [QUEUES-1:0]      grant_hit;
  logic [QUEUES-1:0]      head_valid_next;
  logic [QUEUES-1:0][3:0] head_beats_next;
  logic [QUEUES-1:0]      order_ok_next;

  ntb_queue #(.DOMAINS(DOMAINS)) u_queue (
    .clk             (clk),
    .rst_n           (port_rst_n),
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
    .rst_n                (port_rst_n),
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
    .dom_contained        (contained),
    .queue_credit_blocked (queue_credit_blocked)
  );


  // BEAT SCHEDULER
  ntb_tx #(.DOMAINS(DOMAINS)) u_tx (
    .clk              (clk),
    .rst_n            (port_rst_n),
    .scan_en          (scan_en),
    .gnt_valid        (gnt_valid),
    .gnt_domain       (gnt_domain),
    .gnt_class        (gnt_class),
    .gnt_flush        (gnt_flush),
    .gnt_entry        (gnt_entry),
    .gnt_hdr          (gnt_hdr),
    .gnt_first_slot   (gnt_first_slot),
    .gnt_beats        (gnt_beats),
    .gnt_route        (gnt_route),
    .tx_grant_ready   (tx_grant_ready),
    .rd_valid         (rd_valid),
    .rd_slot          (rd_slot),
    .rd_next          (rd_next),
    .rd_data          (rd_data),
    .rel_valid        (rel_valid),
    .rel_domain       (rel_domain),
    .rel_class        (rel_class),
    .rel_beats        (rel_beats),
    .entry_release    (entry_release),
    .entry_release_id (entry_release_id),
    .win_size_log2    (win_size_log2),
    .src_domain       (src_domain),
    .tx_ready_q       (tx_ready_q),
    .tx_valid         (tx_valid),
    .tx_sop           (tx_sop),
    .tx_eop           (tx_eop),
    .tx_data          (tx_data),
    .tx_hdr           (tx_hdr),
    .tx_domain        (tx_domain),
    .lut_valid        (lut_valid),
    .lut_addr_index   (lut_addr_index),
    .lut_rid_index    (lut_rid_index),
    .lut_seg_bits     (lut_seg_bits),
    .lut_is_cpl       (lut_is_cpl)
  );

endmodule
