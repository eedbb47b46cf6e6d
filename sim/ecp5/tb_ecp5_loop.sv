// Loop test of the ECP5 I/O models from a drifting reference clock.
/* verilator lint_off PROCASSINIT */
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PINCONNECTEMPTY */
/* verilator lint_off INITIALDLY */
module tb_ecp5_loop;
  timeunit 1ps;
  timeprecision 1ps;

  localparam integer LANES       = 2;
  localparam integer DELAY_TAPS  = 40;
  localparam real    WIRE_PS     = 300.0;
  localparam [3:0]   TRAIN_WORD  = 4'b0011;
  localparam integer CHECK_WORDS = 500;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // REFERENCE CLOCK
  // The reference is off by +ref_ppm (default 100 ppm slow) so that every
  // clock in the loop drifts against the nominal figures.
  real ref_ppm = 100.0;
  real ref_period;
  real ref_next = 0.0;
  logic ref_clk = 1'b0;

  initial begin
    void'($value$plusargs("ref_ppm=%f", ref_ppm));
    ref_period = 10000.0 * (1.0 + ref_ppm * 1.0e-6);
  end

  always begin
    ref_next = ref_next + ref_period / 2.0;
    #(ref_next - $realtime);
    ref_clk = ~ref_clk;
  end

  // PLL
  logic clk_250, clk_125, pll_lock;

  EHXPLLL #(
    .CLKI_DIV(2), .CLKFB_DIV(5),
    .CLKOP_DIV(2), .CLKOP_CPHASE(1),
    .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_ENABLE("ENABLED"),
    .FEEDBK_PATH("CLKOP")
  ) pll (
    .CLKI(ref_clk), .CLKFB(clk_250), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_250), .CLKOS(clk_125), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  // TRANSMITTER
  logic tx_reset = 1'b1;
  logic tx_eclk, tx_sclk;
  logic data_mode = 1'b0;
  logic [3:0] tx_count = '0;
  logic [LANES-1:0][3:0] tx_word;
  logic tx_clk_pin;
  logic [LANES-1:0] tx_data_pin;

  ECLKSYNCB tx_sync (.ECLKI(clk_250), .STOP(1'b0), .ECLKO(tx_eclk));
  CLKDIVF #(.DIV("2.0")) tx_div (.CLKI(tx_eclk), .RST(tx_reset), .ALIGNWD(1'b0), .CDIVX(tx_sclk));

  always @(posedge tx_sclk) begin
    tx_count <= tx_count + 4'd1;
    for (int lane = 0; lane < LANES; lane++)
      tx_word[lane] <= data_mode ? tx_count + 4'(5 * lane) : TRAIN_WORD;
  end

  ODDRX2F clock_lane (
    .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(tx_reset),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(tx_clk_pin)
  );

  for (genvar i = 0; i < LANES; i++) begin : tx_lane
    ODDRX2F serializer (
      .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(tx_reset),
      .D0(tx_word[i][0]), .D1(tx_word[i][1]), .D2(tx_word[i][2]), .D3(tx_word[i][3]),
      .Q(tx_data_pin[i])
    );
  end

  // BOARD
  logic rx_clk_pin;
  logic [LANES-1:0] rx_data_pin;

  assign #(WIRE_PS) rx_clk_pin  = tx_clk_pin;
  assign #(WIRE_PS) rx_data_pin = tx_data_pin;

  // RECEIVER
  logic rx_reset = 1'b1;
  logic rx_eclk, rx_sclk;
  logic align = 1'b0;
  logic delay_loadn = 1'b1, delay_move = 1'b0, delay_direction = 1'b0;
  logic [LANES-1:0] delayed, delay_flag;
  logic [LANES-1:0][3:0] rx_word;

  ECLKSYNCB rx_sync (.ECLKI(rx_clk_pin), .STOP(1'b0), .ECLKO(rx_eclk));
  CLKDIVF #(.DIV("2.0")) rx_div (.CLKI(rx_eclk), .RST(rx_reset), .ALIGNWD(align), .CDIVX(rx_sclk));

  for (genvar i = 0; i < LANES; i++) begin : rx_lane
    logic q0, q1, q2, q3;
    wire  move = (i == 0) && delay_move;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_TAPS)) input_delay (
      .A(rx_data_pin[i]), .LOADN(delay_loadn), .MOVE(move),
      .DIRECTION(delay_direction), .Z(delayed[i]), .CFLAG(delay_flag[i])
    );

    IDDRX2F deserializer (
      .D(delayed[i]), .SCLK(rx_sclk), .ECLK(rx_eclk), .RST(rx_reset), .ALIGNWD(align),
      .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3)
    );

`ifdef PLANT_BIT_ORDER
    assign rx_word[i] = {q0, q1, q2, q3};
`else
    assign rx_word[i] = {q3, q2, q1, q0};
`endif
  end

  // PLL CHECKS
  // CLKOP must average 2/5 of the reference period, and every CLKOS rising
  // edge must fall on a CLKOP rising edge.
  realtime op_rise = 0;

  always @(posedge clk_250)
    op_rise = $realtime;

  task automatic check_pll();
    realtime first, last;
    real expected, measured;

    wait (pll_lock === 1'b1);
    repeat (10) @(posedge clk_250);
    first = $realtime;
    repeat (1000) @(posedge clk_250);
    last     = $realtime;
    expected = ref_period * 2.0 / 5.0;
    measured = (last - first) / 1000.0;
    if (measured < expected - 0.05 || measured > expected + 0.05)
      fail($sformatf("CLKOP period %.3f ps, expected %.3f ps", measured, expected));

    repeat (8) begin
      @(posedge clk_125);
      #0;
      if ($realtime - op_rise > 2.0)
        fail($sformatf("CLKOS rose %.1f ps after CLKOP", $realtime - op_rise));
    end
  endtask

  // DELAY CHECKS
  task automatic pulse_move(input int count);
    repeat (count) begin
      @(posedge rx_sclk) delay_move <= 1'b1;
      @(posedge rx_sclk) delay_move <= 1'b0;
    end
    @(posedge rx_sclk);
  endtask

  task automatic check_delay();
    realtime pin_edge;
    real measured;

    @(posedge rx_data_pin[0]);
    pin_edge = $realtime;
    @(posedge delayed[0]);
    measured = $realtime - pin_edge;
    if (measured < DELAY_TAPS * 25.0 - 1.0 || measured > DELAY_TAPS * 25.0 + 1.0)
      fail($sformatf("DELAYF delay %.1f ps at %0d taps", measured, DELAY_TAPS));

    delay_direction = 1'b1;
    pulse_move(DELAY_TAPS - 1);
    if (delay_flag[0] !== 1'b0) fail("CFLAG set one tap above zero");
    pulse_move(2);
    if (delay_flag[0] !== 1'b1) fail("CFLAG clear at tap zero");

    delay_direction = 1'b0;
    pulse_move(126);
    if (delay_flag[0] !== 1'b0) fail("CFLAG set one tap below 127");
    pulse_move(1);
    if (delay_flag[0] !== 1'b1) fail("CFLAG clear at tap 127");

    @(posedge rx_sclk) delay_loadn <= 1'b0;
    @(posedge rx_sclk) delay_loadn <= 1'b1;
    repeat (4) @(posedge rx_sclk);
    if (delay_flag[0] !== 1'b0) fail("CFLAG set after LOADN");
  endtask

  // LONG DELAY
  // At 127 taps a delay spans more than one bit, and every edge of a 1 ns
  // toggle must still come out exactly 127 taps late.
  localparam integer LONG_EDGES = 24;

  logic long_in = 1'b0, long_out, long_flag;
  logic long_running = 1'b0;
  realtime long_sent [LONG_EDGES];
  int long_seen = 0;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(127)) long_delay (
    .A(long_in), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(long_out), .CFLAG(long_flag)
  );

  always @(long_out) if (long_running) begin
    if (long_seen < LONG_EDGES && $realtime - long_sent[long_seen] != 127 * 25.0)
      fail($sformatf("long DELAYF edge %0d came %.1f ps after its input", long_seen,
                     $realtime - long_sent[long_seen]));
    long_seen++;
  end

  task automatic check_long_delay();
    long_running = 1'b1;
    for (int i = 0; i < LONG_EDGES; i++) begin
      #1000;
      long_sent[i] = $realtime;
      long_in = ~long_in;
    end
    #5000;
    if (long_seen != LONG_EDGES)
      fail($sformatf("long DELAYF passed %0d of %0d edges", long_seen, LONG_EDGES));
  endtask

  // WORD ALIGNMENT
  // Each ALIGNWD pulse goes to the divider and the deserializers together,
  // which moves the word boundary by three bits, so four pulses try every
  // boundary.
  task automatic train();
    bit aligned = 0;

    for (int attempt = 0; attempt < 8 && !aligned; attempt++) begin
      repeat (8) @(posedge rx_sclk);
      if (rx_word[0] == TRAIN_WORD && rx_word[1] == TRAIN_WORD)
        aligned = 1;
      else begin
        @(posedge rx_sclk) align <= 1'b1;
        @(posedge rx_sclk) align <= 1'b0;
      end
    end
    if (!aligned)
      fail("no word boundary gave the training word");
  endtask

  // DATA CHECK
  task automatic check_words();
    logic [LANES-1:0][3:0] previous;
    int checked = 0;

    data_mode = 1'b1;
    repeat (16) @(posedge rx_sclk);
    #1;
    previous = rx_word;
    repeat (CHECK_WORDS) begin
      @(posedge rx_sclk);
      #1;
      for (int lane = 0; lane < LANES; lane++)
        if (rx_word[lane] !== previous[lane] + 4'd1) begin
          if (errors < 10)
            fail($sformatf("lane %0d word %h after %h", lane, rx_word[lane], previous[lane]));
          else
            errors++;
        end
      previous = rx_word;
      checked++;
    end
    if ((rx_word[1] - rx_word[0]) !== 4'd5)
      fail("lanes out of step");
    $display("checked %0d words on %0d lanes", checked, LANES);
  endtask

  initial begin
    check_pll();
    repeat (4) @(posedge tx_eclk);
    tx_reset = 1'b0;
    repeat (20) @(posedge rx_clk_pin);
    rx_reset = 1'b0;
    repeat (8) @(posedge rx_sclk);
    check_delay();
    check_long_delay();
    train();
    check_words();
    if (errors == 0)
      $display("ECP5 LOOP PASS (reference %.1f ppm)", ref_ppm);
    else
      $display("ECP5 LOOP FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("ECP5 LOOP FAIL: time-out");
    $finish;
  end
endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on PINCONNECTEMPTY */
/* verilator lint_on INITIALDLY */
/* verilator lint_off INITIALDLY */
