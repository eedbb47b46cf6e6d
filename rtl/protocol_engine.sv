// Protocol engine: turns match results into landing commands and keeps the in-flight table in the SRAM.
module protocol_engine
  import tme_pkg::*;
#(
  parameter int OP_QUEUE_DEPTH = 8,
  parameter int LAND_DEPTH  = 32
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic [31:0]               eager_threshold,

  // operation store writes from the classifier
  input  logic                      op_write_valid,
  input  logic [3:0]                op_write_endpoint,
  input  op_store_entry_t           op_write_entry,
  output logic [15:0]               op_space,

  // match results
  input  logic [15:0]               result_valid,
  output logic [15:0]               result_ready,
  input  match_result_t [15:0]      result,

  // get responses
  input  logic                      get_valid,
  output logic                      get_ready,
  input  logic [15:0]               get_tag,
  input  logic [31:0]               get_offset,
  input  logic [8:0]                get_bytes,
  input  logic [8:0]                get_block,
  input  logic [9:0]                get_receive_index,

  // landing commands
  output logic                      land_valid,
  input  logic                      land_ready,
  output land_command_t             land_command,

  // unexpected buffers
  input  logic [15:0]               ubuf_available,
  output logic                      ubuf_take_valid,
  output logic [3:0]                ubuf_take_endpoint,
  input  logic                      ubuf_take_done,
  input  logic [47:0]               ubuf_address,
  input  logic [15:0]               ubuf_size,
  input  logic [5:0]                ubuf_ring_index,

  // credit events
  output logic [15:0]               return_queue,
  output logic [15:0]               return_posted,
  output logic [15:0]               return_message,
  output logic                      slot_return_valid,
  output logic [3:0]                slot_return_endpoint,
  output logic [3:0]                slot_return_slot,
  output logic [15:0]               open_slots,
  output logic [15:0]               endpoint_held,

  // network transmit (GET_REQ and FIN)
  output logic                      net_txbuf_write,
  output logic [8:0]                net_txbuf_write_address,
  output logic [63:0]               net_txbuf_write_data,
  output logic [1:0]                net_txbuf_write_mask,
  output logic                      net_txframe_valid,
  input  logic                      net_txframe_ready,
  output logic [9:0]                net_txframe_start,
  output logic [6:0]                net_txframe_length,
  input  logic [10:0]               net_txbuf_free_pointer,
  input  logic [15:0]               net_frames_acknowledged,
  input  logic                      net_retrain_done,

  // get-region blocks freed by the landing unit
  input  logic                      get_free_valid,
  input  logic [3:0]                get_free_blocks,

  // SRAM controller
  output logic                      sram_request_valid,
  input  logic                      sram_request_ready,
  output logic                      sram_request_write,
  output logic [18:0]               sram_request_address,
  output logic [35:0]               sram_request_data,
  output logic [3:0]                sram_request_byte_write,
  input  logic                      sram_read_valid,
  input  logic [35:0]               sram_read_data,

  output count_event_t              plan_count,
  output count_event_t              get_count,
  output error_report_t             error_report
);

  // TYPES
  typedef enum logic [3:0] {
    ACT_NONE,
    ACT_POSTED,
    ACT_CANCELLED,
    ACT_NOT_FOUND,
    ACT_EAGER_MATCHED,
    ACT_EAGER_UNEXPECTED,
    ACT_CONT_HANDLE,
    ACT_CONT_RECORD,
    ACT_TOOK_EAGER,
    ACT_TOOK_RTS,
    ACT_RTS_MATCHED,
    ACT_RTS_UNEXPECTED,
    ACT_DROP,
    ACT_GET_RESPONSE,
    ACT_DISCARD                        // a later fragment of a message above the threshold
  } action_t;

  typedef struct packed {
    logic        to_record;
    logic        discard;              // message above the eager threshold, matched at once
    logic [14:0] pointer;              // handle, or record number
    logic        any_tag;
    logic [15:0] source;
    logic [31:0] tag;
    logic [31:0] length;
  } slot_entry_t;

  // where the buffer length of an operation is in its gathered words
  typedef enum logic [1:0] {LENGTH_NONE, LENGTH_WORD2, LENGTH_SHORT2, LENGTH_WORD1} length_word_t;

  typedef struct packed {
    action_t         action;
    length_word_t    length_word;
    logic            needs_calc;       // uses the results of CALC
    logic [3:0]      endpoint;
    logic            from_get;
    logic            slot_counted;     // counted in slot_busy
    logic            error;
    logic            has_offset;       // a CONT or get response, with its offset in op.address
    match_result_t   result;
    op_store_entry_t op;
    logic [14:0]     handle;           // record number for the actions that write a record
    logic [31:0]     frame_end;        // offset plus the fragment's bytes
  } decoded_t;

  typedef struct packed {
    land_op_t    op;
    logic [3:0]  endpoint;
    logic        from_get;
    logic [8:0]  block;
    logic [8:0]  bytes;
    logic [9:0]  receive_index;
    logic [8:0]  land_bytes;
    logic        complete;
    logic        unexpected;
    logic        truncated;
    logic        has_tag;
  } land_control_t;              // landing command fields read as it is taken

  typedef struct packed {
    logic [47:0] host_address;
    logic [14:0] handle;
    logic [15:0] source;
    logic [31:0] length;
    logic [31:0] tag;
  } land_header_t;               // fields the landing unit only registers

  localparam int OP_QUEUE_BITS = $clog2(OP_QUEUE_DEPTH);

  // in-flight entry states
  localparam logic [2:0] STATE_POSTED     = 3'd1;
  localparam logic [2:0] STATE_RECEIVING  = 3'd2;
  localparam logic [2:0] STATE_RENDEZVOUS = 3'd3;
  localparam logic [2:0] STATE_CANCELLED  = 3'd4;
  localparam logic [2:0] STATE_COMPLETE   = 3'd5;

  // WORD ADDRESSES
  function automatic logic [18:0] handle_word(input logic [14:0] handle, input logic [3:0] word);
    return {handle, word};
  endfunction

  function automatic logic [18:0] record_word(input logic [12:0] record, input logic [1:0] word);
    return {2'b00, record, 2'b11, word};
  endfunction

  // Table entry folded to eight bits for the write conflict check.
  function automatic logic [7:0] entry_key(input logic [14:0] entry);
    return entry[7:0] ^ {1'b0, entry[14:8]};
  endfunction

  function automatic logic [1:0] read_count_of(input action_t action);
    unique case (action)
      ACT_EAGER_MATCHED, ACT_CONT_HANDLE, ACT_CONT_RECORD,
      ACT_GET_RESPONSE:                                    return 2'd3;
      ACT_TOOK_EAGER, ACT_TOOK_RTS, ACT_RTS_MATCHED:       return 2'd2;
      default:                                             return 2'd0;
    endcase
  endfunction

  // An operation's reads are kept as the handle or record and the word number of each read.
  typedef struct packed {
    logic            record;
    logic [14:0]     pointer;
    logic [3:0][1:0] word;
  } read_plan_t;

  function automatic read_plan_t read_plan_of(input action_t action, input logic [14:0] handle,
                                              input logic [12:0] record);
    read_plan_t plan;
    plan.record  = action inside {ACT_CONT_RECORD, ACT_TOOK_EAGER, ACT_TOOK_RTS};
    plan.pointer = plan.record ? {2'b00, record} : handle;
    unique case (action)
      ACT_CONT_RECORD: plan.word = {2'd0, 2'd3, 2'd1, 2'd0};
      ACT_TOOK_EAGER:  plan.word = {2'd0, 2'd2, 2'd2, 2'd0};
      ACT_TOOK_RTS:    plan.word = {2'd0, 2'd2, 2'd2, 2'd1};
      ACT_RTS_MATCHED: plan.word = {2'd0, 2'd2, 2'd2, 2'd0};
      ACT_GET_RESPONSE: plan.word = {2'd0, 2'd3, 2'd1, 2'd0};
      default:         plan.word = {2'd0, 2'd2, 2'd1, 2'd0};
    endcase
    return plan;
  endfunction

  // ===========================================================================
  // FRONT END
  // ===========================================================================

  // OPERATION STORE
  logic [15:0]     f0_select, f1_select;   // endpoint one-hot, zero for a get response
  logic [3:0]      f0_endpoint;
  logic [15:0]     store_read_select;
  logic [3:0]      store_read_endpoint;
  op_store_entry_t store_entry;
  logic [15:0]     store_filled;

  op_store u_op_store (
    .clk            (clk),
    .rst            (rst),
    .write_valid    (op_write_valid),
    .write_endpoint (op_write_endpoint),
    .write_entry    (op_write_entry),
    .space          (op_space),
    .lookup_select  (f0_select),
    .read_select    (store_read_select),
    .read_endpoint  (store_read_endpoint),
    .read_entry     (store_entry),
    .filled         (store_filled)
  );

  // RESOURCE BOOKKEEPING
  logic [3:0]  slot_busy [16];         // EAGER and TOOK operations between grant and plan
  logic [15:0] ubuf_busy;              // unexpected first fragment waiting for its buffer
  logic [5:0]  land_reserved;          // landing FIFO places promised to granted operations
  logic [4:0]  land_count;
  logic [3:0]  front_count;            // granted operations not yet in the queue
  logic [OP_QUEUE_BITS:0] queue_count;

  // The slot bits are kept in distributed RAM, one word of 16 for each endpoint. The RAM is not
  // reset, so a word reads as zero until its endpoint's first update after reset.
  logic [15:0] slot_valid_memory [16]; // eager slot open
  logic [15:0] slot_lost_memory  [16]; // bytes of the slot's message beyond its buffer
  logic [15:0] slot_written;           // endpoint word written since reset

  function automatic logic [15:0] slot_valid_group(input logic [3:0] endpoint);
    return slot_written[endpoint] ? slot_valid_memory[endpoint] : 16'd0;
  endfunction

  function automatic logic [15:0] slot_lost_group(input logic [3:0] endpoint);
    return slot_written[endpoint] ? slot_lost_memory[endpoint] : 16'd0;
  endfunction

  // ARBITER
  // Requesters 0 to 15 are the endpoint streams, 16 is the get-response stream. Eligibility
  // and the one-hot grant are registered, and the result is taken in the cycle after the
  // grant. A requester is masked while its grant waits in the grant register. The shared
  // room checks are registered too and are several cycles old by the time a grant's
  // reservation is counted, so they keep a margin of five grants.
  logic [15:0] needs_land, needs_ubuf, needs_slot, counts_slot, needs_transfer;
  logic [15:0] counts_slot_q, needs_ubuf_q, needs_land_q, needs_transfer_q;
  logic [15:0] counts_slot_g, needs_ubuf_g, needs_land_g, needs_transfer_g;
  logic        land_room, front_room, transfer_room;
  logic [4:0]  transfers_open, transfer_reserved;
  logic [16:0] eligibility, eligible_q, masked_q, grant, grant_q;
  logic        requests_any, masked_any;
  logic [16:0] round_mask;             // requesters at or after the round-robin point
  logic        grant_valid;

  always_ff @(posedge clk) begin
    land_room  <= !rst && (7'(land_count) + 7'(land_reserved) + 7'd10) <= 7'(LAND_DEPTH);
    front_room <= !rst && (5'(front_count) + 5'(queue_count)) <= 5'(OP_QUEUE_DEPTH - 3);
    transfer_room <= !rst && (6'(transfers_open) + 6'(transfer_reserved)) <= 6'd12;
  end

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      needs_land[e]  = !(result[e].kind == OP_POST &&
                         (result[e].outcome == OUT_POSTED || result[e].outcome == OUT_REFUSED));
      needs_ubuf[e]  = result[e].kind == OP_EAGER && result[e].outcome == OUT_UNEXPECTED;
      needs_slot[e]  = result[e].kind == OP_CONT ||
                       (result[e].kind == OP_POST && result[e].outcome == OUT_TOOK);
      counts_slot[e] = result[e].kind == OP_EAGER ||
                       (result[e].kind == OP_POST && result[e].outcome == OUT_TOOK);
      needs_transfer[e] = (result[e].kind == OP_RTS && result[e].outcome == OUT_MATCHED) ||
                          (result[e].kind == OP_POST && result[e].outcome == OUT_TOOK &&
                           result[e].unexpected_kind);
    end
  end

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      eligibility[e] = result_valid[e] && store_filled[e] && !grant_q[e] && front_room &&
                       !(needs_land[e] && !land_room) &&
                       !(needs_ubuf[e] && (!ubuf_available[e] || ubuf_busy[e])) &&
                       !(needs_slot[e] && slot_busy[e] != 4'd0) &&
                       !(needs_transfer[e] && !transfer_room);
    end
    eligibility[16] = get_valid && !grant_q[16] && land_room && front_room;
  end

  always_ff @(posedge clk) begin
    eligible_q    <= rst ? '0 : eligibility;
    masked_q      <= rst ? '0 : eligibility & round_mask;
    counts_slot_q <= counts_slot;
    needs_ubuf_q  <= needs_ubuf;
    needs_land_q  <= needs_land;
    needs_transfer_q <= needs_transfer;
  end

  // Round robin: the lowest request at or after the mask, else the lowest request. A grant
  // is made in any cycle that does not follow a grant, so a result that waits alone is taken
  // two cycles after it arrives, and grants still come at most one in two cycles. The masked
  // requests are registered with the eligibility, from the mask of the cycle before. The mask
  // only moves with a grant and no grant follows one, so the masked copy is always current
  // when it is used. The lowest request is found with an OR of the bits below each position,
  // which also gives the next mask (every requester above the grant). One grant in two cycles
  // is more than the execute stage takes.
  logic        granted;                // a grant was made in the last cycle
  logic [16:0] below_masked, below_requests;

  assign requests_any = eligible_q != '0;
  assign masked_any   = masked_q != '0;

  always_comb begin
    for (int i = 0; i < 17; i++) begin
      below_masked[i]   = 1'b0;
      below_requests[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        below_masked[i]   = below_masked[i] | masked_q[j];
        below_requests[i] = below_requests[i] | eligible_q[j];
      end
    end
    grant_valid = !granted && requests_any;
    grant       = '0;
    if (!granted) grant = masked_any ? (masked_q & ~below_masked) : (eligible_q & ~below_requests);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      granted    <= 1'b0;
      round_mask <= '1;
      grant_q    <= '0;
    end else begin
      granted <= grant_valid;
      grant_q <= grant;
      if (grant_valid) round_mask <= masked_any ? below_masked : below_requests;
    end
    counts_slot_g <= counts_slot_q;
    needs_ubuf_g  <= needs_ubuf_q;
    needs_land_g  <= needs_land_q;
    needs_transfer_g <= needs_transfer_q;
  end

  // FRONT STAGES
  // A get response carries its fields in the op record from F1 on; an endpoint operation
  // has its op record replaced by the operation store entry in F3.
  typedef struct packed {
    logic            get;
    logic [3:0]      endpoint;
    match_result_t   result;
    op_store_entry_t op;
    action_t         action;
    logic            error;
  } stage_t;

  // F0, F1: take the result in the cycle after the grant
  // The result is selected in two steps, an AND-OR over each half of the endpoints in the
  // cycle it is taken and the OR of the two halves a cycle later, to keep the wide select short.
  logic        f0_valid, f1_valid, f2_valid, f3_valid, f4_valid, f5_valid;
  stage_t      f1, f2, f3, f4, f5;
  match_result_t [1:0] f0_half;        // granted result of endpoints 0 to 7 and 8 to 15
  stage_t      f0_get;

  assign result_ready = grant_q[15:0];
  assign get_ready    = grant_q[16];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      match_result_t half;
      half = '0;
      for (int e = 8*h; e < 8*h + 8; e++) half = half | (grant_q[e] ? result[e] : '0);
      f0_half[h] <= half;
    end
    f0_get                  <= '0;
    f0_get.get              <= grant_q[16];
    f0_get.op.bytes         <= get_bytes;
    f0_get.op.block         <= get_block;
    f0_get.op.receive_index <= get_receive_index;
    f0_get.op.address       <= {16'd0, get_offset};
    f0_get.op.length        <= {16'd0, get_tag};
    if (rst) begin
      f0_valid  <= 1'b0;
      f0_select <= '0;
    end else begin
      f0_valid  <= grant_q != '0;
      f0_select <= grant_q[15:0];
    end
    f0_endpoint <= '0;
    for (int e = 0; e < 16; e++) if (grant_q[e]) f0_endpoint <= 4'(e);
  end

  always_ff @(posedge clk) begin
    stage_t taken;
    taken        = f0_get;
    taken.result   = f0_half[0] | f0_half[1];
    taken.endpoint = f0_endpoint;
    if (rst) begin
      f1_valid  <= 1'b0;
      f1_select <= '0;
    end else begin
      f1_valid  <= f0_valid;
      f1_select <= f0_select;
    end
    f1 <= taken;
  end

  // F2: read the operation store
  assign store_read_select   = f1_select;
  assign store_read_endpoint = f1.endpoint;

  always_ff @(posedge clk) begin
    if (rst) f2_valid <= 1'b0;
    else     f2_valid <= f1_valid;
    f2 <= f1;
  end

  // F3: store entry registered, action decoded, slot table read
  // The store and the slot table are both block RAMs. Each feeds a plain register, since
  // the block RAM clock-to-out leaves no room for logic before the next register (no
  // output register is inferred). Only a CONT is finished in F5 from the slot table.
  logic [15:0]     f3_slot_group;      // valid bits of the endpoint's slots
  op_store_entry_t f3_store;           // store entry straight from the block RAM
  action_t     decode_action;
  logic        decode_error;

  // The action of an endpoint result, with the error flag of a result that fits no action.
  typedef struct packed {
    action_t action;
    logic    error;
  } result_action_t;

  function automatic result_action_t action_of(input op_kind_t kind, input outcome_t outcome,
                                               input logic unexpected_kind);
    result_action_t decoded;
    decoded = '{action: ACT_DROP, error: 1'b0};
    unique case (kind)
      OP_POST, OP_CANCEL: begin
        decoded.action = ACT_NONE;
        unique case ({kind == OP_POST, outcome})
          {1'b1, OUT_POSTED}:    decoded.action = ACT_POSTED;
          {1'b1, OUT_TOOK}:      decoded.action = unexpected_kind ? ACT_TOOK_RTS : ACT_TOOK_EAGER;
          {1'b0, OUT_CANCELLED}: decoded.action = ACT_CANCELLED;
          {1'b0, OUT_NOT_FOUND}: decoded.action = ACT_NOT_FOUND;
          default:               decoded.error  = 1'b1;
        endcase
      end
      OP_EAGER, OP_RTS: begin
        unique case (outcome)
          OUT_MATCHED:    decoded.action = (kind == OP_EAGER) ? ACT_EAGER_MATCHED : ACT_RTS_MATCHED;
          OUT_UNEXPECTED: decoded.action = (kind == OP_EAGER) ? ACT_EAGER_UNEXPECTED : ACT_RTS_UNEXPECTED;
          default:        decoded.error  = 1'b1;
        endcase
      end
      OP_CONT: decoded.action = ACT_CONT_HANDLE;
      default: decoded.error  = 1'b1;
    endcase
    return decoded;
  endfunction

  always_comb begin
    result_action_t decoded;
    decoded       = action_of(f2.result.kind, f2.result.outcome, f2.result.unexpected_kind);
    decode_action = f2.get ? ACT_GET_RESPONSE : decoded.action;
    decode_error  = !f2.get && decoded.error;
  end

  // A get response looks up the transfer of its slot here and the transfer's handle, source
  // and tag in F3, both in distributed RAM of the get window.
  logic [5:0]  map_slot;
  logic [3:0]  map_transfer, map_endpoint, f3_get_transfer, f3_get_endpoint;

  assign map_slot = f2.op.length[10:5];

  always_ff @(posedge clk) begin
    if (rst) f3_valid <= 1'b0;
    else     f3_valid <= f2_valid;
    f3            <= f2;
    f3.action     <= decode_action;
    f3.error      <= decode_error;
    f3_store      <= store_entry;
    f3_slot_group <= slot_valid_group(f2.endpoint);
    f3_get_transfer <= map_transfer;
    f3_get_endpoint <= map_endpoint;
  end

  // EAGER SLOT TABLE
  // Written only at plan time. A CONT or TOOK is granted only while no EAGER or TOOK of its
  // endpoint is in flight, so every read here sees the newest entry.
  (* no_rw_check *) slot_entry_t slot_table [256];
  slot_entry_t  slot_read_entry;
  logic         slot_write;
  logic [7:0]   slot_write_address;
  slot_entry_t  slot_write_entry;

  always_ff @(posedge clk) begin
    if (slot_write) slot_table[slot_write_address] <= slot_write_entry;
    slot_read_entry <= slot_table[{f3.endpoint, f3_store.slot[3:0]}];
  end

  // F4: slot table data arrives
  logic        f4_slot_valid, f5_slot_valid;
  slot_entry_t f5_slot_entry;
  logic [14:0] front_handle, f4_get_handle, f5_get_handle;
  logic [15:0] front_source, f4_get_source, f5_get_source;
  logic [31:0] front_tag, f4_get_tag, f5_get_tag;
  logic [3:0]  f4_get_endpoint, f5_get_endpoint;
  decoded_t    f5_decoded;
  logic [12:0] f5_record;
  logic [31:0] f5_offset;              // byte offset of this fragment in its buffer

  always_ff @(posedge clk) begin
    if (rst) begin
      f4_valid <= 1'b0;
      f5_valid <= 1'b0;
    end else begin
      f4_valid <= f3_valid;
      f5_valid <= f4_valid;
    end
    f4            <= f3;
    if (!f3.get) f4.op <= f3_store;
    f4_slot_valid <= f3_slot_group[f3_store.slot[3:0]];
    f5            <= f4;
    f5_slot_valid <= f4_slot_valid;
    f5_slot_entry <= slot_read_entry;
    f4_get_handle   <= front_handle;
    f4_get_source   <= front_source;
    f4_get_tag      <= front_tag;
    f4_get_endpoint <= f3_get_endpoint;
    f5_get_handle   <= f4_get_handle;
    f5_get_source   <= f4_get_source;
    f5_get_tag      <= f4_get_tag;
    f5_get_endpoint <= f4_get_endpoint;
  end

  // F5: decode
  // A CONT to a handle takes the key, the any-tag bit and the message length of its slot in
  // place of those of the result, so the queue carries one set.
  always_comb begin
    decoded_t d;
    d              = '0;
    d.endpoint     = f5.endpoint;
    d.from_get     = f5.get;
    d.result       = f5.result;
    d.op           = f5.op;
    d.handle       = f5.result.handle;
    f5_record      = {f5.endpoint[3:1], f5.result.unexpected_index};
    f5_offset      = '0;
    d.slot_counted = !f5.get && (f5.result.kind == OP_EAGER ||
                                 (f5.result.kind == OP_POST && f5.result.outcome == OUT_TOOK));
    d.action       = f5.action;
    d.error        = f5.error;
    if (f5.action == ACT_CONT_HANDLE) begin
      if (!f5_slot_valid) begin
        d.action = ACT_DROP;
        d.error  = !f5.op.cut;
      end else if (f5_slot_entry.discard) begin
        d.action = ACT_DISCARD;
      end else if (f5_slot_entry.to_record) begin
        d.action  = ACT_CONT_RECORD;
        f5_record = f5_slot_entry.pointer[12:0];
      end else begin
        d.handle             = f5_slot_entry.pointer;
        d.result.any_tag     = f5_slot_entry.any_tag;
        d.result.key.source  = f5_slot_entry.source;
        d.result.key.tag     = f5_slot_entry.tag;
        d.op.length          = f5_slot_entry.length;
      end
    end
    if (f5.get) begin
      d.endpoint          = f5_get_endpoint;
      d.handle            = f5_get_handle;
      d.result.key.source = f5_get_source;
      d.result.key.tag    = f5_get_tag;
    end
    d.has_offset = f5.result.kind == OP_CONT || f5.get;
    if (d.has_offset) f5_offset = f5.op.address[31:0];
    unique case (f5.action)
      ACT_EAGER_MATCHED, ACT_CONT_HANDLE: d.length_word = LENGTH_WORD2;
      ACT_RTS_MATCHED:                    d.length_word = LENGTH_WORD1;
      default:                            d.length_word = LENGTH_NONE;
    endcase
    if (f5.action == ACT_CONT_HANDLE && f5_slot_entry.to_record) d.length_word = LENGTH_SHORT2;
    d.needs_calc = !(f5.action inside {ACT_NONE, ACT_POSTED, ACT_CANCELLED, ACT_NOT_FOUND,
                                       ACT_RTS_UNEXPECTED, ACT_DROP}) && d.action != ACT_DISCARD;
    f5_decoded = d;
  end

  // ===========================================================================
  // OPERATION QUEUE AND SRAM READS
  // ===========================================================================

  decoded_t              op_queue   [OP_QUEUE_DEPTH];
  logic [OP_QUEUE_DEPTH-1:0][1:0] op_reads;   // flip-flops, read at two pointers
  read_plan_t            op_read_plan [OP_QUEUE_DEPTH];
  logic [7:0]            op_key [OP_QUEUE_DEPTH];     // entry key of the reads
  logic [OP_QUEUE_BITS-1:0] queue_head, queue_tail;
  logic                  queue_pop;

  // F6: decoded operation registered, read addresses formed, queue written
  // An action that writes a record carries the record number in the handle field.
  logic        f6_valid;
  decoded_t    f6_decoded;
  logic [12:0] f6_record;
  logic [7:0]  f6_key;                 // entry key of the reads
  logic [31:0] f6_offset;

  always_ff @(posedge clk) begin
    if (rst) f6_valid <= 1'b0;
    else     f6_valid <= f5_valid;
    f6_decoded <= f5_decoded;
    f6_record  <= f5_record;
    f6_key     <= entry_key(read_plan_of(f5_decoded.action, f5_decoded.handle, f5_record).pointer);
    f6_offset  <= f5_offset;
  end

  always_ff @(posedge clk) begin
    if (f6_valid) begin
      decoded_t entry;
      entry           = f6_decoded;
      entry.frame_end = f6_offset + 32'(f6_decoded.op.bytes);
      if (f6_decoded.action inside {ACT_EAGER_UNEXPECTED, ACT_CONT_RECORD, ACT_RTS_UNEXPECTED})
        entry.handle = {2'b00, f6_record};
      op_queue[queue_tail] <= entry;
      op_reads[queue_tail] <= read_count_of(f6_decoded.action);
      op_read_plan[queue_tail] <= read_plan_of(f6_decoded.action, f6_decoded.handle, f6_record);
      op_key[queue_tail]       <= f6_key;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && (OP_QUEUE_BITS+1)'(issue_position) + issue_backlog != queue_count)
      $error("protocol_engine: %0d operations before the issue pointer and %0d after it, %0d queued",
             issue_position, issue_backlog, queue_count);
    if (!rst && f6_valid && early_valid &&
        (read_plan_of(f6_decoded.action, f6_decoded.handle, f6_record) != early_plan ||
         read_count_of(f6_decoded.action) != early_reads))
      $error("protocol_engine: early reads of %h differ from the queued plan", early_plan.pointer);
  end
`endif

  // WRITE STAGE
  // Every table write passes one register before it enters the write queue. Each holder of
  // read data compares itself with this register and takes the newer word.
  logic        write_valid;
  logic [18:0] write_address;
  logic [35:0] write_data;

  // PENDING WRITES
  logic [54:0] write_queue [8];        // {address, data}
  logic [2:0]  write_head, write_tail;
  logic [2:0]  write_count;            // at most 7, so the pointers tell it
  logic        write_pending;
  logic        write_issue;            // head write taken by the SRAM controller
  logic [7:0]  write_waiting;          // queue entries not yet taken
  logic [7:0]  write_key [8];          // entry key of each queue entry
  logic [7:0]  staged_key;             // entry key of the staged write

  assign write_pending = write_head != write_tail;
  assign write_count   = write_tail - write_head;

  always_ff @(posedge clk) begin
    if (write_valid) write_queue[write_tail] <= {write_address, write_data};
    if (write_valid) write_key[write_tail]   <= staged_key;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_head  <= '0;
      write_tail  <= '0;
      write_waiting <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (write_issue && write_head == 3'(i)) write_waiting[i] <= 1'b0;
        if (write_valid && write_tail == 3'(i)) write_waiting[i] <= 1'b1;
      end
      if (write_valid) write_tail <= write_tail + 3'd1;
      if (write_issue) write_head <= write_head + 3'd1;
    end
  end

  // EARLY READS
  // An operation that is alone in the front end and whose reads follow from its result alone
  // (a match, or a post that took an unexpected message) issues them from F0 on, before it
  // reaches the queue. It is the next operation to enter the queue, so it reads into the bank
  // and the read count of the issue pointer exactly as it would from the queue, and the queue
  // path continues with any word left. These reads wait while any write is queued, staged or
  // being emitted, and later writes are patched into the holders as for any read.
  logic            early_valid;        // the next operation for the queue has an early plan
  logic [1:0]      early_reads;
  read_plan_t      early_plan;
  logic            early_candidate;
  logic            write_busy_q;       // a write queued, staged or emitted in the last cycle
  logic            queue_issued;       // every queued operation has issued its reads

  // Each endpoint's result is decoded into its read plan one cycle after it arrives, so the
  // grant only selects a registered plan. A CONT finds its entry in the slot table and reads
  // from the queue.
  read_plan_t endpoint_plan  [16];
  logic [1:0] endpoint_reads [16];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      result_action_t decoded;
      decoded = action_of(result[e].kind, result[e].outcome, result[e].unexpected_kind);
      endpoint_plan[e]  <= read_plan_of(decoded.action, result[e].handle,
                                        {3'(e >> 1), result[e].unexpected_index});
      endpoint_reads[e] <= (decoded.error || decoded.action == ACT_CONT_HANDLE) ? 2'd0
                                                                                 : read_count_of(decoded.action);
    end
  end

  always_ff @(posedge clk) begin
    read_plan_t plan;
    logic [1:0] reads;
    plan  = '0;
    reads = '0;
    for (int e = 0; e < 16; e++) begin
      plan  = plan  | (grant_q[e] ? endpoint_plan[e] : '0);
      reads = reads | (grant_q[e] ? endpoint_reads[e] : 2'd0);
    end
    if (rst || f6_valid)
      early_valid <= 1'b0;
    else if (grant_q[15:0] != '0 && front_count == 4'd0)
      early_valid <= reads != 2'd0;
    if (!early_valid) begin
      early_reads <= reads;
      early_plan  <= plan;
    end
  end

  // READ ISSUE
  // Reads go out in operation order. A write decided after a read reaches the SRAM after it
  // and is caught by the read holders. Only the three oldest queued operations may read.
  logic [OP_QUEUE_BITS-1:0] issue_pointer;
  logic [1:0]            issue_word;
  logic [2:0]            issue_position;
  logic                  issue_has_op, issue_done, issue_candidate, issue_read;
  logic [OP_QUEUE_BITS:0] issue_backlog, issue_backlog_next;
  logic [1:0]            issue_reads;
  logic [18:0]           issue_address;

  // The read count of the operation at the issue pointer is registered. The counts at the
  // pointer and at the entry after it are both looked up, each also from a queue write to
  // that entry in the same cycle, and issue_done only picks one of them.
  logic [OP_QUEUE_BITS-1:0] issue_pointer_after;
  logic [1:0]               reads_here, reads_after;

  read_plan_t issue_plan;

  assign issue_plan         = queue_issued ? early_plan : op_read_plan[issue_pointer];
  assign issue_address      = issue_plan.record ? record_word(issue_plan.pointer[12:0], issue_plan.word[issue_word])
                                                : handle_word(issue_plan.pointer, {2'b00, issue_plan.word[issue_word]});

  always_comb begin
    reads_here  = op_reads[issue_pointer];
    reads_after = op_reads[issue_pointer_after];
    if (f6_valid && queue_tail == issue_pointer)       reads_here  = read_count_of(f6_decoded.action);
    if (f6_valid && queue_tail == issue_pointer_after) reads_after = read_count_of(f6_decoded.action);
  end

  always_ff @(posedge clk) issue_reads <= issue_done ? reads_after : reads_here;
  assign issue_done      = issue_has_op && issue_word >= issue_reads;
  logic issue_conflict;                // a queued or coming write goes to the operation's entry

  // Every queued operation has issued its reads and a bank is free. Registered from the last
  // cycle, which holds because no operation entered the queue and issue_position can only
  // fall without one.
  always_ff @(posedge clk)
    queue_issued <= !rst && !issue_has_op && issue_position < 3'd3 && !f6_valid;

  assign early_candidate = early_valid && queue_issued && issue_word < early_reads && !write_busy_q;
  assign issue_candidate = (issue_has_op && issue_position < 3'd3 && issue_word < issue_reads &&
                            !issue_conflict) || early_candidate;
  // Writes go first while the queue and the write stage hold four or more, so that queued
  // reads cannot fill the queue and hold up EMIT. A read that waits for them has no write to
  // its own entry pending, so the order does not matter to it.
  logic write_first, read_go;

  always_ff @(posedge clk)
    write_first <= !rst && (4'(write_count) + 4'(write_valid)) >= 4'd4;

  assign read_go         = issue_candidate && !write_first;
  assign issue_read      = read_go && sram_request_ready;
  assign write_issue     = write_pending && !read_go && sram_request_ready;

  always_comb begin
    sram_request_valid      = write_pending || read_go;
    sram_request_write      = !read_go;
    sram_request_address    = read_go ? issue_address : write_queue[write_head][54:36];
    sram_request_data       = write_queue[write_head][35:0];
    sram_request_byte_write = read_go ? 4'h0 : 4'hF;
  end

  // READ HOLDERS
  // The operations in the queue take banks of three holders in turn, one holder for each of
  // their words, so the three operations that may read never share a bank and LOAD selects
  // among three. Operation n of the queue uses bank n mod 3 (head_bank and issue_bank,
  // one-hot). A staged write to a holder's address replaces its word, before or after the
  // SRAM data has come back, so the holder always keeps the newest value. The compare is
  // registered and the word is replaced one cycle later (the patch), which keeps the
  // compare out of the update path. Returning data finds its holder through a queue of
  // bank and word numbers, kept in issue order.
  logic [2:0]                  head_bank, issue_bank;
  logic [2:0][16:0]            bank_upper;             // address bits 18:2 of the bank's reads
  logic [2:0][2:0][1:0]        read_word_number;       // address bits 1:0 of each holder
  logic [2:0][2:0][35:0]       read_word;
  logic [2:0][2:0]             read_returned, read_replaced, patch_match;
  logic [2:0][2:0]             read_issued;            // holders whose read went out last cycle
  logic [35:0]                 patch_data;
  logic                        patch_valid;
  logic [3:0]                  return_tags [16];       // {bank, word} of each read in flight
  logic [2:0][2:0]             return_select;          // holder of the next read to return
  logic [3:0]                  return_head, return_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_valid <= 1'b0;
      patch_match <= '0;
    end else begin
      patch_valid <= write_valid;
      for (int b = 0; b < 3; b++)
        for (int k = 0; k < 3; k++)
          patch_match[b][k] <= write_valid && write_address[18:2] == bank_upper[b] &&
                               write_address[1:0] == read_word_number[b][k];
    end
    patch_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (issue_read) return_tags[return_tail] <= {issue_bank[2] ? 2'd2 : {1'b0, issue_bank[1]}, issue_word};
  end

  // The holder of the oldest read in flight is decoded into a register from the entry that
  // will be at the head in the next cycle. The SRAM returns a read five cycles after it is
  // taken, so its entry has been written well before it is needed.
  always_ff @(posedge clk) begin
    logic [3:0] next_tag;
    next_tag = return_tags[return_head + 4'(sram_read_valid)];
    for (int b = 0; b < 3; b++)
      for (int k = 0; k < 3; k++)
        return_select[b][k] <= next_tag == {2'(b), 2'(k)};
  end

  // GATHER
  decoded_t   head_op;
  logic [1:0] head_reads;
  logic [2:0] head_returned;           // the head's holders that have their word
  logic       head_valid, gather_complete, e2_free;

  assign head_op    = op_queue[queue_head];
  assign head_reads = op_reads[queue_head];
  assign head_valid = queue_count != '0;

  // The check looks at the returned flags as they will be in the next cycle, so a word that
  // comes back in this cycle already counts.
  always_comb begin
    head_returned = '0;
    for (int b = 0; b < 3; b++) begin
      if (head_bank[b]) begin
        head_returned = head_returned | read_returned[b];
        for (int k = 0; k < 3; k++)
          if (sram_read_valid && return_select[b][k]) head_returned[k] = 1'b1;
      end
    end
  end

  // The gather check is registered. This is harmless because the execute stage is busy for
  // at least three cycles after a pop. An operation with reads also waits until the last
  // staged write has been patched into the holders.
  logic       head_ready, head_has_reads;
  logic [3:0] head_endpoint_q;
  logic [5:0] head_get_slot;           // slot of a get response at the head
  logic       hold_gets;               // the get window is about to read or change slot states

  assign gather_complete = head_valid && (head_reads < 2'd1 || head_returned[0])
                                      && (head_reads < 2'd2 || head_returned[1])
                                      && (head_reads < 2'd3 || head_returned[2]);
  assign queue_pop = head_ready && e2_free && !(head_has_reads && (write_valid || patch_valid));

  always_ff @(posedge clk) begin
    if (rst) head_ready <= 1'b0;
    else     head_ready <= gather_complete && !queue_pop && !(head_op.from_get && hold_gets);
    head_has_reads  <= head_reads != 2'd0;
    head_endpoint_q <= head_op.endpoint;
    head_get_slot   <= head_op.op.length[10:5];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_bank     <= 3'b001;
      issue_bank    <= 3'b001;
      return_head   <= '0;
      return_tail   <= '0;
      read_returned <= '0;
      read_replaced <= '0;
      read_issued   <= '0;
    end else begin
      if (queue_pop)  head_bank  <= {head_bank[1:0], head_bank[2]};
      if (issue_done) issue_bank <= {issue_bank[1:0], issue_bank[2]};
      if (issue_read) return_tail <= return_tail + 4'd1;
      if (sram_read_valid) return_head <= return_head + 4'd1;
      for (int b = 0; b < 3; b++) begin
        for (int k = 0; k < 3; k++) begin
          // The replaced flag of a new read is cleared a cycle after its issue, which keeps
          // the issue decision off the flags. A patch in the cycle of the clear was matched
          // against the holder's previous read and is dropped. No write to the new read's
          // entry can be staged in the issue cycle, because the read waits for such writes.
          read_issued[b][k] <= issue_read && issue_bank[b] && issue_word == 2'(k);
          if (read_issued[b][k]) read_replaced[b][k] <= 1'b0;
          else if (patch_match[b][k]) read_replaced[b][k] <= 1'b1;
          if (sram_read_valid && return_select[b][k]) read_returned[b][k] <= 1'b1;
        end
        if (queue_pop && head_bank[b]) read_returned[b] <= '0;
      end
    end

    for (int b = 0; b < 3; b++) begin
      if (issue_read && issue_bank[b]) bank_upper[b] <= issue_address[18:2];
      for (int k = 0; k < 3; k++) begin
        if (issue_read && issue_bank[b] && issue_word == 2'(k)) read_word_number[b][k] <= issue_address[1:0];
        if (patch_match[b][k] && !read_issued[b][k]) read_word[b][k] <= patch_data;
        else if (sram_read_valid && return_select[b][k] && !read_replaced[b][k])
          read_word[b][k] <= sram_read_data;
      end
    end
  end

  // QUEUE POINTERS
  // The operations queued but not yet through their reads are counted, so issue_has_op is a
  // register.
  assign issue_backlog_next = issue_backlog + (OP_QUEUE_BITS+1)'(f6_valid) - (OP_QUEUE_BITS+1)'(issue_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
      issue_pointer  <= '0;
      issue_pointer_after <= OP_QUEUE_BITS'(1);
      issue_position <= '0;
      issue_word     <= '0;
      issue_backlog  <= '0;
      issue_has_op   <= 1'b0;
      front_count    <= '0;
    end else begin
      if (f6_valid) queue_tail <= queue_tail + 1'b1;
      if (queue_pop) queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + (OP_QUEUE_BITS+1)'(f6_valid) - (OP_QUEUE_BITS+1)'(queue_pop);
      front_count <= front_count + 4'(grant_q != '0) - 4'(f6_valid);
      issue_position <= issue_position + 3'(issue_done) - 3'(queue_pop);
      issue_backlog  <= issue_backlog_next;
      issue_has_op   <= issue_backlog_next != '0;
      if (issue_done) begin
        issue_pointer <= issue_pointer + 1'b1;
        issue_pointer_after <= issue_pointer_after + 1'b1;
        issue_word    <= '0;
      end else if (issue_read) begin
        issue_word <= issue_word + 2'd1;
      end
    end
  end

  // ===========================================================================
  // EXECUTE
  // ===========================================================================

  // An operation goes from the queue through CALC and CALC2 (wide compares and sums), PLAN
  // (table writes and landing commands chosen) and EMIT (one write and one command a cycle).
  // An operation that lands nothing and reads nothing skips the two CALC cycles.
  typedef enum logic [2:0] {E2_IDLE, E2_TAKE, E2_WAIT, E2_CALC, E2_CALC2, E2_PLAN, E2_EMIT} e2_state_t;

  e2_state_t   e2_state;
  decoded_t    e2_op;
  logic [14:0] e2_is;                  // e2_op.action, one-hot
  get_slot_t   load_get_state, e2_get;   // slot state of a get response
  logic [35:0] e2_word [3];
  logic [47:0] e2_base;
  logic [31:0] e2_buffer_length;
  logic [31:0] e2_offset;
  logic [31:0] e2_end;                 // offset plus this frame's bytes
  logic [15:0] e2_ubuf_size;
  logic [5:0]  e2_ubuf_ring;
  logic [15:0] e2_slot_valid_group;    // the endpoint's slot bits, taken at LOAD
  logic [15:0] e2_slot_lost_group;

  assign e2_free = e2_state == E2_IDLE;

  assign ubuf_take_valid    = e2_state == E2_TAKE;
  assign ubuf_take_endpoint = e2_op.endpoint;

  // LOAD
  // Buffer base and length are chosen here so that CALC starts from registers.
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      logic [35:0] word [3];
      for (int k = 0; k < 3; k++) begin
        word[k] = '0;
        for (int b = 0; b < 3; b++) if (head_bank[b]) word[k] = word[k] | read_word[b][k];
      end
      for (int k = 0; k < 3; k++) e2_word[k] <= word[k];
      e2_op     <= head_op;
      e2_is     <= 15'(1) << head_op.action;
      e2_get    <= load_get_state;
      e2_slot_valid_group <= slot_valid_group(head_endpoint_q);
      e2_slot_lost_group  <= slot_lost_group(head_endpoint_q);
      e2_base   <= {word[0][15:0], word[1][31:0]};
      e2_offset <= head_op.has_offset ? head_op.op.address[31:0] : '0;
      e2_end    <= head_op.frame_end;
      unique case (head_op.length_word)
        LENGTH_WORD2:  e2_buffer_length <= word[2][31:0];
        LENGTH_SHORT2: e2_buffer_length <= {16'd0, word[2][15:0]};
        LENGTH_WORD1:  e2_buffer_length <= word[1][31:0];
        default:       e2_buffer_length <= 32'd0;
      endcase
    end
    if (e2_state == E2_WAIT && ubuf_take_done) begin
      e2_base          <= ubuf_address;
      e2_buffer_length <= {16'd0, ubuf_size};
      e2_ubuf_size     <= ubuf_size;
      e2_ubuf_ring     <= ubuf_ring_index;
    end
  end

  // CALC
  // Two cycles. CALC runs the carry chains side by side (the room left in the buffer,
  // whether the frame fits, whether it starts inside the buffer, the length compares and the
  // host address), and CALC2 combines their results into the flags PLAN uses.
  logic [8:0]  k_room;
  logic        k_inside, k_fits, k_message_over, k_lost_before;
  logic [8:0]  c_land_bytes;
  logic        c_lost_now;
  logic [47:0] c_host_address;
  logic        c_length_over;          // message length beyond the buffer
  logic        c_took_over;            // unexpected message longer than the new buffer
  logic        c_fits;                 // the frame ends inside the buffer
  logic        c_land_none;            // nothing of this frame lands
  logic        c_lost_any;             // bytes lost in this frame or an earlier one
  logic        c_trunc_matched;        // matched eager message truncated
  logic        c_trunc_cont;           // message of a CONT truncated
  logic        c_open;

  // Get responses: the checks of the slot state, and the length of a new transfer.
  logic        generation;
  logic        k_get_generation, k_get_epoch, k_get_match, k_get_before, k_rts_empty;
  logic [11:0] k_get_end;              // end of the response inside its get
  logic [1:0]  k_get_skip;             // blocks of the response before the first byte not accepted
  logic        c_get_accept, c_get_late, c_get_no_open, c_get_beyond, c_get_done, c_transfer_done;
  logic [8:0]  c_get_block, c_get_land_bytes;
  logic        c_rts_empty;
  logic [31:0] c_rts_length;
  logic        k_threshold, c_threshold;   // EAGER first fragment above the threshold
  logic        threshold_error;

  // An operation that skips CALC leaves c_threshold as the last one set it, so the count
  // and the error report take it only for the first fragment it was computed for.
  assign threshold_error = c_threshold && (e2_is[ACT_EAGER_MATCHED] || e2_is[ACT_EAGER_UNEXPECTED]);
  get_slot_t   c_get_state;            // slot state after an accepted response

  always_ff @(posedge clk) begin
    if (e2_state == E2_CALC) begin
      k_get_generation <= e2_op.op.length[0] == generation;
      k_get_epoch      <= e2_op.op.length[4:1] == e2_get.epoch;
      k_get_match      <= {1'b0, e2_offset[10:0]} == e2_get.accepted;
      k_get_before     <= {1'b0, e2_offset[10:0]} < e2_get.accepted;
      k_get_end        <= {1'b0, e2_offset[10:0]} + 12'(e2_op.op.bytes);
      k_get_skip       <= e2_get.accepted[7:6] - e2_offset[7:6];
      k_threshold      <= e2_op.op.length > eager_threshold;
      k_rts_empty      <= e2_op.op.length == '0 ||
                          (e2_is[ACT_TOOK_RTS] ? e2_word[1][31:0] == '0 : e2_buffer_length == '0);
    end
    if (e2_state == E2_CALC2) begin
      // A replayed response of a replaced job may start before the first byte not accepted
      // and end after it. It is taken, and only its tail from that byte lands. Both offsets are
      // multiples of 64, so the tail starts on a block of the get region.
      logic current, fits, past, covers;
      current = k_get_generation && k_get_epoch;
      fits    = k_get_end <= e2_get.end_;
      past    = k_get_end > e2_get.accepted;
      covers  = k_get_match || (k_get_before && past);
      c_get_accept    <= current && e2_get.open && covers && fits;
      c_get_late      <= !current || (e2_get.open && k_get_before && !past);
      c_get_no_open   <= current && !e2_get.open;
      c_get_beyond    <= current && e2_get.open && !(k_get_before && !past) && !(covers && fits);
      c_get_block      <= {e2_op.op.block[8:7], e2_op.op.block[6:0] + 7'(k_get_skip)};
      c_get_land_bytes <= e2_op.op.bytes - {1'b0, k_get_skip, 6'd0};
      c_get_done      <= k_get_end == e2_get.end_;
      c_transfer_done <= k_get_end == e2_get.end_ && e2_get.last;
      c_get_state          <= e2_get;
      c_get_state.accepted <= k_get_end;
      c_get_state.fresh    <= 1'b1;
      if (k_get_end == e2_get.end_) begin
        c_get_state.open   <= 1'b0;
        c_get_state.fresh  <= 1'b0;
        c_get_state.marked <= 1'b0;
        c_get_state.epoch  <= e2_get.epoch + 4'd1;
      end
      c_rts_empty  <= k_rts_empty;
      c_threshold  <= k_threshold && (e2_is[ACT_EAGER_MATCHED] || e2_is[ACT_EAGER_UNEXPECTED]);
      if (e2_is[ACT_TOOK_RTS]) c_rts_length <= c_took_over ? e2_op.op.length : e2_word[1][31:0];
      else                     c_rts_length <= k_message_over ? e2_buffer_length : e2_op.op.length;
    end
  end

  always_ff @(posedge clk) begin
    if (e2_state == E2_CALC) begin
      k_room         <= e2_buffer_length[8:0] - e2_offset[8:0];
      k_inside       <= e2_offset < e2_buffer_length;
      k_fits         <= e2_end <= e2_buffer_length;
      k_message_over <= e2_op.op.length > e2_buffer_length;
      k_lost_before  <= e2_slot_lost_group[e2_op.op.slot[3:0]];
      c_host_address <= e2_base + 48'(e2_op.from_get ? {e2_offset[31:11], e2_get.accepted[10:0]} : e2_offset);
      c_took_over    <= e2_word[1][31:0] > e2_op.op.length;
      c_open         <= !e2_word[0][35] && !e2_word[0][32] && e2_slot_valid_group[e2_word[0][31:28]];
    end
    if (e2_state == E2_CALC2) begin
      logic lost;
      lost = !(k_inside && k_fits) && e2_op.op.bytes != 9'd0;
      c_land_bytes    <= !k_inside ? 9'd0 : (k_fits ? e2_op.op.bytes : k_room);
      c_land_none     <= !k_inside || (k_fits && e2_op.op.bytes == 9'd0);
      c_lost_now      <= lost;
      c_lost_any      <= lost || k_lost_before;
      c_trunc_matched <= lost || k_message_over;
      c_trunc_cont    <= lost || k_lost_before || k_message_over;
      c_length_over   <= k_message_over;
      c_fits          <= k_fits;
    end
  end

  // PLAN
  // A command takes every field from the operation and leaves the ones its op does not use,
  // so only the fields that depend on the action are chosen here. A second command is always
  // the completion of the first, and the completion fields (p_status, p_from_ubuf, p_ring)
  // belong to whichever of the two is the completion.
  logic [2:0]    p_write_count;
  logic [1:0]    p_command_count;
  land_control_t p_control;
  land_header_t  p_header;
  status_t       p_status;
  logic          p_from_ubuf;
  logic [5:0]    p_ring;
  logic          p_queue, p_posted, p_message, p_slot_return;
  logic          p_slot_set, p_slot_clear, p_slot_write, p_lost_value;
  logic [7:0]    p_slot_address;
  slot_entry_t   p_slot_entry;

  /* verilator lint_off UNUSEDSIGNAL */
  always_comb begin
    decoded_t        d;
    match_result_t   r;
    op_store_entry_t o;
    logic            truncated, last, from_ubuf, open;
    logic [5:0]      ring;
    land_op_t        land_op;

    d    = e2_op;
    r    = d.result;
    o    = d.op;
    last = o.slot[4];

    p_write_count   = '0;
    p_command_count = '0;
    p_queue        = 1'b0;
    p_posted       = 1'b0;
    p_message      = 1'b0;
    p_slot_return  = 1'b0;
    p_slot_set     = 1'b0;
    p_slot_clear   = 1'b0;
    p_slot_write   = 1'b0;
    p_lost_value   = 1'b0;
    p_slot_address = {d.endpoint, o.slot[3:0]};
    p_slot_entry   = '0;
    p_status       = STATUS_DONE;
    p_from_ubuf    = 1'b0;
    p_ring         = '0;

    p_control               = '0;
    p_control.op            = LAND_DROP;
    p_control.endpoint      = d.endpoint;
    p_control.from_get      = d.from_get;
    p_control.block         = o.block;
    p_control.bytes         = o.bytes;
    p_control.receive_index = o.receive_index;
    p_control.land_bytes    = c_land_bytes;
    p_control.truncated     = c_lost_now;

    p_header              = '0;
    p_header.host_address = c_host_address;
    p_header.handle       = d.handle;
    p_header.source       = r.key.source;
    p_header.tag          = r.key.tag;
    p_header.length       = o.length;

    land_op   = c_land_none ? LAND_DROP : LAND_PAYLOAD;
    from_ubuf = e2_word[0][32];
    ring      = e2_word[0][27:22];
    open      = c_open;
    truncated = 1'b0;

    unique case (1'b1)
      e2_is[ACT_POSTED]: begin
        p_write_count = 3'd3;
        p_queue       = 1'b1;
      end

      e2_is[ACT_CANCELLED]: begin
        p_write_count    = 3'd1;
        p_command_count  = 2'd1;
        p_control.op     = LAND_COMPLETE;
        p_header.length  = '0;
        p_status         = STATUS_CANCELLED;
        p_queue          = 1'b1;
        p_posted         = 1'b1;
      end

      e2_is[ACT_NOT_FOUND]: begin
        p_command_count  = 2'd1;
        p_control.op     = LAND_COMPLETE;
        p_header.length  = '0;
        p_status         = STATUS_NOT_CANCELLED;
        p_queue          = 1'b1;
      end

      e2_is[ACT_EAGER_MATCHED]: begin
        truncated       = c_trunc_matched;
        p_posted        = 1'b1;
        p_message       = 1'b1;
        p_write_count   = 3'd1;
        p_command_count = 2'd1;
        p_control.op    = land_op;
        if (last) begin
          if (!truncated) begin
            p_control.op       = LAND_PAYLOAD;
            p_control.complete = 1'b1;
            p_control.has_tag  = r.any_tag;
          end else begin
            p_command_count = 2'd2;
            p_status        = STATUS_TRUNCATED;
          end
        end else begin
          p_slot_set             = 1'b1;
          p_slot_write           = 1'b1;
          p_lost_value           = c_lost_now;
          p_slot_entry.to_record = 1'b0;
          p_slot_entry.pointer   = d.handle;
          p_slot_entry.any_tag   = r.any_tag;
          p_slot_entry.source    = r.key.source;
          p_slot_entry.tag       = r.key.tag;
          p_slot_entry.length    = o.length;
        end
        // Nothing of a message above the threshold lands, and the receive completes with an
        // error at once. Its later fragments find the discard flag in the slot.
        if (c_threshold) begin
          p_control.op         = LAND_DROP;
          p_control.complete   = 1'b0;
          p_control.has_tag    = 1'b0;
          p_command_count      = 2'd2;
          p_status             = STATUS_ERROR;
          p_slot_entry.discard = 1'b1;
        end
      end

      e2_is[ACT_DISCARD]: begin
        p_command_count = o.cut ? 2'd0 : 2'd1;
        if (last) begin
          p_slot_clear  = 1'b1;
          p_slot_return = 1'b1;
        end
      end

      e2_is[ACT_CONT_HANDLE]: begin
        truncated       = c_trunc_cont;
        p_command_count = 2'd1;
        p_control.op    = land_op;
        p_lost_value    = c_lost_any;
        if (last) begin
          p_slot_clear  = 1'b1;
          p_slot_return = 1'b1;
          p_write_count = 3'd1;
          if (!truncated && !from_ubuf) begin
            p_control.op       = LAND_PAYLOAD;
            p_control.complete = 1'b1;
            p_control.has_tag  = r.any_tag;
          end else begin
            p_command_count = 2'd2;
            p_status        = truncated ? STATUS_TRUNCATED : STATUS_DONE;
            p_from_ubuf     = from_ubuf;
            p_ring          = ring;
          end
          if (o.cut) begin
            p_command_count    = 2'd1;
            p_control.op       = LAND_COMPLETE;
            p_control.complete = 1'b0;
            p_control.has_tag  = 1'b0;
            p_status           = STATUS_ABORTED;
            p_from_ubuf        = from_ubuf;
            p_ring             = ring;
          end
        end
      end

      e2_is[ACT_EAGER_UNEXPECTED]: begin
        p_command_count      = 2'd1;
        p_control.op         = LAND_PAYLOAD;
        p_control.unexpected = 1'b1;
        p_header.handle      = {9'd0, e2_ubuf_ring};
        p_write_count        = 3'd4;
        if (!last) begin
          p_slot_set             = 1'b1;
          p_slot_write           = 1'b1;
          p_lost_value           = c_lost_now;
          p_slot_entry.to_record = 1'b1;
          p_slot_entry.pointer   = d.handle;
          p_slot_entry.source    = r.key.source;
          p_slot_entry.tag       = r.key.tag;
          p_slot_entry.length    = o.length;
        end
      end

      e2_is[ACT_CONT_RECORD]: begin
        p_command_count  = 2'd1;
        p_control.op     = e2_word[0][32] ? LAND_DROP : land_op;
        p_header.handle  = {9'd0, ring};
        p_lost_value     = c_lost_any;
        if (last) begin
          p_slot_clear  = 1'b1;
          p_slot_return = 1'b1;
          p_write_count = 3'd2;
        end
      end

      e2_is[ACT_TOOK_EAGER]: begin
        // words: record 0, record 2 (message length)
        p_queue        = 1'b1;
        p_posted       = 1'b1;
        p_message      = 1'b1;
        p_slot_address = {d.endpoint, e2_word[0][31:28]};
        if (open) begin
          // later fragments land in the receive buffer from here on
          p_write_count          = 3'd3;
          p_slot_write           = 1'b1;
          p_slot_entry.to_record = 1'b0;
          p_slot_entry.pointer   = d.handle;
          p_slot_entry.any_tag   = r.any_tag;
          p_slot_entry.source    = r.key.source;
          p_slot_entry.tag       = r.key.tag;
          p_slot_entry.length    = e2_word[1][31:0];
        end else begin
          p_write_count    = 3'd1;
          p_command_count  = 2'd1;
          p_control.op     = LAND_COMPLETE;
          p_header.length  = e2_word[1][31:0];
          p_status         = e2_word[0][32] ? STATUS_ERROR :
                             (e2_word[0][33] || c_took_over) ? STATUS_TRUNCATED : STATUS_DONE;
          p_from_ubuf      = 1'b1;
          p_ring           = ring;
        end
      end

      e2_is[ACT_TOOK_RTS]: begin
        // words: record 1 (sender handle), record 2 (message length)
        p_queue       = 1'b1;
        p_posted      = 1'b1;
        p_message     = 1'b1;
        p_write_count = 3'd5;
        if (c_rts_empty) begin
          p_command_count = 2'd1;
          p_control.op    = LAND_COMPLETE;
          p_header.length = e2_word[1][31:0];
          p_status        = c_took_over ? STATUS_TRUNCATED : STATUS_DONE;
        end
      end

      e2_is[ACT_RTS_MATCHED]: begin
        // words: handle 0, handle 2 (buffer length)
        p_posted        = 1'b1;
        p_message       = 1'b1;
        p_command_count = c_rts_empty ? 2'd2 : 2'd1;
        p_write_count   = 3'd3;
        p_status        = c_length_over ? STATUS_TRUNCATED : STATUS_DONE;
      end

      e2_is[ACT_GET_RESPONSE]: begin
        // words: handle 0, handle 1, handle 3 (message length)
        p_command_count     = 2'd1;
        p_header.length     = e2_word[2][31:0];
        p_control.truncated = 1'b0;
        if (c_get_accept) begin
          p_control.op         = LAND_PAYLOAD;
          p_control.block      = c_get_block;
          p_control.land_bytes = c_get_land_bytes;
          p_control.complete   = c_transfer_done;
          p_control.truncated  = c_transfer_done && e2_word[0][31];
          p_control.has_tag    = c_transfer_done && e2_word[0][30];
          p_write_count        = c_transfer_done ? 3'd2 : 3'd1;
        end
      end

      e2_is[ACT_RTS_UNEXPECTED]: begin
        p_command_count = 2'd1;
        p_write_count   = 3'd3;
      end

      e2_is[ACT_DROP]: begin
        p_command_count = o.cut ? 2'd0 : 2'd1;
        p_message       = !d.from_get && (r.kind == OP_EAGER || r.kind == OP_RTS);
      end

      default: begin
        // refused post or cancel
        p_queue  = 1'b1;
        p_posted = r.kind == OP_POST;
      end
    endcase
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // TABLE WORDS
  // Word 0 of an operation's table writes is formed at PLAN. The source of each later word is
  // registered a cycle ahead of its emit, so EMIT only has a short AND-OR to the write stage.
  typedef enum logic [2:0] {
    SOURCE_ADDRESS, SOURCE_LENGTH, SOURCE_BASE, SOURCE_SIZES, SOURCE_RECORD_BYTES, SOURCE_WORD1,
    SOURCE_WORD0, SOURCE_COMPLETE
  } word_source_t;

  logic [2:0]  emit_index, emit_count;
  logic [4:0]  emit_step, emit_step_next;  // emit_index, one-hot
  logic [7:0]  word_source;            // one-hot, word_source_t
  logic        first_step;
  logic [35:0] first_word;
  logic [18:0] word_address;
  logic [35:0] word_data;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] word_source_of(input logic [14:0] is, input logic [4:0] step);
    logic [7:0] source;
    logic       address_then_length;    // words 1 and 2 are the buffer address and the length
    address_then_length = is[ACT_POSTED] || is[ACT_TOOK_EAGER] || is[ACT_TOOK_RTS] || is[ACT_RTS_UNEXPECTED];
    source[SOURCE_ADDRESS]      = (step[1] && address_then_length) || (step[2] && is[ACT_RTS_MATCHED]);
    source[SOURCE_LENGTH]       = (step[2] && (address_then_length || is[ACT_EAGER_UNEXPECTED])) ||
                                  (step[1] && is[ACT_RTS_MATCHED]);
    source[SOURCE_BASE]         = step[1] && is[ACT_EAGER_UNEXPECTED];
    source[SOURCE_SIZES]        = step[3] && is[ACT_EAGER_UNEXPECTED];
    source[SOURCE_RECORD_BYTES] = step[1] && is[ACT_CONT_RECORD];
    source[SOURCE_WORD1]        = step[3] && is[ACT_TOOK_RTS];
    source[SOURCE_WORD0]        = step[4] && is[ACT_TOOK_RTS];
    source[SOURCE_COMPLETE]     = step[1] && is[ACT_GET_RESPONSE];
    return source;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // word 0
  always_ff @(posedge clk) begin
    if (e2_state == E2_PLAN) begin
      logic [2:0]  state;
      logic [35:0] word;
      state = STATE_POSTED;
      if (e2_is[ACT_TOOK_RTS])   state = c_rts_empty ? STATE_COMPLETE : STATE_RENDEZVOUS;
      if (e2_is[ACT_TOOK_EAGER]) state = c_open ? STATE_RECEIVING : STATE_COMPLETE;
      word = '0;
      if (e2_is[ACT_POSTED] || e2_is[ACT_TOOK_EAGER] || e2_is[ACT_TOOK_RTS])
        word = {state, e2_is[ACT_TOOK_EAGER], e2_is[ACT_TOOK_RTS] && c_took_over,
                e2_op.result.any_tag, e2_op.result.any_source, 1'b0,
                e2_is[ACT_TOOK_EAGER] ? e2_word[0][27:22] : 6'd0, 6'd0, e2_op.op.address[47:32]};
      if (e2_is[ACT_CANCELLED])     word = {STATE_CANCELLED, 33'd0};
      if (e2_is[ACT_EAGER_MATCHED])
        word = {(e2_op.op.slot[4] || c_threshold) ? STATE_COMPLETE : STATE_RECEIVING, e2_word[0][32:0]};
      if (e2_is[ACT_CONT_HANDLE])   word = {STATE_COMPLETE, e2_word[0][32:0]};
      if (e2_is[ACT_RTS_MATCHED])
        word = {c_rts_empty ? STATE_COMPLETE : STATE_RENDEZVOUS, e2_word[0][32], c_length_over, e2_word[0][30:0]};
      if (e2_is[ACT_GET_RESPONSE])  word = {4'd0, e2_end};
      if (e2_is[ACT_CONT_RECORD])   word = {1'b1, e2_word[0][34], c_lost_any, e2_word[0][32:0]};
      if (e2_is[ACT_EAGER_UNEXPECTED])
        word = {e2_op.op.slot[4], 1'b0, c_lost_now, c_threshold, e2_op.op.slot[3:0], e2_ubuf_ring, 6'd0,
                e2_base[47:32]};
      if (e2_is[ACT_RTS_UNEXPECTED]) word = {2'b11, 34'd0};
      first_word <= word;
    end
  end

  always_comb begin
    logic       record_action;
    logic [2:0] index;

    record_action = e2_is[ACT_EAGER_UNEXPECTED] || e2_is[ACT_CONT_RECORD] || e2_is[ACT_RTS_UNEXPECTED];
    index = emit_index;
    if (e2_is[ACT_RTS_MATCHED] && emit_index != 3'd0) index = emit_index + 3'd2;
    if (e2_is[ACT_CONT_RECORD] && emit_index == 3'd1) index = 3'd3;
    if (e2_is[ACT_GET_RESPONSE]) index = (emit_index == 3'd0) ? 3'd5 : 3'd0;
    word_address = record_action ? record_word(e2_op.handle[12:0], index[1:0])
                                 : handle_word(e2_op.handle, {1'b0, index});

    word_data = first_step ? first_word : '0;
    if (word_source[SOURCE_ADDRESS]) word_data = word_data | {4'd0, e2_op.op.address[31:0]};
    if (word_source[SOURCE_LENGTH])  word_data = word_data | {4'd0, e2_op.op.length};
    if (word_source[SOURCE_BASE])    word_data = word_data | {4'd0, e2_base[31:0]};
    if (word_source[SOURCE_SIZES])   word_data = word_data | {4'd0, 7'd0, c_land_bytes, e2_ubuf_size};
    if (word_source[SOURCE_RECORD_BYTES])
      word_data = word_data | {4'd0, c_fits ? e2_end[15:0] : e2_buffer_length[15:0], e2_word[2][15:0]};
    if (word_source[SOURCE_WORD1])   word_data = word_data | {4'd0, e2_word[1][31:0]};
    if (word_source[SOURCE_WORD0])   word_data = word_data | {4'd0, e2_word[0][31:0]};
    if (word_source[SOURCE_COMPLETE]) word_data = word_data | {STATE_COMPLETE, e2_word[0][32:0]};
  end

  // PLAN REGISTERS
  // Only word 0 and the landing commands are registered at PLAN. EMIT forms the later words
  // from the execute registers, which hold still from PLAN until the stage is idle again.
  logic [2:0]    plan_write_count;
  logic [1:0]    plan_command_count;
  land_control_t plan_control;
  land_header_t  plan_header;
  status_t       plan_status;
  logic          plan_from_ubuf;
  logic [5:0]    plan_ring;
  logic          emit_go, emit_write, land_push;

  // The room check is registered, so the write emitted in the cycle it is formed and the
  // write staged then both reach the queue after it. It keeps two entries spare, and the
  // queue never holds more than the seven that its pointers tell apart.
  logic write_room;

  always_ff @(posedge clk) begin
    write_room <= !rst && (4'(write_count) + 4'(write_valid)) < 4'd6;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && write_valid && !write_issue && write_count == 3'd7)
      $error("protocol_engine: a staged write finds the write queue full");
  end
`endif

  assign emit_go           = e2_state == E2_EMIT && write_room;
  assign emit_step_next    = (e2_state == E2_PLAN) ? 5'd1 : emit_go ? emit_step << 1 : emit_step;
  assign emit_count        = (plan_write_count > 3'(plan_command_count)) ? plan_write_count : 3'(plan_command_count);
  assign emit_write        = emit_go && emit_index < plan_write_count;
  assign land_push         = emit_go && emit_index < 3'(plan_command_count);

  // WRITE CONFLICTS
  // An operation may not read while a write to its table entry (address bits 18:4, the
  // handle or record) waits in the queue or the write stage, because that write is older
  // than the read and the holders only catch the writes staged after it. The entry is
  // folded to eight bits, so an unrelated write can hold a read back but a real conflict is
  // never missed. The check is made a cycle ahead, for the operation at the issue pointer
  // and the one after it like the read count, from registered copies of their keys. It
  // covers every queue entry, even one leaving in that cycle, the staged write and the
  // write that EMIT stages next. An operation written into the queue in this cycle is
  // checked with the key from F6 in parallel, so that choice comes after the compares. Every
  // EMIT cycle counts as a write of the executing operation's entry, whether or not it
  // writes, which keeps the emit decision out of the check at the cost of a cycle now and
  // then.
  logic [7:0] key_here, key_after, key_next;
  logic [OP_QUEUE_BITS-1:0] pointer_next;
  logic       queued_here, queued_after;
  logic       hit_here, hit_after, hit_queued;
  logic       conflict_here, conflict_after;
  logic [7:0] emit_key;                // entry key of the write that EMIT stages next
  logic       emitting;

  function automatic logic write_hit(input logic [7:0] key, input logic [7:0] waiting,
                                     input logic [7:0] keys [8], input logic staged,
                                     input logic [7:0] stage_key, input logic emitted,
                                     input logic [7:0] emitted_key);
    logic [9:0] hits;                  // reduced as a tree, not a chain
    for (int i = 0; i < 8; i++) hits[i] = waiting[i] && keys[i] == key;
    hits[8] = staged && stage_key == key;
    hits[9] = emitted && emitted_key == key;
    return |hits;
  endfunction

  // Every table write of an operation goes to one entry, so its key is registered once the
  // operation is loaded, at least two cycles before its first EMIT.
  always_ff @(posedge clk) begin
    logic record_action;
    record_action = e2_is[ACT_EAGER_UNEXPECTED] || e2_is[ACT_CONT_RECORD] || e2_is[ACT_RTS_UNEXPECTED];
    emit_key <= entry_key(record_action ? {2'b00, e2_op.handle[12:0]} : e2_op.handle);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && emit_write && emit_key != entry_key(word_address[18:4]))
      $error("protocol_engine: registered entry key %h differs from the write to %h", emit_key, word_address);
  end
`endif

  assign emitting     = e2_state == E2_EMIT;

  always_ff @(posedge clk) write_busy_q <= rst || write_waiting != '0 || write_valid || emitting;

  assign queued_here  = f6_valid && queue_tail == issue_pointer;
  assign queued_after = f6_valid && queue_tail == issue_pointer_after;
  assign pointer_next = issue_pointer_after + 1'b1;
  assign key_next     = (f6_valid && queue_tail == pointer_next) ? f6_key : op_key[pointer_next];

  always_ff @(posedge clk) begin
    key_here  <= issue_done ? (queued_after ? f6_key : key_after) : (queued_here ? f6_key : key_here);
    key_after <= issue_done ? key_next : (queued_after ? f6_key : key_after);
  end

  assign hit_here   = write_hit(key_here, write_waiting, write_key, write_valid, staged_key,
                                emitting, emit_key);
  assign hit_after  = write_hit(key_after, write_waiting, write_key, write_valid, staged_key,
                                emitting, emit_key);
  assign hit_queued = write_hit(f6_key, write_waiting, write_key, write_valid, staged_key,
                                emitting, emit_key);

  assign conflict_here  = queued_here ? hit_queued : hit_here;
  assign conflict_after = queued_after ? hit_queued : hit_after;

  // Both results are registered and picked afterwards, to keep issue_done off the compares.
  logic conflict_here_q, conflict_after_q, issue_done_q;

  always_ff @(posedge clk) begin
    conflict_here_q  <= rst || conflict_here;
    conflict_after_q <= rst || conflict_after;
    issue_done_q     <= issue_done;
  end

  assign issue_conflict = issue_done_q ? conflict_after_q : conflict_here_q;

`ifndef SYNTHESIS
  // The folded, registered check must hold back every read whose entry has an older write
  // still waiting. Checked here on the full entry of every waiting and staged write.
  always_ff @(posedge clk) begin
    if (!rst && issue_read) begin
      for (int i = 0; i < 8; i++) begin
        if (write_waiting[i] && write_queue[i][54:40] == issue_address[18:4])
          $error("protocol_engine: read of entry %h passes a queued write to it", issue_address[18:4]);
      end
      if (write_valid && write_address[18:4] == issue_address[18:4])
        $error("protocol_engine: read of entry %h passes the staged write to it", issue_address[18:4]);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (e2_state == E2_PLAN) begin
      plan_write_count   <= p_write_count;
      plan_command_count <= p_command_count;
      plan_control       <= p_control;
      plan_header        <= p_header;
      plan_status        <= p_status;
      plan_from_ubuf     <= p_from_ubuf;
      plan_ring          <= p_ring;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      emit_index  <= '0;
    end else begin
      write_valid <= emit_write;
      if (e2_state == E2_PLAN) emit_index <= '0;
      else if (emit_go) emit_index <= emit_index + 3'd1;
    end
    emit_step     <= emit_step_next;
    first_step    <= emit_step_next[0];
    word_source   <= word_source_of(e2_is, emit_step_next);
    write_address <= word_address;
    staged_key    <= emit_key;
    write_data    <= word_data;
  end

  // E2 SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      e2_state <= E2_IDLE;
    end else begin
      unique case (e2_state)
        E2_IDLE: ;
        E2_TAKE: e2_state <= E2_WAIT;
        E2_WAIT: if (ubuf_take_done) e2_state <= E2_CALC;
        E2_CALC: e2_state <= E2_CALC2;
        E2_CALC2: e2_state <= E2_PLAN;
        E2_PLAN: e2_state <= E2_EMIT;
        E2_EMIT: if (emit_count == 3'd0 || (emit_go && emit_index == emit_count - 3'd1)) e2_state <= E2_IDLE;
        default: e2_state <= E2_IDLE;
      endcase
      if (queue_pop) e2_state <= head_op.action == ACT_EAGER_UNEXPECTED ? E2_TAKE :
                                 head_op.needs_calc ? E2_CALC : E2_PLAN;
    end
  end

  // SLOT UPDATE
  // The slot state is changed one cycle after PLAN, from registers. Every operation that
  // changes it emits at least once, so the next load comes two cycles after PLAN or later.
  logic        slot_update_set, slot_update_clear, slot_update_lost, slot_update_lost_value;
  logic [7:0]  slot_update_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_update_set   <= 1'b0;
      slot_update_clear <= 1'b0;
      slot_update_lost  <= 1'b0;
      slot_write        <= 1'b0;
    end else begin
      slot_update_set   <= e2_state == E2_PLAN && p_slot_set;
      slot_update_clear <= e2_state == E2_PLAN && p_slot_clear;
      slot_update_lost  <= e2_state == E2_PLAN &&
                           (e2_op.action == ACT_EAGER_MATCHED || e2_op.action == ACT_EAGER_UNEXPECTED ||
                            e2_op.action == ACT_CONT_HANDLE || e2_op.action == ACT_CONT_RECORD);
      slot_write        <= e2_state == E2_PLAN && p_slot_write;
    end
    slot_update_lost_value <= p_lost_value;
    slot_update_address    <= p_slot_address;
    slot_write_address     <= p_slot_address;
    slot_write_entry       <= p_slot_entry;
  end

  // SLOT STATE
  logic        slot_update;
  logic [15:0] slot_valid_next, slot_lost_next;

  assign slot_update = slot_update_set || slot_update_clear || slot_update_lost;

  // The endpoint's words were read at LOAD, and only the operation in the execute stage
  // changes them, so they are still current one cycle after PLAN.
  always_comb begin
    slot_valid_next = e2_slot_valid_group;
    slot_lost_next  = e2_slot_lost_group;
    if (slot_update_set)   slot_valid_next[slot_update_address[3:0]] = 1'b1;
    if (slot_update_clear) slot_valid_next[slot_update_address[3:0]] = 1'b0;
    if (slot_update_lost)  slot_lost_next[slot_update_address[3:0]]  = slot_update_lost_value;
  end

  always_ff @(posedge clk) begin
    if (slot_update) begin
      slot_valid_memory[slot_update_address[7:4]] <= slot_valid_next;
      slot_lost_memory[slot_update_address[7:4]]  <= slot_lost_next;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_written      <= '0;
      open_slots        <= '0;
      return_queue      <= '0;
      return_posted     <= '0;
      return_message    <= '0;
      slot_return_valid <= 1'b0;
    end else begin
      return_queue      <= '0;
      return_posted     <= '0;
      return_message    <= '0;
      slot_return_valid <= 1'b0;
      if (e2_state == E2_PLAN) begin
        return_queue[e2_op.endpoint]   <= p_queue;
        return_posted[e2_op.endpoint]  <= p_posted;
        return_message[e2_op.endpoint] <= p_message;
        slot_return_valid              <= p_slot_return;
      end
      if (slot_update) begin
        slot_written[slot_update_address[7:4]] <= 1'b1;
        open_slots[slot_update_address[7:4]]   <= |slot_valid_next;
      end
    end
    slot_return_endpoint <= e2_op.endpoint;
    slot_return_slot     <= e2_op.op.slot[3:0];
  end

  // SLOT AND BUFFER INTERLOCKS, LANDING RESERVATION
  // Grants are counted two cycles after the grant, and plan releases in the cycle after the
  // plan; both delays only make the room checks more careful.
  logic       e2_op_needs_land;        // granted with a landing reservation
  logic       grant_needs_land_any;
  logic       release_slot, release_valid, release_transfer, grant_transfer, release_endpoint_op;
  logic [3:0] release_endpoint;
  logic [1:0] release_land;
  logic       land_pushed;             // a landing command pushed one cycle ago
  logic       grant_land;              // a grant that reserves landing places, one cycle ago

  assign grant_needs_land_any = grant_q[16] || |(grant_q[15:0] & needs_land_g);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= e2_state == E2_PLAN;
    end
    release_slot     <= e2_op.slot_counted;
    release_endpoint_op <= !e2_op.from_get;
    release_transfer <= e2_is[ACT_RTS_MATCHED] || e2_is[ACT_TOOK_RTS];
    release_endpoint <= e2_op.endpoint;
    release_land     <= e2_op_needs_land ? 2'd2 - p_command_count : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 16; e++) slot_busy[e] <= '0;
      ubuf_busy     <= '0;
      land_reserved <= '0;
      land_pushed   <= 1'b0;
      grant_land    <= 1'b0;
      grant_transfer    <= 1'b0;
      transfer_reserved <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        slot_busy[e] <= slot_busy[e] + 4'(grant_q[e] && counts_slot_g[e])
                                     - 4'(release_valid && release_slot && release_endpoint == 4'(e));
      end
      // set from the one-hot grant, without encoding the endpoint first
      ubuf_busy <= (ubuf_busy | (grant_q[15:0] & needs_ubuf_g)) &
                   ~((e2_state == E2_WAIT && ubuf_take_done) ? 16'(1) << e2_op.endpoint : 16'd0);
      land_pushed   <= land_push;
      grant_land    <= grant_needs_land_any;
      land_reserved <= land_reserved + (grant_land ? 6'd2 : 6'd0)
                       - (release_valid ? 6'(release_land) : 6'd0)
                       - 6'(land_pushed);
      grant_transfer    <= |(grant_q[15:0] & needs_transfer_g);
      transfer_reserved <= transfer_reserved + 5'(grant_transfer) - 5'(release_valid && release_transfer);
    end
  end

  // OPERATIONS IN FLIGHT
  // Counted from the result hand-off until the slot update, the edge at which the operation's
  // effect shows in open_slots, so an endpoint never reads empty while it has one in between.
  logic [3:0] in_flight [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 16; e++) in_flight[e] <= '0;
      endpoint_held <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        logic [3:0] next;
        next = in_flight[e] + 4'(grant_q[e])
               - 4'(release_valid && release_endpoint_op && release_endpoint == 4'(e));
        in_flight[e]     <= next;
        endpoint_held[e] <= next != '0;
      end
    end
  end

  assign e2_op_needs_land = e2_op.from_get ||
                            !(e2_op.result.kind == OP_POST &&
                              (e2_op.result.outcome == OUT_POSTED || e2_op.result.outcome == OUT_REFUSED));

  // LANDING FIFO
  // The fields that the landing unit uses as it takes a command are kept in distributed RAM
  // and read directly. The rest, which it only registers, are kept in block RAM, read one
  // cycle ahead at the next head. A command is written as it is pushed and counted one
  // cycle later, together with the release of its reservation, so the block RAM has always
  // been written before the command is shown, and a read of the entry being written is
  // never used. A completion keeps its record fields in the low bits of the host address,
  // which it does not use.
  localparam int LAND_BITS = $clog2(LAND_DEPTH);

  land_control_t land_controls [LAND_DEPTH];
  (* ram_style = "block", no_rw_check *) land_header_t land_headers [LAND_DEPTH];
  land_control_t land_control_in, land_control_out;
  land_header_t  land_header_in, land_header_out;
  logic [LAND_BITS-1:0] land_head, land_head_next, land_head_after, land_tail;
  logic [4:0]    land_count_next;
  logic          land_pop;

  always_comb begin
    land_control_in = plan_control;
    land_header_in  = plan_header;
    if (emit_index[0]) land_control_in.op = LAND_COMPLETE;
    if (land_control_in.op == LAND_COMPLETE)
      land_header_in.host_address[9:0] = {plan_status, plan_from_ubuf, plan_ring};
  end

  // The count's non-zero flag and the head after a pop are registered, to keep the pop off
  // adders on its way into the block RAM read address.
  assign land_pop        = land_valid && land_ready;
  assign land_head_next  = land_pop ? land_head_after : land_head;
  assign land_count_next = land_count + 5'(land_pushed) - 5'(land_pop);

  always_ff @(posedge clk) begin
    if (land_push) begin
      land_controls[land_tail] <= land_control_in;
      land_headers[land_tail]  <= land_header_in;
    end
    land_header_out <= land_headers[land_head_next];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      land_head       <= '0;
      land_head_after <= LAND_BITS'(1);
      land_tail       <= '0;
      land_count      <= '0;
      land_valid      <= 1'b0;
    end else begin
      if (land_push) land_tail <= land_tail + 1'b1;
      land_head       <= land_head_next;
      land_head_after <= land_head_next + 1'b1;
      land_count      <= land_count_next;
      land_valid      <= land_count_next != 5'd0;
    end
  end

  assign land_control_out = land_controls[land_head];

  always_comb begin
    land_command                   = '0;
    land_command.op                = land_control_out.op;
    land_command.endpoint          = land_control_out.endpoint;
    land_command.from_get          = land_control_out.from_get;
    land_command.block             = land_control_out.block;
    land_command.bytes             = land_control_out.bytes;
    land_command.receive_index     = land_control_out.receive_index;
    land_command.land_bytes        = land_control_out.land_bytes;
    land_command.complete          = land_control_out.complete;
    land_command.unexpected        = land_control_out.unexpected;
    land_command.truncated         = land_control_out.truncated;
    land_command.has_tag           = land_control_out.has_tag;
    land_command.host_address      = land_header_out.host_address;
    land_command.handle            = land_header_out.handle;
    land_command.source            = land_header_out.source;
    land_command.length            = land_header_out.length;
    land_command.tag               = land_header_out.tag;
    {land_command.record_status, land_command.record_from_ubuf, land_command.record_ring_index} =
      land_header_out.host_address[9:0];
  end

  // GET WINDOW HAND-OFFS
  // A transfer start is registered one cycle after PLAN, like the credit returns. A get
  // response goes over in its PLAN cycle, from the CALC2 registers, because the get window
  // registers the slot state write itself.
  logic        start_valid, start_truncated;
  logic [14:0] start_handle;
  logic [3:0]  start_endpoint;
  logic [31:0] start_sender, start_length, start_tag;
  logic [15:0] start_source;
  logic        response_valid;
  logic [3:0]  c_get_blocks;
  logic        gets_in_execute;

  always_ff @(posedge clk) begin
    if (rst) start_valid <= 1'b0;
    else     start_valid <= e2_state == E2_PLAN && (e2_is[ACT_RTS_MATCHED] || e2_is[ACT_TOOK_RTS]);
    start_handle    <= e2_op.handle;
    start_endpoint  <= e2_op.endpoint;
    start_sender    <= e2_is[ACT_TOOK_RTS] ? e2_word[0][31:0] : e2_op.op.address[31:0];
    start_length    <= c_rts_empty ? '0 : c_rts_length;
    start_truncated <= e2_is[ACT_TOOK_RTS] ? c_took_over : c_length_over;
    start_source    <= e2_op.result.key.source;
    start_tag       <= e2_op.result.key.tag;
    if (e2_state == E2_CALC2)
      c_get_blocks <= (e2_op.op.bytes == '0) ? 4'd1 : 4'((10'(e2_op.op.bytes) + 10'd63) >> 6);
  end

  // A response's slot state is written at the end of the cycle after PLAN, which is always
  // an EMIT cycle, so the execute stage is not idle before the write.
  assign response_valid  = e2_state == E2_PLAN && e2_is[ACT_GET_RESPONSE];
  assign gets_in_execute = e2_state != E2_IDLE && e2_op.from_get;

  get_window u_get_window (
    .clk                     (clk),
    .rst                     (rst),
    .start_valid             (start_valid),
    .start_handle            (start_handle),
    .start_endpoint          (start_endpoint),
    .start_sender            (start_sender),
    .start_length            (start_length),
    .start_truncated         (start_truncated),
    .start_source            (start_source),
    .start_tag               (start_tag),
    .transfers_open          (transfers_open),
    .map_slot                (map_slot),
    .map_transfer            (map_transfer),
    .map_endpoint            (map_endpoint),
    .front_transfer          (f3_get_transfer),
    .front_handle            (front_handle),
    .front_source            (front_source),
    .front_tag               (front_tag),
    .load_slot               (head_get_slot),
    .load_state              (load_get_state),
    .hold_gets               (hold_gets),
    .gets_in_execute         (gets_in_execute),
    .generation              (generation),
    .plan_response_valid     (response_valid),
    .plan_response_accepted  (c_get_accept),
    .plan_response_slot      (e2_op.op.length[10:5]),
    .plan_response_state     (c_get_state),
    .plan_response_get_done  (c_get_done),
    .plan_response_transfer_done (c_transfer_done),
    .plan_response_blocks    (c_get_blocks),
    .get_free_valid          (get_free_valid),
    .get_free_blocks         (get_free_blocks),
    .net_txbuf_write         (net_txbuf_write),
    .net_txbuf_write_address (net_txbuf_write_address),
    .net_txbuf_write_data    (net_txbuf_write_data),
    .net_txbuf_write_mask    (net_txbuf_write_mask),
    .net_txframe_valid       (net_txframe_valid),
    .net_txframe_ready       (net_txframe_ready),
    .net_txframe_start       (net_txframe_start),
    .net_txframe_length      (net_txframe_length),
    .net_txbuf_free_pointer  (net_txbuf_free_pointer),
    .net_frames_acknowledged (net_frames_acknowledged),
    .net_retrain_done        (net_retrain_done),
    .get_count               (get_count)
  );

  // COUNTS AND ERRORS
  // Formed from the plan registers in the cycle after PLAN and raised in the cycle after
  // that. The execute registers hold still until the next LOAD, at least two cycles after
  // PLAN.
  logic planned;

  always_ff @(posedge clk) begin
    if (rst) begin
      planned      <= 1'b0;
      plan_count   <= '0;
      error_report <= '0;
    end else begin
      logic [COUNT_KINDS-1:0] kinds;
      logic                   completion, truncated_completion;
      planned <= e2_state == E2_PLAN;
      completion = plan_command_count == 2'd2 || plan_control.op == LAND_COMPLETE;
      truncated_completion = (completion && plan_status == STATUS_TRUNCATED) ||
                             (plan_control.complete && plan_control.truncated);
      kinds = '0;
      kinds[COUNT_MATCHED]       = e2_is[ACT_EAGER_MATCHED] || e2_is[ACT_RTS_MATCHED] ||
                                   e2_is[ACT_TOOK_EAGER] || e2_is[ACT_TOOK_RTS];
      kinds[COUNT_UNEXPECTED]    = e2_is[ACT_EAGER_UNEXPECTED] || e2_is[ACT_RTS_UNEXPECTED];
      kinds[COUNT_POSTED]        = e2_is[ACT_POSTED] || e2_is[ACT_TOOK_EAGER] || e2_is[ACT_TOOK_RTS];
      kinds[COUNT_CANCEL_FOUND]  = e2_is[ACT_CANCELLED];
      kinds[COUNT_CANCEL_MISSED] = e2_is[ACT_NOT_FOUND];
      kinds[COUNT_TRUNCATED]     = truncated_completion;
      kinds[COUNT_LATE_RESPONSE] = e2_is[ACT_GET_RESPONSE] && c_get_late;
      kinds[COUNT_THRESHOLD]     = threshold_error;
      plan_count.endpoint <= e2_op.endpoint;
      plan_count.kinds    <= planned ? kinds : '0;

      error_report          <= '0;
      error_report.endpoint <= e2_op.endpoint;
      error_report.field0   <= {e2_op.result.kind, e2_op.result.outcome, 11'd0, e2_op.result.handle};
      if (planned) begin
        if (e2_is[ACT_GET_RESPONSE] && (c_get_beyond || c_get_no_open)) begin
          error_report.valid  <= 1'b1;
          error_report.code   <= c_get_beyond ? ERROR_PROTOCOL : ERROR_NO_OPEN_GET;
          error_report.field0 <= {7'd0, e2_op.op.bytes, e2_op.op.length[15:0]};
          error_report.field1 <= e2_offset;
        end else if (e2_op.error) begin
          error_report.valid <= 1'b1;
          error_report.code  <= ERROR_PROTOCOL;
        end else if (threshold_error) begin
          error_report.valid  <= 1'b1;
          error_report.code   <= ERROR_THRESHOLD;
          error_report.field0 <= {e2_op.result.key.communicator, e2_op.result.key.source};
          error_report.field1 <= e2_op.op.length;
        end else if ((e2_is[ACT_EAGER_MATCHED] || e2_is[ACT_RTS_MATCHED]) && e2_word[0][35:33] != STATE_POSTED) begin
          error_report.valid  <= 1'b1;
          error_report.code   <= ERROR_UNKNOWN_HANDLE;
          error_report.field1 <= {29'd0, e2_word[0][35:33]};
        end
      end
    end
  end

  logic unused_inputs;
  assign unused_inputs = e2_is[ACT_NONE];

endmodule
