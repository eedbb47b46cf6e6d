// Reference PLLs, transmit edge clock trees and reset sequencing.
module clock_reset (
  input  logic ref_clk,               // 100 MHz board oscillator
  input  logic rst_n,                 // board reset, asynchronous
  input  logic core_reset_request,    // core_clk domain, core reset alone

  output logic core_clk,
  output logic core_rst,

  output logic net_tx_eclk,
  output logic net_tx_sclk,
  output logic net_tx_rst,

  output logic host_tx_eclk,
  output logic host_tx_sclk,
  output logic host_tx_rst,

  output logic link_rst               // both links, asynchronous
);

  // PLLS
  // One PLL a side, because a PLL output reaches the edge clock
  // synchronizers of its own side only. 100 MHz / 2 * 5 = 250 MHz on CLKOP
  // with a 500 MHz VCO, CLKOS at 125 MHz in phase with it.
  logic left_clk_250, right_clk_250, left_lock, right_lock;

  /* verilator lint_off PINMISSING */

  (* BEL = "X1/Y4/EHXPLL_UL", FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "250", FREQUENCY_PIN_CLKOS = "125",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(2), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED")
  ) left_pll (
    .CLKI(ref_clk), .CLKFB(left_clk_250), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(left_clk_250), .CLKOS(core_clk),
    .LOCK(left_lock)
  );

  (* BEL = "X125/Y4/EHXPLL_UR", FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "250",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(2), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED")
  ) right_pll (
    .CLKI(ref_clk), .CLKFB(right_clk_250), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(right_clk_250),
    .LOCK(right_lock)
  );
  /* verilator lint_on PINMISSING */

  // START SEQUENCE
  // Runs on ref_clk, which is the only clock present before lock. The transmit
  // edge clocks are stopped while their dividers leave reset, so both dividers
  // start on the same edge clock cycle. The gearboxes leave reset later, from
  // flops in their own link's domains.
  localparam int SETTLE = 16;

  typedef enum logic [2:0] {HOLD, WAIT_LOCK, RELEASE_GEARBOX, START_CLOCKS, RUN} start_state_t;

  logic       pin_reset_sync, lock_sync;
  logic [4:0] settle_count;
  start_state_t state;

  cdc_reset pin_sync (.clk(ref_clk), .rst_async(!rst_n), .rst(pin_reset_sync));

  logic [1:0] lock_stages;
  always_ff @(posedge ref_clk or posedge pin_reset_sync)
    if (pin_reset_sync)
      lock_stages <= '0;
    else
      lock_stages <= {lock_stages[0], left_lock & right_lock};
  assign lock_sync = lock_stages[1];

  always_ff @(posedge ref_clk or posedge pin_reset_sync)
    if (pin_reset_sync) begin
      state        <= HOLD;
      settle_count <= '0;
    end else if (!lock_sync) begin
      state        <= WAIT_LOCK;
      settle_count <= '0;
    end else if (settle_count != 5'(SETTLE - 1)) begin
      settle_count <= settle_count + 5'd1;
    end else begin
      settle_count <= '0;
      case (state)
        HOLD, WAIT_LOCK: state <= RELEASE_GEARBOX;
        RELEASE_GEARBOX: state <= START_CLOCKS;
        default:         state <= RUN;
      endcase
    end

  logic gearbox_rst, clocks_stopped, system_rst;

  always_ff @(posedge ref_clk or posedge pin_reset_sync)
    if (pin_reset_sync) begin
      gearbox_rst    <= 1'b1;
      clocks_stopped <= 1'b1;
      system_rst     <= 1'b1;
    end else begin
      gearbox_rst    <= state == HOLD || state == WAIT_LOCK;
      clocks_stopped <= state != START_CLOCKS && state != RUN;
      system_rst     <= state != RUN;
    end


  // TRANSMIT CLOCK TREES
  logic net_tx_stop, host_tx_stop;

  assign net_tx_stop  = clocks_stopped;
  assign host_tx_stop = clocks_stopped;

  ECLKSYNCB net_tx_sync (.ECLKI(left_clk_250), .STOP(net_tx_stop), .ECLKO(net_tx_eclk));
  CLKDIVF #(.DIV("2.0")) net_tx_div (.CLKI(net_tx_eclk), .RST(gearbox_rst), .ALIGNWD(1'b0), .CDIVX(net_tx_sclk));

  ECLKSYNCB host_tx_sync (.ECLKI(right_clk_250), .STOP(host_tx_stop), .ECLKO(host_tx_eclk));
  CLKDIVF #(.DIV("2.0")) host_tx_div (.CLKI(host_tx_eclk), .RST(gearbox_rst), .ALIGNWD(1'b0), .CDIVX(host_tx_sclk));

  assign link_rst = system_rst;

  // DOMAIN RESETS
  // A core reset request is stretched on core_clk by a counter that only the
  // system reset clears, so the request survives the reset it causes.
  localparam int CORE_RESET_CYCLES = 16;

  logic       core_system_rst, core_request_rst;
  logic [4:0] core_reset_count;

  cdc_reset core_sync (.clk(core_clk), .rst_async(system_rst), .rst(core_system_rst));

  always_ff @(posedge core_clk or posedge core_system_rst)
    if (core_system_rst)
      core_reset_count <= '0;
    else if (core_reset_request)
      core_reset_count <= 5'(CORE_RESET_CYCLES);
    else if (core_reset_count != '0)
      core_reset_count <= core_reset_count - 5'd1;

  always_ff @(posedge core_clk or posedge core_system_rst)
    if (core_system_rst)
      core_request_rst <= 1'b1;
    else
      core_request_rst <= core_reset_request || core_reset_count != '0;

  // The request flop is set by the system reset too, so it alone is the core reset. Other
  // domains synchronize it, which needs a single flop rather than a gate. It drives about
  // 7,000 loads, so it goes on a global net, which nextpnr does not do for a reset itself.
  DCCA core_reset_buffer (.CLKI(core_request_rst), .CE(1'b1), .CLKO(core_rst));

  cdc_reset net_tx_sync_rst  (.clk(net_tx_sclk),  .rst_async(system_rst), .rst(net_tx_rst));
  cdc_reset host_tx_sync_rst (.clk(host_tx_sclk), .rst_async(system_rst), .rst(host_tx_rst));
endmodule

