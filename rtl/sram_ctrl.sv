// SRAM controller for the 512K x 36 pipelined no-bus-latency SRAM, all pins registered in the I/O cells.
module sram_ctrl (
  input  logic         clk,
  input  logic         rst,

  input  logic         request_valid,
  output logic         request_ready,
  input  logic         request_write,
  input  logic [18:0]  request_address,
  input  logic [35:0]  request_data,
  input  logic [3:0]   request_byte_write,
  output logic         read_valid,         // five cycles after the request was taken
  output logic [35:0]  read_data,

  output logic         sram_clk,
  output logic [18:0]  sram_addr,
  inout  wire  [35:0]  sram_dq,
  output logic [3:0]   sram_bw_n,
  output logic         sram_we_n,
  output logic         sram_ce_n,
  output logic         sram_oe_n,
  output logic         sram_adv_ld,
  output logic         sram_cke_n,
  output logic         sram_zz
);

  // TURNAROUND
  // A read right after a write, or a write right after a read, waits one cycle. The half-cycle
  // clock shift keeps write data on the bus half a cycle past the SRAM edge, which would
  // otherwise overlap read data driven by the SRAM.
  logic last_taken, last_write;

  assign request_ready = !rst && !(last_taken && request_valid && request_write != last_write);

  // CLOCK
  // The forwarded clock rises in the middle of the core cycle, so address, control and write data
  // launched on a core edge have half a period of setup and hold at the SRAM.
  ODDRX1F u_clock_out (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (sram_clk)
  );

  // ADDRESS AND CONTROL
  logic take;
  assign take = request_valid && request_ready;

  always_ff @(posedge clk) begin
    if (rst) last_taken <= 1'b0;
    else     last_taken <= take;
    last_write <= request_write;
  end

  // The attribute on each I/O process moves its flops into the I/O cells.
  logic [18:0] address_out;
  logic [3:0]  byte_write_out;
  logic        write_out;
  logic        select_out;
  logic        oe_out;

  (* syn_useioff *)
  always_ff @(posedge clk) begin
    if (rst) begin
      select_out <= 1'b1;
      write_out  <= 1'b1;
      oe_out     <= 1'b1;
    end else begin
      select_out <= !take;
      write_out  <= !(take && request_write);
      oe_out     <= 1'b0;
    end
  end

  // One byte-write flop per pin. The core writes whole words, so the four flops have the same
  // input and synthesis merges them into one flop driving four pads, which nextpnr cannot put
  // in an I/O cell; keep holds them apart. In reset nothing is taken, so they stay high.
  for (genvar i = 0; i < 4; i++) begin : g_bw
    (* syn_useioff, keep *)
    always_ff @(posedge clk)
      byte_write_out[i] <= (take && request_write) ? !request_byte_write[i] : 1'b1;
  end

  (* syn_useioff *)
  always_ff @(posedge clk) address_out <= request_address;

  assign sram_addr   = address_out;
  assign sram_bw_n   = byte_write_out;
  assign sram_we_n   = write_out;
  assign sram_ce_n   = select_out;
  assign sram_oe_n   = oe_out;
  assign sram_adv_ld = 1'b0;
  assign sram_cke_n  = 1'b0;
  assign sram_zz     = 1'b0;

  // WRITE DATA
  // The SRAM takes write data two of its clocks after the address, so the data and its
  // output enable leave two core cycles after the address.
  logic        write_early, write_late;
  logic [35:0] data_early, data_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_early <= 1'b0;
      write_late  <= 1'b0;
    end else begin
      write_early <= take && request_write;
      write_late  <= write_early;
    end
    data_early <= request_data;
    data_late  <= data_early;
  end

  logic [35:0] data_out;

  (* syn_useioff *)
  always_ff @(posedge clk) data_out <= data_late;

  // One tristate flop per pin, high while the pad floats. It drives the buffer's T input
  // directly, so it goes into the I/O cell with no LUT between flop and pad.
  logic [35:0] pad_in;

  for (genvar i = 0; i < 36; i++) begin : g_dq
    logic tristate;

    (* syn_useioff, keep *)
    always_ff @(posedge clk) begin
      if (rst) tristate <= 1'b1;
      else     tristate <= !write_late;
    end

`ifdef SYNTHESIS
    BB u_pad (.I(data_out[i]), .T(tristate), .O(pad_in[i]), .B(sram_dq[i]));
`else
    assign sram_dq[i] = tristate ? 1'bz : data_out[i];
    assign pad_in[i]  = sram_dq[i];
`endif
  end

  // READ DATA
  logic [35:0] data_in;
  logic [3:0]  read_stage;

  (* syn_useioff *)
  always_ff @(posedge clk) data_in <= pad_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage <= '0;
      read_valid <= 1'b0;
    end else begin
      read_stage <= {read_stage[2:0], take && !request_write};
      read_valid <= read_stage[3];
    end
    read_data <= data_in;
  end

endmodule

`ifdef SYNTHESIS
// The device bidirectional buffer is not among the black boxes read with the RTL. synth_ecp5
// replaces this declaration with its own model.
(* blackbox *)
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
endmodule
`endif
