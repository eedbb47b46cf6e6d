// Queue store: the sixteen endpoint queues in block RAM, delivering to the match units.
module queue_store
  import tme_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH    // per endpoint
) (
  input  logic                  clk,
  input  logic                  rst,

  // classifier
  input  logic [ENDPOINTS-1:0]  push,          // one-hot or zero
  input  queue_entry_t          push_entry,
  output logic [ENDPOINTS-1:0]  room,          // fewer than DEPTH entries held

  // match units
  output logic [ENDPOINTS-1:0]  deliver_valid, // one-hot or zero
  output queue_entry_t          deliver_entry,
  input  logic [ENDPOINTS-1:0]  input_free,    // the endpoint's input register is free
  output logic [ENDPOINTS-1:0]  held           // an entry is in the store or on its way
);

  localparam int AW = $clog2(DEPTH);

  // MEMORY
  // A word is read two cycles after it was written at the earliest (pick from a registered
  // count, then a registered read address), and a freed word is written again only after
  // the classifier has seen the new room, so the block RAM needs no bypass.
  (* no_rw_check *) queue_entry_t memory [ENDPOINTS*DEPTH];

  logic [ENDPOINTS-1:0][AW-1:0] write_pointer, read_pointer;
  logic [ENDPOINTS-1:0][AW:0]   count;
  logic [3:0]                   push_endpoint;

  function automatic logic [3:0] index_of(input logic [ENDPOINTS-1:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int e = 0; e < ENDPOINTS; e++) begin
      if (one_hot[e]) index = 4'(e);
    end
    return index;
  endfunction

  assign push_endpoint = index_of(push);

  always_ff @(posedge clk) begin
    if (|push) memory[{push_endpoint, write_pointer[push_endpoint]}] <= push_entry;
  end

  // OUTSTANDING DELIVERIES
  // An endpoint has one credit, for its input register. The credit is spent when the
  // store picks the endpoint and comes back when the register is seen free again after
  // it was filled. The register is seen through a register stage, so a rising edge can
  // only follow the fall that the delivery caused.
  logic [ENDPOINTS-1:0] outstanding;
  logic [ENDPOINTS-1:0] free_seen, free_seen_before, freed;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_seen        <= '0;
      free_seen_before <= '0;
    end else begin
      free_seen        <= input_free;
      free_seen_before <= free_seen;
    end
  end

  assign freed = free_seen & ~free_seen_before;

  // PICK
  // Round-robin from the endpoint after the last one picked. The candidates are
  // registered, so the pick and the read address come from registers.
  logic [ENDPOINTS-1:0]   candidate;
  logic [ENDPOINTS-1:0]   pick;
  logic [ENDPOINTS-1:0]   last_pick;
  logic [2*ENDPOINTS-1:0] doubled;
  logic [ENDPOINTS-1:0]   after_last;

  always_comb begin
    after_last = '0;
    for (int e = 0; e < ENDPOINTS; e++) begin
      for (int l = 0; l < e; l++) after_last[e] |= last_pick[l];
    end
  end

  always_comb begin
    pick    = '0;
    doubled = {candidate, candidate & after_last};
    for (int i = 2*ENDPOINTS - 1; i >= 0; i--) begin
      if (doubled[i]) begin
        pick    = '0;
        pick[i % ENDPOINTS] = 1'b1;
      end
    end
  end

  // STAGES
  // P: pick, registered with its read address; R: block RAM read; D: delivery
  // register, which drives the entry bus. The one-hot endpoint of each stage is zero
  // when the stage is empty.
  logic [3:0]                  pick_endpoint;
  logic [$clog2(ENDPOINTS*DEPTH)-1:0] read_address;
  logic [ENDPOINTS-1:0]        read_endpoint, data_endpoint;
  queue_entry_t                read_data;

  // BYPASS
  // A push to an endpoint with no entry in the store and a free credit goes straight to
  // the delivery register, unless a read is delivered in the same cycle. It spends the
  // credit but is never counted, and the word it writes is written again by the
  // endpoint's next push. The candidate flag ignores the bypass, which always spends the
  // credit, and an idle endpoint is never picked, so idle is formed without the pick.
  logic [ENDPOINTS-1:0] idle;       // nothing in the store and the credit free
  logic                 data_idle;  // no read reaches the delivery register next
  logic [ENDPOINTS-1:0] bypass;

  assign bypass = push & idle & {ENDPOINTS{data_idle}};

  assign pick_endpoint = index_of(pick);

  always_ff @(posedge clk) begin
    read_address <= {pick_endpoint, read_pointer[pick_endpoint]};
    read_data    <= memory[read_address];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      outstanding   <= '0;
      candidate     <= '0;
      idle          <= '1;
      data_idle     <= 1'b1;
      last_pick     <= 16'd1 << (ENDPOINTS - 1);
      read_endpoint <= '0;
      data_endpoint <= '0;
      deliver_valid <= '0;
    end else begin
      for (int e = 0; e < ENDPOINTS; e++) begin
        logic [AW:0] count_next;
        logic        outstanding_next;
        count_next       = count[e] + {{AW{1'b0}}, push[e]} - {{AW{1'b0}}, pick[e]};
        outstanding_next = pick[e] || bypass[e] || (outstanding[e] && !freed[e]);
        if (push[e] && !bypass[e]) write_pointer[e] <= write_pointer[e] + 1'b1;
        if (pick[e]) read_pointer[e]  <= read_pointer[e] + 1'b1;
        count[e]       <= bypass[e] ? '0 : count_next;
        outstanding[e] <= outstanding_next;
        candidate[e]   <= count_next != '0 && !outstanding_next;
        idle[e]        <= !push[e] && count[e] == '0 && (!outstanding[e] || freed[e]);
      end
      if (|pick) last_pick <= pick;
      read_endpoint <= pick;
      data_endpoint <= read_endpoint;
      data_idle     <= read_endpoint == '0;
      deliver_valid <= data_endpoint | bypass;
    end
  end

  always_ff @(posedge clk) begin
    deliver_entry <= (|bypass) ? push_entry : read_data;
  end

  always_comb begin
    for (int e = 0; e < ENDPOINTS; e++) begin
      room[e] = count[e] != DEPTH[AW:0];
      held[e] = count[e] != '0 || outstanding[e];
    end
  end

`ifndef SYNTHESIS
  // The classifier pushes to one endpoint at a time and only where it saw room.
  always_ff @(posedge clk) begin
    if (!rst && $countones(push) > 1)
      $error("queue_store: push to %0d endpoints in one cycle", $countones(push));
    if (!rst && |(push & ~room))
      $error("queue_store: push to a full queue (endpoints %h)", push & ~room);
    if (!rst && |(deliver_valid & ~input_free))
      $error("queue_store: delivery to an endpoint whose input register is taken (%h)",
             deliver_valid & ~input_free);
  end
`endif

endmodule
