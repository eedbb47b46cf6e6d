// Formats shared by the units of the tag-matching engine.
package tme_pkg;

  // SIZES
  localparam int ENDPOINTS       = 16;
  localparam int MATCH_UNITS     = 8;
  localparam int UNIT_ENTRIES    = 1024;
  localparam int QUEUE_DEPTH     = 32;
  localparam int SEQ_BITS        = 7;
  localparam int REPLAY_WINDOW   = 32;
  localparam int IDLE_RUN        = 80;
  localparam int MIN_NET_WORDS   = 16;
  localparam int MAX_FRAME_WORDS = 72;
  localparam int BLOCK_BYTES     = 64;
  localparam int REGION_BLOCKS   = 16;
  localparam int GET_FIRST_BLOCK = 256;
  localparam int RXBUF_BLOCKS    = 384;
  localparam int HOST_QUEUE_CREDITS   = 8;
  localparam int HOST_CONTROL_CREDITS = 16;
  localparam int EAGER_SLOTS     = 16;

  // LINE WORDS
  localparam logic [31:0] WORD_IDLE       = 32'h0000_0000;
  localparam logic [31:0] WORD_TRAIN_A    = 32'hCCCC_CCCC;
  localparam logic [31:0] WORD_TRAIN_MARK = 32'hAAAA_AAAA;
  localparam logic [7:0]  INFO_MAGIC      = 8'h96;

  // FRAME TYPES
  typedef enum logic [3:0] {
    FT_CTRL       = 4'd1,
    FT_EAGER      = 4'd2,
    FT_EAGER_CONT = 4'd3,
    FT_RTS        = 4'd4,
    FT_GET_RESP   = 4'd5,
    FT_GET_REQ    = 4'd6,
    FT_FIN        = 4'd7,
    FT_POST       = 4'd8,
    FT_CANCEL     = 4'd9,
    FT_UBUF_ADD   = 4'd10,
    FT_REG_WR     = 4'd11,
    FT_REG_RD     = 4'd12,
    FT_LAND       = 4'd13,
    FT_COMPLETE   = 4'd14,
    FT_REG_DATA   = 4'd15
  } frame_type_t;

  typedef struct packed {
    frame_type_t          frame_type;
    logic [6:0]           length;
    logic [SEQ_BITS-1:0]  seq;
    logic [SEQ_BITS-1:0]  ack;
    logic                 nak;
    logic [5:0]           reserved;
  } framing_word_t;

  typedef struct packed {
    logic [7:0]           magic;
    logic                 locked;
    logic                 flush;
    logic [SEQ_BITS-1:0]  next_expected;
    logic [14:0]          reserved;
  } train_info_t;

  typedef struct packed {
    logic [7:0]  pool;
    logic        revoke;
    logic        release_;
    logic [5:0]  reserved;
    logic [15:0] count;
  } credit_word_t;

  // CREDIT POOLS
  localparam logic [7:0] POOL_NET_BUFFER  = 8'h00;
  localparam logic [7:0] POOL_NET_MESSAGE = 8'h10;
  localparam logic [7:0] POOL_NET_SLOTS   = 8'h20;
  localparam logic [7:0] POOL_HOST_QUEUE  = 8'h00;
  localparam logic [7:0] POOL_HOST_POSTED = 8'h10;
  localparam logic [7:0] POOL_HOST_CONTROL = 8'h20;

  // HEADER STREAM FROM A LINK RECEIVER
  typedef struct packed {
    logic        start;
    logic        end_;
    logic [1:0]  reserved;
    logic [31:0] word;
  } stream_word_t;

  typedef struct packed {
    frame_type_t frame_type;
    logic [8:0]  bytes;
    logic [8:0]  block;
    logic [9:0]  receive_index;
  } rx_descriptor_t;

  // ENDPOINT QUEUE AND RESULTS
  typedef enum logic [2:0] {
    OP_EAGER  = 3'd0,
    OP_RTS    = 3'd1,
    OP_CONT   = 3'd2,
    OP_POST   = 3'd3,
    OP_CANCEL = 3'd4
  } op_kind_t;

  typedef struct packed {
    logic [15:0] communicator;
    logic [15:0] source;
    logic [31:0] tag;
  } match_key_t;

  typedef struct packed {
    op_kind_t    kind;
    match_key_t  key;
    logic        any_source;
    logic        any_tag;
    logic [14:0] handle;
  } queue_entry_t;

  typedef struct packed {
    op_kind_t    kind;
    logic [4:0]  slot;          // slot[3:0] and last fragment in slot[4]
    logic [8:0]  bytes;
    logic [8:0]  block;
    logic [9:0]  receive_index;
    logic [31:0] length;
    logic [47:0] address;
    logic [14:0] handle;
    logic        cut;           // closes its slot, no payload
    logic [11:0] reserved;
  } op_store_entry_t;

  typedef enum logic [2:0] {
    OUT_MATCHED     = 3'd0,
    OUT_UNEXPECTED  = 3'd1,
    OUT_POSTED      = 3'd2,
    OUT_TOOK        = 3'd3,
    OUT_CANCELLED   = 3'd4,
    OUT_NOT_FOUND   = 3'd5,
    OUT_PASSED      = 3'd6,
    OUT_REFUSED     = 3'd7
  } outcome_t;

  typedef struct packed {
    op_kind_t    kind;
    outcome_t    outcome;
    logic [14:0] handle;
    logic [9:0]  unexpected_index;
    logic        unexpected_kind;
    logic        any_source;
    logic        any_tag;
    match_key_t  key;
  } match_result_t;

  // COMPLETION STATUS
  typedef enum logic [2:0] {
    STATUS_DONE          = 3'd0,
    STATUS_TRUNCATED     = 3'd1,
    STATUS_CANCELLED     = 3'd2,
    STATUS_NOT_CANCELLED = 3'd3,
    STATUS_ABORTED       = 3'd4,
    STATUS_ERROR         = 3'd5
  } status_t;

  // LANDING COMMANDS
  typedef enum logic [1:0] {
    LAND_PAYLOAD  = 2'd0,
    LAND_DROP     = 2'd1,
    LAND_COMPLETE = 2'd2
  } land_op_t;

  typedef struct packed {
    land_op_t    op;
    logic [3:0]  endpoint;
    logic        from_get;       // payload in the get region, not an endpoint region
    logic [8:0]  block;
    logic [8:0]  bytes;
    logic [9:0]  receive_index;
    logic [8:0]  payload_skip;
    logic [8:0]  land_bytes;
    logic [47:0] host_address;
    logic        complete;
    logic        unexpected;
    logic        truncated;
    logic        has_tag;
    logic [14:0] handle;        // or ring index of an unexpected buffer
    logic [15:0] source;
    logic [31:0] length;
    logic [31:0] tag;
    status_t     record_status;
    logic        record_from_ubuf;
    logic [5:0]  record_ring_index;
  } land_command_t;

  // GET WINDOW
  typedef struct packed {
    logic        open;
    logic        fresh;       // a response under the current epoch accepted since it advanced
    logic        marked;      // to be requested again after a retrain
    logic [3:0]  epoch;
    logic [11:0] accepted;    // first byte of the get not accepted
    logic [11:0] end_;        // bytes of the get
    logic        last;        // last get of its transfer
    logic [3:0]  transfer;
  } get_slot_t;

  // ENDPOINT COUNTERS
  // A unit reports the counts of one endpoint a cycle as a bit for each counter, so one
  // operation can raise several (a match that truncates raises both).
  localparam int COUNT_MATCHED        = 0;
  localparam int COUNT_UNEXPECTED     = 1;
  localparam int COUNT_POSTED         = 2;
  localparam int COUNT_CANCEL_FOUND   = 3;
  localparam int COUNT_CANCEL_MISSED  = 4;
  localparam int COUNT_TRUNCATED      = 5;
  localparam int COUNT_GET            = 6;
  localparam int COUNT_REREQUEST      = 7;
  localparam int COUNT_FIN            = 8;
  localparam int COUNT_THRESHOLD      = 9;
  localparam int COUNT_LATE_RESPONSE  = 10;
  localparam int COUNT_DISABLED_DROP  = 11;
  localparam int COUNT_KINDS          = 12;

  typedef struct packed {
    logic [3:0]             endpoint;
    logic [COUNT_KINDS-1:0] kinds;     // zero when idle
  } count_event_t;

  // LINK COUNTERS
  // A link reports the events of each kind that reached the core in a cycle, 0 to 3.
  localparam int LINK_COUNT_CRC_ERROR    = 0;
  localparam int LINK_COUNT_NAK_SENT     = 1;
  localparam int LINK_COUNT_NAK_RECEIVED = 2;
  localparam int LINK_COUNT_REPLAY       = 3;
  localparam int LINK_COUNT_RETRAIN      = 4;
  localparam int LINK_COUNT_ACK_TIMEOUT  = 5;
  localparam int LINK_COUNT_KINDS        = 6;

  // ERROR REPORTS
  localparam logic [7:0] ERROR_REFUSED         = 8'h01;
  localparam logic [7:0] ERROR_PROTOCOL        = 8'h02;
  localparam logic [7:0] ERROR_RING_OVERFLOW   = 8'h03;
  localparam logic [7:0] ERROR_EVENT_LOST      = 8'h04;
  localparam logic [7:0] ERROR_THRESHOLD       = 8'h05;
  localparam logic [7:0] ERROR_NO_OPEN_GET     = 8'h06;
  localparam logic [7:0] ERROR_UNKNOWN_HANDLE  = 8'h07;
  localparam logic [7:0] ERROR_CREDIT_OVERRUN  = 8'h08;
  localparam logic [7:0] ERROR_DISABLED        = 8'h09;
  localparam logic [7:0] ERROR_COUNT_LOST      = 8'h0A;

  typedef struct packed {
    logic        valid;
    logic [7:0]  code;
    logic [3:0]  endpoint;
    logic [31:0] field0;    // first frame or operation word that caused it
    logic [31:0] field1;    // second word
  } error_report_t;

  // CRC-32, polynomial 0x04C11DB7, one word at a time, no reflection
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 31; i >= 0; i--) begin
      c = (c[31] ^ data[i]) ? ((c << 1) ^ 32'h04C1_1DB7) : (c << 1);
    end
    return c;
  endfunction

endpackage
