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
  // the classifier has seen the new room, so the block RAM needs no forwarding.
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
  logic [ENDPOINTS-1:0] free_seen, freed;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_seen <= '0;
      freed     <= '0;
    end else begin
      free_seen <= input_free;
      freed     <= input_free & ~free_seen;
    end
  end

  // BYPASS
  // A push to an endpoint with no entry in the store and a free credit goes straight to
  // the delivery register, unless a read is delivered in the same cycle. It spends the
  // credit but is never counted or picked, and the word it writes is written again by
  // the endpoint's next push. Idle is registered from the state before the pick, which
  // an empty endpoint never has in flight.
  logic [ENDPOINTS-1:0] idle;         // nothing in the store and the credit free
  logic                 data_idle;    // no read reaches the delivery register next
  logic [ENDPOINTS-1:0] bypass_open, bypass;

  assign bypass_open = idle & {ENDPOINTS{data_idle}};
  assign bypass      = push & bypass_open;

  // PICK
  // Round-robin from the endpoint after the last one picked, decided in the cycle of the
  // push and registered, so the read address is formed a cycle later from a one-hot pick.
  // Counts and credits take the registered pick, so that endpoint is masked here. Both
  // lowest-bit searches are carry chains, and the chain over the masked requests also
  // tells whether any of them is set.
  logic [ENDPOINTS-1:0] eligible, masked, pick, picked, after_last, nonempty;
  logic [ENDPOINTS:0]   masked_less, eligible_less;
  logic                 masked_none;

  always_comb begin
    for (int e = 0; e < ENDPOINTS; e++) begin
      eligible[e] = (nonempty[e] || (push[e] && !bypass_open[e])) && !picked[e] && (!outstanding[e] || freed[e]);
    end
  end

  assign masked        = eligible & after_last;
  assign masked_less   = {1'b0, masked} - 1'b1;
  assign eligible_less = {1'b0, eligible} - 1'b1;
  assign masked_none   = masked_less[ENDPOINTS];
  assign pick          = masked_none ? eligible & ~eligible_less[ENDPOINTS-1:0]
                                     : masked & ~masked_less[ENDPOINTS-1:0];

  // STAGES
  // P: pick registered; A: read address; R: block RAM read; D: delivery register,
  // which drives the entry bus. The one-hot endpoint of each stage is zero when the
  // stage is empty.
  localparam int RAW = $clog2(ENDPOINTS*DEPTH);
  logic [RAW-1:0]       read_address, pick_address;
  logic [ENDPOINTS-1:0] read_endpoint, data_endpoint;
  queue_entry_t         read_data;

  always_comb begin
    pick_address = '0;
    for (int e = 0; e < ENDPOINTS; e++) begin
      pick_address |= {RAW{picked[e]}} & {4'(e), read_pointer[e]};
    end
  end

  always_ff @(posedge clk) begin
    read_address <= pick_address;
    read_data    <= memory[read_address];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      nonempty      <= '0;
      outstanding   <= '0;
      idle          <= '1;
      data_idle     <= 1'b1;
      after_last    <= '0;
      picked        <= '0;
      read_endpoint <= '0;
      data_endpoint <= '0;
      deliver_valid <= '0;
    end else begin
      for (int e = 0; e < ENDPOINTS; e++) begin
        logic [AW:0] count_next;
        count_next     = bypass[e] ? '0 : count[e] + {{AW{1'b0}}, push[e]} - {{AW{1'b0}}, picked[e]};
        count[e]       <= count_next;
        nonempty[e]    <= count_next != '0;
        outstanding[e] <= picked[e] || bypass[e] || (outstanding[e] && !freed[e]);
        idle[e]        <= !push[e] && count[e] == '0 && (!outstanding[e] || freed[e]);
        if (push[e] && !bypass[e]) write_pointer[e] <= write_pointer[e] + 1'b1;
        // the address is formed from the pointer before this step
        if (picked[e]) read_pointer[e] <= read_pointer[e] + 1'b1;
      end
      if (!masked_none)                   after_last <= ~(masked ^ masked_less[ENDPOINTS-1:0]);
      else if (!eligible_less[ENDPOINTS]) after_last <= ~(eligible ^ eligible_less[ENDPOINTS-1:0]);
      picked        <= pick;
      read_endpoint <= picked;
      data_endpoint <= read_endpoint;
      data_idle     <= read_endpoint == '0;
      deliver_valid <= data_endpoint | bypass;
    end
  end

  always_ff @(posedge clk) begin
    deliver_entry <= (bypass != '0) ? push_entry : read_data;
  end

  always_comb begin
    for (int e = 0; e < ENDPOINTS; e++) begin
      room[e] = count[e] != DEPTH[AW:0];
      held[e] = count[e] != '0 || outstanding[e];
    end
  end

`ifndef SYNTHESIS
  // The classifier pushes to one endpoint at a time and only where it saw room. Its room
  // is a cycle old, which the memory relies on: a word freed by a pick is read at the
  // second edge after the pick, so a push on room that rose in this cycle would write
  // the word being read.
  logic [ENDPOINTS-1:0] room_before;

  always_ff @(posedge clk) room_before <= rst ? '1 : room;

  always_ff @(posedge clk) begin
    if (!rst && |(push & room & ~room_before))
      $error("queue_store: push on room that rose this cycle (endpoints %h)", push & room & ~room_before);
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
