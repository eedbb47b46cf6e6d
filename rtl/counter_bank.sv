// Endpoint counters in two block RAM lanes and link counters in distributed RAM.
module counter_bank
  import tme_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               clear_endpoints,
  input  logic                               clear_links,

  // registered taps
  input  logic                               result_valid,
  input  logic [3:0]                         result_endpoint,
  input  outcome_t                           result_outcome,
  input  logic                               drop_valid,
  input  logic [3:0]                         drop_endpoint,
  input  count_event_t [1:0]                 engine_counts,
  input  logic [1:0][LINK_COUNT_KINDS-1:0][1:0] link_steps,   // network, host

  // register reads
  input  logic                               read_request,
  input  logic [15:2]                        read_address,
  output logic                               read_done,
  output logic [31:0]                        read_data,

  output logic                               lost_valid,
  output logic [1:0]                         lost_source     // 2 and 3 engine ports
);

  // LANE SLOTS
  // Lane S holds the counts taken from match results and drops, one word per
  // outcome, so every result is one increment. Lane E holds the six kinds that
  // only the protocol engine reports.
  localparam logic [2:0] SLOT_MATCHED    = 3'd0;
  localparam logic [2:0] SLOT_UNEXPECTED = 3'd1;
  localparam logic [2:0] SLOT_POSTED     = 3'd2;
  localparam logic [2:0] SLOT_TOOK       = 3'd3;
  localparam logic [2:0] SLOT_CANCELLED  = 3'd4;
  localparam logic [2:0] SLOT_NOT_FOUND  = 3'd5;
  localparam logic [2:0] SLOT_DROPPED    = 3'd6;
  localparam int         ENGINE_KINDS    = COUNT_LATE_RESPONSE - COUNT_TRUNCATED + 1;
  localparam int         ENGINE_DEPTH    = 16;

  logic       s_op_valid, e_op_valid;
  logic [4:0] s_op_amount, e_op_amount;     // 0 reads the counter
  logic [6:0] s_op_address, e_op_address;
  logic       s_read_valid, e_read_valid;
  logic [31:0] s_read_value, e_read_value;

  counter_lane #(.ADDRESS_BITS(7)) u_lane_s (
    .clk, .rst, .clear(clear_endpoints),
    .op_valid(s_op_valid), .op_amount(s_op_amount), .op_address(s_op_address),
    .read_valid(s_read_valid), .read_value(s_read_value)
  );

  counter_lane #(.ADDRESS_BITS(7)) u_lane_e (
    .clk, .rst, .clear(clear_endpoints),
    .op_valid(e_op_valid), .op_amount(e_op_amount), .op_address(e_op_address),
    .read_valid(e_read_valid), .read_value(e_read_value)
  );

  // RESULT SLOT
  logic       result_counted;
  logic [2:0] result_slot;

  always_comb begin
    result_counted = result_valid;
    result_slot    = SLOT_MATCHED;
    case (result_outcome)
      OUT_MATCHED:    result_slot = SLOT_MATCHED;
      OUT_UNEXPECTED: result_slot = SLOT_UNEXPECTED;
      OUT_POSTED:     result_slot = SLOT_POSTED;
      OUT_TOOK:       result_slot = SLOT_TOOK;
      OUT_CANCELLED:  result_slot = SLOT_CANCELLED;
      OUT_NOT_FOUND:  result_slot = SLOT_NOT_FOUND;
      default:        result_counted = 1'b0;
    endcase
  end

  // DROPS
  // Drops gather in a count for each endpoint. A scan visits one endpoint a
  // cycle and picks it if it has drops, and the pick is added to lane S in the
  // next cycle without a result, which comes at most one cycle later because
  // results come at most every other cycle. So every endpoint is visited within
  // 32 cycles. Each link side of the classifier drops at most one frame in
  // four cycles, so an endpoint gathers at most 17 drops between visits, which
  // five bits hold. Two picks in a row are for different endpoints, so no word
  // is added to in consecutive cycles.
  localparam int PENDING_BITS = 5;

  logic [ENDPOINTS-1:0][PENDING_BITS-1:0] drop_pending;
  logic [3:0]                             drop_scan, drop_pick;
  logic                                   drop_picked, drop_issue;
  logic [PENDING_BITS-1:0]                drop_amount;

  assign drop_issue  = drop_picked && !result_counted;
  assign drop_amount = drop_pending[drop_pick];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENDPOINTS; e++) begin
      if (rst)
        drop_pending[e] <= '0;
      else if (drop_issue && drop_pick == 4'(e))
        drop_pending[e] <= PENDING_BITS'(drop_valid && drop_endpoint == 4'(e));
      else if (drop_valid && drop_endpoint == 4'(e))
        drop_pending[e] <= drop_pending[e] + 1'b1;
    end
    if (rst) begin
      drop_scan   <= '0;
      drop_picked <= 1'b0;
    end else if (!drop_picked || drop_issue) begin
      drop_scan   <= drop_scan + 1'b1;
      drop_picked <= drop_pending[drop_scan] != '0;
    end
    if (!drop_picked || drop_issue)
      drop_pick <= drop_scan;
  end

  // ENGINE QUEUES
  logic [1:0]              engine_push, engine_pop, engine_empty, engine_full;
  logic [1:0][3:0]         engine_head_endpoint;
  logic [1:0][ENGINE_KINDS-1:0] engine_head_kinds;

  // The pointers carry a wrap bit, so that full comes from registers without a
  // count, and empty is registered because the serializer decides on it.
  for (genvar p = 0; p < 2; p++) begin : g_engine_queue
    (* ram_style = "distributed" *) logic [ENGINE_KINDS+3:0] entries [ENGINE_DEPTH];
    logic [$clog2(ENGINE_DEPTH):0] write_pointer, read_pointer, read_next;
    logic [ENGINE_KINDS-1:0]       kinds;

    assign kinds           = engine_counts[p].kinds[COUNT_LATE_RESPONSE:COUNT_TRUNCATED];
    assign engine_push[p]  = kinds != '0 && !engine_full[p];
    assign engine_full[p]  = write_pointer == (read_pointer ^ ($clog2(ENGINE_DEPTH)+1)'(ENGINE_DEPTH));
    assign read_next       = read_pointer + 1'b1;
    assign {engine_head_endpoint[p], engine_head_kinds[p]} = entries[read_pointer[$clog2(ENGINE_DEPTH)-1:0]];

    always_ff @(posedge clk) begin
      if (engine_push[p])
        entries[write_pointer[$clog2(ENGINE_DEPTH)-1:0]] <= {engine_counts[p].endpoint, kinds};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer   <= '0;
        read_pointer    <= '0;
        engine_empty[p] <= 1'b1;
      end else begin
        if (engine_push[p]) write_pointer <= write_pointer + 1'b1;
        if (engine_pop[p])  read_pointer  <= read_next;
        engine_empty[p] <= (engine_push[p] ? write_pointer + 1'b1 : write_pointer)
                           == (engine_pop[p] ? read_next : read_pointer);
      end
    end
  end

  // LOSSES
  logic [1:0] engine_lost;

  for (genvar p = 0; p < 2; p++) begin : g_engine_lost
    assign engine_lost[p] = engine_counts[p].kinds[COUNT_LATE_RESPONSE:COUNT_TRUNCATED] != '0 && engine_full[p];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_valid <= 1'b0;
    end else begin
      lost_valid <= |engine_lost;
    end
    lost_source <= engine_lost[0] ? 2'd2 : 2'd3;
  end

  // READ DECODE
  // Messages matched and posts are each the sum of two lane S words, because a
  // post that took an unexpected message is both.
  logic [3:0]  read_endpoint, read_counter;
  logic        read_link;
  logic [1:0]  s_reads_left, reads_outstanding;
  logic [1:0][6:0] s_read_address;
  logic        e_read_left;
  logic [6:0]  e_read_address;
  logic        read_busy, read_immediate;

  // A read is decoded in the cycle after its request.
  logic        read_start;
  logic [15:2] read_held;

  always_ff @(posedge clk) begin
    read_start <= !rst && read_request;
    if (read_request)
      read_held <= read_address;
  end

  assign read_link     = read_held[15:6] == 10'h00A;
  assign read_endpoint = read_held[15:6] == 10'h004 ? read_held[5:2] : read_held[9:6];
  assign read_counter  = read_held[15:6] == 10'h004 ? 4'd0 : read_held[5:2];

  // LANE S SCHEDULE
  // A result never waits, drops take the cycles without one, and register
  // reads take what is left. Results never increment one word in consecutive
  // cycles, because they come every other cycle at the most.
  logic s_read_issue, e_read_issue;

  assign s_read_issue = !result_counted && !drop_issue && s_reads_left != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_op_valid <= 1'b0;
    end else begin
      s_op_valid <= result_counted || drop_issue || s_reads_left != '0;
    end
    if (result_counted) begin
      s_op_amount  <= 5'd1;
      s_op_address <= {result_slot, result_endpoint};
    end else if (drop_issue) begin
      s_op_amount  <= drop_amount;
      s_op_address <= {SLOT_DROPPED, drop_pick};
    end else begin
      s_op_amount  <= '0;
      s_op_address <= s_read_address[0];
    end
  end

  // LANE E SCHEDULE
  // A register read goes first. Otherwise the serializer counts one kind of its
  // current event a cycle and loads the next event, from the two queues in turn,
  // as it counts the last kind of the current one. An event of the same
  // endpoint as the one before waits a cycle, so that no word is incremented in
  // consecutive cycles.
  logic [3:0]              current_endpoint;
  logic [ENGINE_KINDS-1:0] current_kinds, lowest_kind, remaining_kinds;
  logic [2:0]              lowest_index;
  logic                    emit, last_kind, load, last_port, load_port, hold;

  // The lowest kind and whether it is the last one are formed without a carry
  // chain, so the load decision stays short.
  always_comb begin
    logic seen;
    seen         = 1'b0;
    last_kind    = 1'b1;
    lowest_index = '0;
    for (int k = 0; k < ENGINE_KINDS; k++) begin
      lowest_kind[k] = current_kinds[k] && !seen;
      if (current_kinds[k] && seen) last_kind = 1'b0;
      if (current_kinds[k] && !seen) lowest_index = 3'(k);
      seen = seen || current_kinds[k];
    end
  end

  assign e_read_issue    = e_read_left;
  assign emit            = !e_read_issue && !hold && current_kinds != '0;
  assign remaining_kinds = emit ? current_kinds & ~lowest_kind : current_kinds;
  assign load            = (current_kinds == '0 || (emit && last_kind)) && engine_empty != 2'b11;
  assign load_port       = engine_empty[0] ? 1'b1 : engine_empty[1] ? 1'b0 : !last_port;
  assign engine_pop      = load ? (load_port ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_kinds <= '0;
      last_port     <= 1'b1;
      e_op_valid    <= 1'b0;
      hold          <= 1'b0;
    end else begin
      hold <= load && current_kinds != '0 && engine_head_endpoint[load_port] == current_endpoint;
      if (load) begin
        current_kinds <= engine_head_kinds[load_port];
        last_port     <= load_port;
      end else begin
        current_kinds <= remaining_kinds;
      end
      e_op_valid <= e_read_issue || emit;
    end
    if (load)
      current_endpoint <= engine_head_endpoint[load_port];
    e_op_amount    <= e_read_issue ? 5'd0 : 5'd1;
    e_op_address   <= e_read_issue ? e_read_address : {lowest_index, current_endpoint};
  end

  // LINK COUNTERS
  // The twelve link counters sit in distributed RAM. A scan visits one a cycle
  // and adds what has gathered for it since its last visit, and a register read
  // of a link counter takes the RAM read port for one cycle. A counter is
  // visited at least every 17 cycles (12, and one for each register read, which
  // come at least three cycles apart), and gathers at most three a cycle, so
  // seven bits hold its events.
  localparam int LINK_COUNTERS = 2 * LINK_COUNT_KINDS;

  (* ram_style = "distributed" *) logic [31:0] link_memory [16];
  logic [LINK_COUNTERS-1:0][1:0] link_step;
  logic [LINK_COUNTERS-1:0][6:0] link_pending;
  logic [LINK_COUNTERS-1:0]      link_stale;
  logic [3:0]                    scan_index, scan_write_index, link_read_index;
  logic                          link_read, scan_write;
  logic [31:0]                   link_word, scan_base;
  logic [6:0]                    scan_amount;
  logic [32:0]                   scan_sum;

  assign link_step = link_steps;
  assign link_word = link_memory[link_read ? link_read_index : scan_index];
  assign scan_sum  = {1'b0, scan_base} + {26'd0, scan_amount};

  always_ff @(posedge clk) begin
    for (int c = 0; c < LINK_COUNTERS; c++) begin
      if (rst || clear_links)
        link_pending[c] <= '0;
      else if (!link_read && scan_index == 4'(c))
        link_pending[c] <= {5'd0, link_step[c]};
      else
        link_pending[c] <= link_pending[c] + {5'd0, link_step[c]};
    end
    if (rst) begin
      scan_index <= '0;
      scan_write <= 1'b0;
    end else begin
      if (!link_read)
        scan_index <= scan_index == 4'(LINK_COUNTERS - 1) ? '0 : scan_index + 1'b1;
      scan_write <= !link_read && !clear_links;
    end
    scan_write_index <= scan_index;
    scan_amount      <= link_pending[scan_index];
    scan_base        <= link_stale[scan_index] ? '0 : link_word;
  end

  // A register read takes the word into a register of its own first.
  logic        link_taken;
  logic [31:0] link_value;

  always_ff @(posedge clk) begin
    link_taken <= !rst && link_read;
    link_value <= link_stale[link_read_index] ? '0 : link_word;
  end

  always_ff @(posedge clk) begin
    if (scan_write && !clear_links)
      link_memory[scan_write_index] <= scan_sum[32] ? '1 : scan_sum[31:0];
  end

  always_ff @(posedge clk) begin
    if (rst || clear_links)
      link_stale <= '1;
    else if (scan_write)
      link_stale[scan_write_index] <= 1'b0;
  end

  // READS
  logic [32:0] read_sum;

  assign read_sum = {1'b0, read_data} + {1'b0, s_read_valid ? s_read_value : e_read_value};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy         <= 1'b0;
      read_done         <= 1'b0;
      read_immediate    <= 1'b0;
      link_read         <= 1'b0;
      s_reads_left      <= '0;
      e_read_left       <= 1'b0;
      reads_outstanding <= '0;
    end else begin
      read_done <= 1'b0;
      if (read_start) begin
        read_busy         <= 1'b1;
        read_immediate    <= 1'b0;
        read_data         <= '0;
        s_reads_left      <= '0;
        e_read_left       <= 1'b0;
        reads_outstanding <= '0;
        s_read_address    <= '0;
        e_read_address    <= {3'(read_counter - 4'(COUNT_TRUNCATED)), read_endpoint};
        if (read_link) begin
          read_immediate  <= read_held[4:2] >= 3'(LINK_COUNT_KINDS);
          link_read       <= read_held[4:2] < 3'(LINK_COUNT_KINDS);
          link_read_index <= read_held[5] ? 4'(LINK_COUNT_KINDS) + {1'b0, read_held[4:2]}
                                          : {1'b0, read_held[4:2]};
        end else begin
          case (read_counter)
            4'(COUNT_MATCHED): begin
              s_reads_left      <= 2'd2;
              reads_outstanding <= 2'd2;
              s_read_address    <= {{SLOT_TOOK, read_endpoint}, {SLOT_MATCHED, read_endpoint}};
            end
            4'(COUNT_UNEXPECTED), 4'(COUNT_CANCEL_FOUND), 4'(COUNT_CANCEL_MISSED), 4'(COUNT_DISABLED_DROP): begin
              s_reads_left      <= 2'd1;
              reads_outstanding <= 2'd1;
              s_read_address[0] <= {read_counter == 4'(COUNT_UNEXPECTED)    ? SLOT_UNEXPECTED :
                                    read_counter == 4'(COUNT_CANCEL_FOUND)  ? SLOT_CANCELLED :
                                    read_counter == 4'(COUNT_CANCEL_MISSED) ? SLOT_NOT_FOUND : SLOT_DROPPED,
                                    read_endpoint};
            end
            4'(COUNT_POSTED): begin
              s_reads_left      <= 2'd2;
              reads_outstanding <= 2'd2;
              s_read_address    <= {{SLOT_TOOK, read_endpoint}, {SLOT_POSTED, read_endpoint}};
            end
            4'(COUNT_TRUNCATED), 4'(COUNT_GET), 4'(COUNT_REREQUEST), 4'(COUNT_FIN), 4'(COUNT_THRESHOLD),
            4'(COUNT_LATE_RESPONSE): begin
              e_read_left       <= 1'b1;
              reads_outstanding <= 2'd1;
            end
            default: read_immediate <= 1'b1;
          endcase
        end
      end else if (read_busy) begin
        link_read <= 1'b0;
        if (link_taken) begin
          read_data <= link_value;
          read_busy <= 1'b0;
          read_done <= 1'b1;
        end
        if (s_read_issue) begin
          s_reads_left      <= s_reads_left - 1'b1;
          s_read_address[0] <= s_read_address[1];
        end
        if (e_read_issue)
          e_read_left <= 1'b0;
        if (s_read_valid || e_read_valid) begin
          reads_outstanding <= reads_outstanding - 1'b1;
          read_data         <= read_sum[32] ? '1 : read_sum[31:0];
        end
        if (read_immediate || ((s_read_valid || e_read_valid) && reads_outstanding == 2'd1)) begin
          read_busy      <= 1'b0;
          read_immediate <= 1'b0;
          read_done      <= 1'b1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // The drop bound above rests on the result spacing, so both are checked, and
  // so is the bound on the link counts.
  logic result_before;

  always_ff @(posedge clk) begin
    result_before <= !rst && result_valid;
    if (!rst && result_valid && result_before)
      $error("counter_bank: match results in two consecutive cycles");
    if (!rst && drop_valid && drop_pending[drop_endpoint] == '1)
      $error("counter_bank: drop count of endpoint %0d overflows", drop_endpoint);
    for (int c = 0; c < LINK_COUNTERS; c++)
      if (!rst && link_pending[c] > 7'd124)
        $error("counter_bank: pending count of link counter %0d overflows", c);
    if (!rst && lost_valid)
      $error("counter_bank: count event lost (source %0d)", lost_source);
  end
`endif

endmodule
