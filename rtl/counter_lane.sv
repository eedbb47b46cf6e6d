// Saturating 32-bit counters in block RAM, one increment or read a cycle by read-modify-write.
module counter_lane #(
  parameter int ADDRESS_BITS = 7
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    clear,
  input  logic                    op_valid,
  input  logic                    op_increment,    // a read when low
  input  logic [ADDRESS_BITS-1:0] op_address,
  output logic                    read_valid,
  output logic [31:0]             read_value
);

  localparam int WORDS = 2 ** ADDRESS_BITS;

  typedef struct packed {
    logic                    valid;
    logic                    increment;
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
  write_t      last_write;
  logic [31:0] previous_value;

  always_ff @(posedge clk) begin
    ram_data <= memory[op_address];
  end

  // FORWARDING
  // An operation reads the block RAM one cycle before the write of the one
  // ahead of it and in the cycle of the write of the one two ahead, so it takes
  // either value from the write registers instead. The compares are made while
  // the block RAM reads.
  logic hit_last, hit_previous, was_stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_op <= '0;
      data_op <= '0;
    end else begin
      read_op <= '{valid: op_valid, increment: op_increment, address: op_address};
      data_op <= read_op;
    end
    data_held    <= ram_data;
    hit_last     <= !clear && data_op.valid && data_op.increment && data_op.address == read_op.address;
    hit_previous <= !clear && last_write.valid && last_write.address == read_op.address;
    was_stale    <= clear || stale[read_op.address];
  end

  // SUM
  logic [31:0] base, next_value;
  logic [32:0] sum;
  logic        write;

  always_comb begin
    if (hit_last)
      base = last_write.value;
    else if (hit_previous)
      base = previous_value;
    else if (was_stale)
      base = '0;
    else
      base = data_held;
  end

  assign sum        = {1'b0, base} + 33'd1;
  assign next_value = sum[32] ? base : sum[31:0];
  assign write      = data_op.valid && data_op.increment;

  always_ff @(posedge clk) begin
    if (write)
      memory[data_op.address] <= next_value;
  end

  always_ff @(posedge clk) begin
    if (rst || clear)
      last_write <= '0;
    else
      last_write <= '{valid: write, address: data_op.address, value: next_value};
    previous_value <= last_write.value;
  end

  always_ff @(posedge clk) begin
    if (rst || clear)
      stale <= '1;
    else if (write)
      stale[data_op.address] <= 1'b0;
  end

  // READ RESULT
  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= data_op.valid && !data_op.increment;
    read_value <= base;
  end

endmodule
