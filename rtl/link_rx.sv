// Link receiver: training words, framing, CRC, sequence, early header and buffer placement.
module link_rx import tme_pkg::*; #(
  parameter bit NETWORK = 1'b1,
  parameter int STREAM_DEPTH = 64,
  parameter int CREDIT_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        deskewed,
  input  logic [31:0] word,
  input  logic        restart,            // training entered on the transmit side
  output logic        restart_lanes,
  output logic        retrain_trigger,    // the peer trains or frame sync is lost

  // status for the own transmitter
  output logic        rx_locked,
  output logic        peer_locked,
  output logic        peer_flush,
  output logic [6:0]  peer_ack,
  output logic        peer_nak,
  output logic [6:0]  expected,
  output logic        nak,

  // header stream
  output logic                            stream_write,
  output logic [$clog2(STREAM_DEPTH)-1:0] stream_offset,
  output stream_word_t                    stream_data,
  output logic                            stream_commit,
  output logic [$clog2(STREAM_DEPTH):0]   stream_count,
  input  logic [$clog2(STREAM_DEPTH):0]   stream_room,

  // peer credit words
  output logic                            credit_write,
  output logic [$clog2(CREDIT_DEPTH)-1:0] credit_offset,
  output logic [31:0]                     credit_data,
  output logic                            credit_commit,
  output logic [$clog2(CREDIT_DEPTH):0]   credit_count,
  input  logic [$clog2(CREDIT_DEPTH):0]   credit_room,

  // receive buffer
  output logic        buffer_write,
  output logic [12:0] buffer_address,
  output logic [31:0] buffer_data,
  output logic [9:0]  payload_done,

  output logic [15:0] crc_errors
);

  localparam logic [6:0] IDLE_RUN_WORDS = 7'(IDLE_RUN);
  localparam int         SYNC_LOSS      = 4096;
  localparam int         TRAIN_TIMEOUT  = 65536;

  // FRAME TYPES OF THIS DIRECTION
  function automatic logic [2:0] header_words(input logic [3:0] frame_type);
    case (frame_type)
      FT_EAGER, FT_EAGER_CONT, FT_GET_RESP: header_words = NETWORK ? 3'd4 : 3'd0;
      FT_RTS:                               header_words = NETWORK ? 3'd5 : 3'd0;
      FT_POST:                              header_words = NETWORK ? 3'd0 : 3'd6;
      FT_CANCEL:                            header_words = NETWORK ? 3'd0 : 3'd3;
      FT_UBUF_ADD, FT_REG_RD:               header_words = NETWORK ? 3'd0 : 3'd1;
      FT_REG_WR:                            header_words = NETWORK ? 3'd0 : 3'd2;
      default:                              header_words = 3'd0;
    endcase
  endfunction

  // STATE
  typedef enum logic [1:0] {R_TRAIN, R_RESYNC, R_GAP, R_FRAME} rx_state_t;

  rx_state_t     state;
  logic [6:0]    idle_count;
  logic [2:0]    train_a_count;
  logic [12:0]   sync_timer;
  logic [16:0]   train_timer;

  // training block decode
  logic [4:0]    block_position;
  logic          mark_seen, info_seen, info_magic;
  logic [23:15]  info_word;          // locked, flush and next expected
  logic [1:0]    good_blocks, missed_blocks;
  logic          info_valid;
  logic [6:0]    peer_next_expected;

  // current frame
  frame_type_t   frame_type;
  logic [6:0]    frame_length, frame_ack;
  logic [6:0]    frame_crc_index;    // frame_length - 2
  logic          frame_nak;
  logic [6:0]    index;
  logic [2:0]    header_count;
  logic          is_control;
  logic [31:0]   crc;
  logic [3:0]    endpoint;
  logic [8:0]    bytes;
  logic [5:0]    get_slot;
  logic [4:0]    get_block;
  logic          overflow;

  // placement
  logic [3:0]    allocation [16];
  logic [3:0]    allocation_sum;      // region pointer after the frame being checked
  logic          allocation_clear;
  logic [9:0]    receive_index;
  logic          early_valid;
  logic [8:0]    early_block;
  logic          frame_get;
  logic [3:0]    frame_endpoint;
  logic [10:0]   payload_pointer;
  logic [6:0]    payload_left;

  // INPUT STAGE
  // The lane word is registered once more, with its compares against the fixed words
  // and the framing-word check made a cycle ahead, so that no 32-bit compare or length
  // check sits in front of the state decisions.
  framing_word_t arriving;
  logic [2:0]    arriving_headers;
  logic [31:0]   line_word;
  logic          line_deskewed, line_idle, line_train_mark, line_train_a, line_framing;
  logic          line_complement;    // the word is the complement of the one before

  assign arriving         = framing_word_t'(word);
  assign arriving_headers = header_words(arriving.frame_type);

  always_ff @(posedge clk) begin
    line_word       <= word;
    line_deskewed   <= deskewed;
    line_idle       <= word == WORD_IDLE;
    line_train_mark <= word == WORD_TRAIN_MARK;
    line_train_a    <= word == WORD_TRAIN_A;
    line_complement <= word == ~line_word;
    line_framing    <= (arriving.frame_type == FT_CTRL || arriving_headers != '0) && arriving.reserved == '0
                       && arriving.length <= 7'(MAX_FRAME_WORDS)
                       && (arriving.frame_type == FT_CTRL ? arriving.length >= 7'd2
                                                          : arriving.length >= 7'(arriving_headers) + 7'd2);
  end

  // DECODE OF THE CURRENT WORD
  framing_word_t incoming;
  logic [2:0]    incoming_headers;
  logic          last_word, header_crc_word, in_header, crc_matches;
  logic          at_last, at_header_crc, crc_restart, seq_ok, descriptor_due, header_ok;
  logic          check_control, check_header, check_frame;   // the word is a CRC word to act on
  logic          verdict_control, verdict_header, verdict_frame;   // the previous word was a CRC word
  logic          verdict_crc, verdict_pass, verdict_done, verdict_fail, verdict_commit;
  logic [8:0]    new_block;
  logic [2:0]    blocks;
  logic [6:0]    new_pointer_block;

  assign incoming         = framing_word_t'(line_word);
  assign incoming_headers = header_words(incoming.frame_type);

  logic unused_fields;
  assign unused_fields = ^{arriving.seq, arriving.ack, arriving.nak, incoming.reserved};

  // Word positions are decoded a cycle ahead and the CRC restarts through a
  // flag, which keeps the check of a CRC word off the CRC update path.
  assign last_word       = at_last;
  assign header_crc_word = !is_control && at_header_crc;
  assign descriptor_due  = NETWORK ? !early_valid : last_word;
  assign header_ok       = seq_ok && !(descriptor_due && overflow);

  logic check_word, check_pass, frame_done;

  assign check_word = check_control || check_header || check_frame;
  assign check_pass = crc_matches && (check_control || (check_header && header_ok)
                                      || (check_frame && (NETWORK || !overflow)));
  assign frame_done = check_pass && (check_frame || (check_header && last_word));

  // CRC
  // The compare is built from kept two-bit matches, so that synthesis gives it
  // three LUT levels instead of folding it into the decisions behind it.
  logic [31:0] crc_next;
  (* keep *) logic [15:0] pair_match;

  always_comb
    for (int pair = 0; pair < 16; pair++)
      pair_match[pair] = (line_word[2*pair +: 2] ^ crc[2*pair +: 2]) == 2'b11;

  assign crc_matches = &pair_match;

  link_crc u_crc (.restart(crc_restart), .crc, .data(line_word), .next(crc_next));

  always_ff @(posedge clk)
    crc <= crc_next;

  // CRC VERDICT
  // A failed check discards the verdict of the word after it.
  always_ff @(posedge clk) begin
    if (rst || restart || verdict_fail) begin
      verdict_control <= 1'b0;
      verdict_header  <= 1'b0;
      verdict_frame   <= 1'b0;
      verdict_pass    <= 1'b0;
      verdict_done    <= 1'b0;
      verdict_fail    <= 1'b0;
      verdict_commit  <= 1'b0;
    end else begin
      verdict_control <= check_control;
      verdict_header  <= check_header;
      verdict_frame   <= check_frame;
      verdict_pass    <= check_pass;
      verdict_done    <= frame_done;
      verdict_fail    <= check_word && !check_pass;
      verdict_commit  <= check_pass && ((check_header && descriptor_due) || (check_frame && !NETWORK));
    end
    verdict_crc <= crc_matches;
  end

  // Get responses are placed by window slot and message offset, endpoint frames at the region's allocation pointer.
  assign blocks            = (bytes == '0) ? 3'd1 : 3'((bytes + 9'd63) >> 6);
  assign new_pointer_block = {get_slot, 1'b0} + 7'(get_block);

  // The region head and the get-window block are registered from the header
  // words, which arrive at least two cycles before the header CRC.
  logic [3:0] region_head;
  logic [6:0] get_pointer;

  always_ff @(posedge clk) begin
    region_head <= allocation[endpoint];
    get_pointer <= new_pointer_block;
  end

  always_comb begin
    if (frame_type == FT_GET_RESP)
      new_block = {2'b10, get_pointer};
    else
      new_block = {1'b0, endpoint, region_head};
  end

  // STREAM AND CREDIT ENTRIES
  stream_word_t descriptor_entry;
  logic [6:0]   payload_words;

  assign payload_words = (frame_length > 7'(header_count) + 7'd2) ? frame_length - 7'(header_count) - 7'd3 : '0;

  always_comb begin
    descriptor_entry          = '0;
    descriptor_entry.start    = 1'b1;
    descriptor_entry.word     = {frame_type, NETWORK ? bytes : {payload_words, 2'b00},
                                 NETWORK ? new_block : 9'd0, receive_index};
  end

  // The sync-loss compare is registered, so the retrain starts a cycle late.
  logic sync_expired;

  always_ff @(posedge clk)
    sync_expired <= state != R_TRAIN && sync_timer == 13'(SYNC_LOSS - 1);

  // REGION ALLOCATION
  // A flush clears the region pointers a cycle after it is decided, which
  // keeps the training decode out of their reset. The receiver is then in
  // R_RESYNC, where no frame can commit.
  always_ff @(posedge clk) begin
    if (rst || allocation_clear) begin
      for (int region = 0; region < 16; region++)
        allocation[region] <= '0;
    end else if (NETWORK && !restart && verdict_commit && frame_type != FT_GET_RESP) begin
      allocation[endpoint] <= allocation_sum;
    end
  end

  // MAIN
  always_ff @(posedge clk) begin
    stream_write    <= 1'b0;
    stream_commit   <= 1'b0;
    credit_write    <= 1'b0;
    credit_commit   <= 1'b0;
    buffer_write    <= 1'b0;
    retrain_trigger <= 1'b0;
    restart_lanes   <= 1'b0;
    allocation_clear <= 1'b0;
    crc_restart     <= 1'b1;
    check_control   <= 1'b0;
    check_header    <= 1'b0;
    check_frame     <= 1'b0;

    if (rst) begin
      state              <= R_TRAIN;
      idle_count         <= '0;
      train_a_count      <= '0;
      sync_timer         <= '0;
      train_timer        <= '0;
      block_position     <= '0;
      mark_seen          <= 1'b0;
      info_seen          <= 1'b0;
      info_word          <= '0;
      info_magic         <= 1'b0;
      good_blocks        <= '0;
      missed_blocks      <= '0;
      info_valid         <= 1'b0;
      peer_next_expected <= '0;
      rx_locked          <= 1'b0;
      peer_locked        <= 1'b0;
      peer_flush         <= 1'b0;
      peer_ack           <= '0;
      peer_nak           <= 1'b0;
      expected           <= '0;
      nak                <= 1'b0;
      frame_type         <= FT_CTRL;
      frame_length       <= '0;
      frame_crc_index    <= '0;
      frame_ack          <= '0;
      frame_nak          <= 1'b0;
      index              <= '0;
      header_count       <= '0;
      is_control         <= 1'b0;
      crc_restart        <= 1'b1;
      at_last            <= 1'b0;
      at_header_crc      <= 1'b0;
      in_header          <= 1'b0;
      seq_ok             <= 1'b0;
      endpoint           <= '0;
      bytes              <= '0;
      get_slot           <= '0;
      get_block          <= '0;
      overflow           <= 1'b0;
      receive_index      <= '0;
      payload_done       <= '0;
      early_valid        <= 1'b0;
      early_block        <= '0;
      frame_get          <= 1'b0;
      frame_endpoint     <= '0;
      payload_pointer    <= '0;
      payload_left       <= '0;
      crc_errors         <= '0;
    end else if (restart) begin
      // A retrain clears alignment and framing only.
      state         <= R_TRAIN;
      train_timer   <= '0;
      mark_seen     <= 1'b0;
      info_seen     <= 1'b0;
      good_blocks   <= '0;
      missed_blocks <= '0;
      info_valid    <= 1'b0;
      rx_locked     <= 1'b0;
      peer_locked   <= 1'b0;
      peer_flush    <= 1'b0;
      restart_lanes <= 1'b1;
    end else begin
      if (state != R_TRAIN)
        sync_timer <= sync_timer + 1'b1;

      case (state)
        // TRAINING BLOCKS
        R_TRAIN: begin
          train_timer    <= train_timer + 1'b1;
          block_position <= block_position + 1'b1;
          mark_seen      <= 1'b0;
          info_seen      <= 1'b0;

          if (line_train_mark) begin
            mark_seen      <= 1'b1;
            block_position <= '0;
          end
          if (mark_seen) begin
            info_seen  <= 1'b1;
            info_word  <= line_word[23:15];
            info_magic <= line_word[31:24] == INFO_MAGIC;
          end
          if (info_seen) begin
            if (info_magic && line_complement) begin
              if (good_blocks != 2'd2)
                good_blocks <= good_blocks + 1'b1;
              missed_blocks      <= '0;
              info_valid         <= 1'b1;
              peer_locked        <= info_word[23];
              peer_next_expected <= info_word[21:15];
              if (info_word[22]) begin
                peer_flush <= 1'b1;
                peer_ack   <= '0;
              end else if (!peer_flush) begin
                peer_ack   <= info_word[21:15];
              end
            end else begin
              good_blocks <= '0;
            end
          end

          // a locked receiver expects the mark every 16 words
          if (block_position == 5'd16 && !line_train_mark) begin
            block_position <= '0;
            good_blocks    <= '0;
            missed_blocks  <= missed_blocks + 1'b1;
          end
          if (good_blocks == 2'd2 && line_deskewed)
            rx_locked <= 1'b1;
          if (rx_locked)
            train_timer <= '0;

          if (rx_locked && (missed_blocks == 2'd2 || !line_deskewed)) begin
            state         <= R_TRAIN;
            train_timer   <= '0;
            good_blocks   <= '0;
            missed_blocks <= '0;
            info_valid    <= 1'b0;
            rx_locked     <= 1'b0;
            peer_locked   <= 1'b0;
            restart_lanes <= 1'b1;
          end else if (rx_locked && info_valid && line_idle) begin
            // The peer has left training and sends its idle run.
            state      <= R_RESYNC;
            idle_count <= 7'd1;
            sync_timer <= '0;
            nak        <= 1'b0;
            peer_nak   <= 1'b0;
            if (peer_flush) begin
              expected     <= '0;
              peer_ack     <= '0;
              early_valid  <= 1'b0;
              payload_done <= receive_index;
              allocation_clear <= 1'b1;
            end else begin
              peer_ack <= peer_next_expected;
            end
            peer_flush <= 1'b0;
          end else if (train_timer == 17'(TRAIN_TIMEOUT - 1)) begin
            train_timer   <= '0;
            restart_lanes <= 1'b1;
          end
        end

        // WAIT FOR AN IDLE RUN
        // The word after the 80th idle may already be a framing word.
        R_RESYNC: begin
          if (!line_idle)
            idle_count <= '0;
          else if (idle_count == IDLE_RUN_WORDS - 7'd1)
            state <= R_GAP;
          else
            idle_count <= idle_count + 1'b1;
        end

        // BETWEEN FRAMES
        R_GAP: begin
          if (!line_idle) begin
            if (line_framing) begin
              state        <= R_FRAME;
              frame_type   <= incoming.frame_type;
              frame_length <= incoming.length;
              frame_crc_index <= incoming.length - 7'd2;
              frame_ack    <= incoming.ack;
              frame_nak    <= incoming.nak;
              index        <= 7'd1;
              header_count <= incoming_headers;
              is_control   <= incoming.frame_type == FT_CTRL;
              overflow     <= 1'b0;
              crc_restart  <= 1'b0;
              seq_ok       <= incoming.seq == expected + 7'(verdict_done);
              at_last       <= incoming.length == 7'd2;
              check_control <= incoming.frame_type == FT_CTRL && incoming.length == 7'd2;
              check_header  <= incoming.frame_type != FT_CTRL && incoming_headers == '0;
              at_header_crc <= incoming_headers == '0;
              in_header     <= incoming_headers != '0;
            end else begin
              // A training word between frames starts the peer's retrain and drops
              // nothing, so it sets no NAK.
              state      <= R_RESYNC;
              idle_count <= '0;
              if (!line_train_a) nak <= 1'b1;
            end
          end
        end

        // INSIDE A FRAME
        R_FRAME: begin
          index         <= index + 1'b1;
          crc_restart   <= header_crc_word || last_word;
          at_last       <= index == frame_crc_index;
          at_header_crc <= index == 7'(header_count);
          in_header     <= index < 7'(header_count);
          check_control <= is_control && index == frame_crc_index;
          check_header  <= !is_control && index == 7'(header_count);
          check_frame   <= !is_control && index == frame_crc_index && index > 7'(header_count);

          if (is_control) begin
            if (!last_word) begin
              credit_write  <= 32'(index) <= 32'(credit_room);
              credit_offset <= $bits(credit_offset)'(index - 7'd1);
              credit_data   <= line_word;
              if (32'(index) > 32'(credit_room))
                overflow <= 1'b1;
            end else begin
              credit_count <= $bits(credit_count)'(frame_length - 7'd2);
            end

          end else if (in_header) begin
            // header words, behind the descriptor slot
            if (index == 7'd1) begin
              endpoint <= line_word[31:28];
              bytes    <= line_word[8:0];
            end
            if (index == 7'd2)
              get_slot <= line_word[10:5];
            if (index == 7'd3)
              get_block <= line_word[10:6];
            // An entry beyond the room still holds one that the core has
            // not read, so the word is not written and the frame is dropped.
            stream_write          <= 32'(index) < 32'(stream_room);
            stream_offset         <= $bits(stream_offset)'(index);
            stream_data           <= '0;
            stream_data.end_      <= index == 7'(header_count) && (NETWORK || frame_length == 7'(header_count) + 7'd2);
            stream_data.word      <= line_word;
            if (32'(index) >= 32'(stream_room))
              overflow <= 1'b1;

          end else if (header_crc_word) begin
            // Placement and the descriptor are prepared whether or not the
            // header checks, and only the commit waits for the CRC compare.
            if (NETWORK) begin
              payload_left <= 7'((bytes + 9'd3) >> 2);
              if (early_valid) begin
                frame_get       <= early_block[8];
                frame_endpoint  <= early_block[7:4];
                payload_pointer <= early_block[8] ? {early_block[6:0], 4'd0} : {3'd0, early_block[3:0], 4'd0};
              end else begin
                frame_get       <= new_block[8];
                frame_endpoint  <= new_block[7:4];
                payload_pointer <= (frame_type == FT_GET_RESP) ? {get_pointer, 4'd0} : {3'd0, region_head, 4'd0};
                allocation_sum  <= region_head + 4'(blocks);
              end
            end
            if (descriptor_due) begin
              stream_write  <= stream_room != '0;
              stream_offset <= '0;
              stream_data   <= descriptor_entry;
              stream_count  <= $bits(stream_count)'(header_count) + 1'b1;
            end


          end else if (!last_word) begin
            // payload and padding
            if (NETWORK) begin
              if (payload_left != '0) begin
                payload_left    <= payload_left - 1'b1;
                payload_pointer <= payload_pointer + 1'b1;
                buffer_write    <= !verdict_fail;
                buffer_data     <= line_word;
                buffer_address  <= frame_get ? {2'b10, payload_pointer}
                                             : {1'b0, frame_endpoint, payload_pointer[7:0]};
              end
            end else begin
              stream_write     <= 32'(index) <= 32'(stream_room);
              stream_offset    <= $bits(stream_offset)'(index - 7'd1);
              stream_data      <= '0;
              stream_data.end_ <= index == frame_crc_index;
              stream_data.word <= line_word;
              if (32'(index) > 32'(stream_room))
                overflow <= 1'b1;
            end

          end else begin
            // frame CRC
            if (!NETWORK) begin
              stream_write  <= stream_room != '0;
              stream_offset <= '0;
              stream_data   <= descriptor_entry;
              stream_count  <= $bits(stream_count)'(frame_length - 7'd2);
            end

          end
        end

        default: state <= R_TRAIN;
      endcase

      // CHECK WORDS
      // At a CRC word the state moves on as if the check passed, and the
      // registered verdict corrects it in the next cycle. The compare is then
      // the only logic between the CRC register and a flop.
      if (check_word)
        idle_count <= '0;
      if (check_control || check_frame || (check_header && last_word))
        state <= R_GAP;

      if (verdict_fail) begin
        state         <= R_RESYNC;
        nak           <= 1'b1;
        idle_count    <= '0;
        check_control <= 1'b0;
        check_header  <= 1'b0;
        check_frame   <= 1'b0;
      end
      if ((verdict_control || verdict_header || verdict_frame) && !verdict_crc)
        crc_errors <= crc_errors + 1'b1;
      if (verdict_crc && (verdict_control || verdict_header)) begin
        peer_ack <= frame_ack;
        peer_nak <= frame_nak;
      end

      if (verdict_pass && verdict_control) begin
        sync_timer    <= '0;
        // Credit words count only when every data frame sent before them has been
        // accepted: the control frame's sequence field is the sender's next new
        // number. Otherwise they are dropped as if the frame were lost; the counts
        // are cumulative and come again.
        credit_commit <= !overflow && frame_length > 7'd2 && seq_ok;
      end

      // early header, passed at most once per frame
      if (verdict_commit) begin
        stream_commit <= 1'b1;
        receive_index <= receive_index + 1'b1;
        if (NETWORK) begin
          early_valid <= 1'b1;
          early_block <= new_block;
        end
      end

      if (verdict_done) begin
        sync_timer   <= '0;
        expected     <= expected + 1'b1;
        nak          <= 1'b0;
        early_valid  <= 1'b0;
        payload_done <= payload_done + 1'b1;
      end

      // RETRAIN TRIGGERS
      if (state != R_TRAIN) begin
        if (state != R_FRAME && line_train_a)
          train_a_count <= (train_a_count == 3'd4) ? 3'd4 : train_a_count + 1'b1;
        else
          train_a_count <= '0;
        if (train_a_count == 3'd4 || sync_expired) begin
          retrain_trigger <= 1'b1;
          state           <= R_TRAIN;
          check_control   <= 1'b0;
          check_header    <= 1'b0;
          check_frame     <= 1'b0;
          train_timer     <= '0;
          good_blocks     <= '0;
          missed_blocks   <= '0;
          info_valid      <= 1'b0;
          rx_locked       <= 1'b0;
          peer_locked     <= 1'b0;
          peer_flush      <= 1'b0;
          train_a_count   <= '0;
          restart_lanes   <= 1'b1;
        end
      end
    end
  end

endmodule
