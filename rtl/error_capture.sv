// First error since the last clear, its fields, and a count of the errors after it.
module error_capture
  import tme_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,

  // registered taps
  input  logic [ENDPOINTS-1:0] refused,
  input  logic                 protocol_error,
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
  localparam int SOURCES = 7;

  error_report_t [SOURCES-1:0] reports;
  logic [3:0]                  refused_endpoint;

  always_comb begin
    refused_endpoint = '0;
    for (int e = ENDPOINTS - 1; e >= 0; e--) begin
      if (refused[e]) refused_endpoint = 4'(e);
    end
  end

  always_comb begin
    reports    = '0;
    reports[0] = '{valid: |refused, code: ERROR_REFUSED, endpoint: refused_endpoint, field0: '0, field1: '0};
    reports[1] = '{valid: protocol_error, code: ERROR_PROTOCOL, endpoint: '0, field0: '0, field1: '0};
    reports[2] = '{valid: ring_overflow, code: ERROR_RING_OVERFLOW, endpoint: ring_overflow_endpoint,
                   field0: '0, field1: '0};
    reports[3] = '{valid: event_lost, code: ERROR_EVENT_LOST, endpoint: '0, field0: '0, field1: '0};
    reports[4] = engine_report;
    reports[5] = '{valid: drop_valid, code: ERROR_DISABLED, endpoint: drop_endpoint,
                   field0: {29'd0, drop_kind},
                   field1: drop_blocks == '0 ? 32'd0 : {24'd0, drop_blocks, drop_block}};
    reports[6] = '{valid: count_lost, code: ERROR_COUNT_LOST, endpoint: '0,
                   field0: {30'd0, count_lost_source}, field1: '0};
  end

  // CHOICE
  // Registered once more, so that the capture sees only the chosen report and
  // the number of sources.
  error_report_t first;
  logic [3:0]    sources;

  always_ff @(posedge clk) begin
    if (rst) begin
      first   <= '0;
      sources <= '0;
    end else begin
      first   <= '0;
      sources <= '0;
      for (int s = SOURCES - 1; s >= 0; s--) begin
        if (reports[s].valid) first <= reports[s];
      end
      sources <= 4'($countones({reports[6].valid, reports[5].valid, reports[4].valid, reports[3].valid,
                                reports[2].valid, reports[1].valid, reports[0].valid}));
    end
  end

  // CAPTURE
  // A report in the cycle of a clear is the first one after it.
  logic        holding;
  logic [3:0]  counted;
  logic [32:0] later_sum;

  assign holding   = capture.valid && !clear;
  assign counted   = holding ? sources : sources - {3'd0, first.valid};
  assign later_sum = {1'b0, holding ? later : 32'd0} + {29'd0, counted};

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= '0;
      later   <= '0;
    end else begin
      if (!holding)
        capture <= first;
      later <= later_sum[32] ? '1 : later_sum[31:0];
    end
  end

  assign report_valid    = first.valid;
  assign report_code     = first.code;
  assign report_endpoint = first.endpoint;
  assign report_sources  = sources;

endmodule
