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
  // step a cycle, so exactly one Gray bit changes per source cycle. The Gray
  // register is loaded from the next published value, in the same edge as
  // the published register itself.
  logic [WIDTH-1:0] published, gray;

  if (FOLLOW) begin : g_follow
    logic [WIDTH-1:0] published_next;

    assign published_next = published + WIDTH'(published != source_count);

    always_ff @(posedge source_clk) begin
      if (source_rst) begin
        published <= '0;
        gray      <= '0;
      end else begin
        published <= published_next;
        gray      <= published_next ^ (published_next >> 1);
      end
    end
  end else begin : g_direct
    assign published = source_count;

    always_ff @(posedge source_clk) begin
      if (source_rst)
        gray <= '0;
      else
        gray <= published ^ (published >> 1);
    end
  end

  // DESTINATION
  // The count is decoded straight from the second synchronizer stage, which
  // is a destination register, so the decode is an ordinary destination path
  // and needs no register of its own.
  logic [WIDTH-1:0] gray_synced;

  cdc_sync #(.WIDTH(WIDTH)) u_sync (
    .clk(destination_clk), .rst(destination_rst),
    .source(gray), .synced(gray_synced)
  );

  always_comb begin
    destination_count[WIDTH-1] = gray_synced[WIDTH-1];
    for (int bit_index = WIDTH - 2; bit_index >= 0; bit_index--)
      destination_count[bit_index] = destination_count[bit_index+1] ^ gray_synced[bit_index];
  end

endmodule
