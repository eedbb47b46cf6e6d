// Asynchronous FIFO whose writer places a frame's entries first and publishes them on commit.
module link_commit_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 64,
  /* verilator lint_off UNUSEDPARAM */
  parameter     RAM_STYLE = "auto"   // read by synthesis only
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                      write_clk,
  input  logic                      write_rst,
  input  logic                      write,
  input  logic [$clog2(DEPTH)-1:0]  write_offset,   // from the first uncommitted entry
  input  logic [WIDTH-1:0]          write_data,
  input  logic                      commit,
  input  logic [$clog2(DEPTH):0]    commit_count,
  output logic [$clog2(DEPTH):0]    room,

  input  logic                      read_clk,
  input  logic                      read_rst,
  input  logic                      read_drain,
  output logic                      read_valid,
  input  logic                      read_ready,
  output logic [WIDTH-1:0]          read_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  (* ram_style = RAM_STYLE *) logic [WIDTH-1:0] memory [DEPTH];

  // WRITE SIDE
  // Entries past the committed pointer are invisible to the reader, so a
  // frame that fails its check is dropped by not committing it.
  logic [ADDRESS_BITS:0] committed, read_pointer_synced;

  // DEPTH is a power of two, so adding it to the read pointer flips its top bit.
  assign room = {~read_pointer_synced[ADDRESS_BITS], read_pointer_synced[ADDRESS_BITS-1:0]} - committed;

  always_ff @(posedge write_clk) begin
    if (write_rst)
      committed <= '0;
    else if (commit)
      committed <= committed + commit_count;
  end

  always_ff @(posedge write_clk) begin
    if (write)
      memory[committed[ADDRESS_BITS-1:0] + write_offset] <= write_data;
  end

  // READ SIDE
  logic [ADDRESS_BITS:0] read_pointer, committed_synced;
  logic                  available;

  assign available = read_pointer != committed_synced;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_pointer <= '0;
      read_valid   <= 1'b0;
    end else if (read_drain) begin
      read_pointer <= committed_synced;
      read_valid   <= 1'b0;
    end else begin
      if (read_valid && read_ready)
        read_valid <= 1'b0;
      if (available && (!read_valid || read_ready)) begin
        read_pointer <= read_pointer + 1'b1;
        read_valid   <= 1'b1;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (available && (!read_valid || read_ready))
      read_data <= memory[read_pointer[ADDRESS_BITS-1:0]];
  end

  // POINTER CROSSINGS
  cdc_gray #(.WIDTH(ADDRESS_BITS + 1)) u_committed (
    .source_clk(write_clk), .source_rst(write_rst), .source_count(committed),
    .destination_clk(read_clk), .destination_rst(read_rst), .destination_count(committed_synced)
  );

  cdc_gray #(.WIDTH(ADDRESS_BITS + 1)) u_read_pointer (
    .source_clk(read_clk), .source_rst(read_rst), .source_count(read_pointer),
    .destination_clk(write_clk), .destination_rst(write_rst), .destination_count(read_pointer_synced)
  );

endmodule
