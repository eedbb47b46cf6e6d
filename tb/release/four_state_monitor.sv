// Reports unknown values on the engine's control outputs once their clock domain is out of reset.
module four_state_monitor;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int SAMPLE_PS = 1000;      // every bit of a link lane is seen twice
  localparam int REPORTED  = 50;

  int checks   = 0;
  int unknowns = 0;
  int credit_words = 0, unknown_credit_words = 0;

  // Icarus 13 can return true from $isunknown after an earlier true result in
  // the same process, so the reduction XOR is used instead.
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // The run stops once enough unknowns have been reported, because an
  // unknown in the link state stays for good and the case would run to its
  // own time limit.
  task automatic report(input string pin, input logic [63:0] value);
    unknowns++;
    $display("FOUR-STATE unknown on %s at %0t ps: %b", pin, $time, value);
    if (unknowns == REPORTED) begin
      $display("FOUR-STATE stopped after %0d unknowns", REPORTED);
      $finish;
    end
  endtask

  // DOMAIN RESETS
  // A pin is checked once the domain that drives it has been through a reset
  // and left it. A reset net starts unknown, or low where registers start at
  // their configuration value.
  logic core_was_reset = 1'b0, net_tx_was_reset = 1'b0, host_tx_was_reset = 1'b0;

  always @(posedge tb_top.dut.core_rst)    core_was_reset    = 1'b1;
  always @(posedge tb_top.dut.net_tx_rst)  net_tx_was_reset  = 1'b1;
  always @(posedge tb_top.dut.host_tx_rst) host_tx_was_reset = 1'b1;

  wire core_ready    = core_was_reset && tb_top.dut.core_rst === 1'b0;
  wire net_tx_ready  = net_tx_was_reset && tb_top.dut.net_tx_rst === 1'b0;
  wire host_tx_ready = host_tx_was_reset && tb_top.dut.host_tx_rst === 1'b0;

  // START VALUES
  // With +released_unknown every entry of released_memory starts unknown,
  // which matters in a run whose other state starts at its configuration
  // value. With +plant_unknown an unknown is forced onto sram_we_n for 100 ns
  // once the core is out of reset, and the run must fail.
  initial begin
    #1;
    if ($test$plusargs("released_unknown"))
      for (int entry = 0; entry < 16; entry++)
        tb_top.dut.u_core.\u_credits.released_memory [entry] = 16'bx;
  end

  initial begin
    if ($test$plusargs("plant_unknown")) begin
      wait (core_ready);
      #5_000_000;
      force tb_top.sram_we_n = 1'bx;
      #100_000;
      release tb_top.sram_we_n;
    end
  end

  // PINS
  // Sampled half a nanosecond off the reference clock grid, away from the
  // edges of the engine's own clocks.
  initial begin
    #(SAMPLE_PS / 2);
    forever begin
      #(SAMPLE_PS);
      if (net_tx_ready) begin
        checks++;
        if (unknown({tb_top.net_tx_clk, tb_top.net_tx_data})) report("net_tx_clk/net_tx_data", {tb_top.net_tx_clk, tb_top.net_tx_data});
      end
      if (host_tx_ready) begin
        checks++;
        if (unknown({tb_top.host_tx_clk, tb_top.host_tx_data})) report("host_tx_clk/host_tx_data", {tb_top.host_tx_clk, tb_top.host_tx_data});
      end
      if (core_ready) begin
        checks++;
        if (unknown(tb_top.status)) report("status", tb_top.status);
        if (unknown({tb_top.sram_clk, tb_top.sram_ce_n, tb_top.sram_we_n, tb_top.sram_oe_n, tb_top.sram_adv_ld,
                        tb_top.sram_cke_n, tb_top.sram_zz}))
          report("sram_clk/ce_n/we_n/oe_n/adv_ld/cke_n/zz", {tb_top.sram_clk, tb_top.sram_ce_n, tb_top.sram_we_n, tb_top.sram_oe_n,
                                                            tb_top.sram_adv_ld, tb_top.sram_cke_n, tb_top.sram_zz});
        if (unknown({tb_top.flash_cs_n, tb_top.flash_mosi, tb_top.flash_wp_n, tb_top.flash_hold_n}))
          report("flash_cs_n/mosi/wp_n/hold_n", {tb_top.flash_cs_n, tb_top.flash_mosi, tb_top.flash_wp_n, tb_top.flash_hold_n});
      end
    end
  end

  // SRAM BUSES
  // Address and byte writes count while the chip is selected. Write data is
  // driven two clocks after its command, and only its written bytes count.
  logic [1:0] write_stage = 2'b00;
  logic [3:0] write_bytes [2];

  always @(posedge tb_top.sram_clk) begin
    if (core_ready) begin
      if (tb_top.sram_ce_n === 1'b0 && unknown({tb_top.sram_addr, tb_top.sram_bw_n}))
        report("sram_addr/sram_bw_n", {tb_top.sram_addr, tb_top.sram_bw_n});
      if (write_stage[1])
        for (int lane = 0; lane < 4; lane++)
          if (!write_bytes[1][lane] && unknown(tb_top.sram_dq[9 * lane +: 9]))
            report("sram_dq", tb_top.sram_dq);
    end
    write_stage    <= {write_stage[0], tb_top.sram_ce_n === 1'b0 && tb_top.sram_we_n === 1'b0};
    write_bytes[1] <= write_bytes[0];
    write_bytes[0] <= tb_top.sram_bw_n;
  end

  // CREDIT WORDS
  // Not a pin, but the word that carries released_memory towards the network
  // link, so an unknown from it shows here first.
  always @(posedge tb_top.dut.core_clk) begin
    if (core_ready && tb_top.dut.net_credit_valid === 1'b1 && tb_top.dut.net_credit_ready === 1'b1) begin
      credit_words++;
      if (unknown(tb_top.dut.net_credit_word)) begin
        unknown_credit_words++;
        if (unknown_credit_words <= 10)
          $display("FOUR-STATE unknown in a network credit word at %0t ps: %b", $time, tb_top.dut.net_credit_word);
      end
    end
  end

  // PROGRESS AND RESULT
  initial forever begin
    #10_000_000;
    $display("FOUR-STATE %0d us, %0d checks, %0d unknowns", $time / 1_000_000, checks, unknowns);
  end

  final begin
    int unknown_entries;
    unknown_entries = 0;
    for (int entry = 0; entry < 16; entry++)
      if (unknown(tb_top.dut.u_core.\u_credits.released_memory [entry]))
        unknown_entries++;
    $display("FOUR-STATE released_memory entries still unknown at the end: %0d of 16", unknown_entries);
    $display("FOUR-STATE network credit words: %0d, with an unknown bit: %0d", credit_words, unknown_credit_words);
    if (checks == 0)
      $display("FOUR-STATE no check ran: FAIL");
    else if (unknowns == 0)
      $display("FOUR-STATE %0d checks, no unknowns: PASS", checks);
    else
      $display("FOUR-STATE %0d checks, %0d unknowns: FAIL", checks, unknowns);
  end

endmodule
