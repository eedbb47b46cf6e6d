// Behavioural 512K x 36 pipelined no-bus-latency synchronous SRAM for the testbench.
`timescale 1ns / 1ps
module sram_model #(
  parameter real CLOCK_TO_OUT = 3.2,     // ns, read data valid after the clock
  parameter real OUTPUT_HOLD  = 1.5,     // ns, read data held after the next clock
  parameter real PIN_DELAY    = 5.0,     // ns, FPGA clock output and board flight out and back
  parameter bit  CHECK_CONTROL = 1'b1
) (
  input  wire        sram_clk,
  input  wire [18:0] sram_addr,
  inout  wire [35:0] sram_dq,
  input  wire [3:0]  sram_bw_n,
  input  wire        sram_we_n,
  input  wire        sram_ce_n,
  input  wire        sram_oe_n,
  input  wire        sram_adv_ld,
  input  wire        sram_cke_n,
  input  wire        sram_zz
);

  // Icarus has no associative arrays. Its array starts unknown, so an unwritten
  // word still reads as X there.
`ifdef __ICARUS__
  logic [35:0] memory [0:(1 << 19) - 1];
`else
  logic [35:0] memory [logic [18:0]];
`endif

  // PIPELINE
  // Stage 1 holds the cycle registered at the last clock, stage 2 the one before. A write
  // takes its data at the clock that retires it from stage 2, a read drives its data
  // after the clock that moves it into stage 2.
  logic        stage_valid [1:2];
  logic        stage_write [1:2];
  logic [18:0] stage_address [1:2];
  logic [3:0]  stage_bw_n [1:2];

  logic [35:0] out_data;
  logic        out_drive;
  int          accesses;
  bit          trace;

  initial begin
    trace          = $test$plusargs("sram_trace");
    stage_valid[1] = 1'b0;
    stage_valid[2] = 1'b0;
    out_drive      = 1'b0;
    accesses       = 0;
  end

  assign sram_dq = (out_drive && !sram_oe_n) ? out_data : 36'bz;

  function automatic logic [35:0] read_word(input logic [18:0] address);
`ifdef __ICARUS__
    return memory[address];
`else
    if (memory.exists(address)) return memory[address];
    return 36'hX_XXXX_XXXX;
`endif
  endfunction

  always @(posedge sram_clk) begin
    logic [35:0] word;

    if (CHECK_CONTROL && (sram_cke_n !== 1'b0 || sram_zz !== 1'b0 || sram_adv_ld !== 1'b0))
      $error("sram_model: CKE, ZZ or ADV/LD not held low");

    // write data for the cycle leaving stage 2
    if (stage_valid[2] && stage_write[2]) begin
      word = read_word(stage_address[2]);
      for (int lane = 0; lane < 4; lane++) begin
        if (!stage_bw_n[2][lane]) word[9*lane +: 9] = sram_dq[9*lane +: 9];
      end
      if ($isunknown(sram_dq) && stage_bw_n[2] != 4'hF)
        $error("sram_model: unknown write data at %h", stage_address[2]);
      memory[stage_address[2]] = word;
      if (trace) $display("%t sram write %h %h", $time, stage_address[2], word);
    end

    // read data for the cycle entering stage 2, after every earlier write
    release_bus();
    if (stage_valid[1] && !stage_write[1]) begin
      if (trace) $display("%t sram read %h %h", $time, stage_address[1], read_word(stage_address[1]));
      drive_bus(read_word(stage_address[1]));
    end
  end

  // BUS TIMING
  // Each change runs in its own process. The clock-to-out delay is longer than
  // a clock period, and an intra-assignment delay that is overtaken by the next
  // assignment is applied one change late in this simulator. Icarus gives a
  // forked process the argument of the next call of the task, so there each
  // change is scheduled with an intra-assignment delay instead.
  task automatic drive_bus(input logic [35:0] value);
`ifdef __ICARUS__
    out_data  <= #(PIN_DELAY + CLOCK_TO_OUT) value;
    out_drive <= #(PIN_DELAY + CLOCK_TO_OUT) 1'b1;
`else
    fork
      begin
        #(PIN_DELAY + CLOCK_TO_OUT);
        out_data  = value;
        out_drive = 1'b1;
      end
    join_none
`endif
  endtask

  task automatic release_bus();
`ifdef __ICARUS__
    out_drive <= #(PIN_DELAY + OUTPUT_HOLD) 1'b0;
`else
    fork
      begin
        #(PIN_DELAY + OUTPUT_HOLD);
        out_drive = 1'b0;
      end
    join_none
`endif
  endtask

  always @(posedge sram_clk) begin
    stage_valid[2]   <= stage_valid[1];
    stage_write[2]   <= stage_write[1];
    stage_address[2] <= stage_address[1];
    stage_bw_n[2]    <= stage_bw_n[1];
    stage_valid[1]   <= sram_ce_n === 1'b0;
    stage_write[1]   <= sram_we_n === 1'b0;
    stage_address[1] <= sram_addr;
    stage_bw_n[1]    <= sram_bw_n;
    if (sram_ce_n === 1'b0) accesses <= accesses + 1;
    if (sram_ce_n === 1'bx) $error("sram_model: unknown chip enable");
  end

endmodule
