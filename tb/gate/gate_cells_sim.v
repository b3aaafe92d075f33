// Gate-level cells missing from the Yosys ECP5 simulation library
`timescale 1ps/1ps
`default_nettype none

// The array is 1,024 rows of 18 bits. Widths of 9 and 18 use the parity bits
// 8 and 17; narrower widths use only the 16 data bits {row[16:9], row[7:0]},
// lower addresses in lower bits. A 36-bit port covers rows 2w and 2w+1 and
// uses the A pins for the lower half, as synth_ecp5 maps PDPW16KD memories.
// The cells keep the vendor's names and string parameters, compared at their own widths.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module DP16KD (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  wire ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
  input  wire ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter WEAMUX = "WEA";
  parameter WEBMUX = "WEB";
  parameter CEAMUX = "CEA";
  parameter CEBMUX = "CEB";
  parameter OCEAMUX = "OCEA";
  parameter OCEBMUX = "OCEB";
  parameter RSTAMUX = "RSTA";
  parameter RSTBMUX = "RSTB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  // Pins as vectors, with the programmable inversions
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire clka = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clkb = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire wea = (WEAMUX == "INV") ? ~WEA : WEA;
  wire web = (WEBMUX == "INV") ? ~WEB : WEB;
  wire cea = ((CEAMUX == "INV") ? ~CEA : CEA) && ({CSA2, CSA1, CSA0} == chip_select(CSDECODE_A));
  wire ceb = ((CEBMUX == "INV") ? ~CEB : CEB) && ({CSB2, CSB1, CSB0} == chip_select(CSDECODE_B));
  wire ocea = (OCEAMUX == "INV") ? ~OCEA : OCEA;
  wire oceb = (OCEBMUX == "INV") ? ~OCEB : OCEB;
  wire rsta = (RSTAMUX == "INV") ? ~RSTA : RSTA;
  wire rstb = (RSTBMUX == "INV") ? ~RSTB : RSTB;
  wire async_reset_a = (RESETMODE == "ASYNC") && rsta;
  wire async_reset_b = (RESETMODE == "ASYNC") && rstb;

  function [2:0] chip_select;
    input [8*5-1:0] text;
    chip_select = {text[16], text[8], text[0]};
  endfunction

  reg [17:0] rows [0:1023];

  function [319:0] initval;
    input integer index;
    case (index)
      0: initval = INITVAL_00;  1: initval = INITVAL_01;  2: initval = INITVAL_02;  3: initval = INITVAL_03;
      4: initval = INITVAL_04;  5: initval = INITVAL_05;  6: initval = INITVAL_06;  7: initval = INITVAL_07;
      8: initval = INITVAL_08;  9: initval = INITVAL_09;  10: initval = INITVAL_0A; 11: initval = INITVAL_0B;
      12: initval = INITVAL_0C; 13: initval = INITVAL_0D; 14: initval = INITVAL_0E; 15: initval = INITVAL_0F;
      16: initval = INITVAL_10; 17: initval = INITVAL_11; 18: initval = INITVAL_12; 19: initval = INITVAL_13;
      20: initval = INITVAL_14; 21: initval = INITVAL_15; 22: initval = INITVAL_16; 23: initval = INITVAL_17;
      24: initval = INITVAL_18; 25: initval = INITVAL_19; 26: initval = INITVAL_1A; 27: initval = INITVAL_1B;
      28: initval = INITVAL_1C; 29: initval = INITVAL_1D; 30: initval = INITVAL_1E; 31: initval = INITVAL_1F;
      32: initval = INITVAL_20; 33: initval = INITVAL_21; 34: initval = INITVAL_22; 35: initval = INITVAL_23;
      36: initval = INITVAL_24; 37: initval = INITVAL_25; 38: initval = INITVAL_26; 39: initval = INITVAL_27;
      40: initval = INITVAL_28; 41: initval = INITVAL_29; 42: initval = INITVAL_2A; 43: initval = INITVAL_2B;
      44: initval = INITVAL_2C; 45: initval = INITVAL_2D; 46: initval = INITVAL_2E; 47: initval = INITVAL_2F;
      48: initval = INITVAL_30; 49: initval = INITVAL_31; 50: initval = INITVAL_32; 51: initval = INITVAL_33;
      52: initval = INITVAL_34; 53: initval = INITVAL_35; 54: initval = INITVAL_36; 55: initval = INITVAL_37;
      56: initval = INITVAL_38; 57: initval = INITVAL_39; 58: initval = INITVAL_3A; 59: initval = INITVAL_3B;
      60: initval = INITVAL_3C; 61: initval = INITVAL_3D; 62: initval = INITVAL_3E; default: initval = INITVAL_3F;
    endcase
  endfunction

  // Load each row from bits [20*i+17:20*i] of its INITVAL word
  integer block;
  integer row;
  reg [319:0] init_word;
  initial begin
    for (block = 0; block < 64; block = block + 1) begin
      init_word = initval(block);
      for (row = 0; row < 16; row = row + 1)
        rows[16 * block + row] = init_word[20 * row +: 18];
    end
  end

  // Position of a narrow word's bit k in its row
  function integer data_bit;
    input integer k;
    data_bit = (k < 8) ? k : k + 1;
  endfunction

  function [35:0] read_word;
    input integer width;
    input [13:0] address;
    integer k;
    reg [17:0] line;
    begin
      read_word = 36'd0;
      line = rows[address[13:4]];
      case (width)
        36: read_word = {rows[{address[13:5], 1'b1}], rows[{address[13:5], 1'b0}]};
        18: read_word[17:0] = line;
        9: read_word[8:0] = address[3] ? line[17:9] : line[8:0];
        default:
          for (k = 0; k < width; k = k + 1)
            read_word[k] = line[data_bit(k + width * ((address[3:0] / width) % (16 / width)))];
      endcase
    end
  endfunction

  task write_word;
    input integer width;
    input [13:0] address;
    input [35:0] data;
    integer k;
    reg [17:0] line;
    begin
      line = rows[address[13:4]];
      case (width)
        36: begin
          if (address[0]) rows[{address[13:5], 1'b0}][8:0] = data[8:0];
          if (address[1]) rows[{address[13:5], 1'b0}][17:9] = data[17:9];
          if (address[2]) rows[{address[13:5], 1'b1}][8:0] = data[26:18];
          if (address[3]) rows[{address[13:5], 1'b1}][17:9] = data[35:27];
        end
        18: begin
          if (address[0]) line[8:0] = data[8:0];
          if (address[1]) line[17:9] = data[17:9];
          rows[address[13:4]] = line;
        end
        9: begin
          if (address[3]) line[17:9] = data[8:0];
          else line[8:0] = data[8:0];
          rows[address[13:4]] = line;
        end
        default: begin
          for (k = 0; k < width; k = k + 1)
            line[data_bit(k + width * ((address[3:0] / width) % (16 / width)))] = data[k];
          rows[address[13:4]] = line;
        end
      endcase
    end
  endtask

  // Port A: latch, then the optional output register
  reg [35:0] latch_a;
  reg [35:0] register_a;
  always @(posedge clka or posedge async_reset_a)
    if (async_reset_a) begin
      latch_a <= 36'd0;
      register_a <= 36'd0;
    end else begin
      if (REGMODE_A == "OUTREG" && ocea)
        register_a <= rsta ? 36'd0 : latch_a;
      if (rsta)
        latch_a <= 36'd0;
      else if (cea) begin
        if (wea) begin
          if (WRITEMODE_A == "READBEFOREWRITE")
            latch_a <= read_word(DATA_WIDTH_A, ada);
          write_word(DATA_WIDTH_A, ada, {dib, dia});
          if (WRITEMODE_A == "WRITETHROUGH")
            latch_a <= read_word(DATA_WIDTH_A, ada);
        end else begin
          latch_a <= read_word(DATA_WIDTH_A, ada);
        end
      end
    end

  // Port B
  reg [35:0] latch_b;
  reg [35:0] register_b;
  always @(posedge clkb or posedge async_reset_b)
    if (async_reset_b) begin
      latch_b <= 36'd0;
      register_b <= 36'd0;
    end else begin
      if (REGMODE_B == "OUTREG" && oceb)
        register_b <= rstb ? 36'd0 : latch_b;
      if (rstb)
        latch_b <= 36'd0;
      else if (ceb) begin
        if (web && DATA_WIDTH_B != 36) begin
          if (WRITEMODE_B == "READBEFOREWRITE")
            latch_b <= read_word(DATA_WIDTH_B, adb);
          write_word(DATA_WIDTH_B, adb, {18'd0, dib});
          if (WRITEMODE_B == "WRITETHROUGH")
            latch_b <= read_word(DATA_WIDTH_B, adb);
        end else begin
          latch_b <= read_word(DATA_WIDTH_B, adb);
        end
      end
    end

  wire [35:0] out_a = (REGMODE_A == "OUTREG") ? register_a : latch_a;
  wire [35:0] out_b = (REGMODE_B == "OUTREG") ? register_b : latch_b;
  wire [17:0] doa = (DATA_WIDTH_B == 36) ? out_b[17:0] : out_a[17:0];
  wire [17:0] dob = (DATA_WIDTH_B == 36) ? out_b[35:18] : out_b[17:0];
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on WIDTHEXPAND */

// Multiplier with every register bypassed, as synth_ecp5 maps a product
// that feeds logic; other settings stop the simulation rather than run wrong.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
module MULT18X18D (
  input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  wire CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6,
    SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6,
    SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6,
    SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6,
    SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4,
    ROA3, ROA2, ROA1, ROA0,
  output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4,
    ROB3, ROB2, ROB1, ROB0,
  output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4,
    ROC3, ROC2, ROC1, ROC0,
  output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17,
    P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output wire SIGNEDP
);
  parameter REG_INPUTA_CLK = "NONE";
  parameter REG_INPUTA_CE = "CE0";
  parameter REG_INPUTA_RST = "RST0";
  parameter REG_INPUTB_CLK = "NONE";
  parameter REG_INPUTB_CE = "CE0";
  parameter REG_INPUTB_RST = "RST0";
  parameter REG_INPUTC_CLK = "NONE";
  parameter REG_INPUTC_CE = "CE0";
  parameter REG_INPUTC_RST = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK = "NONE";
  parameter REG_OUTPUT_CE = "CE0";
  parameter REG_OUTPUT_RST = "RST0";
  parameter CLK0_DIV = "ENABLED";
  parameter CLK1_DIV = "ENABLED";
  parameter CLK2_DIV = "ENABLED";
  parameter CLK3_DIV = "ENABLED";
  parameter HIGHSPEED_CLK = "NONE";
  parameter GSR = "ENABLED";
  parameter CAS_MATCH_REG = "FALSE";
  parameter SOURCEB_MODE = "B_SHIFT";
  parameter MULT_BYPASS = "DISABLED";
  parameter RESETMODE = "SYNC";

  // Refuse configurations this model does not cover
  initial
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE"
        || REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D model: only the unregistered multiply is modelled");

  always @(SOURCEA or SOURCEB)
    if (SOURCEA !== 1'b0 || SOURCEB !== 1'b0)
      $fatal(1, "MULT18X18D model: shift inputs are not modelled");

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  wire [35:0] a_wide = {{18{SIGNEDA & a[17]}}, a};
  wire [35:0] b_wide = {{18{SIGNEDB & b[17]}}, b};
  wire [71:0] product = a_wide * b_wide;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16,
    P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3,
    ROA2, ROA1, ROA0} = a;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3,
    ROB2, ROB1, ROB0} = b;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3,
    ROC2, ROC1, ROC0} = c;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5,
    SROA4, SROA3, SROA2, SROA1, SROA0} = a;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5,
    SROB4, SROB3, SROB2, SROB1, SROB0} = b;
  assign SIGNEDP = SIGNEDA | SIGNEDB;

endmodule
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

// I/O buffer. The Yosys model tests T against Z, which Verilator rejects on
// a top-level bidirectional net, so this one treats only T = 1 as off.
module TRELLIS_IO (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);
  parameter DIR = "INPUT";

  generate
    if (DIR == "INPUT") begin : input_only
      assign B = 1'bz;
      assign O = B;
    end else if (DIR == "OUTPUT") begin : output_only
      assign B = (T === 1'b1) ? 1'bz : I;
      assign O = 1'b0;
    end else begin : bidirectional
      assign B = (T === 1'b1) ? 1'bz : I;
      assign O = B;
    end
  endgenerate
endmodule

// Tri-state buffer that synth_ecp5 leaves for inout nets without an I/O cell
module \$_TBUF_ (
  input  wire A,
  input  wire E,
  output wire Y
);
  assign Y = E ? A : 1'bz;
endmodule

`default_nettype wire
