// ============================================================================
// PDPW16KD.sv
// Simulation model of the 512 x 36 block RAM
// ============================================================================

// The cell is the DP16KD model in its 36-bit pseudo dual-port form: BE[3:0]
// and ADW[8:0] form ADA[3:0] and ADA[13:5], DI[17:0] goes to DIA and
// DI[35:18] to DIB, and the word read returns on DOB:DOA. The place-and-route
// tool connects DO[35:18] to DOA instead (see DP16KD). DO here always returns
// the word written, and the order of the halves in silicon stays open.
//
// A write takes place on every rising CLKW edge with CEW high and CSW
// matching CSDECODE_W, and BE0..BE3 enable DI[8:0], DI[17:9], DI[26:18] and
// DI[35:27]. The read word is ADR[13:5], and ADR[4:0] are unused. With
// REGMODE NOREG the data addressed at a rising CLKR edge with CER high is on
// DO after that edge (latency 1). With OUTREG it is on DO after the next
// rising edge with OCER high (latency 2). RST clears the read side only. A
// read in the same time step as a write of the same word returns the old
// word, also across the two clocks.
//
// REGMODE goes to both ports of the DP16KD and OCEA is tied high, as
// nextpnr does when it lowers the cell (it connects OCER to OCEB).
module PDPW16KD (
    input  DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27,
           DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18,
           DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9,
           DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
    input  ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
    input  BE3, BE2, BE1, BE0,
    input  CEW, CLKW, CSW2, CSW1, CSW0,
    input  ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7,
           ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0,
    input  CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
    output DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27,
           DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18,
           DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9,
           DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);
    parameter DATA_WIDTH_W        = 36;
    parameter DATA_WIDTH_R        = 36;
    parameter REGMODE             = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_W          = "0b000";
    parameter CSDECODE_R          = "0b000";
    parameter CLKWMUX             = "CLKW";
    parameter CLKRMUX             = "CLKR";
    parameter GSR                 = "ENABLED";
    parameter INIT_DATA           = "STATIC";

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

    // Parameter checks
    initial begin
        if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36)
            $fatal(1, "PDPW16KD %m: only DATA_WIDTH_W = DATA_WIDTH_R = 36 is modelled");
        if (CLKWMUX != "CLKW" && CLKWMUX != "INV" || CLKRMUX != "CLKR" && CLKRMUX != "INV")
            $fatal(1, "PDPW16KD %m: CLKWMUX %s or CLKRMUX %s not supported", CLKWMUX, CLKRMUX);
    end

    /* verilator lint_off WIDTHEXPAND */
    localparam WRITE_CLOCK = CLKWMUX == "INV" ? "INV" : "CLKA";
    localparam READ_CLOCK  = CLKRMUX == "INV" ? "INV" : "CLKB";
    /* verilator lint_on WIDTHEXPAND */

    DP16KD #(
        .DATA_WIDTH_A        (36),
        .DATA_WIDTH_B        (36),
        .REGMODE_A           (REGMODE),
        .REGMODE_B           (REGMODE),
        .RESETMODE           (RESETMODE),
        .ASYNC_RESET_RELEASE (ASYNC_RESET_RELEASE),
        .CSDECODE_A          (CSDECODE_W),
        .CSDECODE_B          (CSDECODE_R),
        .CLKAMUX             (WRITE_CLOCK),
        .CLKBMUX             (READ_CLOCK),
        .GSR                 (GSR),
        .INIT_DATA           (INIT_DATA),
        .INITVAL_00(INITVAL_00),
        .INITVAL_01(INITVAL_01),
        .INITVAL_02(INITVAL_02),
        .INITVAL_03(INITVAL_03),
        .INITVAL_04(INITVAL_04),
        .INITVAL_05(INITVAL_05),
        .INITVAL_06(INITVAL_06),
        .INITVAL_07(INITVAL_07),
        .INITVAL_08(INITVAL_08),
        .INITVAL_09(INITVAL_09),
        .INITVAL_0A(INITVAL_0A),
        .INITVAL_0B(INITVAL_0B),
        .INITVAL_0C(INITVAL_0C),
        .INITVAL_0D(INITVAL_0D),
        .INITVAL_0E(INITVAL_0E),
        .INITVAL_0F(INITVAL_0F),
        .INITVAL_10(INITVAL_10),
        .INITVAL_11(INITVAL_11),
        .INITVAL_12(INITVAL_12),
        .INITVAL_13(INITVAL_13),
        .INITVAL_14(INITVAL_14),
        .INITVAL_15(INITVAL_15),
        .INITVAL_16(INITVAL_16),
        .INITVAL_17(INITVAL_17),
        .INITVAL_18(INITVAL_18),
        .INITVAL_19(INITVAL_19),
        .INITVAL_1A(INITVAL_1A),
        .INITVAL_1B(INITVAL_1B),
        .INITVAL_1C(INITVAL_1C),
        .INITVAL_1D(INITVAL_1D),
        .INITVAL_1E(INITVAL_1E),
        .INITVAL_1F(INITVAL_1F),
        .INITVAL_20(INITVAL_20),
        .INITVAL_21(INITVAL_21),
        .INITVAL_22(INITVAL_22),
        .INITVAL_23(INITVAL_23),
        .INITVAL_24(INITVAL_24),
        .INITVAL_25(INITVAL_25),
        .INITVAL_26(INITVAL_26),
        .INITVAL_27(INITVAL_27),
        .INITVAL_28(INITVAL_28),
        .INITVAL_29(INITVAL_29),
        .INITVAL_2A(INITVAL_2A),
        .INITVAL_2B(INITVAL_2B),
        .INITVAL_2C(INITVAL_2C),
        .INITVAL_2D(INITVAL_2D),
        .INITVAL_2E(INITVAL_2E),
        .INITVAL_2F(INITVAL_2F),
        .INITVAL_30(INITVAL_30),
        .INITVAL_31(INITVAL_31),
        .INITVAL_32(INITVAL_32),
        .INITVAL_33(INITVAL_33),
        .INITVAL_34(INITVAL_34),
        .INITVAL_35(INITVAL_35),
        .INITVAL_36(INITVAL_36),
        .INITVAL_37(INITVAL_37),
        .INITVAL_38(INITVAL_38),
        .INITVAL_39(INITVAL_39),
        .INITVAL_3A(INITVAL_3A),
        .INITVAL_3B(INITVAL_3B),
        .INITVAL_3C(INITVAL_3C),
        .INITVAL_3D(INITVAL_3D),
        .INITVAL_3E(INITVAL_3E),
        .INITVAL_3F(INITVAL_3F)
    ) array (
        .DIA0(DI0), .DIA1(DI1), .DIA2(DI2), .DIA3(DI3), .DIA4(DI4), .DIA5(DI5),
        .DIA6(DI6), .DIA7(DI7), .DIA8(DI8), .DIA9(DI9), .DIA10(DI10), .DIA11(DI11),
        .DIA12(DI12), .DIA13(DI13), .DIA14(DI14), .DIA15(DI15), .DIA16(DI16), .DIA17(DI17),
        .DIB0(DI18), .DIB1(DI19), .DIB2(DI20), .DIB3(DI21), .DIB4(DI22), .DIB5(DI23),
        .DIB6(DI24), .DIB7(DI25), .DIB8(DI26), .DIB9(DI27), .DIB10(DI28), .DIB11(DI29),
        .DIB12(DI30), .DIB13(DI31), .DIB14(DI32), .DIB15(DI33), .DIB16(DI34), .DIB17(DI35),
        .ADA0(BE0), .ADA1(BE1), .ADA2(BE2), .ADA3(BE3), .ADA4(1'b0), .ADA5(ADW0),
        .ADA6(ADW1), .ADA7(ADW2), .ADA8(ADW3), .ADA9(ADW4), .ADA10(ADW5), .ADA11(ADW6),
        .ADA12(ADW7), .ADA13(ADW8),
        .ADB0(ADR0), .ADB1(ADR1), .ADB2(ADR2), .ADB3(ADR3), .ADB4(ADR4), .ADB5(ADR5),
        .ADB6(ADR6), .ADB7(ADR7), .ADB8(ADR8), .ADB9(ADR9), .ADB10(ADR10), .ADB11(ADR11),
        .ADB12(ADR12), .ADB13(ADR13),
        .CEA(CEW), .OCEA(1'b1), .CLKA(CLKW), .WEA(1'b1), .RSTA(1'b0),
        .CSA2(CSW2), .CSA1(CSW1), .CSA0(CSW0),
        .CEB(CER), .OCEB(OCER), .CLKB(CLKR), .WEB(1'b0), .RSTB(RST),
        .CSB2(CSR2), .CSB1(CSR1), .CSB0(CSR0),
        .DOA0(DO0), .DOA1(DO1), .DOA2(DO2), .DOA3(DO3), .DOA4(DO4), .DOA5(DO5),
        .DOA6(DO6), .DOA7(DO7), .DOA8(DO8), .DOA9(DO9), .DOA10(DO10), .DOA11(DO11),
        .DOA12(DO12), .DOA13(DO13), .DOA14(DO14), .DOA15(DO15), .DOA16(DO16), .DOA17(DO17),
        .DOB0(DO18), .DOB1(DO19), .DOB2(DO20), .DOB3(DO21), .DOB4(DO22), .DOB5(DO23),
        .DOB6(DO24), .DOB7(DO25), .DOB8(DO26), .DOB9(DO27), .DOB10(DO28), .DOB11(DO29),
        .DOB12(DO30), .DOB13(DO31), .DOB14(DO32), .DOB15(DO33), .DOB16(DO34), .DOB17(DO35)
    );
endmodule
