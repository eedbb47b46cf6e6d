// Register block testbench: counters, error capture and trace read back against a model.
`timescale 1ns / 1ps

module tb_reg_block;
  import tme_pkg::*;

  // CLOCK AND DUT
  logic clk = 1'b0, rst = 1'b1;

  always #4 clk = !clk;

  logic                        reg_request_valid = 1'b0, reg_request_ready, reg_request_write = 1'b0;
  logic [7:0]                  reg_request_tag = '0;
  logic [15:0]                 reg_request_address = '0;
  logic [31:0]                 reg_request_data = '0;
  logic                        reply_valid, reply_ready = 1'b1, reply_refused;
  logic [7:0]                  reply_tag;
  logic [15:0]                 reply_address;
  logic [31:0]                 reply_data;
  logic [ENDPOINTS-1:0]        endpoint_enable;
  logic [31:0]                 eager_threshold, salt;
  logic [MATCH_UNITS-1:0][9:0] split;
  logic                        net_retrain_request, host_retrain_request, core_reset_request;
  logic                        net_link_up = 1'b0, host_link_up = 1'b0, net_retrain_done = 1'b0;
  logic [1:0][LINK_COUNT_KINDS-1:0][1:0] link_steps = '0;
  logic                        op_valid = 1'b0;
  logic [3:0]                  op_endpoint = '0;
  op_kind_t                    op_kind = OP_EAGER;
  logic [14:0]                 op_handle = '0;
  logic [13:0]                 op_tag = '0;
  logic                        drop_valid = 1'b0;
  logic [3:0]                  drop_endpoint = '0, drop_blocks = '0, drop_block = '0;
  op_kind_t                    drop_kind = OP_EAGER;
  logic [ENDPOINTS-1:0]        result_valid = '0, result_ready = '0;
  match_result_t [ENDPOINTS-1:0] result = '0;
  logic                        get_valid = 1'b0, get_ready = 1'b0;
  logic [15:0]                 get_tag = '0;
  logic [8:0]                  get_bytes = '0;
  logic                        land_valid = 1'b0, land_ready = 1'b0;
  land_op_t                    land_op = LAND_PAYLOAD;
  logic [3:0]                  land_endpoint = '0, land_flags = '0;
  logic [8:0]                  land_bytes = '0;
  logic [14:0]                 land_handle = '0;
  logic                        net_frame_valid = 1'b0, net_frame_ready = 1'b0;
  logic [9:0]                  net_frame_start = '0;
  logic [6:0]                  net_frame_length = '0;
  count_event_t [1:0]          engine_counts = '0;
  logic [ENDPOINTS-1:0]        match_refused = '0;
  logic                        ring_overflow = 1'b0, event_lost = 1'b0;
  logic [3:0]                  ring_overflow_endpoint = '0;
  error_report_t               engine_error = '0;
  logic                        error_seen;

  reg_block dut (
    .clk, .rst,
    .reg_request_valid, .reg_request_ready, .reg_request_write, .reg_request_tag, .reg_request_address,
    .reg_request_data,
    .reply_valid, .reply_ready, .reply_tag, .reply_refused, .reply_address, .reply_data,
    .endpoint_enable, .eager_threshold, .salt, .split,
    .net_retrain_request, .host_retrain_request, .core_reset_request,
    .endpoint_empty('1), .released('1), .net_link_up, .host_link_up, .core_ready(1'b1),
    .net_crc_errors(16'd0), .host_crc_errors(16'd0), .net_retrains(16'd0), .host_retrains(16'd0),
    .link_steps, .net_retrain_done,
    .op_valid, .op_endpoint, .op_kind, .op_handle, .op_tag,
    .drop_valid, .drop_endpoint, .drop_kind, .drop_blocks, .drop_block,
    .result_valid, .result_ready, .result,
    .get_valid, .get_ready, .get_tag, .get_bytes,
    .land_valid, .land_ready, .land_op, .land_endpoint, .land_flags, .land_bytes, .land_handle,
    .net_frame_valid, .net_frame_ready, .net_frame_start, .net_frame_length,
    .engine_counts,
    .match_refused, .ring_overflow, .ring_overflow_endpoint, .event_lost, .engine_error,
    .error_seen
  );

  // MODEL
  int unsigned endpoint_count [ENDPOINTS][16];
  int unsigned endpoint_doubt [ENDPOINTS][16];   // events near a clear, counted or not
  int unsigned link_count [2][8];
  int unsigned link_doubt [2][8];
  int          failures = 0;
  int          cycle = 0;
  int          doubt_until = -1;

  typedef struct {
    int          time_of;
    logic [3:0]  endpoint;
    logic [31:0] detail;
  } trace_event_t;

  trace_event_t expected_trace [16][$];
  int           trace_events = 0;
  logic         error_held = 1'b0;
  error_report_t error_first;
  int unsigned  error_later = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // Counts of the last cycles, so that a clear can tell which events were close to it.
  typedef struct {
    int time_of;
    bit link;
    int index;
    int kind;
    int amount;
  } count_log_t;

  count_log_t recent [$];

  task automatic count_event(input bit link, input int index, input int kind, input int amount);
    count_log_t item;
    if (link) begin
      link_count[index][kind] += amount;
      if (cycle <= doubt_until) link_doubt[index][kind] += amount;
    end else begin
      endpoint_count[index][kind] += amount;
      if (cycle <= doubt_until) endpoint_doubt[index][kind] += amount;
    end
    item = '{time_of: cycle, link: link, index: index, kind: kind, amount: amount};
    recent.push_back(item);
  endtask

  task automatic count_endpoint(input int e, input int k);
    count_event(1'b0, e, k, 1);
  endtask

  task automatic expect_trace(input int kind, input logic [3:0] endpoint, input logic [31:0] detail);
    trace_event_t item;
    item.time_of  = cycle;
    item.endpoint = endpoint;
    item.detail   = detail;
    expected_trace[kind].push_back(item);
    trace_events++;
  endtask

  // STIMULUS
  // Inputs change after the falling edge. Results come at most every other
  // cycle, and each link side drops at most one frame in four cycles, as the
  // engine and the classifier guarantee.
  int  result_rate = 30, drop_rate = 10, engine_rate = 6, link_rate = 3, error_rate = 0;

  // Bad inputs that break the rules the design relies on, for the checks that
  // must catch them: results in consecutive cycles, or engine events of every
  // kind in every cycle.
  bit  flood_results = 1'b0, flood_engine = 1'b0;
  int  trace_rate = 0;        // other trace taps
  int  endpoint_span = 16;
  bit  stimulus_on = 1'b0, two_ports = 1'b1, force_error = 1'b0;
  int  last_result = -10, last_drop [2] = '{-10, -10};

  // With a spacing above the number of trace sources, every event is granted
  // before the next one of its source arrives, so none is lost.
  int  trace_spacing = 0;
  int  last_trace [16];

  function automatic bit spaced(input int source);
    if (cycle - last_trace[source] < trace_spacing) return 1'b0;
    last_trace[source] = cycle;
    return 1'b1;
  endfunction

  task automatic drive_cycle();
    int e, side;
    logic any_error;
    error_report_t reports [7];
    int sources;

    result_valid     = '0;
    result_ready     = '0;
    drop_valid       = 1'b0;
    engine_counts    = '0;
    link_steps       = '0;
    op_valid         = 1'b0;
    get_valid        = 1'b0;
    land_valid       = 1'b0;
    net_frame_valid  = 1'b0;
    net_retrain_done = 1'b0;
    match_refused    = '0;
    ring_overflow    = 1'b0;
    event_lost       = 1'b0;
    engine_error     = '0;
    while (recent.size() != 0 && recent[0].time_of < cycle - 80) void'(recent.pop_front());
    if (force_error) begin
      engine_error = '{valid: 1'b1, code: 8'h02, endpoint: 4'd0, field0: 0, field1: 0};
      force_error  = 1'b0;
    end else if (!stimulus_on) begin
      return;
    end

    // results, with results offered but not taken on other endpoints
    result_valid = 16'($urandom) & 16'($urandom);
    if ((flood_results || cycle - last_result >= 2) && int'($urandom_range(99)) < result_rate && spaced(3)) begin
      e = $urandom_range(endpoint_span - 1);
      result_valid[e] = 1'b1;
      result_ready[e] = 1'b1;
      result[e].kind    = op_kind_t'($urandom_range(4));
      result[e].outcome = outcome_t'($urandom_range(7));
      result[e].handle  = 15'($urandom);
      last_result = cycle;
      case (result[e].outcome)
        OUT_MATCHED:    count_endpoint(e, COUNT_MATCHED);
        OUT_UNEXPECTED: count_endpoint(e, COUNT_UNEXPECTED);
        OUT_POSTED:     count_endpoint(e, COUNT_POSTED);
        OUT_TOOK: begin
          count_endpoint(e, COUNT_MATCHED);
          count_endpoint(e, COUNT_POSTED);
        end
        OUT_CANCELLED:  count_endpoint(e, COUNT_CANCEL_FOUND);
        OUT_NOT_FOUND:  count_endpoint(e, COUNT_CANCEL_MISSED);
        default: ;
      endcase
      expect_trace(3, 4'(e), {result[e].kind, result[e].outcome, 11'd0, result[e].handle});
    end

    // drops, or an operation put into a queue
    side = $urandom_range(1);
    if (cycle - last_drop[side] >= 4 && int'($urandom_range(99)) < drop_rate && spaced(2)) begin
      drop_valid    = 1'b1;
      drop_endpoint = 4'($urandom_range(endpoint_span - 1));
      drop_kind     = op_kind_t'($urandom_range(4));
      drop_blocks   = side == 0 ? 4'($urandom_range(4)) : 4'd0;
      drop_block    = 4'($urandom);
      last_drop[side] = cycle;
      count_endpoint(drop_endpoint, COUNT_DISABLED_DROP);
      expect_trace(2, drop_endpoint, {21'd0, drop_kind, drop_blocks, drop_block});
    end
    if (int'($urandom_range(99)) < trace_rate && spaced(1)) begin
      op_valid    = 1'b1;
      op_endpoint = 4'($urandom);
      op_kind     = op_kind_t'($urandom_range(4));
      op_handle   = 15'($urandom);
      op_tag      = 14'($urandom);
      expect_trace(1, op_endpoint, {op_kind, op_handle, op_tag});
    end

    // protocol engine counts
    for (int p = 0; p < 2; p++) begin
      if ((two_ports || p == 0 || engine_counts[0].kinds == '0) && int'($urandom_range(99)) < engine_rate
          && spaced(7)) begin
        engine_counts[p].endpoint = 4'($urandom_range(endpoint_span - 1));
        engine_counts[p].kinds    = flood_engine ? 12'h7E0 : 12'($urandom);
        for (int k = COUNT_TRUNCATED; k <= COUNT_LATE_RESPONSE; k++)
          if (engine_counts[p].kinds[k]) count_endpoint(engine_counts[p].endpoint, k);
        if (engine_counts[p].kinds != '0)
          expect_trace(7, engine_counts[p].endpoint, {20'd0, engine_counts[p].kinds});
      end
    end

    // link counts
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < LINK_COUNT_KINDS; k++) begin
        if (int'($urandom_range(99)) < link_rate) begin
          link_steps[l][k] = 2'($urandom_range(1, 3));
          count_event(1'b1, l, k, int'(link_steps[l][k]));
        end
      end
    end

    // other trace taps
    if (int'($urandom_range(99)) < trace_rate && spaced(4)) begin
      get_valid = 1'b1;
      get_ready = $urandom_range(3) != 0;
      get_tag   = 16'($urandom);
      get_bytes = 9'($urandom);
      if (get_ready) expect_trace(4, 4'd0, {get_tag, 7'd0, get_bytes});
    end
    if (int'($urandom_range(99)) < trace_rate && spaced(5)) begin
      land_valid    = 1'b1;
      land_ready    = $urandom_range(3) != 0;
      land_op       = land_op_t'($urandom_range(2));
      land_endpoint = 4'($urandom);
      land_flags    = 4'($urandom);
      land_bytes    = 9'($urandom);
      land_handle   = 15'($urandom);
      if (land_ready) expect_trace(5, land_endpoint, {land_op, land_flags, land_bytes, 2'd0, land_handle});
    end
    if (int'($urandom_range(99)) < trace_rate && spaced(6)) begin
      net_frame_valid  = 1'b1;
      net_frame_ready  = $urandom_range(3) != 0;
      net_frame_start  = 10'($urandom);
      net_frame_length = 7'($urandom);
      if (net_frame_ready) expect_trace(6, 4'd0, {9'd0, net_frame_length, 6'd0, net_frame_start});
    end
    if (int'($urandom_range(999)) < trace_rate && spaced(8)) begin
      if ($urandom_range(1) == 0) begin
        net_link_up      = !net_link_up;
        net_retrain_done = $urandom_range(1);
        expect_trace(8, 4'd0, {30'd0, net_retrain_done, net_link_up});
      end else begin
        host_link_up = !host_link_up;
        expect_trace(8, 4'd1, {31'd0, host_link_up});
      end
    end

    // errors
    if (stimulus_on && !drop_valid && int'($urandom_range(99)) < error_rate && spaced(2)) begin
      match_refused          = $urandom_range(3) == 0 ? 16'($urandom) : '0;
      ring_overflow          = $urandom_range(3) == 0;
      ring_overflow_endpoint = 4'($urandom);
      event_lost             = $urandom_range(3) == 0;
      if ($urandom_range(3) == 0)
        engine_error = '{valid: 1'b1, code: $urandom_range(4) == 0 ? 8'h02 : 8'($urandom_range(5, 8)),
                         endpoint: 4'($urandom),
                         field0: $urandom, field1: $urandom};
    end
    reports[0] = '{valid: |match_refused, code: 8'h01, endpoint: 4'(lowest(match_refused)), field0: 0, field1: 0};
    reports[1] = '{valid: ring_overflow, code: 8'h03, endpoint: ring_overflow_endpoint, field0: 0, field1: 0};
    reports[2] = '{valid: event_lost, code: 8'h04, endpoint: 0, field0: 0, field1: 0};
    reports[3] = engine_error;
    reports[4] = '{valid: drop_valid, code: 8'h09, endpoint: drop_endpoint, field0: {29'd0, drop_kind},
                   field1: drop_blocks == 0 ? 32'd0 : {24'd0, drop_blocks, drop_block}};
    reports[5] = '0;
    sources = 0;
    for (int s = 0; s < 6; s++)
      if (reports[s].valid) sources++;
    any_error = 1'b0;
    for (int s = 0; s < 6; s++) begin
      if (reports[s].valid && !any_error) begin
        any_error = 1'b1;
        expect_trace(9, reports[s].endpoint, {20'd0, 4'(sources), reports[s].code});
        if (!error_held) begin
          error_held  = 1'b1;
          error_first = reports[s];
          error_later += sources - 1;
        end else begin
          error_later += sources;
        end
      end
    end
  endtask

  function automatic int lowest(input logic [ENDPOINTS-1:0] bits);
    for (int e = 0; e < ENDPOINTS; e++)
      if (bits[e]) return e;
    return 0;
  endfunction

  initial begin
    for (int e = 0; e < ENDPOINTS; e++) result[e] = '0;
    for (int s = 0; s < 16; s++) last_trace[s] = -100;
  end

  always @(negedge clk) begin
    if (!rst) cycle++;
    drive_cycle();
  end

  // REGISTER ACCESS
  logic [7:0] next_tag = 8'd0;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output logic refused);
    @(negedge clk);
    reg_request_valid   = 1'b1;
    reg_request_write   = write;
    reg_request_address = address;
    reg_request_data    = data;
    reg_request_tag     = next_tag;
    while (!reg_request_ready) @(negedge clk);
    @(negedge clk);
    reg_request_valid = 1'b0;
    while (!reply_valid) @(negedge clk);
    if (reply_tag != next_tag || reply_address != address)
      fail($sformatf("answer tag %0d address %h, expected %0d %h", reply_tag, reply_address, next_tag, address));
    value   = reply_data;
    refused = reply_refused;
    next_tag++;
    @(negedge clk);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    logic refused;
    access(1'b0, address, 32'd0, value, refused);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic        refused;
    access(1'b1, address, data, value, refused);
    if (refused) fail($sformatf("write of %h refused", address));
  endtask

  // CHECKS
  task automatic quiet(input int cycles);
    stimulus_on = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic traffic(input int cycles);
    stimulus_on = 1'b1;
    repeat (cycles) @(negedge clk);
    quiet(40);
  endtask

  task automatic check_value(input string name, input logic [31:0] value, input int unsigned low,
                             input int unsigned doubt);
    if (value < low || value > low + doubt)
      fail($sformatf("%s reads %0d, expected %0d%s", name, value, low,
                     doubt != 0 ? $sformatf(" to %0d", low + doubt) : ""));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int e = 0; e < ENDPOINTS; e++) begin
      for (int k = 0; k < 16; k++) begin
        read(16'h0400 + 16'(64 * e + 4 * k), value);
        check_value($sformatf("EP_COUNTER[%0d][%0d]", e, k), value,
                    k < COUNT_KINDS ? endpoint_count[e][k] - endpoint_doubt[e][k] : 0,
                    k < COUNT_KINDS ? endpoint_doubt[e][k] : 0);
      end
      read(16'h0100 + 16'(4 * e), value);
      check_value($sformatf("EP_COUNT[%0d]", e), value, endpoint_count[e][0] - endpoint_doubt[e][0],
                  endpoint_doubt[e][0]);
    end
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 8; k++) begin
        read(16'h0280 + 16'(32 * l + 4 * k), value);
        check_value($sformatf("LINK_COUNTER[%0d][%0d]", l, k), value, link_count[l][k] - link_doubt[l][k],
                    link_doubt[l][k]);
      end
    end
  endtask

  // Events from 64 cycles before the clear is asked for to twelve cycles after
  // may fall on either side of it, because engine events may wait in their
  // queues that long.
  task automatic clear_counters(input logic [1:0] groups);
    doubt_until = cycle + 12;
    for (int e = 0; e < ENDPOINTS; e++) begin
      for (int k = 0; k < 16; k++) begin
        if (groups[0]) begin
          endpoint_count[e][k] = 0;
          endpoint_doubt[e][k] = 0;
        end
      end
    end
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 8; k++) begin
        if (groups[1]) begin
          link_count[l][k] = 0;
          link_doubt[l][k] = 0;
        end
      end
    end
    foreach (recent[i]) begin
      if (recent[i].time_of >= cycle - 64 && groups[recent[i].link]) begin
        if (recent[i].link) begin
          link_count[recent[i].index][recent[i].kind] += recent[i].amount;
          link_doubt[recent[i].index][recent[i].kind] += recent[i].amount;
        end else begin
          endpoint_count[recent[i].index][recent[i].kind] += recent[i].amount;
          endpoint_doubt[recent[i].index][recent[i].kind] += recent[i].amount;
        end
      end
    end
    write(16'h000C, {30'd0, groups});
  endtask

  task automatic settle_doubts();
    for (int e = 0; e < ENDPOINTS; e++) for (int k = 0; k < 16; k++) endpoint_doubt[e][k] = 0;
    for (int l = 0; l < 2; l++) for (int k = 0; k < 8; k++) link_doubt[l][k] = 0;
  endtask

  task automatic check_errors();
    logic [31:0] value;
    read(16'h0300, value);
    if (value != (error_held ? {error_first.code, 20'd0, error_first.endpoint} : 32'd0))
      fail($sformatf("ERROR_CAPTURE %h, expected code %h endpoint %0d", value, error_first.code,
                     error_first.endpoint));
    read(16'h0304, value);
    if (value != (error_held ? error_first.field0 : 32'd0)) fail($sformatf("ERROR_FIELD0 %h", value));
    read(16'h0308, value);
    if (value != (error_held ? error_first.field1 : 32'd0)) fail($sformatf("ERROR_FIELD1 %h", value));
    read(16'h030C, value);
    if (value != error_later) fail($sformatf("ERROR_LATER %0d, expected %0d", value, error_later));
    read(16'h0008, value);
    if (value[3] != error_held || error_seen != error_held) fail("STATUS bit 3 or error_seen wrong");
  endtask

  task automatic clear_errors();
    write(16'h000C, 32'd4);
    error_held  = 1'b0;
    error_first = '0;
    error_later = 0;
  endtask

  // TRACE CHECKS
  task automatic start_trace(input logic [31:0] control);
    write(16'h0380, 32'd0);
    for (int k = 0; k < 16; k++) expected_trace[k].delete();
    trace_events = 0;
    write(16'h0380, control);
  endtask

  task automatic check_trace(input bit expect_complete);
    logic [31:0] status, lost, word0, word1;
    int          index, written, offset [16];
    bit          offset_known [16];
    read(16'h0384, status);
    read(16'h0388, lost);
    index = int'(status[24:16]);
    written = status[2] ? 512 : index;
    if (expect_complete && (lost != 0 || status[2]))
      fail($sformatf("trace lost %0d events, wrapped %0d", lost, status[2]));
    if (!status[2] && int'(index) + int'(lost) != trace_events + 1)
      fail($sformatf("trace holds %0d entries and lost %0d, expected %0d events and the start", index, lost,
                     trace_events));
    if (!expect_complete) return;
    for (int k = 0; k < 16; k++) offset_known[k] = 1'b0;
    for (int i = 0; i < written; i++) begin
      int kind;
      read(16'h1000 + 16'(8 * i), word0);
      read(16'h1004 + 16'(8 * i), word1);
      kind = int'(word0[31:28]);
      if (i == 0) begin
        if (kind != 15 || word1 != 32'd1) fail($sformatf("trace entry 0 is %h %h, not a start", word0, word1));
        continue;
      end
      if (expected_trace[kind].size() == 0) begin
        fail($sformatf("trace entry %0d of kind %0d not expected (%h %h)", i, kind, word0, word1));
        continue;
      end
      begin
        trace_event_t item = expected_trace[kind].pop_front();
        if (word0[27:24] != item.endpoint || word1 != item.detail)
          fail($sformatf("trace entry %0d kind %0d reads %h %h, expected endpoint %0d detail %h", i, kind,
                         word0, word1, item.endpoint, item.detail));
        if (!offset_known[kind]) begin
          offset_known[kind] = 1'b1;
          offset[kind] = int'(word0[23:0]) - item.time_of;
        end else if (int'(word0[23:0]) - item.time_of != offset[kind]) begin
          fail($sformatf("trace entry %0d kind %0d at time %0d, event in cycle %0d", i, kind, word0[23:0],
                         item.time_of));
        end
      end
    end
    for (int k = 0; k < 16; k++)
      if (expected_trace[k].size() != 0) fail($sformatf("%0d trace entries of kind %0d missing", expected_trace[k].size(), k));
  endtask

  // PHASES
  int seed = 1;

  initial begin
    logic [31:0] value, status;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($test$plusargs("flood_results")) begin
      flood_results = 1'b1;
      result_rate   = 100;
    end
    if ($test$plusargs("flood_engine")) begin
      flood_engine = 1'b1;
      engine_rate  = 100;
    end
    void'($urandom(seed));
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // Counters, every endpoint, all sources at once
    traffic(3000);
    check_counters();

    // Collisions on few endpoints, register reads under traffic
    endpoint_span = 2;
    result_rate   = 50;
    drop_rate     = 50;
    engine_rate   = 8;
    stimulus_on   = 1'b1;
    for (int i = 0; i < 20; i++) begin
      repeat (60) @(negedge clk);
      read(16'h0400 + 16'(4 * $urandom_range(15)), value);
    end
    quiet(40);
    check_counters();

    // Clears under traffic and in quiet
    stimulus_on = 1'b1;
    repeat (200) @(negedge clk);
    clear_counters(2'b01);
    repeat (200) @(negedge clk);
    clear_counters(2'b10);
    repeat (200) @(negedge clk);
    quiet(40);
    check_counters();
    clear_counters(2'b11);
    check_counters();
    settle_doubts();

    // Error capture: first error, later count, clear
    endpoint_span = 16;
    check_errors();
    clear_errors();
    error_rate  = 5;
    traffic(500);
    check_errors();
    clear_errors();
    check_errors();
    traffic(300);
    check_errors();

    // Trace of every kind, no loss
    result_rate = 8;
    drop_rate   = 4;
    engine_rate = 2;
    trace_rate  = 3;
    two_ports   = 1'b0;
    trace_spacing = 13;
    start_trace(32'h0000_0001);
    traffic(1000);
    check_trace(1'b1);

    // Trigger: stop five entries after the first error
    clear_errors();
    error_rate = 0;
    drop_rate  = 0;
    start_trace(32'h0005_0003);
    traffic(300);
    force_error = 1'b1;
    traffic(400);
    read(16'h0384, status);
    if (status[1:0] != 2'b10)
      fail($sformatf("trace status %h after the trigger, expected stopped by an error", status));
    read(16'h1000 + 16'(8 * (int'(status[24:16]) - 6)), value);
    if (value[31:28] != 4'd9)
      fail($sformatf("entry six before the stop is %h, not the error", value));

    // Loss and wrap under a heavy load
    trace_spacing = 0;
    clear_errors();
    trace_rate  = 60;
    result_rate = 50;
    drop_rate   = 0;
    engine_rate = 10;
    two_ports   = 1'b1;
    start_trace(32'h0000_0001);
    traffic(300);
    read(16'h0388, value);
    if (value == 0) fail("no trace event lost under a heavy load");
    check_trace(1'b0);
    traffic(2000);
    read(16'h0384, status);
    if (!status[2]) fail("trace did not wrap");
    check_counters();

    if (failures == 0) $display("REG BLOCK PASS seed %0d", seed);
    else               $display("REG BLOCK FAIL seed %0d, %0d failures", seed, failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("REG BLOCK FAIL time-out");
    $finish;
  end

endmodule
