// Network receive buffer of 24 KB, written a word at a time on the receive clock.
module link_rxbuf (
  input  logic        write_clk,
  input  logic        write,
  input  logic [12:0] write_address,
  input  logic [31:0] write_data,

  input  logic        read_clk,
  input  logic [11:0] read_address,    // word pair
  output logic [63:0] read_data        // two cycles after the address
);

  // Each column of 3,072 words is split into 2,048 words (2048 x 9 blocks) and
  // 1,024 words (1024 x 18 blocks). Both use every block in full, and the read
  // side then needs a 2:1 select instead of the 6:1 of 512 x 36 blocks.
  logic [31:0] even_low [2048];
  logic [31:0] odd_low  [2048];
  logic [31:0] even_high [1024];
  logic [31:0] odd_high  [1024];

  logic write_high;

  assign write_high = write_address[12];

  always_ff @(posedge write_clk) begin
    if (write && !write_address[0] && !write_high)
      even_low[write_address[11:1]] <= write_data;
    if (write && write_address[0] && !write_high)
      odd_low[write_address[11:1]] <= write_data;
    if (write && !write_address[0] && write_high)
      even_high[write_address[10:1]] <= write_data;
    if (write && write_address[0] && write_high)
      odd_high[write_address[10:1]] <= write_data;
  end

  logic [63:0] low_data, high_data;
  logic        high_selected;

  always_ff @(posedge read_clk) begin
    low_data      <= {even_low[read_address[10:0]], odd_low[read_address[10:0]]};
    high_data     <= {even_high[read_address[9:0]], odd_high[read_address[9:0]]};
    high_selected <= read_address[11];
    read_data     <= high_selected ? high_data : low_data;
  end

endmodule
