// Reports the core cycles in which headers and their LANDs pass the units.
module stage_probe
  import tme_pkg::*;
  import tb_dpi_pkg::*;
(
  input logic                          clk,
  input logic                          rst,
  input logic                          net_hdr_valid,
  input logic                          net_hdr_ready,
  input stream_word_t                  net_hdr_word,
  input logic [ENDPOINTS-1:0]          queue_push,
  input queue_entry_t                  queue_entry,
  input logic [ENDPOINTS-1:0]          deliver_valid,
  input queue_entry_t                  deliver_entry,
  input logic [ENDPOINTS-1:0]          result_valid,
  input logic [ENDPOINTS-1:0]          result_ready,
  input match_result_t [ENDPOINTS-1:0] result,
  input logic                          land_valid,
  input logic                          land_ready,
  input land_command_t                 land_command
);

  timeunit 1ps;
  timeprecision 1ps;

  // Stage numbers of StageTimes in stage_times.h
  localparam int STAGE_LINK       = 1;
  localparam int STAGE_CLASSIFIER = 2;
  localparam int STAGE_QUEUE      = 3;
  localparam int STAGE_MATCH      = 4;
  localparam int STAGE_ENGINE     = 5;
  localparam int DETAIL_RESULT    = 10;

  function automatic logic header_kind(input op_kind_t kind);
    return kind == OP_EAGER || kind == OP_RTS;
  endfunction

  // A result is reported once, in its first valid cycle, and the flag clears when it is taken.
  logic [ENDPOINTS-1:0] result_reported;

  always @(posedge clk) begin
    for (int e = 0; e < ENDPOINTS; e++) begin
      if (rst || (result_valid[e] && result_ready[e])) result_reported[e] <= 1'b0;
      else if (result_valid[e])                        result_reported[e] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (net_hdr_valid && net_hdr_ready && net_hdr_word.start
          && (net_hdr_word.word[31:28] == FT_EAGER || net_hdr_word.word[31:28] == FT_RTS))
        tb_stage(STAGE_LINK, -1, $time);

      for (int e = 0; e < ENDPOINTS; e++) begin
        if (queue_push[e] && header_kind(queue_entry.kind)) tb_stage(STAGE_CLASSIFIER, e, $time);
        if (deliver_valid[e] && header_kind(deliver_entry.kind)) tb_stage(STAGE_QUEUE, e, $time);
        if (result_valid[e] && !result_reported[e] && result[e].kind == OP_EAGER && result[e].outcome == OUT_MATCHED)
          tb_stage(DETAIL_RESULT, e, $time);
        if (result_valid[e] && result_ready[e] && header_kind(result[e].kind)) tb_stage(STAGE_MATCH, e, $time);
      end

      if (land_valid && land_ready && land_command.op == LAND_PAYLOAD && land_command.complete
          && !land_command.unexpected && !land_command.from_get)
        tb_stage(STAGE_ENGINE, int'(land_command.endpoint), $time);
    end
  end

endmodule

// Frames leave the landing unit in the order they start, so each descriptor is paired
// with the oldest frame started.
module landing_probe
  import tme_pkg::*;
  import tb_dpi_pkg::*;
(
  input logic          clk,
  input logic          rst,
  input logic          start_land,
  input logic          start_complete,
  input logic          start_short,
  input land_command_t command,
  input logic          host_txframe_valid,
  input logic          host_txframe_ready
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int STAGE_LANDING_START = 6;
  localparam int STAGE_DESCRIPTOR    = 7;

  int started [$];

  always @(posedge clk) begin
    if (rst) begin
      started.delete();
    end else begin
      if (host_txframe_valid && host_txframe_ready && started.size() != 0) begin
        if (started[0] >= 0) tb_stage(STAGE_DESCRIPTOR, started[0], $time);
        void'(started.pop_front());
      end
      if (start_land) begin
        if (command.complete && !command.unexpected && !command.from_get) begin
          tb_stage(STAGE_LANDING_START, int'(command.endpoint), $time);
          started.push_back(int'(command.endpoint));
        end else begin
          started.push_back(-1);
        end
      end
      if (start_complete || start_short) started.push_back(-1);
    end
  end

endmodule

// Matched EAGER operations inside the protocol engine: entering the operation queue,
// their SRAM words gathered at the head of the queue, and taken by the execute stage.
module engine_probe
  import tb_dpi_pkg::*;
(
  input logic       clk,
  input logic       rst,
  input logic       queued,
  input logic [3:0] queued_endpoint,
  input logic       gathered,
  input logic       popped,
  input logic [3:0] head_endpoint
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int DETAIL_QUEUED   = 11;
  localparam int DETAIL_GATHERED = 12;
  localparam int DETAIL_POPPED   = 13;

  logic gathered_before;

  always @(posedge clk) begin
    gathered_before <= gathered;
    if (!rst) begin
      if (queued) tb_stage(DETAIL_QUEUED, int'(queued_endpoint), $time);
      if (gathered && !gathered_before) tb_stage(DETAIL_GATHERED, int'(head_endpoint), $time);
      if (popped) tb_stage(DETAIL_POPPED, int'(head_endpoint), $time);
    end
  end

endmodule

bind engine_core stage_probe u_stage_probe (
  .clk            (clk),
  .rst            (rst),
  .net_hdr_valid  (net_hdr_valid),
  .net_hdr_ready  (net_hdr_ready),
  .net_hdr_word   (net_hdr_word),
  .queue_push     (queue_push),
  .queue_entry    (queue_entry),
  .deliver_valid  (deliver_valid),
  .deliver_entry  (deliver_entry),
  .result_valid   (result_valid),
  .result_ready   (result_ready),
  .result         (result),
  .land_valid     (land_valid),
  .land_ready     (land_ready),
  .land_command   (land_command)
);

bind landing_unit landing_probe u_landing_probe (
  .clk                (clk),
  .rst                (rst),
  .start_land         (start_land),
  .start_complete     (start_complete),
  .start_short        (start_short),
  .command            (command),
  .host_txframe_valid (host_txframe_valid),
  .host_txframe_ready (host_txframe_ready)
);

bind protocol_engine engine_probe u_engine_probe (
  .clk             (clk),
  .rst             (rst),
  .queued          (f6_valid && f6_decoded.action == ACT_EAGER_MATCHED),
  .queued_endpoint (f6_decoded.endpoint),
  .gathered        (head_ready && head_op.action == ACT_EAGER_MATCHED),
  .popped          (queue_pop && head_op.action == ACT_EAGER_MATCHED),
  .head_endpoint   (head_op.endpoint)
);
