// Asynchronous FIFO with Gray-coded pointers in distributed RAM.
module cdc_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic [$clog2(DEPTH):0] write_free,  // entries free as the writer sees them, never more than are

  input  logic             read_clk,
  input  logic             read_rst,
  input  logic             read_drain,   // discard entries, one a cycle
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  typedef logic [ADDRESS_BITS:0] pointer_t;

  function automatic pointer_t gray_of(input pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // WRITE SIDE
  // Every pointer steps by one, so its Gray code crosses directly. The FIFO is
  // full when the two Gray codes differ in exactly their two top bits. The
  // write pointer crosses one cycle after the entry is written, and the reader
  // registers the entry two read cycles after its first synchronizer stage
  // takes the pointer, which leaves the distributed RAM 24 ns to settle.
  pointer_t write_pointer, write_next, write_gray, write_gray_held, read_gray_synced;
  logic     take;

  assign write_next  = write_pointer + 1'b1;
  assign write_ready = write_gray != (read_gray_synced ^ pointer_t'(3 << (ADDRESS_BITS - 1)));
  assign take        = write_valid && write_ready;

  // The free count reads the synchronized read pointer, which lags the reader,
  // so it can only be too low.
  function automatic pointer_t binary_of(input pointer_t gray);
    binary_of = gray;
    for (int b = ADDRESS_BITS - 1; b >= 0; b--)
      binary_of[b] = binary_of[b + 1] ^ gray[b];
  endfunction

  assign write_free = pointer_t'(DEPTH) - (write_pointer - binary_of(read_gray_synced));

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (take) begin
      write_pointer <= write_next;
      write_gray    <= gray_of(write_next);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst)
      write_gray_held <= '0;
    else
      write_gray_held <= write_gray;
  end

  always_ff @(posedge write_clk) begin
    if (take)
      memory[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
  end

  // READ SIDE
  // An entry is taken when the output register is free or being read, and
  // while draining it is taken and dropped.
  pointer_t read_pointer, read_next, read_gray, write_gray_synced;
  logic     pop;

  assign read_next = read_pointer + 1'b1;
  assign pop       = read_gray != write_gray_synced && (read_drain || !read_valid || read_ready);

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_valid   <= 1'b0;
    end else begin
      read_valid <= !read_drain && (pop || (read_valid && !read_ready));
      if (pop) begin
        read_pointer <= read_next;
        read_gray    <= gray_of(read_next);
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (pop)
      read_data <= memory[read_pointer[ADDRESS_BITS-1:0]];
  end

  // POINTER CROSSINGS
  cdc_sync #(.WIDTH(ADDRESS_BITS + 1)) u_write_gray (
    .clk(read_clk), .rst(read_rst), .source(write_gray_held), .synced(write_gray_synced)
  );

  cdc_sync #(.WIDTH(ADDRESS_BITS + 1)) u_read_gray (
    .clk(write_clk), .rst(write_rst), .source(read_gray), .synced(read_gray_synced)
  );

endmodule
