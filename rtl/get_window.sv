// Get window: issues the GET_REQ and FIN frames of rendezvous transfers and keeps the get-window slots.
module get_window
  import tme_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // transfer start, one cycle after PLAN
  input  logic                start_valid,
  input  logic [14:0]         start_handle,
  input  logic [3:0]          start_endpoint,
  input  logic [31:0]         start_sender,
  input  logic [31:0]         start_length,        // bytes to move, at most the buffer length
  input  logic                start_truncated,
  input  logic [15:0]         start_source,
  input  logic [31:0]         start_tag,
  output logic [4:0]          transfers_open,

  // front end lookups
  input  logic [5:0]          map_slot,
  output logic [3:0]          map_transfer,
  output logic [3:0]          map_endpoint,
  input  logic [3:0]          front_transfer,
  output logic [14:0]         front_handle,
  output logic [15:0]         front_source,
  output logic [31:0]         front_tag,

  // slot state at LOAD
  input  logic [5:0]          load_slot,
  output get_slot_t           load_state,
  output logic                hold_gets,
  input  logic                gets_in_execute,
  output logic                generation,

  // every get response, one cycle after PLAN
  input  logic                response_valid,
  input  logic                response_accepted,
  input  logic [5:0]          response_slot,
  input  get_slot_t           response_state,      // slot state after the response
  input  logic                response_get_done,
  input  logic                response_transfer_done,
  input  logic [3:0]          response_blocks,

  input  logic                get_free_valid,
  input  logic [3:0]          get_free_blocks,

  // network transmit
  output logic                net_txbuf_write,
  output logic [8:0]          net_txbuf_write_address,
  output logic [63:0]         net_txbuf_write_data,
  output logic [1:0]          net_txbuf_write_mask,
  output logic                net_txframe_valid,
  input  logic                net_txframe_ready,
  output logic [9:0]          net_txframe_start,
  output logic [6:0]          net_txframe_length,
  input  logic [10:0]         net_txbuf_free_pointer,
  input  logic [15:0]         net_frames_acknowledged,
  input  logic                net_retrain_done,

  output count_event_t        get_count
);

  localparam int GET_BYTES     = 2048;
  localparam int SLOT_BYTES    = 128;
  localparam int TXBUF_WORDS   = 1024;
  localparam int FRAME_WORDS   = 6;
  localparam int RETRAIN_WAIT  = 32;

  // RESET GENERATION
  // Not cleared by the core reset, toggled as each one begins. Its flip-flop starts at 0 at
  // configuration.
  /* verilator lint_off PROCASSINIT */
  logic generation_bit = 1'b0;
  logic reset_seen     = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_seen <= rst;
    if (rst && !reset_seen) generation_bit <= !generation_bit;
  end

  assign generation = generation_bit;

  // TRANSFER TABLE
  // Fields that never change during a transfer are written once at its start, in two copies:
  // one read by the front end and one by the issue logic. The next offset to request is
  // written only by the issue logic and reads as zero while untouched is set.
  logic [62:0]  transfer_front [16];   // {handle, source, tag}
  logic [68:0]  transfer_issue [16];   // {endpoint, sender, length, truncated}
  logic [31:0]  transfer_next  [16];
  logic [15:0]  active, get_open, fin_due, more, untouched;
  logic [3:0]   start_index;

  always_comb begin
    start_index = '0;
    for (int t = 15; t >= 0; t--) if (!active[t]) start_index = 4'(t);
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      transfer_front[start_index] <= {start_handle, start_source, start_tag};
      transfer_issue[start_index] <= {start_endpoint, start_sender, start_length, start_truncated};
    end
  end

  assign {front_handle, front_source, front_tag} = transfer_front[front_transfer];

  // SLOT MEMORIES
  // The slot state has one read port, shared by LOAD and this unit. The unit drives it only
  // while hold_gets is high, and a get response is not loaded then.
  get_slot_t   slot_state [64];
  logic [7:0]  slot_map   [64];        // {transfer, endpoint} of the slot's last get
  logic [4:0]  slot_units [64];        // slots taken by the get that starts here
  logic [7:0]  slot_frame [64];        // frame number of the latest GET_REQ
  logic [9:0]  slot_mark  [64];        // get-region blocks commanded up to the last response
  logic [63:0] fresh, marked, ended;
  logic [5:0]  port_slot;
  get_slot_t   port_state;

  assign {map_transfer, map_endpoint} = slot_map[map_slot];
  assign port_state = slot_state[hold_gets ? port_slot : load_slot];
  assign load_state = port_state;

  // CONTROL
  typedef enum logic [3:0] {
    S_SWEEP, S_IDLE, S_PREPARE, S_CHECK, S_HOLD, S_VISIT, S_REREQUEST, S_REREQUEST_FRAME, S_ISSUE,
    S_FIN, S_WRITE, S_PUSH
  } state_t;

  typedef enum logic [1:0] {WORK_VISIT, WORK_REREQUEST, WORK_ISSUE} work_t;

  state_t      state;
  work_t       work;
  logic [4:0]  retrain_timer;
  logic [7:0]  acknowledged_at_retrain;
  logic        retrain_waiting, visit_due, visit_start;
  logic [3:0]  rerequest_epoch;
  logic [11:0] rerequest_accepted, rerequest_end;

  // frame being written
  logic [4:0][31:0] frame_word;
  logic [1:0]  frame_pair;
  logic [10:0] write_pointer;
  logic [7:0]  frames_pushed;
  logic        room_ok;
  logic [COUNT_KINDS-1:0] frame_kinds;
  logic [3:0]  frame_endpoint;

  // chosen work
  logic [3:0]  issue_transfer, fin_transfer, round_point;
  logic        issue_any, fin_any, rerequest_any;
  logic [5:0]  rerequest_slot;
  logic [31:0] issue_offset, issue_length_left;
  logic [11:0] issue_bytes;
  logic [4:0]  issue_units;
  logic        issue_last;

  // RING
  // Slots are handed out in ring order from head and freed in the same order at tail. Both
  // count slots modulo 128, so the ring is full when they are 64 apart.
  logic [6:0]  ring_head, ring_tail;
  logic [9:0]  blocks_commanded, blocks_freed;
  logic [5:0]  tail_slot;
  logic        tail_release;

  logic [9:0]  blocks_past_mark;

  assign tail_slot        = ring_tail[5:0];
  assign blocks_past_mark = blocks_freed - slot_mark[tail_slot];
  assign tail_release     = ring_head != ring_tail && ended[tail_slot] && blocks_past_mark < 10'd512;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_tail        <= '0;
      blocks_commanded <= '0;
      blocks_freed     <= '0;
    end else begin
      if (tail_release) ring_tail <= ring_tail + 7'(slot_units[tail_slot]);
      if (response_valid) blocks_commanded <= blocks_commanded + 10'(response_blocks);
      if (get_free_valid) blocks_freed <= blocks_freed + 10'(get_free_blocks);
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid && response_accepted && response_get_done)
      slot_mark[response_slot] <= blocks_commanded + 10'(response_blocks);
  end

  // TRANSMIT ROOM
  always_ff @(posedge clk) begin
    room_ok <= !rst && 11'(write_pointer - net_txbuf_free_pointer) <= 11'(TXBUF_WORDS - FRAME_WORDS);
  end

  // CANDIDATES
  // A transfer asks for its next get when it has no get open, bytes left and no FIN due. The
  // transfers are served round robin.
  logic [15:0] issue_ready, issue_masked;

  assign issue_ready  = active & ~get_open & ~fin_due & more;
  assign issue_masked = issue_ready & ~((16'd2 << round_point) - 16'd1);

  always_ff @(posedge clk) begin
    issue_any      <= issue_ready != '0;
    fin_any        <= fin_due != '0;
    rerequest_any  <= marked != '0;
    issue_transfer <= '0;
    fin_transfer   <= '0;
    rerequest_slot <= '0;
    for (int t = 15; t >= 0; t--) begin
      if (issue_ready[t]) issue_transfer <= 4'(t);
    end
    for (int t = 15; t >= 0; t--) begin
      if (issue_masked[t]) issue_transfer <= 4'(t);
      if (fin_due[t]) fin_transfer <= 4'(t);
    end
    for (int s = 63; s >= 0; s--) if (marked[s]) rerequest_slot <= 6'(s);
  end

  // Fields of the transfer being worked on
  logic [3:0]  work_transfer;
  logic [3:0]  work_endpoint;
  logic [31:0] work_sender, work_length, work_next;
  logic        work_truncated;

  assign {work_endpoint, work_sender, work_length, work_truncated} = transfer_issue[work_transfer];
  assign work_next = untouched[work_transfer] ? 32'd0 : transfer_next[work_transfer];

  // RETRAIN
  assign visit_start = state == S_HOLD && work == WORK_VISIT && !gets_in_execute;

  always_ff @(posedge clk) begin
    if (rst) begin
      retrain_waiting <= 1'b0;
      retrain_timer   <= '0;
      visit_due       <= 1'b0;
    end else begin
      if (retrain_waiting) begin
        retrain_timer <= retrain_timer - 5'd1;
        if (retrain_timer == 5'd1) begin
          retrain_waiting <= 1'b0;
          visit_due       <= 1'b1;
        end
      end
      if (net_retrain_done) begin
        retrain_waiting <= 1'b1;
        retrain_timer   <= 5'(RETRAIN_WAIT - 1);
      end
      if (visit_start) visit_due <= 1'b0;
    end
    if (retrain_waiting && retrain_timer == 5'd1) acknowledged_at_retrain <= net_frames_acknowledged[7:0];
  end

  // A request counts as acknowledged when the transmitter had retired its frame shortly
  // after training. The count is taken 32 cycles after retrain_done, which covers both
  // crossings, and a replayed frame cannot be acknowledged that early because every replay
  // begins with an idle run of 80 words.
  function automatic logic acknowledged(input logic [7:0] frame);
    logic [7:0] past;
    past = acknowledged_at_retrain - frame - 8'd1;
    return past < 8'd128;
  endfunction

  // GET_REQ words, for the transfer being worked on and the slot at the port
  function automatic logic [4:0][31:0] get_request(input logic [31:0] offset, input logic [11:0] bytes,
                                                    input logic [3:0] epoch);
    return {{16'(bytes), 5'd0, port_slot, epoch, generation_bit}, offset, work_sender, 32'd0,
            {FT_GET_REQ, 7'(FRAME_WORDS), 21'd0}};
  endfunction

  // SEQUENCE
  get_slot_t write_state;
  logic      write_slot_state;
  logic [5:0] write_slot;

  always_comb begin
    write_slot_state = 1'b0;
    write_slot       = port_slot;
    write_state      = port_state;
    if (response_valid && response_accepted) begin
      write_slot_state = 1'b1;
      write_slot       = response_slot;
      write_state      = response_state;
    end else if (state == S_SWEEP) begin
      write_slot_state = 1'b1;
      write_state      = '0;
    end else if (state == S_VISIT) begin
      write_slot_state = 1'b1;
      if (port_state.open && acknowledged(slot_frame[port_slot]) && !marked[port_slot] && fresh[port_slot])
        write_state.epoch = port_state.epoch + 4'd1;
    end else if (state == S_ISSUE) begin
      write_slot_state       = 1'b1;
      write_state.open       = 1'b1;
      write_state.accepted   = '0;
      write_state.end_       = issue_bytes;
      write_state.last       = issue_last;
      write_state.transfer   = work_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (write_slot_state) slot_state[write_slot] <= write_state;
    if (state == S_ISSUE) begin
      slot_map[port_slot]   <= {work_transfer, work_endpoint};
      slot_units[port_slot] <= issue_units;
    end
    if (state == S_ISSUE || state == S_REREQUEST_FRAME) slot_frame[port_slot] <= frames_pushed;
    if (state == S_ISSUE) transfer_next[work_transfer] <= issue_offset + 32'(issue_bytes);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= S_SWEEP;
      work           <= WORK_VISIT;
      hold_gets      <= 1'b1;
      port_slot      <= '0;
      ring_head      <= '0;
      active         <= '0;
      get_open       <= '0;
      fin_due        <= '0;
      more           <= '0;
      untouched      <= '0;
      fresh          <= '0;
      marked         <= '0;
      ended          <= '0;
      round_point    <= '0;
      write_pointer  <= '0;
      frames_pushed  <= '0;
      frame_pair     <= '0;
      transfers_open <= '0;
      net_txframe_valid <= 1'b0;
      get_count      <= '0;
    end else begin
      get_count <= '0;

      // TRANSFER STARTS
      if (start_valid) begin
        active[start_index]    <= 1'b1;
        untouched[start_index] <= 1'b1;
        more[start_index]      <= start_length != '0;
        fin_due[start_index]   <= start_length == '0;
      end
      transfers_open <= transfers_open + 5'(start_valid) - 5'(state == S_FIN);

      // RESPONSES
      if (response_valid && response_accepted) begin
        fresh[response_slot] <= !response_get_done;
        if (response_get_done) begin
          ended[response_slot]                    <= 1'b1;
          get_open[response_state.transfer]       <= 1'b0;
          if (response_transfer_done) fin_due[response_state.transfer] <= 1'b1;
        end
      end
      if (tail_release) ended[tail_slot] <= 1'b0;

      // The sweep after reset and the retrain visit step through every slot.
      if (state == S_SWEEP || state == S_VISIT) port_slot <= port_slot + 6'd1;

      unique case (state)
        S_SWEEP: begin
          if (port_slot == 6'd63) begin
            state     <= S_IDLE;
            hold_gets <= 1'b0;
          end
        end

        // Nothing is sent between a retrain and its visit, so every request the visit
        // finds acknowledged was sent before the retrain.
        S_IDLE: begin
          if (visit_due) begin
            work      <= WORK_VISIT;
            state     <= S_HOLD;
            hold_gets <= 1'b1;
            port_slot <= '0;
          end else if (retrain_waiting) begin
            state <= S_IDLE;
          end else if (rerequest_any && room_ok) begin
            work      <= WORK_REREQUEST;
            state     <= S_HOLD;
            hold_gets <= 1'b1;
            port_slot <= rerequest_slot;
          end else if (fin_any && room_ok) begin
            work_transfer <= fin_transfer;
            state         <= S_FIN;
          end else if (issue_any && room_ok) begin
            work_transfer <= issue_transfer;
            round_point   <= issue_transfer;
            state         <= S_PREPARE;
          end
        end

        S_PREPARE: begin
          issue_offset      <= work_next;
          issue_length_left <= work_length - work_next;
          state             <= S_CHECK;
        end

        // A get waits in IDLE while the ring has no room for all of its slots.
        S_CHECK: begin
          logic [11:0] bytes;
          logic [4:0]  units;
          bytes = (issue_length_left > 32'(GET_BYTES)) ? 12'(GET_BYTES) : issue_length_left[11:0];
          units = 5'((bytes + 12'(SLOT_BYTES - 1)) >> 7);
          issue_bytes <= bytes;
          issue_units <= units;
          issue_last  <= issue_length_left <= 32'(GET_BYTES);
          state       <= S_IDLE;
          if (7'(ring_head - ring_tail) + 7'(units) <= 7'd64) begin
            state     <= S_HOLD;
            work      <= WORK_ISSUE;
            hold_gets <= 1'b1;
            port_slot <= ring_head[5:0];
          end
        end

        // The slot state is read only once no get response is between LOAD and its hand-off.
        S_HOLD: begin
          if (!gets_in_execute) begin
            unique case (work)
              WORK_VISIT:     state <= S_VISIT;
              WORK_REREQUEST: state <= S_REREQUEST;
              default:        state <= S_ISSUE;
            endcase
          end
        end

        S_VISIT: begin
          if (port_state.open && acknowledged(slot_frame[port_slot]) && !marked[port_slot]) begin
            marked[port_slot] <= 1'b1;
            if (fresh[port_slot]) fresh[port_slot] <= 1'b0;
          end
          if (port_slot == 6'd63) begin
            state     <= S_IDLE;
            hold_gets <= 1'b0;
          end
        end

        // The rest of the get, from the first byte not accepted. A transfer has one get open,
        // so the get ends at the transfer's next offset to request.
        S_REREQUEST: begin
          rerequest_epoch    <= port_state.epoch;
          rerequest_accepted <= port_state.accepted;
          rerequest_end      <= port_state.end_;
          work_transfer     <= port_state.transfer;
          marked[port_slot] <= 1'b0;
          state             <= S_REREQUEST_FRAME;
        end

        S_REREQUEST_FRAME: begin
          frame_word     <= get_request(transfer_next[work_transfer] - 32'(rerequest_end) +
                                        32'(rerequest_accepted), rerequest_end - rerequest_accepted,
                                        rerequest_epoch);
          frame_kinds    <= COUNT_KINDS'((1 << COUNT_GET) | (1 << COUNT_REREQUEST));
          frame_endpoint <= work_endpoint;
          hold_gets      <= 1'b0;
          state          <= S_WRITE;
        end

        S_ISSUE: begin
          frame_word     <= get_request(issue_offset, issue_bytes, port_state.epoch);
          frame_kinds    <= COUNT_KINDS'(1 << COUNT_GET);
          frame_endpoint <= work_endpoint;
          ring_head      <= ring_head + 7'(issue_units);
          get_open[work_transfer]  <= 1'b1;
          untouched[work_transfer] <= 1'b0;
          if (issue_last) more[work_transfer] <= 1'b0;
          fresh[port_slot]  <= 1'b0;
          marked[port_slot] <= 1'b0;
          hold_gets      <= 1'b0;
          state          <= S_WRITE;
        end

        S_FIN: begin
          frame_word[0]  <= {FT_FIN, 7'(FRAME_WORDS), 21'd0};
          frame_word[1]  <= {work_truncated ? STATUS_TRUNCATED : STATUS_DONE, 29'd0};
          frame_word[2]  <= work_sender;
          frame_word[3]  <= work_length;
          frame_word[4]  <= '0;
          frame_kinds    <= COUNT_KINDS'(1 << COUNT_FIN);
          frame_endpoint <= work_endpoint;
          active[work_transfer]  <= 1'b0;
          fin_due[work_transfer] <= 1'b0;
          state          <= S_WRITE;
        end

        // Three pairs of words, then the frame is pushed. The sixth word is the header
        // CRC, which the transmitter fills in.
        S_WRITE: begin
          frame_pair <= frame_pair + 2'd1;
          if (frame_pair == 2'd2) begin
            frame_pair        <= '0;
            state             <= S_PUSH;
            net_txframe_valid <= 1'b1;
          end
        end

        S_PUSH: begin
          if (net_txframe_ready) begin
            net_txframe_valid <= 1'b0;
            write_pointer     <= write_pointer + 11'(FRAME_WORDS);
            frames_pushed     <= frames_pushed + 8'd1;
            get_count.endpoint <= frame_endpoint;
            get_count.kinds    <= frame_kinds;
            state             <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // FRAME WRITES
  always_comb begin
    net_txbuf_write         = state == S_WRITE;
    net_txbuf_write_address = 9'(write_pointer[9:1] + 9'(frame_pair));
    net_txbuf_write_mask    = 2'b11;
    unique case (frame_pair)
      2'd0:    net_txbuf_write_data = {frame_word[0], frame_word[1]};
      2'd1:    net_txbuf_write_data = {frame_word[2], frame_word[3]};
      default: net_txbuf_write_data = {frame_word[4], 32'd0};
    endcase
  end

  assign net_txframe_start  = write_pointer[9:0];
  assign net_txframe_length = 7'(FRAME_WORDS);

  logic unused_acknowledged;
  assign unused_acknowledged = ^net_frames_acknowledged[15:8];

endmodule
