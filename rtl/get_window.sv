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

  // every get response, in its PLAN cycle
  input  logic                plan_response_valid,
  input  logic                plan_response_accepted,
  input  logic [5:0]          plan_response_slot,
  input  get_slot_t           plan_response_state,      // slot state after the response
  input  logic                plan_response_get_done,
  input  logic                plan_response_transfer_done,
  input  logic [3:0]          plan_response_blocks,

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

  // RESPONSES
  // The slot state write of an accepted response is decided in its PLAN cycle, the rest of
  // the bookkeeping a cycle later.
  logic       response_valid, response_accepted, response_get_done, response_transfer_done;
  logic [5:0] response_slot;
  logic [3:0] response_transfer, response_blocks;

  always_ff @(posedge clk) begin
    response_valid         <= !rst && plan_response_valid;
    response_accepted      <= plan_response_accepted;
    response_slot          <= plan_response_slot;
    response_transfer      <= plan_response_state.transfer;
    response_get_done      <= plan_response_get_done;
    response_transfer_done <= plan_response_transfer_done;
    response_blocks        <= plan_response_blocks;
  end

  // TRANSFER TABLE
  // Fields that never change during a transfer are written once at its start, in two copies:
  // one read by the front end and one by the issue logic. The next offset to request is
  // written only by the issue logic and reads as zero while untouched is set.
  logic [62:0]  transfer_front [16];   // {handle, source, tag}
  logic [68:0]  transfer_issue [16];   // {endpoint, sender, length, truncated}
  logic [31:0]  transfer_next  [16];
  logic [15:0]  active, get_open, fin_due, more, untouched;
  logic [3:0]   start_index;           // a free entry, registered

  // Lowest set bit of 16: the lowest bit of each group of four and the lowest group, side by side.
  function automatic logic [3:0] lowest_of(input logic [15:0] bits);
    logic [3:0][1:0] low;
    logic [2:0]      any;
    for (int g = 0; g < 4; g++) low[g] = bits[4*g] ? 2'd0 : bits[4*g + 1] ? 2'd1 : bits[4*g + 2] ? 2'd2 : 2'd3;
    for (int g = 0; g < 3; g++) any[g] = bits[4*g +: 4] != '0;
    if (any[0]) return {2'd0, low[0]};
    if (any[1]) return {2'd1, low[1]};
    if (any[2]) return {2'd2, low[2]};
    return {2'd3, low[3]};
  endfunction

  // Starts come at least four cycles apart, so the registered free entry is always current.
  always_ff @(posedge clk) start_index <= lowest_of(~active);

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
  logic        slot_marked [64];       // copies of two bits of the slot state, for the
  logic        slot_open   [64];       // re-request scan and the release of the tail
  logic [5:0]  port_slot;
  get_slot_t   port_state, port_state_q;   // the latter one cycle old, for writes back

  always_ff @(posedge clk) port_state_q <= port_state;

  assign {map_transfer, map_endpoint} = slot_map[map_slot];
  // The engine stops loading get responses one cycle after hold_gets rises, so the port
  // changes hands a cycle after hold_gets in both directions.
  logic port_owned;

  always_ff @(posedge clk) port_owned <= rst || hold_gets;

  assign port_state = slot_state[port_owned ? port_slot : load_slot];
  assign load_state = port_state;

  // CONTROL
  typedef enum logic [4:0] {
    S_SWEEP, S_IDLE, S_FETCH, S_PREPARE, S_SIZE, S_UNITS, S_ROOM, S_CLAIM, S_HOLD, S_VISIT, S_VISIT_LAST, S_REREQUEST,
    S_REREQUEST_START, S_REREQUEST_FRAME, S_ISSUE, S_FIN, S_WRITE, S_PUSH
  } state_t;

  typedef enum logic [1:0] {WORK_VISIT, WORK_REREQUEST, WORK_ISSUE} work_t;

  state_t      state;
  work_t       work;
  logic [4:0]  retrain_timer;
  logic [7:0]  acknowledged_at_retrain;
  logic        retrain_waiting, visit_due, visit_start;
  logic [3:0]  rerequest_epoch;
  logic [11:0] rerequest_accepted, rerequest_end;
  logic [31:0] rerequest_start;

  // frame being written
  logic        frame_fin;              // FIN, else GET_REQ
  logic [31:0] frame_offset, frame_h4; // h3 and h4 of a GET_REQ
  logic [1:0]  frame_pair;
  logic [10:0] write_pointer;
  logic [7:0]  frames_pushed;
  logic        room_ok;
  logic [COUNT_KINDS-1:0] frame_kinds;
  logic [3:0]  frame_endpoint;

  // chosen work
  logic [3:0]  issue_transfer, fin_transfer;
  logic        issue_any, fin_any, rerequest_any;
  logic [5:0]  rerequest_slot;
  logic [31:0] issue_offset, issue_length_left;
  logic [11:0] issue_bytes;
  logic [4:0]  issue_units;
  logic        issue_last, ring_fits, fin_pushed;

  // RING
  // Slots are handed out in ring order from head and freed in the same order at tail. Both
  // count slots modulo 128, so the ring is full when they are 64 apart.
  logic [6:0]  ring_head, ring_tail;
  logic [9:0]  blocks_commanded, blocks_freed;
  logic [5:0]  tail_slot;
  logic        tail_release;

  logic [9:0]  blocks_past_mark, tail_mark;
  logic        tail_ready, tail_allocated, tail_open;
  logic [1:0]  tail_moved;             // releases in the last two cycles
  logic [4:0]  tail_units;
  logic [6:0]  ring_used;

  // The release is decided in two registered stages, the tail's slot read and then the
  // compare. The two decisions after a release are about the old tail, so they are ignored.
  assign tail_slot        = ring_tail[5:0];
  assign blocks_past_mark = blocks_freed - tail_mark;
  assign tail_release     = tail_ready && tail_moved == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_tail        <= '0;
      blocks_commanded <= '0;
      blocks_freed     <= '0;
      tail_ready       <= 1'b0;
      tail_allocated   <= 1'b0;
      tail_moved       <= '0;
      ring_used        <= '0;
    end else begin
      tail_allocated <= ring_head != ring_tail;
      tail_ready     <= tail_allocated && !tail_open && blocks_past_mark < 10'd512;
      tail_moved     <= {tail_moved[0], tail_release};
      ring_used  <= ring_head - ring_tail;
      if (tail_release) ring_tail <= ring_tail + 7'(tail_units);
      if (response_valid) blocks_commanded <= blocks_commanded + 10'(response_blocks);
      if (get_free_valid) blocks_freed <= blocks_freed + 10'(get_free_blocks);
    end
    tail_units <= slot_units[tail_slot];
    tail_mark  <= slot_mark[tail_slot];
    tail_open  <= slot_open[tail_slot];
  end

`ifndef SYNTHESIS
  // The tail may only pass slots whose get has ended.
  always_ff @(posedge clk) begin
    if (!rst && tail_release && slot_open[tail_slot])
      $error("get_window: slot %0d freed while its get is open", tail_slot);
  end
`endif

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
  logic [15:0] round_mask;             // transfers after the last one served

  // The choice is two stages behind the flags. Every flag change made by the sequence is
  // followed by at least four cycles before it is back in IDLE.
  always_ff @(posedge clk) begin
    issue_ready  <= active & ~get_open & ~fin_due & more;
    issue_masked <= active & ~get_open & ~fin_due & more & round_mask;
  end

  always_ff @(posedge clk) begin
    issue_any      <= issue_ready != '0;
    fin_any        <= fin_due != '0;
    issue_transfer <= (issue_masked != '0) ? lowest_of(issue_masked) : lowest_of(issue_ready);
    fin_transfer   <= lowest_of(fin_due);
  end

  // Marked slots are found by a scan that stops at a marked slot. Re-requests are rare, so
  // the scan's delay of up to 64 cycles does not matter.
  always_ff @(posedge clk) begin
    if (rst) begin
      rerequest_slot <= '0;
      rerequest_any  <= 1'b0;
    end else begin
      rerequest_any <= slot_marked[rerequest_slot];
      if (!slot_marked[rerequest_slot]) rerequest_slot <= rerequest_slot + 6'd1;
    end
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

  // h4 of a GET_REQ for the slot at the port
  function automatic logic [31:0] get_request_h4(input logic [11:0] bytes, input logic [3:0] epoch);
    return {16'(bytes), 5'd0, port_slot, epoch, generation_bit};
  endfunction

  // RETRAIN VISIT
  // Two stages: a slot's state and request are read and registered, and the decision is made
  // and written back a cycle later, while the next slot is read.
  logic        visit_valid, visit_acknowledged, visit_mark;
  logic [5:0]  visit_slot;
  get_slot_t   visit_state;

  always_ff @(posedge clk) begin
    visit_valid        <= !rst && state == S_VISIT;
    visit_slot         <= port_slot;
    visit_state        <= port_state;
    visit_acknowledged <= acknowledged(slot_frame[port_slot]);
  end

  assign visit_mark = visit_valid && visit_state.open && visit_acknowledged && !visit_state.marked;

  // GET SIZE
  // Each figure follows the one before it by a cycle, and the sequence waits a cycle for each.
  // They hold still from S_CLAIM to S_ISSUE because the length left only changes in S_FETCH
  // and S_PREPARE.
  always_ff @(posedge clk) begin
    logic more_than_get;
    more_than_get = issue_length_left[31:12] != '0 || (issue_length_left[11] && issue_length_left[10:0] != '0);
    issue_bytes <= more_than_get ? 12'(GET_BYTES) : issue_length_left[11:0];
    issue_last  <= !more_than_get;
    issue_units <= 5'((issue_bytes + 12'(SLOT_BYTES - 1)) >> 7);
    ring_fits   <= ring_used + 7'(issue_units) <= 7'd64;
  end

  // SLOT STATE WRITES
  // Every write is chosen a cycle ahead and registered, so the write port sees only
  // registers. The unit keeps hold_gets up for a cycle after its last write is chosen.
  logic       write_enable, write_next_enable;
  logic [5:0] write_slot, write_next_slot;
  get_slot_t  write_state, write_next_state;

  always_comb begin
    write_next_enable = 1'b0;
    write_next_slot   = port_slot;
    write_next_state  = port_state_q;
    if (plan_response_valid && plan_response_accepted) begin
      write_next_enable = 1'b1;
      write_next_slot   = plan_response_slot;
      write_next_state  = plan_response_state;
    end else if (state == S_SWEEP) begin
      write_next_enable = 1'b1;
      write_next_state  = '0;
    end else if (visit_mark) begin
      write_next_enable        = 1'b1;
      write_next_slot          = visit_slot;
      write_next_state         = visit_state;
      write_next_state.marked  = 1'b1;
      write_next_state.fresh   = 1'b0;
      if (visit_state.fresh) write_next_state.epoch = visit_state.epoch + 4'd1;
    end else if (state == S_REREQUEST) begin
      write_next_enable       = 1'b1;
      write_next_state.marked = 1'b0;
    end else if (state == S_ISSUE) begin
      write_next_enable         = 1'b1;
      write_next_state.fresh    = 1'b0;
      write_next_state.marked   = 1'b0;
      write_next_state.open     = 1'b1;
      write_next_state.accepted = '0;
      write_next_state.end_     = issue_bytes;
      write_next_state.last     = issue_last;
      write_next_state.transfer = work_transfer;
    end
  end

  always_ff @(posedge clk) begin
    write_enable <= !rst && write_next_enable;
    write_slot   <= write_next_slot;
    write_state  <= write_next_state;
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      slot_state[write_slot]  <= write_state;
      slot_marked[write_slot] <= write_state.marked;
    end

    // The open copy of a new get is written at once, since the tail may already be on its
    // slot in the next cycle.
    if (state == S_ISSUE)  slot_open[port_slot]  <= 1'b1;
    else if (write_enable) slot_open[write_slot] <= write_state.open;
    if (state == S_ISSUE) begin
      slot_map[port_slot]   <= {work_transfer, work_endpoint};
      slot_units[port_slot] <= issue_units;
    end
    if (state == S_ISSUE || state == S_REREQUEST_FRAME) slot_frame[port_slot] <= frames_pushed;
    if (state == S_ISSUE) transfer_next[work_transfer] <= issue_offset + 32'(issue_bytes);
  end

  // SEQUENCE
  logic hold_release;                  // drop hold_gets next cycle

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= S_SWEEP;
      work           <= WORK_VISIT;
      hold_gets      <= 1'b1;
      hold_release   <= 1'b0;
      port_slot      <= '0;
      ring_head      <= '0;
      active         <= '0;
      get_open       <= '0;
      fin_due        <= '0;
      more           <= '0;
      untouched      <= '0;
      round_mask     <= '1;
      write_pointer  <= '0;
      frames_pushed  <= '0;
      frame_pair     <= '0;
      transfers_open <= '0;
      fin_pushed     <= 1'b0;
      net_txframe_valid <= 1'b0;
      get_count      <= '0;
    end else begin
      get_count <= '0;
      if (hold_release) begin
        hold_gets    <= 1'b0;
        hold_release <= 1'b0;
      end

      // TRANSFER STARTS
      if (start_valid) begin
        active[start_index]    <= 1'b1;
        untouched[start_index] <= 1'b1;
        more[start_index]      <= start_length != '0;
        fin_due[start_index]   <= start_length == '0;
      end
      fin_pushed     <= state == S_PUSH && net_txframe_ready && frame_fin;
      transfers_open <= transfers_open + 5'(start_valid) - 5'(fin_pushed);

      // RESPONSES
      if (response_valid && response_accepted && response_get_done) begin
        get_open[response_transfer] <= 1'b0;
        if (response_transfer_done) fin_due[response_transfer] <= 1'b1;
      end

      // The sweep after reset and the retrain visit step through every slot.
      if (state == S_SWEEP || state == S_VISIT) port_slot <= port_slot + 6'd1;

      unique case (state)
        S_SWEEP: begin
          if (port_slot == 6'd63) begin
            state     <= S_IDLE;
            hold_release <= 1'b1;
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
            for (int t = 0; t < 16; t++) round_mask[t] <= 4'(t) > issue_transfer;
            state         <= S_FETCH;
          end
        end

        S_FETCH: begin
          issue_offset      <= work_next;
          issue_length_left <= work_length;
          state             <= S_PREPARE;
        end

        S_PREPARE: begin
          issue_length_left <= issue_length_left - issue_offset;
          state             <= S_SIZE;
        end

        // The size, the slots and the room are registered outside the sequence (GET SIZE).
        S_SIZE:  state <= S_UNITS;
        S_UNITS: state <= S_ROOM;
        S_ROOM:  state <= S_CLAIM;

        // A get waits in IDLE while the ring has no room for all of its slots.
        S_CLAIM: begin
          state <= S_IDLE;
          if (ring_fits) begin
            state     <= S_HOLD;
            work      <= WORK_ISSUE;
            hold_gets <= 1'b1;
            port_slot <= ring_head[5:0];
          end
        end

        // The slot state is read only once no get response is between LOAD and its hand-off.
        S_HOLD: begin
          if (port_owned && !gets_in_execute) begin
            unique case (work)
              WORK_VISIT:     state <= S_VISIT;
              WORK_REREQUEST: state <= S_REREQUEST;
              default:        state <= S_ISSUE;
            endcase
          end
        end

        S_VISIT: begin
          if (port_slot == 6'd63) state <= S_VISIT_LAST;
        end

        S_VISIT_LAST: begin
          state     <= S_IDLE;
          hold_release <= 1'b1;
        end

        // The rest of the get, from the first byte not accepted. A transfer has one get open,
        // so the get ends at the transfer's next offset to request.
        S_REREQUEST: begin
          rerequest_epoch    <= port_state_q.epoch;
          rerequest_accepted <= port_state_q.accepted;
          rerequest_end      <= port_state_q.end_;
          work_transfer      <= port_state_q.transfer;
          state              <= S_REREQUEST_START;
          if (!port_state_q.marked) begin
            state     <= S_IDLE;
            hold_release <= 1'b1;
          end
        end

        S_REREQUEST_START: begin
          rerequest_start <= transfer_next[work_transfer] - 32'(rerequest_end);
          state           <= S_REREQUEST_FRAME;
        end

        S_REREQUEST_FRAME: begin
          frame_fin      <= 1'b0;
          frame_offset   <= rerequest_start + 32'(rerequest_accepted);
          frame_h4       <= get_request_h4(rerequest_end - rerequest_accepted, rerequest_epoch);
          frame_kinds    <= COUNT_KINDS'((1 << COUNT_GET) | (1 << COUNT_REREQUEST));
          frame_endpoint <= work_endpoint;
          hold_release   <= 1'b1;
          state          <= S_WRITE;
        end

        S_ISSUE: begin
          frame_fin      <= 1'b0;
          frame_offset   <= issue_offset;
          frame_h4       <= get_request_h4(issue_bytes, port_state_q.epoch);
          frame_kinds    <= COUNT_KINDS'(1 << COUNT_GET);
          frame_endpoint <= work_endpoint;
          ring_head      <= ring_head + 7'(issue_units);
          get_open[work_transfer]  <= 1'b1;
          untouched[work_transfer] <= 1'b0;
          if (issue_last) more[work_transfer] <= 1'b0;
          hold_release   <= 1'b1;
          state          <= S_WRITE;
        end

        S_FIN: begin
          frame_fin      <= 1'b1;
          frame_kinds    <= COUNT_KINDS'(1 << COUNT_FIN);
          frame_endpoint <= work_endpoint;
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
            if (frame_fin) active[work_transfer] <= 1'b0;   // its entry is read until here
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
  // The transfer's own fields hold still from the choice of the frame until its push.
  always_comb begin
    net_txbuf_write         = state == S_WRITE;
    net_txbuf_write_address = 9'(write_pointer[9:1] + 9'(frame_pair));
    net_txbuf_write_mask    = 2'b11;
    unique case (frame_pair)
      2'd0:    net_txbuf_write_data = {frame_fin ? FT_FIN : FT_GET_REQ, 7'(FRAME_WORDS), 21'd0,
                                       frame_fin && work_truncated ? STATUS_TRUNCATED : STATUS_DONE, 29'd0};
      2'd1:    net_txbuf_write_data = {work_sender, frame_fin ? work_length : frame_offset};
      default: net_txbuf_write_data = {frame_fin ? 32'd0 : frame_h4, 32'd0};
    endcase
  end

  assign net_txframe_start  = write_pointer[9:0];
  assign net_txframe_length = 7'(FRAME_WORDS);

  logic unused_acknowledged;
  assign unused_acknowledged = ^net_frames_acknowledged[15:8];

endmodule
