// Landing unit: copies payload into the host transmit buffer and builds every frame to the host.
module landing_unit
  import tme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // landing commands
  input  logic                  land_valid,
  output logic                  land_ready,
  input  land_command_t         land_command,

  // network receive buffer
  input  logic [9:0]            net_payload_done,
  input  logic [9:0]            net_receive_index,   // newest frame taken by the classifier
  output logic [11:0]           rxbuf_read_address,
  input  logic [63:0]           rxbuf_read_data,

  // host transmit buffer
  output logic                  host_txbuf_write,
  output logic [10:0]           host_txbuf_write_address,
  output logic [63:0]           host_txbuf_write_data,
  output logic [1:0]            host_txbuf_write_mask,
  output logic                  host_txframe_valid,
  input  logic                  host_txframe_ready,
  output logic [11:0]           host_txframe_start,
  output logic [6:0]            host_txframe_length,
  input  logic [12:0]           host_txbuf_free_pointer,

  // register answers
  input  logic                  reply_valid,
  output logic                  reply_ready,
  input  logic [7:0]            reply_tag,
  input  logic                  reply_refused,
  input  logic [15:0]           reply_address,
  input  logic [31:0]           reply_data,

  // events
  input  logic                  event_valid,
  input  logic [7:0]            event_code,
  input  logic [3:0]            event_endpoint,
  input  logic [31:0]           event_data,
  output logic                  event_lost,
  output logic                  event_ready,

  // blocks of frames dropped by the classifier
  input  logic                  drop_free_valid,
  input  logic [3:0]            drop_free_endpoint,
  input  logic [3:0]            drop_free_block,
  input  logic [3:0]            drop_free_count,

  // freed receive-buffer space
  output logic [ENDPOINTS-1:0]  buffer_return,
  output logic                  get_free_valid,
  output logic [3:0]            get_free_blocks,

  // unexpected-buffer rings
  input  logic                  ubuf_add_valid,
  output logic                  ubuf_add_ready,
  input  logic [3:0]            ubuf_add_endpoint,
  input  logic [15:0]           ubuf_add_size,
  input  logic [47:0]           ubuf_add_address,
  output logic [15:0]           ubuf_available,
  input  logic                  ubuf_take_valid,
  input  logic [3:0]            ubuf_take_endpoint,
  output logic                  ubuf_take_done,
  output logic [47:0]           ubuf_address,
  output logic [15:0]           ubuf_size,
  output logic [5:0]            ubuf_ring_index,
  output logic                  ring_overflow,
  output logic [3:0]            ring_overflow_endpoint
);

  localparam int RECORDS     = 8;
  localparam int RECORD_WAIT = 32;   // idle cycles before a partial COMPLETE goes out
  localparam logic [12:0] LARGEST_FRAME = 13'(MAX_FRAME_WORDS);

  typedef enum logic [2:0] {IDLE, HEADER, BODY, TAIL, FLUSH, FINISH} state_t;
  typedef enum logic [1:0] {JOB_LAND, JOB_COMPLETE, JOB_SHORT} job_t;

  state_t state;
  job_t   job;

  // TRANSMIT ROOM
  // The free pointer is the start of the oldest frame the transmitter still holds. Both
  // inputs of room_ok are a cycle old. The free pointer only moves forward and no two frames
  // start in consecutive cycles, so the stale value is never optimistic. A frame also needs
  // the descriptor register, which is free in the next cycle unless the link holds it back.
  localparam logic [12:0] TXBUF_WORDS = 13'd4096;

  logic [12:0] free_pointer;
  logic [12:0] write_pointer;
  logic        room_ok;

  always_ff @(posedge clk) begin
    free_pointer <= host_txbuf_free_pointer;
    room_ok      <= !rst && (write_pointer - free_pointer) <= TXBUF_WORDS - LARGEST_FRAME
                    && !(host_txframe_valid && !host_txframe_ready);
  end

  // COMMAND REGISTER
  logic          command_valid;
  land_command_t command;
  logic          command_take;

  assign land_ready = !rst && !command_valid && room_ok;

  always_ff @(posedge clk) begin
    if (rst) command_valid <= 1'b0;
    else if (land_valid && land_ready) command_valid <= 1'b1;
    else if (command_take) command_valid <= 1'b0;
    if (land_valid && land_ready) command <= land_command;
  end

  // PAYLOAD CHECK
  // Frame i may be read once the classifier has taken a later frame, because the link
  // passes a frame on only once payload_done has counted the one before. While i is the
  // newest index taken (or aliases it), payload_done - i - 1 (mod 1024) below 512 decides,
  // so a command may wait any number of frames. The newest index is copied a cycle late,
  // which is safe because a command reaches this unit at least four cycles after the
  // classifier took its descriptor. The check is made a cycle ahead on the index of the
  // command that will be held next.
  logic [9:0] next_receive_index;
  logic [9:0] newest_receive_index;
  logic       payload_ready;

  assign next_receive_index = (land_valid && land_ready) ? land_command.receive_index : command.receive_index;

  always_ff @(posedge clk) begin
    newest_receive_index <= net_receive_index;
    payload_ready        <= newest_receive_index != next_receive_index
                            || 10'(net_payload_done - next_receive_index - 10'd1) < 10'd512;
  end

  // COMMAND GEOMETRY
  // Computed from the command as it is taken, to keep the adders out of the start decision.
  logic [3:0]  command_blocks;
  logic        command_odd;
  logic [5:0]  command_pairs;
  logic [11:0] command_pair;
  logic [7:0]  command_keep;
  logic [6:0]  land_length;

  always_ff @(posedge clk) begin
    if (land_valid && land_ready) begin
      logic [6:0] offset;
      logic [9:0] get_offset;
      logic [6:0] words;
      offset     = {land_command.block[3:0], 3'd0} + {1'b0, land_command.payload_skip[8:3]};
      get_offset = {land_command.block[6:0], 3'd0} + {4'd0, land_command.payload_skip[8:3]};
      words      = 7'((10'(land_command.land_bytes) + 10'd3) >> 2);
      command_blocks <= (land_command.bytes == 9'd0) ? 4'd1 : 4'((10'(land_command.bytes) + 10'd63) >> 6);
      command_odd    <= words[0];
      command_pairs  <= 6'((10'(land_command.land_bytes) + 10'd7) >> 3);
      command_pair   <= land_command.from_get ? {2'b10, get_offset} : {land_command.block[8:4], offset};
      command_keep   <= 8'hFF << (3'd7 - (land_command.land_bytes[2:0] - 3'd1));
      land_length    <= 7'd6 + {6'd0, land_command.has_tag} + words;
    end
  end

  logic unused_bytes;
  assign unused_bytes = ^command.bytes;

  // EVENT QUEUE
  localparam int EVENT_DEPTH = 4;

  logic [43:0] event_memory [EVENT_DEPTH];
  logic [2:0]  event_head, event_tail;
  logic        event_empty, event_full, event_take;
  logic [43:0] event_next;

  assign event_full  = (event_tail - event_head) == 3'(EVENT_DEPTH);

  // Ready leaves room for the event that is already on its way from the classifier.
  assign event_ready = (event_tail - event_head) < 3'(EVENT_DEPTH - 1);
  assign event_next  = event_memory[event_head[1:0]];

  // The empty flag is kept from the next pointers, so the job choice reads a flop.
  logic [2:0] event_head_next, event_tail_next;

  assign event_tail_next = event_tail + 3'(event_valid && !event_full);
  assign event_head_next = event_head + 3'(event_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      event_head  <= '0;
      event_tail  <= '0;
      event_empty <= 1'b1;
      event_lost  <= 1'b0;
    end else begin
      event_lost <= event_valid && event_full;
      event_tail  <= event_tail_next;
      event_head  <= event_head_next;
      event_empty <= event_head_next == event_tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid && !event_full) event_memory[event_tail[1:0]] <= {event_code, event_endpoint, event_data};
  end

  // COMPLETION RECORDS
  logic [63:0]               record_memory [RECORDS];
  logic [63:0]               record_word;
  logic [2:0]                record_read, record_read_next;
  logic [3:0]                record_count;
  logic [ENDPOINTS-1:0]      record_endpoints;
  logic [5:0]                record_wait;
  logic                      record_flush;
  logic                      record_add;
  logic [63:0]               record_new;
  logic [3:0]                next_command_endpoint;

  assign record_new = {command.record_status, command.record_from_ubuf, command.endpoint, 2'b00,
                       command.record_ring_index, 1'b0, command.handle, command.length};

  // JOB SELECTION
  logic start_land, start_complete, start_short, short_is_reply;
  logic drop_now, prefer_short, land_candidate;

  assign land_candidate = command_valid && command.op == LAND_PAYLOAD && payload_ready
                          && !(prefer_short && (reply_valid || !event_empty));

  always_comb begin
    start_land     = 1'b0;
    start_complete = 1'b0;
    start_short    = 1'b0;
    short_is_reply = 1'b0;
    drop_now       = 1'b0;
    record_add     = 1'b0;
    if (state == IDLE) begin
      if (record_flush) begin
        start_complete = room_ok;
      end else if (command_valid && command.op == LAND_COMPLETE) begin
        record_add = 1'b1;
      end else if (command_valid && command.op != LAND_PAYLOAD && payload_ready) begin
        drop_now = 1'b1;
      end else if (room_ok) begin
        if (land_candidate) begin
          start_land = 1'b1;
        end else if (reply_valid) begin
          start_short    = 1'b1;
          short_is_reply = 1'b1;
        end else if (!event_empty) begin
          start_short = 1'b1;
        end
      end
    end
  end

  assign command_take = start_land || drop_now || record_add;
  assign reply_ready  = start_short && short_is_reply;
  assign event_take   = start_short && !short_is_reply;

  always_ff @(posedge clk) begin
    if (rst) prefer_short <= 1'b0;
    else if (start_land) prefer_short <= 1'b1;
    else if (start_short) prefer_short <= 1'b0;
  end

  // RECORD STORE
  // A LAND of an endpoint that has a record waiting would overtake that record, so the
  // records go out first. The flush decision is registered from the next state of the
  // store and of the command register. A record is only added while a command is held,
  // and it takes the command, so no LAND is left to check then. A held LAND whose endpoint
  // has records already has the flush raised and cannot start, so the command is counted
  // as staying whether or not it is taken, which keeps the start out of this path.
  logic     command_held_next;
  land_op_t next_command_op;

  assign next_command_endpoint = (land_valid && land_ready) ? land_command.endpoint : command.endpoint;
  assign next_command_op       = (land_valid && land_ready) ? land_command.op : command.op;
  assign command_held_next     = (land_valid && land_ready) || command_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_count     <= '0;
      record_endpoints <= '0;
      record_wait      <= '0;
      record_flush     <= 1'b0;
    end else if (start_complete) begin
      record_count     <= '0;
      record_endpoints <= '0;
      record_wait      <= '0;
      record_flush     <= 1'b0;
    end else if (record_add) begin
      record_count                       <= record_count + 4'd1;
      record_endpoints[command.endpoint] <= 1'b1;
      record_wait                        <= '0;
      record_flush                       <= record_count == 4'(RECORDS - 1);
    end else begin
      if (record_count != 0 && record_wait != 6'(RECORD_WAIT)) record_wait <= record_wait + 6'd1;
      record_flush <= record_count != 0
                      && (record_count == 4'(RECORDS)
                          || record_wait == 6'(RECORD_WAIT) || record_wait == 6'(RECORD_WAIT - 1)
                          || (command_held_next && next_command_op == LAND_PAYLOAD
                              && record_endpoints[next_command_endpoint]));
    end
  end

  // FRAME JOB
  logic [5:0][31:0] header;
  logic [2:0]       header_left;
  logic [3:0]       records_left;
  logic [5:0]       outputs_left;
  logic             last_output;     // outputs_left == 1
  logic [2:0]       shift;
  logic [7:0]       last_keep;
  logic             tail_needed;
  logic [3:0]       job_endpoint;
  logic [3:0]       job_block;
  logic [3:0]       job_blocks;
  logic             job_from_get;
  logic             job_has_payload;

  logic [31:0] short_word1, short_word2;

  // A short frame answers a waiting reply before an event, so the words are chosen by
  // reply_valid alone and not by the start decision.
  assign short_word1 = reply_valid ? {reply_tag, reply_refused, 7'd0, reply_address}
                                      : {8'h00, 8'hEE, event_next[43:36], event_next[35:32], 4'd0};
  assign short_word2 = reply_valid ? reply_data : event_next[31:0];

  // PAYLOAD READ
  logic [5:0]  reads_left;
  logic [3:0]  read_pipe;
  logic        read_issue;
  logic        read_from_get;
  logic [63:0] read_data;
  logic [63:0] previous_pair;
  logic        first_pair;
  logic        shift_valid;
  logic [63:0] shift_pair;
  logic        shifted_valid, shifted_last;
  logic [63:0] shifted_pair;

  assign read_issue = (start_land && command_pairs != 0) || reads_left != 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe  <= '0;
      reads_left <= '0;
    end else begin
      read_pipe <= {read_pipe[2:0], read_issue};
      if (start_land) reads_left <= command_pairs;
      else if (reads_left != 0) reads_left <= reads_left - 6'd1;
    end

    if (start_land) begin
      rxbuf_read_address <= command_pair;
      read_from_get      <= command.from_get;
    end else if (reads_left != 0) begin
      if (read_from_get) rxbuf_read_address[9:0] <= rxbuf_read_address[9:0] + 10'd1;
      else               rxbuf_read_address[6:0] <= rxbuf_read_address[6:0] + 7'd1;
    end

    if (read_pipe[2]) read_data <= rxbuf_read_data;
    if (start_land) first_pair <= 1'b1;
    else if (read_pipe[3]) first_pair <= 1'b0;
    if (read_pipe[3]) previous_pair <= read_data;
  end

  // The pipe is empty whenever a LAND starts, so the first-pair flag of the next cycle
  // needs no start term.
  always_ff @(posedge clk) begin
    if (rst) shift_valid <= 1'b0;
    else     shift_valid <= read_pipe[2] && (read_pipe[3] || !first_pair);
  end

  // One pair is read beyond the landed bytes, so every output pair comes from two input pairs.
  always_comb begin
    logic [15:0][7:0] joined;
    joined = {previous_pair, read_data};
    for (int b = 0; b < 8; b++) shift_pair[63-8*b -: 8] = joined[4'd15 - 4'(b) - {1'b0, shift}];
    if (last_output) begin
      for (int b = 0; b < 8; b++) if (!last_keep[7-b]) shift_pair[63-8*b -: 8] = 8'd0;
    end
  end

  // The shifted pair is registered, so the shifter and the word feed take a cycle each.
  // This delays the payload, not the LAND, whose descriptor has already left.
  always_ff @(posedge clk) begin
    if (rst) shifted_valid <= 1'b0;
    else     shifted_valid <= shift_valid;
    shifted_pair <= shift_pair;
    shifted_last <= last_output;
  end

  // WORD FEED
  logic [1:0]  feed_count;
  logic [31:0] feed_word0, feed_word1;

  always_comb begin
    feed_count = 2'd0;
    feed_word0 = header[0];
    feed_word1 = header[1];
    case (state)
      HEADER: feed_count = (header_left >= 3'd2) ? 2'd2 : 2'(header_left);
      BODY: begin
        if (job == JOB_COMPLETE) begin
          feed_count = 2'd2;
          feed_word0 = record_word[63:32];
          feed_word1 = record_word[31:0];
        end else if (shifted_valid) begin
          // An odd word count leaves the second word of the last pair zero, which is the CRC slot.
          feed_count = 2'd2;
          feed_word0 = shifted_pair[63:32];
          feed_word1 = shifted_pair[31:0];
        end
      end
      TAIL: begin
        feed_count = 2'd1;
        feed_word0 = 32'd0;
      end
      default: ;
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      job           <= JOB_SHORT;
      write_pointer <= '0;
      header_left   <= '0;
      records_left  <= '0;
      outputs_left  <= '0;
      last_output   <= 1'b0;
    end else begin
      case (state)
        // Everything but the state and the write pointer is free while idle, so it is
        // loaded for the job that would start, to keep the start off its clock enables.
        IDLE: begin
          header[4]       <= command.unexpected ? command.tag : command.length;
          header[5]       <= command.tag;
          records_left    <= record_count;
          outputs_left    <= command_pairs;
          last_output     <= command_pairs == 6'd1;
          shift           <= command.payload_skip[2:0];
          last_keep       <= command_keep;
          tail_needed     <= !command_odd;
          job_endpoint    <= command.endpoint;
          job_block       <= command.block[3:0];
          job_blocks      <= command_blocks;
          job_from_get    <= command.from_get;
          job_has_payload <= command_pairs != 0;

          if (record_flush) begin
            job          <= JOB_COMPLETE;
            header[0]    <= {FT_COMPLETE, 7'd3 + {2'd0, record_count, 1'b0}, 21'd0};
            header[1]    <= {28'd0, record_count};
            header_left  <= 3'd2;
          end else if (land_candidate) begin
            job          <= JOB_LAND;
            header[0]    <= {FT_LAND, land_length, 21'd0};
            header[1]    <= {command.complete, command.unexpected, command.truncated, command.has_tag,
                             command.endpoint, command.land_bytes, command.handle};
            header[2]    <= {command.source, command.host_address[47:32]};
            header[3]    <= command.host_address[31:0];
            header_left  <= command.has_tag ? 3'd6 : 3'd5;
          end else begin
            job          <= JOB_SHORT;
            header[0]    <= {FT_REG_DATA, 7'd4, 21'd0};
            header[1]    <= short_word1;
            header[2]    <= short_word2;
            header[3]    <= 32'd0;
            header_left  <= 3'd4;
          end

          if (start_land) begin
            state         <= HEADER;
            write_pointer <= write_pointer + 13'(land_length);
          end else if (start_complete) begin
            state         <= HEADER;
            write_pointer <= write_pointer + 13'd3 + {8'd0, record_count, 1'b0};
          end else if (start_short) begin
            state         <= HEADER;
            write_pointer <= write_pointer + 13'd4;
          end
        end

        HEADER: begin
          header[3:0] <= header[5:2];
          header_left <= header_left - 3'(feed_count);
          if (header_left <= 3'd2) begin
            case (job)
              JOB_LAND:     state <= job_has_payload ? BODY : TAIL;
              JOB_COMPLETE: state <= BODY;
              default:      state <= FLUSH;
            endcase
          end
        end

        BODY: begin
          if (job == JOB_COMPLETE) begin
            records_left <= records_left - 4'd1;
            if (records_left == 4'd1) state <= TAIL;
          end else begin
            if (shift_valid) begin
              outputs_left <= outputs_left - 6'd1;
              last_output  <= outputs_left == 6'd2;
            end
            if (shifted_valid && shifted_last) state <= tail_needed ? TAIL : FLUSH;
          end
        end

        TAIL:   state <= FLUSH;
        FLUSH:  state <= FINISH;
        FINISH: state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  // Records are read out one per cycle while the COMPLETE body is written, each a cycle
  // ahead into a register. The next free slot is written whenever a COMPLETE command waits,
  // even in a cycle that flushes instead, because slots from record_count up are never sent
  // and a full store is never written. Writes happen only while idle, so a read never meets
  // a write.
  logic record_slot_write;

  assign record_slot_write = state == IDLE && command_valid && command.op == LAND_COMPLETE && !record_count[3];
  assign record_read_next  = (state == BODY) ? record_read + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    if (record_slot_write) record_memory[record_count[2:0]] <= record_new;
  end

  always_ff @(posedge clk) begin
    record_read <= record_read_next;
    record_word <= record_memory[record_read_next];
  end

  // WORD ALIGNMENT
  // Frames are packed word by word into a buffer written in pairs. A word left over from a
  // feed is held until its partner arrives, and a frame that starts on an odd word opens
  // with a masked half pair.
  logic        hold_valid;
  logic        hold_write;
  logic [31:0] hold_word;
  logic [10:0] pair_address;

  // Address, data and mask count only with the write strobe, so they are loaded every
  // cycle and the feed decision drives the strobe and the hold registers alone.
  always_ff @(posedge clk) begin
    host_txbuf_write_address <= pair_address;
    host_txbuf_write_mask    <= (state == FLUSH) ? 2'b10 : hold_valid ? {hold_write, 1'b1} : 2'b11;
    host_txbuf_write_data    <= hold_valid ? {hold_word, (state == FLUSH) ? 32'd0 : feed_word0}
                                           : {feed_word0, feed_word1};
  end

  always_ff @(posedge clk) begin
    host_txbuf_write <= 1'b0;
    if (rst) begin
      hold_valid <= 1'b0;
      hold_write <= 1'b0;
    end else if (state == IDLE) begin
      pair_address <= write_pointer[11:1];
      hold_valid   <= write_pointer[0];
      hold_write   <= 1'b0;
    end else if (state == FLUSH) begin
      if (hold_valid && hold_write) host_txbuf_write <= 1'b1;
      hold_valid <= 1'b0;
    end else if (feed_count != 2'd0) begin
      if (hold_valid) begin
        host_txbuf_write <= 1'b1;
        pair_address     <= pair_address + 11'd1;
        hold_valid       <= feed_count == 2'd2;
        hold_word        <= feed_word1;
        hold_write       <= 1'b1;
      end else if (feed_count == 2'd2) begin
        host_txbuf_write <= 1'b1;
        pair_address     <= pair_address + 11'd1;
      end else begin
        hold_valid <= 1'b1;
        hold_word  <= feed_word0;
        hold_write <= 1'b1;
      end
    end
  end

  // FRAME DESCRIPTOR
  // The descriptor leaves as the frame starts, before its words are written. From then on
  // the frame is written at two words a cycle without a stall, while the transmitter reads
  // one word a cycle and sees the descriptor at least five cycles later through its
  // crossing, so it never reaches a word that is not written yet (checked in the testbench).
  // Start and length are loaded every cycle while the register is free, like the job.
  always_ff @(posedge clk) begin
    if (rst) begin
      host_txframe_valid <= 1'b0;
    end else if (start_land || start_complete || start_short) begin
      host_txframe_valid <= 1'b1;
    end else if (host_txframe_ready) begin
      host_txframe_valid <= 1'b0;
    end

    if (!host_txframe_valid) begin
      host_txframe_start <= write_pointer[11:0];
      if (record_flush)        host_txframe_length <= 7'd3 + {2'd0, record_count, 1'b0};
      else if (land_candidate) host_txframe_length <= land_length;
      else                     host_txframe_length <= 7'd4;
    end
  end

  // BLOCK RETURN
  // Blocks are freed after the last pair has been read, when a LAND finishes or a drop is taken.
  logic       own_free_valid;
  logic [3:0] own_free_endpoint, own_free_block, own_free_count;
  logic       land_done;

  assign land_done = state == FINISH && job == JOB_LAND;

  always_ff @(posedge clk) begin
    if (rst) begin
      own_free_valid <= 1'b0;
      get_free_valid <= 1'b0;
    end else begin
      own_free_valid <= (land_done && !job_from_get) || (drop_now && !command.from_get);
      get_free_valid <= (land_done && job_from_get) || (drop_now && command.from_get);
    end
    own_free_endpoint <= land_done ? job_endpoint : command.endpoint;
    own_free_block    <= land_done ? job_block : command.block[3:0];
    own_free_count    <= land_done ? job_blocks : command_blocks;
    get_free_blocks   <= land_done ? job_blocks : command_blocks;
  end

  landing_blocks u_blocks (
    .clk           (clk),
    .rst           (rst),
    .free_valid    ({drop_free_valid, own_free_valid}),
    .free_endpoint ({drop_free_endpoint, own_free_endpoint}),
    .free_block    ({drop_free_block, own_free_block}),
    .free_count    ({drop_free_count, own_free_count}),
    .block_return  (buffer_return)
  );

  // UNEXPECTED-BUFFER RINGS
  landing_rings u_rings (
    .clk                    (clk),
    .rst                    (rst),
    .ubuf_add_valid         (ubuf_add_valid),
    .ubuf_add_ready         (ubuf_add_ready),
    .ubuf_add_endpoint      (ubuf_add_endpoint),
    .ubuf_add_size          (ubuf_add_size),
    .ubuf_add_address       (ubuf_add_address),
    .ubuf_available         (ubuf_available),
    .ubuf_take_valid        (ubuf_take_valid),
    .ubuf_take_endpoint     (ubuf_take_endpoint),
    .ubuf_take_done         (ubuf_take_done),
    .ubuf_address           (ubuf_address),
    .ubuf_size              (ubuf_size),
    .ubuf_ring_index        (ubuf_ring_index),
    .ring_overflow          (ring_overflow),
    .ring_overflow_endpoint (ring_overflow_endpoint)
  );

endmodule
