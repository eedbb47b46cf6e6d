// Reset synchronizer with asynchronous assertion and two-flop release.
module cdc_reset (
  input  logic clk,
  input  logic rst_async,
  output logic rst
);

  (* async_reg = "true" *) logic stage;

  // Synthesis would merge the synchronizers of one clock and source into one pair, shared
  // by units at opposite edges of the device, so each instance keeps its own.
  (* keep *)
  always_ff @(posedge clk or posedge rst_async) begin
    if (rst_async) begin
      stage <= 1'b1;
      rst   <= 1'b1;
    end else begin
      stage <= 1'b0;
      rst   <= stage;
    end
  end

endmodule
