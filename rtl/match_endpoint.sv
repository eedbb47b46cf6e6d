// One endpoint of a match unit, running on its own port of every unit RAM.
module match_endpoint
  import tme_pkg::*;
  import match_pkg::*;
#(
  parameter bit ODD = 1'b0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [9:0]        split,
  input  logic [31:0]       salt,

  input  logic              queue_valid,
  output logic              queue_ready,
  input  queue_entry_t      queue_entry,
  output logic              result_valid,
  input  logic              result_ready,
  output match_result_t     result,
  output logic              empty,
  output logic              refused,

  output index_t [RAMS-1:0] ram_address,
  output logic   [RAMS-1:0] ram_write,
  output word_t  [RAMS-1:0] ram_wdata,
  input  word_t  [RAMS-1:0] ram_rdata
);

  // PARTITION
  // The split comes from the register block across the device, so the endpoint keeps its
  // own copy a cycle later and sees a change as a registered one-cycle pulse, which clears
  // the free lists and the walk. The split only changes while both endpoints are empty.
  logic [10:0] entry_base;
  logic [10:0] entry_limit;
  logic [9:0]  split_q;
  logic        split_changed;

  always_ff @(posedge clk) begin
    split_q       <= split;
    split_changed <= !rst && split != split_q;
  end

  assign entry_base  = ODD ? {1'b0, split_q} : 11'd0;
  assign entry_limit = ODD ? 11'd1024 : {1'b0, split_q};

  // BIN CLEARING AFTER RESET
  logic init_busy;
  bin_t init_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_bin  <= '0;
    end else if (init_busy) begin
      init_bin <= init_bin + 9'd1;
      if (init_bin == 9'h1FF) init_busy <= 1'b0;
    end
  end

  // ENDPOINT INPUT
  // The endpoint queue lives in the queue store, which delivers the oldest entry into
  // the input register whenever it is free. The entry moves on into the head register
  // with its bins hashed, so a search starts from registers. The head refills in the
  // cycle after a search takes it, and the input register is free again a cycle later.
  queue_entry_t queue_next;
  logic         queue_next_valid;
  logic         queue_push;
  logic         queue_pop;
  queue_entry_t queue_out;
  queue_entry_t queue_head;
  logic         queue_head_valid;
  bin_t [3:0]   queue_head_pbin;
  bin_t         queue_head_xbin;
  bin_t         queue_head_cbin;
  logic [9:0]   queue_head_start;  // first reads of its search, see start_reads
  logic         search_load;

  // Reads a search starts with: posted heads, slots that need no read, the
  // unexpected tails of a header, and the bins of a post.
  function automatic logic [9:0] start_reads(input op_kind_t kind, input logic [1:0] class_id);
    case (kind)
      OP_EAGER, OP_RTS: return {4'b1111, 4'b0000, 2'b10};
      OP_CANCEL:        return {4'b0001 << class_id, ~(4'b0001 << class_id), 2'b00};
      OP_POST:          return {4'b0000, 4'b1110, 2'b01};
      default:          return {4'b0000, 4'b1111, 2'b00};
    endcase
  endfunction

  assign queue_ready = !rst && !queue_next_valid;
  assign queue_push  = queue_valid && queue_ready;
  assign queue_out   = queue_next;
  assign queue_pop   = queue_next_valid && !queue_head_valid;

  always_ff @(posedge clk) begin
    if (queue_push) queue_next <= queue_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_next_valid <= 1'b0;
      queue_head_valid <= 1'b0;
    end else begin
      if (queue_push)      queue_next_valid <= 1'b1;
      else if (queue_pop)  queue_next_valid <= 1'b0;
      if (queue_pop)        queue_head_valid <= 1'b1;
      else if (search_load) queue_head_valid <= 1'b0;
    end
  end

  field_hash_t queue_out_hash;

  assign queue_out_hash = field_hashes(queue_out.key, salt);

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_head <= queue_out;
      for (int c = 0; c < 4; c++) queue_head_pbin[c] <= posted_bin(queue_out_hash, 2'(c));
      queue_head_xbin <= exact_bin(queue_out_hash);
      queue_head_cbin <= comm_bin(queue_out_hash.communicator);
      queue_head_start <= start_reads(queue_out.kind, {queue_out.any_tag, queue_out.any_source});
    end
  end

  // DECLARATIONS SHARED BY SEARCH, COMMIT AND RENUMBERING
  logic              search_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic              search_finished;  // read by the testbench only
  /* verilator lint_on UNUSEDSIGNAL */
  queue_entry_t      search_op;
  bin_t [3:0]        search_pbin;
  bin_t              search_xbin;
  bin_t              search_cbin;
  logic [1:0]        search_class;
  logic              walk_reset;       // a new search starts, or reset
  logic              is_header;
  logic              is_post;
  logic              is_cancel;
  logic              walk_unexp;       // search walks the unexpected table
  logic              walk_comm;        // unexpected walk follows the communicator bin

  logic              commit_start;
  (* keep *) logic   pipeline_empty;
  logic              c_active;
  logic              c_first;          // list registers follow the commit in this cycle
  logic              c_settle;         // room and free-list tests are a cycle behind
  logic              c_remove;         // the commit removes an entry
  logic [1:0]        c_step;
  commit_type_t      c_type;
  logic [RAMS-1:0]   c_use_now;        // RAMs of the current commit step
  logic [13:0]       c_use_later;      // entry RAMs of the steps after it
  logic [RAMS-1:0]   c_use_step1;
  logic [RAMS-1:0]   c_use_step2;
  commit_type_t      c_type_next;
  logic [3:0]        flag_next;
  bin_t              m_pbin;           // bins changed by the running commit
  bin_t [1:0]        m_ubin;
  outcome_t          outcome_next;

  // Bin words that the running commit writes, for a search that reads them.
  logic              fw_phead_hit;
  logic              fw_phead_valid;
  index_t            fw_phead_index;
  logic              fw_ptail_hit;
  logic              fw_ptail_valid;
  index_t            fw_ptail_index;
  logic [6:0]        fw_ptail_low;     // fixed bits of the new tail's word 0
  logic [1:0]        fw_uhead_hit;     // [0] exact bin, [1] communicator bin
  logic [1:0]        fw_uhead_valid;
  index_t [1:0]      fw_uhead_index;
  logic [1:0]        fw_utail_hit;
  logic [1:0]        fw_utail_valid;
  index_t [1:0]      fw_utail_index;

  logic [10:0]       posted_count;
  logic [10:0]       unexp_count;
  logic              posted_none;      // posted_count is zero
  logic              unexp_none;       // unexp_count is zero
  logic              posted_many;      // posted_count above one, a cycle late
  index_t            newest;
  logic [7:0]        newest_low;       // fixed bits of the newest entry's order word
  logic [15:0]       number_next;
  logic [15:0]       number_last;      // number_next minus one
  logic [15:0]       number_floor;

  logic              rn_active;
  logic [1:0]        rn_phase;
  index_t            rn_cursor;
  logic [15:0]       rn_value;
  logic              rn_read_go;
  logic              rn_write_go;
  logic              rn_hold;
  logic              rn_urgent;
  logic              rn_yield;
  index_t            rn_prev;

  // SEARCH STAGE LOAD
  always_ff @(posedge clk) begin
    if (rst) begin
      search_valid   <= 1'b0;
      search_op      <= '0;
      search_pbin    <= '0;
      search_xbin    <= '0;
      search_cbin    <= '0;
      search_class   <= '0;
    end else begin
      if (search_load) begin
        search_valid <= 1'b1;
        search_op    <= queue_head;
        search_pbin  <= queue_head_pbin;
        search_xbin  <= queue_head_xbin;
        search_cbin  <= queue_head_cbin;
        search_class <= {queue_head.any_tag, queue_head.any_source};
      end else if (commit_start) begin
        search_valid <= 1'b0;
      end
    end
  end

  // Kind flags of the op under search, decoded as it is loaded.
  always_ff @(posedge clk) begin
    if (rst) begin
      is_header <= 1'b0;
      is_post   <= 1'b0;
      is_cancel <= 1'b0;
      walk_comm <= 1'b0;
    end else if (search_load) begin
      is_header <= queue_head.kind == OP_EAGER || queue_head.kind == OP_RTS;
      is_post   <= queue_head.kind == OP_POST;
      is_cancel <= queue_head.kind == OP_CANCEL;
      walk_comm <= queue_head.any_source || queue_head.any_tag;
    end
  end

  assign walk_unexp = is_post;

  // BIN READS OF THE SEARCH
  // A bin word that the running commit writes is taken from the commit's
  // registers, and every other bin word is already final, so a search never
  // waits for a commit to read a bin. With an empty table nothing is read.
  logic [3:0]   head_pending;
  logic [3:0]   head_forward;
  logic [3:0]   head_settle;
  logic [3:0]   head_ask;         // reads decided in the cycle before
  logic [3:0]   head_ask_next;
  logic         head_go;
  logic [1:0]   head_class;
  logic         head_issued;
  logic [1:0]   head_issued_class;
  logic         uhead_pending;
  logic         uhead_forward;
  logic         uhead_settle;
  logic         uhead_go;
  logic         uhead_issued;
  logic [3:0]   slot_ready;
  logic [3:0]   slot_valid;
  index_t [3:0] slot_head;
  logic [1:0]   tail_pending;
  logic [1:0]   tail_forward;
  logic [1:0]   tail_settle;
  logic         tail_go;
  logic         tail_which;
  logic [1:0]   tail_ask;
  logic [1:0]   tail_ask_next;
  logic         uhead_ask;
  logic         ptail_ask;
  logic         tail_issued;
  logic         tail_issued_which;
  logic [1:0]   tail_ready;
  logic [1:0]   tail_valid;
  index_t [1:0] tail_index;
  logic         ptail_pending;
  logic         ptail_forward;
  logic         ptail_settle;
  logic         ptail_go;
  logic         ptail_issued;
  logic         ptail_ready;
  logic         ptail_valid;
  index_t       ptail_index;
  logic         pword_go;
  logic         pword_issued;
  logic         pword_ready;
  logic [6:0]   pword_low;
  bin_t         uhead_bin;

  assign uhead_bin = walk_comm ? search_cbin : search_xbin;

  always_comb begin
    for (int i = 0; i < 4; i++)
      head_forward[i] = c_active && fw_phead_hit && m_pbin == search_pbin[i];
    head_settle = head_pending & ({4{posted_none}} | head_forward);
    head_class  = head_ask[0] ? 2'd0 : head_ask[1] ? 2'd1 : head_ask[2] ? 2'd2 : 2'd3;
    head_ask_next = head_pending & ~head_settle;
    if (head_go) head_ask_next[head_class] = 1'b0;
    for (int j = 0; j < 2; j++)
      tail_forward[j] = c_active && fw_utail_hit[j] && m_ubin[j] == (j == 1 ? search_cbin : search_xbin);
    tail_settle = tail_pending & ({2{unexp_none}} | tail_forward);
    tail_which  = !tail_ask[0];
    tail_ask_next = tail_pending & ~tail_settle;
    if (tail_go) tail_ask_next[tail_which] = 1'b0;
  end

  assign uhead_forward = c_active && fw_uhead_hit[walk_comm] && m_ubin[walk_comm] == uhead_bin;
  assign uhead_settle  = uhead_pending && (unexp_none || uhead_forward);
  assign ptail_forward = c_active && fw_ptail_hit && m_pbin == search_pbin[search_class];
  assign ptail_settle  = ptail_pending && (posted_none || ptail_forward);

  // A bin is read from the RAM one cycle after it was found to need a read,
  // to keep the forwarding compare out of the RAM address.
  assign head_go  = search_valid && |head_ask && !c_use_now[RAM_PHEAD];
  assign uhead_go = search_valid && uhead_ask && !c_use_now[RAM_UHEAD];
  assign tail_go  = search_valid && |tail_ask && !c_use_now[RAM_UTAIL];
  assign ptail_go = search_valid && ptail_ask && !c_use_now[RAM_PTAIL];
  assign pword_go = search_valid && is_post && ptail_ready && ptail_valid && !pword_ready && !pword_issued
                 && !c_use_now[RAM_P0];

  always_ff @(posedge clk) begin
    if (walk_reset) begin
      head_issued  <= 1'b0;
      uhead_issued <= 1'b0;
      tail_issued  <= 1'b0;
      tail_ready   <= '0;
      slot_valid   <= '0;
      head_ask     <= '0;
      tail_ask     <= '0;
      uhead_ask    <= 1'b0;
      ptail_ask    <= 1'b0;
      ptail_issued <= 1'b0;
      ptail_ready  <= 1'b0;
      pword_issued <= 1'b0;
      pword_ready  <= 1'b0;
      if (rst) begin
        head_pending  <= '0;
        tail_pending  <= '0;
        uhead_pending <= 1'b0;
        ptail_pending <= 1'b0;
        slot_ready    <= '0;
      end else begin
        // The op being searched after this edge decides which reads are needed.
        // Posted heads may be read in the first cycle, because a head that
        // the running commit writes has its port busy in that cycle.
        head_pending  <= queue_head_start[9:6];
        head_ask      <= queue_head_start[9:6];
        slot_ready    <= queue_head_start[5:2];
        tail_pending  <= {2{queue_head_start[1]}};
        uhead_pending <= queue_head_start[0];
        ptail_pending <= queue_head_start[0];
      end
    end else begin
      head_ask  <= head_ask_next;
      tail_ask  <= tail_ask_next;
      uhead_ask <= uhead_pending && !uhead_settle && !uhead_go;
      ptail_ask <= ptail_pending && !ptail_settle && !ptail_go;

      // posted bin heads
      for (int i = 0; i < 4; i++) begin
        if (head_settle[i]) begin
          head_pending[i] <= 1'b0;
          slot_ready[i]   <= 1'b1;
          slot_valid[i]   <= !posted_none && fw_phead_valid;
        end
      end
      head_issued <= head_go;
      if (head_go) head_pending[head_class] <= 1'b0;
      if (head_issued) begin
        slot_ready[head_issued_class] <= 1'b1;
        slot_valid[head_issued_class] <= ram_rdata[RAM_PHEAD][10];
      end

      // unexpected bin head of a post
      if (uhead_settle) begin
        uhead_pending <= 1'b0;
        slot_ready[0] <= 1'b1;
        slot_valid[0] <= !unexp_none && fw_uhead_valid[walk_comm];
      end
      uhead_issued <= uhead_go;
      if (uhead_go) uhead_pending <= 1'b0;
      if (uhead_issued) begin
        slot_ready[0] <= 1'b1;
        slot_valid[0] <= ram_rdata[RAM_UHEAD][10];
      end

      // unexpected bin tails of a header, for its insertion
      for (int j = 0; j < 2; j++) begin
        if (tail_settle[j]) begin
          tail_pending[j] <= 1'b0;
          tail_ready[j]   <= 1'b1;
        end
      end
      tail_issued <= tail_go;
      if (tail_go) tail_pending[tail_which] <= 1'b0;
      if (tail_issued) tail_ready[tail_issued_which] <= 1'b1;

      // posted bin tail and its word, for the insertion of a post
      if (ptail_settle) begin
        ptail_pending <= 1'b0;
        ptail_ready   <= 1'b1;
        pword_ready   <= 1'b1;
      end
      ptail_issued <= ptail_go;
      if (ptail_go) ptail_pending <= 1'b0;
      if (ptail_issued) ptail_ready <= 1'b1;
      pword_issued <= pword_go;
      if (pword_issued) pword_ready <= 1'b1;
    end
  end

  // Bin words are taken without regard to a restart, because their ready
  // flags are cleared with it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (head_settle[i]) slot_head[i] <= fw_phead_index;
    end
    if (head_go) head_issued_class <= head_class;
    if (head_issued) slot_head[head_issued_class] <= ram_rdata[RAM_PHEAD][9:0];
    if (uhead_settle) slot_head[0] <= fw_uhead_index[walk_comm];
    if (uhead_issued) slot_head[0] <= ram_rdata[RAM_UHEAD][9:0];

    for (int j = 0; j < 2; j++) begin
      if (tail_settle[j]) begin
        tail_valid[j] <= !unexp_none && fw_utail_valid[j];
        tail_index[j] <= fw_utail_index[j];
      end
    end
    if (tail_go) tail_issued_which <= tail_which;
    if (tail_issued) begin
      tail_valid[tail_issued_which] <= ram_rdata[RAM_UTAIL][10];
      tail_index[tail_issued_which] <= ram_rdata[RAM_UTAIL][9:0];
    end

    if (ptail_settle) begin
      ptail_valid <= !posted_none && fw_ptail_valid;
      ptail_index <= fw_ptail_index;
      pword_low   <= fw_ptail_low;
    end
    if (ptail_issued) begin
      ptail_valid <= ram_rdata[RAM_PTAIL][10];
      ptail_index <= ram_rdata[RAM_PTAIL][9:0];
    end
    if (pword_issued) pword_low <= ram_rdata[RAM_P0][6:0];
  end

  // WALK CONTROL
  // The loop RAM (posted word 0, or unexpected word 0 or 1) feeds its own
  // address through one multiplexer. The other RAMs of the table read the
  // same entry one cycle later from a register.
  logic       walk_started;
  logic [2:0] walk_slot;
  logic       walk_slot_live;
  logic       walk_table_busy;
  logic       walk_stop;
  logic       walk_allow;
  logic       walk_want;        // the walk holds the port of its loop RAM
  logic       walk_issue;
  logic       walk_direct;
  logic       walk_issued;      // a read of the walk returns, not counting a dropped one
  logic [2:0] end_found;        // end bit of a counted read, by loop RAM: P0, U0, U1
  logic       started_hold;     // walk_started unless the slot stops
  logic       walk_started_next;
  logic       walk_issued_next;
  logic [1:0] walk_address_slot;
  index_t     walk_address;
  index_t     walk_held;        // next entry of a stalled walk
  index_t     walk_base_address;
  index_t     walk_address_next;
  index_t     address_posted_exact;  // next pointer from P0 or U0 when direct
  index_t     address_comm_base;     // from U1 when direct, else walk_base_address
  (* keep *) logic [2:0] loop_direct;  // walk_direct by loop RAM, unless a commit step holds it
  index_t     loop_next;
  (* keep *) logic walk_step;
  logic       walk_leave;
  logic [2:0] end_bits;         // end bits of the three loop RAMs
  (* keep *) logic leave_step;
  (* keep *) logic stop_step;
  logic       slot_change;
  logic [2:0] next_slot;
  logic [RAMS-1:0] walk_use_now;
  logic       stop_pulse;
  logic [1:0] stop_slot;

  assign loop_next = !walk_unexp ? ram_rdata[RAM_P0][17:8] : (walk_comm ? ram_rdata[RAM_U1][17:8] : ram_rdata[RAM_U0][17:8]);
  // An issued entry always belongs to the current slot, because a finished
  // slot drops the read issued behind it.
  assign end_bits  = {ram_rdata[RAM_U1][7], ram_rdata[RAM_U0][7], ram_rdata[RAM_P0][7]};

  // A walk reads only entries that the running commit has finished with.
  always_comb begin
    if (!walk_unexp) begin
      walk_table_busy = |c_use_later[6:0];
      walk_allow      = !c_use_now[RAM_P0] && !walk_table_busy && !rn_hold;
    end else begin
      walk_table_busy = |c_use_later[13:7];
      walk_allow      = !c_use_now[walk_comm ? RAM_U1 : RAM_U0] && !walk_table_busy;
    end
  end

  // The terms of a slot change that come from registers are kept as nets.
  assign walk_step    = search_valid && !walk_slot[2];
  assign walk_leave   = walk_stop || (slot_ready[walk_slot[1:0]] && !slot_valid[walk_slot[1:0]]);
  assign leave_step   = walk_step && walk_leave;
  assign stop_step    = walk_step && walk_stop;
  assign started_hold = !stop_step && (walk_issue || walk_started);

  // END OF A LIST
  // The end bit from the RAM passes exactly two LUTs to walk_slot,
  // walk_started and walk_issued, which are placed by hand. abc9 takes block
  // RAM outputs as arriving at the start of the cycle and otherwise shares
  // logic between these paths. A read that returns always finds the walk
  // stepping, so the end bit needs no walk_step of its own.
  match_lut #(.INIT(16'h0008)) u_end_posted (  // end && walk_issued && !is_post
    .a(end_bits[0]), .b(walk_issued), .c(is_post), .d(1'b0), .z(end_found[0]));
  match_lut #(.INIT(16'h0080)) u_end_exact (   // end && walk_issued && is_post && !walk_comm
    .a(end_bits[1]), .b(walk_issued), .c(is_post), .d(walk_comm), .z(end_found[1]));
  match_lut #(.INIT(16'h8000)) u_end_comm (    // end && walk_issued && is_post && walk_comm
    .a(end_bits[2]), .b(walk_issued), .c(is_post), .d(walk_comm), .z(end_found[2]));

  match_lut #(.INIT(16'hFFFE)) u_slot_change (  // any end, or leave_step
    .a(end_found[0]), .b(end_found[1]), .c(end_found[2]), .d(leave_step), .z(slot_change));
  match_lut #(.INIT(16'h0100)) u_started_next (  // no end, and started_hold
    .a(end_found[0]), .b(end_found[1]), .c(end_found[2]), .d(started_hold), .z(walk_started_next));
  match_lut #(.INIT(16'h0100)) u_issued_next (   // no end, and walk_issue
    .a(end_found[0]), .b(end_found[1]), .c(end_found[2]), .d(walk_issue), .z(walk_issued_next));

  assign walk_slot_live = !walk_slot[2] && slot_ready[walk_slot[1:0]] && slot_valid[walk_slot[1:0]];
  assign walk_stop      = stop_pulse && {1'b0, stop_slot} == walk_slot;
  // The loop RAM reads at the walk's address whenever the walk has an entry
  // to read, and the read counts only when it is issued, so the address does
  // not wait for the commit and renumbering tests.
  assign walk_want      = search_valid && walk_slot_live && !walk_stop;
  assign walk_issue     = walk_want && walk_allow;
  assign walk_direct    = walk_want && walk_started && walk_issued;
  assign walk_base_address  = walk_started ? walk_held : slot_head[walk_slot[1:0]];
  assign loop_direct        = {3{walk_direct}} & {walk_unexp && walk_comm, walk_unexp && !walk_comm, !walk_unexp}
                            & ~{c_use_now[RAM_U1], c_use_now[RAM_U0], c_use_now[RAM_P0]};

  // The next pointer passes two LUTs to walk_address. A read is issued only
  // when no commit step holds the loop RAM, so loop_direct then equals
  // walk_direct for the RAM of the walk.
  for (genvar i = 0; i < 10; i++) begin : g_walk_address
    match_lut #(.INIT(16'hF888)) u_posted_exact (  // (a && b) || (c && d)
      .a(ram_rdata[RAM_P0][8+i]), .b(loop_direct[0]), .c(ram_rdata[RAM_U0][8+i]), .d(loop_direct[1]),
      .z(address_posted_exact[i]));
    match_lut #(.INIT(16'h88F8)) u_comm_base (     // (a && b) || (c && !d)
      .a(ram_rdata[RAM_U1][8+i]), .b(loop_direct[2]), .c(walk_base_address[i]), .d(walk_direct),
      .z(address_comm_base[i]));
    match_lut #(.INIT(16'hEEEE)) u_next (          // a || b
      .a(address_posted_exact[i]), .b(address_comm_base[i]), .c(1'b0), .d(1'b0),
      .z(walk_address_next[i]));
  end

  always_comb begin
    walk_use_now = '0;
    if (!walk_unexp) begin
      walk_use_now[RAM_P0] = walk_want;
      walk_use_now[6:1]    = {6{walk_issued}};
    end else if (walk_comm) begin
      walk_use_now[RAM_U1] = walk_want;
      walk_use_now[RAM_U0] = walk_issued;
      walk_use_now[13:9]   = {5{walk_issued}};
    end else begin
      walk_use_now[RAM_U0] = walk_want;
      walk_use_now[13:8]   = {6{walk_issued}};
    end
  end

  // The walk address also serves as the idle address of the entry RAMs, so it
  // starts inside the endpoint's own half.
  always_ff @(posedge clk) begin
    if (rst || split_changed) walk_address <= ODD ? 10'h3FF : 10'h000;
    else if (walk_issue) walk_address <= walk_address_next;
  end

  always_ff @(posedge clk) begin
    if (walk_issue) walk_address_slot <= walk_slot[1:0];
    if (walk_issued) begin
      walk_held <= loop_next;
    end
  end

  // Empty bins are skipped in one step.
  always_comb begin
    next_slot = 3'd4;
    for (int i = 3; i >= 0; i--)
      if (i > int'(walk_slot) && !(slot_ready[i] && !slot_valid[i])) next_slot = 3'(i);
  end

  // The end of a list is seen one cycle after its last entry was issued. The
  // read issued in that cycle repeats the last entry and does not count when
  // it returns, so the end bit reaches no RAM address through walk_issue.
  always_ff @(posedge clk) begin
    if (walk_reset) begin
      walk_slot    <= '0;
      walk_started <= 1'b0;
      walk_issued  <= 1'b0;
    end else begin
      walk_issued  <= walk_issued_next;
      walk_started <= walk_started_next;
      if (slot_change) walk_slot <= next_slot;
    end
  end

`ifndef SYNTHESIS
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
    else if (reset_seen && walk_issued && !walk_step)
      $error("match_endpoint: a walk read returns after the walk has stopped stepping");
  end
`endif

  // WALK PIPELINE
  logic         r0_valid;
  index_t       r0_index;
  logic [1:0]   r0_slot;
  word_t        r0_p0_word;       // loop words as read, one for each loop RAM
  word_t        r0_u0_word;
  word_t        r0_u1_word;
  logic         r0_prev_valid;
  index_t       r0_prev_index;
  logic [6:0]   r0_prev_low;
  logic         r1_valid;
  index_t       r1_index;
  logic [1:0]   r1_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  posted_entry_t     r1_posted;   // each search uses only its own fields
  unexpected_entry_t r1_unexp;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         r1_prev_valid;
  index_t       r1_prev_index;
  logic [6:0]   r1_prev_low;
  logic         last_valid;
  logic [1:0]   last_slot;
  index_t       last_index;
  logic [6:0]   last_low;
  entry_words_t r1_load;
  entry_words_t r1_unexp_load;
  posted_entry_t     r0_posted;   // entry as it enters the compare stage
  unexpected_entry_t r0_unexp;
  key_pairs_t   r1_posted_pairs;
  key_pairs_t   r1_unexp_pairs;
  logic [7:0]   r1_handle_pairs;

  // Each table has its own compare registers, so only the two unexpected
  // loop words depend on the list being walked.
  always_comb begin
    r1_load[0]         = r0_p0_word;
    r1_load[6:1]       = ram_rdata[6:1];
    if (rn_write_go && rn_cursor == r0_index) r1_load[3][17:2] = rn_value;
    r1_unexp_load[0]   = walk_comm ? ram_rdata[RAM_U0] : r0_u0_word;
    r1_unexp_load[1]   = walk_comm ? r0_u1_word : ram_rdata[RAM_U1];
    r1_unexp_load[6:2] = ram_rdata[13:9];
  end

  assign r0_posted = posted_unpack(r1_load);
  assign r0_unexp  = unexpected_unpack(r1_unexp_load);

  always_ff @(posedge clk) begin
    if (walk_reset) begin
      r0_valid   <= 1'b0;
      r1_valid   <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      // Entries behind a stop are later in the same list and are dropped.
      r0_valid <= walk_issued && !(walk_stop && walk_address_slot == stop_slot);
      r1_valid <= r0_valid && !(walk_stop && r0_slot == stop_slot);
      if (walk_issued) last_valid <= 1'b1;
    end
    if (walk_issued) begin
      last_slot     <= walk_address_slot;
      last_index    <= walk_address;
      last_low      <= ram_rdata[RAM_P0][6:0];
      r0_index      <= walk_address;
      r0_slot       <= walk_address_slot;
      r0_p0_word    <= ram_rdata[RAM_P0];
      r0_u0_word    <= ram_rdata[RAM_U0];
      r0_u1_word    <= ram_rdata[RAM_U1];
      r0_prev_valid <= last_valid && last_slot == walk_address_slot;
      r0_prev_index <= last_index;
      r0_prev_low   <= last_low;
    end
    if (r0_valid) begin
      r1_index      <= r0_index;
      r1_slot       <= r0_slot;
      r1_posted     <= r0_posted;
      r1_unexp      <= r0_unexp;
      r1_posted_pairs <= key_pairs(r0_posted.key, search_op.key);
      r1_unexp_pairs  <= key_pairs(r0_unexp.key, search_op.key);
      r1_handle_pairs <= handle_pairs(r0_posted.handle, search_op.handle);
      r1_prev_valid <= r0_prev_valid;
      r1_prev_index <= r0_prev_index;
      r1_prev_low   <= r0_prev_low;
    end
  end

  // CANDIDATE SELECTION
  logic              r1_fit;
  logic [15:0]       number_difference;
  logic              r1_better;
  logic              r1_later;
  logic              cand_update;
  logic              cand_valid;
  index_t            cand_index;
  logic [1:0]        cand_slot;
  logic [15:0]       cand_number;
  logic              cand_prev_valid;
  index_t            cand_prev_index;
  logic [6:0]        cand_prev_low;
  /* verilator lint_off UNUSEDSIGNAL */
  posted_entry_t     cand_posted;     // the key and number of a posted candidate are not needed
  unexpected_entry_t cand_unexp;
  /* verilator lint_on UNUSEDSIGNAL */

  assign number_difference = r1_posted.number - cand_number;

  // A header takes the wildcards of the class it walks, and a post compares
  // with its own.
  always_comb begin
    if (walk_unexp)     r1_fit = key_fits(r1_unexp_pairs, search_op.any_source, search_op.any_tag);
    else if (is_cancel) r1_fit = &r1_handle_pairs;
    else                r1_fit = key_fits(r1_posted_pairs, r1_slot[0], r1_slot[1]);
  end

  // Post numbers compare as signed differences modulo 2^16.
  assign r1_better   = !cand_valid || number_difference[15];
  assign r1_later    = cand_valid && !number_difference[15] && number_difference != 16'd0;
  assign cand_update = r1_valid && r1_fit && (is_header ? r1_better : !cand_valid);

  always_ff @(posedge clk) begin
    if (walk_reset) begin
      cand_valid <= 1'b0;
      stop_pulse <= 1'b0;
    end else begin
      stop_pulse <= r1_valid && (r1_fit || (is_header && r1_later));
      if (cand_update) cand_valid <= 1'b1;
    end
    if (cand_update)
      cand_number <= (rn_write_go && rn_cursor == r1_index) ? rn_value : r1_posted.number;
    else if (rn_write_go && rn_cursor == cand_index)
      cand_number <= rn_value;
    stop_slot <= r1_slot;
    if (cand_update) begin
      cand_index      <= r1_index;
      cand_slot       <= r1_slot;
      cand_posted     <= r1_posted;
      cand_unexp      <= r1_unexp;
      cand_prev_valid <= r1_prev_valid;
      cand_prev_index <= r1_prev_index;
      cand_prev_low   <= r1_prev_low;
    end
  end

  // SEARCH COMPLETION
  // The walk pipeline is also empty for an op without a walk, so its test is
  // left out here and applied once in the commit and load decisions.
  assign pipeline_empty = !walk_issued && !r0_valid && !r1_valid;

  always_comb begin
    search_finished = 1'b0;
    if (search_valid) begin
      if (is_header)
        search_finished = walk_slot == 3'd4 && tail_ready == 2'b11;
      else if (is_cancel)
        search_finished = walk_slot == 3'd4;
      else if (is_post)
        search_finished = walk_slot == 3'd4 && ptail_ready && (!ptail_valid || pword_ready);
      else
        search_finished = 1'b1;
    end
  end

  // FREE LISTS
  // Entries are handed out from a high-water mark first, so a new partition
  // needs no initialization walk. Freed entries go on a list linked through
  // the bin next word, with the head's successor prefetched.
  logic [10:0] p_high;
  index_t      p_free_head;
  index_t      p_free_next;
  logic        p_free_next_valid;
  logic [10:0] p_free_count;
  logic        p_free_read_pending;
  logic        p_free_read_issued;
  logic        p_free_go;
  logic [10:0] u_high;
  index_t      u_free_head;
  index_t      u_free_next;
  logic        u_free_next_valid;
  logic [10:0] u_free_count;
  logic        u_free_read_pending;
  logic        u_free_read_issued;
  logic        u_free_go;
  logic        p_can_alloc;
  logic        p_free_many;      // more than one entry on the free list
  logic        u_free_many;
  logic        p_alloc_wait;
  logic        p_from_high;
  index_t      p_alloc;
  logic        u_can_alloc;
  logic        u_alloc_wait;
  logic        u_from_high;
  index_t      u_alloc;

  assign p_can_alloc  = p_from_high || p_free_count != 11'd0;
  assign p_alloc_wait = !p_from_high && p_free_many && !p_free_next_valid;
  assign p_alloc      = p_from_high ? p_high[9:0] : p_free_head;
  assign u_can_alloc  = u_from_high || u_free_count != 11'd0;
  assign u_alloc_wait = !u_from_high && u_free_many && !u_free_next_valid;
  assign u_alloc      = u_from_high ? u_high[9:0] : u_free_head;

  // Room is taken one cycle late. The counts change only in the first step of
  // a commit, and the next commit waits for c_settle.
  logic p_room;
  logic u_room;

  always_ff @(posedge clk) begin
    p_room      <= p_can_alloc;
    u_room      <= u_can_alloc;
    posted_many <= posted_count > 11'd1;
    p_free_many <= p_free_count[10:1] != '0;
    u_free_many <= u_free_count[10:1] != '0;
  end

  assign p_free_go = p_free_read_pending && !p_free_read_issued && !c_use_now[RAM_P0]
                  && !walk_use_now[RAM_P0] && !pword_go;
  assign u_free_go = u_free_read_pending && !u_free_read_issued && !c_use_now[RAM_U0]
                  && !walk_use_now[RAM_U0];

  // COMMIT DECISION
  // The commit start and the search load are built as a tree of kept nets of
  // at most four inputs, three LUTs deep to the commit start. Left to itself,
  // abc9 maps them as a chain of up to nine LUTs, because it sees slack on
  // every path that starts at a register.
  logic         result_room;
  (* keep *) logic decide_header_wait;  // a header that inserts waits for a free link
  (* keep *) logic decide_post_wait;
  (* keep *) logic decide_header_reads; // or a cancel
  (* keep *) logic decide_post_reads;
  (* keep *) logic decide_other;        // an operation without a search
  (* keep *) logic decide_walked;
  (* keep *) logic decide_idle;
  (* keep *) logic decide_renumber;
  (* keep *) logic decide_quiet;
  (* keep *) logic decide_header;
  (* keep *) logic decide_post;
  (* keep *) logic decide_queue;

  // register terms
  assign decide_header_wait  = !cand_valid && u_alloc_wait;
  assign decide_post_wait    = !cand_valid && p_alloc_wait;
  assign decide_header_reads = (is_header && tail_ready == 2'b11) || is_cancel;
  assign decide_post_reads   = is_post && ptail_ready && (!ptail_valid || pword_ready);
  assign decide_other        = search_valid && !is_header && !is_cancel && !is_post;
  assign decide_walked       = search_valid && walk_slot[2];
  assign decide_renumber     = rn_phase == 2'd0 && !(rn_urgent && !rn_yield);

  // The list registers follow a commit one cycle after it starts, and the
  // room and free-list tests one more cycle later, so the next commit waits
  // for c_settle. Only a one-step commit ends early enough to meet it.
  assign decide_idle = !c_active && !c_settle && !init_busy && result_room;

  // second level
  assign decide_quiet  = decide_idle && decide_renumber && pipeline_empty;
  assign decide_header = decide_walked && decide_header_reads && !(is_header && decide_header_wait);
  assign decide_post   = decide_walked && decide_post_reads && !decide_post_wait;
  assign decide_queue  = queue_head_valid && !init_busy && pipeline_empty;

  // Without a search the walk pipeline is empty, so the load and the commit
  // start share the pipeline test. The search reset repeats the load terms.
  assign commit_start = decide_quiet && (decide_other || decide_header || decide_post);
  assign search_load  = decide_queue && (!search_valid || commit_start);
  assign walk_reset   = rst || (decide_queue && (!search_valid || commit_start));

  always_comb begin
    c_type_next  = COMMIT_NONE;
    outcome_next = OUT_PASSED;
    if (is_header) begin
      if (cand_valid)       begin c_type_next = COMMIT_POSTED_REMOVE; outcome_next = OUT_MATCHED;    end
      else if (u_room)      begin c_type_next = COMMIT_UNEXP_INSERT;  outcome_next = OUT_UNEXPECTED; end
      else                  outcome_next = OUT_REFUSED;
    end else if (is_post) begin
      if (cand_valid)       begin c_type_next = COMMIT_UNEXP_REMOVE;  outcome_next = OUT_TOOK;   end
      else if (p_room)      begin c_type_next = COMMIT_POSTED_INSERT; outcome_next = OUT_POSTED; end
      else                  outcome_next = OUT_REFUSED;
    end else if (is_cancel) begin
      if (cand_valid) begin c_type_next = COMMIT_POSTED_REMOVE; outcome_next = OUT_CANCELLED; end
      else            outcome_next = OUT_NOT_FOUND;
    end
  end

  // COMMIT REGISTERS
  index_t       c_entry;
  index_t       c_bin;
  index_t       c_xbin;
  index_t       c_cbin;
  index_t       c_link_a;
  index_t       c_link_b;
  index_t       c_link_c;
  index_t       c_link_d;
  logic [3:0]   c_flag;
  logic [6:0]   c_low_a;
  logic [7:0]   c_low_b;
  index_t       c_free_link;
  match_key_t   c_key;            // fields of an inserted entry
  logic [14:0]  c_handle;
  logic [15:0]  c_number;
  logic         c_kind;
  logic [7:0]   c_rmw_a;          // fixed bits of the neighbour word being rewritten
  logic [7:0]   c_rmw_b;

  // Values of the commit being started.
  posted_entry_t     new_posted;
  unexpected_entry_t new_unexp;
  logic              m_tail;
  logic              m_oldest;
  logic              m_newest;
  logic              t_exact_head;
  logic              t_exact_tail;
  logic              t_comm_head;
  logic              t_comm_tail;
  bin_t              t_xbin;          // exact bin of the entry being added or removed

  assign m_tail   = cand_posted.bin_last;
  assign m_oldest = cand_posted.order_prev == cand_index;
  assign m_newest = cand_posted.order_next == cand_index;
  assign t_exact_head = cand_unexp.exact_prev == cand_index;
  assign t_exact_tail = cand_unexp.exact_last;
  assign t_comm_head  = cand_unexp.comm_prev == cand_index;
  assign t_comm_tail  = cand_unexp.comm_last;
  assign t_xbin       = is_post ? {1'b0, cand_unexp.exact_bin} : search_xbin;

  always_comb begin
    case (c_type_next)
      COMMIT_POSTED_REMOVE: flag_next = {m_newest, m_oldest, m_tail, cand_prev_valid};
      COMMIT_POSTED_INSERT: flag_next = {1'b0, !posted_none, 1'b0, ptail_valid};
      COMMIT_UNEXP_INSERT:  flag_next = {2'b00, tail_valid};
      COMMIT_UNEXP_REMOVE:  flag_next = {t_comm_tail, t_comm_head, t_exact_tail, t_exact_head};
      default:              flag_next = '0;
    endcase
  end

  // The words of an inserted entry are put together from the commit
  // registers, so their pointers share the sources of the link rewrites.
  always_comb begin
    new_posted.key        = c_key;
    new_posted.handle     = c_handle;
    new_posted.number     = c_number;
    new_posted.bin_next   = c_entry;
    new_posted.bin_last   = 1'b1;
    new_posted.order_prev = c_link_c;
    new_posted.order_next = c_entry;
    new_unexp.key         = c_key;
    new_unexp.kind        = c_kind;
    new_unexp.exact_bin   = c_xbin[7:0];
    new_unexp.exact_next  = c_entry;
    new_unexp.exact_last  = 1'b1;
    new_unexp.exact_prev  = c_link_a;
    new_unexp.comm_next   = c_entry;
    new_unexp.comm_last   = 1'b1;
    new_unexp.comm_prev   = c_link_c;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_first  <= 1'b0;
      c_settle <= 1'b0;
    end else begin
      c_first  <= commit_start && c_type_next != COMMIT_NONE;
      c_settle <= c_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_active    <= 1'b0;
      c_step      <= '0;
      c_use_now   <= '0;
      c_use_step1 <= '0;
      c_use_step2 <= '0;
    end else if (commit_start) begin
      c_active    <= c_type_next != COMMIT_NONE;
      c_step      <= '0;
      c_use_now   <= commit_rams(c_type_next, 2'd0, flag_next);
      c_use_step1 <= commit_rams(c_type_next, 2'd1, flag_next);
      c_use_step2 <= commit_rams(c_type_next, 2'd2, flag_next);
    end else if (c_active) begin
      // A commit ends after its last step that uses a RAM.
      c_active    <= c_use_step1 != '0;
      c_step      <= c_step + 2'd1;
      c_use_now   <= c_use_step1;
      c_use_step1 <= c_use_step2;
      c_use_step2 <= '0;
    end
  end

  // Registers read only while a commit runs follow the search until the
  // commit starts and then hold, so commit_start does not have to reach them.
  always_ff @(posedge clk) begin
    if (rst) begin
      c_type <= COMMIT_NONE;
    end else if (!c_active) begin
      c_type <= c_type_next;
    end
  end

  assign c_use_later = c_use_step1[13:0] | c_use_step2[13:0];

  // FORWARDED BIN WORDS
  always_ff @(posedge clk) begin
    if (rst) begin
      fw_phead_hit <= 1'b0;
      fw_ptail_hit <= 1'b0;
      fw_uhead_hit <= '0;
      fw_utail_hit <= '0;
    end else if (!c_active) begin
      fw_phead_hit <= 1'b0;
      fw_ptail_hit <= 1'b0;
      fw_uhead_hit <= '0;
      fw_utail_hit <= '0;
      case (c_type_next)
        COMMIT_POSTED_REMOVE: begin
          fw_phead_hit <= !cand_prev_valid;
          fw_ptail_hit <= m_tail;
        end
        COMMIT_POSTED_INSERT: begin
          fw_phead_hit <= !ptail_valid;
          fw_ptail_hit <= 1'b1;
        end
        COMMIT_UNEXP_INSERT: begin
          fw_uhead_hit <= ~tail_valid;
          fw_utail_hit <= 2'b11;
        end
        COMMIT_UNEXP_REMOVE: begin
          fw_uhead_hit <= {t_comm_head, t_exact_head};
          fw_utail_hit <= {t_comm_tail, t_exact_tail};
        end
        default: ;
      endcase
    end
  end

  // Values that only some commit types use are loaded whatever the type, with
  // the removal (a candidate) or the insertion chosen by cand_valid and the
  // table by is_post. A type that does not use a register ignores it.
  always_ff @(posedge clk) begin
    if (!c_active) begin
      if (cand_valid) begin
        fw_phead_valid <= !m_tail;
        fw_phead_index <= cand_posted.bin_next;
        fw_ptail_valid <= cand_prev_valid;
        fw_ptail_index <= cand_prev_index;
        fw_ptail_low   <= cand_prev_low;
        fw_uhead_valid <= {!t_comm_tail, !t_exact_tail};
        fw_uhead_index <= {cand_unexp.comm_next, cand_unexp.exact_next};
        fw_utail_valid <= {!t_comm_head, !t_exact_head};
        fw_utail_index <= {cand_unexp.comm_prev, cand_unexp.exact_prev};
      end else begin
        fw_phead_valid <= 1'b1;
        fw_phead_index <= p_alloc;
        fw_ptail_valid <= 1'b1;
        fw_ptail_index <= p_alloc;
        fw_ptail_low   <= search_op.handle[6:0];
        fw_uhead_valid <= 2'b11;
        fw_uhead_index <= {u_alloc, u_alloc};
        fw_utail_valid <= 2'b11;
        fw_utail_index <= {u_alloc, u_alloc};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!c_active) begin
      c_bin  <= {ODD, search_pbin[is_post ? search_class : cand_slot]};
      c_xbin <= {ODD, t_xbin};
      c_cbin <= {ODD, search_cbin};
      m_pbin <= search_pbin[is_post ? search_class : cand_slot];
      m_ubin <= {search_cbin, t_xbin};
      c_flag <= flag_next;
      c_remove <= cand_valid;
      c_low_b <= newest_low;
      c_key    <= search_op.key;
      c_handle <= search_op.handle;
      c_number <= number_next;
      c_kind   <= search_op.kind == OP_RTS;
      // The next word of a freed entry is read only while the free list
      // holds another entry, so it need not point to itself.
      c_free_link <= is_post ? u_free_head : p_free_head;
      c_link_b <= is_post ? cand_unexp.exact_next : cand_posted.bin_next;
      c_link_d <= is_post ? cand_unexp.comm_next : cand_posted.order_next;
      if (cand_valid) begin
        c_entry  <= cand_index;
        c_link_a <= is_post ? cand_unexp.exact_prev : cand_prev_index;
        c_link_c <= is_post ? cand_unexp.comm_prev : cand_posted.order_prev;
        c_low_a  <= cand_prev_low;
      end else begin
        // An insertion holds the previous pointers of the new entry, which
        // are also the tails to be linked when they are not the entry itself.
        c_entry  <= is_post ? p_alloc : u_alloc;
        c_link_a <= is_post ? ptail_index : (tail_valid[0] ? tail_index[0] : u_alloc);
        c_link_c <= is_post ? (posted_none ? p_alloc : newest) : (tail_valid[1] ? tail_index[1] : u_alloc);
        c_low_a  <= pword_low;
      end
    end
    if (c_active && c_step == 2'd1) begin
      c_rmw_a <= (c_type == COMMIT_UNEXP_REMOVE) ? ram_rdata[RAM_U2][7:0] : ram_rdata[RAM_P1][7:0];
      c_rmw_b <= (c_type == COMMIT_UNEXP_REMOVE) ? ram_rdata[RAM_U3][7:0] : ram_rdata[RAM_P2][7:0];
    end
  end


  // COMMIT RAM OPERATIONS
  index_t [RAMS-1:0] c_address;
  logic   [RAMS-1:0] c_write;
  word_t  [RAMS-1:0] c_wdata;
  entry_words_t      posted_words;
  entry_words_t      unexp_words;

  assign posted_words = posted_pack(new_posted);
  assign unexp_words  = unexpected_pack(new_unexp);

  // Addresses and data that no step uses are left open, so synthesis can merge
  // the cases. Only the write enables need a defined idle value.
  always_comb begin
    c_address = 'x;
    c_write   = '0;
    c_wdata   = 'x;
    if (c_active) begin
      case (c_type)
        // flags: 0 has bin predecessor, 1 tail of its bin, 2 oldest, 3 newest
        COMMIT_POSTED_REMOVE:
          case (c_step)
            2'd0: begin
              if (c_flag[0]) begin
                c_address[RAM_P0] = c_link_a;
                c_write[RAM_P0]   = 1'b1;
                c_wdata[RAM_P0]   = {c_flag[1] ? c_link_a : c_link_b, c_flag[1], c_low_a};
              end else begin
                c_address[RAM_PHEAD] = c_bin;
                c_write[RAM_PHEAD]   = 1'b1;
                c_wdata[RAM_PHEAD]   = bin_word(!c_flag[1], c_link_b);
              end
              if (c_flag[1]) begin
                c_address[RAM_PTAIL] = c_bin;
                c_write[RAM_PTAIL]   = 1'b1;
                c_wdata[RAM_PTAIL]   = bin_word(c_flag[0], c_link_a);
              end
              c_address[RAM_P1] = c_link_d;
              c_address[RAM_P2] = c_link_c;
            end
            2'd1: begin
              c_address[RAM_P0] = c_entry;
              c_write[RAM_P0]   = 1'b1;
              c_wdata[RAM_P0]   = {c_free_link, 1'b0, c_low_a};
            end
            default: begin
              c_address[RAM_P1] = c_link_d;
              c_write[RAM_P1]   = !c_flag[3];
              c_wdata[RAM_P1]   = {c_flag[2] ? c_link_d : c_link_c, c_rmw_a};
              c_address[RAM_P2] = c_link_c;
              c_write[RAM_P2]   = !c_flag[2];
              c_wdata[RAM_P2]   = {c_flag[3] ? c_link_c : c_link_d, c_rmw_b};
            end
          endcase

        // flags: 0 bin had a tail, 2 list had a newest entry
        COMMIT_POSTED_INSERT:
          case (c_step)
            2'd0: begin
              for (int r = 0; r < 7; r++) begin
                c_address[r] = c_entry;
                c_write[r]   = 1'b1;
                c_wdata[r]   = posted_words[r];
              end
              c_address[RAM_PTAIL] = c_bin;
              c_write[RAM_PTAIL]   = 1'b1;
              c_wdata[RAM_PTAIL]   = bin_word(1'b1, c_entry);
              c_address[RAM_PHEAD] = c_bin;
              c_write[RAM_PHEAD]   = !c_flag[0];
              c_wdata[RAM_PHEAD]   = bin_word(1'b1, c_entry);
            end
            default: begin
              c_address[RAM_P0] = c_link_a;
              c_write[RAM_P0]   = c_flag[0];
              c_wdata[RAM_P0]   = {c_entry, 1'b0, c_low_a};
              c_address[RAM_P2] = c_link_c;
              c_write[RAM_P2]   = c_flag[2];
              c_wdata[RAM_P2]   = {c_entry, c_low_b};
            end
          endcase

        // flags: 0 exact bin had a tail, 1 communicator bin had a tail
        // links: a exact previous, c communicator previous
        COMMIT_UNEXP_INSERT:
          case (c_step)
            2'd0: begin
              for (int r = 0; r < 7; r++) begin
                c_address[RAM_U0 + r] = c_entry;
                c_write[RAM_U0 + r]   = 1'b1;
                c_wdata[RAM_U0 + r]   = unexp_words[r];
              end
              c_address[RAM_UTAIL] = c_xbin;
              c_write[RAM_UTAIL]   = 1'b1;
              c_wdata[RAM_UTAIL]   = bin_word(1'b1, c_entry);
            end
            2'd1: begin
              c_address[RAM_U0]    = c_link_a;
              c_write[RAM_U0]      = c_flag[0];
              c_wdata[RAM_U0]      = {c_entry, 1'b0, c_xbin[6:0]};
              c_address[RAM_UHEAD] = c_xbin;
              c_write[RAM_UHEAD]   = !c_flag[0];
              c_wdata[RAM_UHEAD]   = bin_word(1'b1, c_entry);
              c_address[RAM_U1]    = c_link_c;
              c_write[RAM_U1]      = c_flag[1];
              c_wdata[RAM_U1]      = {c_entry, 8'd0};
              c_address[RAM_UTAIL] = c_cbin;
              c_write[RAM_UTAIL]   = 1'b1;
              c_wdata[RAM_UTAIL]   = bin_word(1'b1, c_entry);
            end
            default: begin
              c_address[RAM_UHEAD] = c_cbin;
              c_write[RAM_UHEAD]   = !c_flag[1];
              c_wdata[RAM_UHEAD]   = bin_word(1'b1, c_entry);
            end
          endcase

        // flags: 0 exact head, 1 exact tail, 2 communicator head, 3 communicator tail
        // links: a exact previous, b exact next, c communicator previous, d communicator next
        COMMIT_UNEXP_REMOVE:
          case (c_step)
            2'd0: begin
              c_address[RAM_U0] = c_link_a;
              c_write[RAM_U0]   = !c_flag[0];
              c_wdata[RAM_U0]   = {c_flag[1] ? c_link_a : c_link_b, c_flag[1], c_xbin[6:0]};
              c_address[RAM_U1] = c_link_c;
              c_write[RAM_U1]   = !c_flag[2];
              c_wdata[RAM_U1]   = {c_flag[3] ? c_link_c : c_link_d, c_flag[3], 7'd0};
              c_address[RAM_U2] = c_link_b;
              c_address[RAM_U3] = c_link_d;
              c_address[RAM_UHEAD] = c_xbin;
              c_write[RAM_UHEAD]   = c_flag[0];
              c_wdata[RAM_UHEAD]   = bin_word(!c_flag[1], c_link_b);
              c_address[RAM_UTAIL] = c_xbin;
              c_write[RAM_UTAIL]   = c_flag[1];
              c_wdata[RAM_UTAIL]   = bin_word(!c_flag[0], c_link_a);
            end
            2'd1: begin
              c_address[RAM_U0] = c_entry;
              c_write[RAM_U0]   = 1'b1;
              c_wdata[RAM_U0]   = {c_free_link, 1'b0, c_xbin[6:0]};
              c_address[RAM_UHEAD] = c_cbin;
              c_write[RAM_UHEAD]   = c_flag[2];
              c_wdata[RAM_UHEAD]   = bin_word(!c_flag[3], c_link_d);
              c_address[RAM_UTAIL] = c_cbin;
              c_write[RAM_UTAIL]   = c_flag[3];
              c_wdata[RAM_UTAIL]   = bin_word(!c_flag[2], c_link_c);
            end
            default: begin
              c_address[RAM_U2] = c_link_b;
              c_write[RAM_U2]   = !c_flag[1];
              c_wdata[RAM_U2]   = {c_flag[0] ? c_link_b : c_link_a, c_rmw_a};
              c_address[RAM_U3] = c_link_d;
              c_write[RAM_U3]   = !c_flag[3];
              c_wdata[RAM_U3]   = {c_flag[2] ? c_link_d : c_link_c, c_rmw_b};
            end
          endcase

        default: ;
      endcase
    end
  end

  // LIST REGISTERS
  // The lists follow a commit in its first step (c_first), from the commit
  // registers, so no list register waits for the commit decision. Only the
  // empty tests change at the commit start, because the search loaded then
  // settles its bins against them in its first cycle. Each count moves by
  // one, down or up as the commit removes or inserts.
  logic [10:0] posted_stepped;
  logic [10:0] unexp_stepped;
  logic [10:0] p_free_stepped;
  logic [10:0] u_free_stepped;

  assign posted_stepped = posted_count + (c_remove ? 11'h7FF : 11'h001);
  assign unexp_stepped  = unexp_count + (c_remove ? 11'h7FF : 11'h001);
  assign p_free_stepped = p_free_count + (c_remove ? 11'h001 : 11'h7FF);
  assign u_free_stepped = u_free_count + (c_remove ? 11'h001 : 11'h7FF);

  always_ff @(posedge clk) begin
    if (rst) begin
      posted_none <= 1'b1;
      unexp_none  <= 1'b1;
    end else if (commit_start) begin
      case (c_type_next)
        COMMIT_POSTED_REMOVE: posted_none <= posted_count == 11'd1;
        COMMIT_POSTED_INSERT: posted_none <= 1'b0;
        COMMIT_UNEXP_INSERT:  unexp_none  <= 1'b0;
        COMMIT_UNEXP_REMOVE:  unexp_none  <= unexp_count == 11'd1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      posted_count  <= '0;
      unexp_count   <= '0;
      newest        <= '0;
      newest_low    <= '0;
      number_next   <= '0;
      number_last   <= '1;
      number_floor  <= '0;
      p_high        <= entry_base;
      p_from_high   <= entry_base != entry_limit;
      p_free_head   <= '0;
      p_free_next   <= '0;
      p_free_next_valid   <= 1'b0;
      p_free_count        <= '0;
      p_free_read_pending <= 1'b0;
      p_free_read_issued  <= 1'b0;
      u_high        <= entry_base;
      u_from_high   <= entry_base != entry_limit;
      u_free_head   <= '0;
      u_free_next   <= '0;
      u_free_next_valid   <= 1'b0;
      u_free_count        <= '0;
      u_free_read_pending <= 1'b0;
      u_free_read_issued  <= 1'b0;
    end else if (split_changed) begin
      // The split only changes while both endpoints are empty.
      p_high        <= entry_base;
      p_from_high   <= entry_base != entry_limit;
      p_free_count  <= '0;
      p_free_next_valid   <= 1'b0;
      p_free_read_pending <= 1'b0;
      u_high        <= entry_base;
      u_from_high   <= entry_base != entry_limit;
      u_free_count  <= '0;
      u_free_next_valid   <= 1'b0;
      u_free_read_pending <= 1'b0;
    end else begin
      // successor prefetch of the free list heads
      p_free_read_issued <= p_free_go;
      if (p_free_go) p_free_read_pending <= 1'b0;
      if (p_free_read_issued) begin
        p_free_next       <= ram_rdata[RAM_P0][17:8];
        p_free_next_valid <= 1'b1;
      end
      u_free_read_issued <= u_free_go;
      if (u_free_go) u_free_read_pending <= 1'b0;
      if (u_free_read_issued) begin
        u_free_next       <= ram_rdata[RAM_U0][17:8];
        u_free_next_valid <= 1'b1;
      end

      if (c_first) begin
        case (c_type)
          COMMIT_POSTED_REMOVE: begin
            posted_count <= posted_stepped;
            if (c_flag[3]) newest <= c_link_c;
            p_free_head         <= c_entry;
            p_free_next         <= p_free_head;
            p_free_next_valid   <= p_free_count != 11'd0;
            p_free_count        <= p_free_stepped;
            p_free_read_pending <= 1'b0;
            p_free_read_issued  <= 1'b0;
          end
          COMMIT_POSTED_INSERT: begin
            posted_count <= posted_stepped;
            newest       <= c_entry;
            newest_low   <= c_key[8:1];
            number_next  <= number_next + 16'd1;
            number_last  <= number_next;
            if (!c_flag[2]) number_floor <= number_next;
            if (p_from_high) begin
              p_high      <= p_high + 11'd1;
              p_from_high <= p_high + 11'd1 != entry_limit;
            end else begin
              p_free_head         <= p_free_next;
              p_free_count        <= p_free_stepped;
              p_free_next_valid   <= 1'b0;
              p_free_read_pending <= p_free_count[10:1] != '0;
            end
          end
          COMMIT_UNEXP_INSERT: begin
            unexp_count <= unexp_stepped;
            if (u_from_high) begin
              u_high      <= u_high + 11'd1;
              u_from_high <= u_high + 11'd1 != entry_limit;
            end else begin
              u_free_head         <= u_free_next;
              u_free_count        <= u_free_stepped;
              u_free_next_valid   <= 1'b0;
              u_free_read_pending <= u_free_count[10:1] != '0;
            end
          end
          COMMIT_UNEXP_REMOVE: begin
            unexp_count <= unexp_stepped;
            u_free_head         <= c_entry;
            u_free_next         <= u_free_head;
            u_free_next_valid   <= u_free_count != 11'd0;
            u_free_count        <= u_free_stepped;
            u_free_read_pending <= 1'b0;
            u_free_read_issued  <= 1'b0;
          end
          default: ;
        endcase
      end
      // The removal commit has just read its predecessor's order word.
      if (c_active && c_type == COMMIT_POSTED_REMOVE && c_step == 2'd1 && c_flag[3] && !c_flag[2])
        newest_low <= ram_rdata[RAM_P2][7:0];
      if (rn_write_go && rn_prev == rn_cursor) number_floor <= rn_value;
      if (c_first && c_type == COMMIT_POSTED_REMOVE && rn_active && rn_cursor == c_entry
          && c_flag[2]) number_floor <= rn_value;
    end
  end

  // RENUMBERING
  // A pass walks the posting-order list from the newest entry back and gives
  // each entry its successor's number minus one. A step (read, then write the
  // number word) never overlaps a commit, and a commit that removes the entry
  // under the cursor moves the cursor to that entry's predecessor.
  logic [2:0]  span_now;           // live number span in units of 2^13
  logic [2:1]  span_high;          // its upper bits a cycle late, zero during a pass
  logic [1:0]  rn_key_bits;

  assign span_now = 3'((number_last - number_floor) >> 13);

  // The span and the urgency are registered, which their thresholds allow
  // for, because the span grows by at most one number a commit. The span
  // reads zero during a pass and in the cycle after it, so a pass that has
  // just lowered the floor does not start another. The urgency can hold a
  // walk or a commit once more in the cycle after a pass ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      span_high <= '0;
      rn_urgent <= 1'b0;
    end else begin
      span_high <= rn_active ? 2'd0 : span_now[2:1];
      rn_urgent <= rn_active && (span_now[2] || span_now[1:0] == 2'b11);
    end
  end

  assign rn_hold = rn_urgent && rn_phase == 2'd0 && !rn_yield;

  // A read may meet a commit start. The first step of that commit drops it,
  // and it is read again once the commit has ended.
  assign rn_read_go  = rn_active && rn_phase == 2'd0 && !c_active
                    && !walk_use_now[RAM_P1] && !walk_use_now[RAM_P3];
  assign rn_write_go = rn_active && rn_phase == 2'd2 && !walk_use_now[RAM_P3];

  always_ff @(posedge clk) begin
    if (rst || split_changed) begin
      rn_active   <= 1'b0;
      rn_phase    <= '0;
      rn_cursor   <= '0;
      rn_value    <= '0;
      rn_yield    <= 1'b0;
      rn_prev     <= '0;
      rn_key_bits <= '0;
    end else begin
      if (c_first) rn_yield <= 1'b0;

      // A pass that starts beside a commit start takes the list registers
      // before that commit, which moves the cursor in its first step.
      if (!rn_active) begin
        if (!c_active && !c_settle && posted_many && span_high[2:1] != 2'd0) begin
          rn_active <= 1'b1;
          rn_phase  <= 2'd0;
          rn_cursor <= newest;
          rn_value  <= number_last;
        end
      end else if (c_first) begin
        rn_phase <= 2'd0;
        if (c_type == COMMIT_POSTED_REMOVE && rn_cursor == c_entry) begin
          if (c_flag[2]) rn_active <= 1'b0;
          else           rn_cursor <= c_link_c;
        end
      end else begin
        case (rn_phase)
          2'd0: if (rn_read_go) rn_phase <= 2'd1;
          2'd1: begin
            rn_prev     <= ram_rdata[RAM_P1][17:8];
            rn_key_bits <= ram_rdata[RAM_P3][1:0];
            rn_phase    <= 2'd2;
          end
          default: if (rn_write_go) begin
            rn_phase <= 2'd0;
            rn_yield <= 1'b1;
            if (rn_prev == rn_cursor) begin
              rn_active <= 1'b0;
            end else begin
              rn_cursor <= rn_prev;
              rn_value  <= rn_value - 16'd1;
            end
          end
        endcase
      end
    end
  end

  // RAM PORT
  index_t [RAMS-1:0] base_address;

  // An idle port reads inside its own endpoint's half, so it never meets the other
  // port's writes (match_ram spoils such a read in simulation). Entry RAMs idle on the
  // last walk address and bin RAMs on the search's bins.
  always_comb begin
    base_address = {RAMS{walk_address}};
    ram_write    = '0;
    ram_wdata    = 'x;

    // renumbering, lowest priority, so an idle pass can keep its address
    if (rn_active) begin
      base_address[RAM_P1] = rn_cursor;
      base_address[RAM_P3] = rn_cursor;
    end
    if (rn_write_go) begin
      ram_write[RAM_P3] = 1'b1;
      ram_wdata[RAM_P3] = {rn_value, rn_key_bits};
    end

    // free list prefetch, overridden by any other use of the port
    if (p_free_read_pending && !p_free_read_issued) base_address[RAM_P0] = p_free_head;
    if (u_free_read_pending && !u_free_read_issued) base_address[RAM_U0] = u_free_head;

    // words a post needs for its insertion
    if (pword_go) base_address[RAM_P0] = ptail_index;

    // bin reads
    base_address[RAM_PHEAD] = {ODD, search_pbin[head_class]};
    base_address[RAM_UHEAD] = {ODD, uhead_bin};
    base_address[RAM_PTAIL] = {ODD, search_pbin[search_class]};
    base_address[RAM_UTAIL] = {ODD, tail_which ? search_cbin : search_xbin};

    // walk
    if (!walk_unexp) begin
      if (walk_issued) for (int r = 1; r < 7; r++) base_address[r] = walk_address;
    end else if (walk_comm) begin
      if (walk_issued) begin
        base_address[RAM_U0] = walk_address;
        for (int r = RAM_U2; r < RAM_U2 + 5; r++) base_address[r] = walk_address;
      end
    end else begin
      if (walk_issued) for (int r = RAM_U1; r < RAM_U1 + 6; r++) base_address[r] = walk_address;
    end

    // commit
    for (int r = 0; r < RAMS; r++) begin
      if (c_use_now[r]) begin
        base_address[r] = c_address[r];
        ram_write[r]    = c_write[r];
        ram_wdata[r]    = c_wdata[r];
      end
    end

    // bin clearing, only the valid bit matters
    if (init_busy) begin
      for (int r = RAM_PHEAD; r < RAMS; r++) begin
        base_address[r]  = {ODD, init_bin};
        ram_write[r]     = 1'b1;
        ram_wdata[r][10] = 1'b0;
      end
    end
  end

  // Only the walk's next pointer reaches an address without a register. The
  // walk address of a loop RAM is chosen last as well, because walk_want
  // settles late, and it gives way to a commit step on that RAM.
  logic [2:0] loop_port;         // P0, U0, U1
  (* keep *) index_t [2:0] loop_other;  // address of a loop RAM when not direct

  assign loop_port   = {3{walk_want}} & {walk_unexp && walk_comm, walk_unexp && !walk_comm, !walk_unexp}
                     & ~{c_use_now[RAM_U1], c_use_now[RAM_U0], c_use_now[RAM_P0]};

  // The next pointer passes one LUT, and the kept nets keep abc9 from
  // sharing that LUT with walk_address_next.
  assign loop_other[0] = loop_port[0] ? walk_base_address : base_address[RAM_P0];
  assign loop_other[1] = loop_port[1] ? walk_base_address : base_address[RAM_U0];
  assign loop_other[2] = loop_port[2] ? walk_base_address : base_address[RAM_U1];

  always_comb begin
    ram_address = base_address;
    ram_address[RAM_P0] = loop_direct[0] ? ram_rdata[RAM_P0][17:8] : loop_other[0];
    ram_address[RAM_U0] = loop_direct[1] ? ram_rdata[RAM_U0][17:8] : loop_other[1];
    ram_address[RAM_U1] = loop_direct[2] ? ram_rdata[RAM_U1][17:8] : loop_other[2];
  end

  // RESULTS
  match_result_t result_next;
  match_result_t result_first;     // two-entry FIFO in flip-flops
  match_result_t result_second;
  logic          result_write_pointer;
  logic          result_read_pointer;
  logic [1:0]    result_count;
  logic          result_push;
  logic          result_pop;

  always_comb begin
    result_next                  = '0;
    result_next.kind             = search_op.kind;
    result_next.outcome          = outcome_next;
    result_next.handle           = search_op.handle;
    result_next.any_source       = search_op.any_source;
    result_next.any_tag          = search_op.any_tag;
    result_next.key              = search_op.key;
    case (outcome_next)
      OUT_MATCHED: begin
        result_next.handle     = cand_posted.handle;
        result_next.any_source = cand_slot[0];
        result_next.any_tag    = cand_slot[1];
      end
      OUT_UNEXPECTED: begin
        result_next.handle           = '0;
        result_next.unexpected_index = u_alloc;
        result_next.unexpected_kind  = search_op.kind == OP_RTS;
      end
      OUT_TOOK: begin
        result_next.unexpected_index = cand_index;
        result_next.unexpected_kind  = cand_unexp.kind;
        result_next.key              = cand_unexp.key;
      end
      OUT_CANCELLED: begin
        result_next.any_source = cand_slot[0];
        result_next.any_tag    = cand_slot[1];
      end
      OUT_PASSED: begin
        result_next.handle     = '0;
        result_next.any_source = 1'b0;
        result_next.any_tag    = 1'b0;
        result_next.key        = '0;
      end
      default: ;
    endcase
  end

  assign result_room  = !result_count[1];  // the count never passes 2
  assign result_push  = commit_start;
  assign result_valid = result_count != 2'd0;
  assign result_pop   = result_valid && result_ready;
  assign result       = result_read_pointer ? result_second : result_first;

  always_ff @(posedge clk) begin
    if (result_push && !result_write_pointer) result_first  <= result_next;
    if (result_push && result_write_pointer)  result_second <= result_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_write_pointer <= 1'b0;
      result_read_pointer  <= 1'b0;
      result_count         <= '0;
      refused              <= 1'b0;
    end else begin
      if (result_push) result_write_pointer <= !result_write_pointer;
      if (result_pop)  result_read_pointer  <= !result_read_pointer;
      result_count <= result_count + {1'b0, result_push} - {1'b0, result_pop};
      refused      <= commit_start && outcome_next == OUT_REFUSED;
    end
  end

  // EMPTY
  // The flag is a register, so it leaves the unit without logic behind it. It
  // falls at the edge that takes an operation into the input register and
  // rises one cycle after the endpoint has drained.
  always_ff @(posedge clk) begin
    if (rst) empty <= 1'b0;
    else     empty <= !init_busy && posted_none && unexp_none && !queue_push && !queue_next_valid
                   && !queue_head_valid && !search_valid && !c_active && result_count == 2'd0;
  end

endmodule
