// Match unit: two endpoints sharing eighteen true dual-port RAMs.
module match_unit
  import tme_pkg::*;
  import match_pkg::*;
#(
  // The unit number is not needed inside the unit. The protocol engine
  // numbers the records of its entries from it.
  /* verilator lint_off UNUSEDPARAM */
  parameter int UNIT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [9:0]            split,
  input  logic [31:0]           salt,
  input  logic [1:0]            queue_valid,
  output logic [1:0]            queue_ready,
  input  queue_entry_t [1:0]    queue_entry,
  output logic [1:0]            result_valid,
  input  logic [1:0]            result_ready,
  output match_result_t [1:0]   result,
  output logic [1:0]            empty,
  output logic [1:0]            refused
);

  index_t [1:0][RAMS-1:0] address;
  logic   [1:0][RAMS-1:0] write;
  word_t  [1:0][RAMS-1:0] wdata;
  word_t  [1:0][RAMS-1:0] rdata;

  // SALT
  // A copy a cycle late, so that the hash logic does not reach across the device to the
  // register block. The salt only changes while every endpoint is disabled and empty.
  logic [31:0] salt_q;

  always_ff @(posedge clk) salt_q <= salt;

  // ENDPOINTS
  for (genvar e = 0; e < 2; e++) begin : g_endpoint
    match_endpoint #(.ODD(e == 1)) u_endpoint (
      .clk          (clk),
      .rst          (rst),
      .split        (split),
      .salt         (salt_q),
      .queue_valid  (queue_valid[e]),
      .queue_ready  (queue_ready[e]),
      .queue_entry  (queue_entry[e]),
      .result_valid (result_valid[e]),
      .result_ready (result_ready[e]),
      .result       (result[e]),
      .empty        (empty[e]),
      .refused      (refused[e]),
      .ram_address  (address[e]),
      .ram_write    (write[e]),
      .ram_wdata    (wdata[e]),
      .ram_rdata    (rdata[e])
    );
  end

  // RAMS
  // Port A belongs to the even endpoint and port B to the odd one.
  for (genvar r = 0; r < RAMS; r++) begin : g_ram
    match_ram u_ram (
      .clk       (clk),
      .address_a (address[0][r]),
      .write_a   (write[0][r]),
      .wdata_a   (wdata[0][r]),
      .rdata_a   (rdata[0][r]),
      .address_b (address[1][r]),
      .write_b   (write[1][r]),
      .wdata_b   (wdata[1][r]),
      .rdata_b   (rdata[1][r])
    );
  end

endmodule
