// ECP5 block RAM, DP16KD
// Behaviour from "ECP5 and ECP5-5G Family Data Sheet", section sysMEM Memory, and
// "ECP5 and ECP5-5G Memory Usage Guide", section Memory Modules.
`timescale 1ps/1ps

module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter [127:0] REGMODE_A = "NOREG";
  parameter [127:0] REGMODE_B = "NOREG";
  parameter [127:0] RESETMODE = "SYNC";
  parameter [127:0] ASYNC_RESET_RELEASE = "SYNC";
  parameter [39:0] CSDECODE_A = "0b000";
  parameter [39:0] CSDECODE_B = "0b000";
  parameter [127:0] WRITEMODE_A = "NORMAL";
  parameter [127:0] WRITEMODE_B = "NORMAL";
  parameter [127:0] GSR = "ENABLED";
  parameter [127:0] INIT_DATA = "STATIC";

  // Pin inversions
  // Only the control pins are modelled. A data or address pin with a mux setting other than
  // its own name stops the elaboration, because Yosys never sets one.
  parameter [63:0] CLKAMUX = "CLKA";
  parameter [63:0] CEAMUX = "CEA";
  parameter [63:0] OCEAMUX = "OCEA";
  parameter [63:0] WEAMUX = "WEA";
  parameter [63:0] RSTAMUX = "RSTA";
  parameter [63:0] CSA2MUX = "CSA2";
  parameter [63:0] CSA1MUX = "CSA1";
  parameter [63:0] CSA0MUX = "CSA0";
  parameter [63:0] CLKBMUX = "CLKB";
  parameter [63:0] CEBMUX = "CEB";
  parameter [63:0] OCEBMUX = "OCEB";
  parameter [63:0] WEBMUX = "WEB";
  parameter [63:0] RSTBMUX = "RSTB";
  parameter [63:0] CSB2MUX = "CSB2";
  parameter [63:0] CSB1MUX = "CSB1";
  parameter [63:0] CSB0MUX = "CSB0";

  parameter [63:0] DIA17MUX = "DIA17"; parameter [63:0] DIA16MUX = "DIA16"; parameter [63:0] DIA15MUX = "DIA15";
  parameter [63:0] DIA14MUX = "DIA14"; parameter [63:0] DIA13MUX = "DIA13"; parameter [63:0] DIA12MUX = "DIA12";
  parameter [63:0] DIA11MUX = "DIA11"; parameter [63:0] DIA10MUX = "DIA10"; parameter [63:0] DIA9MUX = "DIA9";
  parameter [63:0] DIA8MUX = "DIA8"; parameter [63:0] DIA7MUX = "DIA7"; parameter [63:0] DIA6MUX = "DIA6";
  parameter [63:0] DIA5MUX = "DIA5"; parameter [63:0] DIA4MUX = "DIA4"; parameter [63:0] DIA3MUX = "DIA3";
  parameter [63:0] DIA2MUX = "DIA2"; parameter [63:0] DIA1MUX = "DIA1"; parameter [63:0] DIA0MUX = "DIA0";
  parameter [63:0] DIB17MUX = "DIB17"; parameter [63:0] DIB16MUX = "DIB16"; parameter [63:0] DIB15MUX = "DIB15";
  parameter [63:0] DIB14MUX = "DIB14"; parameter [63:0] DIB13MUX = "DIB13"; parameter [63:0] DIB12MUX = "DIB12";
  parameter [63:0] DIB11MUX = "DIB11"; parameter [63:0] DIB10MUX = "DIB10"; parameter [63:0] DIB9MUX = "DIB9";
  parameter [63:0] DIB8MUX = "DIB8"; parameter [63:0] DIB7MUX = "DIB7"; parameter [63:0] DIB6MUX = "DIB6";
  parameter [63:0] DIB5MUX = "DIB5"; parameter [63:0] DIB4MUX = "DIB4"; parameter [63:0] DIB3MUX = "DIB3";
  parameter [63:0] DIB2MUX = "DIB2"; parameter [63:0] DIB1MUX = "DIB1"; parameter [63:0] DIB0MUX = "DIB0";
  parameter [63:0] ADA13MUX = "ADA13"; parameter [63:0] ADA12MUX = "ADA12"; parameter [63:0] ADA11MUX = "ADA11";
  parameter [63:0] ADA10MUX = "ADA10"; parameter [63:0] ADA9MUX = "ADA9"; parameter [63:0] ADA8MUX = "ADA8";
  parameter [63:0] ADA7MUX = "ADA7"; parameter [63:0] ADA6MUX = "ADA6"; parameter [63:0] ADA5MUX = "ADA5";
  parameter [63:0] ADA4MUX = "ADA4"; parameter [63:0] ADA3MUX = "ADA3"; parameter [63:0] ADA2MUX = "ADA2";
  parameter [63:0] ADA1MUX = "ADA1"; parameter [63:0] ADA0MUX = "ADA0";
  parameter [63:0] ADB13MUX = "ADB13"; parameter [63:0] ADB12MUX = "ADB12"; parameter [63:0] ADB11MUX = "ADB11";
  parameter [63:0] ADB10MUX = "ADB10"; parameter [63:0] ADB9MUX = "ADB9"; parameter [63:0] ADB8MUX = "ADB8";
  parameter [63:0] ADB7MUX = "ADB7"; parameter [63:0] ADB6MUX = "ADB6"; parameter [63:0] ADB5MUX = "ADB5";
  parameter [63:0] ADB4MUX = "ADB4"; parameter [63:0] ADB3MUX = "ADB3"; parameter [63:0] ADB2MUX = "ADB2";
  parameter [63:0] ADB1MUX = "ADB1"; parameter [63:0] ADB0MUX = "ADB0";
  parameter [63:0] DOA17MUX = "DOA17"; parameter [63:0] DOA16MUX = "DOA16"; parameter [63:0] DOA15MUX = "DOA15";
  parameter [63:0] DOA14MUX = "DOA14"; parameter [63:0] DOA13MUX = "DOA13"; parameter [63:0] DOA12MUX = "DOA12";
  parameter [63:0] DOA11MUX = "DOA11"; parameter [63:0] DOA10MUX = "DOA10"; parameter [63:0] DOA9MUX = "DOA9";
  parameter [63:0] DOA8MUX = "DOA8"; parameter [63:0] DOA7MUX = "DOA7"; parameter [63:0] DOA6MUX = "DOA6";
  parameter [63:0] DOA5MUX = "DOA5"; parameter [63:0] DOA4MUX = "DOA4"; parameter [63:0] DOA3MUX = "DOA3";
  parameter [63:0] DOA2MUX = "DOA2"; parameter [63:0] DOA1MUX = "DOA1"; parameter [63:0] DOA0MUX = "DOA0";
  parameter [63:0] DOB17MUX = "DOB17"; parameter [63:0] DOB16MUX = "DOB16"; parameter [63:0] DOB15MUX = "DOB15";
  parameter [63:0] DOB14MUX = "DOB14"; parameter [63:0] DOB13MUX = "DOB13"; parameter [63:0] DOB12MUX = "DOB12";
  parameter [63:0] DOB11MUX = "DOB11"; parameter [63:0] DOB10MUX = "DOB10"; parameter [63:0] DOB9MUX = "DOB9";
  parameter [63:0] DOB8MUX = "DOB8"; parameter [63:0] DOB7MUX = "DOB7"; parameter [63:0] DOB6MUX = "DOB6";
  parameter [63:0] DOB5MUX = "DOB5"; parameter [63:0] DOB4MUX = "DOB4"; parameter [63:0] DOB3MUX = "DOB3";
  parameter [63:0] DOB2MUX = "DOB2"; parameter [63:0] DOB1MUX = "DOB1"; parameter [63:0] DOB0MUX = "DOB0";

  parameter [319:0] INITVAL_00 = 320'h0; parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0; parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0; parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0; parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0; parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0; parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0; parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0; parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0; parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0; parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0; parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0; parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0; parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0; parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0; parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0; parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0; parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0; parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0; parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0; parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0; parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0; parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0; parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0; parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0; parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0; parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0; parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0; parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0; parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0; parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0; parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0; parameter [319:0] INITVAL_3F = 320'h0;

  // Each INITVAL holds 16 words of 18 bits in 20-bit slots, word 0 in the low slot
  localparam [20479:0] INIT = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  // Widths 36 and 18 pass the parity bits. Widths 1, 2 and 4 see only the 16 data bits of
  // each 18-bit word, which sit at bits 7:0 and 16:9.
  localparam integer WIDTH_A = DATA_WIDTH_A;
  localparam integer WIDTH_B = DATA_WIDTH_B;
  localparam WIDE_A = WIDTH_A == 36;
  localparam WIDE_B = WIDTH_B == 36;
  localparam OUTREG_A = REGMODE_A == "OUTREG";
  localparam OUTREG_B = REGMODE_B == "OUTREG";
  localparam ASYNC = RESETMODE == "ASYNC";

  // Check the settings
  initial begin
    if (!(WIDTH_A == 1 || WIDTH_A == 2 || WIDTH_A == 4 || WIDTH_A == 9 || WIDTH_A == 18 || WIDTH_A == 36) ||
        !(WIDTH_B == 1 || WIDTH_B == 2 || WIDTH_B == 4 || WIDTH_B == 9 || WIDTH_B == 18 || WIDTH_B == 36))
      $fatal(1, "DP16KD %m: unsupported data width %0d / %0d", WIDTH_A, WIDTH_B);
    if (!(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") || !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG"))
      $fatal(1, "DP16KD %m: unsupported REGMODE");
    if (!(RESETMODE == "SYNC" || RESETMODE == "ASYNC"))
      $fatal(1, "DP16KD %m: unsupported RESETMODE");
    if (!(WRITEMODE_A == "NORMAL" || WRITEMODE_A == "WRITETHROUGH" || WRITEMODE_A == "READBEFOREWRITE") ||
        !(WRITEMODE_B == "NORMAL" || WRITEMODE_B == "WRITETHROUGH" || WRITEMODE_B == "READBEFOREWRITE"))
      $fatal(1, "DP16KD %m: unsupported WRITEMODE");
    if ({DIA17MUX, DIA16MUX, DIA15MUX, DIA14MUX, DIA13MUX, DIA12MUX, DIA11MUX, DIA10MUX, DIA9MUX,
         DIA8MUX, DIA7MUX, DIA6MUX, DIA5MUX, DIA4MUX, DIA3MUX, DIA2MUX, DIA1MUX, DIA0MUX} !=
        {named("DIA17"), named("DIA16"), named("DIA15"), named("DIA14"), named("DIA13"), named("DIA12"), named("DIA11"), named("DIA10"), named("DIA9"),
         named("DIA8"), named("DIA7"), named("DIA6"), named("DIA5"), named("DIA4"), named("DIA3"), named("DIA2"), named("DIA1"), named("DIA0")} ||
        {DIB17MUX, DIB16MUX, DIB15MUX, DIB14MUX, DIB13MUX, DIB12MUX, DIB11MUX, DIB10MUX, DIB9MUX,
         DIB8MUX, DIB7MUX, DIB6MUX, DIB5MUX, DIB4MUX, DIB3MUX, DIB2MUX, DIB1MUX, DIB0MUX} !=
        {named("DIB17"), named("DIB16"), named("DIB15"), named("DIB14"), named("DIB13"), named("DIB12"), named("DIB11"), named("DIB10"), named("DIB9"),
         named("DIB8"), named("DIB7"), named("DIB6"), named("DIB5"), named("DIB4"), named("DIB3"), named("DIB2"), named("DIB1"), named("DIB0")} ||
        {ADA13MUX, ADA12MUX, ADA11MUX, ADA10MUX, ADA9MUX, ADA8MUX, ADA7MUX, ADA6MUX, ADA5MUX,
         ADA4MUX, ADA3MUX, ADA2MUX, ADA1MUX, ADA0MUX} !=
        {named("ADA13"), named("ADA12"), named("ADA11"), named("ADA10"), named("ADA9"), named("ADA8"), named("ADA7"), named("ADA6"), named("ADA5"),
         named("ADA4"), named("ADA3"), named("ADA2"), named("ADA1"), named("ADA0")} ||
        {ADB13MUX, ADB12MUX, ADB11MUX, ADB10MUX, ADB9MUX, ADB8MUX, ADB7MUX, ADB6MUX, ADB5MUX,
         ADB4MUX, ADB3MUX, ADB2MUX, ADB1MUX, ADB0MUX} !=
        {named("ADB13"), named("ADB12"), named("ADB11"), named("ADB10"), named("ADB9"), named("ADB8"), named("ADB7"), named("ADB6"), named("ADB5"),
         named("ADB4"), named("ADB3"), named("ADB2"), named("ADB1"), named("ADB0")} ||
        {DOA17MUX, DOA16MUX, DOA15MUX, DOA14MUX, DOA13MUX, DOA12MUX, DOA11MUX, DOA10MUX, DOA9MUX,
         DOA8MUX, DOA7MUX, DOA6MUX, DOA5MUX, DOA4MUX, DOA3MUX, DOA2MUX, DOA1MUX, DOA0MUX} !=
        {named("DOA17"), named("DOA16"), named("DOA15"), named("DOA14"), named("DOA13"), named("DOA12"), named("DOA11"), named("DOA10"), named("DOA9"),
         named("DOA8"), named("DOA7"), named("DOA6"), named("DOA5"), named("DOA4"), named("DOA3"), named("DOA2"), named("DOA1"), named("DOA0")} ||
        {DOB17MUX, DOB16MUX, DOB15MUX, DOB14MUX, DOB13MUX, DOB12MUX, DOB11MUX, DOB10MUX, DOB9MUX,
         DOB8MUX, DOB7MUX, DOB6MUX, DOB5MUX, DOB4MUX, DOB3MUX, DOB2MUX, DOB1MUX, DOB0MUX} !=
        {named("DOB17"), named("DOB16"), named("DOB15"), named("DOB14"), named("DOB13"), named("DOB12"), named("DOB11"), named("DOB10"), named("DOB9"),
         named("DOB8"), named("DOB7"), named("DOB6"), named("DOB5"), named("DOB4"), named("DOB3"), named("DOB2"), named("DOB1"), named("DOB0")})
      $fatal(1, "DP16KD %m: data, address and output pin muxes are not modelled");
  end

  // Widen a pin name to the width of its mux setting
  function [63:0] named;
    input [63:0] name;
    named = name;
  endfunction

  // Apply a control pin mux
  function pin;
    input [63:0] setting;
    input        value;
    begin
      if (setting == "INV")
        pin = ~value;
      else if (setting == "0")
        pin = 1'b0;
      else if (setting == "1")
        pin = 1'b1;
      else
        pin = value;
    end
  endfunction

  // Word of 18 bits that an address of this width falls in
  function [9:0] word_of;
    input integer width;
    input [13:0]  address;
    begin
      word_of = width == 36 ? {address[13:5], 1'b0} : address[13:4];
    end
  endfunction

  // Bit of an 18-bit word that data bit index of this width goes to
  function integer bit_of;
    input integer width;
    input [13:0]  address;
    input integer index;
    integer data_bit;
    begin
      case (width)
        1:       data_bit = {28'd0, address[3:0]};
        2:       data_bit = 2 * {29'd0, address[3:1]} + index;
        4:       data_bit = 4 * {30'd0, address[3:2]} + index;
        default: data_bit = 0;
      endcase
      if (width == 9)
        bit_of = 9 * {31'd0, address[3]} + index;
      else if (width >= 18)
        bit_of = index;
      else
        bit_of = data_bit + (data_bit >= 8 ? 1 : 0);
    end
  endfunction

  // Bits of the word that a write of this width covers, byte enables included
  function [17:0] lanes_of;
    input integer width;
    input [13:0]  address;
    input         upper;
    integer i;
    begin
      lanes_of = 18'd0;
      if (width == 36)
        lanes_of = {{9{address[upper ? 3 : 1]}}, {9{address[upper ? 2 : 0]}}};
      else if (width == 18)
        lanes_of = {{9{address[1]}}, {9{address[0]}}};
      else
        for (i = 0; i < width; i = i + 1)
          lanes_of[bit_of(width, address, i)] = 1'b1;
    end
  endfunction

  // Place write data of this width in the lanes of its word
  function [17:0] spread;
    input integer width;
    input [13:0]  address;
    input [17:0]  data;
    integer i;
    begin
      spread = 18'd0;
      if (width >= 18)
        spread = data;
      else
        for (i = 0; i < width; i = i + 1)
          spread[bit_of(width, address, i)] = data[i];
    end
  endfunction

  // Take read data of this width from its word
  function [17:0] gather;
    input integer width;
    input [13:0]  address;
    input [17:0]  word;
    integer i;
    begin
      gather = 18'd0;
      if (width >= 18)
        gather = word;
      else
        for (i = 0; i < width; i = i + 1)
          gather[i] = word[bit_of(width, address, i)];
    end
  endfunction

  // Control pins after their muxes
  wire clock_a = pin(CLKAMUX, CLKA);
  wire clock_b = pin(CLKBMUX, CLKB);
  wire [2:0] select_pins_a = {pin(CSA2MUX, CSA2), pin(CSA1MUX, CSA1), pin(CSA0MUX, CSA0)};
  wire [2:0] select_pins_b = {pin(CSB2MUX, CSB2), pin(CSB1MUX, CSB1), pin(CSB0MUX, CSB0)};
  wire select_a = select_pins_a == {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
  wire select_b = select_pins_b == {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};
  wire enable_a = pin(CEAMUX, CEA) && select_a;
  wire enable_b = pin(CEBMUX, CEB) && select_b;
  wire write_a = pin(WEAMUX, WEA);
  wire write_b = pin(WEBMUX, WEB);
  wire output_enable_a = pin(OCEAMUX, OCEA);
  wire output_enable_b = pin(OCEBMUX, OCEB);
  wire reset_a = pin(RSTAMUX, RSTA);
  wire reset_b = pin(RSTBMUX, RSTB);
  wire async_reset_a = ASYNC && reset_a;
  wire async_reset_b = ASYNC && reset_b;
  wire sync_reset_a = !ASYNC && reset_a;
  wire sync_reset_b = !ASYNC && reset_b;

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  reg [17:0] words [0:1023];
  integer k;

  // Load the initial contents
  initial
    for (k = 0; k < 1024; k = k + 1)
      words[k] = INIT[20 * k +: 18];

  // Port A
  // At width 36 port A only writes, taking the high half from the B data pins.
  reg [17:0] latch_a;
  reg [17:0] register_a;
  reg [9:0]  word_a;
  reg [17:0] mask_a;
  reg [17:0] new_a;
  reg [17:0] mask_a_upper;

  initial begin
    latch_a = 18'd0;
    register_a = 18'd0;
  end

  always @(posedge clock_a or posedge async_reset_a) begin
    if (async_reset_a) begin
      latch_a <= 18'd0;
    end else if (sync_reset_a) begin
      latch_a <= 18'd0;
    end else if (enable_a) begin
      word_a = word_of(WIDTH_A, address_a);
      if (WIDE_A) begin
        if (write_a) begin
          mask_a = lanes_of(36, address_a, 1'b0);
          mask_a_upper = lanes_of(36, address_a, 1'b1);
          words[word_a] <= (words[word_a] & ~mask_a) | (data_a & mask_a);
          words[word_a + 1] <= (words[word_a + 1] & ~mask_a_upper) | (data_b & mask_a_upper);
        end
      end else begin
        mask_a = write_a ? lanes_of(WIDTH_A, address_a, 1'b0) : 18'd0;
        new_a = (words[word_a] & ~mask_a) | (spread(WIDTH_A, address_a, data_a) & mask_a);
        if (write_a)
          words[word_a] <= new_a;
        if (!write_a || WRITEMODE_A == "READBEFOREWRITE")
          latch_a <= gather(WIDTH_A, address_a, words[word_a]);
        else if (WRITEMODE_A == "WRITETHROUGH")
          latch_a <= gather(WIDTH_A, address_a, new_a);
      end
    end
  end

  // Port B
  // At width 36 port B only reads, and its high half leaves on the B data pins.
  reg [35:0] latch_b;
  reg [17:0] register_b;
  reg [9:0]  word_b;
  reg [17:0] mask_b;
  reg [17:0] new_b;

  initial begin
    latch_b = 36'd0;
    register_b = 18'd0;
  end

  always @(posedge clock_b or posedge async_reset_b) begin
    if (async_reset_b) begin
      latch_b <= 36'd0;
    end else if (sync_reset_b) begin
      latch_b <= 36'd0;
    end else if (enable_b) begin
      word_b = word_of(WIDTH_B, address_b);
      if (WIDE_B) begin
        latch_b <= {words[word_b + 1], words[word_b]};
      end else if (WIDE_A) begin
        latch_b <= {18'd0, gather(WIDTH_B, address_b, words[word_b])};
      end else begin
        mask_b = write_b ? lanes_of(WIDTH_B, address_b, 1'b0) : 18'd0;
        new_b = (words[word_b] & ~mask_b) | (spread(WIDTH_B, address_b, data_b) & mask_b);
        if (write_b)
          words[word_b] <= new_b;
        if (!write_b || WRITEMODE_B == "READBEFOREWRITE")
          latch_b <= {18'd0, gather(WIDTH_B, address_b, words[word_b])};
        else if (WRITEMODE_B == "WRITETHROUGH")
          latch_b <= {18'd0, gather(WIDTH_B, address_b, new_b)};
      end
    end
  end

  // Output registers
  // At width 36 on port B the low half goes through the A register on the A clock, as in
  // the pseudo dual-port mode of the device. RST clears the latch and the register.
  wire [17:0] to_register_a = WIDE_B ? latch_b[17:0] : latch_a;
  wire [17:0] to_register_b = WIDE_B ? latch_b[35:18] : latch_b[17:0];

  always @(posedge clock_a or posedge async_reset_a) begin
    if (async_reset_a || sync_reset_a)
      register_a <= 18'd0;
    else if (output_enable_a)
      register_a <= to_register_a;
  end

  always @(posedge clock_b or posedge async_reset_b) begin
    if (async_reset_b || sync_reset_b)
      register_b <= 18'd0;
    else if (output_enable_b)
      register_b <= to_register_b;
  end

  wire [17:0] out_a = OUTREG_A ? register_a : to_register_a;
  wire [17:0] out_b = OUTREG_B ? register_b : to_register_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
