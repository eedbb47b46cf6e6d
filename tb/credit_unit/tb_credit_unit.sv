// Drives the credit unit alone, either within its return rules or across one of them.
module tb_credit_unit;
  import tme_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic                        clk = 1'b0;
  logic                        rst = 1'b1;
  logic [ENDPOINTS-1:0]        endpoint_enable = '0;
  logic [MATCH_UNITS-1:0][9:0] split = {MATCH_UNITS{10'd512}};
  logic [ENDPOINTS-1:0]        buffer_return = '0, return_queue = '0, return_posted = '0, return_message = '0;
  logic                        slot_return_valid = 1'b0;
  logic [3:0]                  slot_return_endpoint = '0, slot_return_slot = '0;
  logic                        drop_event_valid = 1'b0;
  logic [3:0]                  drop_event_endpoint = '0;
  logic [2:0]                  drop_event_kind = '0;
  logic                        control_frame_done = 1'b0;
  logic                        net_credit_valid, host_credit_valid;
  credit_word_t                net_credit_word, host_credit_word;
  logic                        net_peer_credit_valid = 1'b0;
  credit_word_t                net_peer_credit_word = '0;
  logic [ENDPOINTS-1:0]        released;
  logic                        settled;

  credit_unit u_credits (
    .clk, .rst, .endpoint_enable, .split,
    .buffer_return, .return_queue, .return_posted, .return_message,
    .slot_return_valid, .slot_return_endpoint, .slot_return_slot,
    .drop_event_valid, .drop_event_endpoint, .drop_event_kind, .control_frame_done,
    .net_credit_valid, .net_credit_ready(1'b1), .net_credit_word,
    .net_peer_credit_valid, .net_peer_credit_word,
    .host_credit_valid, .host_credit_ready(1'b1), .host_credit_word,
    .released, .settled
  );

  always #4 clk = !clk;

  // REPORTS SEEN
  logic [15:0] buffer_count [ENDPOINTS];

  always_ff @(posedge clk) begin
    if (net_credit_valid && net_credit_word.pool[7:4] == POOL_NET_BUFFER[7:4])
      buffer_count[net_credit_word.pool[3:0]] <= net_credit_word.count;
  end

  // STIMULUS
  string mode;
  int    failures = 0;

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic release_word(input logic [3:0] endpoint, input logic [15:0] total);
    net_peer_credit_word  = '{pool: POOL_NET_MESSAGE | 8'(endpoint), revoke: 1'b0, release_: 1'b1,
                              reserved: 6'd0, count: total};
    net_peer_credit_valid = 1'b1;
    cycles(1);
    net_peer_credit_valid = 1'b0;
  endtask

  task automatic expect_true(input logic condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      failures++;
    end
  endtask

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "good";
    cycles(4);
    rst = 1'b0;

    // Rule breaks inside the first pass
    if (mode == "first_pass_return") begin
      cycles(3);
      buffer_return = 16'h0001;
      cycles(1);
      buffer_return = '0;
    end
    if (mode == "first_pass_release") begin
      cycles(3);
      release_word(4'd2, 16'd0);
    end

    wait (settled);
    cycles(2);

    // Endpoint 2 is enabled and disabled, and the peer releases it with nothing sent
    endpoint_enable = 16'h0004;
    cycles(20);
    endpoint_enable = '0;
    cycles(20);
    net_peer_credit_word  = '{pool: POOL_NET_MESSAGE | 8'd2, revoke: 1'b0, release_: 1'b1, reserved: 6'd0, count: 16'd0};
    net_peer_credit_valid = 1'b1;
    for (int wait_cycles = 1; wait_cycles <= 20 && !released[2]; wait_cycles++) begin
      cycles(1);
      net_peer_credit_valid = 1'b0;
      if (released[2]) $display("endpoint 2 released %0d cycles after its release word", wait_cycles);
    end
    expect_true(released[2], "endpoint 2 released within 20 cycles of its release word");

    // A single return on a quiet unit, timed to its report
    cycles(20);
    buffer_return = 16'h0100;
    cycles(1);
    buffer_return = '0;
    for (int wait_cycles = 1; wait_cycles <= 30; wait_cycles++) begin
      if (net_credit_valid && net_credit_word.pool == 8'h08) begin
        $display("buffer return reported %0d cycles after it", wait_cycles);
        break;
      end
      cycles(1);
    end

    // One return a cycle from each source
    for (int i = 0; i < 3; i++) begin
      buffer_return = 16'h0008;
      return_queue  = 16'h0020;
      return_posted = 16'h0020;
      cycles(1);
    end
    buffer_return = '0;
    return_queue  = '0;
    return_posted = '0;

    // Rule breaks after the first pass
    if (mode == "engine_two_endpoints") begin
      return_queue   = 16'h0001;
      return_message = 16'h0002;
      cycles(1);
      return_queue   = '0;
      return_message = '0;
    end
    if (mode == "buffer_two_blocks") begin
      buffer_return = 16'h0030;
      cycles(1);
      buffer_return = '0;
    end

    cycles(40);
    expect_true(buffer_count[3] == 16'(REGION_BLOCKS + 3), "buffer pool 3 reported at 19");
    if (failures == 0) $display("PASS %s", mode);
    $finish;
  end

endmodule
