// Checks that a link transmitter reads only transmit buffer words already written for its frame.
module txbuf_check
  import tb_dpi_pkg::*;
#(
  parameter int WORDS = 1024,
  parameter int ADDRESS_BITS = $clog2(WORDS)
) (
  input logic                    write_clk,
  input logic                    write,
  input logic [ADDRESS_BITS-2:0] write_address,
  input logic [1:0]              write_mask,
  input logic                    read_clk,
  input logic [ADDRESS_BITS-1:0] read_address,
  input logic [2:0]              read_kind,      // word kind of link_tx for this address
  input logic [ADDRESS_BITS-1:0] frame_start
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int KIND_FRAMING = 1;
  localparam int KIND_BUFFER  = 2;
  localparam longint MARGIN_PS = 8000;   // one core cycle between the write and the read

  longint written_ps [WORDS];
  longint reads = 0;
  longint least_gap_ps = -1;

  initial for (int i = 0; i < WORDS; i++) written_ps[i] = -1;

  always @(posedge write_clk) begin
    if (write && write_mask[1]) written_ps[{write_address, 1'b0}] = $time;
    if (write && write_mask[0]) written_ps[{write_address, 1'b1}] = $time;
  end

  // A word written before its frame's framing word belongs to an older frame.
  always @(posedge read_clk) begin
    if (read_kind == KIND_FRAMING || read_kind == KIND_BUFFER) begin
      if (written_ps[read_address] < 0)
        tb_assert_fail($sformatf("transmit buffer word %0d of the frame at %0d read but never written",
                                 read_address, frame_start));
      else if (written_ps[read_address] < written_ps[frame_start])
        tb_assert_fail($sformatf("transmit buffer word %0d of the frame at %0d read before it was written for the frame",
                                 read_address, frame_start));
      else if ($time - written_ps[read_address] < MARGIN_PS)
        tb_assert_fail($sformatf("transmit buffer word %0d of the frame at %0d read %0d ps after its write",
                                 read_address, frame_start, $time - written_ps[read_address]));
      if (written_ps[read_address] >= 0) begin
        reads++;
        if (least_gap_ps < 0 || $time - written_ps[read_address] < least_gap_ps)
          least_gap_ps = $time - written_ps[read_address];
      end
    end
  end

  final
    if (reads != 0)
      $display("  %m: %0d transmit buffer reads checked, shortest gap after the write %0d ps", reads, least_gap_ps);

endmodule

bind link txbuf_check #(.WORDS(TX_BUFFER_WORDS)) u_txbuf_check (
  .write_clk     (core_clk),
  .write         (u_txbuf.write),
  .write_address (u_txbuf.write_address),
  .write_mask    (u_txbuf.write_mask),
  .read_clk      (tx_sclk),
  .read_address  (u_txbuf.read_address),
  .read_kind     (u_tx.control_0.kind),
  .frame_start   (u_tx.current_start)
);
