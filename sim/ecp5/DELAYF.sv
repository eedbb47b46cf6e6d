// Simulation model of the ECP5 DELAYF dynamic input delay.
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
module DELAYF #(
  parameter         DEL_MODE  = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam integer TAP_PS  = 25;
  localparam integer MAX_TAP = 127;

  initial begin
    if (DEL_MODE != "USER_DEFINED")
      $fatal(1, "DELAYF %m: the model supports DEL_MODE \"USER_DEFINED\" only, got \"%s\"", DEL_MODE);
    if (DEL_VALUE < 0 || DEL_VALUE > MAX_TAP)
      $fatal(1, "DELAYF %m: DEL_VALUE %0d out of range 0 to %0d", DEL_VALUE, MAX_TAP);
  end

  // TAP COUNTER
  // LOADN low returns to DEL_VALUE and holds it. Otherwise a falling edge of
  // MOVE steps one tap (DIRECTION 0 adds delay, 1 removes it) and the counter
  // saturates at both ends.
  int tap = DEL_VALUE;

  always @(negedge MOVE or negedge LOADN)
    if (!LOADN)
      tap <= DEL_VALUE;
    else if (DIRECTION && tap > 0)
      tap <= tap - 1;
    else if (!DIRECTION && tap < MAX_TAP)
      tap <= tap + 1;

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == MAX_TAP);

  // EDGE QUEUE
  // Every change of A is kept with its due time and played out in order, so
  // that edges closer together than the delay all pass. An intra-assignment
  // delay does not do this in Verilator, which applies the first change late
  // when a second one arrives before it has matured. A due time is never
  // earlier than the one before it, so a lane whose delay is cut in one step
  // (LOADN) holds its old edges until they have passed.
  localparam integer PENDING = 8;

  longint pending_due [PENDING];
  logic   pending_level [PENDING];
  int     queued = 0;
  int     played = 0;
  longint last_due = 0;
  longint due;
  event   edge_queued;

  always @(A) begin
    due = longint'($time) + longint'(tap * TAP_PS);
    if (due > last_due)
      last_due = due;
    if (queued - played == PENDING)
      $fatal(1, "DELAYF %m: more than %0d edges in flight", PENDING);
    pending_due[queued % PENDING]   = last_due;
    pending_level[queued % PENDING] = A;
    queued = queued + 1;
    -> edge_queued;
  end

  initial begin
    Z = 1'b0;
    forever begin
      while (played == queued)
        @(edge_queued);
      if (pending_due[played % PENDING] > $time)
        #(pending_due[played % PENDING] - $time);
      Z = pending_level[played % PENDING];
      played = played + 1;
    end
  end
endmodule
/* verilator lint_on PROCASSINIT */
