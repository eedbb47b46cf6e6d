// Event pulses counted in their own domain and handed over as a step count a destination cycle.
module cdc_count #(
  parameter int CHANNELS = 1
) (
  input  logic                     source_clk,
  input  logic                     source_rst,
  input  logic [CHANNELS-1:0]      source_event,
  input  logic                     destination_clk,
  input  logic                     destination_rst,
  output logic [CHANNELS-1:0][1:0] destination_step
);

  // Each count steps by at most one a source cycle, so it crosses without a
  // follower. A destination cycle sees at most two source edges at 100 ppm,
  // plus one held back by the synchronizer, so four bits leave no doubt.
  localparam int WIDTH = 4;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [WIDTH-1:0] count, crossed, seen, step;

    always_ff @(posedge source_clk) begin
      if (source_rst)
        count <= '0;
      else if (source_event[c])
        count <= count + 1'b1;
    end

    cdc_gray #(.WIDTH(WIDTH), .FOLLOW(1'b0)) u_gray (
      .source_clk(source_clk), .source_rst(source_rst), .source_count(count),
      .destination_clk(destination_clk), .destination_rst(destination_rst), .destination_count(crossed)
    );

    assign step = crossed - seen;

    always_ff @(posedge destination_clk) begin
      if (destination_rst) begin
        seen                <= '0;
        destination_step[c] <= '0;
      end else begin
        seen                <= crossed;
        destination_step[c] <= step[1:0];
      end
    end

`ifndef SYNTHESIS
    always_ff @(posedge destination_clk) begin
      if (!destination_rst && step > 4'd3)
        $error("cdc_count: channel %0d stepped by %0d in one cycle", c, step);
    end
`endif
  end

endmodule
