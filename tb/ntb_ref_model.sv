// Reference model of the receive buffer as seen at the pins of the top.
package ntb_ref_model;

  import ntb_pkg::*;

  // SIZES
  localparam int PORTS = 4;
  localparam int DOMAINS = DOMAINS_DEFAULT;
  localparam int WINDOWS = 2 * DOMAINS;
  localparam int REQUESTERS = 16;
  localparam int CLASSES = 3;
  localparam int DISCARD_KINDS = 6;

  typedef logic [511:0] beat_t;

  // LANDING POOLS AND RESET QUOTAS
  // Kept apart from the RTL package, so that a change there cannot move what the bench checks.
  localparam int POOL_HEADERS_P = 16;
  localparam int POOL_HEADERS_NP = 16;
  localparam int POOL_HEADERS_CPL = 16;
  localparam int POOL_SLOTS_P = 60;
  localparam int POOL_SLOTS_NP = 8;
  localparam int POOL_SLOTS_CPL = 60;
  localparam int POOL_HEADERS_TOTAL = POOL_HEADERS_P + POOL_HEADERS_NP + POOL_HEADERS_CPL;
  localparam int POOL_SLOTS_TOTAL = POOL_SLOTS_P + POOL_SLOTS_NP + POOL_SLOTS_CPL;

  function automatic int pool_headers(input int c);
    if (c == CLASS_NP)
      return POOL_HEADERS_NP;
    return (c == CLASS_P) ? POOL_HEADERS_P : POOL_HEADERS_CPL;
  endfunction

  function automatic int pool_slots(input int c);
    if (c == CLASS_NP)
      return POOL_SLOTS_NP;
    return (c == CLASS_P) ? POOL_SLOTS_P : POOL_SLOTS_CPL;
  endfunction

  function automatic int reset_header_quota();
    return (ENTRIES - POOL_HEADERS_TOTAL) / (3 * DOMAINS);
  endfunction

  function automatic int reset_data_quota(input int c);
    if (c == CLASS_NP)
      return 0;
    return (SLOTS - POOL_SLOTS_TOTAL) / (2 * DOMAINS);
  endfunction

  // A queue's charges beyond its quota sit in the pool. Admission fills the quota first and a departure
  // empties the pool first, so this holds whenever the quota has not changed.
  function automatic int pool_share(input int charged, input int quota);
    return (charged > quota) ? charged - quota : 0;
  endfunction

  // HEADER BUILDERS
  function automatic logic [31:0] dword0(input logic [2:0] fmt, input logic [4:0] kind, input bit ido,
                                         input bit ro, input int length_dw);
    logic [31:0] dw;
    dw = '0;
    dw[31:29] = fmt;
    dw[28:24] = kind;
    dw[18] = ido;
    dw[13] = ro;
    dw[9:0] = length_dw[9:0];
    return dw;
  endfunction

  function automatic logic [127:0] request_header(input bit write, input bit four_dw, input logic [63:0] address,
                                                  input int length_dw, input logic [15:0] requester,
                                                  input logic [7:0] tag, input bit ido, input bit ro);
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    logic [31:0] dw3;
    dw0 = dword0({1'b0, write, four_dw}, 5'b00000, ido, ro, length_dw);
    dw1 = {requester, tag, (length_dw == 1) ? 4'h0 : 4'hF, 4'hF};
    if (four_dw) begin
      dw2 = address[63:32];
      dw3 = {address[31:2], 2'b00};
    end else begin
      dw2 = {address[31:2], 2'b00};
      dw3 = '0;
    end
    return {dw3, dw2, dw1, dw0};
  endfunction

  function automatic logic [127:0] completion_header(input bit with_data, input logic [15:0] completer,
                                                     input logic [15:0] requester, input logic [7:0] tag,
                                                     input int length_dw, input bit ido, input bit ro);
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    dw0 = dword0(with_data ? 3'b010 : 3'b000, 5'b01010, ido, ro, with_data ? length_dw : 0);
    dw1 = {completer, 3'b000, 1'b0, 12'((length_dw == 0 ? 1024 : length_dw) * 4)};
    dw2 = {requester, tag, 8'h00};
    return {32'h0, dw2, dw1, dw0};
  endfunction

  // Any TLP type outside the four carried ones; a message is posted at the transaction layer.
  function automatic logic [127:0] message_header(input logic [15:0] requester, input logic [7:0] tag);
    logic [31:0] dw0;
    dw0 = dword0(3'b001, 5'b10000, 1'b0, 1'b0, 0);
    return {32'h0, 32'h0, requester, tag, 8'h00, dw0};
  endfunction

  // Class of a header as the transaction layer counts credits, or CLASS_NONE.
  function automatic int header_class(input logic [127:0] hdr);
    logic [2:0] fmt;
    logic [4:0] kind;
    fmt = hdr[31:29];
    kind = hdr[28:24];
    if (kind == 5'b00000 && fmt[2:1] == 2'b00)
      return CLASS_NP;
    if (kind == 5'b00000 && fmt[2:1] == 2'b01)
      return CLASS_P;
    if (kind == 5'b01010 && (fmt == 3'b000 || fmt == 3'b010))
      return CLASS_CPL;
    if (kind[4:3] == 2'b10)
      return CLASS_P;
    return CLASS_NONE;
  endfunction

  function automatic bit header_carried(input logic [127:0] hdr);
    logic [2:0] fmt;
    logic [4:0] kind;
    fmt = hdr[31:29];
    kind = hdr[28:24];
    if (kind == 5'b00000 && fmt[2] == 1'b0)
      return 1'b1;
    return kind == 5'b01010 && (fmt == 3'b000 || fmt == 3'b010);
  endfunction

  function automatic int payload_beats(input logic [127:0] hdr);
    int length_dw;
    if (!hdr[30])
      return 0;
    length_dw = (hdr[9:0] == 10'd0) ? 1024 : int'(hdr[9:0]);
    return (length_dw + 15) / 16;
  endfunction

  function automatic int payload_bytes(input logic [127:0] hdr);
    if (!hdr[30])
      return 0;
    return ((hdr[9:0] == 10'd0) ? 1024 : int'(hdr[9:0])) * 4;
  endfunction

  // TLP RECORD
  class tlp;
    int id;
    int port;
    int rx_seq;
    logic [127:0] hdr;
    beat_t data[$];
    int beats;
    int credit_class;
    int discard;
    int domain;
    int out_class;
    logic [127:0] hdr_out;
    logic [127:0] hdr_alt;
    bit has_alt;
    bit optional;
    int group;
    int variant;
    logic [15:0] requester;
    logic [15:0] completer;
    bit ido;
    bit ro;
    longint sent_cycle;

    function int wire_beats();
      return (beats == 0) ? 1 : beats;
    endfunction
  endclass

  // MODEL
  class ntb_model;

    // port registers
    logic [3:0] src_domain[PORTS];
    logic [63:0] win_base[PORTS][WINDOWS];
    int win_size[PORTS][WINDOWS];
    bit win_enable[PORTS][WINDOWS];
    logic [15:0] req_rid[PORTS][REQUESTERS];
    bit req_valid[PORTS][REQUESTERS];
    int quota_hdr[PORTS][DOMAINS][CLASSES];
    int quota_data[PORTS][DOMAINS][CLASSES];
    bit contained[PORTS][DOMAINS];
    longint discards[PORTS][DISCARD_KINDS];

    // top registers and tables
    logic [7:0] proxy_bus[16];
    logic [63:0] addr_lut[256];
    bit addr_lut_known[256];
    logic [31:0] rid_lut[256];
    bit rid_lut_known[256];

    // expected departures by port, domain and class
    tlp expected[PORTS][DOMAINS][CLASSES][$];
    int departed[PORTS];
    int dropped_optional[PORTS][DISCARD_KINDS];
    bit group_new_seen[PORTS][8];
    bit group_old_dropped[PORTS][8];
    int group_old_count[8];
    int group_new_count[8];
    int last_variant[PORTS][8];

    int errors;
    string last_error;

    function new();
      errors = 0;
      for (int g = 0; g < 8; g++) begin
        group_old_count[g] = 0;
        group_new_count[g] = 0;
      end
      for (int p = 0; p < PORTS; p++)
        departed[p] = 0;
      for (int i = 0; i < 256; i++) begin
        addr_lut_known[i] = 0;
        rid_lut_known[i] = 0;
        addr_lut[i] = '0;
        rid_lut[i] = '0;
      end
      for (int d = 0; d < 16; d++)
        proxy_bus[d] = '0;
      for (int p = 0; p < PORTS; p++)
        core_reset(p);
    endfunction

    function void error(input string text);
      errors++;
      last_error = text;
      $display("BENCH FAIL model: %s", text);
    endfunction

    // Core reset puts every port register back and empties the queues.
    function void core_reset(input int p);
      src_domain[p] = '0;
      for (int w = 0; w < WINDOWS; w++) begin
        win_base[p][w] = '0;
        win_size[p][w] = 12;
        win_enable[p][w] = 0;
      end
      for (int i = 0; i < REQUESTERS; i++) begin
        req_rid[p][i] = '0;
        req_valid[p][i] = 0;
      end
      for (int d = 0; d < DOMAINS; d++) begin
        contained[p][d] = 0;
        for (int c = 0; c < CLASSES; c++) begin
          quota_hdr[p][d][c] = reset_header_quota();
          quota_data[p][d][c] = reset_data_quota(c);
          expected[p][d][c] = {};
        end
      end
      for (int k = 0; k < DISCARD_KINDS; k++) begin
        discards[p][k] = 0;
        dropped_optional[p][k] = 0;
      end
      for (int g = 0; g < 8; g++) begin
        group_new_seen[p][g] = 0;
        group_old_dropped[p][g] = 0;
        last_variant[p][g] = 0;
      end
    endfunction

    // ROUTING
    function void route(input tlp t);
      int cls;
      int hit;
      int slot;
      int size_log2;
      int segment_bits;
      logic [63:0] address;
      logic [63:0] mask;
      logic [63:0] translated;
      logic [7:0] index;
      logic [7:0] rid_index;
      logic [15:0] proxy;
      logic [127:0] out;
      int p;

      p = t.port;
      t.discard = DISCARD_NONE;
      t.domain = 0;
      t.has_alt = 0;
      t.hdr_alt = '0;
      t.beats = payload_beats(t.hdr);
      t.credit_class = header_class(t.hdr);
      t.ido = t.hdr[18];
      t.ro = t.hdr[13];
      t.requester = t.hdr[63:48];
      t.completer = t.hdr[63:48];
      out = t.hdr;

      if (!header_carried(t.hdr)) begin
        t.discard = DISCARD_TYPE;
        return;
      end
      if (t.beats > MAX_BEATS) begin
        t.discard = DISCARD_MALFORMED;
        return;
      end
      cls = header_class(t.hdr);
      t.out_class = cls;

      if (cls == CLASS_CPL) begin
        t.requester = t.hdr[95:80];
        t.domain = int'(t.requester[7:4]);
        if (t.domain >= DOMAINS) begin
          t.discard = DISCARD_NOWIN;
          return;
        end
        if (contained[p][t.domain]) begin
          t.discard = DISCARD_CONTAINED;
          return;
        end
        rid_index = t.requester[7:0];
        if (!rid_lut_known[rid_index])
          error($sformatf("bench used requester-ID LUT entry %0d before writing it", rid_index));
        out[95:80] = rid_lut[rid_index][15:0];
        t.hdr_out = out;
        return;
      end

      if (t.hdr[29])
        address = {t.hdr[95:64], t.hdr[127:98], 2'b00};
      else
        address = {32'h0, t.hdr[95:66], 2'b00};
      hit = -1;
      for (int w = WINDOWS - 1; w >= 0; w--) begin
        size_log2 = win_size[p][w];
        mask = ~64'h0 << size_log2;
        if (win_enable[p][w] && ((address & mask) == (win_base[p][w] & mask)))
          hit = w;
      end
      if (hit < 0) begin
        t.discard = DISCARD_NOWIN;
        return;
      end
      slot = -1;
      for (int i = REQUESTERS - 1; i >= 0; i--)
        if (req_valid[p][i] && req_rid[p][i] == t.requester)
          slot = i;
      if (slot < 0) begin
        t.discard = DISCARD_NOREQ;
        return;
      end
      t.domain = hit / 2;
      if (contained[p][t.domain]) begin
        t.discard = DISCARD_CONTAINED;
        return;
      end

      size_log2 = win_size[p][hit];
      segment_bits = size_log2 - 3;
      index = {4'(t.domain), 1'(hit % 2), 3'(address >> segment_bits)};
      if (!addr_lut_known[index])
        error($sformatf("bench used address LUT entry %0d before writing it", index));
      mask = ~64'h0 << segment_bits;
      translated = (addr_lut[index] & mask) | (address & ~mask);
      rid_index = {src_domain[p], 4'(slot)};
      if (!rid_lut_known[rid_index])
        error($sformatf("bench used requester-ID LUT entry %0d before writing it", rid_index));
      proxy = {proxy_bus[t.domain], rid_lut[rid_index][23:16]};
      out[63:48] = proxy;
      if (t.hdr[29]) begin
        out[95:64] = translated[63:32];
        out[127:98] = translated[31:2];
      end else begin
        out[95:66] = translated[31:2];
      end
      t.hdr_out = out;
    endfunction

    // Routes the TLP once more as if one LUT entry held another value, for updates racing lookups.
    function logic [127:0] route_with_lut(input tlp t, input int index, input logic [63:0] value,
                                          input bit rid_table);
      logic [63:0] saved_addr;
      logic [31:0] saved_rid;
      tlp copy;
      copy = new();
      copy.port = t.port;
      copy.hdr = t.hdr;
      saved_addr = addr_lut[index];
      saved_rid = rid_lut[index];
      if (rid_table)
        rid_lut[index] = value[31:0];
      else
        addr_lut[index] = value;
      route(copy);
      addr_lut[index] = saved_addr;
      rid_lut[index] = saved_rid;
      return copy.hdr_out;
    endfunction

    // ARRIVAL
    function void arrive(input tlp t);
      if (t.discard != DISCARD_NONE) begin
        discards[t.port][t.discard]++;
        return;
      end
      push_expected(t);
    endfunction

    // Each queue of the array is copied, changed and written back, because Verilator 5.046 loses or
    // repeats entries when a queue in an array is pushed or popped in place.
    function void push_expected(input tlp t);
      tlp queue[$];
      queue = expected[t.port][t.domain][t.out_class];
      queue.push_back(t);
      expected[t.port][t.domain][t.out_class] = queue;
    endfunction

    function tlp pop_expected(input int p, input int d, input int c);
      tlp queue[$];
      tlp t;
      queue = expected[p][d][c];
      t = queue.pop_front();
      expected[p][d][c] = queue;
      return t;
    endfunction

    function int outstanding(input int p);
      int total;
      total = 0;
      for (int d = 0; d < DOMAINS; d++)
        for (int c = 0; c < CLASSES; c++)
          total += expected[p][d][c].size();
      return total;
    endfunction

    function int outstanding_required(input int p);
      int total;
      total = 0;
      for (int d = 0; d < DOMAINS; d++)
        for (int c = 0; c < CLASSES; c++)
          for (int i = 0; i < expected[p][d][c].size(); i++)
            if (!expected[p][d][c][i].optional)
              total++;
      return total;
    endfunction

    function int outstanding_all();
      int total;
      total = 0;
      for (int p = 0; p < PORTS; p++)
        total += outstanding(p);
      return total;
    endfunction

    function int outstanding_domain(input int p, input int d);
      return expected[p][d][0].size() + expected[p][d][1].size() + expected[p][d][2].size();
    endfunction

    // Contained domains are flushed without a beat on egress.
    function void flush_domain(input int p, input int d);
      for (int c = 0; c < CLASSES; c++)
        expected[p][d][c] = {};
    endfunction

    // Drops every expectation of a port whose core was reset.
    function void flush_port(input int p);
      for (int d = 0; d < DOMAINS; d++)
        flush_domain(p, d);
    endfunction

    // UPDATE RACES
    // Variant 1 saw the table before the update and variant 2 after it; a port never goes back.
    function void note_variant(input tlp t, input logic [127:0] hdr);
      int variant;
      variant = t.variant;
      if (t.has_alt && t.hdr_out != t.hdr_alt)
        variant = (hdr == t.hdr_alt) ? 2 : 1;
      if (variant == 2) begin
        group_new_seen[t.port][t.group] = 1;
        group_new_count[t.group]++;
      end else if (variant == 1) begin
        group_old_count[t.group]++;
        if (group_new_seen[t.port][t.group] || group_old_dropped[t.port][t.group])
          error($sformatf("port %0d TLP %0d: old table state seen after the new one", t.port, t.id));
      end
      last_variant[t.port][t.group] = variant;
    endfunction

    function void drop_optional(input tlp t);
      dropped_optional[t.port][t.discard]++;
      if (t.variant == 1)
        group_old_dropped[t.port][t.group] = 1;
      if (t.variant == 2 && group_new_seen[t.port][t.group])
        error($sformatf("port %0d TLP %0d: new table state lost after it was seen", t.port, t.id));
    endfunction

    // DEPARTURE
    function bit payload_equal(input tlp t, input beat_t beats[$], output string why);
      int bytes;
      int last_bytes;
      beat_t mask;
      why = "";
      if (beats.size() != t.wire_beats()) begin
        why = $sformatf("%0d beats on egress, %0d expected", beats.size(), t.wire_beats());
        return 0;
      end
      if (t.beats == 0)
        return 1;
      bytes = payload_bytes(t.hdr);
      for (int b = 0; b < t.beats; b++) begin
        last_bytes = bytes - 64 * b;
        mask = (last_bytes >= 64) ? ~beat_t'(0) : ~(~beat_t'(0) << (8 * last_bytes));
        if ((beats[b] & mask) != (t.data[b] & mask)) begin
          why = $sformatf("payload beat %0d differs: got %h expected %h", b, beats[b] & mask, t.data[b] & mask);
          return 0;
        end
      end
      return 1;
    endfunction

    function bit header_matches(input tlp t, input logic [127:0] hdr);
      return hdr == t.hdr_out || (t.has_alt && hdr == t.hdr_alt);
    endfunction

    // An earlier posted TLP still queued blocks this one unless an exemption of its class applies. IDO
    // compares requester-ID buckets, so it never lets a TLP pass one of the same requester.
    function void check_order(input tlp t);
      tlp posted;
      if (t.out_class == CLASS_P)
        return;
      for (int i = 0; i < expected[t.port][t.domain][CLASS_P].size(); i++) begin
        posted = expected[t.port][t.domain][CLASS_P][i];
        if (posted.rx_seq > t.rx_seq || posted.optional)
          continue;
        if (t.out_class == CLASS_NP) begin
          if (t.ido && id_hash(posted.requester) != id_hash(t.requester))
            continue;
        end else begin
          if (t.ro)
            continue;
          if (t.ido && id_hash(posted.requester) != id_hash(t.completer))
            continue;
        end
        error($sformatf("port %0d domain %0d: %s TLP %0d passed earlier posted TLP %0d", t.port, t.domain,
                        (t.out_class == CLASS_NP) ? "non-posted" : "completion", t.id, posted.id));
        return;
      end
    endfunction

    function tlp depart(input int p, input int domain, input logic [127:0] hdr, input beat_t beats[$]);
      int cls;
      int match;
      string why;
      tlp t;
      cls = header_class(hdr);
      if (cls == CLASS_NONE || !header_carried(hdr)) begin
        error($sformatf("port %0d: TLP of uncarried type on egress, header %h", p, hdr));
        return null;
      end
      if (domain >= DOMAINS) begin
        error($sformatf("port %0d: egress domain %0d out of range", p, domain));
        return null;
      end
      match = -1;
      for (int i = 0; i < expected[p][domain][cls].size(); i++) begin
        t = expected[p][domain][cls][i];
        if (header_matches(t, hdr)) begin
          match = i;
          break;
        end
        if (!t.optional)
          break;
      end
      if (match < 0) begin
        if (expected[p][domain][cls].size() == 0)
          error($sformatf("port %0d domain %0d class %0d: unexpected TLP, header %h", p, domain, cls, hdr));
        else
          error($sformatf("port %0d domain %0d class %0d: header %h, expected %h (TLP %0d of %0d queued)", p,
                          domain, cls, hdr, expected[p][domain][cls][0].hdr_out, expected[p][domain][cls][0].id,
                          expected[p][domain][cls].size()));
        return null;
      end
      for (int i = 0; i < match; i++)
        drop_optional(pop_expected(p, domain, cls));
      t = expected[p][domain][cls][0];
      check_order(t);
      void'(pop_expected(p, domain, cls));
      if (!payload_equal(t, beats, why))
        error($sformatf("port %0d TLP %0d: %s", p, t.id, why));
      if (t.beats == 0 && beats.size() == 1 && beats[0] !== '0)
        error($sformatf("port %0d TLP %0d: data of a header-only TLP is not driven 0", p, t.id));
      if (t.group > 0)
        note_variant(t, hdr);
      departed[p]++;
      return t;
    endfunction

    // Optional TLPs left at rest were discarded; they count under the reason they carry.
    function void settle_optional(input int p);
      tlp t;
      for (int d = 0; d < DOMAINS; d++)
        for (int c = 0; c < CLASSES; c++)
          while (expected[p][d][c].size() > 0 && expected[p][d][c][0].optional)
            drop_optional(pop_expected(p, d, c));
    endfunction

  endclass

endpackage
