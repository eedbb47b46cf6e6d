// Saturating 32-bit counters in block RAM, one addition or read a cycle by read-modify-write.
module counter_lane #(
  parameter int ADDRESS_BITS = 7,
  parameter int AMOUNT_BITS  = 5
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    clear,
  input  logic                    op_valid,
  input  logic [AMOUNT_BITS-1:0]  op_amount,       // 0 reads the counter
  input  logic [ADDRESS_BITS-1:0] op_address,
  output logic                    read_valid,
  output logic [31:0]             read_value
);

  localparam int WORDS = 2 ** ADDRESS_BITS;

  typedef struct packed {
    logic                    valid;
    logic [AMOUNT_BITS-1:0]  amount;
    logic [ADDRESS_BITS-1:0] address;
  } op_t;

  typedef struct packed {
    logic                    valid;
    logic [ADDRESS_BITS-1:0] address;
    logic [31:0]             value;
  } write_t;

  (* ram_style = "block", no_rw_check *) logic [31:0] memory [WORDS];

  // A clear marks every word stale instead of writing it, so it takes one cycle
  // and no event after it is lost. A stale word reads as zero until written.
  logic [WORDS-1:0] stale;

  // READ
  op_t         read_op, data_op;
  logic [31:0] ram_data, data_held;
  write_t      last_write, previous_write;

  // The stale bit is looked up in two steps, the first as the block RAM is
  // read, which sees the same writes.
  localparam int GROUPS = WORDS / 16;

  logic [GROUPS-1:0] stale_group;

  always_ff @(posedge clk) begin
    ram_data <= memory[op_address];
    for (int g = 0; g < GROUPS; g++)
      stale_group[g] <= clear || stale[16 * g + int'(op_address[3:0])];
  end

  // FORWARDING
  // A sum is registered before it is written, so an operation reads the block
  // RAM before the writes of the three operations ahead of it have landed (the
  // third in the same cycle). The one directly ahead never adds to the same
  // word, because the schedulers leave a cycle between two additions to one
  // word. The other two are still in the write registers while the operation
  // reads, so their sums with its amount are formed then.
  logic        hit_two, hit_three, was_stale;
  logic [31:0] two_next, three_next;

  function automatic logic [31:0] plus(input logic [31:0] value, input logic [AMOUNT_BITS-1:0] amount);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(amount);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      read_op <= '0;
      data_op <= '0;
    end else begin
      read_op <= {op_valid, op_amount, op_address};
      data_op <= read_op;
    end
    data_held  <= ram_data;
    hit_two    <= !clear && last_write.valid && last_write.address == read_op.address;
    hit_three  <= !clear && previous_write.valid && previous_write.address == read_op.address;
    two_next   <= plus(last_write.value, read_op.amount);
    three_next <= plus(previous_write.value, read_op.amount);
    was_stale  <= clear || stale_group[read_op.address[ADDRESS_BITS-1:4]];
  end

  // SUM
  logic [31:0] next_value;
  logic        write;

  always_comb begin
    if (hit_two)
      next_value = two_next;
    else if (hit_three)
      next_value = three_next;
    else if (was_stale)
      next_value = 32'(data_op.amount);
    else
      next_value = plus(data_held, data_op.amount);
  end

  assign write = data_op.valid && data_op.amount != '0;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      last_write     <= '0;
      previous_write <= '0;
    end else begin
      last_write     <= {write, data_op.address, next_value};
      previous_write <= last_write;
    end
  end

  always_ff @(posedge clk) begin
    if (last_write.valid)
      memory[last_write.address] <= last_write.value;
  end

  always_ff @(posedge clk) begin
    if (rst || clear)
      stale <= '1;
    else if (last_write.valid)
      stale[last_write.address] <= 1'b0;
  end

  // READ RESULT
  // A read takes no forwarded value, so it misses increments still on their
  // way to the block RAM.
  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= data_op.valid && data_op.amount == '0;
    read_value <= was_stale ? '0 : data_held;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && op_valid && op_amount != '0 && read_op.valid && read_op.amount != '0 && read_op.address == op_address)
      $error("counter_lane: word %0d added to in two consecutive cycles", op_address);
  end
`endif

endmodule
