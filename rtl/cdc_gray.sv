// Counter crossing in Gray code, stepping one count a cycle toward its target.
module cdc_gray #(
  parameter int WIDTH  = 8,
  parameter bit FOLLOW = 1'b1   // 0 when the source count itself steps by at most one
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic [WIDTH-1:0] source_count,
  input  logic             destination_clk,
  input  logic             destination_rst,
  output logic [WIDTH-1:0] destination_count
);

  // SOURCE
  // The target may jump by any amount. The published value follows it one
  // step a cycle, so exactly one Gray bit changes per source cycle.
  logic [WIDTH-1:0] published, gray;

  if (FOLLOW) begin : g_follow
    always_ff @(posedge source_clk) begin
      if (source_rst)
        published <= '0;
      else if (published != source_count)
        published <= published + 1'b1;
    end
  end else begin : g_direct
    assign published = source_count;
  end

  always_ff @(posedge source_clk) begin
    if (source_rst)
      gray <= '0;
    else
      gray <= published ^ (published >> 1);
  end

  // DESTINATION
  logic [WIDTH-1:0] gray_synced, binary;

  cdc_sync #(.WIDTH(WIDTH)) u_sync (
    .clk(destination_clk), .rst(destination_rst),
    .source(gray), .synced(gray_synced)
  );

  always_comb begin
    binary[WIDTH-1] = gray_synced[WIDTH-1];
    for (int bit_index = WIDTH - 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ gray_synced[bit_index];
  end

  always_ff @(posedge destination_clk) begin
    if (destination_rst)
      destination_count <= '0;
    else
      destination_count <= binary;
  end

endmodule
