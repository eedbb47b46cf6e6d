// Per-endpoint rings of unexpected host buffers, refilled by UBUF_ADD.
module landing_rings
  import tme_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         ubuf_add_valid,
  output logic         ubuf_add_ready,
  input  logic [3:0]   ubuf_add_endpoint,
  input  logic [15:0]  ubuf_add_size,
  input  logic [47:0]  ubuf_add_address,

  output logic [15:0]  ubuf_available,
  input  logic         ubuf_take_valid,
  input  logic [3:0]   ubuf_take_endpoint,
  output logic         ubuf_take_done,
  output logic [47:0]  ubuf_address,
  output logic [15:0]  ubuf_size,
  output logic [5:0]   ubuf_ring_index,

  output logic         ring_overflow,
  output logic [3:0]   ring_overflow_endpoint
);

  localparam int RING_ENTRIES = 64;

  // POINTER CLEARING
  // The pointers live in distributed RAM, which has no reset, so after reset every ring's
  // pointers are written to zero, one ring a cycle, before an address is accepted.
  logic       clearing;
  logic [3:0] clear_endpoint;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing       <= 1'b1;
      clear_endpoint <= '0;
    end else if (clearing) begin
      clearing       <= clear_endpoint != 4'(ENDPOINTS - 1);
      clear_endpoint <= clear_endpoint + 4'd1;
    end
  end

  assign ubuf_add_ready = !rst && !clearing;

  // RING POINTERS
  // One bit above the ring index tells a full ring from an empty one. Each pointer has
  // one writer, the add for the tail and the take for the head, and is also read at the
  // other side's endpoint to keep the full and available flags.
  logic [6:0]           tail_memory [ENDPOINTS];
  logic [6:0]           head_memory [ENDPOINTS];
  logic [6:0]           take_head, take_tail, head_step;
  logic                 take_empties;
  logic [ENDPOINTS-1:0] ring_full;

  assign take_head = head_memory[ubuf_take_endpoint];
  assign take_tail = tail_memory[ubuf_take_endpoint];
  assign head_step = take_head + 7'd1;

  // ADD STAGE
  // An address is taken into a register stage together with its ring's pointers and full
  // flag, so the stage works from flops. They are the values the ring will have when the
  // stage runs: the add ahead may move the tail and fill the ring, and a take in the same
  // cycle moves the head and frees the ring again.
  logic        add_valid, add_full, add_write, add_fills;
  logic [3:0]  add_endpoint;
  logic [6:0]  add_tail, add_head, tail_step;
  logic [63:0] add_entry;
  logic        same_add, same_take;

  assign same_add  = add_write && add_endpoint == ubuf_add_endpoint;
  assign same_take = ubuf_take_valid && ubuf_take_endpoint == ubuf_add_endpoint;

  always_ff @(posedge clk) begin
    if (rst) add_valid <= 1'b0;
    else     add_valid <= ubuf_add_valid && ubuf_add_ready;
    add_full     <= (ring_full[ubuf_add_endpoint] || (same_add && add_fills)) && !same_take;
    add_tail     <= same_add ? tail_step : tail_memory[ubuf_add_endpoint];
    add_head     <= same_take ? head_step : head_memory[ubuf_add_endpoint];
    add_endpoint <= ubuf_add_endpoint;
    add_entry    <= {ubuf_add_size, ubuf_add_address};
  end

  assign add_write = add_valid && !add_full;
  assign tail_step = add_tail + 7'd1;

  // The ring fills when the tail steps onto the head of the next lap. The check is made
  // bit by bit without a carry chain: bit i of the tail plus one matches the head exactly
  // when the carry that bit i needs is the carry that bit i-1 produces.
  logic [6:0] lap_head;
  logic [6:0] carry_in;

  assign lap_head = {~add_head[6], add_head[5:0]};
  assign carry_in = add_tail ^ lap_head ^ 7'd1;

  always_comb begin
    add_fills = !carry_in[0];
    for (int i = 1; i < 7; i++) add_fills = add_fills && carry_in[i] == (add_tail[i-1] && !lap_head[i-1]);
  end

  assign take_empties = head_step == take_tail;

  always_ff @(posedge clk) begin
    if (clearing)       tail_memory[clear_endpoint] <= '0;
    else if (add_write) tail_memory[add_endpoint]   <= tail_step;
  end

  always_ff @(posedge clk) begin
    if (clearing)             head_memory[clear_endpoint]     <= '0;
    else if (ubuf_take_valid) head_memory[ubuf_take_endpoint] <= head_step;
  end

  // An add and a take of one ring in the same cycle leave it neither full nor empty. An add
  // is written only to a ring that is not full.
  logic [ENDPOINTS-1:0] add_hit, take_hit;

  always_comb begin
    for (int e = 0; e < ENDPOINTS; e++) begin
      add_hit[e]  = add_write && add_endpoint == 4'(e);
      take_hit[e] = ubuf_take_valid && ubuf_take_endpoint == 4'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_full      <= '0;
      ubuf_available <= '0;
    end else begin
      ring_full      <= (ring_full | (add_hit & {ENDPOINTS{add_fills}})) & ~take_hit;
      ubuf_available <= (ubuf_available & ~(take_hit & {ENDPOINTS{take_empties}})) | add_hit;
    end
  end

  // A full ring drops the address and reports it, so the host stream never stalls here.
  always_ff @(posedge clk) begin
    ring_overflow          <= !rst && add_valid && add_full;
    ring_overflow_endpoint <= add_endpoint;
  end

  // RING MEMORY
  logic [63:0] ring [0:ENDPOINTS*RING_ENTRIES-1];
  logic [63:0] ring_read;

  always_ff @(posedge clk) begin
    if (add_write) ring[{add_endpoint, add_tail[5:0]}] <= add_entry;
  end

  always_ff @(posedge clk) begin
    ring_read <= ring[{ubuf_take_endpoint, take_head[5:0]}];
  end

  // TAKE ANSWER
  logic       take_pending;
  logic [5:0] take_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_pending   <= 1'b0;
      ubuf_take_done <= 1'b0;
    end else begin
      take_pending   <= ubuf_take_valid;
      ubuf_take_done <= take_pending;
    end
    take_index      <= take_head[5:0];
    ubuf_ring_index <= take_index;
    ubuf_size       <= ring_read[63:48];
    ubuf_address    <= ring_read[47:0];
  end

endmodule
