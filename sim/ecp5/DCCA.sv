// Simulation model of the ECP5 DCCA global buffer with its clock enable.
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);
  timeunit 1ps;
  timeprecision 1ps;

  assign CLKO = CLKI && CE;
endmodule
