// Four-input LUT placed by hand where the mapped depth matters.
module match_lut #(
  parameter logic [15:0] INIT = 16'h0000  // output for each {d, c, b, a}
) (
  input  logic a,
  input  logic b,
  input  logic c,
  input  logic d,
  output logic z
);

`ifdef SYNTHESIS
  LUT4 #(.INIT(INIT)) u_lut (.A(a), .B(b), .C(c), .D(d), .Z(z));
`else
  assign z = INIT[{d, c, b, a}];
`endif

endmodule

`ifdef SYNTHESIS
// The device LUT is not among the black boxes read with the RTL. synth_ecp5
// replaces this declaration with its own model.
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
endmodule
`endif
