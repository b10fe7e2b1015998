// ============================================================================
// fte_pkg.sv: widths, entry format and boundary words
// ============================================================================

package fte_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int WAYS        = 4;
  localparam int SLICES      = 4;
  localparam int BUCKETS     = 256;
  localparam int OWNERS      = 256;

  // ---------------------------------------------------------------- fields
  localparam int KEY_W       = 144;
  localparam int SIG_W       = 134;
  localparam int BUCKET_W    = 8;
  localparam int SLICE_W     = 2;
  localparam int CTX_W       = 31;
  localparam int ACTION_W    = 15;
  localparam int OWNER_W     = 8;
  localparam int EPOCH_W     = 4;
  localparam int LSEQ_W      = 6;
  localparam int USEQ_W      = 32;
  localparam int LOOKUP_W    = 176;
  localparam int RESULT_W    = 48;
  localparam int REG_ADDR_W  = 12;
  localparam int REG_DATA_W  = 32;
  localparam int MB_W        = 64;

  // ---------------------------------------------------------------- ECC
  localparam int CODE_DATA_W = 120;
  localparam int CODE_W      = 128;
  localparam int ENTRY_W     = 2 * CODE_DATA_W;

  // ---------------------------------------------------------------- queues
  // Credits on every boundary start at these depths after core reset.
  localparam int XQ_DEPTH    = 8;    // request queue per slice, in the front end
  localparam int SQ_DEPTH    = 8;    // slice request buffer
  localparam int RQ_DEPTH    = 4;    // result queue per slice and lane, in the front end
  localparam int RP_DEPTH    = 6;    // result port buffer per lane (covers the credit loop)
  localparam int MQ_DEPTH    = 4;    // front-end mailbox beat buffer
  localparam int OUTSTANDING = 64;   // lookups per lane, acceptance to delivery

  // ---------------------------------------------------------------- scan
  localparam int PART_CHAINS = 8;
  localparam int TOP_CHAINS  = 8;
  localparam int SCAN_CHAINS = TOP_CHAINS + 5 * PART_CHAINS;

  // ---------------------------------------------------------------- way entry
  typedef struct packed {
    logic [77:0]         reserved;
    logic [EPOCH_W-1:0]  epoch;
    logic [ACTION_W-1:0] action;
    logic [OWNER_W-1:0]  owner;
    logic [SIG_W-1:0]    sig;
    logic                valid;
  } entry_t;

  // ---------------------------------------------------------------- hashed lookup, front end to crossbar
  typedef struct packed {
    logic [CTX_W-1:0]    ctx;
    logic                host;
    logic [LSEQ_W-1:0]   seq;
    logic [SIG_W-1:0]    sig;
    logic [BUCKET_W-1:0] bucket;
  } hreq_t;

  localparam int HREQ_W = $bits(hreq_t);

  // ---------------------------------------------------------------- slice request, crossbar to slice
  typedef struct packed {
    logic  lane;
    hreq_t req;
  } sreq_t;

  localparam int SREQ_W = $bits(sreq_t);

  // ---------------------------------------------------------------- result word
  typedef struct packed {
    logic [CTX_W-1:0]    ctx;
    logic                hit;
    logic                fault;
    logic [ACTION_W-1:0] action;
  } result_t;

  // ---------------------------------------------------------------- slice result, slice to crossbar
  typedef struct packed {
    logic              lane;
    logic [LSEQ_W-1:0] seq;
    result_t           result;
  } sres_t;

  localparam int SRES_W = $bits(sres_t);

  // ---------------------------------------------------------------- update channel
  typedef enum logic [2:0] {
    UP_INSERT = 3'd0,
    UP_DELETE = 3'd1,
    UP_GRANT  = 3'd2,
    UP_LOOKUP = 3'd3,
    UP_EPOCH  = 3'd4
  } up_op_t;

  typedef enum logic [1:0] {
    INJ_NONE   = 2'd0,
    INJ_SINGLE = 2'd1,
    INJ_DOUBLE = 2'd2
  } inj_mode_t;

  typedef struct packed {
    up_op_t              op;
    logic [OWNER_W-1:0]  owner;
    logic [BUCKET_W-1:0] bucket;
    logic [SIG_W-1:0]    sig;
    logic [ACTION_W-1:0] action;
    logic [EPOCH_W-1:0]  epoch;
    logic                grant;
    inj_mode_t           inj_mode;
    logic                inj_word;
    logic [6:0]          inj_bit;
  } up_t;

  localparam int UP_W = $bits(up_t);

  typedef enum logic [1:0] {
    US_DONE      = 2'd0,
    US_FULL      = 2'd1,
    US_NOT_FOUND = 2'd2,
    US_CONFLICT  = 2'd3
  } us_status_t;

  typedef struct packed {
    us_status_t          status;
    logic                hit;
    logic                fault;
    logic [ACTION_W-1:0] action;
  } us_t;

  localparam int US_W = $bits(us_t);

  // ---------------------------------------------------------------- update outcome, as reported in STATUS
  typedef enum logic [2:0] {
    UPD_COMMITTED    = 3'd0,
    UPD_BAD_TAG      = 3'd1,
    UPD_STALE_SEQ    = 3'd2,
    UPD_UNCONFIGURED = 3'd3,
    UPD_FULL         = 3'd4,
    UPD_NOT_FOUND    = 3'd5,
    UPD_CONFLICT     = 3'd6,
    UPD_BAD_MESSAGE  = 3'd7
  } upd_status_t;

  // ---------------------------------------------------------------- mailbox opcodes
  typedef enum logic [3:0] {
    MB_NOP       = 4'd0,
    MB_OWNER_SET = 4'd1,
    MB_INSERT    = 4'd2,
    MB_DELETE    = 4'd3,
    MB_EPOCH     = 4'd4
  } mb_op_t;

endpackage
