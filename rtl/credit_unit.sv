// Credit grants of both links and the revoke and release of the network message pools.
module credit_unit
  import tme_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // configuration
  input  logic [ENDPOINTS-1:0]      endpoint_enable,
  input  logic [MATCH_UNITS-1:0][9:0] split,

  // returns
  input  logic [ENDPOINTS-1:0]      buffer_return,
  input  logic [ENDPOINTS-1:0]      return_queue,
  input  logic [ENDPOINTS-1:0]      return_posted,
  input  logic [ENDPOINTS-1:0]      return_message,
  input  logic                      slot_return_valid,
  input  logic [3:0]                slot_return_endpoint,
  input  logic [3:0]                slot_return_slot,
  input  logic                      drop_event_valid,
  input  logic [3:0]                drop_event_endpoint,
  input  logic [2:0]                drop_event_kind,
  input  logic                      control_frame_done,

  // network link
  output logic                      net_credit_valid,
  input  logic                      net_credit_ready,
  output credit_word_t              net_credit_word,
  input  logic                      net_peer_credit_valid,
  input  credit_word_t              net_peer_credit_word,

  // host link
  output logic                      host_credit_valid,
  input  logic                      host_credit_ready,
  output credit_word_t              host_credit_word,

  output logic [ENDPOINTS-1:0]      released,
  output logic                      settled
);

  localparam int NET_POOLS  = 48;
  localparam int HOST_POOLS = 33;

  typedef enum logic [1:0] {POOL_OPEN, POOL_REVOKED, POOL_DRAINING, POOL_RELEASED} message_state_t;

  // RETURNS
  // Returns are registered on entry, and each pool is marked for a report in the same cycle
  // as its total is counted. The protocol engine returns for one endpoint at a time, so its
  // three vectors share one endpoint number, and landing_blocks returns one block a cycle.
  // The endpoint numbers are formed ahead of the register.
  function automatic logic [3:0] endpoint_of(input logic [ENDPOINTS-1:0] one_hot);
    endpoint_of = '0;
    for (int e = 0; e < ENDPOINTS; e++) if (one_hot[e]) endpoint_of = endpoint_of | 4'(e);
  endfunction

  logic [ENDPOINTS-1:0] buffer_seen, queue_seen, posted_seen, message_seen;
  logic                 buffer_valid, queue_valid, posted_valid, message_valid;
  logic [3:0]           buffer_endpoint, engine_endpoint;
  logic                 drop_seen, control_seen;
  logic [3:0]           drop_endpoint;
  op_kind_t             drop_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_seen   <= '0;
      queue_seen    <= '0;
      posted_seen   <= '0;
      message_seen  <= '0;
      buffer_valid  <= 1'b0;
      queue_valid   <= 1'b0;
      posted_valid  <= 1'b0;
      message_valid <= 1'b0;
      drop_seen     <= 1'b0;
      control_seen  <= 1'b0;
    end else begin
      buffer_seen   <= buffer_return;
      queue_seen    <= return_queue;
      posted_seen   <= return_posted;
      message_seen  <= return_message;
      buffer_valid  <= |buffer_return;
      queue_valid   <= |return_queue;
      posted_valid  <= |return_posted;
      message_valid <= |return_message;
      drop_seen     <= drop_event_valid;
      control_seen  <= control_frame_done;
    end
    buffer_endpoint <= endpoint_of(buffer_return);
    engine_endpoint <= endpoint_of(return_queue | return_posted | return_message);
    drop_endpoint   <= drop_event_endpoint;
    drop_kind       <= op_kind_t'(drop_event_kind);
  end

  // DROPPED FRAMES
  logic                 drop_message_valid, drop_queue_valid, drop_posted_valid;
  logic [ENDPOINTS-1:0] drop_hit, drop_message, drop_queue, drop_posted;

  assign drop_message_valid = drop_seen && (drop_kind == OP_EAGER || drop_kind == OP_RTS);
  assign drop_queue_valid   = drop_seen && (drop_kind == OP_POST || drop_kind == OP_CANCEL);
  assign drop_posted_valid  = drop_seen && drop_kind == OP_POST;
  assign drop_hit           = ENDPOINTS'(1) << drop_endpoint;
  assign drop_message       = drop_message_valid ? drop_hit : '0;
  assign drop_queue         = drop_queue_valid ? drop_hit : '0;
  assign drop_posted        = drop_posted_valid ? drop_hit : '0;

  // PARTITIONS
  // The odd endpoint of a unit has 1024 - split entries, which is the complement of the
  // split plus one. The one goes in as the carry of the adder that takes the partition.
  function automatic logic [15:0] split_or_complement(input logic [3:0] endpoint);
    return 16'(split[endpoint[3:1]] ^ {10{endpoint[0]}});
  endfunction

  // EAGER SLOT VECTORS
  // The vectors are kept by the network pools, where a slot return toggles its bit.
  logic [ENDPOINTS-1:0] slot_changed;

  always_comb begin
    slot_changed = '0;
    if (slot_return_valid) slot_changed[slot_return_endpoint] = 1'b1;
  end

  // MESSAGE POOLS
  // A disabled endpoint's pool is revoked. The peer answers with its total sent, and the pool
  // counts as released once every one of those messages has come back as a credit. The
  // revoke bit is set in every state but open.
  message_state_t [ENDPOINTS-1:0] message_state;
  logic [15:0]                    released_memory [ENDPOINTS];  // total sent, from the release
  logic [15:0]                    released_total;
  logic                           release_check, release_due;
  logic [3:0]                     release_endpoint;
  logic [ENDPOINTS-1:0]           enable_seen;
  logic [ENDPOINTS-1:0]           message_touch, message_load;
  logic [ENDPOINTS-1:0]           release_touch;  // the drain is checked at once

  logic                       net_visit_valid;
  logic [5:0]                 net_visit_pool;
  logic [15:0]                net_visit_base;
  logic                       net_visit_revoke, net_visit_at_base, net_first_pass;

  logic                 release_taken;
  logic [3:0]           peer_endpoint;
  logic [15:0]          peer_total;
  logic                 net_settled, host_settled;

  // The network link sits at the other edge of the device, so its credit words are
  // registered here before any logic uses them. A release is then decoded to its
  // endpoint in a second register.
  logic                 peer_valid;
  credit_word_t         peer_word;
  logic [ENDPOINTS-1:0] peer_release, release_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      peer_valid   <= 1'b0;
      peer_release <= '0;
    end else begin
      peer_valid   <= net_peer_credit_valid;
      peer_release <= peer_valid && peer_word.release_ && peer_word.pool[7:4] == POOL_NET_MESSAGE[7:4]
                    ? ENDPOINTS'(1) << peer_word.pool[3:0] : '0;
    end
    peer_word     <= net_peer_credit_word;
    peer_endpoint <= peer_word.pool[3:0];
    peer_total    <= peer_word.count;
  end

  always_comb begin
    for (int e = 0; e < ENDPOINTS; e++) release_hit[e] = peer_release[e] && message_state[e] == POOL_REVOKED;
  end

  assign release_taken = release_hit != '0;
  assign release_touch = release_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      message_state    <= {ENDPOINTS{POOL_REVOKED}};
      enable_seen      <= '0;
      message_touch    <= '0;
      message_load     <= '0;
    end else begin
      enable_seen <= endpoint_enable;
      for (int e = 0; e < ENDPOINTS; e++) begin
        message_touch[e] <= 1'b0;
        message_load[e]  <= 1'b0;
        if (enable_seen[e] && !endpoint_enable[e]) begin
          message_state[e] <= POOL_REVOKED;
          message_touch[e] <= 1'b1;
        end else if (!enable_seen[e] && endpoint_enable[e]) begin
          message_state[e] <= POOL_OPEN;
          if (message_state[e] == POOL_RELEASED) message_load[e] <= 1'b1;
          else message_touch[e] <= 1'b1;
        end else if (release_hit[e]) begin
          message_state[e] <= POOL_DRAINING;
        end else if (release_due && release_endpoint == 4'(e) && message_state[e] == POOL_DRAINING) begin
          message_state[e] <= POOL_RELEASED;
        end
      end
    end
  end

  // The released totals sit in distributed RAM, which has no reset, so the first pass
  // writes each message pool's entry to zero at its visit. No release can come during the
  // first pass, because no pool has been reported yet. A release is written a cycle after
  // it is taken, still well before the drain check of its pool reads it.
  logic        released_clear, released_write;
  logic [3:0]  released_endpoint;
  logic [15:0] released_value;

  assign released_clear = net_first_pass && net_visit_valid && net_visit_pool[5:4] == 2'd1;

  always_ff @(posedge clk) begin
    if (rst) released_write <= 1'b0;
    else     released_write <= release_taken;
    released_endpoint <= peer_endpoint;
    released_value    <= peer_total;
  end

  always_ff @(posedge clk) begin
    if (released_clear)      released_memory[net_visit_pool[3:0]] <= '0;
    else if (released_write) released_memory[released_endpoint]   <= released_value;
  end

  always_comb begin
    for (int e = 0; e < ENDPOINTS; e++) released[e] = message_state[e] == POOL_RELEASED;
  end

  // NETWORK POOLS
  // Pools 0x00 to 0x0F are buffer blocks, 0x10 to 0x1F messages, 0x20 to 0x2F slot vectors.
  // A pool that is draining at its visit is released when the count equals the released
  // total plus the partition, which is the message base. The comparison comes two cycles
  // after the visit, when the check has been registered twice.
  logic       release_checked;
  logic [3:0] release_check_endpoint, release_checked_endpoint;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_check   <= 1'b0;
      release_checked <= 1'b0;
      release_due     <= 1'b0;
    end else begin
      release_check   <= net_visit_valid && net_visit_pool[5:4] == 2'd1
                      && message_state[net_visit_pool[3:0]] == POOL_DRAINING;
      release_checked <= release_check;
      release_due     <= release_checked && net_visit_at_base;
    end
    release_check_endpoint   <= net_visit_pool[3:0];
    release_checked_endpoint <= release_check_endpoint;
    release_endpoint         <= release_checked_endpoint;
  end

  // The classes are selected ahead of the adder, which then feeds the visit register
  // directly. The first pass reads the released totals before it has cleared them, so it
  // loads the message pools with the partition alone.
  always_comb begin
    logic [3:0]  e;
    logic        message_class;
    logic [15:0] partition_part;
    e              = net_visit_pool[3:0];
    message_class  = net_visit_pool[5:4] == 2'd1;
    released_total = net_first_pass ? 16'd0 : released_memory[e];
    partition_part = message_class ? split_or_complement(e) : 16'd0;
    case (net_visit_pool[5:4])
      2'd0:    net_visit_base = 16'(REGION_BLOCKS);
      2'd1:    net_visit_base = released_total;
      default: net_visit_base = 16'd0;
    endcase
    net_visit_base   = net_visit_base + partition_part + 16'(message_class && e[0]);
    net_visit_revoke = message_class && message_state[e] != POOL_OPEN;
  end

  credit_pools #(.POOLS(NET_POOLS), .STREAMS(6'b01_11_01), .OFFSET_CLASSES(3'b010), .TOGGLE_CLASSES(3'b100)) u_net_pools (
    .clk             (clk),
    .rst             (rst),
    .return_valid    ({1'b0, slot_return_valid, drop_message_valid, message_valid, 1'b0, buffer_valid}),
    .return_endpoint ({4'd0, slot_return_endpoint, drop_endpoint, engine_endpoint, 4'd0, buffer_endpoint}),
    .return_slot     (slot_return_slot),
    .mark            ({slot_changed, message_seen | drop_message | message_touch | release_touch, buffer_seen}),
    .load            ({16'd0, message_load, 16'd0}),
    .visit_valid     (net_visit_valid),
    .visit_pool      (net_visit_pool),
    .visit_base      (net_visit_base),
    .visit_carry     (1'b0),
    .visit_revoke    (net_visit_revoke),
    .visit_at_base   (net_visit_at_base),
    .credit_valid    (net_credit_valid),
    .credit_ready    (net_credit_ready),
    .credit_word     (net_credit_word),
    .first_pass      (net_first_pass),
    .settled         (net_settled)
  );

  // HOST POOLS
  // The host bridge sends no release. A posted pool counts from the endpoint's partition,
  // so a split change moves it by the difference. Both endpoints are empty whenever the
  // split changes, and both of the unit's posted pools are reported again after the
  // write, as well as whenever their endpoint is enabled or disabled.
  logic [MATCH_UNITS-1:0][9:0] split_seen;
  logic [ENDPOINTS-1:0]        split_touch;

  always_ff @(posedge clk) begin
    split_seen <= split;
    for (int e = 0; e < ENDPOINTS; e++)
      split_touch[e] <= !rst && split_seen[e / 2] != split[e / 2];
  end

  logic        host_visit_valid, host_visit_at_base, host_first_pass;
  logic [5:0]  host_visit_pool;
  logic [15:0] host_visit_base;

  always_comb begin
    case (host_visit_pool[5:4])
      2'd0:    host_visit_base = 16'(HOST_QUEUE_CREDITS);
      2'd1:    host_visit_base = split_or_complement(host_visit_pool[3:0]);
      default: host_visit_base = 16'(HOST_CONTROL_CREDITS);
    endcase
  end

  credit_pools #(.POOLS(HOST_POOLS), .STREAMS(6'b01_11_11), .OFFSET_CLASSES(3'b000), .TOGGLE_CLASSES(3'b000)) u_host_pools (
    .clk             (clk),
    .rst             (rst),
    .return_valid    ({1'b0, control_seen, drop_posted_valid, posted_valid, drop_queue_valid, queue_valid}),
    .return_endpoint ({8'd0, drop_endpoint, engine_endpoint, drop_endpoint, engine_endpoint}),
    .return_slot     (4'd0),
    .mark            ({control_seen, posted_seen | drop_posted | message_touch | message_load | split_touch,
                       queue_seen | drop_queue}),
    .load            ('0),
    .visit_valid     (host_visit_valid),
    .visit_pool      (host_visit_pool),
    .visit_base      (host_visit_base),
    .visit_carry     (host_visit_pool[5:4] == 2'd1 && host_visit_pool[0]),
    .visit_revoke    (1'b0),
    .visit_at_base   (host_visit_at_base),
    .credit_valid    (host_credit_valid),
    .credit_ready    (host_credit_ready),
    .credit_word     (host_credit_word),
    .first_pass      (host_first_pass),
    .settled         (host_settled)
  );

  assign settled = net_settled && host_settled;

`ifndef SYNTHESIS
  // RETURN ASSUMPTIONS
  // The return registers keep one endpoint number for the protocol engine and one for
  // landing_blocks, and a release during the first pass would be cleared with its entry.
  always_ff @(posedge clk) begin
    if (!rst && !$onehot0(return_queue | return_posted | return_message))
      $error("credit_unit: protocol engine returns for endpoints %h in one cycle",
             return_queue | return_posted | return_message);
    if (!rst && !$onehot0(buffer_return))
      $error("credit_unit: buffer returns for endpoints %h in one cycle", buffer_return);
    if (!rst && release_taken && net_first_pass)
      $error("credit_unit: release of endpoint %0d during the first pass", peer_endpoint);
  end
`endif

  logic unused_fields;
  assign unused_fields = ^{host_visit_valid, host_visit_at_base, host_first_pass, peer_word.revoke, peer_word.reserved};

endmodule
