// Header classifier: parses both header streams and steers each frame to its endpoint or unit.
module classifier
  import tme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [15:0]           endpoint_enable,
  input  logic [15:0]           released,

  // header streams
  input  logic                  net_hdr_valid,
  output logic                  net_hdr_ready,
  input  stream_word_t          net_hdr_word,
  input  logic                  host_hdr_valid,
  output logic                  host_hdr_ready,
  input  stream_word_t          host_hdr_word,

  // endpoint queues and operation store
  output queue_entry_t          queue_entry,
  output logic [15:0]           queue_push,
  input  logic [15:0]           queue_ready,
  output logic                  op_write_valid,
  output logic [3:0]            op_write_endpoint,
  output op_store_entry_t       op_write_entry,
  input  logic [15:0]           op_space,

  // get responses
  output logic                  get_valid,
  input  logic                  get_ready,
  output logic [15:0]           get_tag,
  output logic [31:0]           get_offset,
  output logic [8:0]            get_bytes,
  output logic [8:0]            get_block,
  output logic [9:0]            net_receive_index,

  // unexpected buffers
  output logic                  ubuf_add_valid,
  input  logic                  ubuf_add_ready,
  output logic [3:0]            ubuf_add_endpoint,
  output logic [15:0]           ubuf_add_size,
  output logic [47:0]           ubuf_add_address,

  // register requests
  output logic                  reg_request_valid,
  input  logic                  reg_request_ready,
  output logic                  reg_request_write,
  output logic [7:0]            reg_request_tag,
  output logic [15:0]           reg_request_address,
  output logic [31:0]           reg_request_data,

  // frames for disabled endpoints
  output logic                  drop_event_valid,
  output logic [3:0]            drop_event_endpoint,
  output op_kind_t              drop_event_kind,
  output logic [3:0]            drop_event_blocks,
  output logic [3:0]            drop_event_block,
  input  logic                  drop_event_ready,

  output logic                  control_frame_done
);

  // NETWORK PARSER
  logic           net_full;          // frame captured, waiting for dispatch
  logic           net_queued;        // a type that goes to an endpoint queue
  logic [2:0]     net_index;
  rx_descriptor_t net_descriptor;
  logic [31:0]    net_word [1:5];
  logic           net_done;

  assign net_hdr_ready = !rst && !net_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      net_full  <= 1'b0;
      net_index <= '0;
    end else begin
      if (net_hdr_valid && net_hdr_ready) begin
        if (net_hdr_word.start) begin
          net_descriptor <= rx_descriptor_t'(net_hdr_word.word);
          net_queued     <= frame_type_t'(net_hdr_word.word[31:28]) inside {FT_EAGER, FT_EAGER_CONT, FT_RTS};
          net_index      <= 3'd1;
          for (int i = 1; i <= 5; i++) net_word[i] <= '0;
        end else begin
          if (net_index != 3'd0 && net_index <= 3'd5) net_word[net_index] <= net_hdr_word.word;
          if (net_index != 3'd0 && net_index != 3'd7) net_index <= net_index + 3'd1;
        end
        if (net_hdr_word.end_) net_full <= 1'b1;
      end
      if (net_done) net_full <= 1'b0;
    end
  end

  // HOST PARSER
  logic           host_full;
  logic           host_queued;
  logic [2:0]     host_index;
  frame_type_t    host_type;
  logic [31:0]    host_word [1:6];
  logic           host_done;

  // UBUF_ADD payload streams straight out, one address pair at a time.
  logic           ubuf_frame;
  logic           ubuf_odd;          // next payload word is the low half
  logic           ubuf_last;         // pending address is the frame's last word
  logic [3:0]     ubuf_endpoint;
  logic [15:0]    ubuf_size;
  logic [15:0]    ubuf_high;

  // The landing unit takes an address every cycle, so the next word is taken while one waits.
  assign host_hdr_ready = !rst && !host_full && !(ubuf_add_valid && !ubuf_add_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      host_full          <= 1'b0;
      host_index         <= '0;
      ubuf_frame         <= 1'b0;
      ubuf_odd           <= 1'b0;
      ubuf_add_valid     <= 1'b0;
      ubuf_last          <= 1'b0;
      control_frame_done <= 1'b0;
    end else begin
      control_frame_done <= 1'b0;

      if (ubuf_add_valid && ubuf_add_ready) begin
        ubuf_add_valid <= 1'b0;
        if (ubuf_last) control_frame_done <= 1'b1;
      end
      if (reg_request_valid && reg_request_ready) control_frame_done <= 1'b1;

      if (host_hdr_valid && host_hdr_ready) begin
        if (host_hdr_word.start) begin
          host_type  <= frame_type_t'(host_hdr_word.word[31:28]);
          host_queued <= frame_type_t'(host_hdr_word.word[31:28]) inside {FT_POST, FT_CANCEL};
          host_index <= 3'd1;
          ubuf_frame <= frame_type_t'(host_hdr_word.word[31:28]) == FT_UBUF_ADD;
          ubuf_odd   <= 1'b0;
          for (int i = 1; i <= 6; i++) host_word[i] <= '0;
        end else if (ubuf_frame && host_index == 3'd2) begin
          // address payload
          if (!ubuf_odd) begin
            ubuf_high <= host_hdr_word.word[15:0];
          end else begin
            ubuf_add_valid    <= 1'b1;
            ubuf_add_endpoint <= ubuf_endpoint;
            ubuf_add_size     <= ubuf_size;
            ubuf_add_address  <= {ubuf_high, host_hdr_word.word};
            ubuf_last         <= host_hdr_word.end_;
          end
          ubuf_odd <= !ubuf_odd;
        end else begin
          if (host_index != 3'd0 && host_index <= 3'd6) host_word[host_index] <= host_hdr_word.word;
          if (host_index == 3'd1) begin
            ubuf_endpoint <= host_hdr_word.word[31:28];
            ubuf_size     <= host_hdr_word.word[15:0];
          end
          if (host_index != 3'd0 && host_index != 3'd7) host_index <= host_index + 3'd1;
        end

        if (host_hdr_word.end_) begin
          if (ubuf_frame && !host_hdr_word.start) begin
            // a frame whose last word is not an address low half ends here
            if (!(host_index == 3'd2 && ubuf_odd)) control_frame_done <= 1'b1;
            ubuf_frame <= 1'b0;
          end else begin
            host_full <= 1'b1;
          end
        end
      end

      if (host_done) host_full <= 1'b0;
    end
  end

  // FIELDS
  logic [3:0]  net_endpoint, host_endpoint;
  op_kind_t    net_kind, host_kind;
  logic [3:0]  net_blocks;

  assign net_endpoint  = net_word[1][31:28];
  assign host_endpoint = host_word[1][31:28];

  always_comb begin
    unique case (net_descriptor.frame_type)
      FT_EAGER_CONT: net_kind = OP_CONT;
      FT_RTS:        net_kind = OP_RTS;
      default:       net_kind = OP_EAGER;
    endcase
    host_kind = (host_type == FT_CANCEL) ? OP_CANCEL : OP_POST;
  end

  assign net_blocks = (net_descriptor.bytes == 9'd0) ? 4'd1 : 4'((net_descriptor.bytes + 9'd63) >> 6);

  // ENTRIES
  queue_entry_t    net_entry, host_entry;
  op_store_entry_t net_op, host_op;

  always_comb begin
    net_entry            = '0;
    net_entry.kind       = net_kind;
    net_entry.key        = {net_word[2], net_word[3]};
    net_op               = '0;
    net_op.kind          = net_kind;
    net_op.slot          = {net_word[1][23], net_word[1][27:24]};
    net_op.bytes         = net_descriptor.bytes;
    net_op.block         = net_descriptor.block;
    net_op.receive_index = net_descriptor.receive_index;
    net_op.length        = net_word[4];
    unique case (net_kind)
      OP_CONT: begin
        net_entry.key  = '0;
        net_op.length  = '0;
        net_op.address = {16'd0, net_word[2]};
      end
      OP_RTS:  net_op.address = {16'd0, net_word[5]};
      default: ;
    endcase

    host_entry            = '0;
    host_entry.kind       = host_kind;
    host_entry.key        = {host_word[2], host_word[3]};
    host_entry.any_source = host_word[1][27];
    host_entry.any_tag    = host_word[1][26];
    host_entry.handle     = host_word[1][14:0];
    host_op               = '0;
    host_op.kind          = host_kind;
    host_op.handle        = host_word[1][14:0];
    if (host_kind == OP_POST) begin
      host_op.address = {host_word[4][15:0], host_word[5]};
      host_op.length  = host_word[6];
    end
  end

  // DISPATCH
  // Network frames to a queue, GET_RESP to the engine, anything else is discarded. The checks
  // of a frame's endpoint are registered, so they are a cycle old. They miss the two pushes
  // decided before, which are still in the output register or on their way into the queue,
  // so no push is made in the two cycles after a push. Pushes of both links together need far
  // less than one in three cycles. The operation store keeps two entries back as well.
  logic net_is_get, net_wants_queue, host_wants_queue, host_is_reg;
  logic net_enabled, host_enabled, net_room, host_room;
  logic net_push, host_push, net_drop, host_drop, cut_push;
  logic host_first;                  // host has priority on a tie
  logic [1:0] recent_push;           // pushes decided one and two cycles ago

  assign net_is_get       = net_descriptor.frame_type == FT_GET_RESP;
  assign net_wants_queue  = net_full && net_queued;
  assign host_wants_queue = host_full && host_queued;
  assign host_is_reg      = host_type == FT_REG_WR || host_type == FT_REG_RD;

  // ACCEPTED SLOTS
  // A slot is open here from the push of its message's first fragment to the push of its last.
  // The later fragments of such a message go on to the engine even after the endpoint is
  // disabled, because the engine has already taken the message. A push's change of the table
  // is registered first and written a cycle later, which keeps the dispatch decision away
  // from the table's 256 clock enables. The table has the change two cycles after the push,
  // and the next frame's slot is read three cycles after it at the earliest. The cut scan
  // passes over the slot of a close still on its way.
  logic [15:0] accepted_slots [16];
  logic        slot_open_q, slot_close_q;
  logic [7:0]  slot_address_q;
  logic        net_cont, net_slot_accepted, net_passes;
  logic [3:0]  net_slot;

  assign net_slot = net_word[1][27:24];
  assign net_cont = net_descriptor.frame_type == FT_EAGER_CONT;

  // The endpoint word is never the last word of a queued frame, so the checks of the frame's
  // own endpoint are ready by the time the frame is complete.
  always_ff @(posedge clk) begin
    net_slot_accepted <= accepted_slots[net_endpoint][net_slot];
    net_enabled  <= endpoint_enable[net_endpoint];
    host_enabled <= endpoint_enable[host_endpoint];
    net_room     <= queue_ready[net_endpoint] && op_space[net_endpoint];
    host_room    <= queue_ready[host_endpoint] && op_space[host_endpoint];
  end

  // A side whose endpoint queue is full gives its turn away, so the other link never waits
  // behind it. A frame for a disabled endpoint never waits at all.
  logic net_moves, host_moves, host_turn;

  assign net_passes = net_enabled || (net_cont && net_slot_accepted);
  assign net_moves  = net_wants_queue && (!net_passes || (net_room && recent_push == '0));
  assign host_moves = host_wants_queue && (!host_enabled || (host_room && recent_push == '0));
  assign host_turn  = host_moves && (host_first || !net_moves);

  always_comb begin
    net_push  = 1'b0;
    host_push = 1'b0;
    net_drop  = 1'b0;
    host_drop = 1'b0;
    if (host_turn) begin
      host_push = host_enabled;
      host_drop = !host_enabled;
    end else if (net_moves) begin
      net_push = net_passes;
      net_drop = !net_passes;
    end
  end

  // CUT SLOTS
  // Once the network chip has released a disabled endpoint it sends nothing more for it, so a
  // slot still open there never gets its last fragment. A cut entry (an EAGER_CONT marked cut,
  // with no payload) closes it in the engine. The scan waits for an idle network header
  // stream, so frames that came before the release are dispatched first.
  logic [15:0]     released_q;
  logic [7:0]      cut_scan, cut_address;
  logic            cut_found, cut_room;
  queue_entry_t    cut_entry;
  op_store_entry_t cut_op;

  always_ff @(posedge clk) begin
    released_q <= released;
    cut_room   <= queue_ready[cut_address[7:4]] && op_space[cut_address[7:4]];
    if (rst) begin
      cut_scan  <= '0;
      cut_found <= 1'b0;
    end else if (!cut_found) begin
      cut_found   <= released_q[cut_scan[7:4]] && !endpoint_enable[cut_scan[7:4]] &&
                     accepted_slots[cut_scan[7:4]][cut_scan[3:0]] &&
                     !(slot_close_q && slot_address_q == cut_scan) && !net_hdr_valid && !net_full;
      cut_address <= cut_scan;
      cut_scan    <= cut_scan + 8'd1;
    end else if (cut_push) begin
      cut_found <= 1'b0;
    end
  end

  assign cut_push = cut_found && cut_room && recent_push == '0 && !host_turn && !net_moves;

  always_comb begin
    cut_entry      = '0;
    cut_entry.kind = OP_CONT;
    cut_op         = '0;
    cut_op.kind    = OP_CONT;
    cut_op.slot    = {1'b1, cut_address[3:0]};
    cut_op.cut     = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_open_q  <= 1'b0;
      slot_close_q <= 1'b0;
      for (int e = 0; e < 16; e++) accepted_slots[e] <= '0;
    end else begin
      slot_open_q  <= net_push && net_kind == OP_EAGER && !net_op.slot[4];
      slot_close_q <= (net_push && net_kind == OP_CONT && net_op.slot[4]) || cut_push;
      if (slot_open_q)  accepted_slots[slot_address_q[7:4]][slot_address_q[3:0]] <= 1'b1;
      if (slot_close_q) accepted_slots[slot_address_q[7:4]][slot_address_q[3:0]] <= 1'b0;
    end
    slot_address_q <= cut_push ? cut_address : {net_endpoint, net_slot};
  end

  always_ff @(posedge clk) begin
    if (rst) host_first <= 1'b0;
    else if (net_push || net_drop) host_first <= 1'b1;
    else if (host_push || host_drop) host_first <= 1'b0;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_push     <= '0;
      op_write_valid <= 1'b0;
      recent_push    <= '0;
    end else begin
      queue_push <= '0;
      if (host_push) queue_push[host_endpoint] <= 1'b1;
      else if (net_push) queue_push[net_endpoint] <= 1'b1;
      else if (cut_push) queue_push[cut_address[7:4]] <= 1'b1;
      op_write_valid  <= net_push || host_push || cut_push;
      recent_push     <= {recent_push[0], net_push || host_push || cut_push};
    end
    queue_entry       <= host_turn ? host_entry : cut_push ? cut_entry : net_entry;
    op_write_endpoint <= host_turn ? host_endpoint : cut_push ? cut_address[7:4] : net_endpoint;
    op_write_entry    <= host_turn ? host_op : cut_push ? cut_op : net_op;
  end

  // DROPPED FRAMES
  // A dropped frame waits in a block RAM queue for room in the landing unit's event queue,
  // and its credits and blocks go back with its EVENT. The peers hold those credits until
  // then, so at most 16 network frames (one block each at least) and 8 host frames (queue
  // credits) wait for each endpoint, 384 in all. An EVENT leaves every other cycle, which
  // leaves the landing unit's ready a cycle to count the one on its way.
  localparam int DROP_DEPTH = 512;

  typedef struct packed {
    logic [3:0] endpoint;
    op_kind_t   kind;
    logic [3:0] blocks;
    logic [3:0] block;
  } drop_entry_t;

  // The queue never reads the word it writes, because a read needs an entry
  // written in an earlier cycle, so yosys adds no bypass.
  (* no_rw_check *) drop_entry_t drop_memory [DROP_DEPTH];
  drop_entry_t                  drop_new, drop_written, drop_read;
  logic [$clog2(DROP_DEPTH):0]  drop_head, drop_tail;
  logic                         drop_write, drop_issue, drop_issued;

  assign drop_new   = '{endpoint: host_turn ? host_endpoint : net_endpoint,
                        kind:     host_turn ? host_kind : net_kind,
                        blocks:   host_turn ? 4'd0 : net_blocks,
                        block:    net_descriptor.block[3:0]};
  assign drop_issue = drop_head != drop_tail && drop_event_ready && !drop_issued;

  // The drop is registered before the write, which keeps the dispatch decision away from
  // the block RAM's inputs.
  always_ff @(posedge clk) begin
    drop_written <= drop_new;
    if (drop_write) drop_memory[drop_tail[$clog2(DROP_DEPTH)-1:0]] <= drop_written;
    if (drop_issue) drop_read <= drop_memory[drop_head[$clog2(DROP_DEPTH)-1:0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_write       <= 1'b0;
      drop_head        <= '0;
      drop_tail        <= '0;
      drop_issued      <= 1'b0;
      drop_event_valid <= 1'b0;
    end else begin
      drop_write <= net_drop || host_drop;
      if (drop_write) drop_tail <= drop_tail + 1'b1;
      if (drop_issue) drop_head <= drop_head + 1'b1;
      drop_issued      <= drop_issue;
      drop_event_valid <= drop_issued;
    end
    drop_event_endpoint <= drop_read.endpoint;
    drop_event_kind     <= drop_read.kind;
    drop_event_blocks   <= drop_read.blocks;
    drop_event_block    <= drop_read.block;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && drop_write && drop_tail - drop_head == ($clog2(DROP_DEPTH) + 1)'(DROP_DEPTH))
      $error("classifier: dropped frame for endpoint %0d with its queue full", drop_written.endpoint);
`endif

  assign get_valid         = net_full && net_is_get;
  assign get_tag           = net_word[2][15:0];
  assign get_offset        = net_word[3];
  assign get_bytes         = net_descriptor.bytes;
  assign get_block         = net_descriptor.block;
  assign net_receive_index = net_descriptor.receive_index;

  assign reg_request_valid   = host_full && host_is_reg;
  assign reg_request_write   = host_type == FT_REG_WR;
  assign reg_request_tag     = host_word[1][31:24];
  assign reg_request_address = host_word[1][15:0];
  assign reg_request_data    = host_word[2];

  logic unused_reserved;
  assign unused_reserved = ^{net_hdr_word.reserved, host_hdr_word.reserved};

  assign net_done  = net_full && (net_push || net_drop || (get_valid && get_ready) || (!net_queued && !net_is_get));
  assign host_done = host_full && (host_push || host_drop || (reg_request_valid && reg_request_ready) ||
                                   (!host_queued && !host_is_reg));

endmodule
