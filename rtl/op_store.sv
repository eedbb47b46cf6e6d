// Operation store: per-endpoint FIFOs of the fields that do not travel through the match units.
module op_store
  import tme_pkg::*;
#(
  parameter int DEPTH = 32             // per endpoint; credits allow 16 network frames and 8 host operations
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  write_valid,
  input  logic [3:0]            write_endpoint,
  input  op_store_entry_t       write_entry,
  output logic [15:0]           space,

  input  logic [15:0]           lookup_select, // read_select of the next cycle
  input  logic [15:0]           read_select,   // one-hot endpoint, or zero
  input  logic [3:0]            read_endpoint,
  output op_store_entry_t       read_entry,    // one cycle after read
  output logic [15:0]           filled
);

  localparam int AW = $clog2(DEPTH);

  // An entry is read at least two cycles after it was written, so the block RAM needs no
  // bypass for a read of the word being written.
  (* no_rw_check *) op_store_entry_t memory [16*DEPTH];

  // POINTERS
  // The pointers live in distributed RAM and are only looked up for the endpoint being
  // written and the endpoint being read. The RAM is not reset, so a pointer reads as zero
  // until its endpoint's first write or read after reset. Whether it has moved is looked
  // up a cycle ahead, from the write as it arrives and from lookup_select, to keep the
  // flags off the block RAM address.
  logic [AW:0] write_pointer_memory [16];
  logic [AW:0] read_pointer_memory  [16];
  logic [15:0] write_moved, read_moved;

  logic            read_valid;
  logic            input_valid, input_write_moved, input_read_moved, read_moved_ahead;
  logic [3:0]      input_endpoint;
  op_store_entry_t input_entry;
  logic [AW:0]     write_side_write, write_side_read;   // pointers of the written endpoint
  logic [AW:0]     read_side_write, read_side_read;     // pointers of the read endpoint

  assign read_valid = read_select != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      write_moved <= '0;
      read_moved  <= '0;
    end else begin
      input_valid <= write_valid;
      if (write_valid) write_moved[write_endpoint] <= 1'b1;
      read_moved <= read_moved | read_select;
    end
    input_write_moved <= write_moved[write_endpoint];
    input_read_moved  <= read_moved[write_endpoint] || (read_valid && read_endpoint == write_endpoint);
    read_moved_ahead  <= |((read_moved | read_select) & lookup_select);
    input_endpoint    <= write_endpoint;
    input_entry       <= write_entry;
  end

  assign write_side_read  = input_read_moved ? read_pointer_memory[input_endpoint] : '0;
  assign write_side_write = input_write_moved ? write_pointer_memory[input_endpoint] : '0;
  assign read_side_read   = read_moved_ahead ? read_pointer_memory[read_endpoint] : '0;
  assign read_side_write  = |(write_moved & read_select) ? write_pointer_memory[read_endpoint] : '0;

  always_ff @(posedge clk) begin
    if (input_valid) write_pointer_memory[input_endpoint] <= write_side_write + 1'b1;
    if (read_valid)  read_pointer_memory[read_endpoint]   <= read_side_read + 1'b1;
  end

  // DATA
  // The write is staged once more with its full address, so the pointer lookup stays off
  // the block RAM address. An entry is read only after its operation has been through a
  // match unit, long after the write.
  logic                  staged_valid;
  logic [AW+3:0]         staged_address;
  op_store_entry_t       staged_entry;

  always_ff @(posedge clk) begin
    if (rst) staged_valid <= 1'b0;
    else     staged_valid <= input_valid;
    staged_address <= {input_endpoint, write_side_write[AW-1:0]};
    staged_entry   <= input_entry;
  end

  always_ff @(posedge clk) begin
    if (staged_valid) memory[staged_address] <= staged_entry;
    read_entry <= memory[{read_endpoint, read_side_read[AW-1:0]}];
  end

  // SPACE AND FILL FLAGS
  // The pointers looked up for a write and a read are registered, and the flags are set
  // from them in the next cycle, so a write shows in space three cycles after write_valid.
  // The classifier decides on space that is a cycle old, registers its write and leaves two
  // cycles between writes, so at most two of its writes are not yet seen and two entries
  // are kept back. A result never arrives within a few cycles of its entry, so the later
  // fill flag costs nothing. A read always finds at least one entry, so a write together
  // with a read of the same endpoint leaves it filled.
  logic              written, both;
  logic [3:0]        written_endpoint;
  logic [15:0]       read_done;
  logic [AW:0]       written_write, written_read, read_write, read_read;
  logic [AW:0]       written_fill, read_fill;   // before the registered events

  always_ff @(posedge clk) begin
    if (rst) begin
      written   <= 1'b0;
      read_done <= '0;
    end else begin
      written   <= input_valid;
      read_done <= read_select;
    end
    both             <= input_valid && read_valid && input_endpoint == read_endpoint;
    written_endpoint <= input_endpoint;
    written_write    <= write_side_write;
    written_read     <= write_side_read;
    read_write       <= read_side_write;
    read_read        <= read_side_read;
  end

`ifndef SYNTHESIS
  // A write within two cycles of the last one would not yet show in space, and the two entries
  // kept back would no longer cover the writes the classifier cannot see.
  always_ff @(posedge clk) begin
    if (!rst && write_valid && (input_valid || written))
      $error("op_store: writes %0d cycles apart, the space flag needs at least 3", input_valid ? 1 : 2);
  end
`endif

  assign written_fill = written_write - written_read;
  assign read_fill    = read_write - read_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      space  <= '1;
      filled <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (written && written_endpoint == 4'(e)) begin
          space[e]  <= written_fill < (AW+1)'(both ? DEPTH - 2 : DEPTH - 3);
          filled[e] <= 1'b1;
        end else if (read_done[e]) begin
          space[e]  <= read_fill < (AW+1)'(DEPTH - 1);
          filled[e] <= read_fill != (AW+1)'(1);
        end
      end
    end
  end

endmodule
