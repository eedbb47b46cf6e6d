// Link transmitter: sequence numbers, go-back-N replay, control frames and CRC insertion.
module link_tx import tme_pkg::*; #(
  parameter bit NETWORK         = 1'b1,
  parameter int TX_BUFFER_WORDS = 1024,
  parameter int ADDRESS_BITS    = $clog2(TX_BUFFER_WORDS)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    clear,            // core in reset
  input  logic                    frozen,           // transmit domain reset alone
  input  logic                    up,
  input  logic                    start,
  input  logic                    start_flush,
  output logic [31:0]             line_word,

  // status from the own receiver
  input  logic [6:0]              peer_ack,
  input  logic                    peer_nak,
  input  logic [6:0]              own_expected,
  input  logic                    own_nak,

  // frames and credit reports from the core
  input  logic                    frame_valid,
  output logic                    frame_ready,
  input  logic [ADDRESS_BITS-1:0] frame_start,
  input  logic [6:0]              frame_length,
  input  logic                    credit_valid,
  output logic                    credit_ready,
  input  credit_word_t            credit_word,

  // transmit buffer, read data two cycles after the address
  output logic [ADDRESS_BITS-1:0] buffer_address,
  input  logic [31:0]             buffer_data,

  output logic [ADDRESS_BITS:0]   free_pointer,
  output logic [15:0]             frames_retired,
  output logic                    replay_started,
  output logic                    ack_timed_out     // the replay that starts is the time-out's
);

  localparam int CREDIT_WORDS  = NETWORK ? 8 : 4;
  localparam int WINDOW        = REPLAY_WINDOW;
  localparam int NAK_GUARD     = 1024;
  localparam int ACK_TIMEOUT   = 2048;
  localparam int KEEPALIVE     = 256;
  localparam int LINE_QUIET    = 24;
  localparam int CREDIT_PROMPT = 128;
  localparam int HEADER_CRC_AT = 5;

  // WORD KINDS
  typedef enum logic [2:0] {
    W_IDLE, W_FRAMING, W_BUFFER, W_CRC, W_CONTROL, W_CREDIT
  } word_kind_t;

  typedef struct packed {
    word_kind_t kind;
    logic       crc_start;
    logic [6:0] seq;
    logic [6:0] length;
  } word_control_t;

  function automatic word_control_t first_word(input word_kind_t kind, input logic [6:0] seq,
                                               input logic [6:0] length);
    first_word           = '0;
    first_word.kind      = kind;
    first_word.crc_start = 1'b1;
    first_word.seq       = seq;
    first_word.length    = length;
  endfunction

  // REPLAY TABLE
  logic [ADDRESS_BITS-1:0] replay_start  [WINDOW];
  logic [6:0]              replay_length [WINDOW];
  logic [ADDRESS_BITS:0]   replay_end    [WINDOW];   // buffer pointer after the frame, with wrap bit

  logic [6:0] acked, next_seq, replay_seq;
  logic [6:0] in_window, unacked_to_peer;

  assign in_window       = next_seq - acked;
  assign unacked_to_peer = peer_ack - acked;

  // CREDIT TABLE
  // Pools to report wait in a queue, each pool at most once, and the pools seen
  // so far are kept in a list that keepalive frames walk round. A report is
  // written to the table at once and queued a cycle later. The pool number is
  // the table index and reserved bits go out as zero, so the table keeps the
  // other fields only.
  typedef struct packed {
    logic [1:0]  pool_high;
    logic        revoke;
    logic        release_;
    logic [15:0] count;
  } credit_entry_t;

  typedef struct packed {
    logic       parity;     // the pool's push flag after this push
    logic [5:0] pool;
  } queue_entry_t;

  (* ram_style = "distributed" *) credit_entry_t credit_table [64];   // a block RAM here is too slow on grade 7
  queue_entry_t dirty_queue  [64];
  logic [5:0]   present_list [64];
  logic [6:0]   dirty_head, dirty_tail, present_count;
  logic [5:0]   refresh_index, credit_pick, arriving_pool, queued_pool;
  logic         credit_due;   // the queue holds a pool
  logic         credit_slot, credit_take, push_dirty, push_present;
  logic         queued_valid, queued_new, queued_dirty, queued_parity;
  logic         clear_pending, cleared_parity;
  logic [5:0]   cleared_pool;
  queue_entry_t queue_head;

  logic unused_reserved;

  assign unused_reserved = ^credit_word.reserved;
  assign credit_ready  = !clear && !frozen;
  assign credit_take   = credit_valid && credit_ready;
  assign arriving_pool = credit_word.pool[5:0];
  assign queue_head    = dirty_queue[dirty_head[5:0]];
  assign credit_pick   = credit_due ? queue_head.pool : present_list[refresh_index];
  assign push_present  = queued_valid && queued_new;
  assign push_dirty    = queued_valid && queued_dirty;

  always_ff @(posedge clk) begin
    if (credit_take)
      credit_table[arriving_pool] <= '{pool_high: credit_word.pool[7:6], revoke: credit_word.revoke,
                                       release_: credit_word.release_, count: credit_word.count};
    if (push_dirty)
      dirty_queue[dirty_tail[5:0]] <= '{parity: !queued_parity, pool: queued_pool};
    if (push_present)
      present_list[present_count[5:0]] <= queued_pool;
  end

  // POOL FLAGS
  // The flags are 64-entry distributed RAMs in four banks of 16, so that the
  // banks can be cleared together in 16 cycles while clear is asserted, which
  // lasts longer than that. A pool is queued while its push and pop flags
  // differ. A push inverts the push flag and the queue entry carries the new
  // value, which its pop copies into the pop flag. The present and push flags
  // share a word, and every write of that word sets present, because a pool
  // that is pushed is present or becomes present in the same write.
  logic [3:0] wipe_address;
  logic [1:0] flag_write;
  logic [1:0] flag_data    [2];
  logic [5:0] flag_address [2];
  logic [1:0] flag_read    [2];
  logic       pool_present, pool_pushed, pool_popped;

  always_ff @(posedge clk)
    wipe_address <= rst ? '0 : wipe_address + 1'b1;

  assign flag_write   = {clear_pending, push_present || push_dirty};
  assign flag_data    = '{{queued_parity ^ push_dirty, 1'b1}, {1'b0, cleared_parity}};
  assign flag_address = '{queued_pool, cleared_pool};
  assign pool_present = flag_read[0][0];
  assign pool_pushed  = flag_read[0][1];
  assign pool_popped  = flag_read[1][0];

  for (genvar group = 0; group < 2; group++) begin : g_flag
    logic [1:0] bank_read [4];

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic [1:0] bits [16];

      always_ff @(posedge clk) begin
        if (rst || clear)
          bits[wipe_address] <= '0;
        else if (flag_write[group] && flag_address[group][5:4] == 2'(bank))
          bits[flag_address[group][3:0]] <= flag_data[group];
      end

      assign bank_read[bank] = bits[arriving_pool[3:0]];
    end

    assign flag_read[group] = bank_read[arriving_pool[5:4]];
  end

  // A report needs a queue entry unless its pool is queued already. A pool
  // taken from the queue in this cycle needs none, because the table is read
  // a cycle later and the word carries the new count. One taken in the cycle
  // before (its flag not yet written) needs a new entry.
  always_ff @(posedge clk) begin
    queued_pool   <= arriving_pool;
    queued_parity <= pool_pushed;
    queued_new    <= !pool_present && !(push_present && queued_pool == arriving_pool);
    queued_dirty  <= (pool_pushed == pool_popped || (clear_pending && cleared_pool == arriving_pool))
                     && !(push_dirty && queued_pool == arriving_pool);
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      clear_pending  <= 1'b0;
      queued_valid   <= 1'b0;
      dirty_head     <= '0;
      dirty_tail     <= '0;
      credit_due     <= 1'b0;
      present_count  <= '0;
      refresh_index  <= '0;
    end else begin
      if (push_dirty)
        credit_due <= 1'b1;
      else if (credit_slot && credit_due)
        credit_due <= dirty_tail != dirty_head + 1'b1;

      queued_valid <= credit_take;

      // The pop flag of a pool taken from the queue is written a cycle later.
      clear_pending  <= credit_slot && credit_due;
      cleared_pool   <= credit_pick;
      cleared_parity <= queue_head.parity;

      if (credit_slot && credit_due) begin
        dirty_head <= dirty_head + 1'b1;
      end else if (credit_slot) begin
        refresh_index <= (7'(refresh_index) + 1'b1 == present_count) ? '0 : refresh_index + 1'b1;
      end

      if (push_dirty)
        dirty_tail <= dirty_tail + 1'b1;
      if (push_present)
        present_count <= present_count + 1'b1;
    end
  end

  // QUEUE CREDIT HINTS
  // On the host link every data frame names one endpoint's queue pool in its framing
  // word, with the two low bits of that pool's count. The host adds the difference of
  // those bits to its own count, which can never take it past the real count, so a busy
  // endpoint gets its queue credits back with the next frame of any endpoint. Pools with
  // a new count take turns (hint value below).
  logic [15:0] hint_pending, queue_reported, hint_after_last, hint_vector, hint_lowest;
  logic [3:0]  hint_pool, hint_last, hint_choice;
  logic        hint_taken, hint_fresh_1;
  logic        hint_more;        // the pool hinted a cycle ago needs another hint
  logic [3:0]  hint_more_pool;

  // The choice takes two registered steps, after the last pool hinted and then the
  // lowest pool. A pool chosen a cycle late is still a true count.
  always_comb begin
    for (int e = 0; e < 16; e++) hint_after_last[e] = 4'(e) > hint_last;
    hint_lowest = hint_vector & (~hint_vector + 16'd1);
    hint_choice = '0;
    for (int e = 0; e < 16; e++) hint_choice = hint_choice | (hint_lowest[e] ? 4'(e) : 4'd0);
  end

  if (NETWORK) begin : g_no_hints
    assign hint_pending   = '0;
    assign queue_reported = '0;
    assign hint_vector    = '0;
    assign hint_pool      = '0;
    assign hint_last      = '0;
    logic unused_hints;
    assign unused_hints = ^{hint_taken, hint_choice, hint_after_last, hint_pending, hint_more, hint_more_pool};
  end else begin : g_hints
    always_ff @(posedge clk) begin
      if (rst || clear) begin
        hint_pending   <= '0;
        queue_reported <= '0;
        hint_vector    <= '0;
        hint_pool      <= '0;
        hint_last      <= 4'd15;
      end else begin
        if (hint_taken) begin
          hint_pending[hint_pool] <= 1'b0;
          hint_last               <= hint_pool;
        end
        if (credit_take && credit_word.pool[7:4] == 4'h0) begin
          hint_pending[arriving_pool[3:0]]   <= 1'b1;
          queue_reported[arriving_pool[3:0]] <= 1'b1;
        end
        if (hint_more)
          hint_pending[hint_more_pool] <= 1'b1;
        hint_vector <= (hint_pending & hint_after_last) != '0 ? hint_pending & hint_after_last : hint_pending;
        if (!hint_taken && hint_vector != '0)
          hint_pool <= hint_choice;
      end
    end
  end

  // SEQUENCER STATE
  typedef enum logic [1:0] {Q_GAP, Q_IDLE_RUN, Q_DATA, Q_CONTROL} sequencer_t;

  sequencer_t              sequencer;
  logic [6:0]              word_index, current_length, current_seq;
  logic                    final_word;      // word_index is the last word of the frame
  logic                    replaying;       // frames wait to be sent again
  logic [ADDRESS_BITS-1:0] current_start;
  logic [6:0]              idle_count;
  logic                    need_idle;
  logic                    guard_valid;
  logic [6:0]              last_replay;
  logic [10:0]             guard_timer;
  logic [11:0]             ack_timer;
  logic [8:0]              quiet_timer;     // cycles since the last frame started
  logic [8:0]              control_timer;   // cycles since the last control frame
  logic                    ack_changed;
  logic [6:0]              announced_ack;
  logic                    announced_nak;
  logic [ADDRESS_BITS:0]   sent_end, taken_end;
  word_control_t           control_0;
  logic [5:0]              credit_index_0;

  // Acknowledgements take three cycles: the distances are registered, then
  // compared, then the frame is freed. A frame is freed at most every third
  // cycle, and never while it is on the line or about to be replayed.
  logic       ack_step;
  logic       ack_ready, acked_busy;
  logic [1:0] ack_phase;
  logic [6:0] unacked_seen, window_seen;
  logic       window_empty;
  logic [ADDRESS_BITS:0] freed_end;   // end of the frame at acked, decoded with ack_ready
  logic [5:0] window_used;

  always_ff @(posedge clk) begin
    if (rst || clear || frozen) begin
      ack_ready  <= 1'b0;
      ack_phase  <= '0;
      acked_busy <= 1'b0;
    end else begin
      ack_phase  <= (ack_phase == 2'd2) ? 2'd0 : ack_phase + 1'b1;
      ack_ready  <= !start && ack_phase == 2'd1 && acked != next_seq && unacked_seen != '0
                    && unacked_seen <= window_seen;
      // The frame at acked is on the line or is the next one to replay.
      acked_busy <= (replay_seq != next_seq && replay_seq == acked) || (sequencer == Q_DATA && current_seq == acked);
    end
    unacked_seen <= unacked_to_peer;
    window_seen  <= in_window;
    window_empty <= acked == next_seq;   // a cycle late, which only delays the time-out
    freed_end    <= replay_end[acked[4:0]];
  end

  // The window count follows a cycle late. A frame lasts at least two cycles,
  // so the next one cannot be taken before the count has caught up.
  logic frame_taken, frame_freed;

  always_ff @(posedge clk) begin
    if (rst || clear || (start && start_flush)) begin
      window_used <= '0;
      frame_taken <= 1'b0;
      frame_freed <= 1'b0;
    end else begin
      frame_taken <= frame_valid && frame_ready;
      frame_freed <= ack_step;
      window_used <= window_used + 6'(frame_taken) - 6'(frame_freed);
    end
  end


  // frame selection at a gap
  logic data_ready, new_ready, credit_forced, control_due;

  // replaying is registered. The cycle after an acknowledgement step or a
  // training exit, when it may be stale, takes no frame.
  logic start_seen;

  always_ff @(posedge clk) begin
    replaying  <= replay_seq != next_seq;
    start_seen <= start;
  end

  assign new_ready   = frame_valid && window_used < 6'(WINDOW);
  assign data_ready  = !need_idle && !frame_freed && !start_seen && (replaying || new_ready);
  logic [6:0] control_length;

  // A changed acknowledgement or credit count goes out in a control frame only
  // once no frame has started for LINE_QUIET cycles. Under load the framing words
  // carry the acknowledgement and credit_forced sends the counts every KEEPALIVE
  // cycles, so control frames do not take the gaps between data frames. On the
  // network link, while every waiting pool fits into one frame, the counts go
  // every CREDIT_PROMPT cycles instead. The host link needs no such rule, because
  // its queue credits ride in the framing words (hints above).
  // The flags below follow their sources a cycle late, which the sequencer
  // covers because a frame it starts lasts at least two cycles.
  logic keepalive_due, credit_interval_due, line_quiet, any_present, long_control;

  always_ff @(posedge clk) begin
    keepalive_due       <= quiet_timer == 9'(KEEPALIVE - 1);
    credit_interval_due <= control_timer == 9'(KEEPALIVE - 1)
                           || (NETWORK && control_timer >= 9'(CREDIT_PROMPT - 1)
                               && dirty_tail - dirty_head <= 7'(CREDIT_WORDS));
    line_quiet          <= quiet_timer >= 9'(LINE_QUIET);
    any_present         <= present_count != '0;
    ack_changed         <= own_expected != announced_ack || own_nak != announced_nak;
  end

  assign long_control   = any_present && (credit_due || keepalive_due);
  assign control_length = long_control ? 7'(CREDIT_WORDS + 2) : 7'd2;
  assign credit_forced  = credit_due && credit_interval_due;
  assign control_due   = ((credit_due || ack_changed) && line_quiet) || keepalive_due;

  // A replay is decided from registered conditions and starts a cycle later.
  logic nak_replay, timeout_replay, replay_due, replay_held, replay_begins, take_data;
  logic replay_by_timeout;

  assign nak_replay     = up && peer_nak && peer_ack == acked && acked != next_seq
                          && !(guard_valid && last_replay == acked);
  assign timeout_replay = up && acked != next_seq && !replaying && !need_idle
                          && ack_timer == 12'(ACK_TIMEOUT - 1);
  assign replay_begins  = replay_due && !replay_held;
  assign ack_step       = ack_phase == 2'd2 && ack_ready && !start && !start_seen && !replay_begins
                          && !replay_held && !acked_busy;

  always_ff @(posedge clk) begin
    if (rst || clear || frozen) begin
      replay_due  <= 1'b0;
      replay_held <= 1'b0;
      replay_by_timeout <= 1'b0;
    end else begin
      replay_due  <= !start && (nak_replay || timeout_replay);
      replay_held <= replay_begins;
      replay_by_timeout <= !nak_replay && timeout_replay;
    end
  end

  assign replay_started = replay_begins && !start && !rst && !clear && !frozen;
  assign ack_timed_out  = replay_started && replay_by_timeout;

  assign taken_end = {sent_end[ADDRESS_BITS] ^ (frame_start < sent_end[ADDRESS_BITS-1:0]), frame_start}
                     + (ADDRESS_BITS + 1)'(frame_length);

  assign take_data      = up && !start && sequencer == Q_GAP && data_ready && !credit_forced;
  assign hint_taken     = !rst && !clear && !frozen && take_data && !(need_idle && !replay_begins);
  assign frame_ready    = !clear && take_data && !replaying;
  assign credit_slot    = !rst && !clear && !frozen && up && !start && sequencer == Q_CONTROL
                          && !final_word;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      acked          <= '0;
      next_seq       <= '0;
      replay_seq     <= '0;
      sequencer      <= Q_GAP;
      word_index     <= '0;
      current_length <= '0;
      final_word     <= 1'b0;
      current_seq    <= '0;
      current_start  <= '0;
      idle_count     <= '0;
      need_idle      <= 1'b0;
      guard_valid    <= 1'b0;
      last_replay    <= '0;
      guard_timer    <= '0;
      ack_timer      <= '0;
      quiet_timer    <= '0;
      control_timer  <= '0;
      announced_ack  <= '0;
      announced_nak  <= 1'b0;
      sent_end       <= '0;
      free_pointer   <= '0;
      frames_retired <= '0;
      control_0      <= '0;
      credit_index_0 <= '0;
    end else if (frozen) begin
      sequencer     <= Q_GAP;
      need_idle     <= 1'b0;
      control_0     <= '0;
      ack_timer     <= '0;
      quiet_timer   <= '0;
      control_timer <= '0;
    end else begin
      control_0 <= '0;

      // TIMERS
      if (quiet_timer != 9'(KEEPALIVE - 1))
        quiet_timer <= quiet_timer + 1'b1;
      if (control_timer != 9'(KEEPALIVE - 1))
        control_timer <= control_timer + 1'b1;
      if (guard_timer != '0)
        guard_timer <= guard_timer - 1'b1;
      else
        guard_valid <= 1'b0;
      if (window_empty || !up)
        ack_timer <= '0;
      else if (ack_timer != 12'(ACK_TIMEOUT - 1))
        ack_timer <= ack_timer + 1'b1;

      // ACKNOWLEDGEMENTS
      if (ack_step) begin
        acked          <= acked + 1'b1;
        free_pointer   <= freed_end;
        frames_retired <= frames_retired + 1'b1;
        ack_timer      <= '0;
      end

      if (start) begin
        sequencer  <= Q_GAP;
        need_idle  <= 1'b0;
        guard_valid <= 1'b1;
        guard_timer <= 11'(NAK_GUARD - 1);
        announced_nak <= ~own_nak;
        if (start_flush) begin
          // Unacknowledged frames are dropped and their words handed back.
          acked          <= '0;
          next_seq       <= '0;
          replay_seq     <= '0;
          last_replay    <= '0;
          free_pointer   <= sent_end;
          frames_retired <= frames_retired + 16'(in_window);
        end else begin
          replay_seq  <= acked;
          last_replay <= acked;
        end

      end else if (!up) begin
        sequencer <= Q_GAP;

      end else begin
        // SEQUENCER
        case (sequencer)
          Q_GAP: begin
            if (need_idle && !replay_begins) begin
              sequencer  <= Q_IDLE_RUN;
              idle_count <= '0;
              need_idle  <= 1'b0;
            end else if (take_data) begin
              sequencer     <= Q_DATA;
              word_index    <= 7'd1;
              quiet_timer   <= '0;
              announced_ack <= own_expected;
              announced_nak <= own_nak;
              credit_index_0 <= {2'b00, hint_pool};
              // A data frame has at least three words, so its second word is never the last.
              if (replaying) begin
                current_seq    <= replay_seq;
                current_start  <= replay_start[replay_seq[4:0]];
                current_length <= replay_length[replay_seq[4:0]];
                final_word     <= 1'b0;
                replay_seq     <= replay_seq + 1'b1;
                control_0      <= first_word(W_FRAMING, replay_seq, replay_length[replay_seq[4:0]]);
                buffer_address <= replay_start[replay_seq[4:0]];
              end else begin
                current_seq    <= next_seq;
                current_start  <= frame_start;
                current_length <= frame_length;
                final_word     <= 1'b0;
                next_seq       <= next_seq + 1'b1;
                replay_seq     <= replay_seq + 1'b1;   // equal to next_seq here
                sent_end       <= taken_end;
                control_0      <= first_word(W_FRAMING, next_seq, frame_length);
                buffer_address <= frame_start;
              end
            end else if (!replay_begins && (control_due || credit_forced)) begin
              sequencer      <= Q_CONTROL;
              word_index     <= 7'd1;
              quiet_timer    <= '0;
              announced_ack  <= own_expected;
              announced_nak  <= own_nak;
              current_length <= control_length;
              final_word     <= !long_control;
              control_0      <= first_word(W_CONTROL, next_seq, control_length);
              if (long_control)
                control_timer <= '0;
            end
          end

          Q_IDLE_RUN: begin
            idle_count <= idle_count + 1'b1;
            if (idle_count == 7'(IDLE_RUN - 1))
              sequencer <= Q_GAP;
          end

          Q_DATA: begin
            word_index     <= word_index + 1'b1;
            final_word     <= word_index == current_length - 7'd2;
            buffer_address <= current_start + ADDRESS_BITS'(word_index);
            control_0.kind <= W_BUFFER;
            if (NETWORK && word_index == 7'(HEADER_CRC_AT)) begin
              control_0.kind <= W_CRC;
            end else if (final_word) begin
              control_0.kind <= W_CRC;
            end
            if (NETWORK && word_index == 7'(HEADER_CRC_AT + 1))
              control_0.crc_start <= 1'b1;
            if (final_word)
              sequencer <= Q_GAP;
          end

          Q_CONTROL: begin
            word_index <= word_index + 1'b1;
            final_word <= word_index == current_length - 7'd2;
            if (final_word) begin
              control_0.kind <= W_CRC;
              sequencer      <= Q_GAP;
            end else begin
              control_0.kind <= W_CREDIT;
              credit_index_0 <= credit_pick;
            end
          end

          default: sequencer <= Q_GAP;
        endcase
      end

      // REPLAY STARTS
      // A frame taken in the same cycle is sent and then replayed with the rest.
      if (replay_begins && !start) begin
        replay_seq  <= acked;
        need_idle   <= 1'b1;
        guard_valid <= 1'b1;
        last_replay <= acked;
        guard_timer <= 11'(NAK_GUARD - 1);
        ack_timer   <= '0;
      end
    end
  end

  // REPLAY TABLE WRITE
  // The entry of a new frame is written a cycle after it is taken. It is read
  // only by a replay or an acknowledgement of that frame, both much later.
  logic                    entry_valid;
  logic [4:0]              entry_index;
  logic [ADDRESS_BITS-1:0] entry_start;
  logic [6:0]              entry_length;
  logic [ADDRESS_BITS:0]   entry_end;

  always_ff @(posedge clk) begin
    entry_valid  <= frame_valid && frame_ready;
    entry_index  <= next_seq[4:0];
    entry_start  <= frame_start;
    entry_length <= frame_length;
    entry_end    <= taken_end;
    if (entry_valid) begin
      replay_start[entry_index]  <= entry_start;
      replay_length[entry_index] <= entry_length;
      replay_end[entry_index]    <= entry_end;
    end
  end

  // PIPELINE
  // Words are assembled in stage 2 and the CRC is applied in stage 3, where a
  // CRC word takes the register instead of the assembled word.
  word_control_t control_1, control_2;
  word_kind_t    kind_3;
  logic          crc_start_3;
  credit_entry_t credit_1;
  logic [5:0]    credit_index_1;
  credit_word_t  credit_2;
  logic [31:0]   crc, crc_next;
  logic [31:0]   outgoing, word_3;

  always_ff @(posedge clk) begin
    if (rst || clear || frozen) begin
      control_1   <= '0;
      control_2   <= '0;
      kind_3      <= W_IDLE;
      crc_start_3 <= 1'b0;
    end else begin
      control_1   <= control_0;
      control_2   <= control_1;
      kind_3      <= control_2.kind;
      crc_start_3 <= control_2.crc_start;
    end
    credit_1       <= credit_table[credit_index_0];
    credit_index_1 <= credit_index_0;
    hint_fresh_1   <= queue_reported[credit_index_0[3:0]];
    credit_2       <= '{pool: {credit_1.pool_high, credit_index_1}, revoke: credit_1.revoke,
                        release_: credit_1.release_, reserved: 6'd0, count: credit_1.count};
    word_3   <= outgoing;
  end

  // HINT VALUE
  // The transmitter keeps the low bits of the host's count of every queue pool,
  // as the host will have it after the frames sent so far, and a hint moves that
  // count by at most three toward the table. Two bits then always show the whole
  // step, and a pool left further behind is hinted again. Until a pool has been
  // reported since the core reset its table entry may be stale, and the hint
  // repeats the host's count, which is the pool size. The kept count is read beside
  // the table, which is safe because a framing word never follows a word that writes
  // the kept count.
  logic [15:0][3:0] hint_view;
  logic [3:0]       hint_view_1, hint_gap, hint_value;
  logic [1:0]       hint_bits_2;
  logic [5:0]       hint;

  assign hint_gap   = credit_1.count[3:0] - hint_view_1;
  assign hint_value = hint_view_1 + (!hint_fresh_1 ? 4'd0 : hint_gap > 4'd3 ? 4'd3 : hint_gap);

  if (NETWORK) begin : g_no_hint_value
    assign hint_more      = 1'b0;
    assign hint_more_pool = '0;
    assign hint_bits_2    = '0;
    assign hint_view_1    = '0;
    assign hint_view      = '0;
    logic unused_hint_value;
    assign unused_hint_value = ^{hint_value, hint_fresh_1, hint_view};
  end else begin : g_hint_value
    always_ff @(posedge clk) begin
      if (rst || clear) begin
        for (int e = 0; e < 16; e++) hint_view[e] <= 4'(HOST_QUEUE_CREDITS);
        hint_more <= 1'b0;
      end else begin
        hint_more <= control_1.kind == W_FRAMING && hint_fresh_1 && hint_gap > 4'd3;
        if (control_1.kind == W_FRAMING)
          hint_view[credit_index_1[3:0]] <= hint_value;
        else if (control_1.kind == W_CREDIT && credit_index_1[5:4] == 2'd0 && credit_1.pool_high == 2'd0)
          hint_view[credit_index_1[3:0]] <= credit_1.count[3:0];
      end
      hint_more_pool <= credit_index_1[3:0];
      hint_bits_2    <= hint_value[1:0];
      hint_view_1    <= hint_view[credit_index_0[3:0]];
    end
  end

  assign hint = NETWORK ? 6'd0 : {credit_2.pool[3:0], hint_bits_2};

  always_comb begin
    case (control_2.kind)
      W_FRAMING: outgoing = {buffer_data[31:28], control_2.length, control_2.seq, own_expected, own_nak, hint};
      W_BUFFER:  outgoing = buffer_data;
      W_CONTROL: outgoing = {FT_CTRL, control_2.length, control_2.seq, own_expected, own_nak, 6'd0};
      W_CREDIT:  outgoing = credit_2;
      default:   outgoing = WORD_IDLE;
    endcase
  end

  link_crc u_crc (.restart(crc_start_3), .crc, .data(word_3), .next(crc_next));

  always_ff @(posedge clk) begin
    if (rst) begin
      line_word <= WORD_IDLE;
      crc       <= '1;
    end else begin
      line_word <= (kind_3 == W_CRC) ? ~crc : word_3;
      crc       <= crc_next;
    end
  end

endmodule
