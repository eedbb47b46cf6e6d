// Pin-level testbench of tme_top with the link peers and the checker in C++.
/* verilator lint_off PROCASSINIT */
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off INITIALDLY */
module tb_top;
  timeunit 1ps;
  timeprecision 1ps;

  import tb_dpi_pkg::*;

  // REFERENCE CLOCK AND START
  logic ref_clk = 1'b0;
  logic rst_n   = 1'b0;
  logic started = 1'b0;
  int   control = 0;
  string case_path;

  always #5000 ref_clk = ~ref_clk;

  initial begin
    if (!$value$plusargs("case=%s", case_path))
      $fatal(1, "no +case=<file>");
    if (tb_start(case_path) != 0)
      $fatal(1, "case %s not loaded", case_path);
    started = 1'b1;
  end

  // ENGINE
  logic       net_rx_clk, host_rx_clk;
  logic [7:0] net_rx_data, host_rx_data;
  wire        net_tx_clk, host_tx_clk;
  wire  [7:0] net_tx_data, host_tx_data;
  wire  [3:0] status;

  wire        sram_clk, sram_we_n, sram_ce_n, sram_oe_n, sram_adv_ld, sram_cke_n, sram_zz;
  wire [18:0] sram_addr;
  wire [35:0] sram_dq;
  wire  [3:0] sram_bw_n;
  wire        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;

  tme_top dut (
    .ref_clk      (ref_clk),
    .rst_n        (rst_n),
    .status       (status),
    .net_rx_clk   (net_rx_clk),
    .net_rx_data  (net_rx_data),
    .net_tx_clk   (net_tx_clk),
    .net_tx_data  (net_tx_data),
    .host_rx_clk  (host_rx_clk),
    .host_rx_data (host_rx_data),
    .host_tx_clk  (host_tx_clk),
    .host_tx_data (host_tx_data),
    .sram_clk     (sram_clk),
    .sram_addr    (sram_addr),
    .sram_dq      (sram_dq),
    .sram_bw_n    (sram_bw_n),
    .sram_we_n    (sram_we_n),
    .sram_ce_n    (sram_ce_n),
    .sram_oe_n    (sram_oe_n),
    .sram_adv_ld  (sram_adv_ld),
    .sram_cke_n   (sram_cke_n),
    .sram_zz      (sram_zz),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_wp_n   (flash_wp_n),
    .flash_hold_n (flash_hold_n),
    .flash_miso   (1'b1)
  );

  sram_model sram (
    .sram_clk    (sram_clk),
    .sram_addr   (sram_addr),
    .sram_dq     (sram_dq),
    .sram_bw_n   (sram_bw_n),
    .sram_we_n   (sram_we_n),
    .sram_ce_n   (sram_ce_n),
    .sram_oe_n   (sram_oe_n),
    .sram_adv_ld (sram_adv_ld),
    .sram_cke_n  (sram_cke_n),
    .sram_zz     (sram_zz)
  );

  // SRAM WORDS AT THE PINS
  always @(posedge sram_clk)
    if (started && sram_ce_n === 1'b0) tb_sram_access(sram_we_n === 1'b0);

  // PEER TRANSMITTERS
  // Each peer runs on its own drifting clock. A word goes out as four bits a
  // lane, most significant first, with the forwarded clock edge aligned. Whole
  // bits of lane skew come from a per-lane bit history and the rest is a delay
  // shorter than a bit.
  for (genvar link = 0; link < 2; link++) begin : peer
    logic       clock_raw = 1'b0;
    logic [7:0] data_raw  = '0;
    logic [7:0] data_pin  = '0;
    logic [7:0][15:0] history = '0;
    logic [15:0] lane_history;
    int unsigned word;
    int delay;

    initial begin
      wait (started);
      forever begin
        // A peer may hold its clock low at a word boundary through a pin reset.
        while (control[9]) #(4000);
        word = tb_peer_word(link, $time);
        for (int bit_index = 3; bit_index >= 0; bit_index--) begin
          clock_raw = bit_index[0];
          for (int lane = 0; lane < 8; lane++) begin
            lane_history   = history[lane];
            lane_history   = {lane_history[14:0], word[4 * lane + bit_index]};
            history[lane]  = lane_history;
            data_raw[lane] = lane_history[tb_lane_bits(link, lane) & 15];
          end
          delay = tb_peer_half_period(link, $time);
          #(delay);
        end
      end
    end

    // An intra-assignment delay is applied late in this simulator when a second
    // change arrives before the first has matured, so these stay below a bit.
    for (genvar lane = 0; lane < 8; lane++) begin : lanes
      int lane_delay;
      always @(data_raw[lane]) begin
        lane_delay = tb_lane_delay(link, lane);
        data_pin[lane] <= #(lane_delay) data_raw[lane];
      end
    end
  end

  assign net_rx_clk   = peer[0].clock_raw;
  assign net_rx_data  = peer[0].data_pin;
  assign host_rx_clk  = peer[1].clock_raw;
  assign host_rx_data = peer[1].data_pin;

  // PEER RECEIVERS
  // The engine's clock is edge aligned, so each bit is taken a quarter period
  // after its edge, in the middle of the eye.
  for (genvar link = 0; link < 2; link++) begin : sink
    wire       clock_in = link ? host_tx_clk : net_tx_clk;
    wire [7:0] data_in  = link ? host_tx_data : net_tx_data;
    logic [7:0] rise_bits;
    longint rise_ps;

    always @(posedge clock_in) begin
      #1000;
      rise_bits = data_in;
      rise_ps = $time;
    end

    always @(negedge clock_in) begin
      #1000;
      if (started)
        tb_engine_pair(link, {16'd0, rise_bits, data_in}, rise_ps);
    end
  end

  // CASE CONTROL AND RESETS
  always @(posedge ref_clk) begin
    if (started) begin
      control = tb_tick($time, {28'd0, status});
      rst_n <= !control[0];
      if (control[8]) begin
        $display("TB exit %0d", tb_exit_code());
        $finish;
      end
    end
  end

`ifndef TB_NO_FORCE
  // Resets of one domain alone are forced on the reset inputs of the units,
  // each applied and released on an edge of its own clock. A force on the net
  // in tme_top alone does not reach the instances in this simulator.
  logic core_forced = 1'b0, net_tx_forced = 1'b0, host_tx_forced = 1'b0, links_forced = 1'b0;

  always @(posedge dut.core_clk) begin
    if (control[1] && !core_forced) begin
      force dut.core_rst = 1'b1;
      force dut.u_core.rst = 1'b1;
      force dut.u_net_link.core_rst = 1'b1;
      force dut.u_host_link.core_rst = 1'b1;
      core_forced = 1'b1;
    end else if (!control[1] && core_forced) begin
      release dut.core_rst;
      release dut.u_core.rst;
      release dut.u_net_link.core_rst;
      release dut.u_host_link.core_rst;
      core_forced = 1'b0;
    end
    if (control[4] && !links_forced) begin
      force dut.link_rst_async = 1'b1;
      force dut.u_net_link.rst_async = 1'b1;
      force dut.u_host_link.rst_async = 1'b1;
      links_forced = 1'b1;
    end else if (!control[4] && links_forced) begin
      release dut.link_rst_async;
      release dut.u_net_link.rst_async;
      release dut.u_host_link.rst_async;
      links_forced = 1'b0;
    end
  end

  // One link's domains alone, forced on that instance only.
`define FORCED_RESET(target, bit_index, forced) \
    if (control[bit_index] && !forced) begin \
      force target = 1'b1; \
      forced = 1'b1; \
    end else if (!control[bit_index] && forced) begin \
      release target; \
      forced = 1'b0; \
    end

  logic net_link_forced = 1'b0, host_link_forced = 1'b0;

  always @(posedge dut.core_clk) begin
    `FORCED_RESET(dut.u_net_link.rst_async, 6, net_link_forced)
    `FORCED_RESET(dut.u_host_link.rst_async, 7, host_link_forced)
  end

  always @(posedge dut.net_tx_sclk) begin
    if (control[2] && !net_tx_forced) begin
      force dut.net_tx_rst = 1'b1;
      force dut.u_net_link.tx_rst = 1'b1;
      net_tx_forced = 1'b1;
    end else if (!control[2] && net_tx_forced) begin
      release dut.net_tx_rst;
      release dut.u_net_link.tx_rst;
      net_tx_forced = 1'b0;
    end
  end

  always @(posedge dut.host_tx_sclk) begin
    if (control[3] && !host_tx_forced) begin
      force dut.host_tx_rst = 1'b1;
      force dut.u_host_link.tx_rst = 1'b1;
      host_tx_forced = 1'b1;
    end else if (!control[3] && host_tx_forced) begin
      release dut.host_tx_rst;
      release dut.u_host_link.tx_rst;
      host_tx_forced = 1'b0;
    end
  end

  // PORTS IN RESET
  // Sampled in the middle of the cycle, where a reset forced on the clock edge
  // and the handshake it must block are both settled. A link closes its core
  // side through a synchronizer, so the first few core cycles of a transmitter
  // reset are not checked.
  int net_tx_reset_cycles = 0, host_tx_reset_cycles = 0;

  always @(negedge dut.core_clk) begin
    net_tx_reset_cycles = (net_tx_forced || links_forced || net_link_forced) ? net_tx_reset_cycles + 1 : 0;
    host_tx_reset_cycles = (host_tx_forced || links_forced || host_link_forced) ? host_tx_reset_cycles + 1 : 0;

    if (dut.u_core.rst && dut.net_hdr_valid && dut.net_hdr_ready)
      tb_assert_fail("network header taken during core reset");
    if (dut.u_core.rst && dut.host_hdr_valid && dut.host_hdr_ready)
      tb_assert_fail("host header taken during core reset");
    if (dut.u_core.rst && dut.u_core.sram_request_valid && dut.u_core.sram_request_ready)
      tb_assert_fail("SRAM request taken during core reset");

    if (net_tx_reset_cycles > 4 && ((dut.net_hdr_valid && dut.net_hdr_ready) ||
        (dut.net_txframe_valid && dut.net_txframe_ready) || (dut.net_credit_valid && dut.net_credit_ready)))
      tb_assert_fail($sformatf("network link took a header, frame or credit %0d core cycles into its transmitter reset",
                               net_tx_reset_cycles));
    if (host_tx_reset_cycles > 4 && ((dut.host_hdr_valid && dut.host_hdr_ready) ||
        (dut.host_txframe_valid && dut.host_txframe_ready) || (dut.host_credit_valid && dut.host_credit_ready)))
      tb_assert_fail($sformatf("host link took a header, frame or credit %0d core cycles into its transmitter reset",
                               host_tx_reset_cycles));
  end

  // CLASSIFIER STALL
  // The host header FIFO's ready and the classifier's valid are forced low
  // together, so that neither side takes a word while the stall lasts. Both
  // change in the middle of a cycle, so that no register sees one without the
  // other.
  logic classifier_forced = 1'b0;

  always @(negedge dut.core_clk) begin
    if (control[5] && !classifier_forced) begin
      force dut.u_host_link.hdr_ready = 1'b0;
      force dut.u_core.host_hdr_valid = 1'b0;
      force dut.u_core.u_classifier.host_hdr_valid = 1'b0;
      classifier_forced = 1'b1;
    end else if (!control[5] && classifier_forced) begin
      release dut.u_host_link.hdr_ready;
      release dut.u_core.host_hdr_valid;
      release dut.u_core.u_classifier.host_hdr_valid;
      classifier_forced = 1'b0;
    end
  end

  // CLASSIFIER DROPS
  // A frame dropped for a disabled endpoint must leave the classifier within two
  // cycles whatever the room for its EVENT, so that no frame behind it waits.
  // The peak of the classifier's drop queue is printed when it was used.
  int net_disabled_cycles = 0, host_disabled_cycles = 0, drop_queue_peak = 0;

  always @(negedge dut.core_clk) begin
    net_disabled_cycles = (dut.u_core.u_classifier.net_wants_queue && !dut.u_core.u_classifier.net_passes)
                          ? net_disabled_cycles + 1 : 0;
    host_disabled_cycles = (dut.u_core.u_classifier.host_wants_queue && !dut.u_core.u_classifier.host_enabled)
                           ? host_disabled_cycles + 1 : 0;
    if (net_disabled_cycles == 3)
      tb_assert_fail("network frame for a disabled endpoint held in the classifier for 3 cycles");
    if (host_disabled_cycles == 3)
      tb_assert_fail("host frame for a disabled endpoint held in the classifier for 3 cycles");
    if (int'(dut.u_core.u_classifier.drop_tail - dut.u_core.u_classifier.drop_head) > drop_queue_peak)
      drop_queue_peak = int'(dut.u_core.u_classifier.drop_tail - dut.u_core.u_classifier.drop_head);
  end

  final
    if (drop_queue_peak > 0) $display("  classifier drop queue peak %0d entries", drop_queue_peak);

  // LANE SEARCH
  // Each link reports its DELAYF taps when the lane search leaves the centring
  // step, when it starts again and when the lanes are deskewed.
`define LANE_TAPS(link) $sformatf("%0d %0d %0d %0d %0d %0d %0d %0d", \
    dut.link.u_lanes_rx.g_lane[0].u_delay.tap, dut.link.u_lanes_rx.g_lane[1].u_delay.tap, \
    dut.link.u_lanes_rx.g_lane[2].u_delay.tap, dut.link.u_lanes_rx.g_lane[3].u_delay.tap, \
    dut.link.u_lanes_rx.g_lane[4].u_delay.tap, dut.link.u_lanes_rx.g_lane[5].u_delay.tap, \
    dut.link.u_lanes_rx.g_lane[6].u_delay.tap, dut.link.u_lanes_rx.g_lane[7].u_delay.tap)

`define LANE_MONITOR(link, label) \
  string label``_state = "S_LOAD"; \
  always @(posedge dut.link.rx_sclk) begin \
    string next_state; \
    next_state = dut.link.u_lanes_rx.state.name(); \
    if (started && next_state != label``_state) begin \
      if (label``_state == "S_CENTER") \
        $display("LANES %s %0t ps: centred, taps %s", `"label`", $time, `LANE_TAPS(link)); \
      if (next_state == "S_LOAD") \
        $display("LANES %s %0t ps: search starts again after %s, taps %s", `"label`", $time, label``_state, `LANE_TAPS(link)); \
      if (next_state == "S_DONE") \
        $display("LANES %s %0t ps: deskewed, taps %s", `"label`", $time, `LANE_TAPS(link)); \
    end \
    label``_state = next_state; \
  end

  `LANE_MONITOR(u_net_link, net)
  `LANE_MONITOR(u_host_link, host)

  // CORE RESETS
  // The case runner decides whether a core reset that it did not force was asked for.
  always @(posedge dut.u_core.rst)
    if (started) tb_core_reset($time);
`endif

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on INITIALDLY */
