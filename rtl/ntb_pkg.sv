// Shared constants and field helpers of the receive buffer.
package ntb_pkg;

  // SIZING
  localparam int DOMAINS_DEFAULT = 8;
  localparam int DOMAIN_BITS = 4;
  localparam int ENTRIES = 256;
  localparam int SLOTS = 256;
  localparam int MAX_BEATS = 8;

  // CLASSES
  localparam logic [1:0] CLASS_P = 2'd0;
  localparam logic [1:0] CLASS_NP = 2'd1;
  localparam logic [1:0] CLASS_CPL = 2'd2;
  localparam logic [1:0] CLASS_NONE = 2'd3;

  // LANDING POOLS
  localparam int POOL_HDR_P = 16;
  localparam int POOL_HDR_NP = 16;
  localparam int POOL_HDR_CPL = 16;
  localparam int POOL_DATA_P = 60;
  localparam int POOL_DATA_NP = 8;
  localparam int POOL_DATA_CPL = 60;
  localparam int POOL_HDR_TOTAL = POOL_HDR_P + POOL_HDR_NP + POOL_HDR_CPL;
  localparam int POOL_DATA_TOTAL = POOL_DATA_P + POOL_DATA_NP + POOL_DATA_CPL;

  // DISCARD REASONS
  localparam logic [2:0] DISCARD_NONE = 3'd0;
  localparam logic [2:0] DISCARD_NOWIN = 3'd1;
  localparam logic [2:0] DISCARD_NOREQ = 3'd2;
  localparam logic [2:0] DISCARD_TYPE = 3'd3;
  localparam logic [2:0] DISCARD_MALFORMED = 3'd4;
  localparam logic [2:0] DISCARD_CONTAINED = 3'd5;

  // CONTAINMENT
  localparam logic [15:0] CONTAIN_TIMEOUT_RESET = 16'd4096;

  // Reset quotas share what the pools leave over every queue of that kind.
  function automatic logic [7:0] hdr_quota_reset(input int domains);
    return 8'((ENTRIES - POOL_HDR_TOTAL) / (3 * domains));
  endfunction

  function automatic logic [8:0] data_quota_reset(input int domains, input logic [1:0] class_code);
    if (class_code == CLASS_NP)
      return 9'd0;
    return 9'((SLOTS - POOL_DATA_TOTAL) / (2 * domains));
  endfunction

  function automatic logic [7:0] pool_hdr(input logic [1:0] class_code);
    case (class_code)
      CLASS_P: return 8'(POOL_HDR_P);
      CLASS_NP: return 8'(POOL_HDR_NP);
      default: return 8'(POOL_HDR_CPL);
    endcase
  endfunction

  function automatic logic [8:0] pool_data(input logic [1:0] class_code);
    case (class_code)
      CLASS_P: return 9'(POOL_DATA_P);
      CLASS_NP: return 9'(POOL_DATA_NP);
      default: return 9'(POOL_DATA_CPL);
    endcase
  endfunction

  // HEADER FIELDS
  // Each helper reads a few bits of the whole header, which lint reports as unused.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] hdr_fmt(input logic [127:0] hdr);
    return hdr[31:29];
  endfunction

  function automatic logic [4:0] hdr_type(input logic [127:0] hdr);
    return hdr[28:24];
  endfunction

  function automatic logic hdr_ido(input logic [127:0] hdr);
    return hdr[18];
  endfunction

  function automatic logic hdr_ro(input logic [127:0] hdr);
    return hdr[13];
  endfunction

  function automatic logic [9:0] hdr_length(input logic [127:0] hdr);
    return hdr[9:0];
  endfunction

  function automatic logic [15:0] hdr_first_id(input logic [127:0] hdr);
    return hdr[63:48];
  endfunction

  function automatic logic [15:0] hdr_cpl_requester(input logic [127:0] hdr);
    return hdr[95:80];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [3:0] id_hash(input logic [15:0] id);
    return id[3:0] ^ id[7:4] ^ id[11:8] ^ id[15:12];
  endfunction

endpackage
