// ============================================================================
// DP16KD.sv
// Simulation model of the 18 Kbit dual-port block RAM
// ============================================================================

// The array is 1024 rows of 18 bits, common to both ports. A port of width
// W uses these address bits (ADx13 is the MSB):
//
//   W = 18   row ADx[13:4], ADx[1:0] are the byte enables of a write
//   W = 9    row ADx[13:4], byte ADx[3] (bits 8:0 or 17:9)
//   W = 4    row ADx[13:4], nibble ADx[3:2]
//   W = 2    row ADx[13:4], pair ADx[3:1]
//   W = 1    row ADx[13:4], bit ADx[3:0]
//   W = 36   rows 2 * ADx[13:5] (DI[17:0]) and 2 * ADx[13:5] + 1
//            (DI[35:18]), ADx[3:0] are the byte enables of a write
//
// Widths 4, 2 and 1 see the 16 data bits of a row and skip its bits 8 and 17.
// This is the layout that Yosys gives INITVAL when it maps a narrow memory,
// and it places INITVAL_xx bits [20 * i + 17 : 20 * i] in row 16 * xx + i.
// Data uses the low DIx and DOx pins, and unused DOx pins read 0.
//
// Width 36 is the pseudo dual-port form that Yosys infers: port A writes
// DIB:DIA on CEA with no use of WEA, and port B reads onto DOB:DOA. Port A
// then cannot read and port B cannot write. The place-and-route tool lowers
// PDPW16KD to this form with the read halves the other way round (DOA:DOB),
// so one of the two disagrees with silicon. The model follows Yosys, which
// keeps inferred 36-bit memories word for word in a netlist simulation.
//
// The output latch is loaded on the port clock when CEx is high and CSx
// matches CSDECODE_x. In NORMAL mode a write leaves it unchanged, in
// WRITETHROUGH it takes the new data and in READBEFOREWRITE the old data.
// NOREG gives read data one clock after the address, OUTREG two clocks, with
// the output register enabled by OCEx. In the 36-bit form the model reads
// the whole word through port B's latch and register, so it requires
// REGMODE_A equal to REGMODE_B (the pseudo dual-port cell has one REGMODE,
// which nextpnr copies to both) and, under OUTREG, OCEA held high (nextpnr
// connects the PDPW16KD's OCER to OCEB and leaves OCEA at its tie, 1). A
// setting that would let the two halves differ in latency stops the run. RSTx clears the latch and the output
// register and blocks a write on the same edge, ungated by CEx. A read that
// meets a write of the other port in the same time step returns old data.
// Two writes of one bit in the same time step leave either value.
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
           ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
           DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
           ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
           DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A    = "NOREG";
    parameter REGMODE_B    = "NOREG";
    parameter RESETMODE    = "SYNC";
    parameter CSDECODE_A   = "0b000";
    parameter CSDECODE_B   = "0b000";
    parameter WRITEMODE_A  = "NORMAL";
    parameter WRITEMODE_B  = "NORMAL";
    parameter CLKAMUX      = "CLKA";
    parameter CLKBMUX      = "CLKB";

    // Settings without effect in simulation
    /* verilator lint_off UNUSEDPARAM */
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter GSR                 = "ENABLED";
    parameter INIT_DATA           = "STATIC";
    parameter WID                 = 0;
    /* verilator lint_on UNUSEDPARAM */

    // Pin inversions, which the model does not implement, so each must name
    // its own pin. Yosys writes them all for a DP16KD instantiated in the RTL.
    parameter DIA0MUX = "DIA0", DIA1MUX = "DIA1", DIA2MUX = "DIA2", DIA3MUX = "DIA3";
    parameter DIA4MUX = "DIA4", DIA5MUX = "DIA5", DIA6MUX = "DIA6", DIA7MUX = "DIA7";
    parameter DIA8MUX = "DIA8", DIA9MUX = "DIA9", DIA10MUX = "DIA10", DIA11MUX = "DIA11";
    parameter DIA12MUX = "DIA12", DIA13MUX = "DIA13", DIA14MUX = "DIA14", DIA15MUX = "DIA15";
    parameter DIA16MUX = "DIA16", DIA17MUX = "DIA17", ADA0MUX = "ADA0", ADA1MUX = "ADA1";
    parameter ADA2MUX = "ADA2", ADA3MUX = "ADA3", ADA4MUX = "ADA4", ADA5MUX = "ADA5";
    parameter ADA6MUX = "ADA6", ADA7MUX = "ADA7", ADA8MUX = "ADA8", ADA9MUX = "ADA9";
    parameter ADA10MUX = "ADA10", ADA11MUX = "ADA11", ADA12MUX = "ADA12", ADA13MUX = "ADA13";
    parameter CEAMUX = "CEA", OCEAMUX = "OCEA", WEAMUX = "WEA", RSTAMUX = "RSTA";
    parameter CSA0MUX = "CSA0", CSA1MUX = "CSA1", CSA2MUX = "CSA2", DOA0MUX = "DOA0";
    parameter DOA1MUX = "DOA1", DOA2MUX = "DOA2", DOA3MUX = "DOA3", DOA4MUX = "DOA4";
    parameter DOA5MUX = "DOA5", DOA6MUX = "DOA6", DOA7MUX = "DOA7", DOA8MUX = "DOA8";
    parameter DOA9MUX = "DOA9", DOA10MUX = "DOA10", DOA11MUX = "DOA11", DOA12MUX = "DOA12";
    parameter DOA13MUX = "DOA13", DOA14MUX = "DOA14", DOA15MUX = "DOA15", DOA16MUX = "DOA16";
    parameter DOA17MUX = "DOA17", DIB0MUX = "DIB0", DIB1MUX = "DIB1", DIB2MUX = "DIB2";
    parameter DIB3MUX = "DIB3", DIB4MUX = "DIB4", DIB5MUX = "DIB5", DIB6MUX = "DIB6";
    parameter DIB7MUX = "DIB7", DIB8MUX = "DIB8", DIB9MUX = "DIB9", DIB10MUX = "DIB10";
    parameter DIB11MUX = "DIB11", DIB12MUX = "DIB12", DIB13MUX = "DIB13", DIB14MUX = "DIB14";
    parameter DIB15MUX = "DIB15", DIB16MUX = "DIB16", DIB17MUX = "DIB17", ADB0MUX = "ADB0";
    parameter ADB1MUX = "ADB1", ADB2MUX = "ADB2", ADB3MUX = "ADB3", ADB4MUX = "ADB4";
    parameter ADB5MUX = "ADB5", ADB6MUX = "ADB6", ADB7MUX = "ADB7", ADB8MUX = "ADB8";
    parameter ADB9MUX = "ADB9", ADB10MUX = "ADB10", ADB11MUX = "ADB11", ADB12MUX = "ADB12";
    parameter ADB13MUX = "ADB13", CEBMUX = "CEB", OCEBMUX = "OCEB", WEBMUX = "WEB";
    parameter RSTBMUX = "RSTB", CSB0MUX = "CSB0", CSB1MUX = "CSB1", CSB2MUX = "CSB2";
    parameter DOB0MUX = "DOB0", DOB1MUX = "DOB1", DOB2MUX = "DOB2", DOB3MUX = "DOB3";
    parameter DOB4MUX = "DOB4", DOB5MUX = "DOB5", DOB6MUX = "DOB6", DOB7MUX = "DOB7";
    parameter DOB8MUX = "DOB8", DOB9MUX = "DOB9", DOB10MUX = "DOB10", DOB11MUX = "DOB11";
    parameter DOB12MUX = "DOB12", DOB13MUX = "DOB13", DOB14MUX = "DOB14", DOB15MUX = "DOB15";
    parameter DOB16MUX = "DOB16", DOB17MUX = "DOB17";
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

    // Settings
    // String settings are compared as untyped parameters, because a typed
    // string parameter in a constant expression crashes Icarus 13.
    /* verilator lint_off WIDTHEXPAND */
    localparam bit OUTREG_A = REGMODE_A == "OUTREG";
    localparam bit OUTREG_B = REGMODE_B == "OUTREG";
    localparam bit ASYNC    = RESETMODE == "ASYNC";
    localparam bit INVERT_A = CLKAMUX == "INV";
    localparam bit INVERT_B = CLKBMUX == "INV";
    localparam int MODE_A   = WRITEMODE_A == "WRITETHROUGH" ? 1 : WRITEMODE_A == "READBEFOREWRITE" ? 2 : 0;
    localparam int MODE_B   = WRITEMODE_B == "WRITETHROUGH" ? 1 : WRITEMODE_B == "READBEFOREWRITE" ? 2 : 0;
    /* verilator lint_on WIDTHEXPAND */

    // CSDECODE is written "0bXYZ" with X for CSx2
    localparam bit [39:0] DECODE_TEXT_A = CSDECODE_A;
    localparam bit [39:0] DECODE_TEXT_B = CSDECODE_B;
    localparam bit [2:0]  DECODE_A      = {DECODE_TEXT_A[16], DECODE_TEXT_A[8], DECODE_TEXT_A[0]};
    localparam bit [2:0]  DECODE_B      = {DECODE_TEXT_B[16], DECODE_TEXT_B[8], DECODE_TEXT_B[0]};

    function automatic bit width_supported(input int width);
        return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
    endfunction

    // Parameter checks
    initial begin
        if (!width_supported(DATA_WIDTH_A) || !width_supported(DATA_WIDTH_B))
            $fatal(1, "DP16KD %m: DATA_WIDTH %0d/%0d not supported", DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" && !OUTREG_A || REGMODE_B != "NOREG" && !OUTREG_B)
            $fatal(1, "DP16KD %m: REGMODE %s/%s not supported", REGMODE_A, REGMODE_B);
        if (DATA_WIDTH_B == 36 && OUTREG_A != OUTREG_B)
            $fatal(1, "DP16KD %m: REGMODE %s/%s in the 36-bit form, whose halves would differ in latency",
                   REGMODE_A, REGMODE_B);
        if (RESETMODE != "SYNC" && !ASYNC)
            $fatal(1, "DP16KD %m: RESETMODE %s not supported", RESETMODE);
        if (MODE_A == 0 && WRITEMODE_A != "NORMAL" || MODE_B == 0 && WRITEMODE_B != "NORMAL")
            $fatal(1, "DP16KD %m: WRITEMODE %s/%s not supported", WRITEMODE_A, WRITEMODE_B);
        if (CLKAMUX != "CLKA" && !INVERT_A || CLKBMUX != "CLKB" && !INVERT_B)
            $fatal(1, "DP16KD %m: CLKAMUX %s or CLKBMUX %s not supported", CLKAMUX, CLKBMUX);
        if (DIA0MUX != "DIA0" || DIA1MUX != "DIA1" || DIA2MUX != "DIA2" ||
            DIA3MUX != "DIA3" || DIA4MUX != "DIA4" || DIA5MUX != "DIA5" ||
            DIA6MUX != "DIA6" || DIA7MUX != "DIA7" || DIA8MUX != "DIA8" ||
            DIA9MUX != "DIA9" || DIA10MUX != "DIA10" || DIA11MUX != "DIA11" ||
            DIA12MUX != "DIA12" || DIA13MUX != "DIA13" || DIA14MUX != "DIA14" ||
            DIA15MUX != "DIA15" || DIA16MUX != "DIA16" || DIA17MUX != "DIA17" ||
            ADA0MUX != "ADA0" || ADA1MUX != "ADA1" || ADA2MUX != "ADA2" ||
            ADA3MUX != "ADA3" || ADA4MUX != "ADA4" || ADA5MUX != "ADA5" ||
            ADA6MUX != "ADA6" || ADA7MUX != "ADA7" || ADA8MUX != "ADA8" ||
            ADA9MUX != "ADA9" || ADA10MUX != "ADA10" || ADA11MUX != "ADA11" ||
            ADA12MUX != "ADA12" || ADA13MUX != "ADA13" || CEAMUX != "CEA" ||
            OCEAMUX != "OCEA" || WEAMUX != "WEA" || RSTAMUX != "RSTA" ||
            CSA0MUX != "CSA0" || CSA1MUX != "CSA1" || CSA2MUX != "CSA2" ||
            DOA0MUX != "DOA0" || DOA1MUX != "DOA1" || DOA2MUX != "DOA2" ||
            DOA3MUX != "DOA3" || DOA4MUX != "DOA4" || DOA5MUX != "DOA5" ||
            DOA6MUX != "DOA6" || DOA7MUX != "DOA7" || DOA8MUX != "DOA8" ||
            DOA9MUX != "DOA9" || DOA10MUX != "DOA10" || DOA11MUX != "DOA11" ||
            DOA12MUX != "DOA12" || DOA13MUX != "DOA13" || DOA14MUX != "DOA14" ||
            DOA15MUX != "DOA15" || DOA16MUX != "DOA16" || DOA17MUX != "DOA17" ||
            DIB0MUX != "DIB0" || DIB1MUX != "DIB1" || DIB2MUX != "DIB2" ||
            DIB3MUX != "DIB3" || DIB4MUX != "DIB4" || DIB5MUX != "DIB5" ||
            DIB6MUX != "DIB6" || DIB7MUX != "DIB7" || DIB8MUX != "DIB8" ||
            DIB9MUX != "DIB9" || DIB10MUX != "DIB10" || DIB11MUX != "DIB11" ||
            DIB12MUX != "DIB12" || DIB13MUX != "DIB13" || DIB14MUX != "DIB14" ||
            DIB15MUX != "DIB15" || DIB16MUX != "DIB16" || DIB17MUX != "DIB17" ||
            ADB0MUX != "ADB0" || ADB1MUX != "ADB1" || ADB2MUX != "ADB2" ||
            ADB3MUX != "ADB3" || ADB4MUX != "ADB4" || ADB5MUX != "ADB5" ||
            ADB6MUX != "ADB6" || ADB7MUX != "ADB7" || ADB8MUX != "ADB8" ||
            ADB9MUX != "ADB9" || ADB10MUX != "ADB10" || ADB11MUX != "ADB11" ||
            ADB12MUX != "ADB12" || ADB13MUX != "ADB13" || CEBMUX != "CEB" ||
            OCEBMUX != "OCEB" || WEBMUX != "WEB" || RSTBMUX != "RSTB" ||
            CSB0MUX != "CSB0" || CSB1MUX != "CSB1" || CSB2MUX != "CSB2" ||
            DOB0MUX != "DOB0" || DOB1MUX != "DOB1" || DOB2MUX != "DOB2" ||
            DOB3MUX != "DOB3" || DOB4MUX != "DOB4" || DOB5MUX != "DOB5" ||
            DOB6MUX != "DOB6" || DOB7MUX != "DOB7" || DOB8MUX != "DOB8" ||
            DOB9MUX != "DOB9" || DOB10MUX != "DOB10" || DOB11MUX != "DOB11" ||
            DOB12MUX != "DOB12" || DOB13MUX != "DOB13" || DOB14MUX != "DOB14" ||
            DOB15MUX != "DOB15" || DOB16MUX != "DOB16" || DOB17MUX != "DOB17")
            $fatal(1, "DP16KD %m: pin inversion not supported");
        if (DECODE_TEXT_A[39:24] != "0b" || DECODE_TEXT_B[39:24] != "0b")
            $fatal(1, "DP16KD %m: CSDECODE %s/%s not of the form 0bXYZ", CSDECODE_A, CSDECODE_B);
    end

    // Array and INITVAL
    /* verilator lint_off MULTIDRIVEN */
    logic [17:0] row [0:1023];
    /* verilator lint_on MULTIDRIVEN */

    localparam bit [20479:0] INIT_BITS = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    initial
        for (int index = 0; index < 1024; index++)
            row[index] = INIT_BITS[index * 20 +: 18];

    // Address decode
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic int row_of(input int width, input logic [13:0] address);
        return width == 36 ? 2 * int'(address[13:5]) : int'(address[13:4]);
    endfunction

    // Position of data bit k within the 36-bit view {row + 1, row}
    function automatic int position_of(input int width, input logic [13:0] address, input int k);
        int nibble_bit;
        case (width)
            36, 18:  return k;
            9:       return 9 * int'(address[3]) + k;
            default: begin
                nibble_bit = (int'(address[3:0]) & ~(width - 1)) + k;
                return nibble_bit + (nibble_bit >= 8 ? 1 : 0);
            end
        endcase
    endfunction

    function automatic bit byte_enabled(input int width, input logic [13:0] address, input int k);
        case (width)
            36:      return address[k / 9];
            18:      return address[k / 9];
            default: return 1'b1;
        endcase
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Port pins
    wire [35:0] data_in_a = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                             DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                             DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                             DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [35:0] data_in_b = {18'b0,
                             DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                             DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                             ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                             ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [2:0]  select_a  = {CSA2, CSA1, CSA0};
    wire [2:0]  select_b  = {CSB2, CSB1, CSB0};
    wire        clock_a   = CLKA ^ INVERT_A;
    wire        clock_b   = CLKB ^ INVERT_B;

    logic [17:0] latch_a;
    logic [35:0] latch_b;
    logic [17:0] register_a;
    logic [35:0] register_b;

    initial begin
        latch_a    = '0;
        latch_b    = '0;
        register_a = '0;
        register_b = '0;
    end

    // Port A
    wire reset_a_async = ASYNC && RSTA === 1'b1;

    always @(posedge clock_a or posedge reset_a_async) begin
        logic [35:0] view;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [35:0] read_data;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [35:0] write_view;
        int          base;
        if (RSTA === 1'b1) begin
            latch_a    <= '0;
            register_a <= '0;
        end else begin
            if (OUTREG_A && OCEA) register_a <= latch_a;
            if (CEA && select_a == DECODE_A) begin
                base       = row_of(DATA_WIDTH_A, address_a);
                view       = DATA_WIDTH_A == 36 ? {row[base + 1], row[base]} : {18'b0, row[base]};
                write_view = view;
                read_data  = '0;
                for (int k = 0; k < DATA_WIDTH_A; k++)
                    read_data[k] = view[position_of(DATA_WIDTH_A, address_a, k)];
                if (WEA || DATA_WIDTH_A == 36) begin
                    for (int k = 0; k < DATA_WIDTH_A; k++)
                        if (byte_enabled(DATA_WIDTH_A, address_a, k)) begin
                            write_view[position_of(DATA_WIDTH_A, address_a, k)] = data_in_a[k];
                            if (position_of(DATA_WIDTH_A, address_a, k) < 18)
                                row[base][position_of(DATA_WIDTH_A, address_a, k)] <= data_in_a[k];
                            else
                                row[base + 1][position_of(DATA_WIDTH_A, address_a, k) - 18] <= data_in_a[k];
                        end
                    if (MODE_A == 1) begin
                        for (int k = 0; k < DATA_WIDTH_A; k++)
                            read_data[k] = write_view[position_of(DATA_WIDTH_A, address_a, k)];
                        latch_a <= read_data[17:0];
                    end else if (MODE_A == 2) begin
                        latch_a <= read_data[17:0];
                    end
                end else if (DATA_WIDTH_A != 36 && DATA_WIDTH_B != 36) begin
                    latch_a <= read_data[17:0];
                end
            end
        end
    end

    // Port B
    wire reset_b_async = ASYNC && RSTB === 1'b1;

    always @(posedge clock_b or posedge reset_b_async) begin
        logic [35:0] view;
        logic [35:0] read_data;
        logic [35:0] write_view;
        int          base;
        if (RSTB === 1'b1) begin
            latch_b    <= '0;
            register_b <= '0;
        end else begin
            if (DATA_WIDTH_B == 36 && OUTREG_B && OCEA !== 1'b1)
                $error("DP16KD %m: OCEA not high in the 36-bit form with OUTREG (t=%0t)", $time);
            if (OUTREG_B && OCEB) register_b <= latch_b;
            if (CEB && select_b == DECODE_B) begin
                base       = row_of(DATA_WIDTH_B, address_b);
                view       = DATA_WIDTH_B == 36 ? {row[base + 1], row[base]} : {18'b0, row[base]};
                write_view = view;
                read_data  = '0;
                for (int k = 0; k < DATA_WIDTH_B; k++)
                    read_data[k] = view[position_of(DATA_WIDTH_B, address_b, k)];
                if (WEB === 1'b1 && (DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36)) begin
                    $error("DP16KD %m: WEB asserted in the pseudo dual-port form (t=%0t)", $time);
                end else if (WEB) begin
                    for (int k = 0; k < DATA_WIDTH_B; k++)
                        if (byte_enabled(DATA_WIDTH_B, address_b, k)) begin
                            write_view[position_of(DATA_WIDTH_B, address_b, k)] = data_in_b[k];
                            row[base][position_of(DATA_WIDTH_B, address_b, k)] <= data_in_b[k];
                        end
                    if (MODE_B == 1) begin
                        for (int k = 0; k < DATA_WIDTH_B; k++)
                            read_data[k] = write_view[position_of(DATA_WIDTH_B, address_b, k)];
                        latch_b <= read_data;
                    end else if (MODE_B == 2) begin
                        latch_b <= read_data;
                    end
                end else begin
                    latch_b <= read_data;
                end
            end
        end
    end

    // Outputs
    wire [17:0] data_out_a = OUTREG_A ? register_a : latch_a;
    wire [35:0] data_out_b = OUTREG_B ? register_b : latch_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
        DATA_WIDTH_B == 36 ? data_out_b[17:0] : data_out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
        DATA_WIDTH_B == 36 ? data_out_b[35:18] : data_out_b[17:0];
endmodule
