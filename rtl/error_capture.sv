// First error since the last clear, its fields, and a count of the errors after it.
module error_capture
  import tme_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,

  // registered taps
  input  logic [ENDPOINTS-1:0] refused,
  input  logic                 ring_overflow,
  input  logic [3:0]           ring_overflow_endpoint,
  input  logic                 event_lost,
  input  error_report_t        engine_report,
  input  logic                 drop_valid,
  input  logic [3:0]           drop_endpoint,
  input  op_kind_t             drop_kind,
  input  logic [3:0]           drop_blocks,
  input  logic [3:0]           drop_block,
  input  logic                 count_lost,
  input  logic [1:0]           count_lost_source,

  output error_report_t        capture,         // valid while an error is held
  output logic [31:0]          later,

  // every cycle with a report, for the trace
  output logic                 report_valid,
  output logic [7:0]           report_code,
  output logic [3:0]           report_endpoint,
  output logic [3:0]           report_sources
);

  // REPORTS
  // The sources are listed by code, so the first one present has the lowest.
  // The refusals are reduced to the lowest endpoint in a stage of their own,
  // and the other sources wait beside them.
  localparam int SOURCES = 6;

  error_report_t [SOURCES-1:0] reports;
  error_report_t [SOURCES-1:1] held;
  logic [3:0]                  refused_endpoint;
  logic                        refused_any;

  always_ff @(posedge clk) begin
    refused_endpoint <= '0;
    for (int e = ENDPOINTS - 1; e >= 0; e--) begin
      if (refused[e]) refused_endpoint <= 4'(e);
    end
    refused_any <= !rst && |refused;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held[1] <= {ring_overflow, ERROR_RING_OVERFLOW, ring_overflow_endpoint, 64'd0};
      held[2] <= {event_lost, ERROR_EVENT_LOST, 4'd0, 64'd0};
      held[3] <= engine_report;
      held[4] <= {drop_valid, ERROR_DISABLED, drop_endpoint, 29'd0, drop_kind,
                  drop_blocks == '0 ? 32'd0 : {24'd0, drop_blocks, drop_block}};
      held[5] <= {count_lost, ERROR_COUNT_LOST, 4'd0, 30'd0, count_lost_source, 32'd0};
    end
  end

  assign reports = {held, refused_any, ERROR_REFUSED, refused_endpoint, 64'd0};

  // CHOICE
  // The lowest report present is selected by an AND-OR and registered with the
  // number of sources, so the capture sees only these.
  error_report_t chosen, first;
  logic [3:0]    sources;

  always_comb begin
    logic seen;
    seen   = 1'b0;
    chosen = '0;
    for (int s = 0; s < SOURCES; s++) begin
      chosen = chosen | (reports[s] & {$bits(error_report_t){reports[s].valid && !seen}});
      seen   = seen || reports[s].valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first   <= '0;
      sources <= '0;
    end else begin
      first   <= chosen;
      sources <= 4'($countones({reports[5].valid, reports[4].valid, reports[3].valid,
                                reports[2].valid, reports[1].valid, reports[0].valid}));
    end
  end

  // CAPTURE
  // A report in the cycle of a clear is the first one after it. The count of
  // later errors is added a cycle after the capture, so it lags by one cycle.
  logic        holding, restart;
  logic [3:0]  counted;
  logic [32:0] later_sum;

  assign holding   = capture.valid && !clear;
  assign later_sum = {1'b0, restart ? 32'd0 : later} + {29'd0, counted};

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= '0;
      later   <= '0;
      counted <= '0;
      restart <= 1'b1;
    end else begin
      if (!holding)
        capture <= first;
      counted <= holding ? sources : sources - {3'd0, first.valid};
      restart <= !holding;
      later   <= later_sum[32] ? '1 : later_sum[31:0];
    end
  end

  assign report_valid    = first.valid;
  assign report_code     = first.code;
  assign report_endpoint = first.endpoint;
  assign report_sources  = sources;

endmodule
