// Source-synchronous link with training, framing, replay and credits.
module link import tme_pkg::*; #(parameter bit NETWORK = 1'b1, parameter int TX_BUFFER_WORDS = NETWORK ? 1024 : 4096) (
  // pins
  input  logic rx_clk_pin, input logic [7:0] rx_data_pin,
  output logic tx_clk_pin, output logic [7:0] tx_data_pin,
  // transmit clocking from clock_reset
  input  logic tx_eclk, input logic tx_sclk, input logic tx_rst,
  input  logic rst_async,
  // core side, all on core_clk
  input  logic core_clk, input logic core_rst,
  output logic hdr_valid, input logic hdr_ready, output stream_word_t hdr_word,
  output logic [9:0] payload_done,
  input  logic [11:0] rxbuf_read_address, output logic [63:0] rxbuf_read_data,
  input  logic txbuf_write, input logic [$clog2(TX_BUFFER_WORDS)-2:0] txbuf_write_address, input logic [63:0] txbuf_write_data, input logic [1:0] txbuf_write_mask,
  input  logic txframe_valid, output logic txframe_ready, input logic [$clog2(TX_BUFFER_WORDS)-1:0] txframe_start, input logic [6:0] txframe_length,
  output logic [$clog2(TX_BUFFER_WORDS):0] txbuf_free_pointer,
  input  logic credit_valid, output logic credit_ready, input credit_word_t credit_word,
  output logic peer_credit_valid, output credit_word_t peer_credit_word,
  output logic link_up, input logic retrain_request,
  output logic [15:0] crc_errors, output logic [15:0] retrains,
  output logic [15:0] frames_acknowledged,
  output logic retrain_done,
  output logic core_reset_request,     // reset the core with the link
  output logic [LINK_COUNT_KINDS-1:0][1:0] count_steps
);

  localparam int ADDRESS_BITS  = $clog2(TX_BUFFER_WORDS);
  // The host stream holds every frame that the host credits allow (128 POST of
  // 7 entries and 16 UBUF_ADD of 18), so a stalled classifier never costs a
  // credited frame.
  localparam int STREAM_DEPTH  = NETWORK ? 64 : 2048;
  localparam int CREDIT_DEPTH  = 32;
  localparam int HOLD_STRETCH  = 32;

  // RESETS
  logic rx_sclk, rx_rst;
  logic core_link_rst;
  logic tx_link_reset, tx_reset;

  cdc_reset u_core_reset (.clk(core_clk), .rst_async(rst_async), .rst(core_link_rst));
  cdc_reset u_tx_reset (.clk(tx_sclk), .rst_async(rst_async), .rst(tx_link_reset));

  // The transmitter and its lanes sit at the pins, far from the training and
  // crossing logic that the same reset clears, so they take it from a register
  // of their own among their loads. It is asserted with the reset and released
  // a cycle after it, while the core reset handshake still holds the
  // transmitter cleared (hold_tx), so no frame or credit word is taken earlier.
  logic tx_line_reset;

  always_ff @(posedge tx_sclk or posedge rst_async) begin
    if (rst_async) tx_line_reset <= 1'b1;
    else           tx_line_reset <= tx_link_reset;
  end

  // A reset of the link alone trains with the flush flag, after which the peer
  // restarts every credit pool full and has dropped its open slots and gets.
  // The core is reset with it, so that its credit counts and open state start
  // again too. The request lasts as long as the link reset, which keeps it to
  // one core reset, and during the system reset it changes nothing.
  assign core_reset_request = core_link_rst;

  // A reset of the transmit domain alone is a retrain. It restarts training
  // and the transmit framing, and keeps the crossings, the sequence numbers,
  // the replay buffer and the credit reports.
  always_ff @(posedge tx_sclk)
    tx_reset <= tx_link_reset || tx_rst;

  // The core side pauses while the transmitter is in reset and for
  // HOLD_STRETCH cycles after, without dropping anything queued.
  logic       pause_tx, core_paused;
  logic [5:0] pause_count;

  always_ff @(posedge tx_sclk) begin
    if (tx_reset)
      pause_count <= 6'(HOLD_STRETCH);
    else if (pause_count != '0)
      pause_count <= pause_count - 1'b1;
    pause_tx <= tx_link_reset || tx_rst || pause_count != '0;
  end

  cdc_sync u_pause (.clk(core_clk), .rst(core_link_rst), .source(pause_tx), .synced(core_paused));

  // CORE RESET HANDSHAKE
  // The transmit side holds a core reset for at least HOLD_STRETCH cycles and
  // echoes it back, and the core side stays closed until the echo ends, so
  // nothing written before the reset reaches the core after it.
  logic core_rst_tx, hold_tx, hold_echo, core_closed;
  logic [5:0] hold_count;
  logic restart_pending;

  cdc_sync u_hold_to_tx (.clk(tx_sclk), .rst(tx_link_reset), .source(core_rst), .synced(core_rst_tx));

  always_ff @(posedge tx_sclk) begin
    if (tx_link_reset) begin
      hold_tx    <= 1'b1;
      hold_count <= '0;
    end else if (core_rst_tx || (hold_tx && restart_pending)) begin
      hold_tx    <= 1'b1;
      hold_count <= '0;
    end else if (hold_count != 6'(HOLD_STRETCH)) begin
      hold_count <= hold_count + 1'b1;
    end else begin
      hold_tx <= 1'b0;
    end
  end

  // The echo reads as held while its synchronizer is in reset, so the gate is
  // closed in the first cycles after core_link_rst falls.
  cdc_sync #(.RESET(1'b1)) u_hold_echo (.clk(core_clk), .rst(core_link_rst), .source(hold_tx), .synced(hold_echo));

  assign core_closed = core_link_rst || core_rst || hold_echo;

  // RECEIVE LANES
  logic        deskewed, restart_lanes, restart_rx;
  logic [31:0] rx_word;

  link_lanes_rx u_lanes_rx (
    .rx_clk_pin, .rx_data_pin, .rst_async,
    .rx_sclk, .rx_rst,
    .restart(restart_lanes), .deskewed, .word(rx_word)
  );

  // RECEIVE DOMAIN RESET TO ITS READERS
  // The peer may stop its clock through a reset, and rx_rst, asserted at once
  // with rst_async, only falls two receive edges after the first edge that
  // clears the receive registers. Every reader of a crossing from the receive
  // domain is held in reset until rx_rst has fallen, so it never samples a
  // value from before the reset.
  logic core_rx_rst, tx_rx_rst;

  cdc_reset u_core_rx_reset (.clk(core_clk), .rst_async(rx_rst), .rst(core_rx_rst));
  cdc_reset u_tx_rx_reset (.clk(tx_sclk), .rst_async(rx_rst), .rst(tx_rx_rst));

  // RECEIVER
  logic        rx_locked, peer_locked, peer_flush, peer_nak, own_nak, retrain_trigger_rx;
  logic [6:0]  peer_ack, own_expected;
  logic        stream_write, stream_commit;
  logic [$clog2(STREAM_DEPTH)-1:0] stream_offset;
  logic [$clog2(STREAM_DEPTH):0]   stream_count, stream_room;
  stream_word_t                    stream_data;
  logic        peer_credit_write, peer_credit_commit;
  logic [$clog2(CREDIT_DEPTH)-1:0] peer_credit_offset;
  logic [$clog2(CREDIT_DEPTH):0]   peer_credit_count, peer_credit_room;
  logic [31:0] peer_credit_data;
  logic        buffer_write;
  logic [12:0] buffer_address;
  logic [31:0] buffer_data;
  logic [9:0]  payload_done_rx;
  logic [15:0] crc_errors_rx;

  link_rx #(.NETWORK(NETWORK), .STREAM_DEPTH(STREAM_DEPTH), .CREDIT_DEPTH(CREDIT_DEPTH)) u_rx (
    .clk(rx_sclk), .rst(rx_rst), .deskewed, .word(rx_word),
    .restart(restart_rx), .restart_lanes, .retrain_trigger(retrain_trigger_rx),
    .rx_locked, .peer_locked, .peer_flush, .peer_ack, .peer_nak, .expected(own_expected), .nak(own_nak),
    .stream_write, .stream_offset, .stream_data, .stream_commit, .stream_count, .stream_room,
    .credit_write(peer_credit_write), .credit_offset(peer_credit_offset), .credit_data(peer_credit_data),
    .credit_commit(peer_credit_commit), .credit_count(peer_credit_count), .credit_room(peer_credit_room),
    .buffer_write, .buffer_address, .buffer_data,
    .payload_done(payload_done_rx), .crc_errors(crc_errors_rx)
  );

  // HEADER STREAM
  // The stream's read side sits next to the classifier, far from the reset and
  // pause sources, so its gate is a register of its own. It closes a cycle after
  // a core reset starts, when the classifier is already held in reset, and its
  // pause only starts a synchronized level a cycle later.
  logic hdr_fifo_valid, stream_closed, stream_held;

  always_ff @(posedge core_clk) begin
    stream_closed <= core_closed;
    stream_held   <= core_closed || core_paused;
  end

  link_commit_fifo #(.WIDTH($bits(stream_word_t)), .DEPTH(STREAM_DEPTH)) u_stream (
    .write_clk(rx_sclk), .write_rst(rx_rst),
    .write(stream_write), .write_offset(stream_offset), .write_data(stream_data),
    .commit(stream_commit), .commit_count(stream_count), .room(stream_room),
    .read_clk(core_clk), .read_rst(core_rx_rst), .read_drain(stream_closed),
    .read_valid(hdr_fifo_valid), .read_ready(hdr_ready && !stream_held), .read_data(hdr_word)
  );

  assign hdr_valid = hdr_fifo_valid && !stream_held;

  // PEER CREDIT REPORTS
  // The block RAM output is registered once more on the core side, so that its
  // clock-to-out does not reach the credit logic in the core. The host bridge
  // is granted credits but grants none, so the host link passes no credit
  // words on.
  if (NETWORK) begin : g_peer_credit
    logic         fifo_valid, word_valid;
    credit_word_t fifo_word;

    link_commit_fifo #(.WIDTH(32), .DEPTH(CREDIT_DEPTH), .RAM_STYLE("block")) u_peer_credit (
      .write_clk(rx_sclk), .write_rst(rx_rst),
      .write(peer_credit_write), .write_offset(peer_credit_offset), .write_data(peer_credit_data),
      .commit(peer_credit_commit), .commit_count(peer_credit_count), .room(peer_credit_room),
      .read_clk(core_clk), .read_rst(core_rx_rst), .read_drain(core_closed),
      .read_valid(fifo_valid), .read_ready(!stream_held), .read_data(fifo_word)
    );

    // Held with the header stream, so that a release never reaches the core
    // while a header from before it waits in the stream.
    always_ff @(posedge core_clk) begin
      if (core_rx_rst)
        word_valid <= 1'b0;
      else
        word_valid <= fifo_valid && !stream_held;
      peer_credit_word <= fifo_word;
    end

    assign peer_credit_valid = word_valid;
  end else begin : g_no_peer_credit
    logic unused_credit;

    assign unused_credit     = ^{peer_credit_write, peer_credit_offset, peer_credit_data, peer_credit_commit,
                                 peer_credit_count};
    assign peer_credit_room  = ($clog2(CREDIT_DEPTH) + 1)'(CREDIT_DEPTH);
    assign peer_credit_valid = 1'b0;
    assign peer_credit_word  = '0;
  end

  // RECEIVE BUFFER
  if (NETWORK) begin : g_rxbuf
    link_rxbuf u_rxbuf (
      .write_clk(rx_sclk), .write(buffer_write), .write_address(buffer_address), .write_data(buffer_data),
      .read_clk(core_clk), .read_address(rxbuf_read_address), .read_data(rxbuf_read_data)
    );

    // A flush moves payload_done to the receive index, which is at most one
    // frame ahead, so this count also steps by at most one.
    cdc_gray #(.WIDTH(10), .FOLLOW(1'b0)) u_payload_done (
      .source_clk(rx_sclk), .source_rst(rx_rst), .source_count(payload_done_rx),
      .destination_clk(core_clk), .destination_rst(core_rx_rst), .destination_count(payload_done)
    );
  end else begin : g_no_rxbuf
    logic unused_buffer;

    assign unused_buffer   = ^{buffer_write, buffer_address, buffer_data, payload_done_rx, rxbuf_read_address};
    assign rxbuf_read_data = '0;
    assign payload_done    = '0;
  end

  // RECEIVER STATUS TO THE TRANSMITTER
  // Only the newest status matters, so a changed value is sent whenever the FIFO has room.
  localparam int STATUS_BITS = 19;

  logic [STATUS_BITS-1:0] status_rx, status_sent, status_tx, status_fifo_data;
  logic                   status_push, status_room, status_fifo_valid;

  assign status_rx   = {rx_locked, peer_locked, peer_flush, peer_ack, peer_nak, own_expected, own_nak};
  assign status_push = status_rx != status_sent && status_room;

  always_ff @(posedge rx_sclk) begin
    if (rx_rst)
      status_sent <= '0;
    else if (status_push)
      status_sent <= status_rx;
  end

  // The free counts of the status and frame FIFOs are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] status_free;
  logic [4:0] frame_write_free;
  /* verilator lint_on UNUSEDSIGNAL */

  cdc_fifo #(.WIDTH(STATUS_BITS), .DEPTH(4)) u_status (
    .write_clk(rx_sclk), .write_rst(rx_rst), .write_valid(status_push), .write_ready(status_room),
    .write_data(status_rx), .write_free(status_free),
    .read_clk(tx_sclk), .read_rst(tx_rx_rst), .read_drain(1'b0),
    .read_valid(status_fifo_valid), .read_ready(1'b1), .read_data(status_fifo_data)
  );

  always_ff @(posedge tx_sclk) begin
    if (tx_rx_rst)
      status_tx <= '0;
    else if (status_fifo_valid)
      status_tx <= status_fifo_data;
  end

  logic       tx_rx_locked, tx_peer_locked, tx_peer_flush, tx_peer_nak, tx_own_nak;
  logic [6:0] tx_peer_ack, tx_own_expected;

  assign {tx_rx_locked, tx_peer_locked, tx_peer_flush, tx_peer_ack, tx_peer_nak, tx_own_expected, tx_own_nak} = status_tx;

  // TRAINING EVENTS
  logic retrain_trigger_tx, retrain_request_seen, retrain_request_tx, training_started;

  cdc_pulse u_trigger (
    .source_clk(rx_sclk), .source_rst(rx_rst), .source_pulse(retrain_trigger_rx),
    .destination_clk(tx_sclk), .destination_rst(tx_rx_rst), .destination_pulse(retrain_trigger_tx)
  );

  always_ff @(posedge core_clk)
    retrain_request_seen <= retrain_request;

  cdc_pulse u_request (
    .source_clk(core_clk), .source_rst(core_link_rst), .source_pulse(retrain_request && !retrain_request_seen),
    .destination_clk(tx_sclk), .destination_rst(tx_link_reset), .destination_pulse(retrain_request_tx)
  );

  cdc_pulse u_restart (
    .source_clk(tx_sclk), .source_rst(tx_link_reset), .source_pulse(training_started),
    .destination_clk(rx_sclk), .destination_rst(rx_rst), .destination_pulse(restart_rx)
  );

  // RESTART ECHO
  // A core reset holds the transmitter until the receiver has taken every
  // restart sent to it. A receiver whose peer clock is stopped keeps the
  // frames of its pipeline until then, and the core side drains them while
  // the hold lasts. Pulses merged in either crossing go in pairs, so the
  // pending flag counts restarts modulo two.
  logic restart_taken;

  cdc_pulse u_restart_echo (
    .source_clk(rx_sclk), .source_rst(rx_rst), .source_pulse(restart_rx),
    .destination_clk(tx_sclk), .destination_rst(tx_rx_rst), .destination_pulse(restart_taken)
  );

  always_ff @(posedge tx_sclk) begin
    if (tx_link_reset)
      restart_pending <= 1'b0;
    else
      restart_pending <= restart_pending ^ training_started ^ restart_taken;
  end

  // LINK STATE
  logic        line_owned, start, start_flush, link_up_tx, retrain_done_tx;
  logic [31:0] training_word, frame_word;
  logic [15:0] retrains_tx;

  link_training u_training (
    .clk(tx_sclk), .rst(tx_link_reset), .restart(tx_reset), .hold(hold_tx),
    .retrain_request(retrain_request_tx), .retrain_trigger(retrain_trigger_tx),
    .rx_locked(tx_rx_locked), .peer_locked(tx_peer_locked), .peer_flush(tx_peer_flush),
    .own_expected(tx_own_expected),
    .training_started, .line_owned, .line_word(training_word),
    .start, .start_flush, .link_up(link_up_tx), .retrain_done(retrain_done_tx), .retrains(retrains_tx)
  );

  // TRANSMITTER
  logic                    frame_fifo_valid, frame_fifo_ready;
  logic [ADDRESS_BITS+6:0] frame_fifo_data;
  logic                    credit_fifo_valid, credit_fifo_ready;
  credit_word_t            credit_fifo_data;
  logic [ADDRESS_BITS-1:0] txbuf_read_address;
  logic [31:0]             txbuf_read_data;
  logic [ADDRESS_BITS:0]   free_pointer_tx;
  logic [15:0]             frames_retired_tx;
  logic                    replay_started, ack_timed_out;
  logic                    frame_write_ready, credit_write_ready;

  cdc_fifo #(.WIDTH(ADDRESS_BITS + 7), .DEPTH(16)) u_frames (
    .write_clk(core_clk), .write_rst(core_link_rst),
    .write_valid(txframe_valid && !core_closed && !core_paused), .write_ready(frame_write_ready),
    .write_data({txframe_start, txframe_length}), .write_free(frame_write_free),
    .read_clk(tx_sclk), .read_rst(tx_link_reset), .read_drain(hold_tx),
    .read_valid(frame_fifo_valid), .read_ready(frame_fifo_ready), .read_data(frame_fifo_data)
  );

  assign txframe_ready = frame_write_ready && !core_closed && !core_paused;

  // OUTGOING CREDIT REPORTS
  // The credit unit sits at the other edge of the device, so no logic of the
  // link lies between its report register and its ready. The link grants leave
  // to send through a register (credit_grant), and a second register, which
  // the placer puts among the credit unit's loads, is the unit's ready. A copy
  // of that register here (grant_echo) marks the cycles in which the unit
  // hands a report over. A grant is only given while the FIFO has three free
  // entries as its writer sees them, and a report handed over on it is written
  // two cycles after that count was read, so at most the writes of those
  // three cycles meet the free entries it counted: a report handed over always
  // finds room (asserted below).
  // The grant closes two cycles after the link closes; a report handed over in
  // those cycles is dropped, which is safe because the core is then held in
  // reset or a core reset has been requested, and the credit unit reports
  // every count again after it. In a pause the report is written, since a
  // retrain keeps the FIFO.
  logic       credit_grant, grant_echo, credit_take;
  logic [4:0] credit_write_free;

  always_ff @(posedge core_clk) begin
    if (core_link_rst)
      credit_grant <= 1'b0;
    else
      credit_grant <= !core_closed && !core_paused && credit_write_free >= 5'd3;
  end

  // The echo alone is cleared by the link's core reset, which keeps the two
  // registers apart in synthesis and keeps the reset off the crossing; a
  // report handed over in the first cycle of that reset is dropped.
  logic grant_ready;

  always_ff @(posedge core_clk)
    grant_ready <= credit_grant;

  always_ff @(posedge core_clk) begin
    if (core_link_rst)
      grant_echo <= 1'b0;
    else
      grant_echo <= credit_grant;
  end

  assign credit_ready = grant_ready;
  assign credit_take  = credit_valid && grant_echo;

  cdc_fifo #(.WIDTH(32), .DEPTH(16)) u_credits (
    .write_clk(core_clk), .write_rst(core_link_rst),
    .write_valid(credit_take && !core_closed), .write_ready(credit_write_ready),
    .write_data(credit_word), .write_free(credit_write_free),
    .read_clk(tx_sclk), .read_rst(tx_link_reset), .read_drain(hold_tx),
    .read_valid(credit_fifo_valid), .read_ready(credit_fifo_ready), .read_data(credit_fifo_data)
  );

