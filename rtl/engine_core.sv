// Core clock domain: classifier, eight match units, protocol engine, SRAM controller, landing, credits and registers.
module engine_core
  import tme_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // network link
  input  logic          net_hdr_valid,
  output logic          net_hdr_ready,
  input  stream_word_t  net_hdr_word,
  input  logic [9:0]    net_payload_done,
  output logic [11:0]   rxbuf_read_address,
  input  logic [63:0]   rxbuf_read_data,
  output logic          net_txbuf_write,
  output logic [8:0]    net_txbuf_write_address,
  output logic [63:0]   net_txbuf_write_data,
  output logic [1:0]    net_txbuf_write_mask,
  output logic          net_txframe_valid,
  input  logic          net_txframe_ready,
  output logic [9:0]    net_txframe_start,
  output logic [6:0]    net_txframe_length,
  input  logic [10:0]   net_txbuf_free_pointer,
  output logic          net_credit_valid,
  input  logic          net_credit_ready,
  output credit_word_t  net_credit_word,
  input  logic          net_peer_credit_valid,
  input  credit_word_t  net_peer_credit_word,
  input  logic          net_link_up,
  output logic          net_retrain_request,
  input  logic [15:0]   net_crc_errors,
  input  logic [15:0]   net_retrains,
  input  logic [15:0]   net_frames_acknowledged,
  input  logic          net_retrain_done,
  input  logic [LINK_COUNT_KINDS-1:0][1:0] net_count_steps,

  // host link
  input  logic          host_hdr_valid,
  output logic          host_hdr_ready,
  input  stream_word_t  host_hdr_word,
  output logic          host_txbuf_write,
  output logic [10:0]   host_txbuf_write_address,
  output logic [63:0]   host_txbuf_write_data,
  output logic [1:0]    host_txbuf_write_mask,
  output logic          host_txframe_valid,
  input  logic          host_txframe_ready,
  output logic [11:0]   host_txframe_start,
  output logic [6:0]    host_txframe_length,
  input  logic [12:0]   host_txbuf_free_pointer,
  output logic          host_credit_valid,
  input  logic          host_credit_ready,
  output credit_word_t  host_credit_word,
  input  logic          host_link_up,
  output logic          host_retrain_request,
  input  logic [15:0]   host_crc_errors,
  input  logic [15:0]   host_retrains,
  input  logic [LINK_COUNT_KINDS-1:0][1:0] host_count_steps,

  // SRAM pins
  output logic          sram_clk,
  output logic [18:0]   sram_addr,
  inout  wire  [35:0]   sram_dq,
  output logic [3:0]    sram_bw_n,
  output logic          sram_we_n,
  output logic          sram_ce_n,
  output logic          sram_oe_n,
  output logic          sram_adv_ld,
  output logic          sram_cke_n,
  output logic          sram_zz,

  output logic          core_reset_request,
  output logic          core_ready,
  output logic          error_seen
);

  // EVENT CODES
  localparam logic [7:0] EVENT_DISABLED_DROP  = 8'h01;

  // REGISTERS
  logic [ENDPOINTS-1:0]        endpoint_enable;
  logic [31:0]                 eager_threshold;
  logic [31:0]                 salt;
  logic [MATCH_UNITS-1:0][9:0] split;
  logic [ENDPOINTS-1:0]        endpoint_empty;
  logic [ENDPOINTS-1:0]        released;

  logic        reg_request_valid, reg_request_ready, reg_request_write;
  logic [7:0]  reg_request_tag;
  logic [15:0] reg_request_address;
  logic [31:0] reg_request_data;
  logic        reply_valid, reply_ready, reply_refused;
  logic [7:0]  reply_tag;
  logic [15:0] reply_address;
  logic [31:0] reply_data;
  logic        settled;

  always_ff @(posedge clk) begin
    if (rst) core_ready <= 1'b0;
    else     core_ready <= settled;
  end

  // CLASSIFIER
  queue_entry_t           queue_entry;
  logic [ENDPOINTS-1:0]   queue_push, queue_ready;
  logic                   op_write_valid;
  logic [3:0]             op_write_endpoint;
  op_store_entry_t        op_write_entry;
  logic [ENDPOINTS-1:0]   op_space;
  logic                   get_valid, get_ready;
  logic [15:0]            get_tag;
  logic [31:0]            get_offset;
  logic [8:0]             get_bytes, get_block;
  logic [9:0]             net_receive_index;
  logic                   ubuf_add_valid, ubuf_add_ready;
  logic [3:0]             ubuf_add_endpoint;
  logic [15:0]            ubuf_add_size;
  logic [47:0]            ubuf_add_address;
  logic                   drop_event_valid, event_ready;
  logic [3:0]             drop_event_endpoint, drop_event_blocks, drop_event_block;
  op_kind_t               drop_event_kind;
  logic                   control_frame_done;

  classifier u_classifier (
    .clk                 (clk),
    .rst                 (rst),
    .endpoint_enable     (endpoint_enable),
    .released            (released),
    .net_hdr_valid       (net_hdr_valid),
    .net_hdr_ready       (net_hdr_ready),
    .net_hdr_word        (net_hdr_word),
    .host_hdr_valid      (host_hdr_valid),
    .host_hdr_ready      (host_hdr_ready),
    .host_hdr_word       (host_hdr_word),
    .queue_entry         (queue_entry),
    .queue_push          (queue_push),
    .queue_ready         (queue_ready),
    .op_write_valid      (op_write_valid),
    .op_write_endpoint   (op_write_endpoint),
    .op_write_entry      (op_write_entry),
    .op_space            (op_space),
    .get_valid           (get_valid),
    .get_ready           (get_ready),
    .get_tag             (get_tag),
    .get_offset          (get_offset),
    .get_bytes           (get_bytes),
    .get_block           (get_block),
    .net_receive_index   (net_receive_index),
    .ubuf_add_valid      (ubuf_add_valid),
    .ubuf_add_ready      (ubuf_add_ready),
    .ubuf_add_endpoint   (ubuf_add_endpoint),
    .ubuf_add_size       (ubuf_add_size),
    .ubuf_add_address    (ubuf_add_address),
    .reg_request_valid   (reg_request_valid),
    .reg_request_ready   (reg_request_ready),
    .reg_request_write   (reg_request_write),
    .reg_request_tag     (reg_request_tag),
    .reg_request_address (reg_request_address),
    .reg_request_data    (reg_request_data),
    .drop_event_valid    (drop_event_valid),
    .drop_event_endpoint (drop_event_endpoint),
    .drop_event_kind     (drop_event_kind),
    .drop_event_blocks   (drop_event_blocks),
    .drop_event_block    (drop_event_block),
    .drop_event_ready    (event_ready),
    .control_frame_done  (control_frame_done)
  );

  // QUEUE STORE
  logic [ENDPOINTS-1:0] deliver_valid, input_free, queue_held;
  queue_entry_t         deliver_entry;

  queue_store u_queue_store (
    .clk           (clk),
    .rst           (rst),
    .push          (queue_push),
    .push_entry    (queue_entry),
    .room          (queue_ready),
    .deliver_valid (deliver_valid),
    .deliver_entry (deliver_entry),
    .input_free    (input_free),
    .held          (queue_held)
  );

  // MATCH UNITS
  logic [ENDPOINTS-1:0]        result_valid, result_ready;
  match_result_t [ENDPOINTS-1:0] result;
  logic [ENDPOINTS-1:0]        match_empty, match_refused;

  for (genvar u = 0; u < MATCH_UNITS; u++) begin : g_match
    match_unit #(.UNIT(u)) u_match (
      .clk          (clk),
      .rst          (rst),
      .split        (split[u]),
      .salt         (salt),
      .queue_valid  (deliver_valid[2*u +: 2]),
      .queue_ready  (input_free[2*u +: 2]),
      .queue_entry  ({deliver_entry, deliver_entry}),
      .result_valid (result_valid[2*u +: 2]),
      .result_ready (result_ready[2*u +: 2]),
      .result       (result[2*u +: 2]),
      .empty        (match_empty[2*u +: 2]),
      .refused      (match_refused[2*u +: 2])
    );
  end

  // PROTOCOL ENGINE
  logic                 land_valid, land_ready;
  land_command_t        land_command;
  logic [ENDPOINTS-1:0] ubuf_available;
  logic                 ubuf_take_valid, ubuf_take_done;
  logic [3:0]           ubuf_take_endpoint;
  logic [47:0]          ubuf_address;
  logic [15:0]          ubuf_size;
  logic [5:0]           ubuf_ring_index;
  logic [ENDPOINTS-1:0] return_queue, return_posted, return_message, open_slots, engine_held;
  logic                 slot_return_valid;
  logic [3:0]           slot_return_endpoint, slot_return_slot;
  logic                 sram_request_valid, sram_request_ready, sram_request_write;
  logic [18:0]          sram_request_address;
  logic [35:0]          sram_request_data;
  logic [3:0]           sram_request_byte_write;
  logic                 sram_read_valid;
  logic [35:0]          sram_read_data;
  logic                 get_free_valid;
  logic [3:0]           get_free_blocks;
  count_event_t         engine_plan_count, engine_get_count;
  error_report_t        engine_error_report;

  protocol_engine u_protocol_engine (
    .clk                     (clk),
    .rst                     (rst),
    .eager_threshold         (eager_threshold),
    .op_write_valid          (op_write_valid),
    .op_write_endpoint       (op_write_endpoint),
    .op_write_entry          (op_write_entry),
    .op_space                (op_space),
    .result_valid            (result_valid),
    .result_ready            (result_ready),
    .result                  (result),
    .get_valid               (get_valid),
    .get_ready               (get_ready),
    .get_tag                 (get_tag),
    .get_offset              (get_offset),
    .get_bytes               (get_bytes),
    .get_block               (get_block),
    .get_receive_index       (net_receive_index),
    .land_valid              (land_valid),
    .land_ready              (land_ready),
    .land_command            (land_command),
    .ubuf_available          (ubuf_available),
    .ubuf_take_valid         (ubuf_take_valid),
    .ubuf_take_endpoint      (ubuf_take_endpoint),
    .ubuf_take_done          (ubuf_take_done),
    .ubuf_address            (ubuf_address),
    .ubuf_size               (ubuf_size),
    .ubuf_ring_index         (ubuf_ring_index),
    .return_queue            (return_queue),
    .return_posted           (return_posted),
    .return_message          (return_message),
    .slot_return_valid       (slot_return_valid),
    .slot_return_endpoint    (slot_return_endpoint),
    .slot_return_slot        (slot_return_slot),
    .open_slots              (open_slots),
    .endpoint_held           (engine_held),
    .net_txbuf_write         (net_txbuf_write),
    .net_txbuf_write_address (net_txbuf_write_address),
    .net_txbuf_write_data    (net_txbuf_write_data),
    .net_txbuf_write_mask    (net_txbuf_write_mask),
    .net_txframe_valid       (net_txframe_valid),
    .net_txframe_ready       (net_txframe_ready),
    .net_txframe_start       (net_txframe_start),
    .net_txframe_length      (net_txframe_length),
    .net_txbuf_free_pointer  (net_txbuf_free_pointer),
    .net_frames_acknowledged (net_frames_acknowledged),
    .net_retrain_done        (net_retrain_done),
    .get_free_valid          (get_free_valid),
    .get_free_blocks         (get_free_blocks),
    .sram_request_valid      (sram_request_valid),
    .sram_request_ready      (sram_request_ready),
    .sram_request_write      (sram_request_write),
    .sram_request_address    (sram_request_address),
    .sram_request_data       (sram_request_data),
    .sram_request_byte_write (sram_request_byte_write),
    .sram_read_valid         (sram_read_valid),
    .sram_read_data          (sram_read_data),
    .plan_count              (engine_plan_count),
    .get_count               (engine_get_count),
    .error_report            (engine_error_report)
  );

  // ENDPOINT EMPTY
  // The flags come from every match unit across the device, so the register block gets them
  // a cycle late. A frame classified just before its endpoint was disabled can still be on its
  // way to the queue for a few cycles, so the vector reads as busy until eight cycles after
  // any change of the enables. After that a disabled endpoint can only go from busy to empty,
  // and a one-cycle-old empty bit is still true.
  logic [ENDPOINTS-1:0] endpoint_empty_now, enable_before;
  logic [2:0]           enable_settle;

  assign endpoint_empty_now = match_empty & ~queue_held & ~engine_held & ~open_slots;

  always_ff @(posedge clk) begin
    enable_before <= endpoint_enable;
    if (rst) begin
      enable_settle  <= '1;
      endpoint_empty <= '0;
    end else begin
      if (endpoint_enable != enable_before) enable_settle <= '1;
      else if (enable_settle != '0)         enable_settle <= enable_settle - 3'd1;
      endpoint_empty <= (endpoint_enable != enable_before || enable_settle != '0) ? '0 : endpoint_empty_now;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && enable_settle == '0 && endpoint_enable == enable_before &&
        |(endpoint_empty & ~endpoint_enable & ~endpoint_empty_now))
      $error("engine_core: disabled endpoints %h left the empty state", endpoint_empty & ~endpoint_enable & ~endpoint_empty_now);
  end
`endif

  // SRAM CONTROLLER
  sram_ctrl u_sram (
    .clk                (clk),
    .rst                (rst),
    .request_valid      (sram_request_valid),
    .request_ready      (sram_request_ready),
    .request_write      (sram_request_write),
    .request_address    (sram_request_address),
    .request_data       (sram_request_data),
    .request_byte_write (sram_request_byte_write),
    .read_valid         (sram_read_valid),
    .read_data          (sram_read_data),
    .sram_clk           (sram_clk),
    .sram_addr          (sram_addr),
    .sram_dq            (sram_dq),
    .sram_bw_n          (sram_bw_n),
    .sram_we_n          (sram_we_n),
    .sram_ce_n          (sram_ce_n),
    .sram_oe_n          (sram_oe_n),
    .sram_adv_ld        (sram_adv_ld),
    .sram_cke_n         (sram_cke_n),
    .sram_zz            (sram_zz)
  );

  // LANDING UNIT
  logic                 event_lost, ring_overflow;
  logic [3:0]           ring_overflow_endpoint;
  logic [ENDPOINTS-1:0] buffer_return;

  landing_unit u_landing (
    .clk                      (clk),
    .rst                      (rst),
    .land_valid               (land_valid),
    .land_ready               (land_ready),
    .land_command             (land_command),
    .net_payload_done         (net_payload_done),
    .net_receive_index        (net_receive_index),
    .rxbuf_read_address       (rxbuf_read_address),
    .rxbuf_read_data          (rxbuf_read_data),
    .host_txbuf_write         (host_txbuf_write),
    .host_txbuf_write_address (host_txbuf_write_address),
    .host_txbuf_write_data    (host_txbuf_write_data),
    .host_txbuf_write_mask    (host_txbuf_write_mask),
    .host_txframe_valid       (host_txframe_valid),
    .host_txframe_ready       (host_txframe_ready),
    .host_txframe_start       (host_txframe_start),
    .host_txframe_length      (host_txframe_length),
    .host_txbuf_free_pointer  (host_txbuf_free_pointer),
    .reply_valid              (reply_valid),
    .reply_ready              (reply_ready),
    .reply_tag                (reply_tag),
    .reply_refused            (reply_refused),
    .reply_address            (reply_address),
    .reply_data               (reply_data),
    .event_valid              (drop_event_valid),
    .event_code               (EVENT_DISABLED_DROP),
    .event_endpoint           (drop_event_endpoint),
    .event_data               ({29'd0, drop_event_kind}),
    .event_lost               (event_lost),
    .event_ready              (event_ready),
    .drop_free_valid          (drop_event_valid && drop_event_blocks != 4'd0),
    .drop_free_endpoint       (drop_event_endpoint),
    .drop_free_block          (drop_event_block),
    .drop_free_count          (drop_event_blocks),
    .buffer_return            (buffer_return),
    .get_free_valid           (get_free_valid),
    .get_free_blocks          (get_free_blocks),
    .ubuf_add_valid           (ubuf_add_valid),
    .ubuf_add_ready           (ubuf_add_ready),
    .ubuf_add_endpoint        (ubuf_add_endpoint),
    .ubuf_add_size            (ubuf_add_size),
    .ubuf_add_address         (ubuf_add_address),
    .ubuf_available           (ubuf_available),
    .ubuf_take_valid          (ubuf_take_valid),
    .ubuf_take_endpoint       (ubuf_take_endpoint),
    .ubuf_take_done           (ubuf_take_done),
    .ubuf_address             (ubuf_address),
    .ubuf_size                (ubuf_size),
    .ubuf_ring_index          (ubuf_ring_index),
    .ring_overflow            (ring_overflow),
    .ring_overflow_endpoint   (ring_overflow_endpoint)
  );

  // CREDITS
  credit_unit u_credits (
    .clk                   (clk),
    .rst                   (rst),
    .endpoint_enable       (endpoint_enable),
    .split                 (split),
    .buffer_return         (buffer_return),
    .return_queue          (return_queue),
    .return_posted         (return_posted),
    .return_message        (return_message),
    .slot_return_valid     (slot_return_valid),
    .slot_return_endpoint  (slot_return_endpoint),
    .slot_return_slot      (slot_return_slot),
    .drop_event_valid      (drop_event_valid),
    .drop_event_endpoint   (drop_event_endpoint),
    .drop_event_kind       (drop_event_kind),
    .control_frame_done    (control_frame_done),
    .net_credit_valid      (net_credit_valid),
    .net_credit_ready      (net_credit_ready),
    .net_credit_word       (net_credit_word),
    .net_peer_credit_valid (net_peer_credit_valid),
    .net_peer_credit_word  (net_peer_credit_word),
    .host_credit_valid     (host_credit_valid),
    .host_credit_ready     (host_credit_ready),
    .host_credit_word      (host_credit_word),
    .released              (released),
    .settled               (settled)
  );

  // REGISTER BLOCK
  count_event_t [1:0] engine_counts;
  error_report_t      engine_error;

  assign engine_counts = {engine_get_count, engine_plan_count};
  assign engine_error  = engine_error_report;

  reg_block u_registers (
    .clk                    (clk),
    .rst                    (rst),
    .reg_request_valid      (reg_request_valid),
    .reg_request_ready      (reg_request_ready),
    .reg_request_write      (reg_request_write),
    .reg_request_tag        (reg_request_tag),
    .reg_request_address    (reg_request_address),
    .reg_request_data       (reg_request_data),
    .reply_valid            (reply_valid),
    .reply_ready            (reply_ready),
    .reply_tag              (reply_tag),
    .reply_refused          (reply_refused),
    .reply_address          (reply_address),
    .reply_data             (reply_data),
    .endpoint_enable        (endpoint_enable),
    .eager_threshold        (eager_threshold),
    .salt                   (salt),
    .split                  (split),
    .net_retrain_request    (net_retrain_request),
    .host_retrain_request   (host_retrain_request),
    .core_reset_request     (core_reset_request),
    .endpoint_empty         (endpoint_empty),
    .released               (released),
    .net_link_up            (net_link_up),
    .host_link_up           (host_link_up),
    .core_ready             (core_ready),
    .net_crc_errors         (net_crc_errors),
    .host_crc_errors        (host_crc_errors),
    .net_retrains           (net_retrains),
    .host_retrains          (host_retrains),
    .link_steps             ({host_count_steps, net_count_steps}),
    .net_retrain_done       (net_retrain_done),
    .op_valid               (op_write_valid),
    .op_endpoint            (op_write_endpoint),
    .op_kind                (queue_entry.kind),
    .op_handle              (queue_entry.handle),
    .op_tag                 (queue_entry.key.tag[13:0]),
    .drop_valid             (drop_event_valid),
    .drop_endpoint          (drop_event_endpoint),
    .drop_kind              (drop_event_kind),
    .drop_blocks            (drop_event_blocks),
    .drop_block             (drop_event_block),
    .result_valid           (result_valid),
    .result_ready           (result_ready),
    .result                 (result),
    .get_valid              (get_valid),
    .get_ready              (get_ready),
    .get_tag                (get_tag),
    .get_bytes              (get_bytes),
    .land_valid             (land_valid),
    .land_ready             (land_ready),
    .land_op                (land_command.op),
    .land_endpoint          (land_command.endpoint),
    .land_flags             ({land_command.complete, land_command.unexpected, land_command.truncated,
                              land_command.from_get}),
    .land_bytes             (land_command.land_bytes),
    .land_handle            (land_command.handle),
    .net_frame_valid        (net_txframe_valid),
    .net_frame_ready        (net_txframe_ready),
    .net_frame_start        (net_txframe_start),
    .net_frame_length       (net_txframe_length),
    .engine_counts          (engine_counts),
    .match_refused          (match_refused),
    .ring_overflow          (ring_overflow),
    .ring_overflow_endpoint (ring_overflow_endpoint),
    .event_lost             (event_lost),
    .engine_error           (engine_error),
    .error_seen             (error_seen)
  );

endmodule
