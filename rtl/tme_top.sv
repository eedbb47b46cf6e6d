// Receive tag-matching engine between the network chip and the host bridge.
module tme_top
  import tme_pkg::*;
(
  input  logic        ref_clk,
  input  logic        rst_n,
  output logic [3:0]  status,

  input  logic        net_rx_clk,
  input  logic [7:0]  net_rx_data,
  output logic        net_tx_clk,
  output logic [7:0]  net_tx_data,

  input  logic        host_rx_clk,
  input  logic [7:0]  host_rx_data,
  output logic        host_tx_clk,
  output logic [7:0]  host_tx_data,

  output logic        sram_clk,
  output logic [18:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_we_n,
  output logic        sram_ce_n,
  output logic        sram_oe_n,
  output logic        sram_adv_ld,
  output logic        sram_cke_n,
  output logic        sram_zz,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  output logic        flash_wp_n,
  output logic        flash_hold_n,
  input  logic        flash_miso
);

  // CLOCKS AND RESETS
  logic core_clk, core_rst;
  logic net_tx_eclk, net_tx_sclk, net_tx_rst;
  logic host_tx_eclk, host_tx_sclk, host_tx_rst;
  logic link_rst_async;
  logic core_reset_request, net_core_reset_request, host_core_reset_request;

  clock_reset u_clock_reset (
    .ref_clk            (ref_clk),
    .rst_n              (rst_n),
    .core_reset_request (core_reset_request || net_core_reset_request || host_core_reset_request),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .net_tx_eclk        (net_tx_eclk),
    .net_tx_sclk        (net_tx_sclk),
    .net_tx_rst         (net_tx_rst),
    .host_tx_eclk       (host_tx_eclk),
    .host_tx_sclk       (host_tx_sclk),
    .host_tx_rst        (host_tx_rst),
    .link_rst           (link_rst_async)
  );

  // NETWORK LINK
  logic        net_hdr_valid, net_hdr_ready;
  stream_word_t net_hdr_word;
  logic [9:0]  net_payload_done;
  logic [11:0] rxbuf_read_address;
  logic [63:0] rxbuf_read_data;
  logic        net_txbuf_write;
  logic [8:0]  net_txbuf_write_address;
  logic [63:0] net_txbuf_write_data;
  logic [1:0]  net_txbuf_write_mask;
  logic        net_txframe_valid, net_txframe_ready;
  logic [9:0]  net_txframe_start;
  logic [6:0]  net_txframe_length;
  logic [10:0] net_txbuf_free_pointer;
  logic        net_credit_valid, net_credit_ready;
  credit_word_t net_credit_word;
  logic        net_peer_credit_valid;
  credit_word_t net_peer_credit_word;
  logic        net_link_up, net_retrain_request, net_retrain_done;
  logic [15:0] net_crc_errors, net_retrains, net_frames_acknowledged;
  logic [LINK_COUNT_KINDS-1:0][1:0] net_count_steps;

  link #(.NETWORK(1'b1), .TX_BUFFER_WORDS(1024)) u_net_link (
    .rx_clk_pin          (net_rx_clk),
    .rx_data_pin         (net_rx_data),
    .tx_clk_pin          (net_tx_clk),
    .tx_data_pin         (net_tx_data),
    .tx_eclk             (net_tx_eclk),
    .tx_sclk             (net_tx_sclk),
    .tx_rst              (net_tx_rst),
    .rst_async           (link_rst_async),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .hdr_valid           (net_hdr_valid),
    .hdr_ready           (net_hdr_ready),
    .hdr_word            (net_hdr_word),
    .payload_done        (net_payload_done),
    .rxbuf_read_address  (rxbuf_read_address),
    .rxbuf_read_data     (rxbuf_read_data),
    .txbuf_write         (net_txbuf_write),
    .txbuf_write_address (net_txbuf_write_address),
    .txbuf_write_data    (net_txbuf_write_data),
    .txbuf_write_mask    (net_txbuf_write_mask),
    .txframe_valid       (net_txframe_valid),
    .txframe_ready       (net_txframe_ready),
    .txframe_start       (net_txframe_start),
    .txframe_length      (net_txframe_length),
    .txbuf_free_pointer  (net_txbuf_free_pointer),
    .credit_valid        (net_credit_valid),
    .credit_ready        (net_credit_ready),
    .credit_word         (net_credit_word),
    .peer_credit_valid   (net_peer_credit_valid),
    .peer_credit_word    (net_peer_credit_word),
    .link_up             (net_link_up),
    .retrain_request     (net_retrain_request),
    .crc_errors          (net_crc_errors),
    .retrains            (net_retrains),
    .frames_acknowledged (net_frames_acknowledged),
    .retrain_done        (net_retrain_done),
    .core_reset_request  (net_core_reset_request),
    .count_steps         (net_count_steps)
  );

  // HOST LINK
  logic        host_hdr_valid, host_hdr_ready;
  stream_word_t host_hdr_word;
  logic        host_txbuf_write;
  logic [10:0] host_txbuf_write_address;
  logic [63:0] host_txbuf_write_data;
  logic [1:0]  host_txbuf_write_mask;
  logic        host_txframe_valid, host_txframe_ready;
  logic [11:0] host_txframe_start;
  logic [6:0]  host_txframe_length;
  logic [12:0] host_txbuf_free_pointer;
  logic        host_credit_valid, host_credit_ready;
  credit_word_t host_credit_word;
  logic        host_link_up, host_retrain_request;
  logic [15:0] host_crc_errors, host_retrains;
  logic [LINK_COUNT_KINDS-1:0][1:0] host_count_steps;

  // The host link has no receive buffer and no get traffic, so those ports stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  link #(.NETWORK(1'b0), .TX_BUFFER_WORDS(4096)) u_host_link (
    .rx_clk_pin          (host_rx_clk),
    .rx_data_pin         (host_rx_data),
    .tx_clk_pin          (host_tx_clk),
    .tx_data_pin         (host_tx_data),
    .tx_eclk             (host_tx_eclk),
    .tx_sclk             (host_tx_sclk),
    .tx_rst              (host_tx_rst),
    .rst_async           (link_rst_async),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .hdr_valid           (host_hdr_valid),
    .hdr_ready           (host_hdr_ready),
    .hdr_word            (host_hdr_word),
    .payload_done        (),
    .rxbuf_read_address  (12'd0),
    .rxbuf_read_data     (),
    .txbuf_write         (host_txbuf_write),
    .txbuf_write_address (host_txbuf_write_address),
    .txbuf_write_data    (host_txbuf_write_data),
    .txbuf_write_mask    (host_txbuf_write_mask),
    .txframe_valid       (host_txframe_valid),
    .txframe_ready       (host_txframe_ready),
    .txframe_start       (host_txframe_start),
    .txframe_length      (host_txframe_length),
    .txbuf_free_pointer  (host_txbuf_free_pointer),
    .credit_valid        (host_credit_valid),
    .credit_ready        (host_credit_ready),
    .credit_word         (host_credit_word),
    .peer_credit_valid   (),
    .peer_credit_word    (),
    .link_up             (host_link_up),
    .retrain_request     (host_retrain_request),
    .crc_errors          (host_crc_errors),
    .retrains            (host_retrains),
    .frames_acknowledged (),
    .retrain_done        (),
    .core_reset_request  (host_core_reset_request),
    .count_steps         (host_count_steps)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CORE
  logic core_ready, error_seen;

  engine_core u_core (
    .clk                      (core_clk),
    .rst                      (core_rst),
    .net_hdr_valid            (net_hdr_valid),
    .net_hdr_ready            (net_hdr_ready),
    .net_hdr_word             (net_hdr_word),
    .net_payload_done         (net_payload_done),
    .rxbuf_read_address       (rxbuf_read_address),
    .rxbuf_read_data          (rxbuf_read_data),
    .net_txbuf_write          (net_txbuf_write),
    .net_txbuf_write_address  (net_txbuf_write_address),
    .net_txbuf_write_data     (net_txbuf_write_data),
    .net_txbuf_write_mask     (net_txbuf_write_mask),
    .net_txframe_valid        (net_txframe_valid),
    .net_txframe_ready        (net_txframe_ready),
    .net_txframe_start        (net_txframe_start),
    .net_txframe_length       (net_txframe_length),
    .net_txbuf_free_pointer   (net_txbuf_free_pointer),
    .net_credit_valid         (net_credit_valid),
    .net_credit_ready         (net_credit_ready),
    .net_credit_word          (net_credit_word),
    .net_peer_credit_valid    (net_peer_credit_valid),
    .net_peer_credit_word     (net_peer_credit_word),
    .net_link_up              (net_link_up),
    .net_retrain_request      (net_retrain_request),
    .net_crc_errors           (net_crc_errors),
    .net_retrains             (net_retrains),
    .net_frames_acknowledged  (net_frames_acknowledged),
    .net_retrain_done         (net_retrain_done),
    .net_count_steps          (net_count_steps),
    .host_hdr_valid           (host_hdr_valid),
    .host_hdr_ready           (host_hdr_ready),
    .host_hdr_word            (host_hdr_word),
    .host_txbuf_write         (host_txbuf_write),
    .host_txbuf_write_address (host_txbuf_write_address),
    .host_txbuf_write_data    (host_txbuf_write_data),
    .host_txbuf_write_mask    (host_txbuf_write_mask),
    .host_txframe_valid       (host_txframe_valid),
    .host_txframe_ready       (host_txframe_ready),
    .host_txframe_start       (host_txframe_start),
    .host_txframe_length      (host_txframe_length),
    .host_txbuf_free_pointer  (host_txbuf_free_pointer),
    .host_credit_valid        (host_credit_valid),
    .host_credit_ready        (host_credit_ready),
    .host_credit_word         (host_credit_word),
    .host_link_up             (host_link_up),
    .host_retrain_request     (host_retrain_request),
    .host_crc_errors          (host_crc_errors),
    .host_retrains            (host_retrains),
    .host_count_steps         (host_count_steps),
    .sram_clk                 (sram_clk),
    .sram_addr                (sram_addr),
    .sram_dq                  (sram_dq),
    .sram_bw_n                (sram_bw_n),
    .sram_we_n                (sram_we_n),
    .sram_ce_n                (sram_ce_n),
    .sram_oe_n                (sram_oe_n),
    .sram_adv_ld              (sram_adv_ld),
    .sram_cke_n               (sram_cke_n),
    .sram_zz                  (sram_zz),
    .core_reset_request       (core_reset_request),
    .core_ready               (core_ready),
    .error_seen               (error_seen)
  );

  // STATUS PINS
  // The link-up flags are already in the core domain, so one register stage suffices.
  always_ff @(posedge core_clk) begin
    status <= {error_seen, core_ready, host_link_up, net_link_up};
  end

  // CONFIGURATION FLASH
  // The engine never reads the flash after configuration, so the bus is held idle.
  assign flash_cs_n   = 1'b1;
  assign flash_mosi   = 1'b0;
  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

  logic unused_flash;
  assign unused_flash = flash_miso;

endmodule
