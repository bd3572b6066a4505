// ============================================================================
// tb_dp16kd_refused.sv
// Settings of the 36-bit form that the DP16KD model must refuse
// ============================================================================

// CASE 0: REGMODE_A NOREG beside REGMODE_B OUTREG (the model must stop at
// elaboration). CASE 1: both OUTREG with OCEA low (the model must report an
// error at the first port-B clock). The run script passes a case only when
// the model's own message appears; this testbench never prints RESULT PASS.
module tb_dp16kd_refused;
    timeunit 1ps;
    timeprecision 1ps;

    parameter int CASE = 0;

    logic clk = 1'b0;
    always #5000 clk = ~clk;

    wire [17:0] dout_a, dout_b;

    DP16KD #(
        .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
        .REGMODE_A(CASE == 0 ? "NOREG" : "OUTREG"), .REGMODE_B("OUTREG")
    ) dut (
        .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
        .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0),
        .DIA5(1'b0), .DIA4(1'b0), .DIA3(1'b0), .DIA2(1'b0), .DIA1(1'b0), .DIA0(1'b0),
        .ADA13(1'b0), .ADA12(1'b0), .ADA11(1'b0), .ADA10(1'b0), .ADA9(1'b0), .ADA8(1'b0),
        .ADA7(1'b0), .ADA6(1'b0), .ADA5(1'b0), .ADA4(1'b0), .ADA3(1'b1), .ADA2(1'b1),
        .ADA1(1'b1), .ADA0(1'b1),
        .CEA(1'b1), .OCEA(CASE == 0), .CLKA(clk), .WEA(1'b1), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(dout_a[17]), .DOA16(dout_a[16]), .DOA15(dout_a[15]), .DOA14(dout_a[14]), .DOA13(dout_a[13]), .DOA12(dout_a[12]),
        .DOA11(dout_a[11]), .DOA10(dout_a[10]), .DOA9(dout_a[9]), .DOA8(dout_a[8]), .DOA7(dout_a[7]), .DOA6(dout_a[6]),
        .DOA5(dout_a[5]), .DOA4(dout_a[4]), .DOA3(dout_a[3]), .DOA2(dout_a[2]), .DOA1(dout_a[1]), .DOA0(dout_a[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .ADB13(1'b0), .ADB12(1'b0), .ADB11(1'b0), .ADB10(1'b0), .ADB9(1'b0), .ADB8(1'b0),
        .ADB7(1'b0), .ADB6(1'b0), .ADB5(1'b0), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0),
        .ADB1(1'b0), .ADB0(1'b0),
        .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(dout_b[17]), .DOB16(dout_b[16]), .DOB15(dout_b[15]), .DOB14(dout_b[14]), .DOB13(dout_b[13]), .DOB12(dout_b[12]),
        .DOB11(dout_b[11]), .DOB10(dout_b[10]), .DOB9(dout_b[9]), .DOB8(dout_b[8]), .DOB7(dout_b[7]), .DOB6(dout_b[6]),
        .DOB5(dout_b[5]), .DOB4(dout_b[4]), .DOB3(dout_b[3]), .DOB2(dout_b[2]), .DOB1(dout_b[1]), .DOB0(dout_b[0])
    );

    initial begin
        #100000;
        $display("RESULT FAIL the model accepted the setting");
        $finish;
    end
endmodule