`ifndef SYNTHESIS
  always_ff @(posedge core_clk) begin
    if (credit_take && !core_closed && !credit_write_ready)
      $error("link: a credit report was handed over with no room in the FIFO");
  end
`endif

  link_txbuf #(.WORDS(TX_BUFFER_WORDS)) u_txbuf (
    .write_clk(core_clk), .write(txbuf_write && !core_closed), .write_address(txbuf_write_address),
    .write_data(txbuf_write_data), .write_mask(txbuf_write_mask),
    .read_clk(tx_sclk), .read_address(txbuf_read_address), .read_data(txbuf_read_data)
  );

  link_tx #(.NETWORK(NETWORK), .TX_BUFFER_WORDS(TX_BUFFER_WORDS)) u_tx (
    .clk(tx_sclk), .rst(tx_line_reset), .clear(hold_tx), .frozen(tx_reset),
    .up(link_up_tx), .start, .start_flush, .line_word(frame_word),
    .peer_ack(tx_peer_ack), .peer_nak(tx_peer_nak), .own_expected(tx_own_expected), .own_nak(tx_own_nak),
    .frame_valid(frame_fifo_valid), .frame_ready(frame_fifo_ready),
    .frame_start(frame_fifo_data[ADDRESS_BITS+6:7]), .frame_length(frame_fifo_data[6:0]),
    .credit_valid(credit_fifo_valid), .credit_ready(credit_fifo_ready), .credit_word(credit_fifo_data),
    .buffer_address(txbuf_read_address), .buffer_data(txbuf_read_data),
    .free_pointer(free_pointer_tx), .frames_retired(frames_retired_tx),
    .replay_started, .ack_timed_out
  );

  // TRANSMIT LANES
  logic [31:0] line_word;

  always_ff @(posedge tx_sclk)
    line_word <= line_owned ? training_word : frame_word;

  link_lanes_tx u_lanes_tx (
    .tx_eclk, .tx_sclk, .rst(tx_line_reset), .word(line_word), .tx_clk_pin, .tx_data_pin
  );

  // COUNTERS AND STATUS TO THE CORE
  logic core_counts_rst;

  assign core_counts_rst = core_link_rst || core_rst || hold_echo;

  cdc_gray #(.WIDTH(ADDRESS_BITS + 1)) u_free_pointer (
    .source_clk(tx_sclk), .source_rst(tx_link_reset || hold_tx), .source_count(free_pointer_tx),
    .destination_clk(core_clk), .destination_rst(core_counts_rst), .destination_count(txbuf_free_pointer)
  );

  cdc_gray #(.WIDTH(16)) u_frames_acknowledged (
    .source_clk(tx_sclk), .source_rst(tx_link_reset || hold_tx), .source_count(frames_retired_tx),
    .destination_clk(core_clk), .destination_rst(core_counts_rst), .destination_count(frames_acknowledged)
  );

  // Both counts step by at most one a cycle, so they cross without a follower.
  cdc_gray #(.WIDTH(16), .FOLLOW(1'b0)) u_retrains (
    .source_clk(tx_sclk), .source_rst(tx_link_reset), .source_count(retrains_tx),
    .destination_clk(core_clk), .destination_rst(core_link_rst), .destination_count(retrains)
  );

  cdc_gray #(.WIDTH(16), .FOLLOW(1'b0)) u_crc_errors (
    .source_clk(rx_sclk), .source_rst(rx_rst), .source_count(crc_errors_rx),
    .destination_clk(core_clk), .destination_rst(core_rx_rst), .destination_count(crc_errors)
  );

  cdc_sync u_link_up (.clk(core_clk), .rst(core_link_rst), .source(link_up_tx), .synced(link_up));

  // COUNTER EVENTS TO THE CORE
  // The CRC error and retrain counts step by at most one a cycle, so a change of
  // their lowest bit is one event.
  logic own_nak_seen, peer_nak_seen, crc_error_bit, retrain_bit;

  always_ff @(posedge rx_sclk) begin
    if (rx_rst) begin
      own_nak_seen  <= 1'b0;
      peer_nak_seen <= 1'b0;
      crc_error_bit <= 1'b0;
    end else begin
      own_nak_seen  <= own_nak;
      peer_nak_seen <= peer_nak;
      crc_error_bit <= crc_errors_rx[0];
    end
  end

  always_ff @(posedge tx_sclk) begin
    if (tx_link_reset)
      retrain_bit <= 1'b0;
    else
      retrain_bit <= retrains_tx[0];
  end

  cdc_count #(.CHANNELS(3)) u_rx_counts (
    .source_clk(rx_sclk), .source_rst(rx_rst),
    .source_event({peer_nak && !peer_nak_seen, own_nak && !own_nak_seen, crc_errors_rx[0] != crc_error_bit}),
    .destination_clk(core_clk), .destination_rst(core_rx_rst),
    .destination_step(count_steps[LINK_COUNT_NAK_RECEIVED:LINK_COUNT_CRC_ERROR])
  );

  cdc_count #(.CHANNELS(3)) u_tx_counts (
    .source_clk(tx_sclk), .source_rst(tx_link_reset),
    .source_event({ack_timed_out, retrains_tx[0] != retrain_bit, replay_started}),
    .destination_clk(core_clk), .destination_rst(core_link_rst),
    .destination_step(count_steps[LINK_COUNT_ACK_TIMEOUT:LINK_COUNT_REPLAY])
  );

  cdc_pulse u_retrain_done (
    .source_clk(tx_sclk), .source_rst(tx_link_reset), .source_pulse(retrain_done_tx),
    .destination_clk(core_clk), .destination_rst(core_link_rst), .destination_pulse(retrain_done)
  );

endmodule
