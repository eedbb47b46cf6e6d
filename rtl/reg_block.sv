// Register block: configuration, status and counters, read and written from the host link.
module reg_block
  import tme_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // requests from the classifier
  input  logic                        reg_request_valid,
  output logic                        reg_request_ready,
  input  logic                        reg_request_write,
  input  logic [7:0]                  reg_request_tag,
  input  logic [15:0]                 reg_request_address,
  input  logic [31:0]                 reg_request_data,

  // answers to the landing unit
  output logic                        reply_valid,
  input  logic                        reply_ready,
  output logic [7:0]                  reply_tag,
  output logic                        reply_refused,
  output logic [15:0]                 reply_address,
  output logic [31:0]                 reply_data,

  // configuration
  output logic [ENDPOINTS-1:0]        endpoint_enable,
  output logic [31:0]                 eager_threshold,
  output logic [31:0]                 salt,
  output logic [MATCH_UNITS-1:0][9:0] split,
  output logic                        net_retrain_request,
  output logic                        host_retrain_request,
  output logic                        core_reset_request,

  // status
  input  logic [ENDPOINTS-1:0]        endpoint_empty,
  input  logic [ENDPOINTS-1:0]        released,
  input  logic                        net_link_up,
  input  logic                        host_link_up,
  input  logic                        core_ready,
  input  logic [15:0]                 net_crc_errors,
  input  logic [15:0]                 host_crc_errors,
  input  logic [15:0]                 net_retrains,
  input  logic [15:0]                 host_retrains,
  input  logic [1:0][LINK_COUNT_KINDS-1:0][1:0] link_steps,     // network, host
  input  logic                        net_retrain_done,

  // taps on the core streams
  input  logic                        op_valid,
  input  logic [3:0]                  op_endpoint,
  input  op_kind_t                    op_kind,
  input  logic [14:0]                 op_handle,
  input  logic [13:0]                 op_tag,
  input  logic                        drop_valid,
  input  logic [3:0]                  drop_endpoint,
  input  op_kind_t                    drop_kind,
  input  logic [3:0]                  drop_blocks,
  input  logic [3:0]                  drop_block,
  input  logic [ENDPOINTS-1:0]        result_valid,
  input  logic [ENDPOINTS-1:0]        result_ready,
  input  match_result_t [ENDPOINTS-1:0] result,
  input  logic                        get_valid,
  input  logic                        get_ready,
  input  logic [15:0]                 get_tag,
  input  logic [8:0]                  get_bytes,
  input  logic                        land_valid,
  input  logic                        land_ready,
  input  land_op_t                    land_op,
  input  logic [3:0]                  land_endpoint,
  input  logic [3:0]                  land_flags,          // complete, unexpected, truncated, from get
  input  logic [8:0]                  land_bytes,
  input  logic [14:0]                 land_handle,
  input  logic                        net_frame_valid,
  input  logic                        net_frame_ready,
  input  logic [9:0]                  net_frame_start,
  input  logic [6:0]                  net_frame_length,
  input  count_event_t [1:0]          engine_counts,

  // errors
  input  logic [ENDPOINTS-1:0]        match_refused,
  input  logic                        ring_overflow,
  input  logic [3:0]                  ring_overflow_endpoint,
  input  logic                        event_lost,
  input  error_report_t               engine_error,
  output logic                        error_seen
);

  // ADDRESSES
  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL         = 16'h0004;
  localparam logic [15:0] ADDR_STATUS          = 16'h0008;
  localparam logic [15:0] ADDR_CLEAR           = 16'h000C;
  localparam logic [15:0] ADDR_EP_ENABLE       = 16'h0010;
  localparam logic [15:0] ADDR_EP_EMPTY        = 16'h0014;
  localparam logic [15:0] ADDR_EP_RELEASED     = 16'h0018;
  localparam logic [15:0] ADDR_EAGER_THRESHOLD = 16'h0020;
  localparam logic [15:0] ADDR_HASH_SALT       = 16'h0024;
  localparam logic [15:0] ADDR_REFUSED_WRITES  = 16'h0028;
  localparam logic [15:0] ADDR_LINK_ERRORS     = 16'h0200;
  localparam logic [15:0] ADDR_RETRAINS        = 16'h0204;
  localparam logic [15:0] ADDR_ERROR_CAPTURE   = 16'h0300;
  localparam logic [15:0] ADDR_ERROR_FIELD0    = 16'h0304;
  localparam logic [15:0] ADDR_ERROR_FIELD1    = 16'h0308;
  localparam logic [15:0] ADDR_ERROR_LATER     = 16'h030C;
  localparam logic [15:0] ADDR_TRACE_CONTROL   = 16'h0380;
  localparam logic [15:0] ADDR_TRACE_STATUS    = 16'h0384;
  localparam logic [15:0] ADDR_TRACE_LOST      = 16'h0388;
  localparam logic [31:0] ENGINE_ID            = 32'h544D_4501;

  // REQUEST
  // A request is registered as it is taken and decoded in the next cycle.
  logic        request_taken, request_write;
  logic [15:2] request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (rst)
      request_taken <= 1'b0;
    else
      request_taken <= reg_request_valid && reg_request_ready;
    if (reg_request_valid && reg_request_ready) begin
      request_write   <= reg_request_write;
      request_address <= reg_request_address[15:2];
      request_data    <= reg_request_data;
      reply_tag       <= reg_request_tag;
      reply_address   <= reg_request_address;
    end
  end

  // TAPS
  // Every input from the other units is registered here before it is used. A
  // match result is taken in two steps, each half of the endpoints first.
  logic [1:0]       half_valid;
  logic [1:0][2:0]  half_endpoint;
  logic [1:0][20:0] half_fields;                       // kind, outcome, handle

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      logic [2:0]  endpoint;
      logic [20:0] fields;
      endpoint = '0;
      fields   = '0;
      for (int e = 0; e < 8; e++) begin
        if (result_valid[8*h+e] && result_ready[8*h+e]) begin
          endpoint = endpoint | 3'(e);
          fields   = fields | {result[8*h+e].kind, result[8*h+e].outcome, result[8*h+e].handle};
        end
      end
      half_valid[h]    <= !rst && |(result_valid[8*h +: 8] & result_ready[8*h +: 8]);
      half_endpoint[h] <= endpoint;
      half_fields[h]   <= fields;
    end
  end

  logic        tap_result_valid;
  logic [3:0]  tap_result_endpoint;
  op_kind_t    tap_result_kind;
  outcome_t    tap_result_outcome;
  logic [14:0] tap_result_handle;

  always_ff @(posedge clk) begin
    tap_result_valid    <= !rst && |half_valid;
    tap_result_endpoint <= half_valid[1] ? {1'b1, half_endpoint[1]} : {1'b0, half_endpoint[0]};
    {tap_result_kind, tap_result_outcome, tap_result_handle} <= half_fields[0] | half_fields[1];
  end

  logic                                  tap_op_valid, tap_drop_valid, tap_get_valid, tap_land_valid;
  logic                                  tap_frame_valid, tap_retrain_done;
  logic                                  tap_ring_overflow, tap_event_lost;
  logic [1:0]                            tap_link_up, link_up_before;
  logic [3:0]                            tap_op_endpoint, tap_drop_endpoint, tap_drop_blocks, tap_drop_block;
  logic [3:0]                            tap_ring_overflow_endpoint;
  op_kind_t                              tap_op_kind;
  logic [14:0]                           tap_op_handle;
  logic [13:0]                           tap_op_tag;
  op_kind_t                              tap_drop_kind;
  logic [15:0]                           tap_get_tag;
  logic [8:0]                            tap_get_bytes;
  land_op_t                              tap_land_op;
  logic [3:0]                            tap_land_endpoint;
  logic [3:0]                            tap_land_flags;
  logic [8:0]                            tap_land_bytes;
  logic [14:0]                           tap_land_handle;
  logic [9:0]                            tap_frame_start;
  logic [6:0]                            tap_frame_length;
  count_event_t [1:0]                    tap_engine_counts;
  error_report_t                         tap_engine_error;
  logic [ENDPOINTS-1:0]                  tap_refused;
  logic [1:0][LINK_COUNT_KINDS-1:0][1:0] tap_link_steps;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_op_valid       <= 1'b0;
      tap_drop_valid     <= 1'b0;
      tap_get_valid      <= 1'b0;
      tap_land_valid     <= 1'b0;
      tap_frame_valid    <= 1'b0;
      tap_retrain_done   <= 1'b0;
      tap_ring_overflow  <= 1'b0;
      tap_event_lost     <= 1'b0;
      tap_engine_counts  <= '0;
      tap_engine_error   <= '0;
      tap_refused        <= '0;
      tap_link_steps     <= '0;
    end else begin
      tap_op_valid       <= op_valid;
      tap_drop_valid     <= drop_valid;
      tap_get_valid      <= get_valid && get_ready;
      tap_land_valid     <= land_valid && land_ready;
      tap_frame_valid    <= net_frame_valid && net_frame_ready;
      tap_retrain_done   <= net_retrain_done;
      tap_ring_overflow  <= ring_overflow;
      tap_event_lost     <= event_lost;
      tap_engine_counts  <= engine_counts;
      tap_engine_error   <= engine_error;
      tap_refused        <= match_refused;
      tap_link_steps     <= link_steps;
    end
    tap_link_up                <= {host_link_up, net_link_up};
    link_up_before             <= tap_link_up;
    tap_op_endpoint            <= op_endpoint;
    tap_op_kind                <= op_kind;
    tap_op_handle              <= op_handle;
    tap_op_tag                 <= op_tag;
    tap_drop_endpoint          <= drop_endpoint;
    tap_drop_kind              <= drop_kind;
    tap_drop_blocks            <= drop_blocks;
    tap_drop_block             <= drop_block;
    tap_ring_overflow_endpoint <= ring_overflow_endpoint;
    tap_get_tag                <= get_tag;
    tap_get_bytes              <= get_bytes;
    tap_land_op                <= land_op;
    tap_land_endpoint          <= land_endpoint;
    tap_land_flags             <= land_flags;
    tap_land_bytes             <= land_bytes;
    tap_land_handle            <= land_handle;
    tap_frame_start            <= net_frame_start;
    tap_frame_length           <= net_frame_length;
  end

  // COUNTERS
  logic        clear_endpoints, clear_links, clear_errors;
  logic        counter_read, counter_done, count_lost;
  logic [31:0] counter_data;
  logic [1:0]  count_lost_source;

  counter_bank u_counters (
    .clk, .rst, .clear_endpoints, .clear_links,
    .result_valid(tap_result_valid), .result_endpoint(tap_result_endpoint), .result_outcome(tap_result_outcome),
    .drop_valid(tap_drop_valid), .drop_endpoint(tap_drop_endpoint),
    .engine_counts(tap_engine_counts), .link_steps(tap_link_steps),
    .read_request(counter_read), .read_address(request_address[15:2]),
    .read_done(counter_done), .read_data(counter_data),
    .lost_valid(count_lost), .lost_source(count_lost_source)
  );

  // ERROR CAPTURE
  error_report_t capture;
  logic [31:0]   errors_later;

  assign error_seen = capture.valid;
  logic          report_valid;
  logic [7:0]    report_code;
  logic [3:0]    report_endpoint, report_sources;

  error_capture u_error_capture (
    .clk, .rst, .clear(clear_errors),
    .refused(tap_refused),
    .ring_overflow(tap_ring_overflow), .ring_overflow_endpoint(tap_ring_overflow_endpoint),
    .event_lost(tap_event_lost), .engine_report(tap_engine_error),
    .drop_valid(tap_drop_valid), .drop_endpoint(tap_drop_endpoint), .drop_kind(tap_drop_kind),
    .drop_blocks(tap_drop_blocks), .drop_block(tap_drop_block),
    .count_lost, .count_lost_source,
    .capture, .later(errors_later),
    .report_valid, .report_code, .report_endpoint, .report_sources
  );

  // EVENT TRACE
  localparam int TRACE_SOURCES = 11;

  logic [TRACE_SOURCES-1:0]       trace_valid;
  logic [TRACE_SOURCES-1:0][39:0] trace_entry;
  logic                           trace_write, trace_read, trace_done;
  logic [17:0]                    trace_write_data;
  logic [31:0]                    trace_control, trace_status, trace_lost, trace_data;

  always_comb begin
    trace_valid = {report_valid,
                   tap_link_up[1] != link_up_before[1],
                   tap_link_up[0] != link_up_before[0] || tap_retrain_done,
                   tap_engine_counts[1].kinds != '0,
                   tap_engine_counts[0].kinds != '0,
                   tap_frame_valid,
                   tap_land_valid,
                   tap_get_valid,
                   tap_result_valid,
                   tap_drop_valid,
                   tap_op_valid};
    trace_entry[0]  = {4'd1, tap_op_endpoint, tap_op_kind, tap_op_handle, tap_op_tag};
    trace_entry[1]  = {4'd2, tap_drop_endpoint, 21'd0, tap_drop_kind, tap_drop_blocks, tap_drop_block};
    trace_entry[2]  = {4'd3, tap_result_endpoint, tap_result_kind, tap_result_outcome, 11'd0, tap_result_handle};
    trace_entry[3]  = {4'd4, 4'd0, tap_get_tag, 7'd0, tap_get_bytes};
    trace_entry[4]  = {4'd5, tap_land_endpoint, tap_land_op, tap_land_flags, tap_land_bytes, 2'd0, tap_land_handle};
    trace_entry[5]  = {4'd6, 4'd0, 9'd0, tap_frame_length, 6'd0, tap_frame_start};
    trace_entry[6]  = {4'd7, tap_engine_counts[0].endpoint, 20'd0, tap_engine_counts[0].kinds};
    trace_entry[7]  = {4'd7, tap_engine_counts[1].endpoint, 20'd0, tap_engine_counts[1].kinds};
    trace_entry[8]  = {4'd8, 4'd0, 30'd0, tap_retrain_done, tap_link_up[0]};
    trace_entry[9]  = {4'd8, 4'd1, 31'd0, tap_link_up[1]};
    trace_entry[10] = {4'd9, report_endpoint, 20'd0, report_sources, report_code};
  end

  event_trace #(.SOURCES(TRACE_SOURCES)) u_trace (
    .clk, .rst,
    .event_valid(trace_valid), .event_entry(trace_entry),
    .control_write(trace_write), .control_data(trace_write_data),
    .control(trace_control), .status(trace_status), .lost(trace_lost),
    .read_request(trace_read), .read_word(request_address[11:2]),
    .read_done(trace_done), .read_data(trace_data)
  );

  logic [31:0] refused_count;
  logic        waiting;
  // REGISTER DECODE
  // The register is decoded as the request is taken, so the read and the write
  // rules work from a registered one-hot select.
  localparam int SEL_ID             = 0;
  localparam int SEL_CONTROL        = 1;
  localparam int SEL_STATUS         = 2;
  localparam int SEL_CLEAR          = 3;
  localparam int SEL_EP_ENABLE      = 4;
  localparam int SEL_EP_EMPTY       = 5;
  localparam int SEL_EP_RELEASED    = 6;
  localparam int SEL_THRESHOLD      = 7;
  localparam int SEL_SALT           = 8;
  localparam int SEL_REFUSED_WRITES = 9;
  localparam int SEL_SPLIT          = 10;
  localparam int SEL_LINK_ERRORS    = 11;
  localparam int SEL_RETRAINS       = 12;
  localparam int SEL_ERROR_CAPTURE  = 13;
  localparam int SEL_ERROR_FIELD0   = 14;
  localparam int SEL_ERROR_FIELD1   = 15;
  localparam int SEL_ERROR_LATER    = 16;
  localparam int SEL_TRACE_CONTROL  = 17;
  localparam int SEL_TRACE_STATUS   = 18;
  localparam int SEL_TRACE_LOST     = 19;
  localparam int SELECTS            = 20;

  function automatic logic [SELECTS-1:0] select_of(input logic [15:0] request);
    logic [SELECTS-1:0] select;
    select = '0;
    if (request[15:5] == 11'h002 && request[1:0] == 2'b00) begin
      select[SEL_SPLIT] = 1'b1;
    end else begin
      case (request)
        ADDR_ID:              select[SEL_ID]             = 1'b1;
        ADDR_CONTROL:         select[SEL_CONTROL]        = 1'b1;
        ADDR_STATUS:          select[SEL_STATUS]         = 1'b1;
        ADDR_CLEAR:           select[SEL_CLEAR]          = 1'b1;
        ADDR_EP_ENABLE:       select[SEL_EP_ENABLE]      = 1'b1;
        ADDR_EP_EMPTY:        select[SEL_EP_EMPTY]       = 1'b1;
        ADDR_EP_RELEASED:     select[SEL_EP_RELEASED]    = 1'b1;
        ADDR_EAGER_THRESHOLD: select[SEL_THRESHOLD]      = 1'b1;
        ADDR_HASH_SALT:       select[SEL_SALT]           = 1'b1;
        ADDR_REFUSED_WRITES:  select[SEL_REFUSED_WRITES] = 1'b1;
        ADDR_LINK_ERRORS:     select[SEL_LINK_ERRORS]    = 1'b1;
        ADDR_RETRAINS:        select[SEL_RETRAINS]       = 1'b1;
        ADDR_ERROR_CAPTURE:   select[SEL_ERROR_CAPTURE]  = 1'b1;
        ADDR_ERROR_FIELD0:    select[SEL_ERROR_FIELD0]   = 1'b1;
        ADDR_ERROR_FIELD1:    select[SEL_ERROR_FIELD1]   = 1'b1;
        ADDR_ERROR_LATER:     select[SEL_ERROR_LATER]    = 1'b1;
        ADDR_TRACE_CONTROL:   select[SEL_TRACE_CONTROL]  = 1'b1;
        ADDR_TRACE_STATUS:    select[SEL_TRACE_STATUS]   = 1'b1;
        ADDR_TRACE_LOST:      select[SEL_TRACE_LOST]     = 1'b1;
        default: ;
      endcase
    end
    return select;
  endfunction

  logic [SELECTS-1:0]     selected;
  logic [MATCH_UNITS-1:0] unit_selected;
  logic                   counter_space, trace_space, split_legal;

  always_ff @(posedge clk) begin
    if (reg_request_valid && reg_request_ready) begin
      selected      <= select_of(reg_request_address);
      unit_selected <= MATCH_UNITS'(1) << reg_request_address[4:2];
      split_legal   <= reg_request_data[31:10] == 22'd0 && reg_request_data[9:0] != 10'd0;
      counter_space <= reg_request_address[15:6] == 10'h004 || reg_request_address[15:6] == 10'h00A ||
                       reg_request_address[15:10] == 6'h01;
      trace_space   <= reg_request_address[15:12] == 4'h1;
    end
  end

  // READ VALUE
  logic [2:0]  unit;
  logic [31:0] read_value;
  logic        all_quiet, unit_quiet;

  assign unit = request_address[4:2];

  always_comb begin
    read_value = 32'd0;
    if (selected[SEL_SPLIT])          read_value |= {22'd0, split[unit]};
    if (selected[SEL_ID])             read_value |= ENGINE_ID;
    if (selected[SEL_STATUS])         read_value |= {28'd0, error_seen, core_ready, host_link_up, net_link_up};
    if (selected[SEL_EP_ENABLE])      read_value |= {16'd0, endpoint_enable};
    if (selected[SEL_EP_EMPTY])       read_value |= {16'd0, endpoint_empty};
    if (selected[SEL_EP_RELEASED])    read_value |= {16'd0, released};
    if (selected[SEL_THRESHOLD])      read_value |= eager_threshold;
    if (selected[SEL_SALT])           read_value |= salt;
    if (selected[SEL_REFUSED_WRITES]) read_value |= refused_count;
    if (selected[SEL_LINK_ERRORS])    read_value |= {host_crc_errors, net_crc_errors};
    if (selected[SEL_RETRAINS])       read_value |= {host_retrains, net_retrains};
    if (selected[SEL_ERROR_CAPTURE])  read_value |= {capture.code, 20'd0, capture.endpoint};
    if (selected[SEL_ERROR_FIELD0])   read_value |= capture.field0;
    if (selected[SEL_ERROR_FIELD1])   read_value |= capture.field1;
    if (selected[SEL_ERROR_LATER])    read_value |= errors_later;
    if (selected[SEL_TRACE_CONTROL])  read_value |= trace_control;
    if (selected[SEL_TRACE_STATUS])   read_value |= trace_status;
    if (selected[SEL_TRACE_LOST])     read_value |= trace_lost;
  end

  // WRITE RULES
  // The threshold and the salt need every endpoint disabled and empty. A split needs both
  // endpoints of its unit disabled, empty and released, and a value from 1 to 1,023.
  logic        accept, write_ok;
  logic [31:0] written_value;

  assign all_quiet   = endpoint_enable == '0 && endpoint_empty == '1;

  always_comb begin
    unit_quiet = 1'b0;
    for (int u = 0; u < MATCH_UNITS; u++) begin
      if (unit_selected[u] && endpoint_enable[2*u +: 2] == 2'b00 && endpoint_empty[2*u +: 2] == 2'b11
          && released[2*u +: 2] == 2'b11)
        unit_quiet = 1'b1;
    end
  end

  always_comb begin
    write_ok      = 1'b0;
    written_value = read_value;
    if (selected[SEL_SPLIT]) begin
      write_ok      = unit_quiet && split_legal;
      written_value = {22'd0, request_data[9:0]};
    end
    if (selected[SEL_CONTROL] || selected[SEL_CLEAR]) begin
      write_ok      = 1'b1;
      written_value = 32'd0;
    end
    if (selected[SEL_TRACE_CONTROL]) begin
      write_ok      = 1'b1;
      written_value = {request_data[31:16], 14'd0, request_data[1:0]};
    end
    if (selected[SEL_EP_ENABLE]) begin
      write_ok      = 1'b1;
      written_value = {16'd0, request_data[15:0]};
    end
    if (selected[SEL_THRESHOLD] || selected[SEL_SALT]) begin
      write_ok      = all_quiet;
      written_value = request_data;
    end
  end

  assign reg_request_ready = !rst && !reply_valid && !waiting && !request_taken;
  assign accept            = request_taken;

  // REGISTERS
  // The write rules are decided in the decode cycle and the accepted write
  // lands in the cycle after. Nothing else writes these registers, and a
  // disabled endpoint cannot become busy, so the decision still holds then.
  logic commit, refuse;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit <= 1'b0;
      refuse <= 1'b0;
    end else begin
      commit <= accept && request_write && write_ok;
      refuse <= accept && request_write && !write_ok;
    end
  end

  always_ff @(posedge clk) begin
    net_retrain_request  <= 1'b0;
    host_retrain_request <= 1'b0;
    core_reset_request   <= 1'b0;
    if (rst) begin
      endpoint_enable <= '0;
      eager_threshold <= 32'd4096;
      salt            <= '0;
      split           <= {MATCH_UNITS{10'd512}};
      refused_count   <= '0;
    end else if (commit) begin
      if (selected[SEL_SPLIT]) split[unit] <= request_data[9:0];
      if (selected[SEL_CONTROL]) begin
        net_retrain_request  <= request_data[0];
        host_retrain_request <= request_data[1];
        core_reset_request   <= request_data[2];
      end
      if (selected[SEL_EP_ENABLE]) endpoint_enable <= request_data[15:0];
      if (selected[SEL_THRESHOLD]) eager_threshold <= request_data;
      if (selected[SEL_SALT])      salt            <= request_data;
    end else if (refuse) begin
      refused_count <= refused_count + 32'd1;
    end
  end

  // CLEARS AND TRACE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_endpoints <= 1'b0;
      clear_links     <= 1'b0;
      clear_errors    <= 1'b0;
      trace_write     <= 1'b0;
    end else begin
      clear_endpoints <= accept && request_write && selected[SEL_CLEAR] && request_data[0];
      clear_links     <= accept && request_write && selected[SEL_CLEAR] && request_data[1];
      clear_errors    <= accept && request_write && selected[SEL_CLEAR] && request_data[2];
      trace_write     <= accept && request_write && selected[SEL_TRACE_CONTROL];
    end
    trace_write_data <= {request_data[31:16], request_data[1:0]};
  end

  // ANSWER
  // A register in flip-flops is answered three cycles after the request is
  // taken, from values registered in the cycle before. Counters and trace entries are read from
  // block RAM, so their answer waits for the read. A write there is refused and
  // answered with the value read.
  logic        slow;
  logic        answer_fast, answer_write, answer_ok;
  logic [31:0] answer_read, answer_written;

  assign slow          = counter_space || trace_space;
  assign counter_read  = accept && counter_space;
  assign trace_read    = accept && trace_space;

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_valid <= 1'b0;
      waiting     <= 1'b0;
      answer_fast <= 1'b0;
    end else begin
      answer_fast <= accept && !slow;
      if (accept) begin
        waiting <= 1'b1;
      end else if (answer_fast || (waiting && (counter_done || trace_done))) begin
        reply_valid <= 1'b1;
        waiting     <= 1'b0;
      end else if (reply_ready) begin
        reply_valid <= 1'b0;
      end
    end
    if (accept) begin
      answer_write   <= request_write;
      answer_ok      <= write_ok;
      answer_read    <= read_value;
      answer_written <= written_value;
    end
    if (answer_fast) begin
      reply_refused <= answer_write && !answer_ok;
      reply_data    <= answer_write && answer_ok ? answer_written : answer_read;
    end else if (waiting) begin
      reply_refused <= answer_write;
      reply_data    <= counter_done ? counter_data : trace_data;
    end
  end

endmodule
