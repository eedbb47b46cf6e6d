// Two-flop synchronizer for single bits and quasi-static buses.
module cdc_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] source,
  output logic [WIDTH-1:0] synced
);

  (* async_reg = "true" *) logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage  <= RESET;
      synced <= RESET;
    end else begin
      stage  <= source;
      synced <= stage;
    end
  end

endmodule
