// Block RAM model for netlist simulation, for the configurations synth_ecp5 uses here.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module DP16KD #(
  parameter int DATA_WIDTH_A = 18,
  parameter int DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  logic ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, CSA2, CSA1, CSA0, RSTA,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
  input  logic ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, CSB2, CSB1, CSB0, RSTB,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Any other use of the primitive stops the simulation rather than run on a
  // model that does not cover it.
  localparam bit WIDE = DATA_WIDTH_A == 36;
  localparam int WIDTH = WIDE ? 36 : DATA_WIDTH_A;
  localparam int WORDS = 18432 / WIDTH;
  localparam logic [319:0] INITIAL_VALUES =
                                             INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 |
                                             INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 |
                                             INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B |
                                             INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F |
                                             INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 |
                                             INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
                                             INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B |
                                             INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F |
                                             INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 |
                                             INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 |
                                             INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B |
                                             INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
                                             INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 |
                                             INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
                                             INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B |
                                             INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F;

  initial begin
    if (!(DATA_WIDTH_A == DATA_WIDTH_B && (DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36)))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB" ||
        CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || INITIAL_VALUES != '0)
      $fatal(1, "DP16KD %m: output registers, clock inversion, chip-select decode and initial values are not modelled");
    if (!WIDE && !((WRITEMODE_A == "NORMAL" || WRITEMODE_A == "READBEFOREWRITE") &&
                   (WRITEMODE_B == "NORMAL" || WRITEMODE_B == "READBEFOREWRITE")))
      $fatal(1, "DP16KD %m: write modes %s and %s are not modelled", WRITEMODE_A, WRITEMODE_B);
  end

  // PINS
  wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        select_a  = CEA && {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b  = CEB && {CSB2, CSB1, CSB0} == 3'b000;

  logic [17:0] out_a, out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  logic [WIDTH-1:0] memory [WORDS];

  initial
    for (int i = 0; i < WORDS; i++)
      memory[i] = '0;

  // WORD ADDRESS AND BYTE ENABLES
  // A 36-bit word is written through port A with byte enables on ADA[3:0] and
  // read through port B, its low half on DOA. An 18-bit port takes its byte
  // enables from AD[1:0], a 9-bit port has none.
  function automatic int word_of(input logic [13:0] address);
    return WIDTH == 36 ? int'(address[13:5]) : WIDTH == 18 ? int'(address[13:4]) : int'(address[13:3]);
  endfunction

  function automatic logic [3:0] enables_of(input logic [13:0] address);
    return WIDTH == 36 ? address[3:0] : WIDTH == 18 ? {2'b00, address[1:0]} : 4'b0001;
  endfunction

  function automatic logic [WIDTH-1:0] merge(input logic [WIDTH-1:0] old, input logic [WIDTH-1:0] data,
                                             input logic [3:0] enables);
    logic [WIDTH-1:0] result;
    result = old;
    for (int i = 0; i < WIDTH; i++)
      if (enables[i / 9])
        result[i] = data[i];
    return result;
  endfunction

  // PORT A
  always @(posedge CLKA) begin
    if (RSTA || RSTB)
      $fatal(1, "DP16KD %m: the output reset is not modelled");
    if (select_a) begin
      if (WIDE) begin
        if (WEA)
          memory[word_of(address_a)] <= merge(memory[word_of(address_a)], WIDTH'({data_b, data_a}), enables_of(address_a));
      end else if (WEA) begin
        memory[word_of(address_a)] <= merge(memory[word_of(address_a)], WIDTH'(data_a), enables_of(address_a));
        if (WRITEMODE_A == "READBEFOREWRITE")
          out_a <= 18'(memory[word_of(address_a)]);
      end else begin
        out_a <= 18'(memory[word_of(address_a)]);
      end
    end
  end

  // PORT B
  always @(posedge CLKB) begin
    if (select_b) begin
      if (WIDE) begin
        {out_b, out_a} <= 36'(memory[word_of(address_b)]);
      end else if (WEB) begin
        memory[word_of(address_b)] <= merge(memory[word_of(address_b)], WIDTH'(data_b), enables_of(address_b));
        if (WRITEMODE_B == "READBEFOREWRITE")
          out_b <= 18'(memory[word_of(address_b)]);
      end else begin
        out_b <= 18'(memory[word_of(address_b)]);
      end
    end
  end

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
